# Phalarope-FFE

Phalarope-FFE is the receive feed-forward equalizer and tap-pruning controller of a
single-port 1000BASE-T PHY, built as one flat block (`ffe`) in IHP SG13G2 at 160 MHz. Each
of the four pairs has a 26-tap transposed FIR with per-tap clock gating. A shared shadow LMS
trains on captured bursts, and a prune controller drops the weakest taps while the error
margin holds and restores them when it falls. The block holds 13 SRAM macros: eight capture
buffers, four error histograms and one coefficient store. Revision B0, the next all-layer
stepping, keeps A1's function and pins and gates the clock of every bank that A1 clocks while
it holds. Revision C0 is the 180 MHz speed grade of B0, a drop-in at A1's place with the same
function and latency. Revision D0 is C0 for a second chip, a compact single-port PHY, in a
square outline of its own with the same fuse bank at its south-west corner.

![Routed layout of revision A0, release 1.5](runs/ffe_routed.png)

## Release 1.5: the capture restart and the register port's reset, all five revisions laid out again

Two RTL defects were mended in A0's RTL, and so in every revision built from it (A1, B0 and C0
by their patches, D0 on C0's RTL); all five layouts were made again and signed off.

- **SLICER_DELAY write**: a write in traffic now restarts the capture bursts in progress, as the
  interface specification's "Requests that meet" asks, also with the pins quiet and nothing
  dropped (`rtl/ffe_regs_file.v` pulses `slicer_delay_wr` in the first cycle of the new delay,
  `rtl/ffe_cap.v` restarts on it as on a drop). `make slicer-write` runs a block bench on the RTL
  of A0, A1, B0 and C0 that writes the register twice in quiet traffic and fails if the first word
  after the write is not word 0, if any LMS pass trains on a burst across the write, or if DROPS
  moves; it failed on the RTL before the mend, and `make slicer-write-case` (the capture unit
  without the restart) is rejected.
- **Core reset on the register port**: `rst_n` now clears every `mclk` flop of the register
  port but the pin registers (handshake state, `req_m`, payload, `reg_ack`, `reg_rdata` and the
  acknowledge and core-status synchronisers) at the same instant, through the core reset's own
  `mclk` synchroniser; a request that the host still holds is taken again from the pin registers
  after the reset. `reg_ack` and `reg_rdata` are 0 while `rst_n` is low (interface
  specification, P1, P3, P5 and section "Resets"). `make rdc-check` elaborates the RTL of A0,
  A1, B0 and C0 with Yosys and fails if an `mclk` flop that the core reset leaves running takes,
  through logic, a signal that the core reset changes asynchronously (synchroniser first flops
  aside); the RTL before the mend fails with seven such flops, and so does `make rdc-check-case`.
