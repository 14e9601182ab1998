# clocks
set clk_period 10.016
if {[info exists ::env(CLK_PERIOD)]} { set clk_period $::env(CLK_PERIOD) }
if {[info exists CLK_PERIOD]} { set clk_period $CLK_PERIOD }
set ring_period 40.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# scan_en and scan_mode are 0 in functional operation: chains, clock-gate test enables and reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
# the block's timing views are written without the drivers, which the timing model would count
# into every arc
if {![info exists ::env(ICE_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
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

# west edge: job port and status
set west_share 0.49766
set west_in [get_ports {job_valid job_data[*] stat_ready}]
set west_out [get_ports {job_ready stat_valid stat_data[*]}]
set_input_delay {*}$clk_outside -max [expr {$west_share * $clk_period}] $west_in
set_input_delay {*}$clk_outside -min 0.0 $west_in
set_output_delay {*}$clk_outside -max [expr {$west_share * $clk_period}] $west_out
set_output_delay {*}$clk_outside -min 0.0 $west_out

# south edge: antenna words
set south_share 0.44582
set south_in [get_ports {ant_valid ant_frame ant_data[*]}]
set_input_delay {*}$clk_outside -max [expr {$south_share * $clk_period}] $south_in
set_input_delay {*}$clk_outside -min 0.0 $south_in

# east edge: finger read port
set east_share 0.40435
set east_in [get_ports {fb_req fb_addr[*]}]
set east_out [get_ports {fb_ready fb_rdata[*] fb_rvalid}]
set_input_delay {*}$clk_outside -max [expr {$east_share * $clk_period}] $east_in
set_input_delay {*}$clk_outside -min 0.0 $east_in
set_output_delay {*}$clk_outside -max [expr {$east_share * $clk_period}] $east_out
set_output_delay {*}$clk_outside -min 0.0 $east_out

# configuration ring
set ring_budget 16.0
set ring_in [get_ports {ring_si ring_shift ring_update}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_in
set_input_delay {*}$ring_outside -min 0.0 $ring_in
set_output_delay {*}$ring_outside -max $ring_budget [get_ports ring_so]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_so]

# crossings between clk and ring_clk
# the configuration copy is a handshake: request and acknowledge each pass a two-stage synchroniser, and
# the snapshot is held while the other side loads it, so each direction is bounded to one clk period with no
# hold check
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# asynchronous resets
# rst_n and ring_rst_n assert at once and release through a reset synchroniser of their own clock,
# so the port is bounded to a clk period and has no hold check
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $clk_period
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# scan ports
# the chains stay wired in functional mode, so their ends keep the shift mode's share of the period
set scan_share 0.4
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$clk_outside -max [expr {$scan_share * $clk_period}] $scan_clk_in
set_input_delay {*}$clk_outside -min 0.0 $scan_clk_in
set_output_delay {*}$clk_outside -max [expr {$scan_share * $clk_period}] $scan_clk_out
set_output_delay {*}$clk_outside -min 0.0 $scan_clk_out
set_input_delay {*}$ring_outside -max [expr {$scan_share * $ring_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max [expr {$scan_share * $ring_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[16]}]
