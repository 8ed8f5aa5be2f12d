Release 3.0
===========

Release 3.0 closes both revisions at 133.3 MHz, ``clk`` at 7.5 ns and ``reg_clk`` at 15.0 ns,
in the outline of release 2.1, with every other limit as it was. The trial (run 49, record
"Trial at 7.5 ns") left 247 failing endpoints on the base and 262 on the ECO revision, in three
causes: the banks' reads, the radix units' carry chains and the ECO's ``carrier_ready``. Runs 50
to 53 were built from the working copy before the RTL changed and runs 54 to 78 with the changed
RTL. Run 85 and its ECO, run 86, are the release's layouts.

Bank read leaves
----------------

Run 50 synthesized the RTL of release 2.1 at 7.5 ns and built the bank read leaves of the
specification ("Clocks and resets") with the tree at 0.25 ns of skew. Every slack passed at
sign-off's timing, setup +0.034 ns (a weight memory's read) and hold +0.030 ns, and the bank reads
went from -0.114 to +0.289 ns. The offsets came out at 0.318 to 0.384 ns at the slow corner and
0.120 to 0.148 ns at the fast corner, with the weight memories at 0.057 and 0.020 ns. But the bank
block read 68.4% after placement against 68%, and the layout had 3,113,607 um2 of synthesized area
against 3,097,581 in release 2.1 (+0.52% with the macros). Run 53 gave the bank block's partial
blockage 94% instead of 97%, which took the bank block to 66.9% and the band to 68.0%, over the
limit, with 27 gcell edges over capacity against 15 in run 50.

The offsets of the release's base, from the clock tree check at each corner:

=========  ======================  ======================
bank       slow corner, ns         fast corner, ns
=========  ======================  ======================
B0         0.358 to 0.382          0.150 to 0.160
B1         0.383 to 0.409          0.159 to 0.171
B2         0.358 to 0.400          0.147 to 0.167
B3         0.357 to 0.391          0.147 to 0.162
B4         0.327 to 0.332          0.135 to 0.137
B5         0.315 to 0.319          0.129 to 0.132
B6         0.312 to 0.323          0.129 to 0.135
B7         0.327 to 0.331          0.135 to 0.137
=========  ======================  ======================

Each range covers the bank's 32 DOUT registers against its clock pin (run 85, the ECO revision
the same). The weight memories' registers stand 0.055 ns from their clock pin at the slow corner
and 0.022 ns at the fast one. With the offsets in, insertion delay is at most 2.335 ns at the slow
corner and 1.017 ns at the fast corner, and skew 0.431 and 0.194 ns (limits 3.0 and 0.6 ns)::

    insertion delay, slow              2.335 ns (clk 1.904-2.335, reg_clk 2.242-2.258), at most 3.0  PASS
    skew, slow                         0.431 ns over clk and reg_clk, at most 0.6                    PASS
    bank read offset, u_bank[1], slow  0.383 to 0.409 ns over 32 dout flops, within 0.30 to 0.45      PASS
    clock tree: 27 passed, 0 failed

Radix carry chains
------------------

The wide butterfly's output pairs added two 33-bit sums, each the end of a shift-add tree, and the
twiddle engine's products ended in 33-bit carry chains as well (run 49: ``sine_sum`` to
``pair_values`` -0.061 ns, ``pass_register`` to ``sine_sum`` -0.007 ns, ``factor`` to
``real_by_real`` -0.002 ns). Commit 472bf4d summed every tree of both twice, over its rows' bits
13:0 and over bits 32:14, so that no carry crosses bit 14 in a stage. The wide butterfly registered
the high sums and, for each output pair, the carry out of its two low sums, and the next stage added
the high sums and that carry. The twiddle engine forms its products as radix-4 Booth rows and sums
rr - ii and ri + ir in one tree each, and its rounding stage adds three short words where it had
two 33-bit products. No cycle was added: the locked testbench measures 3,752 cycles a transform and
32,472 a frame, as before.

The change was checked as follows:

====================================================  =========================================
check                                                  result
====================================================  =========================================
locked testbench, twelve runs (``tb/run.sh``)          12 passed
unit tests (``tests/unit/run.sh``)                     20 passed, ``radix_unit`` 6,560 beats
comparison with release 2.1's modules, cycle by        0 differences in 10 million cycles for
cycle from a random start, three seeds each             each module and seed; a copy with one
                                                        row's sign flipped failed at cycle 2 or 3
