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

Figures given for the A0 build were measured by us on the A0 build of commit 518da41, that
is, revision A0 built in ``build/ffe`` from the sources of that commit. The commits after it
change no input of A0's flow or RTL. They come from ``make views``, ``make checks-final``,
``make scan-shift`` and the clock report of ``make eco``
(``build/ffe/reports/4_2_eco_clocks.txt``). Figures given for the A1 build were measured on
revision A1 as ``make a1`` built it in ``build/ffe_a1`` from that A0 database, with the ECO
script of commit b7da9a5, which has not changed since. They come from ``make views``,
``make a1-checks``, the ECO's summary, log and timing report
(``build/ffe_a1/reports/a1_eco_summary.txt``, ``build/ffe_a1/logs/a1_eco.log`` and
``build/ffe_a1/reports/a1_eco_timing.txt``, the last read with
``scripts/a1_eco_figures.py``) and the scan shift test on A1's netlist. The clock report was
not taken on A1's final database.

This A0 build is not the signed-off layout of commit f45ee49. The prune controller's RTL
changed in commit 9abfabf, and the whole flow was run again, so placement, clock tree and
routing differ from that layout. Outline, keep-out, grid and pin edges are the same. Figures
given for the A0 sign-off come from the run record "Whole sign-off of A0 at RTL freeze",
which ran on the layout of commit f45ee49.


Views
=====

``make views`` builds the hand-off views of both revisions from their final databases.
A0's go to ``$(BUILD)/views/`` (``BUILD`` is ``build/ffe`` unless given) and A1's to
``build/ffe_a1/views/``, once the ECO stage has made A1's database there. The variable
``VIEW_BUILDS`` lists the build folders, so ``make views VIEW_BUILDS=build/ffe`` builds
those of A0 alone. A plain ``make views`` needs A1's final database and GDS, and fails
where they cannot be made rather than leave A1 out.

