First whole sign-off of A0
==========================

We ran ``signoff run signoff/ffe.toml`` once on the layout of commit b58c41c (RTL of
fecc448, TAPS 26, die 2,640 x 1,320 um), as the flow then stood: routed, with fill, before
the hold ECO stage, the keep-out row fix and the tie-fanout fix existed. It ran all three
modes at the slow, typical and fast corners, took about 40 minutes with ten cores, and
``signoff_a0_first.txt`` holds its report as printed.

Most checks passed on this first layout: lock, design, bench (14 of 14), gatesim (20 of
20), size, equiv, rtl, placement, macros, grid, routing (0 markers), antenna, clocks,
corners, parasitics, constrained, exceptions, sdc, power, ir and lvs. The misses, with the
cause and what followed:

.. list-table::
   :header-rows: 1

   * - check
     - seen
     - cause and action
   * - structure
     - ``scan_lockup_0`` and ``scan_lockup_1`` are latches not listed
     - They are the scan lockup latches. Listed under ``[[allow]]`` with the reason.
   * - crossings
     - 52 crossings in ``func`` and 11,761 in ``capture`` with no entry
     - No ``[[crossing]]`` entries existed yet. Entries for the three synchronised levels,
       the qualified payload and read data, the resets in ``func`` and the bypassed resets
       in the test modes were written from the drafts. Not rerun.
   * - slack
     - hold -0.0008 ns at the fast corner, ``scan_in[7]`` to an ``SCD`` pin, in every mode
     - The flow repaired hold at global route only. The hold ECO stage on the routed design
       now ends at +0.079 ns at the fast corner (``build/ffe_fix``); not signed off yet.
   * - electrical
     - 51 ports meet their pin registers with no buffer between
     - The plan puts every port straight on its pin register and the flow buffers no port.
       Open: a port buffer keeps the register at the pin and meets the rule.
   * - coverage
     - the coverage build stops in the C++ compiler on a symbol defined twice
     - The same bench builds in the bench and gatesim checks. Moving the bench's forks
       into initial blocks moved the error to another timing lambda, so that change was
       dropped. Listed as a tool fault.
   * - mutants
     - with no mutant on, ``test=workload`` fails on the RTL as the mutant check reads it
     - The LMS passes of pairs 1 to 3 do not complete. Not diagnosed yet.

Figures read from the report: bench latency 5 cycles, FIR outputs per valid 1, LMS pass
1,662 cycles at 26 taps, 76,559 synthesized cells by sign-off's count (logic cells, buffers
and ties aside), IR drop within the 3% limit on VDD and VSS fed over their TopMetal1 pins.
The ``rtl`` check rests 1,557 of 37,185 compare points (multiplier products) on random
cycles rather than a proof.
