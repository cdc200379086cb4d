# Worst setup paths by group on a placed design, at the slow corner with placement parasitics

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
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set groups {
  "SRAM read"           {-through [get_pins -quiet *u_macro/*DOUT*]}
  "broadcast"           {-to [get_pins -quiet u_fir*.group*.sample_s1_q*/D]}
  "multiplier"          {-to [get_pins -quiet u_fir*.tap*.product_q*/D]}
  "transposed sum"      {-to [get_pins -quiet u_fir*.tap*.sum_q*/D]}
  "LMS lane"            {-to [get_pins -quiet u_lms.*u_lane.product*/D]}
  "histogram increment" {-to [get_pins -quiet u_mgn*.u_histogram.u_macro/A_DIN*]}
  "input ports"         {-from [all_inputs -no_clocks]}
  "output ports"        {-to [all_outputs]}
}

puts [format "%-22s %10s  %s" group slack endpoint]
foreach {name selection} $groups {
  set paths [eval find_timing_paths -path_delay max $selection -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts [format "%-22s %10s" $name "no path"]
    continue
  }
  set path [lindex $paths 0]
  puts [format "%-22s %10.3f  %s" $name [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}
puts ""
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
