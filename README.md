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

![Routed layout of revision A0](runs/ffe_routed.png)

## Release 1.4: revision D0 for a second chip

Release 1.4 is **signed off** by one `make signoff` (with its default `--release`) on a clean
checkout of commit `afc6a30`, with `build/` linked to an empty folder, an empty HOME and the
project's locked limits beside the checkout. It rebuilt A0 to GDS, A1 by the ECO, B0, C0 and D0
from their own RTL, ran `signoff run --release` on all five configurations, built every
revision's views, compared A0's to C0's with release 1.3's, timed all five revisions' models
against sign-off, measured C0's and D0's correlation, and ran the project's own checks: 63 steps
passed, none failed, and B0's and C0's utilisation checks missed as listed (see "Open"). All five
sign-offs gave SIGNOFF PASS with nothing pending and the lock check passing (9 locked files
unchanged), in 153 minutes in all (run record `runs/signoff_release_1_4.rst`, excerpts
`runs/signoff_release_1_4_a0.txt`, `_a1.txt`, `_b0.txt`, `_c0.txt` and `_d0.txt`). A0's, A1's,
B0's and C0's final DEFs are byte for byte those of release 1.3 and their 52 views unchanged;
D0's final DEF is that of its recorded build (commit `d975317`). The later commits change
documents and run records only, and let the layout-picture script take a size. CI (`bash .ci/run`) on a clean checkout of commit `2bb2a24`
passed 38 of 38 steps in 37 minutes, beside the release run.

