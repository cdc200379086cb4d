# Macros of the requirements' outline (revisions A0 to C0), sourced by flow/floorplan.tcl:
# histograms along the north edge, the store at the east end of the south edge, the capture
# memories between the keep-out and the store, and soft blockages in the channels between the
# macros of one row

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
