# CLOCKS
create_clock -name clk -period 851 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds scan_en low, so every scan flop takes its functional input and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The descriptor and staging memories have a typical view only, so their own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x256}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# AXI4 READ MANAGER ON CLK
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 340 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core_clock -max 380 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" m_axi_*]

# AXI4-STREAM ON CLK
set_input_delay {*}$core_clock -max 340 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 400 [get_ports -filter "direction == output" m_axis_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" m_axis_*]

# RING PORTS ON RING_CLK
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 4500 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_clock -max 4500 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data*}]

# SCAN PORTS
# Chains 0 to 7 shift on clk and chain 8 on ring_clk. Here scan_en keeps scan_in away from every
# register, but a partition's timing view still shows the setup check of its first scan flop, so
# each chain end takes the functional budget of its clock.
set clk_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 340 $clk_chain_inputs
set_input_delay {*}$core_clock -min 0 $clk_chain_inputs
set_input_delay {*}$ring_clock -max 4500 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_clock -max 380 $clk_chain_outputs
set_output_delay {*}$core_clock -min 0 $clk_chain_outputs
set_output_delay {*}$ring_clock -max 4500 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# A scan output follows the last flop of its chain, which nothing outside samples while
# scan_en is low. Its timing belongs to the shift mode, where the tester reads it.
set_false_path -to [get_ports scan_out*]

# CROSSINGS BETWEEN CLK AND RING_CLK
# The clocks are unrelated. Each crossing ends in a two-flop synchronizer or in data held stable by
# a toggle handshake, so its delay is bounded by one clk period, without the clock latencies, to
# keep the data ahead of the synchronized handshake. Hold has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency 851 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 851 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# Both resets are asynchronous at the pins. Each reaches the first stage of the two-flop synchronizer
# of its own clock domain, here and in each core, and rst_n also gates m_axi_arvalid and m_axis_tvalid,
# which AXI wants low while it is low. One clk period bounds the wire to that stage or to the core's
# pin. To the two valid outputs it bounds the pin's fall to the port, less the port's output budget,
# so both are low within one cycle of the fall; the pin's rise reaches neither port, since the
# registers behind the gates are cleared by then. Hold is meaningless for a pin with no clock.
set_max_delay -ignore_clock_latency 851 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
