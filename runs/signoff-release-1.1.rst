Sign-off of release 1.1
=======================

The whole sign-off ran on the four revisions of release 1.1: run 36 (``terrace_dft``), run 37
(``terrace_dft_eco``), run 39 (``terrace_dft_csi``) and run 40 (``terrace_dft_eco_csi``), two at a
time with six cores each on the 15-core machine, about 20 minutes a run.

First runs
----------

The first runs, on run 35 and its ECO, failed parasitics, gate simulation, equivalence, structure,
crossings, power and IR drop, all because each spare tie net had its tie cell's name (record "Spare
cells and decoupling cells")::

    ERROR gatesim      12 of 13 items passed, 769 s
            error final/build: yosys exited with 1: .../layout/final.v:145666: ERROR: Cannot add cell
            `\spare_0_tie_0' because a signal with the same name was already created

On runs 36 and 37 the base passed every check, and the ECO every check but one::

    FAIL  frozen       5 of 6 items passed, 531 s
            fail listed: 25 frozen.except names that match no change: decap_33, decap_34, decap_35,
            decap_36, decap_37 and 20 more

The ECO stage had slid 25 decoupling cells along their rows under the new south-edge pins and listed
them; sign-off counts no decoupling cell, so their exceptions matched nothing. The generator now
leaves them out (82 exceptions), and the frozen check alone then passed (6 of 6). The first runs of
the CSI revisions (runs 39 and 40 as first built) failed the electrical check on the fanout of the
condition's driver, which the fix's gates now keep at five (record "CSI fix in metal").

Base and ECO
------------

The base, run 36, on the build of commit 0e880b8::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  slack        42 of 42 items passed, 292 s
    PASS  power        4 of 4 items passed, 533 s
    PASS  clocks       13 of 13 items passed, 537 s
    PASS  rtl          7 of 7 items passed, 792 s
    PASS  lvs          11 of 11 items passed, 832 s
    PASS  routing      6 of 6 items passed, 900 s
    PASS  drc          3 of 3 items passed, 969 s
    PASS  gatesim      24 of 24 items passed, 974 s
    PASS  ir           2 of 2 items passed, 1043 s
    PASS  mutants      2 of 2 items passed, 1114 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS terrace_dft: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed against the figures of release 1.0 in ``runs/signoff.csv``, since no
recorded figure moved by 2% or more (of the period, for a slack).

======================================  ===================  ===================  ===================
figure                                  run 30 (1.0)         run 36               run 37 (ECO)
======================================  ===================  ===================  ===================
setup slack, slow corner                +0.391 ns            +0.391 ns            +0.227 ns
hold slack (shift, fast corner)         +0.030 ns            +0.061 ns            +0.061 ns
hold slack (functional, fast corner)    +0.106 ns            +0.102 ns            +0.101 ns
clock latency, skew                     see "Sign-off of     1.98 ns, 0.22 ns     1.98 ns, 0.22 ns
                                        the upright pairs"
placed cells (no fill or decap)         103,018              104,646              104,618
cell area                               1.615 mm2            1.626 mm2            1.626 mm2
power (workload run)                    95.5 mW              94.4 mW              94.3 mW
static IR drop                          0.33%                0.39%                0.39%
DRC markers, router violations          0, 0                 0, 0                 0, 0
mutants caught                          28 of 30, 19 of 20   28 of 30, 19 of 20   28 of 30, 19 of 20
ECO: cells added, removed               52, 98               --                   54, 82
======================================  ===================  ===================  ===================

The decoupling cells (0.274 mm2) are not in the cell area, which sign-off counts without fill, decap
or tap cells; the spare cells (18,100 um2) are. The ECO's setup slack is that of ``carrier_ready``
into its registers at the 4.0 ns budget. Static IR drop is measured with the supply fed at the 39
points of each rail in ``[power]``; dynamic drop, which the decoupling cells are for, is not
analysed.

CSI revisions
-------------

Runs 39 and 40 as first built failed the electrical check on the fanout of the condition's driver.
After the fix, a sign-off run of each was cut off by a stop of the machine before its verdict; by
then both had passed the checks that had finished, electrical, frozen, slack and power among them,
and their logs went with the stop. The sign-off of both CSI revisions after the fix is that of the
release run, record "Release run of release 1.1".

Recorded runs
-------------

The figures of ``runs/signoff.csv`` for release 1.1 come from four whole sign-off runs with
``--record`` on the build of commit 0f40c25, which rebuilt runs 36, 37, 39 and 40 from their
unchanged inputs (the flow's figures were those of the runs table). They ran two at a time with six
cores each on the 15-core machine, about 20 minutes a run (1,254 s for the base). Each gave SIGNOFF
PASS, with the record check not applicable since the run wrote the figures:

======================================  ==============  ==============  ===============  =================
figure                                  run 36          run 37 (ECO)    run 39 (CSI)     run 40 (ECO CSI)
======================================  ==============  ==============  ===============  =================
checks passed                           29              30              30               30
setup slack, slow corner                +0.391 ns       +0.227 ns       +0.391 ns        +0.226 ns
hold slack, shift, fast corner          +0.061 ns       +0.061 ns       +0.061 ns        +0.061 ns
hold slack, functional, fast corner     +0.102 ns       +0.101 ns       +0.102 ns        +0.101 ns
clock latency, skew                     1.98, 0.22 ns   1.98, 0.22 ns   1.98, 0.22 ns    1.98, 0.22 ns
synthesized cells                       90,249          90,249          90,647           90,647
placed cells (no fill or decap)         104,646         104,618         104,646          104,618
cell area                               1.626 mm2       1.626 mm2       1.626 mm2        1.626 mm2
power (workload run)                    94.4 mW         94.3 mW         94.4 mW          94.3 mW
static IR drop                          0.39%           0.39%           0.39%            0.39%
DRC markers, router violations          0, 0            0, 0            0, 0             0, 0
frozen: cells added, removed, resized,  --              54, 82, 0, 0    0, 0, 0, 0       0, 0, 0, 0
moved (against)                                         (run 36)        (run 36)         (run 37)
frozen: nets rerouted                   --              148             35               35
======================================  ==============  ==============  ===============  =================

The synthesized cell count of the CSI revisions is that of the patched RTL, which sign-off's
equivalence check compares with the CSI netlist; the layout holds the base's cells. Both CSI runs
passed the frozen check on every key (``base_layers``, ``placement``, ``clock_tree``, ``ports``,
``pins``, ``pin_order``, ``outline``, 0 changes each) and the electrical check that the first fix
had failed.