- **Layout**: A0 now keeps its port buffers from the repairs as B0 to D0 do (the repair had taken
  out `rst_n`'s), the placement blocks the places that no spare cluster reaches, B0 fixes a spare
  cluster in the scan pins' channel as C0 does, and A1's ECO takes its new flop's reset from a
  net with room under the fanout limit.

Release 1.5 is **signed off** revision by revision: `signoff run signoff/NAME.toml --record`
gave SIGNOFF PASS on A0, A1, B0, C0 and D0, one run at a time, on the builds of commit `d2e89df`
(`build/` linked outside the checkout, eight threads), with nothing pending and the lock check
passing (9 locked files unchanged). The project's own checks of the same builds passed 43 steps,
with B0's and C0's utilisation missing as listed (see "Open"); the views of all five revisions
were built and written into the manifest `runs/views_release_1_5.tsv` (run record
`runs/signoff_release_1_5.rst`, excerpts `runs/signoff_release_1_5_a0.txt`, `_a1.txt`,
`_b0.txt`, `_c0.txt` and `_d0.txt`). CI (`bash .ci/run`) on a clean checkout of commit `d2e89df`
passed 42 of 42 steps in 32 minutes. `make signoff` on a clean checkout of that commit was not
run (see "Open"). The later commits change documents and run records only. The picture above is
A0's final GDS of that build.

## Earlier releases

Releases 1.0 to 1.4 signed off the layouts before the mend above, each by one `make signoff` on
a clean checkout (from 1.1 on with `--release`); their run records stay in `runs/` and describe
those layouts.

| release | commit | revisions | run record |
|---|---|---|---|
| 1.4 | `afc6a30` | A0, A1, B0, C0, D0 (D0 new, 1,900.5 um square) | `runs/signoff_release_1_4.rst` |
| 1.3 | `ebc83da` | A0, A1, B0, C0 on the corner wires | `runs/signoff_release_1_3.rst` |
| 1.2 | `591cd89` | A0, A1, B0, C0 (C0 new, 180 MHz) | `runs/signoff_release_1_2.rst` |
| 1.1 | `1e8da02` | A0, A1, B0 (B0 new, clock gating) | `runs/signoff_release_1_1.rst` |
| 1.0 | `e28b7e5` | A0, A1 (metal-only ECO) | `runs/signoff_release_1_0.rst` |

## Targets and results

"Recorded sign-off" figures come from the whole sign-offs with `--record` of release 1.5, one
for each revision on the build of commit `d2e89df` (`runs/signoff_release_1_5.rst`, excerpts
`runs/signoff_release_1_5_*.txt`, figures in `runs/signoff.csv`), and "own checks" from the
project's own checks of the same builds, run beside them (`make checks-final`, `make a1-checks`,
`make b0-checks`, `make c0-checks`, `make d0-checks` and the utilisation checks). The IR drop is
fed at the chip's TopMetal2 crossings (integration notes, section "Power"). The run table is
`runs/README.rst`.

