`timescale 1ns/1ps

// Four-state check of the outputs of ffe after both resets, from an unknown start
module fourstate_tb #(
  parameter int TAPS = 26
);

  localparam real CLK_PERIOD = 6.25;
  localparam real MCLK_PERIOD = 40.0;
  localparam int RESET_MCLK_CYCLES = 4;
  localparam int CHECK_CLK_CYCLES = 640;

  logic        clk = 1'b0;
  logic        mclk = 1'b0;
  logic        rst_n;
  logic        mrst_n;
  logic [3:0]  afe_valid = '0;
  logic [31:0] afe_data = '0;
  logic [3:0]  slc_valid = '0;
  logic [31:0] slc_dec = '0;
  logic [31:0] slc_err = '0;
  logic        reg_req = 1'b0;
  logic        reg_wr = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [7:0]  scan_in = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  wire [3:0]   dfe_valid;
  wire [39:0]  dfe_data;
  wire         reg_ack;
  wire [15:0]  reg_rdata;
  wire [7:0]   scan_out;

  ffe #(
    .TAPS (TAPS)
  ) dut (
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

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(MCLK_PERIOD / 2) mclk = ~mclk;

  task automatic report_unknown(int cycle);
    if ($isunknown(reg_ack))
      $display("unknown reg_ack = %b", reg_ack);
    if ($isunknown(dfe_valid))
      $display("unknown dfe_valid = %b", dfe_valid);
    if ($isunknown(dfe_data))
      $display("unknown dfe_data = %b", dfe_data);
    if ($isunknown(reg_rdata))
      $display("unknown reg_rdata = %b", reg_rdata);
    if ($isunknown(scan_out))
      $display("unknown scan_out = %b", scan_out);
    $error("FOURSTATE FAIL: unknown output in clk cycle %0d after reset release, at %0.2f ns", cycle, $realtime);
  endtask

  initial begin
    int unknown_cycles;

    // Both resets from time zero, long enough for every clock
    rst_n = 1'b0;
    mrst_n = 1'b0;
    repeat (RESET_MCLK_CYCLES) @(posedge mclk);
    #(MCLK_PERIOD / 4);
    rst_n = 1'b1;
    mrst_n = 1'b1;

    // Outputs of both domains, sampled in the middle of each core clock cycle
    unknown_cycles = 0;
    for (int cycle = 0; cycle < CHECK_CLK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({reg_ack, dfe_valid, dfe_data, reg_rdata, scan_out})) begin
        if (unknown_cycles == 0)
          report_unknown(cycle);
        unknown_cycles++;
      end
    end

    if (unknown_cycles == 0)
      $display("FOURSTATE PASS: %0d clk cycles after reset release, no output unknown", CHECK_CLK_CYCLES);
    else
      $error("FOURSTATE FAIL: outputs unknown in %0d of %0d clk cycles after reset release", unknown_cycles, CHECK_CLK_CYCLES);
    $finish;
  end

endmodule
