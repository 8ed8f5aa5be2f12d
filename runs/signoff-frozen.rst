Sign-off of the frozen layout
=============================

The whole sign-off ran on run 24, the frozen RTL (958d22c) on the frozen outline,
built from commit b6163e3 and copied aside so that no rebuild could touch it. It
took 19 minutes with six cores and wrote ``runs/signoff.csv``.

::

    PASS  structure    7 of 7 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  electrical   19 of 19 items passed, 346 s
    PASS  slack        42 of 42 items passed, 349 s
    PASS  clocks       13 of 13 items passed, 546 s
    PASS  routing      6 of 6 items passed, 893 s
    PASS  lvs          11 of 11 items passed, 924 s
    PASS  drc          3 of 3 items passed, 956 s
    PASS  power        4 of 4 items passed, 981 s
    PASS  gatesim      24 of 24 items passed, 986 s
    PASS  ir           2 of 2 items passed, 1103 s
    PASS  rtl          7 of 7 items passed, 1111 s
    PASS  mutants      2 of 2 items passed, 1132 s
    SIGNOFF PASS terrace_dft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The kit's extra DRC rules were left out, as at a release of this size. The rtl
check rests 1,353 of its compare points, the bank scheduler's item counters
among them, on 20,000 random cycles instead of a proof. The equivalence of the
final netlist with the RTL is proved in two steps by CI.

=================================  ===============  ===============  =============
figure                             first run        frozen           limit
=================================  ===============  ===============  =============
outline, um                        2,920 x 2,230    2,920 x 1,950    never grows
synthesized cells                  90,617           90,249           315,000
setup slack, slow, ns              +0.191           +0.359           0
hold slack, fast, ns               +0.015           +0.050           0
clock latency, ns                  2.116            2.151            3.0
clock skew, ns                     0.315            0.472            0.6
worst output pin load, fF          122.1            under 64         64
power on the workload, mW          93.5             93.5             none
static drop, %                     0.06             0.28             3
DRC markers                        0                0                0
=================================  ===============  ===============  =============

The first run fed the supply over the whole TopMetal2 straps, the frozen one at
the strap ends only, as the chip grid meets them.

Carrier and link ports
----------------------

The carrier output's FIFO and port registers stand in the lower west region,
near the pins that the late change moves to the south edge, and reach the east
pins over a buffered route. Measured on the final layout with its slow SPEF, the
worst carrier output path takes 2.55 ns from the port register's output to the
pin and meets the 3.6 ns budget with 1.28 ns to spare:

::

    2.384 ^ u_carrier_output/u_buffer/port_data[35]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    3.347 ^ rebuffer1498/Y (sg13g2_inv_2)
    4.320 ^ load_slew14074/X (sg13g2_buf_2)
    4.937 ^ carrier_csi[3] (out)
    1.281   slack (MET)

The synchronizer link is constrained at the 4.0 ns that it gets after the late
change, and the worst link output keeps 2.47 ns and the worst link input 0.92 ns
of slack.

Own checks
----------

On the same layout the project's own checks gave: floorplan 33 passed with two
open rules (aspect ratio 1.497 and radix band 70.4%, both in the pending list),
TopMetal2 spacing passed (worst 8.0 um), clock tree 10 passed (insertion 2.1 ns,
skew 0.32 ns with the derates removed, SRAM clocks within 0.08 ns of their output
registers, 661 free leaf slots in the lower west region), scan shift 33 passed
(16 chains of 737 to 741) and the four-state check 52 passed. CI from a clean
clone of b6163e3 passed all 11 steps in 739 s.
