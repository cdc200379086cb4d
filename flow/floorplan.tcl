# Floorplan of the ffe block: outline, keep-out, macros, pins and power grid

source flow/settings.tcl
source flow/scan.tcl
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)

# Scan flops
# Every flop becomes a scan flop ahead of the power grid, and ahead of the constraints,
# whose exceptions name the new flops.
replace_scan_flops $scan_cell scan_en

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Outline
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Tracks
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Keep-out
# No cell, wire or grid shape may enter the fuse bank's corner, on any layer.
proc microns_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set keepout [list 0 0 [microns_to_dbu $keepout_width] [microns_to_dbu $keepout_height]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

# Macros by kind and owner
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}
proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set margin_macros [macros_of $margin_macro]
set capture_macros [macros_of $capture_macro]
set store_macros [macros_of $store_macro]
if {[llength $margin_macros] != 4 || [llength $capture_macros] != 8 || [llength $store_macros] != 1} {
  error "expected 4, 8 and 1 macros, found [llength $margin_macros], [llength $capture_macros] and [llength $store_macros]"
}

# Histograms along the north edge, pins facing the margin logic below
# Pair 3's memory is flush with the east end, and the register port takes the west part of the edge.
lassign [macro_size [lindex $margin_macros 0]] margin_width margin_height
set north_row_y [expr {$core_top - $margin_height}]
foreach inst $margin_macros {
  if {![regexp {u_mgn(\d)} [$inst getName] -> pair]} {
    error "[$inst getName] belongs to no margin monitor"
  }
  set x [expr {$core_right - (4 - $pair) * $margin_width - (3 - $pair) * $margin_macro_gap}]
  place_at $inst $x $north_row_y R0
}
set north_row_left [expr {$core_right - 4 * $margin_width - 3 * $margin_macro_gap}]

# LMS store, flush with the south edge at the east, pins facing north
set store [lindex $store_macros 0]
lassign [macro_size $store] store_width store_height
set store_x [expr {$core_right - $store_width}]
place_at $store $store_x $core_bottom MX

# Capture memories, one column per pair between the keep-out and the store
# The lower row (buffer 0) faces up and the upper row (buffer 1) faces down, across the capture logic channel.
lassign [macro_size [lindex $capture_macros 0]] capture_width capture_height
set capture_gap [expr {($store_x - $keepout_width - 4 * $capture_width) / 5.0}]
set upper_row_y [expr {$core_bottom + $capture_height + $capture_channel}]
foreach inst $capture_macros {
  if {![regexp {u_cap(\d)} [$inst getName] -> pair]} {
    error "[$inst getName] belongs to no capture unit"
  }
  dict lappend capture_pairs $pair $inst
}
dict for {pair insts} $capture_pairs {
  set x [expr {$keepout_width + $capture_gap + $pair * ($capture_width + $capture_gap)}]
  place_at [lindex $insts 0] $x $core_bottom MX
  place_at [lindex $insts 1] $x $upper_row_y R0
}

# Channels between macros of one row
# Soft blockages keep the global placer out of these channels, whose mouths would crowd.
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [microns_to_dbu $x1] [microns_to_dbu $y1] [microns_to_dbu $x2] [microns_to_dbu $y2]]
  $blockage setSoft
}
for {set pair 0} {$pair < 3} {incr pair} {
  set x [expr {$north_row_left + ($pair + 1) * $margin_width + $pair * $margin_macro_gap}]
  soft_blockage $x $north_row_y [expr {$x + $margin_macro_gap}] $core_top
}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$keepout_width + $capture_gap + $pair * ($capture_width + $capture_gap) + $capture_width}]
  soft_blockage $x $core_bottom [expr {$x + $capture_gap}] [expr {$core_bottom + $capture_height}]
  if {$pair < 3} {
    soft_blockage $x $upper_row_y [expr {$x + $capture_gap}] [expr {$upper_row_y + $capture_height}]
  }
}

