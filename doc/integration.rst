===============================
Phalarope-FFE integration notes
===============================

Phalarope-FFE is delivered to the chip as one flat hard block, ``ffe``, in IHP SG13G2. It
sits between the AFE bridge on its west side and the DFE and slicer on its east side, with
the management host's register port on its north edge and the scan ports on its south edge.
Its southwest corner is left free for the AFE trim fuse bank. These notes give what the
chip has to provide and what it gets. The ports and registers are specified in the
Phalarope-FFE interface specification, and the floorplan and clocking in the
Phalarope-FFE specification.


Views
=====

The Makefile builds all views from a clean checkout, for both revisions, A0 and A1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - The routed block, merged with the standard cells and the SRAM macros.
   * - LEF
     - Abstract with the outline, the pins, the TopMetal1 supply pins and the obstructions
       on Metal1 to Metal5 and TopMetal1. The keep-out is free of pins and obstructions.
   * - Liberty
     - One timing model per corner: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C), for the func mode. Clock insertion delay is inside the arcs.
   * - netlist
     - Gate-level Verilog with the scan chains, the spares and the 13 macros.
   * - SPEF
     - Parasitics of the routed block, one file per extraction corner.
   * - SDC
     - One file per mode: func, shift and capture.

With A1 comes the list of the spare cells that it uses. A1 has the same outline, pins and
abstract as A0, and differs only in metal and via layers.


Outline, keep-out and pins
==========================

The outline is twice as wide as tall and was fixed at RTL freeze: 2,670 x 1,335 um,
3.564 mm2. The keep-out for the AFE trim fuse bank is the southwest corner, a fifth
of the width by 30% of the height (534 x 400.5 um). The block has no
cells, routing or grid there on any layer, so the chip places the fuse bank there and
routes to it freely.

.. list-table::
   :header-rows: 1
   :widths: 12 46 42

   * - edge
     - ports
     - neighbour
   * - west
     - ``afe_valid``, ``afe_data``, ``clk``, ``rst_n``, above the keep-out
     - AFE bridge, PHY clock and reset
   * - east
     - ``dfe_valid``, ``dfe_data``, ``slc_valid``, ``slc_dec``, ``slc_err``
     - DFE and slicer
   * - north
     - ``reg_*``, ``mclk``, ``mrst_n``, in the north-west
     - management host
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, east of the keep-out
     - test controller

Each pair's west and east pins lie level with its FIR strip, pair 0 at the top, so the
chip's sample and output buses for one pair should arrive at the same height.


Power
=====

The block's supply pins are ``VDD`` and ``VSS``, vertical TopMetal1 straps across its
height. The chip meets them with horizontal TopMetal2 straps. The block has nothing on
TopMetal2, so the chip may route TopMetal2 anywhere over it. Inside the block the macros'
``VDD!`` and ``VDDARRAY!`` pins are tied to ``VDD`` and ``VSS!`` to ``VSS``.

The block's static drop is at most 3% of the supply on each rail, measured from its
TopMetal1 pins with the activity of the block's workload simulation. The chip's drop from the
pads to those pins adds to it. The chip must therefore hold its share so that the sum
stays within the chip's limit.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - port
     - func mode
     - shift and capture modes
   * - ``clk``
     - 160 MHz, the PHY's DSP clock
     - 25 MHz test clock
   * - ``mclk``
     - 25 MHz, asynchronous to ``clk``
     - the same 25 MHz test clock, from the same source as ``clk``

The block generates and divides no clock. It has one tree for each clock port, so the
chip delivers each clock to one pin. The block's constraints use a setup uncertainty of 3%
of the period and a hold uncertainty of 50 ps.

Both resets are active low and may be asserted asynchronously, alone or together, in any
order. Each is released through a synchroniser inside the block, so the chip needs no
synchronous release. Both clocks must run while a reset is low and when it is released.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - reset
     - minimum low time
     - resets
   * - ``rst_n``
     - 20 ``clk`` cycles and 3 ``mclk`` cycles, 125 ns at the func clocks
     - the equalizer, its controllers and its registers
   * - ``mrst_n``
     - 3 ``mclk`` cycles, 120 ns
     - the register port's ``mclk`` side only

After ``rst_n`` the block equalizes at once with the main cursor alone and trains and
prunes by itself, with no register access needed.


Timing at the edges
===================

Each budget is the external delay that the block allows, counted from the mean clock
arrival at its port registers. Every port register is at its pin, so the block's part
of each path is short. The chip's part must fit the budget, and the hold side is 0 ns, so
a signal may change from the clock edge on.

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 40

   * - edge
     - ports
     - budget
     - the chip must
   * - west
     - ``afe_valid``, ``afe_data``
     - 2.5 ns in
     - deliver the samples within 2.5 ns of the ``clk`` edge
   * - east
     - ``dfe_valid``, ``dfe_data``
     - 2.8 ns out
     - capture the outputs within 2.8 ns, its setup included
   * - east
     - ``slc_valid``, ``slc_dec``, ``slc_err``
     - 3.1 ns in
     - deliver the decisions within 3.1 ns of the ``clk`` edge
   * - north
     - ``reg_*``
     - 16 ns each way
     - drive and capture on ``mclk`` within 16 ns
   * - south
     - ``scan_*``, ``test_mode``
     - 10 ns each way
     - in shift and capture, on the 25 MHz test clock

Each pin is specified with a ``sg13g2_buf_4`` driver and a 20 fF load. The slicer's round
trip, from ``dfe_data`` at the block's pins to the decision at its ``slc_`` pins, must be
a whole number of ``clk`` cycles from 0 to 16, and the host writes it to
``SLICER_DELAY`` (reset value 4).


Scan and test mode
==================

All flops of the block, spares included, are scan flops in 8 chains, with lengths
equal within 1% (about 1,290 flops each in the first floorplan). ``scan_in[i]`` feeds
chain ``i`` and ``scan_out[i]`` is its end. The chains shift at 25 MHz with
``test_mode`` = 1 and ``scan_en`` = 1, and capture with ``test_mode`` = 1 and
``scan_en`` = 0. In test mode the reset pins drive the flops directly, so the tester
controls them. Lockup latches are already in the chains where they pass between the two
clock trees. In func mode the chip must hold ``test_mode`` and ``scan_en`` at 0.


Revisions
=========

A0 is the first tape-out. A1 is a metal-only change of A0 on the same base layers, with two
additions: taps 2 and 4 of a pair stay in use while its margin warning is set, and
``EVENT`` bit 0 becomes a sticky prune-timeout bit. The pins, the outline and the timing
budgets do not change, so the chip takes A1 by swapping the views.
