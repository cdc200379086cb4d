// Register port front end on mclk. A request seen at the pins is accepted only while the core
// is up and its previous acknowledge has fallen; the payload is then copied once and held for
// the core, and req_m stays high until the core has answered. reg_ack rises with reg_rdata only
// while reg_req is still high, and falls once the core has dropped its acknowledge.
// Resets: the pin registers have none. The core reset as seen on mclk (mgmt_core_rst_n) clears
// every other flop here asynchronously, and also the synchronisers of core_up_m and ack_m, so
// that all of them leave and re-enter IDLE together; a request that the host still holds after a
// core reset is taken again from the pin registers. The management reset clears reg_ack and
// reg_rdata asynchronously (mgmt_rst_n), and the handshake state and req_m at mclk edges, through
// its two-flop synchroniser (mgmt_run_m low): it changes asynchronously no flop whose output the
// core or the handshake takes as data, so the payload stays as it is while the core may copy it.
module ffe_regs_front (
  input             mclk,
  input             mgmt_rst_n,
  input             mgmt_core_rst_n,
  input             mgmt_run_m,
  input             core_up_m,
  input             reg_req,
  input             reg_wr,
  input      [7:0]  reg_addr,
  input      [15:0] reg_wdata,
  output reg        reg_ack,
  output reg [15:0] reg_rdata,
  output reg        req_m,
  output reg        wr_m,
  output reg [7:0]  addr_m,
  output reg [15:0] wdata_m,
  input             ack_m,
  input      [15:0] rdata_c
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] REQUEST = 2'd1;
  localparam [1:0] ACKNOWLEDGE = 2'd2;
  localparam [1:0] RELEASE = 2'd3;

  reg        req_pin;
  reg        wr_pin;
  reg [7:0]  addr_pin;
  reg [15:0] wdata_pin;
  reg [1:0]  state;

  // Pin registers
  always @(posedge mclk) begin
    req_pin <= reg_req;
    wr_pin <= reg_wr;
    addr_pin <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  // Port outputs, cleared asynchronously by either reset
  wire port_rst_n = mgmt_rst_n & mgmt_core_rst_n;

  // Handshake
  wire accept = mgmt_run_m & (state == IDLE) & req_pin & core_up_m & ~ack_m;
  wire answered = (state == REQUEST) & ack_m & core_up_m;
  wire acknowledge = mgmt_run_m & answered & req_pin;

  always @(posedge mclk or negedge mgmt_core_rst_n) begin
    if (!mgmt_core_rst_n) begin
      state <= IDLE;
      req_m <= 1'b0;
    end else if (!mgmt_run_m) begin
      state <= IDLE;
      req_m <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= REQUEST;
            req_m <= 1'b1;
          end
        end

        // A request dropped by the host before the answer is still completed by the core,
        // but is not acknowledged.
        REQUEST: begin
          if (acknowledge) begin
            state <= ACKNOWLEDGE;
          end else if (answered) begin
            state <= RELEASE;
            req_m <= 1'b0;
          end
        end

        ACKNOWLEDGE: begin
          if (!req_pin) begin
            state <= RELEASE;
            req_m <= 1'b0;
          end
        end

        default: begin
          if (!ack_m)
            state <= IDLE;
        end
      endcase
    end
  end

  // reg_ack rises with the acknowledge and falls as the handshake returns to IDLE
  always @(posedge mclk or negedge port_rst_n) begin
    if (!port_rst_n)
      reg_ack <= 1'b0;
    else if (!mgmt_run_m)
      reg_ack <= 1'b0;
    else if (acknowledge)
      reg_ack <= 1'b1;
    else if (state == RELEASE && !ack_m)
      reg_ack <= 1'b0;
  end

  // Payload, held for the core
  always @(posedge mclk or negedge mgmt_core_rst_n) begin
    if (!mgmt_core_rst_n) begin
      wr_m <= 1'b0;
      addr_m <= 8'd0;
      wdata_m <= 16'd0;
    end else if (accept) begin
      wr_m <= wr_pin;
      addr_m <= addr_pin;
      wdata_m <= wdata_pin;
    end
  end

  // Read data, taken as reg_ack rises
  always @(posedge mclk or negedge port_rst_n) begin
    if (!port_rst_n)
      reg_rdata <= 16'd0;
    else if (acknowledge)
      reg_rdata <= rdata_c;
  end

endmodule