# Rows around macros and the keep-out
# The cells' well and implant shapes reach past their outlines, so a row that comes within that
# reach of the keep-out starts east of it by that much, on the next site.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set cell_gds [lsearch -all -inline $::env(GDS_FILES) *stdcell*]
lassign [exec $::env(PYTHON_EXE) flow/cell_overhang.py $::env(PLATFORM_DIR)/sg13g2.map {*}$cell_gds] overhang
puts "cells reach $overhang um beyond their outlines"
set row_limit_x [expr {[lindex $keepout 2] + [microns_to_dbu $overhang]}]
set row_limit_y [expr {[lindex $keepout 3] + [microns_to_dbu $overhang]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $row_limit_y || [$box xMin] >= $row_limit_x} continue
  set site [$row getSite]
  set start [expr {$row_limit_x + [$site getWidth] - 1 - ($row_limit_x - 1 - [$box xMin]) % [$site getWidth]}]
  set sites [expr {([$box xMax] - $start) / [$site getWidth]}]
  if {$sites > 0} {
    odb::dbRow_create $block "[$row getName]_east" $site $start [$box yMin] [$row getOrient] [$row getDirection] $sites [$site getWidth]
  }
  odb::dbRow_destroy $row
}

# FIR strips, pair 0 at the top, between the keep-out's top and the histogram row
set band_bottom $keepout_height
set band_top [expr {$north_row_y - $macro_halo}]
set strip_height [expr {($band_top - $band_bottom) / 4.0}]

# Pins of each pair, level with its FIR strip
proc bus_bits {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
for {set pair 0} {$pair < 4} {incr pair} {
  set top [expr {$band_top - $pair * $strip_height}]
  set bottom [expr {$top - $strip_height}]
  set west_pins [concat "afe_valid\[$pair\]" [bus_bits afe_data [expr {8 * $pair}] [expr {8 * $pair + 7}]]]
  set east_pins [concat "dfe_valid\[$pair\]" [bus_bits dfe_data [expr {10 * $pair}] [expr {10 * $pair + 9}]] \
    "slc_valid\[$pair\]" [bus_bits slc_dec [expr {8 * $pair}] [expr {8 * $pair + 7}]] \
    [bus_bits slc_err [expr {8 * $pair}] [expr {8 * $pair + 7}]]]
  set_io_pin_constraint -pin_names $west_pins -region left:[expr {$bottom + 10}]-[expr {$top - 10}]
  set_io_pin_constraint -pin_names $east_pins -region right:[expr {$bottom + 10}]-[expr {$top - 10}]
}

# Core clock and reset on the west edge, midway up the FIR band
set band_middle [expr {($band_top + $band_bottom) / 2.0}]
set_io_pin_constraint -pin_names {clk rst_n} -region left:[expr {$band_middle - 10}]-[expr {$band_middle + 10}]

# Register port and management clock on the north edge, west of the histograms
set north_pins [concat reg_req reg_wr reg_ack mclk mrst_n [bus_bits reg_addr 0 7] [bus_bits reg_wdata 0 15] [bus_bits reg_rdata 0 15]]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$core_left + 20}]-[expr {$north_row_left - 20}]

# Test pins on the south edge, in the channel between the second and third capture columns
set test_x [expr {$keepout_width + 2 * ($capture_width + $capture_gap)}]
set test_pins [concat scan_en test_mode [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]
set_io_pin_constraint -pin_names $test_pins -region bottom:[expr {$test_x + $macro_halo}]-[expr {$test_x + $capture_gap - $macro_halo}]

# A later revision for the same place in the chip takes its pins from a placement file instead
if {[info exists ::env(PIN_PLACEMENT)] && $::env(PIN_PLACEMENT) ne ""} {
  source $::env(PIN_PLACEMENT)
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# Power grid
source flow/pdn.tcl

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
report_design_area
