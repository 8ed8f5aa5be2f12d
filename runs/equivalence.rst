Equivalence of the netlists and CI from a clean clone
=====================================================

The first job compared the synthesized netlist with the RTL reference under ``golden_x: free`` and
no reset. It gave no answer after 6 minutes:

::

    diagnosis: suspect: u_transform_control/pass_shift[0]$_DFF_PP0_ (sg13g2_dfrbpq_1) net at its data
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the
    reset, which may be reg_rst_n=0, rst_n=0

The two points that differed rest on an open net of the reference, the read of ``scale`` in
``rtl/transform_control.sv`` that can pass the end of its 12 entries (SV-276 in the synthesis log,
line 275 at commit a9678fd). Simulation gives x there and the netlist a value of its own. The job now
lets an x of the reference take any value (``golden_x: dont_care``) and names both resets, and the
proof took 2 minutes 20 seconds. With 16 entries in that table the x, and with it ``dont_care``, can
go.

The same job on the netlist of ``5_route.def`` ran out of its 1,200 s budget with 144 compare points
undecided, all on the sums of the wide butterfly (``u_radix[0].u_unit.u_wide_butterfly.cosine_sum[1]``
from bit 13). The repairs of layout resize, buffer and restructure those adders, so the inner stages
of synthesis no longer guide the search there. A second try with the synthesized netlist added to
the hints left 127 points open after 900 s. Between the synthesized and the routed netlist, where
the registers keep their names, the proof took 8 seconds.

Fix
---

``make equivalence`` proves the synthesized netlist equal to the RTL and the layout netlist equal to
the synthesized one, so the layout netlist equals the RTL. The layout netlist is ``6_final.v`` once the
final stage exists and is written from ``5_route.def`` before. The 116 input diodes in
``6_final.v`` only load their nets, and the checker leaves them out. The check of the fault target swaps
``A1`` and ``B1`` of the first ``sg13g2_a22oi_1`` in the register file, and both jobs name that gate:

::

    diagnosis: suspect: u_register_file/_0489_ (sg13g2_a22oi_1) net u_register_file/_0086_, should be
    the golden's u_register_file/_0086_; a change here can mend all
    Verdict: NOT-EQUIVALENT (exit 1)

=================================  ======================  ====================  ========
job                                candidate               verdict               wall s
=================================  ======================  ====================  ========
RTL, x free, no reset              ``1_synth.v``           no answer (2)         365
RTL, x don't care, resets          ``1_synth.v``           equivalent (0)        141
RTL, x don't care, resets          netlist of 5_route      no answer (2)         1,193
same, synthesized netlist as hint  netlist of 5_route      no answer (2)         895
``1_synth.v``                      netlist of 5_route      equivalent (0)        8
``1_synth.v``                      altered routed netlist  not equivalent (1)    10
=================================  ======================  ====================  ========

CI from a clean clone
---------------------

``bash .ci/run`` ran in a fresh clone of commit 59fd5e9, with the CI files of this change copied in
and ``HOME`` empty, on 8 threads while other sessions loaded the machine (load average 10 to 20). It
took 12 minutes 18 seconds:

================  ================================================  ======  ======
step              command                                           wall s  result
================  ================================================  ======  ======
bank-map          ``model/check_bank_map.py``                       1       PASS
model-selftest    ``model/selftest.py``                             1       PASS
signoff           lock, design, bench                               31      PASS
flow              ``make final``                                    135     PASS
flow-gate         reports and DEF of ``6_final``                    142     PASS
signoff-early     ``--early build/terrace_dft/3_place.def``         82      PASS
equivalence       RTL with ``1_synth.v``, that with ``6_final.v``   183     PASS
floorplan         ``check-floorplan`` on ``6_final.def``            21      PASS
checks-selftest   ``check-selftest``                                120     PASS
scan-sim          ``scan-sim`` on ``6_final.def``                   13      PASS
x-check           ``x-check`` on ``6_final.def``                    9       PASS
================  ================================================  ======  ======

An earlier run on commit a9678fd failed scan-sim and x-check in 0 s each with ``no DEF found
(SCAN_DEF=)``. ``tests/scan/scan.mk`` exports ``SCAN_DEF`` as found when make starts, which in a clean
clone is before any stage exists, and the empty value reaches the later make calls. CI now passes the
DEF of the last stage to both.

The flow gate reported 0 router, antenna and wiring faults, 12 legal macros, no unconnected supply
pin, 104,956 routed nets and none unrouted, and no unmatched constraint or unconstrained endpoint in
either mode. ``check_power_grid`` on the two supply nets takes most of its time. Setup in the
flow's view, where ``scan_en`` is a functional input, was -3.295 ns (TNS -6,403 ns) and is not
judged. Not checked by CI: glitches on clocks and resets and the ``clk`` to ``reg_clk`` crossings in
the equivalence proof, the test mode in that proof (``scan_en`` and ``test_mode`` are held low), and
the sign-off checks beyond lock, design, bench and the early run.

The flow gate was tried once on an altered copy of the routed DEF and its reports, with a bank moved
onto its neighbour, the wires of one net removed, one cell's ``VDD`` pin taken off its net, both
``scan_out`` budgets renamed to ``scan_outx*``, a router marker and a setup WNS of -0.123 ns. It
failed the macro, supply pin, routing, constraint (2 unmatched, 16 unconstrained endpoints), drc and
setup items, and passed the setup item once ``signoff/pending`` listed
``terrace_dft:slack:setup/func/*``. ``check_placement`` and ``check_power_grid`` passed that copy,
since neither looks at macro overlaps or at a pin that is on no net.
