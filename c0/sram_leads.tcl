# Revision C0: the clock lead of each SRAM over its earliest read register, in ns, as the tree
# stage (flow/cts.tcl, MACRO_CLOCK_LEAD_FILE) sets it on placement estimates with the slow
# corner's wires
#
# Each lead is set where the SRAM's read setup and its input setup balance at the slow corner
# with maximum RC on the routed tree: read slack rises one for one with the lead and input slack
# falls one for one, so the balanced lead is the routed lead plus half the difference of input
# and read slack. The figures come from the SRAM clock report of C0's build with the corner
# wires and the leads per SRAM kind (0.60 ns capture, 0.65 ns histogram and store, which gave
# routed leads of 0.61 to 0.85 ns), less 0.1 ns, since the tree stage stops at the first net of
# the tree that reaches the lead and the routed lead came out 0.035 ns above it on average.
# Read hold at the fast corner kept 1.40 to 1.52 ns at the old leads, and the fast corner's lead
# grows about 0.4 ns for each ns at slow, so the read registers keep about 0.9 ns of hold.
#
#   SRAM                  routed lead  read setup  input setup  balanced lead
#   u_cap0.buffer[0]      0.613        0.092       2.484        1.81
#   u_cap0.buffer[1]      0.695        0.182       2.544        1.88
#   u_cap1.buffer[0]      0.735        0.291       2.748        1.96
#   u_cap1.buffer[1]      0.745        0.287       2.879        2.04
#   u_cap2.buffer[0]      0.848        0.368       2.933        2.13
#   u_cap2.buffer[1]      0.846        0.363       2.507        1.92
#   u_cap3.buffer[0]      0.702        0.272       2.771        1.95
#   u_cap3.buffer[1]      0.647        0.127       3.022        2.10
#   u_mgn0                0.759        0.143       0.755        1.07
#   u_mgn1                0.796        0.245       0.709        1.03
#   u_mgn2                0.807        0.204       0.805        1.11
#   u_mgn3                0.681        0.137       1.044        1.14
#   u_store               0.739        0.101       0.997        1.19

set macro_clock_lead_by_instance {
  u_cap0.buffer[0].u_mem.u_macro 1.71
  u_cap0.buffer[1].u_mem.u_macro 1.78
  u_cap1.buffer[0].u_mem.u_macro 1.86
  u_cap1.buffer[1].u_mem.u_macro 1.94
  u_cap2.buffer[0].u_mem.u_macro 2.03
  u_cap2.buffer[1].u_mem.u_macro 1.82
  u_cap3.buffer[0].u_mem.u_macro 1.85
  u_cap3.buffer[1].u_mem.u_macro 2.00
  u_mgn0.u_histogram.u_macro 0.97
  u_mgn1.u_histogram.u_macro 0.93
  u_mgn2.u_histogram.u_macro 1.01
  u_mgn3.u_histogram.u_macro 1.04
  u_store.u_memory.u_macro 1.09
}
