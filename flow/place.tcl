# Iliamna-PC global placement and scan stitching

source $::env(FLOW_DIR)/views.tcl
read_db $::env(STAGE_DIR)/3_grid.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routing layers and the router's reserve
# Signals and clocks stay on Metal2 to Metal5. The placer judges congestion with this reserve, so it gets the
# flat 0.3 that suits this kit's tracks; the router's larger per-layer reserves would make the placer inflate
# cells and pack the rest too densely.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# Read-capture registers beside their SRAM pins, held while the rest is placed outside the channels
source $::env(FLOW_DIR)/sram_capture.tcl
place_read_capture $::env(SRAM_HALO)
block_channel_middles $::env(SRAM_HALO) $::env(CHANNEL_OPEN_ROWS)
if {$::env(CHANNEL_GAP_MARGIN) ne ""} {
    block_capture_gaps $::env(SRAM_HALO) $::env(CHANNEL_OPEN_ROWS) $::env(CHANNEL_GAP_MARGIN) \
        [expr {$::env(CHANNEL_GAP_SOFT) eq "1"}]
}
if {$::env(BLOCKED_CORRIDOR) ne ""} {
    block_outer_corridor $::env(BLOCKED_CORRIDOR) $::env(SRAM_HALO)
}

# Sequencer beside the FIFO, where both memory pairs lie on one edge
set anchored [expr {$::env(SEQUENCER_ANCHOR) ne ""}]
if {$anchored} {
    source $::env(FLOW_DIR)/sequencer_anchor.tcl
    anchor_sequencer $::env(SEQUENCER_ANCHOR) $::env(SRAM_HALO)
}

# Place for timing and routability
# A target density of 0.60 leaves room for scan, repair buffers and the clock tree around the channel mouths.
global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# Stitch the scan chains by placement
source $::env(FLOW_DIR)/scan_chains.tcl

# Legalize, so that the cells leave the memory halos and the check sees legal rows
if {$anchored} {
    release_sequencer
}
detailed_placement
release_read_capture

# Stop on an unconstrained endpoint, an unmatched name, an illegal macro or an open supply
estimate_parasitics -placement
source $::env(FLOW_DIR)/place_checks.tcl

write_db $::env(STAGE_DIR)/4_global_place.odb
