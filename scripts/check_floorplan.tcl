# Floorplan and scan rules: keep-out, pin edges, macro orientation, scan chains and routing layers
#
# Seen to fail on copies of the placed design with one cell moved into the keep-out, afe_data[0]
# moved to the north edge, a histogram memory turned MX, and one scan data pin disconnected, and
# on the final design whose rows began at the keep-out's edge; in the square outline of revision
# D0, also on copies with the store turned R0 and the die made wider than tall.

source scripts/layout.tcl
source flow/scan.tcl

# Shapes of a routed wire, each as {layer x1 y1 x2 y2}, with an empty layer for a via
proc wire_shapes {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}]
      lappend shapes [list $layer {*}[box_of $shape]]
    }
  }
  foreach object [list $paths $path $path_shape] {
    $object -delete
  }
  return $shapes
}

set die [box_of [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2

# Outline: twice as wide as tall, or square in the square outline of revision D0
set die_w [expr {$die_x2 - $die_x1}]
set die_h [expr {$die_y2 - $die_y1}]
if {$outline eq "square"} {
  set outline_right [expr {$die_w == $die_h}]
} else {
  set outline_right [expr {$die_w == 2 * $die_h}]
}
verdict outline $outline_right [format "die %.2f x %.2f um, %.0f um2, %s outline" \
  [um $die_w] [um $die_h] [expr {[um $die_w] * [um $die_h]}] $outline]

# Keep-out: no cell, row, pin or wire, and blockages for placement and on every routing layer
# Cells and rows keep the distance by which the cells' wells and implants reach past their outlines.
set cell_gds [lsearch -all -inline $::env(GDS_FILES) *stdcell*]
lassign [exec $::env(PYTHON_EXE) flow/cell_overhang.py $::env(PLATFORM_DIR)/sg13g2.map {*}$cell_gds] overhang
set reach [expr {round($overhang * $dbu)}]
set keepout_reach [list 0 0 [expr {[lindex $keepout 2] + $reach}] [expr {[lindex $keepout 3] + $reach}]]
set intruders {}
foreach inst [$block getInsts] {
  set area [expr {[[$inst getMaster] isBlock] ? $keepout : $keepout_reach}]
  if {[overlap [box_of [$inst getBBox]] $area] > 0} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlap [box_of [$row getBBox]] $keepout_reach] > 0} {
    lappend intruders "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlap [box_of $box] $keepout] > 0} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlap [box_of $box] $keepout] > 0} {
        lappend intruders "[$net getName] grid"
        break
      }
    }
  }
  if {[$net getWire] eq "NULL"} continue
  foreach shape [wire_shapes [$net getWire]] {
    if {[overlap [lrange $shape 1 4] $keepout] > 0} {
      lappend intruders "[$net getName] wire"
      break
    }
  }
}
verdict keepout_empty [expr {[llength $intruders] == 0}] \
  [format "%d object(s) in the keep-out, cells and rows %.2f um clear of it %s" [llength $intruders] $overhang [lrange $intruders 0 4]]

# Keep-out in the GDS, which alone shows every layer of the cells
# A stage without a GDS beside its DEF has nothing here to check, but the final one must have it.
set gds_file [file rootname $def_file].gds
if {$stage eq "final" || [file exists $gds_file]} {
  set failed [catch {exec $::env(PYTHON_EXE) scripts/check_keepout_gds.py $gds_file $::env(PLATFORM_DIR)/sg13g2.map \
    0 0 [um [lindex $keepout 2]] [um [lindex $keepout 3]] 2>@1} output]
  regsub {\nchild process exited abnormally$} $output "" output
  verdict keepout_gds [expr {!$failed}] [string map [list "\n" "; "] $output]
}

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [overlap [box_of [$blockage getBBox]] $keepout] == [overlap $keepout $keepout]} {
    set placement_blocked 1
  }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set covered 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer && [overlap [box_of [$obstruction getBBox]] $keepout] == [overlap $keepout $keepout]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_layers [$layer getName]
  }
}
verdict keepout_blockages [expr {$placement_blocked && [llength $open_layers] == 0}] \
  "placement blockage [expr {$placement_blocked ? "present" : "missing"}], layers without a routing blockage: [expr {[llength $open_layers] ? $open_layers : "none"}]"

