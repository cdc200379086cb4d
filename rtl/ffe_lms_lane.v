// One LMS tap lane: a ring of working coefficients with its product and update
module ffe_lms_lane #(
  parameter LENGTH = 6
) (
  input             clk,
  input             rst_n,
  input             shift,
  input             load,
  input      [13:0] load_value,
  input      [8:0]  delta,
  input      [7:0]  sample,
  output     [13:0] head,
  output reg [21:0] product
);

  reg [14*LENGTH-1:0] ring;

  // Saturated update of the head coefficient
  wire signed [14:0] updated = $signed({head[13], head}) + $signed({{6{delta[8]}}, delta});
  wire               overflow = updated[14] ^ updated[13];
  wire        [13:0] saturated = overflow ? {updated[14], {13{~updated[14]}}} : updated[13:0];
  wire        [13:0] tail = load ? load_value : saturated;

  assign head = ring[13:0];

  // The head leaves the ring and re-enters at the tail, so after LENGTH shifts every
  // coefficient is back in its place.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= {14*LENGTH{1'b0}};
    end else if (shift) begin
      ring <= {tail, ring[14*LENGTH-1:14]};
    end
  end

  // Product stage
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= 22'd0;
    end else begin
      product <= $signed(sample) * $signed(head);
    end
  end

endmodule
