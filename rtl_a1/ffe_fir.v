// Transposed FIR of one pair. Each group of up to six taps takes its own S1 copy of the sample,
// each tap multiplies it by its active coefficient into a product register (S2), and the products
// run into the transposed sum chain (S3) from tap TAPS-1 at the west end to tap 0 at the east end,
// where S4 rounds and saturates. New coefficients are written into shadow registers and applied to
// every tap at one edge by a commit, and a pruned tap clears its product register and stops its clock.
//
// Revision A1: while the pair's margin warning is set, the taps beside the main cursor are never
// pruned at the clock gate and the product clear. The prune registers keep the prune bit itself.
module ffe_fir #(
  parameter TAPS = 24,
  parameter MAIN_CURSOR = 3
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             in_valid,
  input  [7:0]      in_data,
  input             coef_wr,
  input  [4:0]      coef_index,
  input  [19:0]     coef_data,
  input             coef_commit,
  input  [TAPS-1:0] prune,
  input             warn,
  output            out_valid,
  output [9:0]      out_data
);

  localparam GROUP_SIZE = 6;
  localparam GROUPS = (TAPS + GROUP_SIZE - 1) / GROUP_SIZE;

  // Group registers, one slice per group
  wire [GROUPS-1:0]    valid_s1;
  wire [8*GROUPS-1:0]  sample_s1;
  wire [GROUPS-1:0]    valid_s2;
  wire [GROUPS-1:0]    load_wr;
  wire [5*GROUPS-1:0]  load_index;
  wire [20*GROUPS-1:0] load_data;
  wire [GROUPS-1:0]    load_commit;
  wire [TAPS-1:0]      prune_staged;

  // Transposed sum chain, slice TAPS is the zero entering the west end
  wire [23*(TAPS+1)-1:0] sum_chain;

  assign sum_chain[23*TAPS +: 23] = 23'd0;

  genvar g;
  genvar k;

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : group
      localparam FIRST = GROUP_SIZE * g;
      localparam LAST = (FIRST + GROUP_SIZE < TAPS) ? FIRST + GROUP_SIZE - 1 : TAPS - 1;

      // Sample broadcast (S1) and its valid for the sums
      reg       valid_s1_q;
      reg [7:0] sample_s1_q;
      reg       valid_s2_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_s1_q <= 1'b0;
          sample_s1_q <= 8'd0;
          valid_s2_q <= 1'b0;
        end else begin
          valid_s1_q <= in_valid;
          if (in_valid) begin
            sample_s1_q <= in_data;
          end
          valid_s2_q <= valid_s1_q;
        end
      end

      // Coefficient load bus and prune mask, one stage for every tap alike
      reg                load_wr_q;
      reg [4:0]          load_index_q;
      reg [19:0]         load_data_q;
      reg                load_commit_q;
      reg [LAST-FIRST:0] prune_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          load_wr_q <= 1'b0;
          load_index_q <= 5'd0;
          load_data_q <= 20'd0;
          load_commit_q <= 1'b0;
          prune_q <= {(LAST - FIRST + 1){1'b0}};
        end else begin
          load_wr_q <= coef_wr;
          load_index_q <= coef_index;
          load_data_q <= coef_data;
          load_commit_q <= coef_commit;
          prune_q <= prune[LAST:FIRST];
        end
      end

      assign valid_s1[g] = valid_s1_q;
      assign sample_s1[8*g +: 8] = sample_s1_q;
      assign valid_s2[g] = valid_s2_q;
      assign load_wr[g] = load_wr_q;
      assign load_index[5*g +: 5] = load_index_q;
      assign load_data[20*g +: 20] = load_data_q;
      assign load_commit[g] = load_commit_q;
      assign prune_staged[LAST:FIRST] = prune_q;
    end

    for (k = 0; k < TAPS; k = k + 1) begin : tap
      localparam G = k / GROUP_SIZE;
      localparam [4:0] INDEX = k / 2;
      localparam [9:0] RESET_COEF = (k == MAIN_CURSOR) ? 10'd256 : 10'd0;
      localparam TERMS = TAPS - k;
      localparam WIDTH = (TERMS >= 16) ? 22 : (TERMS >= 8) ? 21 : (TERMS >= 4) ? 20 : (TERMS >= 2) ? 19 : 18;

      wire              sample_valid = valid_s1[G];
      wire signed [7:0] sample = sample_s1[8*G +: 8];
      wire              write = load_wr[G] & (load_index[5*G +: 5] == INDEX);
      wire [9:0]        write_data = load_data[20*G + 10*(k%2) +: 10];

      // Shadow and active coefficient
      reg [9:0] shadow_q;
      reg [9:0] coef_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          shadow_q <= RESET_COEF;
          coef_q <= RESET_COEF;
        end else begin
          if (write) begin
            shadow_q <= write_data;
          end
          if (load_commit[G]) begin
            coef_q <= shadow_q;
          end
        end
      end

      // Prune register and product clock gate
      // The gate, the clear and the delayed copy all read prune_eff, so that an override of the
      // prune bit inserted on this one net still clears the product before the clock stops.
      reg  prune_q;
      reg  prune_d;
      localparam CURSOR_SIDE = (k == MAIN_CURSOR - 1) || (k == MAIN_CURSOR + 1);
      wire prune_eff = CURSOR_SIDE ? (prune_q & ~warn) : prune_q;
      wire gate_enable = (sample_valid | prune_eff) & ~(prune_eff & prune_d);
      wire product_clk;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          prune_q <= 1'b0;
          prune_d <= 1'b0;
        end else begin
          prune_q <= prune_staged[k];
          prune_d <= prune_eff;
        end
      end

      ffe_cg u_cg (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gclk(product_clk)
      );

      // Product (S2)
      wire signed [9:0]  coefficient = coef_q;
      wire signed [17:0] product = sample * coefficient;
      reg         [17:0] product_q;

      always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
          product_q <= 18'd0;
        end else if (prune_eff) begin
          product_q <= 18'd0;
        end else begin
          product_q <= product;
        end
      end

      // Transposed sum (S3)
      // The register holds only the bits that the TAPS-k products summed here can reach.
      reg [WIDTH-1:0] sum_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sum_q <= {WIDTH{1'b0}};
        end else if (valid_s2[G]) begin
          sum_q <= {{(WIDTH - 17){product_q[17]}}, product_q[16:0]} + sum_chain[23*(k+1) +: WIDTH];
        end
      end

      assign sum_chain[23*k +: 23] = {{(23 - WIDTH){sum_q[WIDTH-1]}}, sum_q};
    end
  endgenerate

  // Round and saturate (S4)
  wire [22:0] rounded = sum_chain[22:0] + 23'd32;
  wire [16:0] scaled = rounded[22:6];
  wire        above = ~scaled[16] & (|scaled[15:9]);
  wire        below = scaled[16] & ~(&scaled[15:9]);
  wire [9:0]  saturated = above ? 10'h1ff : (below ? 10'h200 : scaled[9:0]);

  reg       valid_s3_q;
  reg       out_valid_q;
  reg [9:0] out_data_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s3_q <= 1'b0;
      out_valid_q <= 1'b0;
      out_data_q <= 10'd0;
    end else begin
      valid_s3_q <= valid_s2[0];
      out_valid_q <= valid_s3_q;
      if (valid_s3_q) begin
        out_data_q <= saturated;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
