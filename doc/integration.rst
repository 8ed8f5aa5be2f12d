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
                                                                 um apart                                15 ns
synchronizer link in (``sync_in_*``)    west    Metal3           y 678.7 to 814.8          ``clk``       4.0 ns
synchronizer link out (``sync_out_*``)  west    Metal3           y 470.0 to 636.3          ``clk``       4.0 ns
test (``scan_en``, ``test_mode``,       west    Metal3           y 344.4 to 427.6          scan clock    16 ns of
``scan_in``, ``scan_out``)                                                                               40 ns
carrier output, base                    east    Metal5           y 989.1 to 1,094.9,       ``clk``       3.6 ns
                                                                 2.52 um apart
carrier output, ECO                     south   Metal4           x 328.1 to 449.0, 2.88    ``clk``       4.0 ns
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
"Spare flip-flops"), fences the read crossbar under the pin gap and repairs hold with
sign-off's cell Liberty. The logic, the outline, the straps, the port budgets and
the base revision's pins are those of release 3.0. For the chip top:

=========================  =========================  =========================
item                       release 3.0                release 3.1
=========================  =========================  =========================
scan chains                16 of 717 to 722 flops     16 of 726 to 730 flops
spare clusters             117, gates only            116, each with a scan
                                                      flip-flop
carrier pins, ECO          south, x 395.0 to 516.0    south, x 481.4 to 602.4,
                                                      86.4 um east
power on the workload      74.80 and 74.71 mW         75.69 and 75.61 mW
window of ``reg_clk``      not stated                 0.51 ns before to 0.23 ns
                                                      after ``clk`` ("Clocks")
=========================  =========================  =========================

The tester's patterns must take the new chain lengths, since each spare flop stands
in a chain (``make scan-sim`` writes the order of every chain to
``build/scan/chains.rpt``). In functional mode nothing reads a spare flop,
and the netlist views hold the flops like the other spare cells. The ECO revision's
carrier pins again stand centred under the carrier output's port registers, which
placement puts 86.4 um further east than in release 3.0 (runs 106 and 107), so the
chip top's route to them moves with them.

Release 3.2
-----------

Release 3.2 builds both revisions again with layout stages that time as sign-off
does (record "Timing correlation") and clocks each weight memory's DOUT registers
0.10 to 0.20 ns after its clock pin at the slow corner, as the banks' are clocked
0.30 to 0.45 ns after theirs. The logic, the outline, the straps, the port budgets,
the scan chains and the base revision's pins are those of release 3.1. For the chip
top:

=========================  =========================  =========================
item                       release 3.1                release 3.2
=========================  =========================  =========================
carrier pins, ECO          south, x 481.4 to 602.4    south, x 420.0 to 541.0,
                                                      61.4 um west
power on the workload      75.69 and 75.61 mW         76.90 and 76.82 mW
window of ``reg_clk``      0.51 ns before to 0.23 ns  0.44 ns before to 0.20 ns
                           after ``clk``              after ``clk`` ("Clocks")
views' parasitics          the layout tool's          OpenROAD's, as sign-off
                           extraction, scaled rules   extracts
=========================  =========================  =========================

The window is narrower because the views' parasitics are now sign-off's: a chip top
that met release 3.1's window must check ``reg_clk``'s edge against the new one.
The ECO revision's carrier pins again stand centred under the carrier output's port
registers, which placement puts 61.4 um further west than in release 3.1 (runs 114
and 115). The kit's extra DRC rules and density rules did not run on release 3.2's
GDS.

Release 3.3
-----------

Release 3.3 builds both revisions again with one change to the logic:
``STATUS.BUSY`` stays high while a transferred first beat waits in the block's input
registers (interface document, "Register map"). The outline, the straps, the port
budgets, the scan chains and the base revision's pins are those of release 3.2. For
the chip top:

=========================  =========================  =========================
item                       release 3.2                release 3.3
=========================  =========================  =========================
carrier pins, ECO          south, x 420.0 to 541.0    south, x 328.3 to 449.3,
                                                      91.7 um west
power on the workload      76.90 and 76.82 mW         76.83 and 76.73 mW
window of ``reg_clk``      0.44 ns before to 0.20 ns  0.43 ns before to 0.20 ns
                           after ``clk``              after ``clk`` in the base,
                                                      0.44 ns before in the ECO
                                                      revision ("Clocks")
