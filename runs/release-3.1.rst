Release 3.1
===========

Release 3.1 is an all-layer spin of both revisions at 133.3 MHz in the outline of release 2.1,
with the RTL of release 3.0 (commit f1f0765) and every limit, budget and target as it was. It
runs the kit's full rule deck on the released GDS, writes the hand-off views on sign-off's
parasitics, adds a bench case for the twiddle engines' rounding, makes the routing margin hold
on other placer seeds and puts a spare flip-flop in every spare cluster. Runs 87 to 90 and 103
to 107 were made for it, and runs 100 to 102 for the spare flip-flops (record "Spare
flip-flops"). Run 106 and its ECO, run 107, are the release's layouts.

Routing margin across placer seeds
----------------------------------

``make seed-check`` places the flow's floorplan with placer seeds 1 (the flow's), 2 and 3,
builds the tree and routes globally with the route stage's repair, each seed in a folder of its
own. On the settings of release 3.0 (run 87) seeds 1 and 2 left 3 gcell edges over the adjusted
capacity and seed 3 left 69. The explicit ``-random_seed 1`` gave release 3.0's placement byte
for byte.

The three placements differ in where the placer put four units, and seeds 1 and 2 agree with
each other (10th to 90th percentile of each unit's cells):

================  =============================  =============================
unit              seeds 1 and 2                  seed 3
================  =============================  =============================
read crossbar     band under the pin gap,        B2/B3 pair channel, y 1,663
                  y 1,043 to 1,191 um, none      to 1,845 um, 97% in the bank
                  in the bank block              block
bank scheduler    pin gap and inner channels,    band, y 998 to 1,565 um, 40%
                  84% in the bank block          in the bank block
link output       band's west end, y 885 to      up the strip west of B0, 66%
                  990 um                         above the banks' south edge
radix units       25% to 28% in the channels     17% and 31%
================  =============================  =============================

With the read crossbar in the B2/B3 channel, its lane nets to the radix units ran down the
channel and across bank B3 on Metal5, and a radix unit took more of the B4/B5 channel. Seed 3's
edges over capacity lay in the B4/B5 channel at y 1,375 to 1,432 um (usage up to 24 on 22
tracks), in the B2/B3 channel at its mouth and at y 1,670 to 1,713 um, and across B3 at y 1,512
and 1,706 um (6 on 5). The guides give the nets over the row of gcell edges at the channels'
mouths (y 1,346.4 um), by the units that each net joins:

=================================  ===================  ===================
nets over the mouth, seed 3        run 87, B2/B3        run 87, B4/B5
=================================  ===================  ===================
radix unit only                    104                  195
radix unit and read crossbar       47                   10
bank wrapper only                  33                   21
buffers only                       48                   40
bank wrapper and radix unit        14                   27
all nets                           293                  308
=================================  ===================  ===================

About 176 nets a channel belong to its two banks (specification, "Floorplan"). The rest are the
nets of logic that the placer puts into the channel, mostly radix unit nets whose cells stand on
both sides of the mouth, and they vary with the seed from about 30 to 130 nets. The capacity is
about 22 vertical tracks a gcell edge, 16 edges across a channel.

Run 88 fenced the read crossbar in the band under the pin gap, the bank scheduler in the pin gap
and the link output along the band's west end, each in a box that holds its unit at about the
density of the unfenced cells. It left 58, 33 and 61 edges, most of them at the inner channels'
mouths: with the scheduler kept in the pin gap, radix logic took the inner channels, and the
bank block read 69.0% on seed 1. A trial placement before it, with boxes several times larger,
was stopped after global placement, since a fence keeps every other cell out and the unfenced
cells stood at 93%.

Run 89 keeps only the read crossbar's fence (x 1,195 to 1,500 um, y 1,010 to 1,240 um, the
crossbar at about 58%). All three seeds then put the scheduler in the pin gap and the inner
channels (84%, 84% and 55% in the bank block) and the write crossbar in the pin gap, as seeds 1
and 2 did before. Run 103 is run 89 with the spare flip-flops:

