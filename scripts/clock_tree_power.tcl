# Clock-tree power estimate

source [file join [file dirname [file normalize [info script]]] .. flow backend_setup.tcl]

# Read the layout at the typical corner, the corner of sign-off's power check
# CLOCK_POWER_SPEF gives extracted parasitics; without it the estimate uses placement.
set typical_libs [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    [file join [file dirname [file dirname $::env(SRAM_LEF)]] lib $::env(SRAM_NAME)_typ_1p20V_25C.lib]]
foreach lib $typical_libs {
    if {![file exists $lib]} {
        error "no typical view $lib"
    }
}
dict set corner_libs typ $typical_libs
load_stage $::env(CLOCK_POWER_ODB) {typ}
if {[info exists ::env(CLOCK_POWER_SPEF)] && $::env(CLOCK_POWER_SPEF) ne ""} {
    read_spef $::env(CLOCK_POWER_SPEF)
    set parasitics "extracted parasitics"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
read_built_constraints

# Read the workload's activity by name
# CLOCK_POWER_ACTIVITY is the activity.tcl that sign-off's power check writes for a layout of the same netlist.
# Registers, clock gates and logic take their simulated activity; the trunk, the upper tree and the pads above
# the gates run with the clock.
set activity_file $::env(CLOCK_POWER_ACTIVITY)
if {![file exists $activity_file]} {
    error "no activity file $activity_file"
}
namespace eval ::so {}
source $activity_file
set annotated [array size ::so::activity]
if {$annotated == 0} {
    error "the activity file sets no activity"
}

# Give the buffers below each clock gate the gate's output activity
set block [ord::get_db_block]
set below 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set key [string map {\\ {}} [$inst getName]].GCLK
    if {![info exists ::so::activity($key)]} {
        continue
    }
    lassign $::so::activity($key) density duty
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            set load [$term getInst]
            if {![$term isInputSignal] || [[$load getMaster] isBlock] || [$load findITerm X] eq "NULL"} {
                continue
            }
            foreach pin {A X} {
                sta::set_power_pin_activity [get_pins [$load getName]/$pin] $density $duty
            }
            lappend pending [[$load findITerm X] getNet]
            incr below
        }
    }
}

# Sum power by group
# Clock-tree buffers are the instances named clk* and *_clk*, by cell.
set groups [dict create]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[string match clk* $name] || [string match *_clk* $name]} {
        set group "clock-tree $cell"
    } elseif {$cell eq "sg13g2_slgcp_1"} {
        set group "clock gates"
    } elseif {[regexp {^sg13g2_\w*df\w*$} $cell]} {
        set group "registers"
    } else {
        continue
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    if {![dict exists $groups $group]} {
        dict set groups $group {0 0.0 0.0 0.0}
    }
    lassign [dict get $groups $group] count sum_internal sum_switching sum_total
    dict set groups $group [list [expr {$count + 1}] [expr {$sum_internal + $internal}] \
        [expr {$sum_switching + $switching}] [expr {$sum_total + $total}]]
}
puts "CLOCK POWER [file tail $::env(CLOCK_POWER_ODB)], $parasitics, typical corner, activity of [file tail [file dirname [file dirname $activity_file]]]/[file tail $activity_file] ($annotated pins named, $below buffers below gates)"
set tree {0 0.0 0.0 0.0}
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] count internal switching total
    puts [format "CLOCK POWER %-28s %6d  internal %7.2f mW  switching %7.2f mW  total %7.2f mW" $group $count \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$total * 1e3}]]
    if {[string match clock-tree* $group]} {
        set tree [lmap a $tree b [list $count $internal $switching $total] {expr {$a + $b}}]
    }
}
lassign $tree count internal switching total
if {$count == 0} {
    error "no clock-tree buffers found"
}
puts [format "CLOCK POWER %-28s %6d  internal %7.2f mW  switching %7.2f mW  total %7.2f mW" "clock-tree buffers" $count \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$total * 1e3}]]

# Worst clock-pin slew at the typical corner, which sign-off holds to 150 ps
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
if {$worst_pin eq ""} {
    error "no clock-pin slew found"
}
puts [format "CLOCK SLEW worst %.1f ps at %s, typical corner, %s" [expr {$worst * 1e3}] $worst_pin $parasitics]
