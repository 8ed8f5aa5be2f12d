Integration notes
=================

terrace-dft is delivered as one hard macro, ``terrace_dft``, with its own power grid
and clock trees, in two revisions. The base revision has the carrier output on the
east edge. The ECO revision moves the carrier pins to the south edge of the west
arm, for the chip floorplan in which the deinterleaver sits below the block. That
floorplan waits on the package owner's approval, so both revisions are delivered
and the chip top takes the one that matches its floorplan. Release 2.0 sends a CSI
of zero with a saturated carrier and gates more of its clocks, with the pins,
budgets and outline of the earlier releases (section "Release 2.0"). Release 2.1
has the same logic in a box 31 um lower (section "Release 2.1"), and release 3.0
runs it at 133.3 MHz (section "Release 3.0"). This page lists what
the chip top must provide and what it receives. The ports and their behaviour are
specified in the interface document ("terrace-dft interface").

Outline
-------

The outline is a box of 2,690 x 2,038 um (1.320:1) with its south-east corner
removed for the front-end ADC and its reference. The notch covers x >= 1,530 um
and y < 964 um (1,160 x 964 um, 0.204 of the box). The box is 5,482,220 um2 and the
block without the notch 4,363,980 um2. Both revisions have the same outline.
Positions on this page are in um from the lower left corner of the box, the
block's origin.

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
um narrower and 5 um lower. That outline, 2,690 x 2,069 um with the notch below
y = 995 um, served releases 1.0 to 2.0. Release 2.1 derives the outline again from
the netlist frozen for release 2.0 and takes a strip of 31 um off the south edge of
the west arm (section "Release 2.1"), and this outline is frozen in turn.

Pins
----

Pins are placed by interface. Positions are the centres of the pin shapes. Every
pin's position in both revisions is given under "Pin positions", and the exact
list, with each pin's layer, position, clock and budget, is written by ``make
views`` and ``make eco-views``.

======================================  ======  ===============  ========================  ============  =========
interface                               edge    layer            position                  clock         budget
======================================  ======  ===============  ========================  ============  =========
``clk``, ``reg_clk``                    north   Metal2, Metal4   x 1,294.6 and 1,295.5     own           clock
``rst_n``, ``reg_rst_n``                north   Metal2, Metal4   x 1,296.5 and 1,297.4     ``clk``,      3.2 ns
                                                                                           ``reg_clk``
AXI4-Lite (``s_axi_*``, 98 pins)        north   Metal2, Metal4   x 1,298.4 to 1,395.4, 1   ``reg_clk``   6.4 ns of
                                                                 um apart                                16 ns
synchronizer link in (``sync_in_*``)    west    Metal3           y 678.7 to 814.8          ``clk``       4.0 ns
synchronizer link out (``sync_out_*``)  west    Metal3           y 470.0 to 636.3          ``clk``       4.0 ns
test (``scan_en``, ``test_mode``,       west    Metal3           y 344.4 to 427.6          scan clock    16 ns of
``scan_in``, ``scan_out``)                                                                               40 ns
carrier output, base                    east    Metal5           y 989.1 to 1,094.9,       ``clk``       3.6 ns
                                                                 2.52 um apart
carrier output, ECO                     south   Metal4           x 395.0 to 516.0, 2.88    ``clk``       4.0 ns
                                                                 um apart
======================================  ======  ===============  ========================  ============  =========

The north pins stand in the 160 um gap between the second and third bank pairs, at
the centre of the north edge. The west pins stand on the west arm, below y = 815 um.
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
3.0 (the repeaters of the old route to the east edge are removed and the port
buffers built again). Both revisions are proved equal to the frozen RTL.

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

Release 2.1
-----------

Release 2.1 builds both revisions again with the logic and netlist of release 2.0
in a smaller box. The netlist frozen for release 2.0 is 3,065 cells smaller than
the one that sized the outline, so at the specification's starting utilization of
62% the outline is derived again from it (specification, "Outline"). The outline
never grows, and the block loses a strip of 31 um along the south edge of its west
arm, 47,430 um2.

The block keeps its north edge, its east arm and its notch where release 2.0 had
them in the chip. Its origin moves 31 um up in the chip, with x unchanged, and
aligned at the north and west edges the new outline lies inside release 2.0's, with
no part of the block in the ADC's notch. In the block's own coordinates everything
that keeps its place in the chip is 31 um lower than in release 2.0.

=========================  =======================  =======================  =====================
item                       release 2.0              release 2.1              in the chip
=========================  =======================  =======================  =====================
box                        2,690 x 2,069 um         2,690 x 2,038 um         south edge 31 um
                                                                             higher
notch                      x >= 1,530, y < 995      x >= 1,530, y < 964      unchanged
north pins                 y 2,068.6                y 2,037.6                unchanged
carrier pins, base         east, y 1,020.2 to       east, y 989.1 to         unchanged
                           1,126.0                  1,094.9
carrier pins, ECO          south, x 405.1 to 526.0  south, x 588.5 to 709.4  31 um higher, 183 um
                                                                             east
link and test pins         west, y 409.5 to 879.9   west, y 344.4 to 814.8   34.1 um lower
TopMetal2 straps           26 pairs, VSS at y 20 +  25 pairs, VSS at y 69 +  unchanged, southmost
                           80 k                     80 k                     pair removed
=========================  =======================  =======================  =====================

The west pins follow the boundary between the radix band and the lower west region,
which comes down by 65 um in the block's coordinates so that the band keeps its
rows. The ECO revision's carrier pins stand centred under the carrier output's port
registers, which placement puts 183 um further east than in release 2.0. The
southmost TopMetal2 pair of release 2.0 would lie below the new south edge, and
every other strap stays on the chip grid's lines.

Release 3.0
-----------

Release 3.0 runs both revisions at 133.3 MHz, with ``clk`` at 7.5 ns and ``reg_clk``
at 15.0 ns, on the outline of release 2.1. A block closed at 7.5 ns also meets 8.0
ns, so it replaces release 2.1 for every use. For the chip top:

=========================  =========================  =========================
item                       release 2.1                release 3.0
=========================  =========================  =========================
``clk``, ``reg_clk``       125 MHz, 62.5 MHz          133.3 MHz, 66.7 MHz
port budgets               as in the pin table        unchanged, in ns
outline, straps            2,690 x 2,038 um           unchanged
pins, base                 as in the pin table        unchanged
carrier pins, ECO          south, x 588.5 to 709.4    south, x 395.0 to 516.0,
                                                      193.4 um west
