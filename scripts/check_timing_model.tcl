# Timing model check against flat timing

# Usage: MODEL_CHECK_CORNER=slow|fast sta -no_init -exit scripts/check_timing_model.tcl
# The environment names the design, the model, the final netlist, its SPEF, the mode's SDC and a work folder, and
# gives the corner's cell libraries as SLOW_LIB_FILES or FAST_LIB_FILES (see check-views in flow/views.mk). The flat
# timing runs in a child session of its own.

set corner $::env(MODEL_CHECK_CORNER)
set libraries_variable [string toupper $corner]_LIB_FILES
set role [expr {[info exists ::env(MODEL_CHECK_ROLE)] ? $::env(MODEL_CHECK_ROLE) : "model"}]
set work $::env(MODEL_CHECK_WORK)
set limit_ps [expr {[info exists ::env(MODEL_CHECK_LIMIT_PS)] ? $::env(MODEL_CHECK_LIMIT_PS) : 10.0}]
set flat_results $work/flat_$corner.txt

proc fail {message} {
    puts "check_timing_model: $message"
    puts "FAIL"
    exit 1
}

proc progress {message} {
    puts "check_timing_model: $::role $::corner: $message"
}

if {![info exists ::env(MODEL_CHECK_DESIGN)]} {
    fail "MODEL_CHECK_DESIGN is not set"
}
set design $::env(MODEL_CHECK_DESIGN)
foreach variable [list MODEL_CHECK_SDC MODEL_CHECK_MODEL MODEL_CHECK_NETLIST MODEL_CHECK_SPEF $libraries_variable] {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
    foreach path $::env($variable) {
        if {![file exists $path]} {
            fail "$variable names $path, which does not exist"
        }
    }
}
file mkdir $work

# Port group of a port or pin name: the bus name without the bit
proc port_group {name} {
    regsub {\[[0-9]+\]$} [lindex [split $name /] end] "" group
    return $group
}

# Port delays
# The budgets count from the arrival at the reference register that the SDC chooses. A model has no registers, so
# the model session adds that arrival, as the flat session measured it, to every port delay.
set reference_pins {}
set reference_arrival {}
set shifted_delays 0
foreach command {set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        set flags {}
        set numbers {}
        set side ""
        set reference ""
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            switch -glob -- $word {
                -max - -min {
                    set side [string range $word 1 end]
                    lappend flags $word
                }
                -reference_pin {
                    incr index
                    set reference [lindex $args $index]
                }
                -clock {
                    incr index
                    lappend flags $word [lindex $args $index]
                }
                -* {
                    lappend flags $word
                }
                default {
                    lappend numbers $word
                }
            }
        }
        if {[llength $numbers] != 2 || $side eq ""} {
            fail "COMMAND $args: expected one delay, one port list and -max or -min"
        }
        lassign $numbers delay ports
        if {$::role eq "flat"} {
            set name [expr {$reference eq "" ? "" : [get_full_name [lindex $reference 0]]}]
            foreach port $ports {
                dict set ::reference_pins [port_group [get_full_name $port]] $name
            }
            uplevel 1 [list sdc_COMMAND {*}$args]
            return
        }

        # Model session: one command for each port group, shifted by that group's reference arrival
        set by_group {}
        foreach port $ports {
            dict lappend by_group [port_group [get_full_name $port]] $port
        }
        dict for {group members} $by_group {
            if {![dict exists $::reference_arrival $group $side]} {
                fail "COMMAND on $group, which the flat session has no reference arrival for"
            }
            set shift [dict get $::reference_arrival $group $side]
            set shifted [expr {"COMMAND" eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
            uplevel 1 [list sdc_COMMAND {*}$flags $shifted $members]
            incr ::shifted_delays
        }
    }]
}

# Leave out the drivers
# The model's delay arcs are nominal and take the derates like any cell, while its checks already hold them.
set skipped {}
foreach command {set_driving_cell} {
    rename $command sdc_$command
    proc $command {args} [list dict incr ::skipped $command]
}

