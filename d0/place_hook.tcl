# Revision D0: placement steps ahead of global placement, sourced by flow/place.tcl (PLACE_HOOK)
#
# The core reset synchroniser is fixed at the centre of the FIR band, half way across the core
# and half way up the band, as in revision C0, so that its buffered tree reaches the taps at
# both ends of every strip with the same wire (specification, section "Revision D0").

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {[[$block getDieArea] yMin] + round(($fir_band_bottom + $fir_band_top) / 2.0 * $dbu)}]

# Snap to a row's origin and the site grid
set row_found ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $centre_y && $centre_y < [$box yMax] && [$box xMin] <= $centre_x && $centre_x < [$box xMax]} {
    set row_found $row
  }
}
if {$row_found eq ""} {
  error "place_hook: no row at the centre of the FIR band"
}
set site_width [[$row_found getSite] getWidth]
set row_y [[$row_found getBBox] yMin]
set x [expr {[[$row_found getBBox] xMin] + (($centre_x - [[$row_found getBBox] xMin]) / $site_width) * $site_width}]

set placed 0
foreach name {u_core_rst_sync.first_q$_DFF_PN0_ u_core_rst_sync.second_q$_DFF_PN0_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "place_hook: no instance $name"
  }
  $inst setOrient [$row_found getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] + 4 * $site_width}]
  incr placed
}
puts [format "place_hook: core reset synchroniser, %d flops, at (%.1f, %.1f) um, the centre of the FIR band" \
  $placed [expr {$centre_x / double($dbu)}] [expr {$row_y / double($dbu)}]]

# Scan chain ends
# As in revision C0, no chain ends on a flop without reset, so that every scan output is known
# after reset (the product registers have no reset).
set ::scan_end_with_reset 1
