// Coefficient loader: copies a pair's accepted coefficients from the store into its FIR
module ffe_store_loader #(
  parameter TAPS = 24
) (
  input             clk,
  input             rst_n,
  input             lms_load_req,
  input      [1:0]  lms_load_pair,
  input             reg_load_req,
  input      [1:0]  reg_load_pair,
  output            busy,
  output reg        st_req,
  output reg [5:0]  st_addr,
  input             st_gnt,
  input             st_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [63:0] st_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg [3:0]  coef_wr,
  output     [4:0]  coef_index,
  output reg [19:0] coef_data,
  output reg [3:0]  coef_commit
);

  localparam integer WORDS = TAPS / 2;
  localparam [3:0] WORD_LAST = WORDS[3:0] - 4'd1;

  reg [3:0] pending;
  reg       loading;
  reg       committing;
  reg [1:0] pair;
  reg [3:0] response;
  reg [3:0] index_q;

  // Lowest pending pair first
  wire [1:0] pick = pending[0] ? 2'd0 : pending[1] ? 2'd1 : pending[2] ? 2'd2 : 2'd3;
  wire       start = ~loading & (|pending);
  wire [3:0] taken = start ? (4'b0001 << pick) : 4'd0;
  wire [3:0] lms_request = lms_load_req ? (4'b0001 << lms_load_pair) : 4'd0;
  wire [3:0] reg_request = reg_load_req ? (4'b0001 << reg_load_pair) : 4'd0;

  assign busy = loading | (|pending);
  assign coef_index = {1'b0, index_q};

  // A request for a pair that is already pending merges with it. A request during that pair's
  // own load stays pending, so the newer set is loaded after it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
    end else begin
      pending <= (pending & ~taken) | lms_request | reg_request;
    end
  end

  // Store reads
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      pair <= 2'd0;
      st_req <= 1'b0;
      st_addr <= 6'd0;
    end else begin
      if (start) begin
        loading <= 1'b1;
        pair <= pick;
        st_req <= 1'b1;
        st_addr <= {pick, 4'd0};
      end else if (st_gnt) begin
        if (st_addr[3:0] == WORD_LAST) begin
          st_req <= 1'b0;
        end else begin
          st_addr <= st_addr + 6'd1;
        end
      end
      if (committing) begin
        loading <= 1'b0;
      end
    end
  end

  // Shadow writes, then the commit
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response <= 4'd0;
      committing <= 1'b0;
      coef_wr <= 4'd0;
      index_q <= 4'd0;
      coef_data <= 20'd0;
      coef_commit <= 4'd0;
    end else begin
      coef_wr <= 4'd0;
      coef_commit <= 4'd0;
      committing <= 1'b0;
      if (start) begin
        response <= 4'd0;
      end else if (st_rvalid) begin
        response <= response + 4'd1;
        coef_wr <= 4'b0001 << pair;
        index_q <= response;
        coef_data <= {st_rdata[49:40], st_rdata[17:8]};
        if (response == WORD_LAST) begin
          committing <= 1'b1;
        end
      end
      if (committing) begin
        coef_commit <= 4'b0001 << pair;
      end
    end
  end

endmodule
