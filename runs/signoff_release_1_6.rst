Release 1.6: the register payload held through a management reset, and the five revisions laid out again
==========================================================================================================

Release 1.6 carries one RTL mend into every revision (commit 905bf99): the management reset
``mrst_n`` no longer clears the register port's payload, which the core may be copying at that
moment, and reaches the front end's handshake only through a synchroniser, at ``mclk`` edges.
A0 was laid out again from its RTL, A1 made again from A0's finished database by its ECO, B0 and
C0 from their patched RTL, and D0 from C0's RTL in its square outline. The views are written
again from the new layouts, and their timing models are compared with sign-off (commit
8fd1cd6).

The defect
----------

The payload registers (``wr_m``, ``addr_m``, ``wdata_m``) were cleared asynchronously by the core
reset as seen on ``mclk``, whose synchroniser took ``rst_n & mrst_n``. ``mrst_n`` alone could
therefore clear them at any point of a ``clk`` cycle while the register file, which ``mrst_n``
does not reset, was copying them at the edge where its synchronised request is high: each copy
flop could take its old bit or 0, a write of part of the host's data to another register. The
reset-domain check of release 1.5 judged only the ``mclk`` flops against ``rst_n`` and did not see
it.

Run on the RTL before the mend (commit be92043), the extended check (``scripts/rdc_check.py``,
all four judged pairs) fails with 6 violations::

    RDC CHECK FAIL: premend: clk flop u_regs.u_file.wr_c, not cleared by rst_n, takes u_regs.wr_m
    RDC CHECK FAIL: premend: clk flop u_regs.u_file.addr_c[0], not cleared by rst_n, takes u_regs.addr_m
    RDC CHECK FAIL: premend: clk flop u_regs.u_file.wdata_c[0], not cleared by rst_n, takes u_regs.wdata_m
    RDC CHECK FAIL: premend: clk flop u_regs.u_file.wr_c, not cleared by mrst_n, takes u_regs.wr_m
    RDC CHECK FAIL: premend: clk flop u_regs.u_file.addr_c[0], not cleared by mrst_n, takes u_regs.addr_m
    RDC CHECK FAIL: premend: clk flop u_regs.u_file.wdata_c[0], not cleared by mrst_n, takes u_regs.wdata_m
    RDC CHECK FAIL: premend: 6 violations, 0 errors

On the mended RTL of A0, A1, B0 and C0 it passes, and ``make rdc-check-case`` rejects both damaged
copies of the new RTL (the front end reset by ``mrst_n`` alone: 8 violations; the payload cleared
by ``mrst_n`` too: 3 violations, the copy flops against ``mrst_n``). Sign-off's bench, coverage and
mutant groups on A0's mended RTL passed in a run of their own (``--only``) beside the first
layouts (15 of 15 bench runs).

The views
---------

Release 1.5's timing models of A0, A1 and B0 lay up to 0.90 ns from sign-off. The nominal SPEF
files behind them had been extracted at 11:17 to 11:20 that day, from the layouts before the last
re-run, whose final databases were written at 12:44 (B0) and 13:56 (A0, A1): the runs that built
the views kept the databases with ``make -o``, and make then remade no view from them. C0's and
D0's layouts had not changed, and their models agreed within 7 ps. Every view now also depends
on a stamp of its final database's content. ``make views-port-slacks`` now fails where a model's
worst port slack of a kind lies more than 10 ps from sign-off's; on release 1.5's A0 views and
sign-off it fails on 8 of 16 rows (0.027 to 0.892 ns apart), while C0's 8 rows pass.

How it was run
--------------

The layouts are the builds of commit 8fd1cd6 in the working checkout (``make a1 b0 c0 d0`` with
eight threads, ``build/`` linked to a folder outside the checkout), rebuilt from synthesis on.
``signoff run signoff/NAME.toml --record -j 8`` ran on each configuration in turn, one at a time,
on 2026-12-25: ``ffe``, ``ffe_a1``, ``ffe_b0``, ``ffe_c0`` and ``ffe_d0``, each writing its
figures into ``runs/signoff.csv``. The excerpts ``signoff_release_1_6_a0.txt``, ``_a1.txt``,
``_b0.txt``, ``_c0.txt`` and ``_d0.txt`` were written from the five report.json files by
``scripts/report_excerpt.py``.

Final DEF MD5 sums of the recorded builds:

