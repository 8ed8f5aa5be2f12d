Integration notes
=================

terrace-dft is delivered as one hard macro, ``terrace_dft``, with its own power grid
and clock trees, in two revisions. The base revision has the carrier output on the
east edge. The ECO revision moves the carrier pins to the south edge of the west
arm, for the chip floorplan in which the deinterleaver sits below the block. That
floorplan waits on the package owner's approval, so both revisions are delivered
and the chip top takes the one that matches its floorplan. Release 2.0 sends a CSI
of zero with a saturated carrier and gates more of its clocks, with the pins,
budgets and outline of the earlier releases (section "Release 2.0"). This page lists what
the chip top must provide and what it receives. The ports and their behaviour are
specified in the interface document ("terrace-dft interface").

Outline
-------

The outline is a box of 2,690 x 2,069 um (1.300:1) with its south-east corner
removed for the front-end ADC and its reference. The notch covers x >= 1,530 um
and y < 995 um (1,160 x 995 um, 0.207 of the box). The box is 5,565,610 um2 and the
block without the notch 4,411,410 um2. Both revisions have the same outline.

The notch carries no pins, no power straps and no cells, and a 20 um keep-out runs
along both of its inner edges, in which the block places no cell and no strap.
The chip top may use the notch and must keep its own shapes 0.63 um from the
outline, because the block's GDS reaches that far beyond it (TopMetal1 via stacks
and Metal1 rails below the south edge, wells of the edge cells beyond the west
edge).

The outline is not the one frozen at RTL freeze (2,920 x 1,950 um with a notch of
1,310 x 1,000 um). That box was 1.50:1, because two rows of four horizontal banks
set its width, against the specification's 1.3:1. The banks were turned upright
and the outline derived once more, with the box 2.3% smaller. The block without
the notch is 0.6% larger than the frozen one (4,384,000 um2), and the notch is 150
um narrower and 5 um lower. The new outline is frozen in turn.

Pins
----

Pins are placed by interface. Positions are the centres of the pin shapes, in um
from the lower left corner of the box. The exact list, with each pin's layer,
position, clock and budget, is written by ``make views`` and ``make eco-views``.

======================================  ======  ===============  ========================  ============  =========
interface                               edge    layer            position                  clock         budget
======================================  ======  ===============  ========================  ============  =========
``clk``, ``reg_clk``                    north   Metal2, Metal4   x 1,294.6 and 1,295.5     own           clock
``rst_n``, ``reg_rst_n``                north   Metal2, Metal4   x 1,296.5 and 1,297.4     ``clk``,      3.2 ns
                                                                                           ``reg_clk``
AXI4-Lite (``s_axi_*``, 98 pins)        north   Metal2, Metal4   x 1,298.4 to 1,395.4, 1   ``reg_clk``   6.4 ns of
                                                                 um apart                                16 ns
synchronizer link in (``sync_in_*``)    west    Metal3           y 743.8 to 879.9          ``clk``       4.0 ns
synchronizer link out (``sync_out_*``)  west    Metal3           y 535.1 to 701.4          ``clk``       4.0 ns
test (``scan_en``, ``test_mode``,       west    Metal3           y 409.5 to 492.7          scan clock    16 ns of
``scan_in``, ``scan_out``)                                                                               40 ns
carrier output, base                    east    Metal5           y 1,020.2 to 1,126.0,     ``clk``       3.6 ns
                                                                 2.52 um apart
carrier output, ECO                     south   Metal4           x 405.1 to 526.0, 2.88    ``clk``       4.0 ns
                                                                 um apart
======================================  ======  ===============  ========================  ============  =========

The north pins stand in the 160 um gap between the second and third bank pairs, at
the centre of the north edge. The west pins stand on the west arm, below y = 920 um.
Budgets count from the mean clock arrival at the block's registers. Every input is
assumed to be driven by ``sg13g2_buf_2`` and every output to see 30 fF. The
synchronizer link is already closed at 4.0 ns in the base, the budget that it gets
after the late change, because its pins and logic stay frozen in the ECO. The
chip top may therefore use 4.0 ns for the link in both revisions.

The late change
---------------

