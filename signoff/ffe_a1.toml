# Revision A1 of level ffe: the metal-only ECO of the finished A0 design
# (the specification's section "Revision A1"). Built by `make a1`; A0 is the frozen start.
include = ["signoff/ffe_a1.limits.toml", "signoff/ffe_power_sources.toml"]
design = "build/ffe_a1/design.json"
patience = 3

[files]
synth = "build/ffe_a1/synth/synth.v"
def = "build/ffe_a1/final.def"
gds = "build/ffe_a1/final.gds"

# A0's finished design is the start: the change may touch metal and connections only.
[frozen]
start = "build/ffe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "revision A1 is a metal-only change of A0: ports, pin shapes and order, outline, every cell and its place, fill, the layers below Metal1 and the clock tree stay as they are; new logic comes from placed spares"

# The ECO's own goals: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/ffe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffe_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ffe_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after global placement"

[decks]
extra_rules = false

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk and mclk registers"

# Crossings between clk and mclk, as in A0
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_front.req_m", "u_regs.u_file.ack_c", "core_up"]
reason = "request and acknowledge levels of the register handshake, and the core-status level, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_front.wr_m", "u_regs.u_front.addr_m", "u_regs.u_front.wdata_m"]
reason = "request payload, held by the handshake and taken on clk when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.rdata_c"]
reason = "read data, held from before the acknowledge until the request falls, taken on mclk when the synchronised acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "mrst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through two-flop reset synchronisers"

[[crossing]]
scheme = "other"
from = ["rst_n", "mrst_n"]
modes = ["shift", "capture"]
reason = "in the test modes the reset synchronisers are bypassed and the tester holds both reset pins static while it shifts and captures"
