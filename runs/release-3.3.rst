Release 3.3
===========

Release 3.3 mends one status fault in the RTL and one gap in CI, and rebuilds both revisions
with them at 133.3 MHz in the outline of release 2.1. Every limit, budget, cycle count and target
is unchanged. Its layouts are runs 116 (base) and 117 (carrier pin ECO), built by ``make final
eco THREADS=8`` from the content of commit fd8cb89.

STATUS.BUSY while a first beat waits
------------------------------------

``STATUS.BUSY`` is high from a block's first beat until its readout ends (interface document,
"Register map"). The transform control set ``core_busy`` only when the input mapper started a
block, that is when it took a first beat out of its input register in its idle state, and cleared
it at every finish (an abort, a dropped block's end, a readout end). A first beat that had been
transferred at the port but waited in the mapper's registers did not hold it: an aborting first
beat waits there through the 512-cycle bank clear, and a first beat taken during a readout waits
there until the readout releases the banks. BUSY therefore read 0 from an abort to the end of
its bank clear, and on a read at the edge where a readout ended while the next first beat waited.

The input mapper now tells the transform control when it holds a first beat that it has not
started (``first_waiting``: in its input register and not consumed, or in its spare register),
and ``core_busy`` is set while it does and takes that value at a finish (commit 9b822be). The
testbench's ``status_busy`` test (commit c5976eb) reads ``STATUS`` back to back through an abort
and its bank clear (input A) and across a readout end with the next first beat waiting (input B,
twice, one ``reg_clk`` cycle apart so that every edge near the end is read). On the RTL of
f1f0765 it failed::

    BENCH FAIL cycle 93298: input A: STATUS 0x00000000 read at cycle 87085 (first beat + 8), BUSY 0 where 1 is due
    BENCH FAIL cycle 93298: input A: BUSY not 1 on 129 of 1537 reads, first beat + 8 to + 520
    BENCH FAIL cycle 99536: input B: STATUS 0x00000000 read at cycle 99467 (first beat + 5632), BUSY 0 where 1 is due
    BENCH FAIL cycle 99536: input B: BUSY not 1 on 1 of 1425 reads, first beat + 5632 to + 5632

With the fix it passes, as do the other eleven runs of ``tb/runs.txt`` and the unit tests. The
test judges BUSY from 2 cycles after a first beat to 2 cycles before the last link beat, and
requires 0 from 8 cycles after it. Its link beats have no model output and are checked only for
``sync_out_last`` on beat 1,889, so wrong link data in this test would not be seen.

Fast-corner hold in CI
----------------------

The final stage loads the slow corner alone and reads only the slow SPEF, so the hold figures of
its reports, which CI's flow gate judged, were slow-corner hold in the flow's view. No CI step
timed hold at the fast corner, where the block's worst hold lies, or in shift mode. The final
stage now keeps the fast-corner SPEF that it extracts beside the slow one, and ``make hold-fast``
times hold for each revision and mode in a layout session of its own (``flow/stages/hold_fast.tcl``):
the fast corner's Liberty alone, the mode's own constraints and the routed layout's fast-corner
parasitics (the ECO stage extracts both corners already). The flow gate reads the four reports and
fails on negative slack that ``signoff/pending`` does not list (continuous integration document,
"Flow gate").

On runs 116 and 117 the four sessions read +0.120 ns, and sign-off +0.1195 ns (functional) and
+0.1195 ns (shift), both on ``spare_111_flop`` into ``scan_lockup_1``. Run once on a bad input, a
copy of the shift constraints with a hold uncertainty of 0.25 ns in place of 0.05 ns, timed on run
116, the gate failed as it must::

    fast hold terrace_dft shift        -0.080 ns                                                    FAIL
    fast hold terrace_dft func         +0.120 ns                                                    PASS
    flow gate: 1 passed, 1 failed

The check self-test keeps two bad inputs for it (a report at -0.004 ns and one without its worst
slack), and both fail.

Runs 116 and 117
----------------

Runs 116 and 117 took 12 minutes on 8 threads. Global route left 2 gcell edges over capacity after
its first pass and 1 after repair, all with free tracks. The hold stage added 2,489 cells (2,176
in run 114). The ECO changed 0.18% of 108,638 instances. Final DEF sha256:
``fb0704c97d61e589`` (base), ``9006ec722b09c006`` (ECO); GDS: ``f2311b9ecd72e699`` (base),
``5aeaba0ce58f97ab`` (ECO).

================================  ==============  ==============
figure, at sign-off               run 114         run 116
================================  ==============  ==============
worst setup, functional, slow     +0.234 ns       +0.272 ns
worst hold, functional, fast      +0.128 ns       +0.1195 ns
worst hold, shift, fast           +0.128 ns       +0.1195 ns
power on the workload             76.90 mW        76.83 mW
clock power                       13.04 mW        12.98 mW
static IR drop                    0.31%           0.39%
cell area                         1.6608 mm2      1.6741 mm2
clock skew, sign-off's figure     0.428 ns        0.381 ns
================================  ==============  ==============

The worst setup path is weight memory W3's read (``A_DOUT[44]`` into ``read_data[44]``), whose
output registers are clocked 0.143 to 0.164 ns after it. The netlist differs from release 3.2's
only in the transform control's status logic and the mapper's new output, yet synthesis and
placement take another course from it, so area, hold cells and the routing figures move with the
layout. Sign-off counts 108,688 placed cells without fillers and decoupling cells, and 23,367
decoupling cells stand in the base. Release 3.2's record counted its cells in the layout
databases, and those databases were not kept, so the counts are not set side by side.

Sign-off and own checks
-----------------------

``make signoff THREADS=8 SIGNOFF_CORES=6`` on the working build (1 h 06 min, peak 10.8 GB in one
process) gave SIGNOFF PASS on ``terrace_dft`` (30 checks) and ``terrace_dft_eco`` (31 checks) at
the release bars. The ECO revision's frozen exceptions were written again for its new list of 105
changed cells. Its own checks stopped at the views' comparison of each revision. The stated window
of ``reg_clk`` in the integration notes was renewed for the new layouts, and the remaining own checks
were run one by one on the same build:

=====================================  ==================  ==================
own check                              base (run 116)      ECO (run 117)
=====================================  ==================  ==================
power sources                          pass                --
floorplan (40 rules)                   pass                pass
spares (21 rules)                      pass                pass
TopMetal2 spacing                      pass                pass
clock tree (34 rules)                  pass                pass
frozen exceptions, pin table           --                  pass
views' comparison                      FAIL (10.1 ps)      pass (2.8 ps)
views' read-back                       pass                pass
timing correlation                     pass                pass
gate enables                           pass                pass
scan shift, four-state outputs         pass                pass
=====================================  ==================  ==================

The base's views' comparison fails on one port: the slow model's clock-to-output arc of
``carrier_q[9]`` lies 10.1 ps above the block's own timing, over the tolerance of 10 ps. The
window of ``reg_clk`` and every other comparison pass. The cause was not taken apart (README,
"Open, or not run").

The correlation held the final stage to sign-off on both revisions: 12 of 12 worst slacks over
the registers within 10 ps and 148 of 148 listed paths on registers within 20 ps, with two paths
into output ports tabled. The views' read-back leaves 0.107 ns of hold at the worst port at the
fast corner in both revisions.

The clock tree check gave insertion delay 2.608 and 1.088 ns and skew 0.460 and 0.216 ns at the
slow and fast corner, bank read offsets 0.320 to 0.391 ns (slow) and 0.119 to 0.156 ns (fast), and
weight read offsets 0.138 to 0.194 ns (slow) and 0.057 to 0.080 ns (fast); the ECO revision's
figures lie within 5 ps. The seed check (``make seed-check`` in a clone of fd8cb89) passed: seeds
1, 2 and 3 leave 1, 12 and 1 gcell edges over capacity after repair (2, 11 and 1 after the first
route), regions at most 66.9%.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_CORES=6`` from a clean clone of 4bba1da, with ``build`` a link
to an empty folder and the machine to itself, ran for 1 h 49 min 32 s (peak 11.3 GB in one
process). It rebuilt both revisions with the DEF and GDS checksums above, gave SIGNOFF PASS on
``terrace_dft`` (30 checks) and ``terrace_dft_eco`` (31 checks) at the release bars, and ran
every own check of both revisions. Every one passed except the base's views' comparison, again
on ``carrier_q[9]`` at 10.1 ps, so the run exited with status 2::

    own checks: failed: views-compare
    own checks of the ECO revision: all passed

Not run
-------

The kit's extra DRC rules and its density rules have not run on the GDS of runs 116 and 117.
