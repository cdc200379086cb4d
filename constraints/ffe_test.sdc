# Scan shift and capture: the tester drives clk and mclk from one 25 MHz clock

# Clocks
set clk_period 40.0
set mclk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name mclk -period $mclk_period [get_ports mclk]

source constraints/ffe_common.sdc

# Every port, a quarter of its clock period
set clk_inputs [get_ports {afe_valid[*] afe_data[*] slc_valid[*] slc_dec[*] slc_err[*] scan_in[*] scan_en test_mode}]
set clk_outputs [get_ports {dfe_valid[*] dfe_data[*] scan_out[*]}]
set mclk_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set mclk_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$clk_outside -max [expr {0.25 * $clk_period}] $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max [expr {0.25 * $clk_period}] $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs
set_input_delay {*}$mclk_outside -max [expr {0.25 * $mclk_period}] $mclk_inputs
set_input_delay {*}$mclk_outside -min 0.0 $mclk_inputs
set_output_delay {*}$mclk_outside -max [expr {0.25 * $mclk_period}] $mclk_outputs
set_output_delay {*}$mclk_outside -min 0.0 $mclk_outputs
