Revision D0: square outline run record
======================================

D0 is revision C0 in the square outline of a second chip: C0's RTL and constraints, its own
floorplan, pins, grid, clock tree, spares, scan chains and views (the specification's section
"Revision D0"). It is built by ``make d0`` into ``build/ffe_d0`` and judged by
``signoff/ffe_d0.toml``, whose locked limits are C0's with the square outline (1,870 to 1,920 um a
side, square within 0.5%), the fuse bank's keep-out and a power bound of 125.6 mW.

The whole ``signoff run signoff/ffe_d0.toml --record`` on D0's build of commit d975317 (``make d0
THREADS=8``, final DEF md5 6e4a70c541ab5dc3c571a27ee3ad7848, the same file as the trial build
with the third lead setting) gave SIGNOFF PASS, 29 checks passed and five not applicable (report
excerpt ``signoff_d0.txt``, layout picture ``ffe_d0_routed.png``, drawn from the GDS by
``scripts/gds_picture.py``).

Result
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (sign-off unless named)
     - D0
     - C0 (release 1.3)
     - bound
   * - die
     - 1,900.5 x 1,900.5 um
     - 2,670 x 1,335 um
     - 1,870 to 1,920 um, square within 0.5%
   * - setup slack, worst corner
     - +0.222 ns
     - +0.122 ns
     - 0
   * - hold slack, worst corner
     - +0.086 ns
     - +0.096 ns
     - 0
   * - power at the workload, typical corner
     - 118.59 mW
     - 119.60 mW
     - 125.6 mW, and C0's or traced
   * - of which clock / sequential / combinational / SRAMs
     - 28.19 / 61.11 / 14.16 / 15.13 mW
     - 29.06 / 61.01 / 14.40 / 15.13 mW
     -
   * - ``clk`` insertion (``clock_latency_ns``) and skew
     - 2.624 and 0.230 ns
     - 2.276 and 0.219 ns
     - against C0's
   * - static drop, worse rail
     - 0.090% (VDD, 1.08 mV)
     - 0.084%
     - 3%
   * - placed cells, standard-cell area
     - 90,289; 1,569,556 um2
     - 89,491; 1,564,962 um2
     -
   * - utilisation, project's check (keep-out excluded)
     - 62.1%
     - 62.8%
     - 62% within 0.5
   * - spares (project's check)
     - 2.65% in 267 clusters, reach 88.5 um
     - 2.57% in 258 clusters, 85.3 um
     - 2.5%, 100 um
   * - wire length
     - 3,610,439 um
     - 3,625,230 um
     -

Sizing
------

The first layout took 1,898 x 1,898 um, where C0's finished cells of release 1.3 and the SRAMs
come to 62% of the core outside the keep-out with A1's core margins. D0's first routed design
there (the leads by SRAM kind) held 1,566,440 um2 of standard cells and 505,588 um2 of SRAMs in a
core of 3,543,806 um2 less 206,812 um2 of keep-out: 62.09% by ``make d0-utilisation``. 62.0%
needs 3,341,981 um2; at the same 498 rows that is 2.65 um more core width, and the outline was
fixed at 1,900.5 um, five sites (2.40 um) more, 62.01% on those cells, and the floorplan redone.
The finished design at that size holds 1,569,556 um2 of cells, 4,116 um2 more than the first
design, from the per-SRAM leads and the repairs around them: 62.1% (62.10%), within half a point.

Floorplan decisions
-------------------

Each decision was judged at a trial placement at 1,898 um (the first build) against C0's placed
design, by ``make regions`` (cell area by unit and region), ``make groups`` (worst setup path by
named group at slow with maximum RC, placement estimates) and the SRAM clock report after routing.

* The store MX above the fuse bank with its pin edge north. Its read and input registers, the
  arbiter, loader and prune controller placed in the rows above it (placed: ``u_store`` 8,493 um2
  in the south band and 8,148 um2 just above it in the band). Store inputs at the trial +1.126 ns
  (C0 +1.206); store read -0.513 ns before the tree (C0 -0.505; the SRAM leads are set in the tree
  stage) and +0.892 ns finished (C0 +0.795).
* Capture memories east of the keep-out, 60 um apart with soft blockages between the columns:
  capture inputs +3.129 ns at the trial (C0 +3.187).
* Histogram memories in two R0 rows of two, each pair's memory chosen from the ``slc_err``
  distances (pair 3 lower east, 998 um; pair 2 upper east, 1,016 um; pair 1 lower west, 1,041 um;
  pair 0 upper west, 1,060 um at 1,900.5 um): ``slc_err`` to bin address +0.513 ns at the trial
  (C0 +0.529) and +0.820 ns finished (C0 +0.881); the histogram block's rows 51.3% used at the
  trial, 50.3% on the final placement.
* The band budgeted by area (DR-33). At the trial the band's 1,637,827 um2 of rows held
  973,669 um2 of cells (59.4%), the north-west 221,239 um2 (49.7% of its rows) and the south band
  253,671 um2 (56.5%). The four pairs hold 1,013,834 um2; 163,927 um2 of pair 0 lay in the
  north-west and 127,551 um2 of pair 3 in the south band, the placer not fenced, while C0's band
  (2.05 mm2 of rows) held 60.4% with 50,881 um2 of pair 0 above it. Since the band's use stayed at
  C0's and the trial's S2 and S3 groups came out as C0's (+0.065 and +0.016 ns against +0.070 and
  -0.095 ns), the band was kept at 560 to 1,432 um and no fence was set.