# FIR strips, pair 0 at the top, between the keep-out and the histogram row
set north_row_y $die_y2
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $margin_macro} {
    set north_row_y [expr {min($north_row_y, [[$inst getBBox] yMin])}]
  }
}
set band_bottom [lindex $keepout 3]
set band_top [expr {$north_row_y - round($macro_halo * $dbu)}]
# In the square outline the band lies between the rows above the store and the margin logic
# under the lower histogram row, at the heights that the settings give
if {$outline eq "square"} {
  set band_bottom [expr {$die_y1 + round($fir_band_bottom * $dbu)}]
  set band_top [expr {$die_y1 + round($fir_band_top * $dbu)}]
}
set strip [expr {($band_top - $band_bottom) / 4.0}]

# Pin edges
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list [expr {$x - $die_x1}] west [expr {$die_x2 - $x}] east [expr {$die_y2 - $y}] north [expr {$y - $die_y1}] south]
  set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  set pair ""
  if {[regexp {^(afe|dfe|slc)_(valid|data|dec|err)\[(\d+)\]$} $name -> prefix kind bit]} {
    set pair [expr {$kind eq "valid" ? $bit : ($prefix eq "dfe" ? $bit / 10 : $bit / 8)}]
    set expected [expr {$prefix eq "afe" ? "west" : "east"}]
  } elseif {$name in {clk rst_n}} {
    set expected west
  } elseif {[regexp {^(reg_|mclk$|mrst_n$)} $name]} {
    set expected north
  } elseif {[regexp {^(scan_|test_mode$)} $name]} {
    set expected south
  } else {
    lappend misplaced "$name (no rule)"
    continue
  }
  set right_place [expr {$edge eq $expected}]
  if {$expected eq "west" && $y <= $band_bottom} { set right_place 0 }
  if {$expected eq "south" && $x <= [lindex $keepout 2]} { set right_place 0 }
  if {$expected eq "north" && $x >= ($die_x1 + $die_x2) / 2} { set right_place 0 }
  if {$pair ne ""} {
    set strip_top [expr {$band_top - $pair * $strip}]
    if {$y > $strip_top || $y < $strip_top - $strip} { set right_place 0 }
  }
  if {!$right_place} {
    lappend misplaced "$name ($edge)"
  }
}
verdict pin_edges [expr {[llength $misplaced] == 0}] "[llength $misplaced] pin(s) off their edge or strip [lrange $misplaced 0 4]"

# Macros: signal pins face rows of logic, and macros of one row stand apart
set blocked_fronts {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros $inst
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set point [odb::Point x [expr {([$geometry xMin] + [$geometry xMax]) / 2}] [expr {([$geometry yMin] + [$geometry yMax]) / 2}]]
        [$inst getTransform] apply $point
        set sum_x [expr {$sum_x + [$point getX]}]
        set sum_y [expr {$sum_y + [$point getY]}]
        incr count
      }
    }
  }
  set box [box_of [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  set off_x [expr {$sum_x / $count - ($x1 + $x2) / 2.0}]
  set off_y [expr {$sum_y / $count - ($y1 + $y2) / 2.0}]
  set depth [expr {round(($macro_halo + 10) * $dbu)}]
  if {abs($off_y) * ($x2 - $x1) >= abs($off_x) * ($y2 - $y1)} {
    set front [expr {$off_y < 0 ? [list $x1 [expr {$y1 - $depth}] $x2 $y1] : [list $x1 $y2 $x2 [expr {$y2 + $depth}]]}]
    set facing [expr {$off_y < 0 ? "south" : "north"}]
  } else {
    set front [expr {$off_x < 0 ? [list [expr {$x1 - $depth}] $y1 $x1 $y2] : [list $x2 $y1 [expr {$x2 + $depth}] $y2]}]
    set facing [expr {$off_x < 0 ? "west" : "east"}]
  }
  set row_area 0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap [box_of [$row getBBox]] $front]}]
  }
  lassign $front fx1 fy1 fx2 fy2
  set inside [expr {$fx1 >= $die_x1 && $fy1 >= $die_y1 && $fx2 <= $die_x2 && $fy2 <= $die_y2}]
  if {!$inside || $row_area < 0.25 * [overlap $front $front]} {
    lappend blocked_fronts "[$inst getName] ([$inst getOrient], pins face $facing)"
  }
}
verdict macro_orientation [expr {[llength $blocked_fronts] == 0}] "[llength $macros] macros, [llength $blocked_fronts] with pins facing no logic [lrange $blocked_fronts 0 2]"

