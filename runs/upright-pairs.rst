Upright bank pairs on a 1.3:1 outline
=====================================

The frozen layout (run 24) signed off, but its box was 1.50:1 and its radix band
70.4%, because two rows of four horizontal banks set the width. Runs 26 to 30 try
one arrangement, the eight banks upright in four facing pairs along the north
edge, with the outline derived once more at no more than the frozen box. Each run
below was judged at placement, and run 28 and run 30 also after routing. Every
run used 8 threads and the frozen RTL (958d22c).

Run 26: first cut
-----------------

The first cut of 2,720 x 2,093 um with the notch at x >= 1,530 um and y < 1,005 um
gave 2.4966 mm2 of rows, 59.7% for the scanned cells. Placement stopped in
legalization::

    [ERROR DPL-0036] Detailed placement failed, 1974 sites short: fixed cells,
    blockages and regions leave too few where these cells may stand.

Each region had room (the weight channel fences 6,639 sites of cells in 17,974),
but the weight channel fences, drawn 14 um from the memories, overlapped the output
strips, which end on a row edge. The fences now start and end on the row edges of
the strips.

Run 27: the band over 68%
-------------------------

At 2,690 x 2,070 um with the lower west region's top at 1,100 um, placement passed
and met setup, but the band stood at 72.3% while the bank block held 44.7%. The
output strips along the upright banks' pins (24 um each, two to a channel) kept a
third of every channel from other cells. The upright banks' output registers now
stand at their pins without a fence, as FIRM cells, and the link output left the
lower west fence. The band fell to 67.4%, but the channels filled to 71%.

Run 28: channels of 110 um, first route
---------------------------------------

Channels of 110 um, a 140 um pin gap and the lower west region's top at 920 um
gave 67.8% in the bank block, 64.8% in the band and 64.1% in the lower west region.
The routed layout met setup, with hold at +0.237 ns at the fast corner, but the
router left one open at a bank's pin edge, on a tie net shared by eight test
inputs. With four pins to a tie cell the router closed, with one ring left on a
tie net. A trial sign-off of the grid, macros and DRC on this layout passed the grid
(the TopMetal1 straps reach the upright banks' Metal4 pins through stacked vias)
and failed DRC twice:

::

    fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
        at (1058.05, 1583.20) in terrace_dft, (1058.06, 1910.35) in terrace_dft

Both markers stood at one bank's pin edge, where the router had joined neighbouring
pins of one tie net (A_BIST_DIN, B_BIST_DIN and B_DIN of one bit, 0.51 um apart)
along the edge through the macro's pin area. Tie cells are now shared only among
the bits of one bus, whose pins stand 17.68 um apart, and the ring and the markers
went. The carrier bus's layer limit (Metal5 and TopMetal1), kept from the old south
row, left one antenna violation on a long Metal5 net and was dropped, since no bank
row lies in its way now.

Run 29: starting utilization and the bank block
-----------------------------------------------

The floorplan check measures the starting utilization against the area left by
macros, halos and the notch keep-outs, which gave 60.7% at 2,695 x 2,073 um. The box
came down to 2,690 x 2,069 um (61.1%), with the banks 6 um under the north edge and
12 um between backs. The bank block then rose to 69.0% to 70.6% with channels of
110 to 125 um and pin gaps of 140 to 160 um. These were tried and not kept:

==========================================  ==============  ==========  ============
attempt                                     bank block      band        placed WNS
==========================================  ==============  ==========  ============
partial blockage of 66% in the channels     36.7%           73.0%       -10.109 ns
a free site beside every cell in a channel  69.1%           64.1%       0.000
placement without timing                    72.0%           64.1%       0.000
==========================================  ==============  ==========  ============

A placement written right after global placement showed the cause: the bank block
stood at 63.5% and the band at 62.8%. What followed (117 output registers moved to
their pins, 396 tree buffers, 1,129 tie cells and 466 repair buffers) went into the
channels and packed them 6 points above the band. An incremental round of global
placement after the trees, ties and repair spreads them again.

Run 30: the layout
------------------

Channels of 125 um, a 160 um pin gap, the incremental round and the outline of
2,690 x 2,069 um. The floorplan check passes all 40 rules:

::

    utilization, core           64.3% (1.568 of 2.438 mm2), at most 68%   PASS
    utilization, bank block     67.5% (0.278 of 0.411 mm2), at most 68%   PASS
    utilization, radix band     66.1% (0.836 of 1.264 mm2), at most 68%   PASS
    utilization, lower west     62.8% (0.415 of 0.662 mm2), at most 68%   PASS
    utilization, weight column  38.7% (0.039 of 0.101 mm2), at most 68%   PASS
    starting utilization        61.1% (90249 cells, 1.489 of 2.438 mm2), 61 to 63%  PASS

Placement met setup, and the route left no router violation, antenna violation or
wiring fault, with 27 global-route edges over capacity, each with free tracks on
another layer. The hold repair stage added 129 cells and routed 254 nets again.

=================================  ===============  ===============
figure                             run 24 (frozen)  run 30
=================================  ===============  ===============
outline, um                        2,920 x 1,950    2,690 x 2,069
aspect ratio                       1.497            1.300
box area, um2                      5,694,000        5,565,610
notch, um                          1,310 x 1,000    1,160 x 995
radix band after placement         69.9%            66.1%
bank block after placement         not a region     67.5%
lower west after placement         61.3%            62.8%
setup WNS at the flow's slow       0.000            0.000
corner, ns
hold at the fast corner, ns        +0.105           +0.246
standard-cell area, mm2            1.590            1.615
cells, without fillers             100,700          103,018
=================================  ===============  ===============

Only one arrangement was tried, and it met 1.3:1 with every region at or under
68%, so no other arrangement was designed. The sign-off of this layout is in
"Sign-off of the upright pairs".
