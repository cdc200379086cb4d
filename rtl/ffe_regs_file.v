// Register file on clk. When the synchronised request is seen, the payload held by the mclk
// front end is copied, a write is applied, and a store command waits for its store access.
// The read data then passes two register stages into rdata_c, ack_c rises, and ack_c falls
// with the request. A request that falls before its access ends gets no acknowledge, so the
// core never answers a later request with an earlier access.
module ffe_regs_file #(
  parameter TAPS = 24,
  parameter MAIN_CURSOR = 3
) (
  input                   clk,
  input                   rst_n,

  // request from the mclk front end
  input                   req_c,
  input                   wr_m,
  input      [7:0]        addr_m,
  input      [15:0]       wdata_m,
  output reg              ack_c,
  output reg [15:0]       rdata_c,

  // controls
  output reg              lms_enable,
  output reg              prune_enable,
  output reg              capture_enable,
  output reg [2:0]        mu_shift,
  output reg [7:0]        energy_limit,
  output reg [3:0]        arm_passes,
  output reg [5:0]        tail_level,
  output reg [15:0]       hold_limit,
  output reg [15:0]       warn_limit,
  output reg [15:0]       accept_limit,
  output reg [4:0]        slicer_delay,
  output reg              slicer_delay_wr,
  output reg [3:0]        arm,
  output reg              load_req,
  output reg [1:0]        load_pair,

  // store access
  output reg              st_req,
  output reg              st_we,
  output     [5:0]        st_addr,
  output     [63:0]       st_wdata,
  input                   st_gnt,
  input                   st_rvalid,
  input      [63:0]       st_rdata,
  input                   store_ready,

  // status
  input      [3:0]        timeout,
  input      [3:0]        warn,
  input      [3:0]        hold,
  input      [3:0]        settled,
  input      [7:0]        prune_state,
  input      [15:0]       search_windows,
  input      [4*TAPS-1:0] mask,
  input      [63:0]       tail_last,
  input      [63:0]       spread,
  input      [63:0]       peak,
  input      [63:0]       windows,
  input      [63:0]       pass_counts,
  input      [63:0]       pass_metric,
  input      [15:0]       pass_cycles,
  input      [63:0]       drop_count,
  input                   lms_busy,
  input                   load_busy
);

  localparam [7:0] ADDR_ID = 8'h00;
  localparam [7:0] ADDR_CONFIG = 8'h01;
  localparam [7:0] ADDR_CTRL = 8'h02;
  localparam [7:0] ADDR_ARM = 8'h03;
  localparam [7:0] ADDR_MU = 8'h04;
  localparam [7:0] ADDR_ENERGY_LIMIT = 8'h05;
  localparam [7:0] ADDR_ARM_PASSES = 8'h06;
  localparam [7:0] ADDR_TAIL_LEVEL = 8'h07;
  localparam [7:0] ADDR_HOLD_LIMIT = 8'h08;
  localparam [7:0] ADDR_WARN_LIMIT = 8'h09;
  localparam [7:0] ADDR_ACCEPT_LIMIT = 8'h0A;
  localparam [7:0] ADDR_SLICER_DELAY = 8'h0B;
  localparam [7:0] ADDR_STATUS = 8'h0C;
  localparam [7:0] ADDR_EVENT = 8'h0D;
  localparam [7:0] ADDR_PASS_CYCLES = 8'h0E;
  localparam [7:0] ADDR_LOAD = 8'h0F;
  localparam [7:0] ADDR_STORE_ADDR = 8'h10;
  localparam [7:0] ADDR_STORE_DATA0 = 8'h11;
  localparam [7:0] ADDR_STORE_DATA1 = 8'h12;
  localparam [7:0] ADDR_STORE_DATA2 = 8'h13;
  localparam [7:0] ADDR_STORE_DATA3 = 8'h14;
  localparam [7:0] ADDR_STORE_CMD = 8'h15;
  localparam [7:0] ADDR_PAIR_BASE = 8'h20;

  localparam [15:0] ID_VALUE = 16'h0FFE;
  localparam [4:0] CONFIG_TAPS = TAPS[4:0];
  localparam [4:0] CONFIG_MAIN_CURSOR = MAIN_CURSOR[4:0];
  localparam [4:0] SLICER_DELAY_MAX = 5'd16;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] DECODE = 3'd1;
  localparam [2:0] STORE_ISSUE = 3'd2;
  localparam [2:0] STORE_READ = 3'd3;
  localparam [2:0] SELECT = 3'd4;
  localparam [2:0] LOAD = 3'd5;
  localparam [2:0] ACKNOWLEDGE = 3'd6;

  reg [2:0]  state;
  reg        abandoned;
  reg        wr_c;
  reg [7:0]  addr_c;
  reg [15:0] wdata_c;
  reg [5:0]  store_addr;
  reg [15:0] store_data0;
  reg [15:0] store_data1;
  reg [15:0] store_data2;
  reg [15:0] store_data3;
  reg [15:0] global_word;
  reg [15:0] pair_word;
  reg [15:0] global_word_q;
  reg [15:0] pair_word_q;
  reg        pair_hit_q;

  // Payload copy, qualified by the synchronised request. The core reset clears it, as it clears
  // the payload on mclk that it takes.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_c <= 1'b0;
      addr_c <= 8'd0;
      wdata_c <= 16'd0;
    end else if (state == IDLE && req_c) begin
      wr_c <= wr_m;
      addr_c <= addr_m;
      wdata_c <= wdata_m;
    end
  end

  // Access sequence
  wire write_strobe = (state == DECODE) & wr_c;
  wire store_command = write_strobe & (addr_c == ADDR_STORE_CMD);
  wire store_read_command = store_command & (wdata_c[1:0] == 2'd1);
  wire store_write_command = store_command & (wdata_c[1:0] == 2'd2);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_c <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_c)
            state <= DECODE;
        end

        DECODE: begin
          if (store_read_command | store_write_command)
            state <= STORE_ISSUE;
          else
            state <= SELECT;
        end

        STORE_ISSUE: begin
          if (st_gnt)
            state <= st_we ? SELECT : STORE_READ;
        end

        STORE_READ: begin
          if (st_rvalid)
            state <= SELECT;
        end

        SELECT: begin
          state <= LOAD;
        end

        LOAD: begin
          if (req_c && !abandoned) begin
            state <= ACKNOWLEDGE;
            ack_c <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end

        ACKNOWLEDGE: begin
          if (!req_c) begin
            state <= IDLE;
            ack_c <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request dropped during the access
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      abandoned <= 1'b0;
    else if (state == IDLE)
      abandoned <= 1'b0;
    else if (!req_c)
      abandoned <= 1'b1;
  end

  // Control registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_enable <= 1'b1;
      prune_enable <= 1'b1;
      capture_enable <= 1'b1;
      mu_shift <= 3'd4;
      energy_limit <= 8'd2;
      arm_passes <= 4'd2;
      tail_level <= 6'd32;
      hold_limit <= 16'd8;
      warn_limit <= 16'd64;
      accept_limit <= 16'h0400;
      slicer_delay <= 5'd4;
      store_addr <= 6'd0;
    end else if (write_strobe) begin
      case (addr_c)
        ADDR_CTRL: begin
          lms_enable <= wdata_c[0];
          prune_enable <= wdata_c[1];
          capture_enable <= wdata_c[2];
        end
        ADDR_MU: mu_shift <= wdata_c[2:0];
        ADDR_ENERGY_LIMIT: energy_limit <= wdata_c[7:0];
        ADDR_ARM_PASSES: arm_passes <= wdata_c[3:0];
        ADDR_TAIL_LEVEL: tail_level <= wdata_c[5:0];
        ADDR_HOLD_LIMIT: hold_limit <= wdata_c;
        ADDR_WARN_LIMIT: warn_limit <= wdata_c;
        ADDR_ACCEPT_LIMIT: accept_limit <= wdata_c;
        ADDR_SLICER_DELAY: slicer_delay <= (wdata_c[4:0] > SLICER_DELAY_MAX) ? SLICER_DELAY_MAX : wdata_c[4:0];
        ADDR_STORE_ADDR: store_addr <= wdata_c[5:0];
        default: ;
      endcase
    end
  end

  // Arm, load and SLICER_DELAY write pulses
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm <= 4'd0;
      load_req <= 1'b0;
      load_pair <= 2'd0;
      slicer_delay_wr <= 1'b0;
    end else begin
      arm <= (write_strobe && addr_c == ADDR_ARM) ? wdata_c[3:0] : 4'd0;
      // High in the first cycle of the new SLICER_DELAY, as a drop of the pairs formed before it
      // would be: the capture bursts restart there
      slicer_delay_wr <= write_strobe && addr_c == ADDR_SLICER_DELAY;
      load_req <= write_strobe && addr_c == ADDR_LOAD && wdata_c[4];
      if (write_strobe && addr_c == ADDR_LOAD && wdata_c[4])
        load_pair <= wdata_c[1:0];
    end
  end

  // Store command
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_req <= 1'b0;
      st_we <= 1'b0;
    end else if (store_read_command || store_write_command) begin
      st_req <= 1'b1;
      st_we <= store_write_command;
    end else if (st_gnt) begin
      st_req <= 1'b0;
    end
  end

  wire store_data_load = (state == STORE_READ) & st_rvalid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_data0 <= 16'd0;
      store_data1 <= 16'd0;
      store_data2 <= 16'd0;
      store_data3 <= 16'd0;
    end else if (store_data_load) begin
      store_data0 <= st_rdata[15:0];
      store_data1 <= st_rdata[31:16];
      store_data2 <= st_rdata[47:32];
      store_data3 <= st_rdata[63:48];
    end else if (write_strobe) begin
      case (addr_c)
        ADDR_STORE_DATA0: store_data0 <= wdata_c;
        ADDR_STORE_DATA1: store_data1 <= wdata_c;
        ADDR_STORE_DATA2: store_data2 <= wdata_c;
        ADDR_STORE_DATA3: store_data3 <= wdata_c;
        default: ;
      endcase
    end
  end

  assign st_addr = store_addr;
  assign st_wdata = {store_data3, store_data2, store_data1, store_data0};

  // Status words
  wire [15:0] config_word = {6'd0, CONFIG_MAIN_CURSOR, CONFIG_TAPS};
  wire [15:0] status_word = {1'b0, load_busy, lms_busy, store_ready, settled, warn, timeout};

  // The next revision adds a sticky, write-one-to-clear prune-timeout flag in bit 0, set from
  // the four timeout levels above. This revision reads 0 here.
  wire [15:0] event_word = 16'd0;

  always @(*) begin
    case (addr_c)
      ADDR_ID: global_word = ID_VALUE;
      ADDR_CONFIG: global_word = config_word;
      ADDR_CTRL: global_word = {13'd0, capture_enable, prune_enable, lms_enable};
      ADDR_MU: global_word = {13'd0, mu_shift};
      ADDR_ENERGY_LIMIT: global_word = {8'd0, energy_limit};
      ADDR_ARM_PASSES: global_word = {12'd0, arm_passes};
      ADDR_TAIL_LEVEL: global_word = {10'd0, tail_level};
      ADDR_HOLD_LIMIT: global_word = hold_limit;
      ADDR_WARN_LIMIT: global_word = warn_limit;
      ADDR_ACCEPT_LIMIT: global_word = accept_limit;
      ADDR_SLICER_DELAY: global_word = {11'd0, slicer_delay};
      ADDR_STATUS: global_word = status_word;
      ADDR_EVENT: global_word = event_word;
      ADDR_PASS_CYCLES: global_word = pass_cycles;
      ADDR_STORE_ADDR: global_word = {10'd0, store_addr};
      ADDR_STORE_DATA0: global_word = store_data0;
      ADDR_STORE_DATA1: global_word = store_data1;
      ADDR_STORE_DATA2: global_word = store_data2;
      ADDR_STORE_DATA3: global_word = store_data3;
      default: global_word = 16'd0;
    endcase
  end

  // Per-pair status, 16 addresses a pair from 0x20
  wire [15:0] mask_low [0:3];
  wire [15:0] mask_high [0:3];
  wire [15:0] pair_state_word [0:3];

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_pair
      wire [31:0] mask_pair = {{(32 - TAPS){1'b0}}, mask[TAPS * p +: TAPS]};

      assign mask_low[p] = mask_pair[15:0];
      assign mask_high[p] = mask_pair[31:16];
      assign pair_state_word[p] = {4'd0, search_windows[4 * p +: 4], 3'd0, timeout[p], hold[p], warn[p], prune_state[2 * p +: 2]};
    end
  endgenerate

  wire [7:0] pair_offset = addr_c - ADDR_PAIR_BASE;
  wire [1:0] pair_index = pair_offset[5:4];
  wire [3:0] pair_field = pair_offset[3:0];
  wire       pair_hit = (pair_offset[7:6] == 2'd0);

  always @(*) begin
    case (pair_field)
      4'd0: pair_word = mask_low[pair_index];
      4'd1: pair_word = mask_high[pair_index];
      4'd2: pair_word = pair_state_word[pair_index];
      4'd3: pair_word = tail_last[16 * pair_index +: 16];
      4'd4: pair_word = spread[16 * pair_index +: 16];
      4'd5: pair_word = peak[16 * pair_index +: 16];
      4'd6: pair_word = pass_counts[16 * pair_index +: 16];
      4'd7: pair_word = pass_metric[16 * pair_index +: 16];
      4'd8: pair_word = drop_count[16 * pair_index +: 16];
      4'd9: pair_word = windows[16 * pair_index +: 16];
      default: pair_word = 16'd0;
    endcase
  end

  // Read path, two stages
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      global_word_q <= 16'd0;
      pair_word_q <= 16'd0;
      pair_hit_q <= 1'b0;
    end else if (state == SELECT) begin
      global_word_q <= global_word;
      pair_word_q <= pair_word;
      pair_hit_q <= pair_hit;
    end
  end

  // No reset on rdata_c: it is taken only by reg_rdata on mclk, which the core reset clears.
  always @(posedge clk) begin
    if (state == LOAD)
      rdata_c <= pair_hit_q ? pair_word_q : global_word_q;
  end

endmodule
