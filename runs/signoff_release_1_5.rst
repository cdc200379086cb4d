Release 1.5: the five revisions laid out again, and their recorded sign-offs
============================================================================

Release 1.5 carries two RTL mends into every revision: a ``SLICER_DELAY`` write restarts the
capture bursts in progress, and the core reset clears the register port's whole ``mclk``
handshake at once (commit ef63365). A0 was laid out again from its RTL, A1 made again from A0's
finished database by its ECO, B0 and C0 from their patched RTL, and D0 from C0's RTL in its
square outline.

How it was run
--------------

The layouts are the builds of commit d2e89df in the working checkout, ``build/`` linked to a
folder outside it, with eight threads. ``signoff run signoff/NAME.toml --record -j 8`` ran on
each configuration in turn, one at a time, on 2026-12-25: ``ffe_b0``, ``ffe_c0``, ``ffe_d0``,
``ffe`` and ``ffe_a1``, each writing its figures into ``runs/signoff.csv``. The project's own
checks of the five revisions ran beside them (list below). The excerpts
``signoff_release_1_5_a0.txt``, ``_a1.txt``, ``_b0.txt``, ``_c0.txt`` and ``_d0.txt`` were
written from the five report.json files by ``scripts/report_excerpt.py``.

``make signoff SIGNOFF_MODE=--record`` on a clean checkout was started three times, on commits
b3d3c14, 6ebed04 and 8d6d4e2, and stopped each time on a failure of the same layouts (below):
the run's own A0 spare check, CI's abstract comparisons, and a partial sign-off
(``--only slack,electrical``) of A0 beside it. It has not been run on commit d2e89df. CI (``bash .ci/run``) ran on a clean checkout of commit d2e89df (see
the README).

Final DEF MD5 sums of the signed-off builds:

* A0: 54b5c92e11f387f706eaa92029caf25e
* A1: 2bf77d0e957dba248c8ea1d6d56e9cac
* B0: 2ba43564985c6a81ae7f97786af2a478
* C0: eeb7e7174906e7e9f4e3c58cbdc29746
* D0: a74ebdba3b9308bc4f232ec0018c32f9

Results
-------

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
     - setup (ns)
     - hold (ns)
     - power (mW)
     - IR VDD / VSS (%)
     - placed cells
     - clk latency / skew (ns)
     - lines / branches (%)
     - mutants (all; control)
     - lock
   * - A0
     - PASS, 29 checks
     - +0.082
     - +0.062
     - 148.23
     - 0.076 / 0.064
     - 95,674
     - 2.11 / 0.208
     - 99.6 / 98.9
     - 27 of 30 caught; 19 of 20 caught
     - 0 of 9 locked files are missing or changed
   * - A1
     - PASS, 30 checks
     - +0.081
     - +0.062
     - 148.23
     - 0.076 / 0.064
     - 95,674
     - 2.11 / 0.209
     - 99.6 / 98.9
     - 27 of 30 caught; 19 of 20 caught
     - 0 of 9 locked files are missing or changed
   * - B0
     - PASS, 30 checks
     - +0.307
     - +0.061
     - 113.65
     - 0.059 / 0.040
     - 84,487
     - 2.14 / 0.181
     - 99.6 / 98.9
     - 28 of 30 caught; 19 of 20 caught
     - 0 of 9 locked files are missing or changed
   * - C0
     - PASS, 30 checks
     - +0.094
     - +0.098
     - 119.15
     - 0.066 / 0.063
     - 89,776
     - 3.03 / 0.284
     - 99.6 / 99.0
     - 29 of 30 caught; 19 of 20 caught
     - 0 of 9 locked files are missing or changed
   * - D0
     - PASS, 29 checks
     - +0.199
     - +0.100
     - 119.67
     - 0.045 / 0.074
     - 91,973
     - 2.71 / 0.285
     - 99.6 / 99.0
     - 29 of 30 caught; 19 of 20 caught
     - 0 of 9 locked files are missing or changed


What failed on the way
----------------------

Each of these was met on the new layouts, traced and mended before the recorded runs:

* A0's first whole sign-off on the new RTL (build of commit ef63365) failed only its electrical
  check: a repair at placement took out the buffer of ``rst_n``, which then met the AND of the
  two resets directly. A0 now keeps its port buffers from the repairs, as B0 to D0 did.
* A1's ECO then stopped on its own electrical check: the reset net of
  ``u_regs.u_file.global_word_q[0]``, which the new ``EVENT`` flop joins, already had 8 loads
  (fanout 9 against 8). The flop now takes the nearest register-file reset net with room.
* CI and the first clean-checkout run failed A0's spare reach at placement: a repair buffer of
  a north pin's 1.6 mm net lay 126 um from the nearest cluster, at the top of a channel between
  two histogram SRAMs, one of the twelve places that the spare search had reported as out of
  reach. Keeping only the reset ports' buffers moved the miss to another buffer (104.7 um).
  Placement now blocks 20 um around each such place (A0 98.2 um).
