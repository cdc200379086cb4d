// Top of a layout netlist under the RTL's name and parameters, for benches that set TAPS.
// The netlist's own top is renamed ffe_netlist before it is read.
module ffe #(
  parameter TAPS = 26,
  parameter MAIN_CURSOR = 3
) (
  input         clk,
  input         rst_n,
  input  [3:0]  afe_valid,
  input  [31:0] afe_data,
  output [3:0]  dfe_valid,
  output [39:0] dfe_data,
  input  [3:0]  slc_valid,
  input  [31:0] slc_dec,
  input  [31:0] slc_err,
  input         mclk,
  input         mrst_n,
  input         reg_req,
  input         reg_wr,
  input  [7:0]  reg_addr,
  input  [15:0] reg_wdata,
  output        reg_ack,
  output [15:0] reg_rdata,
  input  [7:0]  scan_in,
  output [7:0]  scan_out,
  input         scan_en,
  input         test_mode
);

  ffe_netlist u_netlist (
    .clk       (clk),
    .rst_n     (rst_n),
    .afe_valid (afe_valid),
    .afe_data  (afe_data),
    .dfe_valid (dfe_valid),
    .dfe_data  (dfe_data),
    .slc_valid (slc_valid),
    .slc_dec   (slc_dec),
    .slc_err   (slc_err),
    .mclk      (mclk),
    .mrst_n    (mrst_n),
    .reg_req   (reg_req),
    .reg_wr    (reg_wr),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

endmodule
