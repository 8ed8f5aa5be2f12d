Spare flip-flops
================

Runs 100 to 102 put one ``sg13g2_sdfrbpq_1`` into every spare cluster of the base and build the
carrier pin ECO on it. Up to release 3.0 the clusters held gates only, so a fix that needs a
register was not a metal-only change (specification, "Spare flip-flops"). Each flop stands in a
third row of its cluster, its ``D`` on its own ``Q``, its clock on ``clk`` ahead of every gate, its
reset on the clk domain's synchronized reset and its ``SCE`` on ``scan_en``, and the stitching gives
it a place in a chain. Run 100 built the base from the netlist of release 3.0 with ``make final`` on
4 threads in 343 s. Run 101 built it again from commit 19a84e3, whose scripts differ only in
comments and in how the flops are made dont_touch, in 235 s, and every DEF and the final netlist
came out byte for byte equal to run 100's. Run 102 is ``make eco`` on run 101 (69 s).

The first placement with three-row clusters stopped on a flip-flop that global placement had left
in the one row above the bank block, in the north pin gap::

    Error: place.tcl, 75 spare cluster 106: no legal spot near 1377.12 2032.583

That row counts to the radix band, whose own rows lie beyond the bank block, and a cluster of
three rows finds no spot of the band near it. In release 3.0 no such flip-flop was out of reach.
Allowed to take the band's nearest spot instead, a trial placement added clusters at the band's
west end, far out of reach of a flip-flop at the top of the channel of banks 0 and 1, until the
limit on added clusters stopped it. A cluster that its own region cannot place within the bound
now goes to the nearest spot of any region, and run 100 logs::

    spare cluster 106: for the flip-flop at 1377.1 2032.6 in bank_block, 26.4 um away
    spare cluster 107: for the flip-flop at 1659.7 2035.5 in bank_block, 32.0 um away
    spare cluster 108: for the flip-flop at 451.1 2035.5 in bank_block, 46.1 um away
    spare cluster 110: for the flip-flop at 1031.0 2035.5 in bank_block, 35.7 um away
    spare clusters: 118 (bank_block 15, radix_band 60, lower_west 32, weight_column 11), 12 added for reach

The flops must stay free of dont_touch until the clock tree is built. The layout tool refuses to
connect a pin of a dont_touch instance or a dont_touch net (``ODB-0369``, ``ODB-0373``), and the
stitching, the reset and enable trees and the tree builder all reconnect the flop's pins. The
clock tree stage therefore sets dont_touch after hold repair.

=========================================  ======================  ======================
figure                                     run 85 (release 3.0)    runs 100 and 102
=========================================  ======================  ======================
spare clusters, flops                      117, 0                  118, 118
spare cells, area                          1,989 cells,            2,124 cells,
                                           18,256 um2              25,906 um2
starting utilization                       62.1%                   62.4%
regions after placement (utilization       band 66.4%, bank block  band 66.7%, bank block
report)                                    66.7%, lower west       67.0%, lower west
                                           66.6%                   66.9%
scan chains                                717 to 722 flops        725 to 730 flops
global route, final                        3 gcell edges over      4 gcell edges over
setup, sign-off                            +0.050 ns               +0.056 ns, both
hold, sign-off                             +0.094 ns               +0.092 ns, both
power on the workload                      74.80 mW (ECO 74.71)    76.24 mW (ECO 76.16)
insertion delay, skew (own check, slow)    2.34 ns, 0.43 ns        2.46 ns, 0.454 ns
ECO, instances changed                     0.19%                   0.19% (44 added, 43
                                                                   resized or moved, 108
                                                                   removed)
=========================================  ======================  ======================

Sign-off's structure, crossing, equivalence, RTL, slack, power, constraint and clock checks
passed on both revisions (``--only structure,equiv,rtl,slack,power,clocks,constrained,crossings``,
637 s for the base and 567 s for the ECO revision on 6 cores), and the frozen check passed on the
ECO revision once its exception list was written again from run 102 (109 cells)::

    PASS  structure    7 of 7 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  rtl          7 of 7 items passed, 628 s
    figures: power_mw=76.243 period_ns=7.5 setup_slack_ns=0.055661 hold_slack_ns=0.092461 timed_endpoints=50100

CI's flow gate passed 17 of 17 rules, its equivalence step proved both netlists of each revision
(RTL against the synthesized netlist in 185 s, the final netlist against it in 11 and 12 s), and
the scan shift (33 of 33), the X check (52 of 52), the floorplan check (40 of 40), the spare check
(21 of 21), the clock tree check (27 of 27), the layout checks' self-test (69 of 69) and the views'
comparison and read-back passed.

The flops draw 0.71 mW and the 142 clock buffers that serve them alone 0.83 mW, 1.54 mW against
the 1 to 1.2 mW that the plan allowed. 98 of the 118 flops stand alone on a leaf, most of them in
the radix band, which has no ungated leaf. The bank read offset of bank 3 reaches 0.446 ns at the
slow corner, against 0.409 ns at the most in run 85 and the limit of 0.45 ns. No revision has
used a spare flop, so a metal-only fix on one is not yet tried, and sign-off's whole run at the
release bars, with the mutants, DRC, LVS and the record, was not run on these layouts.