=========================  =========================  =========================

The port budgets are given in nanoseconds and keep their values, so the chip top's
own paths to and from the block keep what they had. The ECO revision's carrier pins
stand centred under the carrier output's port registers, which placement puts 193
um further west on the new netlist. The DOUT registers of each bank are clocked
0.31 to 0.41 ns after the bank's clock pin at the slow corner, inside the block, so
the insertion delays below are longer than in release 2.1.

Release 3.1
-----------

Release 3.1 puts a spare flip-flop into every spare cluster of both revisions, so
that a later fix that needs a register can be made in metal (specification,
"Spare flip-flops"). The logic, the outline, the straps, the port budgets and the
base revision's pins are those of release 3.0. For the chip top:

=========================  =========================  =========================
item                       release 3.0                release 3.1
=========================  =========================  =========================
scan chains                16 of 717 to 722 flops     16 of 725 to 730 flops
spare clusters             117, gates only            118, each with a scan
                                                      flip-flop
carrier pins, ECO          south, x 395.0 to 516.0    south, x 394.1 to 515.0,
                                                      0.96 um west
power on the workload      74.80 and 74.71 mW         76.24 and 76.16 mW
=========================  =========================  =========================

The tester's patterns must take the new chain lengths, since each spare flop stands
in a chain (``make scan-sim`` writes the order of every chain to
``build/scan/chains.rpt``). In functional mode nothing reads a spare flop,
and the netlist views hold the flops like the other spare cells. The ECO revision's
carrier pins again stand centred under the carrier output's port registers, which
placement puts 0.96 um further west than in release 3.0 (runs 100 and 102).

Clocks
------

