Runs of the ffe block
=====================

Each row is one build of the whole flow from a committed state. Setup and hold are the worst
slack in the ``func`` mode at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty. Placement figures use estimated parasitics and ideal clocks. Area
is standard cells without fill, macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - TAPS
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - place_taps24
     - 1561daa
     - 24
     - placement, 2,700 um die
     - +0.147
     - 0
     - not measured
     - not routed
     - not routed
     - 84,913
     - 1,399,728
   * - place_taps26
     - 2325d98
     - 26
     - placement, 2,640 um die
     - +0.138
     - 0
     - not measured
     - not routed
     - not routed
     - 89,846
     - 1,484,395

   * - route_taps26
     - b58c41c
     - 26
     - routed, filled, GDS
     - +0.30
     - 0
     - -0.01 (fast)
     - 0
     - 0
     - 90,170 placed
     - 1,532,402
   * - eco_taps26
     - ac12e84
     - 26
     - routed, hold ECO, GDS
     - +0.311
     - 0
     - +0.079 (fast)
     - 0
     - 0
     - not recorded
     - not recorded
   * - buffered_taps26
     - d07415b
     - 26
     - routed, hold ECO, port buffers, GDS; sign-off timing
     - +0.308
     - 0
     - +0.071
     - 0
     - 0
     - 94,989 placed
     - 1,534,219
   * - freeze_taps26
     - f45ee49
     - 26
     - RTL freeze, 2,670 um die, routed, hold ECO, GDS; whole sign-off
     - +0.315
     - 0
     - +0.074
     - 0
     - 0
     - 95,915 placed
     - 1,546,419
   * - release_a0
     - e28b7e5
     - 26
     - RTL change 9abfabf, routed, hold ECO, GDS; whole sign-off (release run)
     - +0.294
     - 0
     - +0.086
     - 0 (11 gcell edges over adjusted capacity, all with free tracks)
     - 0
     - 95,411 placed
     - 1,547,807
   * - release_a1
     - e28b7e5
     - 26
     - metal-only ECO of release_a0, GDS; whole sign-off (release run)
     - +0.294
     - 0
     - +0.086
     - not global-routed again
     - 0
     - 95,411 placed, 41 spares used
     - 1,547,807
   * - b0
     - 072a86b
     - 26
     - revision B0, GDS; whole sign-off with ``--record``
     - +0.221
     - 0
     - +0.071
     - 0
     - 0
     - 84,826 placed
     - 1,481,859
   * - release_1_1
     - 1e8da02
     - 26
     - A0 rebuilt, A1 by the ECO, B0 rebuilt, GDS and views; whole sign-off of each with ``--release``
     - +0.294 (A0, A1), +0.221 (B0)
     - 0
     - +0.086 (A0, A1), +0.071 (B0)
     - A0: as release_a0; B0: as b0
     - 0
     - 95,411 (A0, A1), 84,826 (B0) placed
     - 1,547,807 (A0, A1), 1,481,859 (B0)
   * - c0_5fd224f
     - 5fd224f
     - 26
     - revision C0 at 5.555 ns, GDS; whole sign-off with ``--record`` (its netlist then failed
       the four-state reset test)
     - +0.017
     - 0
     - +0.091
     - 0
     - 0
     - 91,565 placed
     - 1,599,693
   * - c0
     - de94652
     - 26
     - revision C0 at 5.555 ns, GDS; whole sign-off with ``--record``
     - +0.077
     - 0
     - +0.085
     - 0
     - 0
     - 89,770 placed
     - 1,587,010
   * - release_1_2
     - 591cd89
     - 26
     - A0 rebuilt, A1 by the ECO, B0 and C0 rebuilt, GDS and views; whole sign-off of each with
       ``--release``, the lock beside the checkout
     - +0.294 (A0, A1), +0.221 (B0), +0.077 (C0 at 5.555 ns)
     - 0
     - +0.086 (A0, A1), +0.071 (B0), +0.085 (C0)
     - as release_1_1 and c0
     - 0
     - 95,411 (A0, A1), 84,826 (B0), 89,770 (C0) placed
     - 1,547,807 (A0, A1), 1,481,859 (B0), 1,587,010 (C0)
   * - c0_r13
     - d091238
     - 26
     - revision C0 at 5.555 ns on the corner wires, GDS; whole sign-off with ``--record``
     - +0.122
     - 0
     - +0.096
     - 0 (3 gcell edges over adjusted capacity, none short of tracks)
     - 0
     - 89,491 placed
     - 1,564,962
   * - d0
     - d975317
     - 26
     - revision D0, C0 in the square outline of 1,900.5 um, GDS; whole sign-off with ``--record``
     - +0.222
     - 0
     - +0.086
     - 0 (2 gcell edges over capacity, none short of tracks)
     - 0
     - 90,289 placed
     - 1,569,556
   * - release_1_4
     - afc6a30
     - 26
     - A0 rebuilt, A1 by the ECO, B0, C0 and D0 rebuilt, GDS and views; whole sign-off of each
       with ``--release``, the lock beside the checkout
     - +0.294 (A0, A1), +0.221 (B0), +0.122 (C0), +0.222 (D0)
     - 0
     - +0.086 (A0, A1), +0.071 (B0), +0.096 (C0), +0.086 (D0)
     - as release_1_2, c0_r13 and d0
     - 0
     - 95,411 (A0, A1), 84,826 (B0), 89,491 (C0), 90,289 (D0) placed
     - 1,547,807 (A0, A1), 1,481,859 (B0), 1,564,962 (C0), 1,569,556 (D0)
   * - release_1_5
     - d2e89df
     - 26
     - the capture restart and the register port's reset: A0 laid out again with the chip's pins,
       A1 by the ECO, B0, C0 and D0 laid out again, GDS and views; whole sign-off of each with
       ``--record``
     - +0.082 (A0), +0.081 (A1), +0.307 (B0), +0.094 (C0 at 5.555 ns), +0.199 (D0)
     - 0
     - +0.062 (A0, A1), +0.061 (B0), +0.098 (C0), +0.100 (D0)
     - 0 (13, 15, 17 and 3 gcell edges over capacity in the last global route of A0, B0, C0 and D0, none short of tracks)
     - 0
     - 95,674 (A0, A1), 84,487 (B0), 89,776 (C0), 91,973 (D0) placed
     - 1,542,675 (A0, A1), 1,475,078 (B0), 1,566,136 (C0), 1,578,109 (D0)

   * - release_1_6
     - 8fd1cd6
     - 26
     - the register payload held through a management reset: A0 laid out again, A1 by the ECO, B0,
       C0 and D0 laid out again, GDS and views; whole sign-off of each with ``--record``
     - +0.211 (A0, A1), +0.275 (B0), +0.138 (C0 at 5.555 ns), +0.182 (D0)
     - 0
     - +0.075 (A0, A1), +0.076 (B0), +0.069 (C0), +0.097 (D0)
     - 0 (12, 17, 5 and 22 gcell edges over capacity in the last global route of A0, B0, C0 and D0, none short of tracks)
     - 0
     - 93,894 (A0, A1), 84,776 (B0), 88,753 (C0), 91,566 (D0) placed
     - 1,535,764 (A0, A1), 1,476,960 (B0), 1,563,592 (C0), 1,578,327 (D0)

