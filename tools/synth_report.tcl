# Cells, area and worst path of the synthesized netlist at the slow corner
set build $::env(BUILD)
set reports $build/reports

read_liberty {*}$::env(SLOW_LIB_FILES)
read_verilog $build/synth.v
link_design -as_written $::env(DESIGN_NAME)
stat > $reports/synth_cells.txt

set cells 0
set area 0.0
set macro_cells 0
set macro_area 0.0
set buffer_cells 0
set buffer_area 0.0
set in [open $reports/synth_cells.txt]
foreach line [split [read $in] \n] {
  if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count cell_area name]} continue
  if {$name eq "cells"} {
    set cells $count
    set area $cell_area
  } elseif {[string match RM_IHPSG13_* $name]} {
    incr macro_cells $count
    set macro_area [expr {$macro_area + $cell_area}]
  } elseif {[regexp {^sg13g2_buf_\d+$} $name]} {
    incr buffer_cells $count
    set buffer_area [expr {$buffer_area + $cell_area}]
  }
}
close $in

set in [open $reports/synth_estimate.txt]
regexp -line {^Path from .*$} [read $in] worst_path
close $in

set out [open $reports/synth_summary.txt w]
puts $out [format "cells                %7d  area %10.0f um2" $cells $area]
puts $out [format "macros               %7d  area %10.0f um2" $macro_cells $macro_area]
puts $out [format "standard cells       %7d  area %10.0f um2" [expr {$cells - $macro_cells}] [expr {$area - $macro_area}]]
puts $out [format "buffers              %7d  area %10.0f um2" $buffer_cells $buffer_area]
puts $out [format "without buffers      %7d  area %10.0f um2" [expr {$cells - $macro_cells - $buffer_cells}] [expr {$area - $macro_area - $buffer_area}]]
puts $out "worst path, layout estimate: $worst_path"
close $out