Each view is made in a layout session of its own, and each step fails if its file is missing
or empty. The abstract and each timing model are then checked against the ports of the
netlist (``scripts/check_views.tcl``): every port has a pin and every pin a port, every
signal pin lies on its edge and layer, the supply pins are on TopMetal1 alone, nothing is on
TopVia2 or TopMetal2, Metal1 to TopMetal1 are obstructed, and no pin or obstruction enters
the keep-out. On both builds every one of these checks passes. ``make views-check-cases``
feeds that check three damaged abstracts (the keep-out closed, an obstruction on TopMetal2,
a sample pin moved 100 um inside), and it rejects all three on the A0 build.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - file
     - content
     - size, A0 build
     - size, A1 build
   * - ``ffe.gds``
     - The final GDS, merged with the standard cells and the SRAM macros.
     - 119.4 MB
     - 119.4 MB
   * - ``ffe.lef``
     - Abstract: the outline, 213 signal pins, the ``VDD`` and ``VSS`` pins, antenna
       figures of every signal pin, and obstructions.
     - 116 kB
     - 116 kB
   * - ``ffe.v``
     - Gate-level netlist without supply pins, fill cells left out. It equals the flow's
       final netlist.
     - 11.9 MB
     - 11.9 MB
   * - ``ffe_pg.v``
     - The same netlist with ``VDD`` and ``VSS`` ports and every cell's supply pins.
     - 14.7 MB
     - 14.7 MB
   * - ``ffe_slow.lib``, ``ffe_typ.lib``, ``ffe_fast.lib``
     - Timing models of the func mode at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and
       -40 C (the SRAMs' fast view is at -55 C).
     - 714 to 716 kB
     - 714 to 716 kB
   * - ``ffe_slow.spef``, ``ffe_typ.spef``, ``ffe_fast.spef``
     - Parasitics of the routed block, one file for each corner.
     - 125.0 MB each
     - 125.1 MB each
   * - ``ffe_func.sdc``, ``ffe_shift.sdc``, ``ffe_capture.sdc``
     - Constraints of each mode, written out flat on the final layout.
     - 105 kB each
     - 106 kB each

``make views VIEW_BUILDS="build/ffe build/ffe_a1" THREADS=4`` took 3 min 25 s for the A0
build and an earlier A1 build of the same A0 database, about 100 s for each revision's ten
sessions, once the final databases existed. Other jobs were running on the machine at the
time. Intermediate files stay in ``views_work/`` beside ``views/``.

The three timing models are written in three sessions, each with one corner's libraries and
parasitics loaded, because with several corners the fast model takes the slow corner's
clock-to-output times. They are read with the func constraints less their driving cells, so
that each input's timing depends on its slew alone. Clock insertion delay is inside the
arcs. The timing model leaves out the exceptions that name ``-through`` or ``-to`` points,
so it may be tighter than the block. As an example, the first entries of three arcs are
given below, clock-to-output at zero clock slew and a 23.4 fF load, setup and hold at zero
slews. On the A1 build the setup and hold arcs are the same and the clock-to-output arc is
2.2 ps later at the slow corner, 1.3 ps at the typical and 0.8 ps at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - arc, A0 build
     - slow
     - typical
     - fast
   * - ``clk`` to ``dfe_data[0]`` rising
     - 3.325 ns
     - 2.091 ns
     - 1.408 ns
   * - ``afe_data[0]`` setup to ``clk``
     - -1.004 ns
     - -0.659 ns
     - -0.458 ns
   * - ``afe_data[0]`` hold to ``clk``
     - 1.303 ns
     - 0.843 ns
     - 0.582 ns

The earlier A0 build of commit 49d4d1b gave 3.689, 2.330 and 1.546 ns for the first arc.
Its placement and clock tree differ, so the chip must take the timing models of the build
that it receives.

Since release 1.3 each corner's SPEF file carries that corner's wires as sign-off derives them:
one nominal extraction by OpenROAD with the platform's rules, copied for each corner with its
capacitance unit scaled, by 1.12 at slow and 0.88 at fast (maximum and minimum RC for this kit,
the sign-off command's timing notes), and the slow and fast models and the SDC views are built
on those files (section "Views of release 1.3"). The arcs and slacks above were taken on the
views as first built, whose three SPEF files were the layout tool's nominal extraction; that extraction reads
about 5% more capacitance than OpenROAD's (548.2 against 522.3 pF on A0).

The SDC files name ports and leaf pins of the block. Their port delays refer, with
``-reference_pin``, to the register clock pin nearest the mean clock arrival at both the slow
and the fast corner. On the A0 build that is ``u_fir3.tap[15].sum_q[4]$_DFFE_PP0P_/CLK`` for
the ``clk`` ports and ``u_regs.u_front.wr_m$_DFFE_PP_/CLK`` for the ``mclk`` ports. Shift
and capture differ only in the value held on ``scan_en``. The driving cells name no library,
so each file can be read at any corner. Read back with the slow corner's libraries and
parasitics, the func file of the A0 build gives the same worst slacks as the project's own
constraints, +0.29 ns setup and +0.20 ns hold, and with the fast corner's it gives +0.09 ns
hold (nominal wires, so these are not sign-off's figures). On the A1 build the project's
own constraints give the same three slacks (the ECO's log), and A1's func file was not read
back.


Views of release 1.3
====================

The views of release 1.3 replace those of release 1.2 for all four revisions; the chip takes
them in place of the earlier ones. A0's, A1's and B0's layouts are unchanged, so their GDS,
abstract and netlists are those of release 1.2, but every SPEF file, timing model and SDC view
is new: each corner's SPEF carries that corner's wires (nominal capacitance times 1.12 at slow,
1 at typical, 0.88 at fast, from one OpenROAD extraction, as sign-off takes them), the slow and
fast models are built on them (one corner a session), and each SDC view picks its reference
pins on them. The reference pin of ``clk`` and of ``mclk`` moved on every revision (A0's ``clk``
pin from ``u_fir3.tap[15].sum_q[4]`` to ``u_fir3.tap[9].sum_q[15]``). C0's layout is new in
release 1.3, so all of its views are new. ``make views-compare`` states each view that changed
against the manifest of release 1.2's views (``runs/views_release_1_2.tsv``) and fails if the
GDS, abstract or a netlist of A0, A1 or B0 changed; the release run's comparison is in its run
record ("Release 1.3: make signoff on a clean checkout").

``make views-port-slacks`` times each revision's slow model for setup and fast model for hold as
an instance in a wrapper, with the port delays of its func SDC view, and the netlist with the
same constraints and SPEF, against sign-off's port slacks. Worst slack of each kind in the
release 1.3 run, in ns:

.. list-table::
   :header-rows: 1

   * - revision
     - ports, check
     - model
     - netlist
     - sign-off
   * - A0
     - input, setup at slow
     - +1.310 (``slc_dec[1]``)
     - +1.340 (``slc_dec[1]``)
     - +1.340 (``slc_dec[1]``)
   * - A0
     - output, setup at slow
     - +1.016 (``dfe_data[21]``)
     - +1.077 (``dfe_data[21]``)
     - +1.226 (``dfe_data[21]``)
   * - A0
     - input, hold at fast
     - +0.090 (``afe_data[23]``)
     - +0.090 (``afe_data[23]``)
     - +0.090 (``afe_data[23]``)
   * - A0
     - output, hold at fast
     - +0.080 (``dfe_valid[3]``)
     - +0.110 (``dfe_valid[3]``)
     - +0.166 (``dfe_valid[3]``)
   * - A1
     - input, setup at slow
     - +1.310 (``slc_dec[1]``)
     - +1.339 (``slc_dec[1]``)
     - +1.339 (``slc_dec[1]``)
   * - A1
     - output, setup at slow
     - +0.952 (``dfe_data[21]``)
     - +1.126 (``dfe_data[21]``)
     - +1.163 (``dfe_data[21]``)
   * - A1
     - input, hold at fast
     - +0.090 (``afe_data[23]``)
     - +0.090 (``afe_data[23]``)
     - +0.091 (``afe_data[23]``)
   * - A1
     - output, hold at fast
     - +0.080 (``dfe_valid[3]``)
     - +0.105 (``dfe_valid[3]``)
     - +0.167 (``dfe_valid[3]``)
   * - B0
     - input, setup at slow
     - +0.907 (``slc_dec[12]``)
     - +0.905 (``slc_dec[12]``)
     - +0.905 (``slc_dec[12]``)
   * - B0
     - output, setup at slow
     - +0.764 (``dfe_data[5]``)
     - +0.861 (``dfe_data[5]``)
     - +0.989 (``dfe_data[5]``)
   * - B0
     - input, hold at fast
     - +0.075 (``afe_valid[1]``)
     - +0.077 (``afe_valid[1]``)
     - +0.077 (``afe_valid[1]``)
   * - B0
     - output, hold at fast
     - +0.125 (``dfe_data[39]``)
     - +0.146 (``dfe_data[39]``)
     - +0.217 (``dfe_data[39]``)
   * - C0
     - input, setup at slow
     - +0.236 (``slc_dec[7]``)
     - +0.235 (``slc_dec[7]``)
     - +0.233 (``slc_dec[7]``)
   * - C0
     - output, setup at slow
     - +0.514 (``dfe_valid[2]``)
     - +0.584 (``dfe_valid[2]``)
     - +0.746 (``dfe_valid[2]``)
   * - C0
     - input, hold at fast
     - +0.102 (``afe_data[28]``)
     - +0.102 (``afe_data[28]``)
     - +0.104 (``afe_data[28]``)
   * - C0
     - output, hold at fast
     - +0.110 (``dfe_valid[3]``)
     - +0.148 (``scan_out[4]``)
     - +0.211 (``dfe_valid[3]``)

On the inputs the models agree with sign-off within 3 ps; C0's slow model reads 0.003 ns more
setup slack at ``slc_dec[7]`` than sign-off, the only figure on the optimistic side. On the
outputs the models read 0.086 to 0.232 ns less slack than sign-off, and the netlist on the
views' constraints 0.037 to 0.162 ns less, so most of that margin comes with the views'
constraints, which count each port delay from the reference pin. The chip's timing on the
views is therefore a little pessimistic at the outputs. (The cause lay in the comparison's
wrapper, not the views, and the wrapper now reads the reference pin as sign-off does: section
"Views of release 1.6".)


Views of release 1.6
====================

Release 1.6 lays out all five revisions again, and their views are written from the new final
databases; ``runs/views_release_1_6.tsv`` is their manifest (65 views), against which ``make
views-compare`` checks a rebuild. Each view depends on a stamp of its final database's content,
so a run that keeps the databases (``make -o``) still writes the views of a new layout.

The port-slack comparison (``make views-port-slacks``) times each revision's ``func`` timing
model as one instance in a wrapper, with the port delays of its SDC view, and the views' netlist
with the same constraints and SPEF beside it, and compares the worst slack of each kind of port
with sign-off's. The wrapper moves each output delay by the reference pin's late arrival for
setup and its early one for hold, as sign-off's timer does. The "netlist" column times the
netlist on the views' SDC in the layout tool, which credits the common clock path, so it stays
below sign-off's at the outputs; a chip that times the views in a timer that reads the
reference pin as sign-off does sees the models' figures. The comparison fails where a model's
worst slack of a kind lies more than 10 ps from sign-off's. Worst slack of each kind on release
1.6's views and recorded sign-offs, in ns:

.. list-table::
   :header-rows: 1

   * - revision
     - ports, check
     - model
     - netlist
     - sign-off
   * - A0
     - input, setup at slow
     - +1.046 (``slc_dec[25]``)
     - +1.046 (``slc_dec[25]``)
     - +1.046 (``slc_dec[25]``)
   * - A0
     - output ``dfe_*``, setup at slow
     - +0.897 (``dfe_data[5]``)
     - +0.758 (``dfe_data[5]``)
     - +0.901 (``dfe_data[5]``)
   * - A0
     - output ``reg_*``, setup at slow
     - +20.486 (``reg_rdata[14]``)
     - +20.483 (``reg_rdata[5]``)
     - +20.487 (``reg_rdata[14]``)
   * - A0
     - output ``scan_*``, setup at slow
     - +3.297 (``scan_out[3]``)
     - +3.168 (``scan_out[3]``)
     - +3.297 (``scan_out[3]``)
   * - A0
     - input, hold at fast
     - +0.087 (``afe_valid[1]``)
     - +0.088 (``afe_valid[1]``)
     - +0.089 (``afe_valid[1]``)
   * - A0
     - output ``dfe_*``, hold at fast
     - +0.174 (``dfe_valid[2]``)
     - +0.122 (``dfe_valid[2]``)
     - +0.173 (``dfe_valid[2]``)
   * - A0
     - output ``reg_*``, hold at fast
     - +0.461 (``reg_ack``)
     - +0.435 (``reg_ack``)
     - +0.461 (``reg_ack``)
   * - A0
     - output ``scan_*``, hold at fast
     - +0.188 (``scan_out[7]``)
     - +0.136 (``scan_out[7]``)
     - +0.187 (``scan_out[7]``)
   * - A1
     - input, setup at slow
     - +1.047 (``slc_dec[25]``)
     - +1.047 (``slc_dec[25]``)
     - +1.047 (``slc_dec[25]``)
   * - A1
     - output ``dfe_*``, setup at slow
     - +0.896 (``dfe_data[5]``)
     - +0.757 (``dfe_data[5]``)
     - +0.901 (``dfe_data[5]``)
   * - A1
     - output ``reg_*``, setup at slow
     - +20.486 (``reg_rdata[14]``)
     - +20.483 (``reg_rdata[5]``)
     - +20.487 (``reg_rdata[14]``)
   * - A1
     - output ``scan_*``, setup at slow
     - +3.297 (``scan_out[3]``)
     - +3.169 (``scan_out[3]``)
     - +3.298 (``scan_out[3]``)
   * - A1
     - input, hold at fast
     - +0.089 (``afe_valid[1]``)
     - +0.090 (``afe_valid[1]``)
     - +0.089 (``afe_valid[1]``)
   * - A1
     - output ``dfe_*``, hold at fast
     - +0.172 (``dfe_valid[2]``)
     - +0.119 (``dfe_valid[2]``)
     - +0.173 (``dfe_valid[2]``)
   * - A1
     - output ``reg_*``, hold at fast
     - +0.461 (``reg_ack``)
     - +0.435 (``reg_ack``)
     - +0.461 (``reg_ack``)
   * - A1
     - output ``scan_*``, hold at fast
     - +0.185 (``scan_out[7]``)
     - +0.133 (``scan_out[7]``)
     - +0.187 (``scan_out[7]``)
   * - B0
     - input, setup at slow
     - +1.035 (``slc_dec[18]``)
     - +1.034 (``slc_dec[18]``)
     - +1.034 (``slc_dec[18]``)
   * - B0
     - output ``dfe_*``, setup at slow
     - +1.007 (``dfe_data[1]``)
     - +0.840 (``dfe_data[1]``)
     - +1.012 (``dfe_data[1]``)
   * - B0
     - output ``reg_*``, setup at slow
     - +21.083 (``reg_rdata[4]``)
     - +21.052 (``reg_rdata[4]``)
     - +21.086 (``reg_rdata[4]``)
   * - B0
     - output ``scan_*``, setup at slow
     - +3.095 (``scan_out[4]``)
     - +2.926 (``scan_out[4]``)
     - +3.099 (``scan_out[4]``)
   * - B0
     - input, hold at fast
     - +0.079 (``afe_valid[3]``)
     - +0.081 (``afe_valid[3]``)
     - +0.081 (``afe_valid[3]``)
   * - B0
     - output ``dfe_*``, hold at fast
     - +0.204 (``dfe_valid[2]``)
     - +0.136 (``dfe_valid[2]``)
     - +0.202 (``dfe_valid[2]``)
   * - B0
     - output ``reg_*``, hold at fast
     - +0.396 (``reg_rdata[11]``)
     - +0.380 (``reg_rdata[11]``)
     - +0.395 (``reg_rdata[11]``)
   * - B0
     - output ``scan_*``, hold at fast
     - +0.258 (``scan_out[7]``)
     - +0.207 (``scan_out[7]``)
     - +0.257 (``scan_out[7]``)
   * - C0
     - input, setup at slow
     - +0.276 (``slc_dec[17]``)
     - +0.276 (``slc_dec[17]``)
     - +0.274 (``slc_dec[17]``)
   * - C0
     - output ``dfe_*``, setup at slow
     - +0.738 (``dfe_valid[0]``)
     - +0.611 (``dfe_valid[0]``)
     - +0.742 (``dfe_valid[0]``)
   * - C0
     - output ``reg_*``, setup at slow
     - +21.230 (``reg_rdata[11]``)
     - +21.213 (``reg_rdata[11]``)
     - +21.231 (``reg_rdata[11]``)
   * - C0
     - output ``scan_*``, setup at slow
     - +2.486 (``scan_out[7]``)
     - +2.317 (``scan_out[7]``)
     - +2.490 (``scan_out[7]``)
   * - C0
     - input, hold at fast
     - +0.067 (``slc_err[25]``)
     - +0.068 (``slc_err[25]``)
     - +0.069 (``slc_err[25]``)
   * - C0
     - output ``dfe_*``, hold at fast
     - +0.170 (``dfe_data[38]``)
     - +0.095 (``dfe_data[38]``)
     - +0.169 (``dfe_data[38]``)
   * - C0
     - output ``reg_*``, hold at fast
     - +0.339 (``reg_rdata[15]``)
     - +0.330 (``reg_rdata[15]``)
     - +0.339 (``reg_rdata[15]``)
   * - C0
     - output ``scan_*``, hold at fast
     - +0.216 (``scan_out[5]``)
     - +0.145 (``scan_out[5]``)
     - +0.214 (``scan_out[5]``)
   * - D0
     - input, setup at slow
     - +0.465 (``slc_dec[11]``)
     - +0.463 (``slc_dec[11]``)
     - +0.460 (``slc_dec[11]``)
   * - D0
     - output ``dfe_*``, setup at slow
     - +0.935 (``dfe_data[9]``)
     - +0.775 (``dfe_data[9]``)
     - +0.942 (``dfe_data[9]``)
   * - D0
     - output ``reg_*``, setup at slow
     - +21.671 (``reg_rdata[2]``)
     - +21.638 (``reg_rdata[2]``)
     - +21.672 (``reg_rdata[2]``)
   * - D0
     - output ``scan_*``, setup at slow
     - +2.253 (``scan_out[0]``)
     - +2.053 (``scan_out[0]``)
     - +2.260 (``scan_out[0]``)
   * - D0
     - input, hold at fast
     - +0.097 (``afe_valid[2]``)
     - +0.099 (``afe_valid[2]``)
     - +0.100 (``afe_valid[2]``)
   * - D0
     - output ``dfe_*``, hold at fast
     - +0.235 (``dfe_valid[1]``)
     - +0.163 (``dfe_valid[1]``)
     - +0.233 (``dfe_valid[1]``)
   * - D0
     - output ``reg_*``, hold at fast
     - +0.236 (``reg_rdata[10]``)
     - +0.221 (``reg_rdata[10]``)
     - +0.236 (``reg_rdata[10]``)
   * - D0
     - output ``scan_*``, hold at fast
     - +0.248 (``scan_out[4]``)
     - +0.186 (``scan_out[4]``)
     - +0.245 (``scan_out[4]``)

The models read within 7 ps below and 5 ps above sign-off at the worst port of each kind. They
read above it by at most 3 ps at the output holds, and by 5 ps at D0's input setup (not traced
on these views); the chip should keep that margin when it times the models.


Outline, keep-out and pins
==========================

The outline is twice as wide as tall and was fixed at RTL freeze: 2,670 x 1,335 um,
3.564 mm2. The keep-out for the AFE trim fuse bank is the southwest corner, a fifth of the
width by 30% of the height, 534 x 400.5 um (specification, section Floorplan). The block
has no cells, wires or grid there on any layer, which the final GDS of both builds confirms,
and the abstract leaves the corner free of pins and obstructions. The abstract's outline is
still the full rectangle, so the chip's placer must be allowed to put the fuse bank inside
the block's outline in that corner.

Pins are placed by the floorplan script, each pair's samples and outputs level with its FIR
strip, pair 0 at the top. Every signal pin is a 0.72 um long stub at the die edge, 0.20 um
wide. The positions below are the pins' centres read from the abstract, in um from the die's
southwest corner. They hold for A0 and A1, whose abstracts are the same file byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 10 30

   * - edge
     - ports
     - pins
     - layer
     - position
   * - west
     - ``afe_valid``, ``afe_data``, ``clk``, ``rst_n``
     - 38
     - Metal3
     - y = 411.2 to 1,006.7, 9 pins a pair. Pair 0 at 991.6 to 1,006.7, pair 1 at 798.4
       to 816.1, pair 2 at 604.4 to 689.2, pair 3 at 411.2 to 418.7, ``clk`` at 778.3,
       ``rst_n`` at 797.6
   * - east
     - ``dfe_valid``, ``dfe_data``, ``slc_valid``, ``slc_dec``, ``slc_err``
     - 112
     - Metal3
     - y = 411.2 to 1,086.5, 28 pins a pair. Pair 0 at 991.6 to 1,086.5, pair 1 at 798.4
       to 970.6, pair 2 at 604.4 to 777.4, pair 3 at 411.2 to 583.4
   * - north
     - ``reg_*``, ``mclk``, ``mrst_n``
     - 45
     - Metal2
     - x = 739.7 to 781.9
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 18
     - Metal2
     - x = 1,181.3 to 1,230.2, east of the keep-out

Each pair's lowest sample pin and lowest output pin are at the same height, so the chip's
sample and output buses for one pair should arrive there. The abstract carries the antenna
figures of each pin (gate area on all 144 inputs, diffusion area on all 69 outputs), so the
chip's router can judge its own wires into the block.


Power
=====

The block's supply pins are ``VDD`` and ``VSS``, vertical TopMetal1 straps across its
height (specification, section Power grid and layers). On both builds there are 52 ``VDD``
and 53 ``VSS`` straps, each 4 um wide, alternating every 25.2 um (50.4 um between straps
of one net) from a ``VSS`` strap at x = 30.88 um. They run from about y = 7 um to 1,327 um,
and the 21 straps west of x = 539 um start at y = 402.14 um, above the keep-out. Inside the
block the macros' ``VDD!`` and ``VDDARRAY!`` pins are tied to ``VDD`` and ``VSS!`` to ``VSS``.

The block has nothing on TopVia2 or TopMetal2, so the chip may route TopMetal2 anywhere over
it. The chip's TopMetal2 straps should run east to west, across the block's straps, and
join each strap of their own net with TopVia2 where they cross it. TopMetal1 between the
straps is obstructed in the abstract and must stay free of the chip's wires.

Our drop figures assume the TopMetal2 plan below, and the chip's grid over the block should
be no coarser. ``VSS`` and ``VDD`` straps, each at least 10 um wide, alternate 100 um apart,
so each net repeats every 200 um. Heights are the straps' centre lines, measured from the
block's south edge.

.. list-table::
   :header-rows: 1
   :widths: 10 45 15 30

   * - net
     - chip straps at y (um)
     - straps
     - crossings with the block's straps
   * - ``VSS``
     - 67.5, 267.5, 467.5, 667.5, 867.5, 1,067.5, 1,267.5
     - 7
     - 349
   * - ``VDD``
     - 167.5, 367.5, 567.5, 767.5, 967.5, 1,167.5
     - 6
     - 292

The plan is centred on the block's mid-height (667.5 um), so the ends of the block's straps
beyond their last crossing, which are fed from one side only, are about 60 um long on
``VSS`` and 160 um on ``VDD`` (65 and 165 um at the south ends of the straps that start above
the keep-out). Every strap of the block crosses at least four chip straps of
its net, including the 21 straps that start above the keep-out (five ``VSS`` or four ``VDD``
crossings each). At 10 um the supply straps take a tenth of the TopMetal2 over the block and
leave the rest to the chip's signals. A chip grid placed differently should get its own
feed points and a new IR run, and ``scripts/power_sources.py`` takes the pitch and both
offsets for that.

The crossings are the IR check's feed points. ``make power-sources`` writes them from A0's
routed DEF into ``signoff/ffe_power_sources.toml``, which the sign-off configurations of
A0, A1 and B0 include. ``make power-sources-check`` writes the list again from the routed
DEF of each revision and fails if it differs from the committed one. It gave the same list
for all three, since they share their supply pins. ``make power-sources-case`` gives the
generator a plan of one strap a net every 2 mm, which leaves the western straps without a
feed, and the generator refuses it.

The block's static drop is held to 3% of the supply on each rail (the specification's
IR-drop limit in the sign-off limits). The sign-off IR check takes ideal supplies at the
feed points and the power of the block's workload at the typical corner. Fed at the chip's
crossings, the worse rail of each released build drops about 0.1 mV more than with the
default feed, in which every TopMetal1 strap is fed over its whole length.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 14 14 28

   * - build
     - feed
     - power
     - ``VDD`` drop
     - ``VSS`` drop
     - run
   * - A0 and A1
     - every TopMetal1 strap over its whole length
     - 148.2 mW
     - 0.055% (0.67 mV) on the worse rail
     -
     - the release sign-off of commit e28b7e5 (run record "Release 1.0: make signoff on a
       clean checkout")
   * - A0
     - the 641 crossings above
     - 148.16 mW
     - 0.064% (0.77 mV)
     - 0.057% (0.68 mV)
     - ``signoff run signoff/ffe.toml --only ir`` into ``build/abstract/ir_a0``, with the
       configuration of commit e579b1d, and the same in the release sign-off of commit
       1e8da02 (run record "Release 1.1: make signoff on a clean checkout")
   * - A1
     - the 641 crossings above
     - 148.17 mW
     - 0.064% (0.77 mV)
     - 0.057% (0.68 mV)
     - ``signoff run signoff/ffe_a1.toml --only ir`` into ``build/abstract/ir_a1``, with the
       configuration of commit e579b1d, and the same in the release sign-off of commit
       1e8da02 (run record "Release 1.1: make signoff on a clean checkout")
   * - B0
     - the 641 crossings above
     - 114.11 mW
     - 0.0496% (0.60 mV)
     - 0.0515% (0.62 mV)
     - the release sign-off of commit 1e8da02; B0's sign-off of commit 072a86b read the same
       0.0515% on the worse rail
   * - A0, release 1.6
     - the 641 crossings above
     - 147.81 mW
     - 0.062% (0.74 mV)
     - 0.048% (0.58 mV)
     - the recorded sign-off of the build of commit 8fd1cd6
   * - A1, release 1.6
     - the 641 crossings above
     - 147.82 mW
     - 0.062% (0.74 mV)
     - 0.048% (0.58 mV)
     - the recorded sign-off of the build of commit 8fd1cd6
   * - B0, release 1.6
     - the 641 crossings above
     - 113.44 mW
     - 0.064% (0.77 mV)
     - 0.044% (0.53 mV)
     - the recorded sign-off of the build of commit 8fd1cd6

In release 1.6's A0 the worst points lie on ``VDD`` at (991.2, 654.4) um, in the middle of the
logic, and on ``VSS`` at (536.7, 333.0) um, just east of the keep-out. The chip's drop from its pads to these crossings, its TopMetal2 straps included, adds to
the block's own. Since every revision is held to the same 3%, the chip should reserve that
share of its total budget for the block and keep its own grid within the rest.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - port
     - func mode
     - shift and capture modes
   * - ``clk``
     - 6.25 ns (160 MHz), the PHY's DSP clock
     - 40 ns (25 MHz) test clock
   * - ``mclk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - the same 40 ns test clock, from the same source as ``clk``

The block generates and divides no clock. It has one tree for each clock port, so the chip
delivers each clock to one pin. The constraints use a setup uncertainty of 3% of the
period (0.1875 ns on ``clk`` and 1.2 ns on ``mclk``) and a hold uncertainty of 50 ps, as
the sign-off limits give them.

The trees add the insertion delay below, from the pin to the registers (A0 build of release
1.6, extracted wires, ``reports/final_clocks.txt``). The timing models include it, so at the
chip the clock should reach ``clk`` about 2.14 ns (slow corner) earlier than the registers that
exchange data with the block. A1 has
the same tree cells and tree wires, and no clock net is routed again. On release 1.0's
layouts the wires that A1 adds or moves passed beside 255 of the 2,405 clock nets and changed
their capacitance by at most 1.4 fF (A0 and A1 SPEF compared); that comparison was not made
again on release 1.6's. The table was not measured on A1, whose timing models carry its own
insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 14 12 37 37

   * - clock
     - sinks
     - slow corner, mean (first to last)
     - fast corner, mean (first to last)
   * - ``clk``
     - 12,266
     - 2.141 ns (2.025 to 2.234)
     - 0.921 ns (0.875 to 0.965)
   * - ``mclk``
     - 82
     - 1.202 ns (1.183 to 1.224)
     - 0.536 ns (0.522 to 0.539)

Both resets are active low and may be asserted asynchronously, alone or together, in any
order. Each is released through a synchroniser inside the block, so the chip needs no
synchronous release. Both clocks must run while a reset is low and when it is released.
The minimum lengths are those of the specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - reset
     - minimum low time
     - resets
   * - ``rst_n``
     - 20 ``clk`` cycles and 3 ``mclk`` cycles, 125 ns at the func clocks
     - the equalizer, its controllers and its registers, and the register port's ``mclk``
       handshake (``reg_ack`` and ``reg_rdata`` go to 0 at once, asynchronously to ``mclk``)
   * - ``mrst_n``
     - 3 ``mclk`` cycles, 120 ns
     - the register port's ``mclk`` handshake only (``reg_ack`` and ``reg_rdata`` go to 0
       at once, the handshake's state at ``mclk`` edges through a synchroniser); the request
       payload that the core may be copying is left as it is

After ``rst_n`` the block equalizes at once with the main cursor alone and trains and
prunes by itself, with no register access needed.


Timing at the edges
===================

Each budget is the external delay that the block allows, counted from the mean clock
arrival at its port registers (sign-off limits and the func constraints). Every port
register is at its pin, so the block's part of each path is short. The chip's part must fit
the budget, and the hold side is 0 ns, so a signal may change from the clock edge on.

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
   * - west, north
     - ``rst_n``, ``mrst_n``
     - 1.56 ns, 10 ns in
     - a quarter of the period of ``clk`` and ``mclk``
   * - south
     - ``scan_*``, ``test_mode``
     - 1.56 ns in func, 10 ns in shift and capture
     - a quarter of the period of ``clk``, and of the 40 ns test clock

Each port is specified with a ``sg13g2_buf_4`` driver and a 20 fF load. The slicer's round
trip, from ``dfe_data`` at the block's pins to the decision at its ``slc_`` pins, must be
a whole number of ``clk`` cycles from 0 to 16, and the host writes it to
``SLICER_DELAY`` (reset value 4).


Scan and test mode
==================

All flops of the block, spares included, are scan flops in 8 chains (specification,
section Scan and spares). On the A0 build the chains hold all 12,341 flops, 1,542 or 1,543
each, so one load at 25 MHz takes 61.7 us. ``make scan-shift`` flushed a pattern through
each of the 8 chains of that build's netlist. The A1 build has the same chains. Its ECO
traced all 12,341 scan inputs before and after the change and found none moved,
``make a1-checks`` reached all 12,341 flops in 8 chains of 1,542 or 1,543, and the scan
shift test flushed each of the 8 chains of A1's netlist. ``scan_in[i]`` feeds chain ``i``
and ``scan_out[i]`` is its end. The chains shift with ``test_mode`` = 1 and ``scan_en`` = 1,
and capture with ``test_mode`` = 1 and ``scan_en`` = 0. In test mode the reset pins drive
the flops directly, so the tester controls them. Two lockup latches are already in the
chains where they pass between the two clock trees. In func mode the chip must hold
``test_mode`` and ``scan_en`` at 0.


Revisions
=========

A0 is the first revision. A1 is a metal-only change of A0 on the same base layers, with two
additions. Taps 2 and 4 of a pair stay in use while its margin warning is set, and
``EVENT`` bit 0 becomes a sticky prune-timeout bit. The pins, the outline and the timing
budgets do not change, so the chip takes A1 by swapping the views.

The A1 build was made by the ECO script on the finished database of the A0 build. It adds,
removes, moves and resizes no cell. It connects 41 of the 3,228 free spare cells, routes
again the 106 nets whose pins changed, and shifts pieces of 10 other nets, none of them a
clock net. The router and antenna checks found no violation, and every one of the 12,341
scan inputs still takes the register that it took in A0.

The cells' fanout limit is 8, and ``u_regs.u_file.addr_c[4]`` already drives 8 loads in A0.
The new ``EVENT`` decode gate would be its ninth, so the ECO connects a spare
``sg13g2_buf_4`` (``spare_148_gate_9``) to the net in place of the A0 load nearest that
gate, the inverter ``_075274_``, and the buffer drives that inverter and the decode gate.
The net keeps its 8 loads, and the ECO's check of slew, load and fanout reports no
violation.

With the ECO's own extraction, the clock gates of taps 2 and 4 have 1.65 ns or more of setup
slack at the slow corner in every pair and 0.24 ns or more of hold slack at the fast one. At
the slow corner the sticky bit's flop and ``u_regs.u_file.global_word_q[0]``, whose input
now carries that bit, have 1.93 and 0.86 ns of setup slack, and no new net carries more than
111 fF or has more than 0.95 ns of slew. The worst slacks on the project's constraints are
those of A0, +0.29 ns setup and +0.20 ns hold at the slow corner and +0.09 ns hold at the
fast one.

The views compare as below (A0 build and A1 build, files in ``build/ffe/views`` and
``build/ffe_a1/views``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - A1 build against the A0 build
   * - abstract
     - The same file byte for byte, so the same outline, pins, supply straps, antenna
       figures and obstructions.
   * - constraints
     - In each of the func, shift and capture files the only change is the
       ``-reference_pin`` of the 332 port delays of ``clk``, which is
       ``u_fir2.tap[20].product_q[14]$_DFF_PP0_/CLK`` on A1. The tree's wires are the same,
       but their coupling changes (section Clocks and resets), and another register is now
       nearest the mean clock arrival. The ``mclk`` ports keep
       ``u_regs.u_front.wr_m$_DFFE_PP_/CLK``.
   * - timing models
     - The same pins and arcs. In each arc that moves, every entry of the table moves by
       about the same amount. The pins whose arcs move by more than 10 ps are given in the
       next table, 7 at the slow corner and 4 at the typical and fast corners. The input
       capacitance of ``slc_dec[14]`` grows by 11.5 fF, from 160.1 to 171.6 fF at the slow
       corner, that of ``scan_in[4]`` by 1.5 fF, and that of every other pin changes by
       less than 1 fF.
   * - netlist
     - The same ports, cells and cell kinds. The 41 spare cells are connected, and 33 other
       cells have one input moved: 31 loads of the cursor taps' prune bits, the inverter
       ``_075274_``, now on the buffer of ``u_regs.u_file.addr_c[4]``, and the D input of
       ``u_regs.u_file.global_word_q[0]``. ``ffe_pg.v`` changes in the same way.
   * - GDS
     - The new and shifted wires, 119.41 MB against 119.36 MB. The XOR of every layer below
       Metal1 between the two GDS files is ``make a1-xor``, which ``make signoff`` runs.
       These notes give no result of it.
   * - parasitics
     - 40 new nets, 93,143 against 93,103. The total capacitance of 5,376 other nets
       changes, by more than 1 fF on 191 of them and by more than 5 fF on 47. Only 76 of
       them have new wires, the 66 routed again and the 10 shifted. The others keep their
       own wires and change by their coupling to the new wires beside them.

The timing models move through that coupling. The register output nets of
``reg_rdata[9]`` and ``dfe_data[21]`` gain 11.1 and 9.0 fF, and the two nets between the
register and the output buffer of ``dfe_data[29]`` gain 4.8 and 5.0 fF. On the way to
``dfe_data[28]`` an inverter's output net gains 1.3 fF, and the register output net of
``reg_rdata[2]`` loses 2.1 fF. The nets from the input buffers of ``afe_data[12]`` and
``afe_data[11]`` to their registers lose 8.4 and 3.7 fF, so those samples arrive earlier
and need less setup and more hold. The port nets of ``slc_dec[14]`` and ``scan_in[4]`` gain
11.5 and 1.5 fF. The table gives, for each arc that moves by more than 10 ps at some corner,
the largest change of any entry, rise and fall together (A1 build less A0 build). Some of
A1's tables use other slew points than A0's, the falling output of ``dfe_data[29]`` at the
slow corner among them, and these are compared at the points that both have. The largest
change is ``mclk`` to ``reg_rdata[9]``, 64 ps later at the slow corner, which is small
against that port's 16 ns budget. The chip must still take A1's own timing models.

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 16 16

   * - pin
     - arc
     - slow
     - typical
     - fast
   * - ``reg_rdata[9]``
     - ``mclk`` to output
     - +64 ps
     - +41 ps
     - +25 ps
   * - ``dfe_data[29]``
     - ``clk`` to output
     - +58 ps
     - +34 ps
     - +21 ps
   * - ``dfe_data[21]``
     - ``clk`` to output
     - +53 ps
     - +34 ps
     - +21 ps
   * - ``afe_data[12]``
     - setup to ``clk``
     - -30 ps
     - -19 ps
     - -12 ps
   * - ``afe_data[12]``
     - hold to ``clk``
     - +28 ps
     - +17 ps
     - +11 ps
   * - ``afe_data[11]``
     - setup to ``clk``
     - -13 ps
     - -8 ps
     - -5 ps
   * - ``afe_data[11]``
     - hold to ``clk``
     - +12 ps
     - +7 ps
     - +5 ps
   * - ``reg_rdata[2]``
     - ``mclk`` to output
     - -12 ps
     - -7 ps
     - -4 ps
   * - ``dfe_data[28]``
     - ``clk`` to output
     - +10 ps
     - +6 ps
     - +4 ps

The project's own checks of the finished A1 design (``make a1-checks``) pass on the outline,
keep-out (GDS included), pin edges, macros, routing layers, scan chains, utilisation (62.3%)
and spare coverage.


Revision B0
===========

B0 takes A1's place in the chip. Its function, ports, registers and reset behaviour are A1's,
and its pins are placed from A1's finished layout, so its abstract equals A1's in outline,
pins (names, layers, shapes and positions) and supply pins, and differs only in obstructions
and antenna figures (``make b0-abstract`` on the B0 build of commit 072a86b). Sign-off's
frozen check also holds B0's ports, pin shapes, pin order and outline to A1's. The chip takes
B0 by swapping the views, as for A1.

At the sustained workload B0 takes 113.44 mW against A1's 147.82 mW, of which the clock
network is 25.35 mW (release 1.6's recorded sign-offs). The static drop fed at the TopMetal2
crossings above is 0.064% (0.77 mV) on the worse rail. The worst slacks on the project's
constraints are +0.275 ns setup at the slow corner and +0.076 ns hold at the fast one. The
``clk`` insertion delay is 2.36 ns in sign-off's reading (A1 2.15 ns), and the port budgets,
which count from the mean clock arrival at the port registers, are met against that arrival.
The chip's clock tree should be balanced to B0's timing views, not to A1's. The scan chains
keep 8 chains, now of 1,548 or 1,549 flops, and each scan input drives a buffer of its own.

Revision C0
===========

C0 is the 180 MHz speed grade and takes A1's place in the chip as B0 does: the same outline,
keep-out, pins (names, layers, shapes and positions), macros and their places, grid layers and
supply pins. Its abstract equals A1's in outline, pins and supply pins (``make c0-abstract``), and
sign-off's frozen check holds its ports, pin shapes, pin order and outline to A1's. Its function,
registers and reset behaviour are A1's, as B0's are, and the latency is the same five edges from
the ``afe_`` pins to the ``dfe_`` pins, so ``SLICER_DELAY`` and the chip's cancellers keep their
settings.

* Clock: ``clk`` at 180 MHz (5.555 ns); the AFE bridge and the slicer deliver 125 MS/s per pair,
  a valid on 25 of every 36 cycles. ``mclk`` and the scan clock stay at 25 MHz, and the port
  budgets stay the same in ns: inputs from the AFE at most 2.5 ns after the mean clock arrival,
  from the slicer 3.1 ns, outputs to the DFE needed 2.8 ns before it, register port 16 ns.
  Constraints: ``constraints/ffe_c0_func.sdc`` for the functional mode, with the shift and
  capture modes of A0.
* Power: 121.26 mW at the sustained workload at 180 MHz (typical corner, functional mode), of
  which the clock network takes 30.77 mW, against the budget of 148.1 mW (B0 113.44 mW at
  160 MHz; release 1.6's recorded sign-offs). The static drop fed at the TopMetal2 crossings
  above is 0.067% (0.80 mV) on ``VDD``, the worse rail, and 0.050% on ``VSS``, far below the
  limit of 3%.
* Timing: worst setup +0.138 ns at the slow corner and hold +0.069 ns at the fast corner on
  the project's constraints (recorded sign-off of release 1.6). The ``clk`` insertion delay is
  2.45 ns in sign-off's reading (B0 2.36 ns), so the port budgets are met against that arrival,
  and the chip's clock tree should be balanced to C0's timing views, not to A1's or B0's.
* Latency: five ``clk`` edges from the ``afe_`` pins to the ``dfe_`` pins, 27.8 ns at 180 MHz;
  one output for each valid sample.
* Scan: 8 chains of 1,617 or 1,618 flops (the reduced spare clusters hold one flop), each scan
  input with a buffer of its own.
* Views: ``make views VIEW_BUILDS=build/ffe_c0`` writes C0's GDS, abstract LEF, netlists,
  Liberty and SPEF at the three corners, each Liberty in a session of its own, and the SDC of
  each mode, as for the other revisions (section "Views"). The chip's clock tree should be
  balanced to C0's timing views.

Revision D0
===========

D0 is C0 for a second chip, a compact single-port PHY that takes the equalizer at 180 MHz in a
square slot with the same AFE and trim fuse bank at its south-west corner. It is not a drop-in for
A1 or C0: its outline, pins, grid and abstract are its own. Function, registers, reset behaviour,
constraints, port budgets and the latency of five edges are C0's, so ``SLICER_DELAY`` and the
chip's cancellers keep C0's settings (section "Revision C0"). Figures below come from D0's build of
commit d975317 and its whole sign-off (D0's run record).

* Outline: 1,900.5 x 1,900.5 um (3.612 mm2), square, the second chip's outline; the core starts
  7.68 um inside the die at the west edge and 7.56 um at the south edge. The requirements' outline, twice as wide as
  tall, stays that of A0 to C0 (specification, section "Revision D0").
* Keep-out: the fuse bank at its size, 534 x 400.5 um at the die's south-west corner, with no
  cell, wire, pin, obstruction or grid on any layer; the abstract leaves it open, and its outline
  is the full square, so the chip's placer must be allowed to put the fuse bank there.
* Pins, each a 0.72 um stub at the die edge, 0.20 um wide, centres read from D0's abstract:

  .. list-table::
     :header-rows: 1
     :widths: 10 40 8 10 32

     * - edge
       - ports
       - pins
       - layer
       - position
     * - west
       - ``afe_valid``, ``afe_data``, ``clk``, ``rst_n``
       - 38
       - Metal3
       - pair 0 at y = 1,225.1 to 1,231.9 um, pair 1 at 1,006.7 to 1,204.1, pair 2 at 789.2 to
         974.8, pair 3 at 570.8 to 577.5; ``clk`` at 986.6, ``rst_n`` at 1,005.9
     * - east
       - ``dfe_valid``, ``dfe_data``, ``slc_valid``, ``slc_dec``, ``slc_err``
       - 112
       - Metal3
       - 28 a pair: pair 0 at y = 1,225.1 to 1,421.7 um, pair 1 at 1,006.7 to 1,204.1, pair 2 at
         788.3 to 985.7, pair 3 at 570.8 to 767.3
     * - north
       - ``reg_*``, ``mclk``, ``mrst_n``
       - 45
       - Metal2
       - x = 825.1 to 920.2 um
     * - south
       - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
       - 18
       - Metal2
       - x = 1,701.6 to 1,871.5 um, east of the capture memories

* Supply pins: vertical TopMetal1 straps, 4 um wide, 39 of ``VDD`` and 41 of ``VSS`` alternating
  every 25.2 um from a ``VSS`` strap at x = 32.88 um (centre) to a ``VDD`` strap at 1,872.48 um.
  They run from about y = 7 um to 1,890 um; those west of the keep-out's east edge start at
  y = 402.14 um, and a few over the histogram memories are cut short. Nothing of the block is on
  TopVia2 or TopMetal2.
* Feed points and IR: the drop figure assumes the second chip's TopMetal2 straps on the same plan
  as the first chip's (section "Power"): ``VSS`` and ``VDD`` alternate 100 um apart, each net every
  200 um, ``VSS`` from y = 67.5 um and ``VDD`` from y = 167.5 um, joined with TopVia2 where they
  cross a strap of their own net: 315 ``VDD`` and 352 ``VSS`` points
  (``signoff/ffe_d0_power_sources.toml``). The static drop is 0.073% of the supply (0.87 mV) on
  ``VSS`` and 0.050% on ``VDD``, against 3% (release 1.6's recorded sign-off).
* Power: 120.60 mW at the sustained workload at 180 MHz (typical corner, functional mode), of
  which the clock network takes 30.16 mW, against the second chip's budget of 125.6 mW (release
  1.6's recorded sign-off).
* Timing: worst setup +0.182 ns at the slow corner and hold +0.097 ns at the fast corner; the
  ``clk`` insertion delay is 2.68 ns in sign-off's reading (C0 2.45 ns), so the chip's tree should
  be balanced to D0's timing views.
* Scan: 8 chains of 1,617 or 1,618 flops, each scan input with a buffer of its own.
* Views: ``make views VIEW_BUILDS=build/ffe_d0`` writes D0's GDS, abstract LEF, netlists, Liberty
  and SPEF at the three corners and the SDC of each mode; the functional SDC view is written from
  C0's constraints. The port slacks of D0's timing models against sign-off's are in section
  "Views of release 1.6".

Revision A1: spares used
========================

The list of spare cells that A1 uses is written by the ECO script when it builds A1's
database, and is kept in ``doc/a1_spares.rst`` with each cell's instance, kind, place,
output net and function. On the A1 build of release 1.6 it holds 41 cells, 15 for the cursor
override and 26 for the sticky timeout bit, summed up below.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - function
     - cells
     - use
   * - cursor override
     - 4 ``inv_1``
     - One a pair, the inverted margin warning for taps 2 and 4.
   * - cursor override
     - 8 ``and2_1``
     - One a cursor tap. Its output, the prune bit AND the inverted warning, drives the
       tap's clock gate and clear in place of the prune bit. Each is taken near the cell
       that drove those loads in A0, the prune register or a buffer or inverter of its bit.
   * - cursor override
     - 3 ``buf_4``
     - At the warning copy of pairs 0, 1 and 3, buffered at its register; pair 2's warning
       copy needs none.
   * - sticky timeout bit
     - 1 ``sdfrbpq_1``
     - The bit itself, a spare scan flop beside the register file.
   * - sticky timeout bit
     - 2 ``buf_4``
     - On ``u_regs.u_file.state[2]``, each taking over one of its loads in A0 and driving it
       and a gate of the change, so that the net stays within the fanout limit of 8.
   * - sticky timeout bit
     - 10 ``and2_1``, 5 ``mux2_1``, 5 ``or2_1``, 2 ``nor2_1``, 1 ``inv_1``
     - Address decode, write strobe, set and clear, and the read through the first read
       stage. The ``mux2_1`` cells serve as AND gates with one input inverted.

By kind, the 41 cells are 18 ``and2_1``, 5 ``inv_1``, 5 ``mux2_1``, 5 ``or2_1``,
5 ``buf_4``, 2 ``nor2_1`` and 1 ``sdfrbpq_1``. Of the 3,240 spares free in the A0 build,
3,199 remain free in A1. The spares still unused cover 4.43% of A1's cell area in 270
clusters, and every cell lies within 86.1 um of one (``make a1-checks``), which still meets
the specification's spare limits.
