Sign-off of the upright pairs
=============================

The whole sign-off ran on run 30, the frozen RTL (958d22c) on the upright-pair
outline, and on run 31, its ECO revision, first on copies of the two builds and
then, with ``--record``, on the builds of commit 1026626, whose DEF files are byte
for byte those of the copies. Each run took about 20 minutes with six cores.
Both revisions gave SIGNOFF PASS.

The first run of each failed only on checks that the change was bound to move or
that a listed name had broken:

::

    FAIL  record       12 of 16 items passed, 0 s
            fail core_area_um2: 5.5618e+06, recorded as 5.684e+06 (within 1.14e+05)
            fail die_area_um2: 5.5656e+06, recorded as 5.694e+06 (within 1.14e+05)
            fail power_mw: 95.453, recorded as 93.454 (within 1.87)
            fail wire_length_um: 5.5075e+06, recorded as 4.9591e+06 (within 9.92e+04)
    FAIL  frozen       5 of 6 items passed, 456 s
            fail listed: 1 frozen.except names that match no change: port_diode_0

The record held the frozen layout's figures, and the recorded runs renew them. The
ECO's frozen exceptions had been written from the ECO stage's list of changed cells,
which names the input diode of ``carrier_ready``; sign-off does not count those
diodes, so the generator now leaves them out, and the frozen check alone then
passed (6 of 6). The earlier trial of the grid, macros and DRC on run 28 is in
"Upright bank pairs on a 1.3:1 outline".

The recorded run of the base, on the builds of commit 1026626::

    PASS  structure    7 of 7 items passed, 68 s
    PASS  slack        42 of 42 items passed, 346 s
    PASS  equiv        6 of 6 items passed, 430 s
    PASS  clocks       13 of 13 items passed, 528 s
    PASS  routing      6 of 6 items passed, 698 s
    PASS  rtl          7 of 7 items passed, 916 s
    PASS  lvs          11 of 11 items passed, 997 s
    PASS  power        4 of 4 items passed, 1006 s
    PASS  gatesim      24 of 24 items passed, 1040 s
    PASS  drc          3 of 3 items passed, 1055 s
    PASS  ir           2 of 2 items passed, 1126 s
    PASS  mutants      2 of 2 items passed, 1188 s
    SIGNOFF PASS terrace_dft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and of the ECO revision::

    PASS  structure    7 of 7 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  slack        42 of 42 items passed, 353 s
    PASS  frozen       6 of 6 items passed, 366 s
    PASS  clocks       13 of 13 items passed, 548 s
    PASS  rtl          7 of 7 items passed, 785 s
    PASS  routing      6 of 6 items passed, 890 s
    PASS  drc          3 of 3 items passed, 912 s
    PASS  power        4 of 4 items passed, 939 s
    PASS  gatesim      24 of 24 items passed, 944 s
    PASS  lvs          11 of 11 items passed, 1027 s
    PASS  ir           2 of 2 items passed, 1047 s
    PASS  mutants      2 of 2 items passed, 1060 s
    SIGNOFF PASS terrace_dft_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Two earlier recorded runs started side by side with two runs of the extra DRC rules
ran out of memory (48 GB) and were stopped by the kernel; each revision was then
recorded in a run of its own.

=================================  ===============  ===============  ===============  =============
figure                             run 24 (frozen)  run 30 (base)    run 31 (ECO)     limit
=================================  ===============  ===============  ===============  =============
outline, um                        2,920 x 1,950    2,690 x 2,069    2,690 x 2,069    at most
                                                                                      5,694,000 um2
synthesized cells                  90,249           90,249           90,249           315,000
placed cells                       100,684          103,018          102,972          none
setup slack, slow, ns              +0.359           +0.391           +0.140           0
hold slack, fast, ns               +0.050           +0.030           +0.030           0
clock latency, ns                  2.151            2.113            2.113            3.0
clock skew, ns                     0.472            0.309            0.309            0.6
power on the workload, mW          93.5             95.5             95.4             none
static drop, %                     0.28             0.33             0.33             3
DRC markers                        0                0                0                0
coverage, lines and branches, %    98.9, 96.2       98.9, 96.2       98.9, 96.2       90
mutants caught                     28/30, 19/20     28/30, 19/20     28/30, 19/20     26/30, 14/20
=================================  ===============  ===============  ===============  =============

The worst setup path of the base is an SRAM read into its output register
(``u_bank[1]``, +0.391 ns). The worst of the ECO revision is the carrier input
``carrier_ready`` into the 42 port registers' enables at its 4.0 ns budget
(+0.140 ns). The worst hold is in scan shift at the fast corner in both (+0.030
ns); in the functional mode it is +0.106 ns. The kit's extra DRC rules were left out,
as at a release of this size; they ran in configurations of their own, recorded in
"Release 1.0". The rtl check rests 1,352 of its compare points on 20,000 random
cycles instead of a proof, against 1,353 on the frozen layout.

Own checks
----------

On the same layouts ``make own-checks`` and ``make own-checks-eco`` passed: the
supply feed points of both configurations match the straps, the frozen exceptions
match the ECO's changed cells (98), the floorplan check 40 passed with region
utilization taken from the placed DEF, TopMetal2 spacing 8.0 um worst, the clock
tree 10 passed (insertion 2.12 ns, skew 0.34 ns at the slow corner, SRAM clocks
within 0.06 ns of their output registers, 773 free leaf slots in the lower west
region), the scan shift through all 16 chains 33 passed and the four-state check 52
passed, on each revision.