* Pins: the pin placer put the ``reg_`` pins at x = 825 to 920 um over the register file, and
  the scan pins at x = 1,702 to 1,872 um east of the capture memories; ``make d0-checks`` passes
  every pin on its edge and strip.

Worst path of each group
------------------------

Slow corner with maximum RC, finished designs on the OpenROAD extraction of the routed tree (``make
d0-groups``, ``scripts/report_groups.tcl``), in ns:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - group
     - D0 trial (1,898 um)
     - C0 placed
     - D0 finished
     - C0 finished
   * - store read
     - -0.513
     - -0.505
     - +0.892
     - +0.795
   * - store inputs
     - +1.126
     - +1.206
     - +0.527
     - +0.753
   * - loader to coefficient
     - +1.045
     - +0.730
     - +1.199
     - +1.003
   * - prune to gate enable
     - +1.798
     - +1.978
     - +1.302
     - +1.817
   * - any clock gate's enable
     - +0.837
     - +0.787
     - +0.517
     - +0.910
   * - register read-back
     - +1.511
     - +0.779
     - +1.057
     - +1.048
   * - ``slc_err`` pins
     - +1.220
     - +1.195
     - +0.984
     - +0.899
   * - ``slc_err`` to bin address
     - +0.513
     - +0.529
     - +0.820
     - +0.881
   * - histogram read
     - -0.435
     - -0.432
     - +0.559
     - +0.388
   * - histogram inputs
     - +1.176
     - +1.030
     - +0.299
     - +0.597
   * - capture read
     - -0.373
     - -0.375
     - +0.864
     - +1.086
   * - capture inputs
     - +3.129
     - +3.187
     - +0.654
     - +0.436
   * - S1 broadcast
     - +0.981
     - +0.879
     - +0.931
     - +0.120
   * - S2 tap product
     - +0.065
     - +0.070
     - +0.222
     - +0.264
   * - S3 tap sum
     - +0.016
     - -0.095
     - +0.223
     - +0.174
   * - LMS
     - +0.179
     - +0.021
     - +0.248
     - +0.293
   * - input and pairing
     - +0.133
     - -0.080
     - +0.286
     - +0.212
   * - ``dfe_`` outputs
     - +0.616
     - +0.391
     - +0.884
     - +0.628
   * - core reset recovery
     - +0.613
     - +0.132
     - +0.232
     - +0.601

