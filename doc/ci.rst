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

Every step runs, also after a failure, so that one run shows every fault. Each prints one line with
its time and PASS or FAIL, a failed step also prints the end of its log, and the last line is
``N passed, M failed``. ``make ci`` exits non-zero when a step fails. The logs are in ``build/ci``.
Release 1.1 added the last five steps of the table, for the spare cells and the CSI change, so
``make ci`` has 21. A run of ``.ci/run`` from a clean clone of commit aad2120, with an empty
``HOME`` and no other environment than ``PATH``, passed all 21 steps in 2,052 s (about 34 minutes)
on 8 threads, while the release run and two DRC runs shared the 15-core machine; the self-test of
the layout checks took 386 s of it, and the three equivalence steps 205 s, 178 s and 191 s. The run
of release 1.0 (commit b9558ca, 16 steps) took 1,147 s with the machine to itself.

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
                    --only lock,design,bench,coverage,mutants``    PARTIAL
flow                ``make final`` (``make route`` with a          exit 0
                    Makefile that has no final stage)
flow-gate           ``make flow-gate``                             every item below passes
signoff-early       ``signoff run ... --early                      the verdict is PASS, OPEN or
                    build/terrace_dft/3_place.def``                PARTIAL
equivalence         ``make equivalence``                           both netlists proved equal
floorplan           ``make check-floorplan`` on the last DEF,      every rule passes
                    with ``3_place.def`` and ``2_floorplan.def``
                    for utilization
checks-selftest     ``make check-selftest``                        every altered layout is caught
scan-sim            ``make scan-sim``                              every chain shifts its pattern
x-check             ``make x-check``                               control outputs known after reset
eco                 ``make eco``                                   exit 0
eco-floorplan       ``make check-floorplan`` on the ECO DEF with   every rule passes, carrier pins south
                    ``--carrier-edge=south``
eco-equivalence     ``make equivalence`` on the ECO netlist        both netlists proved equal
spares              ``make check-spares`` on the last DEF          every rule passes
csi-bench           ``make csi-source``, then ``signoff run        the verdict is PASS, OPEN or
                    signoff/terrace_dft_csi.toml --only            PARTIAL
                    design,bench``
csi                 ``make csi``                                   exit 0
csi-flow-gate       ``scripts/ci_flow_gate.py`` on the reports     every item of the flow gate passes
                    and DEF in ``build/terrace_dft_csi``, with
                    the modes of ``signoff/terrace_dft_csi.toml``
csi-equivalence     ``make csi-synth``, then ``make equivalence``  both netlists proved equal
                    of the CSI fix against the patched RTL
==================  =============================================  ===================================

``CI_FLOW`` and ``CI_STAGE`` select the last stage (``final`` and ``6_final`` by default).

The steps of release 1.1 cover the base and the CSI fix on it. The spare check holds the last DEF's
clusters to the specification ("Layout checks", section "Spare check"). ``csi-bench`` builds the
patched copy of the sources and runs sign-off's design and bench checks on it, so the bench with the
CSI checks runs on the patched RTL. ``csi`` runs the fix on the routed base, and ``csi-flow-gate``
judges its reports and database as ``flow-gate`` judges the flow's, with the OpenROAD logs in
``build/ci/csi``. CI does not build ``terrace_dft_eco_csi``, which is left to ``make signoff``.

Flow gate
---------

``make flow-gate`` runs ``scripts/ci_flow_gate.py``, which reads the reports of the last stage in
``build/terrace_dft/reports`` and opens its DEF in OpenROAD (``scripts/ci_flow_gate.tcl``), once for
each mode of ``signoff/terrace_dft.toml``. A report that is missing or cannot be parsed fails its
item. The OpenROAD logs are in ``build/ci``.

==========================  ======================================  ================================
item                        source                                  fails on
==========================  ======================================  ================================
timing func setup, hold     ``<stage>_timing.rpt``                  negative slack not in
                                                                    ``signoff/pending``
timing flow hold            ``<stage>_timing_flow.rpt``             negative slack not in
                                                                    ``signoff/pending``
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
``terrace_dft:slack:setup/func/*``.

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

The jobs, their logs and the verdicts with their assumptions are in ``build/equivalence``.

The CSI fix changes the function, so ``csi-equivalence`` proves it against the patched RTL in the
same two steps: the patched copy's RTL (``build/terrace_dft_csi/src``) against its own synthesis,
``build/terrace_dft_csi/1_synth.v``, and that netlist against the fix's
``build/terrace_dft_csi/6_final.v``. Its jobs work in ``build/equivalence-csi``.