sign-off's ``bench``, ``coverage``, ``mutants``        pass: 98.9% of lines, 96.4% of branches,
                                                        28 of 30 and 19 of 20 mutants
sign-off's ``equiv`` and ``rtl`` on runs 74 and 82     pass
formal comparison of old and new modules               undecided (below)
CI's proof of the synthesized netlist against the      undecided after 1,800 s (below)
RTL
====================================================  =========================================

The comparison of each new module with its release 2.1 version was also tried as a proof, on a
miter of the two, since both are feed-forward pipelines: with SymbiYosys (smtbmc with Z3, and ABC's
pdr) and with the equivalence checker. None finished. The bounded checks timed out at 20 minutes on
the first step where outputs are compared, and the equivalence checker found no relation between
the two modules' registers. Both miters did refute a deliberately wrong copy.

The release run of runs 82 and 83 (commit 1421923, ``make signoff`` from a clean clone) passed in
2,812 s, but CI from a clean clone of the same commit failed its equivalence step: the proof of
``1_synth.v`` against the RTL ended undecided at its budget of 1,800 s, where release 2.1's took
177 s::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 7211 compare points are not decided: ...
    hints: data only. With them: ladder: budget-exhausted: 24 compare points are not decided:
    _9768_[0]@1, _9768_[1]@1, ...

The 24 points left with the synthesis hints are bits of ``plus_carry[2]`` and ``minus_carry[2]`` of
the wide butterflies, the carries of two low sums of up to 21 terms each, which synthesis builds as
different adder trees. The same job with 5,400 s and 8 threads had not finished after 840 s when it
was stopped. Run 84 therefore takes the wide butterfly of release 2.1 with the new twiddle engine
(commit f1f0765): its proof took 176 s, and synthesized at 7.5 ns the wide butterfly meets timing
by +0.32 ns at sign-off. So the wide butterfly's carry chain is not shortened in the RTL, and the
release meets its timing through synthesis at 7.5 ns; the twiddle engine's is. The radix units hold
2,218 flip-flops each against 2,374, 312 fewer in the block.

Sign-off's mutant draw with commit 472bf4d counted a third survivor in the twiddle engine, mutant 6:
one copy of the ``booth[1] && booth[0]`` term of ``negative`` held at 1, which drops the +1 of one
inverted Booth row, an error of one least significant bit before rounding that changes an output
only when the sum lands on a rounding boundary. The locked testbench misses it, while
``radix_unit_tb`` and the comparison bench catch a rebuilt copy of it (one beat of 6,560, and
13,912 differences in 10 million cycles).

Placement and congestion
------------------------

With the changed RTL the lower west boundary was first lowered to 830 um to give the band room (run
54). The band and the bank block then passed, but the lower west region read 68.2%. At 842.5 um
(runs 55 and 56) every region passed, but global routing left 40 to 48 gcell edges over the
adjusted capacity, against 17 in run 47. Routability-driven placement made it worse (runs 57 and
58, 71 and 42 edges). The same settings with the RTL of release 2.1 left 18 (run 59), with only the
wide butterfly changed 6 (run 61) and with only the twiddle engine changed 16 (run 62). A second
placement seed of runs 61 and 56 left 31 and 24 (runs 63 and 64), so the count moves by up to 25
edges from the seed alone, and no RTL variant was judged on it.

The congestion map showed where the edges stand. About a fifth of them lay over the upper weight
memory of each pair, where only Metal5 and TopMetal1 cross and an edge holds one or two tracks. The
nets there were tie nets and scan enable branches::

    NET net14123
        u_equalizer/u_weight[2].u_memory/u_sram_14139 L_LO ('sg13g2_tielo', 1225.92, 937.44)
        u_equalizer/u_weight[2].u_memory/u_sram A_BIST_BM[38] ('RM_IHPSG13_1P_512x64_c2_bm_bist', ...)
    NET fanout_tree_711_net
        fanout_tree_711 X ('sg13g2_buf_1', 1284.0, 721.98)
        u_radix[1].u_unit/u_twiddle_engine/real_low[0][1]$_DFF_P_ SCE ('sg13g2_sdfrbpq_1', 1290.72, 937.44)

