Routing for sign-off and the final stage
========================================

Run 7 routed clean in detail, but its global route still ran over the adjusted capacity before
detailed routing, and its routed timing was still on estimated wires:

::

    [INFO GRT-9010] 148 gcell edges exceed the adjusted capacity by 154 tracks; all have free tracks.
    [INFO GRT-9010] 94 gcell edges exceed the adjusted capacity by 98 tracks; all have free tracks.
    [INFO LPN-0014] Timing and power keep their estimates until write_spef and read_spef bring them
    this extraction; -for_timing brings it at once.

Most of the overflow lay in the band above B5, at x 1,200 to 1,480 um and y 1,280 to 1,480 um, in
both directions. The write crossbar (about 1,000 cells) and the repair's repeater chains fill that
area to 80 to 92% in 40 um squares with up to 850 pins each, and the Metal2 and Metal3 adjustments of
0.65 and 0.5, which placement also uses, left too few tracks for them. The rest lay over B4 and the
weight column, where TopMetal1 is the only vertical layer, on nets that cross the south row.

The carrier bus took Metal4 through the south row's gap from the port registers to the band, and
Metal3 along the band's bottom rows to the repeaters at the east end. TopMetal1 runs north to south in
SG13G2, so no east-west bus can use it.

Fixes
-----

The route stage now sets its own adjustments (Metal2 0.4, Metal3 0.35, 0.15 above), so placement
keeps its settings. The nets of the carrier bus longer than 200 um, from the port registers through
the repeaters to the output buffers, are held to Metal5 and TopMetal1. In the routed DEF the 164 nets
of the bus use 101.2 mm of Metal5 and 18.8 mm of TopMetal1, against 3.0 mm of Metal2, 2.9 mm of
Metal4 and 0.6 mm of Metal3. They cross the south row over B4 and B5 on TopMetal1 and run east on
Metal5 at y 1,210 to 1,265 um, along the top edge of the south row, so the gap is left to the
crossbars and the link. The 43 port nets themselves run from the output buffers in the band down
the 13 um strip east of B7 to the Metal5 pins.

Each of the 116 input ports gets an ``sg13g2_antennanp`` beside the first cell on its net, because
the gates behind them are otherwise unprotected against the chip top's wires. ``check_antennas``
runs after detailed routing, and the timing reports are taken on extracted parasitics
(``-for_timing``).

A first build with these changes left 3 ps of hold at the fast corner, on ``A_MEN`` of a weight
memory, since only the slow corner was repaired. The route stage now reads both corners, so its hold
repair covers the fast one. On the same clock tree the fast-corner hold slack went from +0.006 to
+0.063 ns, for 675 hold buffers in the route stage against 536, and the global route was unchanged
(35 edges over the adjusted capacity in both).

``make final`` writes ``6_final.odb``, ``6_final.def`` and the netlist ``6_final.v`` (fillers left
out) before extraction, checks the layout again and streams ``6_final.gds`` with the kit's cell and
SRAM GDS. ``make views`` writes the abstract LEF, the Liberty model and SPEF of each corner, the SDC
of both modes and the pin list into ``build/terrace_dft/views``.

Results
-------

Run 8 was made from the working tree, which also held changes of the clock tree and scan scripts,
so its placement and tree differ from run 7's. The same route stage on run 7's placement left 15 to
17 gcell edges at one track over the adjusted capacity (the count moved between identical runs).

============================================  ==============  ==============
                                              run 7           run 8
============================================  ==============  ==============
edges over adjusted capacity, first route     148             22
edges over adjusted capacity, before detail   94 (98 tracks)  20 (20 tracks)
router violations                             0               0
``check_antennas`` violations                 not run         0
wiring faults (``check_wiring``)              not run         0
Metal2 / Metal3 wire, mm                      1,081 / 1,648   1,125 / 1,681
Metal4 / Metal5 wire, mm                      1,105 / 1,328   1,115 / 1,380
TopMetal1 / TopMetal2 wire, mm                111 / 0         119 / 0
setup slack, slow, ns (clk, reg_clk)          estimated only  +0.103, +2.91
hold slack, slow / fast, ns                   +0.132 est.     +0.163 / +0.061
============================================  ==============  ==============

Timing of run 8 is on extracted parasitics with the platform's nominal rules. Every edge left over
the adjusted capacity has free tracks, and the detailed route is clean. Of the 20, 15 lie over the
weight column and B4, where TopMetal1 is the only vertical layer, on a clock net of the weight
memories and on reset repeaters that repair placed in the band for loads in the lower west region.
The rest lie in the write crossbar's cluster. Both are set by the earlier stages. Setting the
TopMetal1 adjustment to 0 on the same tree gave 19 edges, so it was not kept.

Sign-off's layout groups (``--only placement,macros,grid,routing,antenna``) pass on run 8. Timing,
power, IR drop, DRC and LVS were not run.

Supply drop
-----------

``analyze_power_grid`` at the typical corner, with the default activity (454 mW), gives 7.5% on VDD
and 8.8% on VSS when each TopMetal2 strap is fed at both ends, and still 6.6% and 7.8% when the
straps are fed every 40 um along their length. The worst cells are the radix units' registers at
y 1,570 um (x 591 um for VDD, x 2,171 um for VSS), so the drop lies in the grid below TopMetal2 and
not in where the chip feeds it. The 3% limit is not met.
