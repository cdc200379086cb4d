// Two-port 256x16 SRAM, port A writes and port B reads, with the read output register
module ffe_mem_2p256x16 (
  input         clk,
  input         rst_n,
  input         wr_en,
  input  [7:0]  wr_addr,
  input  [15:0] wr_data,
  input         rd_en,
  input  [7:0]  rd_addr,
  output [15:0] rd_data
);

  wire [15:0] macro_dout;
  wire [15:0] write_port_dout_unused;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(wr_en),
    .A_WEN(wr_en),
    .A_REN(1'b0),
    .A_ADDR(wr_addr),
    .A_DIN(wr_data),
    .A_DLY(1'b1),
    .A_DOUT(write_port_dout_unused),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(16'd0),
    .A_BIST_BM(16'd0),
    .B_CLK(clk),
    .B_MEN(rd_en),
    .B_WEN(1'b0),
    .B_REN(rd_en),
    .B_ADDR(rd_addr),
    .B_DIN(16'd0),
    .B_DLY(1'b1),
    .B_DOUT(macro_dout),
    .B_BM({16{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(16'd0),
    .B_BIST_BM(16'd0)
  );

  // Output register, loaded only in the cycle after a read
  reg        read_q;
  reg [15:0] rd_data_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      rd_data_q <= 16'd0;
    end else begin
      read_q <= rd_en;
      if (read_q) begin
        rd_data_q <= macro_dout;
      end
    end
  end

  assign rd_data = rd_data_q;

endmodule
