# Hold repair of the routed ffe block on extracted wires, with incremental routing

source flow/settings.tcl
source flow/extraction.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $results/4_route.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
apply_corner_rc slow
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
file mkdir $results/reports

# Extracted wires at the slow and fast corners
# The extraction rules hold one process model, so one extraction serves both corners, each
# with its own capacitance where CORNER_RC scales it.
proc read_extracted_wires {spef} {
  extract_routed $spef
  foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}

proc report_corners {} {
  foreach corner {slow fast} {
    puts [format "%s corner: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
      [expr {[sta::worst_slack_scene [get_scenes $corner] max] * 1e9}] [expr {[sta::worst_slack_scene [get_scenes $corner] min] * 1e9}]]
  }
}

define_process_corner -ext_model_index 0 X
read_extracted_wires $results/4_route.spef
report_corners
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}

# Pins of every signal net and the master of every cell, to find what the repair changes
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins $block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Hold repair
# Setup is kept, and no cell is moved. Global routing follows the edits, so that new and
# changed nets get guides.
set hold_margin 0.03
global_route -start_incremental
apply_corner_rc fast
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

# Legal placement of the new and resized cells alone
set unchanged {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of the nets whose pins changed or moved
set touched {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] new or resized cells, [llength $touched] nets routed again"
global_route -end_incremental

# Detailed routing of the touched nets
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/reports/4_2_eco_drc.rpt -verbose 1

# Antennas
# Rerouted nets can break the antenna rules again, so repair and route until none is left.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp
  global_connect
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/reports/4_2_eco_drc.rpt -verbose 1
  incr antenna_rounds
}
global_connect
set antenna_violations [check_antennas]
set router_violations [[$block findMarkerCategory DRC] getMarkerCount]
report_wire_length -detailed_route -summary

# The database and DEF come before extraction, which drops the router's patches.
write_db $results/4_2_eco.odb
write_def $results/4_2_eco.def

# Timing on extracted wires
read_extracted_wires $results/4_2_eco.spef
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Tie nets against the fanout limit
set tie_loads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set tie_loads [expr {max($tie_loads, [llength [[$iterm getNet] getITerms]] - 1)}]
    }
  }
}

report_corners
puts "eco: $router_violations router violations, $antenna_violations antenna violations, largest tie net fanout $tie_loads"
report_design_area
if {$router_violations > 0 || $antenna_violations > 0} {
  error "the repaired design has $router_violations router and $antenna_violations antenna violations"
}
