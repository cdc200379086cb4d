===========================
Phalarope-FFE specification
===========================

Phalarope-FFE is the receive feed-forward equalizer (FFE) of a single-port industrial
1000BASE-T PHY, together with the controller that prunes its taps. Each of the four pairs
has a transposed FIR filter, which equalizes 8-bit samples at 125 MS/s and hands the
result to the decision feedback equalizer (DFE). In the background a shared sign-error LMS
retrains the coefficients on captured bursts of samples and slicer decisions, and the prune
controller switches off the taps that carry too little energy to matter for as long as the
error margin allows. The block is one flat level, ``ffe``, in IHP SG13G2 at 160 MHz, with
about 110,000 placed cells and 13 SRAM macros.

This document is the plan of the block, with its floorplan and clocking. What is seen at
the pins and through the register port is specified, fully enough to verify from, in the
Phalarope-FFE interface specification. Register names in capitals (``CTRL``, ``ARM``) refer
to its register map.

Two parameters set the size. The block is built at ``TAPS`` = 26, the largest value
allowed, because 24 taps placed only about 85,000 of the planned 110,000 cells. Worked
figures in this document are for 24 taps where the text says so.

.. list-table::
   :header-rows: 1
   :widths: 18 50 12 20

   * - parameter
     - meaning
     - value
     - allowed
   * - ``TAPS``
     - taps per pair
     - 26
     - 12, 16, 20, 24 or 26
   * - ``MAIN_CURSOR``
     - index of the main cursor tap (taps 0 to 2 are pre-cursor taps)
     - 3
     - fixed

``TAPS`` must be a multiple of 4, or 26, because the LMS handles four taps a cycle.


Data flow
=========

Samples enter at the west edge, one byte per pair, with a valid on 25 of every 32 cycles
of the 160 MHz clock. Each pair's FIR produces one 10-bit output per valid sample, five
clock edges later, at the east edge. The slicer outside the block returns a decision and an
error for each output, also at the east edge, L cycles after the output left (L is the
register ``SLICER_DELAY``).

Each decision is paired with the sample behind its output. The capture unit writes
256 consecutive pairs as one burst into a ping-pong buffer. The LMS replays a full burst
against the pair's working coefficients, updates them, and, if the error over the burst is
small enough, accepts them. An accepted set is copied into the FIR between two symbols.

The slicer errors also go to the pair's margin monitor, which builds a histogram of them
over windows of 2,048 symbols. At the end of each window it raises a warning if the error
tail is too large, or reports that the margin holds. The prune controller then restores
pruned taps on a warning, or prunes the low-energy taps when the margin holds.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit (instance)
     - function
   * - ``ffe_in`` (``u_in``)
     - Pin registers for ``afe_*`` and ``slc_*``. Per pair a delay line that pairs each
       decision with the sample behind the output of L cycles before, and counts what stays
       unpaired.
   * - ``ffe_fir`` (``u_fir0`` to ``u_fir3``)
     - Transposed FIR of ``TAPS`` taps. Per tap a coefficient register with its shadow, a
       product register behind a clock gate, and a sum register.
   * - ``ffe_cap`` (``u_cap0`` to ``u_cap3``)
     - Capture of 256-symbol bursts of {sample, decision} into two single-port 256x16 SRAMs
       in turn. Offers a full buffer to the LMS.
   * - ``ffe_lms`` (``u_lms``)
     - Shared shadow LMS. Replays one pair's burst, four tap lanes a cycle, decides
       acceptance and writes the set and the tap energies back.
   * - ``ffe_store`` (``u_store``)
     - The 64x64 single-port SRAM of working and accepted coefficients and energies, its
       arbiter, its initialisation after reset, and the loader that copies an accepted set
       into a FIR.
   * - ``ffe_prune`` (``u_prune``)
     - Per pair a state machine, the prune mask and a registered copy of the margin warning,
       with one shared ranking engine. Decides at each window swap.
   * - ``ffe_margin`` (``u_mgn0`` to ``u_mgn3``)
     - Per pair a 128-bin error histogram in one half of a two-port 256x16 SRAM, the tail
       count, the margin flags, the readout of the other half and the prune timeout.
   * - ``ffe_regs`` (``u_regs``)
     - Register port. Front end on ``mclk``, crossing to ``clk``, register file on ``clk``.
   * - wrappers
     - ``ffe_sync`` (two-flop synchroniser), ``ffe_rst_sync`` (reset synchroniser with test
       bypass), ``ffe_cg`` (clock gate, ``sg13g2_slgcp_1``), ``ffe_mem_sp256x16``,
       ``ffe_mem_2p256x16`` and ``ffe_mem_sp64x64`` (macro, tie-offs and DOUT register).


Data formats
============

All signed values are two's complement. Samples and decisions are counted in sample LSBs,
and an output LSB is a quarter of a sample LSB.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - quantity
     - bits
     - format
   * - sample ``x``
     - 8
     - signed integer, sample LSBs
   * - coefficient ``c`` (FIR, accepted)
     - 10
     - signed, 8 fraction bits, so +1.0 = 256 and the range is -2.0 to +1.996
   * - product ``x*c``
     - 18
     - signed, units of 2^-8 sample
   * - transposed sum ``s_k``
     - 23
     - signed, units of 2^-8 sample, no overflow at 26 taps
   * - output ``y``
     - 10
     - signed, output LSBs (1/4 sample), rounded and saturated
   * - decision ``d``
     - 8
     - signed, the decided level in sample LSBs
   * - slicer error ``e``
     - 8
     - signed, output LSBs, as the slicer computed it
   * - histogram bin ``b``
     - 7
     - ``b = clamp(e, -64, 63) + 64``, 0 to 127
   * - bin count
     - 16
     - unsigned, saturating at 65,535
   * - working coefficient ``w``
     - 14
     - signed, 12 fraction bits, so +1.0 = 4096. The accepted coefficient is ``w[13:4]``
       (floor, always fits).
   * - tap energy ``E``
     - 8
     - unsigned, ``E = min(255, (a*a) >> 6)`` with ``a`` the magnitude of the accepted
       coefficient (0 to 512)
   * - LMS error ``e(n)``
     - 11
     - signed, output LSBs, clamped to -1023 to +1023
   * - pass metric
     - 18
     - unsigned sum of LMS error magnitudes, saturating

The widths follow from the ranges. The largest product is 128 x 512 = 2^16, which needs
18 signed bits. Twenty-six such products sum to less than 2^21, so 23 signed bits never
overflow. As an example of the energy, a coefficient of +1.0 gives 255, and the default
energy limit of 2 (``ENERGY_LIMIT``) prunes taps whose accepted magnitude is 11/256 or
less, because 12 x 12 >> 6 = 2.


Main FIR
========

Tap ``k`` multiplies ``x(n-k)``, so the filter computes

::

   s0(n) = sum over unpruned k of c_k * x(n-k)        (units 2^-8 sample)
   y(n)  = sat10((s0(n) + 32) >>> 6)                   (round half up, saturate to -512..511)

A pruned tap contributes nothing. After reset only ``c_3`` = +1.0 is set, so
``y(n) = 4 * x(n-3)``.

The filter is transposed. Each tap keeps the partial sum ``s_k = p_k + s_(k+1)``, so the
sum moves one tap east per valid sample, and only the sample has to reach all taps. Tap
``TAPS-1`` lies at the west end of the pair's strip and tap 0 at the east end, beside the
output pins. Taps count valid samples, not cycles, so any valid pattern gives the same
outputs.

Pipeline
~~~~~~~~

Each stage is one register. The latency from the ``afe_`` pins to the ``dfe_`` pins is
five clock edges at any ``TAPS``, against a limit of seven.

.. list-table::
   :header-rows: 1
   :widths: 8 8 54 30

   * - edge
     - stage
     - register
     - placed
   * - 1
     - S0
     - sample and valid pin register (``u_in``)
     - west pins
   * - 2
     - S1
     - broadcast register, one copy of sample and valid for each group of at most 6 taps
     - at its group
   * - 3
     - S2
     - product register ``p_k = x * c_k`` per tap
     - at the tap
   * - 4
     - S3
     - sum register ``s_k`` per tap, loaded when the sample's valid reaches it
     - at the tap
   * - 5
     - S4
     - round, saturate and output register (``dfe_data``, ``dfe_valid``)
     - east pins

The two long paths are the broadcast, from the pin register to the farthest group
(about 2.7 ns at the slow corner), and the 8x10 multiplier into the product register
(about 5.1 ns). Both fit the 6.25 ns period less 0.19 ns of setup
uncertainty. The sum moves between neighbouring taps only.

Pruned taps and coefficient sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tap has a prune register beside its clock gate, loaded from the pair's mask in
each cycle. When the bit sets, the product register is cleared in the first cycle and its clock
is then stopped. When it clears, the clock runs again and the tap multiplies from the next
valid sample with its coefficient of the last set applied.

Coefficients change set by set. The loader writes two coefficients a cycle into the per-tap
shadow registers, then one commit, pipelined equally to all taps, applies the whole set at
one edge. Each sample is therefore multiplied by one complete set. The prune mask reaches
the taps through the same pipeline.


Pairing and capture
===================

``u_in`` keeps, per pair, the last 21 pin-register values of sample and valid. A decision
registered from the ``slc_`` pins is paired with the sample whose output was at the
``dfe_`` pins L cycles before it. The interface specification gives the rule at the pins.
A decision without an output, or an output without a decision, is counted in ``DROPS``.

