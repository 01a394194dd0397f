# Iliamna-PC floorplan

source $::env(FLOW_DIR)/views.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Strip the mapper's buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# Measure the synthesized cells and the memories
set cell_area 0.0
set cell_count 0
set flop_count 0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[string match "sg13g2_*df*" [$master getName]]} {
            incr flop_count
        }
    }
}
puts [format "Synthesized cells: %d (%d flip-flops), %.0f um2; %d SRAMs, %.0f um2" \
    $cell_count $flop_count $cell_area [llength $srams] $sram_area]

# Record the synthesized area for the floorplan check
odb::dbDoubleProperty_create $block starting_cell_area $cell_area

# Size the die for the starting utilization at a 3:2 outline
# The core is the die less a margin on every side: (1.5 h - 2 m) (h - 2 m) = area / utilization.
set utilization $::env(CORE_UTILIZATION)
set margin $::env(CORE_MARGIN)
set core_target [expr {($cell_area + $sram_area) / $utilization}]
set b [expr {-5.0 * $margin}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 6.0 * $c)) / 3.0}]
set die_height [expr {2.0 * round($die_height / 2.0)}]

# Keep the outline fixed at RTL freeze
# Later netlists differ slightly in area, and the hand-off outline must not follow them.
if {[info exists ::env(DIE_HEIGHT)] && $::env(DIE_HEIGHT) ne ""} {
    puts [format "Computed die height %.2f um, fixed at %.2f um" $die_height $::env(DIE_HEIGHT)]
    set die_height $::env(DIE_HEIGHT)
}
set die_width [expr {1.5 * $die_height}]
puts [format "Die %.2f x %.2f um for %.0f um2 of core at %.0f%%" \
    $die_width $die_height $core_target [expr {100.0 * $utilization}]]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts [format "Core %.2f x %.2f um, starting utilization %.2f%%" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
    [expr {100.0 * ($cell_area + $sram_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the delay-line and corner-turn memories by name
proc memories_matching {srams pattern} {
    set names {}
    foreach inst $srams {
        if {[string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}
set delay_banks [memories_matching $srams $::env(DELAY_LINE_PATTERN)]
set corner_turns [memories_matching $srams $::env(CORNER_TURN_PATTERN)]
puts "Delay-line banks: $delay_banks"
puts "Corner-turn memories: $corner_turns"
if {[llength $delay_banks] + [llength $corner_turns] != [llength $srams]
    || [llength $delay_banks] != [llength $corner_turns]
    || [llength $delay_banks] ni {2 4}} {
    error "expected 2 or 4 delay-line banks and as many corner-turn memories among [llength $srams] SRAMs"
}

# Place the memories as facing pairs in the corners
# Pins lie on the bottom edge at R0: a north outer strip keeps R0 and its inner partner is mirrored (MX) to face
# it across the channel; in the south pair the outer strip is mirrored and the inner one keeps R0.
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set channel $::env(SRAM_CHANNEL)
set corridor $::env(SRAM_CORRIDOR)
set row_height 3.78
set site_width 0.48

proc snap {value origin pitch} {
    return [expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}]
}

set west_x [snap [expr {$core_x0 + $corridor}] $core_x0 $site_width]
set east_x [snap [expr {$core_x1 - $corridor - $sram_width}] $core_x0 $site_width]
set north_outer_y [snap [expr {$core_y1 - $sram_height}] $core_y0 $row_height]
set north_inner_y [snap [expr {$north_outer_y - $channel - $sram_height}] $core_y0 $row_height]
set south_outer_y $core_y0
set south_inner_y [snap [expr {$core_y0 + $sram_height + $channel}] $core_y0 $row_height]

# Slots from north to south on each side
# With four banks a side, the north and south pairs frame the middle band. With two, the derivative's pairs lie
# along the south edge, the delay lines next to the clock pin and the sample stream, and the logic above them.
if {[llength $delay_banks] == 4} {
    set slots [list \
        [list $north_outer_y R0] \
        [list $north_inner_y MX] \
        [list $south_inner_y R0] \
        [list $south_outer_y MX]]
} else {
    set slots [list \
        [list $south_inner_y R0] \
        [list $south_outer_y MX]]
}

foreach names [list $delay_banks $corner_turns] x [list $west_x $east_x] {
    foreach name $names slot $slots {
        if {$name eq ""} {
            continue
        }
        lassign $slot y orientation
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        puts [format "Placed %s at (%.2f, %.2f) %s" $name $x $y $orientation]
    }
}

# Keep cells off the memories and their edges
set halo $::env(SRAM_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $srams {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# Pins by edge
# The middle band lies between the inner strips of the north and south pairs; the test ports sit on the south
# edge between the west and east pairs, and the clock enters near the southwest corner.
set band_low [expr {$south_inner_y + $sram_height + $halo}]
if {[llength $delay_banks] == 4} {
    set band_high [expr {$north_inner_y - $halo}]
} else {
    set band_high [expr {$core_y1 - $corridor}]
}
set between_low [expr {$west_x + $sram_width + $halo}]
set between_high [expr {$east_x - $halo}]
puts [format "Middle band %.1f to %.1f um, test ports between %.1f and %.1f um" \
    $band_low $band_high $between_low $between_high]

set sample_pins [list rst_n s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready stat_overflow stat_cfg_error]
for {set bit 0} {$bit < 24} {incr bit} {
    lappend sample_pins "s_axis_tdata\[$bit\]"
}
set result_pins [list m_axis_tready m_axis_tvalid m_axis_tlast]
for {set bit 0} {$bit < 144} {incr bit} {
    lappend result_pins "m_axis_tdata\[$bit\]"
}
set test_pins [list test_mode scan_en]
for {set bit 0} {$bit < 8} {incr bit} {
    lappend test_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}

set_io_pin_constraint -pin_names $sample_pins -region left:$band_low-$band_high
set_io_pin_constraint -pin_names $result_pins -region right:$band_low-$band_high
set_io_pin_constraint -pin_names $test_pins -region bottom:$between_low-$between_high
set_io_pin_constraint -pin_names clk -region left:[expr {$core_y0 + 10.0}]-[expr {$core_y0 + 30.0}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2.0

# Replace flip-flops with scan flip-flops before the grid
# The reset synchronizer keeps plain flip-flops, so that no chain passes through its first stage.
set synchronizer {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Q]
    if {[string match $::env(SYNCHRONIZER_PATTERN) [$inst getName]]
        || ($output ne "NULL" && [$output getNet] ne "NULL"
            && [string match $::env(SYNCHRONIZER_PATTERN) [[$output getNet] getName]])} {
        lappend synchronizer $inst
    }
}
puts "Synchronizer registers: [lmap inst $synchronizer {$inst getName}]"
foreach inst $synchronizer {
    $inst setDoNotTouch 1
}
scan_replace
foreach inst $synchronizer {
    $inst setDoNotTouch 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "Scan flip-flops: $scan_flops"

write_db $::env(STAGE_DIR)/2_floorplan.odb
