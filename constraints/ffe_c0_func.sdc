# Functional mode of revision C0, the 180 MHz speed grade: core clock clk at 180 MHz (5.555 ns),
# management clock mclk at 25 MHz. Otherwise the functional constraints of A0, A1 and B0 line for line.

# Clocks
set clk_period 5.555
set mclk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name mclk -period $mclk_period [get_ports mclk]

# Functional mode holds test_mode and scan_en low
set_case_analysis 0 [get_ports test_mode]
# The layout flow sets scan_enable_free, so that its repairs see the shift paths too.
if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en switches only in the test modes, where one 40 ns clock drives both clock ports
  # and the shift constraints time its paths into the mclk flops.
  set_false_path -from [get_ports scan_en] -to [get_clocks mclk]
}

source constraints/ffe_common.sdc

# Setup uncertainty: 3% of 5.555 ns is 0.16665 ns, rounded up to 0.1667 ns as the specification's
# limit gives it
set_clock_uncertainty -setup 0.1667 [get_clocks clk]

# Samples from the AFE bridge (west edge)
set_input_delay {*}$clk_outside -max 2.5 [get_ports {afe_valid[*] afe_data[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {afe_valid[*] afe_data[*]}]

# Decisions and errors from the slicer (east edge)
set_input_delay {*}$clk_outside -max 3.1 [get_ports {slc_valid[*] slc_dec[*] slc_err[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {slc_valid[*] slc_dec[*] slc_err[*]}]

# Equalized output to the DFE (east edge)
set_output_delay {*}$clk_outside -max 2.8 [get_ports {dfe_valid[*] dfe_data[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {dfe_valid[*] dfe_data[*]}]

# Register port on mclk (north edge)
set_input_delay {*}$mclk_outside -max 16.0 [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$mclk_outside -min 0.0 [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$mclk_outside -max 16.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$mclk_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Test ports, a quarter of the core period
set_input_delay {*}$clk_outside -max [expr {0.25 * $clk_period}] [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$clk_outside -max [expr {0.25 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]

# Scan chain hops between the clocks
# Every scan data pin is checked although scan_en is low here. A chain passes between clk and mclk
# only through a lockup latch of the layout flow. Such a hop is bounded by one core clock period
# and has no hold check in this mode; the shift mode, where one clock drives both ports, times it.
set_max_delay -ignore_clock_latency $clk_period -through [get_pins scan_lockup_*/Q]
set_false_path -hold -through [get_pins scan_lockup_*/Q]