Capture writes each pair {sample, decision} into word 0 to 255 of its free buffer. After
word 255 the buffer is full and is offered to the LMS, and the next burst goes into the
other buffer. If that burst completes too while the first is still full, capture pauses
until the LMS releases the first buffer. Symbols that arrive during the pause are not
captured and are not counted as drops.

A burst must hold 256 consecutive symbols, since the LMS takes ``x(n-k)`` from neighbouring
words. A drop during a burst therefore discards it, and the burst restarts at word 0 of the
same buffer. Clearing ``CTRL.capture_enable`` does the same to a partial burst, and so does a
write to ``SLICER_DELAY``, in the first cycle of the new delay, so that no burst holds symbols
paired under two delays.


Shadow LMS
==========

The LMS runs one pass at a time, each on one pair's full buffer. Pairs with a full buffer
are served round robin, starting after the pair served last. A pass starts only while
``CTRL.lms_enable`` is set and the store is ready, and a pass in progress always completes.

A pass has five steps:

#. Load. Read the pair's ``TAPS/2`` store words into the working coefficients ``w_k``. The
   pass also takes the pair's prune mask and keeps it to the end. Pruned taps take no part
   in the sum and are not updated.
#. Fill. Read capture words 0 to ``TAPS-2`` back to back, one a cycle, into the sample
   line, with no output and no update. The cycle count of the pass starts at the first of
   these reads.
#. Symbols. For ``n`` = ``TAPS-1`` to 255, read word ``n`` and spend ``G`` lane cycles on
   it, ``G = ceil(TAPS/4)`` (7 at 26 taps). Lane ``j`` of cycle ``g`` handles tap ``4g+j``.
#. Drain. Two more symbol slots of updates only, for the errors of symbols 254 and 255.
   The count ends at the last tap update.
#. Accept and write back, described below. Each word is read again, and the pass's fields
   are merged into it.

The arithmetic, with ``mu_shift`` from the register ``MU``:

::

   y(n)   = sum over unpruned k of w_k * x(n-k)           (units 2^-12 sample)
   e(n)   = clamp((y(n) >>> 10) - 4*d(n), -1023, 1023)     (output LSBs)
   w_k   <- sat14(w_k - sgn(e(n-2)) * (x(n-2-k) >>> mu_shift))
   metric = sum of |e(n)| for n = TAPS-1 .. 255           (18 bits, saturating)

``y(n)`` uses the values of ``w_k`` from before this symbol's update, and ``sgn`` is +1, 0
or -1. The update for tap ``k`` is made only when ``n-2`` is at least ``TAPS-1``, so that an
error exists.

The update is delayed by D = 2 symbols, because the error of symbol ``n`` is known only
after all ``G`` lane cycles of the symbol and the two stages of each lane (product, then
sum and accumulate). The sign of ``e(n-2)`` is held for the whole symbol. To keep each
update paired with the error it belongs to, tap ``k`` takes ``x(n-2-k)``, so the sample line
holds ``TAPS+3`` samples (27 at 24 taps). Using ``x(n-k)`` instead would pair tap ``k`` with the
error of another alignment, and the loop would not converge.

The pass is accepted if ``(metric >>> 2) <= ACCEPT_LIMIT``. Write-back then covers all
tap words of the pair:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - tap
     - working
     - accepted
     - energy
   * - unpruned, pass accepted
     - ``w_k``
     - ``w_k[13:4]``
     - ``E`` of the new accepted value
   * - unpruned, pass rejected
     - ``w_k``
     - unchanged
     - unchanged
   * - pruned
     - unchanged
     - unchanged
     - unchanged

The capture buffer is released once its last word has been read. After an accepted pass
the LMS asks the loader to copy the pair's set into its FIR, where it is applied at most
134 cycles after ``STATUS`` bit 13 falls. ``PASSES`` counts passes and accepted passes,
``METRIC`` holds the last ``metric >>> 2`` and ``PASS_CYCLES`` the length of the last pass.
As an example, the default ``ACCEPT_LIMIT`` of 1,024 accepts a pass at 24 taps whose mean
error magnitude over the 233 symbols is about 17.6 output LSBs or less.

Pass length
~~~~~~~~~~~

The pass must fit in ``256 x TAPS / 4`` cycles. It takes ``TAPS-1`` fill cycles, then
``256-(TAPS-1)`` symbols and two drain slots of ``G`` cycles each, plus the pipeline
delay ``P`` (capture read latency and lane stages, about 7 cycles).

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 20 20

   * - ``TAPS``
     - ``G``
     - cycles without ``P``
     - bound
     - room for ``P``
   * - 12
     - 3
     - 11 + 247 x 3 = 752
     - 768
     - 16
   * - 16
     - 4
     - 15 + 243 x 4 = 987
     - 1,024
     - 37
   * - 20
     - 5
     - 19 + 239 x 5 = 1,214
     - 1,280
     - 66
   * - 24
     - 6
     - 23 + 235 x 6 = 1,433
     - 1,536
     - 103
   * - 26
     - 7
     - 25 + 233 x 7 = 1,656
     - 1,664
     - 8

At 24 taps a pass takes about 1,440 cycles, 96 cycles (6%) inside the bound. At 26 taps
the seventh lane cycle leaves only 8 cycles for ``P``, so that size is allowed only while
``P`` stays at 8 cycles or less. The RTL takes ``P`` = 6, so a pass at 26 taps is 1,662
cycles, 2 inside the bound, as the bench reads from ``PASS_CYCLES``. The store reads before the fill and the write-back after
the drain are outside the count. With them, passes back to back start every 1,744 cycles, so
with the LMS serving four pairs in turn each pair gets a pass once in about 44 us.

Without the back-to-back fill, the line would first have to be filled at one word per
symbol slot, which costs about 100 cycles more and overruns the bound.


Coefficient store
=================

The 64x64 single-port SRAM holds 16 words per pair. Word ``16p+i``, for ``i`` below
``TAPS/2``, holds the records of taps ``2i`` (bits 31:0) and ``2i+1`` (bits 63:32). The
remaining words of a pair (4 at 24 taps, 3 at 26) are reserved. They are written 0 after
reset and are free for the register port.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - record bits
     - field
     - format
   * - 31:18
     - working
     - 14 bits, 12 fraction bits
   * - 17:8
     - accepted
     - 10 bits, 8 fraction bits
   * - 7:0
     - energy
     - 8 bits unsigned

After reset the store writes all 64 words, one a cycle, with the record {4096, 256, 0} at
``MAIN_CURSOR`` of each pair and 0 elsewhere, then reports ready (``STATUS`` bit 12). The
FIR registers reset to the same set, so the decision-directed loop starts from a filter
that passes the signal through.

One access is granted a cycle, in fixed priority: initialisation, LMS, loader, prune
controller, register port. A client may hold its request for back-to-back accesses. Read
data comes two cycles after the grant, from the DOUT register. All writes are whole words,
so the mask inputs are tied high.

The loader keeps one pending request per pair, from the LMS after an accepted pass or from
a write to ``LOAD``. A request for a pair that is already pending merges with it, and a
request during that pair's load stays pending, so the newer set follows. Pending pairs
are served lowest first. A load reads the pair's ``TAPS/2`` words, writes each pair of
accepted coefficients into the FIR's shadow registers and ends with one commit.


Margin monitor
==============

Each pair has a two-port 256x16 SRAM. Address bit 7 selects the half. One half counts the
slicer errors of the current window while the other, closed at the last swap, is read out
and cleared.

Histogram pipeline
~~~~~~~~~~~~~~~~~~

Each ``slc_valid`` of the pair is one symbol, paired or not. While a window is open, each
symbol adds one to its bin through four stages:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - action
   * - M0
     - bin register: ``b = clamp(e, -64, 63) + 64``, and the tail flag
       ``|clamp(e, -64, 63)| >= TAIL_LEVEL``
   * - M1
     - read bin ``b`` of the counting half on port B
   * - M2
     - macro access, the DOUT register takes the count
   * - M3
     - same-bin forwarding and 16-bit increment, written on port A at the end of the cycle

A count is written two cycles after it was read, so the read of a symbol misses the writes
of the two symbols before it. M3 therefore takes the count written in either of the two
previous cycles when the address matches, in preference to the DOUT value, and adds one.
The compare is made a cycle early, so M3 holds only the select and the 16-bit increment,
and both stay in one cycle. Each tail flag adds one to the tail count.

Windows and guard
~~~~~~~~~~~~~~~~~

A window is exactly 2,048 counted symbols. After the 2,048th the window closes and
further symbols are not counted. The halves swap as soon as the readout of the other half
has finished, which is normally long done. At the swap:

* ``warn = tail > WARN_LIMIT`` and ``hold = tail <= HOLD_LIMIT``,
* the tail count goes to ``TAIL`` and ``WINDOWS`` counts up,
* the prune controller is told, and decides.

The next window starts with the first symbol after the prune controller has applied its
decision and a guard of 64 more symbols has passed, so each window is measured under one
mask. The guard has to cover the mask reaching the taps, the ``TAPS`` samples of the line
(26 at most), the FIR latency (5 cycles) and the slicer delay (16 cycles at most). That is 47
at most, even counting each cycle as a symbol, inside 64.

With the defaults (``TAIL_LEVEL`` 32, ``WARN_LIMIT`` 64, ``HOLD_LIMIT`` 8) an error of at
least 8 sample LSBs is in the tail, a window warns when more than 64 of its 2,048 symbols
(3.1%) are in the tail, and the margin holds with 8 or fewer (0.4%).