Records:

* ``signoff_release_1_6.rst``: release 1.6, the register payload held through a management
  reset, the views written again and compared with sign-off, the recorded sign-offs of all five
  revisions and the own checks, with the excerpts ``signoff_release_1_6_a0.txt``,
  ``signoff_release_1_6_a1.txt``, ``signoff_release_1_6_b0.txt``, ``signoff_release_1_6_c0.txt``
  and ``signoff_release_1_6_d0.txt``, and the manifest of its views ``views_release_1_6.tsv``.

* ``signoff_release_1_5.rst``: release 1.5, the five revisions laid out again on the mended
  RTL, what failed on the way, the recorded sign-offs of all five and the own checks, with the
  excerpts ``signoff_release_1_5_a0.txt``, ``signoff_release_1_5_a1.txt``,
  ``signoff_release_1_5_b0.txt``, ``signoff_release_1_5_c0.txt`` and
  ``signoff_release_1_5_d0.txt``, and the manifest of its views ``views_release_1_5.tsv``.

* ``place_taps26.rst``: the choice of TAPS and of the die width.
* ``signoff_a0_first.rst``: the first whole sign-off of A0, on the layout of route_taps26.
* ``signoff_a0_check2.rst``: timing, electrical and crossings after the layout fixes, on buffered_taps26.
* ``signoff_a0_freeze.rst``: the whole sign-off of A0 at RTL freeze, on freeze_taps26, and the
  confirming run that passed (``signoff_a0_pass.txt``), with the first run's
  excerpt ``signoff_a0_freeze.txt`` and the recorded figures ``signoff.csv``.
* ``signoff_b0.rst``: revision B0, its power by group before and after, the clock gates, and
  what failed on the way, with the excerpt ``signoff_b0.txt`` and the layout ``ffe_b0_routed.png``.
* ``signoff_c0.rst``: revision C0 at 180 MHz, B0's endpoints at 5.555 ns, each step's change and
  gain, the worst path of each group, the SRAM clock leads, reset, ports, tree and gates, power
  by group against B0 and what failed on the way, with the excerpts ``signoff_c0.txt``,
  ``signoff_c0_b0_endpoints.txt`` and ``signoff_c0_endpoints.txt`` and the layout
  ``ffe_c0_routed.png``.
* ``signoff_c0.rst``, part "Release 1.3": C0 on the corner wires against release 1.2, with the
  excerpt ``signoff_c0_r13.txt``, the correlation tables ``c0_correlation_slow.txt`` and
  ``c0_correlation_fast.txt`` and the layout ``ffe_c0_r13_routed.png``.