- **Revision D0** (`make d0`, `signoff/ffe_d0.toml`, `d0/`): C0's RTL and constraints in the
  second chip's square outline, 1,900.5 x 1,900.5 um, fixed from D0's own first routed design at
  62.0%, with the fuse bank's keep-out at its size, 534 x 400.5 um at the south-west corner
  (the requirements' outline stays that of A0 to C0; specification, section "Revision D0"). The
  store MX above the bank, the capture memories in two rows east of it, the histogram memories in
  two R0 rows in the north-east, each pair's memory chosen from its `slc_err` distance; C0's
  methods with the SRAM leads set again on D0's tree. Its whole sign-off with `--record` on the
  build of `d975317` (`runs/signoff_d0.rst`): SIGNOFF PASS, setup +0.222 ns, hold +0.086 ns,
  118.59 mW (bound 125.6 mW; C0 119.60 mW, 0.87 mW less in the clock tree), 90,289 placed cells,
  62.1% by the project's check, spares 2.65% within 88.5 um, static drop 0.090%; correlation of
  the flow with sign-off -0.6 ps (setup) and +1.9 ps (hold) at the worst endpoints, 8.5 and
  3.9 ps at most. `clk` insertion 2.62 ns and skew 0.230 ns by sign-off, against C0's 2.28 and
  0.22 ns (see "Open").
- **Port slacks of the timing models**: the release 1.3 gap of 0.09 to 0.23 ns at the outputs was
  the comparison's, which took the reference pin's arrival as the layout tool does; the views did
  not change. The models of A0 to C0 now read within 6 ps below and 3 ps above sign-off; D0's
  read up to 7 ps above (integration notes, section "Views of release 1.4").
- **C0's static drop** of release 1.3 (0.084% against 0.046%) traced to two local spots, seven
  SRAM clock buffers at the tree's level-1 inverter and four repeaters past the last VDD strap
  (C0's run record, part "Release 1.4"); C0's placed cells are 89,491 by sign-off's count.
- The integration notes get a section on D0 (outline, keep-out, pins, supply pins, feed points,
  IR); the design review gives DR-30 to DR-33 with their states (`doc/design_review.rst`,
  section "Review of revision D0").

## Release 1.3: corner wires in every view, C0's flow on them, C0's area and tree

Release 1.3 is **signed off** by one `make signoff` (with its default `--release`) on a clean
checkout of commit `ebc83da`, with `build/` linked to an empty folder, an empty HOME and the
project's locked limits beside the checkout. It rebuilt A0 to GDS, A1 by the ECO, B0 and C0
from their own RTL, ran `signoff run --release` on all four configurations, built every
revision's views on the corner wires, compared them with release 1.2's, timed the models' ports
against sign-off's, measured C0's correlation, and ran the project's own checks: 51 steps passed, none failed, and B0's and C0's utilisation checks missed as listed (see "Open"). All four
sign-offs gave SIGNOFF PASS with nothing pending and the lock check passing (8 locked files
unchanged), in 121 minutes in all (run record `runs/signoff_release_1_3.rst`, excerpts
`runs/signoff_release_1_3_a0.txt`, `_a1.txt`, `_b0.txt` and `_c0.txt`). A0's, A1's and B0's final
DEFs are byte for byte those of release 1.2; C0's is that of its recorded build (commit
`d091238`). The later commits change documents and run records only. CI (`bash .ci/run`) on a clean
checkout of commit `19970ff` passed 33 of 33 steps in 25 minutes, and on one of commit `1637958`
in 24 minutes.

- **Views on each corner's wires** (all four revisions, layouts unchanged): `make views` writes
  each corner's SPEF from one OpenROAD extraction with the capacitance unit scaled by 1.12 at
  slow and 0.88 at fast, as sign-off derives maximum and minimum RC for this kit, and builds the
  slow and fast Liberty models (one corner a session) and the SDC views from them. The views of
  release 1.2, whose three SPEF files were the layout tool's nominal extraction, are replaced.
  `make views-compare` states every view that changed against release 1.2's manifest
  (`runs/views_release_1_2.tsv`): 52 views, 40 changed; A0, A1 and B0 keep their GDS, abstract and both netlists, and every SPEF, Liberty model and SDC view of theirs changed, each SDC with new reference pins; all of C0's views changed with its new layout. The integration notes (section "Views of release
  1.3") give each revision's worst port slacks from the slow and fast models against sign-off's.
- **C0's flow on the corner wires** (`flow/corner_rc.tcl`, `CORNER_RC`): from placement on,
  slow is timed and repaired with the capacitance times 1.12 and fast times 0.88; the tree is
  built on nominal values; the routed design is extracted by OpenROAD, as sign-off extracts it,
  for the hold ECO and C0's own reports (`flow/extraction.tcl`). A0, A1 and B0 keep their flow.
- **Correlation** of C0's flow slack with sign-off's (`make c0-correlation`,
  `runs/c0_correlation_slow.txt` and `_fast.txt`): -2.0 ps at the worst setup endpoint at slow,
  12.4 ps at most over the 200 worst; 0.0 ps at the worst hold endpoint at fast, 7.0 ps at most
  (targets 20 and 50 ps). With the layout tool's own extraction it had been -22.3 and 110.9 ps.
- **C0 signed off** at 5.555 ns on its build of commit `d091238`: setup +0.122 ns, hold
  +0.096 ns, 119.60 mW at the workload (release 1.2: +0.077, +0.085 ns, 120.69 mW; bound
  148.1 mW), 89,491 placed cells by sign-off's count (standard cells; the project's
  utilisation check counts the 13 SRAMs as well and reads 89,504), 1,564,962 um2 of standard cells (whole sign-off with
  `--record`, `runs/signoff_c0.rst`, part "Release 1.3").
- **C0's area**: 62.8% by the project's check (release 1.2: 63.5%), a listed miss against
  62.5% after three levers: reduced spare clusters -29,088 um2 (2.57% of cell area in 258
  clusters, every cell within 85.3 um), setup repair given back above 0.25 ns -8,187 um2
  (2,153 cells), synthesis by need not taken (no unit keeps 1 ns at slow with maximum RC). The
  corner wires and the new leads took 15,228 um2 back.
- **C0's tree**: `clk` insertion 2.276 ns and skew 0.219 ns in sign-off's reading (release 1.2:
  2.498 and 0.272 ns; B0 2.195 and 0.247 ns). The remaining 0.08 ns over B0 lies in the first
  trunk, where the tree builder pads with drive-1 and drive-2 cells; a tree without them read
  2.12 ns on release 1.2's placement for about 6,600 um2 more and was not taken.