After reset both halves are cleared, all 256 words in 256 cycles, and the first window
starts in half 0 without a guard, with the first symbol after the clear.

Readout
~~~~~~~

The closed half is read on port B, one bin in each cycle where M1 has no symbol, and each
bin is cleared on port A two cycles later, where M3 has no symbol either. A free read slot
therefore always has a free write slot two cycles later, and a clear never meets an
update. The readout gives the lowest and highest non-empty bins (``SPREAD``) and the
largest count (``PEAK``).

The readout needs 128 free slots. At 25 valid cycles in 32, a window of 2,048 symbols lasts
2,621 cycles and leaves 573 free ones, so the readout ends about 585 cycles, 22%, into the
next window.


Prune controller
================

The controller owns each pair's prune mask. It starts on a pair once the LMS has accepted
``ARM_PASSES`` passes of it (default 2) since reset or since the pair was last armed, so
the energies it ranks come from trained coefficients.

Decisions
~~~~~~~~~

Every swap of a pair gets exactly one decision. Swaps of different pairs queue, one
pending per pair, and are served in pair order. For each, the controller reads the pair's
energies from the store and applies the first row that matches:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - condition at the swap
     - decision
   * - warning set
     - Restore ``ceil(n/2)`` of all ``n`` pruned taps, whichever batch they came from: first
       each pruned tap beside the main cursor (``MAIN_CURSOR-1`` and ``MAIN_CURSOR+1``), then
       the highest-energy others, the lower tap index first on equal energy. When both cursor
       sides are pruned and ``n`` = 2, both are restored. With ``n`` = 0 there is no change.
   * - margin holds, ``CTRL.prune_enable`` set, pair ready, not settled, no timeout
     - Prune, as one batch, every eligible unpruned tap whose energy is below
       ``ENERGY_LIMIT``.
   * - otherwise
     - No change.

A tap is eligible unless it is the main cursor or has been restored since the pair was last
armed. A restored tap therefore never cycles between pruned and restored. Clearing
``CTRL.prune_enable`` stops new pruning only, and restores still act.

The cursor sides come back first whatever their energy, because they cancel the first pre-
and post-cursor, where most channels leave their largest residual. Revision A1 also keeps
them in use at the FIR while the warning is set. Left pruned behind stronger taps, they
would give one good window after each restore, the warning would clear, the override would
end and the margin would fall again, so that the restores came only every second window.

Each pair is in one of four states, shown in ``PAIR_STATE``: waiting (fewer accepted
passes than ``ARM_PASSES``), ready, searching and settled. A decision that changes the mask
starts or continues a search. A decision without change during a search settles the pair.
A settled pair prunes nothing more, but a restore starts a new search, after which pruning
may resume. A restore while the pair is waiting starts a search too, and the pair prunes only
once it has ``ARM_PASSES`` accepted passes. A write to ``ARM`` clears the pair's restored
taps, its pass count, its search and settled state and its timeout, and keeps the mask.

Timeout
~~~~~~~

The timeout counts changing decisions. The first change of a search starts the count at 0,
and each further change adds one. When the count reaches 8 the timeout sets. A decision
without change ends the search and stops the count, and the next change starts it again at
0. The timeout thus fires when eight windows after the first change of a search have all
ended in another change. The timeout level is shown in ``STATUS`` and ``PAIR_STATE``, with
the count. It blocks new pruning only, so restores continue, and it stays until ``ARM`` or
``rst_n``.

Timing in windows
~~~~~~~~~~~~~~~~~

A window step is the 2,048 symbols of the window, the decision and the 64-symbol guard. One
pair's decision takes at most 341 cycles, since the ranking scans the pruned taps once for
each tap it restores. With all four pairs queued, a decision is applied at most 1,481 cycles
after its swap, and 13 cycles later for each ``LOAD`` that the host writes meanwhile. At
125 MS/s a window step is about 17 to 19 us, and up to about 26 us with four pairs queued.

A pair settles within one batch window, at most ``ceil(log2(TAPS-1))`` halving windows and
one window without change, so 7 windows at 24 or 26 taps. Each restore takes ``ceil(n/2)``
taps or more, the cursor sides among them, so a warning leaves at most ``floor(n/2)`` taps
pruned whatever the energies. The bound holds in revision A1 too. A restore leaves neither
cursor side pruned, and taps are pruned only without a warning, so the override never acts
in a counted window, and each window is measured with the same taps in use as in A0. The
timeout needs 9 changing decisions in a row, so a search that only prunes once and then
restores does not reach it.

Worked example
~~~~~~~~~~~~~~

At 24 taps, take a channel close to the main cursor alone, where all 23 other taps end up
below ``ENERGY_LIMIT``, and let each window after the batch end with a warning. Window 0
is the first window in which the pair is ready and the margin holds.

.. list-table::
   :header-rows: 1
   :widths: 10 18 26 12 14 10 10

   * - window
     - flags at its end
     - decision
     - pruned after
     - restored since arm
     - count
     - state
   * - 0
     - hold
     - prune 23
     - 23
     - 0
     - 0
     - searching
   * - 1
     - warn
     - restore 12 of 23
     - 11
     - 12
     - 1
     - searching
   * - 2
     - warn
     - restore 6 of 11
     - 5
     - 18
     - 2
     - searching
   * - 3
     - warn
     - restore 3 of 5
     - 2
     - 21
     - 3
     - searching
   * - 4
     - warn
     - restore 1 of 2
     - 1
     - 22
     - 4
     - searching
   * - 5
     - warn
     - restore 1 of 1
     - 0
     - 23
     - 5
     - searching
   * - 6
     - warn or hold
     - no change
     - 0
     - 23
     - 5
     - settled

The pair settles after seven windows with the count at 5, three short of the timeout. In
window 1 taps 2 and 4 come back with the 10 strongest of the other 21 taps, and after that
the taps with the highest energy come back first. If, for instance, taps 7 and 9 are the
last two pruned with the same energy in window 4, tap 7 is restored.

In the usual case the warning clears sooner. If window 3 ends with the tail between
``HOLD_LIMIT`` and ``WARN_LIMIT``, its decision makes no change and the pair settles with
5 taps pruned. If, on the other hand, the margin keeps swinging, so that batches and
restores alternate for nine decisions, the timeout fires and pruning stops until the pair
is armed again.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 30 30

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``mclk``
   * - func
     - 0
     - 0
     - 6.25 ns (160 MHz), the PHY's DSP clock
     - 40 ns (25 MHz), asynchronous to ``clk``
   * - shift
     - 1
     - 1
     - 40 ns
     - 40 ns, from the same tester clock
   * - capture
     - 1
     - 0
     - 40 ns
     - 40 ns, from the same tester clock

Clock uncertainty is 3% of the period for setup (0.19 ns on ``clk``, 1.2 ns at 40 ns) and
50 ps for hold. Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow
and fast corners. There are no generated or divided clocks and no clock multiplexers.
Capture mode is a stuck-at capture at the 40 ns test clock.

Only the register port crosses between the clocks:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - signal
     - from
     - to
     - method
   * - request level
     - ``mclk``
     - ``clk``
     - ``ffe_sync``
   * - address, direction, write data
     - ``mclk``
     - ``clk``
     - held by the front end for the whole transfer, taken once the synchronised request
       is high
   * - acknowledge level
     - ``clk``
     - ``mclk``
     - ``ffe_sync``
   * - read data
     - ``clk``
     - ``mclk``
     - held from before the acknowledge until the request falls, taken once the
       synchronised acknowledge is high
   * - core status (``core_up``)
     - ``clk``
     - ``mclk``
     - ``ffe_sync``

Each crossing is constrained with ``set_max_delay -ignore_clock_latency`` of one period of
the destination clock and ``set_false_path -hold``. The core reset reaches ``mclk`` through
its own reset synchroniser (``u_mgmt_core_rst_sync``, input ``rst_n``), which clears every
``mclk`` flop of the register port except the pin registers: the handshake state, ``req_m``,
the payload, ``reg_ack``, ``reg_rdata`` and the acknowledge and core-status synchronisers, all
at the same instant. The management reset clears only ``reg_ack`` and ``reg_rdata`` at once
(through ``u_mgmt_rst_sync``); it reaches the handshake state and ``req_m`` as a level through
a two-flop synchroniser with no reset of its own (``u_mgmt_run_sync``), which clears them at
``mclk`` edges, and it leaves the payload as it is. The core's copy of the payload is cleared by
the core reset. So no flop takes as data a signal that a reset which does not clear that flop
changes asynchronously, the first flops of synchronisers aside: the ``mclk`` flops against
``rst_n``, the ``clk`` flops against ``mrst_n`` and the ``mclk`` flops against ``mrst_n`` in
full, and the ``clk`` flops against ``rst_n`` for the signals that they take from ``mclk`` flops
(``make rdc-check``). In particular the payload never changes while the core may be copying it.
The management side learns that
the core is out of reset from ``core_up``, a ``clk`` flop that is cleared by the core reset
and sets in the first cycle after it.


Resets
======

