Release 3.4
===========

Release 3.4 is release 3.3 with one change to the place stage: the repeaters and port buffers
of the carrier output paths are set to drive 8 and held against later repair. The RTL,
constraints, limits, outline and pins are those of release 3.3. Release 3.3's base failed its
views' comparison, so that release was not signed off. Its layouts are runs 120 (base, from the
content of commit 85728aa) and 122 (carrier pin ECO, from that of dc613fb), built by ``make
final eco THREADS=8``.

The miss
--------

In release 3.3's release run the views' comparison of the base (run 116) failed on one port::

    largest difference 0.0101 ns (carrier_q[9] max slow_1p08V_125C), tolerance 0.010 ns
    FAIL largest difference 0.0101 ns (carrier_q[9] max slow_1p08V_125C) over the tolerance of 0.010 ns

Twelve carrier outputs lay 4.9 to 10.1 ps above the block's own timing at the slow corner, and
every arc of the other ports within 2.8 ps. The ECO revision (run 117), whose carrier pins stand beside their
registers, reached 2.8 ps.

Cause
-----

The cause was taken apart in timing sessions of the layout tool on run 116's netlist and
slow-corner SPEF, with the functional constraints of the views, each writing the model again:

* The model writer takes no derates: its tables came out the same with the derates set to 1.
  It writes an early arc (with an ``sdf_cond``) and a late arc for every output. For
  ``carrier_q[9]`` the early rise agrees with the block's own arrival within 1.2 ps, and the
  late rise lies 10.6 ps above it, at every clock slew and load of the table. The port has one
  path, from ``u_carrier_output/u_buffer/port_data[25]``, and the block's early and late
  arrivals on it are equal (4.98056 ns without derates; OpenROAD's own timer gives 4.98017 ns).
* Without parasitics the late arc lies 0.4 ps above the early one, so the gap comes from the
  wires. The path crosses 2.3 mm from the carrier output unit to the east pins: the register
  drives 0.20 pF at a slew of 1.27 ns, a ``sg13g2_buf_2`` repeater at x 1,400 um drives 0.27 pF
  at 0.85 ns, and the ``sg13g2_buf_1`` port buffer beside the pin drives the port.
* The gap follows the drive of the stages on the long wires:

  ==========================================  =========================  ============
  ``carrier_q[9]`` in run 116's session       late arc over early arc    arrival
  ==========================================  =========================  ============
  as built                                    10.6 ps                    4.981 ns
  repeater as ``sg13g2_buf_8``                3.6 ps                     4.716 ns
  port buffer as ``sg13g2_buf_4``             7.1 ps                     5.200 ns
  every buffer of the path at drive 8         2.8 ps                     4.353 ns
  ==========================================  =========================  ============

  ``carrier_q[14]`` and ``carrier_i[6]`` read 2.8 and 2.3 ps with every buffer at drive 8. The
  arrivals are without derates, the last column at the constraints' load of 30 fF.

Two trial runs tried shorter wires instead. Run 118 repaired the carrier output paths again at
500 um with every other net held: the clock tree stage's repair took the new repeaters out again,
since the paths have slack, and the largest difference of 5.9 ps came from a different placement,
not from the repair. Run 119 also held the repeaters, so that each path kept five to seven at
drive 1 or 2 with slews under 0.86 ns, and the difference grew to 7 to 9.3 ps on most carrier
outputs: the gap adds up over the weak stages, so more of them make it worse. Both trials were
built in the working copy, which the next run overwrote before their timing, routing and area
figures were read, so the runs table gives only what was read (run 118 routed with no router
violation).

Fix
---

The place stage now sets each buffer and inverter on a carrier output path, from the port back to
the register, to drive 8 (``sg13g2_buf_8``, ``sg13g2_inv_8``) after the repair that follows
``buffer_ports``, and holds it (dont_touch), because the later repair rounds otherwise size it
down or take it out (commit 229980d, flow reference, "Placement"). 121 cells are held in run 120,
about three per path. The ECO releases them before it removes the old route's repeaters.

Runs 120 and 121
----------------

Global route left 3 gcell edges over capacity after its first pass and 2 after repair, all with
free tracks. The hold stage added 2,443 hold buffers (2,489 in run 116). Final DEF sha256 of run
120: ``e077c907b9d4ab9c``; GDS: ``7afcfe710e60e683``. The ECO of run 121 removed 121 cells and
put the carrier pins at x 328.1 to 449.0 um.

The views' comparison of run 120 passes with a largest difference of 2.8 ps
(``carrier_csi[7]``, early, typical corner), the carrier outputs' late arcs at most 2.5 ps above
the block, and that of run 121 with 2.4 ps. The carrier outputs' clock-to-output times at the
slow corner fell by 0.28 to 1.86 ns (0.93 ns on average). On ``carrier_q[9]`` the register now
drives 88 fF at a slew of 0.56 ns, two ``sg13g2_inv_8`` drive 0.19 and 0.26 pF at 0.25 ns, and
the ``sg13g2_buf_8`` port buffer leaves 0.07 ns at the port. Sign-off's slack and electrical
groups passed on both revisions of the working build before the release run (setup +0.259 ns,
hold +0.119 ns).

First release run
-----------------

``make signoff THREADS=8 SIGNOFF_CORES=6`` from a clean clone of 85728aa, with ``build`` a link
to an empty folder and the machine to itself, ran for 1 h 52 min 24 s (peak 10.9 GB in one
process). It rebuilt both revisions with the checksums of the working build and gave SIGNOFF PASS
on ``terrace_dft`` (29 checks) and ``terrace_dft_eco`` (30 checks) at the release bars. The
clone stood outside the project's folder, so the lock check had no locked files to read and
reported N/A; run from the working copy on the same configurations, it passed on both
(``LOCK PASS``). Every own check of the base passed. The ECO revision's views' read-back
failed, and the run exited with status 2::

    FAIL carrier_valid: LEF Metal4 (327.74, 0.0, 327.94, 0.72) has no GDS pin shape
    FAIL net8729: GDS pin shape on Metal4 (327.74, 0.0, 327.94, 0.72) is not in the LEF
    own checks: all passed
    own checks of the ECO revision: failed: eco-views-readback

The ECO had left ``carrier_valid`` without a port buffer, so its pin stood on the net
``net8729``, whose name the GDS took as the pin's label. The base holds every buffer and inverter
from a carrier output's pin back to its register, also beyond a net that branches, and the ECO's
walk stops at such a net. On ``carrier_valid`` the output buffer's input net also feeds
``u_carrier_output/_1809_``, so the walk ended there, the held ``rebuffer8729`` drove the pin,
and ``buffer_ports`` passed over the held driver. The ECO now releases every cell of those
paths with the base's own walk before it removes any (commit dc613fb). The base is unchanged.

Run 122
-------

Run 122 is the ECO of dc613fb on run 120. It adds 43 cells (42 port buffers), resizes or moves
49 and removes 121, 0.20% of 106,560 instances (0.18% in run 117), and ``carrier_valid`` has its
port buffer and its own port net. Final DEF sha256 ``331174223e5992dd``, GDS
``d6602d8d31ee1459``. Its views' read-back passes (941 of 941 pin shapes, 303 of 303 labels),
and its comparison with a largest difference of 2.4 ps.

Seed check and CI
-----------------

``make seed-check SEED_THREADS=2`` on the working copy (the flow of dc613fb, which places as run
120) passed: seeds 1, 2 and 3 leave 2, 9 and 2 gcell edges over capacity after repair (3, 6 and 3
after the first route), against the limit of 17, with every region at most 66.9%. CI from a clean
clone of dc613fb, with an empty ``HOME``, passed its 18 steps in 1,110 s and rebuilt the final
DEFs and GDS of runs 120 and 122 byte for byte. Both ran at low priority beside the second release
run below.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_CORES=6`` from a clean clone of dc613fb, with ``build`` a link
to an empty folder, ran for 1 h 32 min 46 s (peak 11.1 GB in one process), with CI and the seed
check beside it at low priority for their first 35 minutes. It rebuilt both revisions with the
checksums of runs 120 and 122, gave SIGNOFF PASS on ``terrace_dft`` (29 checks) and
``terrace_dft_eco`` (30 checks) at the release bars, the lock check again N/A in the clone, and
ran every own check of both revisions, all passing, so it exited with status 0::

    SIGNOFF PASS terrace_dft: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS terrace_dft_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    own checks: all passed
    own checks of the ECO revision: all passed

================================  ==============  ==============
figure, at sign-off               run 116         run 120
================================  ==============  ==============
worst setup, functional, slow     +0.272 ns       +0.259 ns
worst hold, functional, fast      +0.1195 ns      +0.1194 ns
worst hold, shift, fast           +0.1195 ns      +0.1194 ns
power on the workload             76.83 mW        76.76 mW
clock power                       12.98 mW        13.05 mW
static IR drop                    0.39%           0.35%
cell area                         1.6741 mm2      1.6599 mm2
placed cells                      108,688         106,626
clock skew, sign-off's figure     0.381 ns        0.398 ns
================================  ==============  ==============

The worst setup path is weight memory W0's read (``A_DOUT[54]`` into ``read_data[54]``), and the
worst hold in both modes ``spare_111_flop`` into ``scan_lockup_1``, as in run 116. The ECO
revision (run 122) draws 76.64 mW; sign-off counts 43 cells added, 27 resized and 121 removed.

The own checks gave: clock tree insertion delay 2.491 and 1.070 ns and skew 0.473 and 0.233 ns
at the slow and fast corner (the ECO revision within 12 ps), bank read offsets 0.331 to 0.370 ns
(slow) and 0.125 to 0.151 ns (fast), weight read offsets 0.127 to 0.200 ns (slow; W1's latest
register at the window's top) and 0.056 to 0.085 ns (fast); the views' comparison 2.8 ps (base)
and 2.4 ps (ECO), the window of ``reg_clk`` within its tolerance; the read-back 0.103 ns of hold
at the worst port at the fast corner in both revisions; the correlation 12 of 12 worst slacks
within 10 ps and 146 of 146 listed paths on registers within 20 ps in both revisions, with four
paths into output ports tabled; regions after placement at most 66.9% (lower west).

CI of the hand-off commit
-------------------------

CI's run of ec8ddb9 failed one step of 18 after 2,830 s: the ECO's equivalence step, which then
ran the RTL job a second time on the inputs that the base's step had just proved, ended it
undecided at its budget::

    equivalence synth    RTL = 1_synth.v: INCONCLUSIVE (exit 2)    1796 s  FAIL
        INCONCLUSIVE (exit 2): budget-exhausted 7359 compare points are not decided:
        u_bank[6].u_memory.u_write_gate.u_icg, u_bank[4].u_memory.u_write_gate.u_icg, ...
    equivalence layout   1_synth.v = 6_final.v: EQUIVALENT (exit 0)   13 s  PASS

The job was run again here on the inputs of the clean-clone CI run of dc613fb (reference,
synthesized netlist and synthesis stages, byte for byte those of the base's step): three runs at
once took 237 to 239 s, three more at once 249 to 252 s, one beside ten more busy processes 380 s,
and one in ``make equivalence`` on the working build 196 s, each EQUIVALENT. The reference is the
same byte for byte in six runs of its writer. Without the hints the job ended undecided at 1,794 s
with 333 points open; cut off at 30 s with the hints, it named the banks' write clock gates among
3,172 open points, as CI's run did. The cause of CI's slow run was not found.

Commit e03ddb5 lets the ECO's step read the RTL job's verdict from the base's step, held to the
same inputs by a checksum file, and d9c90c5 prints the checker's report below any job that does
not pass (CI notes, section "Equivalence"). CI from a clean clone of e03ddb5, with an empty
``HOME``, passed its 18 steps in 1,174 s (the ECO's equivalence step 22 s) and rebuilt the final
DEFs and GDS of runs 120 and 122 byte for byte.

CI's run of 3672d74 failed both equivalence steps after 2,620 s: the base's step ran the RTL job
for 1,821 s and it ended undecided, and the ECO's step failed on that verdict, as it must. The
lines that would have said why were above the part of CI's output that was kept. Runs made next
(record "Undecided proofs of the RTL", beside the tool reference) showed that the part of the search
that the synthesis stages guide has a share of about three quarters of the budget and stalls where
the work folder's disk (300 MB free) or the memory budget (3 GB) is short, and that the course of
the search differs from run to run on the same inputs, at one thread too. Commit 995e178 runs the
proof lane after the layout lane and the self-test and prints the end of the first failed step's
log last; f5ad49f starts an undecided job again, up to three runs of 600 s, and prints each run's
verdict, time and room. CI from a clean clone of f5ad49f passed its 18 steps in 1,515 s, beside
the extra-rule DRC runs, with the RTL job passing in one run of 148 s, and rebuilt the same DEFs
and GDS.

Full rule deck
--------------

The density configurations (``signoff/terrace_dft_density.toml`` and its ECO twin, the kit's
main and density rules) ran on copies of the GDS of runs 120 and 122 (sha256 ``7afcfe710e60e683``
and ``d6602d8d31ee1459``), side by side with ``-j 2``, in 2,730 and 2,766 s, beside the extra-rule
pair below and CI. The GDS matched its database (no shape missing, no cell different), and of the
590 rules of the main and density decks only the minimum-density rules gave markers, the same
counts on both revisions and the same as on release 3.1, as a block without fill must:

=========================================================  ==========  ==========
rule                                                       base        ECO
=========================================================  ==========  ==========
AFil.g, M1.j, M2.j to M5.j, TM1.c, TM2.c (global minimum)  1 each      1 each
AFil.g2 (Activ in an 800 um window)                        6           6
M1Fil.h                                                    6           6
M2Fil.h                                                    17          17
M3Fil.h                                                    14          14
M4Fil.h                                                    15          15
M5Fil.h                                                    30          30
=========================================================  ==========  ==========

Every maximum-density rule passed, globally and in every window. The deck's global densities
(base) are Activ 29.69%, GatPoly 15.41%, Metal1 28.01%, Metal2 17.84%, Metal3 20.16%, Metal4
20.54%, Metal5 8.62%, TopMetal1 12.28% and TopMetal2 15.48% of the bounding box (5.485 mm2); the
ECO revision's lie within 0.28 points of them. The integration notes ("Fill and density") turn
them into the fill that the chip top must add inside the outline (4.364 mm2).

Extra rules, not finished
-------------------------

The extra-rule configurations (``signoff/terrace_dft_drc.toml`` and its ECO twin) started first
in the session on copies of the same GDS, ``-j 2`` each, beside the density pair, the equivalence
runs above and CI. The main deck inside them found no marker on either revision (front, back and
wells reports empty). The extra rules (``sg13g2_maximal.drc``, one thread, run flat) grew to about
9.3 GB each and were stopped by the sign-off command at its default time-out of 180 minutes, with
no result, after 3 h 10 min in all::

    run error klayout had not finished after 180 minutes (patience = 3 triples every time-out)

Both extra-rule configurations then set ``patience = 3`` (540 minutes), read by the command's
lock-only run.

Extra rules, finished
---------------------

The pair ran again, with ``patience = 3``, on the same copies of the GDS (sha256 beginning
``7afcfe710e60e683`` and ``d6602d8d31ee1459``, the release run's), ``-j 2`` each, started at the
beginning of the session that followed CI's refusal of 3672d74, beside the equivalence runs and two
CI runs of that session. Both ended with the drc item passed; the extra rules took 10,299 s (base)
and 10,292 s (ECO) on one thread at about 9.3 and 9.5 GB, and found no error::

    PASS  drc          3 of 3 items passed, 10974 s                    (base)
    PASS  drc          3 of 3 items passed, 10927 s                    (ECO)
    Number of DRC errors for maximum rule set: 0                       (each revision's extra rules)

The main deck again found no marker. With no marker anywhere, none lies inside an SRAM macro, so
R52's case does not arise on release 3.4, and R60's plan (the pair alone with its time, the GDS
shown equal to the release run's by checksum) is met. The SRAM macros are black boxes to the
command and are not checked inside.
