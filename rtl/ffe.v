// Receive feed-forward equalizer and tap-pruning controller, four pairs
module ffe #(
  parameter TAPS = 26,
  parameter MAIN_CURSOR = 3
) (
  input         clk,
  input         rst_n,
  input  [3:0]  afe_valid,
  input  [31:0] afe_data,
  output [3:0]  dfe_valid,
  output [39:0] dfe_data,
  input  [3:0]  slc_valid,
  input  [31:0] slc_dec,
  input  [31:0] slc_err,
  input         mclk,
  input         mrst_n,
  input         reg_req,
  input         reg_wr,
  input  [7:0]  reg_addr,
  input  [15:0] reg_wdata,
  output        reg_ack,
  output [15:0] reg_rdata,
  input  [7:0]  scan_in,
  output [7:0]  scan_out,
  input         scan_en,
  input         test_mode
);

  // Resets and core status
  wire core_rst_n;
  wire mgmt_rst_n;
  wire core_up_m;
  reg  core_up;

  ffe_rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  ffe_rst_sync u_mgmt_rst_sync (
    .clk       (mclk),
    .rst_n_in  (mrst_n),
    .test_mode (test_mode),
    .rst_n_out (mgmt_rst_n)
  );

  // Core reset seen on mclk, asserted at once by rst_n and released after two mclk edges. It
  // clears the register port's front end (handshake, payload, reg_ack and reg_rdata) together
  // with its acknowledge and core-status synchronisers, so that no acknowledge rises on mclk once
  // rst_n is low and no mclk flop that it leaves running takes their outputs as data.
  wire mgmt_core_rst_n;

  ffe_rst_sync u_mgmt_core_rst_sync (
    .clk       (mclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (mgmt_core_rst_n)
  );

  // Management reset as a level on mclk, through a two-flop synchroniser with no reset of its
  // own. The front end's handshake state, req_m and reg_ack are cleared by it at mclk edges, so
  // that mrst_n changes asynchronously no flop whose output the core or the handshake takes as
  // data: the payload that the core copies is held through a management reset.
  wire mgmt_run_m;

  ffe_sync u_mgmt_run_sync (
    .clk   (mclk),
    .rst_n (1'b1),
    .d     (mrst_n),
    .q     (mgmt_run_m)
  );

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_up <= 1'b0;
    else
      core_up <= 1'b1;
  end

  ffe_sync u_core_up_sync (
    .clk   (mclk),
    .rst_n (mgmt_core_rst_n),
    .d     (core_up),
    .q     (core_up_m)
  );

  // Scan chains are stitched by the layout flow
  assign scan_out = 8'd0;

  // Register controls
  wire              lms_enable;
  wire              prune_enable;
  wire              capture_enable;
  wire [2:0]        mu_shift;
  wire [7:0]        energy_limit;
  wire [3:0]        arm_passes;
  wire [5:0]        tail_level;
  wire [15:0]       hold_limit;
  wire [15:0]       warn_limit;
  wire [15:0]       accept_limit;
  wire [4:0]        slicer_delay;
  wire              slicer_delay_wr;
  wire [3:0]        arm;
  wire              reg_load_req;
  wire [1:0]        reg_load_pair;

  // Input stage
  wire [3:0]        smp_valid;
  wire [31:0]       smp_data;
  wire [3:0]        err_valid;
  wire [31:0]       err_data;
  wire [3:0]        pair_valid;
  wire [63:0]       pair_data;
  wire [3:0]        pair_drop;
  wire [63:0]       drop_count;

  // Coefficient loading and prune masks
  wire [3:0]        coef_wr;
  wire [4:0]        coef_index;
  wire [19:0]       coef_data;
  wire [3:0]        coef_commit;
  wire [4*TAPS-1:0] mask;

  // Capture replay
  wire [3:0]        cap_full;
  wire [3:0]        cap_rd_en;
  wire [7:0]        cap_rd_addr;
  wire [3:0]        cap_rd_valid;
  wire [63:0]       cap_rd_data;
  wire [3:0]        cap_rd_done;

  // Store clients
  wire              store_ready;
  wire [63:0]       store_rdata;
  wire              lms_st_req;
  wire              lms_st_we;
  wire [5:0]        lms_st_addr;
  wire [63:0]       lms_st_wdata;
  wire              lms_st_gnt;
  wire              lms_st_rvalid;
  wire              prune_st_req;
  wire [5:0]        prune_st_addr;
  wire              prune_st_gnt;
  wire              prune_st_rvalid;
  wire              reg_st_req;
  wire              reg_st_we;
  wire [5:0]        reg_st_addr;
  wire [63:0]       reg_st_wdata;
  wire              reg_st_gnt;
  wire              reg_st_rvalid;
  wire              load_busy;

  // LMS results
  wire              lms_load_req;
  wire [1:0]        lms_load_pair;
  wire [3:0]        accepted;
  wire [63:0]       pass_counts;
  wire [63:0]       pass_metric;
  wire [15:0]       pass_cycles;
  wire              lms_busy;

  // Prune controller and margin monitors
  wire [3:0]        decided;
  wire [3:0]        changed;
  wire [3:0]        warn_q;
  wire [7:0]        prune_state;
  wire [3:0]        settled;
  wire [3:0]        swap;
  wire [3:0]        warn;
  wire [3:0]        hold;
  wire [3:0]        timeout;
  wire [15:0]       search_windows;
  wire [63:0]       tail_last;
  wire [63:0]       spread;
  wire [63:0]       peak;
  wire [63:0]       windows;

  ffe_in u_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .afe_valid    (afe_valid),
    .afe_data     (afe_data),
    .slc_valid    (slc_valid),
    .slc_dec      (slc_dec),
    .slc_err      (slc_err),
    .slicer_delay (slicer_delay),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .err_valid    (err_valid),
    .err_data     (err_data),
    .pair_valid   (pair_valid),
    .pair_data    (pair_data),
    .pair_drop    (pair_drop),
    .drop_count   (drop_count)
  );

  // Main FIR, one per pair
  ffe_fir #(
    .TAPS        (TAPS),
    .MAIN_CURSOR (MAIN_CURSOR)
  ) u_fir0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (smp_valid[0]),
    .in_data     (smp_data[7:0]),
    .coef_wr     (coef_wr[0]),
    .coef_index  (coef_index),
    .coef_data   (coef_data),
    .coef_commit (coef_commit[0]),
    .prune       (mask[TAPS-1:0]),
    .out_valid   (dfe_valid[0]),
    .out_data    (dfe_data[9:0])
  );

  ffe_fir #(
    .TAPS        (TAPS),
    .MAIN_CURSOR (MAIN_CURSOR)
  ) u_fir1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (smp_valid[1]),
    .in_data     (smp_data[15:8]),
    .coef_wr     (coef_wr[1]),
    .coef_index  (coef_index),
    .coef_data   (coef_data),
    .coef_commit (coef_commit[1]),
    .prune       (mask[2*TAPS-1:TAPS]),
    .out_valid   (dfe_valid[1]),
    .out_data    (dfe_data[19:10])
  );

  ffe_fir #(
    .TAPS        (TAPS),
    .MAIN_CURSOR (MAIN_CURSOR)
  ) u_fir2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (smp_valid[2]),
    .in_data     (smp_data[23:16]),
    .coef_wr     (coef_wr[2]),
    .coef_index  (coef_index),
    .coef_data   (coef_data),
    .coef_commit (coef_commit[2]),
    .prune       (mask[3*TAPS-1:2*TAPS]),
    .out_valid   (dfe_valid[2]),
    .out_data    (dfe_data[29:20])
  );

  ffe_fir #(
    .TAPS        (TAPS),
    .MAIN_CURSOR (MAIN_CURSOR)
  ) u_fir3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (smp_valid[3]),
    .in_data     (smp_data[31:24]),
    .coef_wr     (coef_wr[3]),
    .coef_index  (coef_index),
    .coef_data   (coef_data),
    .coef_commit (coef_commit[3]),
    .prune       (mask[4*TAPS-1:3*TAPS]),
    .out_valid   (dfe_valid[3]),
    .out_data    (dfe_data[39:30])
  );

  // Capture buffers, one per pair
  ffe_cap u_cap0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (capture_enable),
    .pair_valid (pair_valid[0]),
    .pair_data  (pair_data[15:0]),
    .pair_drop  (pair_drop[0]),
    .restart    (slicer_delay_wr),
    .full       (cap_full[0]),
    .rd_en      (cap_rd_en[0]),
    .rd_addr    (cap_rd_addr),
    .rd_valid   (cap_rd_valid[0]),
    .rd_data    (cap_rd_data[15:0]),
    .rd_done    (cap_rd_done[0])
  );

  ffe_cap u_cap1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (capture_enable),
    .pair_valid (pair_valid[1]),
    .pair_data  (pair_data[31:16]),
    .pair_drop  (pair_drop[1]),
    .restart    (slicer_delay_wr),
    .full       (cap_full[1]),
    .rd_en      (cap_rd_en[1]),
    .rd_addr    (cap_rd_addr),
    .rd_valid   (cap_rd_valid[1]),
    .rd_data    (cap_rd_data[31:16]),
    .rd_done    (cap_rd_done[1])
  );

  ffe_cap u_cap2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (capture_enable),
    .pair_valid (pair_valid[2]),
    .pair_data  (pair_data[47:32]),
    .pair_drop  (pair_drop[2]),
    .restart    (slicer_delay_wr),
    .full       (cap_full[2]),
    .rd_en      (cap_rd_en[2]),
    .rd_addr    (cap_rd_addr),
    .rd_valid   (cap_rd_valid[2]),
    .rd_data    (cap_rd_data[47:32]),
    .rd_done    (cap_rd_done[2])
  );

  ffe_cap u_cap3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (capture_enable),
    .pair_valid (pair_valid[3]),
    .pair_data  (pair_data[63:48]),
    .pair_drop  (pair_drop[3]),
    .restart    (slicer_delay_wr),
    .full       (cap_full[3]),
    .rd_en      (cap_rd_en[3]),
    .rd_addr    (cap_rd_addr),
    .rd_valid   (cap_rd_valid[3]),
    .rd_data    (cap_rd_data[63:48]),
    .rd_done    (cap_rd_done[3])
  );

  // Shadow LMS
  ffe_lms #(
    .TAPS        (TAPS),
    .MAIN_CURSOR (MAIN_CURSOR)
  ) u_lms (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .enable       (lms_enable),
    .mu_shift     (mu_shift),
    .accept_limit (accept_limit),
    .cap_full     (cap_full),
    .cap_rd_en    (cap_rd_en),
    .cap_rd_addr  (cap_rd_addr),
    .cap_rd_done  (cap_rd_done),
    .cap_rd_valid (cap_rd_valid),
    .cap_rd_data  (cap_rd_data),
    .mask         (mask),
    .store_ready  (store_ready),
    .st_req       (lms_st_req),
    .st_we        (lms_st_we),
    .st_addr      (lms_st_addr),
    .st_wdata     (lms_st_wdata),
    .st_gnt       (lms_st_gnt),
    .st_rvalid    (lms_st_rvalid),
    .st_rdata     (store_rdata),
    .load_req     (lms_load_req),
    .load_pair    (lms_load_pair),
    .accepted     (accepted),
    .pass_counts  (pass_counts),
    .pass_metric  (pass_metric),
    .pass_cycles  (pass_cycles),
    .busy         (lms_busy)
  );

  // Coefficient store and loader
  ffe_store #(
    .TAPS        (TAPS),
    .MAIN_CURSOR (MAIN_CURSOR)
  ) u_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ready         (store_ready),
    .lms_req       (lms_st_req),
    .lms_we        (lms_st_we),
    .lms_addr      (lms_st_addr),
    .lms_wdata     (lms_st_wdata),
    .lms_gnt       (lms_st_gnt),
    .lms_rvalid    (lms_st_rvalid),
    .prn_req       (prune_st_req),
    .prn_addr      (prune_st_addr),
    .prn_gnt       (prune_st_gnt),
    .prn_rvalid    (prune_st_rvalid),
    .reg_req       (reg_st_req),
    .reg_we        (reg_st_we),
    .reg_addr      (reg_st_addr),
    .reg_wdata     (reg_st_wdata),
    .reg_gnt       (reg_st_gnt),
    .reg_rvalid    (reg_st_rvalid),
    .rdata         (store_rdata),
    .lms_load_req  (lms_load_req),
    .lms_load_pair (lms_load_pair),
    .reg_load_req  (reg_load_req),
    .reg_load_pair (reg_load_pair),
    .load_busy     (load_busy),
    .coef_wr       (coef_wr),
    .coef_index    (coef_index),
    .coef_data     (coef_data),
    .coef_commit   (coef_commit)
  );

  // Prune controller
  ffe_prune #(
    .TAPS        (TAPS),
    .MAIN_CURSOR (MAIN_CURSOR)
  ) u_prune (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .enable       (prune_enable),
    .energy_limit (energy_limit),
    .arm_passes   (arm_passes),
    .arm          (arm),
    .accepted     (accepted),
    .swap         (swap),
    .warn         (warn),
    .hold         (hold),
    .timeout      (timeout),
    .store_ready  (store_ready),
    .st_req       (prune_st_req),
    .st_addr      (prune_st_addr),
    .st_gnt       (prune_st_gnt),
    .st_rvalid    (prune_st_rvalid),
    .st_rdata     (store_rdata),
    .mask         (mask),
    .decided      (decided),
    .changed      (changed),
    .warn_q       (warn_q),
    .state        (prune_state),
    .settled      (settled)
  );

  // Margin monitors, one per pair
  ffe_margin u_mgn0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .err_valid      (err_valid[0]),
    .err_data       (err_data[7:0]),
    .tail_level     (tail_level),
    .hold_limit     (hold_limit),
    .warn_limit     (warn_limit),
    .decided        (decided[0]),
    .changed        (changed[0]),
    .arm            (arm[0]),
    .ready          (),
    .swap           (swap[0]),
    .warn           (warn[0]),
    .hold           (hold[0]),
    .tail_last      (tail_last[15:0]),
    .spread         (spread[15:0]),
    .peak           (peak[15:0]),
    .windows        (windows[15:0]),
    .timeout        (timeout[0]),
    .search_windows (search_windows[3:0])
  );

  ffe_margin u_mgn1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .err_valid      (err_valid[1]),
    .err_data       (err_data[15:8]),
    .tail_level     (tail_level),
    .hold_limit     (hold_limit),
    .warn_limit     (warn_limit),
    .decided        (decided[1]),
    .changed        (changed[1]),
    .arm            (arm[1]),
    .ready          (),
    .swap           (swap[1]),
    .warn           (warn[1]),
    .hold           (hold[1]),
    .tail_last      (tail_last[31:16]),
    .spread         (spread[31:16]),
    .peak           (peak[31:16]),
    .windows        (windows[31:16]),
    .timeout        (timeout[1]),
    .search_windows (search_windows[7:4])
  );

  ffe_margin u_mgn2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .err_valid      (err_valid[2]),
    .err_data       (err_data[23:16]),
    .tail_level     (tail_level),
    .hold_limit     (hold_limit),
    .warn_limit     (warn_limit),
    .decided        (decided[2]),
    .changed        (changed[2]),
    .arm            (arm[2]),
    .ready          (),
    .swap           (swap[2]),
    .warn           (warn[2]),
    .hold           (hold[2]),
    .tail_last      (tail_last[47:32]),
    .spread         (spread[47:32]),
    .peak           (peak[47:32]),
    .windows        (windows[47:32]),
    .timeout        (timeout[2]),
    .search_windows (search_windows[11:8])
  );

  ffe_margin u_mgn3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .err_valid      (err_valid[3]),
    .err_data       (err_data[31:24]),
    .tail_level     (tail_level),
    .hold_limit     (hold_limit),
    .warn_limit     (warn_limit),
    .decided        (decided[3]),
    .changed        (changed[3]),
    .arm            (arm[3]),
    .ready          (),
    .swap           (swap[3]),
    .warn           (warn[3]),
    .hold           (hold[3]),
    .tail_last      (tail_last[63:48]),
    .spread         (spread[63:48]),
    .peak           (peak[63:48]),
    .windows        (windows[63:48]),
    .timeout        (timeout[3]),
    .search_windows (search_windows[15:12])
  );

  // Register port. The warning bits come from the prune controller's registered copy, which
  // the next revision's cursor-tap override also uses.
  ffe_regs #(
    .TAPS        (TAPS),
    .MAIN_CURSOR (MAIN_CURSOR)
  ) u_regs (
    .mgmt_core_rst_n (mgmt_core_rst_n),
    .mclk           (mclk),
    .mgmt_rst_n     (mgmt_rst_n),
    .mgmt_run_m     (mgmt_run_m),
    .core_up_m      (core_up_m),
    .reg_req        (reg_req),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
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
    .load_req       (reg_load_req),
    .load_pair      (reg_load_pair),
    .st_req         (reg_st_req),
    .st_we          (reg_st_we),
    .st_addr        (reg_st_addr),
    .st_wdata       (reg_st_wdata),
    .st_gnt         (reg_st_gnt),
    .st_rvalid      (reg_st_rvalid),
    .st_rdata       (store_rdata),
    .store_ready    (store_ready),
    .timeout        (timeout),
    .warn           (warn_q),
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