- **SRAM leads** per SRAM toward the balance of read and input setup (`c0/sram_leads.tcl`, three
  settings): the store within 0.05 ns, `u_mgn0` within 0.25 ns; the capture SRAMs stay below
  their balance at the largest lead the tree gives them (about 1.85 ns). Worst SRAM slack
  +0.388 ns at slow with maximum RC, input hold at least +0.244 ns at fast.
- **C0's other-logic power** against B0 (release 1.2's 7.39 mW): B0 ran at 160 MHz and C0 at
  180 MHz; at equal clock the gap is about 10.1 mW, 7.36 mW of it in the FIR multipliers, which,
  built from Booth digits, switch about a third as often (`scripts/power_by_unit.py`).
- The design review gives DR-25 to DR-29 with their states (`doc/design_review.rst`, section
  "Review of release 1.3").

## Release 1.2: revisions A0, A1, B0 and C0

Release 1.2 was **signed off** by one `make signoff` (with its default `--release`) on a clean
checkout of commit `591cd89`, with `build/` linked to an empty folder, an empty HOME and the
project's locked limits beside the checkout. It rebuilt A0 to GDS, A1 by the ECO, B0 and C0
from their own RTL, ran `signoff run --release` on `signoff/ffe.toml`, `signoff/ffe_a1.toml`,
`signoff/ffe_b0.toml` and `signoff/ffe_c0.toml`, built the hand-off views of all four
revisions, compared B0's and C0's abstracts with A1's, and ran the project's own checks: 46
steps passed, none failed, and B0's and C0's utilisation checks missed as listed (see "Open").
All four sign-offs gave SIGNOFF PASS with nothing pending and the lock check passing (8 locked
files unchanged), in 126 minutes in all (run record `runs/signoff_release_1_2.rst`, excerpts
`runs/signoff_release_1_2_a0.txt`, `_a1.txt`, `_b0.txt` and `_c0.txt`). The final DEF of each
revision is byte for byte that of its earlier build: A0's that of releases 1.0 and 1.1, A1's and
B0's those of release 1.1, C0's that of its own recorded sign-off. The later commits change
documents and run records, and add a count of spare flops behind clock gates to the gate report
(0 of 538 in B0 and 0 of 546 in C0 on the builds of those commits). CI (`bash .ci/run`) on clean
checkouts of commits `591cd89` and `352e3e4` passed 33 of 33 steps in 31 and 29 minutes.

- **Revision C0**, the 180 MHz speed grade: B0's function, clock gates and pins with `clk` at
  5.555 ns and the latency still 5 edges. Its RTL is B0's with `c0/timing.patch` applied to a
  copy (`make c0-rtl`): the active coefficient held as five radix-4 Booth digits loaded at the
  commit, a sample copy for every two taps, and the product registers off the reset. `make c0`
  builds it into `build/ffe_c0` with `constraints/ffe_c0_func.sdc`, A1's pins, SRAM clock leads
  planned per SRAM kind and the core reset synchroniser fixed at the centre of the FIR band.
  Its whole sign-off with `--record`, on the build of commit `de94652`, is in
  `runs/signoff_c0.rst`, with the gain of each step: SIGNOFF PASS, setup +0.077 ns, hold
  +0.085 ns, 120.69 mW against the bound of 148.1 mW; the release run gave the same figures.

## Release 1.1: revisions A0, A1 and B0

Release 1.1 is **signed off** by one `make signoff` (with its default `--release`) on a clean
checkout of commit `1e8da02`, with `build/` linked to an empty folder and an empty HOME. It
rebuilt A0 to GDS, A1 by the ECO and B0 from its own RTL, ran `signoff run --release` on
`signoff/ffe.toml`, `signoff/ffe_a1.toml` and `signoff/ffe_b0.toml`, built the hand-off views
of all three revisions, compared B0's abstract with A1's, and ran the project's own checks:
34 steps passed, none failed, and B0's utilisation check missed as listed (see "Open"). All
three sign-offs gave SIGNOFF PASS with nothing pending, in 70 minutes in all (run record
`runs/signoff_release_1_1.rst`, excerpts `runs/signoff_release_1_1_a0.txt`,
`runs/signoff_release_1_1_a1.txt` and `runs/signoff_release_1_1_b0.txt`). The same command on
the commit before, `9f0a4c9`, passed as well. The commits after it add revision C0 and leave
A0, A1 and B0 as they were (release 1.2 rebuilt their final DEFs byte for byte). CI (`bash .ci/run`) on a clean checkout of `1e8da02` passed 25 of 25 steps in 15
minutes.