=====  ==============================  ==============  ==============  ==============
run    settings                        seed 1          seed 2          seed 3
=====  ==============================  ==============  ==============  ==============
87     release 3.0                     3 (6), 66.7%    3 (4), 66.7%    69 (40), 67.6%
88     three unit fences               58 (56), 69.0%  33 (34), 67.0%  61 (92), 67.1%
89     read crossbar fence             4 (8), 67.4%    14 (14), 66.7%  14 (15), 66.6%
103    89 with spare flip-flops        5 (4), 67.8%    4 (9), 67.1%    10 (11), 66.9%
=====  ==============================  ==============  ==============  ==============

Each entry is the gcell edges over the adjusted capacity after the route stage's repair, after
the first global route in parentheses, and the fullest region after placement (limit 17 edges
and 68%). The nets over the mouths hardly fell (run 103, seed 3: 272 at B2/B3, 175 at B4/B5),
but no unit that talks to the band stands deep in a channel any more, and the edges left over
capacity are scattered, none at a mouth on seed 3. The bank block is the fullest region on seed
1 at 67.8%, 0.2 points under the limit.

.. image:: congestion_seed3_release_3.0.png
   :width: 640
   :alt: nets per gcell on placer seed 3 with release 3.0's settings, edges over capacity in red
         in the B2/B3 and B4/B5 pair channels and over bank B3

.. image:: congestion_seed3_release_3.1.png
   :width: 640
   :alt: nets per gcell on placer seed 3 with release 3.1's settings, ten scattered edges over
         capacity

The pictures shade each gcell by the nets over its busier edge (8, 12, 16 and 20 or more) and
mark the edges that the congestion report lists in red. Detailed routing ran on the flow's seed
only: runs 104 and 106 routed with 0 router violations.

Margins
-------

Run 104 (run 103's placement, routed and finished by the hold stage of release 3.0) met the
setup bar, +0.059 ns, but left the worst hold at sign-off at +0.087 ns, a bank's read address
into its SRAM at the fast corner (``u_bank[2].u_memory/sram_read_address[8]`` to ``B_ADDR[8]``),
against the bar of +0.090 ns. The hold stage had repaired to 0.05 ns on the kit's cell Liberty
and read +0.089 ns there, while sign-off times the cells with the platform's Liberty (revision
0.1.3 against the kit's 0.1.4). Run 106 repairs in the hold stage with the platform's Liberty and
to 0.11 ns. It adds 2,519 hold buffers where run 104 added 535, keeps 0 router violations, and
gives sign-off's worst hold +0.132 ns (``u_radix[1]``'s wide butterfly, a scan input at the fast
corner) with setup +0.062 ns (a weight memory's read). The earlier stages still read the kit's
Liberty (open item).

==================================  ===============  ===============  ===============
figure                              release 3.0      run 104          run 106
                                    (run 85)                          (release)
==================================  ===============  ===============  ===============
worst setup, sign-off               +0.050 ns        +0.059 ns        +0.062 ns
worst hold, sign-off                +0.094 ns        +0.087 ns        +0.132 ns
power on the workload               74.80 mW         75.53 mW         75.69 mW
cell area, sign-off                 1.620 mm2        1.631 mm2        1.645 mm2
regions after placement, at most    66.6%            67.8%            67.8%
bank read offsets, slow corner      0.312-0.409 ns   --               0.330-0.428 ns
skew, slow and fast                 0.431, 0.194 ns  --               0.498, 0.205 ns
insertion delay, slow and fast      2.335, 1.017 ns  --               2.605, 1.022 ns
==================================  ===============  ===============  ===============

The ECO revision, run 107, has the same slacks (+0.062 and +0.132 ns), 75.61 mW, and its ECO
changes 97 cells (frozen table), no sequential cell added or moved. The clock tree check now
reads the views' parasitics, 1.12 times the capacitance at the slow corner, so its figures of
release 3.0 (nominal extraction) are not a like-for-like base. The bank read offsets stay in
0.30 to 0.45 ns with 22 ps to spare (``u_bank[1]``, 0.428 ns). Power rises by 0.89 mW, of which
the spare flip-flops and their clock buffers take about 1.5 mW (record "Spare flip-flops"),
partly offset by the fenced read crossbar's shorter wires (run 104 against run 100: 75.53
against 76.24 mW).

