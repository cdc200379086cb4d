# Setup endpoints of the core clock by group, at the slow corner: for each group the number of
# endpoints below zero slack and below a margin, and its worst path. Written for revision C0,
# whose core clock is 5.555 ns; it reads any stage of any revision under the SDC that SDC_FILE
# names, with the wires of ENDPOINT_SPEF where given (extracted), else placement estimates.
# Every failing endpoint falls in exactly one group; one that matches none is counted as "other"
# and printed, so that no failing endpoint goes uncounted.

set results $::env(RESULTS_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "2_place"}]
set margin [expr {[info exists ::env(ENDPOINT_MARGIN)] ? $::env(ENDPOINT_MARGIN) : 0.1}]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $results/$stage.def
if {$stage ne "2_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/corner_rc.tcl
apply_corner_rc slow
set scaled [expr {[corner_rc_set] ? ", capacitance times [corner_rc_factor slow]" : ""}]
if {[info exists ::env(ENDPOINT_SPEF)] && $::env(ENDPOINT_SPEF) ne ""} {
  read_spef [corner_spef $::env(ENDPOINT_SPEF) slow]
  set wires "extracted wires from $::env(ENDPOINT_SPEF)$scaled"
} else {
  estimate_parasitics -placement
  set wires "placement estimates$scaled"
}

# Groups, first match wins: by the endpoint's name, or by the macro that starts the path
proc group_of {start end} {
  if {[regexp {/RESET_B$} $end]} { return "core reset recovery" }
  if {[regexp {^u_cap[0-9]\.buffer.*u_macro/} $start]} { return "SRAM read, capture" }
  if {[regexp {^u_store\..*u_macro/} $start]} { return "SRAM read, store" }
  if {[regexp {^u_mgn[0-9]\..*u_macro/} $start]} { return "SRAM read, histogram" }
  if {[regexp {u_macro/} $end]} { return "SRAM inputs" }
  if {[regexp {^u_fir[0-9]\.tap.*\.product_q} $end]} { return "S2 tap product" }
  if {[regexp {^u_fir[0-9]\.tap.*\.sum_q} $end]} { return "S3 tap sum" }
  if {[regexp {^u_fir[0-9]\..*(sample_s1|sample_b)} $end]} { return "S1 broadcast" }
  if {[regexp {^u_fir[0-9]\.} $end]} { return "FIR, other" }
  if {[regexp {^u_lms\..*u_lane} $end]} { return "LMS lanes" }
  if {[regexp {^u_lms\.} $end]} { return "LMS, other" }
  if {[regexp {^dfe_} $end]} { return "dfe_ outputs" }
  if {[regexp {/} $end] == 0} { return "other outputs" }
  if {[regexp {^u_mgn[0-9]\.} $end]} { return "margin monitors" }
  if {[regexp {^u_prune} $end]} { return "prune controller" }
  if {[regexp {^u_in\.} $end]} { return "input and pairing" }
  return "other"
}

set groups {
  "S2 tap product" "S3 tap sum" "S1 broadcast" "FIR, other" "SRAM read, capture" "SRAM read, store"
  "SRAM read, histogram" "SRAM inputs" "LMS lanes" "LMS, other" "dfe_ outputs" "other outputs"
  "core reset recovery" "margin monitors" "prune controller" "input and pairing" "other"
}
foreach group $groups {
  dict set failing $group 0
  dict set near $group 0
  dict set worst $group ""
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
set others {}
set unclocked 0
foreach path $paths {
  # Paths that end on no clock (unclocked or bounded by a maximum delay only) are not clk's
  if {[catch {get_name [get_property $path endpoint_clock]} endclock] || $endclock ne "clk"} {
    incr unclocked
    continue
  }
  set end [get_full_name [$path pin]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [expr {[$path slack] * 1e9}]
  set group [group_of $start $end]
  if {$group eq "other"} {
    lappend others [format "%.3f %s -> %s" $slack $start $end]
  }
  if {$slack < 0} {
    dict incr failing $group
  }
  dict incr near $group
  if {[dict get $worst $group] eq ""} {
    dict set worst $group [list $slack $start $end]
  }
}

set report [expr {[info exists ::env(ENDPOINT_REPORT)] ? [open $::env(ENDPOINT_REPORT) w] : "stdout"}]
puts $report "Setup endpoints of clk by group, slow corner, stage $stage of $results"
puts $report "SDC $::env(SDC_FILE), $wires, margin $margin ns"
puts $report [format "%-22s %8s %8s %9s  %s" group "< 0" "< margin" "worst ns" "worst path"]
set total 0
foreach group $groups {
  set entry [dict get $worst $group]
  if {$entry eq ""} {
    puts $report [format "%-22s %8d %8d %9s" $group 0 0 "-"]
    continue
  }
  lassign $entry slack start end
  puts $report [format "%-22s %8d %8d %9.3f  %s -> %s" $group [dict get $failing $group] [dict get $near $group] $slack $start $end]
  incr total [dict get $failing $group]
}
puts $report "endpoints of clk below zero: $total ($unclocked paths of other or no clocks left out)"
foreach line [lrange $others 0 19] {
  puts $report "other: $line"
}
report_worst_slack -max -digits 3
report_tns -digits 3
if {$report ne "stdout"} {
  close $report
}
