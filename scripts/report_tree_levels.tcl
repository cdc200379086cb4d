# Levels of one clock's tree at the slow corner: cells and arrivals by level, the chains to the
# latest and the median register, the SRAM branches and the sinks of each leaf

set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : ""}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set odb [expr {[info exists ::env(TREE_ODB)] && $::env(TREE_ODB) ne "" ? $::env(TREE_ODB) : "$results/$stage.odb"}]
set spef [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]
set clock_name [expr {[info exists ::env(TREE_CLOCK)] ? $::env(TREE_CLOCK) : "clk"}]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $odb
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# Insertion is read without the SDC's derates, as sign-off reports it
unset_timing_derate
source $::env(PLATFORM_DIR)/setRC.tcl
# Wires by corner, where the flow has them (CORNER_RC)
if {[llength [info procs apply_corner_rc]]} {
  apply_corner_rc slow
}
set_routing_layers -signal $signal_layers

# Wires: the SPEF file given (sign-off's own extraction, with its corner's RC), or estimates
if {$spef ne ""} {
  read_spef $spef
  set wires "extracted wires of [file tail $spef]"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set report ""
if {[info exists ::env(TREE_REPORT)] && $::env(TREE_REPORT) ne ""} {
  set report [open $::env(TREE_REPORT) w]
}
proc print {line} {
  puts $line
  if {$::report ne ""} {
    puts $::report $line
  }
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return 0.0
  }
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc maximum {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [tcl::mathfunc::max {*}$values]
}

# Late arrival of the edge that the clock's rising edge gives at this pin: the falling one
# behind an odd number of inverters
proc arrival {iterm inverted} {
  set pin [sta::db_to_sta_pin $iterm]
  return [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
}

proc slew {iterm inverted} {
  set pin [sta::db_to_sta_pin $iterm]
  return [get_property $pin [expr {$inverted ? "slew_max_fall" : "slew_max_rise"}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {from to} {
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Wire of a net: its routed length, or the half perimeter of its pins on a placed design
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / $::dbu}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {[$box xMin] / $::dbu}]
    lappend ys [expr {[$box yMin] / $::dbu}]
  }
  return [expr {[maximum $xs] - [tcl::mathfunc::min {*}$xs] + [maximum $ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc net_capacitance {net} {
  return [get_property [sta::db_to_sta_net $net] capacitance]
}

proc kind_of {master} {
  if {[regexp {^sg13g2_s?lgcp_} $master]} {
    return gate
  }
  if {[regexp {^sg13g2_buf_} $master]} {
    return buffer
  }
  if {[regexp {^sg13g2_inv_} $master]} {
    return inverter
  }
  return other
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Tree from the clock port down
# Buffers, inverters and clock gates (by their clock input) make the tree; every other pin that
# the clock reaches is a sink. Each tree cell's level is its count of tree cells from the port,
# itself included; a sink's depth is its driver's level.
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
  error "tree levels: no clock $clock_name"
}
set port [lindex [get_property $clock sources] 0]
set root_net [[$block findBTerm [get_full_name $port]] getNet]

set cells {}
set sinks {}
array set level_of {}
array set parent_of {}
array set inverted_at {}
array set input_of {}
array set children_of {}
array set sinks_of {}
set front [list [list $root_net "" 0 0]]
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net driver level inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set kind [kind_of $master]
      set through [expr {$kind in {buffer inverter} || ($kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK")}]
      if {$through} {
        set output [output_of $inst]
        if {$output eq ""} {
          set through 0
        }
      }
      if {$through} {
        lappend cells $inst
        set level_of($inst) [expr {$level + 1}]
        set parent_of($inst) $driver
        set inverted_at($inst) $inverted
        set input_of($inst) $iterm
        set children_of($inst) {}
        set sinks_of($inst) {}
        if {$driver ne ""} {
          lappend children_of($driver) $inst
        }
        lappend next [list [$output getNet] $inst [expr {$level + 1}] [expr {$inverted ^ ($kind eq "inverter")}]]
      } else {
        lappend sinks [list $iterm $driver $level $inverted]
        if {$driver ne ""} {
          lappend sinks_of($driver) $iterm
        }
      }
    }
  }
  set front $next
}

if {[llength $cells] == 0 || [llength $sinks] == 0} {
  error "tree levels: $clock_name has [llength $cells] tree cells and [llength $sinks] sinks"
}

# Arrivals
array set arrival_in {}
array set arrival_out {}
foreach inst $cells {
  set inverted $inverted_at($inst)
  set arrival_in($inst) [arrival $input_of($inst) $inverted]
  set inverted_out [expr {$inverted ^ ([kind_of [[$inst getMaster] getName]] eq "inverter")}]
  set arrival_out($inst) [arrival [output_of $inst] $inverted_out]
}
set register_arrivals {}
set macro_sinks {}
array set sink_arrival {}
foreach entry $sinks {
  lassign $entry iterm driver level inverted
  set value [arrival $iterm $inverted]
  set sink_arrival($iterm) $value
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_sinks $entry
  } else {
    lappend register_arrivals $value
  }
}

# Sinks below each cell, counted from the leaves up
array set below {}
foreach inst [lreverse $cells] {
  set count [llength $sinks_of($inst)]
  foreach child $children_of($inst) {
    incr count $below($child)
  }
  set below($inst) $count
}

# Summary
set first [tcl::mathfunc::min {*}$register_arrivals]
set last [maximum $register_arrivals]
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / double([llength $register_arrivals])}]
set depths [lmap entry $sinks {lindex $entry 2}]
set counts [dict create buffer 0 inverter 0 gate 0 other 0]
foreach inst $cells {
  dict incr counts [kind_of [[$inst getMaster] getName]]
}
print "Tree of $clock_name in [file tail $odb] at the slow corner, $wires, SDC [file tail $::env(SDC_FILE)] without derates"
print "late arrivals of the edge that the rising clock edge gives, in ns; distances and wires in um"
print ""
print [format "sinks %d (registers %d, SRAM pins %d), buffers %d, inverters %d, clock gates %d, other %d" \
  [llength $sinks] [llength $register_arrivals] [llength $macro_sinks] [dict get $counts buffer] \
  [dict get $counts inverter] [dict get $counts gate] [dict get $counts other]]
print [format "levels %d, sinks at depth %d to %d" [maximum [lmap inst $cells {set level_of($inst)}]] \
  [tcl::mathfunc::min {*}$depths] [maximum $depths]]
print [format "registers: first %.3f, median %.3f, mean %.3f, last %.3f, skew %.3f" \
  $first [median $register_arrivals] $mean $last [expr {$last - $first}]]
print ""

# Levels
print "Cells by level"
print [format "%5s %6s %6s %6s %9s %9s %8s %8s %8s %6s  %s" level cells inv gates "out med" "out max" "stage" "dist med" "dist max" sinks kinds]
set top_level [maximum [lmap inst $cells {set level_of($inst)}]]
set previous_median 0.0
for {set level 1} {$level <= $top_level} {incr level} {
  set members [lmap inst $cells {expr {$level_of($inst) == $level ? $inst : [continue]}}]
  set kinds [dict create]
  set inverters 0
  set gates 0
  set outputs {}
  set distances {}
  set direct 0
  foreach inst $members {
    set master [[$inst getMaster] getName]
    dict incr kinds [regsub {^sg13g2_} $master ""]
    switch [kind_of $master] {
      inverter { incr inverters }
      gate { incr gates }
    }
    lappend outputs $arrival_out($inst)
    if {$parent_of($inst) ne ""} {
      lappend distances [distance $parent_of($inst) $inst]
    }
    incr direct [llength $sinks_of($inst)]
  }
  set kind_text [join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {format "%s:%d" $name $count}] " "]
  set output_median [median $outputs]
  print [format "%5d %6d %6d %6d %9.3f %9.3f %8.3f %8.1f %8.1f %6d  %s" $level [llength $members] $inverters $gates \
    $output_median [maximum $outputs] [expr {$output_median - $previous_median}] [median $distances] [maximum $distances] \
    $direct $kind_text]
  set previous_median $output_median
}
print ""

# Sinks by depth
print "Sinks by depth (tree cells above them)"
print [format "%5s %7s %9s %9s" depth sinks median max]
set by_depth [dict create]
foreach entry $sinks {
  lassign $entry iterm driver level inverted
  dict lappend by_depth $level $sink_arrival($iterm)
}
foreach depth [lsort -integer [dict keys $by_depth]] {
  set values [dict get $by_depth $depth]
  print [format "%5d %7d %9.3f %9.3f" $depth [llength $values] [median $values] [maximum $values]]
}
print ""

# Chains from the port to the latest register and to the register at the median arrival
# Each stage's cell delay runs from its input to its output, and its wire delay from its output
# to the next stage's input (the sink's pin at the end).
set register_sinks [lmap entry $sinks {expr {[[[[lindex $entry 0] getInst] getMaster] isBlock] ? [continue] : $entry}}]
set by_arrival [lsort -real -index 1 [lmap entry $register_sinks {list $entry $sink_arrival([lindex $entry 0])}]]
set chosen [list latest [lindex $by_arrival end 0] median [lindex $by_arrival [expr {[llength $by_arrival] / 2}] 0]]
foreach {label entry} $chosen {
  lassign $entry sink driver level inverted
  set chain {}
  for {set inst $driver} {$inst ne ""} {set inst $parent_of($inst)} {
    set chain [linsert $chain 0 $inst]
  }
  print [format "Chain to the %s register: %s/%s at %.3f, %d stages" $label [[$sink getInst] getName] [[$sink getMTerm] getName] \
    $sink_arrival($sink) [llength $chain]]
  print [format "%5s %-34s %-14s %14s %7s %6s %7s %7s %7s %7s %7s" level cell kind "x, y" fanout sinks wire cap "in" cell wire]
  set cell_total 0.0
  set wire_total 0.0
  set root_wire [expr {[arrival $input_of([lindex $chain 0]) 0]}]
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set inst [lindex $chain $index]
    set net [[output_of $inst] getNet]
    set next_arrival [expr {$index + 1 < [llength $chain] ? $arrival_in([lindex $chain [expr {$index + 1}]]) : $sink_arrival($sink)}]
    set cell_delay [expr {$arrival_out($inst) - $arrival_in($inst)}]
    set wire_delay [expr {$next_arrival - $arrival_out($inst)}]
    set cell_total [expr {$cell_total + $cell_delay}]
    set wire_total [expr {$wire_total + $wire_delay}]
    lassign [centre $inst] x y
    print [format "%5d %-34s %-14s %7.0f,%6.0f %7d %6d %7.0f %7.3f %7.3f %7.3f %7.3f" $level_of($inst) \
      [string range [$inst getName] end-33 end] [regsub {^sg13g2_} [[$inst getMaster] getName] ""] $x $y \
      [expr {[llength [$net getITerms]] - 1}] $below($inst) [wire_length $net] [net_capacitance $net] \
      $arrival_in($inst) $cell_delay $wire_delay]
  }
  print [format "port to first cell %.3f, cells %.3f, wires %.3f" $root_wire $cell_total $wire_total]
  print ""
}

# SRAM branches
# Each SRAM's clock buffer hangs on a net of the tree, which its input loads besides the tree's
# own cells below that net.
print "SRAM branches"
print [format "%-40s %-18s %-24s %5s %6s %6s %7s %8s" "SRAM pin" driver "hung on net" level loads sinks cap arrival]
foreach entry $macro_sinks {
  lassign $entry iterm driver level inverted
  set inst [$iterm getInst]
  if {$driver eq ""} {
    print [format "%-34s on the port's net" [$inst getName]]
    continue
  }
  set hung $parent_of($driver)
  set net [$input_of($driver) getNet]
  set loads [expr {[llength [$net getITerms]] - 1}]
  print [format "%-40s %-18s %-24s %5d %6d %6d %7.3f %8.3f" [string range [$inst getName]/[[$iterm getMTerm] getName] end-39 end] \
    [[$driver getMaster] getName] [string range [$net getName] end-23 end] \
    [expr {$hung eq "" ? 0 : $level_of($hung)}] $loads [expr {$hung eq "" ? 0 : $below($hung)}] \
    [net_capacitance $net] $sink_arrival($iterm)]
}
print ""

# Leaves
# A leaf is a cell that drives sinks; one that also drives tree cells is counted apart.
set leaf_counts [dict create]
set leaf_kinds [dict create]
set leaf_capacitance {}
set leaf_wires {}
set mixed 0
foreach inst $cells {
  set count [llength $sinks_of($inst)]
  if {$count == 0} continue
  if {[llength $children_of($inst)]} {
    incr mixed
  }
  dict incr leaf_counts $count
  dict incr leaf_kinds [regsub {^sg13g2_} [[$inst getMaster] getName] ""]
  set net [[output_of $inst] getNet]
  lappend leaf_capacitance [net_capacitance $net]
  lappend leaf_wires [wire_length $net]
}
set leaves [tcl::mathop::+ {*}[dict values $leaf_counts]]
print [format "Leaves: %d, %d of them also driving tree cells, %.2f sinks each; leaf net wire median %.0f, capacitance median %.4f, max %.4f" \
  $leaves $mixed [expr {double([llength $sinks]) / $leaves}] [median $leaf_wires] [median $leaf_capacitance] [maximum $leaf_capacitance]]
print "sinks per leaf: [join [lmap count [lsort -integer [dict keys $leaf_counts]] {format "%d:%d" $count [dict get $leaf_counts $count]}] " "]"
print "leaf kinds: [join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $leaf_kinds] {format "%s:%d" $name $count}] " "]"
print ""

# Clock gates
set gate_levels [dict create]
set gate_arrivals {}
set gated 0
foreach inst $cells {
  if {[kind_of [[$inst getMaster] getName]] ne "gate"} continue
  dict incr gate_levels $level_of($inst)
  lappend gate_arrivals $arrival_in($inst)
  incr gated $below($inst)
}
if {[llength $gate_arrivals]} {
  print [format "Clock gates: %d, %d sinks behind them, clock input median %.3f, max %.3f" \
    [llength $gate_arrivals] $gated [median $gate_arrivals] [maximum $gate_arrivals]]
  print "gates by level: [join [lmap level [lsort -integer [dict keys $gate_levels]] {format "%d:%d" $level [dict get $gate_levels $level]}] " "]"
} else {
  print "Clock gates: none"
}
print ""

if {$report ne ""} {
  close $report
}