The ECO revision moves only the 43 carrier pins, in the same order
(``carrier_valid``, ``carrier_ready``, ``carrier_i[0]`` to ``[15]``, ``carrier_q[0]``
to ``[15]``, ``carrier_csi[0]`` to ``[7]``, ``carrier_last``), from the east edge
above the notch to the south edge of the west arm, below the equalizer and the
carrier output's port registers. The chip top moved the deinterleaver below the
block, and the move shortens the carrier route to it. The carrier budget becomes
4.0 ns. The clock tree, the macros, every other pin and the logic stay as in the
base, no sequential cell is added, and 0.19% of the instances change in release
2.0 (the
repeaters of the old route to the east edge are removed and the port buffers built
again). Both revisions are proved equal to the frozen RTL.

Release 2.0
-----------

Release 2.0 builds both revisions again from new RTL, on the same outline, pins and
budgets. Two things change for the chip top:

* A carrier whose equalized I or Q value saturates leaves with ``carrier_csi`` = 0,
  so that the deinterleaver's decoder treats it as an erasure (interface document,
  section "CSI of a carrier"). In release 1.1 only the metal revisions
  ``terrace_dft_csi`` and ``terrace_dft_eco_csi`` did this.
* More of the clock is gated (specification, "Clock gating"), and the block draws
  68.9 mW on the workload instead of 94.4 mW (sign-off, run 45). The insertion delays of the gated
  subtrees are in "Clocks" below.

The base layers hold the spare clusters and decoupling cells of release 1.1, placed
again on the new logic, and the spare cells are unused. Release 1.1's four
revisions, the two metal revisions included, are built from that release's commit
(aad2120).

The spare cells are clusters of 17 gates with their inputs tied low and their outputs open, fixed
in place and named ``spare_<cluster>_<gate>``; the decoupling cells are ``sg13g2_decap_8`` and
``sg13g2_decap_4``. Neither changes the block's timing models or pins. The decoupling cells and the
fillers are left out of the netlist views; the spare cells are in them.

Clocks
------

``reg_clk`` must be ``clk`` divided by two, with its rising edges aligned with
alternate rising edges of ``clk``. The block times every path between the two as
synchronous, and pads its ``reg_clk`` tree to the mean insertion delay of its
``clk`` tree, so the chip top must deliver both clocks with their edges aligned at
the pins, within the skew it budgets for any synchronous pair. Insertion delay
inside the block is 1.96 to 2.29 ns at the slow corner and 0.84 to 0.98 ns at the
fast corner, and the skew over both trees 0.33 ns and 0.13 ns (the project's clock
tree check on run 45). The gates of release 2.0 stand at the roots of their
subtrees, so their registers are clocked later than those of release 1.1 (1.77 to
2.12 ns at the slow corner in run 30). The Liberty models
give the earliest and latest arrival as clock tree arcs. In scan shift the tester
drives one 25 MHz clock on both clock ports.

Resets
------

Both resets are asserted asynchronously and released through two-stage
synchronizers inside the block, ``rst_n`` on ``clk`` and ``reg_rst_n`` on
``reg_clk``. ``rst_n`` must stay low for at least 16 ``clk`` cycles and
``reg_rst_n`` for at least 8 ``reg_clk`` cycles, with both clocks running, because
each reset clears the registers that the other domain reads only after that domain
has stopped reading them. Either reset alone, or both together, may come at any
time. In scan shift both resets reach their flip-flops straight from the pins and
are held by the tester.

Hold at the ports
-----------------

Read back from the views at the fast corner, the block leaves 0.106 ns of hold at
its worst port (``s_axi_wready``, run 45) when the chip top drives and loads the ports as
the budgets assume, with no clock uncertainty. The chip top must keep its own
uncertainty and the skew between its clock and the block's pins inside that
margin, or add delay on its side.

Power
-----