- **Revision B0**, the all-layer stepping for power: A1's function and pins, with 522 clock
  gates on the banks that A1 clocks while they hold and the pairing delay line as a circular
  buffer. 114.11 mW at the sustained workload against the bound of 125.9 mW and A1's
  148.17 mW. Its RTL is A1's with `b0/power.patch` applied to a copy (`make b0-rtl`); `make b0`
  builds it into `build/ffe_b0` with A1's pins. Its first whole sign-off, with `--record`, on
  the build of commit `072a86b`, is in `runs/signoff_b0.rst` with the power by group, the
  clock gates and what failed on the way; the release run gave the same figures.
- **A0 and A1** are unchanged: their RTL, patch and ECO are as released, A0's final DEF is
  byte for byte that of release 1.0, and their sign-off excerpts equal release 1.0's but for
  the IR drop, now fed at the chip's TopMetal2 crossings.

## Release 1.0 (A0 and A1)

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

"Release run" figures come from the sign-off reports of the release 1.4 run
(`runs/signoff_release_1_4.rst`), which for A0 to C0 equal those of release 1.3, for D0 those of
its recorded sign-off, and for A0, A1 and B0 those of releases 1.2 and 1.1
(and for A0 and A1 those of release 1.0 except for the IR drop), and "checks" from the project's own
steps of the release 1.1 run for A0, A1 and B0 (`make
checks-final`, `make a1-checks`, `make b0-checks`, `make b0-gates`, the equivalence proofs,
`make b0-cross-equivalence`, `make in-compare`, the scan shift and four-state tests, `make
a1-xor`, `make b0-abstract`). The IR drop is fed at the chip's TopMetal2 crossings
(integration notes, section "Power"). B0's first whole sign-off, of commit `072a86b`
(`runs/signoff_b0.rst`), gave the same B0 figures. C0's figures are the same in its whole sign-off
with `--record` on the build of commit `d091238` (`runs/signoff_c0.rst`, part "Release 1.3"),
and its "checks" come from the project's own checks of that build, whose final DEF the release
1.3 run rebuilt byte for byte. D0's figures come from its whole sign-off with `--record` on its
build of commit `d975317` (`runs/signoff_d0.rst`) and its "checks" from the project's own checks
of that build (`make d0-checks`, `make d0-utilisation`, `make d0-check-cases`, `make d0-gates`,
`make d0-macro-clocks`, `make d0-endpoints`), which the release 1.4 run repeated with D0's
equivalence proof, scan shift and four-state tests on the same final DEF.
The run table is `runs/README.rst`.

