=============================
Phalarope-FFE design review
=============================

The plan of Phalarope-FFE was reviewed before any design work, from the requirements and
the plan alone. Each fault below was shown by a concrete case worked through the plan, and
the plan was changed as stated. No requirement was eased. Severity A means that the block
fails its function or an exit criterion, B that a target or check fails, and C that a
margin or cost suffers. Bench runs are named by their test (bench run ``lms``, for
example). Each state names the commit whose run it rests on.

.. list-table::
   :header-rows: 1
   :widths: 7 5 30 28 22 8

   * - id
     - sev
     - failing case
     - fix
     - covered by
     - state
   * - DR-01
     - A
     - With the error known two symbols late, a line of ``TAPS`` samples no longer holds
       ``x(n-D-k)`` for the end taps, and ``x(n-k)`` pairs each tap with the wrong error.
       The LMS does not converge.
     - Line of ``TAPS+D+1`` samples. Tap ``k`` takes ``x(n-D-k)`` with the sign of
       ``e(n-D)``, held for the symbol.
     - Bench run ``lms``, bit-exact against the model on white input through a known
       channel. A mutant of the sample offset must fail.
     - passed, bench run ``lms`` (commit fecc448); the mutant checks of commit 41e471e pass
       (27 of 30, 19 of 20), and no survivor lies in the sample offset
   * - DR-02
     - A
     - At the start of a pass the line still holds the last pass's samples, of another
       pair, so 23 of 256 errors are wrong.
     - The pass first reads ``TAPS-1`` words back to back into the line, with no update.
     - Bench run ``lms``, four pairs back to back, each working set equal to the model's.
     - passed, bench run ``lms`` (commit fecc448)
   * - DR-03
     - B
     - The pass takes about 1,546 cycles against 1,536 at 24 taps, and a one-cycle lane
       needs about 6.7 ns at the slow corner.
     - Back-to-back fill saves about 100 cycles. Lanes in two stages. ``TAPS`` a multiple
       of 4, or 26 at 7 cycles a symbol.
     - ``lms_pass_cycles`` printed by each bench run against the limit. Lane timing after
       placement.
     - passed, 1,662 of 1,664 cycles at 26 taps (bench); lane setup slack +0.50 ns at placement
   * - DR-04
     - A
     - Flags known only after the readout allow one pruned tap per two windows, so 23
       taps take 23 to 46 windows and the timeout fires on a short cable. A restored tap is
       pruned again, in a loop.
     - Tail counted during the window, decisions at each swap. Batch pruning, halving
       restore, restored taps ineligible until armed. Settled after one window without
       change. At most 7 windows.
     - Bench run ``prune`` (cursor-only channel settles within 7 windows) and bench run
       ``timeout`` (an oscillating margin must time out).
     - passed, bench runs ``prune`` and ``timeout`` (commit fecc448); the cursor sides
       restored first, bench run ``cursor`` settles in 2 windows (commit 9abfabf)
   * - DR-05
     - B
     - The timeout has no reader in A0, so synthesis removes its counters and A1 has no
       net to take.
     - The timeout is a status bit in A0 and blocks new pruning. A1 takes the levels at
       the register file.
     - Bench run ``timeout`` reads the bit on RTL and netlist.
     - passed, bench run ``timeout`` reads the level bit; the flops are in the netlist
   * - DR-06
     - A
     - After reset all coefficients are 0, so outputs, decisions and errors are 0 and the
       decision-directed LMS never leaves zero. Pruning starts on tied zero energies.
     - Reset and store initialisation put +1.0 on the main cursor. Pruning waits for
       ``ARM_PASSES`` accepted passes.
     - Bench run ``startup``, reset with no register traffic over a channel model, the
       error histogram must converge.
     - passed, bench run ``startup`` (commit fecc448)
   * - DR-07
     - A
     - A readout that reads on port B and clears on port A in the same free cycle meets
       the update's write of two cycles earlier, and a count or a clear is lost.
     - Read where M1 is free, clear two cycles later where M3 is free.
     - Bench run ``histogram`` with evenly spread gaps, readout and next window against
       the model.
     - passed, bench run ``histogram`` (commit fecc448)
   * - DR-08
     - A
     - ``rst_n`` alone during a read makes the management side acknowledge with zeros, and
       the port stays one transfer out of step. ``mrst_n`` alone makes the core act on
       cleared address and data.
     - Core status synchronised into ``mclk``. One acknowledge per request, only while the
       core is up and the request high. Read data taken as the acknowledge rises. The core
       reset clears the whole ``mclk`` handshake at once, and a request still held is taken
       again from the pins and carried out once after it. The management reset clears the
       handshake at ``mclk`` edges through a synchroniser and leaves the payload as it is.
     - Bench run ``resets``, each reset and both at minimum length in every ``clk`` cycle
       of a read and of a write. Bench run ``regs``. ``make rdc-check``.
     - passed, bench run ``resets`` and ``make rdc-check`` (commit 905bf99)
   * - DR-09
     - A
     - Pairing decisions with samples by count lets one lost or extra decision misalign
       every later capture for good.
     - Pairing by time, a decision in cycle ``t`` with the output of ``t-L``. Mismatches
       dropped and counted.
     - Bench run ``pairing`` (lost, extra, slicer reset) and bench run ``resets``
       (``rst_n`` in traffic).
     - passed, bench run ``pairing`` (commit fecc448)
   * - DR-10
     - B
     - Spares inserted after the chains are stitched are in no chain, and adding them
       later unbalances the chains.
     - Spares inserted after global placement and before stitching.
     - Our scan check (every spare flop in a chain, chains within 1%) and the scan shift
       simulation.
     - passed: 8 chains of 1,542 to 1,543 flops (0.07% apart, spares included), each flushed
       by ``make scan-shift`` on the final netlist (commit f45ee49)
   * - DR-11
     - B
     - A cluster grid of 140 um leaves cells 101 to 152 um from a spare beside the macros
       and the keep-out, because grid points on blocked areas are lost.
     - Grid of 120 um, blocked points moved to the nearest free row, coverage measured
       before detailed placement.
     - Our coverage script on the placed and final A0 databases.
     - passed on the final database of commit f45ee49: farthest cell 85.6 um, 4.44% of cell
       area in 270 clusters
   * - DR-12
     - B
     - One floorplan reads 62.0% with the keep-out excluded, about 58% in sign-off's figure
       and 64.5% with a default core margin.
     - The requirement's figure excludes the keep-out. Both figures reported. Core margin
       fixed in the floorplan script.
     - Our utilisation script and sign-off's figure on the same database.
     - measured on the final design of commit f45ee49: 62.3% and 58.6% (sign-off's), 60.8%
       placed
   * - DR-13
     - C
     - Data and mask hold of the 64x64 is about 1.1 ns at the slow corner, not 0.85 ns,
       which needs about 0.9 ns of padding on 128 inputs.
     - Hold budget per kind of macro input. Mask inputs tied high.
     - Hold at the slow and fast corners after clock tree synthesis, and sign-off timing.
     - passed: worst hold +0.074 ns at the fast corner in every mode, whole sign-off of
       commit f45ee49
   * - DR-14
     - B
     - For the A1 cursor override, the margin monitors sit 0.9 to 1.6 mm from the cursor
       taps, and a metal-only route of that length from a small spare breaks capacitance
       and clock-gate setup.
     - The prune controller at the east end keeps a registered copy of each warning, and
       the change takes it there.
     - A1 sign-off: slew, capacitance and clock-gate setup at taps 2 and 4 of each pair.
     - closed by the release run (commit e28b7e5): the placer spread the cursor taps
       0.37 to 1.56 mm from the warning copies, so the gates stand at the prune registers'
       drivers with spare buffers on the long warning wires; clock-gate setup at taps 2 and
       4 is 1.65 ns or more at slow, new nets at most 111 fF and 0.95 ns, A1 sign-off passes

The review also checked these and found them sound: latency of 5 edges at any ``TAPS``,
one output per valid, the transposed sum order, forwarding over two updates in flight,
16-bit counts, the store map at 26 taps, the macro area, the die estimate, pins per edge,
the macros' clock to output (about 0.2 ns left at the slow corner), the broadcast (about
2.7 ns), the multiplier stage (about 5.1 ns), the port budgets, the clock tree depth, the
drop on the rails and the register port's crossings.


