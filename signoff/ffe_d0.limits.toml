# Phalarope-FFE: sign-off limits of level "ffe", revision D0, revision C0 in the square outline of
# a second chip, from the specification's targets. Included by signoff/ffe_d0.toml. The targets of
# revision C0 at 180 MHz, with the square outline and the second chip's power budget.

kind = "block"
kit = "ihp-sg13g2"
# Ceiling on synthesised cells: twice the estimate of 75,000, revision C0's RTL unchanged (73,937
# measured in release 1.2).
cells = 150000

[limits]
# Static drop on each supply rail.
ir_drop_pct = 3

[routing]
# Signals on Metal1 to Metal5; the grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip.
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks. Uncertainty: hold 50 ps, setup 3% of the period.
# Core clock at 180 MHz: 5.555 ns, setup uncertainty 3% of the period rounded up.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 5.555
uncertainty_ns = [0.05, 0.1667]

[[timing.clock]]
name = ["mclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift and capture: both clock ports run from the 25 MHz test clock.
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets in functional mode, by edge, unchanged in ns from the 160 MHz revisions.
[[timing.port]]
name = ["afe_*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["slc_*"]
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["dfe_*"]
modes = ["func"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Every other port in every mode, and every port in the test modes: a quarter of its clock's period each way.
# Drivers and loads of all ports, clocks included.
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Latency from a sample at the afe_ pins to its output at the dfe_ pins.
[[goal]]
figure = "bench_max_latency_cycles"
max = 7

# Throughput of the main FIR: one output for every accepted sample.
[[goal]]
figure = "bench_min_fir_outputs_per_valid"
min = 1.0

[[goal]]
figure = "bench_max_fir_outputs_per_valid"
max = 1.0

# Throughput of the shadow LMS: a pass in 256 x TAPS / 4 cycles.
[[goal]]
figure = "lms_pass_ratio"
value = "bench_lms_pass_cycles * 4 / (256 * bench_taps)"
max = 1.0

# All 13 SRAM macros at their full size: 8 x 1P 256x16, 4 x 2P 256x16, 1 x 1P 64x64.
[[goal]]
figure = "macro_area_um2"
min = 505000

# Outline: square, at 62% utilisation with spares, fixed from the first routed design of D0 (revision
# C0's cells and macros at 62% of the core outside the keep-out give about 1,898 x 1,898 um); the
# keep-out keeps the fuse bank's size, 534 x 400.5 um, at the south-west corner.
[[goal]]
figure = "die_width_um"
min = 1870
max = 1920

[[goal]]
figure = "die_height_um"
min = 1870
max = 1920

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.995
max = 1.005

# Power at the bench's sustained workload, the whole run, functional mode, typical corner, with
# the core clock at 180 MHz: within the second chip's block budget, revision C0's 119.60 mW
# (release 1.3) and 5%.
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "+test=workload +revision=A1"

[[goal]]
figure = "power_mw"
max = 125.6