* ``signoff_release_1_4.rst``: release 1.4, ``make signoff`` with ``--release`` on a clean
  checkout with the locked limits beside it, A0, A1, B0, C0 and D0 signed off, the views of A0 to
  C0 against release 1.3's and the port slacks of all five revisions' models, with the excerpts
  ``signoff_release_1_4_a0.txt``, ``signoff_release_1_4_a1.txt``, ``signoff_release_1_4_b0.txt``,
  ``signoff_release_1_4_c0.txt`` and ``signoff_release_1_4_d0.txt``.
* ``signoff_release_1_3.rst``: release 1.3, ``make signoff`` with ``--release`` on a clean
  checkout with the locked limits beside it, A0, A1, B0 and C0 signed off, every revision's
  views on the corner wires and their comparison with release 1.2's, with the excerpts
  ``signoff_release_1_3_a0.txt``, ``signoff_release_1_3_a1.txt``, ``signoff_release_1_3_b0.txt``
  and ``signoff_release_1_3_c0.txt``.
* ``signoff_d0.rst``: revision D0 in the square outline, its sizing, floorplan decisions, trials,
  worst paths by group, SRAM leads, congestion, clock, power by unit and IR against C0, what
  failed, the correlation and its models' port slacks, with the excerpt ``signoff_d0.txt``, the
  correlation tables ``d0_correlation_slow.txt`` and ``d0_correlation_fast.txt`` and the layout
  ``ffe_d0_routed.png``.
* ``signoff_c0.rst``, part "Release 1.4": the trace of C0's static drop of release 1.3 and its
  placed-cell count.
* ``views_release_1_3.tsv``: the manifest of release 1.3's views, written by
  ``scripts/compare_views.py manifest`` from that release's build folders, against which ``make
  views-compare`` compares in release 1.4.
* ``views_release_1_2.tsv``: the manifest of release 1.2's views, written by
  ``scripts/compare_views.py manifest``, against which ``make views-compare`` compared in release 1.3.
* ``signoff_release_1_2.rst``: release 1.2, ``make signoff`` with ``--release`` on a clean
  checkout with the locked limits beside it, A0, A1, B0 and C0 signed off and their views built,
  with the excerpts ``signoff_release_1_2_a0.txt``, ``signoff_release_1_2_a1.txt``,
  ``signoff_release_1_2_b0.txt`` and ``signoff_release_1_2_c0.txt``.
* ``signoff_release_1_1.rst``: release 1.1, ``make signoff`` with ``--release`` on a clean
  checkout, A0, A1 and B0 signed off and their views built, with the excerpts
  ``signoff_release_1_1_a0.txt``, ``signoff_release_1_1_a1.txt`` and
  ``signoff_release_1_1_b0.txt``.
* ``signoff_release_1_0.rst``: release 1.0, ``make signoff`` on a clean checkout, both
  revisions signed off, with the excerpts ``signoff_release_a0.txt``,
  ``signoff_release_a1.txt`` and ``signoff_release_a1_eco.txt``.

Clean-checkout CI: ``bash .ci/run`` on a fresh clone of commit 0e39d71, with an empty HOME
and eight threads, passed all 16 steps in about 20 minutes (1,220 s of steps, the
sign-off of design, bench, coverage and mutants taking 394 s of them).

Clean-checkout CI of commit e3b7688: ``bash .ci/run`` with an empty HOME and four threads,
while the release run shared the machine, passed all 21 steps in 32.5 minutes.

Clean-checkout CI of commit 072a86b: ``bash .ci/run`` with an empty HOME and six threads,
while a B0 sign-off shared the machine, passed all 23 steps in 33 minutes (1,989 s).

Clean-checkout CI of commit 1e8da02: ``bash .ci/run`` with an empty HOME and six threads,
while the release 1.1 run shared the machine, passed all 25 steps in 15 minutes (898 s of
steps).

Clean-checkout CI of commit 5fd224f: ``bash .ci/run`` with an empty HOME and six threads, while
C0's whole sign-off shared the machine, passed all 33 steps in 25 minutes.

Clean-checkout CI of commit 591cd89: ``bash .ci/run`` with an empty HOME and four threads, while
the release 1.2 run shared the machine, passed all 33 steps in 31 minutes; the same for commit
352e3e4 in 29 minutes.

Clean-checkout CI of commit 19970ff: ``bash .ci/run`` with an empty HOME and eight threads, while
the release 1.3 run shared the machine, passed all 33 steps in 25 minutes.

Clean-checkout CI of commit 1637958, the commit that records release 1.3: ``bash .ci/run`` with an
empty HOME and eight threads passed all 33 steps in 24 minutes.

Clean-checkout CI of commit 2bb2a24: ``bash .ci/run`` with an empty HOME and four threads, while
the release 1.4 run shared the machine, passed all 38 steps in 37 minutes.
