# Placement of the ffe block: global placement, spares, scan chains, repair and legal placement

source flow/settings.tcl
source flow/scan.tcl
source flow/spares.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)

read_db $results/1_floorplan.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set ::scan_enable_free 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
apply_corner_rc slow
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# A revision's own placement steps ahead of global placement (PLACE_HOOK, a Tcl file)
if {[info exists ::env(PLACE_HOOK)] && $::env(PLACE_HOOK) ne ""} {
  source $::env(PLACE_HOOK)
}

# Global placement
global_placement -timing_driven -density $place_density
if {[info procs place_hook_after_global_placement] ne ""} {
  place_hook_after_global_placement
}
write_db $results/2_1_global_place.odb

# Port buffers
# Sign-off wants a buffer between every switching port and its logic. The pin registers stay
# at their pins, with the buffer in between. They go in ahead of the spares, whose reach is
# measured to every cell: inserted after them, one input buffer at the east edge lay 116 um
# from the nearest cluster.
buffer_ports -inputs -outputs

# With KEEP_PORT_BUFFERS set, the port buffers are kept from the repairs, which can otherwise
# take a port buffer out on a short path and leave the port on its logic: those of every port
# with 1, or of the ports that it names.
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS) ne ""} {
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$::env(KEEP_PORT_BUFFERS) ne "1" && [$bterm getName] ni $::env(KEEP_PORT_BUFFERS)} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "port buffers kept from repair: $kept"
}

# Spare clusters on a grid, and beside the cursor taps and the register file
set rows [row_list]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set centres {}
for {set y [expr {[$core yMin] / double($dbu) + $spare_pitch / 2}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {[$core xMin] / double($dbu) + $spare_pitch / 2}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $spare_pitch}]} {
    lappend centres [cluster_centre [insert_spare_cluster spare_[llength $centres] $rows $x $y $spare_grid_kind]]
  }
}
foreach pattern $spare_extra_sites {
  lappend centres [cluster_centre [insert_spare_cluster spare_[llength $centres] $rows {*}[centre_of $pattern]]]
}

# More clusters where cells lie beyond the reach, with room for legal placement and repair
# A place that no free row within the reach can serve is reported and left.
set skipped {}
set targets [spare_targets]
while {1} {
  lassign [farthest_from_spares $centres $spare_place_reach $skipped $targets] distance x y
  if {$distance == 0.0} break
  set centre [cluster_centre [insert_spare_cluster spare_[llength $centres] $rows $x $y $spare_grid_kind]]
  lappend centres $centre
  set reached [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
  puts [format "spares: a cell at (%.0f, %.0f) lay %.0f um from the nearest cluster, now %.0f um" $x $y $distance $reached]
  if {$reached > $spare_place_reach} {
    lappend skipped [list $x $y]
  }
}
puts "spares: [llength $centres] clusters"

# A place that no cluster reaches holds no cell: repair and legal placement put buffers where
# no cell stood at global placement, and A0's rebuild after the register port's reset change
# left a repair buffer of a north pin's net 126 um from the nearest cluster, at the top of the
# channel between two histogram SRAMs. Each skipped place gets a placement blockage over the
# search's 20 um exclusion around it, inside the core.
foreach place $skipped {
  lassign $place x y
  set x1 [expr {max([$core xMin], int(round(($x - 20.0) * $dbu)))}]
  set y1 [expr {max([$core yMin], int(round(($y - 20.0) * $dbu)))}]
  set x2 [expr {min([$core xMax], int(round(($x + 20.0) * $dbu)))}]
  set y2 [expr {min([$core yMax], int(round(($y + 20.0) * $dbu)))}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  puts [format "spares: no cell within 20 um of (%.0f, %.0f), which no cluster reaches" $x $y]
}

# Scan chains
stitch_scan_chains $scan_chains $lockup_cell $scan_band_height

# The constraints name the lockup latches, which exist only from here on.
read_sdc $::env(SDC_FILE)

# Repair and legal placement
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
set masters_before [setup_repair_before]
repair_timing -setup
setup_repair_mark $masters_before placement
detailed_placement
check_placement

report_worst_slack -max
report_tns
report_design_area
write_db $results/2_place.odb
write_def $results/2_place.def
