# Revision D0 of level ffe: revision C0 in the square outline of a second chip (the
# specification's section "Revision D0"). Built by `make d0` in build/ffe_d0. C0's RTL and
# constraints, modes, crossings, macros and exceptions; the outline, floorplan, pins, grid, clock
# tree, spares and scan chains are D0's own, and nothing is frozen against another revision.
include = ["signoff/ffe_d0.limits.toml", "signoff/ffe_d0_power_sources.toml"]
design = "build/ffe_d0/design.json"
patience = 3

[files]
synth = "build/ffe_d0/synth.v"
def = "build/ffe_d0/final.def"
gds = "build/ffe_d0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ffe_c0_func.sdc"]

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

# Crossings between clk and mclk, as in A0, A1, B0 and C0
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
