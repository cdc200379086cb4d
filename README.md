# Phalarope-FFE

Phalarope-FFE is the receive feed-forward equalizer and tap-pruning controller of a
single-port 1000BASE-T PHY, built as one flat block (`ffe`) in IHP SG13G2 at 160 MHz. Each
of the four pairs has a 26-tap transposed FIR with per-tap clock gating. A shared shadow LMS
trains on captured bursts, and a prune controller drops the weakest taps while the error
margin holds and restores them when it falls. The block holds 13 SRAM macros: eight capture
buffers, four error histograms and one coefficient store.

![Routed layout of revision A0](runs/ffe_routed.png)

Revision A0 is routed to GDS with the project's own flow. It is **not signed off**. The
first whole sign-off run passed 22 checks, DRC and LVS among them. A second run of the
timing, electrical, structure and crossing checks on the fixed layout passed all of them.
Coverage, mutants and a whole rerun are still open, and are listed in `signoff/pending`
and below. Revision A1 (the metal-only respin) is not started.

## Targets and results

Figures marked "first run" come from the whole sign-off `runs/signoff_a0_first.rst`, on
the layout of commit `b58c41c` (RTL of `fecc448`). Figures marked "second run" come from
`runs/signoff_a0_check2.rst`, on the layout of commit `d07415b` with the hold ECO, keep-out
rows, tie fanout and port buffers in. The run table is `runs/README.rst`.

| target | specification | measured | source |
|---|---|---|---|
| core clock `clk` | 6.25 ns, slow corner, 3% setup uncertainty, 5% OCV | +0.308 ns worst setup slack over all modes and corners | second run |
| hold | 50 ps uncertainty, slow and fast | +0.071 ns worst hold slack over all modes and corners (-0.0008 ns in the first run, before the hold ECO) | second run |
| management clock `mclk` | 40 ns, asynchronous | met | sign-off, first run |
| latency, sample to output | at most 7 cycles | 5 | bench, all runs |
| FIR throughput | one output per accepted sample | 1.000 in every run after the bench's count was corrected (0.99963 in the first whole run) | bench |
| LMS pass | at most 256 x TAPS / 4 = 1,664 cycles | 1,662 (ratio 0.9988) | bench, `PASS_CYCLES` register |
| size | about 110,000 placed cells, TAPS 12 to 26 | TAPS 26 (the largest allowed), 79,246 cells synthesized, 93,647 placed on the first-run layout, 94,989 with the port buffers | sign-off first run; `make checks` |
| SRAM macros | 13, 505,588 um2 | 13, 505,588 um2 | sign-off, first run |
| outline | twice as wide as tall, 62% utilisation | 2,640 x 1,320 um; 61.8% placed, 63.3% final (keep-out excluded), 59.6% by sign-off's reading (open) | `make checks` on `d07415b` |
| keep-out | southwest, 0.2 W x 0.3 H, all layers | 528 x 396 um; empty on every layer of the final GDS after the row fix | `make checks-final` |
| routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5, grid on Metal1, Metal5, TopMetal1 | `make checks`, sign-off routing |
| router, DRC, LVS | no violation | 0 router markers, DRC and LVS pass (kit deck, extra rules off) | sign-off, first run |
| IR drop | 3% per rail | 0.31% at 148.7 mW | sign-off, first run |
| clock tree | fanout 8, SRAM clocks no later than their registers | `clk` skew 0.234 ns, latency 2.43 ns; every SRAM 0.25 to 0.42 ns ahead of its registers at slow | sign-off; `scripts/report_clocks.tcl` |
| scan | full scan, 8 chains | 12,298 flops in 8 chains of 1,537 to 1,538 (0.07% apart), 2 lockup latches, each chain flushed in a gate-level shift test | `make checks`, `make scan-shift` |
| spares | at least 2% of cell area, every cell within 100 um | 4.24% of cell area, farthest cell 85.1 um | `make checks` on the flow of `ac12e84` |
| equivalence | final netlist equal to the RTL | proved with scan held off | sign-off equiv and rtl, `make eqcheck` |

## Building and testing

The test command is

    bash .ci/run

which runs `make ci`: the reference model's self-test, `signoff run signoff/ffe.toml --only
lock,design,bench`, the flow at full size from RTL through detailed routing, the project's
own layout checks and their failing cases, the early sign-off of the placed design, the
routed-design gate after the hold ECO (`scripts/check_route.py`), the final-design checks
with the keep-out query on the GDS, the equivalence proof of the final netlist against the
RTL, the four-state reset simulation and the scan shift test. `build/` should be a link to a
folder outside the checkout. A clean checkout ran it in about 20 minutes on four threads.

Main targets: `make synth floorplan place cts route eco finish` build the stages into
`build/ffe`, each redone only when the content of its inputs changes. `make checks` runs the
utilisation, spare-coverage and floorplan checks, `make report` the worst paths by group, and
`make picture` a layout picture, and `make checks-final`, `make eqcheck`, `make fourstate`
and `make scan-shift` the checks of the final design. The whole sign-off is
`signoff run signoff/ffe.toml`.

The project needs the machine's `signoff` command and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, with the IHP SG13G2 PDK and the
OpenROAD-flow-scripts platform for it.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file, top `ffe` |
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

- Coverage: the sign-off's coverage build fails in the compiler (listed as a tool fault).
  Mutants: the workload run fails on the RTL as the mutant check reads it, not yet
  diagnosed.
- The bench's corrected throughput count and the fixed layout have not been through a
  whole sign-off run; `runs/signoff.csv` is not recorded.
- Utilisation of the final design is 63.3% against 62%: the outline is sized again from the
  routed design at RTL freeze. RTL is not frozen.
- Revision A1 and the hand-off views (LEF, Liberty, SPEF) are not built.