* B0, whose outline has the same places, then missed at the south edge: a repair inverter
  108.5 um away in the channel of the scan pins, which C0's placement hook already served with
  a fixed cluster. That code moved to ``flow/scan_channel_spares.tcl``, which B0's new hook
  sources (86.5 um).
* CI of commit 6ebed04 failed B0's and C0's abstract comparisons with A1 (268 differences):
  A0's pin placer, run on the new netlist, moved its pins, while B0 and C0 keep the chip's pins
  from ``flow/pins_a1.tcl``. A0 now takes the same file, so the four revisions of that place keep
  release 1.4's pins.
* With those pins A0's electrical check failed on ``scan_in[1]``, which met its first scan flop
  with no buffer; A0 now buffers each scan input, as B0 to D0 do. That buffer of ``scan_in[0]``
  lay 104.1 um from a cluster, in the scan pins' channel, so A0 takes the channel's cluster too
  (86.2 um). The finished design then read 62.5% against 62% within half a point; with setup
  repair given back on paths with slack to spare, as C0 and D0 do, it reads 62.2%.

C0 and D0 have no place out of the spares' reach, and their final DEFs stayed byte for byte
those of their first builds on the new RTL through all of the above.

Own checks
----------

The project's own checks of the five builds ran one after another beside the sign-off runs,
with the targets that ``scripts/run_signoff.sh`` runs beside them, from the working checkout at
commit d2e89df (``make -o`` on the final databases and the patched RTL copies, so that no build
was redone); 43 passed, none failed, and B0's and C0's utilisation missed as listed in the
README::

    PASS  a1-spares-list  (0 s)
    PASS  a0-own-checks  (89 s)
    PASS  a0-check-cases  (101 s)
    PASS  a0-equivalence  (27 s)
    PASS  a0-four-state  (0 s)
    PASS  a0-scan-shift  (5 s)
    PASS  a1-own-checks  (72 s)
    PASS  a1-equivalence  (21 s)
    PASS  a1-xor  (46 s)
    PASS  a1-xor-case  (87 s)
    PASS  a1-four-state  (0 s)
    PASS  a1-scan-shift  (4 s)
    PASS  a1-event-bit  (0 s)
    PASS  a1-event-bit-case  (0 s)
    PASS  rdc-check  (12 s)
    PASS  rdc-check-case  (2 s)
    PASS  slicer-write  (7 s)
    PASS  slicer-write-case  (1 s)
    PASS  b0-own-checks  (61 s)
    MISS  b0-utilisation: utilisation FAIL 60.1% finished, target 62.0% within 0.5
    PASS  b0-equivalence  (22 s)
    PASS  b0-in-compare  (22 s)
    PASS  b0-in-compare-case  (1 s)
    PASS  b0-scan-shift  (4 s)
    PASS  b0-four-state  (5 s)
    PASS  b0-abstract  (1 s)
    PASS  b0-abstract-case  (0 s)
    PASS  c0-own-checks  (63 s)
    MISS  c0-utilisation: utilisation FAIL 62.9% finished, target 62.0% within 0.5
    PASS  c0-equivalence  (10 s)
    PASS  c0-fir-compare  (128 s)
    PASS  c0-fir-compare-cases  (3 s)
    PASS  c0-scan-shift  (2 s)
    PASS  c0-four-state  (4 s)
    PASS  c0-abstract  (1 s)
    PASS  power-sources  (2 s)
    PASS  d0-own-checks  (61 s)
    PASS  d0-utilisation  (8 s)
    PASS  d0-check-cases  (90 s)
    PASS  d0-equivalence  (10 s)
    PASS  d0-scan-shift  (3 s)
    PASS  d0-four-state  (4 s)
    PASS  d0-power-sources  (0 s)
    PASS  views-compare  (47 s)
    PASS  views-compare-case  (19 s)
    own checks: 43 passed, 0 failed

Not run beside the recorded sign-offs: B0's and C0's cross-revision proofs (B0's proof and C0's
proof and case ran in CI of commit d2e89df), the failing case of B0's cross-revision proof, C0's
and D0's correlation of flow and sign-off slacks with their cases, and the port slacks of the
timing models (``make views-port-slacks``), which ran after the record on the same views and
sign-off results: C0's and D0's models read within 7 ps of sign-off at every port group; A0's,
A1's and B0's differ by up to 0.32 ns at the ``afe_``, ``slc_``, ``dfe_`` and ``scan_`` ports
and 0.90 ns at ``reg_rdata``, and read input hold -0.059 ns (A0, A1) and -0.066 ns (B0) where
sign-off reads +0.062 and +0.083 ns, with the views' netlists agreeing with the models. Not
traced. The views of all five revisions were built with
``make views`` on these builds and compared with the manifest ``views_release_1_5.tsv`` written
from them (``views-compare`` above), and that comparison's damaged cases were rejected
(``views-compare-case``).
