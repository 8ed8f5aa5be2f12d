Synthesis constraints
=====================

The first synthesis read the flow's constraints, which leave ``scan_en`` and ``test_mode`` free with
a functional input budget of 3.2 ns. Synthesis then spent its effort on the paths from ``test_mode``
through the reset multiplexers of the synchronizers, which no functional transfer uses:

::

    Note: [FLOW-046] the latest path runs from test_mode to
    u_transform_control/register_alive_copy[0]$_DFF_PP0_/D

and the placed design missed the clock by 0.56 ns in the 7-point butterfly, whose sine sums were
left as 37 gate levels:

::

    u_radix[0].u_unit/u_wide_butterfly/sine_sum[3][31]$_DFF_P_/D    7.38    7.94   -0.56 (VIOLATED)

Synthesis now reads the functional constraints, in which case analysis holds both test pins low. The
synthesis tool keeps the logic behind a pin under case analysis, so the reset bypass for scan shift
stays in the netlist, and only the timing of the test paths is cut. The three builds below used the
same RTL and were placed with the same scripts.

==================================  =================  =======  =======
synthesis constraints and effort    synthesized cells  WNS ns   TNS ns
==================================  =================  =======  =======
flow constraints, medium            88,648             -0.413   -1.839
flow constraints, high              87,137             -0.213   -0.839
functional constraints, medium      88,928             -0.145   -0.154
==================================  =================  =======  =======

Medium effort with the functional constraints was kept, since it placed best and synthesizes in
15 s against 2 minutes at high effort. The remaining miss was on the link output's
``can_issue`` flag, which the placement repair of runs 4 and 5 meets.
