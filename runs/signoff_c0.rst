Revision C0: 180 MHz run record
===============================

C0 is the 180 MHz speed grade: B0's function, clock gates and pins with the core clock at
5.555 ns. It is built by ``make c0`` into ``build/ffe_c0`` and judged by ``signoff/ffe_c0.toml``,
whose locked limits hold ``clk`` to 5.555 ns with 0.1667 ns of setup uncertainty, keep B0's
other targets and bound the power at the workload, now at 180 MHz, at 148.1 mW.

Release 1.4: two figures of release 1.3 traced
----------------------------------------------

C0's layout is unchanged in release 1.4. Two figures of release 1.3 were traced.

Static drop. C0's worse rail rose from 0.046% (release 1.2) to 0.084% (release 1.3). Release
1.2's C0 was rebuilt in a separate clone from commit 591cd89 (``make c0 THREADS=4``) and sign-off's
IR check run on it alone (``signoff run signoff/ffe_c0.toml --only ir``): it gave release 1.2's
figures exactly, 0.0449% on ``VDD`` and 0.0463% on ``VSS``. The special nets of the two final
DEFs are the same shape for shape, the feed points (292 ``VDD``, 349 ``VSS``) and the sign-off
version are the same, and the power fell from 120.7 to 119.6 mW, so grid, feed points, method and
total power are ruled out. The rise comes from two local spots:

.. list-table::
   :header-rows: 1

   * - release
     - ``VDD``
     - ``VSS``
   * - 1.2
     - 0.539 mV at (8.6, 411.9) um, west edge above the keep-out
     - 0.556 mV at (535.7, 362.6) um, the keep-out's corner
   * - 1.3
     - 1.012 mV at (2,658.7, 608.4) um, east edge
     - 0.964 mV at (190.8, 755.6) um, the tree's level-1 inverter

* ``VSS``: the per-SRAM leads of 1.83 to 2.11 ns exceed what the tree gives below its first net,
  so the tree stage hangs seven capture SRAMs' clock buffers (``sg13g2_buf_8``, 41 to 66 uW each,
  each driving 600 to 1,400 um of wire) on ``clknet_1_0_0_clk`` and places them at their
  driver, the level-1 inverter, which grew from ``inv_8`` to ``inv_16``. Within 12 um of that
  point the power rose from 0.015 to 0.418 mW, and the drop there from 0.130 to 0.964 mV. In
  release 1.2 the same buffers stood beside their SRAMs.
* ``VDD``: setup repair on the slow corner's wires in the tree stage moved the repeaters of
  ``slc_dec[18]`` to ``slc_dec[23]`` from 130 to 200 um inside the east edge to the port buffers
  and sized four of them to ``buf_4``; they stand on the rail ends east of the last ``VDD`` strap
  (x = 2,628.48 um), where that rail segment's power rose from 0.029 to 0.067 mW and the drop from
  0.395 to 1.012 mV.

Both spots stay far inside the limit of 3%. Keeping each SRAM's clock buffer at its SRAM, or the
slicer-input repeaters inside the last strap, would take them back toward release 1.2's figures;
neither was tried. D0 shows the same ``VSS``-side cause at its own level-1 inverter (D0's run
record, "IR drop").

Placed cells. The README and the run table gave C0 89,504 placed cells, the project's utilisation
check's count, which included the 13 SRAMs; sign-off's ``placed_cells`` counts standard cells only
and reads 89,491. The check now prints the two apart, and the README gives 89,491.

Release 1.3
-----------

Release 1.3 keeps C0's RTL, latency, pins, outline, macros and their places and changes only
its implementation: the flow times and repairs each corner on its own wires, three levers go
after the area, and each SRAM takes a lead of its own. The whole ``signoff run
signoff/ffe_c0.toml --record`` on C0's build of commit d091238 (``make c0 THREADS=8``) gave
SIGNOFF PASS, 30 checks passed and four not applicable (report excerpt
``signoff_c0_r13.txt``, layout picture ``ffe_c0_r13_routed.png``, drawn from the GDS by
``scripts/gds_picture.py``). Rebuilt from those sources after a change of comments only, the
final DEF was byte for byte the same.

Before and after
~~~~~~~~~~~~~~~~

