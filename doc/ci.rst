Continuous integration
======================

Every change to ``terrace_dft`` is checked by ``make ci``, which builds the block from the RTL to the
final layout at full size and judges it. CI runs ``bash .ci/run`` in a fresh clone, where ``build``
is a plain folder. The script gives an empty or unwritable ``HOME`` a scratch folder, installs the
Debian packages it calls when they are missing, checks for the kit, the flow platform and NumPy, and
runs ``make ci``. The design programs, Verilator and the sign-off command are part of the
machine. ``make ci-programs`` checks for them and for OpenROAD, Python, ``sha256sum``, ``awk`` and
``timeout``, and stops the run when one is missing.

Steps
-----

``make ci`` has 18 steps in five lanes. The steps of a lane run one after another, and the lanes run
side by side, each started when the results it reads exist. A lane never waits for the verdict of
another, so every step runs, also after a failure, and one run shows every fault.

===========  ================================================  ==================  ================
lane         steps                                             starts              threads
===========  ================================================  ==================  ================
function     bank-map, model-selftest, unit, bench, signoff    at once             4
build        flow, then eco                                    at once             8 (``THREADS``)
self-test    checks-selftest                                   when flow ends      1
layout       hold-fast, flow-gate, signoff-early, floorplan,   when eco ends       4
             eco-floorplan, spares
proof        equivalence, eco-equivalence, scan-sim, x-check   when the layout     4
                                                               lane and the
                                                               self-test end
===========  ================================================  ==================  ================

The function lane reads only the sources and writes ``build/unitrun``, ``build/tb`` and
``build/signoff-ci``. The later steps read what the flow and the ECO wrote, each writes logs or a
work folder of its own, and the two that share ``build/scan`` (scan-sim and x-check) run in one
lane, so no two steps write the same file at once. The lanes beside the flow or the ECO are held to
``CI_LANE_THREADS`` (4) through ``-j`` of the sign-off command, ``THREADS`` of the equivalence jobs
and ``FLOW_GATE_THREADS`` (2 for each of its two sessions), so the programs are given no more than
13 threads at once on the 15 cores of the machine.

The proof lane waits for the layout lane and the self-test, so that the equivalence checker runs
beside nothing but the end of the function lane, if that has not ended: its search takes another
course where memory or processors are short (section "Equivalence").

The ECO step is run with ``make -o build/terrace_dft/6_final.odb``, so it takes the base as the
flow left it. Without that option its make would check the digests of the base stages again, and
would rebuild a failed base stage while the self-test reads the base.

Each step writes its log to ``build/ci/<step>.log`` and its result line to ``<step>.result``
beside it. When every lane has ended, the lines are printed in the order of the table below, each
with its time and PASS or FAIL. The last 25 lines of each failed step's log follow, the first
failed step's last, so that the end of the run's output shows its first fault. A step that left no
result counts as failed. The last lines give the total time and ``N passed, M failed`` with the
names of the failed steps, and ``make ci`` exits non-zero when a step failed.

==================  =============================================  ===================================
step                command                                        passes when
==================  =============================================  ===================================
bank-map            ``python3 model/check_bank_map.py``            exit 0
model-selftest      ``python3 model/selftest.py``                  exit 0
unit                ``make unit``                                  every unit run passes
bench               ``sh tb/run.sh`` (``BENCH_WORK=build/tb``)     the bench builds under Verilator
                                                                   and every run of ``tb/runs.txt``
                                                                   passes, the clock-gate checks
                                                                   included
signoff             ``signoff run signoff/terrace_dft.toml         the verdict is PASS, OPEN or
                    --only lock,design,bench,coverage,mutants      PARTIAL
                    -j 4``
flow                ``make final`` (``make route`` with a          exit 0
                    Makefile that has no final stage)
checks-selftest     ``make check-selftest``                        every altered layout is caught
eco                 ``make eco -o build/terrace_dft/6_final.odb``  exit 0
hold-fast           ``make hold-fast HOLD_THREADS=4`` with both    every session writes its report
                    final databases as the flow left them
flow-gate           ``make flow-gate``                             every item below passes
signoff-early       ``signoff run ... --early                      the verdict is PASS, OPEN or
                    build/terrace_dft/3_place.def -j 4``           PARTIAL
floorplan           ``make check-floorplan`` on the last DEF,      every rule passes
                    with ``3_place.def`` and ``2_floorplan.def``
                    for utilization
eco-floorplan       ``make check-floorplan`` on the ECO DEF with   every rule passes, carrier pins south
                    ``--carrier-edge=south``
