# Layout settings of the ffe block, by stage of the flow

# Outline
# The die is twice as wide as tall, fixed at RTL freeze from the routed design of the first full
# pass (2,640 x 1,320 um), where 1,534,219 um2 of standard cells, spares included, and
# 505,588 um2 of SRAMs read 63.3% of the core less the keep-out. At 2,670 x 1,335 um the core is
# 2,654.88 x 1,319.22 um (5,531 sites by 349 rows), 3,295,511 um2 once the keep-out's 206,859 um2
# in it is taken off, which puts those cells at 61.9%; the larger die's longer wires add a few
# more. (2,680 um read 61.6% in a trial.) DIE_WIDTH tries another width without changing this file.
set die_width 2670.0
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  set die_width $::env(DIE_WIDTH)
}
set die_height [expr {$die_width / 2.0}]
set core_margin 7.56

# Utilisation with spares, over the core less the keep-out. The finished design is held to the
# target within half a point. The placed design lies below it by what the clock tree, repairs,
# port buffers and antenna diodes add later (1.5 points in the first full pass), and is held
# between the target less 2.5 points and the target.
set utilisation_target 62.0
set utilisation_tolerance 0.5
set utilisation_placed_growth 2.5

# Keep-out for the AFE trim fuse bank, southwest corner of the die
set keepout_width_fraction 0.2
set keepout_height_fraction 0.3
set keepout_width [expr {$keepout_width_fraction * $die_width}]
set keepout_height [expr {$keepout_height_fraction * $die_height}]

# Square outline of revision D0 (OUTLINE=square), the second chip's slot (specification, section
# "Revision D0"). The fuse bank keeps its size, 534 x 400.5 um at the southwest corner, whatever
# the die's size, so the keep-out is fixed in um and its fractions follow from the die. The first
# layout took 1,898 x 1,898 um, where C0's finished cells and macros of release 1.3 come to 62%
# of the core outside the keep-out. D0's own first routed design there held 1,566,440 um2 of
# standard cells and 505,588 um2 of SRAMs, 62.09% of the core less the keep-out (3,336,994 um2);
# 62.0% needs 3,341,981 um2, 2.65 um more core width at the same 498 rows, so the die is fixed at
# 1,900.5 um a side (2.40 um more core, five sites), 62.01% on those cells. DIE_WIDTH tries
# another size. The FIR band lies between the
# rows above the store, whose place is fixed by the keep-out, and the margin logic under the lower
# row of histogram SRAMs, whose place follows the north edge.
set outline requirements
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  if {$::env(OUTLINE) ne "square"} {
    error "OUTLINE is square or empty, not $::env(OUTLINE)"
  }
  set outline square
  set die_width 1900.5
  if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
    set die_width $::env(DIE_WIDTH)
  }
  set die_height $die_width
  set keepout_width 534.0
  set keepout_height 400.5
  set keepout_width_fraction [expr {$keepout_width / $die_width}]
  set keepout_height_fraction [expr {$keepout_height / $die_height}]
  set fir_band_bottom 560.0
  set fir_band_top [expr {$die_height - 468.0}]
}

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

# Reduced clusters (SPARE_CLUSTERS=reduced, revision C0): the clusters of the grid, of the scan
# pins' channel and those added for reach hold one scan flop and one gate of each kind that A1's
# metal-only change used (18 AND2, 5 MUX2, 5 OR2, 5 INV, 4 BUF_4, 2 NOR2, 1 NAND2 and a scan
# flop), 156 um2 with their ties against 254 um2 for a whole cluster. The clusters beside the
# register file and the cursor taps, where that change took 23 gates, stay whole. Spares are
# then held to at least 2.5% of cell area, which leaves room for a change of A1's size to be
# built from several clusters.
set spare_gates_reduced {sg13g2_and2_1 sg13g2_mux2_1 sg13g2_or2_1 sg13g2_inv_1 sg13g2_buf_4 sg13g2_nor2_1 sg13g2_nand2_1}
set spare_flops_reduced 1
set spare_grid_kind whole
if {[info exists ::env(SPARE_CLUSTERS)] && $::env(SPARE_CLUSTERS) ne ""} {
  if {$::env(SPARE_CLUSTERS) ne "reduced"} {
    error "SPARE_CLUSTERS is reduced or empty, not $::env(SPARE_CLUSTERS)"
  }
  set spare_grid_kind reduced
  set spare_share_pct 2.5
}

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

# Wires by corner (CORNER_RC)
source flow/corner_rc.tcl

# Setup repair given back (SETUP_GIVEBACK) above this slack on global routes at the slow corner
# with maximum RC. On C0's build with the corner wires and without give-back, the endpoints that
# kept 0.2 to 0.4 ns on global routes lost at most 0.109 ns by the finished design (0.145 ns from
# 0.4 to 0.6 ns), so a path given back to 0.25 ns keeps about 0.14 ns.
set setup_giveback_floor 0.25
if {[info exists ::env(SETUP_GIVEBACK_FLOOR)] && $::env(SETUP_GIVEBACK_FLOOR) ne ""} {
  set setup_giveback_floor $::env(SETUP_GIVEBACK_FLOOR)
}
source flow/giveback.tcl
