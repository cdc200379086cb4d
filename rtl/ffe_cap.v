// Capture of 256-symbol bursts of {sample, decision} into two single-port SRAMs in turn. While
// one buffer is offered to the LMS as full, the next burst is written into the other, and a burst
// that completes there waits until the LMS frees the first. A dropped pair, a low enable or a
// SLICER_DELAY write (restart) restarts the burst at word 0 of the same buffer.
module ffe_cap (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         enable,
  input         pair_valid,
  input  [15:0] pair_data,
  input         pair_drop,
  input         restart,
  output        full,
  input         rd_en,
  input  [7:0]  rd_addr,
  output        rd_valid,
  output [15:0] rd_data,
  input         rd_done
);

  // Buffer state
  reg       full_q;
  reg       full_buffer_q;
  reg       waiting_q;
  reg       capture_buffer_q;
  reg [7:0] capture_addr_q;

  // Capture side
  wire capture_blocked = full_q & (full_buffer_q == capture_buffer_q);
  wire capture_write = enable & pair_valid & ~capture_blocked;
  wire capture_last = capture_write & (capture_addr_q == 8'd255);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_buffer_q <= 1'b0;
      capture_addr_q <= 8'd0;
    end else begin
      if (!enable || pair_drop || restart) begin
        capture_addr_q <= 8'd0;
      end else if (capture_write) begin
        capture_addr_q <= capture_addr_q + 8'd1;
      end
      if (capture_last) begin
        capture_buffer_q <= ~capture_buffer_q;
      end
    end
  end

  // Registered write, sent to the SRAM one cycle later
  reg        write_q;
  reg        write_last_q;
  reg        write_buffer_q;
  reg [7:0]  write_addr_q;
  reg [15:0] write_data_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_last_q <= 1'b0;
      write_buffer_q <= 1'b0;
      write_addr_q <= 8'd0;
      write_data_q <= 16'd0;
    end else begin
      write_q <= capture_write;
      write_last_q <= capture_last;
      if (capture_write) begin
        write_buffer_q <= capture_buffer_q;
        write_addr_q <= capture_addr_q;
        write_data_q <= pair_data;
      end
    end
  end

  // Full and waiting buffers
  // A burst counts as complete once its last word has gone to the SRAM, so a read of the buffer,
  // which can only follow full, never meets a write to the same SRAM.
  wire burst_done = write_q & write_last_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q <= 1'b0;
      full_buffer_q <= 1'b0;
      waiting_q <= 1'b0;
    end else begin
      if (burst_done && (!full_q || rd_done)) begin
        full_q <= 1'b1;
        full_buffer_q <= write_buffer_q;
      end else if (burst_done) begin
        waiting_q <= 1'b1;
      end else if (rd_done && waiting_q) begin
        full_buffer_q <= ~full_buffer_q;
        waiting_q <= 1'b0;
      end else if (rd_done) begin
        full_q <= 1'b0;
      end
    end
  end

  assign full = full_q;

  // SRAM access
  // The SRAMs are disabled during scan shift, so that shifting cannot start random writes.
  wire [1:0]  select_write;
  wire [1:0]  select_read;
  wire [31:0] buffer_rdata;

  assign select_write[0] = write_q & ~write_buffer_q;
  assign select_write[1] = write_q & write_buffer_q;
  assign select_read[0] = rd_en & ~full_buffer_q;
  assign select_read[1] = rd_en & full_buffer_q;

  genvar b;

  generate
    for (b = 0; b < 2; b = b + 1) begin : buffer
      wire       access = (select_write[b] | select_read[b]) & ~scan_en;
      wire [7:0] addr = select_write[b] ? write_addr_q : rd_addr;

      ffe_mem_sp256x16 u_mem (
        .clk(clk),
        .rst_n(rst_n),
        .en(access),
        .we(select_write[b]),
        .addr(addr),
        .wdata(write_data_q),
        .rdata(buffer_rdata[16*b +: 16])
      );
    end
  endgenerate

  // Read pipeline: SRAM access, output register, buffer select
  reg        read_valid_1_q;
  reg        read_valid_2_q;
  reg        read_buffer_1_q;
  reg        read_buffer_2_q;
  reg        rd_valid_q;
  reg [15:0] rd_data_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1_q <= 1'b0;
      read_valid_2_q <= 1'b0;
      read_buffer_1_q <= 1'b0;
      read_buffer_2_q <= 1'b0;
      rd_valid_q <= 1'b0;
      rd_data_q <= 16'd0;
    end else begin
      read_valid_1_q <= rd_en;
      read_valid_2_q <= read_valid_1_q;
      read_buffer_1_q <= full_buffer_q;
      read_buffer_2_q <= read_buffer_1_q;
      rd_valid_q <= read_valid_2_q;
      if (read_valid_2_q) begin
        rd_data_q <= read_buffer_2_q ? buffer_rdata[31:16] : buffer_rdata[15:0];
      end
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_data = rd_data_q;

endmodule
