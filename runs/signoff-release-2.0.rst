Sign-off of release 2.0
=======================

Runs 43 and 44, the base and the carrier pin ECO built from commit b9f28e7, were the first
layouts of release 2.0 to be judged by whole sign-off runs of both configurations. The first
pair of runs failed only the record check, since ``runs/signoff.csv`` still held the figures of
release 1.1 (94.4 mW among them). A second pair with ``--record`` (``make signoff-record`` with
``SIGNOFF_CORES=7``, working copy at 498ec78) renewed the file and gave SIGNOFF PASS on both; the
two runs took 24 and 25 minutes side by side. The ECO's first run was stopped after a few minutes
and started again once its ``[frozen]`` exceptions had been written from the new ECO list, since
the committed list still named the cells of release 1.1. A release run from a clean clone of
commit 490e8d5 then passed on both revisions with every own check (2,132 s).

The enable registers of the new gates stood up to 1.1 mm from their gates in those layouts, and
the plan puts them beside them (R42). Runs 45 and 46 place every gate at the centre of the pins
that it clocks before the tree is built, with a register that forms its enable alone beside it.
A first attempt moved the registers after the tree instead, and sign-off's clock check failed it
on the slew at their clock pins, left on their old leaves::

    fail slew/func/typ_1p20V_25C: 380.93 ps (at most 150), u_radix[0].u_unit/twiddle_enable$_DFF_PN0_/CLK; 24 of 11849 pins over

That pair was stopped. With the move ahead of the tree the clock check passed alone (13 of 13),
and ``make signoff-record`` with ``SIGNOFF_CORES=7`` (working copy at e59d945) gave SIGNOFF PASS
on runs 45 and 46, which are release 2.0. Runs 43 and 44 are kept for comparison:

::

    PASS  slack        42 of 42 items passed, 390 s
    PASS  power        4 of 4 items passed, 811 s
    PASS  ir           2 of 2 items passed, 1270 s
    PASS  lvs          11 of 11 items passed, 1289 s
    PASS  drc          3 of 3 items passed, 1308 s
    PASS  mutants      2 of 2 items passed, 1382 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS terrace_dft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed, 783 s
    PASS  drc          3 of 3 items passed, 1522 s
    SIGNOFF PASS terrace_dft_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The lines above are of runs 43 and 44; runs 45 and 46 ended the same way (29 and 30 passed).
With ``--record`` the record check writes the figures instead of comparing them, so it counts as
not applicable in these runs; the release run compares against them.

==================================  ==================  ==================  ==================  ==================
figure                              base (run 45)       ECO (run 46)        base (run 43)       release 1.1 base
                                                                                                (run 36)
==================================  ==================  ==================  ==================  ==================
power on the workload               68.89 mW            68.80 mW            68.78 mW            94.37 mW
setup slack, slow corner            +0.212 ns           +0.212 ns           +0.145 ns           +0.391 ns
hold slack, fast corner, shift      +0.075 ns           +0.074 ns           +0.041 ns           +0.061 ns
hold slack, fast corner, function   +0.107 ns           +0.107 ns           +0.098 ns           +0.102 ns
clock latency, skew                 2.30 ns, 0.31 ns    2.30 ns, 0.32 ns    2.37 ns, 0.38 ns    1.98 ns, 0.22 ns
static IR drop, VDD                 0.30% (3.61 mV)     0.30% (3.61 mV)     0.35% (4.19 mV)     0.39%
synthesized, placed cells           87,184, 101,949     87,184, 101,891     87,184, 102,880     90,249, 104,646
cell area                           1.604 mm2           1.604 mm2           1.626 mm2           1.626 mm2
mutants caught                      29 of 30, 19 of 20  29 of 30, 19 of 20  29 of 30, 19 of 20  28 of 30, 19 of 20
coverage, lines and branches        98.9%, 96.3%        98.9%, 96.3%        98.9%, 96.3%        98.9%, 96.2%
==================================  ==================  ==================  ==================  ==================

The worst setup path is a twiddle multiplier of radix unit 0 in every revision of release 2.0,
now behind the twiddle gate. In runs 43 and 44 the clock latency grew by 0.39 ns over release
1.1, since most registers of the radix units sit under two gates; with the gates at the roots of
their subtrees (runs 45 and 46) the tree is 0.07 ns shorter, has 930 cells fewer, and skew is
0.31 ns. The ECO's frozen check on run 46 found no change of the clock tree, outline, logic,
placement or ports outside its 110 listed cells, and no listed name that matched no change;
sign-off counts 52 cells added and none resized or moved.

Mutants
-------

The draw left the same two survivors on all four layouts, both in the transform control's tail
counters of the gate enables::

    survivor 2 (all): rtl/transform_control.sv:261: u_transform_control.radix_tail[2] stuck at 0
        in 'radix_tail != 4'd0', in the logic of u_transform_control.radix_enable
    survivor 98 (control): rtl/transform_control.sv:260: u_transform_control.equalizer_tail[2]
        stuck at 1 in 'equalizer_tail - 4'd1', in the logic of u_transform_control.equalizer_tail

The first drops the radix gates' enable for one cycle of their tail, the second keeps the
equalizer's gate open for good. Neither changes an output, since the tail edges are margin and
the equalizer's registers keep their own enables. Both were made by hand in copies of the RTL and
run through ``tb/run.sh workload``, whose clock-gate check failed each::

    BENCH FAIL cycle 4765: clock gate u_radix[0] enable 0 (GATE 0, SCE 0), the rule gives 1
    BENCH FAIL cycle 8575: clock gate u_equalizer enable 1 (GATE 1, SCE 0), the rule gives 0

The sign-off command runs the portable bench, which may not read inside the design, so its count
keeps them. The clock gates added by release 2.0 drew no survivor in this draw.

Own checks and port slacks
--------------------------

On runs 45 and 46 the floorplan check passed 39 rules with starting utilization open (60.8%,
listed in ``signoff/pending``), the spare check 16, the TopMetal2 check 2, the clock tree check 10
(insertion 2.286 ns, skew 0.326 ns at the slow corner, SRAM clock to its DOUT registers 0.054
ns), the port slack check 18, the scan shift 33 and the four-state check 52. Runs 43 and 44 had
passed the same checks (insertion 2.369 ns, skew 0.368 and 0.369 ns). The port slack check gave,
in ns:

=======================  ===========  ===========  ==========  ==========
group (runs 45 and 46)   setup in     setup out    hold in     hold out
=======================  ===========  ===========  ==========  ==========
link, base               +0.517       +2.199       +0.135      +0.337
link, ECO                +0.518       +2.205       +0.137      +0.337
carrier, base (east)     +1.025       +1.411       +0.321      +0.602
carrier, ECO (south)     +0.382       +1.321       +0.440      +0.297
bus, both revisions      +5.256       +8.204       +0.110      +0.176
=======================  ===========  ===========  ==========  ==========

Release 1.1 gave, on the same check, +0.624 and +1.424 ns for the link, +1.124 and +1.561 ns for
the carrier output on the base and +0.371 and +1.137 ns on the ECO, and +4.737 and +8.001 ns for
the bus. The views of runs 45 and 46 compared within 4.8 ps and read back as a chip top without a
fault.