| target | specification | A0 | A1 | B0 | C0 | D0 | source |
|---|---|---|---|---|---|---|---|
| verdict | SIGNOFF PASS, nothing pending | PASS | PASS | PASS | PASS | PASS | recorded sign-off |
| core clock `clk` | 6.25 ns (C0, D0: 5.555 ns), slow corner, 3% setup uncertainty, 5% OCV | 6.25 ns: +0.082 ns worst setup slack | 6.25 ns: +0.081 ns worst setup slack | 6.25 ns: +0.307 ns worst setup slack | 5.555 ns: +0.094 ns worst setup slack | 5.555 ns: +0.199 ns worst setup slack | recorded sign-off |
| hold | 50 ps uncertainty, every corner | +0.062 ns | +0.062 ns | +0.061 ns | +0.098 ns | +0.100 ns | recorded sign-off |
| management clock `mclk`, scan clock | 40 ns | met in every mode; shift and capture +15.4 ns | met in every mode; shift and capture +15.4 ns | met in every mode; shift and capture +16.6 ns | met in every mode; shift and capture +15.2 ns | met in every mode; shift and capture +15.6 ns | recorded sign-off |
| latency, sample to output | at most 7 cycles | 5 | 5 | 5 | 5 | 5 | bench, recorded sign-off |
| FIR throughput | one output per accepted sample | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | recorded sign-off |
| LMS pass | at most 256 x TAPS / 4 = 1,664 cycles | 1,662 (ratio 0.9988) | 1,662 (ratio 0.9988) | 1,662 (ratio 0.9988) | 1,662 (ratio 0.9988) | 1,662 (ratio 0.9988) | bench, recorded sign-off |
| prune settling | at most 7 windows at 26 taps, no timeout | 2 windows after the first warning (bench run `cursor`) | 2 windows after the first warning (bench run `cursor`) | 2 windows after the first warning (bench run `cursor`) | 2 windows after the first warning (bench run `cursor`) | 2 windows after the first warning (bench run `cursor`) | recorded sign-off |
| size | about 110,000 placed cells, TAPS 12 to 26 | TAPS 26: 79,071 cells synthesized, 95,674 placed | TAPS 26: 79,019 cells synthesized, 95,674 placed | TAPS 26: 68,083 cells synthesized, 84,487 placed | TAPS 26: 74,059 cells synthesized, 89,776 placed | TAPS 26: 74,059 cells synthesized, 91,973 placed | recorded sign-off |
| SRAM macros | 13, 505,588 um2 | 13, 505,588 um2 | 13, 505,588 um2 | 13, 505,588 um2 | 13, 505,588 um2 | 13, 505,588 um2 | recorded sign-off |
| outline | A0 to C0: twice as wide as tall, 62% with spares; D0: the second chip's square | 2,670.0 x 1,335.0 um; 62.2% finished, target 62.0% within 0.5 (keep-out excluded), 58.5% by sign-off's reading | 2,670.0 x 1,335.0 um; 62.2% finished, target 62.0% within 0.5 (keep-out excluded), 58.5% by sign-off's reading | 2,670.0 x 1,335.0 um; 60.1% finished, target 62.0% within 0.5 (keep-out excluded), 56.6% by sign-off's reading | 2,670.0 x 1,335.0 um; 62.9% finished, target 62.0% within 0.5 (keep-out excluded), 59.2% by sign-off's reading | 1,900.5 x 1,900.5 um; 62.4% finished, target 62.0% within 0.5 (keep-out excluded), 58.7% by sign-off's reading | own checks, recorded sign-off |
| keep-out | southwest, all layers | 0 layer(s) with shapes in the keep-out (0,0;534,400.5) | 0 layer(s) with shapes in the keep-out (0,0;534,400.5) | 0 layer(s) with shapes in the keep-out (0,0;534,400.5) | 0 layer(s) with shapes in the keep-out (0,0;534,400.5) | 0 layer(s) with shapes in the keep-out (0,0;534,400.5) | own checks |
| routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals Metal2-Metal5, grid up to TopMetal1, limits Metal5 and TopMetal1 | signals Metal2-Metal5, grid up to TopMetal1, limits Metal5 and TopMetal1 | signals Metal2-Metal5, grid up to TopMetal1, limits Metal5 and TopMetal1 | signals Metal2-Metal5, grid up to TopMetal1, limits Metal5 and TopMetal1 | signals Metal2-Metal5, grid up to TopMetal1, limits Metal5 and TopMetal1 | own checks, recorded sign-off |
| router, DRC, LVS | no violation | 0 router markers, DRC 0, LVS pass | 0 router markers, DRC 0, LVS pass | 0 router markers, DRC 0, LVS pass | 0 router markers, DRC 0, LVS pass | 0 router markers, DRC 0, LVS pass | recorded sign-off |
| IR drop | 3% per rail | VDD 0.076% (0.91 mV), VSS 0.064% (0.77 mV) | VDD 0.076% (0.91 mV), VSS 0.064% (0.77 mV) | VDD 0.059% (0.71 mV), VSS 0.040% (0.48 mV) | VDD 0.066% (0.79 mV), VSS 0.063% (0.75 mV) | VDD 0.045% (0.55 mV), VSS 0.074% (0.89 mV) | recorded sign-off |
| power | B0 at most 125.9 mW, C0 148.1 mW, D0 125.6 mW; workload, func mode, typical corner | 148.23 mW (clock 29.49) | 148.23 mW (clock 29.49) | 113.65 mW (clock 25.58) | 119.15 mW (clock 28.61) | 119.67 mW (clock 29.31) | recorded sign-off |
| clock tree | fanout 8, SRAM clocks no later than their registers | latency 2.11 ns, skew 0.208 ns, slew at most 55.9 ps | latency 2.11 ns, skew 0.209 ns, slew at most 55.9 ps | latency 2.14 ns, skew 0.181 ns, slew at most 54.2 ps | latency 3.03 ns, skew 0.284 ns, slew at most 63.6 ps | latency 2.71 ns, skew 0.285 ns, slew at most 55.1 ps | recorded sign-off |
| scan | full scan, 8 chains | 8 chains of 1543 1543 1543 1543 1543 1543 1543 1543 flops, 12344 of 12344 scan flops reached | 8 chains of 1543 1543 1543 1543 1543 1543 1543 1543 flops, 12344 of 12344 scan flops reached | 8 chains of 1548 1548 1549 1548 1548 1549 1548 1549 flops, 12387 of 12387 scan flops reached | 8 chains of 1616 1616 1616 1617 1616 1616 1616 1617 flops, 12930 of 12930 scan flops reached | 8 chains of 1617 1618 1617 1618 1618 1617 1618 1618 flops, 12941 of 12941 scan flops reached | own checks |
| spares | at least 2% of cell area (C0, D0 2.5%), every cell within 100 um | 4.45% of cell area in 270 clusters, at least 2.0%; largest distance 86.2 um (rebuffer7330), at most 100 um | 4.42% of cell area in 270 clusters, at least 2.0%; largest distance 86.2 um (rebuffer7330), at most 100 um | 4.67% of cell area in 271 clusters, at least 2.0%; largest distance 86.5 um (_095324_), at most 100 um | 2.56% of cell area in 257 clusters, at least 2.5%; largest distance 85.0 um (clkbuf_leaf_643_clk), at most 100 um | 2.65% of cell area in 268 clusters, at least 2.5%; largest distance 85.3 um (_088443_), at most 100 um | own checks |
| coverage | lines and branches | 99.6% of lines, 98.9% of branches | 99.6% of lines, 98.9% of branches | 99.6% of lines, 98.9% of branches | 99.6% of lines, 99.0% of branches | 99.6% of lines, 99.0% of branches | recorded sign-off |
| mutants | sign-off's bars, 85% of all and 70% of control | 90 %, 27 of 30 caught (3 others proved equivalent); control 95 %, 19 of 20 caught (2 others proved equivalent) | 90 %, 27 of 30 caught (3 others proved equivalent); control 95 %, 19 of 20 caught (2 others proved equivalent) | 93.333 %, 28 of 30 caught (1 others proved equivalent, 3 set aside); control 95 %, 19 of 20 caught (2 others proved equivalent, 1 set aside) | 96.667 %, 29 of 30 caught (1 others proved equivalent, 1 set aside); control 95 %, 19 of 20 caught (2 others proved equivalent, 1 set aside) | 96.667 %, 29 of 30 caught (1 others proved equivalent, 1 set aside); control 95 %, 19 of 20 caught (2 others proved equivalent, 1 set aside) | recorded sign-off |
| equivalence | final netlist equal to the RTL | proved (`make equivalence`, scan held off); sign-off's equiv and rtl | proved against the patched RTL (`make a1-equivalence`); sign-off's equiv and rtl | proved (`make b0-equivalence`); sign-off's equiv and rtl | proved (`make c0-equivalence`); sign-off's equiv and rtl (rtl: random runs for the product registers, see "Open") | proved against C0's RTL (`make d0-equivalence`); sign-off's equiv and rtl | own checks, recorded sign-off |
| metal-only change | A1: no cell added, removed or moved; layers below Metal1, placement and clock tree unchanged | (A1 only) | 0 cells added, removed, resized or moved; 37 spares used, 103 nets rerouted by sign-off's count; frozen check passes; XOR of the layers below Metal1 empty (`make a1-xor`) | (all-layer stepping; abstract equal to A1's, `make b0-abstract`) | (all-layer stepping; abstract equal to A1's, `make c0-abstract`) | (own outline) | recorded sign-off, own checks |
| RTL defects of release 1.5 | SLICER_DELAY write restarts the bursts; no `mclk` flop outside the core reset takes its asynchronous changes | `make slicer-write` and `make rdc-check` pass on A0's RTL | pass on A1's RTL | pass on B0's RTL | pass on C0's RTL | C0's RTL | own checks |

## Building and testing

The test command is

    bash .ci/run

which runs `make ci` (`scripts/run_ci.sh`): the reference model's self-test and the
documents, `signoff run signoff/ffe.toml --only lock,design,bench,coverage,mutants`, A0's flow
at full size from RTL through detailed routing with its layout checks, the early sign-off of
the placed design and the routed-design gate, A0's equivalence proof, four-state reset
simulation and scan shift test, the A1 bench and the A0 RTL that it must reject, the A1 ECO and
its equivalence proof, the unit bench of the sticky timeout bit at `EVENT` bit 0 on A1's
and B0's register file and its failing case, the reset-domain check of the `mclk` flops
(`make rdc-check`) and the bench of the capture restart at a `SLICER_DELAY` write (`make
slicer-write`) on the RTL of A0, A1, B0 and C0 with their failing cases, and for B0 sign-off's bench on its RTL (`signoff run
signoff/ffe_b0.toml --only lock,design,bench`), its flow through detailed routing and GDS, its
netlist proof, the cross-revision proof against A1, the unit comparison of the pairing buffer
with its failing case, and the abstract comparison with A1; and for C0 sign-off's bench on its
RTL (`signoff run signoff/ffe_c0.toml --only lock,design,bench`), its flow through detailed
routing and GDS, its netlist proof, the cross-revision proof against B0 and its failing case,
the unit comparison of the FIR with B0's and its two failing cases, and the abstract comparison
with A1; and for D0 its flow through detailed routing and GDS, its netlist proof against C0's RTL,
its floorplan, keep-out, spare and utilisation checks and the floorplan checks' damaged cases.
`build/` should be a link to a
folder outside the checkout. The slow checks that repeat what CI already builds were moved to
`make signoff`: A0's layout check cases and final-design checks, A1's checks, its XOR and the
XOR's failing case, and the cross-revision proof's failing case.

The sign-off command of the project is

    make signoff

(`scripts/run_signoff.sh`). It rebuilds A0 to GDS, A1 by the ECO (`make a1`), B0 (`make b0
b0-gates`), C0 (`make c0` with its gate, SRAM clock, endpoint and tap-order reports) and D0
(`make d0` with its gate, SRAM clock, endpoint, group and region reports), then runs `signoff run
--release` on `signoff/ffe.toml`, `signoff/ffe_a1.toml`, `signoff/ffe_b0.toml`,
`signoff/ffe_c0.toml` and `signoff/ffe_d0.toml` one after another, each followed by `make views`
for its revision and, for B0 and C0, the abstract comparison with A1 (B0's with its failing
case), and for C0 and D0 the correlation of flow and sign-off slacks with its case; then the
views of all five revisions against release 1.5's manifest (`runs/views_release_1_5.tsv`) and
the port slacks of all five revisions' models.
Beside those runs it runs every own check of the five revisions: layout checks
and their cases, equivalence proofs, four-state and scan shift tests, A1's XOR and its case,
the unit bench of the sticky timeout bit and its case, the reset-domain check and the capture
restart bench with their cases, B0's and C0's cross-revision proofs and
their cases, the unit comparisons of the pairing buffer and of the FIR and their cases, and the
IR feed points of both chips. B0's and C0's utilisation checks run as listed misses. The sign-off command refuses to write `runs/signoff.csv` in a release
run, so `make signoff SIGNOFF_MODE=--record` renews it in a run of its own. It fails if any
step fails.

Main targets: `make synth floorplan place cts route eco finish` build A0's stages into
`build/ffe`, each redone only when the content of its inputs changes; `make checks`,
`make checks-final`, `make report`, `make picture` and `make congestion-map` check and
show them. `make a1` builds A1 into `build/ffe_a1`, and `make a1-checks`, `make
a1-equivalence`, `make a1-xor`, `make a1-scan-shift`, `make a1-fourstate` and `make event-bit` (A1 and B0) check it.
`make b0` builds B0 into `build/ffe_b0`, `make b0-gates` reports its clock gates, and `make
b0-checks`, `make b0-equivalence`, `make b0-cross-equivalence`, `make in-compare`, `make
b0-abstract`, `make b0-scan-shift` and `make b0-fourstate` check it. `make c0` builds C0 into
`build/ffe_c0`, `make c0-gates`, `make c0-macro-clocks`, `make c0-endpoints` and `make
c0-tap-order` report its clock gates, SRAM clocks, setup endpoints by group and tap order, and
`make c0-checks`, `make c0-equivalence`, `make c0-cross-equivalence`, `make fir-compare`, `make
c0-abstract`, `make c0-scan-shift` and `make c0-fourstate` check it. `make d0` builds D0
into `build/ffe_d0`, `make d0-gates`, `make d0-macro-clocks`, `make d0-endpoints`, `make
d0-groups` and `make d0-regions` report it, and `make d0-checks`, `make d0-utilisation`, `make
d0-check-cases`, `make d0-equivalence`, `make d0-scan-shift`, `make d0-fourstate`, `make
d0-power-sources-check` and `make d0-correlation` check it. `make views` builds the
hand-off views (`VIEW_BUILDS` names the build folders): GDS, abstract LEF, the netlist with and
without supply pins, Liberty and SPEF at the slow, typical and fast corners, and the SDC of each
mode (integration notes, section "Views"). No view, netlist, GDS or SPEF is committed.

The project needs the machine's `signoff` command and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, with the IHP SG13G2 PDK and the
OpenROAD-flow-scripts platform for it, KLayout's Python module (`$PYTHON_EXE`) and `patch`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file, top `ffe` (revision A0) |
| `eco/` | revision A1: the RTL patch, the metal-only ECO script and its make include |
| `b0/` | revision B0: the power patch on A1's RTL, its placement hook and make include |
| `c0/` | revision C0: the timing patch on B0's RTL, its placement hook, design description and make include |
| `d0/` | revision D0: its macro places, pin regions, placement hook, SRAM leads and make include |
| `tb/` | self-checking testbench `ffe_tb` (`+revision=A1` for A1, B0, C0 and D0), locked |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | the unit comparison benches of the pairing buffer and of the FIR, the unit bench of the sticky timeout bit, the block bench of the capture restart at a `SLICER_DELAY` write, failing cases of the own checks, a netlist top for the four-state test |
| `constraints/` | SDC for the modes `func`, `shift` and `capture`, and C0's `func` at 180 MHz |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, finishing and view stages |
| `scripts/` | the project's own checks, reports, CI and sign-off runs |
| `tools/` | tool-specific make includes, synthesis script and tool notes |
| `signoff/` | sign-off configurations of A0, A1, B0, C0 and D0, locked limits, IR feed points and open items |
| `doc/` | specification, interface, design review, integration notes, A1's spares |
| `runs/` | run table, run records and layout pictures |

## Open

- Release 1.5 was signed off by whole sign-offs with `--record` of each revision on the build of
  commit `d2e89df` in the working checkout, with the own checks beside them; `make signoff` on a
  clean checkout of that commit was not run (three clean-checkout runs of earlier commits were
  stopped on the failures that the run record lists), and no `--release` run compares it yet.
- B0's utilisation is 60.1% in A1's outline (`make b0-utilisation`), against the 62% that the
  outline was sized for: the clock gates removed about 7,800 hold multiplexers, and the drop-in
  rule keeps the outline (design review, "Open: utilisation of B0 in A1's outline"). `make
  b0-utilisation` fails on it and `make signoff` shows it as a listed miss.
- C0's utilisation is 62.9% in A1's outline (`make c0-utilisation`; release 1.4: 62.8%), above
  the 62% within half a point that the outline was sized for; what limits it is the Booth digit
  flops, the sample copies and the faster arithmetic for 5.555 ns (design review, "Open:
  utilisation of C0 in A1's outline"). `make c0-utilisation` fails on it and `make signoff`
  shows it as a listed miss.
- C0's `clk` insertion by sign-off is 3.03 ns against release 1.4's 2.28 ns (skew 0.284 against
  0.219 ns; 32 levels in the project's clock report of this build), and D0's 2.71 ns against
  2.62 ns; A0's 2.11 ns and B0's 2.14 ns are within 0.06 ns of release 1.4's. The tree builder
  runs on C0's new placement with C0's SRAM leads of release 1.4; no remedy was tried. Sign-off's
  clock and timing checks pass, and the timing models carry the new insertion.
- The timing models' port slacks against sign-off (`make views-port-slacks` on release 1.5's
  views and recorded sign-offs, after the record): C0's and D0's models read within 7 ps of
  sign-off, but A0's, A1's and B0's differ by up to 0.32 ns at the `afe_`, `slc_`, `dfe_` and
  `scan_` ports and 0.90 ns at `reg_rdata`; their input hold reads -0.059 ns (A0, A1) and
  -0.066 ns (B0) in the models and netlists of the views, where sign-off reads +0.062 and
  +0.083 ns. The models and the views' netlists agree with each other, so the gap lies between
  the views' constraints or wires and sign-off's; not traced (release 1.4: within 6 ps below and
  3 ps above). Until traced, A0's, A1's and B0's timing models should not be used for the chip's
  port timing.
- C0's and D0's SRAM leads were set on release 1.4's builds (`c0/sram_leads.tcl`,
  `d0/sram_leads.tcl`) and were not balanced everywhere there (design review, DR-26; D0's worst
  SRAM slack +0.299 ns); their balance on release 1.5's builds was not measured.
- The view check with D0's fixed keep-out passed on D0's views but has not been seen to fail on a
  damaged copy of them; the damaged abstracts run on A0's views only.
- On release 1.4's D0 build the hold stage's log read -0.114 ns at one capture SRAM's `A_MEN`
  where the reports and sign-off read +0.654 ns; not traced. The hold stage's log of release
  1.5's D0 build shows no negative slack.
- The reset-domain check (`make rdc-check`) covers the `mclk` flops of the RTL, the rule that
  the mend asks for; `clk` flops without reset that take the register port's payload (`wr_c`,
  `addr_c`, `wdata_c`) or cleared registers are not judged, and the check reads a register of
  several bits as one (a source of any bit counts for all). It does not run on the netlists.
- `reg_ack` falls asynchronously to `mclk` when `rst_n` falls while it is high, as it already did
  for `mrst_n` (interface specification, section "Resets"); a host that samples it at that
  moment must treat it as it treats `mrst_n`. A request that the host still holds after a core
  reset is taken again, also one whose `reg_ack` it saw before the reset, unless it drops
  `reg_req` within four `mclk` edges of `rst_n` rising.
- The capture-restart bench (`make slicer-write`) has a burst in progress in one pair at each
  of its two writes (pair 3, then pair 0); the other pairs are stalled with both buffers full,
  so six of its eight first-word checks would pass without the restart. It runs every revision
  at 6.25 ns, C0's RTL included, with one data seed, in the project's four-state simulator only.
- The plan's fences for the tap order were tried at placement and made S2 and S3 worse; C0 keeps
  the placer's order, which `make c0-tap-order` reports (design review, "Not done: fences for
  the tap order").
- C0's product registers have no reset, so sign-off's rtl check proves the other registers'
  next states and rests those on random runs; the project's own proof of C0's netlist against
  its RTL (`make c0-equivalence`) is complete.
- Mutants surviving, each listed with its reason in the design review: in A0 and A1 four (a
  pipeline flop without reset, a store request level while the LMS waits, a histogram count bit
  above 2,048, and `core_up` stuck at 1); in B0 three (`u_mgn1.tail_last_count` and
  `u_fir2.group[1].valid_s1_q` never reset, `core_up` stuck at 1); in C0 and D0 two (`u_mgn1.tail_last_count` never reset, `core_up` stuck at 1).
- The cross-revision proof holds only with the core reset's end at a clock edge not counting
  (`race: hold`), which the reset synchroniser gives, and needs B0's `scan_en` pin added to A1's
  box of `u_in` (design review, DR-18). B0's cross-revision proof and C0's proof and its case ran
  in CI of commit `d2e89df`; B0's failing case was not run on release 1.5.
- A1's ECO routes only the nets whose pins changed, but the router shifts short pieces of
  neighbouring signal nets to make room, none a clock net; sign-off counts them in
  `nets_rerouted` (design review, "Open: neighbouring nets moved by the router").
- DRC ran the kit's deck without its extra rules and without density, as sign-off runs it on a
  design of this size; the SRAMs are black boxes to it.
- The platform's extraction rules hold one RC model; each corner's SPEF file is that extraction
  with its capacitance scaled as sign-off scales it (1.12 at slow, 0.88 at fast), not an
  extraction of the corner's own (integration notes, section "Views of release 1.3").
