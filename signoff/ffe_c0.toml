# Revision C0 of level ffe: the 180 MHz speed grade, B0's function, clock gates and pins with the
# core clock at 5.555 ns (the specification's section "Revision C0"). Built by `make c0` in
# build/ffe_c0. Modes, crossings, macros and exceptions are B0's; only the functional mode's
# constraints differ, by the core clock's period and setup uncertainty.
include = ["signoff/ffe_c0.limits.toml", "signoff/ffe_power_sources.toml"]
design = "build/ffe_c0/design.json"
patience = 3

[files]
synth = "build/ffe_c0/synth.v"
def = "build/ffe_c0/final.def"
gds = "build/ffe_c0/final.gds"

# C0 is a drop-in for A1 at the chip: ports, pin shapes, pin order and outline stay A1's.
[frozen]
start = "build/ffe_a1/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision C0 replaces A1 in the same place of the chip: the same ports, pin shapes and positions, pin order and outline; cells, wires and the clock tree are new"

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

# Crossings between clk and mclk, as in A0, A1 and B0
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
