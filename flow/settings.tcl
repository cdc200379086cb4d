# Layout settings of the ffe block, by stage of the flow

# Outline
# The die is twice as wide as tall. Its width is set again at RTL freeze from the placed design,
# and DIE_WIDTH tries another width without changing this file.
set die_width 2640.0
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  set die_width $::env(DIE_WIDTH)
}
set die_height [expr {$die_width / 2.0}]
set core_margin 7.56

# Utilisation with spares, over the core less the keep-out
set utilisation_target 62.0
set utilisation_tolerance 1.0

# Keep-out for the AFE trim fuse bank, southwest corner of the die
set keepout_width [expr {0.2 * $die_width}]
set keepout_height [expr {0.3 * $die_height}]

# Macros
set macro_halo 15.0
set margin_macro RM_IHPSG13_2P_256x16_c2_bm_bist
set capture_macro RM_IHPSG13_1P_256x16_c2_bm_bist
set store_macro RM_IHPSG13_1P_64x64_c2_bm_bist
set margin_macro_gap 60.0
set capture_channel 120.0
set macro_min_gap 40.0

# Tracks, the same pitches on Metal1 to Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pins
set pin_layer_horizontal $::env(IO_PLACER_H)
set pin_layer_vertical $::env(IO_PLACER_V)

# Power grid
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 16.0
set sram_grid_halo 5.0
set top_strap_layer TopMetal1
set top_strap_width 4.0
set top_strap_pitch 50.4

# Routing layers
set signal_layers "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"

# Scan
set scan_cell sg13g2_sdfrbpq_1
set lockup_cell sg13g2_dllrq_1
set scan_chains 8
set scan_band_height 30.0

# Spares
set spare_pitch 120.0
set spare_flop $scan_cell
set spare_gates {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_4}
set spare_flops_per_cluster 2
set spare_reach 100.0
set spare_share_pct 2.0
set spare_place_reach 85.0

# More clusters beside the cursor taps of each FIR strip and beside the register file
set spare_extra_sites {
  {^u_fir0\.tap\\?\[[2-4]\\?\]\.}
  {^u_fir1\.tap\\?\[[2-4]\\?\]\.}
  {^u_fir2\.tap\\?\[[2-4]\\?\]\.}
  {^u_fir3\.tap\\?\[[2-4]\\?\]\.}
  {^u_regs\.}
}

# Placement
set place_density 0.70
