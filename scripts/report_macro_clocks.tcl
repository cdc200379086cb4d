# SRAM clocks at one corner: for each SRAM its clock arrival, the arrivals of its output (read)
# registers and of the registers that drive its inputs (write side), its lead over the earliest
# read register, the worst setup and hold slack from the SRAM into the read registers, and the worst setup and hold
# slack at the SRAM's own inputs. Revision C0 clocks each SRAM ahead of its read registers by a
# lead planned per SRAM kind, which the read paths gain and the input paths pay.

set results $::env(RESULTS_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set corner [expr {[info exists ::env(MACRO_CORNER)] ? $::env(MACRO_CORNER) : "slow"}]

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
  set spef [file join $results reports ${stage}_macro_clocks_$corner.spef]
  file mkdir [file dirname $spef]
  extract_routed $spef
  read_spef [corner_spef $spef $corner]
  set wires "[routed_extraction_name][expr {[corner_rc_set] ? ", capacitance times [corner_rc_factor $corner]" : ""}]"
} else {
  estimate_parasitics -placement
  set wires "placement estimates[expr {[corner_rc_set] ? ", capacitance times [corner_rc_factor $corner]" : ""}]"
}

set block [ord::get_db_block]
set report [open $::env(MACRO_REPORT) a]
proc print {line} {
  puts $line
  puts $::report $line
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Clock pin of a register
proc clock_pin {register} {
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  return ""
}

# Worst slack of the paths found, or "-" where none
proc worst {paths} {
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format "%.3f" [expr {[[lindex $paths 0] slack] * 1e9}]]
}

print "SRAM clocks of $stage at the $corner corner, $wires, SDC $::env(SDC_FILE), in ns"
print "lead: earliest read register's clock arrival less the SRAM's; write side: registers that drive the SRAM's inputs"
print ""
print [format "%-34s %7s %7s %7s %7s %7s %7s %8s %8s %8s %8s" SRAM clock "rd min" "rd max" lead "wr min" "wr max" "rd setup" "rd hold" "in setup" "in hold"]
set failures 0
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  incr srams
  set clock_arrivals {}
  foreach pin [get_pins $name/*CLK] {
    if {[llength [get_property $pin clocks]]} {
      lappend clock_arrivals [arrival $pin]
    }
  }
  if {[llength $clock_arrivals] == 0} {
    print "$name: no clocked pin"
    incr failures
    continue
  }
  set clock [tcl::mathfunc::max {*}$clock_arrivals]

  # Read side
  set read_paths [find_timing_paths -from [get_pins $name/*DOUT*] -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
  # The paths are read before any arrival is asked for, which ends them.
  set read_slack [worst $read_paths]
  set registers [lmap path $read_paths {get_cells -of_objects [$path pin]}]
  set read_arrivals {}
  foreach register $registers {
    set pin [clock_pin $register]
    if {$pin ne ""} {
      lappend read_arrivals [arrival $pin]
    }
  }

  # Write side: the registers that start the paths into the SRAM's inputs
  set inputs {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input" || [string match *CLK [get_full_name $pin]]} continue
    lappend inputs $pin
  }
  set read_hold [worst [find_timing_paths -from [get_pins $name/*DOUT*] -path_delay min -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]]
  set setup_slack [worst [find_timing_paths -to $inputs -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]]
  set hold_slack [worst [find_timing_paths -to $inputs -path_delay min -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]]
  set writers {}
  foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count 1000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} continue
    lappend writers [get_cells -of_objects $start]
  }
  set write_arrivals {}
  foreach register $writers {
    set pin [clock_pin $register]
    if {$pin ne ""} {
      lappend write_arrivals [arrival $pin]
    }
  }

  if {[llength $read_arrivals] == 0 || [llength $write_arrivals] == 0} {
    print "$name: no read or no write registers found"
    incr failures
    continue
  }
  set read_min [tcl::mathfunc::min {*}$read_arrivals]
  set read_max [tcl::mathfunc::max {*}$read_arrivals]
  set lead [expr {$read_min - $clock}]
  if {$lead < 0} {
    incr failures
  }
  print [format "%-34s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %8s %8s %8s %8s" $name $clock $read_min $read_max $lead \
    [tcl::mathfunc::min {*}$write_arrivals] [tcl::mathfunc::max {*}$write_arrivals] \
    $read_slack $read_hold $setup_slack $hold_slack]
}
print ""
print "$srams SRAMs, $failures clocked after a read register or without registers found"
print ""
close $report
if {$srams != 13 || $failures} {
  error "SRAM clock report: $srams SRAMs, $failures failures"
}