Both resets are active low and asserted asynchronously. Each is released through an
``ffe_rst_sync``, two flops in the reset's clock, so the logic leaves reset two edges after
the pin rises. Both clocks must run while a reset is low and when it is released. In
``test_mode`` the reset synchronisers are bypassed and the pins drive the flops' reset inputs
directly; ``u_mgmt_run_sync`` is two scan flops like any other.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_n`` alone
     - 20 ``clk`` cycles and 3 ``mclk`` cycles
     - All ``clk`` flops: pin registers, FIR (coefficients to +1.0 at ``MAIN_CURSOR``,
       sums, products and prune bits to 0), capture, LMS, store arbiter, prune controller,
       margin monitors, the register file with all registers at their reset values and its
       copy of the payload, and ``core_up``; not the read data ``rdata_c``, which only
       ``reg_rdata`` takes and the core reset clears, nor C0's FIR product registers (section
       "Revision C0"). After release the store and both histogram halves are initialised
       again. On ``mclk``, through its own synchroniser, the register port's handshake
       state, payload, ``reg_ack``, ``reg_rdata`` and the acknowledge and core-status
       synchronisers; the pin registers keep running. A request that the host still holds
       is taken again from them once ``core_up`` has reached ``mclk``, and carried out
       once.
   * - ``mrst_n`` alone
     - 3 ``mclk`` cycles
     - ``reg_ack`` and ``reg_rdata`` at once, through ``u_mgmt_rst_sync``. The handshake
       state and ``req_m`` at the third ``mclk`` edge after the pin falls, and at every edge
       until two edges after it rises, through ``u_mgmt_run_sync``; no request is accepted
       in that time. The pin registers, the payload, the acknowledge and core-status
       synchronisers, the data path and the registers keep running and keep their values. A
       transfer in progress gets no acknowledge; one that the core has taken is carried out
       once.
   * - both
     - as ``rst_n``
     - Everything. The front end accepts its first request once ``core_up`` has reached
       it.

The lengths come from the handshake. While ``rst_n`` is low, ``core_up`` is 0, and the
front end must see that through its two-flop synchroniser before the core comes back, so
that it can never pair a request with an acknowledge from before the reset. ``core_up``
must therefore stay low across at least one full ``mclk`` period and the synchroniser's two
edges. We take 3 ``mclk`` cycles (120 ns). The figure
of 20 ``clk`` cycles (125 ns) is the same time counted in the other clock, so the rule holds
whichever clock the reset source counts. For ``mrst_n`` the core side must see the request
level fall, which it does within three ``clk`` cycles of ``req_m``; the front end accepts no
new request, and so does not change the payload, for at least two ``mclk`` cycles after it
clears ``req_m``. The 3 ``mclk`` cycles (19.2 ``clk`` cycles) are set by the front end's
synchronisers: a low level that long is seen by at least two edges of ``u_mgmt_run_sync``.

Memory contents survive a reset. The store and the histograms are rewritten after each
core reset before first use, and the capture buffers are only read after a new burst has
filled them, so no old content is ever used. The behaviour of each reset at the ports, with
requests that meet it, is in the interface specification, section Resets.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 38 8 20 34

   * - macro
     - count
     - size (um)
     - use
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 8
     - 236.8 x 118.78
     - capture, two per pair
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 4
     - 419.95 x 136.97
     - histogram, one per pair
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - 784.48 x 64.36
     - coefficient store

The macro area is 8 x 28,127.1 + 4 x 57,520.6 + 50,489.1 = 505,588 um2.

Clock to DOUT is 5.07 to 5.21 ns at the slow corner, 5.3 to 5.5 ns with the 5% derate.
Of the 6.25 ns period, 0.19 ns goes to uncertainty, which leaves about 0.56 ns for the
wire and the setup of the next register. Each DOUT therefore goes straight into a register
beside its macro, one register per macro, and any selection between memories is made a
cycle later. The clock must not reach a macro later than its DOUT register.

Macro inputs have large hold times at the slow corner: address up to 0.85 ns, data and
mask of the 64x64 about 1.1 ns, data of the 2P about 0.8 ns. Hold delay is planned on each
kind of input, and mask inputs are tied high, since all writes are whole words. The
wrappers tie ``A_DLY`` and ``B_DLY`` to 1 and the BIST inputs to 0. Signal pins are on
Metal2 along the bottom edge of each macro, and the supply pins are upright Metal4 stripes.
The macros block Metal1 to Metal4, so only Metal5 crosses them.


Floorplan
=========

The outline is fixed at RTL freeze, from the routed design of the first full pass (see the
end of the next section). The sizes below are those of the first floorplan, at ``TAPS`` = 24.

Size
~~~~

We estimate about 80,000 logic cells and 9,800 flops, 1.5 to 1.7 mm2 of cells with scan
and spares. The requirement sets the die twice as wide as tall at 62% utilisation with the
keep-out excluded, and the keep-out takes 0.2 x 0.3 = 6% of the die. At 1.6 mm2 of cells,
the 2.11 mm2 of cells and macros need 3.40 mm2 outside the keep-out, so 3.62 mm2 in all,
which gives 2,690 x 1,345 um. We round this to **2,700 x 1,350 um**.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - figure
     - value
   * - die
     - 2,700 x 1,350 um = 3.645 mm2
   * - core, taken 10 um inside the die on each side (the margin is at most 10 um)
     - 2,680 x 1,330 um = 3.564 mm2
   * - keep-out (die corner to 540, 405)
     - 540 x 405 um, of which 530 x 395 um = 0.209 mm2 in the core
   * - core outside the keep-out
     - 3.355 mm2
   * - cells and macros at 62%
     - 2.080 mm2
   * - of which macros
     - 0.506 mm2 (15% of the usable core)
   * - standard cells at 62%
     - 1.575 mm2
   * - sign-off's ``utilisation_pct`` at 62%
     - 2.080 / 3.564 = 58.4%

The requirement's utilisation is (standard cells, spares included, fill and decap
excluded, plus macros) over (core area minus keep-out). Our script measures it.
Sign-off's ``utilisation_pct`` counts the keep-out in the core, so it reads 0.94 times the
requirement's figure, about 58%. Both are reported. At 1.5 mm2 of cells the same die would
be at 60%, and at 1.7 mm2 at 66%, which is why the outline waits for RTL freeze. The core margin, at most 10 um, is set in the
floorplan script, because a larger default margin would raise the requirement's figure by
about 2.5 points.

As built at 26 taps, the placed design holds 1.486 mm2 of standard cells, spares included.
The first full pass therefore used a die of 2,640 x 1,320 um, which read 61.8% on the placed
design by the requirement's figure. The clock tree, repairs, port buffers and antenna diodes
brought its routed design to 1.534 mm2 of cells and 63.3%.

At RTL freeze the outline was sized from that routed design: with 2.040 mm2 of cells and
macros, a die of **2,670 x 1,335 um** (3.564 mm2) has a core of 2,654.88 x 1,319.22 um
(5,531 sites by 349 rows) and 3.296 mm2 of it outside the keep-out, which puts those cells at
61.9%. The keep-out is 534 x 400.5 um at this size. The rebuilt design reads 60.8% placed
and 62.3% finished by the requirement's figure, and 58.6% finished by sign-off's
(``make checks`` and ``make checks-final`` on commit f45ee49). The checks hold the finished
design to 62% within half a point, and the placed design between 59.5% and 62%.

Regions
~~~~~~~

::

    y=1350 +-------------------------------------------------------------------+
           | reg port, mclk    | MGN0 2P  | MGN1 2P  | MGN2 2P  | MGN3 2P  |   | north row
           |                     margin logic, timeout                         |
           |- - - - - - - - - - - - - - - - - - - - - - - - - - - - - - - - - -|
     afe   | FIR pair 0: tap 23 ........................................ tap 0 | dfe, slc
     pins  | FIR pair 1                                                        | pins
           | FIR pair 2                                                        |
           | FIR pair 3                                    prune, loader       |
     y=405 |- - - - - -+- - - - - - - - - - - - - - - - - - - - - - - - - - - -|
           | keep-out  | capture row B (pins down)  | LMS, store arbiter       |
           | 540 x 405 |   capture logic channel    |                          |
       y=0 |           | capture row A (pins up)    | 64x64 store (pins up)    |
           +-------------------------------------------------------------------+
          x=0        x=540                                                 x=2700

* Keep-out. x 0 to 540, y 0 to 405 of the die, for the AFE trim fuse bank. Placement and
  routing blockages on every layer, and no grid.
* FIR band. Four strips across the full width above the keep-out, from y = 405 to about
  1,100, so about 175 um each. Each strip has its pair's ``afe_`` pins level with it on the
  west edge and its ``dfe_`` and ``slc_`` pins level with it on the east edge. The prune
  controller and the loader sit at the east end, beside the cursor taps.

  The strips fix the pins only: the placer is not held to them, and it spreads each pair's
  taps over the band by their connections. In the A0 build of commit 518da41 the clock gates
  of taps 2 and 4 lie at about (960 to 1,120, 1,060) um for pair 0, (2,515, 640 to 785) um
  for pair 1, (830 to 1,000, 835 to 850) um for pair 2 and (1,845 to 2,010, 175 to 195) um
  for pair 3, and the prune controller's warning copies at (2,150 to 2,180, 675 to 695) um.
  Revision A1's cursor override is built with that in view (section "Cursor override").
* North row. The four 2P macros flush with the north edge, orientation R0 so that their
  pins face south, at least 40 um apart. They take 4 x 419.95 + 3 x 40 = 1,800 um, which
  leaves about 900 um in the north-west for the register port, the ``mclk`` logic and the
  ``reg_`` pins. The margin logic lies below the macros, between them and the FIR band.
