# Clock tree

source [file join [file dirname [file normalize [info script]]] backend_setup.tcl]

load_stage $::env(PLACED_ODB) {slow fast}
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_corner_slack placed

# Keep the platform's barred cells out of the tree and the repairs
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clone inverters in the clock path next to their registers
repair_clock_inverters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set driver_master [[ord::get_db] findMaster sg13g2_buf_16]

# Insert a driver after a net's source and move the net's loads to it
# The driven net's name differs from the driver's, since a parasitics reader takes NAME:NODE for a pin of an
# instance NAME.
proc insert_clock_driver {name x y net loads} {
    set inst [odb::dbInst_create [ord::get_db_block] $::driver_master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set driven [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $driven setSigType CLOCK
    foreach term $loads {
        $term disconnect
        $term connect $driven
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $driven
    return $driven
}

# Loads of a net, without its driver
proc net_loads {net} {
    return [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
}

# Run a trunk from the clock pin to the centre of the core
# The trunk runs north in the west corridor, then east along the middle band, with a driver every 1000 um on
# the clock layers. Its drivers and the gate drivers below are sg13g2_buf_16, which the tree builder is not
# given, because it takes a net that holds one of its own buffers as built and skips the whole tree.
set core [$block getCoreArea]
set target_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set target_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [expr {max(([$pin_box xMin] + [$pin_box xMax]) / 2.0, [$core xMin] + 10.0 * $dbu)}]
set start_y [expr {max(([$pin_box yMin] + [$pin_box yMax]) / 2.0, [$core yMin] + 2.0 * $dbu)}]
set spacing [expr {1000.0 * $dbu}]
set rise [expr {abs($target_y - $start_y)}]
set length [expr {$rise + abs($target_x - $start_x)}]
set stages [expr {int(ceil($length / $spacing))}]

set net [$block findNet clk]
for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $rise} {
        set x $start_x
        set y [expr {$start_y + ($target_y > $start_y ? $along : -$along)}]
    } else {
        set x [expr {$start_x + ($target_x > $start_x ? 1 : -1) * ($along - $rise)}]
        set y $target_y
    }
    set net [insert_clock_driver clk_trunk_$stage $x $y $net [net_loads $net]]
}
set tree_root $net
progress [format "trunk of %d drivers over %.0f um" [expr {$stages + 1}] [expr {$length / $dbu}]]

# Take the SRAM clock pins off the tree until the registers' tree is built
set macro_clock_terms {}
foreach term [$tree_root getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
        lappend macro_clock_terms $term
        $term disconnect
    }
}
progress "[llength $macro_clock_terms] SRAM clock pins held back"

# Drive each gated branch from a strong buffer beside its clock gate
# sg13g2_slgcp_1 is too weak to drive a branch's trunk.
set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    insert_clock_driver [$inst getName]_drive [expr {$x + [[$inst getMaster] getWidth]}] $y $net [net_loads $net]
    incr gate_count
}
progress "drivers beside $gate_count clock gates"

# Build the tree below the trunk
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks, and so do the
# clusters of clock gates. Branches are buffered every 100 um: at 300 um, branch points went unbuffered and some
# branch roots drove 16 to 32 pins. The builder balances the gated branches and the free registers.
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 200 \
    -distance_between_buffers 100 \
    -balance_levels \
    -repair_clock_nets
progress "tree built below [$tree_root getName]"

# Legalize the trunk and the tree
detailed_placement
estimate_parasitics -placement
read_built_constraints

# Tap the SRAM clock pins slightly ahead of the registers
# An early SRAM clock gives its read path more time and its data inputs more hold margin (their hold time is
# about 1 ns at the slow corner); the address and write data have setup to spare. Each pin joins the free
# (ungated) tree net near it whose latency at the slow corner is closest to the registers' mean less the
# advance, counting 1 ps for each um of distance and heavily against nets more than 0.1 ns earlier than that.
set sram_clock_advance 0.25
set target [expr {[mean_clock_arrival clk slow] - $sram_clock_advance}]
set free_nets {}
set pending [list $tree_root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend free_nets $net
    foreach term [net_loads $net] {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] in {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
}
foreach term $macro_clock_terms {
    lassign [$term getAvgXY] found pin_x pin_y
    set best ""
    set best_cost 1e9
    foreach net $free_nets {
        if {[llength [net_loads $net]] >= 8} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
        set arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
        set cost [expr {abs($arrival - $target) + 0.001 * $distance + 10.0 * max(0.0, $target - 0.1 - $arrival)}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_arrival $arrival
            set best_distance $distance
        }
    }
    $term connect $best
    puts [format "CTS %s/%s on %s, %.3f ns at its driver for %.3f ns, %.0f um away" \
        [[$term getInst] getName] [[$term getMTerm] getName] [$best getName] $best_arrival $target $best_distance]
}
estimate_parasitics -placement
report_corner_slack tree

# Repair setup and hold at both corners
# A small hold margin covers the difference between placement estimates and the extracted layout.
repair_timing -setup_margin 0.0 -hold_margin 0.03 -verbose
progress "timing repaired"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack cts
report_checks -path_delay max -scenes slow -format full_clock_expanded > $report_dir/cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded > $report_dir/cts_hold_fast.rpt

save_stage 7_cts.odb
