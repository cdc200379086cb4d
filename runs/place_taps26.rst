Placement at 24 and 26 taps
===========================

The first full-size synthesis at ``TAPS`` = 24 gave 73,993 cells (11,065 registers,
1,131,095 um2 of standard cells). Placed with scan flops, spares and repair it held 84,913
cells. That is well under the planned 110,000, so we raised ``TAPS`` to 26, the largest value
the specification allows. The LMS pass then takes 1,662 cycles against its bound of
256 x 26 / 4 = 1,664, so 26 still meets the throughput requirement.

At 26 taps synthesis gives 79,143 cells (1,207,523 um2) and placement 89,846 cells. Cell
area grows from 1,131,095 um2 at synthesis to 1,484,395 um2 placed, mostly from the scan
flops (every flop becomes ``sg13g2_sdfrbpq_1``), the ``scan_en`` buffer tree and the spares.

The first floorplan's die of 2,700 x 1,350 um read 59.2% utilisation with the keep-out
excluded. We sized the die from the placed area for the specification's 62%: a width of
2,640 um gives 61.8% (58.1% by sign-off's reading, which counts the keep-out in the core).

.. list-table::
   :header-rows: 1

   * - figure
     - 24 taps, 2,700 um
     - 26 taps, 2,640 um
   * - synthesized cells
     - 73,993
     - 79,143
   * - placed cells
     - 84,913
     - 89,846
   * - utilisation, keep-out excluded
     - 56.5%
     - 61.8%
   * - spare share of cell area
     - 4.33%
     - 4.00%
   * - farthest cell from a spare cluster
     - 87.2 um
     - 85.8 um
   * - scan chains
     - 8 of 1,446 to 1,447
     - 8 of 1,537
   * - worst setup slack, placement
     - +0.147 ns
     - +0.138 ns

Worst path of each group at 26 taps (``place_taps26_paths.txt`` has the full paths):

::

   group                       slack  endpoint
   SRAM read                   0.138  u_store.u_memory.rdata_q[63]$_DFFE_PP0P_/D
   broadcast                   2.058  u_fir3.group[0].sample_s1_q[2]$_DFFE_PP0P_/D
   multiplier                  0.427  u_fir3.tap[12].product_q[16]$_DFF_PP0_/D
   transposed sum              0.454  u_fir1.tap[11].sum_q[20]$_DFFE_PP0P_/D
   LMS lane                    0.464  u_lms.lane[3].u_lane.product[20]$_DFF_PP0_/D
   histogram increment         1.604  u_mgn3.u_histogram.u_macro/A_DIN[3]
   input ports                 0.977  u_in.slc_dec_q[5]$_DFF_PP0_/D
   output ports                1.026  dfe_data[8]

The store's read path (SRAM clock to DOUT, then its DOUT register) binds, as the plan
expected. The early sign-off of the placed design passed its four checks (lock, exceptions,
constrained, sdc); ``place_taps26_early.txt`` holds its report. Hold was not measured at
placement. The flow found about -0.37 ns of hold into the SRAM data inputs with ideal clocks,
which the clock-tree stage repairs.
