// Error histogram, margin flags and prune timeout of one pair. Each counted symbol adds one to its
// error bin in the counting half of a two-port SRAM, through a read, forward and increment pipeline,
// while the half closed at the last swap is read out and cleared in the slots that the pipeline
// leaves free. A window is 2,048 symbols. The halves swap once it is closed and the readout is done,
// and the next window starts 64 symbols after the prune controller has applied its decision.
module ffe_margin (
  input             clk,
  input             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input             err_valid,
  input      [7:0]  err_data,
  input      [5:0]  tail_level,
  input      [15:0] hold_limit,
  input      [15:0] warn_limit,
  input             decided,
  input             changed,
  input             arm,
  output reg        ready,
  output reg        swap,
  output reg        warn,
  output reg        hold,
  output     [15:0] tail_last,
  output     [15:0] spread,
  output reg [15:0] peak,
  output reg [15:0] windows,
  output reg        timeout,
  output reg [3:0]  search_windows
);

  localparam [10:0] WINDOW_LAST = 11'd2047;
  localparam [5:0]  GUARD_LAST = 6'd63;
  localparam [6:0]  BIN_LAST = 7'd127;
  localparam [3:0]  TIMEOUT_COUNT = 4'd8;

  // Window control
  reg        initializing;
  reg [7:0]  init_address;
  reg        half;
  reg        counting;
  reg        closed;
  reg        waiting;
  reg        guarding;
  reg [5:0]  guard_count;
  reg [10:0] symbol_count;
  reg [11:0] tail_count;
  reg [11:0] tail_last_count;
  reg        searching;

  // Update pipeline, register mN_* is loaded at the end of stage MN
  reg        m0_valid;
  reg [6:0]  m0_bin;
  reg        m0_tail;
  reg        m1_valid;
  reg [6:0]  m1_bin;
  reg        m2_valid;
  reg [6:0]  m2_bin;
  reg        hit_last;
  reg        hit_before;
  reg        last_write_valid;
  reg [7:0]  last_write_address;
  reg [15:0] last_write_data;
  reg [15:0] before_write_data;

  // Readout
  reg        readout_reading;
  reg [6:0]  readout_bin;
  reg        readout_m1_valid;
  reg [6:0]  readout_m1_bin;
  reg        readout_m2_valid;
  reg [6:0]  readout_m2_bin;
  reg        readout_finish;
  reg        readout_seen;
  reg [6:0]  readout_min;
  reg [6:0]  readout_max;
  reg [15:0] readout_peak;
  reg [6:0]  spread_min;
  reg [6:0]  spread_max;

  wire        read_enable;
  wire [7:0]  read_address;
  wire [15:0] read_data;
  wire        write_enable;
  wire [7:0]  write_address;
  wire [15:0] write_data;

  // Bin and tail of the incoming error
  wire       in_range = err_data[7] ~^ err_data[6];
  wire [6:0] error_bin = in_range ? {~err_data[6], err_data[5:0]} : {7{~err_data[7]}};
  wire [6:0] error_magnitude = error_bin[6] ? {1'b0, error_bin[5:0]} : 7'd64 - {1'b0, error_bin[5:0]};
  wire       tail_hit = error_magnitude >= {1'b0, tail_level};
  wire       accept = err_valid & counting;

  // A readout read takes a cycle where M1 is idle, so its clear two cycles later finds M3 idle
  // and never meets an update on port A. The swap waits for the last update to be written.
  wire read_slot = readout_reading & ~m0_valid;
  wire pipeline_empty = ~m0_valid & ~m1_valid & ~m2_valid;
  wire readout_busy = readout_reading | readout_m1_valid | readout_m2_valid | readout_finish;
  wire swap_now = closed & pipeline_empty & ~readout_busy;

  // Same-bin forwarding and increment
  wire [7:0]  m1_address = {half, m1_bin};
  wire [15:0] stored_count = hit_last ? last_write_data : hit_before ? before_write_data : read_data;
  wire [15:0] updated_count = (&stored_count) ? stored_count : stored_count + 16'd1;

  // Port B reads the symbol's bin, else the next readout bin
  assign read_enable = m0_valid | read_slot;
  assign read_address = m0_valid ? {half, m0_bin} : {~half, readout_bin};

  // Port A writes the update, else a readout clear, else an initial clear
  assign write_enable = m2_valid | readout_m2_valid | initializing;
  assign write_address = m2_valid ? {half, m2_bin} : readout_m2_valid ? {~half, readout_m2_bin} : init_address;
  assign write_data = m2_valid ? updated_count : 16'd0;

  ffe_mem_2p256x16 u_histogram (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data)
  );

  // Update pipeline
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_valid <= 1'b0;
      m0_bin <= 7'd0;
      m0_tail <= 1'b0;
      m1_valid <= 1'b0;
      m1_bin <= 7'd0;
      m2_valid <= 1'b0;
      m2_bin <= 7'd0;
    end else begin
      m0_valid <= accept;
      m0_bin <= error_bin;
      m0_tail <= tail_hit;
      m1_valid <= m0_valid;
      m1_bin <= m0_bin;
      m2_valid <= m1_valid;
      m2_bin <= m1_bin;
    end
  end

  // The read in M1 misses the writes of the two cycles before M3, so their counts are kept here.
  // The address matches are taken one cycle early to leave M3 the data select and increment only.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
      last_write_address <= 8'd0;
      last_write_data <= 16'd0;
      before_write_data <= 16'd0;
      hit_last <= 1'b0;
      hit_before <= 1'b0;
    end else begin
      last_write_valid <= write_enable;
      last_write_address <= write_address;
      last_write_data <= write_data;
      before_write_data <= last_write_data;
      hit_last <= write_enable & (write_address == m1_address);
      hit_before <= last_write_valid & (last_write_address == m1_address);
    end
  end

  // Initial clear of both halves
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initializing <= 1'b1;
      init_address <= 8'd0;
      ready <= 1'b0;
    end else if (initializing) begin
      init_address <= init_address + 8'd1;
      if (&init_address) begin
        initializing <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // Window, swap and guard
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      closed <= 1'b0;
      waiting <= 1'b0;
      guarding <= 1'b0;
      guard_count <= 6'd0;
      symbol_count <= 11'd0;
      half <= 1'b0;
    end else begin
      if (initializing & (&init_address))
        counting <= 1'b1;

      if (accept) begin
        symbol_count <= symbol_count + 11'd1;
        if (symbol_count == WINDOW_LAST) begin
          counting <= 1'b0;
          closed <= 1'b1;
        end
      end

      if (swap_now) begin
        closed <= 1'b0;
        half <= ~half;
        waiting <= 1'b1;
      end

      if (waiting & decided) begin
        waiting <= 1'b0;
        guarding <= 1'b1;
      end

      if (guarding & err_valid) begin
        guard_count <= guard_count + 6'd1;
        if (guard_count == GUARD_LAST) begin
          guarding <= 1'b0;
          counting <= 1'b1;
        end
      end
    end
  end

  // Tail count and flags
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count <= 12'd0;
      tail_last_count <= 12'd0;
      swap <= 1'b0;
      warn <= 1'b0;
      hold <= 1'b0;
      windows <= 16'd0;
    end else begin
      swap <= swap_now;
      if (m0_valid & m0_tail)
        tail_count <= tail_count + 12'd1;
      if (swap_now) begin
        tail_count <= 12'd0;
        tail_last_count <= tail_count;
        warn <= {4'd0, tail_count} > warn_limit;
        hold <= {4'd0, tail_count} <= hold_limit;
        windows <= windows + 16'd1;
      end
    end
  end

  assign tail_last = {4'd0, tail_last_count};

  // Readout of the closed half
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_reading <= 1'b0;
      readout_bin <= 7'd0;
      readout_m1_valid <= 1'b0;
      readout_m1_bin <= 7'd0;
      readout_m2_valid <= 1'b0;
      readout_m2_bin <= 7'd0;
      readout_finish <= 1'b0;
    end else begin
      if (swap_now)
        readout_reading <= 1'b1;
      if (read_slot) begin
        readout_bin <= readout_bin + 7'd1;
        if (readout_bin == BIN_LAST)
          readout_reading <= 1'b0;
      end
      readout_m1_valid <= read_slot;
      readout_m1_bin <= readout_bin;
      readout_m2_valid <= readout_m1_valid;
      readout_m2_bin <= readout_m1_bin;
      readout_finish <= readout_m2_valid & (readout_m2_bin == BIN_LAST);
    end
  end

  // Readout summary
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_seen <= 1'b0;
      readout_min <= 7'd0;
      readout_max <= 7'd0;
      readout_peak <= 16'd0;
      spread_min <= 7'd0;
      spread_max <= 7'd0;
      peak <= 16'd0;
    end else begin
      if (swap_now) begin
        readout_seen <= 1'b0;
        readout_min <= 7'd0;
        readout_max <= 7'd0;
        readout_peak <= 16'd0;
      end
      if (readout_m2_valid & (|read_data)) begin
        readout_seen <= 1'b1;
        readout_max <= readout_m2_bin;
        if (!readout_seen)
          readout_min <= readout_m2_bin;
        if (read_data > readout_peak)
          readout_peak <= read_data;
      end
      if (readout_finish) begin
        spread_min <= readout_min;
        spread_max <= readout_max;
        peak <= readout_peak;
      end
    end
  end

  assign spread = {1'b0, spread_max, 1'b0, spread_min};

  // Prune timeout, a decision is taken before an arm of the same cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      search_windows <= 4'd0;
      timeout <= 1'b0;
    end else begin
      if (decided & changed & ~searching) begin
        searching <= 1'b1;
        search_windows <= 4'd0;
      end
      if (decided & changed & searching & ~(&search_windows)) begin
        search_windows <= search_windows + 4'd1;
        if (search_windows + 4'd1 == TIMEOUT_COUNT)
          timeout <= 1'b1;
      end
      if (decided & ~changed)
        searching <= 1'b0;
      if (arm) begin
        searching <= 1'b0;
        search_windows <= 4'd0;
        timeout <= 1'b0;
      end
    end
  end

endmodule
