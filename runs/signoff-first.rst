First full sign-off
===================

The sign-off command ran in full, in both modes at the slow, typical and fast
corners, on a snapshot of the final layout of run 9 (the RTL of commit 2765ff3,
the clock tree of run 9 and the route stage of run 8), with the kit's extra DRC
rules left out as at a release. It took 28 minutes with six cores.

::

    FAIL  structure    3 of 6 items passed, 72 s
    FAIL  electrical   13 of 19 items passed, 428 s
            fail capacitance/func/slow_1p08V_125C: 21 pins over; worst
            u_equalizer/u_weight[2].u_memory/u_sram/A_DOUT[12] 122.1 fF (at most 64)
    PASS  slack        42 of 42 items passed, 437 s
    PASS  ir           2 of 2 items passed, 1184 s
    PASS  lvs          11 of 11 items passed, 1235 s
    PASS  gatesim      24 of 24 items passed, 1390 s
    PASS  drc          3 of 3 items passed, 1686 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL terrace_dft (not signed off): 27 passed; failed: structure, electrical, record

Every other check passed: bench, coverage (98.9% of lines, 96.2% of branches),
mutants (93% and 95%), equivalence and the RTL comparison, crossings, timing
(setup +0.191 ns at the slow corner, hold +0.015 ns in shift mode at the fast
corner), clocks (latency 2.116 ns, skew 0.315 ns, clock-pin slew 79 ps), power
(93.5 mW on the workload), IR drop (0.06% fed over the TopMetal2 pins), routing,
antenna, DRC and LVS.

Structure failed on three lists that are there by design: the scan lockup
latches, the AXI response and read-data bits that are zero in every register,
and the AXI address and write-data bits that no register uses. Each is now
listed under ``[[allow]]`` with its reason, and structure passes (7 of 7).

Electrical failed on the weight memories' output pins. The output registers
were fenced into the strip beside the pin edge, but not placed at their own
pins, so the register of ``A_DOUT[12]`` of W2 stood at x = 1,564.8 um, 594 um
from its pin. Those nets are kept free of buffers, because the read access leaves
0.49 ns, so each register must stand at its pin. The fix follows in the
placement stage.

record failed because ``runs/signoff.csv`` has no row yet. It is written by a
full run with ``--record`` on the frozen layout.

=======================  ==========  ==========
figure                   run 9       limit
=======================  ==========  ==========
setup slack, slow        +0.191 ns   0
hold slack, fast shift   +0.015 ns   0
clock latency            2.116 ns    3.0 ns
clock skew               0.315 ns    0.6 ns
worst output pin load    122.1 fF    64 fF
IR drop                  0.06%       3%
DRC markers              0           0
=======================  ==========  ==========
