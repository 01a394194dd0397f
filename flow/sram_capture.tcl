# Read-capture registers beside their SRAM pins
#
# Each B_DOUT pin of each SRAM drives one register, the read-capture register of the plan. The placer left
# them up to a few hundred um away from their pins, which set the slow corner's worst setup path and loaded
# the read-data pins past their 64 fF limit. This step finds each of them by query, places it in the pin
# channel just outside the memory's halo, centred on its pin, and holds it there (FIRM) while the rest is
# placed around it. Even bits take the row next to the halo and odd bits the row beyond it, so that each row
# keeps a gap between the registers for other cells and for pin access. release_read_capture returns them to
# PLACED once the stage has legalized, so that later repairs may resize them.
#
# A pin that drives nothing (the delay line stores fewer bits than the memory's 32) is counted as unread.
# The orientation is set ahead of the location, since a flip moves the cell about its origin.
# Stops with an error where a pin drives anything other than exactly one flip-flop's D pin, or where an SRAM
# has no capture register or not 32 read-data pins: a silent partial placement would hide the change.

proc read_capture_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
    }
    return [lsort -integer -index 0 $rows]
}

# The row whose span lies in [low, high] nearest to the edge at 'edge', counted 'rank' rows away
proc read_capture_row {rows x0 x1 edge direction rank} {
    set candidates {}
    foreach row $rows {
        lassign $row y0 y1 rx0 rx1 orient
        if {$rx0 > $x0 || $rx1 < $x1} {
            continue
        }
        if {$direction eq "down" && $y1 <= $edge} {
            lappend candidates [list [expr {$edge - $y1}] $row]
        } elseif {$direction eq "up" && $y0 >= $edge} {
            lappend candidates [list [expr {$y0 - $edge}] $row]
        }
    }
    set candidates [lsort -integer -index 0 $candidates]
    if {[llength $candidates] <= $rank} {
        error "no row $rank $direction of [expr {$edge / 1000.0}] um covers x [expr {$x0 / 1000.0}] to [expr {$x1 / 1000.0}] um"
    }
    return [lindex $candidates $rank 1]
}

proc place_read_capture {halo_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($halo_um * $dbu)}]
    set rows [read_capture_rows $block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set ::read_capture_insts {}
    set srams 0
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} {
            continue
        }
        incr srams
        set box [$sram getBBox]
        # Pins face the channel: the bottom edge at R0, the top edge when mirrored about the x axis
        set orient [$sram getOrient]
        if {$orient eq "R0"} {
            set edge [expr {[$box yMin] - $halo}]
            set direction down
        } elseif {$orient eq "MX"} {
            set edge [expr {[$box yMax] + $halo}]
            set direction up
        } else {
            error "SRAM [$sram getName] has orientation $orient; expected R0 or MX"
        }
        set count 0
        set unused 0
        foreach iterm [$sram getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^B_DOUT\[(\d+)\]$} $pin -> bit]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "[$sram getName]/$pin is unconnected"
            }
            set loads {}
            foreach other [$net getITerms] {
                if {[$other getInst] ne $sram && [$other isInputSignal]} {
                    lappend loads $other
                }
            }
            if {[llength $loads] == 0} {
                incr unused
                continue
            }
            if {[llength $loads] != 1} {
                error "[$sram getName]/$pin drives [llength $loads] pins; expected one capture register"
            }
            set load [lindex $loads 0]
            set reg [$load getInst]
            set master [$reg getMaster]
            if {![$master isSequential] || [[$load getMTerm] getName] ne "D"} {
                error "[$sram getName]/$pin drives [$reg getName]/[[$load getMTerm] getName] ([$master getName]), not a register's D pin"
            }
            # Centre the register on its pin, on the site grid
            set pin_box [$iterm getBBox]
            set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set width [$master getWidth]
            set row [read_capture_row $rows [expr {$pin_x - $width}] [expr {$pin_x + $width}] $edge $direction \
                [expr {$bit % 2}]]
            lassign $row y0 y1 rx0 rx1 row_orient
            set x [expr {$rx0 + $site_width * round(double($pin_x - $width / 2 - $rx0) / $site_width)}]
            $reg setOrient $row_orient
            $reg setLocation $x $y0
            if {[[$reg getBBox] yMin] != $y0 || [[$reg getBBox] xMin] != $x} {
                error "[$reg getName] landed at [$reg getLocation], not at $x $y0"
            }
            $reg setPlacementStatus FIRM
            lappend ::read_capture_insts $reg
            incr count
        }
        if {$count + $unused != 32 || $count == 0} {
            error "[$sram getName] has $count read-data pins with a register and $unused unread; expected 32 in all"
        }
        puts "READ CAPTURE [$sram getName]: $count registers placed, $unused read-data pins unread"
    }
    if {$srams == 0} {
        error "no SRAM found"
    }
    puts "READ CAPTURE placed [llength $::read_capture_insts] registers beside the read-data pins of $srams SRAMs"
}

