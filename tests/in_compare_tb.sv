`timescale 1ns/1ps

// Revision A1 and revision B0 of ffe_in driven alike and compared at every clock edge
module in_compare_tb;

  localparam real CLK_PERIOD = 6.25;
  localparam int PERIOD_PS = 6250;
  localparam int MAX_DELAY = 16;
  localparam int DRIVE_PS = 1000;
  localparam int COMPARE_PS = 500;
  localparam int RESET_GAP_CYCLES = 1000;

  // A decision driven this many cycles after its sample, plus slicer_delay, is paired with it
  localparam int PAIRING_CYCLES = 5;
  localparam int HISTORY = PAIRING_CYCLES + 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [3:0]  afe_valid = '0;
  logic [31:0] afe_data = '0;
  logic [3:0]  slc_valid = '0;
  logic [31:0] slc_dec = '0;
  logic [31:0] slc_err = '0;
  logic [4:0]  slicer_delay = '0;

  wire [3:0]   a1_smp_valid;
  wire [31:0]  a1_smp_data;
  wire [3:0]   a1_err_valid;
  wire [31:0]  a1_err_data;
  wire [3:0]   a1_pair_valid;
  wire [63:0]  a1_pair_data;
  wire [3:0]   a1_pair_drop;
  wire [63:0]  a1_drop_count;

  wire [3:0]   b0_smp_valid;
  wire [31:0]  b0_smp_data;
  wire [3:0]   b0_err_valid;
  wire [31:0]  b0_err_data;
  wire [3:0]   b0_pair_valid;
  wire [63:0]  b0_pair_data;
  wire [3:0]   b0_pair_drop;
  wire [63:0]  b0_drop_count;

  ffe_in_a1 u_a1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .afe_valid    (afe_valid),
    .afe_data     (afe_data),
    .slc_valid    (slc_valid),
    .slc_dec      (slc_dec),
    .slc_err      (slc_err),
    .slicer_delay (slicer_delay),
    .smp_valid    (a1_smp_valid),
    .smp_data     (a1_smp_data),
    .err_valid    (a1_err_valid),
    .err_data     (a1_err_data),
    .pair_valid   (a1_pair_valid),
    .pair_data    (a1_pair_data),
    .pair_drop    (a1_pair_drop),
    .drop_count   (a1_drop_count)
  );

  ffe_in_b0 u_b0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .afe_valid    (afe_valid),
    .afe_data     (afe_data),
    .slc_valid    (slc_valid),
    .slc_dec      (slc_dec),
    .slc_err      (slc_err),
    .slicer_delay (slicer_delay),
    .smp_valid    (b0_smp_valid),
    .smp_data     (b0_smp_data),
    .err_valid    (b0_err_valid),
    .err_data     (b0_err_data),
    .pair_valid   (b0_pair_valid),
    .pair_data    (b0_pair_data),
    .pair_drop    (b0_pair_drop),
    .drop_count   (b0_drop_count)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  int unsigned seed = 1;
  int          cycles = 20000;

  bit          comparing = 1'b0;
  bit          done = 1'b0;
  int          compared = 0;

  // Exercise counts
  int          delay_changes [32];
  int          pairs_by_delay [32];
  int          resets = 0;
  int          resets_in_traffic = 0;
  int          sub_cycle_resets = 0;
  int          assert_phase_min = PERIOD_PS;
  int          assert_phase_max = 0;
  int          release_phase_min = PERIOD_PS;
  int          release_phase_max = 0;
  int          samples = 0;
  int          decisions = 0;
  int          pairs = 0;
  int          drops = 0;
  int          drop_count_max = 0;

  function automatic string pair_field(logic [63:0] value, int width, int pair);
    logic [15:0] field;
    field = (value >> (width * pair)) & ((64'd1 << width) - 1);
    return $sformatf("%0h", field);
  endfunction

  // First pair that differs
  function automatic bit differs(string name, logic [63:0] a1, logic [63:0] b0, int width);
    for (int pair = 0; pair < 4; pair++) begin
      if (((a1 >> (width * pair)) & ((64'd1 << width) - 1)) !== ((b0 >> (width * pair)) & ((64'd1 << width) - 1))) begin
        $error("IN COMPARE FAIL: seed %0d, cycle %0d (%0.3f ns): %s of pair %0d differs, A1 %s, B0 %s",
               seed, compared, $realtime, name, pair, pair_field(a1, width, pair), pair_field(b0, width, pair));
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit outputs_differ();
    if ($isunknown({a1_smp_valid, a1_smp_data, a1_err_valid, a1_err_data, a1_pair_valid, a1_pair_data,
                    a1_pair_drop, a1_drop_count})) begin
      $error("IN COMPARE FAIL: seed %0d, cycle %0d (%0.3f ns): an output of A1 is unknown", seed, compared, $realtime);
      return 1'b1;
    end
    if (differs("smp_valid", a1_smp_valid, b0_smp_valid, 1)) return 1'b1;
    if (differs("smp_data", a1_smp_data, b0_smp_data, 8)) return 1'b1;
    if (differs("err_valid", a1_err_valid, b0_err_valid, 1)) return 1'b1;
    if (differs("err_data", a1_err_data, b0_err_data, 8)) return 1'b1;
    if (differs("pair_valid", a1_pair_valid, b0_pair_valid, 1)) return 1'b1;
    if (differs("pair_data", a1_pair_data, b0_pair_data, 16)) return 1'b1;
    if (differs("pair_drop", a1_pair_drop, b0_pair_drop, 1)) return 1'b1;
    if (differs("drop_count", a1_drop_count, b0_drop_count, 16)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int phase_ps();
    return int'($realtime * 1000.0) % PERIOD_PS;
  endfunction

  function automatic int count_ones(logic [3:0] value);
    return value[0] + value[1] + value[2] + value[3];
  endfunction

  function automatic string count_list(int counts [32], int last);
    string text;
    text = $sformatf("%0d", counts[0]);
    for (int value = 1; value <= last; value++)
      text = {text, $sformatf(" %0d", counts[value])};
    return text;
  endfunction

  function automatic bit check_count(string name, int count);
    if (count == 0) begin
      $error("IN COMPARE FAIL: seed %0d: no %s", seed, name);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Delay and traffic modes
  int          delay_queue [$];
  int          delay_hold = 0;
  int          valid_percent [4];
  int          valid_hold [4];
  bit          follows [4];
  int          follow_hold [4];
  logic [3:0]  valid_history [HISTORY];

  function automatic void refill_delay_queue();
    for (int value = 0; value <= MAX_DELAY; value++)
      delay_queue.push_back(value);
    for (int k = 0; k < 4; k++)
      delay_queue.push_back($urandom_range(31, MAX_DELAY + 1));
    delay_queue.shuffle();
  endfunction

  task automatic change_delay();
    int next;
    if (delay_queue.size() == 0)
      refill_delay_queue();
    next = delay_queue.pop_front();
    if (comparing && next != slicer_delay)
      delay_changes[next]++;
    slicer_delay = next[4:0];

    // Some changes follow each other within a few cycles
    case ($urandom_range(9))
      0, 1: delay_hold = $urandom_range(3, 1);
      2, 3, 4: delay_hold = $urandom_range(60, 4);
      default: delay_hold = $urandom_range(400, 60);
    endcase
  endtask

  task automatic drive_inputs();
    for (int p = 0; p < 4; p++) begin
      if (valid_hold[p] == 0) begin
        case ($urandom_range(5))
          0: valid_percent[p] = 100;
          1: valid_percent[p] = 78;
          2: valid_percent[p] = 50;
          3: valid_percent[p] = 20;
          4: valid_percent[p] = 5;
          default: valid_percent[p] = 0;
        endcase
        valid_hold[p] = $urandom_range(500, 20);
      end
      valid_hold[p]--;

      if (follow_hold[p] == 0) begin
        follows[p] = $urandom_range(3) != 0;
        follow_hold[p] = $urandom_range(800, 20);
      end
      follow_hold[p]--;
    end

    if (delay_hold == 0)
      change_delay();
    delay_hold--;

    for (int p = 0; p < 4; p++) begin
      afe_valid[p] = $urandom_range(99) < valid_percent[p];

      // Decisions that follow the samples, with a few lost or added
      if (follows[p])
        slc_valid[p] = valid_history[PAIRING_CYCLES - 1 + slicer_delay][p] ^ ($urandom_range(99) < 3);
      else
        slc_valid[p] = $urandom_range(1);
    end

    for (int k = HISTORY - 1; k > 0; k--)
      valid_history[k] = valid_history[k - 1];
    valid_history[0] = afe_valid;

    afe_data = $urandom();
    slc_dec = $urandom();
    slc_err = $urandom();
  endtask

  // Resets at random phases of the clock, for lengths from part of a cycle to tens of cycles
  task automatic pulse_reset(int length_ps);
    int phase;
    phase = phase_ps();
    if (phase < assert_phase_min) assert_phase_min = phase;
    if (phase > assert_phase_max) assert_phase_max = phase;
    if (afe_valid != 0 || slc_valid != 0)
      resets_in_traffic++;
    if (length_ps < PERIOD_PS)
      sub_cycle_resets++;
    resets++;
    rst_n = 1'b0;
    comparing = 1'b1;

    #(real'(length_ps) / 1000.0);
    phase = phase_ps();
    if (phase < release_phase_min) release_phase_min = phase;
    if (phase > release_phase_max) release_phase_max = phase;
    rst_n = 1'b1;
  endtask

  // Keep the release off the rising edge, where the order of reset and clock is a race
  function automatic int off_edge(int length);
    if (((phase_ps() + length) % PERIOD_PS) < 20)
      return length + 40;
    return length;
  endfunction

  function automatic int reset_length_ps();
    case ($urandom_range(2))
      0: return off_edge($urandom_range(PERIOD_PS - 100, 100));
      1: return off_edge($urandom_range(4 * PERIOD_PS, PERIOD_PS));
      default: return off_edge($urandom_range(60 * PERIOD_PS, 4 * PERIOD_PS));
    endcase
  endfunction

  bit          seeded = 1'b0;

  initial begin : resets_process
    wait (seeded);
    void'($urandom(seed + 1));

    // First reset, after a few cycles from the random start
    repeat ($urandom_range(12, 3)) @(posedge clk);
    #(real'($urandom_range(PERIOD_PS - 20, 20)) / 1000.0);
    pulse_reset(off_edge($urandom_range(8 * PERIOD_PS, 2 * PERIOD_PS)));

    while (!done) begin
      repeat ($urandom_range(2 * RESET_GAP_CYCLES, RESET_GAP_CYCLES / 2)) @(posedge clk);
      if (done)
        break;
      #(real'($urandom_range(PERIOD_PS - 20, 20)) / 1000.0);
      pulse_reset(reset_length_ps());
    end
  end

  initial begin : stimulus
    bit failed;

    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("cycles=%d", cycles)) begin end
    void'($urandom(seed));
    seeded = 1'b1;

    foreach (valid_history[k])
      valid_history[k] = '0;
    foreach (valid_hold[p]) begin
      valid_hold[p] = 0;
      follow_hold[p] = 0;
    end

    failed = 1'b0;
    while (!failed && compared < cycles) begin
      @(posedge clk);

      #(real'(COMPARE_PS) / 1000.0);
      if (comparing) begin
        compared++;
        failed = outputs_differ();
        samples += count_ones(a1_smp_valid);
        decisions += count_ones(a1_err_valid);
        pairs += count_ones(a1_pair_valid);
        pairs_by_delay[slicer_delay] += count_ones(a1_pair_valid);
        drops += count_ones(a1_pair_drop);
        for (int p = 0; p < 4; p++)
          if (a1_drop_count[16 * p +: 16] > drop_count_max)
            drop_count_max = a1_drop_count[16 * p +: 16];
      end

      #(real'(DRIVE_PS - COMPARE_PS) / 1000.0);
      drive_inputs();
    end
    done = 1'b1;

    // Exercise report
    $display("seed %0d: %0d cycles compared, %0d samples, %0d decisions, %0d paired, %0d dropped, drop count up to %0d",
             seed, compared, samples, decisions, pairs, drops, drop_count_max);
    $display("seed %0d: %0d resets, %0d in traffic, %0d shorter than a cycle, asserted at %0d to %0d ps and released at %0d to %0d ps of the cycle",
             seed, resets, resets_in_traffic, sub_cycle_resets, assert_phase_min, assert_phase_max,
             release_phase_min, release_phase_max);
    $display("seed %0d: delay changes to 0..31: %s", seed, count_list(delay_changes, 31));
    $display("seed %0d: pairs at delay 0..16: %s", seed, count_list(pairs_by_delay, MAX_DELAY));

    if (!failed) begin
      int beyond;
      beyond = 0;
      for (int value = MAX_DELAY + 1; value < 32; value++)
        beyond += delay_changes[value];
      failed |= check_count("cycle compared", compared);
      failed |= check_count("reset in traffic", resets_in_traffic);
      failed |= check_count("reset shorter than a cycle", sub_cycle_resets);
      failed |= check_count("paired output", pairs);
      failed |= check_count("dropped output", drops);
      failed |= check_count("delay change beyond 16", beyond);
      for (int value = 0; value <= MAX_DELAY; value++) begin
        failed |= check_count($sformatf("delay change to %0d", value), delay_changes[value]);
        failed |= check_count($sformatf("paired output at delay %0d", value), pairs_by_delay[value]);
      end
      if (compared < cycles) begin
        $error("IN COMPARE FAIL: seed %0d: %0d of %0d cycles compared", seed, compared, cycles);
        failed = 1'b1;
      end
    end

    if (!failed)
      $display("IN COMPARE PASS: seed %0d, %0d cycles compared", seed, compared);
    $finish;
  end

endmodule
