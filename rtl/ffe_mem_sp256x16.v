// Single-port 256x16 SRAM with its output register
module ffe_mem_sp256x16 (
  input         clk,
  input         rst_n,
  input         en,
  input         we,
  input  [7:0]  addr,
  input  [15:0] wdata,
  output [15:0] rdata
);

  wire        write = en & we;
  wire        read = en & ~we;
  wire [15:0] macro_dout;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(en),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(16'd0),
    .A_BIST_BM(16'd0)
  );

  // Output register, loaded only in the cycle after a read
  reg        read_q;
  reg [15:0] rdata_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      rdata_q <= 16'd0;
    end else begin
      read_q <= read;
      if (read_q) begin
        rdata_q <= macro_dout;
      end
    end
  end

  assign rdata = rdata_q;

endmodule
