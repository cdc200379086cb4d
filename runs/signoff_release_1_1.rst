Release 1.1: make signoff on a clean checkout
=============================================

``make signoff THREADS=8`` ran on a fresh clone of commit 1e8da02 on 2026-12-23, with
``build/`` linked to an empty folder, an empty HOME and only PATH, PDK_ROOT, FLOW_HOME,
PYTHON_EXE and TMPDIR set. ``SIGNOFF_MODE`` was left at its default, ``--release``. The run
rebuilt A0 from RTL to GDS, A1 from A0's finished database by the ECO, and B0 from A1's RTL
with the power patch, then ran ``signoff run --release`` on ``signoff/ffe.toml``,
``signoff/ffe_a1.toml`` and ``signoff/ffe_b0.toml`` one after another, each followed by the
hand-off views of its revision and, for B0, the abstract comparison with A1 and its failing
case. The project's own checks of all three revisions ran beside the sign-off runs. The
whole run took 70 minutes, while the CI of the same commit shared the machine for its first
15. ``signoff_release_1_1_a0.txt``, ``signoff_release_1_1_a1.txt`` and
``signoff_release_1_1_b0.txt`` are the excerpts of the three report.json files, written by
``scripts/report_excerpt.py``.

An earlier run of the same command on a fresh clone of commit 9f0a4c9, the commit before the
unit bench of the sticky timeout bit, also passed (32 steps, the same listed miss, 78
minutes); its excerpts were the same but for A1's control mutants (below).

Steps and results
-----------------

34 steps passed, none failed, and the one listed miss ran and missed as listed (the run's
log, in order of completion)::

    PASS  a0-flow  (79 s)                 PASS  b0-equivalence  (19 s)
    PASS  a1-eco  (21 s)                  PASS  b0-cross-equivalence  (131 s)
    PASS  a1-spares-list  (0 s)           PASS  b0-cross-equivalence-case  (190 s)
    PASS  b0-flow  (222 s)                PASS  b0-in-compare  (19 s)
    PASS  a0-own-checks  (68 s)           PASS  b0-in-compare-case  (0 s)
    PASS  a0-check-cases  (62 s)          PASS  b0-scan-shift  (3 s)
    PASS  a0-equivalence  (17 s)          PASS  b0-four-state  (4 s)
    PASS  a0-four-state  (0 s)            PASS  power-sources  (1 s)
    PASS  a0-scan-shift  (3 s)            PASS  a0-signoff  (1263 s)
    PASS  a1-own-checks  (71 s)           PASS  a0-views  (24 s)
    PASS  a1-equivalence  (27 s)          PASS  a1-signoff  (1260 s)
    PASS  a1-xor  (55 s)                  PASS  a1-views  (27 s)
    PASS  a1-xor-case  (91 s)             PASS  b0-signoff  (1253 s)
    PASS  a1-four-state  (0 s)            PASS  b0-views  (23 s)
    PASS  a1-scan-shift  (4 s)            PASS  b0-abstract  (1 s)
    PASS  a1-event-bit  (0 s)             PASS  b0-abstract-case  (0 s)
    PASS  a1-event-bit-case  (0 s)
    PASS  b0-own-checks  (64 s)
    MISS  b0-utilisation  (listed in the README): utilisation FAIL 60.3% finished, target 62.0% within 0.5
    signoff: 34 passed, 0 failed, 1 listed misses

