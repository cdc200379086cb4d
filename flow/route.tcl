# Routing of the ffe block: global routing, timing and antenna repair, detailed routing

source flow/settings.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $results/3_cts.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
apply_corner_rc slow
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Keep-out
# The fuse bank's corner must stay empty on every layer. The floorplan blocks it for placement
# and on every routing and cut layer, and routing starts only while all of that holds.
set keepout [list 0 0 [expr {round($keepout_width * $dbu)}] [expr {round($keepout_height * $dbu)}]]
proc covers {box area} {
  lassign $area x1 y1 x2 y2
  return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  set covered 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer && [covers [$obstruction getBBox] $keepout]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_layers [$layer getName]
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $keepout]} {
    set placement_blocked 1
  }
}
if {[llength $open_layers] || !$placement_blocked} {
  error "keep-out not blocked: placement [expr {$placement_blocked ? "blocked" : "open"}], open layers: $open_layers"
}

# Global routing
# Metal2 and Metal3 lose most capacity, since crowding them slows detailed routing most.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
file mkdir $results/reports
global_route -congestion_report_file $results/reports/4_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Timing repair on the global routes
# Setup reads worse on global routes than on the placement, and repair after detailed routing is
# slow, so both checks are repaired here with a margin.
set setup_margin 0.05
set hold_margin 0.1
global_route -start_incremental
repair_design
set masters_before [setup_repair_before]
repair_timing -setup -setup_margin $setup_margin
setup_repair_mark $masters_before "global routing"
if {[giveback_set]} {
  report_worst_slack -max
  give_back_setup_repair $setup_giveback_floor
  # Taking out buffers joins their nets: on C0's first build with the give-back, sign-off found
  # 160 pins over the fanout limit of 8 and a few over the capacitance and slew limits. The
  # electrical limits are repaired again, ahead of hold repair.
  repair_design
  report_worst_slack -max
}
corner_rc_estimate fast -global_routing
repair_timing -hold -hold_margin $hold_margin
corner_rc_estimate slow -global_routing
detailed_placement
check_placement
global_route -end_incremental

# Antennas
repair_antennas sg13g2_antennanp
global_connect
check_antennas

estimate_parasitics -global_routing
foreach corner {slow fast} {
  corner_rc_estimate $corner -global_routing
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
corner_rc_estimate slow -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_wire_length -global_route -summary
report_design_area
write_db $results/4_1_global_route.odb

# Detailed routing
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/reports/4_route_drc.rpt -verbose 1
check_antennas
report_wire_length -detailed_route -summary

# The database and DEF come before extraction, which drops the router's patches.
write_db $results/4_route.odb
write_def $results/4_route.def

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/4_route.spef
read_corner_spef $results/4_route.spef {slow fast}
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