``VDD`` and ``VSS`` come to the block on TopMetal2 straps running east-west, 8 um
wide and 80 um apart (VDD and VSS alternating at 8 um spacing), which are the
block's supply pins and where the chip grid lands. The chip grid's TopMetal2 lines
continue the straps past the die edge, so the block is fed at both ends of each
strap, and a strap beside the notch at its west end alone. Signal routing uses
Metal1 to Metal5 and TopMetal1, so TopMetal2 above the block belongs to the chip
grid. The block's own static drop, from those feed points to the cells, is 3.6 mV (0.30%)
on the workload's 68.9 mW, as sign-off measured it on run 45, and the ECO revision's
the same. The chip grid's drop adds to it, and the 3% of the chip budget must leave
that share to the block.

What the chip top provides
--------------------------

* ``clk`` at 125 MHz and ``reg_clk`` at 62.5 MHz, derived from it by two and aligned
  as above, both on the north pins.
* ``rst_n`` and ``reg_rst_n`` at their minimum lengths, with both clocks running.
* The port budgets of the pin table, counted from the block's mean clock arrival,
  with drivers and loads no weaker than ``sg13g2_buf_2`` and 30 fF, and the hold
  margin above.
* The supply on TopMetal2 at the strap ends, with its own drop within its share.
* The notch and its keep-out kept free of the block's pins and straps, and 0.63 um
  between its own shapes and the block's outline.
* In scan shift, one 25 MHz clock on both clock ports, ``test_mode`` and
  ``scan_en`` high, and the 16 chains from ``scan_in`` to ``scan_out``.

Views
-----

Each revision is handed off as one set of files. ``make views`` writes the base
revision's set to ``build/terrace_dft/views`` and ``make eco-views`` the ECO
revision's to ``build/terrace_dft_eco/views``. None of them is committed.

=====================================  ==========================================================
file                                   contents
=====================================  ==========================================================
``terrace_dft.gds``                    link to ``6_final.gds``, the merged layout
``terrace_dft.odb``                    link to ``6_final.odb``, the routed database
``terrace_dft.lef``                    abstract: pins, and every layer but TopMetal2 obstructed
                                       over the outline, notch left open
``terrace_dft_<corner>.lib``           timing model at slow, typical and fast
``terrace_dft_<corner>.spef``          parasitics at slow, typical and fast
``terrace_dft.v``                      final netlist
``terrace_dft_func.sdc``,              constraints of each mode as the timer holds them
``terrace_dft_shift.sdc``
``terrace_dft_pins.txt``               pin list: name, direction, edge, layer, position, mode,
                                       clock, period, budget
``compare.txt``                        timing model against the block's own timing
                                       (``make views-compare``)
``readback.txt``                       views read back as a chip top would
                                       (``make views-readback``)
=====================================  ==========================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. Each
model is written in a layout session that has only its own corner loaded, because
with several corners loaded the fast model takes the slow clock-to-output times and
hides hold misses at the top. The models are written from the functional
constraints without their ``set_driving_cell`` lines, because the driving cell of
the clock port would otherwise enter every arc.

The chip top must take the following into account.

* The clock-to-output arcs are nominal. The top's timer reproduces the block's own
  times only with the block's derates applied, 1.05 late and 0.95 early.
* The setup and hold arcs already hold the block's derates and must not be derated
  again.
* No arc holds clock uncertainty. The top applies its own.
* The capacitance of an output pin is the block's wire from its output buffer to the
  pin. The timer adds it to the load of the net.
* Nine outputs are tied low in the netlist and have no arcs: ``s_axi_bresp[0]``,
  ``s_axi_rresp[0]`` and ``s_axi_rdata`` bits 21, 23, 24, 25, 27, 29 and 31. The
  inputs ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_wdata`` bits 13 to 15
  and 21 to 31 and ``s_axi_wstrb[3]`` reach no register, and ``scan_en`` and
  ``test_mode`` are held low in the functional mode, so none of them has an arc
  either.

Model and block
~~~~~~~~~~~~~~~

