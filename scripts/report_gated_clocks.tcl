# Clock gates at one corner: enable setup slack, and the fanout and slew of each gated branch

set results $::env(RESULTS_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_cts"}]
set corner [expr {[info exists ::env(GATE_CORNER)] ? $::env(GATE_CORNER) : "slow"}]
set gate_master sg13g2_slgcp_1

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_def $results/$stage.def
source flow/settings.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
apply_corner_rc $corner
set_routing_layers -signal $signal_layers

# Parasitics of the routed wires, or estimates on a placement
if {[design_is_routed]} {
  define_process_corner -ext_model_index 0 X
  # The extracted wires are written and read back: only read_spef annotates them for timing
  set spef [file join $results reports ${stage}_gates_$corner.spef]
  file mkdir [file dirname $spef]
  extract_routed $spef
  read_spef [corner_spef $spef $corner]
  set wires "[routed_extraction_name][expr {[corner_rc_set] ? ", capacitance times [corner_rc_factor $corner]" : ""}]"
} else {
  estimate_parasitics -placement
  set wires "placement estimates[expr {[corner_rc_set] ? ", capacitance times [corner_rc_factor $corner]" : ""}]"
}

set block [ord::get_db_block]
set report [open $::env(GATE_REPORT) a]
proc print {line} {
  puts $line
  puts $::report $line
}

# Sinks of a gated branch, through the tree's buffers and inverters
proc branch {net} {
  set registers 0
  set gates 0
  set nets 1
  set fanout_max 0
  set slew_max 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew_max [expr {max($slew_max, [get_property $pin slew_max])}]
    if {[regexp {^sg13g2_(sdf|df|dl)} [$master getName]]} {
      incr registers
      if {[regexp {^spare_\d+_flop_\d+$} [$inst getName]]} {
        lappend ::gated_spares [$inst getName]
      }
    } elseif {[$master getName] eq $::gate_master} {
      incr gates
    } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lassign [branch [$out getNet]] sub_registers sub_gates sub_nets sub_fanout sub_slew
          incr registers $sub_registers
          incr gates $sub_gates
          incr nets $sub_nets
          set fanout_max [expr {max($fanout_max, $sub_fanout)}]
          set slew_max [expr {max($slew_max, $sub_slew)}]
        }
      }
    } else {
      error "gated branch of [$net getName] ends on [$inst getName] ([$master getName])"
    }
  }
  set fanout_max [expr {max($fanout_max, $loads)}]
  return [list $registers $gates $nets $fanout_max $slew_max]
}

print "Clock gates of $stage at the $corner corner, $wires, times in ns"
print ""
print [format "%-58s %8s %9s %5s %6s %7s %7s" gate setup registers nets fanout slew level]

# Spare flops must stay on running leaves of clk, so each one found behind a gate is counted
set gated_spares {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_flop_\d+$} [$inst getName]]} {
    incr spare_flops
  }
}

set count 0
set worst_setup ""
set worst_fanout 0
set worst_slew 0.0
set total_registers 0
set lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master} continue
  incr count
  set name [$inst getName]
  set setup [get_property [get_pins $name/GATE] slack_max]
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    error "clock gate $name drives nothing"
  }
  lassign [branch $gclk] registers gates nets fanout slew
  set level [get_property [get_pins $name/CLK] arrival_max_rise]
  lappend lines [list $setup $name $registers $nets $fanout $slew $level]
  if {$worst_setup eq "" || $setup < $worst_setup} {
    set worst_setup $setup
  }
  set worst_fanout [expr {max($worst_fanout, $fanout)}]
  set worst_slew [expr {max($worst_slew, $slew)}]
  incr total_registers $registers
}
foreach line [lsort -real -index 0 $lines] {
  lassign $line setup name registers nets fanout slew level
  print [format "%-58s %8.3f %9d %5d %6d %7.3f %7.3f" $name $setup $registers $nets $fanout $slew $level]
}
print ""
print "$count clock gates, $total_registers registers behind them"
print [format "worst enable setup slack %.3f ns, largest fanout of a gated net %d, largest slew in a gated branch %.3f ns" \
  $worst_setup $worst_fanout $worst_slew]
print "spare flops behind a clock gate: [llength $gated_spares] of $spare_flops"
print ""
close $report
if {$spare_flops == 0 || [llength $gated_spares]} {
  error "spare flops: [llength $gated_spares] of $spare_flops behind a clock gate ([lrange $gated_spares 0 4])"
}
