Release 2.0
===========

Release 2.0 ships two revisions from commit 1912f3c: the base with the CSI rule in its RTL and the
clock gates of the power recovery (run 45), and its carrier pin ECO (run 46). The release run was
``make signoff`` with ``THREADS=8`` and ``SIGNOFF_CORES=6`` in a clean clone of that commit beside
the working copy, with an empty ``build/``. It rebuilt both revisions from the RTL to GDS with their
views, ran the sign-off command at the release bars (``--release``) on both configurations side by
side, and then the project's own checks on each. The run passed (exit status 0) in 1,851 s, about
31 minutes on the 15-core machine, which it had to itself.

The synthesized netlist, the final netlists and the final DEF files of both revisions are byte for
byte those of the working copy's build of commit e59d945, which the recorded sign-off runs read
(record "Sign-off of release 2.0").

Sign-off at the release bars
----------------------------

The lines of the two runs are interleaved as they ended::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 287 s
    PASS  frozen       6 of 6 items passed, 448 s
    PASS  power        4 of 4 items passed, 570 s
    PASS  lvs          11 of 11 items passed, 922 s
    PASS  drc          3 of 3 items passed, 1048 s
    PASS  mutants      2 of 2 items passed, 1280 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS terrace_dft: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS terrace_dft_eco: 31 passed; not applicable: rebuilt, levels, faults

The lock check compared the project's limits and bench with the locked copies, the goals check
held the power on the workload (68.89 and 68.80 mW) to the locked 80.0 mW, and the record check
held every main figure within 2% of ``runs/signoff.csv``. At the release bars the sign-off command
leaves out the kit's extra DRC rules above 10,000 cells.

Own checks
----------

On each revision, ``own-checks`` and ``own-checks-eco`` passed::

    floorplan: 39 passed, 0 failed
    spares: 16 passed, 0 failed
    tm2 spacing: 2 passed, 0 failed
    clock tree: 10 passed, 0 failed
    port slacks: 18 passed, 0 failed
    33 passed, 0 failed
    52 passed, 0 failed

The floorplan check counts its starting utilization rule (60.8% against 61 to 63%) as open, since
``signoff/pending`` lists it with its cause; every other rule passed. The last two lines are the
scan shift through every chain and the four-state check.

Earlier release run
-------------------

A release run of commit 490e8d5, whose layouts were runs 43 and 44 with the enable registers where
placement left them, passed in the same way in 2,132 s (SIGNOFF PASS with 30 and 31 checks, every
own check but the open utilization rule). Placing the gates at their subtrees' roots with their
enable registers beside them (R42) then changed the layout, so the release was built again.

Release 1.1 from its commit
---------------------------

Release 1.1 stays buildable: in a clean checkout of commit aad2120, ``make final eco csi eco-csi``
on 4 threads rebuilt all four of its revisions to GDS (exit status 0, 214 s), the two metal-only CSI
revisions included. Their sign-off was not run again.

Extra DRC rules
---------------

The kit's extra DRC rules ran afterwards on the GDS of both revisions of this run's build, through
``signoff/terrace_dft_drc.toml`` and ``signoff/terrace_dft_eco_drc.toml`` with ``--only drc -j 6``,
side by side::

    PASS  drc          3 of 3 items passed, 2525 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  drc          3 of 3 items passed, 2538 s

Not run
-------

The density rules were not run, since the block holds no fill. Dynamic IR drop is not analysed.
