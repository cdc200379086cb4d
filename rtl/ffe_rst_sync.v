// Reset synchronizer: asynchronous assertion, release after two clock edges
module ffe_rst_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg first_q;
  reg second_q;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // In test mode the reset pin drives the flops directly, so the tester controls reset.
  assign rst_n_out = test_mode ? rst_n_in : second_q;

endmodule