set crowded {}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    lassign [box_of [$a getBBox]] ax1 ay1 ax2 ay2
    lassign [box_of [$b getBBox]] bx1 by1 bx2 by2
    if {min($ay2, $by2) <= max($ay1, $by1)} continue
    set gap [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    if {$gap < round($macro_min_gap * $dbu)} {
      lappend crowded "[$a getName] [$b getName] [format %.1f [um $gap]] um"
    }
  }
}
verdict macro_spacing [expr {[llength $crowded] == 0}] "[llength $crowded] pair(s) of one row closer than $macro_min_gap um [lrange $crowded 0 1]"

# Scan chains, traced from each scan_in port through flops, lockup latches and buffering
# The next scan data pin, lockup latch input or the chain's scan_out port behind a net, through
# buffers, inverters and delay cells: {iterm inverted}, with the port's name in place of the iterm
proc next_scan_pin {net scan_out} {
  global lockup_cell
  set queue [list [list $net 0]]
  set seen($net) 1
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        return [list $scan_out $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SCD" || ($master eq $lockup_cell && $pin eq "D")} {
        return [list $iterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master]} continue
      set out [[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
      set next [$out getNet]
      if {$next ne "NULL" && ![info exists seen($next)]} {
        set seen($next) 1
        lappend queue [list $next [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
      }
    }
  }
  return {}
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}
set lengths {}
set chain_faults {}
set visited 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] unconnected"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set last_clock ""
  set latched 0
  set inverted 0
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    lassign [next_scan_pin $net "scan_out\[$chain\]"] next through_inverters
    if {$next eq ""} {
      lappend chain_faults "chain $chain stops after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set inverted [expr {$inverted ^ $through_inverters}]
    if {$next eq "scan_out\[$chain\]"} {
      set ended 1
      if {$inverted} {
        lappend chain_faults "chain $chain reaches scan_out inverted"
      }
      break
    }
    set inst [$next getInst]
    if {[[$next getMTerm] getName] eq "SCD"} {
      if {$inverted} {
        lappend chain_faults "chain $chain reaches [$inst getName] inverted"
      }
      incr length
      incr visited
      set clock [clock_port_of [[$inst findITerm CLK] getNet]]
      if {$last_clock ne "" && $clock ne $last_clock && !$latched} {
        lappend chain_faults "chain $chain passes from $last_clock to $clock at [$inst getName] without a lockup latch"
      }
      set last $inst
      set last_clock $clock
      set latched 0
      set inverted 0
    } else {
      set latched 1
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain stops at [$inst getName]"
      break
    }
  }
  if {$ended && $last ne "" && [regexp {\.first_q} [$last getName]]} {
    lappend chain_faults "chain $chain ends on the synchroniser stage [$last getName]"
  }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
verdict scan_chains [expr {[llength $chain_faults] == 0 && $visited == [llength $scan_flops]}] \
  "$scan_chains chains of $lengths flops, $visited of [llength $scan_flops] scan flops reached [lrange $chain_faults 0 2]"
verdict scan_balance [expr {$spread <= 1.0}] [format "lengths %d to %d, %.2f%% apart, at most 1%%" $shortest $longest $spread]

# Routing layers of the settings against the limits, and the grid's layers
set limits [read [open signoff/ffe.limits.toml]]
regexp -line {^top_layer\s*=\s*"(\S+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\S+)"} $limits -> top_supply_layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
lassign [split $signal_layers -] low_layer high_layer
set layer_faults {}
if {[[$tech findLayer $high_layer] getRoutingLevel] > $top_level} {
  lappend layer_faults "signals reach $high_layer"
}
foreach layer [list $pin_layer_horizontal $pin_layer_vertical] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend layer_faults "pins on $layer"
  }
}
if {$top_strap_layer ne $top_supply_layer} {
  lappend layer_faults "grid ends on $top_strap_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer $top_supply_layer] getRoutingLevel]} {
        lappend layer_faults "[$net getName] on [$layer getName]"
        break
      }
    }
  }
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      set layer [lindex $shape 0]
      if {$layer ne "" && [[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        lappend layer_faults "[$net getName] routed on $layer"
        break
      }
    }
  }
}
verdict routing_layers [expr {[llength $layer_faults] == 0}] "signals $signal_layers, grid up to $top_strap_layer, limits $top_layer and $top_supply_layer [lrange $layer_faults 0 2]"

finish
