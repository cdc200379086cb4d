===========================================
Phalarope-FFE interface specification
===========================================

Phalarope-FFE takes the samples of four pairs at its west edge and returns four equalized
outputs at its east edge, where it also takes back the slicer's decisions and errors. A
management host controls and observes it through a four-phase request/acknowledge
register port on the north edge, clocked by ``mclk``. The scan ports are on the south edge.
This document specifies everything that can be seen at these ports and through the
registers. The inner workings are in the Phalarope-FFE specification.

Pair ``p`` (0 to 3) of a vector port uses bit ``p`` of a valid and the ``p``-th slice of a
data bus. ``TAPS`` = 26 and ``MAIN_CURSOR`` = 3 in the block as built. Register names are in
capitals and a field is written ``REGISTER.field``.


Ports
=====

Each data input is captured, and each data output launched, by a register at its pin.
All ports are specified with a ``sg13g2_buf_4`` driver and a 20 fF load. A budget is the
external delay that the block allows, counted from the mean clock arrival at its port
registers, with 0 ns as the hold side throughout.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 8 9 17 36

   * - port
     - dir
     - width
     - edge
     - clock
     - budget in func
     - function
   * - ``clk``
     - in
     - 1
     - west
     -
     -
     - core clock, 160 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     - ``clk``
     - 1.56 ns in
     - core reset, asynchronous, active low
   * - ``afe_valid``
     - in
     - 4
     - west
     - ``clk``
     - 2.5 ns in
     - sample valid, one per pair
   * - ``afe_data``
     - in
     - 32
     - west
     - ``clk``
     - 2.5 ns in
     - samples, bits ``8p+7:8p``
   * - ``dfe_valid``
     - out
     - 4
     - east
     - ``clk``
     - 2.8 ns out
     - output valid, one per pair
   * - ``dfe_data``
     - out
     - 40
     - east
     - ``clk``
     - 2.8 ns out
     - equalized outputs, bits ``10p+9:10p``
   * - ``slc_valid``
     - in
     - 4
     - east
     - ``clk``
     - 3.1 ns in
     - slicer valid, one per pair
   * - ``slc_dec``
     - in
     - 32
     - east
     - ``clk``
     - 3.1 ns in
     - decisions, bits ``8p+7:8p``
   * - ``slc_err``
     - in
     - 32
     - east
     - ``clk``
     - 3.1 ns in
     - slicer errors, bits ``8p+7:8p``
   * - ``mclk``
     - in
     - 1
     - north
     -
     -
     - management clock, 25 MHz, asynchronous to ``clk``
   * - ``mrst_n``
     - in
     - 1
     - north
     - ``mclk``
     - 10 ns in
     - management reset, asynchronous, active low
   * - ``reg_req``
     - in
     - 1
     - north
     - ``mclk``
     - 16 ns in
     - request
   * - ``reg_wr``
     - in
     - 1
     - north
     - ``mclk``
     - 16 ns in
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - north
     - ``mclk``
     - 16 ns in
     - register address
   * - ``reg_wdata``
     - in
     - 16
     - north
     - ``mclk``
     - 16 ns in
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - ``mclk``
     - 16 ns out
     - acknowledge
   * - ``reg_rdata``
     - out
     - 16
     - north
     - ``mclk``
     - 16 ns out
     - read data
   * - ``scan_in``
     - in
     - 8
     - south
     - test
     - held 0
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - test
     -
     - scan chain outputs
   * - ``scan_en``
     - in
     - 1
     - south
     - test
     - held 0
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     -
     - held 0
     - test mode

The budgets of ``rst_n`` and ``mrst_n`` are a quarter of their clock's period. In the
shift and capture modes both clock ports carry the 40 ns test clock and all ports have a
budget of 10 ns each way, a quarter of that period.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk`` 160 MHz, ``mclk`` 25 MHz
   * - shift
     - 1
     - 1
     - both 25 MHz, one source
   * - capture
     - 1
     - 0
     - both 25 MHz, one source