# Worst slack between a port group and the registers, or "none"
# Each path group gives its worst path. One that runs from port to port fails the check, since the worst path between
# the group and the registers could then hide behind it.
proc worst_slack {ports direction delay} {
    set worst ""
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $delay]
    } else {
        set paths [find_timing_paths -to $ports -path_delay $delay]
    }
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[$start is_top_level_port] && [$end is_top_level_port]} {
            fail "the worst $delay path of [port_group [get_full_name $start]] runs from [get_full_name $start] to\
                [get_full_name $end], a port to port path that this check does not separate"
        }
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : $worst}]
}

# Ports that a clock enters by
proc clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

# Port groups in order, with their direction
proc port_groups {} {
    set groups {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set group [port_group [get_full_name $port]]
        if {![dict exists $groups $group]} {
            dict set groups $group [get_property $port direction]
        }
    }
    return $groups
}

# Setup and hold slack of every port group, between the ports and the register pins
# MODEL_CHECK_REPORT names port groups whose worst paths are printed in full.
proc port_slacks {} {
    set rows {}
    set clock_sources [clock_ports]
    set reported [expr {[info exists ::env(MODEL_CHECK_REPORT)] ? $::env(MODEL_CHECK_REPORT) : ""}]
    dict for {group direction} [port_groups] {
        if {$group in $clock_sources} {
            continue
        }
        set ports [get_ports $group]
        set figures {}
        foreach delay {max min} {
            lappend figures [worst_slack $ports $direction $delay]
            if {$group in $reported} {
                set side [expr {$direction eq "input" ? "-from" : "-to"}]
                report_checks $side $ports -path_delay $delay -format full_clock_expanded -fields {slew cap}
            }
        }
        lappend rows [list $group $direction {*}$figures]
    }
    return $rows
}

proc slack_text {value} {
    if {$value eq "none"} {
        return none
    }
    return [format %.4f $value]
}

# Flat timing of the final netlist
if {$role eq "flat"} {
    foreach lib $::env($libraries_variable) {
        read_liberty $lib
    }
    read_verilog $::env(MODEL_CHECK_NETLIST)
    link_design $design
    read_spef $::env(MODEL_CHECK_SPEF)
    progress "read [file tail $::env(MODEL_CHECK_NETLIST)] and [file tail $::env(MODEL_CHECK_SPEF)]"
    set ::clock_tree_built 1
    read_sdc $::env(MODEL_CHECK_SDC)
    set_propagated_clock [all_clocks]
    progress "read [file tail $::env(MODEL_CHECK_SDC)], left out [dict keys $skipped]"

    # Update timing before asking for a pin's arrival, which otherwise crashes OpenSTA when the SDC was written with
    # reference pins
    sta::worst_slack -max

    set output [open $flat_results w]
    puts $output "corner $corner"
    dict for {group name} $reference_pins {
        if {$name eq ""} {
            set late 0.0
            set early 0.0
        } else {
            set pin [get_pins $name]
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
        }
        puts $output [list reference $group $name $late $early]
    }
    foreach row [port_slacks] {
        puts $output [list slack {*}$row]
    }
    close $output
    progress "wrote [file tail $flat_results]"
    exit 0
}

# Flat figures from a child session
file delete $flat_results
set threads [expr {[info exists ::env(MODEL_CHECK_THREADS)] ? $::env(MODEL_CHECK_THREADS) : 1}]
set child [list env MODEL_CHECK_ROLE=flat [info nameofexecutable] -no_init -exit -threads $threads]
if {[catch {exec {*}$child [file normalize [info script]] >@ stdout 2>@ stderr} message]} {
    fail "the flat session failed: $message"
}
if {![file exists $flat_results]} {
    fail "the flat session wrote no $flat_results"
}
set flat_rows {}
set input [open $flat_results]
foreach line [split [read $input] \n] {
    switch -- [lindex $line 0] {
        "" - corner {}
        reference {
            lassign $line - group name late early
            # An input's launch and an output's capture take the reference's late arrival in setup, its early in hold
            dict set reference_arrival $group max $late
            dict set reference_arrival $group min $early
            dict set reference_pins $group $name
        }
        slack {
            lassign $line - group direction setup hold
            dict set flat_rows $group [list $direction $setup $hold]
        }
        default {
            fail "unexpected line in $flat_results: $line"
        }
    }
}
close $input