Second review
=============

Four more cases were worked through the fixed plan, and two more through revision A1. Each
is settled in the specification or the interface specification.

Restore over all batches
~~~~~~~~~~~~~~~~~~~~~~~~

The plan restored the most recently pruned half of the last batch. Take a pair that
prunes 14 taps in one window and, because later LMS passes lowered more energies, 5 more in
the next. A warning then restores 3, 1 and 1 taps of the second batch, and after that
nothing, even if the tap that costs margin came from the first. The pair stays with a
warning and 14 taps pruned. Also, a batch is pruned at one edge, so "most recently pruned"
does not order its taps. The restore now takes the ``ceil(n/2)`` highest-energy taps of
all ``n`` pruned taps, lower index first on equal energy. It is covered by bench run
``prune``.

A reset corrupting a crossing transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the management-side payload registers on ``mrst_n``, a reset in the middle of a write
clears address and data while the core may still be taking them. The core then writes 0,
or writes to address 0, instead of the host's data. A write to ``CTRL`` that turns into 0,
for example, stops the LMS, pruning and capture. A clear that lands in the setup and hold
window of the core's copy can also split the copied bits, so that some of the host's data
goes to another register (``ARM``, the limits). On the other side the plan passed ``rst_n``
through a reset synchroniser into ``mclk`` and used its output as data. That output falls
asynchronously, at any point of an ``mclk`` cycle, into the front end's state logic. The
payload registers are loaded once per transfer and cleared only by the core reset as seen
on ``mclk`` (next entry), never by ``mrst_n``; the core's copy of them is cleared by the core
reset. ``mrst_n`` clears ``reg_ack`` and ``reg_rdata`` at once, and reaches the front end's
state and ``req_m`` only as a level through a two-flop synchroniser with no reset
(``u_mgmt_run_sync``), which clears them at ``mclk`` edges and holds off new requests until
two edges after the pin rises. The front end's pin registers have no reset. So neither reset
changes asynchronously a signal that a flop takes as data without that reset clearing the
flop, the first flops of synchronisers aside. It is covered by bench run ``resets`` and by
the reset-domain check ``make rdc-check``, which judges the ``mclk`` flops against ``rst_n``,
the ``clk`` flops against ``mrst_n``, the ``mclk`` flops against ``mrst_n``, and the ``clk``
flops against ``rst_n`` for the signals that they take from ``mclk`` flops. Its second case,
the payload cleared by ``mrst_n`` too, fails on the core's copy (``wr_c``, ``addr_c``,
``wdata_c``).