* South region, east of the keep-out and up to y = 405. The eight capture macros in two
  rows of four facing each other across a channel of about 120 um that holds the capture
  logic. The two rows and the channel take 2 x 118.78 + 120 = 358 um of the 405 um. The
  64x64 store sits flush with the south edge in the south-east, orientation MX so that its
  pins face north, under the LMS and the store arbiter. The capture rows (947 um plus
  spacing) and the store (784 um) use about 1,730 of the 2,160 um east of the keep-out.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 20

   * - edge
     - ports
     - pins
     - place
   * - west
     - ``afe_valid[3:0]``, ``afe_data[31:0]``, ``clk``, ``rst_n``
     - 38
     - above the keep-out, each pair level with its strip
   * - east
     - ``dfe_valid[3:0]``, ``dfe_data[39:0]``, ``slc_valid[3:0]``, ``slc_dec[31:0]``,
       ``slc_err[31:0]``
     - 112
     - 28 per pair, level with its strip
   * - north
     - ``reg_*``, ``mclk``, ``mrst_n``
     - 45
     - north-west, beside the register port
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - 18
     - east of the keep-out, clear of the macros

Each data input is captured, and each data output launched, by a register placed at its
pin with no logic in between.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

The grid has three layers: Metal1 followpins on the standard-cell rows, horizontal Metal5
straps over the macros (crossing their Metal4 supply pins) and over the cells where the
drop needs them, and vertical TopMetal1 straps, which are the block's supply pins. The chip
meets them with TopMetal2 straps. Nothing of the block is on TopMetal2. The static drop
must stay within 3% of the supply on each rail, measured from the TopMetal1 pins. Signals
use Metal1 to Metal5 only, and over the macros only Metal5.


Clock tree
==========

There is one tree for ``clk`` and one for ``mclk``. The ``clk`` tree drives all macros,
the FIR, LMS, store, prune, margin and register-file flops, about 9,800 sinks with the
spares, entering from the west edge. The per-tap clock gates of the FIR are part of it. The
``mclk`` tree drives the register front end, about 60 flops.

Three rules shape the trees:

* No net, clock nets included, drives more than 8 loads. For the ``clk`` tree that means
  at least five buffer levels, since 8^4 = 4,096 is below 9,800.
* A macro's clock pin must not arrive later than the clock of its DOUT register, because
  the DOUT path has only about 0.56 ns before setup.
* The port registers of each edge are balanced to the tree's mean arrival, since the port
  budgets count from the mean clock arrival at the registers.

After the tree is built the constraints are read again with the propagated clocks, and
timing is repaired.


Scan and spares
===============

All flops, spares included, are scan flops (``sg13g2_sdfrbpq_1``). The flops are stitched
into 8 chains after global placement, in placement order, with lengths equal within 1%.
With about 10,300 flops, spares included, the chains are about 1,290 long, so one load at
the 25 MHz shift clock takes about 52 us. Where a chain passes from an ``mclk`` register to a ``clk``
register, a lockup latch (``sg13g2_dllrq_1``) is inserted, because the two trees are
unbalanced against each other in shift. Clock gates take ``scan_en`` on their test enable,
so gated flops shift too. In ``test_mode`` the reset synchronisers are bypassed. The
RTL ties ``scan_out`` low and the flow connects the chains. A gate-level simulation of
ours shifts a pattern through each chain.

A spare cluster holds 2 scan flops (D tied low, clock on a ``clk`` leaf, in a chain) and
9 gates: NAND2, NOR2, AND2, OR2, XOR2, MUX2, two inverters and a BUF_4, about 218 um2 in
all. Clusters are inserted after global placement and before the chains are stitched, so
the spare flops are in the chains and the chains stay balanced. They stand on a grid of
120 um. A point that falls on a macro, its halo or the keep-out moves to the nearest free
row. More clusters go at the cursor taps of each FIR strip and beside the register port,
where the metal-only changes below need them. Port buffers are inserted before the clusters, and then
clusters are added wherever a cell, or a point of a row (every 20 um), lies more than 85 um
from one, so that buffers that repair and the clock tree add later stay within reach. A
place that no cluster can reach within 85 um (the tops of the channels between the north
histogram SRAMs in the requirements' outline) gets a placement blockage 20 um around it, so
that no later buffer lands there. B0 and C0 also fix one cluster in the channel of the scan
pins before global placement, where legal placement would move a grid cluster out.

The grid sets the coverage. No point of a 120 um square is farther than
120 / sqrt(2) = 85 um from its nearest corner, which leaves 15 um for points moved off the
macros against the limit of 100 um. A grid of 120 um has about 270 points on the die, which
give about 60,000 um2, 3.8% of 1.6 mm2, against the limit of 2%. Our script measures the
coverage and the share before detailed placement and on the final database.


Metal-only revision A1
======================

A1 adds the two changes below to the finished A0 design by a metal-only change. A0's RTL and
scripts stay as they are, so that make rebuilds A0. The A1 RTL is a patch, ``eco/a1.patch``,
which make applies to a copy of the A0 RTL in the A1 build folder (it changes ``ffe``,
``ffe_fir`` and ``ffe_regs_file``); ``make bench-a1`` runs every bench run on that copy with
``+revision=A1``. The change itself is a script on A0's finished database (routed, hold
repaired and filled), ``eco/a1_eco.tcl``, run by ``make a1``:

* New logic comes only from the placed spare clusters. No cell is added, removed, moved or
  resized, and placement, fill, the layers below Metal1 and the clock tree stay as in A0. The
  script stops with an error if any of that does not hold.
* Spares are found by query: a gate or flop of a cluster whose inputs are all still on the
  cluster's tie cells is free, and each new gate takes the free spare of its kind nearest to
  the cells it connects.
* Only the nets whose pins changed lose their wires and are routed again, on the signal
  layers Metal2 to Metal5 (Metal1 for pin access), followed by the antenna check; the router
  may shift short pieces of neighbouring nets to make room, and the script lists every other
  net whose wires changed.
* Every scan input keeps the register and polarity that it had in A0, traced through
  buffers and inverters before and after the change; a buffer or inverter of a prune bit that
  also feeds a scan input stays on the register.
* No net may pass the cells' fanout limit of 8: a net that already drives 8 loads hands its
  nearest load and the new gate to a spare buffer. The script stops on any slew, load or
  fanout violation after its own extraction.
* The script writes the list of spares used, which is kept in ``doc/a1_spares.rst``.

The A1 netlist is proved equal to the A1 RTL, A1 is signed off on the same targets with A0's
finished design as its frozen start (``signoff/ffe_a1.toml``), and an XOR of every layer
below Metal1 between the two GDS files (``make a1-xor``) must be empty.

Cursor override
~~~~~~~~~~~~~~~

While a pair's margin warning is set, its two taps beside the main cursor, taps 2 and 4,
are never pruned. For those taps the prune bit seen by the clock gate and the product
clear becomes ``prune & ~warn_p``, about 12 gates over the four pairs. ``warn_p`` is taken
from the prune controller's registered copy (``u_prune.warn_q``), not from the margin
monitor. The plan put that copy within about 150 um of the cursor taps; in the placed A0
design the placer spread the pairs' taps over the FIR band (see "Regions"), and the clock
gates of taps 2 and 4 lie 0.37 to 1.56 mm from the copies. The ECO therefore puts each AND
gate beside the tap's prune register, where the prune bit's own wire to its loads starts, and
the warning reaches the gates through a spare inverter, with a spare ``buf_4`` at the copy when
the prune registers are more than 300 um away. The path must meet the clock gate's setup and
the slew and capacitance limits. The mask registers, and so ``MASK_LO`` and the LMS, still
see the prune bit itself, and the prune registers stay in their scan chains.

Since a restore takes the pruned cursor sides first, the override acts from the swap of a
warning window until its decision has reached the taps, which is inside the guard, and never
in a counted window.

Timeout status bit
~~~~~~~~~~~~~~~~~~

A sticky, write-one-to-clear prune-timeout bit at ``EVENT`` bit 0, which A0 reserves and
reads as 0. It is set in each cycle in which any pair's timeout level is 1, taken where
those levels reach ``u_regs`` for ``STATUS``. Writing 1 clears it, but it sets again at
once while a timeout is still on, so the host arms the pair first and then clears the bit.
In the ECO the bit is a spare flop beside the register file, reset by the core reset like its
neighbours and kept in its scan chain; the address decode, the write strobe, the set and
clear, and the read through the first read stage (``global_word_q[0]``, which A0 loads with 0
on an ``EVENT`` read) are spare gates.


Revision B0
===========

B0 is the next all-layer stepping. It keeps A1's function exactly (every port, register and
reset behaviour, and the bench with ``+revision=A1`` passes on it unchanged) and brings the
power at the sustained workload down from A1's 148.17 mW to at most 125.9 mW. Most of A1's power
is clock: a scan flop that is clocked in every cycle takes about 6 uW whatever its data, and
7,478 of A1's 12,341 flops hold their value through a multiplexer while clocked in every cycle.
B0 stops the clock of such banks with clock gates and turns the pairing delay line into a
circular buffer.

