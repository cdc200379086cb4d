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

![Routed layout of revision A0, release 1.6](runs/ffe_routed.png)

## Release 1.6: the register payload held through a management reset, all five revisions laid out again

One RTL defect was mended in A0's RTL, and so in every revision built from it (A1, B0 and C0 by
their patches, D0 on C0's RTL); all five layouts were made again and signed off.

- **Management reset and the register payload**: the register port's payload (`wr_m`, `addr_m`,
  `wdata_m`) was cleared by a reset that `mrst_n` asserted at any point of a `clk` cycle, while
  the register file, which `mrst_n` does not reset, could be copying it; the copy could then take
  some bits of the host's write and some zeros, a write of other data to another register. Now
  `mrst_n` clears `reg_ack` and `reg_rdata` at once, and reaches the handshake state and `req_m`
  only as a level through a two-flop synchroniser with no reset (`u_mgmt_run_sync`), which clears
  them at `mclk` edges; the payload is cleared only by the core reset as seen on `mclk`
  (`u_mgmt_core_rst_sync`, now on `rst_n` alone), and the core's copy of it by the core reset.
  The port behaviour that the interface specification states is unchanged (section "Resets"):
  at `rst_n` the whole `mclk` handshake is still cleared at once, and `reg_ack` and `reg_rdata`
  are 0 while either reset is low.
- **Test**: `make rdc-check` (Yosys elaboration and cone walk on the RTL of A0, A1, B0 and C0)
  now judges each reset against each clock's flops: the `mclk` flops against `rst_n`, the `clk`
  and the `mclk` flops against `mrst_n`, and the `clk` flops against `rst_n` for the signals
  that they take from `mclk` flops. It fails if a flop takes as data a signal that a reset which
  does not clear it changes asynchronously, the first flops of synchronisers aside. On the RTL
  before the mend it fails with 6 violations, the copy flops `wr_c`, `addr_c` and `wdata_c`
  against `mrst_n` and against `rst_n`; `make rdc-check-case` rejects two damaged copies of the
  new RTL, the front end reset by `mrst_n` alone and the payload cleared by `mrst_n` too.
- **Views**: every view now depends on a stamp of its final database's content, so a run that
  keeps the database with `make -o` (as the release sign-off does) still writes the views of a
  new layout. Release 1.5's timing models of A0, A1 and B0 had been written on nominal SPEF files
  extracted from the layouts before the last re-run, which is why they lay up to 0.90 ns from
  sign-off. `make views-port-slacks` now fails where a model's worst port slack lies more than
  10 ps from sign-off's; on release 1.6's views all five revisions pass it.
- **Layout**: no flow setting changed. Each revision's first layout on the mended RTL is the one
  signed off, and no ECO or metal-change script became unneeded: A1's ECO (`eco/a1_eco.tcl`),
  the hold ECO stage (`flow/eco_hold.tcl`) and C0's and D0's SRAM leads run in every build, as in
  release 1.5.

Release 1.6 is **signed off**: `make signoff` (`--release`) on a clean checkout of commit
`aaa05bc`, with `build/` linked to an empty folder and an empty HOME, rebuilt all five revisions
and passed 67 steps with none failing and the two listed misses (B0's and C0's utilisation, see
"Open") in 135 minutes. It gave SIGNOFF PASS on A0, A1, B0, C0 and D0 with nothing pending,
nothing left out, the lock check passing (9 locked files unchanged) and the record check passing
against `runs/signoff.csv`; the five final DEFs equal those of the recorded builds. Those figures
were recorded before it by `signoff run signoff/NAME.toml --record`, one whole sign-off at a
time, on the builds of commit `8fd1cd6` in the working checkout. CI (`bash .ci/run`) on a clean
checkout of commit `aaa05bc` passed 42 of 42 steps. Run record `runs/signoff_release_1_6.rst`,
excerpts `runs/signoff_release_1_6_a0.txt`, `_a1.txt`, `_b0.txt`, `_c0.txt` and `_d0.txt` (of the
recorded sign-offs), views manifest `runs/views_release_1_6.tsv`. The later commits change
documents and run records only. The picture above is A0's final GDS of the build of commit
`8fd1cd6`.

## Earlier releases

Releases 1.0 to 1.5 signed off the layouts before the mend above; 1.0 to 1.4 each by one
`make signoff` on a clean checkout (from 1.1 on with `--release`), 1.5 by a recorded whole
sign-off of each revision in the working checkout. Their run records stay in `runs/` and
describe those layouts.

