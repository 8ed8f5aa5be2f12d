Sign-off of release 2.0
=======================

Runs 43 and 44, the base and the carrier pin ECO of release 2.0, were built from commit b9f28e7 in
the working copy and judged by whole sign-off runs of both configurations. The first pair of runs
failed only the record check, since ``runs/signoff.csv`` still held the figures of release 1.1
(94.4 mW among them). A second pair with ``--record`` (``make signoff-record`` with
``SIGNOFF_CORES=7``, working copy at 498ec78, the same layouts) renewed the file and gave SIGNOFF
PASS on both; the two runs took 24 and 25 minutes side by side. The ECO's first run was stopped
after a few minutes and started again once its ``[frozen]`` exceptions had been written from the
new ECO list (126 removed cells), since the committed list still named the cells of release 1.1.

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

With ``--record`` the record check writes the figures instead of comparing them, so it counts as
not applicable in these two runs; the release run compares against them.

==================================  ===================  ===================  =====================
figure                              base (run 43)        ECO (run 44)         release 1.1 base
                                                                              (run 36)
==================================  ===================  ===================  =====================
power on the workload               68.78 mW             68.69 mW             94.37 mW
setup slack, slow corner            +0.145 ns            +0.145 ns            +0.391 ns
hold slack, fast corner, shift      +0.041 ns            +0.041 ns            +0.061 ns
hold slack, fast corner, function   +0.098 ns            +0.098 ns            +0.102 ns
clock latency, skew                 2.37 ns, 0.38 ns     2.37 ns, 0.39 ns     1.98 ns, 0.22 ns
static IR drop, VDD                 0.35% (4.19 mV)      0.35% (4.19 mV)      0.39%
synthesized, placed cells           87,184, 102,880      87,184, 102,798      90,249, 104,646
cell area                           1.626 mm2            1.626 mm2            1.626 mm2
mutants caught                      29 of 30, 19 of 20   29 of 30, 19 of 20   28 of 30, 19 of 20
coverage, lines and branches        98.9%, 96.3%         98.9%, 96.3%         98.9%, 96.2%
==================================  ===================  ===================  =====================

The worst setup path is a twiddle multiplier of radix unit 0 in both revisions, now behind the
twiddle gate. The clock latency grew by 0.39 ns: most registers of the radix units now sit under
two gates, and the tree is balanced across the deeper subtrees. Skew stayed within its 0.6
ns. The ECO's frozen check found no change of the clock tree, outline, logic, placement or ports
outside its 126 listed cells, and no listed name that matched no change; sign-off counts 44 cells
added and none resized or moved.

Mutants
-------

The draw left two survivors, both in the transform control's tail counters of the gate enables::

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

On both layouts the floorplan check passed 39 rules with starting utilization open (60.8%, listed
in ``signoff/pending``), the spare check 16, the TopMetal2 check 2, the clock tree check 10
(insertion 2.369 ns, skew 0.368 and 0.369 ns at the slow corner, SRAM clock to its DOUT
registers 0.060 ns),
the scan shift 33 and the four-state check 52. The port slack check gave, in ns:

=======================  ===========  ===========  ==========  ==========
group                    setup in     setup out    hold in     hold out
=======================  ===========  ===========  ==========  ==========
link, both revisions     +0.719       +2.266       +0.154      +0.296
carrier, base (east)     +1.087       +0.983       +0.288      +0.579
carrier, ECO (south)     +0.461       +1.968       +0.422      +0.314
bus, both revisions      +5.324       +8.092       +0.107      +0.175
=======================  ===========  ===========  ==========  ==========

Release 1.1 gave, on the same check, +0.624 and +1.424 ns for the link, +1.124 and +1.561 ns for
the carrier output on the base and +0.371 and +1.137 ns on the ECO, and +4.737 and +8.001 ns for
the bus. The views of both revisions compared within 5.1 ps and read back as a chip top without a
fault.