spares              ``make check-spares`` on the last DEF          every rule passes
equivalence         ``make equivalence THREADS=4``                 both netlists proved equal
eco-equivalence     ``make equivalence`` on the ECO netlist, in    the ECO netlist proved equal to
                    ``build/equivalence-eco``, with the RTL        ``1_synth.v``, and the RTL job of
                    job's verdict read from ``build/equivalence``  ``equivalence`` passed on the same
                                                                   inputs
scan-sim            ``make scan-sim``                              every chain shifts its pattern
x-check             ``make x-check``                               control outputs known after reset
==================  =============================================  ===================================

``CI_FLOW`` and ``CI_STAGE`` select the last stage (``final`` and ``6_final`` by default). The spare
check holds the last DEF's clusters to the specification ("Layout checks", section "Spare check").
The CSI rule is checked by the bench, whose ``fullscale`` run compares every carrier's CSI with the
model, and by the equivalence proofs of both revisions against the RTL.

Release 1.1 ran its 21 steps one after another, four of them for the metal-only CSI revision. A run
of ``.ci/run`` from a clean clone of commit aad2120 passed them in 2,052 s while the release run and
two DRC runs shared the machine. That CSI revision was built by release 1.1 at its commit (aad2120)
and is no longer in the tree.

With the lanes, a run of ``.ci/run`` from a clean clone of commit 2e050f2, with an empty ``HOME``
and no other environment than ``PATH``, took 587 s while other work shared the machine. Its longest
path was the build lane and the proof lane: the flow took 142 s, the ECO 53 s, and the two
equivalence steps 192 s and 181 s. The self-test took 407 s after the flow, and the steps of the
function lane 502 s together, 369 s of them in the sign-off step. The processes of the run held at most 6.3 GB, sampled
every five seconds. In that run every step passed but ``unit``, whose equalizer testbench still
expected the CSI of release 1.0.

On release 2.0, a run from a clean clone of commit 1fb0d8e with the machine to itself took 483 s
and failed only ``checks-selftest``, whose good input met the starting utilization that
``signoff/pending`` holds open ("Layout checks", section "Self-test"). After that fix, a run from a
clean clone of commit 254d3a6, with an empty ``HOME`` and the machine to itself, passed all 17
steps in 498 s: the flow took 115 s, the ECO 25 s, the two equivalence steps 172 s and 171 s, the
self-test 332 s and the sign-off step 284 s.

On release 2.1, a run from a clean clone of commit f7645a4, with an empty ``HOME``, no other
environment than ``PATH`` and the machine to itself, passed all 17 steps in 531 s: the flow took
136 s, the ECO 28 s, the two equivalence steps 177 s and 175 s, the self-test 374 s (64 cases) and
the sign-off step 314 s. The unit step runs nine unit tests, the core reset test among them, in 11 s.

On release 3.0, a run from a clean clone of commit 56f288c, with an empty ``HOME`` and the release
run of the same commit beside it on the machine, passed all 17 steps in 902 s: the flow took 202 s,
the ECO 62 s, the two equivalence steps 229 s and 276 s, the self-test 567 s and the sign-off step
522 s. The unit step now runs 20 unit tests, the reset tests from an unknown and from a random start
among them, in 209 s. With the wide butterfly split at bit 14 (commit 1421923), the equivalence step
failed: its proof of the synthesized netlist against the RTL ended undecided at its budget of 1,800
s, where the proof of the release takes under four minutes.

On release 3.1, a run from a clean clone of commit 81d6600, with an empty ``HOME`` and the release
run of the same commit beside it, passed all 17 steps in 1,083 s: the flow took 238 s, the ECO 81
s, the two equivalence steps 248 s and 332 s, the self-test 710 s (with the seed check's four
cases) and the sign-off step 636 s, the bench's rounding run among its twelve.

