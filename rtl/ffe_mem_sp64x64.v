// Single-port 64x64 SRAM with its output register
module ffe_mem_sp64x64 (
  input         clk,
  input         rst_n,
  input         en,
  input         we,
  input  [5:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  wire        write = en & we;
  wire        read = en & ~we;
  wire [63:0] macro_dout;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(en),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(6'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // Output register, loaded only in the cycle after a read
  reg        read_q;
  reg [63:0] rdata_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      rdata_q <= 64'd0;
    end else begin
      read_q <= read;
      if (read_q) begin
        rdata_q <= macro_dout;
      end
    end
  end

  assign rdata = rdata_q;

endmodule
