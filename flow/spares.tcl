# Spare clusters: scan flops and gates with tied inputs for metal-only changes

proc row_list {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $rows
}

# The point in a placement row nearest to x y, leaving room for a cell of the given width
proc nearest_row_point {rows x y width} {
  set best ""
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if {$x2 - $x1 < $width} continue
    set row_x [expr {min(max($x, $x1), $x2 - $width)}]
    set distance [expr {hypot($row_x - $x, $y1 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $y1]
    }
  }
  return [lrange $best 1 2]
}

# Tie cells for a list of input pins
# Liberty's fanout limit of 8 holds for tie nets too, so each tie cell takes at most that many pins.
set tie_fanout_limit 8
proc tie_pins {name level cell_and_port pins} {
  global tie_fanout_limit
  set block [ord::get_db_block]
  lassign $cell_and_port master_name port
  set master [[ord::get_db] findMaster $master_name]
  set ties {}
  for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout_limit} {
    set index [llength $ties]
    set net [odb::dbNet_create $block "${name}_${level}_$index"]
    set tie [odb::dbInst_create $block $master "${name}_tie_${level}_$index"]
    [$tie findITerm $port] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $tie_fanout_limit - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }
  return $ties
}

# Two scan flops on the core clock with D tied low, and gates with every input tied low; a
# reduced cluster (kind reduced) has the flop and gates of spare_flops_reduced and
# spare_gates_reduced. The gates and ties are kept from repair by dont_touch. The flops are left
# free for the clock tree.
proc insert_spare_cluster {name rows x y {kind whole}} {
  global spare_flop spare_gates spare_flops_per_cluster spare_gates_reduced spare_flops_reduced
  if {$kind eq "reduced"} {
    set spare_gates $spare_gates_reduced
    set spare_flops_per_cluster $spare_flops_reduced
  } elseif {$kind ne "whole"} {
    error "insert_spare_cluster: kind $kind"
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set clock [$block findNet clk]
  set scan_enable [$block findNet scan_en]
  set flops {}
  for {set i 0} {$i < $spare_flops_per_cluster} {incr i} {
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] "${name}_flop_$i"]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SCE] connect $scan_enable
    lappend flops $flop
  }

  set gates {}
  set index 0
  foreach gate_name $spare_gates {
    lappend gates [odb::dbInst_create $block [$db findMaster $gate_name] "${name}_gate_$index"]
    incr index
  }

  # Ties
  set low_pins [lmap flop $flops {$flop findITerm D}]
  foreach gate $gates {
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low_pins $iterm
      }
    }
  }
  set high_pins [lmap flop $flops {$flop findITerm RESET_B}]
  set low_ties [tie_pins $name low $::env(TIELO_CELL_AND_PORT) $low_pins]
  set high_ties [tie_pins $name high $::env(TIEHI_CELL_AND_PORT) $high_pins]

  # The first flop with the first low tie, the other flops with the high tie, and then the other
  # ties and the gates, side by side in the nearest free rows upward, so that a cluster also fits
  # the narrow rows between macros
  set groups [list [list [lindex $low_ties 0] [lindex $flops 0]] [concat $high_ties [lrange $flops 1 end]] \
    [concat [lrange $low_ties 1 end] $gates]]
  set row_y [expr {round($y * $dbu)}]
  foreach group $groups {
    set width 0
    foreach cell $group {
      incr width [[$cell getMaster] getWidth]
    }
    lassign [nearest_row_point $rows [expr {round($x * $dbu) - $width / 2}] $row_y $width] row_x placed_y
    foreach cell $group {
      $cell setLocation $row_x $placed_y
      $cell setPlacementStatus PLACED
      incr row_x [[$cell getMaster] getWidth]
    }
    set row_y [expr {$placed_y + [[$cell getMaster] getHeight]}]
  }
  foreach cell [concat $low_ties $high_ties $gates] {
    $cell setDoNotTouch 1
  }
  return [concat $low_ties $high_ties $flops $gates]
}

# The centre of the placed cells whose names match a pattern
proc centre_of {pattern} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr count
  }
  if {$count == 0} {
    error "no cell matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The centre of a cluster's cells, in microns
proc cluster_centre {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set box [$cell getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# The placed cell farthest from every cluster, if one lies beyond the reach: {distance x y}
# Clusters are sorted into squares of the reach, so each cell looks only at its neighbours.
# Cells within 20 um of a place in skipped are left out.
# Places that a spare must reach, in um: the centre of every cell, and points every 20 um along
# every row, since repair and the clock tree later put buffers where no cell stood at placement
# (one lay 116 um from the nearest cluster when only the placed cells were counted).
set spare_row_step 20.0
proc spare_targets {} {
  global spare_row_step
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + $spare_row_step}]} {
      lappend points [list $x $y]
    }
  }
  return $points
}

proc farthest_from_spares {centres reach skipped {points ""}} {
  if {$points eq ""} {
    set points [spare_targets]
  }
  foreach centre $centres {
    lappend square([expr {int([lindex $centre 0] / $reach)}],[expr {int([lindex $centre 1] / $reach)}]) $centre
  }
  set worst [list 0.0 0.0 0.0]
  foreach point $points {
    lassign $point x y
    set near_skipped 0
    foreach place $skipped {
      if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) < 20.0} {
        set near_skipped 1
      }
    }
    if {$near_skipped} continue
    set column [expr {int($x / $reach)}]
    set row [expr {int($y / $reach)}]
    set nearest ""
    foreach i {-1 0 1} {
      foreach j {-1 0 1} {
        if {![info exists square([expr {$column + $i}],[expr {$row + $j}])]} continue
        foreach centre $square([expr {$column + $i}],[expr {$row + $j}]) {
          set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
    }
    if {$nearest eq ""} {
      foreach centre $centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    if {$nearest > $reach && $nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y]
    }
  }
  return $worst
}