``make views-compare`` (``eco-views-compare`` for the ECO revision) times the
block from its netlist with the SPEF of the corner and the same constraints that
the model was written from, with the clock uncertainty set to zero, in one layout
session for the slow and one for the fast corner. A setup arc is the capture edge
less the time required at the port, and a hold arc the time required at the port
less the capture edge, so input delays and their reference pins cancel out. A
clock-to-output arc is the arrival at the port after the launching edge. The
Liberty file is read as the top's timer reads it, each table at the transitions of
port and clock that the block sees and outputs at 30 fF plus the pin's own
capacitance. For each group of ports the table gives the worst arc, in ns, model
and block, their difference, and the largest difference of a single port. The
comparison fails when a port of the model or of the block lacks an arc that the
other has, when a group has no arcs, when a value cannot be read, or when a
difference exceeds the tolerance.

Base revision (run 45)::

    group            arc    corner           ports     model     block difference    by port
    link inputs      setup  slow_1p08V_125C     55    0.9660    0.9660     0.0000     0.0000
    link inputs      hold   slow_1p08V_125C     55    1.3506    1.3506     0.0000     0.0000
    link outputs     max    slow_1p08V_125C     67    3.5377    3.5379    -0.0002     0.0006
    link outputs     min    slow_1p08V_125C     67    2.6918    2.6927    -0.0009    -0.0011
    carrier inputs   setup  slow_1p08V_125C      1    1.0298    1.0298     0.0000     0.0000
    carrier inputs   hold   slow_1p08V_125C      1    0.9424    0.9424     0.0000     0.0000
    carrier outputs  max    slow_1p08V_125C     42    4.7310    4.7264     0.0046     0.0046
    carrier outputs  min    slow_1p08V_125C     42    3.3198    3.3202    -0.0004    -0.0036
    bus inputs       setup  slow_1p08V_125C     38    1.6884    1.6884     0.0000     0.0033
    bus inputs       hold   slow_1p08V_125C     38    1.7209    1.7209     0.0000     0.0000
    bus outputs      max    slow_1p08V_125C     32    3.4960    3.4959     0.0001     0.0014
    bus outputs      min    slow_1p08V_125C     32    2.6324    2.6326    -0.0002    -0.0005
    reset inputs     setup  slow_1p08V_125C      2   -0.3400   -0.3400     0.0000     0.0000
    reset inputs     hold   slow_1p08V_125C      2    1.6535    1.6535     0.0000     0.0000
    test inputs      setup  slow_1p08V_125C     16   -0.0794   -0.0794     0.0000     0.0000
    test inputs      hold   slow_1p08V_125C     16    1.5001    1.5001     0.0000     0.0000
    test outputs     max    slow_1p08V_125C     16    5.1376    5.1328     0.0048     0.0048
    test outputs     min    slow_1p08V_125C     16    2.7407    2.7419    -0.0011    -0.0023
    link inputs      setup  fast_1p32V_m40C     55    0.3660    0.3660     0.0000     0.0000
    link inputs      hold   fast_1p32V_m40C     55    0.5908    0.5908     0.0000     0.0000
    link outputs     max    fast_1p32V_m40C     67    1.4963    1.4962     0.0001     0.0005
    link outputs     min    fast_1p32V_m40C     67    1.1426    1.1433    -0.0007    -0.0008
    carrier inputs   setup  fast_1p32V_m40C      1    0.4353    0.4353     0.0000     0.0000
    carrier inputs   hold   fast_1p32V_m40C      1    0.3961    0.3961     0.0000     0.0000
    carrier outputs  max    fast_1p32V_m40C     42    1.9986    1.9984     0.0002     0.0022
    carrier outputs  min    fast_1p32V_m40C     42    1.4080    1.4083    -0.0003    -0.0007
    bus inputs       setup  fast_1p32V_m40C     38    0.6893    0.6893     0.0000     0.0031
    bus inputs       hold   fast_1p32V_m40C     38    0.7461    0.7461     0.0000     0.0000
    bus outputs      max    fast_1p32V_m40C     32    1.4693    1.4693     0.0000     0.0008
    bus outputs      min    fast_1p32V_m40C     32    1.1156    1.1157    -0.0001    -0.0003
    reset inputs     setup  fast_1p32V_m40C      2   -0.1689   -0.1689     0.0000     0.0000
    reset inputs     hold   fast_1p32V_m40C      2    0.7212    0.7212     0.0000     0.0000
    test inputs      setup  fast_1p32V_m40C     16   -0.0820   -0.0820     0.0000     0.0000
    test inputs      hold   fast_1p32V_m40C     16    0.6657    0.6657     0.0000     0.0000
    test outputs     max    fast_1p32V_m40C     16    2.1623    2.1621     0.0002    -0.0005
    test outputs     min    fast_1p32V_m40C     16    1.1634    1.1643    -0.0009    -0.0014

