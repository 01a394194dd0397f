# Sequencer beside the input FIFO

# Hold the sequencer's registers between the sample pins and the delay-line memories' control pins
# With both memory pairs on the south edge, the placer pulls the sequencer toward the middle of the two pairs'
# control pins, into the column between them. The FIFO's empty flag then runs east to the slot logic there
# and back west into the delay-line channel and up to stage one, the worst setup path of the derivative. The
# registers are held FIRM at the midpoint of the sample pins and the delay-line read enables, in the first
# rows above the memories' halo, while the rest is placed, and released before legalization.
proc anchor_sequencer {pattern halo_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Find the anchor
    set pin_box [[lindex [[$block findBTerm s_axis_tvalid] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set enable_x 0
    set enable_y 0
    set banks 0
    set memory_top 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match *delay_line* [$inst getName]]} {
            continue
        }
        lassign [[$inst findITerm B_MEN] getAvgXY] found x y
        set enable_x [expr {$enable_x + $x}]
        set enable_y [expr {$enable_y + $y}]
        set memory_top [expr {max($memory_top, [[$inst getBBox] yMax])}]
        incr banks
    }
    if {$banks == 0} {
        error "no delay-line memory found"
    }
    set anchor_x [expr {($pin_x + $enable_x / $banks) / 2}]
    set anchor_y [expr {max(($pin_y + $enable_y / $banks) / 2, $memory_top + round($halo_um * $dbu))}]

    # Set the registers side by side in the rows above the anchor
    set registers [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $registers] == 0} {
        error "no register matches $pattern"
    }
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        set box [$row getBBox]
        expr {[$box yMin] >= $anchor_y && [$box xMin] <= $anchor_x && [$box xMax] > $anchor_x + 100 * $dbu
            ? [list [$box yMin] [$row getOrient]] : [continue]}
    }]]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set x [expr {$anchor_x - $anchor_x % $site}]
    set index 0
    foreach inst $registers {
        lassign [lindex $rows [expr {$index % 2}]] y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$index % 2} {
            set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site}]
        }
        incr index
    }
    set ::anchored_registers $registers
    puts [format "SEQUENCER %d registers held at (%.1f, %.1f) um" [llength $registers] \
        [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]]
}

proc release_sequencer {} {
    foreach inst $::anchored_registers {
        $inst setPlacementStatus PLACED
    }
    puts "SEQUENCER released [llength $::anchored_registers] registers to PLACED"
}