Each of the three reports has verdict PASS and ``release`` set. The lock check is N/A in all
three, since the clone had no locked files beside it to compare; ``signoff lock`` in the
project's working tree at the same commit gave LOCK PASS (7 locked files unchanged, no pending
row off the locked list). The record check passed in all three: every main figure lies
within 2% of ``runs/signoff.csv``, which the run did not write.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
     - B0
   * - checks passed (N/A)
     - 29 (lock, frozen, rebuilt, levels, faults)
     - 30 (lock, rebuilt, levels, faults)
     - 30 (lock, rebuilt, levels, faults)
   * - setup, hold (ns)
     - +0.294, +0.086
     - +0.294, +0.086
     - +0.221, +0.071
   * - power at the workload, typical corner (mW)
     - 148.16
     - 148.17
     - 114.11
   * - IR drop, VDD and VSS, fed at the TopMetal2 crossings
     - 0.064%, 0.057%
     - 0.064%, 0.057%
     - 0.0496%, 0.0515%
   * - cells synthesized, placed
     - 79,052, 95,411
     - 79,316, 95,411
     - 68,290, 84,826
   * - clock latency, skew (ns)
     - 2.05, 0.293
     - 2.05, 0.293
     - 2.19, 0.247
   * - coverage, lines and branches
     - 99.6%, 98.9%
     - 99.6%, 98.9%
     - 99.6%, 98.9%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - change against the frozen start
     - (none)
     - 0 cells added, removed, resized or moved; 116 nets rerouted
     - ports, pins, pin order and outline unchanged

Against earlier runs
--------------------

* A0's final DEF has the same MD5 (e93415820d9dbf1ec554ecbd53b5d97c) as the build of
  release 1.0. A0's and A1's excerpts are line for line those of release 1.0
  (``signoff_release_a0.txt``, ``signoff_release_a1.txt``) but for two lines: the record
  check, N/A in release 1.0 since that run wrote the figures, and the IR drop.
* IR drop: release 1.0 fed every TopMetal1 strap over its length and read 0.055%. This run
  feeds the grid at the chip's TopMetal2 crossings (integration notes, section "Power") and
  reads 0.064% on A0's and A1's VDD.
* A1's control mutants: the draw is not the same from run to run. Here, as in release 1.0,
  20 of 20 were caught. In the run of commit 9f0a4c9 mutant 110 of A1's control draw was
  ``core_up`` stuck at 1, which survived (19 of 20), as it does in A0's draws of both runs and
  of release 1.0, and as the design review lists with its reason ("Mutant survivors"); in this run mutant 110 was
  the prune controller's ``applying`` inverted in pair 3, which the bench caught. A1's
  survivors of the whole draw are A0's three in both runs (``valid_s1_q`` never reset, the
  held ``st_req`` inverted, ``last_write_data[12]`` stuck at 0). The bars are 26 of 30 and
  14 of 20.
* B0's figures equal those of the whole B0 sign-off of commit 072a86b (``signoff_b0.txt``)
  in every line of the excerpt but the lock and record checks.
* B0's clock gates on the finished design (``make b0-gates``, part of the b0-flow step):
  worst enable setup 2.414 ns at slow and 3.745 ns at typical, no gated net over 8 loads,
  gated-branch slew at most 0.152 ns at slow and 0.103 ns at typical. That report timed no
  wires (design review, "Found later: two reports that timed no wires"); read with its extracted
  wires, the same build gives 1.180 ns and 2.975 ns of enable setup and 0.172 ns and 0.117 ns of
  slew (commit 5fd224f).

Views
-----

Each revision's ``views/`` folder holds the GDS, the abstract LEF, the netlist with and
without supply pins, Liberty and SPEF at slow, typical and fast, and the SDC of the func,
shift and capture modes. Each timing model was written in a session with only its own
corner's libraries and parasitics loaded, and its checks passed. ``make b0-abstract`` found
B0's outline, pins and supply pins equal to A1's, and its case with one pin moved failed as
it should. The three SPEF files of a revision are the same file, since the platform's
extraction rules hold one model (integration notes, section "Views").

Open
----

* B0's utilisation is 60.3% in A1's outline, keep-out excluded, against the specification's
  62%; the drop-in keeps the outline. Listed in the README and the design review.
* Mutant survivors, each listed with its reason in the design review: three in B0's draw,
  four in A0's, and three or four in A1's (four where ``core_up`` is drawn).
