# Phalarope-FFE

Phalarope-FFE is the receive feed-forward equalizer and tap-pruning controller of a
single-port 1000BASE-T PHY, built as one flat block (`ffe`) in IHP SG13G2 at 160 MHz. Each
of the four pairs has a 26-tap transposed FIR with per-tap clock gating. A shared shadow LMS
trains on captured bursts, and a prune controller drops the weakest taps while the error
margin holds and restores them when it falls. The block holds 13 SRAM macros: eight capture
buffers, four error histograms and one coefficient store.

![Routed layout of revision A0](runs/ffe_routed.png)

## Release 1.0

Release 1.0: both revisions are **signed off** by one `make signoff` on
a clean checkout of commit `e28b7e5` (the later commits change documents and run records
only), with `build/` linked to an empty folder. It rebuilt A0 from RTL to GDS and A1 from
A0's finished database by the ECO, ran `signoff run` on `signoff/ffe.toml` and
`signoff/ffe_a1.toml` with `--record`, and ran the project's own checks; all 15 steps
passed, both sign-offs with SIGNOFF PASS and nothing pending (run record
`runs/signoff_release_1_0.rst`, excerpts `runs/signoff_release_a0.txt` and
`runs/signoff_release_a1.txt`, figures `runs/signoff.csv`).

- **Revision A0**, the first revision. Its RTL was frozen at commit `41e471e` and changed once
  after the freeze, in commit `9abfabf`: a restore now takes the pruned taps beside the main
  cursor first, since the A1 cursor override otherwise let a pair settle only 10 windows
  after its first warning, against the specification's 7 (design review, "The cursor
  override against the restore order"). The outline stayed at **2,670 x 1,335 um**.
- **Revision A1**, the metal-only change of A0: the cursor override and the sticky
  prune-timeout bit at `EVENT` bit 0, built from 40 placed spares by `eco/a1_eco.tcl` on
  A0's finished database, with no cell added, removed, moved or resized. Its RTL is A0's with
  `eco/a1.patch` applied (`make a1-rtl`), proved equal to the A1 netlist, and the XOR of
  every layer below Metal1 between the two GDS files is empty.

## Targets and results

"Release run" figures come from the sign-off reports of the release run above; "checks"
from the project's own steps of the same run (`make checks-final`, `make a1-checks`,
`make scan-shift`, `make fourstate`, `make equivalence`, `make a1-equivalence`, `make a1-xor`).
The run table is `runs/README.rst`.

| target | specification | A0 | A1 | source |
|---|---|---|---|---|
| core clock `clk` | 6.25 ns, slow corner, 3% setup uncertainty, 5% OCV | +0.294 ns worst setup slack over all modes and corners | +0.294 ns | release run |
| hold | 50 ps uncertainty, every corner | +0.086 ns worst hold slack (fast corner) | +0.086 ns | release run |
| management clock `mclk`, scan clock | 40 ns | met in every mode; shift and capture +16.7 ns | the same; shift and capture +16.7 ns | release run |
| latency, sample to output | at most 7 cycles | 5 | 5 | bench, release run |
| FIR throughput | one output per accepted sample | 1.000 in every bench run | 1.000 | release run |
| LMS pass | at most 256 x TAPS / 4 = 1,664 cycles | 1,662 (ratio 0.9988) | 1,662 | bench, release run |
| prune settling | at most 7 windows at 26 taps, no timeout | 2 windows after the first warning (bench run `cursor`) | 2 windows | release run |
| size | about 110,000 placed cells, TAPS 12 to 26 | TAPS 26, the largest allowed: 79,052 cells synthesized, 95,411 placed; the planned 110,000 is corrected to this measured size | 79,316 cells synthesized from the patched RTL; the same 95,411 placed cells | release run |
| SRAM macros | 13, 505,588 um2 | 13, 505,588 um2 | the same | release run |
| outline | twice as wide as tall, 62% utilisation with spares, fixed at RTL freeze; die 3,564,400 to 3,564,500 um2 | 2,670 x 1,335 um (3,564,450 um2); 62.3% finished (keep-out excluded), 58.6% by sign-off's reading | the same | checks, release run |
| keep-out | southwest, 0.2 W x 0.3 H, all layers | 534 x 400.5 um, empty on every layer of the GDS | the same | checks |
| routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1 | the same | checks, release run |
| router, DRC, LVS | no violation | 0 router markers; DRC and LVS pass (kit deck, extra rules off, density not checked) | the same: 0 router markers, DRC and LVS pass | release run |
| IR drop | 3% per rail | 0.055% (0.67 mV) at 148.2 mW (static, ideal supplies on the TopMetal1 pins) | 0.055% at 148.2 mW | release run |
| clock tree | fanout 8, SRAM clocks no later than their registers | `clk`: 12,263 sinks, insertion 1.97 to 2.27 ns, skew 0.306 ns at slow by the project's clock report (sign-off: latency 2.05 ns, skew 0.293 ns); `mclk`: 80 sinks, 1.04 to 1.08 ns; every SRAM clocked 0.27 to 0.40 ns ahead of its registers | the same tree (frozen check); sign-off latency 2.05 ns, skew 0.293 ns | clock report of the build, release run |
| scan | full scan, 8 chains | 12,341 flops in 8 chains of 1,542 to 1,543, 2 lockup latches, each chain flushed in a gate-level shift test | the same chains; all 12,341 scan inputs keep their A0 register; shift test passes | checks |
| spares | at least 2% of cell area, every cell within 100 um | 4.41% of cell area in 269 clusters, farthest cell 95.7 um | 41 spares used; those still unused 4.38% of cell area in 269 clusters, farthest cell 95.7 um | checks |
| equivalence | final netlist equal to the RTL | proved (scan held off), and sign-off's equiv and rtl | the A1 netlist proved equal to the patched RTL, and sign-off's equiv and rtl | checks, release run |
| coverage | lines and branches | 99.6% of lines, 98.9% of branches | 99.6% of lines, 98.9% of branches (A1 bench) | release run |
| mutants | sign-off's bars, 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20; four survivors listed with reasons in the design review | 27 of 30 and 20 of 20 | release run |
| metal-only change | no cell added, removed or moved; layers below Metal1, placement and clock tree unchanged | (A1 only) | 0 cells added, removed, resized or moved; ports, pins, outline, placement, base layers and clock tree unchanged; 41 spares used, 116 nets rerouted by sign-off's count; XOR of the 10 layers below Metal1 empty | release run, checks |

