# Revision D0: the clock lead of each SRAM over its earliest read register, in ns, as the tree
# stage (flow/cts.tcl, MACRO_CLOCK_LEAD_FILE) sets it on placement estimates, computed by revision
# C0's method for D0's own tree (c0/sram_leads.tcl gives the method)
#
# Each lead is set toward the balance of the SRAM's read setup and its input setup at the slow
# corner with maximum RC on the routed tree: the tree stage's lead on the previous build plus half
# the difference of input and read setup on that build's routed design.
#
# Third setting, from the SRAM clock report of D0's build at 1,900.5 um a side with the second
# setting, slow corner with maximum RC, OpenROAD's extraction:
#
#   SRAM                  tree lead  routed lead  read setup  input setup  balanced lead  new lead
#   u_cap0.buffer[0]      1.819      2.151        1.444       1.440        2.149          1.82
#   u_cap0.buffer[1]      1.871      2.166        1.458       1.334        2.104          1.81
#   u_cap1.buffer[0]      1.394      1.485        0.901       2.082        2.075          1.98
#   u_cap1.buffer[1]      1.823      2.025        1.375       1.862        2.268          2.07
#   u_cap2.buffer[0]      1.451      1.440        0.864       2.334        2.175          2.19
#   u_cap2.buffer[1]      1.474      1.498        0.920       2.524        2.300          2.28
#   u_cap3.buffer[0]      1.435      2.032        1.313       1.030        1.891          1.29
#   u_cap3.buffer[1]      1.510      2.031        1.320       0.489        1.616          1.09
#   u_mgn0                1.505      1.646        0.947       0.286        1.315          1.17
#   u_mgn1                1.256      1.240        0.591       0.697        1.293          1.31
#   u_mgn2                1.349      1.681        0.959       0.493        1.448          1.12
#   u_mgn3                1.110      1.096        0.485       0.545        1.126          1.14
#   u_store               1.543      1.682        0.875       0.582        1.535          1.40
#
# The second setting came from the SRAM clock report of D0's build at 1,900.5 um a side with the first
# setting, slow corner with maximum RC, OpenROAD's extraction:
#
#   SRAM                  tree lead  routed lead  read setup  input setup  balanced lead  new lead
#   u_cap0.buffer[0]      1.741      1.894        1.231       1.492        2.024          1.87
#   u_cap0.buffer[1]      1.727      1.974        1.307       1.872        2.256          2.01
#   u_cap1.buffer[0]      1.615      1.970        1.286       0.582        1.618          1.26
#   u_cap1.buffer[1]      1.676      1.968        1.310       1.569        2.098          1.81
#   u_cap2.buffer[0]      1.413      1.990        1.283       0.606        1.651          1.07
#   u_cap2.buffer[1]      1.543      2.029        1.348       0.962        1.836          1.35
#   u_cap3.buffer[0]      1.264      1.885        1.168       1.595        2.099          1.48
#   u_cap3.buffer[1]      1.339      1.905        1.181       1.635        2.132          1.57
#   u_mgn0                1.064      1.076        0.490       1.036        1.349          1.34
#   u_mgn1                0.970      0.982        0.387       0.795        1.186          1.17
#   u_mgn2                1.011      1.062        0.459       1.058        1.361          1.31
#   u_mgn3                0.900      0.934        0.344       0.724        1.124          1.09
#   u_store               1.223      1.257        0.522       0.782        1.387          1.35
#
# The first setting came from the SRAM clock report (reports/final_macro_clocks.txt) of D0's
# first build,
# 1,898 um a side with the leads by SRAM kind (0.60 ns capture, 0.65 ns histogram and store),
# slow corner with maximum RC, OpenROAD's extraction:
#
#   SRAM                  tree lead  routed lead  read setup  input setup  balanced lead  new lead
#   u_cap0.buffer[0]      0.643      0.697        0.243       2.428        1.789          1.74
#   u_cap0.buffer[1]      0.605      0.636        0.192       3.021        2.050          2.02
#   u_cap1.buffer[0]      0.689      0.701        0.251       2.620        1.885          1.87
#   u_cap1.buffer[1]      0.687      0.663        0.138       2.757        1.973          2.00
#   u_cap2.buffer[0]      0.634      0.649        0.229       2.483        1.776          1.76
#   u_cap2.buffer[1]      0.692      0.681        0.205       2.887        2.022          2.03
#   u_cap3.buffer[0]      0.633      0.665        0.219       2.621        1.866          1.83
#   u_cap3.buffer[1]      0.659      0.563        0.032       2.797        1.946          2.04
#   u_mgn0                0.740      0.766        0.232       0.543        0.921          0.90
#   u_mgn1                0.712      0.742        0.158       0.665        0.996          0.97
#   u_mgn2                0.782      0.807        0.238       0.685        1.030          1.01
#   u_mgn3                0.763      0.798        0.248       0.512        0.930          0.90
#   u_store               0.758      0.766        0.131       0.910        1.155          1.15

set macro_clock_lead_by_instance {
  u_cap0.buffer[0].u_mem.u_macro 1.82
  u_cap0.buffer[1].u_mem.u_macro 1.81
  u_cap1.buffer[0].u_mem.u_macro 1.98
  u_cap1.buffer[1].u_mem.u_macro 2.07
  u_cap2.buffer[0].u_mem.u_macro 2.19
  u_cap2.buffer[1].u_mem.u_macro 2.28
  u_cap3.buffer[0].u_mem.u_macro 1.29
  u_cap3.buffer[1].u_mem.u_macro 1.09
  u_mgn0.u_histogram.u_macro 1.17
  u_mgn1.u_histogram.u_macro 1.31
  u_mgn2.u_histogram.u_macro 1.12
  u_mgn3.u_histogram.u_macro 1.14
  u_store.u_memory.u_macro 1.40
}