# Model as the only instance of an empty top
read_liberty $::env(MODEL_CHECK_MODEL)
set model_cell [get_lib_cells */$design]
if {[llength $model_cell] != 1} {
    fail "[file tail $::env(MODEL_CHECK_MODEL)] has no single cell $design"
}
set names {}
set declarations {}
set connections {}
foreach pin [get_lib_pins -of_objects $model_cell] {
    if {[$pin is_bus_bit] || [$pin is_pwr_gnd]} {
        continue
    }
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
        fail "model pin $name is $direction"
    }
    set range ""
    if {[$pin is_bus]} {
        set bits {}
        foreach bit [get_lib_pins -of_objects $model_cell] {
            if {[$bit is_bus_bit] && [port_group [get_name $bit]] eq $name} {
                regexp {\[([0-9]+)\]$} [get_name $bit] -> index
                lappend bits $index
            }
        }
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
}
set wrapper $work/model_top_$corner.v
set output [open $wrapper w]
puts $output "module model_top ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "  $design block (\n[join $connections ,\n]\n  );"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design model_top
progress "read [file tail $::env(MODEL_CHECK_MODEL)] as the only instance of [file tail $wrapper]"

set ::clock_tree_built 1
read_sdc $::env(MODEL_CHECK_SDC)
set_propagated_clock [all_clocks]
progress "read [file tail $::env(MODEL_CHECK_SDC)], left out [dict keys $skipped], shifted $shifted_delays port delays"

set model_rows {}
foreach row [port_slacks] {
    lassign $row group direction setup hold
    dict set model_rows $group [list $direction $setup $hold]
}

# Notes for the integrator
set noted {}
dict for {group name} $reference_pins {
    if {$name in $noted} {
        continue
    }
    lappend noted $name
    puts [format "check_timing_model: %s: port budgets count from %s, arrival %.3f ns late and %.3f ns early" \
        $corner [expr {$name eq "" ? "the clock edge" : $name}] [dict get $reference_arrival $group max] \
        [dict get $reference_arrival $group min]]
}
set model_text [read [set input [open $::env(MODEL_CHECK_MODEL)]]]
close $input
foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $side]
    if {![regexp $pattern $model_text -> insertion($side)]} {
        fail "the model has no ${side}_clock_tree_path on clk"
    }
}
puts [format "check_timing_model: %s: model clock insertion %.3f to %.3f ns (rise)" $corner $insertion(min) $insertion(max)]

# Side by side
set failures 0
set compared 0
set worst_difference 0.0
puts [format "%-16s %-6s %10s %10s %8s %10s %10s %8s" port dir "flat setup" "model" "diff ps" "flat hold" "model" "diff ps"]
foreach group [lsort -unique [concat [dict keys $flat_rows] [dict keys $model_rows]]] {
    if {![dict exists $flat_rows $group]} {
        puts "check_timing_model: $group is a port of the model only"
        incr failures
        continue
    }
    if {![dict exists $model_rows $group]} {
        puts "check_timing_model: $group is a port of the flat netlist only"
        incr failures
        continue
    }
    lassign [dict get $flat_rows $group] direction flat_setup flat_hold
    lassign [dict get $model_rows $group] - model_setup model_hold
    set cells {}
    set verdict ok
    foreach flat [list $flat_setup $flat_hold] model [list $model_setup $model_hold] {
        if {$flat eq "none" && $model eq "none"} {
            lappend cells [slack_text $flat] [slack_text $model] -
            continue
        }
        if {$flat eq "none" || $model eq "none"} {
            lappend cells [slack_text $flat] [slack_text $model] missing
            set verdict FAIL
            continue
        }
        set difference [expr {($model - $flat) * 1000.0}]
        set worst_difference [expr {max($worst_difference, abs($difference))}]
        incr compared
        lappend cells [slack_text $flat] [slack_text $model] [format %.1f $difference]
        if {abs($difference) > $limit_ps} {
            set verdict FAIL
        }
    }
    puts [format "%-16s %-6s %10s %10s %8s %10s %10s %8s  %s" $group $direction {*}$cells $verdict]
    if {$verdict ne "ok"} {
        incr failures
    }
}

puts [format "check_timing_model: %s: %d slacks compared, largest difference %.1f ps, limit %.1f ps" \
    $corner $compared $worst_difference $limit_ps]
if {$compared == 0} {
    fail "no slack was compared"
}
if {$failures} {
    fail "$failures port groups differ from flat timing at the $corner corner"
}
puts "PASS"
