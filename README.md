# Phalarope-FFE

Phalarope-FFE is the receive feed-forward equalizer and tap-pruning controller of a
single-port 1000BASE-T PHY, built as one flat block (`ffe`) in IHP SG13G2 at 160 MHz. Each
of the four pairs has a 26-tap transposed FIR with per-tap clock gating. A shared shadow LMS
trains on captured bursts, and a prune controller drops the weakest taps while the error
margin holds and restores them when it falls. The block holds 13 SRAM macros: eight capture
buffers, four error histograms and one coefficient store.

![Routed layout of revision A0](runs/ffe_routed.png)

Revision A0 is routed to GDS with the project's own flow. RTL is frozen at commit
`41e471e`, and the outline is fixed at **2,670 x 1,335 um** (3.564 mm2, 62.3% utilisation
with the keep-out excluded). A0 is **signed off**: the whole `signoff run signoff/ffe.toml` of the layout of
commit `f45ee49`, run from the checkout of `a12320b`, ended in SIGNOFF PASS with 30 checks
passed and nothing pending (`runs/signoff_a0_freeze.rst`, excerpt `runs/signoff_a0_pass.txt`).
Revision A1 has its RTL and bench; its metal-only ECO and the hand-off views are not built.

## Targets and results

Figures marked "freeze run" come from the whole sign-off `runs/signoff_a0_freeze.rst`
(excerpt `runs/signoff_a0_freeze.txt`, figures `runs/signoff.csv`), on the layout of
commit `f45ee49` with the RTL of `41e471e`. Figures marked "checks" come from `make checks`,
`make checks-final`, `make scan-shift`, `make fourstate` and `make equivalence` on the same
build. The run table is `runs/README.rst`.

| target | specification | measured | source |
|---|---|---|---|
| core clock `clk` | 6.25 ns, slow corner, 3% setup uncertainty, 5% OCV | +0.315 ns worst setup slack over all modes and corners | freeze run |
| hold | 50 ps uncertainty, slow and fast | +0.074 ns worst hold slack over all modes and corners | freeze run |
| management clock `mclk`, scan clock | 40 ns | met in every mode; shift and capture +16.3 ns | freeze run |
| latency, sample to output | at most 7 cycles | 5 | bench, freeze run |
| FIR throughput | one output per accepted sample | 1.000 in every bench run | freeze run |
| LMS pass | at most 256 x TAPS / 4 = 1,664 cycles | 1,662 (ratio 0.9988) | bench, `PASS_CYCLES` register |
| size | about 110,000 placed cells, TAPS 12 to 26 | TAPS 26 (the largest allowed), 79,200 cells synthesized, 95,915 placed | freeze run |
| SRAM macros | 13, 505,588 um2 | 13, 505,588 um2 | freeze run |
| outline | twice as wide as tall, 62% utilisation with spares, fixed at RTL freeze | 2,670 x 1,335 um; 62.3% finished, 60.8% placed (keep-out excluded); 58.6% by sign-off's reading | checks, freeze run |
| keep-out | southwest, 0.2 W x 0.3 H, all layers | 534 x 400.5 um; empty on every layer of the final GDS | checks |
| routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5, grid on Metal1, Metal5, TopMetal1 | checks, freeze run |
| router, DRC, LVS | no violation | 0 router markers, DRC and LVS pass (kit deck, extra rules off, density not checked) | freeze run |
| IR drop | 3% per rail | 0.05% at 149.5 mW (static, ideal supplies on the TopMetal1 pins) | freeze run |
| clock tree | fanout 8, SRAM clocks no later than their registers | `clk`: 12,220 sinks, insertion 2.32 to 2.54 ns, skew 0.220 ns at slow (sign-off's figures: latency 2.21 ns, skew 0.169 ns); `mclk`: 80 sinks, 1.03 to 1.04 ns; every SRAM clocked 0.25 to 0.42 ns ahead of its registers | `scripts/report_clocks.tcl` on the routed build; freeze run |
| scan | full scan, 8 chains | 12,342 flops in 8 chains of 1,542 to 1,543 (0.07% apart), 2 lockup latches, each chain flushed in a gate-level shift test | checks |
| spares | at least 2% of cell area, every cell within 100 um | 4.44% of cell area in 270 clusters, farthest cell 85.6 um | checks |
| equivalence | final netlist equal to the RTL | proved with scan held off | freeze run (equiv, rtl), `make equivalence` |
| coverage | lines and branches | 99.6% of lines, 98.9% of branches | freeze run |
| mutants | sign-off's bars, 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20; four survivors listed with reasons in `doc/design_review.rst` | freeze run |

## Building and testing

The test command is

    bash .ci/run

which runs `make ci`: the reference model's self-test, `signoff run signoff/ffe.toml --only
lock,design,bench,coverage,mutants`, the flow at full size from RTL through detailed routing, the project's
own layout checks and their failing cases, the early sign-off of the placed design, the
routed-design gate after the hold ECO (`scripts/check_route.py`), the final-design checks
with the keep-out query on the GDS, the equivalence proof of the final netlist against the
RTL, the four-state reset simulation and the scan shift test. `build/` should be a link to a
folder outside the checkout. The time of the last clean-checkout run is in the run table
(`runs/README.rst`).

Main targets: `make synth floorplan place cts route eco finish` build the stages into
`build/ffe`, each redone only when the content of its inputs changes. `make checks` runs the
utilisation, spare-coverage and floorplan checks, `make report` the worst paths by group, and
`make picture` a layout picture, and `make checks-final`, `make equivalence`, `make fourstate`
and `make scan-shift` the checks of the final design. The whole sign-off is
`signoff run signoff/ffe.toml`.

The project needs the machine's `signoff` command and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, with the IHP SG13G2 PDK and the
OpenROAD-flow-scripts platform for it.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file, top `ffe` (revision A0, frozen) |
| `rtl_a1/` | the three modules that revision A1 changes |
| `tb/` | self-checking testbench `ffe_tb` |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and finishing stages |
| `scripts/` | the project's own checks and reports |
| `tools/` | tool-specific make include, synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |

## Open

- Four mutants survive (a pipeline flop without reset, a store request level while the LMS
  waits, a histogram count bit above 2,048, and `core_up` stuck at 1); each is shown
  unreachable by the bench within the specification, with the reason, in
  `doc/design_review.rst`. The bars are met.
- DRC ran the kit's deck without its extra rules and without density, as sign-off runs it
  on a design of this size; the SRAMs are black boxes to it.
- Revision A1: its RTL stands in `rtl_a1/` (three modules in place of their A0 files), and
  `make bench-a1` passes every bench run on it with `+revision=A1`, while the same bench
  rejects the A0 RTL (in CI). The cursor override is checked at the FIR outputs through
  the prune and timeout runs, and the sticky bit by its set, a write of 0 and a clear; a
  clear written while a timeout is still on is not yet tested. The metal-only ECO script,
  the A1 equivalence proof and the A1 sign-off are not built, so DR-14 stays open.
- The hand-off views (LEF, Liberty per corner, SPEF) are not written.
