CSI fix in metal
================

Runs 37 to 40 build the carrier pin ECO on the new base and make the CSI change of release 1.1 on
both routed revisions, with ``make eco``, ``make csi`` and ``make eco-csi`` on 4 to 8 threads.
The carrier pin ECO takes about a minute and each CSI fix about 40 seconds, most of it extraction
and timing.

Carrier pin ECO (run 37)
------------------------

The ECO script of release 1.0 removed the fillers with ``remove_fillers``, which takes every spacer
cell and so also took the 26,240 decoupling cells of run 36, and its filler placement then filled
their rows with plain fillers (review finding R31). It now removes the plain fillers by name, and
its netlist and instance count leave out the decoupling cells; nothing else in the script changed.
It changed 0.15% of 104,630 instances, as on run 30, and left every spare cluster unused (spare
check without ``--allow-used``: 16 of 16 rules pass). Its frozen exceptions (107 cells) were written
again by their generator.

The fix (runs 38 to 40)
-----------------------

The patched RTL takes the CSI register's condition from the carrier overflow register's input, so
the routed netlist already holds it: net ``u_equalizer/_12767_`` on the D pin of
``u_equalizer/carrier_overflow``. Each CSI bit needs the data AND NOT that condition, which a cluster
gives in one cell twice, from its ``mux2`` and its ``and2``, with the condition inverted by the
cluster's ``inv_2``. The four clusters nearest to the eight CSI registers therefore carry the fix.

Run 38, on run 35's database, tried two versions. The first took the inverse of the condition from
one inverter for all four clusters, and its wire to the farthest cluster, 174 um from the
registers, left +0.100 ns on ``carrier_csi[7]``, against +0.269 ns for the block before the fix
(flow extraction, slow corner). With each cluster's own inverter the eight CSI paths came to +0.360
to +0.702 ns and the block's worst path stayed at +0.269 ns. That version, with the condition itself
on the four ``mux2`` selects, was signed off on runs 36 and 37, and the electrical check failed both
revisions::

    FAIL  electrical   13 of 19 items passed, 295 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_equalizer/_27819_/Y 9 (at most 8)

The condition's driver had nine loads: the overflow register, four selects and four inverters. The
``mux2`` now takes the data on ``A1`` and the inverted condition on its select, with ``A0`` left on
its tie, so the condition drives five pins. The lighter net also made the CSI paths faster. That
stage is runs 39 (on run 36) and 40 (on run 37):

======================================  ===========================  ==============================
figure                                  run 39, ``terrace_dft_csi``  run 40, ``terrace_dft_eco_csi``
======================================  ===========================  ==============================
spare cells used                        12 in clusters 91, 95, 76    the same
                                        and 70
distance from the registers' centre     51 to 174 um                 the same
nets routed again                       33 (35 differ in the DEF)    33 (35 differ in the DEF)
cells added, removed, resized, moved    0                            0
router violations, antennas, wiring     0, 0, 0                      0, 0, 0
setup, slow corner, before and after    +0.269, +0.269 ns            +0.285, +0.285 ns
the eight CSI paths, setup, slow        +0.782 to +0.965 ns          +0.705 to +0.889 ns
hold, fast corner, after                +0.094 ns                    +0.094 ns
======================================  ===========================  ==============================

These are the flow's figures. The two nets that differ beyond the 33 were moved by the router
(``u_equalizer/_04327_`` and ``_04389_``). No antenna violation appeared, so no diode was needed.

The patched testbench, run by sign-off's bench check on the patched RTL, saw 84 carriers clipped in
I alone, 80 in Q alone, 3,615 in both and 3,781 in neither in its full-scale run, every CSI as the
patched model gives it. On the unpatched RTL the same run fails. It fails on the unpatched netlists
too: sign-off's gate simulation alone, from a scratch configuration that pairs the patched bench
(its full-scale run only) with run 36's synthesized and final netlists, failed both from every
start::

    FAIL  gatesim      0 of 2 items passed, 177 s
            fail synth/test=fullscale,seed=1,cases=cases: fails from seed1, seed2, seed3, ones: BENCH FAIL
            cycle 13805: carrier k=0 of body 0: expected i=-32768 q=0 csi=0 last=0, got i=-32768 q=0 csi=255 last=0
            fail final/test=fullscale,seed=1,cases=cases: fails from seed1, seed2, seed3, ones: BENCH FAIL ...

The equivalence checker proved the patched RTL equal to its synthesis (163 s) and that synthesis
equal to run 39's netlist (5 s). Sign-off of both CSI revisions is in "Sign-off of release 1.1".
