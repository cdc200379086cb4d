# Nominal extraction of a routed DEF by OpenROAD with the platform's rules, as sign-off extracts;
# run by extract_routed (flow/extraction.tcl) with EXTRACT_DEF and EXTRACT_SPEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
