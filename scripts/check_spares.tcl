# Spare coverage: the spares' share of cell area and the largest distance from a cell to a cluster
#
# Seen to fail on a copy of the placed design without the clusters of its east half.
# With SPARES_UNUSED_ONLY=1 (revision A1) a spare that a change has taken counts as an ordinary
# cell: only spares whose inputs are all still tied count, and cells must reach those.

source scripts/layout.tcl

set unused_only [expr {[info exists ::env(SPARES_UNUSED_ONLY)] && $::env(SPARES_UNUSED_ONLY)}]
proc spare_in_use {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ![regexp {^spare_\d+_(low|high)_\d+$} [$net getName]]} {
      return 1
    }
  }
  return 0
}
set spares_in_use 0

# Clusters and their centres
set cell_area 0.0
set spare_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master]} continue
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set in_use 0
  if {$unused_only && [regexp {^spare_\d+_(gate|flop)_} [$inst getName]] && [spare_in_use $inst]} {
    set in_use 1
    incr spares_in_use
  }
  if {!$in_use && [regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend members $cluster [list $x $y]
  } else {
    lappend cells [list $x $y [$inst getName]]
  }
}
if {![info exists members]} {
  verdict spare_clusters 0 "no spare cluster in the design"
  finish
}

# Clusters in buckets of the reach, so that each cell looks only at its neighbours
set reach [expr {$spare_reach * $dbu}]
dict for {cluster points} $members {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  lappend bucket([expr {int($x / $reach)}],[expr {int($y / $reach)}]) [list $x $y]
}

set worst 0.0
set worst_cell ""
foreach cell $cells {
  lassign $cell x y name
  set column [expr {int($x / $reach)}]
  set row [expr {int($y / $reach)}]
  set nearest ""
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      if {![info exists bucket([expr {$column + $i}],[expr {$row + $j}])]} continue
      foreach centre $bucket([expr {$column + $i}],[expr {$row + $j}]) {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
  }
  # None within the neighbouring buckets is farther than the reach, so a full search finds it.
  if {$nearest eq ""} {
    foreach {key centres} [array get bucket] {
      foreach centre $centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $name
  }
}

if {$unused_only} {
  puts "spares in use, counted as ordinary cells: $spares_in_use"
  if {$spares_in_use == 0} {
    verdict spares_in_use 0 "no spare is in use, so this is not a changed design"
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]
verdict spare_area [expr {$share >= $spare_share_pct}] [format "%.2f%% of cell area in %d clusters, at least %.1f%%" $share [dict size $members] $spare_share_pct]
verdict spare_reach [expr {[um $worst] <= $spare_reach}] [format "largest distance %.1f um (%s), at most %.0f um" [um $worst] $worst_cell $spare_reach]
finish
