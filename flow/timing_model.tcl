# Timing model at one corner

source [file join [file dirname [file normalize [info script]]] backend_setup.tcl]

# Load one corner alone
# With both corners loaded, the fast model would take the slow corner's clock-to-output.
set corner $::env(MODEL_CORNER)
load_stage $stage_dir/10_final.odb [list $corner]
set block [ord::get_db_block]
set design [$block getName]
read_spef $stage_dir/${design}_$corner.spef

# Read the functional constraints without drivers, loads, port budgets and uncertainty
# write_timing_model counts the clock port's driving cell into every arc, which would hide hold at the top. A load
# on an output is counted twice in its table, so the tables start from the bare pin. The arcs run between the pins
# and the registers, so the budgets play no part, and the top adds its own uncertainty.
set left_out {set_driving_cell set_load set_input_delay set_output_delay set_clock_uncertainty}
foreach command $left_out {
    rename $command model_$command
    proc $command {args} {}
}
set ::clock_tree_built 1
source $::env(MODEL_SDC)
foreach command $left_out {
    rename $command {}
    rename model_$command $command
}
set_propagated_clock [all_clocks]

# The top gives the source latency
set_clock_latency -source 0 [all_clocks]
set model_dir $::env(MODEL_DIR)
set raw_model $model_dir/${design}_${corner}_raw.lib
file mkdir $model_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $raw_model
progress "wrote the raw $corner timing model"

# Setup and hold of every input, with the derates
# write_timing_model leaves out the derates, so its checks are nominal. The delay arcs can stay nominal, since the
# top derates them like any cell, but a check folds the late data path and the early clock path (or the reverse)
# into one number. Each check is therefore measured again here from an input delay of zero.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}
if {[llength [all_clocks]] != 1} {
    error "the checks are measured against one clock, and the constraints create [llength [all_clocks]]"
}
set_input_delay 0 -clock [all_clocks] $data_inputs

# Check ends of one input, rising and falling, by check and edge
proc measure_checks {port} {
    set found {}
    foreach edge {rise fall} {
        foreach {check delay} {setup max hold min} {
            foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay] {
                if {[$path_end target_clk] eq "NULL" || [$path_end is_output_delay]} {
                    continue
                }
                set data [sta::time_sta_ui [$path_end data_arrival_time]]
                set clock [sta::time_sta_ui [$path_end target_clk_delay]]
                set margin [sta::time_sta_ui [$path_end margin]]
                set required [sta::time_sta_ui [$path_end data_required_time]]
                dict lappend found [list $check $edge] \
                    [list [get_full_name [$path_end pin]] $data $clock $margin $required [$path_end is_path_delay]]
            }
        }
    }
    return $found
}

set measured {}
foreach port $data_inputs {
    dict set measured [get_full_name $port] [measure_checks $port]
}

# A path delay that ignores clock latency (the reset's) keeps its required time when the clock moves, and its check
# then counts from the pin alone. The source latency is moved by 1 ns to find out.
set probe_shift 1.0
set_clock_latency -source $probe_shift [all_clocks]
set checks {}
set pin_only {}
dict for {name sides} $measured {
    set probed {}
    dict for {side ends} $sides {
        lassign $side check edge
        foreach end $ends {
            lassign $end pin data clock margin required path_delay
            if {$path_delay} {
                if {![dict size $probed]} {
                    set probed [measure_checks [get_ports $name]]
                }
                foreach moved [dict get $probed $side] {
                    if {[lindex $moved 0] eq $pin && abs([lindex $moved 4] - $required) < 1e-4} {
                        set clock 0.0
                        dict set pin_only $name 1
                    }
                }
            }
            set value [expr {$check eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
            if {![dict exists $checks $name $check $edge] || $value > [dict get $checks $name $check $edge]} {
                dict set checks $name $check $edge $value
            }
        }
    }
}
set_clock_latency -source 0 [all_clocks]
progress "measured the setup and hold of [llength $data_inputs] inputs"

# Supplies
set supplies {}
foreach term [$block getBTerms] {
    switch [$term getSigType] {
        POWER { dict set supplies [$term getName] primary_power }
        GROUND { dict set supplies [$term getName] primary_ground }
    }
}

# Rewrite the model with the measured checks and the supplies as power pins
set input [open $raw_model]
set lines [split [read $input] \n]
close $input
set output [open $model_dir/${design}_$corner.lib w]
puts $output "/* Iliamna-PC timing model at the $corner corner, generated by flow/timing_model.tcl (make views)."
puts $output "   Delay arcs are nominal and take the top's derates, while setup and hold include the block's own."
if {[dict size $pin_only]} {
    puts $output "   The checks of [join [dict keys $pin_only] {, }] count from the pin alone, as set_max_delay\
        -ignore_clock_latency bounds them."
}
puts $output "*/"
set pin ""
set check ""
set edge ""
set replaced 0
set skipping 0
foreach line $lines {
    if {$skipping} {
        if {[string trim $line] eq "\}"} {
            set skipping 0
        }
        continue
    }
    if {[regexp {^(\s*)pin\("([^"]+)"\) \{} $line -> indent pin] && [dict exists $supplies $pin]} {
        puts $output "${indent}pg_pin(\"$pin\") \{"
        puts $output "${indent}  voltage_name : $pin;"
        puts $output "${indent}  pg_type : [dict get $supplies $pin];"
        puts $output "${indent}\}"
        set skipping 1
        continue
    }
    if {[regexp {^\s*nom_voltage\s*:\s*([-0-9.]+);} $line -> voltage]} {
        puts $output $line
        dict for {supply type} $supplies {
            set level [expr {$type eq "primary_power" ? $voltage : 0.0}]
            puts $output "  voltage_map ($supply, $level);"
        }
        continue
    }
    if {[regexp {timing_type : (\w+);} $line -> type]} {
        set check [expr {$type in {setup_rising hold_rising} ? [lindex [split $type _] 0] : ""}]
    }
    if {[regexp {(rise|fall)_constraint\((\w+)\)} $line -> edge table] && $check ne ""} {
        if {$table ne "scalar"} {
            error "$pin: $check $edge constraint is a table, expected a scalar"
        }
    }
    if {$check ne "" && $edge ne "" && [regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
        if {![dict exists $checks $pin $check $edge]} {
            error "$pin: the model has a $check check for a $edge edge that timing does not find"
        }
        puts $output [format {%svalues("%.5f");} $indent [dict get $checks $pin $check $edge]]
        dict unset checks $pin $check $edge
        incr replaced
        set edge ""
        continue
    }
    puts $output $line
}
close $output
dict for {pin sides} $checks {
    dict for {check edges} $sides {
        if {[dict size $edges]} {
            error "$pin: timing finds a $check check ([dict keys $edges]) that the model lacks"
        }
    }
}
file delete $raw_model
progress "wrote the $corner timing model with $replaced measured checks"
