// Prune controller of the four pairs. Each pair keeps its mask, pass count, restored taps and
// search state. A swap from the pair's margin monitor queues a decision, and one shared engine
// serves the queue in pair order. For each decision it reads the pair's tap energies from the store,
// ranks the pruned taps when the warning is set, and applies a restore, a batch prune or no change.
// A restore takes the pruned taps beside the main cursor first, then the strongest of the others.
module ffe_prune #(
  parameter TAPS = 24,
  parameter MAIN_CURSOR = 3
) (
  input                   clk,
  input                   rst_n,
  input                   enable,
  input      [7:0]        energy_limit,
  input      [3:0]        arm_passes,
  input      [3:0]        arm,
  input      [3:0]        accepted,
  input      [3:0]        swap,
  input      [3:0]        warn,
  input      [3:0]        hold,
  input      [3:0]        timeout,
  input                   store_ready,
  output reg              st_req,
  output     [5:0]        st_addr,
  input                   st_gnt,
  input                   st_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [63:0]       st_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg [4*TAPS-1:0] mask,
  output reg [3:0]        decided,
  output reg [3:0]        changed,
  output reg [3:0]        warn_q,
  output     [7:0]        state,
  output reg [3:0]        settled
);

  localparam integer WORDS = TAPS / 2;
  localparam [3:0] LAST_WORD = WORDS[3:0] - 4'd1;
  localparam [4:0] SCAN_END = TAPS[4:0];
  localparam [TAPS-1:0] CURSOR = {{(TAPS - 1){1'b0}}, 1'b1} << MAIN_CURSOR;
  localparam [TAPS-1:0] SIDES = (CURSOR >> 1) | (CURSOR << 1);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] READ = 2'd1;
  localparam [1:0] RANK = 2'd2;
  localparam [1:0] APPLY = 2'd3;

  // Per-pair state
  reg [4*TAPS-1:0] restored;
  reg [15:0]       pass_count;
  reg [3:0]        searching;
  reg [3:0]        pending;
  reg [3:0]        hold_q;
  reg [3:0]        timeout_q;
  wire [3:0]       ready;

  // Decision engine
  reg [1:0]        phase;
  reg [1:0]        pair;
  reg [3:0]        issue_word;
  reg [3:0]        receive_word;
  reg [8*TAPS-1:0] energy;
  reg [TAPS-1:0]   low_energy;
  reg [4:0]        scan_tap;
  reg [4:0]        best_tap;
  reg [7:0]        best_energy;
  reg              best_valid;
  reg              first_pass;
  reg [4:0]        pruned_count;
  reg [4:0]        pick_count;
  reg [TAPS-1:0]   picks;

  // Queue in pair order
  wire [1:0] next_pair = pending[0] ? 2'd0 : pending[1] ? 2'd1 : pending[2] ? 2'd2 : 2'd3;
  wire       take = (phase == IDLE) & (|pending) & store_ready;
  wire [3:0] taken = take ? 4'b0001 << next_pair : 4'b0000;

  // Served pair
  wire [TAPS-1:0] pair_mask = mask[pair * TAPS +: TAPS];
  wire [TAPS-1:0] pair_restored = restored[pair * TAPS +: TAPS];
  wire            last_receive = st_rvalid & (receive_word == LAST_WORD);

  // Ranking scan
  wire [255:0]    energy_table = {{(256 - 8 * TAPS){1'b0}}, energy};
  wire [31:0]     pruned_taps = {{(32 - TAPS){1'b0}}, pair_mask};
  wire [31:0]     candidates = {{(32 - TAPS){1'b0}}, pair_mask & ~picks};
  wire [4:0]      side_count = {4'd0, pair_mask[MAIN_CURSOR - 1]} + {4'd0, pair_mask[MAIN_CURSOR + 1]};
  wire [7:0]      scan_energy = energy_table[8 * scan_tap +: 8];
  wire            scan_pruned = pruned_taps[scan_tap];
  wire            scan_candidate = candidates[scan_tap];
  wire            scan_better = ~best_valid | (scan_energy > best_energy);
  wire [TAPS-1:0] best_bit = {{(TAPS - 1){1'b0}}, 1'b1} << best_tap;
  wire [4:0]      restore_target = (pruned_count + 5'd1) >> 1;
  wire            pick_more = pick_count < restore_target;
  wire            ranked = ~pick_more | (pick_count + 5'd1 == restore_target);

  // Decision
  wire            apply = (phase == APPLY);
  wire            prune_allowed = hold_q[pair] & enable & ready[pair] & ~settled[pair] & ~timeout_q[pair];
  wire [TAPS-1:0] prune_set = {TAPS{prune_allowed}} & low_energy & ~pair_mask & ~pair_restored & ~CURSOR;
  wire [TAPS-1:0] change_set = warn_q[pair] ? picks : prune_set;
  wire            change = |change_set;

  assign st_addr = {pair, issue_word};

  // Flags from the margin monitors. warn_q stays a plain register per pair because the cursor-tap
  // override of the metal-only revision takes it from here, beside the cursor taps.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warn_q <= 4'd0;
      hold_q <= 4'd0;
      timeout_q <= 4'd0;
      pending <= 4'd0;
    end else begin
      warn_q <= warn;
      hold_q <= hold;
      timeout_q <= timeout;
      pending <= (pending & ~taken) | swap;
    end
  end

  // Engine sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      pair <= 2'd0;
      st_req <= 1'b0;
      issue_word <= 4'd0;
      receive_word <= 4'd0;
      scan_tap <= 5'd0;
      best_tap <= 5'd0;
      best_energy <= 8'd0;
      best_valid <= 1'b0;
      first_pass <= 1'b0;
      pruned_count <= 5'd0;
      pick_count <= 5'd0;
      picks <= {TAPS{1'b0}};
    end else begin
      case (phase)
        IDLE: begin
          if (take) begin
            phase <= READ;
            pair <= next_pair;
            st_req <= 1'b1;
            issue_word <= 4'd0;
            receive_word <= 4'd0;
            scan_tap <= 5'd0;
            best_valid <= 1'b0;
          end
        end

        READ: begin
          if (st_gnt) begin
            issue_word <= issue_word + 4'd1;
            if (issue_word == LAST_WORD)
              st_req <= 1'b0;
          end
          if (st_rvalid)
            receive_word <= receive_word + 4'd1;
          if (last_receive) begin
            phase <= warn_q[pair] ? RANK : APPLY;
            first_pass <= 1'b1;
            pruned_count <= 5'd0;
            pick_count <= side_count;
            picks <= pair_mask & SIDES;
          end
        end

        // The pruned cursor sides are picked before the scan. Then one pass a further restored tap:
        // find the highest-energy pruned tap not yet picked, the lower index first on equal energy.
        // The first pass also counts the pruned taps, and picks nothing when the sides reach the
        // restore count on their own.
        RANK: begin
          if (scan_tap == SCAN_END) begin
            scan_tap <= 5'd0;
            best_valid <= 1'b0;
            first_pass <= 1'b0;
            if (pick_more) begin
              picks <= picks | best_bit;
              pick_count <= pick_count + 5'd1;
            end
            if (ranked)
              phase <= APPLY;
          end else begin
            scan_tap <= scan_tap + 5'd1;
            if (scan_pruned & first_pass)
              pruned_count <= pruned_count + 5'd1;
            if (scan_candidate & scan_better) begin
              best_tap <= scan_tap;
              best_energy <= scan_energy;
              best_valid <= 1'b1;
            end
          end
        end

        APPLY: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Energies of the served pair, taps 2i and 2i+1 in word i
  genvar k;
  generate
    for (k = 0; k < TAPS; k = k + 1) begin : g_tap
      localparam integer WORD = k / 2;
      wire [7:0] record_energy = st_rdata[(k % 2) * 32 +: 8];
      wire       loading = (phase == READ) & st_rvalid & (receive_word == WORD[3:0]);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          energy[8 * k +: 8] <= 8'd0;
          low_energy[k] <= 1'b0;
        end else if (loading) begin
          energy[8 * k +: 8] <= record_energy;
          low_energy[k] <= record_energy < energy_limit;
        end
      end
    end
  endgenerate

  // Decision outputs
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 4'd0;
      changed <= 4'd0;
    end else begin
      decided <= apply ? 4'b0001 << pair : 4'b0000;
      changed <= apply & change ? 4'b0001 << pair : 4'b0000;
    end
  end

  // Per-pair state, a decision is applied before an arm of the same cycle
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pair
      localparam [1:0] PAIR = p;
      wire [3:0] count = pass_count[4 * p +: 4];
      wire       applying = apply & (pair == PAIR);

      assign ready[p] = count >= arm_passes;
      assign state[2 * p +: 2] = searching[p] ? 2'd2 : settled[p] ? 2'd3 : ready[p] ? 2'd1 : 2'd0;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          mask[p * TAPS +: TAPS] <= {TAPS{1'b0}};
          restored[p * TAPS +: TAPS] <= {TAPS{1'b0}};
          pass_count[4 * p +: 4] <= 4'd0;
          searching[p] <= 1'b0;
          settled[p] <= 1'b0;
        end else begin
          if (accepted[p] & ~(&count))
            pass_count[4 * p +: 4] <= count + 4'd1;

          if (applying) begin
            mask[p * TAPS +: TAPS] <= pair_mask ^ change_set;
            if (warn_q[p])
              restored[p * TAPS +: TAPS] <= pair_restored | picks;
          end
          if (applying & change) begin
            searching[p] <= 1'b1;
            settled[p] <= 1'b0;
          end
          if (applying & ~change & searching[p]) begin
            searching[p] <= 1'b0;
            settled[p] <= 1'b1;
          end

          if (arm[p]) begin
            restored[p * TAPS +: TAPS] <= {TAPS{1'b0}};
            pass_count[4 * p +: 4] <= 4'd0;
            searching[p] <= 1'b0;
            settled[p] <= 1'b0;
          end
        end
      end
    end
  endgenerate

endmodule
