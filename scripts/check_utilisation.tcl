# Utilisation by the specification's definition and by sign-off's reading
#
# Seen to fail on the placed design in a die 2,700 um wide: 56.5% against the 62% target; and on
# the finished design of the first full pass, 63.3% in a die 2,640 um wide.

source scripts/layout.tcl

set cell_area 0
set macro_area 0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_filler $master]} continue
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [box_of [$block getCoreArea]]
lassign $core x1 y1 x2 y2
set core_area [expr {($x2 - $x1) * double($y2 - $y1)}]
set keepout_area [overlap $core $keepout]

set specification_pct [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]
set signoff_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set square [expr {double($dbu) * $dbu}]
puts [format "placed cells %d and %d macros, standard cells %.0f um2, macros %.0f um2, core %.0f um2, keep-out in the core %.0f um2" \
  $cells $macros [expr {$cell_area / $square}] [expr {$macro_area / $square}] [expr {$core_area / $square}] [expr {$keepout_area / $square}]]
puts [format "utilisation, keep-out excluded (specification) %.1f%%" $specification_pct]
puts [format "utilisation, keep-out counted (sign-off's utilisation_pct) %.1f%%" $signoff_pct]

if {$stage eq "final"} {
  verdict utilisation [expr {abs($specification_pct - $utilisation_target) <= $utilisation_tolerance}] \
    [format "%.1f%% finished, target %.1f%% within %.1f" $specification_pct $utilisation_target $utilisation_tolerance]
} else {
  set low [expr {$utilisation_target - $utilisation_placed_growth}]
  verdict utilisation [expr {$specification_pct >= $low && $specification_pct <= $utilisation_target}] \
    [format "%.1f%% at %s, between %.1f%% and the target %.1f%% before the growth of later stages" \
       $specification_pct $stage $low $utilisation_target]
}
finish