Found later: acknowledge after the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``rst_n`` falls just after the core has answered a request, an ``mclk`` side that
learns of the reset only through synchronisers still sees the core up and the acknowledge
high for up to two edges, and raises ``reg_ack`` while the core is in reset, with the data
read before it. The core reset therefore reaches ``mclk`` through its own reset synchroniser
(``u_mgmt_core_rst_sync``, input ``rst_n``, asserted at once and released after two ``mclk``
edges). Its output clears every ``mclk`` flop of the register port except the pin registers:
the front end's state, ``req_m``, the payload, ``reg_ack``, ``reg_rdata`` and the
synchronisers of ``core_up`` and of the acknowledge. All of them are cleared at the same
instant, so none takes as data a signal that the reset changes asynchronously, and the
``mclk`` flops that the core reset leaves running (the pin registers and the management
reset's synchronisers) take no signal that it changes. A request that the host still holds is
taken again from the pin registers after the reset, carried out and acknowledged once.
Severity A, covered by bench run ``resets`` and by ``make rdc-check``; its first case, the
front end reset by ``mrst_n`` alone, fails on the front end's state, ``req_m`` and payload.

A drop leaving a gap in the burst
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pairing drops an unmatched decision or output, and capture simply wrote the next pair into
the next word. One drop in the middle of a burst then shifts every later word by one
symbol against its neighbours, so ``x(n-k)`` in the LMS line is the wrong sample for all of
them and the pass trains on a shifted response. A drop now discards the burst in
progress, which restarts at word 0 of the same buffer. It is covered by bench run
``pairing``. A ``SLICER_DELAY`` write restarts the bursts in progress in the same way, in the
first cycle of the new delay, also when the pins are quiet and nothing is dropped; the unit
bench ``make slicer-write`` covers it on the RTL of A0, A1, B0 and C0.

Timeout stopping restoration after settling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan counted windows from the first batch, and the timeout froze the pair's pruning,
restores included. A pair that settles in 3 windows and runs well for 5 more reaches the
count of 8. When its margin later falls, the warning can restore nothing, and the pair
keeps its pruned taps with a warning for good. The timeout now counts changing decisions,
stops when the pair settles and starts again from 0 at the next change. It blocks new
pruning only, and restores continue. It is covered by bench run ``timeout``.

Found later: pass results written through a variable index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The LMS wrote each pair's pass count, accepted count and metric into one wide register
through a part-select whose offset was ``16*pair``. Synthesis and every simulation of the
RTL were right, but the mutant check simulates the RTL as Yosys reads it, where such a
write becomes a select with a negative offset, and Verilator 5.046 reads that select from
bit 0 (a four-line example shows it). With no mutant on, the passes of pairs 1 to 3 never
counted and the check could not start. The fields are now written by a generate loop, one
block a pair, at constant positions; the function is unchanged. Severity C (verification
only), fixed in commit 41e471e.

Found later: spare reach of late buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clusters were added wherever a placed cell lay beyond 85 um, but the port buffers and the
repair buffers of later stages are placed after that. On the first trial of the new outline
one input buffer at the east edge lay 116 um from a cluster. The port buffers now go in
before the clusters, and the clusters also reach a point every 20 um along every row, so
that cells added later have a cluster near them too. Severity B (a requirement's limit),
fixed in commit f45ee49, covered by our coverage script on the final database.

The cursor override against the restore order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take a pair whose channel needs taps 2 and 4 and whose batch prunes all 25 taps but the
cursor, those two with the lowest energies. In revision A1 the first warning restores the 13
strongest taps, and the override keeps taps 2 and 4 in use while the warning is set. The
next window therefore holds and its decision changes nothing, the warning clears, the
override ends, taps 2 and 4 drop out again and the margin falls. Restores come only every
second window, and the pair reaches a steady mask and warning 10 windows after its first
warning, against the bound of 7. The timeout does not fire, because each window without
change ends the search. A0 took 6 windows on the same case. Severity A, since the pair
warns in every second window for longer than the timeout is meant to allow, and no timeout
says so. The restore now takes every pruned tap beside the main cursor first, then the
strongest of the others, ``ceil(n/2)`` taps in all, or both cursor sides where those are
more. This changes the A0 RTL after its freeze, so A0's database, its sign-off and the A1
ECO built on it are to be rebuilt from this RTL. The override then acts only between the
swap of a warning window and its decision, inside the guard. Fixed in commit 9abfabf and
covered by bench run ``cursor``. Its four pairs take the margin from channels that need
taps 2 and 4 (or tap 4 alone) through the slicer model, and prune batches of 25, 2, 3 and 5
taps. Each settles 2 windows after its first warning on A0 and on A1, where the RTL before
the fix gives 6 windows on A0 and 10 on A1.

The sticky timeout bit against a clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host that clears ``EVENT`` bit 0 as soon as it reads it, before it arms the pair, finds
it set again at once, because the bit is set in every cycle in which a timeout is on. Had
the bit been set only at the rise of a timeout, a clear meeting the rise could have lost the
event. The interface specification stated neither outcome, and no bench run tried them. Severity B. The set from
the level, winning over a clear in the same cycle, is kept, since it loses no timeout. The
interface specification now gives the outcome of each case, and the RTL is unchanged. Bench
run ``timeout`` covers it in A1 (commit 5455e28): a clear while pair 0's timeout is on
leaves the bit at 1, pair 2's timeout while it is set leaves it at 1, and a clear once both
pairs are armed gives 0, which stays through the next window. The cycle in which a write
acts cannot be seen at the pins, and the bench must not reach inside the design, so it
cannot place a write in the very cycle of the rise. Writes of 1 go on instead while pair 0
times out, each between two ``STATUS`` reads, and the rise fell between two reads 416
cycles apart with one write between them, after which the bit read 1. A bit set at the rise
of any timeout fails the run at its first ``EVENT`` read.

The same-cycle case is placed to the cycle by a unit bench of the register file (``make
event-bit``, ``tests/event_bit_tb.sv``, on A1's and on B0's RTL): it drives the timeout inputs
directly, takes the cycle in which a write acts from the unit's write strobe, and for each
pair puts a timeout of one cycle from four cycles before to four cycles after a write of 1.
The bit must read 0 after a timeout before the write and 1 after one in the write's cycle or
later; the bench also reads the other rows of the interface specification's table and the
clear by ``rst_n``. Both revisions pass (82 reads, 4 of them after a write in the cycle of a
timeout). ``make event-bit-case`` runs it on A1 with the clear winning over the set, and the
bench rejects that copy at exactly the four same-cycle reads.

Found later: the A1 change cutting a scan chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first A1 change moved every load of a cursor tap's prune register, other than scan
inputs, behind the override gate. In the rebuilt A0 the prune register of pair 2, tap 4
drives one inverter, and that inverter feeds both the clock gate's logic and the scan input
of the next flop in chain 3. Moved behind the gate, it passed the chain's data only while
pair 2's warning copy held 0, so chain 3 broke after 768 of its 1,543 flops: the floorplan
check of the finished A1 design (``scan_chains``) and the A1 scan shift test failed, while
sign-off, which does not trace chains, would not have seen it. Severity B (the scan
requirement). A buffer or inverter of the prune bit that also feeds a scan input now stays
on the register, and only its functional loads move, behind an AND gate, or a NAND gate
behind an inverter. The ECO script traces all 12,341 scan inputs back to their register
before and after the change and stops if one moved; on the old rule it reports the scan input
of ``u_regs.u_file.wdata_c[8]`` moved. Fixed in commit e3b7688, covered by that trace, by
``make a1-checks`` and by the A1 scan shift test.

Found later: an override gate driving a long wire
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With that fix, the NAND gate of pair 2's tap 4 was still taken beside the prune register,
about 1 mm from the loads that the inverter had driven beside the clock gate. The gate then
drove the whole wire: 179 fF and 1.66 ns of slew at the slow corner, within the cell's
limits of 0.3 pF and 2.5 ns but far above every other changed net. Severity C (a margin).
Each gate is now taken near the cell that drove its loads in A0, the register or the
buffer or inverter, so that the wires keep their A0 drivers' lengths: at most 111 fF and
0.95 ns on the changed nets, and clock-gate setup at taps 2 and 4 of 1.65 ns or more at the
slow corner, by the ECO's own extraction. Fixed in commit 93acd05.

Found later: a decode input past the fanout limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The EVENT decode takes every bit of the register file's address. In the rebuilt A0,
``u_regs.u_file.addr_c[4]`` already drove 8 loads, the cells' fanout limit, so the decode's
NOR gate made 9; the ECO's own report listed it as a violation, and sign-off's electrical
check fails on it. The change guarded ``state[1]`` by hand but had no rule for every net it
adds a load to. Severity B (a sign-off limit). A net that already drives 8 loads now hands
its nearest load and the new gate to a spare ``buf_4``, and the ECO stops on any slew, load
or fanout violation; with the guard taken out it stops on this one. Fixed in commit
b7da9a5.

Open: neighbouring nets moved by the router
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the nets whose pins changed lose their wires and are routed again, but the detailed
router may shift short pieces of other nets to make room, and it has no setting that keeps
them; marking them dont_touch did not. In the A1 build of commit b7da9a5 it shifted pieces of
10 signal nets beside the new wires, none of them a clock net (an earlier placement of the
gates also moved one clock net, by 2 ps of insertion delay). The ECO script compares every
other net's wiring before and after and lists those it finds in its summary; sign-off counts
them in ``nets_rerouted``. Severity C. This stays open: the way to keep them is to route the
changed nets in a copy where all other wiring is fixed and splice the result back, which is
not built.

Mutant survivors
================

The mutant check (sign-off's draw of 30 mutants over all modules and 20 in control logic)
caught 27 of 30 and 19 of 20 in the run of commit 41e471e, where the bars are 26 and 14, and
again in the run of commit 5455e28, with the same four survivors. A1's draw is not the same
from run to run: it caught 20 of 20 control mutants in release 1.0 and in the release 1.1 run
of commit 1e8da02, where mutant 110 was the prune controller's ``applying`` inverted in pair 3,
and 19 of 20 in the run of commit 9f0a4c9, where mutant 110 was ``core_up`` stuck at 1, which
survives as it does in A0. A1's other survivors are A0's three in every run. The draw
follows the RTL's lines: on release 1.6's RTL (commit 905bf99) it caught 26 of 30 and 19 of 20
in A0 and A1, where ``core_up`` never reset joins the survivors below, 27 of 30 in B0 and 28 of
30 in C0 and D0; of the control mutants B0 and C0 caught 19 or 18 of 20 in different runs, as
the draw of ``u_cap2.read_valid_1_q`` never reset came and went, and D0 19 of 20.
One survivor of the first run, a coefficient bit of pair 1 that every trained set happened
to hold at 1, is now caught by the coefficient bit patterns of bench run ``regs``. These
four survive, and no bench run reaches them; each is listed here with the reason.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - mutant
     - why no run catches it
   * - ``u_fir2.group[1].valid_s1_q`` is never reset
     - The flop takes its input, which comes from reset flops, at every clock edge, and the
       core reset always spans at least two edges because it leaves through the reset
       synchroniser. The flop is therefore 0 before the reset ends, in any start state.
   * - ``u_lms.st_req``, the held value inverted when no new word is requested during the
       load of a pass
     - The LMS re-reads the last word of the set, or drops its request for a cycle while it
       waits for the store. The pass loads the same words in the same order and takes the
       same number of cycles; only another store user that asks in that cycle waits one
       more cycle, which no port shows to the cycle.
   * - ``u_mgn0.last_write_data[12]`` stuck at 0
     - A histogram half is cleared before each window of 2,048 symbols, so no bin count
       exceeds 2,048 and bits 12 to 15 of the forwarded count are always 0.
   * - ``u_mgn1.tail_last_count`` is never reset (B0 only)
     - In B0 this register sits behind the window gate, which is open while the core reset is
       asserted, and its input is ``tail_count``, which is itself held at 0 by the reset. The
       register therefore loads 0 at every reset edge, with or without its own reset. B0's draw
       (commit 072a86b) caught 28 of 30 and 19 of 20, with this one, the ``valid_s1_q`` flop and
       ``core_up`` surviving.
   * - ``u_cap2.read_valid_1_q`` is never reset (release 1.6: C0's recorded and B0's release control draws)
     - As for ``valid_s1_q``: the flop takes ``cap_rd_en``, a register that the core reset
       holds at 0, at every clock edge, and the core reset spans at least two edges, so the
       flop is 0 before the reset ends, in any start state.
   * - ``core_up`` stuck at 1
     - The ``mclk`` synchroniser of ``core_up`` is itself cleared by the core reset, and
       ``core_up`` rises three ``clk`` edges after ``rst_n``, long before the two ``mclk``
       edges that release the synchroniser. Only a core clock much slower than ``mclk``,
       outside the specification, would let the register port answer early.
   * - ``core_up`` is never reset (release 1.6's draw)
     - The same reason: with no reset ``core_up`` is 1 from the first ``clk`` edge on, but
       while the core reset is asserted its ``mclk`` synchroniser is held clear, and the
       synchroniser's first flop samples ``core_up`` only after its release, two ``mclk``
       edges after ``rst_n`` rises, when the unmutated ``core_up`` is 1 too.


Review of revision B0
=====================

Section "Revision B0" of the specification and the B0 limits were worked through once more
before B0 was built, looking for faults in normal operation, at limits and mode changes, and
against the budgets. The plan and the limits were changed as stated, and no requirement was
eased.

.. list-table::
   :header-rows: 1
   :widths: 7 5 30 28 22 8

   * - id
     - sev
     - failing case
     - fix
     - covered by
     - state
   * - DR-15
     - B
     - With only a bound on ``power_mw``, the power check takes its mode, corner and workload
       from the project's configuration. At the slow corner A1's unchanged netlist reads about
       119 mW and would pass with no saving, and so would a capture-mode or lighter run. The
       bound of 126.0 mW was 14.98% below 148.2 mW.
     - The B0 limits fix the power measurement: functional mode, typical corner, the whole
       ``+test=workload +revision=A1`` run, at most 125.9 mW (15% below A1's 148.17 mW).
     - B0 sign-off's power check with those settings.
     - passed: 114.11 mW in the whole B0 sign-off of commit 072a86b, whose power report names mode func, corner typ_1p20V_25C and the workload run
   * - DR-16
     - B
     - A gate on a bank of 9 or 10 flops drives ten clock pins and about 100 um of wire, 40 to
       45 fF, which gives 175 to 190 ps of slew from the kit's gate, over the fanout of 8
       and the clock slew limit, and the tree builder may leave so small a net unbuffered.
     - A gate drives at most 8 flops in one row, or a bank large enough for a subtree of its
       own (two taps of one store word, 20 flops). A buffer entry of 9 flops takes two gates.
     - Fanout and slew of every gated branch after the tree and on the finished design
       (``make b0-gates``), and sign-off's electrical and clock checks.
     - passed: 522 gates, no gated net over 8 loads, gated-branch slew at most 0.172 ns at slow and 0.117 ns at typical on the finished B0 of commit 072a86b (first reported as 0.152 and 0.103 ns with no wire delay, see "Found later: two reports that timed no wires"); sign-off's electrical and clock checks pass
   * - DR-17
     - C
     - Gating the two-flop spare clusters breaks the bank rule above, saves about 2.2 mW
       rather than 3.5 once the gate's own clock pin is counted, needs a tie for a later
       change, and leaves no spare flop on a running ``clk`` leaf, against the specification.
     - The spare flops stay ungated, as in A1.
     - Spare check on B0 (``make b0-checks``): spare flops on running leaves and in the
       chains, coverage at least 2% and within 100 um.
     - passed: 538 spare flops, none behind a clock gate, all in the 8 chains; coverage 4.61% and 97.4 um on the finished B0 of commit 072a86b
   * - DR-18
     - B
     - Entry ``k`` of the circular buffer holds stage ``(write - k) mod 21`` of the shift line,
       a mapping that moves every cycle, so a register-for-register proof of B0 against A1
       reports a difference, and the locked bench cannot gain cases for a delay change or a
       reset.
     - The cross-revision proof takes ``u_in`` as a black box at its ports. A unit testbench
       compares A1's and B0's ``ffe_in`` cycle by cycle, with the delay changed and
       ``rst_n`` asserted in traffic, and must fail on a read one entry off.
     - ``make in-compare`` and ``make in-compare-case`` in CI, ``make b0-cross-equivalence``.
     - passed: ``make in-compare`` (6 seeds of 20,000 cycles) and its case, and the cross-revision proof in 262 s with ``u_in`` boxed (CI of commit d0ea6b0); the proof needs B0's ``scan_en`` pin on A1's box and ``race: hold`` (see below)
   * - DR-19
     - C
     - The baseline did not add up: 147.42 mW of groups against 148.2, with A0's figures used
       for A1, and the plan's list not in order of gain.
     - The baseline is A1's own release-run power check (148.17 mW) and its groups; the list
       is in order of gain.
     - B0 run record: power by group from A1's and B0's power reports, before and after.
     - passed: ``runs/signoff_b0.rst``, groups from the A1 release build and the B0 run of commit 072a86b

Checked and found sound in the same pass: the buffer depth of 21 holds the same samples as
the shift line for every delay, through a delay change and a reset, with the read index taken
modulo 21; a latch gate enabled by the register that drove A1's hold multiplexer loads in the
same cycle; registered enables keep about 3 ns of setup at slow with the gate 2 ns up the
tree; scan shift opens every gate through ``scan_en`` and capture sees the functional
enables; A1's cursor override meets the gate setup; the locked die area, macro area,
uncertainties and port budgets match the plan.

Found later: gated flops in a reset from time zero
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first B0 RTL gave every new gate ``scan_en`` alone as its test enable. It passed every
bench run in the project's four-state simulator, where the core reset falls from X to 0 at
time zero, but sign-off runs the bench in a two-state simulator, where that reset is simply
low from the start and has no falling edge. A flop whose gate is closed then sees no edge at
all while the reset is asserted and never takes its reset value: the control registers read
0 instead of their defaults, and 10 of the 15 bench runs failed in the first B0 sign-off.
Severity A for the sign-off, none in silicon, where the reset is a level. Each new gate's
enable is now its bank's enable or the core reset, so every gated flop is clocked while the
reset is asserted (one inverter of the reset in each module instance, and one OR gate for each
enable). A first fix put the reset on the gates' test enable; the bench then passed, but the
equivalence tool reads a gate as an enable only while its test enable is held, and the
cross-revision proof failed. The four-state simulator could not have shown the fault; CI now
runs sign-off's own bench on the B0 RTL.

The reset term also meets the cross-revision proof at the end of the reset. The core reset
leaves through the two-flop reset synchroniser, so it ends just after a clock edge, and
sign-off times its removal at every register. At that edge a gated register is still held in
reset, as in A1, but a proof that counts the edge as one after the reset sees B0 load its bank
one cycle early. The proof therefore takes ``race: hold`` (the edge at which a clear ends does
not count), which is what the synchroniser guarantees.

Found later: a scan input without a buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan ports are stitched after the port buffers are inserted. In A0 and A1 every scan input
happened to get a repair buffer for its long wire, but in B0 ``scan_in[1]`` drove its chain's
first flop directly, and sign-off's electrical check wants a buffer at every port that
switches. Severity B. With ``SCAN_IN_BUFFERS=1``, which only B0's flow sets so that A0 and A1
rebuild exactly, the stitching puts a buffer of its own at each scan input.

Found later: port buffers taken out by the repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the scan-input buffers in place, the next B0 sign-off failed the same check on
``scan_in[7]`` and ``slc_dec[11]``. The setup repairs of the placement and clock-tree stages
remove a buffer where that shortens a path, and they had taken out these two port buffers. A0
and A1 happen to keep all of theirs. Severity B. With ``KEEP_PORT_BUFFERS=1``, again set by B0's
flow only, every port buffer and scan-input buffer is marked dont_touch as soon as it is
inserted; hold repair still adds its delay cells behind them.

Open: utilisation of B0 in A1's outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B0 must fit A1's place in the chip, so its outline is A1's, which was sized at RTL freeze for
62% utilisation with spares. The clock gates replace about 7,800 hold multiplexers, and B0
synthesises to about 68,200 cells against A1's 79,316, so the same outline is less full:
60.3% finished with the keep-out excluded (56.8% in sign-off's reading), from 84,839 placed instances, the 13 macros included. Severity C. The requirement's figure is not met by B0 and stays listed; a smaller
outline would break the drop-in rule, and filling the core would add cells that serve no
function.


Review of revision C0
=====================

Section "Revision C0" of the specification and the C0 limits were worked through once before C0
was built, from B0's finished design read at 5.555 ns, looking for faults against the budgets
of each stage, at the resets and at the clock gates. The plan was changed as stated, and no
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 7 5 30 28 22 8

   * - id
     - sev
     - failing case
     - fix
     - covered by
     - state
   * - DR-20
     - A
     - The plan put the multiplier's last add into S3 (a carry-save product and a 3:2
       compressor before the sum's add), but S3 already fails: 126 sum registers of B0 are below
       zero at 5.555 ns and 200 within 0.1 ns; one more XOR level (0.2 to 0.3 ns at slow) would
       leave -0.25 to -0.5 ns.
     - The product register stays binary. S2 is shortened by radix-4 Booth digits held in the
       active coefficient register (loaded at the commit) and by one sample copy for every two
       taps, S1 taking the longer wire. S3 stays one two-input add.
     - Setup endpoints of S2 and S3 by group at placement, after the tree and on the finished
       design (``make c0-endpoints``); the FIR comparison against B0 with a wrong partial product
       and a one-stage error as cases it must reject (``make fir-compare-cases``).
     - passed: 0 of the product and sum endpoints fail at placement and after the tree but one
       sum endpoint at placement (-0.032 ns) in the first C0 build; finished, S2 keeps +0.123 ns
       and S3 +0.135 ns at slow (build of commit de94652); the comparison passes 6 seeds and
       rejects both cases. The
       planned fences for the tap order made S2 and S3 worse and were left out (see below)
   * - DR-21
     - B
     - Carry-save product words (1,872 to 2,496 more scan flops) and 15-bit digits in both
       coefficient banks (520 to 1,040) add 150,000 to 225,000 um2, 65 to 67% in A1's outline,
       and 7 to 9 mW.
     - With DR-20's fix the product stays 18 bits, and only the active bank holds digits (520
       more flops); the sample copies add 256 sample flops and 52 valid flops.
     - C0's run record: flops added by group, utilisation by the project's check, power by
       group against B0.
     - measured: 13,218 scan flops against B0's 12,382 (+836: 520 digit flops, 308 of the
       sample copies and 8 more spare flops); utilisation 63.5% by the project's check (listed,
       see below); 122.36 mW at 180 MHz, power by group in C0's run record
   * - DR-22
     - B
     - Core reset recovery from ``u_core_rst_sync.second_q`` to the far taps' ``RESET_B`` keeps
       0.744 ns at 6.25 ns in B0, about +0.07 ns at 5.555 ns, and C0 adds reset load at the
       far end of the band. A third synchroniser stage is not possible: the locked bench
       accepts samples from the third edge after ``rst_n`` rises.
     - The synchroniser is fixed at the centre of the FIR band and the repairs buffer its net
       into a tree; the product registers, always loaded before they are read, leave the reset.
     - Recovery at slow and removal at fast in C0's sign-off and run record; the four-state
       reset test on C0's netlist.
     - passed: recovery +0.714 ns at slow, and every removal check at least +0.284 ns at fast,
       in the whole sign-off of C0 on the build of commit de94652; the four-state reset test of
       its netlist passes (it failed on a scan output before, see "Found later: a scan output
       unknown after reset")
   * - DR-23
     - C
     - Output registers on the shortest tree branch: B0's output hold is 0.217 ns at fast from
       the mean clock arrival, and a branch more than about 0.45 ns earlier at slow fails output
       hold and the port clock check. Setup does not need it.
     - Input and output registers stay on the balanced tree.
     - Output hold at fast and sign-off's clock check on C0.
     - passed: in the whole sign-off of C0 on the build of commit de94652, output hold
       +0.162 ns at fast, output setup +0.742 ns at slow, port skew 0.128 ns, and the clock
       check passes
   * - DR-24
     - C
     - The clock-tree script moved a macro's clock tap up the tree from its earliest read
       register and stopped at any cell that was not a buffer or an inverter: a clock-gated
       read bank stops it, and a tap below the gate would stop the macro's clock in cycles
       without a read, losing writes.
     - A macro's tap passes above a clock gate and stays on the ungated clock; the lead is
       measured to the read register on its gated leaf.
     - Per-macro clock lead against its read and write registers after the tree, at slow and
       fast (``make c0-macro-clocks``); sign-off's gate-level simulation of C0, whose capture and
       histogram runs lose a write if a macro's clock stops.
     - passed: every SRAM 0.64 to 1.14 ns ahead of its earliest read register at slow and 0.27
       to 0.48 ns at fast on the finished C0 of commit de94652, every SRAM input with at least
       +0.13 ns of hold at fast; no climb met a gate; sign-off's gatesim passes

Found later: two reports that timed no wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock-gate report (``scripts/report_gated_clocks.tcl``, ``make b0-gates``) extracted the
routed wires with OpenROAD but never read them back, and OpenROAD annotates extracted wires for
timing only through ``read_spef``. Its figures on finished designs therefore had no wire delay.
The first SRAM clock report of C0, written the same way, showed it: the store's input hold read
-0.092 ns at slow, against +0.367 ns with sign-off's parasitics, and every clock arrived about
0.8 ns early. Severity C for B0's record, whose figures were optimistic; sign-off's own gating,
slew and clock checks, which time the wires, passed throughout. Both reports now write the
extraction and read it back, as the clock report always did. B0's finished design (release 1.1
build) reads 1.180 ns of worst enable setup at slow (2.414 before) and 2.975 ns at typical
(3.745), and 0.172 ns of largest gated-branch slew at slow (0.152) and 0.117 ns at typical
(0.103), within the clock slew limit of 0.150 ns at typical. Fixed in commit 5fd224f.

Found later: spares out of reach in the channel of the scan pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight scan inputs and other south-edge pins lie in the channel between the second and
third capture SRAMs, under a soft placement blockage. The spare grid has a point there, but in
C0's first build legal placement moved that cluster out of the channel, and the scan-input
buffer 10 um inside ``scan_in[0]`` lay 107.3 um from the nearest cluster, against the reach of
100 um. Severity B (a requirement). Putting the scan-input buffers 130 um inside their pins,
at the channel's north end, left a repair buffer of another south-edge input 100.5 um away;
four clusters fixed in all four south channels before global placement stopped legal
placement on cells off the site grid and outside rows. C0's placement hook now fixes one cluster
of 16 cells in the rows of the scan pins' channel, 40 um above the core's edge, before global
placement: the farthest cell then lies 86.9 um from a cluster. Fixed in commit 5fd224f.

Found later: a scan output unknown after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four-state reset test of the netlist of commit 5fd224f's C0 build failed: ``scan_out[2]``
was unknown in all 640 cycles it checks after reset, since chain 2 ended on
``u_fir3.tap[17].product_q[6]``, a product register without reset that no valid sample had yet
loaded. The whole sign-off had passed on that build; it does not run this test. Severity B (the
four-state requirement on the outputs). With ``::scan_end_with_reset``, which only C0's
placement hook sets, the stitching moves each chain's last flop with a reset (no synchroniser
stage) to the chain's end when the end would be a flop whose reset is tied, so every chain keeps
its length. A first fix lengthened the chain instead and broke the 1% balance (1,637 to 1,668
flops). A reset tied through the buffers and inverters that timing-driven placement puts on a tie
net counts as tied.

Not done: fences for the tap order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan placed each pair's taps in order along a strip of its own by the placement script. A
trial at placement on C0's first netlist held each store word's two taps, their sample copy,
their gates and the logic read only by them (54,214 cells in all) in 52 fences, one slot of
204 x 206 um a word, from west to east across the core, for global placement only. The strips
spread each pair over the core's width: 2,540 um of chain a pair, against 1,780 um with the
placer's own order, and the product and sum endpoints failing at placement rose from 0 and 1 to
61 and 61. The fences were left out. The placer keeps each pair's taps in order along a path of
its own, about 70 um from one sum register to the next (``make c0-tap-order``), and S3 meets the
period with +0.135 ns. Severity C; the plan's fix for S3 was not needed.

Open: utilisation of C0 in A1's outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C0 must fit A1's place in the chip, so its outline is A1's, sized for 62% with spares. The
Booth digits, the sample copies and the faster arithmetic that synthesis builds for 5.555 ns took
C0 to 63.5% finished with the keep-out excluded in release 1.2 (59.8% in sign-off's reading),
above the target of 62% within half a point, where B0 lies below it. Release 1.3 took three
levers against it (DR-25, DR-27, DR-29, below): C0 now reads 62.8% by the project's check on the
build of commit d091238 (59.1% in sign-off's reading), still 0.3 points above 62.5%, about
10,000 um2 of cells. Severity C. It stays listed; a larger outline would break the drop-in rule.


Review of release 1.3
=====================

The plan of release 1.3 (C0's flow on each corner's own wires, C0's area toward the outline's
62%, every revision's views on the corner wires) was worked through once before the work, from
release 1.2's finished C0 and its sign-off. The plan was changed as stated, and no requirement
was eased. Figures of C0 below come from its build of commit d091238 and that build's whole
sign-off (the run record of C0, part "Release 1.3"), unless another build is named.

.. list-table::
   :header-rows: 1
   :widths: 7 5 30 28 22 8

   * - id
     - sev
     - failing case
     - fix
     - covered by
     - state
   * - DR-25
     - A
     - The plan would synthesise the prune controller, register file, LMS control and pairing
       line for area as units with slack to spare, but C0 keeps +0.272 ns on the pairing path
       by the flow, +0.275 ns on LMS control and +0.615 ns in the prune controller, and B0's
       netlist fails these groups at 5.555 ns (-0.399, -0.322, -0.101 ns); maximum RC lowers
       them further. The shorter period itself cost 888 cells, C0's RTL the other 4,772.
     - No list of units: a unit is synthesised for area only where its endpoints keep more
       than 1 ns at slow with maximum RC, measured, and the lever is sized from the 888 cells.
     - Endpoint report by group with maximum RC; C0's netlist proof and cross-revision proof.
     - measured, lever not taken: on a trial build with the corner wires every unit with logic
       has an endpoint below 1 ns at slow with maximum RC (``u_regs`` 0.668 ns the most), so no
       unit qualifies; on the finished C0 the worst setup by group at slow with maximum RC
       (sign-off's SPEF) is 0.122 ns (S1 broadcast) to 0.795 ns (store read), every group
       below 1 ns but the capture SRAMs' read (1.086 ns) and the scan outputs. C0's RTL and
       synthesis are unchanged, so the netlist and cross-revision proofs stand as in release 1.2
       and run again in the release run
   * - DR-26
     - A
     - Setting every SRAM lead back to its plan of 0.65 ns fails the reads: read slack falls
       one for one with the lead (store 0.949 ns lead, +0.300 ns read slack, so zero at about
       0.65 ns; ``u_mgn0`` 1.138 ns, +0.487 ns), and 0.55 ns leaves about -0.10 ns before
       maximum RC.
     - Each SRAM's lead is set where its read setup and its input setup balance, on the routed
       tree with maximum RC; both are reported per SRAM.
     - The SRAM clock report of the finished C0 at slow with maximum RC and at fast with
       minimum RC (``make c0-macro-clocks``); sign-off.
     - passed, not balanced everywhere: leads per SRAM in three settings
       (``c0/sram_leads.tcl``). At slow with maximum RC the store's read and input setup are
       +0.795 and +0.753 ns (lead 1.639 ns), ``u_mgn0`` +0.547 and +0.797 ns (lead
       1.179 ns), the other histograms 0.39 to 0.49 ns read against 0.60 to 1.07 ns input
       setup; the capture SRAMs' balance lies above the largest lead that the tree gives them
       (about 1.85 ns), and their input slack moved by 1.9 to 2.2 ns between builds where the
       lead moved 0.64 to 0.68 ns, since the input paths are repaired again. Worst SRAM slack
       +0.388 ns at slow; input hold at least +0.244 ns at fast; sign-off passes
   * - DR-27
     - A
     - Giving back buffers on paths with large positive slack after routing removes hold
       buffers, port buffers (B0 failed sign-off's electrical check when ``scan_in[7]`` and
       ``slc_dec[11]`` lost theirs) and the fanout repairs of the scan enable and core reset;
       shift-mode hold, fast hold, fanout and slew fail, and resizing routed cells leaves pins
       open without an ECO route.
     - Only cells that setup repair upsized or inserted are given back, above a slack floor,
       before detailed routing; hold, port and fanout or slew repairs stay; hold at fast with
       minimum RC, the electrical limits and routing are checked again.
     - C0's sign-off (slack in every mode and corner, electrical checks, routing); the count of
       cells given back by kind in the run record.
     - passed: 2,153 of 6,721 marked cells given back above the floor of 0.25 ns, 8,187 um2
       (by kind in the run record), before the electrical repair put back 214 buffers; sign-off
       passes slack in every mode and corner, electrical and routing. On the build of commit
       67d0776 sign-off's electrical check failed (160 pins over the fanout limit where buffers
       were taken out; see "Found later: fanout after the give-back")
   * - DR-28
     - B
     - The plan said that A0's and A1's views change only in SPEF and Liberty, but the SDC view
       step picks the reference pin nearest the mean clock arrival at both corners; 1.4 fF of
       coupling moved that pin between A0 and A1, so 11% heavier and lighter wires move it
       again.
     - The SDC views of every revision are rebuilt from the per-corner SPEF; the view comparison
       states each view that changed, the reference pin each mode file names, and that the GDS,
       abstract and netlists did not.
     - The view comparison of A0, A1, B0 and C0 against release 1.2's views, in the release
       run (``make views-compare``).
     - passed on A0, A1 and B0 (local run on their layouts, which rebuild byte for byte as at
       release 1.2): GDS, abstract and both netlists the same, SPEF, Liberty and all three SDC
       files changed, and the reference pin of ``clk`` moved on all three (A0 from
       ``u_fir3.tap[15].sum_q[4]`` to ``u_fir3.tap[9].sum_q[15]``); the release run's
       comparison is in its run record
   * - DR-29
     - B
     - The plan cut spare clusters to inverters, a ``BUF_4``, NAND and a flop, but A1's change
       took 18 AND2, 5 MUX2, 5 OR2, 5 INV, 4 BUF_4, 2 NOR2, 1 NAND2 and a scan flop (23 gates at
       the register file alone); a change built from NAND and INV needs about twice the cells
       from several clusters. At 2.5% the spares give about 29,500 um2, short of the
       33,000 um2 needed.
     - Reduced clusters are made of the kinds that A1's change used; the clusters at the
       register file and the cursor taps stay whole; the area budget is summed from each
       lever's measured gain before the next is tried.
     - C0's spare check; the specification's statement of what the reduced clusters build;
       utilisation by the project's check, the miss listed with its best figure after three
       attempts.
     - passed with a listed miss: 2.57% of cell area in 258 clusters (40,258 um2 against
       69,346 um2 in 273), every cell within 85.3 um; the specification (section "Revision
       C0", "Spares") states what a reduced cluster builds. Utilisation 62.8% against 62.5%
       after the three levers (see "Open: utilisation of C0 in A1's outline")

Found later: fanout after the give-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On C0's build of commit 67d0776 sign-off's electrical check failed: taking out setup-repair
buffers had joined their loads to their drivers' nets, and 160 pins stood over the fanout limit
of 8, with a few over the capacitance and slew limits. Severity B. Commit c628f2f repairs the
electrical limits again after the give-back (it put back 721 buffers on that build, about
6,000 um2); commit d091238 leaves every buffer whose removal would put its driver over the limit
(596 on the build of d091238), after which the repair put back 214.

Found later: the flow's extraction against sign-off's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the corner wires in place, the flow's setup slack on C0's build of commit c628f2f's sources
lay 66.6 ps below sign-off's on average at the 200 worst endpoints (110.9 ps at most), and its
hold slack 28.4 ps above sign-off's at the worst hold endpoint: the layout tool's extraction reads
about 5% more capacitance than OpenROAD's, which sign-off uses. Read into the layout tool,
sign-off's own SPEF gave hold within 0.1 ps at the worst endpoint. Severity C (the correlation
target of 20 ps). Commit d091238 extracts C0's routed design with OpenROAD for the hold ECO and
C0's reports (``ROUTED_EXTRACTION=openroad``): the correlation then reads -2.0 ps at the worst
setup endpoint and 0.0 ps at the worst hold endpoint, 12.4 and 7.0 ps at most.


Review of revision D0
=====================

The plan of revision D0 (C0 in the square outline of a second chip, the architecture's section on
D0) was worked through once before the work. Four faults were found and fixed in the plan; no
requirement was eased. Figures below come from D0's build of commit d975317 (``make d0
THREADS=8``, final DEF md5 6e4a70c541ab5dc3c571a27ee3ad7848, the same as the trial build with the third lead setting)
and its whole sign-off (D0's run record), unless another build is named.

.. list-table::
   :header-rows: 1
   :widths: 7 5 30 28 22 8

   * - id
     - sev
     - failing case
     - fix
     - covered by
     - state
   * - DR-30
     - A
     - The requirements fix the outline twice as wide as tall and the keep-out as a fifth of the
       width by 30% of the height; D0's plan and limits fix a square with a 534 x 400.5 um
       keep-out (0.28 x 0.21 of the square). The requirements' fractions applied to a square
       (380 x 569 um) would not hold the 534 um fuse bank.
     - D0's outline is the second chip's, a target of the derivative as C0's clock is of C0;
       A0 to C0 keep the requirements' outline. The keep-out is the fuse bank itself, kept at
       its size at the same corner (``OUTLINE=square`` fixes it in um).
     - The specification's section "Revision D0"; D0's keep-out check (all layers, no grid, no
       cell, the GDS included) at 534 x 400.5 um; A0 to C0 signed off unchanged in the release
       run.
     - passed: ``make d0-checks`` reads 0 objects in the keep-out and 0 GDS layers with shapes
       in it; its damaged case with a cell moved in is rejected. A0 to C0: see the release 1.4
       run record.
   * - DR-31
     - B
     - All 342 signal pins of the 64x64 store are on Metal2 along its 784 um long edge. Placed
       R0 above the fuse bank, 222 of them (DIN, DOUT, address, clock) face the keep-out with
       only the 15 um halo to leave by; R90 needs 784 um of height where about 95 um is free.
     - The store is placed MX at y = 415.5 um, pins facing north; its read and input
       registers, the arbiter, the loader and the prune controller sit in the rows above the
       pin edge; the FIR band starts at 560 um.
     - Store read and input setup and hold at placement and finished; the SRAM clock report;
       global-route overflow around the store.
     - passed: store read +0.892 ns and store inputs +0.527 ns at slow with maximum RC on the
       finished design (C0: +0.795, +0.753), input hold +1.110 ns at slow and +0.431 ns at fast
       (SRAM clock report); global routing left 2 gcell edges over capacity on Metal2 (their places are
       not reported), with the tightest area in the band at (547, 1,253) um, 90% full; the floorplan check's damaged case with
       the store turned R0 is rejected.
   * - DR-32
     - B
     - The plan put all four pairs' margin logic in the 120 um channel of the north block
       (about 79,000 um2 of rows against 840 flops alone, about 53,000 um2, plus adders), and
       the lower row faced north, away from the band, so the lowest pair's ``slc_err`` would run
       1,150 to 1,400 um.
     - Both rows R0, pins facing south; the channel holds the upper row's pairs, the other two
       pairs' logic lies between the lower row and the band. ``d0/macros.tcl`` chooses each
       pair's memory from the ``slc_err`` distances (the longest of the four the shortest):
       pair 3 lower east (998 um), pair 2 upper east, pair 1 lower west, pair 0 upper west
       (1,060 um).
     - Placement density in the histogram block; the error-to-bin-address and histogram groups
       at slow with maximum RC; sign-off.
     - passed: the histogram block's rows are 50.3% used on the placed design; ``slc_err`` to
       bin address +0.820 ns (C0: +0.881), histogram read +0.559 ns, histogram inputs
       +0.299 ns (C0: +0.388, +0.597) on the finished design; SIGNOFF PASS.
   * - DR-33
     - C
     - The plan compared the band with A1's pin window and called it 30% taller; A1's band is
       774 um (2.06 mm2), D0's about 870 by 1,880 um (1.64 mm2), 20% less area.
     - Figures corrected; the band is budgeted by area from C0's cells by unit, with the
       north-west beside the histogram block counted for the FIR cells that the band does not
       hold.
     - Cell area by unit against region area at the trial placement (``make regions``,
       ``scripts/report_regions.tcl``), in D0's run record.
     - passed: at the trial placement (1,898 um) the band's 1.638 mm2 of rows held
       0.974 mm2 of cells (59.4%); of the four pairs' 1.014 mm2, 0.164 mm2 of pair 0 lay in the
       north-west and 0.128 mm2 of pair 3 in the south band, as the plan allows.

Found later: the hold stage's slack at a capture SRAM's enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On D0's build with the third lead setting the hold stage's log reads a worst setup slack of
-0.114 ns at ``u_cap2.buffer[0]``'s ``A_MEN`` at the slow corner, where the project's group and
SRAM clock reports on the OpenROAD extraction of the same design read +0.654 ns on the same path
and sign-off's timing reads setup +0.222 ns as its worst. The difference of 0.77 ns on one SRAM
pin is not traced. Severity C: the endpoint is not among sign-off's 200 worst, so the
correlation check does not see it, and the flow's repairs act on the smaller figure. Open.

Found later: a stale list of feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D0's feed points were first written from its floorplan at 1,898 um; at 1,900.5 um one VDD strap
moves by 2.28 um, and the list still named the old place. The comparison of the committed list
with one written from the routed DEF (``make d0-power-sources-check``) shows it; the list was
written again before D0's recorded sign-off. Severity C.

Found later: the port slacks of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's port-slack table read the models' outputs 0.086 to 0.232 ns below sign-off's. The
terms of the worst path of each output kind were compared one by one: launch clock, data arrival,
output delays, uncertainty, load and the reference pin agree, and the difference is the reference
pin's arrival on the capture side. Sign-off's timer takes the reference pin's late arrival for
setup and its early one for hold, without crediting the common clock path; the layout tool takes
the other arrival and credits the common path, and the wrapper of the port-slack comparison
copied the layout tool's choice, which loses the late-to-early spread (about 10% of the reference
latency) since a model arc has no common path. The views are not the cause. Severity C. Commit
a8f7b15 moves each delay by the late arrival for setup and the early one for hold; on release
1.3's views every model then read 6 ps below to 3 ps above sign-off at the worst output of each
kind. Closed for A0 to C0. D0's fast model reads output hold 6 and 7 ps above sign-off: 5.0 ps
of it because the model's ``clk`` arcs hold the wire from the pin to the tree's root inverter,
about 163 um in D0 against 11 um in C0, which the wrapper's lumped pin does not see, and 1.2 ps
from the views' one reference register for both corners (D0's run record, "Port slacks of D0's
timing models"). Open: a root at the ``clk`` pin changes D0's layout and was not made in release
1.4.

Found later: C0's static drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C0's static drop rose from 0.046% at release 1.2 to 0.084% at release 1.3. Release 1.2's C0,
rebuilt and checked alone, gave its figures exactly; grid, feed points and method are the same.
The rise is two local spots: seven capture SRAMs' clock buffers stacked at the tree's level-1
inverter by the per-SRAM leads (``VSS``), and four slicer-input repeaters moved by setup repair
onto the east rail ends past the last ``VDD`` strap (C0's run record, part "Release 1.4").
Severity C: both rails stay far inside 3%. Open; neither remedy was tried.
