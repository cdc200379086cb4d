# Phalarope-FFE

Phalarope-FFE is the receive feed-forward equalizer and tap-pruning controller of a
single-port 1000BASE-T PHY, built as one flat block (`ffe`) in IHP SG13G2 at 160 MHz. Each
of the four pairs has a 26-tap transposed FIR with per-tap clock gating. A shared shadow LMS
trains on captured bursts, and a prune controller drops the weakest taps while the error
margin holds and restores them when it falls. The block holds 13 SRAM macros: eight capture
buffers, four error histograms and one coefficient store.

![Routed layout of revision A0](runs/ffe_routed.png)

Revision A0 is routed to GDS with the project's own flow. It is **not signed off**: the
first whole sign-off run is in progress and its open items are listed in `signoff/pending`
once it has finished. Revision A1 (the metal-only respin) is not started.

## Targets and results

Figures come from commit `b58c41c` (RTL of `fecc448`), built with `make finish`, unless
the row says otherwise. The run table is in `runs/README.rst`.

| target | specification | measured | source |
|---|---|---|---|
| core clock `clk` | 6.25 ns, slow corner, 3% setup uncertainty, 5% OCV | +0.30 ns worst setup slack, routed and extracted | route stage report |
| hold | 50 ps uncertainty, slow and fast | -0.01 ns at the fast corner on `u_in.afe_data_q` (open) | route stage report |
| management clock `mclk` | 40 ns, asynchronous | met, worst hold +0.06 ns | route stage report |
| latency, sample to output | at most 7 cycles | 5 | bench, all runs |
| FIR throughput | one output per accepted sample | 1.000 | bench run `workload` |
| LMS pass | at most 256 x TAPS / 4 = 1,664 cycles | 1,662 | bench, `PASS_CYCLES` register |
| size | about 110,000 placed cells, TAPS 12 to 26 | TAPS 26, 79,259 cells synthesized, 90,170 placed | synthesis and placement reports |
| SRAM macros | 13, 505,588 um2 | 13, 505,588 um2 | synthesis report |
| outline | twice as wide as tall, 62% utilisation | 2,640 x 1,320 um, 61.8% (keep-out excluded), 58.2% by sign-off's reading | `make checks` |
| keep-out | southwest, 0.2 W x 0.3 H, all layers | 528 x 396 um, no cell or wire inside; cell implant edges reach 0.27 um into it (open) | `make checks`, GDS query |
| routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5, grid on Metal1, Metal5, TopMetal1 | `make checks` |
| router | no violation | 0 violations, 0 antenna violations, no overflow | route stage report |
| clock tree | SRAM clocks no later than their registers | `clk` skew 0.220 ns slow, 0.099 ns fast; every SRAM 0.25 to 0.42 ns ahead at slow | `build/ffe/reports/4_route_clocks.txt` |
| scan | full scan, 8 chains | 12,298 flops in 8 chains of 1,537 to 1,538 (0.07% apart), 2 lockup latches | `make checks` |
| spares | at least 2% of cell area, every cell within 100 um | 4.00% in 248 clusters, farthest cell 85.9 um | `make checks` |
| IR drop | 3% per rail | not measured yet (whole sign-off run) | |
| constraints | port budgets, derates, exceptions | early sign-off PASS on lock, sdc, constrained, exceptions | `signoff run --early` |

## Building and testing

The test command is

    bash .ci/run

which runs `make ci`: the reference model's self-test, `signoff run signoff/ffe.toml --only
lock,design,bench`, the flow at full size from RTL through detailed routing, the project's
own layout checks and their failing cases, the early sign-off of the placed design, and the
routed-design gate (`scripts/check_route.py`). `build/` should be a link to a folder outside
the checkout.

Main targets: `make synth floorplan place cts route finish` build the stages into
`build/ffe`, each redone only when the content of its inputs changes. `make checks` runs the
utilisation, spare-coverage and floorplan checks, `make report` the worst paths by group, and
`make picture` a layout picture. The whole sign-off is `signoff run signoff/ffe.toml`.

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

- A whole sign-off of A0 has been started and is not yet recorded.
- Fast-corner hold of -0.01 ns on the `afe_data` input registers after routing, listed as
  `route_hold` in `signoff/pending`.
- Implant and well edges of the cells beside the keep-out reach 0.27 um into it.
- Spare clusters' tie cells drive up to 19 loads, over the fanout limit of 8.
- The gate-level scan shift test, the four-state reset simulation and the equivalence check
  of the routed netlist are not yet part of the integration run.
- Coverage and mutants have not been run. RTL is not frozen.
- Revision A1 and the hand-off views (LEF, Liberty, SPEF) are not built.
