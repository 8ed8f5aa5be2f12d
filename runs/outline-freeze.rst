Outline at RTL freeze
=====================

At RTL freeze the outline is recomputed from the scanned netlist at 62% of the area left by macros,
halos and the notch keep-out, with the width kept at 2,920 um. The floorplan stage holds 1.4925 mm2
of standard cells after scan replacement, and the rows cover 3.2346 mm2 at a height of 2,230 um:

::

    outline: 1.4925 mm2 of scanned cells on 3.2346 mm2 of rows, 46.1%

At 62% the cells need 2.4073 mm2 of rows. Each band row of 3.78 um spans the full width (0.01104
mm2), so the height drops by 283.3 um to 1,946.7 um, rounded up to 1,950 um. Runs 13 to 21 use that
box (notch unchanged, ``die_height`` 1,950 um, band 1,230 to 1,730 um in the reports), with the SRAM
output registers at their pins as in run 12:

::

    outline: 1.4925 mm2 of scanned cells on 2.4179 mm2 of rows, 61.7%

The aspect ratio is 1.497 against 1.3 +/- 0.1. ``check_floorplan.py`` reports it as its own rule, so
the miss shows as a failure of that rule alone and the tolerance is left as it is. None of the runs
below gave a box that could be frozen, so ``outline_frozen`` stays 0 and the outline stays at 2,230 um.

Runs
----

Run 13 changed only the height. The band holds 1.017 mm2 of cells after placement against 1.410 mm2
of rows (72%), above the placement density of 0.70, so global placement pushed about 0.06 mm2 of band
logic out of it: radix unit 0 into the south row's gap (917 cells) and, through it, into the weight
channels (854 cells), with parts of the read crossbar and the transform control. Global routing
failed at the second channel:

