# Iliamna-PC clock and port constraints

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Electrical limits
set_max_fanout 8 [current_design]

# Port groups
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set sample_outputs [get_ports s_axis_tready]
set result_inputs [get_ports m_axis_tready]
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set control_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set control_outputs [get_ports {stat_overflow stat_cfg_error scan_out[*]}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $sample_inputs $result_inputs $control_inputs]
set_load 0.010 [concat $sample_outputs $control_outputs]
set_load 0.030 $result_outputs

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample stream, west edge
set_input_delay {*}$outside -max $sample_budget $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs
set_output_delay {*}$outside -max $sample_budget $sample_outputs
set_output_delay {*}$outside -min 0.0 $sample_outputs

# Result stream, east edge
set_input_delay {*}$outside -max $result_budget $result_inputs
set_input_delay {*}$outside -min 0.0 $result_inputs
set_output_delay {*}$outside -max $result_budget $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# Reset, status and test ports
set_input_delay {*}$outside -max $control_budget $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max $control_budget $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# Asynchronous reset
# rst_n is asserted without regard to clk and released through the two-stage synchronizer (or directly by the
# tester in test mode), so its paths to the reset pins are held to one period from the pin instead of a clock edge.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# The assertion has no hold relation to clk, and the synchronizer's release is timed from its own registers.
set_false_path -hold -from [get_ports rst_n]
