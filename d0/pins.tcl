# Pin regions of revision D0 in the square outline (OUTLINE=square), sourced by
# flow/floorplan.tcl after d0/macros.tcl (specification, section "Revision D0")

# FIR strips, pair 0 at the top, between the rows above the store and the margin logic under the
# lower row of histogram memories; each pair's samples enter the west edge and its outputs,
# decisions and errors leave and enter the east edge level with its strip
set band_bottom $fir_band_bottom
set band_top $fir_band_top
set strip_height [expr {($band_top - $band_bottom) / 4.0}]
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

# Register port and management clock on the north edge in the north-west, over the register port
# and register file, west of the histogram block and of the die's middle
set north_pins [concat reg_req reg_wr reg_ack mclk mrst_n [bus_bits reg_addr 0 7] [bus_bits reg_wdata 0 15] [bus_bits reg_rdata 0 15]]
set north_end [expr {min($north_block_left, ($core_left + $core_right) / 2.0) - 20}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$core_left + 20}]-$north_end

# Test pins on the south edge, east of the capture memories, clear of every macro
set test_pins [concat scan_en test_mode [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]
set_io_pin_constraint -pin_names $test_pins -region bottom:[expr {$capture_right + $macro_halo + 10}]-[expr {$core_right - 20}]
