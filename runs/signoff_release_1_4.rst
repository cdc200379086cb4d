Release 1.4: make signoff on a clean checkout
=============================================

``make signoff THREADS=8`` ran on a fresh clone of commit afc6a30 on 2026-12-25, with ``build/``
linked to an empty folder, an empty HOME and only PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE and
TMPDIR set, and with the project's locked limits beside the checkout, where the sign-off
command's lock check finds them. ``SIGNOFF_MODE`` was left at its default, ``--release``. The run
rebuilt A0 from RTL to GDS, A1 from A0's finished database by the ECO, B0 from A1's RTL with the
power patch, C0 from B0's RTL with the timing patch and D0 from C0's RTL in the square outline,
then ran ``signoff run --release`` on ``signoff/ffe.toml``, ``signoff/ffe_a1.toml``,
``signoff/ffe_b0.toml``, ``signoff/ffe_c0.toml`` and ``signoff/ffe_d0.toml`` one after another,
each followed by the hand-off views of its revision, the abstract comparisons of B0 and C0 with
A1, C0's and D0's correlation of flow and sign-off slacks with their cases, the comparison of A0's
to C0's views with release 1.3's and the port slacks of all five revisions' timing models. The
project's own checks of all five revisions ran beside the sign-off runs. The whole run took 153
minutes; the CI run of commit 2bb2a24 shared the machine for 37 of them, from
the run's third minute. The excerpts
``signoff_release_1_4_a0.txt``, ``_a1.txt``, ``_b0.txt``, ``_c0.txt`` and ``_d0.txt`` were written
from the five report.json files by ``scripts/report_excerpt.py``. The commits after afc6a30
change documents and run records only, and let ``scripts/gds_picture.py`` take a picture size.

Steps and results
-----------------

63 steps passed, none failed, and the two listed misses (B0's and C0's utilisation) ran and
missed as listed (the run's log, in order of completion)::

    PASS  a0-flow  (82 s)
    PASS  a1-eco  (24 s)
    PASS  a1-spares-list  (0 s)
    PASS  b0-flow  (309 s)
    PASS  c0-flow  (678 s)
    PASS  d0-flow  (847 s)
    PASS  a0-own-checks  (85 s)
    PASS  a0-check-cases  (76 s)
    PASS  a0-equivalence  (18 s)
    PASS  a0-four-state  (1 s)
    PASS  a0-scan-shift  (3 s)
    PASS  a1-own-checks  (76 s)
    PASS  a1-equivalence  (33 s)
    PASS  a1-xor  (48 s)
    PASS  a1-xor-case  (80 s)
    PASS  a1-four-state  (0 s)
    PASS  a1-scan-shift  (5 s)
    PASS  a1-event-bit  (0 s)
    PASS  a1-event-bit-case  (0 s)
    PASS  b0-own-checks  (55 s)
    MISS  b0-utilisation  (listed in the README): utilisation FAIL 60.3% finished, target 62.0% within 0.5
    PASS  b0-equivalence  (19 s)
    PASS  b0-cross-equivalence  (131 s)
    PASS  b0-cross-equivalence-case  (212 s)
    PASS  b0-in-compare  (25 s)
    PASS  b0-in-compare-case  (1 s)
    PASS  b0-scan-shift  (4 s)
    PASS  b0-four-state  (4 s)
    PASS  c0-own-checks  (81 s)
    MISS  c0-utilisation  (listed in the README): utilisation FAIL 62.8% finished, target 62.0% within 0.5
    PASS  c0-equivalence  (15 s)
    PASS  c0-cross-equivalence  (21 s)
    PASS  c0-cross-equivalence-case  (51 s)
    PASS  c0-fir-compare  (152 s)
    PASS  c0-fir-compare-cases  (2 s)
    PASS  c0-scan-shift  (4 s)
    PASS  c0-four-state  (4 s)
    PASS  power-sources  (2 s)
    PASS  d0-own-checks  (74 s)
    PASS  d0-utilisation  (10 s)
    PASS  d0-check-cases  (82 s)
    PASS  d0-equivalence  (10 s)
    PASS  d0-scan-shift  (3 s)
    PASS  d0-four-state  (4 s)
    PASS  d0-power-sources  (0 s)
    PASS  a0-signoff  (1418 s)
    PASS  a0-views  (69 s)
    PASS  a1-signoff  (1369 s)
    PASS  a1-views  (66 s)
    PASS  b0-signoff  (1422 s)
    PASS  b0-views  (56 s)
    PASS  b0-abstract  (1 s)
    PASS  b0-abstract-case  (0 s)
    PASS  c0-signoff  (1321 s)
    PASS  c0-views  (58 s)
    PASS  c0-abstract  (1 s)
    PASS  c0-correlation  (8 s)
    PASS  c0-correlation-case  (7 s)
    PASS  d0-signoff  (1303 s)
    PASS  d0-views  (58 s)
    PASS  d0-correlation  (9 s)
    PASS  d0-correlation-case  (16 s)
    PASS  views-compare  (38 s)
    PASS  views-compare-case  (21 s)
    PASS  views-port-slacks  (45 s)
    signoff: 63 passed, 0 failed, 2 listed misses

All five sign-offs gave SIGNOFF PASS with ``release`` set, nothing pending, nothing left out
(``not_run`` empty), the record check passing against ``runs/signoff.csv`` and the lock check
passing (0 of 9 locked files missing or changed, ``signoff/ffe_d0.limits.toml`` among them):

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (ns)
     - hold (ns)
     - power (mW)
     - cell area (um2)
     - static drop, worse rail
   * - ``ffe`` (A0)
     - +0.294
     - +0.086
     - 148.16
     - 1,547,807
     - 0.064%
   * - ``ffe_a1`` (A1)
     - +0.294
     - +0.086
     - 148.17
     - 1,547,807
     - 0.064%
   * - ``ffe_b0`` (B0)
     - +0.221
     - +0.071
     - 114.11
     - 1,481,859
     - 0.052%
   * - ``ffe_c0`` (C0)
     - +0.122
     - +0.096
     - 119.60
     - 1,564,962
     - 0.084%
   * - ``ffe_d0`` (D0)
     - +0.222
     - +0.086
     - 118.59
     - 1,569,556
     - 0.090%

Layouts: the final DEFs of A0, A1, B0 and C0 have the MD5 sums of release 1.3
(e93415820d9dbf1ec554ecbd53b5d97c, a38b741061447bd70b45373716e289b5,
248687745258278456facd799f019cc6, f447066267c2e475a3aa61e179d765ef), and D0's
(6e4a70c541ab5dc3c571a27ee3ad7848) is that of its recorded build of commit d975317. The
excerpts of A0 to C0 equal release 1.3's line for line but for their first line, and D0's equals
its recorded sign-off's but for the record check, which a recording run does not judge. D0's
equivalence proof against C0's RTL, its scan shift (8 chains of 12,939 flops and 2 lockup latches
flushed) and its four-state reset simulation (640 cycles after reset, no output unknown) passed.
C0's correlation gave the recorded figures (-2.0 ps at the worst setup endpoint, 12.4 ps at most;
0.0 ps at the worst hold endpoint, 7.0 ps at most), and D0's its recorded ones (setup -0.6 ps,
8.5 ps at most; hold +1.9 ps, 3.9 ps at most); each comparison rejected its case of one endpoint
made 30 ps worse.