In the shift mode ``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` is its last flop.
In both test modes the reset pins drive the flops directly, without their synchronisers.


Data at the pins
================

Formats
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - port
     - format for pair ``p``
   * - ``afe_data``
     - sample ``x``, 8-bit two's complement, in sample LSBs
   * - ``dfe_data``
     - output ``y``, 10-bit two's complement, in output LSBs of a quarter sample LSB
   * - ``slc_dec``
     - decision ``d``, 8-bit two's complement, the decided level in sample LSBs
   * - ``slc_err``
     - slicer error, 8-bit two's complement, in output LSBs, as the slicer computed it

The output is

::

   y(n) = sat10((sum over unpruned k of c_k * x(n-k) + 32) >>> 6)

where ``x(n)`` is the pair's ``n``-th valid sample and ``c_k`` the 10-bit coefficient of
tap ``k`` with 8 fraction bits (+1.0 = 256). ``sat10`` saturates to -512 to 511. Taps count
valid samples, so the gaps in the valid pattern do not matter. ``dfe_data`` is defined
only while ``dfe_valid`` is 1. The block itself uses ``slc_err`` only for the error
histogram, and the value of an 8-bit error beyond -64 to 63 counts in the end bin.

Valid pattern and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

Each pair delivers a sample with ``afe_valid[p]`` on 25 of every 32 ``clk`` cycles
(125 MS/s), and the positions of the valid cycles are free. A sample at the pins in cycle
``t`` gives its output at the pins in cycle ``t+5``, so ``dfe_valid[p]`` is ``afe_valid[p]``
five cycles later and the block makes exactly one output per valid sample. The pairs are
independent.

``slc_valid[p]`` may follow any pattern. The pair's error histogram, however, needs 128
cycles without ``slc_valid[p]`` in each window of 2,048 symbols to read out the previous
window. The nominal pattern leaves 573. With fewer, the next window starts late, and the
symbols in between are not counted.

After ``rst_n`` only tap 3 is set, to +1.0, and the history is zero. For samples 10, -3,
127, -128, 5 and 0 in cycles 0 to 5, all valid, ``dfe_data`` of the pair shows 0, 0, 0,
40, -12 and 508 in cycles 5 to 10, which is ``4 * x(n-3)``.

Pairing of decisions
~~~~~~~~~~~~~~~~~~~~

A decision whose ``slc_valid[p]`` is high at the pins in cycle ``t`` belongs to the output
whose ``dfe_valid[p]`` was high at the pins in cycle ``t-L``, where L is
``SLICER_DELAY`` (0 to 16, reset value 4). The block pairs it with the sample behind that
output, which was at the ``afe_`` pins in cycle ``t-L-5``. For example, with L = 4, an
output that leaves in cycle 100 must have its decision at the pins in cycle 104.

A decision with no output at ``t-L``, and an output at ``t-L`` with no decision at ``t``,
each count one in the pair's ``DROPS`` register. A drop also discards the capture burst in
progress, so the LMS never trains on a burst with a gap. Decisions for outputs sent before
a core reset are dropped and counted in this way after it.


Register port
=============

Protocol
~~~~~~~~

A transfer has four phases:

#. The host, with ``reg_ack`` low, drives ``reg_wr``, ``reg_addr`` and ``reg_wdata`` and
   raises ``reg_req``.
#. The block carries out the access and raises ``reg_ack``. For a read, ``reg_rdata`` is
   valid from the same edge.
#. The host drops ``reg_req``.
#. The block drops ``reg_ack``.

Timing rules:

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - rule
     - statement
   * - P1
     - The ``reg_`` inputs are sampled on the rising edge of ``mclk``, and ``reg_ack`` and
       ``reg_rdata`` change only on that edge or as a reset falls (section Resets).
   * - P2
     - The host raises ``reg_req`` only while ``reg_ack`` is low, and holds ``reg_wr``,
       ``reg_addr`` and ``reg_wdata`` stable until it sees ``reg_ack`` high.
   * - P3
     - The block raises ``reg_ack`` exactly once per request (a request still held after a
       core reset is taken again, section Resets), only at an ``mclk`` edge after one that
       sampled ``reg_req`` high, while ``mrst_n`` is released and the core is out of reset.
       ``rst_n`` clears the register port's ``mclk`` handshake at once, so no acknowledge
       rises at an ``mclk`` edge after ``rst_n`` has fallen.
   * - P4
     - A write has taken effect when ``reg_ack`` rises. A read returns the register's value
       at some cycle between the rise of ``reg_req`` and the rise of ``reg_ack``.
   * - P5
     - ``reg_rdata`` is loaded at the edge that raises ``reg_ack`` and holds until the next
       acknowledge or reset. After a write its value is not specified.
   * - P6
     - ``reg_ack`` falls after the block has seen ``reg_req`` low. The block takes no new
       request until then.
   * - P7
     - With both resets released and the store ready, ``reg_ack`` rises within 32 ``mclk``
       cycles of ``reg_req``, ``STORE_CMD`` included. A whole transfer takes about 12 to 14
       cycles.
   * - P8
     - If the host drops ``reg_req`` before ``reg_ack``, the access is carried out at most
       once. ``reg_ack`` may still rise at the next ``mclk`` edge and then falls as in P6;
       otherwise the access is not acknowledged. The host raises its next request only after
       that edge.

Unlisted addresses read 0 and ignore writes. Write-only registers read 0. Writes to
read-only registers are ignored.
Bits not listed read 0.

Register map
~~~~~~~~~~~~

The reset column gives the value after ``rst_n``. ``mrst_n`` leaves the registers as they
are.

.. list-table::
   :header-rows: 1
   :widths: 11 17 9 11 52

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - RO
     - 0x0FFE
     - [15:0] block identifier
   * - 0x01
     - ``CONFIG``
     - RO
     - 0x007A
     - [4:0] ``TAPS``, [9:5] ``MAIN_CURSOR``
   * - 0x02
     - ``CTRL``
     - RW
     - 0x0007
     - [0] ``lms_enable``, [1] ``prune_enable``, [2] ``capture_enable``
   * - 0x03
     - ``ARM``
     - WO
     - 0x0000
     - [3:0] writing 1 arms pair ``p``
   * - 0x04
     - ``MU``
     - RW
     - 0x0004
     - [2:0] ``mu_shift``, the LMS step as a right shift
   * - 0x05
     - ``ENERGY_LIMIT``
     - RW
     - 0x0002
     - [7:0] taps with an energy below this are pruned
   * - 0x06
     - ``ARM_PASSES``
     - RW
     - 0x0002
     - [3:0] accepted passes before a pair may prune
   * - 0x07
     - ``TAIL_LEVEL``
     - RW
     - 0x0020
     - [5:0] error magnitude, in output LSBs, that counts in the tail
   * - 0x08
     - ``HOLD_LIMIT``
     - RW
     - 0x0008
     - [15:0] the margin holds when the tail count is at most this
   * - 0x09
     - ``WARN_LIMIT``
     - RW
     - 0x0040
     - [15:0] the warning sets when the tail count is above this
   * - 0x0A
     - ``ACCEPT_LIMIT``
     - RW
     - 0x0400
     - [15:0] a pass is accepted when its metric >> 2 is at most this
   * - 0x0B
     - ``SLICER_DELAY``
     - RW
     - 0x0004
     - [4:0] L, a write above 16 stores 16
   * - 0x0C
     - ``STATUS``
     - RO
     - 0x0000
     - [3:0] timeout, [7:4] warn, [11:8] settled, one bit per pair, and [12] store ready,
       [13] LMS busy, [14] loader busy
   * - 0x0D
     - ``EVENT``
     - RO
     - 0x0000
     - [0] reserved for the prune-timeout event of revision A1, reads 0
   * - 0x0E
     - ``PASS_CYCLES``
     - RO
     - 0x0000
     - [15:0] cycles of the last LMS pass, of any pair
   * - 0x0F
     - ``LOAD``
     - WO
     - 0x0000
     - [4] start, [1:0] pair
   * - 0x10
     - ``STORE_ADDR``
     - RW
     - 0x0000
     - [5:0] store word
   * - 0x11 to 0x14
     - ``STORE_DATA0`` to ``STORE_DATA3``
     - RW
     - 0x0000
     - [15:0] store word bits 15:0, 31:16, 47:32 and 63:48
   * - 0x15
     - ``STORE_CMD``
     - WO
     - 0x0000
     - [1:0] 1 reads the word, 2 writes it

Each pair has ten registers at ``0x20 + 16p`` (0x20, 0x30, 0x40, 0x50) plus the offset
below. Offsets 10 to 15 read 0. All are read-only and reset to 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - offset
     - name
     - bits
   * - 0
     - ``MASK_LO``
     - [15:0] prune mask of taps 15 to 0, 1 = pruned
   * - 1
     - ``MASK_HI``
     - [9:0] prune mask of taps 25 to 16, bits above ``TAPS-1`` read 0
   * - 2
     - ``PAIR_STATE``
     - [1:0] state (0 waiting, 1 ready, 2 searching, 3 settled), [2] warn, [3] hold,
       [4] timeout, [11:8] timeout count
   * - 3
     - ``TAIL``
     - [15:0] tail count of the last window
   * - 4
     - ``SPREAD``
     - [14:8] highest and [6:0] lowest non-empty bin of the last readout, 0 if empty
   * - 5
     - ``PEAK``
     - [15:0] largest bin count of the last readout
   * - 6
     - ``PASSES``
     - [15:8] passes, [7:0] accepted passes, both wrapping
   * - 7
     - ``METRIC``
     - [15:0] metric >> 2 of the last pass
   * - 8
     - ``DROPS``
     - [15:0] unpaired decisions and outputs, saturating at 65,535
   * - 9
     - ``WINDOWS``
     - [15:0] windows completed, wrapping

Fields
~~~~~~

``CTRL``. Clearing ``lms_enable`` stops new LMS passes, and a pass in progress completes.
Clearing ``prune_enable`` stops new pruning, and restores still act. Clearing
``capture_enable`` abandons a partial burst and stops capture, and a full buffer stays
full until the LMS has read it.

``ARM``. For each bit set, the pair's restored taps become eligible again, and its
accepted-pass count, search, settled state, timeout and timeout count are cleared. The mask
is kept. Pruning resumes once ``ARM_PASSES`` more passes have been accepted, unless a
restore before then has started a search that has since settled. With
``ARM_PASSES`` at 0 after a reset, a pair may prune on the reset energies, which are all 0,
and so prune every eligible tap at its first swap.

``LOAD``. A write with bit 4 set queues a load of the pair's accepted set from the store
into its FIR. The set is applied at one edge between two symbols, at most 180 ``clk``
cycles after ``reg_ack``, and ``STATUS`` bit 14 is set while loads are in progress.

``STORE_CMD``. With 1 the word at ``STORE_ADDR`` is read into ``STORE_DATA0`` to
``STORE_DATA3``, with 2 those registers are written to the word. Other values do nothing.
``reg_ack`` comes after the store access. Words ``16p`` to ``16p+15`` belong to pair ``p``.
Word ``16p+i``, for ``i`` below ``TAPS/2``, holds tap ``2i`` in bits 31:0 and tap ``2i+1``
in bits 63:32, each as {working[31:18], accepted[17:8], energy[7:0]}. The working
coefficient has 14 bits with 12 fraction bits, the accepted one 10 bits with 8 fraction
bits, and the energy 8 bits. The other words of a pair read 0 after reset and are free for
the host. For example, after reset a read of word 1 gives ``STORE_DATA3`` = 0x4001 and
the others 0, which is tap 3 at working 4096 and accepted 256.

``SPREAD``, ``PEAK`` and ``TAIL`` describe the last completed window. ``TAIL``, ``WINDOWS``
and the flags change at the swap. ``SPREAD`` and ``PEAK`` change when the readout of that
window ends, about 600 cycles later.


Resets
======

Both resets are asserted asynchronously, and each is released two edges of its clock
after its pin rises. Both clocks must run while a reset is low and when it is released.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n``
     - ``mrst_n``
   * - minimum low time
     - 20 ``clk`` cycles and 3 ``mclk`` cycles
     - 3 ``mclk`` cycles
   * - ``afe_``, ``slc_`` inputs
     - ignored while low and for two ``clk`` edges after it rises
     - no effect
   * - ``dfe_valid``, ``dfe_data``
     - 0 while low, then outputs of the new samples only
     - no effect
   * - ``reg_ack``
     - 0 while low: a high ``reg_ack`` falls as ``rst_n`` falls, asynchronously to
       ``mclk``. No request is acknowledged until the core is out of reset.
     - 0 while low
   * - ``reg_rdata``
     - 0 while low
     - 0 while low
   * - registers
     - all to their reset values
     - unchanged
   * - a request not yet acknowledged
     - Taken again from the pins once the core's status has reached the management side
       after the reset, carried out and acknowledged once. A write that the core had already
       done before the reset is applied again after it. A read returns the value after the
       reset.
     - Not acknowledged. If the core had already taken it, it is carried out once,
       otherwise not at all. The host repeats it after the reset.
   * - a request already acknowledged, ``reg_req`` still high
     - Complete. If the host still holds ``reg_req`` when the core's status reaches the
       management side, at least four ``mclk`` edges after ``rst_n`` rises, it is taken
       again as above.
     - Complete. If the host still holds ``reg_req`` after the reset, it is taken again.

With both resets low, both columns apply, and the first request is taken once both are
released and the core's status has reached the management side.

A request raised in the first ``mclk`` cycle after ``rst_n`` rises waits until the core
is up, about two ``clk`` and three ``mclk`` edges, and is then acknowledged normally. A
``STORE_CMD`` also waits for the store's initialisation, 64 ``clk`` cycles. A request
raised in the first cycle after ``mrst_n`` rises is taken as soon as the front end leaves
reset, two ``mclk`` edges after the pin.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - host write and hardware update of one register
     - No read-write register is updated by the hardware, and writes to read-only
       registers are ignored, so the hardware value stands. ``STORE_DATA0`` to
       ``STORE_DATA3`` are written by the host and by a ``STORE_CMD`` read, which come one
       after the other from the same port.
   * - host read and hardware update of one register
     - The old or the new value, the order is free. ``MASK_LO`` and ``MASK_HI`` may come
       from different decisions, so a host that needs the whole mask reads both until two
       rounds agree.
   * - ``ARM`` and a swap decision of the same pair in one cycle
     - The decision is applied first, then the arm. The mask keeps the decision's change.
       An accepted pass in the arming cycle is not counted.
   * - ``LOAD`` and an LMS load of the same pair
     - One load pending per pair. A request for a pending pair merges with it, and a
       request during that pair's load queues one more load. The FIR ends with the accepted
       set that the store holds after the LMS write-back, because the LMS asks for its load
       after writing back. A ``LOAD`` that starts during a write-back may apply a set of
       old and new records for the length of one load, until the LMS's load follows.
   * - store accesses (single port)
     - One access a cycle, in fixed priority: initialisation, LMS, loader, prune
       controller, register port. A ``STORE_CMD`` waits for its turn.
   * - host write to a tap word while the LMS trains that pair
     - The pass writes back only the fields that it changes (Phalarope-FFE specification,
       section Shadow LMS), into each word as the store holds it then. Those fields of the
       host's write are lost and its other fields stay, unless the write falls between the
       pass's read and write of that word, which loses it whole. The host writes tap words
       with ``CTRL.lms_enable`` at 0 and ``STATUS`` bit 13 at 0. The reserved words are never
       overwritten.
   * - host read of a tap word during a write-back
     - The old or the new word, the order is free.
   * - host write of an energy and a prune decision
     - The decision uses the energies read at its start, the order is free.
   * - prune decision during an LMS pass of the same pair
     - The pass keeps the mask it took at its start. The new mask applies to the FIR at
       once and to the LMS from the next pass.
   * - histogram ports A and B
     - Port B reads one bin per counted symbol, and the readout reads only in cycles
       without a symbol. Port A writes each update two cycles after its read, and the
       readout clears two cycles after its read, so they never meet. Updates of one bin in
       consecutive cycles are forwarded. Each counted symbol is counted exactly once,
       and each window starts from zero.
   * - ``SLICER_DELAY`` written during traffic
     - The new L applies from the cycle of the write. Outputs and decisions around it may
       be unpaired and counted in ``DROPS``, and the capture bursts in progress restart.
   * - register request and ``rst_n`` or ``mrst_n``
     - As in the section Resets.


Revision A1
===========

Revision A1 adds, by a metal-only change, a sticky prune-timeout bit at ``EVENT`` bit 0.
It is set in each cycle in which any pair's timeout is 1 and cleared by writing 1 to it.
A set and a clear in the same cycle leave it set, so the host arms the timed-out pair
before it clears the bit. ``rst_n`` clears it. In revision A0 the bit reads 0 and ignores
writes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - access or event in revision A1
     - ``EVENT`` bit 0 after it
   * - write with bit 0 at 0
     - unchanged
   * - write of 1 while any pair's timeout is still on
     - 1, since the timeout sets the bit again in the next cycle
   * - another pair times out while the bit is set
     - 1
   * - write of 1 once every timed-out pair has been armed
     - 0, and it stays 0 until a pair times out again
   * - write of 1 in the cycle in which a pair's timeout rises
     - 1, the set wins. At the pins this cannot be told from a write one cycle earlier or
       later, because the timeout then stays on until ``ARM`` or ``rst_n``.

A1 also keeps taps 2 and 4 of a pair unpruned while the pair's warning is set. This acts
at the FIR taps only. ``MASK_LO`` still shows the prune bits, and ``dfe_data`` is computed
with those two taps in use.
