Release 1.0
===========

Release 1.0 ships the upright-pair layout (run 30) and its ECO revision (run 31),
from commit 4edc4c3. The release run was ``make signoff`` with ``THREADS=8`` and
``SIGNOFF_CORES=6`` in a clean clone of that commit, beside the working copy, with
an empty ``build/``. It rebuilt both revisions from the RTL to GDS and their views,
ran the sign-off command at the release bars (``--release``) on both
configurations, and then the project's own checks on each. The run passed (exit status 0) in 2,666 s, 44 minutes.

The rebuilt databases are the same as those of runs 30 and 31: the synthesized
netlist and both final DEF files are byte for byte those of the working copy's
builds, which the recorded sign-off runs read.

Sign-off at the release bars
----------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  slack        42 of 42 items passed, 264 s
    PASS  lvs          11 of 11 items passed, 857 s
    PASS  drc          3 of 3 items passed, 903 s
    PASS  ir           2 of 2 items passed, 1050 s
    PASS  mutants      2 of 2 items passed, 1071 s
    PASS  rtl          7 of 7 items passed, 1099 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS terrace_dft: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 244 s
    PASS  frozen       6 of 6 items passed, 375 s
    PASS  lvs          11 of 11 items passed, 868 s
    PASS  drc          3 of 3 items passed, 893 s
    PASS  ir           2 of 2 items passed, 935 s
    PASS  mutants      2 of 2 items passed, 1083 s
    PASS  rtl          7 of 7 items passed, 1144 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS terrace_dft_eco: 31 passed; not applicable: rebuilt, levels, faults

The lock check compared the project's limits with the locked copies, and the record
check held every main figure within 2% of ``runs/signoff.csv``. At the release bars
the sign-off command leaves out the kit's extra DRC rules above 10,000 cells.

Own checks
----------

On each revision the own checks passed, with the same figures as on runs 30 and 31:

=================================  ===============================  ===============================
check                              base                             ECO
=================================  ===============================  ===============================
sign-off tables                    feed points match the straps     frozen exceptions match the
                                   (39 a net)                       ECO's 98 changed cells
floorplan                          40 passed                        40 passed, carrier pins on the
                                                                    south edge
TopMetal2 spacing                  2 passed, 8.0 um worst           2 passed, 8.0 um worst
clock tree                         10 passed                        10 passed
scan shift, 16 chains              33 passed                        33 passed
four-state outputs after reset     52 passed                        52 passed
=================================  ===============================  ===============================

Extra DRC rules
---------------

The kit's extra rules ran once on each revision's GDS, outside CI, through the
configurations ``signoff/terrace_dft_drc.toml`` and ``signoff/terrace_dft_eco_drc.toml``
(``signoff run CONFIG --only drc``), which set ``extra_rules``. They read the GDS of
runs 30 and 31 from copies of the builds whose DEF files equal the release's. Each
took about 91 minutes on one thread and found no marker:

::

    PASS  drc          3 of 3 items passed, 5480 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
            RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL terrace_dft (not signed off): 1 passed; ...
    PASS  drc          3 of 3 items passed, 5485 s
    SIGNOFF PARTIAL terrace_dft_eco (not signed off): 1 passed; ...

The density rules were not run, since the block holds no fill, and the SRAM macros
are checked only at their boundary, as black boxes of the kit. No pending row
follows from these runs.