Every clock gate's enable setup (``make d0-gates``): worst +0.514 ns at slow with maximum RC on
the finished design (C0 +0.905), +0.139 ns after the tree (C0 +0.544), largest
fanout of a gated net 8.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 16 16 14

   * - build
     - change
     - setup, hold (ns)
     - worst SRAM slack
     - utilisation
     - CTS latency (ns)
   * - 1 (1,898 um)
     - first layout, leads by SRAM kind
     - +0.033, +0.082 (sign-off)
     - +0.032 (``u_cap3.buffer[1]`` read)
     - 62.09%
     - 2.22 to 2.35
   * - 2 (1,900.5 um)
     - outline fixed; first per-SRAM leads
     - +0.099 (flow)
     - +0.344 (``u_mgn3`` read)
     - 62.14%
     - 2.22 to 2.35
   * - 3
     - second setting
     - +0.157, +0.096 (sign-off's timing alone)
     - +0.286 (``u_mgn0`` input)
     - 61.93%
     - 2.37 to 2.50
   * - 4 (final)
     - third setting
     - +0.222, +0.086 (sign-off)
     - +0.299 (``u_mgn3`` input)
     - 62.10%
     - 2.37 to 2.50

The worst SRAM slack is the smaller of read and input setup at slow with maximum RC from the SRAM
clock report; the leads moved it from +0.032 to about +0.3 ns and the worst setup from +0.033 to
+0.222 ns. The leads did not settle: each build repairs the input paths again, so the balance
moves with the lead (the third setting's table is in ``d0/sram_leads.tcl``). Build 4 was kept as
the best of the three settings by sign-off's setup, with hold at +0.086 ns.

SRAM leads on the finished design (slow corner with maximum RC, ``make d0-macro-clocks``):

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead
     - read setup
     - input setup
     - input hold, slow; fast
   * - ``u_cap0.buffer[0]`` / ``[1]``
     - 2.053 / 1.915
     - +1.342 / +1.269
     - +1.443 / +1.776
     - +1.543 / +1.341; +0.623 / +0.530
   * - ``u_cap1.buffer[0]`` / ``[1]``
     - 2.045 / 2.076
     - +1.345 / +1.374
     - +0.843 / +1.649
     - +1.561 / +1.478; +0.626 / +0.594
   * - ``u_cap2.buffer[0]`` / ``[1]``
     - 1.956 / 2.038
     - +1.267 / +1.362
     - +0.654 / +0.832
     - +1.520 / +1.514; +0.586 / +0.591
   * - ``u_cap3.buffer[0]`` / ``[1]``
     - 1.444 / 1.463
     - +0.874 / +0.864
     - +1.809 / +1.916
     - +1.039 / +1.024; +0.378 / +0.370
   * - ``u_mgn0`` to ``u_mgn3``
     - 1.412, 1.450, 1.437, 1.176
     - +0.740, +0.799, +0.762, +0.559
     - +0.333, +0.469, +0.623, +0.299
     - +1.169, +1.065, +1.313, +0.765; +0.399, +0.395, +0.484, +0.274
   * - ``u_store``
     - 1.696
     - +0.892
     - +0.527
     - +1.110; +0.431

Congestion before detailed routing
----------------------------------

The layout tool's global route of the finished build left 2 gcell edges over capacity, both on
Metal2, none short of tracks; its tightest area is in the band at (547, 1,253) um, 90% of what
detailed routing can fill, and no part of the die is above 100%. The first build at 1,898 um had
22 (19 on Metal2, 3 on Metal4) with the tightest area at (504, 1,051) um, 98%; C0 has 3.
OpenROAD's global route of the tree stage for the congestion map (``make d0-stage
D0_STAGE=congestion-map``) ends with no overflow. Detailed routing ended with 0 violations.

Clock
-----

Sign-off reads ``clk``'s insertion 2.624 ns and skew 0.230 ns, against C0's 2.276 and 0.219 ns:
the skew is within 11 ps of C0's and the insertion 0.35 ns longer. The first build, with the leads
by SRAM kind, read 2.343 ns and 0.280 ns; the tree stage's latency rose from 2.22 to 2.35 ns to
2.37 to 2.50 ns between the builds with the first and second per-SRAM settings. With leads of 1.2
to 2.1 ns, the SRAMs' clock buffers climb to the first nets of the tree (the capture SRAMs' to the
root's second inverter, ``clkbuf_1_0_0_clk``), which loads the trunk. That cause is read from the
paths, not measured apart: a build with the same leads and the SRAM buffers kept off the trunk
was not tried. The flow's own report (``make d0-endpoints``) gives the mean arrival at slow as
2.756 ns with 26 levels of cells.

Power by unit against C0
------------------------

Sign-off's power by instance attributed to units by ``make regions REGION_POWER=...`` (each
numbered cell takes the unit of the cells it drives), mW:

.. list-table::
   :header-rows: 1

   * - unit
     - D0
     - C0
   * - clock tree (tree, SRAM clock buffers)
     - 25.679
     - 26.551
   * - FIR pairs 0 to 3
     - 46.284
     - 46.354
   * - pairing line (``u_in``)
     - 8.406
     - 8.447
   * - LMS
     - 7.902
     - 7.855
   * - margin monitors with their SRAMs
     - 22.770
     - 22.814
   * - capture units with their SRAMs
     - 2.754
     - 2.761
   * - spares
     - 2.166
     - 2.106
   * - store, prune, registers, the rest
     - 2.632
     - 2.709
   * - total
     - 118.593
     - 119.595

D0 draws 1.00 mW less than C0, 0.87 mW of it in the clock tree, on 0.4% less wire in all and a
die of 29% less width.

IR drop
-------

0.090% of VDD (1.08 mV) at ``clkbuf_1_0_0_clk`` at (332, 979) um and 0.081% of VSS at the SRAM
clock buffer ``sram_clock_215707`` beside it, fed at the second chip's TopMetal2 straps (315 VDD
and 352 VSS points). As in C0 of release 1.3, the peak sits where the SRAMs' clock buffers stand at
the first net of the tree.

What failed
-----------

