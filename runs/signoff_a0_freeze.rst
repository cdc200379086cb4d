Whole sign-off of A0 at RTL freeze
==================================

We ran ``signoff run signoff/ffe.toml --record`` once on the layout of commit f45ee49 (RTL
of 41e471e, TAPS 26, die 2,670 x 1,335 um), built by ``make finish`` with eight threads.
It ran all three modes at the slow, typical and fast corners, the power workload and the
drop on both rails, and took about 30 minutes. ``signoff_a0_freeze.txt`` is the excerpt of
its report.json that ``scripts/report_excerpt.py`` writes, and ``signoff.csv`` the figures
that it recorded.

Every check passed, 29 in all, except ``record``: that failed only because the pending row
``ffe:record`` was still listed, and the run wrote ``signoff.csv`` instead of comparing it.
The row is removed in the commit that records this run. Four checks had nothing to judge
(frozen, rebuilt, levels and faults).

What changed since the second run (``signoff_a0_check2.rst``), and why:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - pass results of the LMS written per pair at constant positions (commit 41e471e)
     - The mutant check could not start: on the RTL as Yosys reads it, Verilator read the
       variable-index write from bit 0 and the passes of pairs 1 to 3 never counted.
   * - the bench's loops over ``MAX_TAPS`` kept rolled
     - The coverage build stopped in the compiler: unrolled and inlined, their ``?:``
       operators gave over 65,000 coverage lambdas in one C++ function.
   * - coefficient bit patterns in bench run ``regs``
     - A stuck shadow-coefficient bit of pair 1 survived the first mutant run.
   * - die 2,670 x 1,335 um (commit f45ee49)
     - The routed first full pass read 63.3% against 62%; see the specification's
       floorplan section.
   * - port buffers before the spare clusters, clusters reaching every row point
     - A trial at the new outline left an input buffer 116 um from the nearest cluster.

Figures of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, ``func``, slow corner
     - +0.315 ns (``u_fir2`` sample broadcast to ``tap[17]`` product register)
   * - worst hold slack, fast corner, every mode
     - +0.074 ns (LMS write data into the store macro's ``A_DIN``)
   * - shift and capture, slow corner, setup
     - +16.3 ns
   * - clock ``clk``: latency and skew (sign-off's figures)
     - 2.21 ns at the slow corner, 0.169 ns
   * - power in the workload, typical corner
     - 149.5 mW (clock 30.7 mW, macros 13.5 mW)
   * - static drop, ideal supplies on the TopMetal1 pins
     - 0.05% (0.63 mV), limit 3%
   * - DRC, LVS, router markers, antenna
     - 0 violations, LVS clean (kit deck, extra rules off, density not checked)
   * - cells
     - 79,200 synthesized (76,560 logic cells by sign-off's count), 95,915 placed
   * - area
     - 1,546,419 um2 of standard cells, 505,588 um2 of macros, die 3,564,450 um2,
       sign-off's utilisation 58.6% (62.3% with the keep-out excluded)
   * - wire length
     - 3,788 mm, none on Metal1 or TopMetal1
   * - coverage
     - lines 99.6%, branches 98.9%
   * - mutants
     - 27 of 30 caught over all modules, 19 of 20 in control logic; the four survivors are
       listed with their reasons in the design review
   * - bench
     - latency 5 cycles, one output per accepted sample, LMS pass 1,662 cycles

Congestion, from the global route of the same build (``build/ffe/logs/4_route.log``):
Metal2 37.0%, Metal3 29.5%, Metal4 26.7% and Metal5 19.5% of their tracks used; after the
last incremental route 5 gcell edges were one track over the adjusted capacity, all with
free tracks, and no part of the die above 100%. The tightest area, around (2,030, 763) um
in the FIR array, was at 97% of what detailed routing can fill. Detailed routing ended with
0 markers. The layout picture is ``ffe_routed.png``.

The congestion map ``ffe_congestion.png`` comes from ``make congestion-map``: the layout tool draws no
picture, so OpenROAD routes the clock-tree stage's DEF of the same build globally, with the
same layers and adjustments, and draws its heat map. Its router is not the layout tool's: it put
59.7% on Metal2, 47.6% on Metal3, 17.6% on Metal4 and 10.0% on Metal5, with no overflow on
any layer. The macros and the keep-out show as full, since they block those layers. The
hottest logic lies in the east of the FIR array, near the prune controller, where the layout tool's
tightest area also was.

Confirming run
--------------

With the row removed and ``signoff.csv`` in place, ``signoff run signoff/ffe.toml`` ran once
more, whole, on the same layout from the checkout of commit a12320b. Its verdict was
**SIGNOFF PASS**: 30 checks passed, ``record`` among them (20 of 20 figures within 2% of
``signoff.csv``), and frozen, rebuilt, levels and faults had nothing to judge. The figures
equal those above. ``signoff_a0_pass.txt`` is its excerpt.
