Timing, electrical and crossings after the layout fixes
=======================================================

After the first whole sign-off we changed the layout in four places: a hold ECO stage on the
routed design, rows beside the keep-out moved 0.39 um east, at most 8 loads on each tie
cell, and a buffer on every port. We rebuilt the layout of commit d07415b from synthesis to
GDS and ran ``signoff run signoff/ffe.toml --only structure,crossings,slack,electrical,constrained``
on it (``signoff_a0_check2.txt`` holds the report as printed).

Every item of the five checks passed. The run ended FAIL only because signoff/pending still
held the rows of the items that now pass, which were then removed.

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - this run
   * - worst setup slack, all modes and corners
     - +0.300 ns
     - +0.308 ns
   * - worst hold slack, all modes and corners
     - -0.0008 ns
     - +0.071 ns
   * - ports with no buffer
     - 51
     - 0
   * - crossings with no entry
     - 52 (func), 11,761 (capture)
     - 0
   * - latches not listed
     - 2
     - 0

The port buffers (125 on inputs, 69 on outputs) raise the final design's utilisation to
63.3% with the keep-out excluded (59.6% by sign-off's reading), against the 62% target.
The other checks of a whole run (DRC, LVS, power, IR, gatesim and the rest) were not rerun
on this layout.
