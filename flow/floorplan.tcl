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

# A soft placement blockage, in um
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [microns_to_dbu $x1] [microns_to_dbu $y1] [microns_to_dbu $x2] [microns_to_dbu $y2]]
  $blockage setSoft
}

# The bits of a bus, as pin names
proc bus_bits {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Macros and the channels between them, by outline: the requirements' outline, or the square
# outline of revision D0 (OUTLINE=square) in D0's own script
if {$outline eq "square"} {
  source d0/macros.tcl
} else {
  source flow/macros.tcl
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

# Pin regions, by outline
if {$outline eq "square"} {
  source d0/pins.tcl
} else {
  source flow/pins.tcl
}

# A revision for a place whose pins the chip has fixed takes them from a placement file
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
