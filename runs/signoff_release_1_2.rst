Release 1.2: make signoff on a clean checkout
=============================================

``make signoff THREADS=8`` ran on a fresh clone of commit 591cd89 on 2026-12-24, with
``build/`` linked to an empty folder, an empty HOME and only PATH, PDK_ROOT, FLOW_HOME,
PYTHON_EXE and TMPDIR set, and with the project's locked limits beside the checkout, where the
sign-off command's lock check finds them. ``SIGNOFF_MODE`` was left at its default,
``--release``. The run rebuilt A0 from RTL to GDS, A1 from A0's finished database by the ECO, B0
from A1's RTL with the power patch and C0 from B0's RTL with the timing patch, then ran ``signoff
run --release`` on ``signoff/ffe.toml``, ``signoff/ffe_a1.toml``, ``signoff/ffe_b0.toml`` and
``signoff/ffe_c0.toml`` one after another, each followed by the hand-off views of its revision
and, for B0 and C0, the abstract comparison with A1 (B0's with its failing case). The project's
own checks of all four revisions ran beside the sign-off runs. The whole run took 126
minutes, while the CI runs of commits 591cd89 and 352e3e4 shared the machine for most of its first 75.
``signoff_release_1_2_a0.txt``, ``signoff_release_1_2_a1.txt``, ``signoff_release_1_2_b0.txt``
and ``signoff_release_1_2_c0.txt`` are the excerpts of the four report.json files, written by
``scripts/report_excerpt.py``.

Steps and results
-----------------

46 steps passed, none failed, and the two listed misses ran and missed as listed (the run's
log, in order of completion)::

    PASS  a0-flow  (108 s)
    PASS  a1-eco  (34 s)
    PASS  a1-spares-list  (0 s)
    PASS  b0-flow  (379 s)
    PASS  c0-flow  (531 s)
    PASS  a0-own-checks  (94 s)
    PASS  a0-check-cases  (106 s)
    PASS  a0-equivalence  (22 s)
    PASS  a0-four-state  (0 s)
    PASS  a0-scan-shift  (5 s)
    PASS  a1-own-checks  (101 s)
    PASS  a1-equivalence  (44 s)
    PASS  a1-xor  (51 s)
    PASS  a1-xor-case  (103 s)
    PASS  a1-four-state  (0 s)
    PASS  a1-scan-shift  (5 s)
    PASS  a1-event-bit  (0 s)
    PASS  a1-event-bit-case  (0 s)
    PASS  b0-own-checks  (90 s)
    MISS  b0-utilisation  (listed in the README): utilisation FAIL 60.3% finished, target 62.0% within 0.5
    PASS  b0-equivalence  (22 s)
    PASS  b0-cross-equivalence  (203 s)
    PASS  b0-cross-equivalence-case  (207 s)
    PASS  b0-in-compare  (24 s)
    PASS  b0-in-compare-case  (1 s)
    PASS  b0-scan-shift  (4 s)
    PASS  b0-four-state  (4 s)
    PASS  c0-own-checks  (61 s)
    MISS  c0-utilisation  (listed in the README): utilisation FAIL 63.5% finished, target 62.0% within 0.5
    PASS  c0-equivalence  (15 s)
    PASS  c0-cross-equivalence  (22 s)
    PASS  c0-cross-equivalence-case  (55 s)
    PASS  c0-fir-compare  (162 s)
    PASS  c0-fir-compare-cases  (2 s)
    PASS  c0-scan-shift  (5 s)
    PASS  c0-four-state  (5 s)
    PASS  power-sources  (2 s)
    PASS  a0-signoff  (1650 s)
    PASS  a0-views  (37 s)
    PASS  a1-signoff  (1643 s)
    PASS  a1-views  (30 s)
    PASS  b0-signoff  (1466 s)
    PASS  b0-views  (29 s)
    PASS  b0-abstract  (2 s)
    PASS  b0-abstract-case  (0 s)
    PASS  c0-signoff  (1599 s)
    PASS  c0-views  (28 s)
    PASS  c0-abstract  (2 s)
    signoff: 46 passed, 0 failed, 2 listed misses

Each of the four reports has verdict PASS and ``release`` set, and each lock check passed: 0 of
the 8 locked files missing or changed, no pending row off the locked list, and no locked limits
file of the configuration's name left out. The record check passed in all four: no figure is
missing from ``runs/signoff.csv``, and every main figure lies within its tolerance of the one
recorded, which the run did not write.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
     - B0
     - C0
   * - checks passed (N/A)
     - 30 (frozen, rebuilt, levels, faults)
     - 31 (rebuilt, levels, faults)
     - 31 (rebuilt, levels, faults)
     - 31 (rebuilt, levels, faults)
   * - clock period (ns)
     - 6.250
     - 6.250
     - 6.250
     - 5.555
   * - setup, hold (ns)
     - +0.294, +0.086
     - +0.294, +0.086
     - +0.221, +0.071
     - +0.077, +0.085
   * - power at the workload, typical corner (mW)
     - 148.16
     - 148.17
     - 114.11
     - 120.69
   * - IR drop, VDD and VSS, fed at the TopMetal2 crossings
     - 0.064%, 0.057%
     - 0.064%, 0.057%
     - 0.0496%, 0.0515%
     - 0.0449%, 0.0463%
   * - cells synthesized, placed
     - 79,052, 95,411
     - 79,316, 95,411
     - 68,290, 84,826
     - 73,937, 89,770
   * - clock latency, skew (ns)
     - 2.05, 0.293
     - 2.05, 0.293
     - 2.19, 0.247
     - 2.50, 0.272
   * - coverage, lines and branches
     - 99.6%, 98.9%
     - 99.6%, 98.9%
     - 99.6%, 98.9%
     - 99.6%, 99.0%
   * - mutants, all and control
     - 27 of 30 and 19 of 20
     - 27 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
     - 29 of 30 and 19 of 20
   * - latency (cycles), LMS pass (cycles)
     - 5, 1662
     - 5, 1662
     - 5, 1662
     - 5, 1662

Unchanged revisions
-------------------

* The final DEF of each revision is byte for byte that of its earlier builds: A0's that of
  releases 1.0 and 1.1 (MD5 e93415820d9dbf1ec554ecbd53b5d97c), A1's and B0's those of the release
  1.1 build (a38b741061447bd70b45373716e289b5, 248687745258278456facd799f019cc6), and C0's that of
  the build of commit de94652 whose whole sign-off is recorded in ``signoff_c0.rst``
  (605c1052823484328e17ae01fb8070ac).
* A0's, A1's and B0's figures equal release 1.1's (``signoff_release_1_1.rst``); the
  excerpts differ from release 1.1's in the lock check, which now passes, and in the mutant
  draws named below.
* C0's figures equal those of its whole sign-off with ``--record`` on the build of commit
  de94652.

Mutant draws
------------

Sign-off draws its mutants anew in each run. This run's survivors: in A0 and in A1 ``u_fir2.group[1].valid_s1_q`` never
reset, the ``st_req`` inversion, ``u_mgn0.last_write_data[12]`` stuck at 0 and ``core_up`` stuck
at 1 (A1 drew ``core_up`` again, as in the run of commit 9f0a4c9, and caught 19 of 20 control
mutants, against 20 of 20 in release 1.1's run); in B0 ``u_mgn1.tail_last_count`` never reset,
``u_fir2.group[1].valid_s1_q`` never reset and ``core_up`` stuck at 1; in C0
``u_mgn1.tail_last_count`` never reset and ``core_up`` stuck at 1. Each is listed with its reason
in the design review, and every draw meets the bars of 26 of 30 and 14 of 20.

Views
-----

Each revision's ``views/`` folder holds the GDS, the abstract LEF, the netlist with and
without supply pins, Liberty and SPEF at the slow, typical and fast corners, and the SDC of each
mode; C0's views carry its functional constraints at 5.555 ns. C0's abstract equals A1's in
outline, pins and supply pins (``make c0-abstract``), as B0's does.

Open
----

* B0's utilisation is 60.3% and C0's 63.5% in A1's outline, keep-out excluded, against the
  specification's 62% within half a point; both ran as listed misses (design review, "Open:
  utilisation of B0 in A1's outline" and "Open: utilisation of C0 in A1's outline").
* The items listed in the README's "Open" section.