worst port hold, read      not stated                 0.107 ns ("Hold at the
back at the fast corner                               ports")
=========================  =========================  =========================

The ECO revision's carrier pins again stand centred under the carrier output's port
registers, which placement puts 91.7 um further west than in release 3.2 (runs 116
and 117). The kit's extra DRC rules and density rules did not run on release 3.3's
GDS.

Release 3.4
-----------

Release 3.4 builds both revisions again with the repeaters and port buffers of the base's
carrier output paths at drive 8 (flow reference, "Placement"), since the late
clock-to-output arcs of release 3.3's base model lay up to 10.1 ps above the block's own
timing, over the 10 ps of "Model and block". The logic, the outline, the straps, the
port budgets, the scan chains and the base revision's pins are those of release 3.3,
which it replaces. For the chip top:

=========================  =========================  =========================
item                       release 3.3                release 3.4
=========================  =========================  =========================
carrier outputs, base      port buffers at drive 1    port buffers at drive 8,
                                                      clock-to-output 0.28 to
                                                      1.86 ns earlier at the
                                                      slow corner
carrier pins, ECO          south, x 328.3 to 449.3    south, x 328.1 to 449.0
power on the workload      76.83 and 76.73 mW         76.76 and 76.64 mW
window of ``reg_clk``      0.43 ns before to 0.20 ns  0.43 ns before to 0.21 ns
                           after ``clk`` in the base  after ``clk`` in the base,
                                                      0.44 ns before to 0.20 ns
                                                      after in the ECO revision
                                                      ("Clocks")
worst port hold, read      0.107 ns                   0.103 ns
back at the fast corner
=========================  =========================  =========================

The base's carrier outputs now change earlier after ``clk``, so a chip top that met
release 3.3's hold at its carrier inputs must check it again against the models of
release 3.4. The kit's density rules ran on release 3.4's GDS and give the fill table
below.

Fill and density
~~~~~~~~~~~~~~~~

The block holds no fill: the chip top fills it. The kit's density rules ran on the
GDS of both revisions of release 3.4 (runs 120 and 122) in configurations of their
own. Every maximum-density rule passes, globally and in every window, so fill at the
chip top cannot be stopped by the block's own shapes. The minimum rules fail as the
table shows. The deck takes the global density over the block's bounding box, 5.485
mm2, notch included; over the block's own outline, 4.364 mm2, the figures are 1.26
times higher. The fill that the chip top must add inside the outline to reach each
global minimum there is in the last column: the shortfall of the layer's area against
the minimum times the outline (base; the ECO revision differs by at most 0.35 points
and 0.015 mm2):

==========  ==========  ===========  =======  ===========  ==================
layer       deck's      within the   minimum  800 um       fill within the
            density     outline               windows      outline to reach
                                              under 25%    the minimum, mm2
==========  ==========  ===========  =======  ===========  ==================
Activ       29.7%       37.3%        35%      6            none
GatPoly     15.4%       19.4%        15%      0            none
Metal1      28.0%       35.2%        35%      6            none
Metal2      17.8%       22.4%        35%      17           0.549
Metal3      20.2%       25.3%        35%      14           0.422
Metal4      20.5%       25.8%        35%      15           0.401
Metal5      8.6%        10.8%        35%      30           1.055
TopMetal1   12.3%       15.4%        25%      n/a          0.418
TopMetal2   15.5%       19.5%        25%      n/a          0.242
==========  ==========  ===========  =======  ===========  ==================

The window counts are the markers of AFil.g2 and M1Fil.h to M5Fil.h, windows of 800 x
800 um stepped over the bounding box, and some of them lie over the notch, where
the block has no shapes. The density configuration's run took 46 minutes per revision, two
side by side.

Clocks
------

``reg_clk`` must be ``clk`` divided by two, with its rising edges aligned with
alternate rising edges of ``clk``. The block times every path between the two as
synchronous, and pads its ``reg_clk`` tree to the mean insertion delay of its
``clk`` tree, so the chip top must deliver both clocks with their edges aligned at
the pins, within the window below. Insertion delay
inside the block is 2.02 to 2.49 ns at the slow corner and 0.84 to 1.07 ns at the
fast corner, and the skew over both trees 0.47 ns and 0.23 ns, the read offsets of
the banks and the weight memories included (the project's clock tree check on run
120 with the parasitics of the views of release 3.4; the ECO revision differs by at
most 12 ps). The gates of release 2.0 and later stand at the roots of
their subtrees, so their registers are clocked later than those of release 1.1
(1.77 to 2.12 ns at the slow corner in run 30). The Liberty models
give the earliest and latest arrival as clock tree arcs. In scan shift the tester
drives one 25 MHz clock on both clock ports.

The window gives, for each corner, how early and how late the rising edge of
``reg_clk`` may arrive at its pin, in ns after the edge of ``clk`` at its pin. It is
derived from the worst slacks of the paths between the two clocks, timed as sign-off
times them (parasitics, derates and the clock uncertainty of 0.25 ns for setup and
0.05 ns for hold) with both edges in phase at the pins. An edge of ``reg_clk`` that
comes d later adds d to the setup slack of the paths from ``clk`` to ``reg_clk`` and
takes d from their hold slack, and does the reverse to the paths from ``reg_clk`` to
``clk``. The earliest arrival is therefore the larger of the negated setup slack
from ``clk`` to ``reg_clk`` and the negated hold slack back, and the latest the
smaller of the hold slack from ``clk`` to ``reg_clk`` and the setup slack back. The
clock uncertainty stays inside the block's figures, so only the chip top's own
offset between the two pins counts against the window. The stated figures are
rounded inward to 10 ps. ``make views-compare`` holds them to the timed slacks
within 20 ps and fails on an empty window ("Model and block", below).

========  ================  ========  ========  ========  ========  ========  ========
revision  corner            earliest  latest    setup,    hold,     setup,    hold,
                                                clk to    clk to    reg_clk   reg_clk
                                                reg_clk   reg_clk   to clk    to clk
========  ================  ========  ========  ========  ========  ========  ========
base      slow_1p08V_125C   -1.15     +0.67     2.782     0.676     1.421     1.159
base      typ_1p20V_25C     -0.67     +0.39     3.033     0.391     2.437     0.678
base      fast_1p32V_m40C   -0.43     +0.21     3.198     0.216     3.010     0.440
ECO       slow_1p08V_125C   -1.17     +0.66     2.794     0.664     1.409     1.172
ECO       typ_1p20V_25C     -0.68     +0.38     3.042     0.383     2.430     0.686
ECO       fast_1p32V_m40C   -0.44     +0.20     3.201     0.210     3.005     0.446
========  ================  ========  ========  ========  ========  ========  ========

The slacks are those of the views of release 3.4 on the layouts of runs 120 and 122.
The latest arrival is set by the hold of the transform control's events into the
register file (``u_transform_control/event_bits`` to ``u_register_file/events``),
and the earliest by the hold of the register file's settings into the input mapper
(``u_register_file/output_shift[1]`` to ``u_input_mapper/spare[60]``). At all three
corners together ``reg_clk`` may arrive from 0.43 ns before to 0.21 ns after ``clk``
in the base and from 0.44 ns before to 0.20 ns after in the ECO revision (0.43 and
0.44 ns before to 0.20 ns after in release 3.3). The setup slack from ``clk`` to
``reg_clk`` is that of the scan lockup latches into the register file's scan inputs,
which the functional mode times as well, and the setup slack back that of the
register file's ``read_error`` register to ``scan_out[14]``.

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

Read back from the views at the fast corner, the block leaves 0.103 ns of hold at
its worst port in both revisions (runs 120 and 122 with the views of release 3.4) when
the chip top drives and loads the ports as the budgets assume, with the block's
hold uncertainty of 0.05 ns included. The chip top must keep any further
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
grid. The block's own static drop, from those feed points to the cells, is 4.25 mV (0.35%)
on the workload's 76.76 mW at 7.5 ns, as sign-off measured it on run 120, and the ECO
revision's the same on its 76.64 mW (run 122). The chip grid's drop adds to it, and the 3% of the chip budget must leave
that share to the block.

What the chip top provides
--------------------------

* ``clk`` at 133.3 MHz and ``reg_clk`` at 66.7 MHz, derived from it by two and aligned
  as above, both on the north pins, with ``reg_clk``'s edge inside the window of
  "Clocks" at every corner.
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
``terrace_dft_shift_<corner>.lib``     timing model of the shift mode at slow, typical and fast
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
hides hold misses at the top. The models are written from the mode constraints
without their ``set_driving_cell`` lines, because the driving cell of the clock port
would otherwise enter every arc.

The views are timed as sign-off times the block. From release 3.2 each corner's
SPEF is extracted as sign-off extracts it, by OpenROAD from the final DEF with the
platform's rules, and carries the capacitance that sign-off gives the corner in its
unit: 1.12 times nominal at the slow corner, nominal at the typical corner and 0.88
times at the fast corner (release 3.1 extracted with the layout tool's own extractor
from scaled copies of the rules, which gave nets from 0.80 to 1.35 times sign-off's
capacitance). The cells are timed with the flow platform's Liberty files, which
sign-off and every layout stage read; the kit's newer revision gives the input pins
capacitance ranges that take long paths up to 0.3 ns slower (record "Timing
correlation"). The SRAM models are the kit's in both. The port slack check and the
clock tree check read the same SPEF files.

The models of both revisions are written at 133.3 MHz, from the functional constraints
with ``clk`` at 7.5 ns and ``reg_clk`` at 15.0 ns. Their ``minimum_period`` of ``clk``
is the period less the worst setup slack between registers, clock uncertainty
included:

================  ==============  ================  ================================
corner            minimum_period  7.5 ns less       sign-off's worst setup path
                                  sign-off's worst
                                  setup slack
================  ==============  ================  ================================
slow_1p08V_125C   7.241 ns        7.241 ns          weight memory W0's read into its
                                                    output register
typ_1p20V_25C     4.414 ns        5.989 ns          from the input ``sync_in_valid``
fast_1p32V_m40C   2.921 ns        5.377 ns          from the same input
================  ==============  ================  ================================

The figures are those of runs 120 and 122. The models' periods of both revisions
agree to 1 ps at the slow and typical corner and to 8 ps at the fast one, and their
sign-off slacks at the typical and fast corner to 8 ps. At the slow corner the
model's period lies 0.1 ps above sign-off's. At the typical and
the fast corner sign-off's worst path starts at an input port, whose budget the model
holds as a setup arc instead, so there the period is held to the block's own worst
path between registers. In release 3.1 the worst path at the slow corner was a
weight memory's read (7.450 ns); its DOUT registers have been clocked later since
release 3.2 ("Clocks"), and with them the read leaves +0.259 ns. In release 3.0 the models came from nominal wires and the kit's cells.
The pin list gives each pin's clock and period.

In the shift mode the tester drives one clock, ``scan_clk``, at 40 ns on both clock
ports, with ``test_mode`` and ``scan_en`` high. The shift models are written from
the shift constraints of each revision (``constraints/terrace_dft_shift.sdc``, which
``terrace_dft_eco_shift.sdc`` sources) in the same sessions and on the same
parasitics. Because one clock reaches both pins, the timer relates every arc of the
shift model to ``clk``, whose clock tree arcs then cover the registers on the
``reg_clk`` tree as well, and gives ``reg_clk`` no arc. The arcs hold for the shift
mode's one edge on both pins. The budgets of the shift mode count from the scan
clock's mean arrival at the registers, 2.200, 1.392 and 0.926 ns at the slow,
typical and fast corner (sign-off on run 120):

=================================  =========  =========  ====================
ports                              max, ns    min, ns    in the shift mode
=================================  =========  =========  ====================
``scan_in[15:0]``                  16.0       0.0        chain inputs
``scan_out[15:0]``                 16.0       0.0        chain outputs
resets, synchronizer link,         16.0       0.0        timed as inputs
``carrier_ready``, register bus
inputs
every other output                 16.0       0.0        timed as outputs
``scan_en``, ``test_mode``         none       none       held at 1
=================================  =========  =========  ====================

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

``make views-compare`` (``eco-views-compare`` for the ECO revision) holds each
revision's models to three references on the same layout: the block's own timing,
the sign-off run's report (``build/signoff/terrace_dft/report.json``, or
``terrace_dft_eco``) and the project's port slack check, which it runs first with a
table of every port's paths. It also holds the clock window of "Clocks" to the
block's slacks. The comparison fails when a difference exceeds its tolerance, when
a port of the model or of the block lacks an arc that the other has, when a group
has no arcs, when a window is empty or missing, or when a value cannot be read.

=================================  ==========  ===========================================
comparison                         tolerance   reference
=================================  ==========  ===========================================
every arc of the model             10 ps       the block's own timing, same constraints
                                               and parasitics
``minimum_period`` of ``clk``      20 ps       7.5 ns less sign-off's worst setup slack
                                               of the corner, or less the block's own
                                               worst setup slack between registers where
                                               sign-off's worst path starts or ends at a
                                               port
every arc of an interface port     20 ps       the port slack check's slack of the port
stated clock window                20 ps       the block's slacks between the clocks
=================================  ==========  ===========================================

For the first, the block is timed from its netlist with the SPEF of the corner and
the constraints that the model was written from, with the clock uncertainty set to
zero, in one layout session for each corner. A setup arc is the capture edge less
the time required at the port, and a hold arc the time required at the port less
the capture edge, so input delays and their reference pins cancel out. A
clock-to-output arc is the arrival at the port after the launching edge. The
Liberty file is read as the top's timer reads it, each table at the transitions of
port and clock that the block sees and outputs at 30 fF plus the pin's own
capacitance. For each group of ports the table gives the worst arc, in ns, model
and block, their difference, and the largest difference of a single port. The same
session, before the clock uncertainty is set to zero, finds the worst setup path
between registers of each clock and the worst setup and hold paths between the
clocks.

Base revision, views of release 3.4 on run 120::

    group            arc    corner           ports     model     block difference    by port  port
    link inputs      setup  slow_1p08V_125C     55    0.6004    0.6004     0.0000     0.0000  sync_in_data[20]
    link inputs      hold   slow_1p08V_125C     55    1.5372    1.5372     0.0000     0.0000  sync_in_data[15]
    link outputs     max    slow_1p08V_125C     67    3.4072    3.4070     0.0002     0.0013  sync_out_data[46]
    link outputs     min    slow_1p08V_125C     67    2.7676    2.7678    -0.0003    -0.0014  sync_out_data[17]
    carrier inputs   setup  slow_1p08V_125C      1    0.3567    0.3567     0.0000     0.0000  carrier_ready
    carrier inputs   hold   slow_1p08V_125C      1    1.1516    1.1516     0.0000     0.0000  carrier_ready
    carrier outputs  max    slow_1p08V_125C     42    4.6943    4.6931     0.0011     0.0025  carrier_i[8]
    carrier outputs  min    slow_1p08V_125C     42    3.0930    3.0940    -0.0011    -0.0028  carrier_csi[7]
    bus inputs       setup  slow_1p08V_125C     38    2.0303    2.0303     0.0000     0.0021  s_axi_awaddr[7]
    bus inputs       hold   slow_1p08V_125C     38    1.3872    1.3872     0.0000     0.0000  s_axi_awaddr[4]
    bus outputs      max    slow_1p08V_125C     32    3.6701    3.6701     0.0000     0.0016  s_axi_rdata[20]
    bus outputs      min    slow_1p08V_125C     32    2.7202    2.7206    -0.0003    -0.0005  s_axi_rdata[3]
    reset inputs     setup  slow_1p08V_125C      2   -0.9084   -0.9084     0.0000     0.0000  rst_n
    reset inputs     hold   slow_1p08V_125C      2    1.3984    1.3984     0.0000     0.0000  reg_rst_n
    test inputs      setup  slow_1p08V_125C     16    0.1026    0.1026     0.0000     0.0000  scan_in[13]
    test inputs      hold   slow_1p08V_125C     16    1.4274    1.4274     0.0000     0.0000  scan_in[5]
    test outputs     max    slow_1p08V_125C     16    4.6236    4.6236     0.0000     0.0007  scan_out[7]
    test outputs     min    slow_1p08V_125C     16    2.8511    2.8516    -0.0005    -0.0017  scan_out[7]
    link inputs      setup  typ_1p20V_25C       55    0.3268    0.3268     0.0000     0.0000  sync_in_data[23]
    link inputs      hold   typ_1p20V_25C       55    0.9610    0.9610     0.0000     0.0000  sync_in_data[46]
    link outputs     max    typ_1p20V_25C       67    2.0952    2.0949     0.0004     0.0012  sync_out_data[59]
    link outputs     min    typ_1p20V_25C       67    1.7258    1.7262    -0.0004    -0.0004  sync_out_data[62]
    carrier inputs   setup  typ_1p20V_25C        1    0.2382    0.2382     0.0000     0.0000  carrier_ready
    carrier inputs   hold   typ_1p20V_25C        1    0.6883    0.6883     0.0000     0.0000  carrier_ready
    carrier outputs  max    typ_1p20V_25C       42    2.9070    2.9059     0.0010     0.0016  carrier_i[8]
    carrier outputs  min    typ_1p20V_25C       42    1.9656    1.9669    -0.0013    -0.0028  carrier_csi[7]
    bus inputs       setup  typ_1p20V_25C       38    1.1663    1.1663     0.0000     0.0024  s_axi_awaddr[6]
    bus inputs       hold   typ_1p20V_25C       38    0.8809    0.8809     0.0000     0.0000  s_axi_araddr[3]
    bus outputs      max    typ_1p20V_25C       32    2.2626    2.2626     0.0001     0.0010  s_axi_rdata[2]
    bus outputs      min    typ_1p20V_25C       32    1.7037    1.7039    -0.0002    -0.0005  s_axi_rresp[1]
    reset inputs     setup  typ_1p20V_25C        2   -0.5794   -0.5794     0.0000     0.0000  rst_n
    reset inputs     hold   typ_1p20V_25C        2    0.9045    0.9046     0.0000     0.0000  reg_rst_n
    test inputs      setup  typ_1p20V_25C       16   -0.0370   -0.0370     0.0000     0.0000  scan_in[5]
    test inputs      hold   typ_1p20V_25C       16    0.9224    0.9224     0.0000     0.0000  scan_in[11]
    test outputs     max    typ_1p20V_25C       16    2.8504    2.8504     0.0000     0.0007  scan_out[7]
    test outputs     min    typ_1p20V_25C       16    1.7483    1.7487    -0.0004    -0.0011  scan_out[7]
    link inputs      setup  fast_1p32V_m40C     55    0.1831    0.1831     0.0000     0.0000  sync_in_data[6]
    link inputs      hold   fast_1p32V_m40C     55    0.6414    0.6414     0.0000     0.0000  sync_in_data[18]
    link outputs     max    fast_1p32V_m40C     67    1.3532    1.3529     0.0003     0.0009  sync_out_data[60]
    link outputs     min    fast_1p32V_m40C     67    1.1290    1.1293    -0.0004    -0.0004  sync_out_data[62]
    carrier inputs   setup  fast_1p32V_m40C      1    0.1574    0.1574     0.0000     0.0000  carrier_ready
    carrier inputs   hold   fast_1p32V_m40C      1    0.4407    0.4407     0.0000     0.0000  carrier_ready
    carrier outputs  max    fast_1p32V_m40C     42    1.8836    1.8852    -0.0016    -0.0018  carrier_q[9]
    carrier outputs  min    fast_1p32V_m40C     42    1.3231    1.3248    -0.0017    -0.0025  carrier_csi[7]
    bus inputs       setup  fast_1p32V_m40C     38    0.6922    0.6922     0.0000     0.0015  s_axi_awaddr[6]
    bus inputs       hold   fast_1p32V_m40C     38    0.6307    0.6307     0.0000     0.0000  s_axi_wdata[10]
    bus outputs      max    fast_1p32V_m40C     32    1.4957    1.4957     0.0000     0.0008  s_axi_rdata[2]
    bus outputs      min    fast_1p32V_m40C     32    1.1567    1.1569    -0.0002    -0.0003  s_axi_rdata[3]
    reset inputs     setup  fast_1p32V_m40C      2   -0.4100   -0.4100     0.0000     0.0000  reg_rst_n
    reset inputs     hold   fast_1p32V_m40C      2    0.6155    0.6155     0.0000     0.0000  reg_rst_n
    test inputs      setup  fast_1p32V_m40C     16   -0.1135   -0.1135     0.0000     0.0000  scan_in[0]
    test inputs      hold   fast_1p32V_m40C     16    0.6284    0.6285     0.0000     0.0000  scan_in[3]
    test outputs     max    fast_1p32V_m40C     16    1.8841    1.8840     0.0000     0.0005  scan_out[7]
    test outputs     min    fast_1p32V_m40C     16    1.1451    1.1455    -0.0004    -0.0006  scan_out[13]

The largest difference is 2.8 ps in the base (``carrier_csi[7]``, the early arc at
the typical corner) and 2.4 ps in the ECO revision (``s_axi_awaddr[6]``, setup at the
typical corner), whose rows lie within 21 ps of the base's outside the carrier group.
Differences of this size were put down to the linear interpolation between the load
and transition points of the tables in release 3.1. The late clock-to-output arcs add
a share of their own where an output's
path crosses long wires through weak stages: the layout tool writes them above its own
timing there, by up to 10.1 ps on release 3.3's carrier outputs, whose repeaters had
drive 1 or 2, and by at most 2.5 ps since those stages have drive 8 (record "Release
3.4"). With every output loaded with 5, 100 or 250 fF, or every input and clock given
a transition of 0.2 or 0.8 ns, the largest difference on release 3.1's layout (run 85)
stayed at 5.3 ps. The chip top can rely on the model to within 10 ps, which leaves a
margin for loads and transitions outside the ranges tried. ``views-compare`` fails
above this tolerance (``VIEW_TOLERANCE`` in ``flow/views.mk``).

The port slack check writes, for every port of the link, the carrier output and the
register bus, its worst path for setup at the slow corner and for hold at the fast
corner, with the slack, the times at the port and at the clock pin and their
transitions, from the path report (``views_work/port_table.txt``). The comparison
puts the model's arc, read at those transitions, in place of the block's and gives
the slack that results. The check times the DEF with the views' SPEF and the full
functional constraints, driving cells and clock uncertainty included. Resets and
test ports are not in its groups and are held by the first comparison only.

Base revision::

    group            arc    corner           ports     model     check difference    by port  port
    link inputs      setup  slow_1p08V_125C     55    0.4222    0.4184     0.0039     0.0044  sync_in_data[43]
    link outputs     max    slow_1p08V_125C     67    2.0258    2.0310    -0.0053    -0.0068  sync_out_data[17]
    carrier inputs   setup  slow_1p08V_125C      1    1.0422    1.0395     0.0028     0.0028  carrier_ready
    carrier outputs  max    slow_1p08V_125C     42    1.1387    1.1439    -0.0051    -0.0083  carrier_i[8]
    bus inputs       setup  slow_1p08V_125C     38    3.8626    3.8618     0.0008    -0.0022  s_axi_wdata[6]
    bus outputs      max    slow_1p08V_125C     32    7.0915    7.0930    -0.0015    -0.0037  s_axi_rresp[1]
    link inputs      hold   fast_1p32V_m40C     55    0.1613    0.1655    -0.0042    -0.0066  sync_in_data[18]
    link outputs     min    fast_1p32V_m40C     67    0.2416    0.2379     0.0037     0.0040  sync_out_data[61]
    carrier inputs   hold   fast_1p32V_m40C      1    0.3610    0.3649    -0.0039    -0.0039  carrier_ready
    carrier outputs  min    fast_1p32V_m40C     42    0.4357    0.4334     0.0024     0.0029  carrier_i[11]
    bus inputs       hold   fast_1p32V_m40C     38    0.2693    0.2713    -0.0020    -0.0137  s_axi_awvalid
    bus outputs      min    fast_1p32V_m40C     32    0.1705    0.1698     0.0008     0.0008  s_axi_rdata[26]

ECO revision, the carrier rows. The other rows differ from the base's by at most
0.010 ns in the slacks and 0.1 ps in the differences::

    group            arc    corner           ports     model     check difference    by port  port
    carrier inputs   setup  slow_1p08V_125C      1    0.7734    0.7706     0.0029     0.0029  carrier_ready
    carrier outputs  max    slow_1p08V_125C     42    1.6805    1.6854    -0.0049    -0.0065  carrier_valid
    carrier inputs   hold   fast_1p32V_m40C      1    0.2347    0.2387    -0.0039    -0.0039  carrier_ready
    carrier outputs  min    fast_1p32V_m40C     42    0.2620    0.2583     0.0037     0.0041  carrier_q[5]

The largest difference is 13.7 ps in both revisions (``s_axi_awvalid``, hold at the
fast corner), and the model's worst slack of each group lies within 5.3 ps of the
figure that the port slack check prints for it. ``minimum_period`` lies 0.1 ps above
7.5 ns less sign-off's worst setup slack at the slow corner and equals the block's own figure at the other two,
in both revisions (Views, above). ``VIEW_SIGNOFF_TOLERANCE`` in ``flow/views.mk``
sets the 20 ps.

The comparison was run once on altered copies of its inputs with ``make
views-selftest``, which writes them to ``build/checks/views_selftest``, and failed
on each as it should, with the line shown. The good inputs pass.

=================================================  ==============================================
bad input                                          failure seen
=================================================  ==============================================
slow model with ``minimum_period`` 30 ps longer    minimum_period +0.0291 ns off 7.4497 ns
slow model with ``carrier_ready``'s setup tables   slack of ``carrier_ready`` -0.0325 ns off the
30 ps higher                                       port slack check's, and the 10 ps tolerance
sign-off report with the slow setup slack 30 ps    minimum_period -0.0309 ns off 7.4797 ns
less
port table with ``carrier_ready``'s setup slack    slack of ``carrier_ready`` -0.0325 ns off the
30 ps more                                         port slack check's
integration notes with the slow window's latest    latest arrival +0.660 ns stated, +0.6306 ns
arrival 30 ps later                                timed
clock table with the hold slack from ``clk`` to    window empty, -1.2012 to -2.0000 ns
``reg_clk`` at -2 ns
=================================================  ==============================================

Read-back
~~~~~~~~~

``make views-readback`` (and ``eco-views-readback``) uses the views as a chip top
would. It writes a wrapper, ``chip_wrapper``, with the block as its one instance
``u_terrace`` and every port of the block joined to a port of the wrapper, and
checks that the netlist, the LEF and the six models name the same pins with the
same directions and that every file of the hand-off is there. For each corner and
for the functional and then the shift model, a layout session reads the technology
and cell LEF, the abstract and the model, links the wrapper, makes a die 50 um
larger than the block on every side, places the block with ``place_macro`` and then
the wrapper's pins, and times the wrapper with the mode's clocks, derates, drivers,
loads and budgets. The budgets count from the midpoint of the model's clock tree
arcs, which stands in for the block's mean clock arrival. The session fails on an
unlinked instance or pin, an unplaced pin, and every unconstrained item except an
output that the netlist ties to a constant. Last, the GDS is held to the abstract:
the outline against the LEF's size and each layer's obstruction, and every pin shape
and label against the LEF's pin shapes, with one database unit allowed.

========  =====  ======  =========  ========  ====================================
revision  mode   corner  setup, ns  hold, ns  unconstrained
========  =====  ======  =========  ========  ====================================
base      func   slow    0.528      0.338     9 outputs tied to a constant
base      func   typ     1.576      0.175     9 outputs tied to a constant
base      func   fast    2.160      0.103     9 outputs tied to a constant
base      shift  slow    18.227     0.348     9 outputs tied to a constant
base      shift  typ     20.368     0.159     9 outputs tied to a constant
base      shift  fast    21.594     0.068     9 outputs tied to a constant
ECO       func   slow    0.516      0.338     9 outputs tied to a constant
ECO       func   typ     1.569      0.175     9 outputs tied to a constant
ECO       func   fast    2.155      0.103     9 outputs tied to a constant
ECO       shift  slow    18.171     0.353     9 outputs tied to a constant
ECO       shift  typ     20.335     0.163     9 outputs tied to a constant
ECO       shift  fast    21.575     0.065     9 outputs tied to a constant
========  =====  ======  =========  ========  ====================================

The figures are those of the views of release 3.4 on runs 120 and 122. The read-back
reads hold at the outputs below the port slack check, because the midpoint is not
derated as the block's reference register is. In the shift mode the midpoint of
``clk``'s arcs also covers the later ``reg_clk`` tree, 1.011 ns at the fast corner
against 0.897 ns in the functional model and the scan clock's mean arrival of
0.926 ns, so the shift model's worst port reads 0.068 ns of hold there in the base
and 0.065 ns in the ECO revision. A chip top that counts the shift budgets from the mean arrival given in
"Views" keeps sign-off's margin.

In both revisions every instance and pin linked and all 301 wrapper pins were
placed. The GDS outline (six corners, 2,690 x 2,038 um) equals the LEF's size, all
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
``carrier_last``          east    Metal5   2,689.64   1,094.94   south   Metal4   448.80     0.36
``carrier_csi[7]``        east    Metal5   2,689.64   1,092.42   south   Metal4   445.92     0.36
``carrier_csi[6]``        east    Metal5   2,689.64   1,089.90   south   Metal4   443.04     0.36
``carrier_csi[5]``        east    Metal5   2,689.64   1,087.38   south   Metal4   440.16     0.36
``carrier_csi[4]``        east    Metal5   2,689.64   1,084.86   south   Metal4   437.28     0.36
``carrier_csi[3]``        east    Metal5   2,689.64   1,082.34   south   Metal4   434.40     0.36
``carrier_csi[2]``        east    Metal5   2,689.64   1,079.82   south   Metal4   431.52     0.36
``carrier_csi[1]``        east    Metal5   2,689.64   1,077.30   south   Metal4   428.64     0.36
``carrier_csi[0]``        east    Metal5   2,689.64   1,074.78   south   Metal4   425.76     0.36
``carrier_q[15]``         east    Metal5   2,689.64   1,072.26   south   Metal4   422.88     0.36
``carrier_q[14]``         east    Metal5   2,689.64   1,069.74   south   Metal4   420.00     0.36
``carrier_q[13]``         east    Metal5   2,689.64   1,067.22   south   Metal4   417.12     0.36
``carrier_q[12]``         east    Metal5   2,689.64   1,064.70   south   Metal4   414.24     0.36
``carrier_q[11]``         east    Metal5   2,689.64   1,062.18   south   Metal4   411.36     0.36
``carrier_q[10]``         east    Metal5   2,689.64   1,059.66   south   Metal4   408.48     0.36
``carrier_q[9]``          east    Metal5   2,689.64   1,057.14   south   Metal4   405.60     0.36
``carrier_q[8]``          east    Metal5   2,689.64   1,054.62   south   Metal4   402.72     0.36
``carrier_q[7]``          east    Metal5   2,689.64   1,052.10   south   Metal4   400.32     0.36
``carrier_q[6]``          east    Metal5   2,689.64   1,049.58   south   Metal4   395.52     0.36
``carrier_q[5]``          east    Metal5   2,689.64   1,047.06   south   Metal4   394.08     0.36
``carrier_q[4]``          east    Metal5   2,689.64   1,044.54   south   Metal4   391.20     0.36
``carrier_q[3]``          east    Metal5   2,689.64   1,042.02   south   Metal4   388.32     0.36
``carrier_q[2]``          east    Metal5   2,689.64   1,039.50   south   Metal4   385.44     0.36
``carrier_q[1]``          east    Metal5   2,689.64   1,036.98   south   Metal4   382.56     0.36
``carrier_q[0]``          east    Metal5   2,689.64   1,034.46   south   Metal4   379.68     0.36
``carrier_i[15]``         east    Metal5   2,689.64   1,031.94   south   Metal4   376.80     0.36
``carrier_i[14]``         east    Metal5   2,689.64   1,029.42   south   Metal4   373.92     0.36
``carrier_i[13]``         east    Metal5   2,689.64   1,026.90   south   Metal4   371.04     0.36
``carrier_i[12]``         east    Metal5   2,689.64   1,024.38   south   Metal4   368.16     0.36
``carrier_i[11]``         east    Metal5   2,689.64   1,021.86   south   Metal4   365.28     0.36
``carrier_i[10]``         east    Metal5   2,689.64   1,019.34   south   Metal4   362.40     0.36
``carrier_i[9]``          east    Metal5   2,689.64   1,016.82   south   Metal4   359.52     0.36
``carrier_i[8]``          east    Metal5   2,689.64   1,014.30   south   Metal4   356.64     0.36
``carrier_i[7]``          east    Metal5   2,689.64   1,011.78   south   Metal4   353.76     0.36
``carrier_i[6]``          east    Metal5   2,689.64   1,009.26   south   Metal4   350.88     0.36
``carrier_i[5]``          east    Metal5   2,689.64   1,006.74   south   Metal4   348.00     0.36
``carrier_i[4]``          east    Metal5   2,689.64   1,004.22   south   Metal4   345.12     0.36
``carrier_i[3]``          east    Metal5   2,689.64   1,001.70   south   Metal4   342.24     0.36
``carrier_i[2]``          east    Metal5   2,689.64   999.18     south   Metal4   339.36     0.36
``carrier_i[1]``          east    Metal5   2,689.64   996.66     south   Metal4   336.48     0.36
``carrier_i[0]``          east    Metal5   2,689.64   994.14     south   Metal4   333.60     0.36
``carrier_ready``         east    Metal5   2,689.64   991.62     south   Metal4   330.72     0.36
``carrier_valid``         east    Metal5   2,689.64   989.10     south   Metal4   327.84     0.36
========================  ======  =======  =========  =========  ======  =======  =========  =========

.. end of the generated pin positions
