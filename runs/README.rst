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

Records:

* ``place_taps26.rst``: the choice of TAPS and of the die width.
* ``signoff_a0_first.rst``: the first whole sign-off of A0, on the layout of route_taps26.
* ``signoff_a0_check2.rst``: timing, electrical and crossings after the layout fixes, on buffered_taps26.
* ``signoff_a0_freeze.rst``: the whole sign-off of A0 at RTL freeze, on freeze_taps26, and the
  confirming run that passed (``signoff_a0_pass.txt``), with the first run's
  excerpt ``signoff_a0_freeze.txt`` and the recorded figures ``signoff.csv``.

Clean-checkout CI: ``bash .ci/run`` on a fresh clone of commit 0e39d71, with an empty HOME
and eight threads, passed all 16 steps in about 20 minutes (1,220 s of steps, the
sign-off of design, bench, coverage and mutants taking 394 s of them).
