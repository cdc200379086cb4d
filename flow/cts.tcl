# Clock tree of the ffe block: trees, SRAM clocks and repair at both corners

source flow/settings.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $results/2_place.odb
set ::scan_enable_free 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# SRAM clock pins off the clock nets
# Each SRAM is clocked ahead of its output registers, which gives the read path, the longest in
# the block, that lead, and eases hold at the SRAM inputs. The tree builder would put each SRAM on
# a leaf of its own, level with its registers or after them, so the clock pins stay off the tree
# until it is built. The output registers are found from the read paths while the clock is ideal.
set clock_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $port]] getNet]
  }
}
set macro_clock_pins {}
set output_registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set registers {}
  foreach path [find_timing_paths -from [get_pins $name/*DOUT*] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    lappend registers [get_full_name [get_cells -of_objects [$path pin]]]
  }
  dict set output_registers $name [lsort -unique $registers]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $clock_nets} {
      dict lappend macro_clock_pins $name [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
}

# Clock trees
# The cells' fanout limit of 8 binds the tree as well, so no cluster of sinks is larger.
# Without a skew limit the tree builder spends skew on data paths.
set fanout_limit 8
set root_buffer_distance 200
set max_skew 0.15
clock_tree_synthesis -sink_clustering_size $fanout_limit \
  -distance_between_buffers $root_buffer_distance \
  -max_skew $max_skew
report_cts

# The tree builder works on the platform's nominal wire values. Built on the slow corner's wires
# (capacitance times 1.12, CORNER_RC), C0's tree took 4,029 cells in 28 levels against 3,224 in
# 27, and its mean insertion at the slow corner with maximum RC rose from 2.51 to 2.96 ns. The
# SRAM clocks and the repairs that follow take the corner's wires.
apply_corner_rc slow

# SRAM clock pins on the tree
# Each SRAM gets a clock buffer of its own. Its input starts on the leaf of the earliest output
# register and moves up the tree, one buffer or a pair of inverters at a time, until the SRAM is
# clocked the lead ahead of that register. The buffer is placed beside the driver of its net, so
# that the tree above sees no long wire, and it drives the wire to the SRAM itself.
set macro_clock_buffer sg13g2_buf_8
set macro_clock_lead 0.2
# A revision may plan a lead for each SRAM kind (MACRO_CLOCK_LEADS: master and lead in ns, in
# pairs), and let the SRAM's clock pass above a clock gate of its output registers
# (MACRO_CLOCK_ABOVE_GATES=1): the SRAM then stays on the ungated clock, and the lead is still
# measured to the earliest output register, on its gated leaf. Without them every SRAM gets
# the one lead above and a gate on the way is an error. A revision may also give a lead for each
# SRAM instance in a Tcl file (MACRO_CLOCK_LEAD_FILE, which sets macro_clock_lead_by_instance to
# instance names without escapes and leads in ns); an instance's lead comes before its kind's.
set macro_clock_leads {}
if {[info exists ::env(MACRO_CLOCK_LEADS)] && $::env(MACRO_CLOCK_LEADS) ne ""} {
  set macro_clock_leads $::env(MACRO_CLOCK_LEADS)
}
set macro_clock_lead_by_instance {}
if {[info exists ::env(MACRO_CLOCK_LEAD_FILE)] && $::env(MACRO_CLOCK_LEAD_FILE) ne ""} {
  source $::env(MACRO_CLOCK_LEAD_FILE)
  set macro_names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_names [string map {\\ ""} [$inst getName]]
    }
  }
  foreach {instance lead} $macro_clock_lead_by_instance {
    if {$instance ni $macro_names} {
      error "MACRO_CLOCK_LEAD_FILE names $instance, which is no SRAM"
    }
  }
}
set macro_clock_above_gates [expr {[info exists ::env(MACRO_CLOCK_ABOVE_GATES)] && $::env(MACRO_CLOCK_ABOVE_GATES) eq "1"}]
set index 0
estimate_parasitics -placement
dict for {name pins} $macro_clock_pins {
  set earliest ""
  foreach register [dict get $output_registers $name] {
    set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $register
      set earliest_arrival $arrival
    }
  }
  set macro [$block findInst $name]
  set lead_wanted $macro_clock_lead
  if {[dict exists $macro_clock_lead_by_instance [string map {\\ ""} $name]]} {
    set lead_wanted [dict get $macro_clock_lead_by_instance [string map {\\ ""} $name]]
  } elseif {[dict exists $macro_clock_leads [[$macro getMaster] getName]]} {
    set lead_wanted [dict get $macro_clock_leads [[$macro getMaster] getName]]
  }
  set net [[[$block findInst $earliest] findITerm CLK] getNet]
  foreach pin $pins {
    [$macro findITerm $pin] connect $net
  }
  set buffer [insert_buffer -load_pins [lmap pin $pins {get_pins $name/$pin}] -buffer_cell $macro_clock_buffer \
    -buffer_name sram_clock_$index -net_name sram_clock_$index]
  set buffer [$block findInst [get_full_name $buffer]]
  set input [$buffer findITerm A]
  incr index

  set inverted 0
  unset -nocomplain connected
  while {1} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm getInst] ne $buffer} {
        incr loads
      }
    }
    if {!$inverted && $loads < $fanout_limit} {
      $input disconnect
      $input connect $net
      set connected $net
      $buffer setLocation {*}[$driver getLocation]
      estimate_parasitics -placement
      set lead [expr {$earliest_arrival - [get_property [get_pins $name/[lindex $pins 0]] arrival_max_rise]}]
      if {$lead >= $lead_wanted} break
    }
    if {$macro_clock_above_gates && [regexp {^sg13g2_s?lgcp_} [[$driver getMaster] getName]]} {
      # A clock gate: the SRAM's clock goes on to the gate's clock input, above it
      puts "$name: the clock of $earliest passes the clock gate [$driver getName]; the SRAM is clocked above it"
      set net [[$driver findITerm CLK] getNet]
    } else {
      if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
        error "$name: the clock of $earliest passes [$driver getName], which is no buffer or inverter"
      }
      set inverted [expr {$inverted ^ ($kind eq "inv")}]
      set net [[$driver findITerm A] getNet]
    }
    if {[llength [$net getBTerms]]} {
      # The port's own net is never taken. A lead of the instance file that no net reaches
      # becomes the largest that the tree gives; any other is an error.
      if {![dict exists $macro_clock_lead_by_instance [string map {\\ ""} $name]] || ![info exists connected]} {
        error "$name: no net of the tree comes $lead_wanted ns ahead of $earliest"
      }
      puts [format "%s: no net of the tree comes %.2f ns ahead of %s; the largest lead is taken" $name $lead_wanted $earliest]
      break
    }
  }
  $buffer setDoNotTouch 1
  puts [format "%s: clocked on %s, %.3f ns ahead of %s" $name [$connected getName] $lead $earliest]
}

# Clocks without a tree
# The tree builder may leave a clock of ten registers or fewer on its port's net. Such a clock
# gets one buffer, so that every register is clocked through a tree.
foreach net $clock_nets {
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set name [$net getName]
    insert_buffer -net $name -buffer_cell sg13g2_buf_4 -buffer_name ${name}_root -net_name ${name}_root
    puts "$name: one buffer at the root"
  }
}

# Constraints with the tree
# Port delays count from the mean clock arrival at the registers, which the tree has set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Repair
# Hold into the SRAMs is repaired with a margin, at both corners.
set setup_margin 0.1
set hold_margin 0.1
estimate_parasitics -placement
repair_design
set masters_before [setup_repair_before]
repair_timing -setup -setup_margin $setup_margin
setup_repair_mark $masters_before tree
corner_rc_estimate fast -placement
repair_timing -hold -hold_margin $hold_margin
corner_rc_estimate slow -placement
detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
foreach corner {slow fast} {
  corner_rc_estimate $corner -placement
  report_clock_latency -scenes $corner
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
corner_rc_estimate slow -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $results/3_cts.odb
write_def $results/3_cts.def
