// Two-flop synchronizer for a level signal
module ffe_sync (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  reg first_q;
  reg second_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= d;
      second_q <= first_q;
    end
  end

  assign q = second_q;

endmodule