The tie cell of a pin of W2, whose pins face the channel at y = 660 um, stood above W3 at y = 937
um, and a tree buffer in the channel drove flip-flops above W3. The incremental placement round
after repair had pushed the ties, which belong to no group, out of the channel's fence, and the
weight column's upper tree zone ended at the lower west boundary, halfway up W3, so flip-flops that
global placement had left over W3 were given to the channel's tree. Run 65 lets the added cells
join their fences before the incremental round as well as before legalization, and ends the zone at
W3's bottom edge. It left 10 edges, and 15 with the second seed (run 66), but the lower west region,
which now keeps its own repair buffers, read 68.7% and 69.0%. Run 67 raises the boundary to 867.5
um, where every region passes with at least a point to spare and 8 edges are left (run 67 and run
69 on 8 threads, the same layout). With the second seed the same settings left 68 edges (run 68),
at the mouth of the pair channel of B2 and B3, where the write and read crossbars' nets enter it.
A partial blockage of 55% under the bank row (runs 70 and 71) did not help that seed, and took the
bank block to 68.8%, so it was not kept. The release keeps the flow's fixed seed, whose layout the
flow repeats exactly, and the sensitivity to the seed is listed as a weakness.

Regions after placement and global routing, from the place stage's report and the route stage's
log (the floorplan check reads the same regions against the free area, with slightly different
figures):

====  =============================  ==========  ==========  ==========  ==========  =============
run   change                         band        bank block  lower west  weight      gcell edges
                                                                         column      over capacity
====  =============================  ==========  ==========  ==========  ==========  =============
47    release 2.1                    67.1%       66.5%       64.6%       40.5%       17
50    RTL of 2.1 at 7.5 ns           67.4%       68.4%       64.5%       --          15
53    bank blockage 94%              68.0%       66.9%       64.4%       --          27
54    new RTL, boundary 830          66.4%       65.0%       68.2%       43.1%       42
56    boundary 842.5, blockage 97%   66.3%       66.6%       67.1%       43.8%       48
65    fences before the round        65.5%       65.7%       68.7%       46.2%       10
67    boundary 867.5                 66.2%       67.0%       66.8%       45.8%       8
76    spare reach off the halos      66.1%       66.4%       66.8%       45.9%       17
82    hold stage on sign-off's       66.1%       66.4%       66.8%       45.9%       17
      corners
85    release 3.0, wide butterfly    66.4%       66.7%       66.6%       46.3%       3
      of release 2.1
====  =============================  ==========  ==========  ==========  ==========  =============

Runs 76 and 82 have the same placement. The 17 edges of run 82 are all within one or two tracks of
the adjusted capacity with free tracks left, and detailed routing leaves no violation. Ten of them
lie over B3 and two over B4, horizontal at y = 1,483 to 1,771 um, where the nets between the pair
channel of B2 and B3 and the write crossbar in the pin gap cross the banks on Metal5. Four stand
at the foot of the bank row and one over W3. The release's layout, run 85, with the wide butterfly
of release 2.1, leaves 3 edges over capacity (6 in the first pass).

Routing repair margin
---------------------

Run 69 passed sign-off's timing (setup +0.032 ns, hold +0.034 ns), but the flow's own timing of the
final layout read -0.019 ns, a wide butterfly path from ``second_line[2]`` into
``difference_12[15]`` that detailed routing had taken from +0.02 ns at global route to -0.071 ns,
and the hold stage's sizing brought back to -0.019 ns. Sign-off reads that path at +0.186 ns, but
the Liberty models are written with the flow's extraction, and their ``minimum_period`` for
``clk`` is the period less the flow's worst slack: 7.519 ns at the slow corner, which a chip top
would read as a violation at 7.5 ns. Run 73 repairs setup at global route with 0.1 ns to spare
instead of 0.02, which left every path of the flow's timing met and 5 gcell edges over capacity,
and run 74 is the same on 8 threads. Run 74 passed sign-off with setup +0.036 ns and hold +0.034
ns, but the floorplan's spare reach failed the project's check: a bank block flip-flop stood 214.2
um from its nearest cluster (limit 210) and a band flip-flop 131.6 um (limit 130).

Spare reach
-----------

The spare stage places a first set of clusters where the logic is and then up to 40 more for
reach, each at the flip-flop that is furthest beyond its region's reach less a 10 um margin. In run
74 all 40 went, and 23 flip-flops were still out of reach. Printing the loop's choices showed that
37 of them were placed for one flip-flop, which global placement had left at (696.1, 1,876.1) um,
in the 12 um between the backs of B1 and B2, where no row is. Each cluster went to the nearest free
spot, none within reach of it, and the loop chose the same flip-flop again. A flip-flop on a macro
was already skipped, since legalization moves it; run 76 skips one on a macro's halo as well. It
placed 116 clusters, 10 of them for reach, and every reach passes (bank block 199.3 um, band 115.2
um). The placement changed with the clusters, and global routing left 17 edges over capacity.

