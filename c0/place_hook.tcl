# Revision C0: placement steps ahead of global placement, sourced by flow/place.tcl (PLACE_HOOK)
#
# The core reset synchroniser is fixed at the centre of the FIR band, between the row of
# histogram SRAMs along the north edge and the capture SRAMs in the south, half way across the
# core, so that its buffered tree reaches both ends of the band with the same wire. Recovery to
# the far taps keeps only about 0.07 ns at 5.555 ns with B0's placement (specification, section
# "Revision C0").

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set band_bottom ""
set band_top ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $capture_macro} {
    if {$band_bottom eq "" || [$box yMax] > $band_bottom} {
      set band_bottom [$box yMax]
    }
  } elseif {$master eq $margin_macro} {
    if {$band_top eq "" || [$box yMin] < $band_top} {
      set band_top [$box yMin]
    }
  }
}
if {$band_bottom eq "" || $band_top eq "" || $band_top <= $band_bottom} {
  error "place_hook: no FIR band between the capture and histogram SRAMs"
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {($band_bottom + $band_top) / 2}]

# Snap to a row's origin and the site grid
set row_found ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $centre_y && $centre_y < [$box yMax]} {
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


# Spares in the channel of the scan pins (flow/scan_channel_spares.tcl)
source flow/scan_channel_spares.tcl

# Scan chain ends
# The product registers have no reset, so a chain that ended on one would show an unknown value
# at its scan output after reset until the tap's first valid sample: the four-state reset test
# of C0's first build saw scan_out[2] unknown in all 640 cycles it checks. The stitching ends no
# chain on a flop without reset.
set ::scan_end_with_reset 1