| release | commit | revisions | run record |
|---|---|---|---|
| 1.5 | `d2e89df` | A0, A1, B0, C0, D0 (the capture restart, the core reset on the register port) | `runs/signoff_release_1_5.rst` |
| 1.4 | `afc6a30` | A0, A1, B0, C0, D0 (D0 new, 1,900.5 um square) | `runs/signoff_release_1_4.rst` |
| 1.3 | `ebc83da` | A0, A1, B0, C0 on the corner wires | `runs/signoff_release_1_3.rst` |
| 1.2 | `591cd89` | A0, A1, B0, C0 (C0 new, 180 MHz) | `runs/signoff_release_1_2.rst` |
| 1.1 | `1e8da02` | A0, A1, B0 (B0 new, clock gating) | `runs/signoff_release_1_1.rst` |
| 1.0 | `e28b7e5` | A0, A1 (metal-only ECO) | `runs/signoff_release_1_0.rst` |

## Targets and results

"Recorded sign-off" figures come from the whole sign-offs with `--record` of release 1.6, one
for each revision on the build of commit `8fd1cd6` (`runs/signoff_release_1_6.rst`, figures in
`runs/signoff.csv`; the release run of commit `aaa05bc` gave the same figures but for the control
mutants of B0 and C0, see "Open"), and "own checks" from the project's own checks of the same builds (`make
checks-final`, `make a1-checks`, `make b0-checks`, `make c0-checks`, `make d0-checks` and the
utilisation checks). The IR drop is fed at the chip's TopMetal2 crossings (integration notes,
section "Power"). The run table is `runs/README.rst`.

| target | specification | A0 | A1 | B0 | C0 | D0 | source |
|---|---|---|---|---|---|---|---|
| verdict | SIGNOFF PASS, nothing pending | PASS | PASS | PASS | PASS | PASS | recorded sign-off |
| core clock `clk` | 6.25 ns (C0, D0: 5.555 ns), slow corner, 3% setup uncertainty, 5% OCV | 6.25 ns: +0.211 ns worst setup slack | 6.25 ns: +0.211 ns worst setup slack | 6.25 ns: +0.275 ns worst setup slack | 5.555 ns: +0.138 ns worst setup slack | 5.555 ns: +0.182 ns worst setup slack | recorded sign-off |
| hold | 50 ps uncertainty, every corner | +0.075 ns | +0.075 ns | +0.076 ns | +0.069 ns | +0.097 ns | recorded sign-off |
| management clock `mclk`, scan clock | 40 ns | met in every mode; shift and capture +15.8 ns | met in every mode; shift and capture +15.8 ns | met in every mode; shift and capture +16.3 ns | met in every mode; shift and capture +15.8 ns | met in every mode; shift and capture +15.6 ns | recorded sign-off |
| latency, sample to output | at most 7 cycles | 5 | 5 | 5 | 5 | 5 | bench, recorded sign-off |
| FIR throughput | one output per accepted sample | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | recorded sign-off |
| LMS pass | at most 256 x TAPS / 4 = 1,664 cycles | 1,662 (ratio 0.9988) | 1,662 (ratio 0.9988) | 1,662 (ratio 0.9988) | 1,662 (ratio 0.9988) | 1,662 (ratio 0.9988) | bench, recorded sign-off |
| prune settling | at most 7 windows at 26 taps, no timeout | 2 windows after the first warning (bench run `cursor`) | 2 windows after the first warning (bench run `cursor`) | 2 windows after the first warning (bench run `cursor`) | 2 windows after the first warning (bench run `cursor`) | 2 windows after the first warning (bench run `cursor`) | recorded sign-off |
| size | about 110,000 placed cells, TAPS 12 to 26 | TAPS 26: 78,976 cells synthesized, 93,894 placed | TAPS 26: 79,019 cells synthesized, 93,894 placed | TAPS 26: 68,176 cells synthesized, 84,776 placed | TAPS 26: 73,793 cells synthesized, 88,753 placed | TAPS 26: 73,793 cells synthesized, 91,566 placed | recorded sign-off |
| SRAM macros | 13, 505,588 um2 | 13, 505,588 um2 | 13, 505,588 um2 | 13, 505,588 um2 | 13, 505,588 um2 | 13, 505,588 um2 | recorded sign-off |
| outline | A0 to C0: twice as wide as tall, 62% with spares; D0: the second chip's square | 2,670.0 x 1,335.0 um; 62.0% finished, target 62.0% within 0.5 (keep-out excluded), 58.3% by sign-off's reading | 2,670.0 x 1,335.0 um; 62.0% finished, target 62.0% within 0.5 (keep-out excluded), 58.3% by sign-off's reading | 2,670.0 x 1,335.0 um; 60.2% finished, target 62.0% within 0.5 (keep-out excluded), 56.6% by sign-off's reading | 2,670.0 x 1,335.0 um; 62.8% finished, target 62.0% within 0.5 (keep-out excluded), 59.1% by sign-off's reading | 1,900.5 x 1,900.5 um; 62.4% finished, target 62.0% within 0.5 (keep-out excluded), 58.7% by sign-off's reading | own checks, recorded sign-off |
| keep-out | southwest, all layers | 0 layer(s) with shapes in the keep-out (0,0;534,400.5) | 0 layer(s) with shapes in the keep-out (0,0;534,400.5) | 0 layer(s) with shapes in the keep-out (0,0;534,400.5) | 0 layer(s) with shapes in the keep-out (0,0;534,400.5) | 0 layer(s) with shapes in the keep-out (0,0;534,400.5) | own checks |
| routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals Metal2-Metal5, grid up to TopMetal1, limits Metal5 and TopMetal1 | signals Metal2-Metal5, grid up to TopMetal1, limits Metal5 and TopMetal1 | signals Metal2-Metal5, grid up to TopMetal1, limits Metal5 and TopMetal1 | signals Metal2-Metal5, grid up to TopMetal1, limits Metal5 and TopMetal1 | signals Metal2-Metal5, grid up to TopMetal1, limits Metal5 and TopMetal1 | own checks, recorded sign-off |
| router, DRC, LVS | no violation | 0 router markers, DRC 0, LVS pass | 0 router markers, DRC 0, LVS pass | 0 router markers, DRC 0, LVS pass | 0 router markers, DRC 0, LVS pass | 0 router markers, DRC 0, LVS pass | recorded sign-off |
| IR drop | 3% per rail | VDD 0.062% (0.74 mV), VSS 0.048% (0.58 mV) | VDD 0.062% (0.74 mV), VSS 0.048% (0.58 mV) | VDD 0.064% (0.77 mV), VSS 0.044% (0.53 mV) | VDD 0.067% (0.80 mV), VSS 0.050% (0.60 mV) | VDD 0.050% (0.60 mV), VSS 0.073% (0.87 mV) | recorded sign-off |
| power | B0 at most 125.9 mW, C0 148.1 mW, D0 125.6 mW; workload, func mode, typical corner | 147.81 mW (clock 29.10) | 147.82 mW (clock 29.10) | 113.44 mW (clock 25.35) | 121.26 mW (clock 30.77) | 120.60 mW (clock 30.16) | recorded sign-off |
| clock tree | fanout 8, SRAM clocks no later than their registers | latency 2.15 ns, skew 0.184 ns, slew at most 53.7 ps | latency 2.15 ns, skew 0.184 ns, slew at most 53.7 ps | latency 2.36 ns, skew 0.226 ns, slew at most 53.4 ps | latency 2.45 ns, skew 0.209 ns, slew at most 53.0 ps | latency 2.68 ns, skew 0.161 ns, slew at most 60.7 ps | recorded sign-off |
| scan | full scan, 8 chains | 8 chains of 1543 1543 1543 1544 1543 1543 1543 1544 flops, 12346 of 12346 scan flops reached | 8 chains of 1543 1543 1543 1544 1543 1543 1543 1544 flops, 12346 of 12346 scan flops reached | 8 chains of 1548 1548 1549 1548 1548 1549 1548 1549 flops, 12387 of 12387 scan flops reached | 8 chains of 1617 1617 1617 1617 1617 1617 1617 1618 flops, 12937 of 12937 scan flops reached | 8 chains of 1617 1618 1618 1618 1617 1618 1618 1618 flops, 12942 of 12942 scan flops reached | own checks |
| spares | at least 2% of cell area (C0, D0 2.5%), every cell within 100 um | 4.47% of cell area in 270 clusters, at least 2.0%; largest distance 86.2 um (_107606_), at most 100 um | 4.43% of cell area in 270 clusters, at least 2.0%; largest distance 86.1 um (_106859_), at most 100 um | 4.64% of cell area in 270 clusters, at least 2.0%; largest distance 85.6 um (_061318_), at most 100 um | 2.61% of cell area in 262 clusters, at least 2.5%; largest distance 86.7 um (_108715_), at most 100 um | 2.64% of cell area in 267 clusters, at least 2.5%; largest distance 87.8 um (_111996_), at most 100 um | own checks |
| coverage | lines and branches | 99.2% of lines, 98.6% of branches | 99.2% of lines, 98.6% of branches | 99.3% of lines, 98.6% of branches | 99.3% of lines, 98.6% of branches | 99.3% of lines, 98.6% of branches | recorded sign-off |
| mutants | sign-off's bars, 85% of all and 70% of control | 86.667 %, 26 of 30 caught (3 others proved equivalent); control 95 %, 19 of 20 caught (3 others proved equivalent) | 86.667 %, 26 of 30 caught (3 others proved equivalent); control 95 %, 19 of 20 caught (3 others proved equivalent) | 90 %, 27 of 30 caught (1 others proved equivalent, 3 set aside); control 95 %, 19 of 20 caught (2 others proved equivalent, 1 set aside) | 93.333 %, 28 of 30 caught (1 others proved equivalent, 1 set aside); control 90 %, 18 of 20 caught (2 others proved equivalent, 1 set aside) | 93.333 %, 28 of 30 caught (1 others proved equivalent, 1 set aside); control 95 %, 19 of 20 caught (2 others proved equivalent, 1 set aside) | recorded sign-off |
| equivalence | final netlist equal to the RTL | proved (`make equivalence`, scan held off); sign-off's equiv and rtl | proved against the patched RTL (`make a1-equivalence`); sign-off's equiv and rtl | proved (`make b0-equivalence`); sign-off's equiv and rtl | proved (`make c0-equivalence`); sign-off's equiv and rtl (rtl: random runs for the product registers, see "Open") | proved against C0's RTL (`make d0-equivalence`); sign-off's equiv and rtl | own checks, recorded sign-off |
| metal-only change | A1: no cell added, removed or moved; layers below Metal1, placement and clock tree unchanged | (A1 only) | 0 cells added, 0 removed, 0 resized, 0 moved; 41 spares used, 115 nets rerouted by sign-off's count; frozen check passes; XOR of the layers below Metal1 empty (`make a1-xor`) | (all-layer stepping; abstract equal to A1's, `make b0-abstract`) | (all-layer stepping; abstract equal to A1's, `make c0-abstract`) | (own outline) | recorded sign-off, own checks |
| RTL defect of release 1.5 | no flop takes a signal that a reset which does not clear it changes asynchronously (the management reset and the register payload) | `make rdc-check` passes on A0's RTL | passes on A1's RTL | passes on B0's RTL | passes on C0's RTL | C0's RTL | own checks |

## Building and testing

The test command is

    bash .ci/run

which runs `make ci` (`scripts/run_ci.sh`): the reference model's self-test and the
documents, `signoff run signoff/ffe.toml --only lock,design,bench,coverage,mutants`, A0's flow
at full size from RTL through detailed routing with its layout checks, the early sign-off of
the placed design and the routed-design gate, A0's equivalence proof, four-state reset
simulation and scan shift test, the A1 bench and the A0 RTL that it must reject, the A1 ECO and
its equivalence proof, the unit bench of the sticky timeout bit at `EVENT` bit 0 on A1's
and B0's register file and its failing case, the reset-domain check of both clocks' flops against both resets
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
views of all five revisions against release 1.6's manifest (`runs/views_release_1_6.tsv`) and
the port slacks of all five revisions' timing models against their sign-offs, which fail where a
model's worst port slack of a kind lies more than 10 ps from sign-off's.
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

- B0's utilisation is 60.2% in A1's outline (`make b0-utilisation`), against the 62% that the
  outline was sized for: the clock gates removed about 7,800 hold multiplexers, and the drop-in
  rule keeps the outline (design review, "Open: utilisation of B0 in A1's outline"). `make
  b0-utilisation` fails on it and `make signoff` shows it as a listed miss.
- C0's utilisation is 62.8% in A1's outline (`make c0-utilisation`; release 1.5: 62.9%), above
  the 62% within half a point that the outline was sized for; what limits it is the Booth digit
  flops, the sample copies and the faster arithmetic for 5.555 ns (design review, "Open:
  utilisation of C0 in A1's outline"). `make c0-utilisation` fails on it and `make signoff`
  shows it as a listed miss.
- C0's `clk` insertion by sign-off is 2.45 ns (release 1.5: 3.03 ns, release 1.4: 2.28 ns) and
  D0's 2.68 ns; no tree setting was changed, so the difference comes with the new layouts (not
  traced further). The SRAM leads of C0 and D0 are still those set toward the balance of each SRAM's read and
  input setup on release 1.4's builds (`c0/sram_leads.tcl`, `d0/sram_leads.tcl`; design review,
  DR-26). On release 1.6's builds they are 0.95 to 2.04 ns (C0) and 1.13 to 2.27 ns (D0) at the
  slow corner, and the worst SRAM slacks of the project's report are +0.286 ns at slow (C0's
  store, input setup) and +0.226 ns at fast (C0's `u_mgn3`, input hold), and +0.401 and
  +0.310 ns in D0 (`make c0-macro-clocks`, `make d0-macro-clocks`); the balance was not set again
  on these builds.
- The view check with D0's fixed keep-out passed on D0's views but has not been seen to fail on a
  damaged copy of them; the damaged abstracts run on A0's views only.
- On release 1.4's D0 build the hold stage's log read -0.114 ns at one capture SRAM's `A_MEN`
  where the reports and sign-off read +0.654 ns; not traced. The hold stage's logs of release
  1.5's and 1.6's D0 builds show no negative slack.
- The reset-domain check (`make rdc-check`) judges the RTL, not the netlists. It reads a
  register of several bits as one (a source of any bit counts for all). The `clk` flops are
  judged against `rst_n` only for the signals that they take from `mclk` flops: within `clk` the
  core's own reset leaves 105 registers in C0 (the 104 FIR product registers and `rdata_c`) and
  one in A0, A1 and B0 (`rdata_c`) without a reset while they take its signals, which the check counts
  and prints but does not judge. It is structural: whether a held value is stable when it is
  taken (the payload after a management reset: the front end accepts no new request for at least
  two `mclk` cycles after it clears `req_m`, the core's request level falls within three `clk`
  cycles) rests on the clock ratio that the specification states and on bench run `resets`.
- After a management reset the handshake state is cleared at the third `mclk` edge after
  `mrst_n` falls, not at once; a request that the front end accepts in those two edges is
  carried out once if the core takes it, and never acknowledged (interface specification,
  section "Resets"). Bench run `resets` pulses `mrst_n` in every `clk` cycle of a read and a
  write; no bench raises a new request in the two edges after `mrst_n` falls.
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
- Mutants surviving in release 1.6's draws, each listed with its reason in the design review:
  in A0 and A1 five (`core_up` never reset, a pipeline flop without reset, a store request level
  while the LMS waits, a histogram count bit above 2,048, and `core_up` stuck at 1); in B0 four or five
  (`core_up`, `u_mgn1.tail_last_count` and `u_fir2.group[1].valid_s1_q` never reset, `core_up`
  stuck at 1, and in the release run's control draw `u_cap2.read_valid_1_q` never reset); in C0
  three or four (`core_up` and `u_mgn1.tail_last_count` never reset, `core_up` stuck at 1, and in
  the recorded run's control draw `u_cap2.read_valid_1_q` never reset); in D0 three (`core_up` and `u_mgn1.tail_last_count` never reset,
  `core_up` stuck at 1). No better test was found for them: each is shown in the design review to
  behave as the design does at every port under the specification's clocks and resets.
- The cross-revision proof holds only with the core reset's end at a clock edge not counting
  (`race: hold`), which the reset synchroniser gives, and needs B0's `scan_en` pin added to A1's
  box of `u_in` (design review, DR-18). Both proofs and both failing cases passed in the release
  run of commit `aaa05bc`.
- A1's ECO routes only the nets whose pins changed, but the router shifts short pieces of
  neighbouring signal nets to make room, none a clock net; sign-off counts them in
  `nets_rerouted` (design review, "Open: neighbouring nets moved by the router").
- DRC ran the kit's deck without its extra rules and without density, as sign-off runs it on a
  design of this size; the SRAMs are black boxes to it.
- The platform's extraction rules hold one RC model; each corner's SPEF file is that extraction
  with its capacitance scaled as sign-off scales it (1.12 at slow, 0.88 at fast), not an
  extraction of the corner's own (integration notes, section "Views of release 1.3").