Parasitics of the hold stage
----------------------------

Run 77, run 76 on 8 threads, failed sign-off's setup on one path by 0.197 ns::

    fail setup/func/slow_1p08V_125C: -0.19736 ns (at least 0), u_bank_scheduler/trail[273]$_DFF_P_/Q
    to u_bank_scheduler/write_enable[6]$_DFF_PN0_/D; 1 of 23670 endpoints miss, by 0.1974 ns in all

The flow read the same path at +0.043 ns. Two ``sg13g2_nor2_1`` cells drive 80 and 76 fF in the
flow's extraction and 88 and 86 fF in sign-off's, whose slow corner takes the nominal rules'
capacitance 1.12 times. The hold stage therefore extracts each corner from a copy of the rules with
the capacitance scaled as sign-off scales it (run 79): the stage then read -0.432 ns before its
repair and -0.039 ns after, and sign-off +0.039 ns. The same run showed a hold of +0.010 ns at
sign-off, a removal check of ``reg_rst_n`` at the register file's synchronizer in shift mode (run
77: +0.009 ns). Shift mode measures that input from the scan clock's mean arrival, which the ``clk``
tree sets about 0.2 ns earlier than the ``reg_clk`` leaves at the fast corner, while the flow
measured it from ``reg_clk``'s. Holding the ``reg_clk`` domain's inputs from the ``clk`` reference
as well in every stage (run 80) gave +0.101 ns of hold but changed the tree stage's repair and left
22 edges over capacity. In the hold stage alone (run 81) it left the placement and routing of run 76
unchanged, with 17 edges, and sign-off read setup +0.039 ns and hold +0.084 ns. Run 82 is run 81
on 8 threads, the same layout. Run 82's CI failed its equivalence step, and the release's layouts
are runs 85 and 86 (Radix carry chains, above), built with the same flow: sign-off reads setup
+0.050 ns and hold +0.094 ns there.

Timing by class
---------------

Sign-off's worst setup slack per class of endpoint, functional mode at the slow corner, ns. Release
2.1 was built again from its commit and timed with its own constraints at 8.0 ns and with those of
release 3.0 at 7.5 ns (the trial, run 49). Release 3.0 is run 85, and its ECO revision run 86 where
it differs:

======================================  ============  ============  ============
class                                   2.1 at 8.0    2.1 at 7.5    3.0 at 7.5
======================================  ============  ============  ============
bank reads into their DOUT registers    +0.386        -0.114        +0.299
weight memory reads                     +0.583        +0.083        +0.050
wide butterfly                          +0.439        -0.061        +0.321
twiddle engine                          +0.498        -0.002        +0.387
narrow butterfly                        +0.577        +0.077        +0.591
clock gate enables                      +1.720        +1.220        +1.351
read and write crossbars                +1.706        +1.206        +1.831
equalizer                               +0.733        +0.233        +0.526
radix unit control                      +1.349        +0.849        +1.128
bank scheduler                          +0.801        +0.301        +0.712
ports, base                             +0.884        +0.384        +0.663
``carrier_ready``, ECO revision         +0.177        -0.323        +0.196
SRAM inputs                             +5.709        +5.209        +5.081
======================================  ============  ============  ============

The failing endpoints of run 49 were 247 on the base and 262 on the ECO revision, and there are
none in run 85 or 86. The worst hold slack is +0.094 ns on both revisions, in shift mode and in
the functional mode at the fast corner, against +0.020 ns in release 2.1. The registers of each
radix unit, its pass-kind subtrees (narrow butterfly, twiddle engine, wide butterfly) included,
are clocked within 0.13 ns of each other at the slow corner (2.039 to 2.172 ns), against 0.25 ns in
release 2.1 (2.075 to 2.327 ns), so the tree now balances those subtrees against their neighbours.

Carrier pin ECO
---------------

