Release 1.0: make signoff on a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran once on a fresh clone of commit
e28b7e5, with ``build/`` linked to an empty folder and an empty HOME. It rebuilt A0 from
RTL to GDS, ran A0's own checks, equivalence proof, four-state and scan shift steps and the
whole ``signoff run signoff/ffe.toml``, then built A1 (``make a1``: the RTL patch, synthesis
of the patched RTL, the metal-only ECO on A0's finished database and A1's GDS), checked the
committed list of spares against the one the ECO wrote, and ran A1's own checks, its
equivalence proof, the XOR below Metal1 and the XOR's failing case, the four-state and scan
shift steps and the whole ``signoff run signoff/ffe_a1.toml``. The step log is below;
``signoff_release_a0.txt`` and ``signoff_release_a1.txt`` are the excerpts of the two
report.json files that ``scripts/report_excerpt.py`` writes, ``signoff_release_a1_eco.txt``
the ECO's own timing figures that ``scripts/a1_eco_figures.py`` reads from its report, and
``signoff.csv`` the figures that both runs recorded.

What changed since the freeze run
---------------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - a restore takes the pruned taps beside the main cursor first (commit 9abfabf, the
       one change of the A0 RTL after its freeze)
     - With the A1 cursor override, a pair whose channel needs taps 2 and 4 settled only
       10 windows after its first warning, against 7 (design review, "The cursor override
       against the restore order"). Bench run ``cursor``: 2 windows on A0 and A1.
   * - the sticky timeout bit tested against clears (commit 5455e28)
     - The outcome of a clear while a timeout is on, and of a write meeting a new timeout,
       was unstated and untested (design review, "The sticky timeout bit against a clear").
   * - revision A1 as a patch and a metal-only ECO (commits 2ebbc34 to b7da9a5)
     - The second revision, built on A0's finished database.
   * - ``make signoff``, the equivalence target renamed ``equivalence``, tool names kept in
       ``tools/``
     - One command signs off both revisions; the tools stay replaceable.

ECO trials before this run
--------------------------

The ECO was tried on the A0 database three times before this run; each trial decided a
change of the script.

.. list-table::
   :header-rows: 1

   * - trial
     - what failed, and the fix
   * - script of commit 2ebbc34 on the rebuilt A0
     - Scan chain 3 broke after 768 of 1,543 flops: the inverter behind pair 2's tap-4 prune
       register feeds both the clock gate's logic and a scan input, and the script had moved
       it behind the override gate. Found by the floorplan check of the finished A1 design
       and the A1 scan shift test. Fix (e3b7688): such a buffer or inverter stays, its
       functional loads move behind an AND gate (a NAND gate behind an inverter), and the
       script traces all 12,341 scan inputs before and after and stops if one moved.
   * - script of e3b7688
     - The new NAND gate stood beside the prune register and drove the inverter's 1 mm wire:
       179 fF and 1.66 ns of slew at slow. Fix (93acd05): each gate is taken where the cell
       that drove its loads in A0 stands; 95 fF and 0.95 ns on that net afterwards.
   * - script of 93acd05
     - ``u_regs.u_file.addr_c[4]`` drove 9 loads against the fanout limit of 8 after the
       EVENT decode was added. Fix (b7da9a5): a net at the limit hands its nearest load and
       the new gate to a spare buffer, and the script stops on any slew, load or fanout
       violation. Sign-off's frozen, equiv, electrical, parasitics, slack and corners checks
       then passed on that build in a partial run.

Steps and results
-----------------

All 15 steps passed in 82 minutes with eight threads (the run's log)::

    PASS  a0-flow  (127 s)          PASS  a1-eco  (46 s)
    PASS  a0-own-checks  (122 s)    PASS  a1-spares-list  (0 s)
    PASS  a0-equivalence  (34 s)    PASS  a1-own-checks  (167 s)
    PASS  a0-four-state  (0 s)      PASS  a1-equivalence  (62 s)
    PASS  a0-scan-shift  (5 s)      PASS  a1-xor  (103 s)
    PASS  a0-signoff  (2025 s)      PASS  a1-xor-case  (174 s)
                                    PASS  a1-four-state  (1 s)
                                    PASS  a1-scan-shift  (20 s)
                                    PASS  a1-signoff  (2053 s)

* A0: SIGNOFF PASS. Setup +0.294 ns and hold +0.086 ns over all modes and corners (freeze run
  +0.315 and +0.074 ns), 148.2 mW, drop 0.055%, DRC and LVS clean, 79,052 cells synthesized
  and 95,411 placed (95,915 at the freeze run), utilisation 62.3% by the project's check,
  coverage 99.6% of lines and 98.9% of branches, mutants 27 of 30 and 19 of 20.
* A1: SIGNOFF PASS, the frozen check included: 0 cells added, removed, resized or moved,
  ports, pins, pin order, outline, placement, base layers and clock tree unchanged,
  ``nets_rerouted`` 116 (the ECO's 106 nets with new pins and the 10 that the router shifted).
  Setup +0.294 ns, hold +0.086 ns, 148.2 mW, drop 0.055%, DRC and LVS clean, coverage 99.6%
  and 98.9%, mutants 27 of 30 and 20 of 20.
* ECO: 41 spares used of 3,228 free, 12,341 scan inputs kept, 0 router, antenna, slew, load
  and fanout violations. Clock-gate setup at taps 2 and 4 of each pair at the slow corner,
  by the ECO's own extraction (``signoff_release_a1_eco.txt``): pair 0 1.65 and 2.10 ns,
  pair 1 3.14 and 3.07 ns, pair 2 2.22 and 1.75 ns, pair 3 2.44 and 2.46 ns; hold at the fast
  corner 0.24 ns or more. The 40 new nets carry at most 111 fF and 0.954 ns of slew at slow.
  DR-14 is closed by these figures and A1's sign-off.
* XOR below Metal1: 10 layers, all equal; the copy with one cell moved fails it on Activ,
  GatPoly, Cont and pSD.
* A1's equivalence proof against the patched RTL passed in 47 s; its scan shift test
  flushed all 8 chains; spares still unused cover 4.38% of cell area, every cell within
  95.7 um of one.
