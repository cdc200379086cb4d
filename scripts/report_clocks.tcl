# Insertion delay and skew of each clock, and the lead of each SRAM clock, at one corner

set results $::env(RESULTS_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_cts"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]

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
  set spef [file join $results reports ${stage}_clocks.spef]
  file mkdir [file dirname $spef]
  extract_routed $spef
  read_spef [corner_spef $spef $corner]
  set wires "[routed_extraction_name][expr {[corner_rc_set] ? ", capacitance times [corner_rc_factor $corner]" : ""}]"
} else {
  estimate_parasitics -placement
  set wires "placement estimates[expr {[corner_rc_set] ? ", capacitance times [corner_rc_factor $corner]" : ""}]"
}

set block [ord::get_db_block]

# Lines go to the log and to the report, which gathers both corners.
set report [open $::env(CLOCK_REPORT) a]
proc print {line} {
  puts $line
  puts $::report $line
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc cell_of {pin} {
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

print "Clocks of $stage at the $corner corner, $wires, rising edges, late arrivals in ns"
print ""
print [format "%-6s %8s %8s %8s %8s %8s %7s %7s %7s" clock sinks first mean last skew cells gates levels]

# Registers of each clock
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[cell_of $pin] getMaster] isBlock]} continue
    lappend arrivals [arrival $pin]
  }
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # Tree cells and levels, from the clock port down through buffers, inverters and clock gates
  set cells 0
  set gates 0
  set levels 0
  set front [list [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
        if {[string match sg13g2_*gcp_* [[$inst getMaster] getName]]} {
          incr gates
        } else {
          incr cells
        }
      }
    }
    if {[llength $next]} {
      incr levels
    }
    set front $next
  }
  print [format "%-6s %8d %8.3f %8.3f %8.3f %8.3f %7d %7d %7d" $name [llength $arrivals] $first $mean $last [expr {$last - $first}] $cells $gates $levels]
}

# SRAM clocks against their output registers
# An SRAM's clock must come no later than the earliest of its output registers.
print ""
print [format "%-36s %8s %8s %8s" SRAM clock register lead]
set late 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set endpoints {}
  foreach path [find_timing_paths -from [get_pins $name/*DOUT*] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_cells -of_objects [$path pin]]]
  }
  set registers [lmap register $endpoints {arrival [get_pins $register/CLK]}]
  set clock_pins {}
  foreach pin [get_pins $name/*CLK] {
    if {[llength [get_property $pin clocks]]} {
      lappend clock_pins [arrival $pin]
    }
  }
  set sram [tcl::mathfunc::max {*}$clock_pins]
  set register [tcl::mathfunc::min {*}$registers]
  set lead [expr {$register - $sram}]
  if {$lead < 0} {
    incr late
  }
  print [format "%-36s %8.3f %8.3f %8.3f" [get_full_name [get_cells -of_objects [lindex [get_pins $name/*CLK] 0]]] $sram $register $lead]
}
print ""
print "$late SRAM(s) clocked after an output register"
print ""
close $report