* A0: b2715481838d2cbeab9cf62002a628e5
* A1: c1dfc2c354684b710fd533fbbacdde11
* B0: e3ed5e76fb5cc8a5d2e8a3ad0a69f7ac
* C0: a7d40d1b574fc3b91204a39654885fab
* D0: 023cc8f1c7999e493f936e47d7c19eab

Recorded sign-offs
------------------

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
     - +0.211
     - +0.075
     - 147.81
     - 0.062 / 0.048
     - 93,894
     - 2.15 / 0.184
     - 99.2 / 98.6
     - 26 of 30 caught; 19 of 20 caught
     - 0 of 9 locked files are missing or changed
   * - A1
     - PASS, 30 checks
     - +0.211
     - +0.075
     - 147.82
     - 0.062 / 0.048
     - 93,894
     - 2.15 / 0.184
     - 99.2 / 98.6
     - 26 of 30 caught; 19 of 20 caught
     - 0 of 9 locked files are missing or changed
   * - B0
     - PASS, 30 checks
     - +0.275
     - +0.076
     - 113.44
     - 0.064 / 0.044
     - 84,776
     - 2.36 / 0.226
     - 99.3 / 98.6
     - 27 of 30 caught; 19 of 20 caught
     - 0 of 9 locked files are missing or changed
   * - C0
     - PASS, 30 checks
     - +0.138
     - +0.069
     - 121.26
     - 0.067 / 0.050
     - 88,753
     - 2.45 / 0.209
     - 99.3 / 98.6
     - 28 of 30 caught; 18 of 20 caught
     - 0 of 9 locked files are missing or changed
   * - D0
     - PASS, 29 checks
     - +0.182
     - +0.097
     - 120.60
     - 0.050 / 0.073
     - 91,566
     - 2.68 / 0.161
     - 99.3 / 98.6
     - 28 of 30 caught; 19 of 20 caught
     - 0 of 9 locked files are missing or changed