The B0 RTL is A1's RTL with one more patch, ``b0/power.patch``, which make applies to a copy
in ``build/ffe_b0`` (``make b0-rtl``), so ``rtl/`` and ``eco/`` still rebuild A0 and A1 exactly.
``make b0`` takes it through the A0 flow, with the signal pins placed where A1 has them
(``flow/pins_a1.tcl``, written from A1's finished layout by ``make pin-placement``). The
outline, keep-out, macros and their places, grid and supply pins come from the same floorplan
script, so B0 drops into A1's place in the chip.

Clock gates
~~~~~~~~~~~

Every gate is an ``ffe_cg`` with its test enable on ``scan_en``, so in shift every gated flop
is clocked and in capture the gates see their functional enables. Each gate's enable is its
bank's enable or the core reset, so while the core reset is asserted every gated flop sees clock
edges like the flops of the running clock. That matters to a simulator that starts in two
states, where a reset that is low from time zero has no falling edge, and a flop whose clock is
stopped would never take its reset value (see "Found later: gated flops in a reset from time
zero" in the design review). Each enable is a decode of
registers of the same module, mostly of one register stage that already served the bank
(``load_wr_q`` and ``load_index_q`` of a tap group, the store's read valid, the state of the
LMS), so it settles early in the cycle. The latch of the gate then needs it before the gate's
own clock rises, which is the insertion delay of the tree above the gate, about 2.1 ns, not the
period. A gate drives at most 8 flops directly. A larger bank gets its own subtree, which the
tree builder makes below the gate with the same fanout limit.

.. list-table:: Clock gates of B0 (TAPS = 26)
   :header-rows: 1

   * - bank
     - gates
     - flops
     - enable
   * - tap sum register
     - 104
     - 2,164
     - the valid of the tap group's products
   * - shadow coefficients of a store word (two taps)
     - 52
     - 1,040
     - the group's coefficient write to that word
   * - active coefficients of a store word (two taps)
     - 52
     - 1,040
     - the commit of the word's tap group
   * - pairing buffer entry, low and high part
     - 168
     - 756
     - the entry is the one being written
   * - LMS coefficient ring of a lane
     - 4
     - 364
     - the ring shifts
   * - LMS sample line and decisions
     - 1
     - 240
     - the line shifts
   * - LMS write-back word
     - 1
     - 64
     - the merge state takes the read word
   * - LMS pass results of a pair
     - 4
     - 128
     - the pass of that pair finishes
   * - prune energies of a store word
     - 13
     - 233
     - the store returns that word to the prune controller
   * - prune mask of a pair
     - 4
     - 104
     - a decision for the pair is applied
   * - restored taps of a pair
     - 4
     - 100
     - a decision under warning, or an arm
   * - window statistics of a pair
     - 4
     - 112
     - the histogram halves swap
   * - readout results of a pair
     - 4
     - 120
     - the readout of the closed half finishes
   * - register-file control registers
     - 1
     - 83
     - a register write
   * - register-file store data
     - 1
     - 64
     - a register write, or store read data
   * - register-file read words
     - 1
     - 33
     - the select step of a read

The product gates of A0 (104 gates, 1,872 flops) keep their enable as in A1. Synthesis drops the flops that never change (the restored bit of the main cursor, one energy
bit), which is why some counts are below the register widths.

Pairing buffer
~~~~~~~~~~~~~~

Each pair keeps the last 21 pin registers of its sample and valid in 21 entries written in turn
at a write pointer, instead of a 21-stage shift line. Entry ``(write - 1 - j) mod 21`` holds what
stage ``j`` of the line held, so the sample for a slicer delay ``L`` is read at
``(write - 5 - L) mod 21``. A second pointer runs 5 entries behind the write pointer, so the read
index is that pointer less ``L``, plus 21 if the difference is negative. A delay above 16 reads
nothing, as in A1. Every entry resets to zero with the core reset, so after a reset or a change
of delay the pairs and drops are those of A1 to the cycle. Only the entry being written is
clocked, which is 9 of the 189 flops of a pair.

Since the buffer's entries do not correspond one to one with the stages of A1's line, no
register-for-register proof covers ``u_in``. A unit testbench of ours (``make in-compare``)
drives A1's and B0's ``ffe_in`` from the same random stimulus and compares every output at every
clock edge from the first reset on. Both start from random register contents, the valids
alternate between dense and sparse traffic, ``slicer_delay`` is changed in traffic to every
value from 0 to 31, and ``rst_n`` is asserted and released at random points of the cycle. The
testbench fails if any delay value, paired or dropped output, or reset in traffic was not
exercised, and a copy of B0 whose read is one entry off must fail it (``make
in-compare-case``). The rest of B0 is proved equal to A1 with ``u_in`` as a black box and the
clock gates read as enables (``make b0-cross-equivalence``).

What stays ungated
~~~~~~~~~~~~~~~~~~

* The spare flops stay on running ``clk`` leaves, in their chains, as the spares need for a
  later metal-only change. Gating their two-flop clusters would also break the fanout rule above.
* Pin registers, pipeline stages, counters and state registers load in most cycles or are
  too small to pay for a gate. The tap sum registers load in 25 of 32 cycles at the sustained
  rate and were gated only after a measurement showed the gain (see the run record of B0).
* The register handshake's payload and read-data registers stay as in A1, because they are
  the destinations and sources of the ``mclk`` crossings.
* The LMS product registers and the select stage load in every cycle of a pass and are held
  at zero otherwise. Gating them would change what they hold between passes.


Revision C0
===========

C0 is the 180 MHz speed grade: B0's function, clock gates and pins, closed with the core clock
at 5.555 ns for chips whose DSP clock runs at 180 MHz. The pairs still deliver 125 MS/s, so a
valid comes on 25 of every 36 cycles there; the bench keeps its denser 25 of 32 cycles, and
since taps count valid samples, not cycles, the function is unchanged and the bench with
``+revision=A1`` passes on C0 as it is. The latency stays five edges from the ``afe_`` pins to
the ``dfe_`` pins: the chip's cancellers and ``SLICER_DELAY`` are set to it. No stage is added to
the FIR path and no multicycle path is added. ``mclk``, the test clock and the port budgets in
ns (west 2.5, slicer 3.1, DFE 2.8, register port 16) are those of B0, and the setup uncertainty
is 3% of the period rounded up, 0.1667 ns. The power budget is that of the chip's supply,
148.1 mW at the sustained workload, typical corner, functional mode.

The C0 RTL is B0's RTL with one more patch, ``c0/timing.patch``, which make applies to a copy
in ``build/ffe_c0`` (``make c0-rtl``); ``rtl/``, ``eco/`` and ``b0/`` stay as they are, so A0, A1
and B0 rebuild exactly. The patch changes only ``ffe_fir``. ``make c0`` takes it through the A0
flow with ``constraints/ffe_c0_func.sdc`` (B0's functional constraints with the period and
uncertainty above), A1's pins, the SRAM clock leads below and C0's placement hook
(``c0/place_hook.tcl``). The outline, keep-out, macros and their places, grid and supply pins
come from the same floorplan script, so C0 drops into A1's place in the chip, as B0 does.

Where the time goes
~~~~~~~~~~~~~~~~~~~

B0's finished design, read at the slow corner with sign-off's extracted wires under C0's
constraints, has 743 setup endpoints below zero: 329 tap products (S2), 126 tap sums (S3),
256 SRAM read registers (128 of the capture buffers, 64 of the store, 64 of the histograms),
29 in the LMS, and 3 others; the worst is -0.454 ns. The run record of C0 gives the table.
C0 meets the period as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - stage
     - what it holds at 5.555 ns
     - what C0 changes
   * - S1, broadcast
     - the sample from ``u_in``'s pin register to a copy beside every two taps: the longest wire
       of the pair, +1.62 ns of setup slack at slow on the finished design
     - one copy for every two taps instead of every six (13 copies a pair), so that S2
       starts beside its taps and S1 takes the longer wire
   * - S2, product
     - five partial products and their sum into the 18-bit binary product register
     - the active coefficient held as five radix-4 Booth digits, loaded at the commit
   * - S3, sum
     - one two-input add of 18 to 22 bits, from the next tap's sum register over the wire
       between neighbouring taps
     - none in the RTL; the product register stays binary, so S3 gains no logic
   * - S4, output
     - round, saturate, output register at the east pins on the balanced tree
     - none
   * - SRAM reads
     - the SRAM's access at slow (about 5.0 to 5.2 ns before derating) and the read
       register's setup
     - every SRAM clocked ahead of its read registers by a lead planned per SRAM kind
   * - LMS lane
     - the 8 x 14 lane product in one cycle
     - none: synthesis for 5.555 ns meets it, and the pass stays 1,662 of 1,664 cycles
   * - core reset
     - recovery from the synchroniser's second stage to every reset pin in the band
     - the synchroniser fixed at the centre of the FIR band; the product registers leave
       the reset

On the finished design of C0 (the run record of C0, build of commit de94652, slow corner, the
flow's extraction) the worst setup slack of each stage is: S1 +1.62 ns, S2 +0.12 ns, S3 +0.14 ns,
S4 and the other FIR paths +0.80 ns, the ``dfe_`` outputs +0.90 ns, the SRAM reads +0.20 ns
(capture), +0.30 ns (store) and +0.23 ns (histograms), the SRAM inputs +0.20 ns (a histogram's
increment), the LMS lanes +0.23 ns and the core reset's recovery +0.84 ns. Sign-off's own
extraction reads the block's worst setup at +0.077 ns, on a histogram's ``A_DIN``.

Booth digits of the active coefficient
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 10-bit coefficient ``c`` (two's complement, +1.0 = 256) is the sum of five radix-4 digits,
``c = d0 + 4 d1 + 16 d2 + 64 d3 + 256 d4``, each from -2 to +2. Digit ``i`` reads coefficient
bits ``2i+1``, ``2i`` and ``2i-1`` (bit -1 is 0) as ``-2 b(2i+1) + b(2i) + b(2i-1)`` and is held
in three flops, ``{negative, one, two}``:

.. list-table::
   :header-rows: 1

   * - bits 2i+1, 2i, 2i-1
     - digit
     - negative, one, two
   * - 000, 111
     - 0
     - 0, 0, 0
   * - 001, 010
     - +1
     - 0, 1, 0
   * - 011
     - +2
     - 0, 0, 1
   * - 100
     - -2
     - 1, 0, 1
   * - 101, 110
     - -1
     - 1, 1, 0

The shadow register of each tap keeps the binary coefficient as in B0, and the commit loads the
15 digit flops through the recoding, so the recoding lies on the shadow-to-active path, which
is loaded only at a commit and has most of a cycle. Each digit selects the sample, twice the
sample or zero (a 10-bit partial product), inverted where the digit is negative, with the
digit's one added at its weight, which completes the two's complement. The five partial
products and the five ones are summed into the product register, which is binary and 18 bits
wide, as in B0. The reset value of tap 3's digits is that of +1.0 (digit 4 = +1), of every other
tap zero.

The register port never reads the active registers: a coefficient is read back from the
coefficient store (``STORE_CMD`` read, the interface's section on the store), which holds the
binary value, as in A0 to B0. The digits are internal to the FIR and are not visible at any port.

Product registers without reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tap's product register is loaded in every cycle in which its sample copy's valid is set, or
cleared in a cycle in which the tap is pruned, and the tap's sum register reads it only in the
cycle after a valid. After a reset the first sum that reads a product register therefore reads
a value loaded after the reset. C0 takes the 1,872 product registers off the core reset, which
takes their load off the reset tree. The four-state reset test of C0's netlist
(``make c0-fourstate``), in which these registers start unknown, and the FIR comparison below,
in which they start random and the reset is asserted in traffic, show that no such value reaches
an output. The scan chains end on flops with a reset, so that no scan output shows a product
register before its first load: the stitching moves a chain's last flop with a reset to its end
where the end would be a product register (``::scan_end_with_reset``, set by C0's placement hook).

Tap order
~~~~~~~~~

The S3 wire runs from tap ``k+1``'s sum register to tap ``k``'s. With the timing-driven
placement each pair's taps lie in order along a path across the band, tap 25 first, with a
mean of about 70 um between neighbouring sum registers (``make c0-tap-order`` reports it on
the placed and the finished design). Fences that held each word's two taps in a slot of a
strip of their own, west to east, were tried at placement: they made the chain longer (about
2,540 um a pair against 1,780) and left 61 product and 61 sum endpoints failing against 0 and 1
(the run record of C0): a full-width strip spreads 26 taps over the core's width, while the
placer packs a pair's taps as closely as their area allows and already keeps them in order.
C0 therefore sets no fences.

SRAM clock leads
~~~~~~~~~~~~~~~~

The clock-tree stage keeps the SRAMs' clock pins off the tree while it is built and then hangs
each SRAM on a buffer of its own, whose input climbs the tree from the leaf of the SRAM's
earliest read register until the SRAM is clocked the planned lead ahead of that register
(``MACRO_CLOCK_LEADS`` in ``c0/c0.mk``): 0.60 ns for the capture SRAMs, 0.65 ns for the histogram
and store SRAMs, at the slow corner with placement estimates. Where the climb meets a clock
gate of a read bank, the SRAM's clock passes above the gate and stays on the ungated clock,
since a tap below the gate would stop the SRAM's clock in cycles without a read and lose its
writes; the lead is still measured to the read register on its gated leaf. The input paths pay
for the lead, the histogram's increment into ``A_DIN`` most. ``make c0-macro-clocks`` reports,
for every SRAM at the slow and fast corners, its clock arrival, the arrivals of its read and
write registers, the lead, and the worst setup into its read registers and setup and hold at
its inputs.

Read slack rises one for one with the lead, so the leads per kind leave read setup short where
the input paths have slack to spare. Each SRAM therefore takes a lead of its own
(``c0/sram_leads.tcl``, ``MACRO_CLOCK_LEAD_FILE``), set toward the lead where its read setup and
its input setup balance at the slow corner with maximum RC on the routed tree: the routed lead
plus half the difference of input and read slack, carried back to the tree stage's placement
estimate. The climb stops at the first net of the tree that reaches the lead, so the routed
lead follows the set lead in steps; the capture SRAMs reach no more than about 1.85 ns, their
tree's first net below the clock port, where their balance lies above that. The file's header
gives each setting and the report it came from.

Core reset
~~~~~~~~~~

No synchroniser stage can be added, since the bench accepts samples from the third edge after
``rst_n`` rises. The placement hook fixes the core reset synchroniser's two flops at the centre
of the FIR band, half way across the core between the capture and histogram SRAMs, and the
repairs buffer the reset net into a tree from there. Sign-off reports recovery at the slow
corner and removal at the fast corner.

Ports, clock tree and gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input and output registers stay at their pins on the balanced tree: an earlier branch for
the outputs would fail output hold at the fast corner and the port clock check. The tree is
built as in B0, with the fanout limit of 8 and a skew bound of 0.15 ns, and ``make c0-gates``
reports every clock gate's enable setup and the fanout and slew of every gated branch at the
slow and typical corners.

Spares
~~~~~~

The spare grid, the cursor-tap and register-file clusters and the clusters added for reach are
B0's. The eight scan inputs and other south-edge pins lie in the channel between the second and
third capture SRAMs, which a soft blockage keeps free of logic in global placement; legal
placement moved the grid's cluster out of that channel, and a scan-input buffer there lay
107 um from the nearest cluster in C0's first build. The placement hook therefore fixes one more
cluster in that channel before global placement.

The clusters of the grid, of the scan pins' channel and those added for reach are reduced
(``SPARE_CLUSTERS=reduced``) to the kinds that A1's change used: one scan flop, AND2, MUX2, OR2,
INV, BUF_4, NOR2 and NAND2, about 156 um2 with its tie cells against 254 um2 for a whole one. The clusters at
the register file and at the cursor taps stay whole (two scan flops and NAND2, NOR2, AND2,
OR2, XOR2, MUX2, two inverters and a BUF_4). Spares stay at least 2.5% of cell area with every
cell within 100 um of a cluster, so near every point of the die a metal-only change can build
from one reduced cluster: one flop (a register bit, a delay stage or a synchronised copy), any
two-input AND, OR, NAND or NOR, a 2:1 multiplexer, an XOR or XNOR from the MUX2 and the
inverter (the MUX2 selecting between a signal and its inverse), an inversion and a buffer for a
long wire; the seven gates compose into one function of up to four inputs, such as the gated
enables and the forced-off tap of A1's change. A larger change near one point takes the next
clusters, 120 um apart on the grid, with longer wires: a change of the size of A1's at the
register file (23 gates) is built from the whole clusters there.

Setup repair given back
~~~~~~~~~~~~~~~~~~~~~~~

Setup repair at placement, after the tree and on global routes sizes cells up and inserts
buffers until each path meets the period with a margin, and the later stages move the paths
again, so some of that area ends on paths with far more slack than they need. With
``SETUP_GIVEBACK=1`` each setup repair marks the cells that it inserted or resized, and before
detailed routing, on the global routes at the slow corner with maximum RC, every marked cell
whose worst slack through it and through its driver stays above a floor of 0.25 ns
(``setup_giveback_floor``) is sized back to its master before setup repair, or, if an inserted
buffer, taken out or sized to drive 1 (``flow/giveback.tcl``). A buffer whose removal would put
its driver over the fanout limit of 8 stays. Hold buffers, port buffers, the spares, the tree,
the SRAM clock buffers and the fanout, slew and capacitance repairs (the scan enable's, the
core reset's and the clock-gate enables' among them) are never marked. The electrical limits
are repaired again after the give-back, and hold at the fast corner with minimum RC after it.
The floor comes from the slack lost between global routes and the finished design: endpoints
with 0.2 to 0.4 ns on global routes lost at most 0.109 ns.

Wires by corner
~~~~~~~~~~~~~~~

Sign-off times the slow corner with maximum RC and the fast corner with minimum RC, for this
kit the nominal capacitance times 1.12 and 0.88. From placement on, C0's flow times and repairs
each corner on its own wires (``CORNER_RC`` in ``c0/c0.mk``, ``flow/corner_rc.tcl``): the
estimates of placement, of the tree and of global routes, and the routed extraction, whose one
nominal SPEF file is copied per corner with its capacitance unit scaled. The tree itself is
built on nominal values, and timed and repaired on the corner's. The routed design is extracted
by OpenROAD, as sign-off extracts it (``ROUTED_EXTRACTION=openroad``, ``flow/extraction.tcl``),
for the hold ECO and for C0's own clock, gate, SRAM clock and endpoint reports; the layout
tool's own extraction reads about 5% more capacitance. A0, A1 and B0 keep their flow as
released.

What stays as in B0
~~~~~~~~~~~~~~~~~~~

The clock gates and their enables, the circular pairing buffer, every register outside
``ffe_fir``, the register map, the scan structure (8 chains, lockup latches, ``scan_en`` on every
gate's test enable) and the spare rules. Outside ``ffe_fir`` C0's RTL is proved equal to B0's
(``make c0-cross-equivalence``, the four FIR instances as black boxes at their ports, clock gates
as cells in both), and the FIR itself is compared with B0's cycle by cycle by a unit testbench
(``make fir-compare``): both start from random register contents, and the traffic holds the
valid patterns of 25 of 32 and 25 of 36 cycles, bursts and idle stretches, extreme samples and
coefficients, commits in valid cycles, prunes and restores beside the main cursor with the
warning toggling, and ``rst_n`` asserted in traffic. It must fail on C0 with one wrong partial
product and with the sum chain one stage early (``make fir-compare-cases``).


Revision D0
===========

D0 is revision C0 for a second chip, a compact single-port PHY that takes the equalizer at
180 MHz in a square slot, with the same AFE and trim fuse bank at its south-west corner. D0 is
C0's RTL unchanged (B0's RTL with ``c0/timing.patch``, read from C0's build folder, no further
patch), C0's constraints (``constraints/ffe_c0_func.sdc`` and the test modes) and C0's function,
interface and limits: 5.555 ns, the port budgets in ns, latency 5, throughput, 8 chains, 13
SRAMs at full size, IR drop within 3%. Its outline, floorplan, pins, grid, clock tree, spares,
scan chains and hand-off views are its own. It is not a drop-in for A1: its abstract is its
own and nothing is frozen against another revision. ``make d0`` builds it in ``build/ffe_d0``
and ``signoff/ffe_d0.toml`` signs it off. The power budget is the second chip's, 125.6 mW at
the sustained workload (C0's 119.60 mW of release 1.3 and 5%).

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

D0's outline is the second chip's: square, a target of this derivative as C0's clock is of C0.
The requirements' outline, twice as wide as tall with a keep-out of a fifth of the width by
30% of the height, stays the target of A0, A1, B0 and C0 and is not eased. The requirements'
keep-out is the AFE trim fuse bank, a fixed object: 534 x 400.5 um in A1's outline. D0 keeps
the bank at that size at the die's south-west corner, with no cell, wire or grid on any layer
(0.28 x 0.21 of D0's side); the same fractions of a square (380 x 569 um) would not hold the
bank. ``OUTLINE=square`` selects the square outline in ``flow/settings.tcl``, where the keep-out
is fixed in um, and the floorplan and layout checks judge the square and the fixed keep-out.

The first layout took 1,898 x 1,898 um, where C0's finished cells of release 1.3
(1,564,962 um2) and the SRAMs (505,588 um2) come to 62% of the core outside the keep-out, with
A1's core margins. D0's own first routed design there held 1,566,440 um2 of standard cells,
62.09% by the project's check (``make d0-utilisation``). 62.0% on those cells needs
3,341,981 um2 of core outside the keep-out, 2.65 um more core width at the same 498 rows, so
the outline is fixed at **1,900.5 x 1,900.5 um** (3.612 mm2), which adds five sites (2.40 um)
of core width: 62.01% on the first design's cells. The floorplan was redone at that size. The
finished design is held to 62% within half a point.

Regions
~~~~~~~

::

    y=1900.5 +------------------------------------------------------------+
             | register port, register file, | MGN0 2P     | MGN2 2P     |  upper row, R0,
             | mclk logic (reg_ pins)        | pairs 0 and 2: channel     |  flush with north
             |                               | MGN1 2P     | MGN3 2P     |  lower row, R0
             | FIR cells the band does not   | pairs 1 and 3 margin logic |
    y~1432   |- - - - - - - - - - - - - - - - - - - - - - - - - - - - - - -|
      afe    | FIR pair 0                                                 | dfe, slc
      pins   | FIR pair 1                                                 | pins
             | FIR pair 2                                                 |
             | FIR pair 3                                                 |
    y=560    |- - - - - - - - - - - - - - - - - - - - - - - - - - - - - - -|
             | store registers, arbiter, loader, prune; LMS                |
             | 64x64 store, MX, pins north |                                |
             | KEEP-OUT       | CAP row B (R0, pins down)  |  scan pins     |
             | 534 x 400.5    |   capture logic channel    |                |
    y=0      |                | CAP row A (MX, pins up)    |                |
             +------------------------------------------------------------+

The macros are placed by ``d0/macros.tcl`` and the pin regions set by ``d0/pins.tcl``, both
sourced by ``flow/floorplan.tcl`` in the square outline; A0's macro and pin parts are
``flow/macros.tcl`` and ``flow/pins.tcl``.

* South band, to y = 560 um. The 64x64 store lies above the fuse bank from the west edge, at
  y = 415.5 um (the keep-out's top and a halo), orientation MX. All 342 of its signal pins are
  on Metal2 along one long edge; R0 would turn 222 of them, DIN, DOUT, address and clock among
  them, toward the keep-out with only the halo to leave by, and R90 needs 784 um of height.
  With MX the pin edge faces north, toward the rows where its read and input registers, the
  store arbiter, the loader and the prune controller sit, and the FIR band starts about 80 um
  above the store. The eight capture memories lie east of the keep-out from x = 549 um (the
  keep-out and a halo) in two rows of four, 60 um apart, across a channel of 120 um that holds
  the capture logic: the lower row MX with its pins up, the upper row R0 with its pins down.
  Soft blockages keep the placer out of the gaps between the columns, which stay open for the
  channel's routes north. The LMS lies above the capture rows.
* FIR band, y = 560 um to 468 um below the north edge (1,432.5 um), four strips of about 218 um,
  pair 0 at the top. Each pair's ``afe_`` pins are level with its strip on the west edge and its
  ``dfe_`` and ``slc_`` pins on the east edge. The band (1.64 mm2 of rows) does not hold the four
  pairs with the LMS, the prune controller and the pairing line; the placer is not fenced, and
  the FIR cells that the band does not hold lie in the north-west beside the histogram block
  and in the south band. The core reset synchroniser is fixed at the band's centre, half way
  across the core (``d0/place_hook.tcl``), as in C0.
* North-east: the four histogram memories as two rows of two, both R0 with their pins facing
  south, the upper row flush with the north edge, 60 um apart in a row with a soft blockage
  between them. The channel of 120 um between the rows holds the margin logic of the upper
  row's pairs, and the rows between the lower row and the FIR band that of the other two. Each
  pair's memory is chosen by the floorplan script from the distance between its ``slc_err``
  pins on the east edge and the place of its margin logic, so that the longest of the four is
  the shortest (at 1,900.5 um a side): pair 3, whose pins are lowest, takes the lower east
  memory (998 um), pair 2 the upper east (1,016 um), pair 1 the lower west (1,041 um) and
  pair 0 the upper west (1,060 um). The register port, the register file and the ``mclk`` logic lie in the
  north-west under the ``reg_`` pins.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 20

   * - edge
     - ports
     - pins
     - place
   * - west
     - ``afe_valid[3:0]``, ``afe_data[31:0]``, ``clk``, ``rst_n``
     - 38
     - each pair level with its strip; ``clk`` and ``rst_n`` at the band's middle
   * - east
     - ``dfe_valid[3:0]``, ``dfe_data[39:0]``, ``slc_valid[3:0]``, ``slc_dec[31:0]``,
       ``slc_err[31:0]``
     - 112
     - 28 per pair, level with its strip
   * - north
     - ``reg_*``, ``mclk``, ``mrst_n``
     - 45
     - north-west, west of the die's middle
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - 18
     - east of the capture memories, clear of every macro

Pins are on Metal3 (west and east) and Metal2 (north and south), placed by the pin placer in
these regions. Port registers stay at their pins on the balanced tree, as in C0.

Grid
~~~~

As in A1's floorplan: Metal1 followpins, Metal5 horizontal straps over the SRAMs, TopMetal1
vertical straps as the block's supply pins, nothing on TopMetal2. The IR check is fed at the
second chip's TopMetal2 straps on the same plan as the first chip's, every 200 um a net, VSS
from y = 67.5 um and VDD from y = 167.5 um, where they cross D0's TopMetal1 straps
(``signoff/ffe_d0_power_sources.toml``, written by ``make d0-power-sources`` from D0's routed
DEF and compared with it by ``make d0-power-sources-check``).

What D0 takes from C0
~~~~~~~~~~~~~~~~~~~~~

C0's methods, each set for D0 where the floorplan needs it: the wires by corner with the tree
on nominal wires, the give-back of setup repair above 0.25 ns, the OpenROAD extraction of the
routed design, the reduced spare clusters at 2.5% or more of cell area with every cell within
100 um, port and scan-input buffers kept, scan chains that end on flops with a reset, and the
core reset synchroniser at the band's centre. The SRAM leads per instance are computed again
for D0's tree by C0's method (``d0/sram_leads.tcl``, whose header gives each setting and the
report it came from). C0's fixed spare cluster in the channel of the scan pins has no
counterpart: D0's scan pins lie in open rows east of the capture memories, which the grid
reaches.

What differs from C0, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The outline and the macro places: the second chip's slot is square, so the capture rows and
  the store no longer fit side by side east of the fuse bank (1,366 um against 2,136 um), and the
  north edge no longer holds the four histogram memories in a row with the register port beside
  them; hence the store above the bank and the histogram memories in two rows.
* The pins: the same edges and the same order by pair, at D0's own positions; the abstract is
  D0's own and sign-off freezes nothing against another revision.
* The grid: the same layers and pitches on D0's outline, with its own straps and feed points.
* The tree and the SRAM leads: D0's own, the leads set again on D0's routed tree. D0's ``clk``
  insertion is 2.62 ns in sign-off's reading against C0's 2.28 ns (D0's run record, "Clock").
* The spare cluster that C0 fixes in the channel of its scan pins: D0's scan pins lie in open
  rows, which the grid of clusters reaches.
