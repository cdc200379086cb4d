# Pin regions of the requirements' outline (revisions A0 to C0), sourced by flow/floorplan.tcl

# FIR strips, pair 0 at the top, between the keep-out's top and the histogram row
set band_bottom $keepout_height
set band_top [expr {$north_row_y - $macro_halo}]
set strip_height [expr {($band_top - $band_bottom) / 4.0}]

# Pins of each pair, level with its FIR strip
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