A1 against A0 (sign-off's frozen check): 0 cells added, removed, resized or moved, 115 nets
rerouted; 41 spares carry A1's change (``doc/a1_spares.rst``, written again by the ECO).

Nothing failed on the way: the first layout of each revision on the mended RTL is the one signed
off.

Timing models
-------------

After each record, ``make views-port-slacks`` on the views of that build: all five pass, 40 model
slacks within 10 ps of sign-off's, the largest differences 7 ps below (D0's ``dfe_`` and ``scan_``
output setup) and 5 ps above (D0's input setup). The table is in the integration notes, section
"Views of release 1.6". ``make views-manifest`` wrote ``views_release_1_6.tsv`` from these builds
(65 views), and ``make views-compare`` passed against it.

Own checks of the recorded builds
---------------------------------

Run in the working checkout beside and after the records: the layout checks of all five (``make
checks-final``, ``a1-checks``, ``b0-checks``, ``c0-checks``, ``d0-checks``), all passing; the
utilisation checks, with B0 at 60.2% and C0 at 62.8% missing as listed in the README and D0 at
62.4% passing; ``make b0-abstract`` and ``c0-abstract`` (outline, pins and supply pins equal to
A1's) and ``abstract-compare-case``; ``make c0-correlation`` (worst setup endpoint 0.3 ps, worst
hold endpoint 10.9 ps from sign-off) and its case; ``make rdc-check``, ``rdc-check-case`` and
``slicer-write``.

Clean-checkout release run
--------------------------

``make signoff THREADS=8`` ran on a fresh clone of commit aaa05bc, which holds the records above,
on 2026-12-25, with ``build/`` linked to an empty folder, an empty HOME and only PATH, PDK_ROOT,
FLOW_HOME, PYTHON_EXE and TMPDIR set, and with the project's locked limits beside the checkout,
where the sign-off command's lock check finds them. ``SIGNOFF_MODE`` was left at its default,
``--release``. The run rebuilt A0 from RTL to GDS, A1 from A0's finished database by the ECO, B0
and C0 from their patched RTL and D0 from C0's RTL in the square outline, then ran ``signoff run
--release`` on the five configurations one after another, each followed by its views and checks,
with the project's own checks beside them. It took 8,124 s (135 minutes); CI of the same commit
shared the machine for its first 26 minutes (``bash .ci/run`` with an empty HOME: 42 of 42 steps
passed in 1,535 s).

67 steps passed, none failed, and the two listed misses (B0's and C0's utilisation) ran and
missed as listed (the run's log, in order of completion)::

    PASS  a0-flow  (96 s)
    PASS  a1-eco  (20 s)
    PASS  a1-spares-list  (0 s)
    PASS  b0-flow  (259 s)
    PASS  c0-flow  (558 s)
    PASS  d0-flow  (598 s)
    PASS  a0-own-checks  (62 s)
    PASS  a0-check-cases  (58 s)
    PASS  a0-equivalence  (17 s)
    PASS  a0-four-state  (0 s)
    PASS  a0-scan-shift  (3 s)
    PASS  a1-own-checks  (61 s)
    PASS  a1-equivalence  (23 s)
    PASS  a1-xor  (38 s)
    PASS  a1-xor-case  (70 s)
    PASS  a1-four-state  (0 s)
    PASS  a1-scan-shift  (4 s)
    PASS  a1-event-bit  (0 s)
    PASS  a1-event-bit-case  (0 s)
    PASS  rdc-check  (8 s)
    PASS  rdc-check-case  (3 s)
    PASS  slicer-write  (6 s)
    PASS  slicer-write-case  (1 s)
    PASS  b0-own-checks  (57 s)
    MISS  b0-utilisation  (listed in the README): utilisation FAIL 60.2% finished, target 62.0% within 0.5
    PASS  b0-equivalence  (19 s)
    PASS  b0-cross-equivalence  (107 s)
    PASS  b0-cross-equivalence-case  (109 s)
    PASS  b0-in-compare  (20 s)
    PASS  b0-in-compare-case  (0 s)
    PASS  b0-scan-shift  (3 s)
    PASS  b0-four-state  (4 s)
    PASS  c0-own-checks  (53 s)
    MISS  c0-utilisation  (listed in the README): utilisation FAIL 62.8% finished, target 62.0% within 0.5
    PASS  c0-equivalence  (9 s)
    PASS  c0-cross-equivalence  (15 s)
    PASS  c0-cross-equivalence-case  (36 s)
    PASS  c0-fir-compare  (114 s)
    PASS  c0-fir-compare-cases  (2 s)
    PASS  c0-scan-shift  (3 s)
    PASS  c0-four-state  (3 s)
    PASS  power-sources  (1 s)
    PASS  d0-own-checks  (54 s)
    PASS  d0-utilisation  (7 s)
    PASS  d0-check-cases  (64 s)
    PASS  d0-equivalence  (10 s)
    PASS  d0-scan-shift  (5 s)
    PASS  d0-four-state  (4 s)
    PASS  d0-power-sources  (0 s)
    PASS  a0-signoff  (1253 s)
    PASS  a0-views  (52 s)
    PASS  a1-signoff  (1220 s)
    PASS  a1-views  (50 s)
    PASS  b0-signoff  (1249 s)
    PASS  b0-views  (52 s)
    PASS  b0-abstract  (2 s)
    PASS  b0-abstract-case  (0 s)
    PASS  c0-signoff  (1235 s)
    PASS  c0-views  (52 s)
    PASS  c0-abstract  (2 s)
    PASS  c0-correlation  (8 s)
    PASS  c0-correlation-case  (8 s)
    PASS  d0-signoff  (1232 s)
    PASS  d0-views  (54 s)
    PASS  d0-correlation  (7 s)
    PASS  d0-correlation-case  (17 s)
    PASS  views-compare  (44 s)
    PASS  views-compare-case  (19 s)
    PASS  views-port-slacks  (37 s)
    signoff: 67 passed, 0 failed, 2 listed misses

All five sign-offs gave SIGNOFF PASS with ``release`` set, nothing pending, nothing left out
(``not_run`` empty), the record check passing against ``runs/signoff.csv`` and the lock check
passing (0 of 9 locked files missing or changed). The five final DEFs have the MD5 sums of the
recorded builds above, and every figure of the five reports equals the recorded one but the
simulation time and, in B0 and C0, the control mutants' share: the draw of control mutants is
not the same from run to run. In this run B0 caught 18 of 20 (``u_cap2.read_valid_1_q`` never
reset and ``core_up`` stuck at 1 surviving) and C0 19 of 20 (``core_up`` stuck at 1); the draws
of all mutants gave the recorded runs' counts. ``views-compare`` passed against
``views_release_1_6.tsv`` (65 views, none changed), and ``views-port-slacks`` passed with 40
model slacks within 10 ps of the release sign-offs.