Release 1.2 is its recorded build (commit de94652, which its release run rebuilt byte for byte).
Cell areas by kind come from the finished databases, with fill left out: spares by their
names, the tree and SRAM clock buffers, hold buffers, the buffers that setup repair inserted,
the electrical repairs, the port buffers, and the rest (synthesised cells, resized or not).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.2
     - release 1.3
   * - sign-off: setup, hold (all modes and corners)
     - +0.077, +0.085 ns
     - +0.122, +0.096 ns
   * - power at the workload: total, internal, switching
     - 120.69, 92.99, 27.68 mW
     - 119.60, 91.96, 27.61 mW
   * - power by kind: clock, sequential, combinational, macros, leakage
     - 27.69, 63.34, 14.54, 15.13, 0.02 mW
     - 29.06, 61.01, 14.40, 15.13, 0.02 mW
   * - utilisation, project's check (sign-off's)
     - 63.5% (59.8%)
     - 62.8% (59.1%)
   * - standard-cell area
     - 1,587,009 um2
     - 1,564,962 um2
   * - spares (cells, clusters, share of cell area)
     - 69,346 um2 (4,368, 273)
     - 40,258 um2 (2,838, 258, 2.57%)
   * - buffers inserted by setup repair (remaining)
     - 53,456 um2 (7,426)
     - 54,561 um2 (7,901)
   * - electrical repair buffers
     - 10,148 um2 (1,245)
     - 12,057 um2 (1,460)
   * - hold buffers
     - 1,978 um2 (202)
     - 4,471 um2 (353)
   * - tree and SRAM clock buffers
     - 41,922 um2 (3,266)
     - 45,295 um2 (3,667)
   * - port buffers, antenna cells
     - 1,343 um2, 33 um2
     - 1,335 um2, 54 um2
   * - other cells
     - 1,408,784 um2 (73,072)
     - 1,406,931 um2 (73,078)
   * - ``clk`` insertion and skew, sign-off (B0: 2.195, 0.247 ns)
     - 2.498, 0.272 ns
     - 2.276, 0.219 ns
   * - ``clk`` tree: sinks, cells, levels (C0's clock report)
     - 13,140, 3,224, 27
     - 12,852, 3,625, 29
   * - port skew of ``clk`` at slow
     - 0.128 ns
     - 0.090 ns
   * - static drop, ``VDD`` and ``VSS`` (cause of the rise not traced)
     - 0.045%, 0.046%
     - 0.084%, 0.080%

Worst setup slack by group at slow with maximum RC, on each build's sign-off SPEF
(``scripts/report_endpoints.tcl`` with a margin of 6 ns, so that every group shows its worst):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - group
     - release 1.2, ns
     - release 1.3, ns
   * - S2 tap product
     - 0.109
     - 0.265
   * - S3 tap sum
     - 0.111
     - 0.174
   * - S1 broadcast
     - 1.442
     - 0.122
   * - FIR, other
     - 0.771
     - 0.755
   * - SRAM read, capture
     - 0.220
     - 1.086
   * - SRAM read, store
     - 0.332
     - 0.795
   * - SRAM read, histogram
     - 0.246
     - 0.388
   * - SRAM inputs
     - 0.077
     - 0.436
   * - LMS lanes
     - 0.221
     - 0.293
   * - LMS, other
     - 0.247
     - 0.337
   * - ``dfe_`` outputs
     - 0.767
     - 0.765
   * - other outputs
     - 2.805
     - 2.728
   * - core reset recovery
     - 0.714
     - 0.597
   * - margin monitors
     - 0.278
     - 0.557
   * - prune controller
     - 0.482
     - 0.665
   * - input and pairing
     - 0.218
     - 0.212
   * - other
     - 0.722
     - 0.756

The levers, each measured on its build:

* Spares (DR-29): clusters of the grid, of the scan pins' channel and for reach reduced to one
  scan flop with AND2, MUX2, OR2, INV, BUF_4, NOR2 and NAND2; the register-file and cursor-tap
  clusters whole. 29,088 um2 less (69,346 to 40,258 um2), 2.57% of cell area, every cell within
  85.3 um (``make c0-checks``), 0 of 258 spare flops behind a clock gate (``make c0-gates``).
* Setup repair given back (DR-27), floor 0.25 ns on global routes: 2,153 of 6,721 marked cells,
  8,187 um2 (32,460 to 24,273 um2). By kind: taken out 173 ``buf_1``, 73 ``buf_2``, 22
  ``buf_4``, 28 ``buf_8``, 1 ``buf_16``; sized back to the master before setup repair 539
  ``buf_2``, 17 ``buf_4``, 16 ``buf_8`` and 1 ``buf_16`` to ``buf_1``, 27 ``buf_4`` and 4 ``buf_8``
  to ``buf_2``, 3 ``buf_8`` to ``buf_4``, 198 ``sdfrbpq_2``, 261 ``inv_2``, 25 ``inv_4``, 4
  ``inv_8`` and 1 ``inv_16`` to ``_1``, 16 ``inv_4`` and 3 ``inv_8`` to ``inv_2``, 4 ``inv_8`` and 2
  ``inv_16`` to ``inv_4``, 2 ``inv_16`` to ``inv_8``, 110 ``nand2_2``, 91 ``a21oi_2``, 74
  ``nor2b_2``, 31 ``nand2b_2``, 27 ``a21o_2``, 22 ``and2_2``, 17 ``nor2_2``, 6 ``or2_2`` and 1
  ``or4_2`` to ``_1``; inserted buffers and inverters sized to drive 1: 80 ``buf_2``, 4
  ``buf_4``, 1 ``buf_8``, 227 ``inv_2``, 37 ``inv_4``, 5 ``inv_8``. 596 inserted buffers stayed,
  since their drivers would have exceeded the fanout limit. The electrical repair after it
  inserted 214 buffers and resized 447 cells (+0.1% of cell area).
* Synthesis by need (DR-25): no unit qualifies (every unit with logic has an endpoint below
  1 ns at slow with maximum RC on a trial build), so nothing was taken.

The two measured gains add up to 37,275 um2, which on release 1.2's build would have given
62.4%; the finished design has 22,047 um2 less than release 1.2's, so 15,228 um2 went to the
corner wires and the new leads. By the kinds above, what is not spares changed by +7,040 um2
after the give-back had taken 8,187 um2 out of them: hold buffers +2,493 um2, tree and SRAM
clock buffers +3,373 um2, electrical repair +1,909 um2 and setup-repair buffers +1,105 um2,
against 1,853 um2 less in the other cells, where the give-back's resizing lies. The 62.5%
target is missed by 0.3 points, about 10,000 um2 (listed in the README and the design review).

Insertion: the tree is now built on nominal values and timed on the corner's. Built on the
scaled values, a trial had 4,029 cells in 28 levels and 2.96 ns of mean insertion at slow with
maximum RC (C0's clock report). Release 1.2's extra 0.31 ns over B0 lay in the first trunk
from the port to the first split (9 stages to 0.828 ns against B0's 7 to 0.498 ns), where the
tree builder pads with drive-1 and drive-2 cells; more levels, wires, leaf loads, gates, SRAM
climbs and the reset synchroniser were each measured and were not the cause
(``scripts/report_tree_levels.tcl`` on both release 1.2 layouts with sign-off's slow SPEF). A
tree without drive-1 and drive-2 cells read 2.12 ns on release 1.2's placement for about
6,600 um2 more and was not taken, against the area target. Sign-off now reads 2.276 ns,
0.081 ns above B0's 2.195 ns.

SRAM leads (DR-26), C0's SRAM clock report of the finished design, OpenROAD's extraction, slow
corner with maximum RC and fast with minimum RC (ns):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - SRAM
     - lead at slow
     - read setup at slow
     - input setup at slow
     - input hold at fast
   * - ``u_cap0.buffer[0]``
     - 1.854
     - 1.218
     - 1.448
     - 0.550
   * - ``u_cap0.buffer[1]``
     - 1.875
     - 1.258
     - 1.588
     - 0.574
   * - ``u_cap1.buffer[0]``
     - 1.847
     - 1.183
     - 1.541
     - 0.596
   * - ``u_cap1.buffer[1]``
     - 1.853
     - 1.221
     - 1.840
     - 0.598
   * - ``u_cap2.buffer[0]``
     - 1.806
     - 1.121
     - 0.436
     - 0.574
   * - ``u_cap2.buffer[1]``
     - 1.829
     - 1.165
     - 0.916
     - 0.576
   * - ``u_cap3.buffer[0]``
     - 1.865
     - 1.171
     - 1.122
     - 0.422
   * - ``u_cap3.buffer[1]``
     - 1.740
     - 1.086
     - 0.748
     - 0.519
   * - ``u_mgn0``
     - 1.179
     - 0.547
     - 0.797
     - 0.331
   * - ``u_mgn1``
     - 1.088
     - 0.481
     - 0.952
     - 0.294
   * - ``u_mgn2``
     - 1.001
     - 0.404
     - 0.597
     - 0.244
   * - ``u_mgn3``
     - 0.994
     - 0.388
     - 1.073
     - 0.279
   * - ``u_store``
     - 1.639
     - 0.795
     - 0.753
     - 0.372

The store's read and input setup balance within 0.05 ns and ``u_mgn0``'s within 0.25 ns; the other
histograms keep 0.19 to 0.69 ns more input than read slack, and the capture SRAMs sit at the
largest lead that the tree gives them (about 1.85 ns), below their balance. Three settings were
made (``c0/sram_leads.tcl``): the climb stops at the first net that reaches the lead, the routed
lead comes out -0.04 to +0.59 ns from the tree stage's estimate, and the capture SRAMs' input
slack moved by 1.9 to 2.2 ns where their lead moved 0.64 to 0.68 ns, so a fourth setting would
not settle them.

Correlation of the flow's slack with sign-off's (``make c0-correlation``; the tables
``c0_correlation_slow.txt`` and ``c0_correlation_fast.txt``): at the 200 worst setup endpoints
of sign-off's functional mode at slow, -2.0 ps at the worst endpoint (sign-off +0.122 ns, the
flow +0.120 ns), -12.4 ps at most and -0.7 ps on average; at the 200 worst hold endpoints at
fast, 0.0 ps at the worst (+0.096 ns), -7.0 ps at most and -1.0 ps on average. Both targets
(20 ps at the worst endpoint, 50 ps at each) are met; ``make c0-correlation-case`` shows that a
30 ps error at one endpoint fails. What remains lies mostly on paths from input ports (the
largest differences at ``u_in.slc_dec_q[4]``, ``u_in.slc_dec_q[0]`` and ``u_in.afe_data_q[26]``),
where the flow's timer and sign-off's take the same wires: with sign-off's own SPEF read into the
layout tool on the build of commit c628f2f's sources, hold differed by 27.0 ps at most.

Other logic power (the review of release 1.2): C0's "other logic" power fell by 7.39 mW against
B0 in release 1.2, but B0 ran at 160 MHz and C0 at 180 MHz; at equal clock the gap is about
10.1 mW (B0 scaled). The FIR multipliers take 7.36 mW of it: built from the coefficient's Booth
digits, each tap's multiplier switches about a third as often (``scripts/power_by_unit.py`` on
sign-off's per-instance power of both release 1.2 runs).

What failed on the way in release 1.3:

* The layout tool's ``-corner`` values of ``set_layer_rc`` and ``set_wire_rc``: a capacitance 1%
  above nominal on one corner moved the worst setup on global routes from +0.156 to -0.415 ns,
  so each repair sets its corner's values for all corners at once (``flow/corner_rc.tcl``).
* A tree built on the scaled values (4,029 cells, 2.96 ns), above.
* The build of commit 67d0776 read 62.6% but failed sign-off's electrical check: 160 pins over
  the fanout limit where the give-back had taken out buffers. Commit c628f2f repaired the limits
  again (721 buffers put back, 62.8%), and commit d091238 keeps the buffers whose removal breaks
  the limit (62.8%, 1,562,008 um2 with the second lead setting, 1,564,962 um2 with the third).
* Give-back floors of 0.20 and 0.15 ns gave no lower utilisation, and 0.15 ns left -0.062 ns of
  setup.
* The correlation on the build of commit c628f2f's sources, with the layout tool's own
  extraction, failed: setup -22.3 ps at the worst endpoint and 110.9 ps at most, hold +28.4 ps
  at the worst. Commit d091238 extracts with OpenROAD, as above.
* Two whole sign-offs were stopped when the builds that they judged were replaced (the build of
  commit c628f2f's sources, and the build with the second lead setting).

The sections below are release 1.2's.

Result
------

The whole ``signoff run signoff/ffe_c0.toml --record`` on the build of commit de94652 gave
SIGNOFF PASS (every check passed; the record wrote C0's figures to ``runs/signoff.csv``), in
about 30 minutes:

* ``clk`` at 5.555 ns: setup +0.077 ns and hold +0.085 ns over all modes and corners; the
  worst setup path is ``u_mgn0.hit_last`` to the histogram SRAM's ``A_DIN[0]`` at slow, the input
  path that pays for that SRAM's clock lead, the worst hold ``afe_data[30]`` to its pin register
  at fast.
* Power 120.69 mW at the workload (``+test=workload +revision=A1``, functional mode, typical
  corner, ``clk`` at 5.555 ns) against the bound of 148.1 mW; B0 takes 114.11 mW at 160 MHz.
* 73,937 synthesised cells (72,972 logic cells by sign-off's count, against the ceiling of
  150,000), 89,770 placed cells; sign-off's utilisation 59.8%.
* Latency 5 edges, one output per valid, LMS pass 1,662 cycles (ratio 0.9988).
* Coverage 99.6% of lines and 99.0% of branches; mutants 29 of 30 and 19 of 20, the survivors
  ``u_mgn1.tail_last_count`` never reset and ``core_up`` stuck at 1, both also survivors of B0
  and listed with their reasons in the design review.
* Sign-off's rtl check proves 11,327 of the 12,672 registers' next states and takes the other
  1,345 from 64 random runs of 20,000 cycles without a difference: the product registers have
  no reset. The project's own proof of the netlist against the RTL (``make c0-equivalence``)
  is complete.
* IR drop 0.0449% (0.54 mV) on ``VDD`` and 0.0463% (0.56 mV) on ``VSS``, fed at the chip's
  TopMetal2 crossings.
* ``clk`` latency 2.50 ns and skew 0.272 ns in sign-off's reading (B0: 2.19 ns and 0.247 ns),
  port skew 0.128 ns, clock-pin slew at most 54 ps at typical.

The excerpt of its report is ``signoff_c0.txt`` and the layout picture ``ffe_c0_routed.png``.
The build of commit 5fd224f, one step before, had also passed a whole sign-off with
``--record`` (setup +0.017 ns, hold +0.091 ns, 122.36 mW); its netlist then failed the
four-state reset test, which sign-off does not run (below). C0's first build, before the spare
fix, passed a whole sign-off as well (setup +0.036 ns, hold +0.087 ns, 123.02 mW).

Where the time went in B0
-------------------------

B0's finished design of the release 1.1 build (sources of commit 1e8da02), read at the slow
corner with that build's sign-off parasitics under C0's functional constraints
(``make endpoints`` with ``SDC_FILE=constraints/ffe_c0_func.sdc``; excerpt
``signoff_c0_b0_endpoints.txt``):

.. list-table:: B0 at 5.555 ns, setup endpoints of ``clk`` by group
   :header-rows: 1

   * - group
     - below 0
     - below 0.1 ns
     - worst (ns)
     - worst path
   * - S2, tap products
     - 329
     - 389
     - -0.441
     - ``u_fir3.group[3].sample_s1_q[7]`` to ``u_fir3.tap[23].product_q[17]``
   * - S3, tap sums
     - 126
     - 200
     - -0.393
     - ``u_fir1.tap[8].sum_q[1]`` to ``u_fir1.tap[7].sum_q[21]``, a 22-bit ripple add
   * - SRAM reads, capture
     - 128
     - 128
     - -0.309
     - ``u_cap0.buffer[0]`` ``A_DOUT[2]`` to its read register
   * - SRAM reads, store
     - 64
     - 64
     - -0.432
     - ``u_store`` ``A_DOUT[20]``: 5.461 ns of access, clocked 0.07 ns ahead of its register
   * - SRAM reads, histograms
     - 64
     - 64
     - -0.407
     - ``u_mgn2`` ``B_DOUT[0]`` to its read register
   * - LMS lanes
     - 19
     - 26
     - -0.454
     - ``u_lms.lane[1].sample_q[2]`` to ``u_lms.lane[1].u_lane.product[19]``
   * - LMS, other
     - 10
     - 14
     - -0.322
     - ``u_lms.group[0]`` to ``u_lms.lane[0].delta_q[7]``
   * - input and pairing
     - 1
     - 9
     - -0.101
     - ``u_regs.u_file.slicer_delay[0]`` to ``u_in.pair[2].drop_count_q[11]``
   * - register file
     - 2
     - 5
     - -0.399
     - ``u_regs.u_file.addr_c[1]`` to ``u_regs.u_file.global_word_q[5]``, one weak driver on a
       long wire
   * - ``dfe_`` outputs, S1, reset recovery
     - 0
     - 8 (recovery)
     - +0.070 (recovery)
     - ``u_core_rst_sync.second_q`` to ``u_fir3.tap[0].product_q[15]`` ``RESET_B``
   * - all
     - 743
     -
     - -0.454
     -

Steps
-----

Each step was judged from the endpoint report by group (``scripts/report_endpoints.tcl``) at
placement, after the tree or after routing, and from the paths it names. The builds of steps 0
to 3 were made from the working sources before commit 5fd224f, which are those of that commit
but for the spare cluster of step 4; step 4 is the build of commit 5fd224f and step 5 that of
commit de94652.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 12 12 28

   * - step
     - stage
     - S2
     - S3
     - SRAM reads
     - other groups, all endpoints below zero
   * - 0. B0's RTL, synthesised for 5.555 ns (69,178 cells against B0's 68,290)
     - placement
     - 12, -0.222
     - 2, -0.235
     - 256, -0.507
     - LMS lanes +0.051, recovery +0.016; 270
   * - 1. C0's RTL: Booth digits, a sample copy for every two taps, products off the reset
       (73,950 cells)
     - placement
     - 0, none within 0.1 ns
     - 1, -0.032
     - 256, -0.503
     - LMS lanes +0.049, recovery +0.014; 257
   * - 2. SRAM clock leads in the tree stage (0.60 ns capture, 0.65 ns histograms and store)
     - after the tree, placement estimates
     - 0, +0.092
     - 0, +0.038
     - 0, +0.046
     - 0
   * - 3. routing and hold repair
     - routed, the flow's extraction
     - 0
     - 0, +0.030
     - 0
     - 0
   * - trial: fences for the tap order (not kept)
     - placement
     - 61, -0.388
     - 61, -0.318
     - 256, -0.650
     - register file 22, input and pairing 24; 452
   * - 4. spare cluster fixed in the scan pins' channel (commit 5fd224f)
     - finished, the flow's extraction read back
     - 0, +0.136
     - 0, +0.138
     - 0, +0.057
     - 0
   * - 5. scan chains end on flops with a reset (commit de94652)
     - finished, the flow's extraction read back
     - 0, +0.123
     - 0, +0.135
     - 0, +0.203
     - 0 (excerpt ``signoff_c0_endpoints.txt``)

Gain of each step:

* Step 0, synthesis for the shorter period alone, took S2 from 329 failing endpoints to 12, S3
  from 126 to 2 and the LMS lanes from 19 to none: with B0's 6.25 ns the synthesis had built
  ripple adders and array multipliers, which the shorter period replaces by faster ones, for
  888 more cells. It left the SRAM reads unchanged, since they are the SRAMs' own access.
* Step 1 took the remaining 12 product endpoints to none: S2 sums five partial products
  instead of ten and starts beside its taps. S3 kept one endpoint at -0.032 ns at placement.
* Step 2 closed the SRAM reads: after the tree every SRAM is clocked 0.62 to 0.80 ns ahead of
  its earliest read register at slow with placement estimates, and the block has no failing
  endpoint. No lead had to pass a clock gate.
* Step 3: routed, S3's worst sum kept +0.030 ns; C0's first whole sign-off on this build passed
  (see below).
* The trial fences held each store word's two taps, their sample copy, gates and the logic read
  only by them (54,214 cells) in 52 slots of 204 x 206 um, four strips west to east, for global
  placement only. The chains grew from about 1,780 um a pair to about 2,540 um, the mean step
  between sum registers from about 70 um to about 100 um, and the band's other logic was pushed
  aside: 61 product and 61 sum endpoints failed. The fences were left out.
* Step 4 fixed spare reach (below); its finished design has no endpoint of ``clk`` below
  +0.057 ns by the flow's extraction, and it passed a whole sign-off (setup +0.017 ns, hold
  +0.091 ns, 122.36 mW), but its netlist failed the four-state reset test.
* Step 5 fixed the scan chain ends (below); its finished design has no endpoint of ``clk``
  below +0.123 ns by the flow's extraction. This is the build of the result above.

Worst path of each group on the finished design
-----------------------------------------------

The build of commit de94652, at the slow corner with the flow's extraction read back
(``make c0-endpoints``, margin 10 ns; excerpt ``signoff_c0_endpoints.txt``). Sign-off's own
extraction reads the worst setup path lower (+0.017 ns in the run above, on the input and
pairing group, which reads +0.272 ns here): the two extractions differ by up to about 0.25 ns
on a path.

.. list-table::
   :header-rows: 1

   * - group
     - worst (ns)
     - path
   * - S2 tap product
     - +0.123
     - ``u_fir3.tap[6].digits_q[1]`` to ``u_fir3.tap[6].product_q[17]``
   * - S3 tap sum
     - +0.135
     - ``u_fir3.tap[25].sum_q[1]`` to ``u_fir3.tap[24].sum_q[17]``
   * - S1 broadcast
     - +1.622
     - ``u_in.afe_data_q[29]`` to ``u_fir3.copy[8].sample_s1_q[5]``
   * - FIR, other
     - +0.804
     - ``u_fir1.tap[0].sum_q[6]`` to ``u_fir1.out_data_q[3]``
   * - SRAM read, capture
     - +0.203
     - ``u_cap2.buffer[0].u_mem.u_macro/A_DOUT[11]`` to ``u_cap2.buffer[0].u_mem.rdata_q[11]``
   * - SRAM read, store
     - +0.300
     - ``u_store.u_memory.u_macro/A_DOUT[3]`` to ``u_store.u_memory.rdata_q[3]``
   * - SRAM read, histogram
     - +0.225
     - ``u_mgn3.u_histogram.u_macro/B_DOUT[15]`` to ``u_mgn3.u_histogram.rd_data_q[15]``
   * - SRAM inputs
     - +0.199
     - ``u_mgn0.hit_last`` to ``u_mgn0.u_histogram.u_macro/A_DIN[0]``
   * - LMS lanes
     - +0.229
     - ``u_lms.lane[0].sample_q[1]`` to ``u_lms.lane[0].u_lane.product[19]``
   * - LMS, other
     - +0.275
     - ``u_lms.error_value[0]`` to ``u_lms.metric[17]``
   * - ``dfe_`` outputs
     - +0.904
     - ``u_fir0.out_data_q[2]`` to ``dfe_data[2]``
   * - core reset recovery
     - +0.836
     - ``u_core_rst_sync.second_q`` to ``u_fir1.tap[2].sum_q[6]``
   * - prune controller
     - +0.615
     - ``u_prune.pair[0]`` to ``u_prune.searching[3]``
   * - input and pairing
     - +0.272
     - ``u_regs.u_file.slicer_delay[0]`` to ``u_in.pair[2].drop_count_q[10]``

SRAM clock leads
----------------

``make c0-macro-clocks`` on the build of commit de94652, with the flow's extraction read back.
The lead is the earliest read register's clock arrival less the SRAM's; "rd setup" is the worst
setup into the read registers, "in setup" and "in hold" the worst at the SRAM's own inputs.

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead slow (ns)
     - rd setup slow
     - in setup slow
     - in hold slow
     - lead fast
     - in hold fast
   * - ``u_cap0.buffer[0].u_mem``
     - 0.692
     - 0.264
     - 2.957
     - 0.416
     - 0.290
     - 0.153
   * - ``u_cap0.buffer[1].u_mem``
     - 0.687
     - 0.245
     - 2.709
     - 0.426
     - 0.287
     - 0.162
   * - ``u_cap1.buffer[0].u_mem``
     - 0.664
     - 0.218
     - 3.024
     - 0.349
     - 0.283
     - 0.140
   * - ``u_cap1.buffer[1].u_mem``
     - 0.793
     - 0.307
     - 3.176
     - 0.483
     - 0.338
     - 0.189
   * - ``u_cap2.buffer[0].u_mem``
     - 0.642
     - 0.203
     - 2.728
     - 0.334
     - 0.273
     - 0.131
   * - ``u_cap2.buffer[1].u_mem``
     - 0.808
     - 0.332
     - 2.598
     - 0.492
     - 0.345
     - 0.198
   * - ``u_cap3.buffer[0].u_mem``
     - 0.741
     - 0.262
     - 2.858
     - 0.390
     - 0.313
     - 0.154
   * - ``u_cap3.buffer[1].u_mem``
     - 0.749
     - 0.273
     - 3.150
     - 0.425
     - 0.319
     - 0.164
   * - ``u_mgn0.u_histogram``
     - 1.138
     - 0.487
     - 0.199
     - 1.004
     - 0.477
     - 0.405
   * - ``u_mgn1.u_histogram``
     - 0.802
     - 0.239
     - 0.501
     - 0.586
     - 0.334
     - 0.223
   * - ``u_mgn2.u_histogram``
     - 0.860
     - 0.298
     - 0.838
     - 0.567
     - 0.367
     - 0.215
   * - ``u_mgn3.u_histogram``
     - 0.769
     - 0.226
     - 0.727
     - 0.644
     - 0.321
     - 0.241
   * - ``u_store.u_memory``
     - 0.949
     - 0.300
     - 0.910
     - 0.374
     - 0.399
     - 0.154

The capture SRAMs' leads lie from 0.642 to 0.808 ns at slow, the histograms' from 0.769 to
1.138 ns and the store's 0.949 ns, against the planned 0.60 and 0.65 ns at placement estimates:
the tree stage stops at the first net of the tree that reaches the planned lead, one tree level
can add more than the lead still missing (``u_mgn0``), and the routed tree differs from the
estimates. The histograms' increment into ``A_DIN`` pays most: it keeps 0.199 ns of setup at
slow at ``u_mgn0`` and 0.501 to 0.838 ns at the others. At fast the leads are 0.27 to 0.48 ns and
every SRAM input keeps at least +0.131 ns of hold. No SRAM's climb met a clock gate.

Reset, ports, clock tree and gates
----------------------------------

* Core reset: recovery +0.714 ns at slow, from ``u_core_rst_sync.second_q`` to
  ``u_fir1.tap[2].sum_q[6]``; every removal check at fast keeps at least +0.284 ns (the worst on
  the management reset). In B0's layout the core reset's recovery would keep about +0.07 ns at
  5.555 ns (table above); the synchroniser at the band's centre and the 1,872 product registers
  taken off the reset gave the difference. The four-state reset test of C0's netlist passes
  (``make c0-fourstate``).
* Ports: output setup +0.742 ns at slow and output hold +0.162 ns at fast; port skew 0.128 ns
  against 0.5 ns in sign-off's clock check; the port registers stay on the balanced tree.
* Clock tree: ``clk`` 13,140 sinks, 3,224 tree cells, 522 gates and 27 levels; by the project's
  clock report 2.342 to 2.623 ns of insertion at slow (mean 2.506 ns, skew 0.281 ns) and 0.992
  to 1.111 ns at fast, against B0's 2.104 to 2.374 ns (mean 2.192 ns, skew 0.270 ns) on the
  release 1.1 build. C0's insertion exceeds B0's by about 0.3 ns, against the plan's "as in B0
  or less", and its skew by 0.01 to 0.03 ns. The difference comes from the tree builder itself:
  its own report gives 2.339 to 2.463 ns of latency for C0 with 3,211 buffers for 13,140 sinks,
  against 2.068 to 2.180 ns with 3,286 buffers for 12,304 sinks in B0, from the same script and
  bounds. Why it builds C0's tree slower was not traced. Sign-off's clock checks pass. Listed
  as open.
* Clock gates (``make c0-gates``, the flow's extraction read back): 522 gates, 9,038 registers
  behind them, no gated net over 8 loads; worst enable setup 0.718 ns at slow (``u_lms.lane[2]``'s
  ring gate) and 2.461 ns at typical; largest slew in a gated branch 0.183 ns at slow and
  0.124 ns at typical, under sign-off's clock slew limit of 0.150 ns at typical.
* Tap order (``make c0-tap-order``): on the finished design each pair's chain of sum registers
  runs 1,732 to 1,844 um, with a mean of 69 to 74 um between neighbours and at most 160 um.

Power by group against B0
-------------------------

Before is B0 in the release 1.1 run (sources of commit 1e8da02) at 160 MHz; after is C0 in the
run above at 180 MHz. ``scripts/power_groups.py`` sums each flop's and clock gate's own power from
the two runs' ``power/instances.tsv``, and the kinds are sign-off's own figures.

.. list-table:: Flops and clock gates by group, each cell's own power
   :header-rows: 1

   * - group
     - B0 flops
     - B0 mW
     - C0 flops
     - C0 mW
     - change mW
   * - tap sum registers
     - 2,164
     - 13.99
     - 2,164
     - 15.71
     - +1.73
   * - tap coefficient and shadow registers
     - 2,080
     - 0.12
     - 2,600
     - 0.29
     - +0.17
   * - sample broadcast registers
     - 160
     - 1.54
     - 416
     - 4.56
     - +3.02
   * - pairing delay line
     - 796
     - 3.10
     - 796
     - 3.48
     - +0.39
   * - tap product registers
     - 1,872
     - 6.18
     - 1,872
     - 6.78
     - +0.60
   * - LMS lanes and sample line
     - 764
     - 4.02
     - 764
     - 4.52
     - +0.50
   * - spare flops
     - 538
     - 3.78
     - 546
     - 4.33
     - +0.55
   * - prune energies, masks and restored taps
     - 437
     - 0.01
     - 437
     - 0.01
     - -0.00
   * - all other flops
     - 3,775
     - 20.54
     - 3,693
     - 23.74
     - +3.20
   * - clock gates
     - 522
     - 2.24
     - 522
     - 2.50
     - +0.26

.. list-table:: Power by kind, sign-off's figures
   :header-rows: 1

   * - kind
     - B0 mW
     - C0 mW
     - change mW
   * - flops (sequential)
     - 53.20
     - 63.33
     - +10.13
   * - clock network
     - 25.52
     - 27.69
     - +2.17
   * - other logic
     - 21.92
     - 14.54
     - -7.39
   * - SRAMs
     - 13.47
     - 15.13
     - +1.66
   * - leakage
     - 0.02
     - 0.02
     - +0.00
   * - total
     - 114.11
     - 120.69
     - +6.58

The clock alone scales dynamic power by 180/160 = 1.125, which would take B0's 114.11 mW to
about 128 mW; C0 reads 120.69 mW, 6.58 mW above B0. By group, the sample copies add the most
(+3.02 mW: 416 sample flops in place of 160), the other flops mostly by the clock's rate (tap
sums +1.73 mW, other flops +3.20 mW), and the Booth digit flops, clocked only at a commit,
+0.17 mW. Sign-off's "other logic" falls by 7.39 mW: that logic was synthesised anew for
5.555 ns, and its activity comes from a run without cell delays, so glitch power is left out in
both revisions (sign-off's note); the cause of the fall was not traced further.

Utilisation
-----------

The project's check (``make c0-utilisation``) reads 63.5% on the finished design, keep-out
excluded, against the target of 62% within half a point; sign-off reads 59.8% with the keep-out
counted. B0 lies at 60.3%. C0 has 836 more scan flops than B0, 13,218 against 12,382 (520 Booth digit flops, 256 sample
and 52 valid flops of the copies, 8 spare flops of 4 more clusters) and the
faster adders and multipliers that synthesis builds for 5.555 ns: 73,937 synthesised cells
against 68,290. The drop-in keeps A1's outline, so the miss is listed, as B0's is.

What failed on the way
----------------------

* Spare reach. The spare check of C0's first build failed: the scan-input buffer of
  ``scan_in[0]``, 10 um inside its pin in the channel between the second and third capture
  SRAMs, lay 107.3 um from the nearest spare cluster, against 100 um. The grid's cluster in
  that channel had been moved out of it by legal placement, since a soft blockage covers the
  channel. Buffers put 130 um inside their pins left a repair buffer of another south-edge input
  at 100.5 um; four clusters fixed in the four south channels stopped legal placement (cells off
  the site grid and outside rows). One cluster fixed in the rows of the scan pins' channel,
  40 um above the core's edge, before global placement, gave 86.9 um (commit 5fd224f).
* Tap-order fences, above, made S2 and S3 worse and were left out.
* The reset synchroniser's first placement took the rows' orientation wrongly and failed legal
  placement; it now takes the orientation of its row.
* Two of the project's reports timed no wires: the clock-gate report and the first SRAM clock
  report extracted the routed wires but never read them back (design review, "Found later: two
  reports that timed no wires"). Fixed in commit 5fd224f; B0's record and the README now give
  the corrected gate figures.
