# The flow's slack at a list of endpoints, at one corner, for the correlation with sign-off
#
# Reads the finished design as sign-off times its functional mode (the mode's constraints with
# the tree built, one corner's libraries), with the flow's own extraction of the routed design
# (the hold ECO stage's SPEF, scaled for the corner where CORNER_RC sets it), and writes for each
# endpoint of CORRELATION_ENDPOINTS (one pin name a line) its worst setup slack at the slow
# corner or its worst hold slack at the fast corner, in ns, to CORRELATION_OUT.

source flow/settings.tcl
set results $::env(RESULTS_DIR)
set corner $::env(CORRELATION_CORNER)
set check [dict get {slow max fast min} $corner]
set_thread_count $::env(THREADS)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set spef $results/4_2_eco.spef
if {![file exists $spef]} {
  error "no extraction of the routed design: $spef"
}
read_spef [corner_spef $spef $corner]

set input [open $::env(CORRELATION_ENDPOINTS)]
set output [open $::env(CORRELATION_OUT) w]
set count 0
foreach name [split [string trim [read $input]] "\n"] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "endpoint $name is no pin of the design"
  }
  set slack [get_property $pin slack_$check]
  if {$slack eq "" || $slack eq "INF"} {
    error "endpoint $name has no $check slack at the $corner corner"
  }
  puts $output [format "%s\t%.6f" $name $slack]
  incr count
}
close $input
close $output
puts "correlation: $count endpoints at the $corner corner ([expr {$check eq "max" ? "setup" : "hold"}]), wires of [file tail [corner_spef $spef $corner]]"