proc release_read_capture {} {
    foreach reg $::read_capture_insts {
        $reg setPlacementStatus PLACED
    }
    puts "READ CAPTURE released [llength $::read_capture_insts] registers to PLACED"
}

# Block the middle of each pin channel
# Logic placed in a channel reaches the middle band only around the ends of its 703 um memory strips, since
# no free vertical layer crosses them. Such detours set the worst setup paths, two memory input slews and a
# clock pin's slew in the run with the capture registers in place. The rows next to each halo stay open for
# the capture registers and the memories' other interface cells; the rows between them are blocked.
proc block_channel_middles {halo_um open_rows} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($halo_um * $dbu)}]
    set rows [read_capture_rows $block]
    set boxes [lmap sram [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""] {$sram getBBox}]
    set channels 0
    foreach lower $boxes {
        foreach upper $boxes {
            if {[$lower xMin] != [$upper xMin] || [$lower yMax] >= [$upper yMin]
                || [$upper yMin] - [$lower yMax] > 200 * $dbu} {
                continue
            }
            set bottom [expr {[$lower yMax] + $halo}]
            set top [expr {[$upper yMin] - $halo}]
            set inside {}
            foreach row $rows {
                lassign $row y0 y1 rx0 rx1
                if {$y0 >= $bottom && $y1 <= $top && $rx0 <= [$lower xMin] && $rx1 >= [$lower xMax]} {
                    lappend inside $row
                }
            }
            set inside [lsort -unique -integer -index 0 $inside]
            set blocked [lrange $inside $open_rows end-$open_rows]
            if {[llength $blocked] == 0} {
                error "channel above [expr {[$lower yMax] / double($dbu)}] um has [llength $inside] rows, none to block"
            }
            odb::dbBlockage_create $block [$lower xMin] [lindex $blocked 0 0] [$lower xMax] [lindex $blocked end 1]
            puts [format "CHANNEL %.2f to %.2f um, x %.2f to %.2f um: %d rows, %d blocked" \
                [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] [expr {[$lower xMin] / double($dbu)}] \
                [expr {[$lower xMax] / double($dbu)}] [llength $inside] [llength $blocked]]
            incr channels
        }
    }
    if {$channels == 0} {
        error "no pin channel found between facing memories"
    }
}

