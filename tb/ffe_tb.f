+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
rtl/ffe_sync.v
rtl/ffe_rst_sync.v
rtl/ffe_cg.v
rtl/ffe_mem_sp256x16.v
rtl/ffe_mem_2p256x16.v
rtl/ffe_mem_sp64x64.v
rtl/ffe_in.v
rtl/ffe_fir.v
rtl/ffe_cap.v
rtl/ffe_lms_lane.v
rtl/ffe_lms.v
rtl/ffe_store_loader.v
rtl/ffe_store.v
rtl/ffe_prune.v
rtl/ffe_margin.v
rtl/ffe_regs_front.v
rtl/ffe_regs_file.v
rtl/ffe_regs.v
rtl/ffe.v
tb/ffe_tb.sv
