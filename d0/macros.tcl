# Macros of revision D0 in the square outline (OUTLINE=square), sourced by flow/floorplan.tcl
# (specification, section "Revision D0").
#
# South band: the 64x64 store above the fuse bank from the west edge, MX, so that its one long
# pin edge faces north, away from the keep-out, toward the rows of its read and input registers,
# the arbiter, the loader and the prune controller; the eight capture memories east of the
# keep-out in two rows of four across the capture logic channel, the lower row MX and the upper
# row R0, each facing the channel. North-east: the four histogram memories as two rows of two,
# both rows R0 with their pins facing south, the upper row flush with the north edge; the
# channel between the rows holds the margin logic of the upper row's pairs and the rows under
# the lower row that of the other two. Each pair's memory is chosen from the distance between
# its slc_err pins on the east edge and the place of its margin logic.

# Store
set store [lindex $store_macros 0]
lassign [macro_size $store] store_width store_height
set store_x $core_left
set store_y [expr {$keepout_height + $macro_halo}]
place_at $store $store_x $store_y MX
puts [format "store %s at (%.2f, %.2f) um, MX, pins facing north" [$store getName] $store_x $store_y]

# Capture memories, one column per pair from the keep-out's east side plus a halo
# The soft blockages between the columns keep the placer out of the gaps, which stay open as
# routing channels from the capture logic channel to the band above.
set capture_column_gap 60.0
lassign [macro_size [lindex $capture_macros 0]] capture_width capture_height
set capture_x0 [expr {$keepout_width + $macro_halo}]
set upper_row_y [expr {$core_bottom + $capture_height + $capture_channel}]
foreach inst $capture_macros {
  if {![regexp {u_cap(\d)} [$inst getName] -> pair]} {
    error "[$inst getName] belongs to no capture unit"
  }
  dict lappend capture_pairs $pair $inst
}
dict for {pair insts} $capture_pairs {
  set x [expr {$capture_x0 + $pair * ($capture_width + $capture_column_gap)}]
  place_at [lindex $insts 0] $x $core_bottom MX
  place_at [lindex $insts 1] $x $upper_row_y R0
}
set capture_right [expr {$capture_x0 + 4 * $capture_width + 3 * $capture_column_gap}]
for {set pair 0} {$pair < 3} {incr pair} {
  set x [expr {$capture_x0 + ($pair + 1) * $capture_width + $pair * $capture_column_gap}]
  soft_blockage $x $core_bottom [expr {$x + $capture_column_gap}] [expr {$core_bottom + $capture_height}]
  soft_blockage $x $upper_row_y [expr {$x + $capture_column_gap}] [expr {$upper_row_y + $capture_height}]
}
puts [format "capture memories from x = %.2f to %.2f um, rows at y = %.2f and %.2f um" \
  $capture_x0 $capture_right $core_bottom $upper_row_y]

# Histogram memories: the four places of the north-east block
lassign [macro_size [lindex $margin_macros 0]] margin_width margin_height
set margin_channel 120.0
set north_block_left [expr {$core_right - 2 * $margin_width - $margin_macro_gap}]
set upper_margin_y [expr {$core_top - $margin_height}]
set lower_margin_y [expr {$upper_margin_y - $margin_channel - $margin_height}]
set north_row_y $lower_margin_y
set north_row_left $north_block_left
# Each place with the point where its margin logic lies: the channel's middle under the upper
# row's pins, and the rows between the lower row's pins and the FIR band
set margin_places {}
foreach {row y logic_y} [list upper $upper_margin_y [expr {$upper_margin_y - $margin_channel / 2.0}] \
                            lower $lower_margin_y [expr {($lower_margin_y - $macro_halo + $fir_band_top) / 2.0}]] {
  foreach {column x} [list west $north_block_left east [expr {$north_block_left + $margin_width + $margin_macro_gap}]] {
    lappend margin_places [list "$row $column" $x $y [expr {$x + $margin_width / 2.0}] $logic_y]
  }
}

# Each pair's slc_err pins lie on the east edge, level with its FIR strip, pair 0 at the top.
# The pairs are given the places that make the longest of the four distances from those pins to
# the margin logic (east to west and north to south) the shortest, the sum of the four deciding
# a tie.
set strip_height [expr {($fir_band_top - $fir_band_bottom) / 4.0}]
proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}
proc pin_distance {pair place} {
  global fir_band_top strip_height core_right
  set pin_y [expr {$fir_band_top - ($pair + 0.5) * $strip_height}]
  return [expr {abs($core_right - [lindex $place 3]) + abs($pin_y - [lindex $place 4])}]
}
set best ""
foreach order [permutations {0 1 2 3}] {
  set longest 0.0
  set total 0.0
  for {set pair 0} {$pair < 4} {incr pair} {
    set distance [pin_distance $pair [lindex $margin_places [lindex $order $pair]]]
    set longest [expr {max($longest, $distance)}]
    set total [expr {$total + $distance}]
  }
  if {$best eq "" || $longest < [lindex $best 1] - 1e-6 || (abs($longest - [lindex $best 1]) < 1e-6 && $total < [lindex $best 2])} {
    set best [list $order $longest $total]
  }
}
set margin_order [lindex $best 0]
foreach inst $margin_macros {
  if {![regexp {u_mgn(\d)} [$inst getName] -> pair]} {
    error "[$inst getName] belongs to no margin monitor"
  }
  lassign [lindex $margin_places [lindex $margin_order $pair]] place x y
  place_at $inst $x $y R0
  puts [format "pair %d: histogram memory %s, %s, at (%.2f, %.2f) um, %.0f um from its slc_err pins" \
    $pair [$inst getName] $place $x $y [pin_distance $pair [lindex $margin_places [lindex $margin_order $pair]]]]
}
puts [format "histogram places: longest distance from slc_err pins to margin logic %.0f um" [lindex $best 1]]
foreach y [list $upper_margin_y $lower_margin_y] {
  set x [expr {$north_block_left + $margin_width}]
  soft_blockage $x $y [expr {$x + $margin_macro_gap}] [expr {$y + $margin_height}]
}
