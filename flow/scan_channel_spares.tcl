# Spares in the channel of the scan pins, in the requirements' outline (revisions A0, B0 and C0):
# A0's placement hook (PLACE_HOOK), and sourced by B0's and C0's, ahead of global placement
#
# The eight scan inputs and other pins of the south edge lie in the channel between the second
# and third capture SRAMs, which a soft placement blockage keeps free of logic in global
# placement, while port buffers and their repair buffers stay there, beside their pins. The grid
# of spare clusters that flow/place.tcl lays after global placement has a point in this channel,
# but legal placement moved that cluster out of the blockage: in C0's first build a scan-input
# buffer there lay 107 um from the nearest cluster, and in B0's build after the register port's
# reset change a repair inverter lay 108.5 um from it, as did A0's scan-input buffer at 104.1 um
# once its scan inputs were buffered, beyond the reach of 100 um. One cluster is
# therefore placed in the channel before global placement, in the rows from 40 um above the
# core's south edge, and fixed there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set scan_pin_x {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend scan_pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[llength $scan_pin_x] != 8} {
  error "place_hook: [llength $scan_pin_x] scan inputs, not 8"
}
set pin_x [expr {[tcl::mathop::+ {*}$scan_pin_x] / 8}]
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $pin_x && $pin_x < [$box xMax] && [$box yMin] >= [$core yMin] + 40 * $dbu} {
    lappend channel_rows [list [$box yMin] $row]
  }
}
set channel_rows [lsort -integer -index 0 $channel_rows]
if {[llength $channel_rows] == 0} {
  error "place_hook: no row in the channel of the scan pins"
}
set cells [insert_spare_cluster spare_900 [row_list] [expr {$pin_x / double($dbu)}] 40.0 $spare_grid_kind]
set row_index 0
lassign [lindex $channel_rows $row_index] row_y row
set row_box [$row getBBox]
set x [$row_box xMin]
foreach cell $cells {
  set width [[$cell getMaster] getWidth]
  if {$x + $width > [$row_box xMax]} {
    incr row_index
    if {$row_index >= [llength $channel_rows]} {
      error "place_hook: the spare cluster does not fit the channel of the scan pins"
    }
    lassign [lindex $channel_rows $row_index] row_y row
    set row_box [$row getBBox]
    set x [$row_box xMin]
  }
  $cell setOrient [$row getOrient]
  $cell setLocation $x $row_y
  $cell setPlacementStatus FIRM
  incr x $width
}
puts [format "place_hook: one spare cluster of %d cells fixed in the channel of the scan pins, rows from %.2f um" \
  [llength $cells] [expr {[lindex $channel_rows 0 0] / double($dbu)}]]