On release 3.2's layouts, a run from a clean clone of commit b94bce5, with an empty ``HOME`` and the
kit's extra-rule runs on the GDS of runs 114 and 115 beside it, passed all 17 steps in 1,046 s: the
flow took 445 s, now with the layout extracted by OpenROAD in the route, hold and final stages, the
ECO 167 s, the two equivalence steps 208 s and 204 s, the self-test 523 s (with the correlation
check's five cases) and the sign-off step 451 s. Its flow gave the final DEFs and GDS of runs 114
and 115 byte for byte.

On release 3.3's layouts, a run from a clean clone of commit 7631c01, with an empty ``HOME``, no
other environment than ``PATH`` and the own checks of the base revision beside it, passed all 18
steps in 1,186 s: the flow took 509 s, the ECO 196 s, the fast-corner hold sessions 16 s, the two
equivalence steps 229 s and 223 s, the self-test 675 s and the sign-off step 527 s. Its flow gave
the final DEFs and GDS of runs 116 and 117 byte for byte, and its processes held at most 2.2 GB in
any one process.

On release 3.4's layouts, a run from a clean clone of commit dc613fb, with an empty ``HOME``, no
other environment than ``PATH``, at low priority beside the release run and the seed check,
passed all 18 steps in 1,110 s: the flow took 418 s, the ECO 219 s, the fast-corner hold sessions
18 s, the two equivalence steps 219 s and 228 s, the self-test 641 s and the sign-off step 515 s.
Its flow gave the final DEFs and GDS of runs 120 and 122 byte for byte, and its processes held at
most 2.2 GB in any one process.

With the ECO proof step reading the RTL job's verdict (section "Equivalence"), a run from a clean
clone of commit e03ddb5, with an empty ``HOME``, no other environment than ``PATH`` and the kit's
extra-rule runs on release 3.4's GDS beside it, passed all 18 steps in 1,174 s: the flow took
577 s, the ECO 185 s, the fast-corner hold sessions 15 s, the equivalence step 215 s, the ECO's
equivalence step 22 s, the self-test 586 s and the sign-off step 487 s. Its flow gave the final
DEFs and GDS of runs 120 and 122 byte for byte.
A run from a clean clone of commit 3672d74, in the same way with the machine otherwise idle,
passed all 18 steps in 1,136 s (the ECO's equivalence step 17 s) with the same DEFs and GDS.
CI's own run of 3672d74 failed the two equivalence steps: the RTL job ended undecided at 1,800 s
(section "Equivalence").

With the proof lane after the layout lane and up to three runs of each equivalence job, a run from
a clean clone of commit f5ad49f, with an empty ``HOME`` and no other environment than ``PATH``,
beside the kit's extra-rule DRC runs of both revisions, passed all 18 steps in 1,515 s: the flow
took 566 s, the ECO 288 s, the equivalence step 166 s (the RTL job one run of 148 s, its guided part
ended at 133 s, with 67.8 GB of disk and 28.3 GB of memory free and no memory limit), the ECO's
equivalence step 19 s, the self-test 723 s and the sign-off step 574 s. Its processes held at most
3.9 GB resident together (sampled every five seconds), and its flow gave the final DEFs and GDS of
runs 120 and 122 byte for byte. A run from a clean clone of commit fe75611, in the same way,
passed all 18 steps in 1,235 s (the RTL job one run of 126 s) with the same DEFs and GDS.

Flow gate
---------

``make flow-gate`` runs ``scripts/ci_flow_gate.py``, which reads the reports of the last stage in
``build/terrace_dft/reports`` and opens its DEF in OpenROAD (``scripts/ci_flow_gate.tcl``), once for
each mode of ``signoff/terrace_dft.toml``. The final stage times only the slow corner, so hold at
the fast corner, where the block's worst hold lies, is timed by ``make hold-fast``: one layout
session for each revision and mode (``flow/stages/hold_fast.tcl``), with the fast corner's Liberty
alone, the mode's own constraints and the fast-corner parasitics that the final stage and the ECO
stage extracted from the routed layout, as sign-off times them. Its reports are
``6_final_hold_fast_func.rpt`` and ``6_final_hold_fast_shift.rpt`` in the reports folder of each
revision. The sessions run side by side with ``FLOW_GATE_THREADS``
threads each (2). A report that is missing or cannot be parsed fails its item. The OpenROAD logs are
in ``build/ci``.

==========================  ======================================  ================================
item                        source                                  fails on
==========================  ======================================  ================================
timing func setup, hold     ``<stage>_timing.rpt``                  negative slack not in
                                                                    ``signoff/pending``
timing flow hold            ``<stage>_timing_flow.rpt``             negative slack not in
                                                                    ``signoff/pending``
fast hold, both revisions   ``6_final_hold_fast_<mode>.rpt`` of     negative slack not in
and modes                   each revision                           ``signoff/pending``
router drc                  ``<stage>_drc.rpt``                     any marker
router, antenna, wiring     ``6_final_layout.rpt``                  a count above zero
constraints matched         the mode's SDC read on the DEF          a name that matches nothing
endpoints constrained       ``check_setup`` in each mode            an unconstrained endpoint
macros legal                the DEF                                 a macro unplaced, off the
                                                                    manufacturing grid, outside the
                                                                    die or overlapping another
placement legal             ``check_placement``                     any fault
supply pins connected       the DEF                                 a supply pin on no net or on a
                                                                    net of the other kind
supply net                  ``check_power_grid``                    a net with no pin, no wires or
                                                                    unconnected shapes
nets routed                 the DEF                                 a net of two pins or more
                                                                    without wires
==========================  ======================================  ================================

Setup in the flow's view is printed and not judged, because that view times ``scan_en`` as a
functional input within one ``clk`` period. Slack is waived only by a row of ``signoff/pending``
whose key matches ``terrace_dft:slack:setup/func/slow_1p08V_125C`` (or ``hold/...``), such as
``terrace_dft:slack:setup/func/*``, and fast-corner hold by one that matches
``terrace_dft:slack:hold/shift/fast_1p32V_m40C`` or ``terrace_dft_eco:slack:hold/func/fast_1p32V_m40C``.
The check self-test gives the fast-hold items a report at -0.004 ns and one without its worst slack,
and both must fail.

Equivalence
-----------

The synthesized netlist is proved equal to the RTL, and the netlist of the last layout stage equal
to the synthesized one, so the layout netlist equals the RTL. A direct proof of the routed netlist
against the RTL left the adders of the wide butterfly undecided after 20 minutes, because the
repairs of layout change their structure, while the proof between two netlists takes seconds
(run record "Equivalence of the netlists and CI from a clean clone"). Both are proved in the functional mode (``scan_en`` and ``test_mode``
low) after reset, with ``scan_out`` left out and the SRAMs compared at their pins. Glitches on clocks
and resets and the crossings between ``clk`` and ``reg_clk`` are not checked. The job settings are
listed in the tool reference ("Tools").

=====================  ==============================================  ================
target                 what is compared                                typical time
=====================  ==============================================  ================
``equivalence``        RTL with ``1_synth.v``, then ``1_synth.v``      3 minutes
                       with ``6_final.v`` (or the netlist of
                       ``5_route.def``)
``equivalence-fault``  ``1_synth.v`` with a copy of the layout         10 seconds
                       netlist in which the inputs ``A1`` and ``B1``
                       of one ``sg13g2_a22oi_1`` in the register file
                       are swapped, which must fail
=====================  ==============================================  ================

The jobs, their logs and the verdicts with their assumptions are in ``build/equivalence``, and those
of the ECO revision's proof in ``build/equivalence-eco``.

The ECO revision is laid out from the base's ``1_synth.v``, so its proof against the RTL is the
base's RTL job followed by its own layout job. CI's ``eco-equivalence`` step therefore runs the layout
job alone and reads the RTL job's verdict from ``build/equivalence`` (``EQUIVALENCE_RTL_FROM``), which
the ``equivalence`` step wrote earlier in the same lane. Each step writes ``inputs.sha256`` into its
work folder before its jobs start: the checksums of every RTL file and of the synthesized netlist,
and the job's clocks, resets, constants and removed ports. The verdict read counts only where that
file equals the step's own and the verdict is EQUIVALENT with exit 0; a missing folder, other inputs
or any other verdict fail the step. Each case was seen to fail on the working build of release 3.4:
the folder of a job cut off at a 30 s budget (INCONCLUSIVE, exit 2), a folder that does not exist,
and a copy of ``1_synth.v`` with one comment line added.

A job that does not pass prints, below its verdict, what the checker's report says of it: how it
ended and why, whether the synthesis stages served as hints, its restarts, its wall and processor
time and peak memory, and the first lines of its diagnosis.

The checker's search is not repeatable, and the RTL job can end undecided on inputs that it proves
in other runs. The search is first guided by the inner stages of synthesis; where that guided part
has not ended within its share of the budget (about three quarters of it), the rest of the run goes
on without it and leaves thousands of compare points open. Two runs in CI ended so at the old single
budget of 1,800 s (commits ec8ddb9 and 3672d74), the first with 7,359 points open, the figure that a
run cut off at 120 s leaves. The same stall was brought about here by a work folder on a file system
with 300 MB free (three runs of three; 600 MB and more passed) and by a memory budget of 3 GB, and a
memory limit of 2.5 GB made the checker leave the guided part out from the start. Memory limits of 4
and 8 GB, one of 16 GB with 13 GB taken by another process, 6.5 GB of file cache in the same control
group, limits on address space and open files, an empty environment and one thread did not stall it.
What the two CI runs met is not known, since their folders were not kept (record "Undecided
proofs of the RTL", beside the tool reference). Against it:

* the proof lane runs after the layout lane and the self-test, beside nothing of the build;
* a job that ends undecided starts again from the beginning, up to three runs of 600 s each, and
  only a proof of equality passes; a difference ends it at once;
* each run's line (printed below the job's) gives its verdict, its time, whether the guided part
  ended, and the free disk, the available memory, the control group's memory limit and use, the
  load and the cores that it found when it started; a failed job repeats them with the checker's
  report at the end of the step's log, where the end of CI's output shows them.

The guided part ended after 124 to 142 s on four threads (eleven runs here) and after 362 s on one
(two runs), inside its share of a 600 s run. A job with a 30 s budget and two runs was seen to fail
with both lines printed, and the fault job to end at its first run.
