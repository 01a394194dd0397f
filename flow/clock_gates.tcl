# Clock gate copies

# Copy each clock gate whose registers spread widely, so that every copy clocks one compact group
# The registers are split at the median of their box's longer side, the largest group first while one holds
# more than clock_gate_sinks, then the widest while one spans more than clock_gate_span (in um); with channel
# zones (flow/cts.tcl), a group that spans a memory strip is split first. A gate gets
# at most eight groups, since its enable net drives every copy. Every gate and copy is placed at the centre
# of its group, where its branch of the tree begins. The copies share the gate's CLK, GATE and SCE nets, so
# the netlist stays equivalent. repair_design below buffers the enable nets that they widen.
set clock_gate_copies 8
set clock_gate_reach [expr {$clock_gate_span * $dbu}]

# Place an instance at the centre of a group of loads
proc place_at_centre {inst group} {
    lassign [group_centre $group] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set gate_copies 0
set copied_gates 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL" || ![llength [net_loads $output]]} {
        continue
    }

    # Split the registers
    set groups [list [located_loads $output]]
    while {[llength $groups] < $clock_gate_copies} {
        set sizes [lmap group $groups {llength $group}]
        set spans [lmap group $groups {sinks_span $group}]
        set largest [lsearch -exact $sizes [tcl::mathfunc::max {*}$sizes]]
        set widest [lsearch -exact $spans [tcl::mathfunc::max {*}$spans]]
        set mixed [lsearch -exact [lmap group $groups {mixed_zones $group}] 1]
        if {$mixed >= 0} {
            set chosen $mixed
        } elseif {[lindex $sizes $largest] > $clock_gate_sinks} {
            set chosen $largest
        } elseif {[lindex $spans $widest] > $clock_gate_reach && [lindex $sizes $widest] > 1} {
            set chosen $widest
        } else {
            break
        }
        set groups [lreplace $groups $chosen $chosen {*}[split_sinks [lindex $groups $chosen]]]
    }

    # Move the gate to its first group and give each other group a copy
    place_at_centre $inst [lindex $groups 0]
    for {set copy 1} {$copy < [llength $groups]} {incr copy} {
        set clone [odb::dbInst_create $block $gate_master [$inst getName]_copy$copy]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$output getName]_copy$copy]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach load [lindex $groups $copy] {
            set term [lindex $load 0]
            $term disconnect
            $term connect $net
        }
        place_at_centre $clone [lindex $groups $copy]
        incr gate_copies
    }
    if {[llength $groups] > 1} {
        incr copied_gates
    }
}
global_connect
progress "$gate_copies copies of $copied_gates clock gates"

# Legalize the gates and buffer the widened enable nets
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
progress "clock gates and copies legalized"