## Building and testing

The test command is

    bash .ci/run

which runs `make ci`: the reference model's self-test and the documents, `signoff run
signoff/ffe.toml --only lock,design,bench,coverage,mutants`, the flow at full size from RTL
through detailed routing with the project's layout checks and their failing cases, the
early sign-off of the placed design, the routed-design gate, the final-design checks, the
equivalence proof, the four-state reset simulation and the scan shift test, the A1 bench
(`make bench-a1`, and the A0 RTL that it must reject), and the A1 ECO with its checks, its
equivalence proof, the XOR below Metal1 and the XOR's failing case (a GDS with one cell
moved). `build/` should be a link to a folder outside the checkout. The time of the last
clean-checkout run is in the run table.

The sign-off command of the project is

    make signoff

(`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). It rebuilds A0 to GDS, runs its own
checks, equivalence, four-state and scan shift steps and the whole `signoff run
signoff/ffe.toml`, then builds A1 (`make a1`: patch, synthesis of the patched RTL, ECO,
GDS), checks that `doc/a1_spares.rst` is the list the ECO wrote, and runs A1's own checks
(spare coverage by the spares still unused), its equivalence proof, the XOR and its failing
case, the four-state and scan shift steps and the whole `signoff run signoff/ffe_a1.toml`.
It fails if any step fails, and takes about 82 minutes with eight threads.

Main targets: `make synth floorplan place cts route eco finish` build A0's stages into
`build/ffe`, each redone only when the content of its inputs changes; `make checks`,
`make checks-final`, `make report`, `make picture` and `make congestion-map` check and
show them. `make a1` builds A1 into `build/ffe_a1`, and `make a1-checks`, `make
a1-equivalence`, `make a1-xor`, `make a1-scan-shift` and `make a1-fourstate` check it.
`make views` builds the hand-off views of both revisions into `build/ffe/views` and
`build/ffe_a1/views`: GDS, abstract LEF, the netlist with and without supply pins, Liberty
and SPEF at the slow, typical and fast corners, and the SDC of each mode (integration notes,
section "Views"). No view, netlist, GDS or SPEF is committed.

The project needs the machine's `signoff` command and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, with the IHP SG13G2 PDK and the
OpenROAD-flow-scripts platform for it, KLayout's Python module (`$PYTHON_EXE`) and `patch`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file, top `ffe` (revision A0) |
| `eco/` | revision A1: the RTL patch, the metal-only ECO script and its make include |
| `tb/` | self-checking testbench `ffe_tb` (`+revision=A1` for A1) |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, finishing and view stages |
| `scripts/` | the project's own checks, reports, CI and sign-off runs |
| `tools/` | tool-specific make includes, synthesis script and tool notes |
| `signoff/` | sign-off configurations of A0 and A1, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, A1's spares |
| `runs/` | run table, run records and layout pictures |

## Open

- A1's ECO routes only the nets whose pins changed (106), but the router shifted short pieces
  of 10 neighbouring signal nets to make room, none a clock net; it has no setting that keeps
  them (design review, "Open: neighbouring nets moved by the router"). Sign-off counts them
  in `nets_rerouted`.
- DR-14's premise did not hold in the layout: the placer spreads each pair's taps over the
  FIR band, so the cursor taps' clock gates lie 0.37 to 1.56 mm from the warning copies. The
  ECO puts the override gates at the prune registers' drivers and buffers the long warning
  wires; clock-gate setup at taps 2 and 4 of every pair is at least 1.65 ns at the slow corner and the changed nets carry at most 111 fF and 0.95 ns of slew (the ECO's own extraction), and A1's whole sign-off passes slack and electrical, so DR-14 is closed by the release run.
- Four mutants survive in A0 and A1 alike (a pipeline flop without reset, a store request
  level while the LMS waits, a histogram count bit above 2,048, and `core_up` stuck at 1);
  each is shown unreachable by the bench within the specification, with the reason, in
  `doc/design_review.rst`. The bars are met.
- DRC ran the kit's deck without its extra rules and without density, as sign-off runs it
  on a design of this size; the SRAMs are black boxes to it.
- The sticky timeout bit's same-cycle case (a write of 1 to `EVENT` in the very cycle a
  timeout rises) is not placed to the cycle by the bench, which sees only the pins; bench run
  `timeout` shows the bit set after writes of 1 that straddle the rise (design review, "The
  sticky timeout bit against a clear").
- The hand-off views are built and checked (`make views`, and `make views-check-cases` on
  damaged abstracts), but are not part of `make signoff` or CI. The platform's extraction
  rules hold one RC model, so the three SPEF files are the same and the timing models use
  nominal wires (integration notes, section "Views").