| target | specification | A0 | A1 | B0 | C0 | D0 | source |
|---|---|---|---|---| --- |---|---|
| core clock `clk` | 6.25 ns, slow corner, 3% setup uncertainty, 5% OCV | +0.294 ns worst setup slack over all modes and corners | +0.294 ns | +0.221 ns | 5.555 ns (180 MHz), 0.1667 ns setup uncertainty: +0.122 ns | 5.555 ns as C0, in the square outline: +0.222 ns | release run |
| hold | 50 ps uncertainty, every corner | +0.086 ns worst hold slack (fast corner) | +0.086 ns | +0.071 ns | +0.096 ns | +0.086 ns | release run |
| management clock `mclk`, scan clock | 40 ns | met in every mode; shift and capture +16.7 ns | the same; shift and capture +16.7 ns | met in every mode | met in every mode; shift and capture +16.1 ns | met in every mode; shift and capture +15.6 ns | release run |
| latency, sample to output | at most 7 cycles | 5 | 5 | 5 | 5 | 5 | bench, release run |
| FIR throughput | one output per accepted sample | 1.000 in every bench run | 1.000 | 1.000 | 1.000 | 1.000 | release run |
| LMS pass | at most 256 x TAPS / 4 = 1,664 cycles | 1,662 (ratio 0.9988) | 1,662 | 1,662 | 1,662 | 1,662 | bench, release run |
| prune settling | at most 7 windows at 26 taps, no timeout | 2 windows after the first warning (bench run `cursor`) | 2 windows | 2 windows | 2 windows | 2 windows | release run |
| size | about 110,000 placed cells, TAPS 12 to 26 | TAPS 26, the largest allowed: 79,052 cells synthesized, 95,411 placed; the planned 110,000 is corrected to this measured size | 79,316 cells synthesized from the patched RTL; the same 95,411 placed cells | 68,290 cells synthesized from A1's RTL with the power patch, 84,826 placed; the clock gates replace about 7,800 hold multiplexers | 73,937 cells synthesized (ceiling 150,000), 89,491 placed; Booth digits, sample copies and faster arithmetic for 5.555 ns | 73,937 cells synthesized (C0's RTL), 90,289 placed | release run |
| SRAM macros | 13, 505,588 um2 | 13, 505,588 um2 | the same | the same macros in the same places | the same macros in the same places | 13, 505,588 um2, in D0's own places | release run |
| outline | twice as wide as tall, 62% utilisation with spares, fixed at RTL freeze; die 3,564,400 to 3,564,500 um2 | 2,670 x 1,335 um (3,564,450 um2); 62.3% finished (keep-out excluded), 58.6% by sign-off's reading | the same | the same outline; 60.3% finished (keep-out excluded), a listed miss, see "Open" | the same outline; 62.8% finished (keep-out excluded; release 1.2: 63.5%), a listed miss against 62.5%, see "Open" | square, the second chip's, 1,870 to 1,920 um a side, 62% with spares: 1,900.5 x 1,900.5 um, fixed from D0's first routed design; 62.1% finished (keep-out excluded), 58.5% by sign-off's reading | checks, release run |
| keep-out | southwest, 0.2 W x 0.3 H, all layers | 534 x 400.5 um, empty on every layer of the GDS | the same | empty on every layer of the GDS | empty on every layer of the GDS | the fuse bank at its size, 534 x 400.5 um at the southwest corner, empty on every layer of the GDS | checks |
| routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5, grid on Metal1, Metal5 and TopMetal1 | the same | the same | the same | the same | checks, release run |
| router, DRC, LVS | no violation | 0 router markers; DRC and LVS pass (kit deck, extra rules off, density not checked) | the same: 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass | 0 router markers, DRC and LVS pass | release run |
| IR drop | 3% per rail | 0.064% (0.77 mV) on VDD and 0.057% on VSS at 148.2 mW, fed at the chip's TopMetal2 crossings (release 1.0, with every TopMetal1 strap fed: 0.055%) | the same | 0.0515% (0.62 mV) on VSS and 0.0496% on VDD at 114.1 mW | 0.084% (1.01 mV) on VDD and 0.080% on VSS at 119.6 mW | 0.090% (1.08 mV) on VDD and 0.081% on VSS at 118.6 mW, fed at the second chip's TopMetal2 crossings | release run |
| power | at most 125.9 mW for B0, at the workload, functional mode, typical corner | 148.16 mW | 148.17 mW | 114.11 mW | at most 148.1 mW at 180 MHz: 119.60 mW | at most 125.6 mW (second chip): 118.59 mW | release run, B0 run |
| clock tree | fanout 8, SRAM clocks no later than their registers | `clk`: 12,263 sinks, insertion 1.97 to 2.27 ns, skew 0.306 ns at slow by the project's clock report (sign-off: latency 2.05 ns, skew 0.293 ns); `mclk`: 80 sinks, 1.04 to 1.08 ns; every SRAM clocked 0.27 to 0.40 ns ahead of its registers | the same tree (frozen check); sign-off latency 2.05 ns, skew 0.293 ns | sign-off latency 2.19 ns, skew 0.247 ns; 522 clock gates with 8,518 registers behind them, no gated net over 8 loads, gated-branch slew at most 0.152 ns at slow and 0.103 ns at typical, enable setup at least 2.414 ns at slow and 3.745 ns at typical | sign-off latency 2.28 ns, skew 0.219 ns (release 1.2: 2.50, 0.272 ns; latency 0.08 ns above B0's, see "Open"); every SRAM 0.99 to 1.88 ns ahead of its read registers at slow with maximum RC, leads set per SRAM | `clk`: 12,861 sinks, mean 2.756 ns, skew 0.219 ns at slow by the project's clock report (sign-off: latency 2.62 ns, skew 0.230 ns; C0 2.28 and 0.22 ns); 13 SRAM leads of 1.18 to 2.08 ns | clock report of the build, release run |
| scan | full scan, 8 chains | 12,341 flops in 8 chains of 1,542 to 1,543, 2 lockup latches, each chain flushed in a gate-level shift test | the same chains; all 12,341 scan inputs keep their A0 register; shift test passes | 12,382 flops in 8 chains of 1,547 to 1,548, each chain flushed in a gate-level shift test; four-state reset test of the netlist passes | 12,930 flops in 8 chains of 1,616 to 1,617, shift test and four-state reset test of the netlist | 12,939 flops in 8 chains of 1,617 to 1,618, each ending on a flop with a reset, 2 lockup latches; shift test passed and no output unknown after reset (four-state), release run | checks |
| spares | at least 2% of cell area, every cell within 100 um | 4.41% of cell area in 269 clusters, farthest cell 95.7 um | 41 spares used; those still unused 4.38% of cell area in 269 clusters, farthest cell 95.7 um | 4.61% of cell area in 269 clusters, farthest cell 97.4 um; all 538 spare flops on ungated clk leaves | 2.57% of cell area in 258 clusters, reduced to the kinds A1's change used but at the register file and cursor taps, farthest cell 85.3 um; all 258 spare flops on ungated clk leaves | at least 2.5%, reduced clusters: 2.65% of cell area in 267 clusters, farthest cell 88.5 um | checks |
| equivalence | final netlist equal to the RTL | proved (scan held off), and sign-off's equiv and rtl | the A1 netlist proved equal to the patched RTL, and sign-off's equiv and rtl | the B0 netlist proved equal to the B0 RTL, and sign-off's equiv and rtl; the B0 RTL proved equal to A1's outside `u_in`, and `u_in` compared with A1's by the unit testbench | the C0 netlist proved equal to the C0 RTL, and sign-off's equiv and rtl (random runs for 1,345 registers, see "Open"); the C0 RTL proved equal to B0's outside `ffe_fir`, and `ffe_fir` compared with B0's by the unit testbench | the D0 netlist proved equal to C0's RTL, and sign-off's equiv and rtl | checks, release run |
| coverage | lines and branches | 99.6% of lines, 98.9% of branches | 99.6% of lines, 98.9% of branches (A1 bench) | 99.6% of lines, 98.9% of branches | 99.6% of lines, 99.0% of branches | 99.6% of lines, 99.0% of branches | release run |
| mutants | sign-off's bars, 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20; four survivors listed with reasons in the design review | 27 of 30 and 19 of 20 in the release 1.2 run, which drew `core_up` stuck at 1, as A0 does and as the run of `9f0a4c9` did; 20 of 20 in release 1.1's run | 28 of 30 and 19 of 20; survivors listed in the design review | 29 of 30 and 19 of 20; survivors listed in the design review | 29 of 30 and 19 of 20 | release run |
| metal-only change | no cell added, removed or moved; layers below Metal1, placement and clock tree unchanged | (A1 only) | 0 cells added, removed, resized or moved; ports, pins, outline, placement, base layers and clock tree unchanged; 41 spares used, 116 nets rerouted by sign-off's count; XOR of the 10 layers below Metal1 empty | (A1 only; B0 is an all-layer stepping whose abstract equals A1's in outline, pins and supply pins, and sign-off's frozen check holds ports, pins, pin order and outline to A1's) | (A1 only; C0 is an all-layer stepping whose abstract equals A1's, as B0's does) | (A1 only) | release run, checks |

