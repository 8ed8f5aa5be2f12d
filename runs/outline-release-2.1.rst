Outline of release 2.1
======================

Release 2.0 froze the RTL at b9f28e7, whose netlist is 3,065 cells smaller than the one that sized
the outline of release 1.0. On that outline the floorplan check read 60.8% starting utilization
against 61 to 63% (1.482 of 2.438 mm2, run 45), and the rule stood open in ``signoff/pending``.
The outline never grows, so release 2.1 derives it again from the frozen netlist and makes it
smaller ("terrace-dft specification", section "Outline").

Synthesis and release 2.0
-------------------------

A clean clone of release 2.0's commit 1912f3c built both of its revisions with ``make final eco``
on 4 threads in about 3.5 minutes (GDS of 2,690.48 x 2,069.63 um, sha256 ``f448bd4e...`` for the
base and ``38612af4...`` for the ECO). Its synthesized netlist and the one of the working copy are
the same file, sha256 ``16d74e13df5574ab8ac8b28a08e2d5ed9c3268be0e3ffeb6011cf19b21d1fa1d``, 87,184
cells, so release 2.1 carries the netlist of release 2.0 unchanged.

Derivation
----------

The netlist holds 1.4643 mm2 of standard cells and release 2.0's spare cells 0.0176 mm2. At 62%
those 1.4819 mm2 need 2.3902 mm2 of the area left by macros, halos and the notch keep-outs, 0.0478
mm2 less than release 2.0 had. The chip top holds the block by its north edge, its east arm and its
notch (R43), so the rows go as a strip along the south edge of the west arm, where each micrometre
of height is 1,510 um of rows. The strip is 31 um, rounded down from 31.7. The boundary between the
radix band and the lower west region comes down by 65 um, so that the band keeps its area (R44), and
the TopMetal2 straps keep their distance from the north edge (R45).

=======================================  ==========================  ==========================
figure                                   release 2.0 (run 45)        release 2.1 (run 47)
=======================================  ==========================  ==========================
box                                      2,690 x 2,069 um, 1.300:1   2,690 x 2,038 um, 1.320:1
notch                                    x >= 1,530, y < 995 um,     x >= 1,530, y < 964 um,
                                         0.207 of the box            0.204 of the box
box area                                 5,565,610 um2               5,482,220 um2
block without the notch                  4,411,410 um2               4,363,980 um2
area left by macros, halos, keep-outs    2.438 mm2                   2.391 mm2
spare clusters (cells, area)             113 (1,921, 0.0176 mm2)     122 (2,074, 0.0190 mm2)
starting utilization                     60.8%                       62.0%
band boundary                            920 um                      855 um
after placement: bank block              66.8%                       66.5%
after placement: radix band              66.5% of 1.264 mm2          67.1% of 1.264 mm2
after placement: lower west              60.1% of 0.662 mm2          64.6% of 0.615 mm2
after placement: weight column           40.1%                       40.5%
after placement: core                    63.7%                       65.2%
TopMetal2 strap pairs                    26, VSS at y 20 + 80 k      25, VSS at y 69 + 80 k
=======================================  ==========================  ==========================

The spare stage placed 122 clusters on the new rows, 16 of them for reach, against 113 with 7 for
reach in run 45: the band's strip over the weight column is thinner, and more clusters are needed
to bring every flip-flop within 130 um of one. The place stage's own ``outline:`` line reads
1.4643 mm2 of scanned cells on 2.3750 mm2 of rows, 61.7%.

Global routing
--------------

The route stage writes the global route's congestion reports before it starts detailed routing,
and they were read once the stage had ended. The global route left 24 gcell edges over the adjusted
capacity in its first pass and 17 after the incremental pass that follows repair, against 57 and 41
in run 45. All
17 are vertical. Twelve lie over the weight memories, where only Metal5 and TopMetal1 cross and the
adjusted capacity is one track (usage two), four in the band and one in the bank block, each one or
two tracks over. The adjustment reserves 65% of Metal2, 50% of Metal3 and 15% of the layers above,
so every one of them still has free tracks, and detailed routing ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Sign-off
--------

``make signoff-record`` with ``SIGNOFF_CORES=6`` on the working copy renewed ``runs/signoff.csv``
from full runs of both revisions, side by side in about 27 minutes::

    PASS  ir           2 of 2 items passed, 1173 s
    PASS  power        4 of 4 items passed, 1284 s
    PASS  mutants      2 of 2 items passed, 1524 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS terrace_dft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS terrace_dft_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==================================  ==================  ==================  ==================
figure                              base (run 47)       ECO (run 48)        base (run 45)
==================================  ==================  ==================  ==================
die area                            5,482,220 um2       5,482,220 um2       5,565,610 um2
power on the workload               70.30 mW            70.25 mW            68.89 mW
setup slack, slow corner            +0.386 ns           +0.177 ns           +0.212 ns
hold slack, fast corner, shift      +0.020 ns           +0.020 ns           +0.075 ns
hold slack, fast corner, function   +0.089 ns           +0.089 ns           +0.107 ns
clock latency, skew                 2.34 ns, 0.38 ns    2.34 ns, 0.38 ns    2.30 ns, 0.31 ns
static IR drop, VDD                 0.32% (3.83 mV)     0.32% (3.83 mV)     0.30% (3.61 mV)
placed cells, cell area             103,658, 1.625 mm2  103,628, 1.625 mm2  101,949, 1.604 mm2
wire length                         5.76 m              5.72 m              5.43 m
mutants caught                      29 of 30, 19 of 20  29 of 30, 19 of 20  29 of 30, 19 of 20
coverage, lines and branches        98.9%, 96.3%        98.9%, 96.3%        98.9%, 96.3%
ECO instances added, removed        --                  58, 88              --
==================================  ==================  ==================  ==================

