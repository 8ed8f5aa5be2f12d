Outline at RTL freeze
=====================

At RTL freeze the outline is recomputed from the scanned netlist at 62% of the area left by macros,
halos and the notch keep-out, with the width kept at 2,920 um. The floorplan stage holds 1.4925 mm2
of standard cells after scan replacement, and the rows cover 3.2346 mm2 at a height of 2,230 um:

::

    outline: 1.4925 mm2 of scanned cells on 3.2346 mm2 of rows, 46.1%

At 62% the cells need 2.4073 mm2 of rows. Each band row of 3.78 um spans the full width (0.01104
mm2), so the height drops by 283.3 um to 1,946.7 um, rounded up to 1,950 um. Runs 13 to 16 use that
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

Results
-------

Placed utilization is ``3_place_utilization.rpt`` (rows without the placement blockage), timing is
at the slow corner on extracted wires, from the final stage.

=============================================  =================  =================
figure                                         run 12, 2,230 um   run 16, 1,950 um
=============================================  =================  =================
scanned cells over free rows                   46.1%              61.7%
radix band, placed                             45.7%              72.3%
lower west, placed                             60.3%              60.3%
whole core, placed                             48.5%              65.5%
placed WNS before / after repair, ns           -1.212 / 0.000     -1.853 / -0.101
edges over adjusted capacity, before detail    18                 3,836
router violations                              0                  0
setup WNS / TNS, ns                            0.000 / 0.000      -0.650 / -1.087
hold, slow, ns                                 -0.036             +0.175
SRAM output pin, worst                         9.6 fF             not run
standard-cell area, mm2                        1.614              1.611
=============================================  =================  =================

``make check-floorplan`` on run 16 fails two rules, the aspect ratio (1.497) and the radix band
(71.5% against at most 70%). The clock tree check, the scan simulations and sign-off were not run on
runs 13 to 16, since their box was not kept. The changes of runs 14 to 16 were taken back, so the
flow is that of run 12.

Open
----

The band holds the two radix units (0.74 mm2), the crossbars, the scheduler, the transform control
and the register file. None of them has its connections toward the lower west region (the scheduler
and the crossbars talk to all eight banks), so no unit can move there to bring the band down to the
68% planned. At 62% overall the band comes out near 72%. A frozen outline needs either a lower
overall utilization than the specification's 62% or band logic that may stand in the channels, and
in either case the reset and scan enable trees must keep their repeaters on the side of their loads
before the crossing of the south row can route.
