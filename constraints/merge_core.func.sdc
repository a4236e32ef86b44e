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

# The banks have a typical view only, so their own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
# Timing views are written with views_without_drivers set, since the model would count a
# port's driver into every arc.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# FILL, REFILL, OUTPUT AND JOB PORTS ON CLK
# A path between the levels starts at a register in the top's strip, crosses the strip and, for
# cores 1 and 2, an upper partition on M6 and M7, and ends at the partition's input register.
# The top's side gets 380 ps. The partition keeps the other 446 ps after 25 ps of uncertainty,
# which covers its pin-to-register path and the difference in clock latency between the levels.
# Outputs are split the same way, from the partition's output register to a register in the top.
# The earliest input is the fastest clock-to-output of a top register at FF, about 30 ps, less 10 ps for
# the balance of the two levels' clocks. Without it every landing bit took a hold buffer of its own.
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {fill_valid fill_way* fill_data* fill_error fill_final fill_bytes* refill_ready out_ready job_start job_ways*}]
set core_outputs [get_ports {fill_ready refill_valid refill_way* out_valid out_data* out_keep* out_last job_done}]
set_input_delay {*}$core_clock -max 380 $core_inputs
set_input_delay {*}$core_clock -min 20 $core_inputs
set_output_delay {*}$core_clock -max 380 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# The top uses fill_ready at once, to shift its whole beat queue, after up to 250 um of wire over an upper
# partition. So the top gets 560 ps of it and the partition 266 ps, from its port register to the pin.
set_output_delay {*}$core_clock -max 560 [get_ports fill_ready]

# RING PORTS ON RING_CLK
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 4500 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_clock -max 4500 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data*}]

# SCAN PORTS
# Chains 0 to 7 shift on clk and chain 8 on ring_clk. Here scan_en keeps scan_in away from every
# register, but the timing view written from this mode keeps the setup check of the first scan
# flop, which the top then times. So each chain end takes the functional budget of its clock.
set clk_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 380 $clk_chain_inputs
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
# Both resets are asynchronous at the pins, and each reaches only the first stage of the two-flop
# synchronizer of its own clock domain. One clk period bounds the wire to that stage, and hold
# is meaningless for a pin with no clock.
set_max_delay -ignore_clock_latency 851 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
