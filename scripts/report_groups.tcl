# Worst setup path of the core clock in each group of paths named by its start and end, at the
# slow corner, on any stage of any revision (make groups, GROUP_STAGE and GROUP_SPEF): the
# groups by which the square outline of revision D0 is judged against revision C0 (specification,
# section "Revision D0"). It reads the stage's DEF under SDC_FILE with the corner's wires
# (CORNER_RC), extracted from GROUP_SPEF where given, else placement estimates. A group that
# finds no path is printed as such, and the script then fails, since every group names paths
# that the design has.

set results $::env(RESULTS_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "2_place"}]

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
if {[info exists ::env(GROUP_SPEF)] && $::env(GROUP_SPEF) ne ""} {
  read_spef [corner_spef $::env(GROUP_SPEF) slow]
  set wires "extracted wires from $::env(GROUP_SPEF)$scaled"
} else {
  estimate_parasitics -placement
  set wires "placement estimates$scaled"
}

proc inputs_of {pattern} {
  return [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"]
}

# Group name, then the options of find_timing_paths that select it
set groups [list \
  "store read"              [list -from [get_cells -quiet u_store.u_memory.u_macro]] \
  "store inputs"            [list -to [inputs_of u_store.u_memory.u_macro]] \
  "loader to coefficient"   [list -from [get_cells -quiet u_store.u_loader.*] -to [get_pins -quiet u_fir*/D]] \
  "coefficient to tap"      [list -to [get_pins -quiet u_fir*.tap*.digits_q*/D]] \
  "prune to gate enable"    [list -from [get_cells -quiet u_prune.*] -to [get_pins -quiet u_fir*.u_cg*.u_cell/GATE]] \
  "any gate enable"         [list -to [get_pins -quiet *.u_cg*.u_cell/GATE]] \
  "register read-back"      [list -to [get_pins -quiet {u_regs.u_file.rdata_c*/D u_regs.u_file.store_data*/D}]] \
  "slc_err pins"            [list -from [get_ports slc_err*]] \
  "slc_err to bin address"  [list -from [get_cells -quiet u_in.slc_err_q*] -to [get_pins -quiet u_mgn*/D]] \
  "histogram read"          [list -from [get_cells -quiet u_mgn*.u_histogram.u_macro]] \
  "histogram inputs"        [list -to [inputs_of u_mgn*.u_histogram.u_macro]] \
  "margin monitors"         [list -to [get_pins -quiet u_mgn*/D]] \
  "capture read"            [list -from [get_cells -quiet u_cap*.u_macro]] \
  "capture inputs"          [list -to [inputs_of u_cap*.u_macro]] \
  "S1 broadcast"            [list -to [get_pins -quiet u_fir*.copy*.sample_s1_q*/D]] \
  "S2 tap product"          [list -to [get_pins -quiet u_fir*.tap*.product_q*/D]] \
  "S3 tap sum"              [list -to [get_pins -quiet u_fir*.tap*.sum_q*/D]] \
  "LMS"                     [list -to [get_pins -quiet u_lms.*/D]] \
  "input and pairing"       [list -to [get_pins -quiet u_in.*/D]] \
  "dfe_ outputs"            [list -to [get_ports dfe_*]] \
  "core reset recovery"     [list -to [get_pins -quiet */RESET_B]] \
]

set report [expr {[info exists ::env(GROUP_REPORT)] ? [open $::env(GROUP_REPORT) w] : "stdout"}]
puts $report "Worst setup path of clk by group, slow corner, stage $stage of $results"
puts $report "SDC $::env(SDC_FILE), $wires"
puts $report [format "%-24s %9s  %s" group "worst ns" "worst path"]
set empty {}
foreach {name selection} $groups {
  set paths {}
  if {[llength [lindex $selection 1]] && ([llength $selection] < 4 || [llength [lindex $selection 3]])} {
    set paths [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -sort_by_slack]
  }
  if {[llength $paths] == 0} {
    puts $report [format "%-24s %9s  no path" $name "-"]
    lappend empty $name
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%-24s %9.3f  %s -> %s" $name [expr {[$path slack] * 1e9}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
}
report_worst_slack -max -digits 3
if {$report ne "stdout"} {
  close $report
}
if {[llength $empty]} {
  puts "report_groups: no path in [join $empty {, }]"
  exit 1
}
