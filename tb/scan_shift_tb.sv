`timescale 1ns/1ps

// Shift test of the scan chains of the ffe netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real TEST_PERIOD = 40.0;

  logic              test_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [3:0]        dfe_valid;
  wire  [39:0]       dfe_data;
  wire               reg_ack;
  wire  [15:0]       reg_rdata;

  // Shift mode, both clocks from the test clock
  ffe dut (
    .clk       (test_clock),
    .rst_n     (1'b1),
    .afe_valid (4'd0),
    .afe_data  (32'd0),
    .dfe_valid (dfe_valid),
    .dfe_data  (dfe_data),
    .slc_valid (4'd0),
    .slc_dec   (32'd0),
    .slc_err   (32'd0),
    .mclk      (test_clock),
    .mrst_n    (1'b1),
    .reg_req   (1'b0),
    .reg_wr    (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (16'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (1'b1),
    .test_mode (1'b1)
  );

  always #(TEST_PERIOD / 2) test_clock = ~test_clock;

  int length [CHAINS];
  bit invert [CHAINS];

  // Pattern of each chain, a 32-bit Galois LFSR sequence from a seed of its own
  bit pattern [CHAINS][];

  function automatic void make_patterns(int pattern_length);
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[pattern_length];
      state = 32'h1 + chain * 32'h01000193;
      for (int index = 0; index < pattern_length; index++) begin
        pattern[chain][index] = state[0];
        state = state[0] ? ((state >> 1) ^ 32'h80200003) : (state >> 1);
      end
    end
  endfunction

  initial begin
    int longest;
    int pattern_length;
    int errors [CHAINS];
    int checked [CHAINS];
    int failed;

    // Chain lengths from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("scan_invert_%0d=%%d", chain), invert[chain]))
        invert[chain] = 1'b0;
      errors[chain] = 0;
      checked[chain] = 0;
    end
    longest = 0;
    foreach (length[chain])
      if (length[chain] > longest)
        longest = length[chain];
    // The pattern is longer than every chain, so that each flop holds pattern bits
    pattern_length = longest + 16;
    make_patterns(pattern_length);

    // Bit c of the pattern goes in before edge c+1 and leaves a chain of length L after edge c+L
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int cycle = 1; cycle <= longest + pattern_length; cycle++) begin
      @(negedge test_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - length[chain];
        if (index >= 0 && index < pattern_length) begin
          expected = pattern[chain][index] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              $display("chain %0d: scan_out %b after edge %0d, pattern bit %0d is %b", chain, scan_out[chain], cycle, index, expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = (cycle < pattern_length) ? pattern[chain][cycle] : 1'b0;
      end
    end

    // Result
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != pattern_length)
        failed++;
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains flushed, %0d pattern bits each", CHAINS, pattern_length);
    else
      $error("SCAN SHIFT FAIL: %0d of %0d chains do not shift the pattern", failed, CHAINS);
    $finish;
  end

endmodule
