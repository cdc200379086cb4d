`timescale 1ns/1ps

// Revision B0 and revision C0 of ffe_fir driven alike and compared at every clock edge
module fir_compare_tb #(
  parameter int TAPS = 26,
  parameter int MAIN_CURSOR = 3,

  // Cycles by which C0's outputs follow B0's
  parameter int OFFSET = 0
);

  localparam real CLK_PERIOD = 6.25;
  localparam int PERIOD_PS = 6250;
  localparam int DRIVE_PS = 1000;
  localparam int COMPARE_PS = 500;
  localparam int WORDS = (TAPS + 1) / 2;
  localparam int RESET_GAP_CYCLES = 1500;
  localparam int VALID_AFTER_RESET = 20;
  localparam int VALID_MODES = 7;

  // The core reset synchroniser releases its output just after a clock edge
  localparam int RELEASE_PS = 100;

  // No reset in the last cycles, so that the last one is followed by outputs too
  localparam int END_CYCLES = 600;

  localparam logic [TAPS-1:0] CURSOR = TAPS'(1) << MAIN_CURSOR;
  localparam logic [TAPS-1:0] SIDES = (TAPS'(1) << (MAIN_CURSOR - 1)) | (TAPS'(1) << (MAIN_CURSOR + 1));

  logic            clk = 1'b0;
  logic            rst_n = 1'b1;
  logic            in_valid = 1'b0;
  logic [7:0]      in_data = '0;
  logic            coef_wr = 1'b0;
  logic [4:0]      coef_index = '0;
  logic [19:0]     coef_data = '0;
  logic            coef_commit = 1'b0;
  logic [TAPS-1:0] prune = '0;
  logic            warn = 1'b0;

  wire             b0_out_valid;
  wire [9:0]       b0_out_data;
  wire             c0_out_valid;
  wire [9:0]       c0_out_data;

  ffe_fir_b0 #(
    .TAPS        (TAPS),
    .MAIN_CURSOR (MAIN_CURSOR)
  ) u_b0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .coef_wr     (coef_wr),
    .coef_index  (coef_index),
    .coef_data   (coef_data),
    .coef_commit (coef_commit),
    .prune       (prune),
    .warn        (warn),
    .out_valid   (b0_out_valid),
    .out_data    (b0_out_data)
  );

  ffe_fir_c0 #(
    .TAPS        (TAPS),
    .MAIN_CURSOR (MAIN_CURSOR)
  ) u_c0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .coef_wr     (coef_wr),
    .coef_index  (coef_index),
    .coef_data   (coef_data),
    .coef_commit (coef_commit),
    .prune       (prune),
    .warn        (warn),
    .out_valid   (c0_out_valid),
    .out_data    (c0_out_data)
  );

  // Product registers of both, read at each release of the reset. C0's have no reset, so they
  // keep their random start or their last product through it.
  wire [17:0] b0_product [TAPS];
  wire [17:0] c0_product [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : product_probe
    assign b0_product[k] = u_b0.tap[k].product_q;
    assign c0_product[k] = u_c0.tap[k].product_q;
  end

  always #(CLK_PERIOD / 2) clk = ~clk;

  logic rst_n_at_edge = 1'b1;

  always @(posedge clk)
    rst_n_at_edge = rst_n;

  int unsigned seed = 1;
  int          cycles = 20000;

  bit          seeded = 1'b0;
  bit          comparing = 1'b0;
  bit          done = 1'b0;
  bit          failed = 1'b0;
  int          compared = 0;
  int          skip = 0;

  // Output counts
  int          valid_outputs = 0;
  int          nonzero_outputs = 0;
  int          in_range_outputs = 0;
  int          saturated_high = 0;
  int          saturated_low = 0;

  // Input counts, taken at the clock edges outside reset
  int          mode_cycles [VALID_MODES];
  int          samples = 0;
  int          samples_min = 0;
  int          samples_max = 0;
  int          writes = 0;
  int          commits = 0;
  int          commits_with_sample = 0;
  int          commits_with_write = 0;
  int          prunes = 0;
  int          restores = 0;
  int          side_prunes = 0;
  int          side_restores = 0;
  int          warn_changes = 0;
  int          overridden_samples = 0;
  int          active_min = 0;
  int          active_max = 0;
  int          active_zero = 0;
  int          active_unit = 0;
  int          digits_committed [5][5];

  // Reset counts
  int          resets = 0;
  int          resets_in_traffic = 0;
  int          resets_through_traffic = 0;
  int          resets_followed = 0;
  int          valid_since_release = 0;
  int          stale_products = 0;
  int          stale_releases = 0;
  int          stale_first = 0;

  // Coefficients as the FIR holds them, for the counts: load stage, shadow and active
  bit              stage_wr = 1'b0;
  logic [4:0]      stage_index = '0;
  logic [19:0]     stage_data = '0;
  bit              stage_commit = 1'b0;
  logic [9:0]      shadow_model [TAPS];
  logic [9:0]      active_model [TAPS];
  logic [TAPS-1:0] prune_before = '0;
  logic            warn_before = 1'b0;

  // B0's outputs of the last OFFSET cycles
  logic            b0_valid_history [OFFSET + 1];
  logic [9:0]      b0_data_history [OFFSET + 1];

  function automatic logic [9:0] reset_coefficient(int tap);
    return (tap == MAIN_CURSOR) ? 10'd256 : 10'd0;
  endfunction

  function automatic int count_ones(logic [TAPS-1:0] value);
    int count;
    count = 0;
    for (int k = 0; k < TAPS; k++)
      count += value[k];
    return count;
  endfunction

  // Radix-4 Booth digit at a position, -2 to 2
  function automatic int booth_digit(logic [9:0] value, int position);
    int below;
    below = (position == 0) ? 0 : int'(value[2 * position - 1]);
    return below + int'(value[2 * position]) - 2 * int'(value[2 * position + 1]);
  endfunction

  function automatic bit need(string name, int count, int minimum);
    if (count < minimum) begin
      $error("FIR COMPARE FAIL: seed %0d: %0d %s, fewer than %0d", seed, count, name, minimum);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic reset_model();
    stage_wr = 1'b0;
    stage_commit = 1'b0;
    for (int k = 0; k < TAPS; k++) begin
      shadow_model[k] = reset_coefficient(k);
      active_model[k] = reset_coefficient(k);
    end
    prune_before = '0;
    warn_before = 1'b0;
  endtask

  // Inputs as they were at this clock edge, through the FIR's load stage into the model
  task automatic count_inputs();
    if (!rst_n_at_edge || !rst_n) begin
      reset_model();
      return;
    end

    if (stage_commit) begin
      commits++;
      for (int k = 0; k < TAPS; k++) begin
        active_model[k] = shadow_model[k];
        for (int position = 0; position < 5; position++)
          digits_committed[position][booth_digit(active_model[k], position) + 2]++;
        case (active_model[k])
          10'h200: active_min++;
          10'h1ff: active_max++;
          10'h000: active_zero++;
          10'h100: active_unit++;
          default: ;
        endcase
      end
    end
    if (stage_wr && stage_index < WORDS) begin
      shadow_model[2 * stage_index] = stage_data[9:0];
      if (2 * stage_index + 1 < TAPS)
        shadow_model[2 * stage_index + 1] = stage_data[19:10];
    end
    stage_wr = coef_wr;
    stage_index = coef_index;
    stage_data = coef_data;
    stage_commit = coef_commit;

    if (in_valid) begin
      samples++;
      if (in_data == 8'h80) samples_min++;
      if (in_data == 8'h7f) samples_max++;
      if (warn && (prune & SIDES) != 0) overridden_samples++;
    end
    if (coef_wr) writes++;
    if (coef_commit && in_valid) commits_with_sample++;
    if (coef_commit && coef_wr) commits_with_write++;

    prunes += count_ones(prune & ~prune_before);
    restores += count_ones(~prune & prune_before);
    side_prunes += count_ones(prune & ~prune_before & SIDES);
    side_restores += count_ones(~prune & prune_before & SIDES);
    if (warn != warn_before) warn_changes++;
    prune_before = prune;
    warn_before = warn;
  endtask

  // C0 against B0 of OFFSET cycles before
  task automatic compare_outputs();
    logic       b0_valid;
    logic [9:0] b0_data;

    for (int k = OFFSET; k > 0; k--) begin
      b0_valid_history[k] = b0_valid_history[k - 1];
      b0_data_history[k] = b0_data_history[k - 1];
    end
    b0_valid_history[0] = b0_out_valid;
    b0_data_history[0] = b0_out_data;
    b0_valid = b0_valid_history[OFFSET];
    b0_data = b0_data_history[OFFSET];

    if (!comparing)
      return;
    compared++;

    if ($isunknown({b0_out_valid, b0_out_data, c0_out_valid, c0_out_data})) begin
      $error("FIR COMPARE FAIL: seed %0d, cycle %0d (%0.3f ns): an output is unknown, B0 %b %h, C0 %b %h",
             seed, compared, $realtime, b0_out_valid, b0_out_data, c0_out_valid, c0_out_data);
      failed = 1'b1;
      return;
    end

    // Just after an assertion B0's history still holds outputs from before the reset
    if (skip > 0) begin
      skip--;
      return;
    end

    if (c0_out_valid !== b0_valid || c0_out_data !== b0_data) begin
      $error("FIR COMPARE FAIL: seed %0d, cycle %0d (%0.3f ns): %s differs, B0 valid %b data %0d, C0 valid %b data %0d (reset %0d, %0d valid outputs since its release)",
             seed, compared, $realtime, (c0_out_valid !== b0_valid) ? "out_valid" : "out_data",
             b0_valid, $signed(b0_data), c0_out_valid, $signed(c0_out_data), resets, valid_since_release);
      failed = 1'b1;
      return;
    end

    if (b0_valid) begin
      valid_outputs++;
      valid_since_release++;
      if (b0_data != 10'd0) nonzero_outputs++;
      if (b0_data == 10'h1ff) saturated_high++;
      else if (b0_data == 10'h200) saturated_low++;
      else if (b0_data != 10'd0) in_range_outputs++;
    end
  endtask

  // Traffic
  int          valid_mode = 0;
  int          valid_hold = 0;
  int          pattern_cycle = 0;
  int          burst_left = 0;
  bit          burst_on = 1'b0;
  int          sample_mode = 0;
  int          sample_hold = 0;
  int          prune_hold = 0;
  int          warn_hold = 0;
  bit          loading = 1'b0;
  int          load_word = 0;
  int          load_gap = 0;
  int          load_style = 0;
  int          commit_wait = -1;

  // Set by the reset process: inputs at their reset values, as the units that drive them are
  // reset by the same core reset
  bit          quiet = 1'b0;
  int          quiet_drives = 0;

  // Set at each release: traffic resumes, so that every reset is followed by valid outputs
  bit          resume = 1'b0;

  // Valid on a of every b cycles, idles spread evenly
  function automatic bit spread(int cycle, int a, int b);
    return ((cycle * a) / b) != (((cycle + 1) * a) / b);
  endfunction

  function automatic bit next_valid();
    pattern_cycle++;
    case (valid_mode)
      0: return spread(pattern_cycle % 32, 25, 32);
      1: return spread(pattern_cycle % 36, 25, 36);
      2: return 1'b1;
      3: return $urandom_range(1);
      4: return $urandom_range(9) == 0;
      5: return 1'b0;
      default: begin
        if (burst_left == 0) begin
          burst_on = ~burst_on;
          burst_left = $urandom_range(8, 1);
        end
        burst_left--;
        return burst_on;
      end
    endcase
  endfunction

  function automatic logic [7:0] next_sample();
    case (sample_mode)
      0: return $urandom();
      1: return $urandom_range(1) ? 8'h80 : 8'h7f;
      2: return 8'($urandom_range(31)) - 8'd16;
      default: begin
        case ($urandom_range(7))
          0: return 8'h80;
          1: return 8'h7f;
          default: return $urandom();
        endcase
      end
    endcase
  endfunction

  // One coefficient in a load style
  function automatic logic [9:0] next_coefficient(int style, int tap);
    int value;
    if (style == 4)
      style = $urandom_range(3);
    case (style)
      0: begin
        if (tap == MAIN_CURSOR)
          value = 192 + $urandom_range(128);
        else
          value = int'($urandom_range(80)) - 40;
      end
      1: value = $urandom_range(1023);
      2: begin
        case ($urandom_range(7))
          0: value = -512;
          1: value = 511;
          2: value = 0;
          3: value = 256;
          4: value = -1;
          5: value = 1;
          6: value = -256;
          default: value = 255;
        endcase
      end
      default: value = int'($urandom_range(15)) - 8;
    endcase
    return value[9:0];
  endfunction

  task automatic write_word(int word, int style);
    coef_wr = 1'b1;
    coef_index = word[4:0];
    coef_data = {next_coefficient(style, 2 * word + 1), next_coefficient(style, 2 * word)};
  endtask

  task automatic change_prune();
    int tap;
    case ($urandom_range(9))
      0, 1, 2: begin
        repeat ($urandom_range(3, 1)) begin
          tap = $urandom_range(TAPS - 1);
          if (tap != MAIN_CURSOR)
            prune[tap] = 1'b1;
        end
      end
      3, 4, 5: begin
        repeat ($urandom_range(3, 1)) begin
          tap = $urandom_range(TAPS - 1);
          for (int k = 0; k < TAPS && !prune[tap]; k++)
            tap = (tap + 1) % TAPS;
          prune[tap] = 1'b0;
        end
      end
      6, 7: begin
        tap = $urandom_range(1) ? MAIN_CURSOR + 1 : MAIN_CURSOR - 1;
        prune[tap] = ~prune[tap];
      end
      8: prune = '0;
      default: prune = prune | (TAPS'({$urandom(), $urandom()}) & ~CURSOR);
    endcase

    case ($urandom_range(4))
      0: prune_hold = $urandom_range(3, 1);
      1, 2: prune_hold = $urandom_range(60, 4);
      default: prune_hold = $urandom_range(400, 60);
    endcase
  endtask

  task automatic quiet_inputs();
    in_valid = 1'b0;
    in_data = '0;
    coef_wr = 1'b0;
    coef_index = '0;
    coef_data = '0;
    coef_commit = 1'b0;
    prune = '0;
    warn = 1'b0;
    loading = 1'b0;
    commit_wait = -1;
  endtask

  task automatic drive_inputs();
    if (quiet && (!rst_n || quiet_drives > 0)) begin
      if (rst_n)
        quiet_drives--;
      quiet_inputs();
      return;
    end

    // Samples
    if (resume) begin
      resume = 1'b0;
      valid_mode = $urandom_range(2);
      valid_hold = $urandom_range(600, 40);
    end else if (valid_hold == 0) begin
      case ($urandom_range(9))
        0, 1, 2: valid_mode = 0;
        3: valid_mode = 1;
        4: valid_mode = 2;
        5: valid_mode = 3;
        6: valid_mode = 4;
        7: valid_mode = 5;
        default: valid_mode = 6;
      endcase
      valid_hold = $urandom_range(600, 20);
    end
    valid_hold--;
    if (comparing)
      mode_cycles[valid_mode]++;

    if (sample_hold == 0) begin
      sample_mode = $urandom_range(3);
      sample_hold = $urandom_range(800, 50);
    end
    sample_hold--;

    in_valid = next_valid();
    in_data = next_sample();

    // Coefficient loads in word order with the store's gaps, stray writes and commits
    coef_wr = 1'b0;
    coef_commit = 1'b0;
    if ($urandom_range(1))
      coef_data = {$urandom()};
    if ($urandom_range(3) == 0)
      coef_index = $urandom_range(15);

    if (loading) begin
      if (load_gap > 0) begin
        load_gap--;
      end else begin
        write_word(load_word, load_style);
        load_word++;
        load_gap = ($urandom_range(3) == 0) ? $urandom_range(2, 1) : 0;
        if (load_word == WORDS) begin
          loading = 1'b0;
          commit_wait = ($urandom_range(5) == 0) ? 0 : $urandom_range(3, 1);
        end
      end
    end else if ($urandom_range(249) == 0) begin
      loading = 1'b1;
      load_word = 0;
      load_gap = 0;
      load_style = $urandom_range(4);
    end else if ($urandom_range(39) == 0) begin
      write_word($urandom_range(WORDS - 1), $urandom_range(4));
    end

    if (commit_wait >= 0) begin
      if (commit_wait == 0)
        coef_commit = 1'b1;
      commit_wait--;
    end
    if ($urandom_range(199) == 0)
      coef_commit = 1'b1;

    // Prune mask and margin warning
    if (prune_hold == 0)
      change_prune();
    prune_hold--;

    if (warn_hold == 0) begin
      warn = ~warn;
      warn_hold = ($urandom_range(3) == 0) ? $urandom_range(3, 1) : $urandom_range(500, 10);
    end
    warn_hold--;
  endtask

  // Core reset: asserted at any point of a cycle, released just after an edge
  task automatic pulse_reset();
    int edges;
    int stale;

    #(real'($urandom_range(PERIOD_PS - 20, 20)) / 1000.0);
    if (resets > 0 && valid_since_release >= VALID_AFTER_RESET)
      resets_followed++;
    if (in_valid || b0_out_valid || coef_wr || coef_commit || prune != 0)
      resets_in_traffic++;
    quiet = $urandom_range(1);
    if (quiet)
      quiet_inputs();
    else
      resets_through_traffic++;
    resets++;
    rst_n = 1'b0;
    comparing = 1'b1;
    skip = OFFSET;

    case ($urandom_range(2))
      0: edges = 2;
      1: edges = $urandom_range(8, 3);
      default: edges = $urandom_range(40, 9);
    endcase
    repeat (edges) @(posedge clk);
    #(real'(RELEASE_PS) / 1000.0);
    rst_n = 1'b1;
    quiet_drives = 1;
    resume = 1'b1;
    valid_since_release = 0;

    stale = 0;
    for (int k = 0; k < TAPS; k++)
      if (c0_product[k] !== b0_product[k])
        stale++;
    stale_products += stale;
    if (stale > 0)
      stale_releases++;
    if (resets == 1)
      stale_first = stale;
  endtask

  initial begin : resets_process
    wait (seeded);
    void'($urandom(seed + 1));

    // First reset, after a few cycles from the random start
    repeat ($urandom_range(12, 3)) @(posedge clk);
    pulse_reset();

    while (!done) begin
      repeat ($urandom_range(2 * RESET_GAP_CYCLES, RESET_GAP_CYCLES / 2)) @(posedge clk);
      if (done || compared + END_CYCLES > cycles)
        break;
      pulse_reset();
    end
  end

  initial begin : stimulus
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("cycles=%d", cycles)) begin end
    void'($urandom(seed));
    seeded = 1'b1;

    reset_model();
    foreach (mode_cycles[m])
      mode_cycles[m] = 0;
    foreach (digits_committed[position, value])
      digits_committed[position][value] = 0;
    foreach (b0_valid_history[k]) begin
      b0_valid_history[k] = 1'b0;
      b0_data_history[k] = '0;
    end

    while (!failed && compared < cycles) begin
      @(posedge clk);

      #(real'(COMPARE_PS) / 1000.0);
      if (comparing)
        count_inputs();
      compare_outputs();

      #(real'(DRIVE_PS - COMPARE_PS) / 1000.0);
      drive_inputs();
    end
    done = 1'b1;
    if (resets > 0 && valid_since_release >= VALID_AFTER_RESET)
      resets_followed++;

    // Exercise report
    $display("seed %0d: %0d cycles compared, %0d valid outputs, %0d nonzero, %0d within range, %0d saturated high, %0d saturated low",
             seed, compared, valid_outputs, nonzero_outputs, in_range_outputs, saturated_high, saturated_low);
    $display("seed %0d: cycles by valid pattern (25 of 32, 25 of 36, every cycle, half, a tenth, idle, bursts): %0d %0d %0d %0d %0d %0d %0d",
             seed, mode_cycles[0], mode_cycles[1], mode_cycles[2], mode_cycles[3], mode_cycles[4], mode_cycles[5], mode_cycles[6]);
    $display("seed %0d: %0d samples, %0d at -128, %0d at 127",
             seed, samples, samples_min, samples_max);
    $display("seed %0d: %0d coefficient writes, %0d commits, %0d with a valid sample, %0d with a write; committed tap values -512 %0d, 511 %0d, 0 %0d, 256 %0d",
             seed, writes, commits, commits_with_sample, commits_with_write, active_min, active_max, active_zero, active_unit);
    for (int position = 0; position < 5; position++)
      $display("seed %0d: Booth digit %0d committed as -2 -1 0 1 2: %0d %0d %0d %0d %0d", seed, position,
               digits_committed[position][0], digits_committed[position][1], digits_committed[position][2],
               digits_committed[position][3], digits_committed[position][4]);
    $display("seed %0d: %0d prunes and %0d restores, %0d and %0d beside the main cursor, %0d warn changes, %0d samples with a cursor-side prune overridden",
             seed, prunes, restores, side_prunes, side_restores, warn_changes, overridden_samples);
    $display("seed %0d: %0d resets, %0d in traffic, %0d with traffic through the reset, %0d followed by %0d valid outputs or more",
             seed, resets, resets_in_traffic, resets_through_traffic, resets_followed, VALID_AFTER_RESET);
    $display("seed %0d: product registers of C0 unequal to B0's at a release: %0d of %0d at the first, %0d in all at %0d of the releases",
             seed, stale_first, TAPS, stale_products, stale_releases);

    // A run that compares little fails
    if (!failed) begin
      if (compared < cycles) begin
        $error("FIR COMPARE FAIL: seed %0d: %0d of %0d cycles compared", seed, compared, cycles);
        failed = 1'b1;
      end
      failed |= need("valid outputs", valid_outputs, cycles / 4);
      failed |= need("nonzero outputs", nonzero_outputs, cycles / 8);
      failed |= need("outputs within range", in_range_outputs, cycles / 10);
      failed |= need("outputs saturated high", saturated_high, cycles / 2000);
      failed |= need("outputs saturated low", saturated_low, cycles / 2000);
      for (int m = 0; m < VALID_MODES; m++)
        failed |= need($sformatf("cycles in valid pattern %0d", m), mode_cycles[m], 1);
      failed |= need("samples at -128", samples_min, cycles / 200);
      failed |= need("samples at 127", samples_max, cycles / 200);
      failed |= need("coefficient writes", writes, cycles / 50);
      failed |= need("commits", commits, cycles / 500);
      failed |= need("commits with a valid sample", commits_with_sample, cycles / 1000);
      failed |= need("commits with a write", commits_with_write, 1);
      failed |= need("committed taps at -512", active_min, 1);
      failed |= need("committed taps at 511", active_max, 1);
      failed |= need("committed taps at 256", active_unit, 1);
      // Digit 0 reads a zero below the coefficient, so it is never 2
      for (int position = 0; position < 5; position++)
        for (int value = 0; value < 5; value++)
          if (position > 0 || value < 4)
            failed |= need($sformatf("commits of Booth digit %0d at %0d", position, value - 2),
                           digits_committed[position][value], 1);
      failed |= need("prunes", prunes, cycles / 200);
      failed |= need("restores", restores, cycles / 200);
      failed |= need("prunes beside the main cursor", side_prunes, cycles / 2000);
      failed |= need("restores beside the main cursor", side_restores, cycles / 2000);
      failed |= need("warn changes", warn_changes, cycles / 500);
      failed |= need("samples with a cursor-side prune overridden", overridden_samples, cycles / 100);
      failed |= need("resets", resets, (cycles / 4000 > 5) ? cycles / 4000 : 5);
      failed |= need("resets in traffic", resets_in_traffic, 3);
      failed |= need("resets with traffic through the reset", resets_through_traffic, 1);
      failed |= need("resets with quiet inputs", resets - resets_through_traffic, 1);
      failed |= need("resets followed by valid outputs", resets_followed, resets);
      failed |= need("product registers of C0 unequal to B0's at the first release", stale_first, 1);
      failed |= need("releases with C0's product registers unequal to B0's", stale_releases, resets / 2);
    end

    if (!failed)
      $display("FIR COMPARE PASS: seed %0d, %0d cycles, %0d valid outputs compared (%0d nonzero), %0d commits, %0d prunes, %0d resets",
               seed, compared, valid_outputs, nonzero_outputs, commits, prunes, resets);
    $finish;
  end

endmodule