The worst setup path of the base is a bank's ``B_DOUT`` into its output register; the ECO's is
``carrier_ready`` into the carrier output's buffer under the 4.0 ns budget. The worst hold path of
both is ``s_axi_awaddr[2]`` into the register file's ``write_index[0]`` in shift mode at the fast
corner, 20 ps against 75 ps in run 45, and the functional worst is a weight memory's ``A_MEN``.

The smaller box cost power and slack margin elsewhere. The final layout has 5.76 m of wire against
5.43 m, 1,304 more repair buffers and inverters, 153 more clock buffers and 101 more hold delay
cells, and 2,570 fewer decoupling cells fit. Most of the new buffers stand in the radix band (8,483
against 7,413) and the bank block (5,772 against 5,176). The workload draws 1.41 mW more, 0.59 mW
of it in the clock tree and 0.68 mW in combinational cells, and stays under the goal of 80.0 mW.

The project's own checks passed on both layouts: floorplan 40 of 40, spares 16, TopMetal2 spacing 2
(8.0 um worst), clock tree 10 (insertion delay 2.341 ns, skew 0.374 ns, SRAM clock to output
registers 0.059 ns), port slacks 18 of 18 on each, scan shift 33 and four-state 52, the ECO's
frozen table (89 removed cells) and the pin table of the integration notes. The layout checks'
self-test passed 64 cases with an empty pending list for its good input, among them the new notch
edge 31 um lower, which fails the frozen-outline rule::

    outline within frozen outline      box 2690 x 2038, notch from (1530, 964); frozen 2690 x 2038, (1530, 964), inside it yes; release 2.0 2690 x 2069, (1530, 995), layout inside it yes, frozen inside it yes; aligned north-west PASS
    starting utilization               62.0% (87184 cells, 0 of them decap, and 2074 spare cells from 3_place.def, 1.483 of 2.391 mm2), 61 to 63% PASS

Release run
-----------

A clean clone of commit 8c79d59 beside the working copy ran ``make signoff THREADS=8
SIGNOFF_CORES=6``: the flow from the RTL to GDS and the views of both revisions, the sign-off
command at the release bars on both side by side, and the own checks of each. It ended with status
0 after 2,211 s, with the machine to itself::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS terrace_dft: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS terrace_dft_eco: 31 passed; not applicable: rebuilt, levels, faults
    floorplan: 40 passed, 0 failed
    spares: 16 passed, 0 failed
    tm2 spacing: 2 passed, 0 failed
    clock tree: 10 passed, 0 failed
    port slacks: 18 passed, 0 failed

The ECO's own checks also held its frozen table (89 cells, unchanged) and the pin table of the
integration notes, and the scan shift (33) and four-state (52) simulations passed on both. Its
final DEFs equal those of runs 47 and 48 (sha256 ``0fc253b9...`` and ``54895349...``), so the
record check compared the same figures; the GDS files differ from the working copy's only in
their time stamps.

Gate enables
------------

``make gate-enables`` prints, for each of the 59 clock gates, the distance between the gate and the
cell that drives its enable, through buffers. On run 47::

    enable driver                      gates  mean um   max um  farthest driver
    register, this gate's enable only      7    175.6    402.3  u_radix[0].u_unit/wide_enable$_DFF_PN0_
    register with other loads             12    708.0   1888.6  u_transform_control/radix_enable$_DFF_PP0_
    combinational cell                    40    260.8    915.3  u_bank_scheduler/_2330_

On a rebuild of run 45 from release 2.0's commit the same script gave 172.0, 1,629.8 and 793.4 um.
The clock tree stage puts the seven registers that drive one gate alone beside their gates, and the
tree builder then moves the gates to the roots of their subtrees, so in the final layout they stand
up to 402 um apart. Their paths meet timing as placed, and the distances are a weakness of the
placement of measure 4 that is left as it is in this release.

Not checked
-----------

The kit's extra DRC rules, which the release bars leave out above 10,000 cells, ran on the GDS of
runs 47 and 48 in their own configurations, side by side::

    signoff run signoff/terrace_dft_drc.toml --only drc -j 6 --out build/so-drc-terrace_dft
    PASS  drc          3 of 3 items passed, 2474 s
    signoff run signoff/terrace_dft_eco_drc.toml --only drc -j 6 --out build/so-drc-terrace_dft_eco
    PASS  drc          3 of 3 items passed, 2493 s

The SRAM macros were checked as black boxes, and density was not checked, since the block holds no
fill.

The locked die area limit still reads release 2.0's 5,565,610 um2, and sign-off's goals check holds
the new box only to that. The floorplan check holds it to 5,482,220 um2. Dynamic IR drop was not
analysed.
