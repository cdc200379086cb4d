// Pin registers of the sample and slicer inputs, and the pairing of decisions with samples. Each
// pair delays its own registered sample by the FIR latency plus the slicer round trip L, so that
// a decision registered from the pins meets the sample whose output left the block L cycles
// before it. A decision without a sample, or a sample without a decision, is dropped and counted.
module ffe_in (
  input         clk,
  input         rst_n,
  input  [3:0]  afe_valid,
  input  [31:0] afe_data,
  input  [3:0]  slc_valid,
  input  [31:0] slc_dec,
  input  [31:0] slc_err,
  input  [4:0]  slicer_delay,
  output [3:0]  smp_valid,
  output [31:0] smp_data,
  output [3:0]  err_valid,
  output [31:0] err_data,
  output [3:0]  pair_valid,
  output [63:0] pair_data,
  output [3:0]  pair_drop,
  output [63:0] drop_count
);

  // Cycles from a sample in its pin register to its output at the dfe_ pins
  localparam FIR_LATENCY = 4;
  localparam MAX_DELAY = 16;
  localparam STAGES = FIR_LATENCY + MAX_DELAY + 1;

  // Pin registers
  reg [3:0]  afe_valid_q;
  reg [31:0] afe_data_q;
  reg [3:0]  slc_valid_q;
  reg [31:0] slc_dec_q;
  reg [31:0] slc_err_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      afe_valid_q <= 4'd0;
      afe_data_q <= 32'd0;
      slc_valid_q <= 4'd0;
      slc_dec_q <= 32'd0;
      slc_err_q <= 32'd0;
    end else begin
      afe_valid_q <= afe_valid;
      afe_data_q <= afe_data;
      slc_valid_q <= slc_valid;
      slc_dec_q <= slc_dec;
      slc_err_q <= slc_err;
    end
  end

  assign smp_valid = afe_valid_q;
  assign smp_data = afe_data_q;
  assign err_valid = slc_valid_q;
  assign err_data = slc_err_q;

  genvar p;

  generate
    for (p = 0; p < 4; p = p + 1) begin : pair
      // Delay line of {valid, sample}, entry j holds the pin register of j+1 cycles ago
      reg [9*STAGES-1:0] line_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          line_q <= {(9*STAGES){1'b0}};
        end else begin
          line_q <= {line_q[9*(STAGES-1)-1:0], afe_valid_q[p], afe_data_q[8*p +: 8]};
        end
      end

      // The slicer pin register adds one cycle, so the sample is taken FIR_LATENCY+L+1 cycles
      // after its own pin register.
      reg [8:0] delayed;
      integer   j;

      always @(*) begin
        delayed = 9'd0;
        for (j = 0; j <= MAX_DELAY; j = j + 1) begin
          if (slicer_delay == j[4:0]) begin
            delayed = line_q[9*(FIR_LATENCY+j) +: 9];
          end
        end
      end

      wire       sample_valid = delayed[8];
      wire       decision_valid = slc_valid_q[p];
      wire       paired = sample_valid & decision_valid;
      wire       unpaired = sample_valid ^ decision_valid;

      // Paired output and drop count
      reg        pair_valid_q;
      reg [15:0] pair_data_q;
      reg        pair_drop_q;
      reg [15:0] drop_count_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pair_valid_q <= 1'b0;
          pair_data_q <= 16'd0;
          pair_drop_q <= 1'b0;
          drop_count_q <= 16'd0;
        end else begin
          pair_valid_q <= paired;
          if (paired) begin
            pair_data_q <= {delayed[7:0], slc_dec_q[8*p +: 8]};
          end
          pair_drop_q <= unpaired;
          if (unpaired && drop_count_q != 16'hffff) begin
            drop_count_q <= drop_count_q + 16'd1;
          end
        end
      end

      assign pair_valid[p] = pair_valid_q;
      assign pair_data[16*p +: 16] = pair_data_q;
      assign pair_drop[p] = pair_drop_q;
      assign drop_count[16*p +: 16] = drop_count_q;
    end
  endgenerate

endmodule
