Spare cells and decoupling cells
================================

Runs 32 to 36 put the spare clusters and the decoupling cells of release 1.1 into the base layers
of the upright-pair layout (run 30), with the RTL still frozen at 958d22c. Every run was built by
``make final`` on 8 threads, floorplan to GDS in about 7 minutes, and the placement trials by the
placement stage alone in a scratch folder, in under a minute each.

First placement (run 32)
------------------------

The clusters are placed by ``place_spare_clusters`` right after the first global placement, with
the counts per region of the specification's first derivation (bank block 11, radix band 58, lower
west 31, weight column 4) and a reach of 130 um outside the bank block. Two first attempts stopped in
``check_placement``: clusters stood on the fixed output registers that the upright banks take at their
pins, and inside the lower west placement region without belonging to it. The spot search then
learnt to keep off the SRAM output strips, fixed cells and hard blockages, and to stand wholly inside
or wholly outside each placement region. The decoupling cells stopped the route stage the same way,
with 1,015 cells in the rows under the notch keep-out blockages, which now count as occupied.

With 4 clusters the weight column's farthest flip-flop was 202 um from a cluster, since its logic
lies along two channels some 790 um long; the plan gives it 8. The run then reached GDS with no
router violation, 119 clusters and 26,033 decoupling cells, but the floorplan check failed the bank
block::

    utilization, bank block            68.0% (0.280 of 0.411 mm2), at most 68%    FAIL
    utilization, radix band            66.9% (0.846 of 1.264 mm2), at most 68%    PASS

The bank block was at 67.5% in run 30, and its 14 clusters (11 planned, 3 added for reach) took it
over the rule, as review finding R28 had foreseen for an even share.

Bank block share (run 33)
-------------------------

Fewer planned clusters did not lower the bank block's figure, because the reach step added them back
wherever a channel's far end was out of reach, and band flip-flops near the block drew clusters into
it. A cluster added for a flip-flop must now stand in that flip-flop's own region, and the bank
block's reach was set from its channels (210 um, specification, "Spare cells and decoupling"). Its
logic then held 12 clusters, 9 planned and 3 added, and stayed at 68.2 to 68.4% in three placements.
A k-means start leaves the largest distances at a region's edges, so each centre also steps towards
the farthest point of its share, which took the radix band's farthest flip-flop from 146 to 133 um
before any cluster was added.

Partial blockage (runs 34 and 35)
---------------------------------

The incremental global placement round, which spreads the trees, ties and repair buffers after the
first placement, got a partial placement blockage over the bank block, removed after the round.
Its figure is the share of the area that cells may take:

==========  ==================  ==================  ===========
blockage    bank block          radix band          verdict
==========  ==================  ==================  ===========
none        68.4%               67.3%               fail
2%          7.2%                86.5%               fail
60%         47.3%               73.5%               fail
90%         63.5%               68.2%               fail
95%         65.7%               67.4%               pass
97%         66.7%               67.1%               pass
==========  ==================  ==================  ===========

Run 35 is the full flow at 97%, which leaves the two regions about equally far from the rule. Its
first sign-off failed parasitics, gate simulation, equivalence, structure, crossings and power,
all from one cause: each spare tie net had its tie cell's name (``spare_0_tie_0``), which the
parasitics file's name map and the netlist reader took as one object::

    ERROR: Cannot add cell `\spare_0_tie_0' because a signal with the same name was already created
    fail slow_1p08V_125C: 464 of 103631 loaded nets have no or partial parasitics (unrouted or open?)

Run 36 names the tie nets ``spare_<cluster>_tie_<k>_low`` and is otherwise the same. It is the
reference of release 1.1.

Results
-------

======================================  ===================  ===================
figure                                  run 30               run 36
======================================  ===================  ===================
spare clusters                          none                 116 (12, 64, 31, 9)
spare cells, area                       none                 1,972, 18,100 um2
decoupling cells, area                  none                 26,240, 0.274 mm2
starting utilization                    61.1%                61.8%
bank block after placement              67.5%                66.7%
radix band after placement              66.1%                67.1%
lower west after placement              62.8%                63.5%
farthest flip-flop, bank block          --                   195.0 um (210)
farthest flip-flop, elsewhere           --                   118.9 um (130)
hold ECO                                --                   134 cells added
setup slack, flow, slow corner          +0.338 ns            +0.269 ns
hold slack, flow, fast corner           +0.096 ns            +0.094 ns
router violations                       0                    0
======================================  ===================  ===================

The cluster counts are by centre in the bank block, radix band, lower west region and weight column.
The flow's own timing after the hold ECO (its extraction) is +0.269 ns of setup at the slow corner
and +0.094 ns of hold at the fast corner (run 32 had +0.245 and +0.096 ns); run 30's figures were
measured the same way on a rebuild of release 1.0 ("Runs"). The flow's setup figure is 0.07 ns below
run 30's, with its worst path in run 36 in a radix unit's butterfly; the cause was not traced.
Sign-off's worst setup stayed at +0.391 ns, on an SRAM read path; sign-off's figures are in "Sign-off of release 1.1".

The decoupling cells take the middle half of every free gap, so about 0.27 mm2 of the 0.85 mm2 left
free after placement. They were placed before detailed routing and the router ran clean around them;
sign-off's DRC (which includes M1.b) found no marker, so no fillers had to stand in for them.
Dynamic IR drop is still not analysed, so their effect is not measured. Spare flip-flops were not
tried.