::

    [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 294% near (1080.0, 806.4) um.
    [WARNING GRT-1285] 1192 nets must cross the edge of the area from (828.0, 684.0) to (2920.0, 799.2) um, but at these settings the router counts 577 tracks across it

Run 14 added the weight channels (the rows between their output strips) to the lower west region,
blocked the south row's gap for placement and raised the density to 0.75, the band's mean demand.
The band logic stayed in the band (73.8%), but the input mapper moved 724 cells into the second
channel, under B5, to be near the transform control, and the weight memories' input
registers, which no fence admitted near their macro, went into the band. 2,210 nets then crossed the
south row, against 358 in run 12, and global routing failed over B4 (1,307 nets against 702 tracks).

Run 15 blocked the channels instead. The weight memories' input registers again stood in the band,
and 1,485 nets crossed the south row against 635 tracks.

Run 16 fenced each pair of weight memory wrappers into the channel that it faces and kept the gap
blocked at a density of 0.75. It routed with no violation, but global routing left 3,836 gcell edges
over the adjusted capacity (18 in run 12), 775 of the reported gcells in the south row's gap and
1,683 over the south row. 1,687 nets still cross the south row. Most are reset and scan enable
repeaters that repair placed in the band's bottom rows for registers in the lower west region and at
the weight memories, for example:

::

    net11556: rebuffer11556/X @ (1383, 1238) to u_equalizer/u_weight[0].u_memory/read_data[43]$_DFF_P_/RESET_B @ (1381, 206)

The carrier bus detours through that crowd, and three carrier outputs miss setup on extracted wires
(``carrier_i[13]`` by 0.650 ns, 1.47 ns of slew on the port register's output), although the route
stage's repair saw +0.375 ns on global-route wires. Detailed routing took 283 s against 24 s.

Run 17 took up the cause that run 16 named. The scan enable and reset trees are built per zone, so
the loads in the lower west region and in each half of the weight column get a tree of their own
with one root buffer on their side of the south row, and the tree nets are held while setup repair
runs, which would otherwise rebuild them. A cell that repair leaves on a macro, its halo, a
blockage or an output strip joins the region of its loads when they all lie in one (an SRAM counts
as the region of its wrapper), instead of going to the nearest unfenced row. The nets across the
south row fell from 1,688 to 972 at placement, but global routing left 4,723 gcell edges over
capacity, and 2,244 of the 3,735 congested gcells that it reported lie over the south row. The run
was stopped in detailed routing with 5,966 violations after four iterations.

Its placement showed the cause behind most of the crossing. Synthesis leaves one tie-high net of
11,193 loads (the reset pins of the flops without reset and the SRAMs' test, mask and enable pins)
and one tie-low net. Timing-driven global placement buffers both like signals, with some 2,100
buffers in trees that start at one tie cell in the band and end at pins under the south row, for
example:

::

    net2158 (7) <- rebuffer2158 sg13g2_buf_1 (372.0,1239.84)
    net16954 (2) <- max_length16970 sg13g2_buf_1 (806.88,1357.02)
    net2155 (3) <- rebuffer2155 sg13g2_inv_4 (2080.8,1428.84)
    net22123 (2) <- rebuffer2155_22139 sg13g2_tiehi (2078.88,1428.84)

Run 18 holds the two constant nets through global placement. Repair then gives them 4,292 tie cells
of up to 8 pins each, next to their loads, and every SRAM pin a tie cell of its own. The tie repair
that followed was dropped, because it would have made 14,076 tie cells, one for each pin.
447 nets cross the south row, 118 of them from the input mapper's registers, and global routing
leaves 42 gcell edges over capacity, all with free tracks:

::

    [INFO GRT-9010] 42 gcell edges exceed the adjusted capacity by 43 tracks; all have free tracks.

Detailed routing ends with no violation in 44 s, and setup and hold are met on extracted wires, the
carrier outputs included. ``check_floorplan.py`` then fails the radix band at 72.0% against at most
70%. Of the band's 1.028 mm2 of cells, 0.93 mm2 belongs to the units that the plan puts there and
the rest is buffers, ties, clock tree and hold cells.

Runs 19 to 21 worked on the band. Run 19 opened the south row's gap to placement again, since its
buses no longer overflow, and let the SRAM pins that the macro ignores share tie cells, up to 8
neighbouring pins of one value within 60 um. These are the test buses, read only while the test
enable is asserted, and the write data and mask of the banks' read port, whose write enable is tied
off. Enables and functional pins keep a tie cell each. The shared nets are kept from repair, which
would split them again. The gap then held 0.011 mm2 of radix unit 1 and transform control cells, and
the band came to 70.8%. No cell left in the band connects only to cells under the south row. Run 20
raised the repair's wire length limit from 500 to 1,500 um, above the 1,484 um under which repair
warns that a limit adds delay. Repair buffered 80 long wires instead of 1,272, and the band came to
70.4%. Run 21 went back to a placement density of 0.70. With the channels and the lower west region
fenced, a lower target can only push band cells into the two gaps of the bank rows, and the band
stood at 69.4% after placement, but the clock tree and the repairs added more cells than in run 20
(70.6% in the final layout), and detailed routing ended with one violation and 198 nets over the
antenna rule. Run 20 is the best of the runs. Two trials stopped after placement were not kept
either. Placement without buffers of its own left more to repair, which added 5,123 buffers, and the
band did not fall (72.0% against 71.9% in run 18). Area recovery after setup repair took 0.0025 mm2
out of the band for 0.4 ns of the placed setup slack.

Run 22 is the flow with the weight channel fences of run 16 and the fixes of runs 17 to 20, at the
recorded outline of 2,230 um and the placement density of 0.70. The band is 45.1% full there. Global
routing leaves 6 gcell edges over capacity (18 in run 12), all with free tracks, and the slow-corner
hold slack comes to +0.081 ns against -0.036 ns in run 12. These fixes are kept in the flow.

Results
-------

Placed utilization is ``3_place_utilization.rpt`` (rows without the placement blockage), timing is
at the slow corner on extracted wires, from the final stage. The band in ``check_floorplan.py`` runs
from the south row's top edge to the north row's bottom edge and counts the cells of the final
layout. A net crosses the south row when it has pins both under the row and above it, so cells in
the gap count on neither side.

=============================================  ================  ================  ================
figure                                         run 12, 2,230 um  run 16, 1,950 um  run 20, 1,950 um
=============================================  ================  ================  ================
scanned cells over free rows                   46.1%             61.7%             61.6%
radix band, placed                             45.7%             72.3%             69.9%
lower west, placed                             60.3%             60.3%             61.3%
whole core, placed                             48.5%             65.5%             64.3%
nets across the south row, placed              358               1,688             216
placed WNS before / after repair, ns           -1.212 / 0.000    -1.853 / -0.101   -0.349 / 0.000
edges over adjusted capacity, before detail    18                3,836             20
router violations                              0                 0                 0
setup WNS / TNS, ns                            0.000 / 0.000     -0.650 / -1.087   0.000 / 0.000
hold, slow, ns                                 -0.036            +0.175            +0.143
radix band, ``check_floorplan.py``             --                71.5%             70.4%
standard-cell area, mm2                        1.614             1.611             1.587
=============================================  ================  ================  ================

Sign-off on run 20 (``signoff run signoff/terrace_dft.toml --only slack,electrical,routing,placement``)
passes slack (42 items, three corners in both modes, worst setup +0.359 ns at the slow corner and
worst hold +0.010 ns at the fast corner), electrical (19 items), routing and placement. ``make
check-floorplan`` on its final layout fails two rules, the aspect ratio (1.497, left as a failure)
and the radix band:

::

    utilization, radix band            70.4% (1.005 of 1.428 mm2), plan 68%, at most 70%                      FAIL

The clock tree check and the scan simulations were not run on runs 17 to 21, since their box was
not kept. On run 22 ``make check-floorplan`` passes on the final layout (35 rules),
``make check-clock-tree`` passes (10), ``make scan-sim`` passes (33) and ``make x-check`` passes
(52). Sign-off on run 22 passes the same four groups, with a worst setup slack of +0.347 ns and a
worst hold slack of +0.018 ns, where run 12 missed hold by 10 ps at the fast corner.

Open
----

The band holds the two radix units (0.73 mm2), the crossbars, the scheduler, the transform control
and the bank wrappers' registers, 0.91 mm2 in all, which is 64% of its free rows before any buffer,
tie, clock or hold cell. None of these units has its connections toward the lower west region (the
scheduler and the crossbars talk to all eight banks), so none can move there. The cells that the
flow adds come to 0.095 mm2 in run 20, among them 0.033 mm2 of buffers from timing-driven placement,
0.020 mm2 of clock tree and 0.010 mm2 of hold cells, whose worst paths end at the SRAM inputs, since
their clock pins hang on a late branch. The band ends 0.005 mm2 over its limit, and what the stages
after placement add varies from run to run (run 21 left placement 0.5% lower than run 20 and ended
0.2% higher). A frozen outline at 62% needs the band's added cells cut further, above all the hold
cells and the clock tree's share, or an overall utilization slightly under the specification's 62%.
