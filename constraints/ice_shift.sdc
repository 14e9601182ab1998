# clocks
set shift_period 40.0

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift mode
# scan_en and scan_mode are 1 while the tester shifts: every flop takes its scan input, the clock gates
# are held open and the reset synchronisers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set shift_budget 16.0

# scan chains: sixteen on clk, bit 16 on ring_clk
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$clk_outside -max $shift_budget $scan_clk_in
set_input_delay {*}$clk_outside -min 0.0 $scan_clk_in
set_output_delay {*}$clk_outside -max $shift_budget $scan_clk_out
set_output_delay {*}$clk_outside -min 0.0 $scan_clk_out
set_input_delay {*}$ring_outside -max $shift_budget [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max $shift_budget [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[16]}]

# functional ports, held to the shift budget
set clk_in [get_ports {job_valid job_data[*] stat_ready ant_valid ant_frame ant_data[*] fb_req fb_addr[*]}]
set clk_out [get_ports {job_ready stat_valid stat_data[*] fb_ready fb_rdata[*] fb_rvalid}]
set_input_delay {*}$clk_outside -max $shift_budget $clk_in
set_input_delay {*}$clk_outside -min 0.0 $clk_in
set_output_delay {*}$clk_outside -max $shift_budget $clk_out
set_output_delay {*}$clk_outside -min 0.0 $clk_out

# configuration ring
set ring_in [get_ports {ring_si ring_shift ring_update}]
set_input_delay {*}$ring_outside -max $shift_budget $ring_in
set_input_delay {*}$ring_outside -min 0.0 $ring_in
set_output_delay {*}$ring_outside -max $shift_budget [get_ports ring_so]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_so]

# crossings between clk and ring_clk
# the configuration copy is a handshake: request and acknowledge each pass a two-stage synchroniser, and
# the snapshot is held while the other side loads it, so each direction is bounded to one period with no
# hold check
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $shift_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $shift_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# asynchronous resets
# with scan_mode at 1 the ports reach the flops' resets directly; the tester holds them inactive while
# shifting, so they are bounded to a period and have no hold check
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $shift_period
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
