# Clock insertion delay, skew and slew

source [file join [file dirname [file normalize [info script]]] .. flow backend_setup.tcl]

set latency_limit $::env(CLOCK_LATENCY_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set fanout_limit 8
set mode_sdcs $::env(CLOCK_MODE_SDCS)
set slew_corner [expr {[info exists ::env(CLOCK_SLEW_CORNER)] ? $::env(CLOCK_SLEW_CORNER) : ""}]
set slew_mode [expr {[info exists ::env(CLOCK_SLEW_MODE)] ? $::env(CLOCK_SLEW_MODE) : ""}]

# Record the clock-path transition limit that an SDC sets
# The limit is read from the command as the SDC gives it, so that no other constraint hides it.
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {![string match -* $word]} {
                if {$::clock_slew_limit eq "" || $word < $::clock_slew_limit} {
                    set ::clock_slew_limit $word
                }
                break
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Read the layout at one corner with one mode's constraints
proc load_timing {corner sdc} {
    load_stage $::env(CLOCK_ODB) [list $corner]
    set spef_variable CLOCK_SPEF_[string toupper $corner]
    if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
        read_spef $::env($spef_variable)
        progress "read [file tail $::env($spef_variable)]"
    } else {
        estimate_parasitics -placement
        progress "estimated parasitics from placement"
    }
    set ::clock_tree_built 1
    source $sdc
    set_propagated_clock [all_clocks]

    # Update timing, which marks the pins that carry a clock
    sta::worst_slack -max
}

# Walk the clock network from its port, through buffers, inverters and gates, to the sinks
# A sink is a register's or a macro's clock pin. Every other pin that carries the clock passes it on.
proc clock_network {port_name} {
    set sinks {}
    set tree_pins {}
    set crowded {}
    set pending [get_nets $port_name]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        # Antenna diodes do not count against the fanout limit
        set loads 0
        foreach pin [get_pins -of_objects $net] {
            set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
            if {[get_property $pin direction] eq "input" && [$master getType] ne "CORE_ANTENNACELL"} {
                incr loads
            }
        }
        if {$loads > $::fanout_limit} {
            lappend crowded [list [get_full_name $net] $loads]
        }
        foreach pin [get_pins -of_objects $net] {
            if {[$pin is_top_level_port] || ![sta::is_clock $pin]} {
                continue
            }
            lappend tree_pins $pin
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            if {[get_property $pin is_register_clock]} {
                lappend sinks $pin
                continue
            }
            foreach output [get_pins -of_objects [$pin instance]] {
                if {[$output is_driver] && [$output net] ne "NULL"} {
                    lappend pending [$output net]
                }
            }
        }
    }
    return [list $sinks $tree_pins $crowded]
}

# Worst transition at each pin of the tree, against the clock-path limit
proc check_clock_slew {corner mode tree_pins} {
    set worst 0.0
    set worst_pin ""
    set failures 0
    foreach pin $tree_pins {
        foreach edge {rise fall} {
            set slew [sta::time_sta_ui [[lindex [$pin vertices] 0] slew $edge max]]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $::clock_slew_limit} {
                incr failures
            }
        }
    }
    puts [format "CLOCK slew %s at %s: worst %.3f ns at %s, limit %.3f ns, %d pin edges over" \
        $mode $corner $worst $worst_pin $::clock_slew_limit $failures]
    return $failures
}

# Slew check alone, for one mode and one corner in a session of its own
if {$slew_corner ne ""} {
    load_timing $slew_corner [lindex $mode_sdcs $slew_mode]
    lassign [clock_network clk] sinks tree_pins
    set mode_name [file rootname [file tail [lindex $mode_sdcs $slew_mode]]]
    if {$clock_slew_limit eq ""} {
        puts "CLOCK slew $mode_name at $slew_corner: no clock-path transition limit, not judged"
        exit 0
    }
    exit [expr {[check_clock_slew $slew_corner $mode_name $tree_pins] > 0}]
}

# Insertion delay and skew at the slow corner
set failed 0
puts "CLOCK database $::env(CLOCK_ODB)"
puts "CLOCK limits: insertion delay $latency_limit ns, skew $skew_limit ns, fanout $fanout_limit"
load_timing slow [lindex $mode_sdcs 0]
lassign [clock_network clk] sinks tree_pins crowded
progress "clock network has [llength $tree_pins] pins and [llength $sinks] sinks"
foreach entry $crowded {
    puts "CLOCK net [lindex $entry 0] drives [lindex $entry 1] pins"
}
if {[llength $crowded]} {
    puts "CLOCK [llength $crowded] tree nets over the fanout limit of $fanout_limit"
    set failed 1
}
set register_count [llength [all_registers -clock_pins]]
if {[llength $sinks] < $register_count} {
    puts "CLOCK [expr {$register_count - [llength $sinks]}] of $register_count register clock pins are not behind clk"
    set failed 1
}
if {[llength $sinks] == 0} {
    puts "CLOCK no sink found behind clk"
    puts "FAIL"
    exit 1
}

set latest -1e9
set earliest 1e9
set macro_latest -1e9
set macro_earliest 1e9
set macro_count 0
foreach pin $sinks {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin $name
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin $name
    }
    if {[get_property [get_property [$pin instance] liberty_cell] is_memory]} {
        set macro_latest [expr {max($macro_latest, $arrival)}]
        set macro_earliest [expr {min($macro_earliest, $arrival)}]
        incr macro_count
    }
}

# Count every SRAM clock pin of the design, so that one left off the tree fails rather than drops out of the skew
set memory_clock_pins 0
foreach cell [get_cells -filter "is_memory" *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            incr memory_clock_pins
        }
    }
}
if {$macro_count != $memory_clock_pins} {
    puts "CLOCK $macro_count of the $memory_clock_pins SRAM clock pins are behind clk"
    set failed 1
}

set skew [expr {$latest - $earliest}]
puts [format "CLOCK latest   %.3f ns at %s" $latest $latest_pin]
puts [format "CLOCK earliest %.3f ns at %s" $earliest $earliest_pin]
if {$macro_count} {
    puts [format "CLOCK macro pins: %d, from %.3f to %.3f ns" $macro_count $macro_earliest $macro_latest]
}
puts [format "CLOCK insertion delay %.3f ns (limit %.3f), skew %.3f ns (limit %.3f)" \
    $latest $latency_limit $skew $skew_limit]

if {$latest > $latency_limit} {
    puts "CLOCK insertion delay over its limit"
    set failed 1
}
if {$skew > $skew_limit} {
    puts "CLOCK skew over its limit"
    set failed 1
}

# Clock slew at each corner and mode, where the mode sets a clock-path limit
for {set mode 0} {$mode < [llength $mode_sdcs]} {incr mode} {
    foreach corner {slow fast} {
        set status [catch {
            exec env CLOCK_SLEW_CORNER=$corner CLOCK_SLEW_MODE=$mode \
                openroad -no_init -exit [info script] >@stdout 2>@stderr
        }]
        if {$status} {
            puts "CLOCK slew fails in [file tail [lindex $mode_sdcs $mode]] at $corner"
            set failed 1
        }
    }
}

puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
