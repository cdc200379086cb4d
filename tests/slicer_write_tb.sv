`timescale 1ns/1ps

// SLICER_DELAY written during traffic, on the whole block (interface specification, section
// "Requests that meet"). In two episodes the afe_ and slc_ pins go quiet for 30 cycles while the
// host writes SLICER_DELAY, first with a new value and then with the value it already holds. The
// slicer model answers every output, so nothing is unpaired and DROPS must not move. Any restart
// of a burst must then come from the write itself.
//
// The capture units are watched at their SRAM write register and their LMS read port. The first
// word that each pair writes after a write must be word 0 of a burst, and no LMS pass may read a
// burst whose words were written on both sides of a write. A write acts in the cycle of the
// register file's write strobe. The new L applies from the next cycle, and the pairs formed under
// it reach the SRAM write register two cycles after that.
module slicer_write_tb #(
  parameter int TAPS = 26
);

  localparam real CLK_PERIOD = 6.25;
  localparam real MCLK_PERIOD = 40.0;
  localparam real MCLK_PHASE = 7.9;

  // Register map
  localparam [7:0] ADDR_ID = 8'h00;
  localparam [7:0] ADDR_CONFIG = 8'h01;
  localparam [7:0] ADDR_CTRL = 8'h02;
  localparam [7:0] ADDR_SLICER_DELAY = 8'h0B;
  localparam [7:0] ADDR_PAIR = 8'h20;
  localparam int OFFSET_DROPS = 8;

  // Episodes
  localparam int EPISODES = 2;
  localparam int RESET_DELAY = 4;
  localparam int NEW_DELAY = 6;
  localparam int QUIET_CYCLES = 30;
  // Capture word of the refilling burst at which the pins go quiet. About ten symbols are still
  // in flight then, so the burst stops near word 100.
  localparam int TRIGGER_WORD = 90;
  // Cycle of the quiet period by which the write should act. The request goes out at most one
  // mclk period before that, or at once where the write latency leaves no time.
  localparam int WRITE_TARGET = 20;
  // Cycles of the quiet period in which a write leaves nothing unpaired: after the last old
  // sample has passed the pairing tap of either delay, before the first new one reaches it
  localparam int WRITE_EARLIEST = 11;
  localparam int WRITE_LATEST = 39;
  localparam int SLICER_SWITCH = 15;
  // From the write strobe to the SRAM write of the first pair formed under the new L
  localparam int NEW_WORD_LAG = 3;

  // Bench sizes
  localparam int RING = 64;
  localparam int BURST_WORDS = 256;
  localparam int SYMBOL_LEVEL = 24;
  localparam int ACK_LIMIT = 64;
  localparam longint CYCLE_LIMIT = 40000;

  // Clocks and pins
  logic        clk = 1'b0;
  logic        mclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mrst_n = 1'b0;
  logic [3:0]  afe_valid = '0;
  logic [31:0] afe_data = '0;
  wire  [3:0]  dfe_valid;
  wire  [39:0] dfe_data;
  logic [3:0]  slc_valid = '0;
  logic [31:0] slc_dec = '0;
  logic [31:0] slc_err = '0;
  logic        reg_req = 1'b0;
  logic        reg_wr = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [15:0] reg_rdata;
  wire  [7:0]  scan_out;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(MCLK_PHASE);
    forever begin
      mclk = 1'b1;
      #(MCLK_PERIOD / 2.0);
      mclk = 1'b0;
      #(MCLK_PERIOD / 2.0);
    end
  end

  ffe #(.TAPS(TAPS), .MAIN_CURSOR(3)) dut (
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
    .scan_in   (8'h00),
    .scan_out  (scan_out),
    .scan_en   (1'b0),
    .test_mode (1'b0)
  );

  // Capture units: SRAM write register, burst position, LMS read port
  wire [3:0]  cap_write = {dut.u_cap3.write_q, dut.u_cap2.write_q, dut.u_cap1.write_q, dut.u_cap0.write_q};
  wire [31:0] cap_write_addr = {dut.u_cap3.write_addr_q, dut.u_cap2.write_addr_q, dut.u_cap1.write_addr_q,
                                dut.u_cap0.write_addr_q};
  wire [3:0]  cap_write_buffer = {dut.u_cap3.write_buffer_q, dut.u_cap2.write_buffer_q, dut.u_cap1.write_buffer_q,
                                  dut.u_cap0.write_buffer_q};
  wire [31:0] cap_position = {dut.u_cap3.capture_addr_q, dut.u_cap2.capture_addr_q, dut.u_cap1.capture_addr_q,
                              dut.u_cap0.capture_addr_q};
  wire [3:0]  cap_capture_buffer = {dut.u_cap3.capture_buffer_q, dut.u_cap2.capture_buffer_q,
                                    dut.u_cap1.capture_buffer_q, dut.u_cap0.capture_buffer_q};
  wire [3:0]  cap_read = {dut.u_cap3.rd_en, dut.u_cap2.rd_en, dut.u_cap1.rd_en, dut.u_cap0.rd_en};
  wire [31:0] cap_read_addr = {dut.u_cap3.rd_addr, dut.u_cap2.rd_addr, dut.u_cap1.rd_addr, dut.u_cap0.rd_addr};
  wire [3:0]  cap_read_buffer = {dut.u_cap3.full_buffer_q, dut.u_cap2.full_buffer_q, dut.u_cap1.full_buffer_q,
                                 dut.u_cap0.full_buffer_q};
  wire [3:0]  cap_release = {dut.u_cap3.rd_done, dut.u_cap2.rd_done, dut.u_cap1.rd_done, dut.u_cap0.rd_done};

  // Register file write strobe, and the address it writes
  wire       write_strobe = dut.u_regs.u_file.write_strobe;
  wire [7:0] write_addr = dut.u_regs.u_file.addr_c;

  // Cycle count: the cycle that starts at the N-th rising edge of clk is cycle N
  longint edge_count = 0;

  // Failures
  int errors = 0;
  int first_word_failures = 0;
  int span_failures = 0;

  function automatic void fail(string kind, string what);
    errors++;
    $display("SLICER WRITE FAIL: %s: cycle %0d: %s", kind, edge_count, what);
  endfunction

  // Random numbers (xorshift32), one stream for each pair and one for idle data
  logic [31:0] rng [5] = '{32'h1234_5678, 32'h9ABC_DEF1, 32'h2468_ACE1, 32'h1357_9BDF, 32'h0F1E_2D3C};

  function automatic int unsigned rand_next(int stream);
    logic [31:0] value;
    value = rng[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    rng[stream] = value;
    return value;
  endfunction

  function automatic int rand_range(int stream, int low, int high);
    return low + int'(rand_next(stream) % (high - low + 1));
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Valid on 25 of every 32 cycles, idles spread evenly
  function automatic bit valid_slot(longint cycle);
    return ((cycle * 25) / 32) != (((cycle + 1) * 25) / 32);
  endfunction

  // Five-level decision of an output, in sample LSBs
  function automatic int slicer_decide(int y);
    int value;
    int index;
    value = y + 2 * SYMBOL_LEVEL;
    index = value / (4 * SYMBOL_LEVEL);
    if (value < 0 && index * 4 * SYMBOL_LEVEL != value) index--;
    return clamp(index, -2, 2) * SYMBOL_LEVEL;
  endfunction

  // Traffic and slicer model
  bit     traffic_on = 1'b0;
  longint quiet_start = -1000;
  int     slicer_delay = RESET_DELAY;
  int     slicer_delay_next = RESET_DELAY;
  int     phase [4] = '{0, 5, 11, 17};
  bit     out_valid [4][RING];
  int     out_y [4][RING];
  longint out_cycle [4][RING];
  longint samples_sent = 0;
  longint decisions_sent = 0;

  function automatic bit quiet(longint cycle);
    return cycle >= quiet_start && cycle < quiet_start + QUIET_CYCLES;
  endfunction

  always @(posedge clk) begin
    longint previous;
    longint source;
    int sample;
    int y;
    int decision;
    logic [3:0] next_valid;
    logic [31:0] next_data;
    logic [3:0] next_slc_valid;
    logic [31:0] next_slc_dec;
    logic [31:0] next_slc_err;

    edge_count++;
    previous = edge_count - 1;

    // The slicer takes the new delay in the middle of a quiet period, where no output is in flight
    if (edge_count == quiet_start + SLICER_SWITCH) slicer_delay = slicer_delay_next;

    // Outputs of the cycle that ended at this edge
    for (int p = 0; p < 4; p++) begin
      out_valid[p][previous % RING] = (dfe_valid[p] === 1'b1);
      out_y[p][previous % RING] = int'($signed(dfe_data[10 * p +: 10]));
      out_cycle[p][previous % RING] = previous;
    end

    // Samples for this cycle
    next_valid = '0;
    next_data = '0;
    for (int p = 0; p < 4; p++) begin
      if (traffic_on && valid_slot(edge_count + phase[p]) && !quiet(edge_count)) begin
        sample = rand_range(p, -2, 2) * SYMBOL_LEVEL + rand_range(p, -2, 2);
        next_valid[p] = 1'b1;
        next_data[8 * p +: 8] = sample[7:0];
        samples_sent++;
      end else begin
        next_data[8 * p +: 8] = rand_next(4) & 8'hFF;
      end
    end
    afe_valid <= next_valid;
    afe_data <= next_data;

    // Decisions for this cycle, one for each output of L cycles before
    next_slc_valid = '0;
    next_slc_dec = '0;
    next_slc_err = '0;
    for (int p = 0; p < 4; p++) begin
      source = edge_count - slicer_delay;
      if (source >= 0 && out_cycle[p][source % RING] == source && out_valid[p][source % RING]) begin
        y = out_y[p][source % RING];
        decision = slicer_decide(y);
        next_slc_valid[p] = 1'b1;
        next_slc_dec[8 * p +: 8] = decision[7:0];
        next_slc_err[8 * p +: 8] = 8'(clamp(y - 4 * decision, -128, 127));
        decisions_sent++;
      end else begin
        next_slc_dec[8 * p +: 8] = rand_next(4) & 8'hFF;
        next_slc_err[8 * p +: 8] = rand_next(4) & 8'hFF;
      end
    end
    slc_valid <= next_slc_valid;
    slc_dec <= next_slc_dec;
    slc_err <= next_slc_err;
  end

  // Bursts held in each capture buffer: cycles of the first and last written word, next word
  longint burst_first [4][2];
  longint burst_last [4][2];
  int     burst_next [4][2];
  bit     burst_broken [4][2];

  // Writes of SLICER_DELAY: strobe cycle, pairs whose first later word is still to come, and the
  // buffer of each pair whose burst was in progress
  int     writes = 0;
  longint write_cycle [EPISODES];
  bit     first_pending [EPISODES][4];
  bit     in_progress [EPISODES][4];
  bit     target_buffer [EPISODES][4];
  bit     target_read [EPISODES][4];
  int     bursts_in_progress [EPISODES];
  longint strobes = 0;
  longint strobe_last = -1;

  // Figures
  int first_word_checks = 0;
  int passes_checked = 0;
  int passes_after_write = 0;
  int targets_read = 0;
  int releases [4] = '{0, 0, 0, 0};

  initial begin
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 2; b++) begin
        burst_first[p][b] = -1;
        burst_last[p][b] = -1;
        burst_next[p][b] = 0;
        burst_broken[p][b] = 1'b0;
      end
  end

  // Checks, in the middle of each cycle
  always @(negedge clk) begin
    longint cycle;
    int address;
    int buffer;
    longint boundary;

    cycle = edge_count;
    if (rst_n === 1'b1) begin
      if (write_strobe === 1'b1) begin
        strobes++;
        strobe_last = cycle;
      end

      // A write of SLICER_DELAY
      if (write_strobe === 1'b1 && write_addr === ADDR_SLICER_DELAY) begin
        if (writes >= EPISODES) begin
          fail("bench", "more writes of SLICER_DELAY than episodes");
        end else begin
          write_cycle[writes] = cycle;
          bursts_in_progress[writes] = 0;
          for (int p = 0; p < 4; p++) begin
            first_pending[writes][p] = 1'b1;
            in_progress[writes][p] = (cap_position[8 * p +: 8] != 8'd0);
            target_buffer[writes][p] = cap_capture_buffer[p];
            target_read[writes][p] = 1'b0;
            if (in_progress[writes][p]) bursts_in_progress[writes]++;
            if (in_progress[writes][p])
              $display("cycle %0d: SLICER_DELAY write %0d acts with pair %0d at word %0d of buffer %0d", cycle,
                       writes + 1, p, cap_position[8 * p +: 8], cap_capture_buffer[p]);
          end
          writes++;
        end
      end

      for (int p = 0; p < 4; p++) begin
        // Capture word sent to the SRAM in this cycle
        if (cap_write[p] === 1'b1) begin
          address = cap_write_addr[8 * p +: 8];
          buffer = cap_write_buffer[p];
          for (int e = 0; e < writes; e++)
            if (first_pending[e][p] && cycle >= write_cycle[e] + NEW_WORD_LAG) begin
              first_pending[e][p] = 1'b0;
              first_word_checks++;
              if (address != 0) begin
                first_word_failures++;
                fail("first word", $sformatf("pair %0d: the first capture word written after SLICER_DELAY write %0d (cycle %0d) is word %0d of buffer %0d, not word 0",
                                             p, e + 1, write_cycle[e], address, buffer));
              end
            end
          if (address == 0) begin
            burst_first[p][buffer] = cycle;
            burst_last[p][buffer] = cycle;
            burst_next[p][buffer] = 1;
            burst_broken[p][buffer] = 1'b0;
          end else begin
            if (address != burst_next[p][buffer]) burst_broken[p][buffer] = 1'b1;
            burst_last[p][buffer] = cycle;
            burst_next[p][buffer] = address + 1;
          end
        end

        // First read of an LMS pass
        if (cap_read[p] === 1'b1 && cap_read_addr[8 * p +: 8] == 8'd0) begin
          buffer = cap_read_buffer[p];
          passes_checked++;
          if (writes > 0 && burst_first[p][buffer] >= write_cycle[0] + NEW_WORD_LAG) passes_after_write++;
          if (burst_next[p][buffer] != BURST_WORDS || burst_broken[p][buffer])
            fail("capture", $sformatf("pair %0d: an LMS pass reads buffer %0d, which holds no whole burst (next word %0d%s)",
                                      p, buffer, burst_next[p][buffer], burst_broken[p][buffer] ? ", words skipped" : ""));
          for (int e = 0; e < writes; e++) begin
            boundary = write_cycle[e] + NEW_WORD_LAG;
            if (burst_first[p][buffer] < boundary && burst_last[p][buffer] >= boundary) begin
              span_failures++;
              fail("pass across write", $sformatf("pair %0d: an LMS pass reads buffer %0d, whose burst was written in cycles %0d to %0d, across SLICER_DELAY write %0d (cycle %0d)",
                                                  p, buffer, burst_first[p][buffer], burst_last[p][buffer], e + 1,
                                                  write_cycle[e]));
            end
            if (in_progress[e][p] && !target_read[e][p] && target_buffer[e][p] == buffer[0]
                && cycle > write_cycle[e]) begin
              target_read[e][p] = 1'b1;
              targets_read++;
              $display("cycle %0d: pair %0d: LMS pass reads buffer %0d, in progress at SLICER_DELAY write %0d, written in cycles %0d to %0d",
                       cycle, p, buffer, e + 1, burst_first[p][buffer], burst_last[p][buffer]);
            end
          end
        end

        // Buffer released by the LMS
        if (cap_release[p] === 1'b1) releases[p]++;
      end
    end
  end

  // Host side of the four-phase handshake; returns the cycle in which reg_req was raised
  task automatic reg_transfer(input bit write, input [7:0] addr, input [15:0] data, output logic [15:0] read_data,
                              output longint raise_cycle);
    int count;
    @(posedge mclk);
    reg_req <= 1'b1;
    reg_wr <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    raise_cycle = edge_count;
    count = 0;
    do begin
      @(posedge mclk);
      count++;
      if (count > ACK_LIMIT) begin
        fail("bench", $sformatf("no reg_ack %0d mclk cycles after a request to 0x%02x", ACK_LIMIT, addr));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    count = 0;
    do begin
      @(posedge mclk);
      count++;
      if (count > ACK_LIMIT) begin
        fail("bench", $sformatf("reg_ack stays high after a transfer to 0x%02x", addr));
        finish_run();
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(input [7:0] addr, input [15:0] data, output longint raise_cycle);
    logic [15:0] unused;
    reg_transfer(1'b1, addr, data, unused, raise_cycle);
  endtask

  task automatic reg_read(input [7:0] addr, output logic [15:0] data);
    longint unused;
    reg_transfer(1'b0, addr, 16'h0000, data, unused);
  endtask

  task automatic reg_expect(input [7:0] addr, input [15:0] expected, input string what);
    logic [15:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail("register", $sformatf("%s reads 0x%04x, expected 0x%04x", what, data, expected));
  endtask

  task automatic read_drops(output logic [15:0] drops [4]);
    for (int p = 0; p < 4; p++) reg_read(ADDR_PAIR + 8'(16 * p) + 8'(OFFSET_DROPS), drops[p]);
  endtask

  task automatic wait_cycle(longint cycle);
    while (edge_count < cycle) @(negedge clk);
  endtask

  // Cycles from the raise of reg_req to the write strobe, measured on a write of ID, which is ignored
  int write_latency = -1;

  task automatic calibrate();
    longint raise_cycle;
    longint strobes_before;
    strobes_before = strobes;
    reg_write(ADDR_ID, 16'h0000, raise_cycle);
    if (strobes != strobes_before + 1) begin
      fail("bench", $sformatf("a write of ID gave %0d write strobes, not 1", strobes - strobes_before));
      finish_run();
    end
    write_latency = int'(strobe_last - raise_cycle);
    $display("write strobe %0d cycles after reg_req is raised", write_latency);
    if (write_latency < 4 || write_latency > WRITE_LATEST - 8) begin
      fail("bench", $sformatf("write latency of %0d cycles leaves no room in the quiet period", write_latency));
      finish_run();
    end
  endtask

  // One episode: once a capture buffer that the LMS has released (of pair_wanted, or of any pair
  // for -1) refills to TRIGGER_WORD, the pins go quiet and SLICER_DELAY is written with value
  task automatic episode(input int number, input int pair_wanted, input int value);
    logic [15:0] drops_before [4];
    logic [15:0] drops_after [4];
    int seen [4];
    int pair;
    bit refill;
    longint raise_cycle;
    longint limit;

    read_drops(drops_before);

    // Next release
    seen = releases;
    pair = -1;
    limit = edge_count + 4 * BURST_WORDS * TAPS;
    while (pair < 0) begin
      @(negedge clk);
      for (int p = 0; p < 4; p++)
        if (pair < 0 && releases[p] != seen[p] && (pair_wanted < 0 || p == pair_wanted)) pair = p;
      if (edge_count > limit) begin
        fail("bench", $sformatf("episode %0d: no capture buffer released within %0d cycles", number, 4 * BURST_WORDS * TAPS));
        finish_run();
      end
    end
    @(negedge clk);
    $display("cycle %0d: episode %0d: the LMS releases a buffer of pair %0d, which refills buffer %0d", edge_count,
             number, pair, cap_capture_buffer[pair]);

    // Refill up to the trigger word
    refill = 1'b0;
    limit = edge_count + 2 * BURST_WORDS;
    while (!refill) begin
      @(negedge clk);
      refill = cap_write[pair] === 1'b1 && cap_write_addr[8 * pair +: 8] == TRIGGER_WORD;
      if (edge_count > limit) begin
        fail("bench", $sformatf("episode %0d: pair %0d writes no word %0d within %0d cycles", number, pair, TRIGGER_WORD,
                                2 * BURST_WORDS));
        finish_run();
      end
    end

    // Quiet pins, and the write placed in the quiet period
    quiet_start = edge_count + 2;
    slicer_delay_next = value;
    wait_cycle(quiet_start + WRITE_TARGET - write_latency - 7);
    reg_write(ADDR_SLICER_DELAY, 16'(value), raise_cycle);
    if (writes != number)
      fail("bench", $sformatf("episode %0d: %0d writes of SLICER_DELAY seen in all, not %0d", number, writes, number));
    else if (write_cycle[number - 1] < quiet_start + WRITE_EARLIEST || write_cycle[number - 1] > quiet_start + WRITE_LATEST)
      fail("bench", $sformatf("episode %0d: the write acts in cycle %0d, outside cycles %0d to %0d of the quiet period",
                              number, write_cycle[number - 1], quiet_start + WRITE_EARLIEST, quiet_start + WRITE_LATEST));
    else
      $display("cycle %0d: episode %0d: SLICER_DELAY written with %0d in cycle %0d of the quiet period, which starts in cycle %0d",
               edge_count, number, value, write_cycle[number - 1] - quiet_start, quiet_start);
    if (writes == number && bursts_in_progress[number - 1] == 0)
      fail("bench", $sformatf("episode %0d: no capture burst was in progress at the write", number));

    // Traffic again; every pair formed around the write has reached DROPS well before the reads
    wait_cycle(quiet_start + QUIET_CYCLES + 100);
    read_drops(drops_after);
    for (int p = 0; p < 4; p++)
      if (drops_after[p] !== drops_before[p])
        fail("DROPS", $sformatf("episode %0d: DROPS of pair %0d moves from %0d to %0d", number, p, drops_before[p],
                                drops_after[p]));
    $display("episode %0d: DROPS %0d %0d %0d %0d before and %0d %0d %0d %0d after", number, drops_before[0],
             drops_before[1], drops_before[2], drops_before[3], drops_after[0], drops_after[1], drops_after[2],
             drops_after[3]);
    reg_expect(ADDR_SLICER_DELAY, 16'(value), $sformatf("SLICER_DELAY after episode %0d", number));
  endtask

  function automatic bit all_checked();
    for (int e = 0; e < writes; e++)
      for (int p = 0; p < 4; p++)
        if (first_pending[e][p] || (in_progress[e][p] && !target_read[e][p])) return 1'b0;
    return 1'b1;
  endfunction

  bit finished = 1'b0;

  task automatic finish_run();
    int targets;
    if (finished) return;
    finished = 1'b1;
    targets = 0;
    for (int e = 0; e < writes; e++)
      for (int p = 0; p < 4; p++) begin
        if (first_pending[e][p])
          fail("bench", $sformatf("pair %0d wrote no capture word after SLICER_DELAY write %0d", p, e + 1));
        if (in_progress[e][p]) targets++;
        if (in_progress[e][p] && !target_read[e][p])
          fail("bench", $sformatf("no LMS pass read the buffer of pair %0d that was in progress at SLICER_DELAY write %0d",
                                  p, e + 1));
      end
    if (writes != EPISODES)
      fail("bench", $sformatf("%0d writes of SLICER_DELAY, not %0d", writes, EPISODES));
    if (errors == 0) begin
      $display("SLICER WRITE PASS: %0d writes of SLICER_DELAY in quiet traffic (new value, value held), %0d bursts in progress, %0d first words after a write at word 0, %0d LMS passes checked, %0d on bursts captured after a write, %0d of them on a buffer in progress at a write, DROPS unchanged, %0d cycles",
               writes, targets, first_word_checks, passes_checked, passes_after_write, targets_read, edge_count);
      $finish;
    end else begin
      $display("SLICER WRITE FAIL: %0d failures (first word %0d, pass across write %0d) in %0d cycles", errors,
               first_word_failures, span_failures, edge_count);
      $fatal(1, "SLICER WRITE FAIL");
    end
  endtask

  initial begin
    logic [15:0] data;

    // Both resets, then the size from CONFIG and the reset values that the test relies on
    repeat (24) @(posedge clk);
    rst_n <= 1'b1;
    mrst_n <= 1'b1;
    repeat (4) @(posedge clk);
    reg_read(ADDR_CONFIG, data);
    if (data[4:0] != TAPS[4:0]) begin
      fail("bench", $sformatf("CONFIG reads 0x%04x, not TAPS = %0d", data, TAPS));
      finish_run();
    end
    reg_expect(ADDR_CTRL, 16'h0007, "CTRL after reset");
    reg_expect(ADDR_SLICER_DELAY, 16'(RESET_DELAY), "SLICER_DELAY after reset");
    calibrate();

    traffic_on = 1'b1;

    // A new value, while the pair 3 buffer released by its first pass refills
    episode(1, 3, NEW_DELAY);

    // The value held, while the next released buffer of any pair refills
    episode(2, -1, NEW_DELAY);

    // Until every pair has written after both writes and the bursts in progress at them are read
    while (!all_checked() && edge_count < CYCLE_LIMIT) @(negedge clk);
    finish_run();
  end

  initial begin
    #(CLK_PERIOD * CYCLE_LIMIT + 1000.0);
    fail("bench", "time-out of the bench");
    finish_run();
  end

endmodule