Views against release 1.3
-------------------------

``make views-compare`` on A0 to C0 against the manifest of release 1.3's views
(``views_release_1_3.tsv``): 52 views, none changed, the layouts of all four kept. The port-slack
comparison changed in release 1.4 (the wrapper's port delays move by the reference pin's late
arrival for setup and its early one for hold, as sign-off's timer takes them), not the views.
D0's views are new and have no earlier release. The comparison's last lines::

    C0        ffe_slow.spef    same
    C0        ffe_typ.spef     same
    C0        ffe_fast.spef    same
    C0        ffe_func.sdc     same   clk u_prune.energy[95]$_DFF_PP0_/CLK; mclk u_regs.u_front.addr_pin[3]$_DFF_P_/CLK             clk u_prune.energy[95]$_DFF_PP0_/CLK; mclk u_regs.u_front.addr_pin[3]$_DFF_P_/CLK
    C0        ffe_shift.sdc    same   clk u_prune.energy[95]$_DFF_PP0_/CLK; mclk u_regs.u_front.addr_pin[3]$_DFF_P_/CLK             clk u_prune.energy[95]$_DFF_PP0_/CLK; mclk u_regs.u_front.addr_pin[3]$_DFF_P_/CLK
    C0        ffe_capture.sdc  same   clk u_prune.energy[95]$_DFF_PP0_/CLK; mclk u_regs.u_front.addr_pin[3]$_DFF_P_/CLK             clk u_prune.energy[95]$_DFF_PP0_/CLK; mclk u_regs.u_front.addr_pin[3]$_DFF_P_/CLK
    ========  ===============  =====  ============================================================================================  ============================================================================================
    views-compare: PASS, 52 views, 0 changed; layouts kept: A0, A1, B0, C0

Port slacks of the timing models
--------------------------------

``make views-port-slacks`` on the five revisions' views (the table is in the integration notes,
section "Views of release 1.4"): the models of A0 to C0 read within 6 ps below and 3 ps above
sign-off at the worst port of each kind; D0's fast model reads output hold 6 and 7 ps above
sign-off and its slow model input setup 5.5 ps above, a miss against the bound of 5 ps
optimistic, traced to the wire between D0's ``clk`` pin and its tree's root (D0's run record).