## Building and testing

The test command is

    bash .ci/run

which runs `make ci` (`scripts/run_ci.sh`): the reference model's self-test and the
documents, `signoff run signoff/ffe.toml --only lock,design,bench,coverage,mutants`, A0's flow
at full size from RTL through detailed routing with its layout checks, the early sign-off of
the placed design and the routed-design gate, A0's equivalence proof, four-state reset
simulation and scan shift test, the A1 bench and the A0 RTL that it must reject, the A1 ECO and
its equivalence proof, the unit bench of the sticky timeout bit at `EVENT` bit 0 on A1's
and B0's register file and its failing case, and for B0 sign-off's bench on its RTL (`signoff run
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
views of A0 to C0 against release 1.3's and the port slacks of all five revisions' models.
Beside those runs it runs every own check of the five revisions: layout checks
and their cases, equivalence proofs, four-state and scan shift tests, A1's XOR and its case,
the unit bench of the sticky timeout bit and its case, B0's and C0's cross-revision proofs and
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
| `b0/` | revision B0: the power patch on A1's RTL and its make include |
| `c0/` | revision C0: the timing patch on B0's RTL, its placement hook, design description and make include |
| `d0/` | revision D0: its macro places, pin regions, placement hook, SRAM leads and make include |
| `tb/` | self-checking testbench `ffe_tb` (`+revision=A1` for A1, B0, C0 and D0), locked |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | the unit comparison benches of the pairing buffer and of the FIR, the unit bench of the sticky timeout bit, failing cases of the own checks, a netlist top for the four-state test |
| `constraints/` | SDC for the modes `func`, `shift` and `capture`, and C0's `func` at 180 MHz |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, finishing and view stages |
| `scripts/` | the project's own checks, reports, CI and sign-off runs |
| `tools/` | tool-specific make includes, synthesis script and tool notes |
| `signoff/` | sign-off configurations of A0, A1, B0 and C0, locked limits, IR feed points and open items |
| `doc/` | specification, interface, design review, integration notes, A1's spares |
| `runs/` | run table, run records and layout pictures |

## Open

- C0's utilisation is 62.8% in A1's outline by the project's check (`make c0-utilisation` in the
  release 1.3 run and on the build of commit `d091238`; release 1.2: 63.5%), above the 62.5%
  that release 1.3 aimed for and the 62% within half a point that the outline was sized for. Three
  levers were taken or measured (reduced spares -29,088 um2, setup repair given back -8,187 um2,
  synthesis by need not applicable), and the corner wires and new leads took 15,228 um2 back;
  what limits it is the Booth digit flops, the sample copies and the faster arithmetic for
  5.555 ns (design review, "Open: utilisation of C0 in A1's outline"). `make c0-utilisation`
  fails on it and `make signoff` shows it as a listed miss.
- C0's `clk` insertion delay (2.28 ns by sign-off) stays 0.08 ns above B0's (2.19 ns); its skew
  (0.219 ns) is now below B0's (0.247 ns). The remainder lies in the first trunk, where the tree
  builder pads with drive-1 and drive-2 cells; a tree without them costs about 6,600 um2 and was
  not taken (C0's run record, part "Release 1.3"). Sign-off's clock checks pass.
- C0's SRAM leads are not balanced everywhere: the store's read and input setup lie within
  0.05 ns and `u_mgn0`'s within 0.25 ns, but the other histograms keep up to 0.69 ns more input
  than read slack, and the capture SRAMs' balance lies above the largest lead that the tree
  gives them (design review, DR-26).
- The timing models' output slacks of release 1.3 read 0.09 to 0.23 ns below sign-off's: the
  cause was the port-slack comparison, which took the reference pin's arrival as the layout tool
  does, not the views; corrected in release 1.4, the models of A0 to C0 read 6 ps below to 3 ps
  above sign-off (design review, "Found later: the port slacks of the timing models").
- C0's static drop rose from 0.046% to 0.084% on the worse rail: traced to seven capture SRAMs'
  clock buffers at the tree's level-1 inverter and four slicer-input repeaters past the last VDD
  strap (C0's run record, part "Release 1.4"); no remedy tried (limit 3%).
- D0's `clk` insertion is 2.62 ns by sign-off against C0's 2.28 ns (skew 0.230 against
  0.219 ns); D0's first build, with the leads by SRAM kind, read 2.34 ns. The SRAMs' clock buffers
  climb to the tree's first nets for leads of 1.2 to 2.1 ns; a build with them kept off the trunk
  was not tried (D0's run record, "Clock").
- D0's SRAM leads did not settle over three settings: the worst SRAM slack is +0.299 ns
  (`u_mgn3`'s input, slow corner with maximum RC), against C0's +0.388 ns.
- D0's fast timing model reads output hold 6 and 7 ps above sign-off (`dfe_valid[3]`,
  `scan_out[7]`) and its slow model input setup 5.5 ps above (`slc_dec[1]`), a miss against the
  bound of 5 ps optimistic: 5.0 ps comes from the 163 um of
  wire between the `clk` pin and the tree's root, which the model's clock arcs hold, and 1.2 ps
  from the views' one reference register for both corners (D0's run record). A root at the pin
  changes D0's layout and was not made.
- The view check with D0's fixed keep-out passed on D0's views but has not been seen to fail on a
  damaged copy of them; the damaged abstracts run on A0's views only.
- On D0's build the hold stage's log reads -0.114 ns at one capture SRAM's `A_MEN` where the
  project's reports and sign-off read +0.654 ns on the same path; not traced (design review).
- C0's product registers have no reset, so sign-off's rtl check proves 11,327 of C0's 12,672
  registers' next states and rests the other 1,345 on 64 random runs of 20,000 cycles; the
  project's own proof of C0's netlist against its RTL (`make c0-equivalence`) is complete.
- The plan's fences for the tap order were tried at placement and made S2 and S3 worse; C0 keeps
  the placer's order, which `make c0-tap-order` reports (design review, "Not done: fences for
  the tap order").
- Mutants surviving in C0: `u_mgn1.tail_last_count` never reset and `core_up` stuck at 1, both
  survivors of B0 too, listed with their reasons in the design review.

- B0's utilisation is 60.3% in A1's outline (`make b0-utilisation` in the release 1.1, 1.2 and 1.3
  runs, and on the build of commit `072a86b`), against the 62% that the outline was sized for:
  the clock gates removed about 7,800 hold multiplexers, and the drop-in rule keeps the outline
  (design review, "Open: utilisation of B0 in A1's outline"). `make b0-utilisation` fails on it
  and `make signoff` shows it as a listed miss.
- The cross-revision proof holds only with the core reset's end at a clock edge not counting
  (`race: hold`), which the reset synchroniser gives; a tool that counts that edge finds the
  gates open in the last reset cycle. It also needs B0's `scan_en` pin added to A1's box of
  `u_in`, since the tool pairs a black box only with one of the same pins (design review, DR-18).
- Three mutants survive in B0 (u_mgn1.tail_last_count is never reset; u_fir2.group[1].valid_s1_q is never reset; core_up stuck at 1), each listed with its reason in the design review.
- A1's ECO routes only the nets whose pins changed (106), but the router shifted short pieces
  of 10 neighbouring signal nets to make room, none a clock net; it has no setting that keeps
  them (design review, "Open: neighbouring nets moved by the router"). Sign-off counts them
  in `nets_rerouted`.
- DR-14's premise did not hold in the layout: the placer spreads each pair's taps over the
  FIR band, so the cursor taps' clock gates lie 0.37 to 1.56 mm from the warning copies. The
  ECO puts the override gates at the prune registers' drivers and buffers the long warning
  wires; clock-gate setup at taps 2 and 4 of every pair is at least 1.65 ns at the slow corner and the changed nets carry at most 111 fF and 0.95 ns of slew (the ECO's own extraction), and A1's whole sign-off passes slack and electrical, so DR-14 is closed by the release run.
- Four mutants survive in A0, and in A1 where its draw takes `core_up` (a pipeline flop without reset, a store request
  level while the LMS waits, a histogram count bit above 2,048, and `core_up` stuck at 1);
  each is shown unreachable by the bench within the specification, with the reason, in
  `doc/design_review.rst`. The bars are met.
- DRC ran the kit's deck without its extra rules and without density, as sign-off runs it
  on a design of this size; the SRAMs are black boxes to it.
- The platform's extraction rules hold one RC model; since release 1.3 each corner's SPEF file
  is that extraction with its capacitance scaled as sign-off scales it (1.12 at slow, 0.88 at
  fast), not an extraction of the corner's own (integration notes, section "Views of release
  1.3").