``reg_clk`` must be ``clk`` divided by two, with its rising edges aligned with
alternate rising edges of ``clk``. The block times every path between the two as
synchronous, and pads its ``reg_clk`` tree to the mean insertion delay of its
``clk`` tree, so the chip top must deliver both clocks with their edges aligned at
the pins, within the skew it budgets for any synchronous pair. Insertion delay
inside the block is 1.90 to 2.34 ns at the slow corner and 0.82 to 1.02 ns at the
fast corner, and the skew over both trees 0.43 ns and 0.19 ns, the banks' read
offsets included (the project's clock tree check on run 85). The gates of release 2.0 and later stand at the roots of
their subtrees, so their registers are clocked later than those of release 1.1
(1.77 to 2.12 ns at the slow corner in run 30). The Liberty models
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

Read back from the views at the fast corner, the block leaves 0.101 ns of hold at
its worst port (run 85, 0.100 ns in release 2.1) when the chip top drives and loads the ports as
the budgets assume, with no clock uncertainty. The chip top must keep its own
uncertainty and the skew between its clock and the block's pins inside that
margin, or add delay on its side.

Power
-----

``VDD`` and ``VSS`` come to the block on TopMetal2 straps running east-west, 8 um
wide and 80 um apart (VDD and VSS alternating at 8 um spacing), which are the
block's supply pins and where the chip grid lands. The VSS straps are centred at y
= 69 + 80 k um and the VDD straps 16 um above them, 25 pairs, at the same places in
the chip as in release 2.0. The chip grid's TopMetal2 lines
continue the straps past the die edge, so the block is fed at both ends of each
strap, and a strap beside the notch at its west end alone. Signal routing uses
Metal1 to Metal5 and TopMetal1, so TopMetal2 above the block belongs to the chip
grid. The block's own static drop, from those feed points to the cells, is 4.44 mV (0.37%)
on the workload's 74.80 mW at 7.5 ns, as sign-off measured it on run 85, and the ECO
revision's the same. The chip grid's drop adds to it, and the 3% of the chip budget must leave
that share to the block.

What the chip top provides
--------------------------

* ``clk`` at 133.3 MHz and ``reg_clk`` at 66.7 MHz, derived from it by two and aligned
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

The models of both revisions are written at 133.3 MHz, from the functional constraints
with ``clk`` at 7.5 ns and ``reg_clk`` at 15.0 ns, and their ``minimum_period`` of
``clk`` is 7.450 ns at the slow corner (runs 85 and 86): the period less the worst
setup slack of the flow's own extraction, which reads the register paths up to 0.2 ns
off sign-off's. The pin list gives each pin's clock and period.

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

Base revision (run 85)::

    group            arc    corner           ports     model     block difference    by port
    link inputs      setup  slow_1p08V_125C     55    0.4641    0.4641     0.0000     0.0000
    link inputs      hold   slow_1p08V_125C     55    1.3154    1.3154     0.0000     0.0000
    link outputs     max    slow_1p08V_125C     67    3.9624    3.9596     0.0028     0.0032
    link outputs     min    slow_1p08V_125C     67    2.4881    2.4884    -0.0002    -0.0012
    carrier inputs   setup  slow_1p08V_125C      1    0.3957    0.3957     0.0000     0.0000
    carrier inputs   hold   slow_1p08V_125C      1    1.1278    1.1278     0.0000     0.0000
    carrier outputs  max    slow_1p08V_125C     42    4.8079    4.8076     0.0003     0.0043
    carrier outputs  min    slow_1p08V_125C     42    3.2725    3.2735    -0.0010    -0.0027
    bus inputs       setup  slow_1p08V_125C     38    2.2415    2.2415     0.0000     0.0041
    bus inputs       hold   slow_1p08V_125C     38    1.3762    1.3762     0.0000     0.0000
    bus outputs      max    slow_1p08V_125C     32    3.4975    3.4974     0.0001     0.0014
    bus outputs      min    slow_1p08V_125C     32    2.5730    2.5732    -0.0002    -0.0004
    reset inputs     setup  slow_1p08V_125C      2   -0.7787   -0.7787     0.0000     0.0000
    reset inputs     hold   slow_1p08V_125C      2    1.2076    1.2076     0.0000     0.0000
    test inputs      setup  slow_1p08V_125C     16    0.1478    0.1478     0.0000     0.0000
    test inputs      hold   slow_1p08V_125C     16    1.2067    1.2067     0.0000     0.0000
    test outputs     max    slow_1p08V_125C     16    4.6357    4.6352     0.0005     0.0036
    test outputs     min    slow_1p08V_125C     16    2.5303    2.5309    -0.0006    -0.0008
    link inputs      setup  fast_1p32V_m40C     55    0.1857    0.1857     0.0000     0.0000
    link inputs      hold   fast_1p32V_m40C     55    0.5681    0.5681     0.0000     0.0000
    link outputs     max    fast_1p32V_m40C     67    1.6676    1.6661     0.0015     0.0015
    link outputs     min    fast_1p32V_m40C     67    1.0498    1.0500    -0.0002    -0.0005
    carrier inputs   setup  fast_1p32V_m40C      1    0.2333    0.2333     0.0000     0.0000
    carrier inputs   hold   fast_1p32V_m40C      1    0.4403    0.4403     0.0000     0.0000
    carrier outputs  max    fast_1p32V_m40C     42    2.0109    2.0106     0.0002     0.0019
    carrier outputs  min    fast_1p32V_m40C     42    1.3803    1.3809    -0.0007    -0.0007
    bus inputs       setup  fast_1p32V_m40C     38    0.9015    0.9015     0.0000     0.0026
    bus inputs       hold   fast_1p32V_m40C     38    0.5987    0.5987     0.0000     0.0000
    bus outputs      max    fast_1p32V_m40C     32    1.4754    1.4753     0.0000     0.0007
    bus outputs      min    fast_1p32V_m40C     32    1.0965    1.0966    -0.0001    -0.0002
    reset inputs     setup  fast_1p32V_m40C      2   -0.3421   -0.3421     0.0000     0.0000
    reset inputs     hold   fast_1p32V_m40C      2    0.5447    0.5447     0.0000     0.0000
    test inputs      setup  fast_1p32V_m40C     16    0.0115    0.0115     0.0000     0.0000
    test inputs      hold   fast_1p32V_m40C     16    0.5592    0.5592     0.0000     0.0000
    test outputs     max    fast_1p32V_m40C     16    1.9519    1.9519     0.0000     0.0015
    test outputs     min    fast_1p32V_m40C     16    1.0644    1.0648    -0.0004    -0.0006

ECO revision (run 86), the carrier rows. In the other rows the model and the block
equal the base's::

    group            arc    corner           ports     model     block difference    by port
    carrier inputs   setup  slow_1p08V_125C      1    1.0500    1.0500     0.0000     0.0000
    carrier inputs   hold   slow_1p08V_125C      1    0.9874    0.9874     0.0000     0.0000
    carrier outputs  max    slow_1p08V_125C     42    4.1294    4.1290     0.0004     0.0006
    carrier outputs  min    slow_1p08V_125C     42    2.5509    2.5511    -0.0002    -0.0010
    carrier inputs   setup  fast_1p32V_m40C      1    0.4014    0.4014     0.0000     0.0000
    carrier inputs   hold   fast_1p32V_m40C      1    0.4510    0.4510     0.0000     0.0000
    carrier outputs  max    fast_1p32V_m40C     42    1.7477    1.7474     0.0004     0.0005
    carrier outputs  min    fast_1p32V_m40C     42    1.0809    1.0811    -0.0002    -0.0002

The largest difference is 4.3 ps in the base (``carrier_csi[4]``, the latest output at
the slow corner) and 4.1 ps in the ECO revision; in release 2.1 it was 4.2 ps. It comes from the linear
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
base      slow    0.740        0.323       9 outputs tied to a constant
base      fast    2.208        0.101       9 outputs tied to a constant
ECO       slow    0.265        0.323       9 outputs tied to a constant
ECO       fast    2.007        0.101       9 outputs tied to a constant
========  ======  ===========  ==========  ====================================

In both revisions every instance and pin linked and all 301 wrapper pins were
placed (runs 85 and 86). The GDS outline (six corners, 2,690 x 2,038 um) equals the LEF's size, all
941 pin shapes of the LEF stand in the GDS on the same layer, and each of the 303
pins has its label at the centre of one of its shapes. Both checks were run once on
bad inputs and failed as they should: a model with one setup arc removed, a model
with one hold table raised by 20 ps, a LEF with one pin moved by 0.5 um, a model
without the arcs of ``carrier_valid``, and a mode constraint file with a line that
the pin list's parser does not know. A pin moved by one database unit passes.

Pin positions
-------------

Positions of every signal pin in both revisions, in um from the block's origin, at
the centre of the pin's shape. The table is generated by ``scripts/pin_table.py``
from the pin lists of ``make views`` and ``make eco-views`` and is not edited by
hand.

.. pin positions, generated by scripts/pin_table.py from the pin lists of both revisions

========================  ======  =======  =========  =========  ======  =======  =========  =========
                          base                                   ECO
pin                       edge    layer    x          y          edge    layer    x          y
========================  ======  =======  =========  =========  ======  =======  =========  =========
``clk``                   north   Metal2   1,294.56   2,037.64   north   Metal2   1,294.56   2,037.64
``reg_clk``               north   Metal4   1,295.52   2,037.64   north   Metal4   1,295.52   2,037.64
``rst_n``                 north   Metal2   1,296.48   2,037.64   north   Metal2   1,296.48   2,037.64
``reg_rst_n``             north   Metal4   1,297.44   2,037.64   north   Metal4   1,297.44   2,037.64
``s_axi_awaddr[0]``       north   Metal2   1,298.40   2,037.64   north   Metal2   1,298.40   2,037.64
``s_axi_awaddr[1]``       north   Metal4   1,299.36   2,037.64   north   Metal4   1,299.36   2,037.64
``s_axi_awaddr[2]``       north   Metal2   1,300.32   2,037.64   north   Metal2   1,300.32   2,037.64
``s_axi_awaddr[3]``       north   Metal4   1,301.28   2,037.64   north   Metal4   1,301.28   2,037.64
``s_axi_awaddr[4]``       north   Metal2   1,302.72   2,037.64   north   Metal2   1,302.72   2,037.64
``s_axi_awaddr[5]``       north   Metal4   1,303.68   2,037.64   north   Metal4   1,303.68   2,037.64
``s_axi_awaddr[6]``       north   Metal2   1,304.64   2,037.64   north   Metal2   1,304.64   2,037.64
``s_axi_awaddr[7]``       north   Metal4   1,305.60   2,037.64   north   Metal4   1,305.60   2,037.64
``s_axi_awvalid``         north   Metal2   1,306.56   2,037.64   north   Metal2   1,306.56   2,037.64
``s_axi_awready``         north   Metal4   1,307.52   2,037.64   north   Metal4   1,307.52   2,037.64
``s_axi_wdata[0]``        north   Metal2   1,308.48   2,037.64   north   Metal2   1,308.48   2,037.64
``s_axi_wdata[1]``        north   Metal4   1,309.44   2,037.64   north   Metal4   1,309.44   2,037.64
``s_axi_wdata[2]``        north   Metal2   1,310.40   2,037.64   north   Metal2   1,310.40   2,037.64
``s_axi_wdata[3]``        north   Metal4   1,311.36   2,037.64   north   Metal4   1,311.36   2,037.64
``s_axi_wdata[4]``        north   Metal2   1,312.32   2,037.64   north   Metal2   1,312.32   2,037.64
``s_axi_wdata[5]``        north   Metal4   1,313.28   2,037.64   north   Metal4   1,313.28   2,037.64
``s_axi_wdata[6]``        north   Metal2   1,314.72   2,037.64   north   Metal2   1,314.72   2,037.64
``s_axi_wdata[7]``        north   Metal4   1,315.68   2,037.64   north   Metal4   1,315.68   2,037.64
``s_axi_wdata[8]``        north   Metal2   1,316.64   2,037.64   north   Metal2   1,316.64   2,037.64
``s_axi_wdata[9]``        north   Metal4   1,317.60   2,037.64   north   Metal4   1,317.60   2,037.64
``s_axi_wdata[10]``       north   Metal2   1,318.56   2,037.64   north   Metal2   1,318.56   2,037.64
``s_axi_wdata[11]``       north   Metal4   1,319.52   2,037.64   north   Metal4   1,319.52   2,037.64
``s_axi_wdata[12]``       north   Metal2   1,320.48   2,037.64   north   Metal2   1,320.48   2,037.64
``s_axi_wdata[13]``       north   Metal4   1,321.44   2,037.64   north   Metal4   1,321.44   2,037.64
``s_axi_wdata[14]``       north   Metal2   1,322.40   2,037.64   north   Metal2   1,322.40   2,037.64
``s_axi_wdata[15]``       north   Metal4   1,323.36   2,037.64   north   Metal4   1,323.36   2,037.64
``s_axi_wdata[16]``       north   Metal2   1,324.32   2,037.64   north   Metal2   1,324.32   2,037.64
``s_axi_wdata[17]``       north   Metal4   1,325.28   2,037.64   north   Metal4   1,325.28   2,037.64
``s_axi_wdata[18]``       north   Metal2   1,326.72   2,037.64   north   Metal2   1,326.72   2,037.64
``s_axi_wdata[19]``       north   Metal4   1,327.68   2,037.64   north   Metal4   1,327.68   2,037.64
``s_axi_wdata[20]``       north   Metal2   1,328.64   2,037.64   north   Metal2   1,328.64   2,037.64
``s_axi_wdata[21]``       north   Metal4   1,329.60   2,037.64   north   Metal4   1,329.60   2,037.64
``s_axi_wdata[22]``       north   Metal2   1,330.56   2,037.64   north   Metal2   1,330.56   2,037.64
``s_axi_wdata[23]``       north   Metal4   1,331.52   2,037.64   north   Metal4   1,331.52   2,037.64
``s_axi_wdata[24]``       north   Metal2   1,332.48   2,037.64   north   Metal2   1,332.48   2,037.64
``s_axi_wdata[25]``       north   Metal4   1,333.44   2,037.64   north   Metal4   1,333.44   2,037.64
``s_axi_wdata[26]``       north   Metal2   1,334.40   2,037.64   north   Metal2   1,334.40   2,037.64
``s_axi_wdata[27]``       north   Metal4   1,335.36   2,037.64   north   Metal4   1,335.36   2,037.64
``s_axi_wdata[28]``       north   Metal2   1,336.32   2,037.64   north   Metal2   1,336.32   2,037.64
``s_axi_wdata[29]``       north   Metal4   1,337.28   2,037.64   north   Metal4   1,337.28   2,037.64
``s_axi_wdata[30]``       north   Metal2   1,338.72   2,037.64   north   Metal2   1,338.72   2,037.64
``s_axi_wdata[31]``       north   Metal4   1,339.68   2,037.64   north   Metal4   1,339.68   2,037.64
``s_axi_wstrb[0]``        north   Metal2   1,340.64   2,037.64   north   Metal2   1,340.64   2,037.64
``s_axi_wstrb[1]``        north   Metal4   1,341.60   2,037.64   north   Metal4   1,341.60   2,037.64
``s_axi_wstrb[2]``        north   Metal2   1,342.56   2,037.64   north   Metal2   1,342.56   2,037.64
``s_axi_wstrb[3]``        north   Metal4   1,343.52   2,037.64   north   Metal4   1,343.52   2,037.64
``s_axi_wvalid``          north   Metal2   1,344.48   2,037.64   north   Metal2   1,344.48   2,037.64
``s_axi_wready``          north   Metal4   1,345.44   2,037.64   north   Metal4   1,345.44   2,037.64
``s_axi_bresp[0]``        north   Metal2   1,346.40   2,037.64   north   Metal2   1,346.40   2,037.64
``s_axi_bresp[1]``        north   Metal4   1,347.36   2,037.64   north   Metal4   1,347.36   2,037.64
``s_axi_bvalid``          north   Metal2   1,348.32   2,037.64   north   Metal2   1,348.32   2,037.64
``s_axi_bready``          north   Metal4   1,349.28   2,037.64   north   Metal4   1,349.28   2,037.64
``s_axi_araddr[0]``       north   Metal2   1,350.72   2,037.64   north   Metal2   1,350.72   2,037.64
``s_axi_araddr[1]``       north   Metal4   1,351.68   2,037.64   north   Metal4   1,351.68   2,037.64
``s_axi_araddr[2]``       north   Metal2   1,352.64   2,037.64   north   Metal2   1,352.64   2,037.64
``s_axi_araddr[3]``       north   Metal4   1,353.60   2,037.64   north   Metal4   1,353.60   2,037.64
``s_axi_araddr[4]``       north   Metal2   1,354.56   2,037.64   north   Metal2   1,354.56   2,037.64
``s_axi_araddr[5]``       north   Metal4   1,355.52   2,037.64   north   Metal4   1,355.52   2,037.64
``s_axi_araddr[6]``       north   Metal2   1,356.48   2,037.64   north   Metal2   1,356.48   2,037.64
``s_axi_araddr[7]``       north   Metal4   1,357.44   2,037.64   north   Metal4   1,357.44   2,037.64
``s_axi_arvalid``         north   Metal2   1,358.40   2,037.64   north   Metal2   1,358.40   2,037.64
``s_axi_arready``         north   Metal4   1,359.36   2,037.64   north   Metal4   1,359.36   2,037.64
``s_axi_rdata[0]``        north   Metal2   1,360.32   2,037.64   north   Metal2   1,360.32   2,037.64
``s_axi_rdata[1]``        north   Metal4   1,361.28   2,037.64   north   Metal4   1,361.28   2,037.64
``s_axi_rdata[2]``        north   Metal2   1,362.72   2,037.64   north   Metal2   1,362.72   2,037.64
``s_axi_rdata[3]``        north   Metal4   1,363.68   2,037.64   north   Metal4   1,363.68   2,037.64
``s_axi_rdata[4]``        north   Metal2   1,364.64   2,037.64   north   Metal2   1,364.64   2,037.64
``s_axi_rdata[5]``        north   Metal4   1,365.60   2,037.64   north   Metal4   1,365.60   2,037.64
``s_axi_rdata[6]``        north   Metal2   1,366.56   2,037.64   north   Metal2   1,366.56   2,037.64
``s_axi_rdata[7]``        north   Metal4   1,367.52   2,037.64   north   Metal4   1,367.52   2,037.64
``s_axi_rdata[8]``        north   Metal2   1,368.48   2,037.64   north   Metal2   1,368.48   2,037.64
``s_axi_rdata[9]``        north   Metal4   1,369.44   2,037.64   north   Metal4   1,369.44   2,037.64
``s_axi_rdata[10]``       north   Metal2   1,370.40   2,037.64   north   Metal2   1,370.40   2,037.64
``s_axi_rdata[11]``       north   Metal4   1,371.36   2,037.64   north   Metal4   1,371.36   2,037.64
``s_axi_rdata[12]``       north   Metal2   1,372.32   2,037.64   north   Metal2   1,372.32   2,037.64
``s_axi_rdata[13]``       north   Metal4   1,373.28   2,037.64   north   Metal4   1,373.28   2,037.64
``s_axi_rdata[14]``       north   Metal2   1,374.72   2,037.64   north   Metal2   1,374.72   2,037.64
``s_axi_rdata[15]``       north   Metal4   1,375.68   2,037.64   north   Metal4   1,375.68   2,037.64
``s_axi_rdata[16]``       north   Metal2   1,376.64   2,037.64   north   Metal2   1,376.64   2,037.64
``s_axi_rdata[17]``       north   Metal4   1,377.60   2,037.64   north   Metal4   1,377.60   2,037.64
``s_axi_rdata[18]``       north   Metal2   1,378.56   2,037.64   north   Metal2   1,378.56   2,037.64
``s_axi_rdata[19]``       north   Metal4   1,379.52   2,037.64   north   Metal4   1,379.52   2,037.64
``s_axi_rdata[20]``       north   Metal2   1,380.48   2,037.64   north   Metal2   1,380.48   2,037.64
``s_axi_rdata[21]``       north   Metal4   1,381.44   2,037.64   north   Metal4   1,381.44   2,037.64
``s_axi_rdata[22]``       north   Metal2   1,382.40   2,037.64   north   Metal2   1,382.40   2,037.64
``s_axi_rdata[23]``       north   Metal4   1,383.36   2,037.64   north   Metal4   1,383.36   2,037.64
``s_axi_rdata[24]``       north   Metal2   1,384.32   2,037.64   north   Metal2   1,384.32   2,037.64
``s_axi_rdata[25]``       north   Metal4   1,385.28   2,037.64   north   Metal4   1,385.28   2,037.64
``s_axi_rdata[26]``       north   Metal2   1,386.72   2,037.64   north   Metal2   1,386.72   2,037.64
``s_axi_rdata[27]``       north   Metal4   1,387.68   2,037.64   north   Metal4   1,387.68   2,037.64
``s_axi_rdata[28]``       north   Metal2   1,388.64   2,037.64   north   Metal2   1,388.64   2,037.64
``s_axi_rdata[29]``       north   Metal4   1,389.60   2,037.64   north   Metal4   1,389.60   2,037.64
``s_axi_rdata[30]``       north   Metal2   1,390.56   2,037.64   north   Metal2   1,390.56   2,037.64
``s_axi_rdata[31]``       north   Metal4   1,391.52   2,037.64   north   Metal4   1,391.52   2,037.64
``s_axi_rresp[0]``        north   Metal2   1,392.48   2,037.64   north   Metal2   1,392.48   2,037.64
``s_axi_rresp[1]``        north   Metal4   1,393.44   2,037.64   north   Metal4   1,393.44   2,037.64
``s_axi_rvalid``          north   Metal2   1,394.40   2,037.64   north   Metal2   1,394.40   2,037.64
``s_axi_rready``          north   Metal4   1,395.36   2,037.64   north   Metal4   1,395.36   2,037.64
``sync_in_single``        west    Metal3   0.36       814.80     west    Metal3   0.36       814.80
``sync_in_last``          west    Metal3   0.36       812.28     west    Metal3   0.36       812.28
``sync_in_first``         west    Metal3   0.36       809.76     west    Metal3   0.36       809.76
``sync_in_kind[1]``       west    Metal3   0.36       807.24     west    Metal3   0.36       807.24
``sync_in_kind[0]``       west    Metal3   0.36       804.72     west    Metal3   0.36       804.72
``sync_in_data[47]``      west    Metal3   0.36       802.20     west    Metal3   0.36       802.20
``sync_in_data[46]``      west    Metal3   0.36       799.68     west    Metal3   0.36       799.68
``sync_in_data[45]``      west    Metal3   0.36       797.16     west    Metal3   0.36       797.16
``sync_in_data[44]``      west    Metal3   0.36       794.64     west    Metal3   0.36       794.64
``sync_in_data[43]``      west    Metal3   0.36       792.12     west    Metal3   0.36       792.12
``sync_in_data[42]``      west    Metal3   0.36       789.60     west    Metal3   0.36       789.60
``sync_in_data[41]``      west    Metal3   0.36       787.08     west    Metal3   0.36       787.08
``sync_in_data[40]``      west    Metal3   0.36       784.56     west    Metal3   0.36       784.56
``sync_in_data[39]``      west    Metal3   0.36       782.04     west    Metal3   0.36       782.04
``sync_in_data[38]``      west    Metal3   0.36       779.52     west    Metal3   0.36       779.52
``sync_in_data[37]``      west    Metal3   0.36       777.00     west    Metal3   0.36       777.00
``sync_in_data[36]``      west    Metal3   0.36       774.48     west    Metal3   0.36       774.48
``sync_in_data[35]``      west    Metal3   0.36       771.96     west    Metal3   0.36       771.96
``sync_in_data[34]``      west    Metal3   0.36       769.44     west    Metal3   0.36       769.44
``sync_in_data[33]``      west    Metal3   0.36       766.92     west    Metal3   0.36       766.92
``sync_in_data[32]``      west    Metal3   0.36       764.40     west    Metal3   0.36       764.40
``sync_in_data[31]``      west    Metal3   0.36       761.88     west    Metal3   0.36       761.88
``sync_in_data[30]``      west    Metal3   0.36       759.36     west    Metal3   0.36       759.36
``sync_in_data[29]``      west    Metal3   0.36       756.84     west    Metal3   0.36       756.84
``sync_in_data[28]``      west    Metal3   0.36       754.32     west    Metal3   0.36       754.32
``sync_in_data[27]``      west    Metal3   0.36       751.80     west    Metal3   0.36       751.80
``sync_in_data[26]``      west    Metal3   0.36       749.28     west    Metal3   0.36       749.28
``sync_in_data[25]``      west    Metal3   0.36       746.76     west    Metal3   0.36       746.76
``sync_in_data[24]``      west    Metal3   0.36       744.24     west    Metal3   0.36       744.24
``sync_in_data[23]``      west    Metal3   0.36       741.72     west    Metal3   0.36       741.72
``sync_in_data[22]``      west    Metal3   0.36       739.20     west    Metal3   0.36       739.20
``sync_in_data[21]``      west    Metal3   0.36       736.68     west    Metal3   0.36       736.68
``sync_in_data[20]``      west    Metal3   0.36       734.16     west    Metal3   0.36       734.16
``sync_in_data[19]``      west    Metal3   0.36       731.64     west    Metal3   0.36       731.64
``sync_in_data[18]``      west    Metal3   0.36       729.12     west    Metal3   0.36       729.12
``sync_in_data[17]``      west    Metal3   0.36       726.60     west    Metal3   0.36       726.60
``sync_in_data[16]``      west    Metal3   0.36       724.08     west    Metal3   0.36       724.08
``sync_in_data[15]``      west    Metal3   0.36       721.56     west    Metal3   0.36       721.56
``sync_in_data[14]``      west    Metal3   0.36       719.04     west    Metal3   0.36       719.04
``sync_in_data[13]``      west    Metal3   0.36       716.52     west    Metal3   0.36       716.52
``sync_in_data[12]``      west    Metal3   0.36       714.00     west    Metal3   0.36       714.00
``sync_in_data[11]``      west    Metal3   0.36       711.48     west    Metal3   0.36       711.48
``sync_in_data[10]``      west    Metal3   0.36       708.96     west    Metal3   0.36       708.96
``sync_in_data[9]``       west    Metal3   0.36       706.44     west    Metal3   0.36       706.44
``sync_in_data[8]``       west    Metal3   0.36       703.92     west    Metal3   0.36       703.92
``sync_in_data[7]``       west    Metal3   0.36       701.40     west    Metal3   0.36       701.40
``sync_in_data[6]``       west    Metal3   0.36       698.88     west    Metal3   0.36       698.88
``sync_in_data[5]``       west    Metal3   0.36       696.36     west    Metal3   0.36       696.36
``sync_in_data[4]``       west    Metal3   0.36       693.84     west    Metal3   0.36       693.84
``sync_in_data[3]``       west    Metal3   0.36       691.32     west    Metal3   0.36       691.32
``sync_in_data[2]``       west    Metal3   0.36       688.80     west    Metal3   0.36       688.80
``sync_in_data[1]``       west    Metal3   0.36       686.28     west    Metal3   0.36       686.28
``sync_in_data[0]``       west    Metal3   0.36       683.76     west    Metal3   0.36       683.76
``sync_in_ready``         west    Metal3   0.36       681.24     west    Metal3   0.36       681.24
``sync_in_valid``         west    Metal3   0.36       678.72     west    Metal3   0.36       678.72
``sync_out_last``         west    Metal3   0.36       636.30     west    Metal3   0.36       636.30
``sync_out_data[63]``     west    Metal3   0.36       633.78     west    Metal3   0.36       633.78
``sync_out_data[62]``     west    Metal3   0.36       631.26     west    Metal3   0.36       631.26
``sync_out_data[61]``     west    Metal3   0.36       628.74     west    Metal3   0.36       628.74
``sync_out_data[60]``     west    Metal3   0.36       626.22     west    Metal3   0.36       626.22
``sync_out_data[59]``     west    Metal3   0.36       623.70     west    Metal3   0.36       623.70
``sync_out_data[58]``     west    Metal3   0.36       621.18     west    Metal3   0.36       621.18
``sync_out_data[57]``     west    Metal3   0.36       618.66     west    Metal3   0.36       618.66
``sync_out_data[56]``     west    Metal3   0.36       616.14     west    Metal3   0.36       616.14
``sync_out_data[55]``     west    Metal3   0.36       613.62     west    Metal3   0.36       613.62
``sync_out_data[54]``     west    Metal3   0.36       611.10     west    Metal3   0.36       611.10
``sync_out_data[53]``     west    Metal3   0.36       608.58     west    Metal3   0.36       608.58
``sync_out_data[52]``     west    Metal3   0.36       606.06     west    Metal3   0.36       606.06
``sync_out_data[51]``     west    Metal3   0.36       603.54     west    Metal3   0.36       603.54
``sync_out_data[50]``     west    Metal3   0.36       601.02     west    Metal3   0.36       601.02
``sync_out_data[49]``     west    Metal3   0.36       598.50     west    Metal3   0.36       598.50
``sync_out_data[48]``     west    Metal3   0.36       595.98     west    Metal3   0.36       595.98
``sync_out_data[47]``     west    Metal3   0.36       593.46     west    Metal3   0.36       593.46
``sync_out_data[46]``     west    Metal3   0.36       590.94     west    Metal3   0.36       590.94
``sync_out_data[45]``     west    Metal3   0.36       588.42     west    Metal3   0.36       588.42
``sync_out_data[44]``     west    Metal3   0.36       585.90     west    Metal3   0.36       585.90
``sync_out_data[43]``     west    Metal3   0.36       583.38     west    Metal3   0.36       583.38
``sync_out_data[42]``     west    Metal3   0.36       580.86     west    Metal3   0.36       580.86
``sync_out_data[41]``     west    Metal3   0.36       578.34     west    Metal3   0.36       578.34
``sync_out_data[40]``     west    Metal3   0.36       575.82     west    Metal3   0.36       575.82
``sync_out_data[39]``     west    Metal3   0.36       573.30     west    Metal3   0.36       573.30
``sync_out_data[38]``     west    Metal3   0.36       570.78     west    Metal3   0.36       570.78
``sync_out_data[37]``     west    Metal3   0.36       568.26     west    Metal3   0.36       568.26
``sync_out_data[36]``     west    Metal3   0.36       565.74     west    Metal3   0.36       565.74
``sync_out_data[35]``     west    Metal3   0.36       563.22     west    Metal3   0.36       563.22
``sync_out_data[34]``     west    Metal3   0.36       560.70     west    Metal3   0.36       560.70
``sync_out_data[33]``     west    Metal3   0.36       558.18     west    Metal3   0.36       558.18
``sync_out_data[32]``     west    Metal3   0.36       555.66     west    Metal3   0.36       555.66
``sync_out_data[31]``     west    Metal3   0.36       553.14     west    Metal3   0.36       553.14
``sync_out_data[30]``     west    Metal3   0.36       550.62     west    Metal3   0.36       550.62
``sync_out_data[29]``     west    Metal3   0.36       548.10     west    Metal3   0.36       548.10
``sync_out_data[28]``     west    Metal3   0.36       545.58     west    Metal3   0.36       545.58
``sync_out_data[27]``     west    Metal3   0.36       543.06     west    Metal3   0.36       543.06
``sync_out_data[26]``     west    Metal3   0.36       540.54     west    Metal3   0.36       540.54
``sync_out_data[25]``     west    Metal3   0.36       538.02     west    Metal3   0.36       538.02
``sync_out_data[24]``     west    Metal3   0.36       535.50     west    Metal3   0.36       535.50
``sync_out_data[23]``     west    Metal3   0.36       532.98     west    Metal3   0.36       532.98
``sync_out_data[22]``     west    Metal3   0.36       530.46     west    Metal3   0.36       530.46
``sync_out_data[21]``     west    Metal3   0.36       527.94     west    Metal3   0.36       527.94
``sync_out_data[20]``     west    Metal3   0.36       525.42     west    Metal3   0.36       525.42
``sync_out_data[19]``     west    Metal3   0.36       522.90     west    Metal3   0.36       522.90
``sync_out_data[18]``     west    Metal3   0.36       520.38     west    Metal3   0.36       520.38
``sync_out_data[17]``     west    Metal3   0.36       517.86     west    Metal3   0.36       517.86
``sync_out_data[16]``     west    Metal3   0.36       515.34     west    Metal3   0.36       515.34
``sync_out_data[15]``     west    Metal3   0.36       512.82     west    Metal3   0.36       512.82
``sync_out_data[14]``     west    Metal3   0.36       510.30     west    Metal3   0.36       510.30
``sync_out_data[13]``     west    Metal3   0.36       507.78     west    Metal3   0.36       507.78
``sync_out_data[12]``     west    Metal3   0.36       505.26     west    Metal3   0.36       505.26
``sync_out_data[11]``     west    Metal3   0.36       502.74     west    Metal3   0.36       502.74
``sync_out_data[10]``     west    Metal3   0.36       500.22     west    Metal3   0.36       500.22
``sync_out_data[9]``      west    Metal3   0.36       497.70     west    Metal3   0.36       497.70
``sync_out_data[8]``      west    Metal3   0.36       495.18     west    Metal3   0.36       495.18
``sync_out_data[7]``      west    Metal3   0.36       492.66     west    Metal3   0.36       492.66
``sync_out_data[6]``      west    Metal3   0.36       490.14     west    Metal3   0.36       490.14
``sync_out_data[5]``      west    Metal3   0.36       487.62     west    Metal3   0.36       487.62
``sync_out_data[4]``      west    Metal3   0.36       485.10     west    Metal3   0.36       485.10
``sync_out_data[3]``      west    Metal3   0.36       482.58     west    Metal3   0.36       482.58
``sync_out_data[2]``      west    Metal3   0.36       480.06     west    Metal3   0.36       480.06
``sync_out_data[1]``      west    Metal3   0.36       477.54     west    Metal3   0.36       477.54
``sync_out_data[0]``      west    Metal3   0.36       475.02     west    Metal3   0.36       475.02
``sync_out_ready``        west    Metal3   0.36       472.50     west    Metal3   0.36       472.50
``sync_out_valid``        west    Metal3   0.36       469.98     west    Metal3   0.36       469.98
``scan_out[15]``          west    Metal3   0.36       427.56     west    Metal3   0.36       427.56
``scan_out[14]``          west    Metal3   0.36       425.04     west    Metal3   0.36       425.04
``scan_out[13]``          west    Metal3   0.36       422.52     west    Metal3   0.36       422.52
``scan_out[12]``          west    Metal3   0.36       420.00     west    Metal3   0.36       420.00
``scan_out[11]``          west    Metal3   0.36       417.48     west    Metal3   0.36       417.48
``scan_out[10]``          west    Metal3   0.36       414.96     west    Metal3   0.36       414.96
``scan_out[9]``           west    Metal3   0.36       412.44     west    Metal3   0.36       412.44
``scan_out[8]``           west    Metal3   0.36       409.92     west    Metal3   0.36       409.92
``scan_out[7]``           west    Metal3   0.36       407.40     west    Metal3   0.36       407.40
``scan_out[6]``           west    Metal3   0.36       404.88     west    Metal3   0.36       404.88
``scan_out[5]``           west    Metal3   0.36       402.36     west    Metal3   0.36       402.36
``scan_out[4]``           west    Metal3   0.36       399.84     west    Metal3   0.36       399.84
``scan_out[3]``           west    Metal3   0.36       397.32     west    Metal3   0.36       397.32
``scan_out[2]``           west    Metal3   0.36       394.80     west    Metal3   0.36       394.80
``scan_out[1]``           west    Metal3   0.36       392.28     west    Metal3   0.36       392.28
``scan_out[0]``           west    Metal3   0.36       389.76     west    Metal3   0.36       389.76
``scan_in[15]``           west    Metal3   0.36       387.24     west    Metal3   0.36       387.24
``scan_in[14]``           west    Metal3   0.36       384.72     west    Metal3   0.36       384.72
``scan_in[13]``           west    Metal3   0.36       382.20     west    Metal3   0.36       382.20
``scan_in[12]``           west    Metal3   0.36       379.68     west    Metal3   0.36       379.68
``scan_in[11]``           west    Metal3   0.36       377.16     west    Metal3   0.36       377.16
``scan_in[10]``           west    Metal3   0.36       374.64     west    Metal3   0.36       374.64
``scan_in[9]``            west    Metal3   0.36       372.12     west    Metal3   0.36       372.12
``scan_in[8]``            west    Metal3   0.36       369.60     west    Metal3   0.36       369.60
``scan_in[7]``            west    Metal3   0.36       367.08     west    Metal3   0.36       367.08
``scan_in[6]``            west    Metal3   0.36       364.56     west    Metal3   0.36       364.56
``scan_in[5]``            west    Metal3   0.36       362.04     west    Metal3   0.36       362.04
``scan_in[4]``            west    Metal3   0.36       359.52     west    Metal3   0.36       359.52
``scan_in[3]``            west    Metal3   0.36       357.00     west    Metal3   0.36       357.00
``scan_in[2]``            west    Metal3   0.36       354.48     west    Metal3   0.36       354.48
``scan_in[1]``            west    Metal3   0.36       351.96     west    Metal3   0.36       351.96
``scan_in[0]``            west    Metal3   0.36       349.44     west    Metal3   0.36       349.44
``test_mode``             west    Metal3   0.36       346.92     west    Metal3   0.36       346.92
``scan_en``               west    Metal3   0.36       344.40     west    Metal3   0.36       344.40
``carrier_last``          east    Metal5   2,689.64   1,094.94   south   Metal4   515.04     0.36
``carrier_csi[7]``        east    Metal5   2,689.64   1,092.42   south   Metal4   512.16     0.36
``carrier_csi[6]``        east    Metal5   2,689.64   1,089.90   south   Metal4   509.28     0.36
``carrier_csi[5]``        east    Metal5   2,689.64   1,087.38   south   Metal4   506.40     0.36
``carrier_csi[4]``        east    Metal5   2,689.64   1,084.86   south   Metal4   503.52     0.36
``carrier_csi[3]``        east    Metal5   2,689.64   1,082.34   south   Metal4   500.64     0.36
``carrier_csi[2]``        east    Metal5   2,689.64   1,079.82   south   Metal4   497.76     0.36
``carrier_csi[1]``        east    Metal5   2,689.64   1,077.30   south   Metal4   494.88     0.36
``carrier_csi[0]``        east    Metal5   2,689.64   1,074.78   south   Metal4   492.00     0.36
``carrier_q[15]``         east    Metal5   2,689.64   1,072.26   south   Metal4   489.12     0.36
``carrier_q[14]``         east    Metal5   2,689.64   1,069.74   south   Metal4   486.24     0.36
``carrier_q[13]``         east    Metal5   2,689.64   1,067.22   south   Metal4   483.36     0.36
``carrier_q[12]``         east    Metal5   2,689.64   1,064.70   south   Metal4   480.48     0.36
``carrier_q[11]``         east    Metal5   2,689.64   1,062.18   south   Metal4   477.60     0.36
``carrier_q[10]``         east    Metal5   2,689.64   1,059.66   south   Metal4   476.16     0.36
``carrier_q[9]``          east    Metal5   2,689.64   1,057.14   south   Metal4   470.88     0.36
``carrier_q[8]``          east    Metal5   2,689.64   1,054.62   south   Metal4   468.96     0.36
``carrier_q[7]``          east    Metal5   2,689.64   1,052.10   south   Metal4   466.08     0.36
``carrier_q[6]``          east    Metal5   2,689.64   1,049.58   south   Metal4   463.20     0.36
``carrier_q[5]``          east    Metal5   2,689.64   1,047.06   south   Metal4   460.32     0.36
``carrier_q[4]``          east    Metal5   2,689.64   1,044.54   south   Metal4   457.44     0.36
``carrier_q[3]``          east    Metal5   2,689.64   1,042.02   south   Metal4   454.56     0.36
``carrier_q[2]``          east    Metal5   2,689.64   1,039.50   south   Metal4   451.68     0.36
``carrier_q[1]``          east    Metal5   2,689.64   1,036.98   south   Metal4   448.80     0.36
``carrier_q[0]``          east    Metal5   2,689.64   1,034.46   south   Metal4   445.92     0.36
``carrier_i[15]``         east    Metal5   2,689.64   1,031.94   south   Metal4   443.04     0.36
``carrier_i[14]``         east    Metal5   2,689.64   1,029.42   south   Metal4   440.16     0.36
``carrier_i[13]``         east    Metal5   2,689.64   1,026.90   south   Metal4   437.28     0.36
``carrier_i[12]``         east    Metal5   2,689.64   1,024.38   south   Metal4   434.40     0.36
``carrier_i[11]``         east    Metal5   2,689.64   1,021.86   south   Metal4   431.52     0.36
``carrier_i[10]``         east    Metal5   2,689.64   1,019.34   south   Metal4   428.64     0.36
``carrier_i[9]``          east    Metal5   2,689.64   1,016.82   south   Metal4   425.76     0.36
``carrier_i[8]``          east    Metal5   2,689.64   1,014.30   south   Metal4   422.88     0.36
``carrier_i[7]``          east    Metal5   2,689.64   1,011.78   south   Metal4   420.00     0.36
``carrier_i[6]``          east    Metal5   2,689.64   1,009.26   south   Metal4   417.12     0.36
``carrier_i[5]``          east    Metal5   2,689.64   1,006.74   south   Metal4   414.24     0.36
``carrier_i[4]``          east    Metal5   2,689.64   1,004.22   south   Metal4   411.36     0.36
``carrier_i[3]``          east    Metal5   2,689.64   1,001.70   south   Metal4   408.48     0.36
``carrier_i[2]``          east    Metal5   2,689.64   999.18     south   Metal4   405.60     0.36
``carrier_i[1]``          east    Metal5   2,689.64   996.66     south   Metal4   402.72     0.36
``carrier_i[0]``          east    Metal5   2,689.64   994.14     south   Metal4   400.32     0.36
``carrier_ready``         east    Metal5   2,689.64   991.62     south   Metal4   395.52     0.36
``carrier_valid``         east    Metal5   2,689.64   989.10     south   Metal4   394.08     0.36
========================  ======  =======  =========  =========  ======  =======  =========  =========

.. end of the generated pin positions