The ECO revision's worst path in release 2.1, ``carrier_ready`` from its south pin into the
enables of the carrier output's port registers, had +0.177 ns at 8.0 ns and -0.323 ns at 7.5 ns
(run 49). Run 50 repairs that path in the base against the ECO's budget: the base's flow
constraints give ``carrier_ready`` the ECO's 4.0 ns, so the carrier output's registers and the
cells between them and the pin are sized for it before the pins move. The stage also removes the
inverter pairs that the old east route left on the input. With every base cell held, the ECO left
+0.001 ns (run 51). Releasing the 215 cells of ``carrier_ready``'s combinational fan-out cone for
setup repair gave +0.033 ns (run 52). On the release's base the stage gives (run 86, end of
``reports/eco.rpt``)::

    cells added 44, resized or moved 36, removed 113, nets routed again 107
    changed cells 0.19% of 103386 instances without fillers and decoupling cells
    router violations 0
    antenna violations 0
    wiring faults 0

It moved no sequential cell and added none, took out 112 repeaters of the east route, and its carrier pins stand on the south edge from x =
395.0 to 515.9 um, 193.4 um west of release 2.1's, centred under the port registers as the stage
places them. The stage repairs the carrier nets on estimated wires before it routes them. With the
margin of 0.02 ns that the base uses, the routed path read +0.028 ns at sign-off and -0.049 ns in
the project's port slack check on run 83, which failed, so the stage keeps 0.3 ns in hand: sign-off
then reads
``carrier_ready`` at +0.196 ns and the port slack check +0.173 ns (run 86; the base, with the
east pin, +0.996 ns), and the ECO's ``[frozen]`` table holds the 113 cells that run 86 removed, written by ``make
frozen-exceptions``. The table leaves out the 15 cells that the stage resized in place, since
sign-off's placement check counts only moves and removals and fails on a name that matches no
change (the first sign-off of run 74's ECO failed so, on 17 such names). With the first margin the stage's own report, on sign-off's slow-corner scaling, read the
path at -0.265 ns, 0.29 ns below sign-off, and with 0.3 ns at -0.014 ns.

Power and IR drop
-----------------

Sign-off's power check on the workload, run with both clocks at 7.5 and 15.0 ns
(``+period_ns=7.5`` in the ``[power]`` workload of both configurations), gives 74.80 mW on the base
(run 85) and 74.71 mW on the ECO revision (run 86), against the goal of 80.0 mW. Release 2.1, built
again from its commit and checked with its own configuration at 8.0 ns, gives 70.30 mW, which scales
to about 75.0 mW at 7.5 ns. Release 3.0 stays under that figure, with 1.6 mW more in flip-flops and
1.0 mW more in the clock tree, which now holds the banks' read leaves, and 0.3 mW less in the twiddle
engines, so no power measure was needed. The tables are ``scripts/power_table.py`` on the two
sign-off runs, in mW, with the flip-flop count of release 2.1; the tables by kind and unit are in
the specification ("Power on the workload"). By part and by clock subtree:

=====================================  ==========  ====  ====
part                                   flip-flops  2.1   3.0
=====================================  ==========  ====  ====
u_radix[0].u_unit, u_twiddle_engine    546         1.93  1.78
u_radix[1].u_unit, u_twiddle_engine    546         1.92  1.80
u_radix[0].u_unit, u_narrow_butterfly  458         1.38  1.39
u_radix[1].u_unit, u_narrow_butterfly  458         1.36  1.41
u_equalizer, u_divider                 1,498       1.33  1.43
u_radix[0].u_unit, u_wide_butterfly    529         0.94  1.00
u_link_output, u_buffer                745         0.93  1.02
u_radix[1].u_unit, u_wide_butterfly    529         0.91  0.98
u_carrier_output, u_buffer             870         0.84  0.91
u_equalizer, u_weight[0].u_memory      140         0.37  0.40
u_equalizer, u_weight[3].u_memory      140         0.37  0.40
u_equalizer, u_weight[2].u_memory      140         0.37  0.40
u_equalizer, u_weight[1].u_memory      140         0.37  0.40
=====================================  ==========  ====  ====

========================  ====  ====
clock tree buffers under  2.1   3.0
========================  ====  ====
clk, ungated              3.84  4.46
gated, u_radix[0].u_unit  1.80  1.80
gated, u_radix[1].u_unit  1.58  1.83
gated, u_equalizer        1.18  1.31
gated, bank wrappers      0.72  0.70
reg_clk, ungated          0.44  0.46
gated, u_bank_scheduler   0.31  0.28
gated, u_read_crossbar    0.29  0.32
gated, u_input_mapper     0.10  0.11
gated, u_link_output      0.03  0.03
gated, u_carrier_output   0.02  0.02
========================  ====  ====

The static drop is 0.37% (4.44 mV at a clock buffer in the bank row) on VDD and 0.27% on VSS,
against 0.32% in release 2.1, with the feed points at the strap ends unchanged (``make
check-power-sources``).

Sign-off
--------

Both revisions ran the whole sign-off in the working copy (``make signoff-record`` on runs 85 and
86), which renewed ``runs/signoff.csv``:

=================================  ==========================  ==========================
figure                             base (run 85)               ECO (run 86)
=================================  ==========================  ==========================
verdict, working copy              SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
setup, func, slow corner           +0.050 ns                   +0.050 ns
hold, fast corner                  +0.094 ns                   +0.094 ns
power on the workload              74.80 mW                    74.71 mW
static IR drop                     0.37%                       0.37%
placed cells                       103,443                     103,374
coverage                           98.9% lines, 96.4%          the same
                                   branches
mutants                            28 of 30, 19 of 20          the same
frozen                             --                          113 removed, 15 resized,
                                                               44 added
=================================  ==========================  ==========================

In the working copy the record check is not judged (it writes the figures). Every own check passed
on both layouts: the floorplan (40 rules), spare (16), TopMetal2 (2), clock tree (27) and port slack
(18) checks, the scan shift simulation (33) and the four-state check (52), the frozen exceptions,
the pin table, the power feed points, the gate enables and the views' comparison and read-back
(largest difference 4.3 ps). The enable registers that serve one gate alone stand up to 251 um from
it, and those with other loads up to 1,349 um, with 3.86 ns of setup slack at the least (``make
gate-enables``). CI from a clean clone of f1f0765 passed all 17 steps in 855 s, with a sign-off run
beside it on the machine; its proof of the synthesized netlist against the RTL took 254 s.

Release run
-----------

From a clean clone of commit 56f288c, with ``build`` linked to an empty folder, ``make signoff``
(``THREADS=8``, ``SIGNOFF_CORES=6``) rebuilt both revisions from the RTL to GDS with their views,
ran the sign-off command at the release bars on both side by side, and ran every own check on
each. It ended with exit status 0 after 3,042 s, with a CI run of the same commit beside it for
15 minutes (CI: 17 of 17 steps in 902 s)::

    SIGNOFF PASS terrace_dft_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS terrace_dft: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its final DEFs equal those of runs 85 and 86 (sha256 ``d2ab24bc...`` and ``d33d0cb1...``), and its
figures are theirs: 74.80 and 74.71 mW, setup +0.050 ns and hold +0.094 ns on both, the record check
passing against ``runs/signoff.csv``. Every own check passed on both revisions: floorplan 40, spare
16, TopMetal2 2, clock tree 27 and port slack 18 rules, the gate enables, the scan shift (33) and
four-state (52) simulations, the frozen exceptions, the pin table and the power feed points. The
views' comparison and read-back are not part of ``make signoff`` and were run in the working copy
on runs 85 and 86 (pass, largest difference 4.3 ps).

The earlier release run of commit 1421923 (runs 82 and 83) also passed, in 2,812 s, but CI's proof
failed on that commit's wide butterfly (Radix carry chains, above), so it is not a release.

Not done, and weaknesses
------------------------

* The global route's count of edges over capacity depends on the placer's seed far more than on
  the settings judged here: with the flow's seed the release leaves 3, and a second seed left 68
  on earlier settings (run 68). The release keeps the fixed seed, which the flow repeats exactly.
* The wide butterfly's carry chains are not shortened in the RTL: the split form could not be
  proved against its netlist within CI's budget (Radix carry chains, above).
* The old and new twiddle engines were not proved equal (Radix carry chains, above).
* Mutant 6 survives sign-off's draw, though the project's unit test catches a copy of it.
* The Liberty models' ``minimum_period`` is the period less the flow's own worst setup slack, so
  it is only as good as the flow's extraction, which reads some paths up to 0.2 ns worse than
  sign-off's.
* The kit's extra DRC rules were not run on the layouts of release 3.0 (the main and release runs
  leave them out above 10,000 cells, as in release 2.1).
* The worst setup slack at sign-off is +0.050 ns, a weight memory's read, which has no offset and
  no logic to shorten.
* Dynamic IR drop is not analysed.
