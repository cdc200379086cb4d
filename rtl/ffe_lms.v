// Shadow LMS shared by the four pairs. A pass loads one pair's working coefficients from the store
// into four rotating tap lanes, fills the sample line from the pair's full capture buffer, then
// replays the burst at one symbol every TAPS/4 cycles: each cycle the four lanes form their products
// for the output and apply the sign-error update that is two symbols late. After the last update the
// set goes back to the store, with new accepted coefficients and energies if the metric is in limit.
module ffe_lms #(
  parameter TAPS = 24,
  parameter MAIN_CURSOR = 3
) (
  input                   clk,
  input                   rst_n,
  input                   enable,
  input      [2:0]        mu_shift,
  input      [15:0]       accept_limit,
  input      [3:0]        cap_full,
  output reg [3:0]        cap_rd_en,
  output reg [7:0]        cap_rd_addr,
  output reg [3:0]        cap_rd_done,
  input      [3:0]        cap_rd_valid,
  input      [63:0]       cap_rd_data,
  input      [4*TAPS-1:0] mask,
  input                   store_ready,
  output reg              st_req,
  output reg              st_we,
  output reg [5:0]        st_addr,
  output reg [63:0]       st_wdata,
  input                   st_gnt,
  input                   st_rvalid,
  input      [63:0]       st_rdata,
  output reg              load_req,
  output reg [1:0]        load_pair,
  output reg [3:0]        accepted,
  output reg [63:0]       pass_counts,
  output reg [63:0]       pass_metric,
  output     [15:0]       pass_cycles,
  output                  busy
);

  localparam integer GROUPS = (TAPS + 3) / 4;
  localparam integer WORDS = TAPS / 2;
  localparam integer LINE = TAPS + 2;
  localparam [8:0] FIRST_SYMBOL = TAPS[8:0] - 9'd1;
  localparam [8:0] FIRST_UPDATE = TAPS[8:0] + 9'd1;
  localparam [8:0] LAST_SYMBOL = 9'd257;
  localparam [4:0] FILL_LAST = TAPS[4:0] - 5'd1;
  localparam [3:0] WORD_LAST = WORDS[3:0] - 4'd1;
  localparam [2:0] READ_GAP = GROUPS[2:0] - 3'd1;

  localparam [3:0] STATE_IDLE = 4'd0;
  localparam [3:0] STATE_LOAD = 4'd1;
  localparam [3:0] STATE_RUN = 4'd2;
  localparam [3:0] STATE_ABS_LOW = 4'd3;
  localparam [3:0] STATE_ABS_HIGH = 4'd4;
  localparam [3:0] STATE_SQUARE_HIGH = 4'd5;
  localparam [3:0] STATE_MERGE = 4'd6;
  localparam [3:0] STATE_WRITE = 4'd7;
  localparam [3:0] STATE_FINISH = 4'd8;

  // Pass control
  reg [3:0]      state;
  reg [1:0]      pair;
  reg [1:0]      last_pair;
  reg [TAPS-1:0] mask_q;
  reg [2:0]      mu_q;
  reg [3:0]      load_count;
  reg [3:0]      wb_word;
  reg            accept_q;
  reg [10:0]     cycle_count;
  reg [10:0]     pass_cycles_q;

  // Capture replay and sample line
  reg [8:0]      read_next;
  reg [2:0]      read_wait;
  reg [7:0]      received;
  reg            rd_valid_q;
  reg [7:0]      in_sample;
  reg [7:0]      in_decision;
  reg [8*LINE-1:0] line;
  reg [7:0]      decision_line;
  reg [7:0]      decision_hold;
  reg            filling;
  reg [4:0]      fill_count;

  // Select stage
  reg              select_active;
  reg [GROUPS-1:0] group;
  reg [8:0]        symbol;
  reg              sign_negative_hold;
  reg              sign_nonzero_hold;

  // Product, sum, error and metric stages
  reg               product_valid;
  reg               product_first;
  reg               product_last;
  reg               product_final;
  reg               sum_valid;
  reg               sum_first;
  reg               sum_last;
  reg               sum_done;
  reg signed [25:0] acc;
  reg               error_valid;
  reg signed [10:0] error_value;
  reg               sign_negative;
  reg               sign_nonzero;
  reg [17:0]        metric;

  // Write-back energies
  reg [7:0] magnitude;
  reg [7:0] energy_low;
  reg [7:0] energy_high;

  wire [55:0] lane_head;
  wire [87:0] lane_product;

  // Round robin over full captures, starting after the last pair served
  reg       pick_found;
  reg [1:0] pick;
  reg [1:0] candidate;
  integer   i;

  always @* begin
    pick_found = 1'b0;
    pick = last_pair;
    candidate = last_pair;
    for (i = 1; i <= 4; i = i + 1) begin
      candidate = last_pair + i[1:0];
      if (!pick_found && cap_full[candidate]) begin
        pick_found = 1'b1;
        pick = candidate;
      end
    end
  end

  wire [3:0]  pair_select = 4'b0001 << pair;
  wire        rd_valid_pair = cap_rd_valid[pair];
  wire [15:0] rd_word = cap_rd_data[16*pair +: 16];
  wire        start = (state == STATE_IDLE) & enable & store_ready & pick_found;
  wire        run_start = (state == STATE_LOAD) & st_rvalid & (load_count == WORD_LAST);
  wire        line_shift = filling ? rd_valid_q : (select_active & group[GROUPS-1]);

  assign busy = (state != STATE_IDLE);
  assign pass_cycles = {5'd0, pass_cycles_q};

  // Pass sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      pair <= 2'd0;
      last_pair <= 2'd3;
      mask_q <= {TAPS{1'b0}};
      mu_q <= 3'd0;
      load_count <= 4'd0;
      wb_word <= 4'd0;
      accept_q <= 1'b0;
      st_req <= 1'b0;
      st_we <= 1'b0;
      st_addr <= 6'd0;
    end else begin
      if (st_gnt) begin
        st_req <= 1'b0;
      end

      case (state)
        // The mask and mu are taken at the start and held, so a prune decision or a register
        // write during a pass applies from the next pass on.
        STATE_IDLE: begin
          if (start) begin
            pair <= pick;
            mask_q <= mask[TAPS*pick +: TAPS];
            mu_q <= mu_shift;
            load_count <= 4'd0;
            st_req <= 1'b1;
            st_we <= 1'b0;
            st_addr <= {pick, 4'd0};
            state <= STATE_LOAD;
          end
        end

        STATE_LOAD: begin
          if (st_gnt && st_addr[3:0] != WORD_LAST) begin
            st_req <= 1'b1;
            st_addr <= st_addr + 6'd1;
          end
          if (st_rvalid) begin
            load_count <= load_count + 4'd1;
          end
          if (run_start) begin
            state <= STATE_RUN;
          end
        end

        STATE_RUN: begin
          if (product_final) begin
            accept_q <= (metric[17:2] <= accept_limit);
            wb_word <= 4'd0;
            state <= STATE_ABS_LOW;
          end
        end

        // Only the working coefficients are held during the pass. Each word is read again for
        // its other fields, merged and written back.
        STATE_ABS_LOW: begin
          st_req <= 1'b1;
          st_we <= 1'b0;
          st_addr <= {pair, wb_word};
          state <= STATE_ABS_HIGH;
        end

        STATE_ABS_HIGH: begin
          state <= STATE_SQUARE_HIGH;
        end

        STATE_SQUARE_HIGH: begin
          state <= STATE_MERGE;
        end

        STATE_MERGE: begin
          if (st_rvalid) begin
            st_req <= 1'b1;
            st_we <= 1'b1;
            state <= STATE_WRITE;
          end
        end

        STATE_WRITE: begin
          if (st_gnt) begin
            st_we <= 1'b0;
            wb_word <= wb_word + 4'd1;
            if (wb_word == WORD_LAST) begin
              state <= STATE_FINISH;
            end else begin
              state <= STATE_ABS_LOW;
            end
          end
        end

        STATE_FINISH: begin
          last_pair <= pair;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Capture reads: TAPS words back to back, then one word a symbol. Each word is read 4 cycles
  // before the line takes it, which holds only because rd_valid follows rd_en by exactly 3 cycles.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_rd_en <= 4'd0;
      cap_rd_addr <= 8'd0;
      cap_rd_done <= 4'd0;
      read_next <= 9'd256;
      read_wait <= 3'd0;
      received <= 8'd0;
      rd_valid_q <= 1'b0;
      in_sample <= 8'd0;
      in_decision <= 8'd0;
    end else begin
      cap_rd_en <= 4'd0;
      if (run_start) begin
        cap_rd_en <= pair_select;
        cap_rd_addr <= 8'd0;
        read_next <= 9'd1;
        read_wait <= 3'd0;
      end else if (!read_next[8]) begin
        if (read_wait == 3'd0) begin
          cap_rd_en <= pair_select;
          cap_rd_addr <= read_next[7:0];
          read_next <= read_next + 9'd1;
          if (read_next >= FIRST_SYMBOL) begin
            read_wait <= READ_GAP;
          end
        end else begin
          read_wait <= read_wait - 3'd1;
        end
      end

      // The buffer is released as soon as its last word is in
      rd_valid_q <= rd_valid_pair;
      cap_rd_done <= 4'd0;
      if (run_start) begin
        received <= 8'd0;
      end else if (rd_valid_pair) begin
        received <= received + 8'd1;
        in_sample <= rd_word[15:8];
        in_decision <= rd_word[7:0];
        if (&received) begin
          cap_rd_done <= pair_select;
        end
      end
    end
  end

  // Sample line, newest sample in entry 0, with in_sample ahead of it as the next sample
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= {8*LINE{1'b0}};
      decision_line <= 8'd0;
      decision_hold <= 8'd0;
    end else if (line_shift) begin
      line <= {line[8*LINE-9:0], in_sample};
      decision_line <= in_decision;
      decision_hold <= decision_line;
    end
  end

  // Fill, then symbols FIRST_SYMBOL to 257, GROUPS lane cycles each
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      fill_count <= 5'd0;
      select_active <= 1'b0;
      group <= {{GROUPS-1{1'b0}}, 1'b1};
      symbol <= 9'd0;
    end else begin
      if (run_start) begin
        filling <= 1'b1;
        fill_count <= 5'd0;
      end else if (filling && rd_valid_q) begin
        fill_count <= fill_count + 5'd1;
        if (fill_count == FILL_LAST) begin
          filling <= 1'b0;
          select_active <= 1'b1;
          group <= {{GROUPS-1{1'b0}}, 1'b1};
          symbol <= FIRST_SYMBOL;
        end
      end

      if (select_active) begin
        group <= {group[GROUPS-2:0], group[GROUPS-1]};
        if (group[GROUPS-1]) begin
          symbol <= symbol + 9'd1;
          if (symbol == LAST_SYMBOL) begin
            select_active <= 1'b0;
          end
        end
      end
    end
  end

  // Update sign, taken at the first group of a symbol and held for the rest. The sign of
  // e(n-1) arrives during symbol n, so it must not reach the later groups.
  wire select_output = select_active & ~symbol[8];
  wire select_update = select_active & (symbol >= FIRST_UPDATE);
  wire sign_negative_use = group[0] ? sign_negative : sign_negative_hold;
  wire sign_nonzero_use = group[0] ? sign_nonzero : sign_nonzero_hold;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_negative_hold <= 1'b0;
      sign_nonzero_hold <= 1'b0;
    end else begin
      sign_negative_hold <= sign_negative_use;
      sign_nonzero_hold <= sign_nonzero_use;
    end
  end

  // Lanes: lane j takes tap 4g+j in group g
  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : lane
      localparam integer LENGTH = (TAPS - j + 3) / 4;
      localparam [0:0] UPPER = (j >= 2);

      reg       [7:0] product_sample;
      reg       [7:0] update_sample;
      reg             tap_valid;
      reg             tap_pruned;
      reg       [7:0] sample_q;
      reg       [8:0] delta_q;
      reg             rotate_q;
      integer         g;

      always @* begin
        product_sample = 8'd0;
        update_sample = 8'd0;
        tap_valid = 1'b0;
        tap_pruned = 1'b0;
        for (g = 0; g < GROUPS; g = g + 1) begin
          if (4 * g + j < TAPS) begin
            product_sample = product_sample | ({8{group[g]}} & line[8*(4*g+j) +: 8]);
            update_sample = update_sample | ({8{group[g]}} & line[8*(4*g+j+2) +: 8]);
            tap_valid = tap_valid | group[g];
            tap_pruned = tap_pruned | (group[g] & mask_q[4*g+j]);
          end
        end
      end

      wire              tap_active = tap_valid & ~tap_pruned;
      wire signed [7:0] step = $signed(update_sample) >>> mu_q;
      wire        [8:0] step_wide = {step[7], step};
      wire        [8:0] delta_next = sign_negative_use ? step_wide : 9'd0 - step_wide;
      wire              update_active = select_update & tap_active & sign_nonzero_use;

      // Select stage
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sample_q <= 8'd0;
          delta_q <= 9'd0;
          rotate_q <= 1'b0;
        end else begin
          sample_q <= (select_output & tap_active) ? product_sample : 8'd0;
          delta_q <= update_active ? delta_next : 9'd0;
          rotate_q <= select_active & tap_valid;
        end
      end

      wire load_shift = (state == STATE_LOAD) & st_rvalid & (load_count[0] == UPPER);
      wire write_shift = (state == STATE_WRITE) & st_gnt & (wb_word[0] == UPPER);

      ffe_lms_lane #(
        .LENGTH (LENGTH)
      ) u_lane (
        .clk        (clk),
        .rst_n      (rst_n),
        .shift      (rotate_q | load_shift | write_shift),
        .load       (state == STATE_LOAD),
        .load_value (st_rdata[32*(j%2)+31 -: 14]),
        .delta      (delta_q),
        .sample     (sample_q),
        .head       (lane_head[14*j +: 14]),
        .product    (lane_product[22*j +: 22])
      );
    end
  endgenerate

  // Sum, error and metric stages
  wire signed [21:0] product_0 = lane_product[21:0];
  wire signed [21:0] product_1 = lane_product[43:22];
  wire signed [21:0] product_2 = lane_product[65:44];
  wire signed [21:0] product_3 = lane_product[87:66];
  wire signed [25:0] product_sum = {{4{product_0[21]}}, product_0} + {{4{product_1[21]}}, product_1}
                                 + {{4{product_2[21]}}, product_2} + {{4{product_3[21]}}, product_3};
  wire signed [16:0] difference = $signed({acc[25], acc[25:10]})
                                - $signed({{7{decision_hold[7]}}, decision_hold, 2'b00});
  wire               too_high = difference > 17'sd1023;
  wire               too_low = difference < -17'sd1023;
  wire        [10:0] error_magnitude = error_value[10] ? 11'd0 - error_value : error_value;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_final <= 1'b0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      sum_done <= 1'b0;
      acc <= 26'sd0;
      error_valid <= 1'b0;
      error_value <= 11'sd0;
      sign_negative <= 1'b0;
      sign_nonzero <= 1'b0;
      metric <= 18'd0;
    end else begin
      product_valid <= select_output;
      product_first <= group[0];
      product_last <= group[GROUPS-1];
      product_final <= select_active & group[GROUPS-1] & (symbol == LAST_SYMBOL);

      sum_valid <= product_valid;
      sum_first <= product_first;
      sum_last <= product_last;
      if (sum_valid) begin
        acc <= (sum_first ? 26'sd0 : acc) + product_sum;
      end
      sum_done <= sum_valid & sum_last;

      error_valid <= sum_done;
      if (sum_done) begin
        error_value <= too_high ? 11'sd1023 : too_low ? -11'sd1023 : difference[10:0];
        sign_negative <= difference[16];
        sign_nonzero <= (difference != 17'sd0);
      end

      // At most 245 errors of 1023 or less, so 18 bits never overflow
      if (run_start) begin
        metric <= 18'd0;
      end else if (error_valid) begin
        metric <= metric + {7'd0, error_magnitude};
      end
    end
  end

  // Pass cycles, from the first capture read to the last update
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 11'd0;
      pass_cycles_q <= 11'd0;
    end else begin
      if (run_start) begin
        cycle_count <= 11'd0;
      end else if (state == STATE_RUN) begin
        cycle_count <= cycle_count + 11'd1;
      end
      if (product_final) begin
        pass_cycles_q <= cycle_count + 11'd1;
      end
    end
  end

  // Write-back energies, one squarer for both taps of a word
  wire [13:0] head_low = wb_word[0] ? lane_head[41:28] : lane_head[13:0];
  wire [13:0] head_high = wb_word[0] ? lane_head[55:42] : lane_head[27:14];
  wire [9:0]  accepted_value = (state == STATE_ABS_LOW) ? head_low[13:4] : head_high[13:4];
  wire [9:0]  accepted_magnitude = accepted_value[9] ? 10'd0 - accepted_value : accepted_value;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [13:0] square = magnitude[6:0] * magnitude[6:0];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [7:0]  energy = magnitude[7] ? 8'd255 : square[13:6];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= 8'd0;
      energy_low <= 8'd0;
      energy_high <= 8'd0;
    end else begin
      if (state == STATE_ABS_LOW || state == STATE_ABS_HIGH) begin
        magnitude <= {|accepted_magnitude[9:7], accepted_magnitude[6:0]};
      end
      if (state == STATE_ABS_HIGH) begin
        energy_low <= energy;
      end
      if (state == STATE_SQUARE_HIGH) begin
        energy_high <= energy;
      end
    end
  end

  // Merge with the word read back: pruned taps keep their record
  wire [31:0] mask_word = {{32-TAPS{1'b0}}, mask_q};
  wire        pruned_low = mask_word[{wb_word, 1'b0}];
  wire        pruned_high = mask_word[{wb_word, 1'b1}];
  wire [17:0] kept_low = accept_q ? {head_low[13:4], energy_low} : st_rdata[17:0];
  wire [17:0] kept_high = accept_q ? {head_high[13:4], energy_high} : st_rdata[49:32];
  wire [31:0] record_low = pruned_low ? st_rdata[31:0] : {head_low, kept_low};
  wire [31:0] record_high = pruned_high ? st_rdata[63:32] : {head_high, kept_high};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_wdata <= 64'd0;
    end else if (state == STATE_MERGE && st_rvalid) begin
      st_wdata <= {record_high, record_low};
    end
  end

  // Pass results
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_req <= 1'b0;
      load_pair <= 2'd0;
      accepted <= 4'd0;
    end else begin
      load_req <= 1'b0;
      accepted <= 4'd0;
      if (state == STATE_FINISH) begin
        load_req <= accept_q;
        load_pair <= pair;
        accepted <= accept_q ? pair_select : 4'd0;
      end
    end
  end

  // Each pair's pass count, accepted count and last metric, at constant bit positions: a
  // register field selected by a variable index is written by a shift with a negative offset
  // in the netlist that the mutant check simulates, and Verilator 5.046 reads such a select
  // from bit 0.
  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_result
      wire finish_pair = (state == STATE_FINISH) & pair_select[r];

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pass_counts[16 * r +: 16] <= 16'd0;
          pass_metric[16 * r +: 16] <= 16'd0;
        end else if (finish_pair) begin
          pass_counts[16 * r + 8 +: 8] <= pass_counts[16 * r + 8 +: 8] + 8'd1;
          pass_counts[16 * r +: 8] <= pass_counts[16 * r +: 8] + {7'd0, accept_q};
          pass_metric[16 * r +: 16] <= metric[17:2];
        end
      end
    end
  endgenerate

endmodule
