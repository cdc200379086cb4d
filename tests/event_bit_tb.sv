`timescale 1ns/1ps

// Unit bench of the sticky prune-timeout bit at EVENT bit 0 (revisions A1 and B0), in the
// register file alone. The interface specification, section "Revision A1", gives the bit's
// outcome for each access or event. At the block's pins a write of 1 in the very cycle in
// which a pair's timeout rises cannot be told from a write one cycle earlier or later, since
// the timeout then stays on; here the timeout inputs are driven directly, so a timeout of one
// cycle can be placed before, in and after the cycle in which the write acts.
//
// The cycle in which a write acts is the cycle in which the register file's write strobe is
// high. The bench reads it from the unit (u_dut.write_strobe) once, in a calibration write,
// as the number of cycles from the request's rise, and checks it again at every later write.
// All other checks read EVENT through the unit's request and acknowledge ports.
module event_bit_tb;

  localparam real CLK_PERIOD = 6.25;
  localparam real DRIVE_DELAY = 1.0;
  localparam int TAPS = 26;
  localparam [7:0] ADDR_ID = 8'h00;
  localparam [7:0] ADDR_EVENT = 8'h0D;
  localparam int ACCESS_LIMIT = 64;
  localparam int OFFSET_MIN = -4;
  localparam int OFFSET_MAX = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_c = 1'b0;
  logic        wr_m = 1'b0;
  logic [7:0]  addr_m = '0;
  logic [15:0] wdata_m = '0;
  logic [3:0]  timeout = '0;
  wire         ack_c;
  wire  [15:0] rdata_c;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  ffe_regs_file #(.TAPS(TAPS), .MAIN_CURSOR(3)) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
`ifdef REVISION_B0
    .scan_en        (1'b0),
`endif
    .req_c          (req_c),
    .wr_m           (wr_m),
    .addr_m         (addr_m),
    .wdata_m        (wdata_m),
    .ack_c          (ack_c),
    .rdata_c        (rdata_c),
    .lms_enable     (),
    .prune_enable   (),
    .capture_enable (),
    .mu_shift       (),
    .energy_limit   (),
    .arm_passes     (),
    .tail_level     (),
    .hold_limit     (),
    .warn_limit     (),
    .accept_limit   (),
    .slicer_delay   (),
    .arm            (),
    .load_req       (),
    .load_pair      (),
    .st_req         (),
    .st_we          (),
    .st_addr        (),
    .st_wdata       (),
    .st_gnt         (1'b0),
    .st_rvalid      (1'b0),
    .st_rdata       (64'd0),
    .store_ready    (1'b1),
    .timeout        (timeout),
    .warn           (4'd0),
    .hold           (4'd0),
    .settled        (4'd0),
    .prune_state    (8'd0),
    .search_windows (16'd0),
    .mask           ({4*TAPS{1'b0}}),
    .tail_last      (64'd0),
    .spread         (64'd0),
    .peak           (64'd0),
    .windows        (64'd0),
    .pass_counts    (64'd0),
    .pass_metric    (64'd0),
    .pass_cycles    (16'd0),
    .drop_count     (64'd0),
    .lms_busy       (1'b0),
    .load_busy      (1'b0)
  );

  // Cycle count: cycle N ends at the N-th rising edge
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Cycles in which the unit's write strobe was high, recorded at the edge that ends them
  int strobe_cycles [$];
  always @(posedge clk)
    if (rst_n && u_dut.write_strobe === 1'b1)
      strobe_cycles.push_back(cycle + 1);

  int errors = 0;
  int checks = 0;
  int same_cycle_checks = 0;
  int strobe_latency = -1;

  task automatic fail(string what);
    errors++;
    $error("EVENT BIT FAIL: cycle %0d: %s", cycle, what);
  endtask

  // Drive after an edge, so that the unit samples at the next edge
  task automatic after_edge();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // One register access through the request and acknowledge ports. Returns the cycle at
  // whose end the request was first sampled, and the read data.
  task automatic access(input bit write, input [7:0] addr, input [15:0] data,
                        output int request_cycle, output logic [15:0] read_data);
    int waited;
    wr_m = write;
    addr_m = addr;
    wdata_m = data;
    req_c = 1'b1;
    request_cycle = cycle + 1;
    waited = 0;
    while (ack_c !== 1'b1) begin
      after_edge();
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("no acknowledge %0d cycles after a request", ACCESS_LIMIT));
        $finish;
      end
    end
    read_data = rdata_c;
    req_c = 1'b0;
    while (ack_c !== 1'b0) begin
      after_edge();
      waited++;
      if (waited > 2 * ACCESS_LIMIT) begin
        fail("the acknowledge does not fall after the request");
        $finish;
      end
    end
    after_edge();
  endtask

  task automatic write_event(input [15:0] data, output int request_cycle);
    logic [15:0] unused;
    access(1'b1, ADDR_EVENT, data, request_cycle, unused);
  endtask

  task automatic expect_event(input bit expected, input string situation);
    int request_cycle;
    logic [15:0] value;
    access(1'b0, ADDR_EVENT, 16'd0, request_cycle, value);
    checks++;
    if ($isunknown(value))
      fail($sformatf("EVENT reads %h (%s)", value, situation));
    else if (value[15:1] !== 15'd0)
      fail($sformatf("EVENT bits 15 to 1 read %h, not 0 (%s)", value[15:1], situation));
    else if (value[0] !== expected)
      fail($sformatf("EVENT bit 0 reads %0d, expected %0d (%s)", value[0], expected, situation));
  endtask

  // The strobe of the write whose request was sampled at request_cycle must fall in the
  // calibrated cycle, once
  task automatic check_strobe(input int request_cycle);
    int found = 0;
    foreach (strobe_cycles[i])
      if (strobe_cycles[i] == request_cycle + strobe_latency)
        found++;
    if (strobe_cycles.size() != 1 || found != 1)
      fail($sformatf("a write whose request was sampled in cycle %0d strobed in %0d cycle(s), none or not at latency %0d",
                     request_cycle, strobe_cycles.size(), strobe_latency));
    strobe_cycles.delete();
  endtask

  // A write of 1 to EVENT with pair's timeout on for the one cycle that lies offset cycles
  // after the cycle in which the write acts (before it for a negative offset)
  task automatic pulse_against_write(input int offset, input int pair);
    int request_cycle;
    int hold_back;
    int write_cycle;
    int pulse_cycle;
    // The request is held back so that the pulse never lies before the next cycle
    hold_back = (-offset - strobe_latency + 1 > 0) ? -offset - strobe_latency + 1 : 0;
    write_cycle = cycle + 1 + hold_back + strobe_latency;
    pulse_cycle = write_cycle + offset;
    fork
      begin
        while (cycle + 1 < pulse_cycle) after_edge();
        timeout[pair] = 1'b1;
        after_edge();
        timeout[pair] = 1'b0;
      end
      begin
        repeat (hold_back) after_edge();
        write_event(16'h0001, request_cycle);
      end
    join
    check_strobe(request_cycle);
    if (request_cycle + strobe_latency != write_cycle)
      fail($sformatf("the write acted in cycle %0d, not %0d", request_cycle + strobe_latency, write_cycle));
    if (offset == 0)
      same_cycle_checks++;
    // A pulse before the write is cleared by it; one in the write's cycle or later leaves the
    // bit set
    expect_event(offset >= 0, $sformatf("one-cycle timeout of pair %0d, %0d cycle(s) after the write of 1", pair, offset));
  endtask

  initial begin
    int request_cycle;
    logic [15:0] value;

    repeat (3) after_edge();
    rst_n = 1'b1;
    repeat (3) after_edge();

    // After rst_n the bit reads 0
    expect_event(1'b0, "after rst_n");

    // Calibration: cycles from the request's first sample to the write strobe
    strobe_cycles.delete();
    access(1'b1, ADDR_ID, 16'h0000, request_cycle, value);
    if (strobe_cycles.size() != 1) begin
      fail($sformatf("a write strobed in %0d cycles, not 1", strobe_cycles.size()));
      $finish;
    end
    strobe_latency = strobe_cycles[0] - request_cycle;
    strobe_cycles.delete();
    $display("write strobe %0d cycle(s) after the request is first sampled", strobe_latency);
    if (strobe_latency < 1 || strobe_latency > 8) begin
      fail($sformatf("strobe latency %0d out of range", strobe_latency));
      $finish;
    end

    // A one-cycle timeout of each pair, before, in and after the write's cycle
    for (int pair = 0; pair < 4; pair++) begin
      for (int offset = OFFSET_MIN; offset <= OFFSET_MAX; offset++) begin
        // Start from 0: clear with no timeout on
        write_event(16'h0001, request_cycle);
        check_strobe(request_cycle);
        expect_event(1'b0, "write of 1 with no timeout on");
        pulse_against_write(offset, pair);
      end
    end

    // A timeout that stays on: a write of 1 leaves the bit set
    write_event(16'h0001, request_cycle);
    check_strobe(request_cycle);
    timeout = 4'b0100;
    after_edge();
    expect_event(1'b1, "pair 2's timeout on");
    write_event(16'h0001, request_cycle);
    check_strobe(request_cycle);
    expect_event(1'b1, "write of 1 while pair 2's timeout is still on");
    // Another pair times out while the bit is set
    timeout = 4'b0110;
    after_edge();
    expect_event(1'b1, "pair 1 times out while the bit is set");
    // A write with bit 0 at 0 leaves it unchanged, at 1 ...
    timeout = 4'b0000;
    after_edge();
    write_event(16'hFFFE, request_cycle);
    check_strobe(request_cycle);
    expect_event(1'b1, "write with bit 0 at 0 while set");
    // ... the timed-out pairs armed, a write of 1 clears it, and it stays 0
    write_event(16'h0001, request_cycle);
    check_strobe(request_cycle);
    expect_event(1'b0, "write of 1 once every pair is armed");
    repeat (20) after_edge();
    expect_event(1'b0, "20 cycles later, no timeout");
    // ... and at 0
    write_event(16'hFFFE, request_cycle);
    check_strobe(request_cycle);
    expect_event(1'b0, "write with bit 0 at 0 while clear");

    // rst_n clears a set bit
    timeout = 4'b1000;
    after_edge();
    timeout = 4'b0000;
    after_edge();
    expect_event(1'b1, "after a one-cycle timeout of pair 3");
    rst_n = 1'b0;
    repeat (2) after_edge();
    rst_n = 1'b1;
    repeat (3) after_edge();
    expect_event(1'b0, "after rst_n with the bit set");

    if (same_cycle_checks != 4)
      fail($sformatf("%0d writes met a timeout in their own cycle, not 4", same_cycle_checks));
    if (errors == 0)
      $display("EVENT BIT PASS: %0d reads checked, %0d of them after a write in the cycle of a timeout",
               checks, same_cycle_checks);
    else
      $display("EVENT BIT FAIL: %0d errors in %0d reads", errors, checks);
    $finish;
  end

  initial begin
    #(CLK_PERIOD * 20000);
    $error("EVENT BIT FAIL: time-out of the bench");
    $finish;
  end

endmodule
