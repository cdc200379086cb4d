// Coefficient store of the four pairs. After reset every word of the 64x64 SRAM is written once,
// with +1.0 at MAIN_CURSOR of each pair, and ready rises. Then one access a cycle is granted in
// fixed priority (LMS, loader, prune controller, register port), and the read data of an access
// appears on rdata two cycles after its grant, with the issuing client's rvalid.
module ffe_store #(
  parameter TAPS = 24,
  parameter MAIN_CURSOR = 3
) (
  input         clk,
  input         rst_n,
  output        ready,
  input         lms_req,
  input         lms_we,
  input  [5:0]  lms_addr,
  input  [63:0] lms_wdata,
  output        lms_gnt,
  output        lms_rvalid,
  input         prn_req,
  input  [5:0]  prn_addr,
  output        prn_gnt,
  output        prn_rvalid,
  input         reg_req,
  input         reg_we,
  input  [5:0]  reg_addr,
  input  [63:0] reg_wdata,
  output        reg_gnt,
  output        reg_rvalid,
  output [63:0] rdata,
  input         lms_load_req,
  input  [1:0]  lms_load_pair,
  input         reg_load_req,
  input  [1:0]  reg_load_pair,
  output        load_busy,
  output [3:0]  coef_wr,
  output [4:0]  coef_index,
  output [19:0] coef_data,
  output [3:0]  coef_commit
);

  // Working 4096 (+1.0), accepted 256 (+1.0), energy 0
  localparam [31:0] CURSOR_RECORD = {14'd4096, 10'd256, 8'd0};
  localparam integer CURSOR_INDEX = MAIN_CURSOR / 2;
  localparam [3:0]  CURSOR_WORD = CURSOR_INDEX[3:0];
  localparam [63:0] CURSOR_DATA = (MAIN_CURSOR % 2 == 1) ? {CURSOR_RECORD, 32'd0} : {32'd0, CURSOR_RECORD};

  reg        initializing;
  reg [5:0]  init_addr;
  reg [1:0]  lms_read;
  reg [1:0]  loader_read;
  reg [1:0]  prn_read;
  reg [1:0]  reg_read;

  wire        loader_req;
  wire [5:0]  loader_addr;
  wire        loader_gnt;
  wire        mem_en;
  wire        mem_we;
  wire [5:0]  mem_addr;
  wire [63:0] mem_wdata;
  wire [63:0] init_data = (init_addr[3:0] == CURSOR_WORD) ? CURSOR_DATA : 64'd0;

  assign ready = ~initializing;

  // Fixed priority: initialiser, LMS, loader, prune controller, register port
  assign lms_gnt = lms_req & ~initializing;
  assign loader_gnt = loader_req & ~initializing & ~lms_req;
  assign prn_gnt = prn_req & ~initializing & ~lms_req & ~loader_req;
  assign reg_gnt = reg_req & ~initializing & ~lms_req & ~loader_req & ~prn_req;

  assign mem_en = initializing | lms_req | loader_req | prn_req | reg_req;
  assign mem_we = initializing | (lms_gnt & lms_we) | (reg_gnt & reg_we);
  assign mem_addr = initializing ? init_addr :
                    lms_req ? lms_addr :
                    loader_req ? loader_addr :
                    prn_req ? prn_addr :
                    reg_addr;
  assign mem_wdata = initializing ? init_data : lms_req ? lms_wdata : reg_wdata;

  ffe_mem_sp64x64 u_memory (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (rdata)
  );

  // Initialisation after reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initializing <= 1'b1;
      init_addr <= 6'd0;
    end else if (initializing) begin
      init_addr <= init_addr + 6'd1;
      if (&init_addr) begin
        initializing <= 1'b0;
      end
    end
  end

  // Read valid of each client, two cycles after its grant
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_read <= 2'd0;
      loader_read <= 2'd0;
      prn_read <= 2'd0;
      reg_read <= 2'd0;
    end else begin
      lms_read <= {lms_read[0], lms_gnt & ~lms_we};
      loader_read <= {loader_read[0], loader_gnt};
      prn_read <= {prn_read[0], prn_gnt};
      reg_read <= {reg_read[0], reg_gnt & ~reg_we};
    end
  end

  assign lms_rvalid = lms_read[1];
  assign prn_rvalid = prn_read[1];
  assign reg_rvalid = reg_read[1];

  ffe_store_loader #(
    .TAPS (TAPS)
  ) u_loader (
    .clk           (clk),
    .rst_n         (rst_n),
    .lms_load_req  (lms_load_req),
    .lms_load_pair (lms_load_pair),
    .reg_load_req  (reg_load_req),
    .reg_load_pair (reg_load_pair),
    .busy          (load_busy),
    .st_req        (loader_req),
    .st_addr       (loader_addr),
    .st_gnt        (loader_gnt),
    .st_rvalid     (loader_read[1]),
    .st_rdata      (rdata),
    .coef_wr       (coef_wr),
    .coef_index    (coef_index),
    .coef_data     (coef_data),
    .coef_commit   (coef_commit)
  );

endmodule
