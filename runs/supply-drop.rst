Static supply drop
==================

Run 11 rebuilds run 10's layout from the same scripts and judges it with sign-off's power and IR
checks (``signoff run signoff/terrace_dft.toml --only power,ir``), first with the TopMetal2 pins as
the feed and then with feed points at the strap ends. The power grid was not changed.

Cause of the earlier figure
---------------------------

The 7.5% on VDD and 8.8% on VSS in the record "Routing for sign-off and the final stage" came from ``analyze_power_grid`` in the
layout tool on the timer's vectorless power, with an input activity of 0.2 and every clock tree
running. That gives 442 to 454 mW and puts the largest currents on the gated clock trees of the radix
units around y = 1,570 um. Repeated on run 10's layout with the 43 feed points below, it still reads
8.33% and 9.06%. Sign-off takes each instance's power from the testbench's workload (whole frames back
to back, 525 us) on the final netlist instead, which is 93.2 mW at the typical corner, 16.5 mW of it
in the SRAMs and 14.1 mW in the clock trees. Over the rows this is 0.022 W/mm2 on average and up to
0.13 W/mm2 in 40 um squares of the write crossbar's cluster above B5.

Two more effects inflate the project's own analysis. The layout tool's solver reads about twice
sign-off's drop on the same powers and feed points (0.49% and 0.50% against 0.25%). OpenROAD with a
Liberty file read ignores the power set for each instance and draws the timer's own (7.8 mV against
0.54 mV on the same layout), so such a script must read no Liberty, as sign-off does.
The flow's ``set_layer_rc`` values did not change the layout tool's figure.

Where the drop lies
-------------------

With the whole TopMetal2 straps held at the supply, which is sign-off's feed when ``[power]`` gives no
sources, 0.54 mV on VDD and 0.58 mV on VSS are left below TopMetal2, worst at a repair buffer at
(910, 1,984) um on VDD and at the ``reg_clk`` delay cells near the north edge on VSS. The kit's
resistances (20 ohm a cut on Via1 to Via4, 4 ohm on TopVia1, 2.2 ohm on TopVia2) give the share of
each part at the mean current density of the rows:

=================================================  ==============  ==========
part                                               resistance      drop, mV
=================================================  ==============  ==========
Metal1 rail, 0.44 um, fed every 75.6 um            0.31 ohm/um     0.02
via stack Metal1 to TopMetal1, 1 x 10 cuts on      about 9 ohm     0.05
Via1 to Via4 and 1 x 4 on TopVia1
TopMetal1 strap, 4 um, 80 um between TopMetal2     0.005 ohm/um    under 0.01
straps of its net
TopVia2 array, 4 x 2 cuts                          0.28 ohm        0.03
TopMetal2 strap across the band, 8 um, 2,920 um    0.0018 ohm/um   2.8
fed at both ends, 4.3 mA
=================================================  ==============  ==========

The drop therefore lies along the TopMetal2 straps, between the feed points and the middle of the
block's width, and the grid below them adds about half a millivolt.

Feed points
-----------

TopMetal2 is the top metal of the kit and TopMetal1 over the block belongs to the block, so the chip
grid can reach the straps only where its TopMetal2 lines continue them past the block's edges. Each
strap above the notch is fed at both ends (x = 4 and 2,915.84 um). Each of the 13 straps of a net
beside the notch is fed at its west end alone, because its east end stops at the notch's keep-out,
which the chip's wires may not enter. That makes 43 points a net on this outline. The worst cells
then lie in the middle of the band's width, where the write crossbar's cluster stands.

The straps keep their y positions when the outline loses height, and a point above the top strap
stops sign-off (it lies on no wire). So ``[power]`` ``sources`` lists only the straps of the
1,950 um outline, 35 points on VDD and 37 on VSS, which are valid on both outlines. On the 2,230 um
outline the straps north of y = 1,940 um are then fed through TopMetal1 from their neighbours.

Grid
----

The grid stays as it is. At 0.28% per rail the drop is under a tenth of the 3% limit, and it scales
with the current, so the workload's power would have to grow about sevenfold before it reached 2%.
Denser TopMetal1 straps or a Metal4 or Metal5 mesh over the rows would act only on the half millivolt
below TopMetal2, while taking tracks from the crossbars on Metal3 and Metal5 and from the carrier bus
on Metal5.

The grid is written by pitch from the core's origin, the keep-out strips come from the notch settings
and the SRAM grid from the macro masters, so it follows the outline. A floorplan with a die height of
1,950 um gave 49 TopMetal2 straps and TopMetal1 straps up to y = 1,923 um, and passed the TopMetal2
spacing check (worst 8 um). The floorplan check's aspect ratio (1.3 +- 0.1) fails at that height
(1.50). Run 10's scripts at that height stopped in global routing (GRT-0116, 1,194 nets against 577
tracks across an edge beside the weight memories W2 and W3), so the drop there was estimated on the
clock-tree stage's layout with OpenROAD, no Liberty read, and run 10's instance powers matched by
name (87.4 of the 93.2 mW). It gave 2.99 mV on VDD and 2.83 mV on VSS, about 0.27% per rail once
scaled to the whole power.

Results
-------

With ``sources`` as configured, on run 10's layout:

::

    PASS  power        4 of 4 items passed, 234 s
    total     93.18 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
    PASS  ir           2 of 2 items passed, 452 s
    drop/VDD  0.28217 % (at most 3), 3.39 mV at clkbuf_10_52__f_clk (1567.66, 1614.55)
    drop/VSS  0.27683 % (at most 3), 3.32 mV at clkbuf_9_6__f_clk (1504.2, 1618.22)

==================================  ==================  ==================  ==================
feed                                TopMetal2 pins      43 strap ends a     35 and 37 strap
                                                        net                 ends, as configured
==================================  ==================  ==================  ==================
power, mW                           93.18               93.18               93.18
VDD drop                            0.535 mV (0.045%)   2.96 mV (0.246%)    3.39 mV (0.282%)
VSS drop                            0.581 mV (0.048%)   3.05 mV (0.255%)    3.32 mV (0.277%)
worst VDD cell, um                  (910, 1,984)        (1,278, 1,425)      (1,568, 1,615)
worst VSS cell, um                  (1,409, 2,208)      (1,474, 1,474)      (1,504, 1,618)
==================================  ==================  ==================  ==================

The layout is the same in all three, with 15 gcell edges over the adjusted capacity before detailed
routing (all with free tracks), 0 router violations, and the TopMetal2 spacing check passed (worst
8 um).

Not checked: the drop in a window of peak activity (sign-off averages over the workload), dynamic
drop, current density (sign-off writes the currents but does not judge them), and the chip grid's own
drop, which adds to the block's.