Views on sign-off's parasitics
------------------------------

Each corner's SPEF and Liberty model come from the hold stage's scaled copies of the extraction
rules and the platform's cell Liberty (integration notes, "Views"). On runs 106 and 107:

====================================================  ======================  ================
comparison                                            figure                  tolerance
====================================================  ======================  ================
``minimum_period`` of ``clk``, slow corner, against   7.4422 ns against       20 ps
7.5 ns less sign-off's worst setup slack              7.4384 ns, +3.8 ps
port arcs against the port slack check                at most 13.4 ps         20 ps
                                                      (``s_axi_awvalid``,
                                                      hold, fast corner)
model against the block's own timing                  at most 5.3 ps (base),  10 ps
                                                      6.0 ps (ECO)
window of ``reg_clk`` against the timed slacks        stated inward, within   20 ps
                                                      10 ps
====================================================  ======================  ================

At the typical and fast corners sign-off's worst setup path starts at an input port, so the
model's ``minimum_period`` is held to the block's own register paths there. The window of
``reg_clk`` widened from -0.48/+0.17 ns (views of run 85) to -0.51/+0.23 ns over all corners,
and the stated table failed the comparison until it was written again from runs 106 and 107.
``make views-selftest`` fails the comparison on each of six altered inputs (a model 30 ps
slower, an arc 30 ps off, a sign-off report with 30 ps less slack, a port table 30 ps off, a
window stated 30 ps late and an empty window), on the views of run 85. The shift-mode models
are written and read back at every corner; they are not compared with the block (open item).

Twiddle rounding at the ports
-----------------------------

The case ``rounding`` (run ``+test=fullscale,rounding``, since sign-off takes at most twelve
bench runs) puts the twiddled sums of both radix units on rounding ties 2,816 times per unit,
on all 60 Booth rows per unit that can change a result, at least 12 times each; the sixteen
earlier cases hit 29 and 79 times on 21 and 44 rows (testbench reference, "Twiddle rounding",
with the counts per unit, output, product and Booth digit). A copy of the RTL whose rr row of
digit 7 on output 2 loses its +1 fails the run with 2,048 of 3,780 link beats wrong. The run
takes 3.5 s in ``tb/run.sh``.

Sign-off's mutant check still counts 28 of 30 and 19 of 20 caught. Its mutant 6 holds
``factor[0]`` bits 30:28 so that the +1 of digit 7 of the cosine for output 1 is dropped, but
the scheduler gives output 1 only twiddle indices 0 to 8, whose digit 7 is 0 or 1, so that row
is never inverted in any state the ports can reach, and no port test can tell the mutant from
the design. The radix unit's own test, which draws indices from the whole table, catches it.
The two gate-tail survivors stay as listed in the README.

Spare flip-flops
----------------

Every spare cluster holds an ``sg13g2_sdfrbpq_1`` in a third row, with its ``D`` on its own
``Q``, its clock from ``clk`` ahead of every gate, its reset on the ``clk`` domain's synchronized
reset and its scan pins in a chain (record "Spare flip-flops", runs 100 to 102). No check
rejected them. On runs 106 and 107 the spare check counts 116 clusters and flops, the farthest
flip-flop 189.1 um from a spare flop in the bank block (bound 210 um) and 115.8 um elsewhere
(bound 130 um), the chains hold 726 to 730 flops, and scan shift (33 of 33) and the X check (52
of 52) pass on both revisions. With the read crossbar's fence one cluster fewer was placed for
reach than in run 100 (116 against 118).

