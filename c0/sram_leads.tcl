# Revision C0: the clock lead of each SRAM over its earliest read register, in ns, as the tree
# stage (flow/cts.tcl, MACRO_CLOCK_LEAD_FILE) sets it on placement estimates
#
# Each lead is set toward the balance of the SRAM's read setup and its input setup at the slow
# corner with maximum RC on the routed tree. Read slack rises one for one with the lead; input
# slack falls with it, though not one for one, since the input paths are repaired again on each
# build. The balanced lead is taken as the routed lead plus half the difference of input and read
# slack. The tree stage places each lead on placement estimates and stops at the first net of
# the tree that reaches it, at the lead that its log gives; the routed lead came out -0.04 to
# +0.59 ns from that. Each lead below is therefore the tree stage's lead on the previous build
# plus that build's half difference. The capture SRAMs can reach no more than about 1.82 ns
# routed, their tree's first net below the clock port.
#
# Third setting, from the SRAM clock report (reports/final_macro_clocks.txt) of C0's build with
# the second setting, slow corner with maximum RC, on the layout tool's own extraction (the
# report has read OpenROAD's since):
#
#   SRAM                  tree lead  routed lead  read setup  input setup  balanced lead  new lead
#   u_cap0.buffer[0]      1.715      1.817        1.196       1.540        1.989          1.89
#   u_cap0.buffer[1]      1.767      1.821        1.217       1.653        2.039          1.98
#   u_cap1.buffer[0]      1.568      1.814        1.182       1.703        2.075          1.83
#   u_cap1.buffer[1]      1.625      1.819        1.196       1.831        2.136          1.94
#   u_cap2.buffer[0]      1.128      1.141        0.611       2.505        2.088          2.07
#   u_cap2.buffer[1]      1.477      1.442        0.896       1.865        1.926          1.96
#   u_cap3.buffer[0]      1.433      1.518        0.960       1.839        1.958          1.87
#   u_cap3.buffer[1]      1.033      1.096        0.577       2.730        2.173          2.11
#   u_mgn0                1.272      1.333        0.705       0.177        1.069          1.01
#   u_mgn1                1.011      1.091        0.477       0.312        1.008          0.93
#   u_mgn2                1.156      1.220        0.604       0.129        0.982          0.92
#   u_mgn3                0.798      0.854        0.274       0.436        0.935          0.88
#   u_store               1.164      1.296        0.514       0.708        1.371          1.24
#
# The second setting came the same way from the build of commit c628f2f's sources, whose leads
# (the first setting) came from the build with the leads per SRAM kind (0.60 ns capture, 0.65 ns
# histogram and store, routed leads 0.61 to 0.85 ns). On the second setting's build the capture
# SRAMs' input slack rose 1.9 to 2.2 ns where their lead fell 0.64 to 0.68 ns.

set macro_clock_lead_by_instance {
  u_cap0.buffer[0].u_mem.u_macro 1.89
  u_cap0.buffer[1].u_mem.u_macro 1.98
  u_cap1.buffer[0].u_mem.u_macro 1.83
  u_cap1.buffer[1].u_mem.u_macro 1.94
  u_cap2.buffer[0].u_mem.u_macro 2.07
  u_cap2.buffer[1].u_mem.u_macro 1.96
  u_cap3.buffer[0].u_mem.u_macro 1.87
  u_cap3.buffer[1].u_mem.u_macro 2.11
  u_mgn0.u_histogram.u_macro 1.01
  u_mgn1.u_histogram.u_macro 0.93
  u_mgn2.u_histogram.u_macro 0.92
  u_mgn3.u_histogram.u_macro 0.88
  u_store.u_memory.u_macro 1.24
}
