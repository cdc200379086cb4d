Revision C0: 180 MHz run record
===============================

C0 is the 180 MHz speed grade: B0's function, clock gates and pins with the core clock at
5.555 ns. It is built by ``make c0`` into ``build/ffe_c0`` and judged by ``signoff/ffe_c0.toml``,
whose locked limits hold ``clk`` to 5.555 ns with 0.1667 ns of setup uncertainty, keep B0's
other targets and bound the power at the workload, now at 180 MHz, at 148.1 mW.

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
