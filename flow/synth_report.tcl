# Synthesized size without the mapper's buffers

source $::env(FLOW_DIR)/views.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffers [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_buf_*]]
remove_buffers

set cells 0
set flops 0
set gates 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[string match "sg13g2_*df*" [$master getName]]} {
        incr flops
    }
    if {[string match "*lgcp*" [$master getName]]} {
        incr gates
    }
}
puts [format "SYNTH %s: %d cells without %d mapper buffers, %d flip-flops, %d clock gates, %.0f um2" \
    $::env(FLOW_VARIANT) $cells $buffers $flops $gates $area]
