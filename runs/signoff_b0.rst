Revision B0: power run record
=============================

B0 is A1's function with clock gates on the register banks that A1 clocks in every cycle
while they hold, and with the pairing delay line turned into a circular buffer. It is built
by ``make b0`` into ``build/ffe_b0`` and judged by ``signoff/ffe_b0.toml``, whose locked limits
fix the power measurement (functional mode, typical corner, the whole
``+test=workload +revision=A1`` run) and bound it at 125.9 mW, 15% below A1's 148.17 mW.

Result
------

The whole ``signoff run signoff/ffe_b0.toml --record`` on the build of commit 072a86b
gave SIGNOFF PASS (every check passed; record wrote B0's figures to `runs/signoff.csv`): 114.11 mW at the workload against the bound of 125.9 mW, setup +0.221 ns
and hold +0.071 ns over all modes and corners, 68,290 synthesised cells, coverage 99.6% of lines, 98.9% of branches,
mutants 28 of 30 and 19 of 20; survivors listed in the design review. The excerpt of its report is ``signoff_b0.txt`` and the layout picture
``ffe_b0_routed.png``.

Power by group
--------------

Before is A1's release build, measured by ``signoff run signoff/ffe_a1.toml --release`` on
the build of commit dbbd70e; after is B0 in the run of commit 2eba30a, the build before the
last two fixes below (114.59 mW there, 114.11 mW in the run above). ``scripts/power_groups.py`` sums
each flop's and clock gate's own power from the two runs' ``power/instances.tsv``, and the
kinds are sign-off's own figures.

.. list-table:: Flops and clock gates by group
   :header-rows: 1

   * - group
     - A1 flops
     - A1 mW
     - B0 flops
     - B0 mW
     - change mW
   * - tap sum registers
     - 2,164
     - 16.81
     - 2,164
     - 13.98
     - -2.83
   * - tap coefficient and shadow registers
     - 2,080
     - 12.78
     - 2,080
     - 0.12
     - -12.66
   * - pairing delay line
     - 756
     - 8.35
     - 796
     - 3.12
     - -5.23
   * - tap product registers (gated in A1 already)
     - 1,872
     - 6.18
     - 1,872
     - 6.19
     - +0.01
   * - LMS lanes and sample line
     - 764
     - 5.98
     - 764
     - 4.02
     - -1.95
   * - spare flops (kept ungated)
     - 538
     - 3.78
     - 540
     - 3.80
     - +0.01
   * - prune energies, masks and restored taps
     - 437
     - 2.82
     - 437
     - 0.02
     - -2.81
   * - all other flops
     - 3,921
     - 25.76
     - 3,944
     - 22.16
     - -3.60
   * - clock gates
     - 104
     - 0.53
     - 522
     - 2.23
     - +1.71

.. list-table:: Power by kind
   :header-rows: 1

   * - kind
     - A1 mW
     - B0 mW
     - change mW
   * - flops
     - 82.38
     - 53.24
     - -29.14
   * - clock network
     - 29.61
     - 26.37
     - -3.25
   * - other logic
     - 22.70
     - 21.51
     - -1.19
   * - SRAMs
     - 13.47
     - 13.47
     - 0.00
   * - leakage
     - 0.02
     - 0.02
     - 0.00
   * - total
     - 148.17
     - 114.59
     - -33.58

The coefficient and shadow banks, the prune registers and the register-file banks lose almost
all their power, since they load only at a coefficient write, a commit or a decision. The
pairing buffer keeps 3.1 mW: only 36 of its flops are clocked in a cycle, but the sample bus
toggles the data pins of all 756. The LMS lanes keep 4 mW because the workload trains in most
windows. The spare flops stay on running leaves, as the specification asks. The clock network
falls less than the flops, because the trunks still toggle up to every gate. The delay line
count includes the two 5-bit pointers of each pair.

Steps and measurements
----------------------

Each step was judged by sign-off's power check on the routed build (``--only power``), not
by estimates.

.. list-table::
   :header-rows: 1

   * - step
     - power (mW)
     - gain (mW)
     - notes
   * - A1, release build
     - 148.17
     -
     - flops 82.38, clock 29.61
   * - gates on coefficient, shadow, LMS, prune, statistics and register-file banks, and the
       circular buffer (the patch of commit 3eb81ce)
     - 120.25
     - 27.92
     - 418 gates; setup +0.270 ns at the flow's last report
   * - tap sum registers gated by their group's valid
     - 113.11
     - 7.14
     - 104 more gates; the plan expected about 2.5 mW, the measured gain counts the leaf wires
       and buffers that stop too
   * - gates open in the core reset, a buffer at each scan input (commit 2eba30a, whole
       sign-off)
     - 114.59
     - -1.48
     - a new placement; the OR gates and scan buffers are a small part of the change
   * - the reset on the functional enable, port buffers kept (commit 072a86b, whole
       sign-off)
     - 114.11
     -
     - the release build of B0

Clock tree and gates
--------------------

Sign-off reads a ``clk`` latency of 2.19 ns and a skew of 0.247 ns for B0, against 2.05 ns
and 0.293 ns for A1. The gates add one
cell to each gated branch, and the tree builder makes a subtree below each large bank.

``make b0-gates`` reports every gate (``build/ffe_b0/reports/3_cts_gates.txt`` after the
tree with placement estimates, ``final_gates.txt`` on the finished design with extracted
wires). There are 522 gates with 8,518 registers behind them. No gated net drives more than 8
loads.

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - worst enable setup (ns)
     - largest slew in a gated branch (ns)
   * - after the tree, placement estimates
     - slow
     - 0.727
     - 0.184
   * - after the tree, placement estimates
     - typical
     - 2.678
     - 0.125
   * - finished, extracted
     - slow
     - 1.180 (2.414 as first reported)
     - 0.172 (0.152)
   * - finished, extracted
     - typical
     - 2.975 (3.745)
     - 0.117 (0.103)

The finished rows were first reported with no wire delay: the report extracted the routed wires
but did not read them back (design review, "Found later: two reports that timed no wires"). The
corrected figures come from the same report, fixed in commit 5fd224f, on the release 1.1 build of
B0, whose final DEF is that of the build of commit 072a86b.

The worst enable on the finished design is that of a pairing-buffer entry, whose enable
now also takes the core reset, spread to 522 gates by a buffer tree. Sign-off's clock and electrical checks pass on B0.

What failed on the way
----------------------

* The first B0 floorplan placed the pins anew and moved 127 of them. B0 now places its signal
  pins from ``flow/pins_a1.tcl``, written from A1's finished layout, and its abstract compares
  equal to A1's in outline, pins and supply pins (``make b0-abstract``). A rebuild of A0 with
  the scripts of commit 072a86b, where the B0 flags are unset, gave a final DEF identical to
  release 1.0's.
* The first whole B0 sign-off failed 10 of 15 bench runs. Sign-off simulates the bench in two
  states, where the core reset is low from time zero without a falling edge, and a flop behind a
  closed gate never took its reset value. Each gate's enable now also opens in the core reset
  (design review, "Found later: gated flops in a reset from time zero").
* The same run failed the electrical check on ``scan_in[1]``, which drove its chain's first flop
  with no buffer. B0's stitching now buffers each scan input. The next run failed it on
  ``scan_in[7]`` and ``slc_dec[11]``, whose buffers the setup repairs had removed. B0's flow now
  keeps every port buffer from the repairs (design review, "Found later: port buffers taken out
  by the repairs").
* With the reset on the gates' test enable, the cross-revision proof failed: the equivalence
  tool reads a gate as an enable only while its test enable is held. The reset moved to the
  functional enable (commit d0ea6b0), and the proof takes the end of the core reset at a clock
  edge as not counting, which the reset synchroniser gives. It then passed in 262 s.
* B0's utilisation is 60.3% in A1's outline by ``make b0-utilisation`` on the build of commit
  072a86b (measured again on that commit's sources) and on the release 1.1 build, against the
  62% that the outline was sized for. This line first read 60.2%, from an earlier B0 build
  whose run it did not name. This stays listed (design review, "Open: utilisation of B0 in A1's
  outline").
* A release run with ``--record`` is refused by the sign-off command, which compares a release
  with the figures already recorded, so ``make signoff`` now takes ``SIGNOFF_MODE=--record``
  for a recording run of its own.
