Release 1.1
===========

Release 1.1 ships four revisions, from commit aad2120: the base with spare and decoupling cells
(run 36), its carrier pin ECO (run 37), and the CSI change in metal on each (runs 39 and 40). The
release run was ``make signoff`` with ``THREADS=8`` and ``SIGNOFF_CORES=6`` in a clean clone of that
commit, beside the working copy, with an empty ``build/``. It rebuilt all four revisions from the
RTL (and, for the CSI revisions, from the patched copy of it) to GDS with their views, ran the
sign-off command at the release bars (``--release``) on the four configurations, two at a time,
and then the project's own checks on each. The run passed (exit status 0) in 3,380 s, about 56
minutes on the 15-core machine, of which each pair of sign-off runs took about 22 minutes and the
rest was the flow and the own checks.

The rebuilt layouts are those that the recorded sign-off runs read (record "Sign-off of release
1.1"): the synthesized netlists, the final netlists and the final DEF files of all four revisions
are byte for byte those of the working copy's build of commit 0f40c25, and the GDS files differ
only in the date fields of their library and structure headers (2,960 bytes of 131,705,540 in
each, found by a comparison of the two files record by record).

First attempt
-------------

A first release run of the same commit, from a clone in the scratch area and not beside the working
copy, was stopped. Its sign-off runs found no locked limits to compare with (``N/A lock``), and
the machine also ran CI and two DRC runs of the extra rules at the same time, so that the kernel
ended the ECO's sign-off run for lack of memory after its record check, before its verdict; the base
had passed. Two whole sign-off runs at once take up to about 36 GB of the machine's 47 GB, so the
second attempt ran alone but for one DRC run, which the kernel ended in turn (its process was
marked to go first) and which was run again afterwards.

Sign-off at the release bars
----------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 309 s
    PASS  lvs          11 of 11 items passed, 935 s
    PASS  rtl          7 of 7 items passed, 1145 s
    PASS  mutants      2 of 2 items passed, 1268 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS terrace_dft: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 605 s
    PASS  drc          3 of 3 items passed, 1333 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS terrace_dft_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 292 s
    PASS  frozen       7 of 7 items passed, 469 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS terrace_dft_csi: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 487 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS terrace_dft_eco_csi: 31 passed; not applicable: rebuilt, levels, faults

The lock check compared the project's limits with the locked copies (a CSI configuration includes
one limits file, so it has one item), and the record check held every main figure within 2% of
``runs/signoff.csv``. At the release bars the sign-off command leaves out the kit's extra DRC rules
above 10,000 cells.

Own checks
----------

Every own check passed on each revision. The figures are the same on all four, except where the
table says otherwise:

=================================  ============================================================
check                              result
=================================  ============================================================
sign-off tables                    feed points match the straps (39 a net); the ECO's frozen
                                   exceptions match its 82 changed cells
floorplan                          40 passed; core 65.0%, bank block 66.7%, radix band 67.1%,
                                   lower west 63.5% after placement, starting utilization
                                   61.8%; carrier pins south on the two ECO-based revisions
spare clusters                     16 passed; 116 clusters, 1,972 cells, 1.13%; farthest
                                   flip-flop 195.0 um (bank block, bound 210), 118.5, 117.3 and
                                   118.9 um (bound 130); at most 7 loads a tie; 12 spare cells
                                   used on the CSI revisions, none on the others
TopMetal2 spacing                  2 passed, 8.0 um worst
clock tree                         10 passed; insertion 1.99 ns, skew 0.27 ns at the slow
                                   corner; SRAM clock to output registers 0.055 ns
scan shift, 16 chains              33 passed, chains of 738 to 741 flops
four-state outputs after reset     52 passed
=================================  ============================================================

Hand-off views
--------------

The release run builds the views of all four revisions but does not compare them. On the working
copy's build of commit 0f40c25, whose layouts the release run rebuilt, ``make views-compare
views-readback``, ``eco-views-compare eco-views-readback``, ``csi-views-compare csi-views-readback``
and ``eco-csi-views-compare eco-csi-views-readback`` passed: on each revision the Liberty models
agree with the block's own timing within 0.0033 ns (tolerance 0.010 ns), and the views read back as
a chip top would read them, with 953 pin shapes alike in the LEF and the GDS.

Extra DRC rules
---------------

The kit's extra rules ran after the release run, outside CI, through the configurations
``signoff/terrace_dft_drc.toml`` and ``signoff/terrace_dft_eco_drc.toml`` (``signoff run CONFIG
--only drc -j 6``), which set ``extra_rules``. They read the GDS of runs 36 and 37 in the working
copy's build, whose DEF files equal the release's. The two ran side by side with six cores each,
about 41 minutes a run, and found no marker::

    PASS  drc          3 of 3 items passed, 2451 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
            RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL terrace_dft (not signed off): 1 passed; ...
    PASS  drc          3 of 3 items passed, 2452 s
    SIGNOFF PARTIAL terrace_dft_eco (not signed off): 1 passed; ...

The same configurations then ran on the two CSI revisions, with their build folder given as the
layout (``-D layout=build/terrace_dft_csi`` and ``-D layout=build/terrace_dft_eco_csi``; the report
lists those folders' DEF and GDS as its inputs), side by side in about 46 minutes a run, and found no
marker either::

    PASS  drc          3 of 3 items passed, 2730 s
    SIGNOFF PARTIAL terrace_dft (not signed off): 1 passed; ...
    PASS  drc          3 of 3 items passed, 2728 s
    SIGNOFF PARTIAL terrace_dft_eco (not signed off): 1 passed; ...

A first try of the base's run, on one core beside the release run, was ended by the kernel for lack
of memory (see "First attempt"). The density rules were not run, since the block holds no fill, and
the SRAM macros are checked only at their boundary, as black boxes of the kit.