# Block the open rows of each pin channel between the read-capture registers
# In the derivative the placer filled the open rows between the capture registers with the delay line's tap
# multiplexers, which join the registers' outputs to select signals from the band above the inner strip. The
# select paths then ran round the strip into the channel and back, about 1.4 mm of wire on the worst path
# (-0.636 ns after the ECO). With the gaps blocked, each register keeps margin_um free on each side in its row
# for its own buffers, clock buffers and gate copies, and the logic that its output feeds lies outside the
# channel, so that only register outputs and memory inputs, each with a full cycle, run round the strips.
# Open rows without a capture register are blocked whole. With soft set, the blockages keep the global placer's
# logic out but let legalization put the clock tree's gates and buffers and the repairs' buffers there.
proc block_capture_gaps {halo_um open_rows margin_um soft} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($halo_um * $dbu)}]
    set margin [expr {round($margin_um * $dbu)}]
    set rows [read_capture_rows $block]
    set boxes [lmap sram [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""] {$sram getBBox}]
    set blockages 0
    set blocked_area 0.0
    set channels 0
    foreach lower $boxes {
        foreach upper $boxes {
            if {[$lower xMin] != [$upper xMin] || [$lower yMax] >= [$upper yMin]
                || [$upper yMin] - [$lower yMax] > 200 * $dbu} {
                continue
            }
            set bottom [expr {[$lower yMax] + $halo}]
            set top [expr {[$upper yMin] - $halo}]
            set x0 [$lower xMin]
            set x1 [$lower xMax]
            set inside {}
            foreach row $rows {
                lassign $row y0 y1 rx0 rx1
                if {$y0 >= $bottom && $y1 <= $top && $rx0 <= $x0 && $rx1 >= $x1} {
                    lappend inside $row
                }
            }
            set inside [lsort -unique -integer -index 0 $inside]
            set open [concat [lrange $inside 0 $open_rows-1] [lrange $inside end-[expr {$open_rows - 1}] end]]
            set registers 0
            foreach row $open {
                lassign $row y0 y1
                set spans {}
                foreach reg $::read_capture_insts {
                    set box [$reg getBBox]
                    if {[$box yMin] == $y0 && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
                        lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
                        incr registers
                    }
                }
                set start $x0
                foreach span [lsort -integer -index 0 $spans] {
                    lassign $span left right
                    if {$left > $start} {
                        set blockage [odb::dbBlockage_create $block $start $y0 $left $y1]
                        if {$soft} {
                            $blockage setSoft
                        }
                        incr blockages
                        set blocked_area [expr {$blocked_area + double($left - $start) * ($y1 - $y0) / $dbu / $dbu}]
                    }
                    set start [expr {max($start, $right)}]
                }
                if {$start < $x1} {
                    set blockage [odb::dbBlockage_create $block $start $y0 $x1 $y1]
                    if {$soft} {
                        $blockage setSoft
                    }
                    incr blockages
                    set blocked_area [expr {$blocked_area + double($x1 - $start) * ($y1 - $y0) / $dbu / $dbu}]
                }
            }
            if {$registers == 0} {
                error "channel above [expr {[$lower yMax] / double($dbu)}] um has no capture register in its open rows"
            }
            incr channels
        }
    }
    if {$channels == 0} {
        error "no pin channel found between facing memories"
    }
    puts [format "CHANNEL GAPS %d %s blockages over %.0f um2 in the open rows of %d channels, %.1f um kept beside\
        each capture register" $blockages [expr {$soft ? "soft" : "hard"}] $blocked_area $channels $margin_um]
}

# Keep cells out of the corridor on the outer side of a memory pair
# Each of the derivative's channels opens into the column between the pairs and into a 50 um corridor at the
# core edge. The placer put each lane's imaginary bins in the corner-turn corridor and its real bins in the
# column, so lane paths crossed the channel twice (-1.06 ns at global route). The corridor is blocked over the
# pair's full height and halo, except up to 20 um above a pin on its edge, where a clock pin's first trunk
# buffer would stand.
proc block_outer_corridor {patterns halo_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($halo_um * $dbu)}]
    set core [$block getCoreArea]
    foreach pattern $patterns {
        set boxes [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] ? [$inst getBBox] : [continue]}
        }]
        if {[llength $boxes] < 2} {
            error "[llength $boxes] memories match $pattern; expected a pair"
        }
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set y0 [$core yMin]
        set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $halo}]
        if {[$core xMax] - $x1 < $x0 - [$core xMin]} {
            set left [expr {$x1 + $halo}]
            set right [$core xMax]
        } else {
            set left [$core xMin]
            set right [expr {$x0 - $halo}]
        }
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                set pin [$bpin getBBox]
                set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                set outside [expr {$left == [$core xMin] ? [$pin xMax] <= $left : [$pin xMin] >= $right}]
                if {$outside && $pin_y >= $y0 && $pin_y < $y1} {
                    set y0 [expr {max($y0, $pin_y + round(20.0 * $dbu))}]
                }
            }
        }
        odb::dbBlockage_create $block $left $y0 $right $y1
        puts [format "CORRIDOR blocked beside %s: x %.2f to %.2f um, y %.2f to %.2f um" $pattern \
            [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] \
            [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
}
