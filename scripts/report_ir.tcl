# Static drop on each supply rail of a placed design, an estimate before the clock tree
#
# Power comes from the timer's default activity with inputs toggling at 0.2 a cycle, and the rails
# are fed at the block's TopMetal1 pins. Sign-off measures the drop again on the routed design.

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
source flow/settings.tcl
set_power_activity -input -activity 0.2
estimate_parasitics -placement
report_power

analyze_power_grid -net VDD -voltage_file $results/reports/${stage}_VDD.csv
analyze_power_grid -net VSS -voltage_file $results/reports/${stage}_VSS.csv