* D0's first recorded sign-off started with the feed points written from the floorplan at
  1,898 um; one VDD strap had moved by 2.28 um at 1,900.5 um. The run was stopped, the list written
  again from the routed DEF (``make d0-power-sources``) and the run started again.
* The second and third lead settings moved the worst SRAM slack between +0.344, +0.286 and
  +0.299 ns; the leads did not converge (see "Trials").
* On build 4 the hold stage's log reads -0.114 ns at ``u_cap2.buffer[0]``'s ``A_MEN`` where the
  project's reports and sign-off read +0.654 ns on the same path; not traced (the design review,
  "Found later: the hold stage's slack at a capture SRAM's enable").
* The ``clk`` insertion stays 0.35 ns above C0's (see "Clock").
* The flow goes on from global to detailed routing by itself: the first build entered detailed
  routing with 22 gcell edges over capacity and the final one with 2; detailed routing cleared
  both with 0 violations, and the global routes were read only afterwards.
* The view check's damaged abstracts (``make views-check-cases``) run on A0's views only; the
  view check with D0's fixed keep-out (``OUTLINE=square``) passed on D0's views but was not seen
  to fail on a damaged copy of them.

Correlation of the flow with sign-off
-------------------------------------

``make d0-correlation`` times the 200 worst setup endpoints of sign-off's functional mode at the
slow corner and its 200 worst hold endpoints at the fast corner again in the layout tool on the
flow's OpenROAD extraction with the corner's wires (``d0_correlation_slow.txt``,
``d0_correlation_fast.txt``): setup -0.6 ps at the worst endpoint and 8.5 ps at most, hold
+1.9 ps at the worst endpoint and 3.9 ps at most, against 20 and 50 ps. The comparison rejects a
copy of the flow's slacks with one endpoint 30 ps worse (``make d0-correlation-case``).

Port slacks of D0's timing models
---------------------------------

``make views-port-slacks VIEW_BUILDS=build/ffe_d0`` on the views of this build, worst port of each
kind, in ns (model against sign-off):

.. list-table::
   :header-rows: 1

   * - ports, check
     - slow or fast model
     - netlist on the views' SDC (layout tool)
     - sign-off
   * - input, setup at slow
     - +0.300 (``slc_dec[1]``)
     - +0.296
     - +0.295
   * - output ``dfe_``, setup at slow
     - +0.982 (``dfe_data[3]``)
     - +0.848
     - +0.990
   * - output ``reg_``, setup at slow
     - +22.016 (``reg_rdata[7]``)
     - +21.968
     - +22.016
   * - output ``scan_``, setup at slow
     - +2.013 (``scan_out[6]``)
     - +1.917
     - +2.021
   * - input, hold at fast
     - +0.079 (``slc_err[20]``)
     - +0.085
     - +0.086
   * - output ``dfe_``, hold at fast
     - +0.219 (``dfe_valid[3]``)
     - +0.143
     - +0.213
   * - output ``reg_``, hold at fast
     - +0.190 (``reg_rdata[2]``)
     - +0.178 (``reg_rdata[14]``)
     - +0.187
   * - output ``scan_``, hold at fast
     - +0.220 (``scan_out[7]``)
     - +0.143
     - +0.213

Every model is within 50 ps of sign-off. Three read more than sign-off: input setup by 5.5 ps,
``dfe_`` and ``scan_`` output hold by 6 and 7 ps (0.300085 against 0.294627 ns, 0.219389 against
0.213236 ns and 0.219709 against 0.213461 ns), a miss against the bound of 5 ps optimistic.
Traced term by term on ``dfe_valid[3]`` at fast (the model against the netlist on the views' SDC
in the same timer): launch clock, derate (none in the model's arcs, 0.95 and 1.05 at the
instance), common path (0 in both), uncertainty, load and output delay agree, and the data
arrives 5.0 ps later in the model. The model's ``clk`` arcs are built from an ideal ramp at the
pin, so they hold the wire from the pin to the tree's root inverter, while the wrapper drives the
pin as a lumped load; in D0 the root inverter ``clkbuf_0_clk`` stands about 163 um from the
``clk`` pin (236 ohm, 15.8 fF), where C0's stands 11 um from its pin (+0.7 ps). Rebuilt with the
``clk`` net's resistance set to zero, the model read 0.17 ps from the netlist. The other 1.2 ps
is the reference pin: the views pick one register near the mean arrival at both corners
(``u_prune.energy[112]``), sign-off one per corner (``u_fir3.tap[14].digits_q[2]`` at fast), 1.2 ps
apart. No change to the views removes the first term; a root placed at the pin (D0's layout, to
be signed off again) would. Neither was made in release 1.4. The layout tool's netlist column
reads lower at the outputs because it takes the reference pin's other arrival (the integration
notes, "Views of release 1.4").