ECO revision (run 46), the carrier rows. In the other rows the model and the block
differ from the base's by at most 14.6 ps, and their difference from the base's
difference by 0.0 ps::

    group            arc    corner           ports     model     block difference    by port
    carrier inputs   setup  slow_1p08V_125C      1    1.2851    1.2851     0.0000     0.0000
    carrier inputs   hold   slow_1p08V_125C      1    0.7137    0.7137     0.0000     0.0000
    carrier outputs  max    slow_1p08V_125C     42    4.4165    4.4161     0.0004     0.0027
    carrier outputs  min    slow_1p08V_125C     42    2.5896    2.5899    -0.0003    -0.0004
    carrier inputs   setup  fast_1p32V_m40C      1    0.5811    0.5811     0.0000     0.0000
    carrier inputs   hold   fast_1p32V_m40C      1    0.2698    0.2698     0.0000     0.0000
    carrier outputs  max    fast_1p32V_m40C     42    1.8692    1.8689     0.0003     0.0005
    carrier outputs  min    fast_1p32V_m40C     42    1.1013    1.1015    -0.0002    -0.0003

The largest difference is 4.8 ps in both revisions, among the test outputs (the
latest output at the slow corner); in release 1.0 it was 3.3 ps. It comes from the linear
interpolation between the load and transition points of the tables. With every
output loaded with 5, 100 or 250 fF, or every input and clock given a transition of
0.2 or 0.8 ns, the largest difference on the frozen layout stayed at 5.3 ps. The
chip top can rely on the model to within 10 ps, about twice the largest difference
seen, which leaves a margin for loads and transitions outside the ranges tried.
``views-compare`` fails above this tolerance (``VIEW_TOLERANCE`` in
``flow/views.mk``).

Read-back
~~~~~~~~~

``make views-readback`` (and ``eco-views-readback``) uses the views as a chip top
would. It writes a wrapper, ``chip_wrapper``, with the block as its one instance
``u_terrace`` and every port of the block joined to a port of the wrapper, and
checks that the netlist, the LEF and the three models name the same pins with the
same directions and that every file of the hand-off is there. For the slow and then
the fast corner a layout session reads the technology and cell LEF, the abstract and
the corner's model, links the wrapper, makes a die 50 um larger than the block on
every side, places the block with ``place_macro`` and then the wrapper's pins, and
times the wrapper with the block's clocks, derates, drivers, loads and budgets. The
session fails on an unlinked instance or pin, an unplaced pin, and every
unconstrained item except an output that the netlist ties to a constant. Last, the
GDS is held to the abstract: the outline against the LEF's size and each layer's
obstruction, and every pin shape and label against the LEF's pin shapes, with one
database unit allowed.

========  ======  ===========  ==========  ====================================
revision  corner  setup, ns    hold, ns    unconstrained
========  ======  ===========  ==========  ====================================
base      slow    0.702        0.335       9 outputs tied to a constant
base      fast    2.490        0.106       9 outputs tied to a constant
ECO       slow    0.572        0.335       9 outputs tied to a constant
ECO       fast    2.347        0.106       9 outputs tied to a constant
========  ======  ===========  ==========  ====================================

In both revisions every instance and pin linked and all 301 wrapper pins were
placed. The GDS outline (six corners, 2,690 x 2,069 um) equals the LEF's size, all
953 pin shapes of the LEF stand in the GDS on the same layer, and each of the 303
pins has its label at the centre of one of its shapes. Both checks were run once on
bad inputs and failed as they should: a model with one setup arc removed, a model
with one hold table raised by 20 ps, a LEF with one pin moved by 0.5 um, a model
without the arcs of ``carrier_valid``, and a mode constraint file with a line that
the pin list's parser does not know. A pin moved by one database unit passes.
