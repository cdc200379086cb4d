// Register port: mclk front end, request and acknowledge synchronisers, register file on clk
module ffe_regs #(
  parameter TAPS = 24,
  parameter MAIN_CURSOR = 3
) (
  // management side
  input               mclk,
  input               mgmt_rst_n,
  input               mgmt_core_rst_n,
  input               mgmt_run_m,
  input               core_up_m,
  input               reg_req,
  input               reg_wr,
  input  [7:0]        reg_addr,
  input  [15:0]       reg_wdata,
  output              reg_ack,
  output [15:0]       reg_rdata,

  // core side
  input               clk,
  input               rst_n,

  // controls
  output              lms_enable,
  output              prune_enable,
  output              capture_enable,
  output [2:0]        mu_shift,
  output [7:0]        energy_limit,
  output [3:0]        arm_passes,
  output [5:0]        tail_level,
  output [15:0]       hold_limit,
  output [15:0]       warn_limit,
  output [15:0]       accept_limit,
  output [4:0]        slicer_delay,
  output              slicer_delay_wr,
  output [3:0]        arm,
  output              load_req,
  output [1:0]        load_pair,

  // store access
  output              st_req,
  output              st_we,
  output [5:0]        st_addr,
  output [63:0]       st_wdata,
  input               st_gnt,
  input               st_rvalid,
  input  [63:0]       st_rdata,
  input               store_ready,

  // status
  input  [3:0]        timeout,
  input  [3:0]        warn,
  input  [3:0]        hold,
  input  [3:0]        settled,
  input  [7:0]        prune_state,
  input  [15:0]       search_windows,
  input  [4*TAPS-1:0] mask,
  input  [63:0]       tail_last,
  input  [63:0]       spread,
  input  [63:0]       peak,
  input  [63:0]       windows,
  input  [63:0]       pass_counts,
  input  [63:0]       pass_metric,
  input  [15:0]       pass_cycles,
  input  [63:0]       drop_count,
  input               lms_busy,
  input               load_busy
);

  wire        req_m;
  wire        wr_m;
  wire [7:0]  addr_m;
  wire [15:0] wdata_m;
  wire        req_c;
  wire        ack_c;
  wire        ack_m;
  wire [15:0] rdata_c;

  ffe_regs_front u_front (
    .mclk       (mclk),
    .mgmt_rst_n (mgmt_rst_n),
    .mgmt_core_rst_n(mgmt_core_rst_n),
    .mgmt_run_m (mgmt_run_m),
    .core_up_m  (core_up_m),
    .reg_req    (reg_req),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_m      (req_m),
    .wr_m       (wr_m),
    .addr_m     (addr_m),
    .wdata_m    (wdata_m),
    .ack_m      (ack_m),
    .rdata_c    (rdata_c)
  );

  // Request level into clk, acknowledge level into mclk
  ffe_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_m),
    .q     (req_c)
  );

  ffe_sync u_ack_sync (
    .clk   (mclk),
    .rst_n (mgmt_core_rst_n),
    .d     (ack_c),
    .q     (ack_m)
  );

  ffe_regs_file #(
    .TAPS        (TAPS),
    .MAIN_CURSOR (MAIN_CURSOR)
  ) u_file (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_c          (req_c),
    .wr_m           (wr_m),
    .addr_m         (addr_m),
    .wdata_m        (wdata_m),
    .ack_c          (ack_c),
    .rdata_c        (rdata_c),
    .lms_enable     (lms_enable),
    .prune_enable   (prune_enable),
    .capture_enable (capture_enable),
    .mu_shift       (mu_shift),
    .energy_limit   (energy_limit),
    .arm_passes     (arm_passes),
    .tail_level     (tail_level),
    .hold_limit     (hold_limit),
    .warn_limit     (warn_limit),
    .accept_limit   (accept_limit),
    .slicer_delay   (slicer_delay),
    .slicer_delay_wr(slicer_delay_wr),
    .arm            (arm),
    .load_req       (load_req),
    .load_pair      (load_pair),
    .st_req         (st_req),
    .st_we          (st_we),
    .st_addr        (st_addr),
    .st_wdata       (st_wdata),
    .st_gnt         (st_gnt),
    .st_rvalid      (st_rvalid),
    .st_rdata       (st_rdata),
    .store_ready    (store_ready),
    .timeout        (timeout),
    .warn           (warn),
    .hold           (hold),
    .settled        (settled),
    .prune_state    (prune_state),
    .search_windows (search_windows),
    .mask           (mask),
    .tail_last      (tail_last),
    .spread         (spread),
    .peak           (peak),
    .windows        (windows),
    .pass_counts    (pass_counts),
    .pass_metric    (pass_metric),
    .pass_cycles    (pass_cycles),
    .drop_count     (drop_count),
    .lms_busy       (lms_busy),
    .load_busy      (load_busy)
  );

endmodule
