`timescale 1ns/1ps

// Reference arithmetic for the testbench of ffe
//
// Loops over MAX_TAPS carry /*verilator unroll_disable*/: unrolled and inlined into the one
// coroutine that runs a test, their ?: operators gave over 65,000 coverage lambdas in one C++
// function under --coverage-line, past the compiler's numbering of lambdas (symbols defined twice).
package ffe_tb_ref;

  localparam int MAX_TAPS = 26;
  localparam int MAX_WORDS = 13;
  localparam int BURST_WORDS = 256;
  localparam int UPDATE_DELAY = 2;
  localparam int METRIC_MAX = (1 << 18) - 1;

  typedef logic [63:0] word_array_t [MAX_WORDS];
  typedef int tap_array_t [MAX_TAPS];
  typedef int burst_array_t [BURST_WORDS];

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int sign_of(int value);
    if (value > 0) return 1;
    if (value < 0) return -1;
    return 0;
  endfunction

  function automatic int abs_of(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int signed_bits(longint value, int bits);
    longint unsigned field;
    field = longint'(value) & ((64'd1 << bits) - 1);
    if (field[bits-1])
      return int'(longint'(field) - (longint'(1) << bits));
    return int'(field);
  endfunction

  // FIR output from the sum in units of 2^-8 sample
  function automatic int fir_round(longint sum);
    longint shifted;
    shifted = (sum + 32) >>> 6;
    if (shifted < -512) return -512;
    if (shifted > 511) return 511;
    return int'(shifted);
  endfunction

  function automatic int tap_energy(int accepted);
    int magnitude;
    magnitude = abs_of(accepted);
    return clamp((magnitude * magnitude) >> 6, 0, 255);
  endfunction

  function automatic int hist_bin(int error);
    return clamp(error, -64, 63) + 64;
  endfunction

  function automatic bit tail_hit(int error, int level);
    return abs_of(clamp(error, -64, 63)) >= level;
  endfunction

  // Store records
  function automatic logic [31:0] record_pack(int working, int accepted, int energy);
    logic [31:0] record;
    record[31:18] = working[13:0];
    record[17:8] = accepted[9:0];
    record[7:0] = energy[7:0];
    return record;
  endfunction

  function automatic int record_working(logic [31:0] record);
    return signed_bits(longint'(record[31:18]), 14);
  endfunction

  function automatic int record_accepted(logic [31:0] record);
    return signed_bits(longint'(record[17:8]), 10);
  endfunction

  function automatic int record_energy(logic [31:0] record);
    return int'(record[7:0]);
  endfunction

  function automatic logic [31:0] word_record(logic [63:0] word, int tap);
    return tap[0] ? word[63:32] : word[31:0];
  endfunction

  // One LMS pass over a full burst, as the specification's LMS section gives it
  function automatic void lms_pass(input int taps, input word_array_t words_in,
                                   input logic [MAX_TAPS-1:0] mask,
                                   input burst_array_t samples, input burst_array_t decisions,
                                   input int mu_shift, input int accept_limit,
                                   output word_array_t words_out, output int metric_register,
                                   output bit accepted);
    int working [MAX_TAPS];
    int errors [BURST_WORDS];
    int metric;
    longint total;
    int error;
    int step;
    int value;
    logic [31:0] record;

    /*verilator unroll_disable*/
    for (int k = 0; k < MAX_TAPS; k++) begin
      working[k] = 0;
      if (k < taps) working[k] = record_working(word_record(words_in[k / 2], k));
    end
    for (int n = 0; n < BURST_WORDS; n++) errors[n] = 0;
    metric = 0;

    // Symbols taps-1 .. 255, then the drain of the delayed updates
    for (int n = taps - 1; n < BURST_WORDS + UPDATE_DELAY; n++) begin
      total = 0;
      if (n < BURST_WORDS) begin
        for (int k = 0; k < taps; k++)
          if (!mask[k]) total += longint'(working[k]) * longint'(samples[n - k]);
      end
      if (n - UPDATE_DELAY >= taps - 1) begin
        step = sign_of(errors[n - UPDATE_DELAY]);
        for (int k = 0; k < taps; k++)
          if (!mask[k]) begin
            value = working[k] - step * (samples[n - UPDATE_DELAY - k] >>> mu_shift);
            working[k] = clamp(value, -8192, 8191);
          end
      end
      if (n < BURST_WORDS) begin
        error = int'(total >>> 10) - 4 * decisions[n];
        error = clamp(error, -1023, 1023);
        errors[n] = error;
        metric = metric + abs_of(error);
        if (metric > METRIC_MAX) metric = METRIC_MAX;
      end
    end

    accepted = (metric >> 2) <= accept_limit;
    metric_register = metric >> 2;

    // Write back
    words_out = words_in;
    for (int k = 0; k < taps; k++)
      if (!mask[k]) begin
        record = word_record(words_in[k / 2], k);
        if (accepted)
          record = record_pack(working[k], working[k] >>> 4, tap_energy(working[k] >>> 4));
        else
          record = record_pack(working[k], record_accepted(record), record_energy(record));
        if (k[0])
          words_out[k / 2][63:32] = record;
        else
          words_out[k / 2][31:0] = record;
      end
  endfunction

endpackage

// Self-checking top-level testbench of ffe
module ffe_tb;
  import ffe_tb_ref::*;

  // Register map
  localparam int A_ID = 8'h00;
  localparam int A_CONFIG = 8'h01;
  localparam int A_CTRL = 8'h02;
  localparam int A_ARM = 8'h03;
  localparam int A_MU = 8'h04;
  localparam int A_ENERGY_LIMIT = 8'h05;
  localparam int A_ARM_PASSES = 8'h06;
  localparam int A_TAIL_LEVEL = 8'h07;
  localparam int A_HOLD_LIMIT = 8'h08;
  localparam int A_WARN_LIMIT = 8'h09;
  localparam int A_ACCEPT_LIMIT = 8'h0A;
  localparam int A_SLICER_DELAY = 8'h0B;
  localparam int A_STATUS = 8'h0C;
  localparam int A_EVENT = 8'h0D;
  localparam int A_PASS_CYCLES = 8'h0E;
  localparam int A_LOAD = 8'h0F;
  localparam int A_STORE_ADDR = 8'h10;
  localparam int A_STORE_DATA0 = 8'h11;
  localparam int A_STORE_CMD = 8'h15;
  localparam int A_PAIR = 8'h20;
  localparam int P_MASK_LO = 0;
  localparam int P_MASK_HI = 1;
  localparam int P_STATE = 2;
  localparam int P_TAIL = 3;
  localparam int P_SPREAD = 4;
  localparam int P_PEAK = 5;
  localparam int P_PASSES = 6;
  localparam int P_METRIC = 7;
  localparam int P_DROPS = 8;
  localparam int P_WINDOWS = 9;

  localparam int CTRL_LMS = 1;
  localparam int CTRL_PRUNE = 2;
  localparam int CTRL_CAPTURE = 4;

  // Bench sizes
  localparam int RING = 8192;
  localparam int RING_MASK = RING - 1;
  localparam int EPOCHS = 16;
  localparam int PENDING = 8;
  localparam int LINE = 64;
  localparam int REG_TIMEOUT = 2000;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real clk_period = 6.25;
  real mclk_period = 40.0;
  real mclk_phase = 7.9;

  // Clocks and pins
  logic clk = 1'b0;
  logic mclk = 1'b0;
  logic rst_n = 1'b1;
  logic mrst_n = 1'b1;
  bit rst_request = 1'b0;
  bit mrst_request = 1'b0;
  longint reset_cycles = 0;
  logic [3:0] afe_valid = '0;
  logic [31:0] afe_data = '0;
  wire [3:0] dfe_valid;
  wire [39:0] dfe_data;
  logic [3:0] slc_valid = '0;
  logic [31:0] slc_dec = '0;
  logic [31:0] slc_err = '0;
  logic reg_req = 1'b0;
  logic reg_wr = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  wire reg_ack;
  wire [15:0] reg_rdata;
  wire [7:0] scan_out;

  ffe dut (
    .clk(clk),
    .rst_n(rst_n),
    .afe_valid(afe_valid),
    .afe_data(afe_data),
    .dfe_valid(dfe_valid),
    .dfe_data(dfe_data),
    .slc_valid(slc_valid),
    .slc_dec(slc_dec),
    .slc_err(slc_err),
    .mclk(mclk),
    .mrst_n(mrst_n),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // Design size, read from CONFIG
  int taps = 24;
  int main_cursor = 3;

  // Errors and figures
  int error_count = 0;
  string first_error = "";
  longint latency_max = -1;
  longint latency_min = -1;
  longint meas_inputs = 0;
  longint meas_outputs = 0;
  bit meas_on = 1'b0;
  bit [5:0] meas_delay = '0;
  int pass_cycles_figure = -1;
  int config_taps = -1;
  bit finished = 1'b0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 40) $display("[%0.1f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) report_error(message);
  endfunction

  function automatic void print_figures();
    real ratio;
    if (latency_max >= 0) begin
      if (latency_min != latency_max)
        report_error($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (meas_inputs > 0) begin
      ratio = real'(meas_outputs) / real'(meas_inputs);
      $display("FIGURE fir_outputs_per_valid %0.6f", ratio);
      $display("throughput: %0d outputs for %0d accepted samples", meas_outputs, meas_inputs);
    end
    if (pass_cycles_figure >= 0) $display("FIGURE lms_pass_cycles %0d", pass_cycles_figure);
    if (config_taps >= 0) $display("FIGURE taps %0d", config_taps);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    print_figures();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endfunction

  function automatic void fatal(string message);
    report_error(message);
    finish_run();
  endfunction

  // Random numbers (xorshift32), one stream for each pair and one for the bench
  logic [31:0] rng [5];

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

  // Clock generators
  task automatic run_clk();
    real half;
    half = clk_period / 2.0;
    forever begin
      #(half);
      clk = ~clk;
    end
  endtask

  task automatic run_mclk();
    #(mclk_phase);
    forever begin
      mclk = 1'b1;
      #(mclk_period / 2.0);
      mclk = 1'b0;
      #(mclk_period / 2.0);
    end
  endtask

  // Run options and statistics
  int startup_cycles = 26000;
  bit prune_on_ready = 1'b0;
  bit unknown_after = 1'b1;
  int max_error [4];
  longint block_abs [4][64];
  int block_tail [4][64];
  int block_symbol_errors [4][64];

  // Register model of the core-domain registers
  int rm_ctrl;
  int rm_mu;
  int rm_energy_limit;
  int rm_arm_passes;
  int rm_tail_level;
  int rm_hold_limit;
  int rm_warn_limit;
  int rm_accept_limit;
  int rm_slicer_delay;
  int rm_store_addr;
  int rm_store_data [4];

  function automatic void regs_model_reset();
    rm_ctrl = 7;
    rm_mu = 4;
    rm_energy_limit = 2;
    rm_arm_passes = 2;
    rm_tail_level = 32;
    rm_hold_limit = 8;
    rm_warn_limit = 64;
    rm_accept_limit = 16'h0400;
    rm_slicer_delay = 4;
    rm_store_addr = 0;
    for (int i = 0; i < 4; i++) rm_store_data[i] = 0;
    rm_event = 1'b0;
  endfunction

  // Store model
  logic [63:0] store_model [64];

  function automatic void store_model_reset();
    for (int i = 0; i < 64; i++) store_model[i] = '0;
    for (int p = 0; p < 4; p++)
      if (main_cursor[0])
        store_model[16 * p + main_cursor / 2][63:32] = record_pack(4096, 256, 0);
      else
        store_model[16 * p + main_cursor / 2][31:0] = record_pack(4096, 256, 0);
  endfunction

  function automatic int store_energy(int p, int k);
    return record_energy(word_record(store_model[16 * p + k / 2], k));
  endfunction

  function automatic int store_accepted(int p, int k);
    return record_accepted(word_record(store_model[16 * p + k / 2], k));
  endfunction

  // Prune controller model, one state for each pair
  logic [MAX_TAPS-1:0] pm_mask [4];
  logic [MAX_TAPS-1:0] pm_restored [4];
  int pm_passes [4];
  bit pm_searching [4];
  bit pm_settled [4];
  bit pm_timeout [4];
  int pm_count [4];

  // Revision under test: +revision=A1 adds the cursor override and the sticky timeout bit
  bit rev_a1 = 1'b0;
  bit rm_event;
  logic [MAX_TAPS-1:0] stage_mask;

  // Taps beside the main cursor, which A1 keeps in use at the FIR while the pair warns
  function automatic logic [MAX_TAPS-1:0] cursor_sides();
    logic [MAX_TAPS-1:0] sides;
    sides = '0;
    if (main_cursor >= 1) sides[main_cursor - 1] = 1'b1;
    if (main_cursor + 1 < taps) sides[main_cursor + 1] = 1'b1;
    return sides;
  endfunction
  bit pm_warn [4];
  bit pm_hold [4];

  function automatic void prune_model_reset(int p);
    pm_mask[p] = '0;
    pm_restored[p] = '0;
    pm_passes[p] = 0;
    pm_searching[p] = 1'b0;
    pm_settled[p] = 1'b0;
    pm_timeout[p] = 1'b0;
    pm_count[p] = 0;
    pm_warn[p] = 1'b0;
    pm_hold[p] = 1'b0;
  endfunction

  function automatic bit prune_ready(int p);
    return pm_passes[p] >= rm_arm_passes;
  endfunction

  function automatic int prune_state(int p);
    if (!prune_ready(p)) return 0;
    if (pm_settled[p]) return 3;
    if (pm_searching[p]) return 2;
    return 1;
  endfunction

  function automatic int pair_state_word(int p);
    return prune_state(p) | (int'(pm_warn[p]) << 2) | (int'(pm_hold[p]) << 3)
           | (int'(pm_timeout[p]) << 4) | (pm_count[p] << 8);
  endfunction

  function automatic void prune_arm(int p);
    pm_restored[p] = '0;
    pm_passes[p] = 0;
    pm_searching[p] = 1'b0;
    pm_settled[p] = 1'b0;
    pm_timeout[p] = 1'b0;
    pm_count[p] = 0;
  endfunction

  // Decision at a window swap, from the store's energies. Returns 1 when the mask changes.
  function automatic bit prune_decide(int p, bit warn, bit hold);
    logic [MAX_TAPS-1:0] new_mask;
    int pruned;
    int restore;
    int best;
    int energy;
    bit changed;
    logic [MAX_TAPS-1:0] sides;
    new_mask = pm_mask[p];
    sides = cursor_sides();
    // A1: the warning reaches the cursor-side taps at the swap, before the new mask
    if (rev_a1 && warn != pm_warn[p]) begin
      pm_warn[p] = warn;
      stage_mask = pm_mask[p];
      fir_expect(p, 1, $sformatf("the warning change to %0d", warn));
    end
    pm_warn[p] = warn;
    pm_hold[p] = hold;
    // A restore takes the pruned cursor sides first, then the strongest others, ceil(n/2) in all
    if (warn) begin
      pruned = 0;
      for (int k = 0; k < taps; k++) if (pm_mask[p][k]) pruned++;
      restore = (pruned + 1) / 2;
      for (int k = 0; k < taps; k++)
        if (pm_mask[p][k] && sides[k]) begin
          new_mask[k] = 1'b0;
          pm_restored[p][k] = 1'b1;
          restore--;
        end
      for (int r = 0; r < restore; r++) begin
        best = -1;
        for (int k = 0; k < taps; k++)
          if (new_mask[k]) begin
            energy = store_energy(p, k);
            if (best < 0 || energy > store_energy(p, best)) best = k;
          end
        new_mask[best] = 1'b0;
        pm_restored[p][best] = 1'b1;
      end
    end else if (hold && (rm_ctrl & CTRL_PRUNE) != 0 && prune_ready(p) && !pm_settled[p]
                 && !pm_timeout[p]) begin
      for (int k = 0; k < taps; k++)
        if (k != main_cursor && !pm_restored[p][k] && !pm_mask[p][k]
            && store_energy(p, k) < rm_energy_limit)
          new_mask[k] = 1'b1;
    end
    changed = new_mask != pm_mask[p];
    pm_mask[p] = new_mask;
    if (changed) begin
      if (!pm_searching[p])
        pm_count[p] = 0;
      else if (pm_count[p] < 15)
        pm_count[p]++;
      if (pm_count[p] >= 8) pm_timeout[p] = 1'b1;
      if (pm_timeout[p] && rev_a1) rm_event = 1'b1;
      pm_searching[p] = 1'b1;
      pm_settled[p] = 1'b0;
    end else if (pm_searching[p]) begin
      pm_searching[p] = 1'b0;
      pm_settled[p] = 1'b1;
    end
    return changed;
  endfunction

  // FIR checker with committed coefficient epochs and expected changes
  int fx [4][RING];
  int fy [4][RING];
  int n_acc [4];
  int n_obs [4];
  int n_chk [4];
  int ep_n [4];
  int ep_start [4][EPOCHS];
  int ep_eff [4][EPOCHS][MAX_TAPS];
  int cur_coef [4][MAX_TAPS];
  logic [MAX_TAPS-1:0] cur_mask [4];
  int pd_n [4];
  int pd_kind [4][PENDING];
  int pd_coef [4][PENDING][MAX_TAPS];
  logic [MAX_TAPS-1:0] pd_mask [4][PENDING];
  string pd_tag [4][PENDING];
  bit waiting [4];
  int wait_n [4];
  bit unknown_ok [4];
  bit unchecked [4];
  int fir_changes [4];
  int cand_count;
  int cand_start [2];
  int cand_eff [2][MAX_TAPS];
  int stage_coef [MAX_TAPS];

  function automatic int coef_effective(int coef, bit pruned);
    return pruned ? 0 : coef;
  endfunction

  function automatic void fir_model_reset(int p);
    n_acc[p] = 0;
    n_obs[p] = 0;
    n_chk[p] = 0;
    ep_n[p] = 1;
    ep_start[p][0] = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < MAX_TAPS; k++) begin
      cur_coef[p][k] = (k == main_cursor) ? 256 : 0;
      ep_eff[p][0][k] = cur_coef[p][k];
    end
    cur_mask[p] = '0;
    pd_n[p] = 0;
    waiting[p] = 1'b0;
    unknown_ok[p] = 1'b0;
    unchecked[p] = 1'b0;
  endfunction

  function automatic int committed_coef(int p, int m, int k);
    int index;
    for (int i = ep_n[p] - 1; i >= 0 && i >= ep_n[p] - EPOCHS; i--) begin
      index = i % EPOCHS;
      if (ep_start[p][index] <= m) return ep_eff[p][index][k];
    end
    return ep_eff[p][(ep_n[p] - 1) % EPOCHS][k];
  endfunction

  function automatic int expect_out(int p, int n);
    longint sum;
    int m;
    int coef;
    sum = 0;
    for (int k = 0; k < taps; k++) begin
      m = n - k;
      if (m < 0) continue;
      if (cand_count >= 2 && m >= cand_start[1])
        coef = cand_eff[1][k];
      else if (cand_count >= 1 && m >= cand_start[0])
        coef = cand_eff[0][k];
      else
        coef = committed_coef(p, m, k);
      sum += longint'(coef) * longint'(fx[p][m & RING_MASK]);
    end
    return fir_round(sum);
  endfunction

  function automatic bit outputs_match(int p, int first, int last);
    for (int n = first; n <= last; n++)
      if (expect_out(p, n) != fy[p][n & RING_MASK]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void commit_epoch(int p, int start, int coef [MAX_TAPS],
                                       logic [MAX_TAPS-1:0] mask);
    int index;
    index = ep_n[p] % EPOCHS;
    ep_start[p][index] = start;
    /*verilator unroll_disable*/
    for (int k = 0; k < MAX_TAPS; k++) begin
      ep_eff[p][index][k] = coef_effective(coef[k], mask[k]);
      cur_coef[p][k] = coef[k];
    end
    cur_mask[p] = mask;
    ep_n[p]++;
    fir_changes[p]++;
  endfunction

  function automatic void pop_pending(int p, int count);
    for (int i = 0; i + count < pd_n[p]; i++) begin
      pd_kind[p][i] = pd_kind[p][i + count];
      pd_coef[p][i] = pd_coef[p][i + count];
      pd_mask[p][i] = pd_mask[p][i + count];
      pd_tag[p][i] = pd_tag[p][i + count];
    end
    pd_n[p] -= count;
  endfunction

  // Look for the one sample from which the expected set applies
  function automatic void fir_resolve(int p);
    int n1;
    int last;
    int low;
    int high;
    int found;
    int found2;
    int coef [MAX_TAPS];
    logic [MAX_TAPS-1:0] mask;
    n1 = wait_n[p];
    last = n_obs[p] - 1;
    low = n1 - 2 * taps;
    if (low < ep_start[p][(ep_n[p] - 1) % EPOCHS] + 1) low = ep_start[p][(ep_n[p] - 1) % EPOCHS] + 1;
    if (low < 0) low = 0;
    found = -1;
    found2 = -1;

    // One change
    cand_count = 1;
    /*verilator unroll_disable*/
    for (int k = 0; k < MAX_TAPS; k++)
      cand_eff[0][k] = coef_effective(pd_coef[p][0][k], pd_mask[p][0][k]);
    for (int m = n1; m >= low && found < 0; m--) begin
      cand_start[0] = m;
      if (outputs_match(p, m, last)) found = m;
    end
    if (found >= 0) begin
      cand_count = 0;
      note($sformatf("pair %0d: FIR takes %s from sample %0d", p, pd_tag[p][0], found));
      commit_epoch(p, found, pd_coef[p][0], pd_mask[p][0]);
      pop_pending(p, 1);
      waiting[p] = 1'b0;
      n_chk[p] = n_obs[p];
      return;
    end

    // Two changes close together, in either order
    if (pd_n[p] >= 2) begin
      high = last;
      for (int order = 0; order < 2 && found < 0; order++) begin
        if (order == 0) begin
          /*verilator unroll_disable*/
          for (int k = 0; k < MAX_TAPS; k++) begin
            cand_eff[0][k] = coef_effective(pd_coef[p][0][k], pd_mask[p][0][k]);
            cand_eff[1][k] = coef_effective(pd_coef[p][1][k], pd_mask[p][1][k]);
          end
        end else begin
          if (pd_kind[p][0] == pd_kind[p][1]) break;
          /*verilator unroll_disable*/
          for (int k = 0; k < MAX_TAPS; k++) begin
            coef[k] = (pd_kind[p][1] == 0) ? pd_coef[p][1][k] : cur_coef[p][k];
            mask[k] = (pd_kind[p][1] == 1) ? pd_mask[p][1][k] : cur_mask[p][k];
            cand_eff[0][k] = coef_effective(coef[k], mask[k]);
          end
        end
        cand_count = 2;
        for (int m1 = n1; m1 >= low && found < 0; m1--)
          for (int m2 = m1 + 1; m2 <= high && found < 0; m2++) begin
            cand_start[0] = m1;
            cand_start[1] = m2;
            if (outputs_match(p, m1, last)) begin
              found = m1;
              found2 = m2;
            end
          end
        if (found >= 0) begin
          cand_count = 0;
          note($sformatf("pair %0d: FIR takes %s and %s from samples %0d and %0d", p, pd_tag[p][0],
                         pd_tag[p][1], found, found2));
          if (order == 0) begin
            commit_epoch(p, found, pd_coef[p][0], pd_mask[p][0]);
          end else begin
            commit_epoch(p, found, coef, mask);
          end
          commit_epoch(p, found2, pd_coef[p][1], pd_mask[p][1]);
          pop_pending(p, 2);
          waiting[p] = 1'b0;
          n_chk[p] = n_obs[p];
          fir_changes[p]--;
          return;
        end
      end
    end
    cand_count = 0;

    if (unknown_ok[p]) begin
      note($sformatf("pair %0d: FIR set changed to a set the bench cannot predict; output checks stop", p));
      unchecked[p] = 1'b1;
      return;
    end
    report_error($sformatf("pair %0d: outputs from %0d (observed %0d, old set gives %0d) fit no single switch to %s",
                           p, n1, fy[p][n1 & RING_MASK], expect_out(p, n1), pd_tag[p][0]));
    unchecked[p] = 1'b1;
  endfunction

  function automatic void fir_observe(int p, int y);
    int n;
    n = n_obs[p];
    fy[p][n & RING_MASK] = y;
    n_obs[p] = n + 1;
    if (unchecked[p]) return;
    if (!waiting[p]) begin
      cand_count = 0;
      if (expect_out(p, n) == y) begin
        n_chk[p] = n + 1;
        return;
      end
      if (pd_n[p] > 0) begin
        waiting[p] = 1'b1;
        wait_n[p] = n;
      end else if (unknown_ok[p]) begin
        note($sformatf("pair %0d: FIR set changed to a set the bench cannot predict; output checks stop", p));
        unchecked[p] = 1'b1;
        return;
      end else begin
        report_error($sformatf("pair %0d: output %0d is %0d, expected %0d (no change expected)",
                               p, n, y, expect_out(p, n)));
        unchecked[p] = 1'b1;
        return;
      end
    end
    if (waiting[p] && n >= wait_n[p] + taps + 8) fir_resolve(p);
  endfunction

  // Expect a new coefficient set (kind 0, stage_coef) or prune mask (kind 1, stage_mask)
  function automatic void fir_expect(int p, int kind, string tag);
    int tail_coef [MAX_TAPS];
    logic [MAX_TAPS-1:0] tail_mask;
    int new_coef [MAX_TAPS];
    logic [MAX_TAPS-1:0] new_mask;
    bit same;
    int last;
    last = pd_n[p] - 1;
    /*verilator unroll_disable*/
    for (int k = 0; k < MAX_TAPS; k++) begin
      tail_coef[k] = (pd_n[p] > 0) ? pd_coef[p][last][k] : cur_coef[p][k];
      tail_mask[k] = (pd_n[p] > 0) ? pd_mask[p][last][k] : cur_mask[p][k];
      new_coef[k] = (kind == 0) ? stage_coef[k] : tail_coef[k];
      new_mask[k] = (kind == 1) ? stage_mask[k] : tail_mask[k];
    end
    if (rev_a1 && kind == 1 && pm_warn[p]) new_mask &= ~cursor_sides();
    same = 1'b1;
    for (int k = 0; k < taps; k++)
      if (coef_effective(new_coef[k], new_mask[k]) != coef_effective(tail_coef[k], tail_mask[k]))
        same = 1'b0;
    if (same) begin
      if (pd_n[p] > 0) begin
        pd_coef[p][last] = new_coef;
        pd_mask[p][last] = new_mask;
      end else begin
        cur_coef[p] = new_coef;
        cur_mask[p] = new_mask;
      end
      return;
    end
    if (pd_n[p] >= PENDING) begin
      report_error($sformatf("pair %0d: too many expected FIR changes", p));
      return;
    end
    pd_kind[p][pd_n[p]] = kind;
    pd_coef[p][pd_n[p]] = new_coef;
    pd_mask[p][pd_n[p]] = new_mask;
    pd_tag[p][pd_n[p]] = tag;
    pd_n[p]++;
  endfunction

  // All expected changes must have reached the FIR by now
  function automatic void fir_settle_check(string when);
    for (int p = 0; p < 4; p++) begin
      if (unchecked[p]) continue;
      if (waiting[p]) fir_resolve(p);
      if (!unchecked[p] && pd_n[p] > 0)
        report_error($sformatf("pair %0d: %s did not reach the FIR (%s)", p, pd_tag[p][0], when));
    end
  endfunction

  // Output timing of each accepted sample
  longint due_edge [4][LINE];
  bit due_measured [4][LINE];
  int due_head [4];
  int due_tail [4];

  // Traffic generator
  bit tx_on [4];
  int tx_mode [4];
  int tx_phase [4];
  int tx_amp [4];
  int tx_random_amp [4] = '{128, 128, 128, 128};
  int tx_channel [4][6];
  int tx_cursor [4];
  int tx_noise [4];
  int tx_history [4][6];
  int tx_symbol [4][RING];
  int vec_x [4][BURST_WORDS];
  int vec_d [4][BURST_WORDS];
  int vec_pos [4];
  int vec_base [4];

  localparam int TX_RANDOM = 0;
  localparam int TX_CHANNEL = 1;
  localparam int TX_VECTOR = 2;

  // Valid on 25 of every 32 cycles, idles spread evenly
  function automatic bit valid_slot(longint cycle);
    return ((cycle * 25) / 32) != (((cycle + 1) * 25) / 32);
  endfunction

  function automatic int next_sample(int p);
    int symbol;
    int total;
    int sample;
    case (tx_mode[p])
      TX_RANDOM: begin
        sample = rand_range(p, -tx_random_amp[p], tx_random_amp[p] - 1);
        tx_symbol[p][n_acc[p] & RING_MASK] = 0;
      end
      TX_CHANNEL: begin
        for (int j = 5; j > 0; j--) tx_history[p][j] = tx_history[p][j - 1];
        tx_history[p][0] = rand_range(p, -2, 2);
        total = 0;
        for (int j = 0; j < 6; j++) total += tx_channel[p][j] * tx_history[p][j] * tx_amp[p];
        sample = (total + 128) >>> 8;
        if (tx_noise[p] > 0) sample += rand_range(p, -tx_noise[p], tx_noise[p]);
        sample = clamp(sample, -128, 127);
        tx_symbol[p][n_acc[p] & RING_MASK] = tx_history[p][tx_cursor[p]];
      end
      default: begin
        sample = vec_x[p][vec_pos[p]];
        vec_pos[p]++;
        tx_symbol[p][n_acc[p] & RING_MASK] = 0;
      end
    endcase
    return sample;
  endfunction

  // Slicer model, answering each output L cycles after it left the dfe pins
  localparam int SLC_DECIDE = 0;
  localparam int SLC_VECTOR = 1;
  localparam int SLC_WRONG = 2;
  localparam int ERR_SLICER = 0;
  localparam int ERR_PATTERN = 1;
  localparam int ERR_CLASS = 2;

  bit slc_on = 1'b0;
  int slc_delay = 4;
  int slc_mode [4];
  int slc_amp [4];
  int err_mode [4];
  bit sl_valid [4][LINE];
  int sl_y [4][LINE];
  int sl_n [4][LINE];
  longint sl_edge [4][LINE];
  longint slc_forget_before = 0;
  int slc_drop_n [4];
  longint slc_add_edge [4];
  bit slc_spray = 1'b0;
  int sym_count [4];
  int win_sym [4];
  int win_tail [4];
  int cls_large [4];
  int hpat [4][12288];
  int slicer_errors [4];
  longint slicer_decisions [4];
  int symbol_errors [4];

  localparam int BODY_START = 500;
  localparam int BODY_STRIDE = 10;

  // Symbols of a window, counted from its swap as the bench sees it: a part that lies under one
  // mask, and the count after which the window's errors are all sent
  localparam int SAMPLE_START = 500;
  localparam int SAMPLE_END = 1500;
  localparam int SENT_SYMBOLS = 1540;

  function automatic int slicer_decide(int p, int y);
    int amp;
    int value;
    int index;
    amp = slc_amp[p];
    value = y + 2 * amp;
    index = value / (4 * amp);
    if (value < 0 && index * 4 * amp != value) index--;
    index = clamp(index, -2, 2);
    return index * amp;
  endfunction

  function automatic int class_error(int p);
    int position;
    position = win_sym[p] - BODY_START;
    if (position >= 0 && position % BODY_STRIDE == 0 && position / BODY_STRIDE < cls_large[p]) begin
      if (rand_next(p) % 2 == 0) return rand_range(p, 40, 63);
      return -rand_range(p, 40, 63);
    end
    return rand_range(p, -24, 24);
  endfunction

  // Pairing model of the sample and decision pin registers
  bit pr_valid [4][LINE];
  int pr_x [4][LINE];
  longint pr_edge [4][LINE];
  int drop_model [4];

  // Capture model and LMS pass prediction
  bit cap_en_model = 1'b1;
  int cap_idx [4];
  int cap_ready [4];
  int cap_x [4][BURST_WORDS];
  int cap_d [4][BURST_WORDS];
  int bursts_done [4];
  int predict_bursts [4];
  int pred_total [4];
  int pred_accepted [4];
  int pred_metric [4];
  int pred_last_accepted [4];

  function automatic void capture_abandon();
    for (int p = 0; p < 4; p++) cap_idx[p] = 0;
  endfunction

  function automatic void predict_pass(int p);
    word_array_t words_in;
    word_array_t words_out;
    burst_array_t samples;
    burst_array_t decisions;
    int metric;
    bit accepted;
    for (int i = 0; i < MAX_WORDS; i++) words_in[i] = (i < taps / 2) ? store_model[16 * p + i] : '0;
    for (int n = 0; n < BURST_WORDS; n++) begin
      samples[n] = cap_x[p][n];
      decisions[n] = cap_d[p][n];
    end
    lms_pass(taps, words_in, pm_mask[p], samples, decisions, rm_mu, rm_accept_limit,
             words_out, metric, accepted);
    for (int i = 0; i < taps / 2; i++) store_model[16 * p + i] = words_out[i];
    pred_total[p] = (pred_total[p] + 1) & 255;
    pred_metric[p] = metric;
    pred_last_accepted[p] = accepted;
    if (accepted) begin
      pred_accepted[p] = (pred_accepted[p] + 1) & 255;
      if (pm_passes[p] < 15) pm_passes[p]++;
      /*verilator unroll_disable*/
      for (int k = 0; k < MAX_TAPS; k++) stage_coef[k] = (k < taps) ? store_accepted(p, k) : 0;
      fir_expect(p, 0, $sformatf("the set of accepted pass %0d", pred_total[p]));

      // The first swap after the pair becomes ready prunes a batch, with every error below the tail level
      if (prune_on_ready && pm_passes[p] == rm_arm_passes && (rm_ctrl & CTRL_PRUNE) != 0) begin
        stage_mask = pm_mask[p];
        for (int k = 0; k < taps; k++)
          if (k != main_cursor && !pm_restored[p][k] && store_energy(p, k) < rm_energy_limit) stage_mask[k] = 1'b1;
        fir_expect(p, 1, "the batch of the first swap after the pair is ready");
      end
    end
    note($sformatf("pair %0d: burst %0d captured, predicted pass metric %0d, %s", p, bursts_done[p],
                   metric, accepted ? "accepted" : "not accepted"));
  endfunction

  function automatic void capture_event(int p, bit is_pair, int x, int d);
    if (!is_pair) begin
      if (drop_model[p] < 65535) drop_model[p]++;
      cap_idx[p] = 0;
      return;
    end
    if (!cap_en_model) begin
      cap_idx[p] = 0;
      return;
    end
    if (cap_ready[p] >= 2) return;
    cap_x[p][cap_idx[p]] = x;
    cap_d[p][cap_idx[p]] = d;
    cap_idx[p]++;
    if (cap_idx[p] == BURST_WORDS) begin
      cap_idx[p] = 0;
      cap_ready[p]++;
      bursts_done[p]++;
      if (bursts_done[p] <= predict_bursts[p])
        predict_pass(p);
      else if (unknown_after)
        unknown_ok[p] = 1'b1;
    end
  endfunction

  // Model state after a core reset
  function automatic void core_reset_model();
    regs_model_reset();
    store_model_reset();
    for (int p = 0; p < 4; p++) begin
      fir_model_reset(p);
      prune_model_reset(p);
      // The reset clears the samples still in the pipeline, so they leave the throughput count
      for (int i = due_head[p]; i < due_tail[p]; i++)
        if (due_measured[p][i % LINE]) meas_inputs--;
      due_head[p] = 0;
      due_tail[p] = 0;
      for (int i = 0; i < LINE; i++) pr_valid[p][i] = 1'b0;
      drop_model[p] = 0;
      cap_idx[p] = 0;
      cap_ready[p] = 0;
      bursts_done[p] = 0;
      pred_total[p] = 0;
      pred_accepted[p] = 0;
      pred_metric[p] = 0;
    end
    cap_en_model = 1'b1;
  endfunction

  // Per-edge models of the clk domain
  longint edge_count = 0;
  bit sync1 = 1'b0;
  bit sync2 = 1'b0;
  bit core_up_model = 1'b0;
  bit core_reset_seen = 1'b0;
  int drive_symbol [4];
  longint core_resets = 0;

  always @(posedge clk) begin
    bit reset_low;
    bit active;
    bit out_valid;
    int out_y;
    int x;
    bit decision;
    bit partner;
    longint source;
    int slot;
    int answer_n;
    bit answer;
    int dec_value;
    int err_value;
    int sample;
    logic [3:0] next_valid;
    logic [31:0] next_data;
    logic [3:0] next_slc_valid;
    logic [31:0] next_slc_dec;
    logic [31:0] next_slc_err;

    if (!finished) begin
      edge_count++;
      reset_low = (rst_n !== 1'b1);
      active = !reset_low && sync2;

      // Core reset clears the models once for each reset
      if (reset_low) begin
        if (!core_reset_seen) begin
          core_reset_model();
          core_resets++;
        end
        core_reset_seen = 1'b1;
      end else begin
        core_reset_seen = 1'b0;
      end

      // Outputs at the dfe pins in the cycle that ends at this edge
      // The first edge applies the reset to flops that start in a random state, so it is not judged
      for (int p = 0; p < 4; p++) begin
        out_valid = (dfe_valid[p] === 1'b1) && edge_count > 1;
        out_y = signed_bits(longint'(dfe_data[10 * p +: 10]), 10);
        if (edge_count > 1 && !active && dfe_valid[p] !== 1'b0)
          report_error($sformatf("pair %0d: dfe_valid is %b while the core is in reset", p, dfe_valid[p]));
        if (active && dfe_valid[p] !== 1'b0 && dfe_valid[p] !== 1'b1)
          report_error($sformatf("pair %0d: dfe_valid is unknown", p));

        // Latency and one output for each accepted sample
        if (due_head[p] != due_tail[p] && due_edge[p][due_head[p] % LINE] + 5 < edge_count) begin
          report_error($sformatf("pair %0d: no output for the sample accepted at edge %0d",
                                 p, due_edge[p][due_head[p] % LINE]));
          due_head[p]++;
        end
        if (out_valid) begin
          if (due_head[p] == due_tail[p]) begin
            report_error($sformatf("pair %0d: output with no accepted sample behind it", p));
          end else begin
            if (latency_max < 0 || edge_count - due_edge[p][due_head[p] % LINE] > latency_max)
              latency_max = edge_count - due_edge[p][due_head[p] % LINE];
            if (latency_min < 0 || edge_count - due_edge[p][due_head[p] % LINE] < latency_min)
              latency_min = edge_count - due_edge[p][due_head[p] % LINE];
            if (edge_count - due_edge[p][due_head[p] % LINE] != 5)
              report_error($sformatf("pair %0d: output %0d edges after its sample", p,
                                     edge_count - due_edge[p][due_head[p] % LINE]));
            if (due_measured[p][due_head[p] % LINE]) meas_outputs++;
            due_head[p]++;
          end
          x = fx[p][n_obs[p] & RING_MASK];
          slot = n_obs[p];
          fir_observe(p, out_y);
        end

        // Pairing ring and slicer ring
        pr_valid[p][edge_count % LINE] = out_valid;
        pr_x[p][edge_count % LINE] = x;
        pr_edge[p][edge_count % LINE] = edge_count;
        sl_valid[p][edge_count % LINE] = out_valid;
        sl_y[p][edge_count % LINE] = out_y;
        sl_n[p][edge_count % LINE] = slot;
        sl_edge[p][edge_count % LINE] = edge_count;
        if (!active) pr_valid[p][edge_count % LINE] = 1'b0;

        // Decisions sampled at this edge pair with the output of L edges before
        if (active) begin
          decision = (slc_valid[p] === 1'b1);
          source = edge_count - rm_slicer_delay;
          partner = source > 0 && pr_edge[p][source % LINE] == source && pr_valid[p][source % LINE];
          if (decision && partner)
            capture_event(p, 1'b1, pr_x[p][source % LINE], signed_bits(longint'(slc_dec[8 * p +: 8]), 8));
          else if (decision || partner)
            capture_event(p, 1'b0, 0, 0);
        end

        // Samples accepted at this edge
        if (active && afe_valid[p] === 1'b1) begin
          tx_symbol[p][n_acc[p] & RING_MASK] = drive_symbol[p];
          fx[p][n_acc[p] & RING_MASK] = signed_bits(longint'(afe_data[8 * p +: 8]), 8);
          n_acc[p]++;
          due_edge[p][due_tail[p] % LINE] = edge_count;
          due_measured[p][due_tail[p] % LINE] = meas_on;
          due_tail[p]++;
          if (meas_on) meas_inputs++;
        end
      end
      if (!active) begin
        for (int p = 0; p < 4; p++) begin
          due_head[p] = 0;
          due_tail[p] = 0;
        end
      end
      meas_delay = {meas_delay[4:0], meas_on};

      // Core reset synchroniser and status flop
      core_up_model <= !reset_low && sync2;
      if (reset_low) begin
        sync1 = 1'b0;
        sync2 = 1'b0;
      end else begin
        sync2 = sync1;
        sync1 = 1'b1;
      end

      // Traffic for the next cycle
      next_valid = '0;
      next_data = '0;
      for (int p = 0; p < 4; p++) begin
        if (tx_on[p] && valid_slot(edge_count + tx_phase[p])) begin
          if (tx_mode[p] == TX_VECTOR && vec_pos[p] >= BURST_WORDS) begin
            tx_on[p] = 1'b0;
          end else begin
            sample = next_sample(p);
            next_valid[p] = 1'b1;
            next_data[8 * p +: 8] = sample[7:0];
            drive_symbol[p] = (tx_mode[p] == TX_CHANNEL) ? tx_history[p][tx_cursor[p]] : 0;
          end
        end else begin
          next_data[8 * p +: 8] = rand_next(4) & 8'hFF;
        end
      end
      afe_valid <= next_valid;
      afe_data <= next_data;

      // Slicer answers for the next cycle
      next_slc_valid = '0;
      next_slc_dec = '0;
      next_slc_err = '0;
      for (int p = 0; p < 4; p++) begin
        source = edge_count + 1 - slc_delay;
        answer = slc_on && source >= slc_forget_before && source > 0
                 && sl_edge[p][source % LINE] == source && sl_valid[p][source % LINE];
        answer_n = sl_n[p][source % LINE];
        if (answer && slc_drop_n[p] == answer_n) begin
          answer = 1'b0;
          slc_drop_n[p] = -1;
          note($sformatf("pair %0d: slicer drops the decision of output %0d", p, answer_n));
        end
        if (answer) begin
          out_y = sl_y[p][source % LINE];
          case (slc_mode[p])
            SLC_VECTOR: begin
              if (answer_n - vec_base[p] >= 0 && answer_n - vec_base[p] < BURST_WORDS)
                dec_value = vec_d[p][answer_n - vec_base[p]];
              else
                dec_value = slicer_decide(p, out_y);
            end
            SLC_WRONG: dec_value = -slicer_decide(p, out_y);
            default: dec_value = slicer_decide(p, out_y);
          endcase
          case (err_mode[p])
            ERR_PATTERN: err_value = hpat[p][sym_count[p] % 12288];
            ERR_CLASS: err_value = class_error(p);
            default: err_value = clamp(out_y - 4 * dec_value, -128, 127);
          endcase
          slot = int'(slicer_decisions[p] / 2048) % 64;
          slicer_decisions[p]++;
          block_abs[p][slot] += abs_of(out_y - 4 * dec_value);
          if (tail_hit(out_y - 4 * dec_value, 32)) block_tail[p][slot]++;
          if (abs_of(out_y - 4 * dec_value) > max_error[p]) max_error[p] = abs_of(out_y - 4 * dec_value);
          if (answer_n >= 3 && dec_value != slc_amp[p] * tx_symbol[p][(answer_n - 3) & RING_MASK]) begin
            symbol_errors[p]++;
            block_symbol_errors[p][slot]++;
          end
          if (win_sym[p] >= SAMPLE_START && win_sym[p] < SAMPLE_END && tail_hit(err_value, rm_tail_level))
            win_tail[p]++;
          sym_count[p]++;
          win_sym[p]++;
          next_slc_valid[p] = 1'b1;
          next_slc_dec[8 * p +: 8] = dec_value[7:0];
          next_slc_err[8 * p +: 8] = err_value[7:0];
        end else if (slc_add_edge[p] >= 0 && edge_count + 1 >= slc_add_edge[p]) begin
          slc_add_edge[p] = -1;
          next_slc_valid[p] = 1'b1;
          next_slc_dec[8 * p +: 8] = 8'd0;
          next_slc_err[8 * p +: 8] = 8'd0;
          note($sformatf("pair %0d: slicer adds a decision with no output behind it", p));
        end else if (slc_spray && (reset_low || !sync2)) begin
          next_slc_valid[p] = 1'b1;
          next_slc_dec[8 * p +: 8] = 8'h40;
          next_slc_err[8 * p +: 8] = 8'h7F;
        end else begin
          next_slc_dec[8 * p +: 8] = rand_next(4) & 8'hFF;
          next_slc_err[8 * p +: 8] = rand_next(4) & 8'hFF;
        end
      end
      slc_valid <= next_slc_valid;
      slc_dec <= next_slc_dec;
      slc_err <= next_slc_err;
    end

    if (rst_n !== 1'b1 || mrst_n !== 1'b1) reset_cycles++;

    // Resets change at clk edges, from the requests of the test
    rst_n <= rst_request;
    mrst_n <= mrst_request;
  end

  // Register port monitor on mclk
  bit in_transfer = 1'b0;
  int transfer_acks = 0;
  longint transfer_count = 0;
  longint ack_rises = 0;
  bit ack_prev = 1'b0;
  logic [15:0] rdata_prev = '0;
  bit core_up_history [4];
  wire core_up_now = core_up_model && (rst_n === 1'b1);

  // Acknowledges as a host that samples at the mclk rising edge sees them
  bit ack_seen_prev = 1'b0;
  realtime ack_seen_time = 0;
  realtime ack_rise_time = 0;

  always @(posedge reg_ack) ack_rise_time = $realtime;
  realtime req_drop_time = -1000.0;
  bit mclk_judged = 1'b0;

  always @(posedge mclk) begin
    if (!finished && !mclk_judged) begin
      mclk_judged = 1'b1;
    end else if (!finished) begin
      if (reg_ack === 1'b1 && !ack_seen_prev) begin
        ack_rises++;
        ack_seen_time = $realtime;
        if (!in_transfer) report_error("reg_ack rose with no transfer in progress");
        transfer_acks++;
        if (transfer_acks > 1) report_error($sformatf("reg_ack rose %0d times for one request", transfer_acks));
        if (!core_up_history[0])
          report_error("reg_ack rose while the core was in reset");
      end
      ack_seen_prev = (reg_ack === 1'b1);
    end
    for (int i = 3; i > 0; i--) core_up_history[i] = core_up_history[i - 1];
    core_up_history[0] = core_up_now;
  end

  // Pins checked in the middle of each mclk cycle, where the host and the block are settled
  always @(negedge mclk) begin
    bit ack_now;
    if (!finished && mclk_judged) begin
      ack_now = (reg_ack === 1'b1);
      if (mrst_n === 1'b0 && reg_ack !== 1'b0)
        report_error("reg_ack is high while mrst_n is low");
      if (mrst_n === 1'b0 && reg_rdata !== 16'h0000)
        report_error("reg_rdata is not 0 while mrst_n is low");
      if (mrst_n === 1'b1 && reg_ack !== 1'b0 && reg_ack !== 1'b1)
        report_error("reg_ack is unknown");
      if (ack_now && !ack_prev && reg_req !== 1'b1 && $realtime > req_drop_time + 1.5 * mclk_period)
        report_error("reg_ack rose while reg_req is low");
      if (ack_now && ack_prev && reg_rdata !== rdata_prev)
        report_error("reg_rdata changed while reg_ack is high");
      ack_prev = ack_now;
      rdata_prev = reg_rdata;
    end
  end

  // Host side of the four-phase handshake
  task automatic reg_transfer(input bit write, input int addr, input int wdata, output int rdata);
    int count;
    longint resets_before;
    @(posedge mclk);
    reg_req <= 1'b1;
    reg_wr <= write;
    reg_addr <= addr[7:0];
    reg_wdata <= wdata[15:0];
    in_transfer = 1'b1;
    transfer_acks = 0;
    transfer_count++;
    resets_before = reset_cycles;
    count = 0;
    do begin
      @(posedge mclk);
      count++;
      if (count > REG_TIMEOUT)
        fatal($sformatf("no reg_ack for a %s of address 0x%02x", write ? "write" : "read", addr));
    end while (reg_ack !== 1'b1);
    if (count > 32 && reset_cycles == resets_before)
      report_error($sformatf("reg_ack %0d mclk cycles after the request to 0x%02x, more than 32", count, addr));
    rdata = int'(reg_rdata);
    reg_req <= 1'b0;
    req_drop_time = $realtime;
    count = 0;
    do begin
      @(posedge mclk);
      count++;
      if (count > REG_TIMEOUT) fatal($sformatf("reg_ack stays high after a transfer to 0x%02x", addr));
    end while (reg_ack !== 1'b0);
    in_transfer = 1'b0;
  endtask

  // A write whose request the host drops after some mclk cycles, before reg_ack
  task automatic reg_abandon(int addr, int data, int cycles);
    bit acked;
    @(posedge mclk);
    reg_req <= 1'b1;
    reg_wr <= 1'b1;
    reg_addr <= addr[7:0];
    reg_wdata <= data[15:0];
    in_transfer = 1'b1;
    transfer_acks = 0;
    transfer_count++;
    acked = 1'b0;
    repeat (cycles) begin
      @(posedge mclk);
      if (reg_ack === 1'b1) acked = 1'b1;
    end
    reg_req <= 1'b0;
    req_drop_time = $realtime;
    repeat (40) @(posedge mclk);

    // An acknowledge raised at the edge of the drop or the next one crossed it, and counts
    if (!acked && transfer_acks > 0 && ack_seen_time <= req_drop_time + 2.0 * mclk_period + 1.0)
      acked = 1'b1;
    if (!acked) begin
      check(transfer_acks == 0, $sformatf("a request dropped after %0d cycles was acknowledged", cycles));
      transfer_count--;
    end
    check(reg_ack === 1'b0, "reg_ack high after a dropped request");
    in_transfer = 1'b0;
  endtask

  // Register model update for a completed write
  function automatic void model_write(int addr, int data);
    int value;
    case (addr)
      A_CTRL: begin
        rm_ctrl = data & 7;
        if ((data & CTRL_CAPTURE) == 0) begin
          if (cap_en_model) capture_abandon();
          cap_en_model = 1'b0;
        end else begin
          cap_en_model = 1'b1;
        end
      end
      A_MU: rm_mu = data & 7;
      A_ENERGY_LIMIT: rm_energy_limit = data & 8'hFF;
      A_ARM_PASSES: rm_arm_passes = data & 4'hF;
      A_TAIL_LEVEL: rm_tail_level = data & 6'h3F;
      A_HOLD_LIMIT: rm_hold_limit = data & 16'hFFFF;
      A_WARN_LIMIT: rm_warn_limit = data & 16'hFFFF;
      A_ACCEPT_LIMIT: rm_accept_limit = data & 16'hFFFF;
      A_SLICER_DELAY: begin
        value = data & 5'h1F;
        rm_slicer_delay = (value > 16) ? 16 : value;
      end
      A_ARM: begin
        for (int p = 0; p < 4; p++) if (data[p]) prune_arm(p);
      end
      A_LOAD: begin
        if (data[4]) begin
          /*verilator unroll_disable*/
          for (int k = 0; k < MAX_TAPS; k++) stage_coef[k] = (k < taps) ? store_accepted(data & 3, k) : 0;
          fir_expect(data & 3, 0, "the set of a LOAD write");
          note($sformatf("LOAD write for pair %0d", data & 3));
        end
      end
      A_STORE_ADDR: rm_store_addr = data & 6'h3F;
      A_EVENT: begin
        // A1: writing 1 clears the sticky bit unless a timeout is still on
        if (rev_a1 && data[0] && !(pm_timeout[0] || pm_timeout[1] || pm_timeout[2] || pm_timeout[3]))
          rm_event = 1'b0;
      end
      A_STORE_CMD: begin
        if (data == 1)
          for (int i = 0; i < 4; i++) rm_store_data[i] = int'(store_model[rm_store_addr][16 * i +: 16]);
        if (data == 2)
          for (int i = 0; i < 4; i++) store_model[rm_store_addr][16 * i +: 16] = rm_store_data[i][15:0];
      end
      default: begin
        if (addr >= A_STORE_DATA0 && addr < A_STORE_DATA0 + 4) rm_store_data[addr - A_STORE_DATA0] = data & 16'hFFFF;
      end
    endcase
  endfunction

  // The model takes the write before the request goes out, since the core acts on it before reg_ack
  task automatic reg_write(int addr, int data);
    int unused;
    model_write(addr, data);
    reg_transfer(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(int addr, output int data);
    reg_transfer(1'b0, addr, 0, data);
  endtask

  task automatic reg_expect(int addr, int expected, string what);
    int data;
    reg_read(addr, data);
    if (data != (expected & 16'hFFFF))
      report_error($sformatf("%s (0x%02x) reads 0x%04x, expected 0x%04x", what, addr, data, expected & 16'hFFFF));
  endtask

  // Store access through the STORE registers
  task automatic store_write(int word, logic [63:0] value);
    if (rm_store_addr != word) reg_write(A_STORE_ADDR, word);
    for (int i = 0; i < 4; i++)
      if (rm_store_data[i] != int'(value[16 * i +: 16])) reg_write(A_STORE_DATA0 + i, int'(value[16 * i +: 16]));
    reg_write(A_STORE_CMD, 2);
  endtask

  task automatic store_read(int word, output logic [63:0] value);
    int data;
    if (rm_store_addr != word) reg_write(A_STORE_ADDR, word);
    reg_write(A_STORE_CMD, 1);
    for (int i = 0; i < 4; i++) begin
      reg_read(A_STORE_DATA0 + i, data);
      value[16 * i +: 16] = data[15:0];
    end
  endtask

  task automatic store_check_pair(int p, string when);
    logic [63:0] value;
    for (int i = 0; i < taps / 2; i++) begin
      store_read(16 * p + i, value);
      if (value !== store_model[16 * p + i])
        report_error($sformatf("%s: store word %0d of pair %0d is %016x, expected %016x",
                               when, i, p, value, store_model[16 * p + i]));
    end
  endtask

  function automatic int pair_addr(int p, int offset);
    return A_PAIR + 16 * p + offset;
  endfunction

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until each pair has done the given number of LMS passes since reset
  task automatic wait_passes(int expected [4], int limit_cycles);
    int data;
    int done;
    longint start;
    start = edge_count;
    forever begin
      done = 0;
      for (int p = 0; p < 4; p++) begin
        reg_read(pair_addr(p, P_PASSES), data);
        if ((data >> 8) == (expected[p] & 255)) done++;
      end
      if (done == 4) break;
      if (edge_count - start > limit_cycles) begin
        report_error($sformatf("LMS passes did not reach %0d %0d %0d %0d within %0d cycles",
                               expected[0], expected[1], expected[2], expected[3], limit_cycles));
        break;
      end
      clk_cycles(200);
    end
  endtask

  task automatic check_pass_registers(string when);
    for (int p = 0; p < 4; p++) begin
      reg_expect(pair_addr(p, P_PASSES), (pred_total[p] << 8) | pred_accepted[p],
                 $sformatf("%s: PASSES of pair %0d", when, p));
      reg_expect(pair_addr(p, P_METRIC), pred_metric[p], $sformatf("%s: METRIC of pair %0d", when, p));
    end
  endtask

  task automatic read_pass_cycles();
    int data;
    reg_read(A_PASS_CYCLES, data);
    if (data == 0) report_error("PASS_CYCLES reads 0 after a pass");
    pass_cycles_figure = data;
  endtask

  // Reset sequence at power-up, then the design size from CONFIG
  task automatic power_up();
    int data;
    rst_request = 1'b0;
    mrst_request = 1'b0;
    clk_cycles(24);
    rst_request = 1'b1;
    mrst_request = 1'b1;
    clk_cycles(4);
    reg_read(A_CONFIG, data);
    config_taps = data & 31;
    taps = config_taps;
    main_cursor = (data >> 5) & 31;
    if (taps < 12 || taps > MAX_TAPS || main_cursor >= taps)
      fatal($sformatf("CONFIG reads 0x%04x, not a valid size", data));
    core_reset_model();
    wait_store_ready();
  endtask

  task automatic wait_store_ready();
    int data;
    for (int i = 0; i < 50; i++) begin
      reg_read(A_STATUS, data);
      if (data[12]) return;
    end
    report_error("STATUS never shows the store ready");
  endtask

  // Traffic set-up
  function automatic void set_channel(int p, int amp, int cursor, int h0, int h1, int h2, int h3,
                                      int h4, int h5, int noise);
    tx_mode[p] = TX_CHANNEL;
    tx_amp[p] = amp;
    tx_cursor[p] = cursor;
    tx_channel[p][0] = h0;
    tx_channel[p][1] = h1;
    tx_channel[p][2] = h2;
    tx_channel[p][3] = h3;
    tx_channel[p][4] = h4;
    tx_channel[p][5] = h5;
    tx_noise[p] = noise;
    slc_amp[p] = amp;
  endfunction

  task automatic traffic_start();
    for (int p = 0; p < 4; p++) tx_on[p] = 1'b1;
    slc_forget_before = edge_count + 1;
    slc_on = 1'b1;
  endtask

  // The model is read after the transfer, so that it has counted every comparison made before it
  task automatic check_drops(string when);
    int data;
    for (int p = 0; p < 4; p++) begin
      reg_read(pair_addr(p, P_DROPS), data);
      check(data == drop_model[p], $sformatf("%s: DROPS of pair %0d reads %0d, expected %0d", when, p, data,
                                             drop_model[p]));
    end
  endtask

  task automatic check_masks(string when);
    for (int p = 0; p < 4; p++) begin
      reg_expect(pair_addr(p, P_MASK_LO), int'(pm_mask[p][15:0]), $sformatf("%s: MASK_LO of pair %0d", when, p));
      reg_expect(pair_addr(p, P_MASK_HI), int'(pm_mask[p][25:16]), $sformatf("%s: MASK_HI of pair %0d", when, p));
    end
  endtask

  function automatic int status_expect();
    int value;
    value = 16'h1000;
    for (int p = 0; p < 4; p++) begin
      value |= int'(pm_timeout[p]) << p;
      value |= int'(pm_warn[p]) << (4 + p);
      value |= int'(prune_state(p) == 3) << (8 + p);
    end
    return value;
  endfunction

  task automatic check_status(string when);
    int data;
    reg_read(A_STATUS, data);
    if ((data & 16'h9FFF) != status_expect())
      report_error($sformatf("%s: STATUS reads 0x%04x, expected 0x%04x (busy bits aside)", when, data,
                             status_expect()));
  endtask

  // One burst on one pair with no other traffic, with the burst's decisions
  task automatic feed_burst(int p);
    int previous;
    previous = bursts_done[p];
    vec_pos[p] = 0;
    vec_base[p] = n_acc[p];
    slc_forget_before = edge_count + 1;
    tx_mode[p] = TX_VECTOR;
    slc_mode[p] = SLC_VECTOR;
    err_mode[p] = ERR_SLICER;
    slc_amp[p] = 32;
    tx_on[p] = 1'b1;
    for (int i = 0; i < 2000 && bursts_done[p] == previous; i++) clk_cycles(4);
    if (bursts_done[p] == previous) report_error($sformatf("pair %0d: burst not captured", p));
    clk_cycles(slc_delay + 12);
  endtask

  // Test regs
  task automatic test_regs();
    int data;
    int addresses [10];
    int values [3];
    logic [63:0] word;
    logic [63:0] pattern;
    power_up();

    // Reset values
    reg_expect(A_ID, 16'h0FFE, "ID");
    reg_expect(A_CONFIG, (main_cursor << 5) | taps, "CONFIG");
    reg_expect(A_CTRL, 7, "CTRL");
    reg_expect(A_ARM, 0, "ARM");
    reg_expect(A_MU, 4, "MU");
    reg_expect(A_ENERGY_LIMIT, 2, "ENERGY_LIMIT");
    reg_expect(A_ARM_PASSES, 2, "ARM_PASSES");
    reg_expect(A_TAIL_LEVEL, 32, "TAIL_LEVEL");
    reg_expect(A_HOLD_LIMIT, 8, "HOLD_LIMIT");
    reg_expect(A_WARN_LIMIT, 64, "WARN_LIMIT");
    reg_expect(A_ACCEPT_LIMIT, 16'h0400, "ACCEPT_LIMIT");
    reg_expect(A_SLICER_DELAY, 4, "SLICER_DELAY");
    reg_expect(A_STATUS, 16'h1000, "STATUS");
    reg_expect(A_EVENT, rm_event, "EVENT");
    reg_expect(A_PASS_CYCLES, 0, "PASS_CYCLES");
    reg_expect(A_LOAD, 0, "LOAD");
    reg_expect(A_STORE_ADDR, 0, "STORE_ADDR");
    for (int i = 0; i < 4; i++) reg_expect(A_STORE_DATA0 + i, 0, $sformatf("STORE_DATA%0d", i));
    reg_expect(A_STORE_CMD, 0, "STORE_CMD");
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 10; r++) reg_expect(pair_addr(p, r), 0, $sformatf("pair %0d register %0d", p, r));

    // Unmapped addresses read 0
    for (int a = 8'h16; a < 8'h20; a++) reg_expect(a, 0, "unmapped");
    for (int p = 0; p < 4; p++) reg_expect(pair_addr(p, 10 + (p % 6)), 0, "unmapped pair address");
    reg_expect(8'h2F, 0, "unmapped");
    reg_expect(8'h60, 0, "unmapped");
    reg_expect(8'h7F, 0, "unmapped");
    reg_expect(8'h80, 0, "unmapped");
    reg_expect(8'hA5, 0, "unmapped");
    reg_expect(8'hFF, 0, "unmapped");

    // Read-write registers keep their bits and no others
    addresses = '{A_CTRL, A_MU, A_ENERGY_LIMIT, A_ARM_PASSES, A_TAIL_LEVEL, A_HOLD_LIMIT,
                  A_WARN_LIMIT, A_ACCEPT_LIMIT, A_STORE_ADDR, A_STORE_DATA0};
    values = '{16'hFFFF, 16'h5A5A, 16'hA5A5};
    for (int v = 0; v < 3; v++)
      for (int i = 0; i < 10; i++) begin
        reg_write(addresses[i], values[v]);
        reg_expect(addresses[i], expected_rw(addresses[i]), $sformatf("register 0x%02x after writing 0x%04x",
                                                                     addresses[i], values[v]));
      end
    for (int i = 1; i < 4; i++) begin
      reg_write(A_STORE_DATA0 + i, 16'h1234 * i);
      reg_expect(A_STORE_DATA0 + i, 16'h1234 * i, "STORE_DATA");
    end

    // SLICER_DELAY stores at most 16
    values = '{31, 17, 16};
    for (int v = 0; v < 3; v++) begin
      reg_write(A_SLICER_DELAY, values[v]);
      reg_expect(A_SLICER_DELAY, 16, $sformatf("SLICER_DELAY after writing %0d", values[v]));
    end
    reg_write(A_SLICER_DELAY, 0);
    reg_expect(A_SLICER_DELAY, 0, "SLICER_DELAY after writing 0");
    reg_write(A_SLICER_DELAY, 16'h0025);
    reg_expect(A_SLICER_DELAY, 5, "SLICER_DELAY after writing 0x25");
    reg_write(A_SLICER_DELAY, 16'hFFF3);
    reg_expect(A_SLICER_DELAY, 16, "SLICER_DELAY after writing 0xFFF3");

    // Writes to read-only and unmapped addresses change nothing
    reg_write(A_CTRL, 0);
    reg_write(A_ID, 16'h1234);
    reg_write(A_CONFIG, 0);
    reg_write(A_STATUS, 16'hFFFF);
    reg_write(A_EVENT, 16'hFFFF);
    reg_write(A_PASS_CYCLES, 16'hFFFF);
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 10; r++) reg_write(pair_addr(p, r), 16'hFFFF);
    reg_write(8'h16, 16'hFFFF);
    reg_write(8'h1F, 16'hFFFF);
    reg_write(8'h2A, 16'hFFFF);
    reg_write(8'h60, 16'hFFFF);
    reg_write(8'hFF, 16'hFFFF);
    reg_expect(A_ID, 16'h0FFE, "ID after writes");
    reg_expect(A_CONFIG, (main_cursor << 5) | taps, "CONFIG after writes");
    reg_expect(A_STATUS, 16'h1000, "STATUS after writes");
    reg_expect(A_EVENT, rm_event, "EVENT after writes");
    reg_expect(A_PASS_CYCLES, 0, "PASS_CYCLES after writes");
    for (int i = 0; i < 10; i++)
      reg_expect(addresses[i], expected_rw(addresses[i]), $sformatf("register 0x%02x after other writes", addresses[i]));
    reg_expect(A_SLICER_DELAY, rm_slicer_delay, "SLICER_DELAY after other writes");
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 10; r++) reg_expect(pair_addr(p, r), 0, $sformatf("pair %0d register %0d after writes", p, r));
    reg_expect(8'h16, 0, "unmapped after a write");
    reg_expect(8'hFF, 0, "unmapped after a write");
    reg_write(A_ARM, 16'h000F);
    reg_expect(A_ARM, 0, "ARM after a write");
    reg_write(A_CTRL, 7);

    // Traffic from here on, so that the load below reaches a running FIR
    for (int p = 0; p < 4; p++) tx_on[p] = 1'b1;

    // Store words through the STORE registers
    for (int p = 0; p < 4; p++) begin
      store_read(16 * p + main_cursor / 2, word);
      check(word === store_model[16 * p + main_cursor / 2],
            $sformatf("store word %0d after reset is %016x, expected %016x", 16 * p + main_cursor / 2, word,
                      store_model[16 * p + main_cursor / 2]));
      store_read(16 * p + 15, word);
      check(word === 64'd0, $sformatf("reserved store word %0d after reset is %016x", 16 * p + 15, word));
    end
    store_read(0, word);
    check(word === 64'd0, $sformatf("store word 0 after reset is %016x", word));
    pattern = 64'h0123_4567_89AB_CDEF;
    for (int i = 0; i < 6; i++) begin
      addresses[i] = (i * 23 + 5) % 64;
      store_write(addresses[i], pattern ^ {addresses[i][31:0], ~addresses[i][31:0]});
    end
    for (int i = 0; i < 4; i++) reg_write(A_STORE_DATA0 + i, 0);
    for (int i = 0; i < 6; i++) begin
      store_read(addresses[i], word);
      check(word === (pattern ^ {addresses[i][31:0], ~addresses[i][31:0]}),
            $sformatf("store word %0d reads %016x after a write", addresses[i], word));
    end
    reg_write(A_STORE_ADDR, addresses[0]);
    reg_write(A_STORE_DATA0, 16'hBEEF);
    reg_write(A_STORE_CMD, 3);
    reg_write(A_STORE_CMD, 0);
    reg_expect(A_STORE_DATA0, 16'hBEEF, "STORE_DATA0 after the commands 3 and 0");
    store_read(addresses[0], word);
    check(word === store_model[addresses[0]], $sformatf("store word %0d changed by the commands 3 and 0", addresses[0]));
    reg_write(A_STORE_ADDR, 16'hFFFF);
    reg_expect(A_STORE_ADDR, 16'h003F, "STORE_ADDR after writing 0xFFFF");
    reg_expect(A_STORE_CMD, 0, "STORE_CMD after commands");

    // Requests dropped before their acknowledge
    for (int cycles = 1; cycles <= 5; cycles++) begin
      data = rm_mu;
      reg_abandon(A_MU, 8 - cycles, cycles);
      reg_read(A_MU, rm_mu);
      check(rm_mu == data || rm_mu == 8 - cycles,
            $sformatf("MU reads %0d after a write of %0d dropped after %0d cycles", rm_mu, 8 - cycles, cycles));
    end
    reg_expect(A_ID, 16'h0FFE, "ID after dropped requests");

    // A load of pair 0's accepted set, two of its words written above
    reg_write(A_LOAD, 16'h0010);
    reg_expect(A_LOAD, 0, "LOAD after a write");
    clk_cycles(100);
    reg_expect(A_STATUS, 16'h1000, "STATUS after a load");
    for (int p = 0; p < 4; p++) tx_on[p] = 1'b0;
    clk_cycles(slc_delay + 10);
    check_drops("with traffic and no decisions");

    // Every bit of every tap's shadow and active coefficient both ways: register loads of each
    // pair with the taps at 0x155 and 0x2AA, alternating by tap, then the complement. Samples
    // stay within +-16, so that few outputs saturate and each bit shows at the outputs.
    reg_write(A_CTRL, 0);
    for (int p = 0; p < 4; p++) begin
      tx_random_amp[p] = 16;
      tx_on[p] = 1'b1;
    end
    for (int phase = 0; phase < 2; phase++) begin
      for (int p = 0; p < 4; p++) begin
        store_bit_pattern(p, phase);
        reg_write(A_LOAD, 16'h0010 | p);
        clk_cycles(60);
      end
      clk_cycles(400);
      fir_settle_check($sformatf("after the coefficient bit pattern %0d", phase));
    end
    for (int p = 0; p < 4; p++) tx_on[p] = 1'b0;
    clk_cycles(slc_delay + 10);
    for (int p = 0; p < 4; p++) tx_random_amp[p] = 128;
  endtask

  // Accepted coefficients 0x155 and 0x2AA on alternate taps, swapped when phase is 1
  task automatic store_bit_pattern(int p, int phase);
    logic [63:0] value;
    int coef [2];
    for (int i = 0; i < taps / 2; i++) begin
      for (int half = 0; half < 2; half++)
        coef[half] = ((half + phase) % 2 == 0) ? 10'h155 : -342;
      value = {record_pack(0, coef[1], 0), record_pack(0, coef[0], 0)};
      store_write(16 * p + i, value);
    end
  endtask

  function automatic int expected_rw(int addr);
    case (addr)
      A_CTRL: return rm_ctrl;
      A_MU: return rm_mu;
      A_ENERGY_LIMIT: return rm_energy_limit;
      A_ARM_PASSES: return rm_arm_passes;
      A_TAIL_LEVEL: return rm_tail_level;
      A_HOLD_LIMIT: return rm_hold_limit;
      A_WARN_LIMIT: return rm_warn_limit;
      A_ACCEPT_LIMIT: return rm_accept_limit;
      A_SLICER_DELAY: return rm_slicer_delay;
      A_STORE_ADDR: return rm_store_addr;
      default: begin
        if (addr >= A_STORE_DATA0 && addr < A_STORE_DATA0 + 4) return rm_store_data[addr - A_STORE_DATA0];
        return 0;
      end
    endcase
  endfunction

  // Histogram patterns by counted symbol
  localparam int FILLER = 2;

  function automatic int hist_value(int p, int low, int high);
    int value;
    do value = rand_range(p, low, high); while (value == FILLER);
    return value;
  endfunction

  // Window body with a heavy peak value in runs and tail_quota values at or above the tail level
  function automatic void hist_body(int p, int first, int last, int peak, int tail_quota, int level,
                                 int magnitude);
    int stride;
    int value;
    stride = (last - first) / (tail_quota + 1);
    for (int j = first; j < last; j++) begin
      if (rand_next(p) % 5 < 2) begin
        value = peak;
        if (j > first && rand_next(p) % 2 == 0) hpat[p][j - 1] = peak;
      end else begin
        value = hist_value(p, -(level - 1), level - 1);
      end
      hpat[p][j] = value;
    end
    for (int t = 0; t < tail_quota; t++) begin
      value = hist_value(p, level, magnitude);
      hpat[p][first + stride * (t + 1)] = (t % 3 == 0) ? -value : value;
    end
  endfunction

  // Expected tail, spread and peak of symbols first to last-1 and filler_count fillers
  function automatic void hist_expect(int p, int first, int last, int filler_count, int level,
                                      output int tail, output int spread, output int peak);
    int counts [128];
    int low;
    int high;
    for (int b = 0; b < 128; b++) counts[b] = 0;
    tail = 0;
    for (int j = first; j < last; j++) begin
      counts[hist_bin(hpat[p][j])]++;
      if (tail_hit(hpat[p][j], level)) tail++;
    end
    low = hist_bin(FILLER);
    counts[low] += filler_count;
    if (tail_hit(FILLER, level)) tail += filler_count;
    low = -1;
    high = -1;
    peak = 0;
    for (int b = 0; b < 128; b++)
      if (counts[b] > 0) begin
        if (low < 0) low = b;
        high = b;
        if (counts[b] > peak) peak = counts[b];
      end
    spread = (low < 0) ? 0 : ((high << 8) | low);
  endfunction

  task automatic wait_symbols(int count);
    for (int i = 0; i < 100000 && sym_count[0] < count; i++) clk_cycles(4);
    if (sym_count[0] < count) report_error($sformatf("symbol count %0d not reached", count));
  endtask

  task automatic check_window(int window, int first, int last, int filler_count);
    int tail;
    int spread;
    int peak;
    int warn;
    int hold;
    for (int p = 0; p < 4; p++) begin
      hist_expect(p, first, last, filler_count, rm_tail_level, tail, spread, peak);
      warn = tail > rm_warn_limit;
      hold = tail <= rm_hold_limit;
      reg_expect(pair_addr(p, P_TAIL), tail, $sformatf("window %0d: TAIL of pair %0d", window, p));
      reg_expect(pair_addr(p, P_SPREAD), spread, $sformatf("window %0d: SPREAD of pair %0d", window, p));
      reg_expect(pair_addr(p, P_PEAK), peak, $sformatf("window %0d: PEAK of pair %0d", window, p));
      reg_expect(pair_addr(p, P_STATE), (warn << 2) | (hold << 3),
                 $sformatf("window %0d: PAIR_STATE of pair %0d", window, p));
    end
  endtask

  // Test histogram
  task automatic test_histogram();
    int quota [4];
    int level;
    power_up();
    for (int p = 0; p < 4; p++) begin
      tx_mode[p] = TX_RANDOM;
      slc_mode[p] = SLC_DECIDE;
      slc_amp[p] = 32;
      err_mode[p] = ERR_PATTERN;
      tx_on[p] = 1'b1;
    end
    reg_write(A_CTRL, 0);
    level = 20;
    reg_write(A_TAIL_LEVEL, level);

    // Window 1 is symbols 0..2047, bounded by unique extremes
    quota = '{3, 30, 100, 64};
    for (int p = 0; p < 4; p++) begin
      hist_body(p, 1, 2047, -5 - p, quota[p], level, 62);
      hpat[p][0] = -100;
      hpat[p][2047] = 100;
    end

    // Symbols that no window may count, peak values of windows 1 and 2
    for (int p = 0; p < 4; p++) begin
      for (int j = 2048; j < 2112; j++) hpat[p][j] = (j % 2 == 0) ? -5 - p : 10 + p;
      for (int j = 2112; j < 2300; j++) hpat[p][j] = FILLER;
    end

    // Windows 2 to 4 start after each decision and its guard, so their bodies keep clear of the edges
    quota = '{40, 5, 64, 120};
    for (int p = 0; p < 4; p++) begin
      hist_body(p, 2300, 4100, 10 + p, quota[p], level, 103);
      for (int j = 4100; j < 4600; j++) hpat[p][j] = FILLER;
    end
    quota = '{8, 65, 9, 0};
    for (int p = 0; p < 4; p++) begin
      hist_body(p, 4600, 6200, -5 - p, quota[p], level, 62);
      for (int j = 6200; j < 6850; j++) hpat[p][j] = FILLER;
      hist_body(p, 6850, 8350, 20 + p, 10, level, 103);
      for (int j = 8350; j < 12288; j++) hpat[p][j] = FILLER;
    end

    // Start after the monitors have cleared both halves
    clk_cycles(400);
    for (int p = 0; p < 4; p++) sym_count[p] = 0;
    slc_forget_before = edge_count + 1;
    slc_on = 1'b1;
    meas_on = 1'b1;

    wait_symbols(2900);
    check_window(1, 0, 2048, 0);
    wait_symbols(4900);
    check_window(2, 2300, 4100, 2048 - 1800);
    wait_symbols(7100);
    for (int p = 0; p < 4; p++)
      reg_expect(pair_addr(p, P_WINDOWS), 3, $sformatf("WINDOWS of pair %0d during window 4", p));
    check_window(3, 4600, 6200, 2048 - 1600);
    meas_on = 1'b0;

    // The model's cases, each from a core reset
    slc_on = 1'b0;
    pulse_core_reset();
    reg_write(A_CTRL, 0);
    hist_case_run("runs");
    pulse_core_reset();
    reg_write(A_CTRL, 0);
    hist_case_run("halves");
    clk_cycles(10);
  endtask

  // Error class and energy limit of every window
  localparam int C_HOLD = 0;
  localparam int C_NEUTRAL = 1;
  localparam int C_WARN = 2;

  int scen_class [4][16];
  int scen_limit [16];
  bit scen_arm [4][16];
  int scen_event [16];
  int span_window;

  // EVENT accesses once every pair's window is checked: a read, then each write set and a read
  localparam int EV_READ = 1;
  localparam int EV_WRITE_OTHERS = 2;
  localparam int EV_CLEAR = 4;
  int scen_energy [4][MAX_TAPS];

  function automatic int class_large(int cls);
    case (cls)
      C_HOLD: return 0;
      C_NEUTRAL: return 30;
      default: return 100;
    endcase
  endfunction

  task automatic setup_window_test();
    power_up();
    prune_case_selfcheck("cursor");
    prune_case_selfcheck("halving");
    prune_case_selfcheck("restore");
    prune_case_selfcheck("timeout");
    prune_case_selfcheck("resettle");
    for (int p = 0; p < 4; p++) begin
      tx_mode[p] = TX_RANDOM;
      slc_mode[p] = SLC_DECIDE;
      slc_amp[p] = 32;
      err_mode[p] = ERR_CLASS;
      cls_large[p] = 0;
    end
    reg_write(A_CTRL, CTRL_PRUNE);
    reg_write(A_ARM_PASSES, 0);
    reg_write(A_ENERGY_LIMIT, scen_limit[1]);
    for (int p = 0; p < 4; p++) tx_on[p] = 1'b1;

    // Small nonzero coefficients on every tap, so that each prune and restore shows at the outputs
    for (int p = 0; p < 4; p++) begin
      store_prune_records(p, scen_energy[p]);
      reg_write(A_LOAD, 16'h0010 | p);
    end
    reg_write(A_ARM, 16'h000F);
    for (int p = 0; p < 4; p++)
      reg_expect(pair_addr(p, P_STATE), 1, $sformatf("PAIR_STATE of pair %0d after arming", p));
    clk_cycles(20);
    fir_settle_check("after the loads of the prune set-up");
  endtask

  // Records with accepted coefficients 1 to 8 and the given energies, the cursor at +1.0
  task automatic store_prune_records(int p, int energies [MAX_TAPS]);
    logic [63:0] value;
    logic [31:0] record;
    for (int i = 0; i < taps / 2; i++) begin
      for (int half = 0; half < 2; half++) begin
        if (2 * i + half == main_cursor)
          record = record_pack(4096, 256, energies[2 * i + half]);
        else
          record = record_pack(0, 1 + (5 * (2 * i + half) + 3 * p) % 8, energies[2 * i + half]);
        if (half == 0)
          value[31:0] = record;
        else
          value[63:32] = record;
      end
      if (value != store_model[16 * p + i]) store_write(16 * p + i, value);
    end
  endtask

  // Each pair's windows are followed on their own, since its decisions may lag pair 0's. The flags
  // of a window come from its error class, or with from_channel from the tail of the errors that
  // the slicer model sent, sampled where the window lies under one mask. Register transfers go one
  // at a time, the most urgent first, and the decisions are predicted between them: the register
  // traffic of four pairs fills about two thirds of a window, and a prediction or a swap seen one
  // pass of all checks late would come after the decision it stands for.
  logic [MAX_TAPS-1:0] window_mask [4][16];
  int window_state [4][16];

  task automatic run_windows(int count, bit from_channel);
    int data;
    int seen [4];
    bit predicted [4];
    int window_tail [4];
    int expected_tail [4];
    int expected_state [4];
    logic [MAX_TAPS-1:0] expected_mask [4];
    longint check_at [4];
    int check_step [4];
    int checked;
    int limit_window;
    int estimate;
    int next_check;
    int next_poll;
    int poll_pair;
    int event_window;
    int status_before;
    int status_after;
    bit polled;
    bit span_started;
    bit span_seen;
    longint span_start;
    bit warn;
    bit hold;
    bit decided;
    bit done;
    longint start;
    for (int p = 0; p < 4; p++) begin
      win_sym[p] = 0;
      win_tail[p] = 0;
      cls_large[p] = class_large(scen_class[p][1]);
      seen[p] = 0;
      predicted[p] = 1'b0;
      check_at[p] = -1;
      check_step[p] = 0;
    end
    limit_window = 1;
    event_window = 1;
    next_poll = 0;
    polled = 1'b0;
    span_started = 1'b0;
    span_seen = 1'b0;
    checked = 0;
    slc_forget_before = edge_count + 1;
    slc_on = 1'b1;
    meas_on = 1'b1;
    start = edge_count;
    while (checked < 4 * count) begin
      if (edge_count - start > longint'(count) * 3600 + 4000) fatal("windows do not close in time");

      // Decision each pair's next swap must give, once its errors are sent and its limit and arm written
      for (int p = 0; p < 4; p++) begin
        if (!predicted[p] && seen[p] < count && win_sym[p] >= SENT_SYMBOLS && limit_window > seen[p] + 1
            && !(check_at[p] >= 0 && scen_arm[p][seen[p]])) begin
          if (from_channel) begin
            estimate = win_tail[p] * 2048 / (SAMPLE_END - SAMPLE_START);
            check(estimate == 0 || estimate > 2 * rm_warn_limit,
                  $sformatf("pair %0d window %0d: tail estimate %0d is neither 0 nor clear of the warn limit",
                            p, seen[p] + 1, estimate));
          end else begin
            estimate = cls_large[p];
          end
          warn = estimate > rm_warn_limit;
          hold = estimate <= rm_hold_limit;
          window_tail[p] = estimate;
          if (prune_decide(p, warn, hold)) begin
            stage_mask = pm_mask[p];
            fir_expect(p, 1, $sformatf("the mask of window %0d", seen[p] + 1));
          end
          predicted[p] = 1'b1;
        end
      end

      // Every pair has decided the window before: its status, then the limit of the next window
      decided = limit_window <= count;
      for (int p = 0; p < 4; p++)
        if (seen[p] < limit_window - 1 || (seen[p] == limit_window - 1 && check_at[p] >= 0 && edge_count < check_at[p]))
          decided = 1'b0;
      if (decided) begin
        if (limit_window > 1 && seen[0] == seen[1] && seen[1] == seen[2] && seen[2] == seen[3])
          check_status($sformatf("window %0d", limit_window - 1));
        if (rm_energy_limit != scen_limit[limit_window]) reg_write(A_ENERGY_LIMIT, scen_limit[limit_window]);
        limit_window++;
        continue;
      end

      // Every pair's window checked: the EVENT accesses of that window
      decided = event_window <= count;
      for (int p = 0; p < 4; p++)
        if (seen[p] < event_window || (seen[p] == event_window && check_at[p] >= 0)) decided = 1'b0;
      if (decided) begin
        if (scen_event[event_window] != 0)
          reg_expect(A_EVENT, rm_event, $sformatf("EVENT after window %0d", event_window));
        if ((scen_event[event_window] & EV_WRITE_OTHERS) != 0) begin
          reg_write(A_EVENT, 16'hFFFE);
          reg_expect(A_EVENT, rm_event, $sformatf("EVENT after writing 0xFFFE after window %0d", event_window));
        end
        if ((scen_event[event_window] & EV_CLEAR) != 0) begin
          reg_write(A_EVENT, 16'h0001);
          reg_expect(A_EVENT, rm_event, $sformatf("EVENT after writing 1 after window %0d", event_window));
        end
        event_window++;
        continue;
      end

      // Checks due, a pair with an arm to follow first, then the oldest
      next_check = -1;
      for (int p = 0; p < 4; p++)
        if (check_at[p] >= 0 && edge_count >= check_at[p]) begin
          if (next_check < 0)
            next_check = p;
          else if (scen_arm[p][seen[p]] != scen_arm[next_check][seen[next_check]])
            next_check = scen_arm[p][seen[p]] ? p : next_check;
          else if (check_at[p] < check_at[next_check])
            next_check = p;
        end

      // Swap of a pair whose errors are sent, in turn, and between two polls one read of a check
      done = 1'b0;
      for (int i = 0; i < 4 && !done && !(polled && next_check >= 0); i++) begin
        poll_pair = (next_poll + i) % 4;

        // Writes of 1 to EVENT in place of the polls of pair 0 until its timeout rises, each
        // between two reads of STATUS, so that one of them is taken around the rise
        if (poll_pair == 0 && seen[0] + 1 == span_window && predicted[0] && !span_seen) begin
          if (span_started) begin
            reg_write(A_EVENT, 16'h0001);
            reg_read(A_STATUS, status_after);
            if (status_after[0]) begin
              span_seen = 1'b1;
              note($sformatf("pair 0 times out between two STATUS reads %0d cycles apart, with a write of 1 to EVENT between them",
                             edge_count - span_start));
            end
          end else begin
            reg_read(A_STATUS, status_before);
            check(!status_before[0], "pair 0 times out before the writes to EVENT start");
            span_started = 1'b1;
          end
          span_start = edge_count;
          done = 1'b1;
          next_poll = 1;
        end else if (seen[poll_pair] < count && check_at[poll_pair] < 0 && win_sym[poll_pair] >= SENT_SYMBOLS) begin
          reg_read(pair_addr(poll_pair, P_WINDOWS), data);
          done = 1'b1;
          next_poll = (poll_pair + 1) % 4;
          if (data != seen[poll_pair]) begin
            if (data != seen[poll_pair] + 1) report_error($sformatf("pair %0d: WINDOWS jumps from %0d to %0d", poll_pair, seen[poll_pair], data));
            if (!predicted[poll_pair]) report_error($sformatf("pair %0d: window %0d closed before its errors were sent", poll_pair, data));
            seen[poll_pair] = data;
            win_sym[poll_pair] = 0;
            win_tail[poll_pair] = 0;
            cls_large[poll_pair] = class_large(scen_class[poll_pair][seen[poll_pair] + 1]);
            predicted[poll_pair] = 1'b0;
            expected_tail[poll_pair] = window_tail[poll_pair];
            expected_state[poll_pair] = pair_state_word(poll_pair);
            expected_mask[poll_pair] = pm_mask[poll_pair];
            check_at[poll_pair] = edge_count + 400;
            check_step[poll_pair] = 0;
          end
        end
      end
      polled = done;
      if (done) continue;

      // One read of a check
      if (next_check >= 0) begin
        case (check_step[next_check])
          0: begin
            reg_read(pair_addr(next_check, P_TAIL), data);
            if (from_channel)
              check(expected_state[next_check][2] ? data > rm_warn_limit : data <= rm_hold_limit,
                    $sformatf("window %0d: TAIL of pair %0d reads %0d with warn %0d", seen[next_check], next_check, data,
                              expected_state[next_check][2]));
            else
              check(data == expected_tail[next_check], $sformatf("window %0d: TAIL of pair %0d reads %0d, expected %0d",
                                                            seen[next_check], next_check, data, expected_tail[next_check]));
          end
          1: begin
            reg_read(pair_addr(next_check, P_STATE), data);
            window_state[next_check][seen[next_check]] = data;
            check(data == expected_state[next_check], $sformatf("window %0d: PAIR_STATE of pair %0d reads 0x%04x, expected 0x%04x",
                                                           seen[next_check], next_check, data, expected_state[next_check]));
          end
          2: begin
            reg_read(pair_addr(next_check, P_MASK_LO), data);
            window_mask[next_check][seen[next_check]][15:0] = data[15:0];
          end
          default: begin
            reg_read(pair_addr(next_check, P_MASK_HI), data);
            window_mask[next_check][seen[next_check]][25:16] = data[9:0];
            check(window_mask[next_check][seen[next_check]] == expected_mask[next_check],
                  $sformatf("window %0d: mask of pair %0d reads %x, expected %x", seen[next_check], next_check,
                            window_mask[next_check][seen[next_check]], expected_mask[next_check]));
            if (scen_arm[next_check][seen[next_check]]) begin
              reg_write(A_ARM, 1 << next_check);
              reg_expect(pair_addr(next_check, P_STATE), pair_state_word(next_check),
                         $sformatf("PAIR_STATE of pair %0d after arming", next_check));
            end
            check_at[next_check] = -1;
            checked++;
          end
        endcase
        check_step[next_check]++;
        continue;
      end
      clk_cycles(20);
    end
    meas_on = 1'b0;
    if (span_window > 0)
      check(span_seen, $sformatf("no STATUS read saw pair 0 time out in window %0d", span_window));
    clk_cycles(40);
    check_status("after the last window");
    fir_settle_check("after the last window");
  endtask

  function automatic void scenario_clear();
    span_window = 0;
    for (int w = 0; w < 16; w++) begin
      scen_limit[w] = 2;
      scen_event[w] = 0;
      for (int p = 0; p < 4; p++) begin
        scen_class[p][w] = C_HOLD;
        scen_arm[p][w] = 1'b0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < MAX_TAPS; k++) scen_energy[p][k] = 0;
    end
  endfunction

  // The bench's prune model against the model's scenarios, before the design runs
  function automatic void prune_case_selfcheck(string name);
    int handle;
    int code;
    string line;
    int values [4];
    int p;
    logic [63:0] word;
    handle = $fopen({"tests/cases/prune_", name, ".hex"}, "r");
    if (handle == 0) begin
      report_error($sformatf("prune scenario %s: vector file missing", name));
      return;
    end
    core_reset_model();
    rm_ctrl = CTRL_PRUNE;
    p = 0;
    while (!$feof(handle)) begin
      line = "";
      code = $fgets(line, handle);
      if (code == 0) break;
      if (line.len() < 3 || line.substr(0, 1) == "//") continue;
      if (line.substr(0, 3) == "pair") begin
        code = $sscanf(line, "pair %h", p);
      end else if (line.substr(0, 3) == "word") begin
        code = $sscanf(line, "word %h %h", values[0], word);
        store_model[16 * p + values[0]] = word;
      end else if (line.substr(0, 4) == "limit") begin
        code = $sscanf(line, "limit %h", values[0]);
        rm_energy_limit = values[0];
      end else if (line.substr(0, 5) == "passes") begin
        code = $sscanf(line, "passes %h", values[0]);
        rm_arm_passes = values[0];
      end else if (line.substr(0, 2) == "arm") begin
        prune_arm(p);
      end else if (line.substr(0, 5) == "window") begin
        code = $sscanf(line, "window %h %h %h %h", values[0], values[1], values[2], values[3]);
        void'(prune_decide(p, values[0][0], values[1][0]));
        check(int'(pm_mask[p]) == values[2] && pair_state_word(p) == values[3],
              $sformatf("bench prune model and model disagree: scenario %s, mask %x/%x, state %x/%x", name,
                        pm_mask[p], values[2], pair_state_word(p), values[3]));
      end
    end
    $fclose(handle);
    core_reset_model();
  endfunction

  // Test prune
  task automatic test_prune();
    scenario_clear();
    scen_limit[1] = 2;
    for (int w = 2; w < 16; w++) scen_limit[w] = 10;

    // Pair 0 has a cursor-only channel and every window holds
    // Pair 1 prunes one batch, then warnings halve the pruned taps until none is left
    for (int w = 2; w <= 7; w++) scen_class[1][w] = C_WARN;

    // Pair 2 prunes two batches and restores by energy across both, then an arm makes restored taps eligible
    /*verilator unroll_disable*/
    for (int k = 0; k < MAX_TAPS; k++) scen_energy[2][k] = 40 + (k % 7);
    scen_energy[2][main_cursor] = 255;
    scen_energy[2][taps - 1] = 1;
    scen_energy[2][taps - 2] = 0;
    scen_energy[2][taps - 4] = 1;
    scen_energy[2][taps - 5] = 1;
    scen_energy[2][taps - 7] = 0;
    scen_energy[2][taps - 8] = 1;
    scen_energy[2][0] = 5;
    scen_energy[2][taps - 3] = 5;
    scen_class[2][3] = C_WARN;
    scen_class[2][4] = C_WARN;
    scen_arm[2][5] = 1'b1;
    for (int w = 8; w < 16; w++) scen_class[2][w] = C_NEUTRAL;

    // Pair 3 settles and stays settled past eight windows, then a warning starts a new search
    /*verilator unroll_disable*/
    for (int k = 0; k < MAX_TAPS; k++) scen_energy[3][k] = 20 + (k % 5);
    scen_energy[3][main_cursor] = 255;
    scen_energy[3][1] = 1;
    scen_energy[3][5] = 0;
    scen_energy[3][7] = 1;
    scen_energy[3][9] = 0;
    scen_energy[3][11] = 1;
    scen_energy[3][taps - 1] = 3;
    scen_energy[3][taps - 2] = 4;
    scen_class[3][3] = C_WARN;
    scen_class[3][11] = C_WARN;

    setup_window_test();
    run_windows(11, 1'b0);

    // Expected end states
    check(prune_state(0) == 3 && !pm_timeout[0], "pair 0 is not settled without timeout in the model");
    check(prune_state(1) == 3 && pm_mask[1] == '0, "pair 1 model did not restore every tap");
    check(pm_count[3] == 0 && prune_state(3) == 2, "pair 3 model did not restart its count");
  endtask

  // Test timeout
  localparam int TIMEOUT_WINDOW = 9;

  task automatic test_timeout();
    int order [MAX_TAPS];
    int count;
    int index;
    scenario_clear();
    for (int w = 1; w <= 10; w++) scen_limit[w] = 8 + 4 * (w - 1);
    for (int w = 11; w < 16; w++) scen_limit[w] = 44;

    // Pair 0 prunes two taps a window for nine windows, then a warning and an arm follow
    count = 0;
    index = 0;
    for (int k = 0; k < taps; k++)
      if (k != main_cursor) begin
        if (index % 2 == 1) order[count++] = k;
        index++;
      end
    index = 0;
    for (int k = 0; k < taps; k++)
      if (k != main_cursor) begin
        if (index % 2 == 0) order[count++] = k;
        index++;
      end
    /*verilator unroll_disable*/
    for (int k = 0; k < MAX_TAPS; k++) scen_energy[0][k] = 255;
    for (int r = 0; r < taps - 1; r++) scen_energy[0][order[r]] = 4 * (r / 2) + (r % 2) + 4;
    scen_class[0][11] = C_WARN;
    scen_arm[0][11] = 1'b1;

    // Pair 1 prunes one tap a window for eight windows and settles with the count at seven
    /*verilator unroll_disable*/
    for (int k = 0; k < MAX_TAPS; k++) scen_energy[1][k] = 255;
    count = 0;
    for (int k = 0; k < taps && count < 8; k++)
      if (k != main_cursor) begin
        scen_energy[1][k] = 4 + 4 * count;
        count++;
      end

    // Pair 2 prunes two taps a window from window 2 and times out one window after pair 0
    /*verilator unroll_disable*/
    for (int k = 0; k < MAX_TAPS; k++) scen_energy[2][k] = 255;
    count = 0;
    for (int k = 0; k < taps && count < 18; k++)
      if (k != main_cursor) begin
        scen_energy[2][k] = 4 * (count / 2) + (count % 2) + 8;
        count++;
      end
    scen_arm[2][11] = 1'b1;

    // Pair 3 warns with nothing pruned
    for (int w = 1; w < 16; w++) scen_class[3][w] = C_WARN;

    // EVENT, which A0 reads as 0 whatever is written. In A1 writes of 1 go on around the rise of
    // pair 0's timeout, a clear while it is on leaves the bit set, so does pair 2's timeout, and
    // a clear once both are armed leaves it at 0 through the next window.
    span_window = TIMEOUT_WINDOW;
    scen_event[TIMEOUT_WINDOW] = EV_READ | EV_CLEAR;
    scen_event[TIMEOUT_WINDOW + 1] = EV_READ;
    scen_event[11] = EV_READ | EV_WRITE_OTHERS | EV_CLEAR;
    scen_event[12] = EV_READ;

    setup_window_test();
    run_windows(12, 1'b0);
    check(pm_timeout[0] == 1'b0 && pm_count[0] == 0 && prune_state(0) == 2, "pair 0 model after arm");
    check(pm_count[1] == 7 && !pm_timeout[1] && prune_state(1) == 3, "pair 1 model did not settle at seven");
    check(!pm_timeout[2] && prune_state(2) == 1, "pair 2 model after arm");
    check(rm_event == 1'b0, "EVENT model at the end");
  endtask

  // Test cursor
  // Every pair has a channel with a first pre- and post-cursor, or a post-cursor alone on pair 3,
  // which taps 2 and 4 cancel with -1/8 each. The other taps hold +-1/256, so that each prune and
  // restore shows at the outputs while the error stays within 20 output LSBs with them all in use.
  // Without tap 2 or tap 4 more than a fifth of the errors reach the tail level of 32, with both in
  // use none does, so the margin of each window follows from the FIR outputs and the slicer model
  // alone. The energies are written apart from the coefficients: the bench cannot train a set in
  // which the taps that the channel needs carry the least energy, and the ranking sees only energies.
  localparam int CURSOR_WINDOWS = 12;
  int cursor_energy [4][MAX_TAPS];
  int cursor_coef [4][MAX_TAPS];

  task automatic store_cursor_records(int p);
    logic [63:0] value;
    logic [31:0] record;
    int k;
    for (int i = 0; i < taps / 2; i++) begin
      for (int half = 0; half < 2; half++) begin
        k = 2 * i + half;
        record = record_pack(16 * cursor_coef[p][k], cursor_coef[p][k], cursor_energy[p][k]);
        if (half == 0)
          value[31:0] = record;
        else
          value[63:32] = record;
      end
      if (value != store_model[16 * p + i]) store_write(16 * p + i, value);
    end
  endtask

  task automatic test_cursor();
    int others [4];
    int first;
    int steady;
    int settle;
    power_up();
    scenario_clear();

    // Pair 0 prunes every tap but the cursor, taps 2 and 4 the weakest, and ties among the rest
    // Pair 1 prunes taps 2 and 4 alone, at equal energies
    // Pair 2 prunes taps 2 and 4 and one stronger tap
    // Pair 3 needs tap 4 alone and prunes it with four stronger taps, two of them at equal energies
    others = '{0, 1, 12, 20};
    for (int p = 0; p < 4; p++) begin
      if (p == 3)
        set_channel(p, 32, 1, 0, 256, 32, 0, 0, 0, 1);
      else
        set_channel(p, 32, 1, 32, 256, 32, 0, 0, 0, 1);
      slc_mode[p] = SLC_DECIDE;
      err_mode[p] = ERR_SLICER;
      /*verilator unroll_disable*/
      for (int k = 0; k < MAX_TAPS; k++) begin
        cursor_coef[p][k] = (k % 2 == 1) ? 1 : -1;
        cursor_energy[p][k] = (p == 0) ? 5 + (7 * k) % 20 : 64 + k;
      end
      cursor_coef[p][main_cursor] = (p == 3) ? 258 : 264;
      cursor_coef[p][main_cursor - 1] = (p == 3) ? 0 : -32;
      cursor_coef[p][main_cursor + 1] = -32;
      cursor_energy[p][main_cursor] = 255;
    end
    cursor_energy[0][main_cursor - 1] = 3;
    cursor_energy[0][main_cursor + 1] = 4;
    cursor_energy[1][main_cursor - 1] = 6;
    cursor_energy[1][main_cursor + 1] = 6;
    cursor_energy[2][main_cursor - 1] = 2;
    cursor_energy[2][main_cursor + 1] = 1;
    cursor_energy[2][10] = 30;
    cursor_energy[3][main_cursor + 1] = 2;
    cursor_energy[3][others[0]] = 10;
    cursor_energy[3][others[1]] = 20;
    cursor_energy[3][others[2]] = 10;
    cursor_energy[3][others[3]] = 5;

    // Sets loaded with the LMS and capture stopped, and no decisions until the loads are in
    reg_write(A_CTRL, CTRL_PRUNE);
    reg_write(A_ARM_PASSES, 0);
    reg_write(A_ENERGY_LIMIT, 64);
    for (int p = 0; p < 4; p++) tx_on[p] = 1'b1;
    for (int p = 0; p < 4; p++) begin
      store_cursor_records(p);
      reg_write(A_LOAD, 16'h0010 | p);
    end
    reg_write(A_ARM, 16'h000F);
    clk_cycles(20);
    fir_settle_check("after the loads of the channel sets");

    for (int w = 0; w < 16; w++) scen_limit[w] = 64;
    run_windows(CURSOR_WINDOWS, 1'b1);

    // Windows from the first warning to the first whose mask and warning stay to the end, as read
    for (int p = 0; p < 4; p++) begin
      first = 0;
      for (int w = CURSOR_WINDOWS; w >= 1; w--) if (window_state[p][w][2]) first = w;
      steady = CURSOR_WINDOWS;
      for (int w = CURSOR_WINDOWS - 1; w >= 1 && window_mask[p][w] == window_mask[p][CURSOR_WINDOWS]
                 && window_state[p][w][2] == window_state[p][CURSOR_WINDOWS][2]; w--)
        steady = w;
      settle = (first == 0) ? 0 : steady - first + 1;
      note($sformatf("pair %0d: first warning in window %0d, mask and warning steady from window %0d, %0d windows",
                     p, first, steady, settle));
      check(first > 0, $sformatf("pair %0d: no window warns", p));
      check(steady < CURSOR_WINDOWS, $sformatf("pair %0d: mask or warning still change in the last window", p));
      check(settle <= 7, $sformatf("pair %0d settles %0d windows after its first warning, more than 7", p, settle));
      for (int w = 1; w <= CURSOR_WINDOWS; w++)
        check(window_state[p][w][4] == 1'b0, $sformatf("pair %0d times out in window %0d", p, w));
      if (p == 0) $display("FIGURE cursor_settle_windows %0d", settle);
    end
  endtask

  // Channels whose errors stay below the tail level
  function automatic void mild_channels();
    set_channel(0, 20, 1, 5, 256, 13, -5, 0, 0, 1);
    set_channel(1, 20, 1, -5, 256, -10, 5, 3, 0, 1);
    set_channel(2, 20, 1, 0, 256, 15, 0, -5, 0, 1);
    set_channel(3, 20, 1, 4, 256, 8, 8, 0, 0, 1);
    for (int p = 0; p < 4; p++) begin
      slc_mode[p] = SLC_DECIDE;
      err_mode[p] = ERR_SLICER;
    end
  endfunction

  task automatic wait_bursts(int count, int limit_cycles);
    longint start;
    int least;
    start = edge_count;
    forever begin
      least = bursts_done[0];
      for (int p = 1; p < 4; p++) if (bursts_done[p] < least) least = bursts_done[p];
      if (least >= count) break;
      if (edge_count - start > limit_cycles) begin
        report_error($sformatf("not every pair captured %0d bursts within %0d cycles", count, limit_cycles));
        break;
      end
      clk_cycles(4);
    end
  endtask

  // Test workload
  task automatic test_workload();
    int expected [4];
    int data;
    int first_windows;
    int events;
    int new_cursor;
    logic [63:0] word;
    power_up();
    mild_channels();
    for (int p = 0; p < 4; p++) predict_bursts[p] = 2;
    prune_on_ready = 1'b1;
    traffic_start();
    clk_cycles(12);
    meas_on = 1'b1;

    // First burst of each pair, capture stopped before a second one completes
    wait_bursts(1, 3000);
    reg_write(A_CTRL, CTRL_LMS | CTRL_PRUNE);
    expected = '{1, 1, 1, 1};
    wait_passes(expected, 14000);
    for (int p = 0; p < 4; p++) cap_ready[p] = 0;

    // Second burst after a pause of the slicer, so that it starts at a known decision
    slc_on = 1'b0;
    clk_cycles(slc_delay + 8);
    reg_write(A_CTRL, CTRL_LMS | CTRL_PRUNE | CTRL_CAPTURE);
    slc_forget_before = edge_count + 1;
    slc_on = 1'b1;
    wait_bursts(2, 3000);
    reg_write(A_CTRL, CTRL_LMS | CTRL_PRUNE);
    expected = '{2, 2, 2, 2};
    wait_passes(expected, 14000);
    for (int p = 0; p < 4; p++) cap_ready[p] = 0;
    read_pass_cycles();
    check_pass_registers("after two passes on each pair");
    check_drops("after two passes on each pair");

    // The next swap prunes every ready pair
    reg_read(pair_addr(3, P_WINDOWS), first_windows);
    for (int i = 0; i < 100; i++) begin
      clk_cycles(100);
      reg_read(pair_addr(3, P_WINDOWS), data);
      if (data != first_windows) break;
    end
    clk_cycles(400);
    for (int p = 0; p < 4; p++) void'(prune_decide(p, 1'b0, 1'b1));
    check_masks("after the swap that follows the passes");
    fir_settle_check("after the prune decision");

    // A register load of a changed cursor coefficient, with the LMS stopped
    reg_write(A_CTRL, CTRL_PRUNE);
    word = store_model[16 + main_cursor / 2];
    new_cursor = record_accepted(word_record(word, main_cursor)) - 6;
    if (main_cursor % 2 == 1)
      word[17 + 32:8 + 32] = new_cursor[9:0];
    else
      word[17:8] = new_cursor[9:0];
    store_write(16 + main_cursor / 2, word);
    reg_write(A_LOAD, 16'h0011);
    clk_cycles(300);
    fir_settle_check("after the register load");
    store_check_pair(1, "after the register load");

    // Sustained passes that are never accepted, so the FIR sets stay known
    reg_write(A_ACCEPT_LIMIT, 0);
    for (int p = 0; p < 4; p++) predict_bursts[p] = 0;
    unknown_after = 1'b0;
    reg_write(A_CTRL, CTRL_LMS | CTRL_PRUNE | CTRL_CAPTURE);
    clk_cycles(7500);
    meas_on = 1'b0;
    clk_cycles(20);
    fir_settle_check("at the end");
    for (int p = 0; p < 4; p++) begin
      reg_read(pair_addr(p, P_PASSES), data);
      check((data & 255) == pred_accepted[p], $sformatf("pair %0d: accepted passes %0d, expected %0d", p,
                                                      data & 255, pred_accepted[p]));
      check((data >> 8) >= 3, $sformatf("pair %0d: only %0d passes in the workload", p, data >> 8));
      reg_expect(pair_addr(p, P_TAIL), 0, $sformatf("TAIL of pair %0d", p));
      reg_read(pair_addr(p, P_WINDOWS), data);
      check(data >= 4, $sformatf("pair %0d: %0d windows in the workload", p, data));
      reg_read(pair_addr(p, P_STATE), data);
      check((data & 12) == 8, $sformatf("pair %0d: PAIR_STATE 0x%04x has warn set or hold clear", p, data));
      check(symbol_errors[p] == 0, $sformatf("pair %0d: %0d wrong decisions", p, symbol_errors[p]));
      check(max_error[p] < 32, $sformatf("pair %0d: slicer error %0d reaches the tail level", p, max_error[p]));
    end
    check_masks("at the end");
  endtask

  // Test pairing
  task automatic test_pairing();
    int expected [4];
    power_up();
    mild_channels();
    for (int p = 0; p < 4; p++) predict_bursts[p] = 1;
    unknown_after = 1'b0;
    traffic_start();
    clk_cycles(40);

    // Slicer restart, which forgets the outputs in flight and answers none for 12 cycles
    slc_forget_before = edge_count + 12;
    note("slicer model restarts");
    clk_cycles(60);
    slc_drop_n[0] = n_obs[0] + 5;
    clk_cycles(30);
    slc_add_edge[1] = edge_count + 3;
    clk_cycles(20);
    slc_drop_n[3] = n_obs[3] + 7;

    // First burst of each pair after its last drop, capture stopped before a second completes
    wait_bursts(1, 3000);
    reg_write(A_CTRL, CTRL_LMS | CTRL_PRUNE);
    expected = '{1, 1, 1, 1};
    wait_passes(expected, 14000);
    check_pass_registers("after the first passes");
    check_drops("after the first passes");
    store_check_pair(0, "pass on the burst after a dropped decision");
    store_check_pair(1, "pass on the burst after an added decision");

    // Core reset alone in traffic
    @(posedge clk);
    rst_request = 1'b0;
    clk_cycles(20);
    rst_request = 1'b1;
    note("rst_n pulse in traffic");
    clk_cycles(4);
    wait_bursts(1, 3000);
    reg_write(A_CTRL, CTRL_LMS | CTRL_PRUNE);
    expected = '{1, 1, 1, 1};
    wait_passes(expected, 14000);
    check_pass_registers("after the passes that follow the core reset");
    check_drops("after the core reset");
    store_check_pair(2, "pass on the first burst after the core reset");
    clk_cycles(50);
    fir_settle_check("at the end");
  endtask

  // Test startup, with no register writes
  task automatic test_startup();
    int data;
    int last;
    power_up();
    set_channel(0, 32, 1, 0, 256, 51, -20, 0, 0, 1);
    set_channel(1, 32, 1, 13, 256, -40, 10, 0, 0, 1);
    set_channel(2, 32, 1, -8, 256, 38, 12, -6, 0, 1);
    set_channel(3, 32, 1, 0, 256, -51, 26, 0, 0, 1);
    for (int p = 0; p < 4; p++) begin
      slc_mode[p] = SLC_DECIDE;
      err_mode[p] = ERR_SLICER;
      predict_bursts[p] = 1;
    end
    unknown_after = 1'b1;
    traffic_start();
    clk_cycles(12);
    meas_on = 1'b1;
    clk_cycles(startup_cycles);
    meas_on = 1'b0;
    clk_cycles(20);

    for (int p = 0; p < 4; p++) begin
      last = int'(slicer_decisions[p] / 2048) - 1;
      note($sformatf("pair %0d: mean |error| x100 by block of 2048 decisions: first %0d, last %0d; tail %0d then %0d",
                     p, block_abs[p][0] * 100 / 2048, block_abs[p][last] * 100 / 2048, block_tail[p][0],
                     block_tail[p][last]));
      check(block_abs[p][last] * 2 < block_abs[p][0],
            $sformatf("pair %0d: the mean error does not halve from the first to the last block", p));
      check(block_tail[p][0] > rm_hold_limit && block_tail[p][last] <= rm_hold_limit,
            $sformatf("pair %0d: the tail does not fall from above to within the hold limit", p));
      check(block_symbol_errors[p][last] == 0, $sformatf("pair %0d: wrong decisions in the last block", p));
      reg_read(pair_addr(p, P_PASSES), data);
      check((data & 255) >= 1, $sformatf("pair %0d: no accepted pass, the loop did not open", p));
      reg_read(pair_addr(p, P_TAIL), data);
      check(data <= rm_hold_limit, $sformatf("pair %0d: TAIL %0d of the last window is above the hold limit", p, data));
      reg_read(pair_addr(p, P_STATE), data);
      check((data & 12) == 8, $sformatf("pair %0d: PAIR_STATE 0x%04x, hold expected", p, data));
    end
  endtask

  // Reset pulses at their minimum length
  longint mclk_edges = 0;
  realtime reset_time = 0;

  always @(posedge mclk) mclk_edges++;

  task automatic pulse_reset(int kind);
    longint start;
    @(posedge clk);
    if (kind & 1) rst_request = 1'b0;
    if (kind & 2) mrst_request = 1'b0;
    @(posedge clk);
    // The reset pins follow the requests at this edge
    reset_time = $realtime;
    start = mclk_edges;
    if (kind & 1) clk_cycles(19);
    while (mclk_edges - start < 3) @(posedge clk);
    if (kind & 1) rst_request = 1'b1;
    if (kind & 2) mrst_request = 1'b1;
  endtask

  task automatic first_access_after(int kind, int addr, int expected, string what);
    int data;
    pulse_reset(kind);
    reg_read(addr, data);
    check(data == expected, $sformatf("%s: first access after the reset reads 0x%04x, expected 0x%04x",
                                      what, data, expected));
  endtask

  // A request acknowledged before a core reset began is complete, and the reset then clears the
  // register. One still open is carried out after the reset, so a write stands and a read
  // returns the reset value. The management reset leaves the registers as they are.
  task automatic sweep_reset(int kind, bit write, int offset);
    int data;
    int value;
    int address;
    bit acked_before;
    value = 16'h40 + (offset & 8'h3F);
    address = (offset % 2) ? A_CONFIG : A_MU;
    if (!write && rm_mu != 5) reg_write(A_MU, 5);
    ack_seen_time = 0;
    ack_rise_time = 0;
    fork
      begin
        if (write)
          reg_transfer(1'b1, A_ENERGY_LIMIT, value, data);
        else
          reg_transfer(1'b0, address, 0, data);
      end
      begin
        wait (reg_req === 1'b1);
        clk_cycles(offset);
        pulse_reset(kind);
      end
    join
    acked_before = ack_rise_time != 0 && ack_rise_time < reset_time;
    clk_cycles(16);
    if (write) begin
      reg_read(A_ENERGY_LIMIT, data);
      if ((kind & 1) != 0 && acked_before) value = 2;
      check(data == value, $sformatf("ENERGY_LIMIT after a write with reset %0d at cycle %0d reads 0x%04x, expected 0x%04x",
                                     kind, offset, data, value));
      rm_energy_limit = data;
    end else begin
      if (address == A_CONFIG)
        value = (main_cursor << 5) | taps;
      else
        value = ((kind & 1) != 0 && !acked_before) ? 4 : 5;
      check(data == value, $sformatf("read of 0x%02x with reset %0d at cycle %0d returns 0x%04x, expected 0x%04x",
                                     address, kind, offset, data, value));
    end
  endtask

  task automatic test_resets();
    int data;
    int length;
    longint start;
    logic [63:0] word;
    string names [4];
    names = '{"", "rst_n", "mrst_n", "both resets"};

    // Both resets at their minimum length from the start state
    rst_request = 1'b0;
    mrst_request = 1'b0;
    start = mclk_edges;
    clk_cycles(20);
    while (mclk_edges - start < 3) @(posedge clk);
    rst_request = 1'b1;
    mrst_request = 1'b1;
    reg_read(A_CONFIG, data);
    config_taps = data & 31;
    taps = config_taps;
    main_cursor = (data >> 5) & 31;
    if (taps < 12 || taps > MAX_TAPS || main_cursor >= taps)
      fatal($sformatf("CONFIG reads 0x%04x, not a valid size", data));
    core_reset_model();
    wait_store_ready();
    reg_expect(A_CTRL, 7, "CTRL after the first reset");
    reg_expect(A_SLICER_DELAY, 4, "SLICER_DELAY after the first reset");

    // Traffic whose decisions no pass accepts, with decisions also during every reset
    mild_channels();
    for (int p = 0; p < 4; p++) slc_mode[p] = SLC_WRONG;
    unknown_after = 1'b0;
    slc_spray = 1'b1;
    traffic_start();
    clk_cycles(12);
    meas_on = 1'b1;
    clk_cycles(600);
    meas_on = 1'b0;

    // Each reset alone in traffic, then both
    reg_write(A_MU, 5);
    pulse_reset(1);
    clk_cycles(30);
    reg_expect(A_MU, 4, "MU after rst_n");
    reg_expect(A_CTRL, 7, "CTRL after rst_n");
    clk_cycles(40);
    check_drops("after rst_n in traffic");
    reg_write(A_MU, 5);
    pulse_reset(2);
    clk_cycles(30);
    reg_expect(A_MU, 5, "MU after mrst_n alone");
    check_drops("after mrst_n in traffic");
    pulse_reset(3);
    clk_cycles(30);
    reg_expect(A_MU, 4, "MU after both resets");
    clk_cycles(40);
    check_drops("after both resets in traffic");

    // An access in the first cycle after each reset ends
    wait_store_ready();
    store_write(main_cursor / 2, 64'h1111_2222_3333_4444);
    pulse_reset(1);
    reg_write(A_STORE_ADDR, main_cursor / 2);
    reg_write(A_STORE_CMD, 1);
    for (int i = 0; i < 4; i++) begin
      reg_read(A_STORE_DATA0 + i, data);
      word[16 * i +: 16] = data[15:0];
    end
    check(word === store_model[main_cursor / 2],
          $sformatf("store word read right after rst_n is %016x, expected the initial %016x", word,
                    store_model[main_cursor / 2]));
    reg_write(A_MU, 6);
    first_access_after(2, A_MU, 6, "mrst_n");
    first_access_after(1, A_MU, 4, "rst_n");
    reg_write(A_MU, 6);
    first_access_after(3, A_MU, 4, "both resets");
    first_access_after(3, A_CTRL, 7, "both resets");

    // Length of an undisturbed transfer in clk cycles
    start = edge_count;
    reg_read(A_ID, data);
    length = int'(edge_count - start) + 4;
    note($sformatf("a register transfer takes about %0d clk cycles", length));

    // Minimum-length resets in each clk cycle of a read and of a write
    for (int kind = 1; kind <= 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset < length; offset++) sweep_reset(kind, write[0], offset);
    clk_cycles(40);
    check_drops("after the reset sweep");
    check(ack_rises == transfer_count,
          $sformatf("%0d reg_ack rises for %0d transfers", ack_rises, transfer_count));
  endtask

  // Vectors of the reference model in tests/cases
  logic [63:0] v_params [0:1];
  logic [63:0] v_burst [0:BURST_WORDS-1];
  logic [63:0] v_init [0:MAX_WORDS-1];
  logic [63:0] v_mask [0:0];
  logic [63:0] v_expect [0:MAX_WORDS+1];

  function automatic bit vector_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // One LMS case of one pair, 0 when a file is missing
  function automatic bit lms_case_read(string name, int p);
    string stem;
    stem = $sformatf("tests/cases/lms_%s_", name);
    if (!vector_exists({stem, "params.hex"}) || !vector_exists({stem, $sformatf("burst_p%0d.hex", p)})
        || !vector_exists({stem, $sformatf("init_p%0d.hex", p)}) || !vector_exists({stem, $sformatf("mask_p%0d.hex", p)})
        || !vector_exists({stem, $sformatf("expect_p%0d.hex", p)})) begin
      report_error($sformatf("LMS case %s of pair %0d: vector files missing", name, p));
      return 1'b0;
    end
    for (int i = 0; i < MAX_WORDS; i++) v_init[i] = '0;
    for (int i = 0; i < MAX_WORDS + 2; i++) v_expect[i] = '0;
    $readmemh({stem, "params.hex"}, v_params);
    $readmemh({stem, $sformatf("burst_p%0d.hex", p)}, v_burst);
    $readmemh({stem, $sformatf("init_p%0d.hex", p)}, v_init, 0, taps / 2 - 1);
    $readmemh({stem, $sformatf("mask_p%0d.hex", p)}, v_mask);
    $readmemh({stem, $sformatf("expect_p%0d.hex", p)}, v_expect, 0, taps / 2 + 1);
    return 1'b1;
  endfunction

  // The bench's own LMS reference against the model's result for the case
  function automatic void lms_case_selfcheck(string name, int p);
    word_array_t words_in;
    word_array_t words_out;
    burst_array_t samples;
    burst_array_t decisions;
    int metric;
    bit accepted;
    if (!lms_case_read(name, p)) return;
    for (int i = 0; i < MAX_WORDS; i++) words_in[i] = v_init[i];
    for (int n = 0; n < BURST_WORDS; n++) begin
      samples[n] = signed_bits(longint'(v_burst[n][15:8]), 8);
      decisions[n] = signed_bits(longint'(v_burst[n][7:0]), 8);
    end
    lms_pass(taps, words_in, v_mask[0][MAX_TAPS-1:0], samples, decisions, int'(v_params[0]),
             int'(v_params[1]), words_out, metric, accepted);
    for (int i = 0; i < taps / 2; i++)
      check(words_out[i] === v_expect[i], $sformatf("bench LMS reference and model disagree: case %s pair %0d word %0d",
                                                    name, p, i));
    check(metric == int'(v_expect[taps / 2]) && accepted == v_expect[taps / 2 + 1][0],
          $sformatf("bench LMS reference and model disagree: case %s pair %0d metric %0d/%0d",
                    name, p, metric, int'(v_expect[taps / 2])));
  endfunction

  // One LMS case on the design
  int case_metric [4];
  bit case_accepted [4];

  task automatic lms_case_run(string name, int pairs, bit check_store);
    int expected [4];
    logic [63:0] expect_words [4][MAX_WORDS];
    int data;
    for (int p = 0; p < 4; p++) expected[p] = pred_total[p];
    reg_write(A_CTRL, CTRL_CAPTURE);
    for (int p = 0; p < 4; p++) begin
      if (!pairs[p]) continue;
      if (!lms_case_read(name, p)) return;
      if (rm_mu != int'(v_params[0])) reg_write(A_MU, int'(v_params[0]));
      if (rm_accept_limit != int'(v_params[1])) reg_write(A_ACCEPT_LIMIT, int'(v_params[1]));
      check(v_mask[0][MAX_TAPS-1:0] == pm_mask[p], $sformatf("LMS case %s: the mask of pair %0d is not set up", name, p));
      for (int i = 0; i < taps / 2; i++)
        if (v_init[i] !== store_model[16 * p + i]) store_write(16 * p + i, v_init[i]);
      for (int i = 0; i < taps / 2; i++) expect_words[p][i] = v_expect[i];
      case_metric[p] = int'(v_expect[taps / 2]);
      case_accepted[p] = v_expect[taps / 2 + 1][0];
      for (int n = 0; n < BURST_WORDS; n++) begin
        vec_x[p][n] = signed_bits(longint'(v_burst[n][15:8]), 8);
        vec_d[p][n] = signed_bits(longint'(v_burst[n][7:0]), 8);
      end
    end

    // Bursts back to back, each alone on the pins
    for (int p = 0; p < 4; p++)
      if (pairs[p]) begin
        feed_burst(p);
        expected[p] = (expected[p] + 1) & 255;
      end
    reg_write(A_CTRL, CTRL_LMS | CTRL_CAPTURE);
    wait_passes(expected, 8000);
    for (int p = 0; p < 4; p++) cap_ready[p] = 0;
    read_pass_cycles();
    for (int p = 0; p < 4; p++) begin
      if (!pairs[p]) continue;
      reg_expect(pair_addr(p, P_METRIC), case_metric[p], $sformatf("LMS case %s: METRIC of pair %0d", name, p));
      reg_read(pair_addr(p, P_PASSES), data);
      check((data & 255) == pred_accepted[p], $sformatf("LMS case %s: PASSES of pair %0d reads 0x%04x", name, p, data));
      check(pred_last_accepted[p] == case_accepted[p], $sformatf("LMS case %s: acceptance of pair %0d", name, p));
      for (int i = 0; i < taps / 2; i++)
        check(store_model[16 * p + i] === expect_words[p][i], $sformatf("LMS case %s: bench store model of pair %0d", name, p));
      if (check_store) store_check_pair(p, $sformatf("LMS case %s", name));
    end
    fir_probe(pairs);
  endtask

  // Random samples with no decisions show the FIR set that each pass left
  task automatic fir_probe(int pairs);
    bit slicer;
    slicer = slc_on;
    slc_on = 1'b0;
    for (int p = 0; p < 4; p++)
      if (pairs[p]) begin
        tx_mode[p] = TX_RANDOM;
        tx_on[p] = 1'b1;
      end
    clk_cycles(160);
    for (int p = 0; p < 4; p++) tx_on[p] = 1'b0;
    clk_cycles(20);
    slc_forget_before = edge_count + 1;
    slc_on = slicer;
    fir_settle_check("after the pass");
  endtask

  // Test lms
  task automatic test_lms();
    string white_cases [6];
    int metrics [6];
    int data;
    power_up();
    white_cases = '{"white", "white_pass1", "white_pass2", "white_pass3", "white_pass4", "white_pass5"};

    // The bench's own reference against every case of the model
    for (int p = 0; p < 4; p++) lms_case_selfcheck("pairs", p);
    foreach (white_cases[i]) lms_case_selfcheck(white_cases[i], 0);
    lms_case_selfcheck("masked", 0);
    lms_case_selfcheck("limits", 0);

    // Four pairs back to back from the reset contents, slicer round trip 16
    reg_write(A_SLICER_DELAY, 16);
    slc_delay = 16;
    for (int p = 0; p < 4; p++) predict_bursts[p] = 1000;
    slc_on = 1'b1;
    lms_case_run("pairs", 4'b1111, 1'b1);

    // Passes in sequence on pair 0, from the reset contents again
    pulse_core_reset();
    reg_write(A_SLICER_DELAY, 16);
    foreach (white_cases[i]) begin
      lms_case_run(white_cases[i], 4'b0001, i == 5);
      metrics[i] = case_metric[0];
    end
    note($sformatf("white sequence METRIC: %0d %0d %0d %0d %0d %0d", metrics[0], metrics[1], metrics[2],
                   metrics[3], metrics[4], metrics[5]));
    check(metrics[5] < metrics[1], "white sequence: the metric does not fall over the passes");

    // Pruned taps held. The mask is the batch formed from the init words with ENERGY_LIMIT 2,
    // at the swap of the first window after a core reset, which holds only small errors
    pulse_core_reset();
    reg_write(A_SLICER_DELAY, 16);
    void'(lms_case_read("masked", 0));
    reg_write(A_CTRL, CTRL_PRUNE);
    for (int i = 0; i < taps / 2; i++)
      if (v_init[i] !== store_model[i]) store_write(i, v_init[i]);
    reg_write(A_ARM_PASSES, 0);
    reg_write(A_ENERGY_LIMIT, 2);
    reg_write(A_ARM, 1);
    prune_window_on_pair0();
    lms_case_run("masked", 4'b0001, 1'b1);

    // Saturation and clamping, from a clean mask
    pulse_core_reset();
    reg_write(A_SLICER_DELAY, 16);
    lms_case_run("limits", 4'b0001, 1'b1);
    clk_cycles(50);
    fir_settle_check("after the LMS cases");
  endtask

  task automatic pulse_core_reset();
    @(posedge clk);
    rst_request = 1'b0;
    clk_cycles(20);
    rst_request = 1'b1;
    clk_cycles(4);
    wait_store_ready();
  endtask

  // One window of small errors on pair 0 alone, so that its swap prunes a batch
  task automatic prune_window_on_pair0();
    int previous;
    int data;
    longint start;
    bit changed;
    reg_read(pair_addr(0, P_WINDOWS), previous);
    tx_mode[0] = TX_RANDOM;
    slc_mode[0] = SLC_DECIDE;
    err_mode[0] = ERR_CLASS;
    cls_large[0] = 0;
    win_sym[0] = 0;
    tx_on[0] = 1'b1;
    while (win_sym[0] < BODY_START + 100 * BODY_STRIDE + 40) clk_cycles(8);
    changed = prune_decide(0, 1'b0, 1'b1);
    if (changed) begin
      stage_mask = pm_mask[0];
      fir_expect(0, 1, "the mask of the LMS masked case");
    end
    start = edge_count;
    do begin
      clk_cycles(60);
      reg_read(pair_addr(0, P_WINDOWS), data);
      if (edge_count - start > 6000) fatal("pair 0 window does not close");
    end while (data == previous);
    tx_on[0] = 1'b0;
    clk_cycles(300);
    check_masks("after the batch for the masked LMS case");
    reg_write(A_CTRL, CTRL_CAPTURE);
    clk_cycles(20);
  endtask

  // Histogram cases of the model, four pairs side by side
  int hv_windows [4];
  int hv_start [4][8];
  int hv_expect [4][8][5];
  int hv_limits [3];

  function automatic bit hist_case_load(string name, int gap_between);
    int handle;
    int code;
    string line;
    string word;
    int values [7];
    int pair;
    int index;
    int position [4];
    int neutral;
    handle = $fopen({"tests/cases/hist_", name, ".hex"}, "r");
    if (handle == 0) begin
      report_error($sformatf("histogram case %s: vector file missing", name));
      return 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      hv_windows[p] = 0;
      position[p] = 0;
    end
    neutral = 0;
    pair = 0;
    while (!$feof(handle)) begin
      line = "";
      code = $fgets(line, handle);
      if (code == 0) break;
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if (line.substr(0, 5) == "limits") begin
        code = $sscanf(line, "limits %h %h %h", values[0], values[1], values[2]);
        hv_limits[0] = values[0];
        hv_limits[1] = values[1];
        hv_limits[2] = values[2];
      end else if (line.substr(0, 2) == "gap") begin
        code = $sscanf(line, "gap %h %h", values[0], values[1]);
        neutral = signed_bits(longint'(values[1]), 8);
        for (int p = 0; p < 4; p++)
          for (int j = 0; j < values[0]; j++) hpat[p][position[p]++] = neutral;
      end else if (line.substr(0, 5) == "window") begin
        code = $sscanf(line, "window %h %h", pair, index);
        if (index > 0)
          for (int j = 0; j < gap_between; j++) hpat[pair][position[pair]++] = neutral;
        hv_start[pair][index] = position[pair];
        hv_windows[pair] = index + 1;
      end else if (line.substr(0, 2) == "run") begin
        code = $sscanf(line, "run %h %h", values[0], values[1]);
        for (int j = 0; j < values[0]; j++) hpat[pair][position[pair]++] = signed_bits(longint'(values[1]), 8);
      end else if (line.substr(0, 5) == "expect") begin
        code = $sscanf(line, "expect %h %h %h %h %h %h %h", values[0], values[1], values[2], values[3],
                       values[4], values[5], values[6]);
        for (int i = 0; i < 5; i++) hv_expect[values[0]][values[1]][i] = values[2 + i];
      end
    end
    $fclose(handle);
    for (int p = 0; p < 4; p++)
      for (int j = position[p]; j < 12288; j++) hpat[p][j] = neutral;
    return 1'b1;
  endfunction

  task automatic hist_case_run(string name);
    int gap;
    int data;
    gap = 64 + 24;
    if (!hist_case_load(name, gap)) return;
    if (rm_tail_level != hv_limits[0]) reg_write(A_TAIL_LEVEL, hv_limits[0]);
    if (rm_hold_limit != hv_limits[1]) reg_write(A_HOLD_LIMIT, hv_limits[1]);
    if (rm_warn_limit != hv_limits[2]) reg_write(A_WARN_LIMIT, hv_limits[2]);
    clk_cycles(400);
    for (int p = 0; p < 4; p++) sym_count[p] = 0;
    slc_forget_before = edge_count + 1;
    slc_on = 1'b1;
    for (int w = 0; w < hv_windows[0]; w++) begin
      wait_symbols(hv_start[0][w] + 2048 + 600);
      for (int p = 0; p < 4; p++) begin
        reg_expect(pair_addr(p, P_TAIL), hv_expect[p][w][0], $sformatf("case %s window %0d: TAIL of pair %0d", name, w, p));
        reg_read(pair_addr(p, P_STATE), data);
        check(((data >> 2) & 3) == (hv_expect[p][w][1] | (hv_expect[p][w][2] << 1)),
              $sformatf("case %s window %0d: PAIR_STATE of pair %0d reads 0x%04x", name, w, p, data));
        reg_expect(pair_addr(p, P_SPREAD), hv_expect[p][w][3], $sformatf("case %s window %0d: SPREAD of pair %0d", name, w, p));
        reg_expect(pair_addr(p, P_PEAK), hv_expect[p][w][4], $sformatf("case %s window %0d: PEAK of pair %0d", name, w, p));
      end
      reg_expect(pair_addr(w % 4, P_WINDOWS), w + 1, $sformatf("case %s window %0d: WINDOWS of pair %0d", name, w, w % 4));
    end
    slc_on = 1'b0;
  endtask

  // Run settings and the test
  longint watchdog_ns;

  initial begin
    int phase_seed;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%f", clk_period)) begin end
    if ($value$plusargs("startup_cycles=%d", startup_cycles)) begin end
    if ($test$plusargs("revision=A1")) rev_a1 = 1'b1;

    // mclk phase from the run name, kept clear of the clk edges
    phase_seed = seed * 7919;
    for (int i = 0; i < test_name.len(); i++) phase_seed = phase_seed * 31 + test_name.getc(i);
    mclk_phase = 0.2 + real'((phase_seed & 32'h7FFFFFFF) % 31) * 1.25 + real'((phase_seed >> 8) & 3) * 0.1;
    for (int i = 0; i < 5; i++) rng[i] = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (i * 32'h1234_5678) ^ phase_seed;
    for (int i = 0; i < 5; i++) if (rng[i] == 0) rng[i] = 1;
    for (int p = 0; p < 4; p++) begin
      tx_on[p] = 1'b0;
      tx_mode[p] = TX_RANDOM;
      tx_phase[p] = 0;
      tx_amp[p] = 32;
      tx_cursor[p] = 1;
      tx_noise[p] = 0;
      for (int j = 0; j < 6; j++) begin
        tx_channel[p][j] = 0;
        tx_history[p][j] = 0;
      end
      vec_pos[p] = 0;
      vec_base[p] = 0;
      slc_mode[p] = SLC_DECIDE;
      slc_amp[p] = 32;
      err_mode[p] = ERR_SLICER;
      slc_drop_n[p] = -1;
      slc_add_edge[p] = -1;
      sym_count[p] = 0;
      win_sym[p] = 0;
      win_tail[p] = 0;
      cls_large[p] = 0;
      slicer_decisions[p] = 0;
      symbol_errors[p] = 0;
      max_error[p] = 0;
      predict_bursts[p] = 0;
      pred_last_accepted[p] = 0;
      fir_changes[p] = 0;
      drive_symbol[p] = 0;
      for (int i = 0; i < LINE; i++) begin
        sl_valid[p][i] = 1'b0;
        sl_edge[p][i] = -1;
        pr_valid[p][i] = 1'b0;
        pr_edge[p][i] = -1;
      end
      for (int b = 0; b < 64; b++) begin
        block_abs[p][b] = 0;
        block_tail[p][b] = 0;
        block_symbol_errors[p][b] = 0;
      end
    end
    for (int i = 0; i < 4; i++) core_up_history[i] = 1'b0;
    core_reset_model();

    case (test_name)
      "regs": watchdog_ns = 2_000_000;
      "startup": watchdog_ns = 400_000;
      "resets": watchdog_ns = 4_000_000;
      default: watchdog_ns = 1_500_000;
    endcase
    $display("test %s seed %0d: clk %0.3f ns, mclk %0.1f ns, mclk phase %0.3f ns", test_name, seed,
             clk_period, mclk_period, mclk_phase);

    // Both resets fall shortly after time 0, so that their asynchronous assertion acts on any start state
    fork
      begin
        #1.0;
        rst_n = 1'b0;
        mrst_n = 1'b0;
      end
      run_clk();
      run_mclk();
      begin
        #(watchdog_ns * 1.0);
        fatal($sformatf("watchdog: test %s still running at %0d ns", test_name, watchdog_ns));
      end
      begin
        case (test_name)
          "workload": test_workload();
          "lms": test_lms();
          "prune": test_prune();
          "timeout": test_timeout();
          "cursor": test_cursor();
          "pairing": test_pairing();
          "histogram": test_histogram();
          "startup": test_startup();
          "resets": test_resets();
          "regs": test_regs();
          default: report_error($sformatf("unknown test %s", test_name));
        endcase
        clk_cycles(10);
        fir_settle_check("at the end of the run");
        $display("run %s: %0d clk cycles, %0d register transfers, %0d core resets, %0d FIR set changes seen",
                 test_name, edge_count, transfer_count, core_resets,
                 fir_changes[0] + fir_changes[1] + fir_changes[2] + fir_changes[3]);
        finish_run();
      end
    join_none
  end

endmodule