Full rule deck
--------------

The density configurations (``signoff/terrace_dft_density.toml`` and its ECO twin, the kit's
main and density rules) ran on the GDS of runs 106 and 107 in 38 minutes each, at 4.7 GB.
Every maximum-density rule passed, globally and in every window. The minimum rules failed, as a
block without fill must, with the markers below on both revisions; the integration notes ("Fill
and density") turn them into the fill that the chip top must add per layer. The deck takes
the global density over the bounding box (5.485 mm2), the notch included.

=========================================================  ==========  ==========
rule                                                       base        ECO
=========================================================  ==========  ==========
AFil.g, M1.j, M2.j to M5.j, TM1.c, TM2.c (global minimum)  1 each      1 each
AFil.g2 (Activ in an 800 um window)                        6           6
M1Fil.h                                                    6           6
M2Fil.h                                                    17          17
M3Fil.h                                                    14          14
M4Fil.h                                                    15          15
M5Fil.h                                                    30          30
=========================================================  ==========  ==========

The extra-rule configurations (``signoff/terrace_dft_drc.toml`` and its ECO twin) gave no result
on release 3.1. The extra rules run on one core in a single KLayout process that grows to about
8 GB, and none of the attempts finished. On release 3.0's GDS the base revision's run was ended
by the kernel's out-of-memory killer after 40 minutes, and the ECO revision's was stopped after
about 95 minutes to free memory. On runs 104, 106 and 107 the runs were started with a raised
out-of-memory score, so that the killer would take them rather than a sign-off run beside them,
and it did: on run 104 while its sign-off record ran, and on runs 106 and 107 after 75 and 87
minutes while the release run signed off. A last pair on the GDS of runs 106 and 107, with the
machine otherwise idle after the release run, was stopped after 73 minutes at about 7.9 GB each
without a result, to leave the machine to CI at the end of the work. The full rule deck on
release 3.1 is therefore not run, and R52's case (markers inside an SRAM macro) is not settled
either way. It needs a machine, or a time, in which each revision's run has about 10 GB and well
over an hour to itself.

Release run
-----------

Release 3.1 is commit 81d6600. From a clean clone of it, ``make signoff`` (``THREADS=8``,
``SIGNOFF_CORES=6``) rebuilt both revisions from the RTL to GDS with their views, ran the
sign-off command at the release bars on both side by side, and passed every own check on each,
the views' comparison and read-back of both revisions included, with nothing pending, in 3,541 s.
CI ran beside it for its first 18 minutes (17 of 17 steps from a clean clone of the same commit
in 1,083 s), and the extra-rule and density configurations ran beside it until the
out-of-memory killer ended the extra rules. Its final DEFs are those of runs 106 and 107 byte
for byte::

    SIGNOFF PASS terrace_dft: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS terrace_dft_eco: 31 passed; not applicable: rebuilt, levels, faults
    ir drop/VDD 0.39325 % (at most 3), 4.72 mV at clkbuf_leaf_11_clk (1412.88, 1508.73)
    mutants all 93.333 % (at least 85), 28 of 30 caught
    mutants control 95 % (at least 70), 19 of 20 caught
    rtl registers 10460 of 11535 registers' next states proved equal to the RTL

The record check compared every figure with ``runs/signoff.csv`` within 2% (slacks within 2%
of the period); the file's timed endpoints (49,392) are release 3.0's, since the run that renewed
it left that check out, and the release run measured 50,088, 1.4% more. Sign-off's RTL
comparison rests 1,075 registers' next states on random runs rather than a proof. Release 3.0
still builds from a clean clone of 56f288c: ``make final eco`` on 3 threads gave the final DEFs
of runs 85 and 86 byte for byte in 511 s.
