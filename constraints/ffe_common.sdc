# Clock, derate, port and crossing constraints shared by all modes

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty, setup 3% of the period
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $mclk_period}] [get_clocks mclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk mclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads, clock ports included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set mclk_outside [at_mean_arrival mclk]

# Resets
# rst_n and mrst_n are asynchronous. Each is bounded to one period of its own clock and has no
# hold check. In the test modes they reach the flops directly through the reset synchronisers' bypass.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $mclk_period -from [get_ports mrst_n]
set_false_path -hold -from [get_ports mrst_n]

# Register port request, mclk to clk
# The request level enters a two-flop synchroniser on clk.
set_max_delay -ignore_clock_latency $clk_period -from [get_cells u_regs.u_front.req_m*] -to [get_pins u_regs.u_req_sync.first_q*/D]
set_false_path -hold -from [get_cells u_regs.u_front.req_m*] -to [get_pins u_regs.u_req_sync.first_q*/D]

# Address, direction and write data are held by the handshake and taken only after the
# synchronised request has risen, so they are bounded like the request that qualifies them.
set_max_delay -ignore_clock_latency $clk_period -from [get_cells {u_regs.u_front.wr_m* u_regs.u_front.addr_m* u_regs.u_front.wdata_m*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_regs.u_front.wr_m* u_regs.u_front.addr_m* u_regs.u_front.wdata_m*}] -to [get_clocks clk]

# Register port acknowledge, clk to mclk
# The acknowledge level enters a two-flop synchroniser on mclk.
set_max_delay -ignore_clock_latency $mclk_period -from [get_cells u_regs.u_file.ack_c*] -to [get_pins u_regs.u_ack_sync.first_q*/D]
set_false_path -hold -from [get_cells u_regs.u_file.ack_c*] -to [get_pins u_regs.u_ack_sync.first_q*/D]

# Read data is stable before the acknowledge rises and until the request falls, and reg_rdata
# loads it only once the synchronised acknowledge is seen.
set_max_delay -ignore_clock_latency $mclk_period -from [get_cells u_regs.u_file.rdata_c*] -to [get_clocks mclk]
set_false_path -hold -from [get_cells u_regs.u_file.rdata_c*] -to [get_clocks mclk]

# Core status, clk to mclk
# core_up enters a two-flop synchroniser on mclk.
set_max_delay -ignore_clock_latency $mclk_period -from [get_cells core_up*] -to [get_pins u_core_up_sync.first_q*/D]
set_false_path -hold -from [get_cells core_up*] -to [get_pins u_core_up_sync.first_q*/D]
