Timing correlation
==================

Release 3.1's documents put a wide butterfly path of run 85 at +0.022 ns in the layout stages and at
+0.404 ns at sign-off, and gave the kit's cell Liberty (revision 0.1.4, read by the stages up to
routing) against the flow platform's (revision 0.1.3, read by sign-off) as the cause, without a run
that showed it. This record takes the difference apart on one routed layout, aligns the stages at
each cause found, and follows the same paths through the stages of release 3.2's flow.

Method
------

The layout is run 106's (release 3.1's base), with its sign-off run. ``make correlation-models
CORRELATION_LAYOUT=<run 106's build folder> CORRELATION_SIGNOFF=<its sign-off run>`` times the final
database in one layout session per stage model (``flow/stages/correlation.tcl``), each with the
cells, wires, clocks and order of constraints and parasitics of one stage, release 3.1's and
release 3.2's, and in one session per mode and corner as the final stage of release 3.2 times it
(model ``final``). The paths are the worst of each class at sign-off, in both modes, setup at the
slow corner and hold at the fast corner, chosen by ``scripts/correlation_paths.py`` from sign-off's
endpoint slacks, with run 85's wide butterfly path added (below). ``scripts/correlation_models.py``
then tables each model less the final stage, path by path, split into launch and capture clock
arrival, the cell and the wire arcs of the data path, the common-path pessimism removed, the rest of
the check (library setup or hold time, uncertainty and port delay) and, as a share of the others,
the derates' part (slack with the derates less slack with every derate at 1). A positive figure
gives the model more slack than the final stage. The generated table is in
``runs/correlation_run106.rst``; the figures below are taken from it.

The final stage against sign-off
--------------------------------

Sign-off extracts the DEF once with OpenROAD and the platform's rules, reads the SPEF with its
capacitance unit at 1.12 (slow) or 0.88 (fast), times the platform's cells and the kit's SRAM views,
and reads its parasitics before the mode's constraints and again after them. The final stage does
the same in the layout tool, with the extraction run by OpenROAD from the DEF
(``flow/stages/extract.tcl``). On run 106's layout its worst setup and hold slack lay within 3.3 ps
of sign-off's in each mode at the slow and fast corners, the class paths on registers within 1 ps
(``final less sign-off`` in the table, the equalizer's -14 ps aside), and the hold stage's timing as
aligned (``hold 3.2``) read the register endpoints near the bars a median 0.000 ns from sign-off and
at most 0.001 ns above it.

One difference stays, at output ports, whose budgets count from a reference pin
(``at_mean_arrival``): the layout tool and sign-off's timer apply the derates to the reference pin's
arrival differently, so the final stage reads many output paths up to 0.23 ns below sign-off at the
slow corner and 0.095 ns at the fast one, on both checks (the carrier port row, -161 ps, and the
scan port row, -114 ps), and some within a few picoseconds. Paths from input ports agree within
1 ps. It is on the safe side and is left as it is; the correlation check tables paths into output
ports and does not hold them.

Causes
------

Each of the four differences of release 3.1's stages is isolated by a model that changes only it
(rows ``kit cells``, ``kit cells without ranges``, ``layout extractor``, ``constraints first``, each
otherwise the final stage's timing on both corners):

=====================  ===========================================================================
cause                  measured on run 106's layout
=====================  ===========================================================================
the kit's cell         Its delay tables are the platform's, but it gives each input pin a
Liberty                ``rise_capacitance_range`` and ``fall_capacitance_range`` about 8% either
                       side of its capacitance, and the timer loads late arrivals with the top of
                       the range. Alone it takes the wide butterfly row 285 ps below the final
                       stage (cells -257 ps), the twiddle engine's 281 ps and the equalizer's
                       308 ps. A copy of the kit's Liberty without those lines times every class
                       path as the platform's does, and the endpoints near the bars a median
                       0.000 ns and at most 0.001 ns above it.
the layout tool's      On run 106's DEF, with the same rules and cut resistances,
extractor              ``flow/stages/extract.tcl`` run by the layout tool gave the 48,793 nets of
                       3 fF or more from 0.80 to 1.35 times sign-off's capacitance, 1.045 in the
                       median (``scripts/spef_compare.py``); run by OpenROAD, 1.0000 on every net.
                       Alone it takes the wide butterfly row 70 ps down (cells -140 ps, wires
                       +52 ps), the equalizer's 115 ps.
constraints read       The port budgets take their reference pin from the clock arrivals that the
before parasitics      constraints see; read before any parasitics, they chose other pins. Alone it
                       changes no register path and ports by up to 12 ps.
estimated wires        See "Estimated wires" below.
=====================  ===========================================================================

The kit's Liberty is therefore the cause of most of release 3.1's gap on the wide butterfly, as
release 3.1's documents said, but through the pin capacitance ranges, not the delay tables, and the
layout tool's extraction adds a quarter of it. Compared by their delay, transition and constraint
tables alone, which do agree, the two revisions would differ by a few picoseconds.

Run 85's wide butterfly path
----------------------------

Release 3.1's documents did not name the path. On run 85's final database (release 3.0, rebuilt
from 56f288c) the wide butterfly endpoint whose timing by the final stage comes nearest +0.404 ns is
``u_radix[1].u_unit/u_wide_butterfly/sine_sum[3][31]$_DFF_P_/D`` from ``odd[1][2]``: +0.4031 ns with
the platform's cells and OpenROAD's extraction, +0.1227 ns with the kit's cells and the same
parasitics, and +0.0155 ns with the kit's cells and the layout tool's extraction, as release 3.1's
hold stage would have timed it with the kit's cells. Of its 0.388 ns the kit's capacitance ranges
give 0.280 ns and the extractor 0.107 ns. These three sessions are ``flow/stages/correlation.tcl``
with ``CORRELATION_MODEL=final``, ``CORRELATION_CORNER=slow`` and the functional constraints on that
database, with ``CORRELATION_CELLS=kit`` and ``CORRELATION_EXTRACTOR=layout`` as named; no sign-off
run of run 85 is kept, so the final stage's timing stands for sign-off's here. On run 106's layout
the same pair of registers is the row ``run 85 wide butterfly``: +0.457 ns at the final stage,
release 3.1's hold stage 86 ps under it and its routed timing 369 ps under.

Estimated wires
---------------

The platform's wire capacitance per layer, which the placement, tree and global-route estimates
use, already lies above this layout's nominal extraction. Over the register endpoints within 1.0 ns
of the setup bar at the slow corner (1,021) and within 0.3 ns of the hold bar at the fast corner
(16,536), each model less sign-off, ns (from ``runs/correlation_run106.rst``):

===================  =======================  =====  ======  ======  ===============
model                estimated wires          check  median  tenth   most optimistic
===================  =======================  =====  ======  ======  ===============
tree 3.2             platform's values, 0.88  setup  -0.006  -0.153  +0.359
                     at the fast corner       hold   +0.003  -0.005  +0.314
global route 3.2     the same                 setup  -0.016  -0.539  +0.571
                                              hold   +0.007  -0.010  +0.113
tree scaled          1.12 and 0.88, as        setup  -0.018  -0.345  +0.044
                     sign-off's extraction
global route scaled  the same                 setup  -0.024  -0.767  +0.269
===================  =======================  =====  ======  ======  ===============

Scaled as sign-off scales its extraction, the estimates read a tenth of the paths near the bar 0.35
to 0.77 ns too low, and repair sized them: run 108, with the estimates scaled, added 2,159 cells more
than run 106 in the route stage. The flow therefore keeps the platform's values at the slow corner
and scales them by 0.88 at the fast one (``estimate_cap_factors``). The estimates' errors in both
directions are the routing change that the tree and route stages' margins cover; the hold stage
repairs on extraction, where the error is 1 ps.

Release 3.2's stages, path by path
----------------------------------

With ``PATH_PAIRS`` set to the pairs files of run 106's and run 107's sign-off runs, the stages of
runs 114 and 115 wrote their own timing of the same paths (``reports/paths_<stage>.tsv``). The route stage's
global-route estimates against its own routed and extracted timing, after repair, on the same
cells (after less before, ps):

.. include:: correlation_route_run114.rst

On the same cells the routed timing came out up to 0.51 ns above the global-route estimate on the
radix and equalizer paths, where the estimated capacitance lies above the extracted one, and up to
0.68 ns below it on the carrier port and SRAM input paths, whose long nets the router took further
than the estimate. The change runs both ways by more than the route stage's 0.1 ns, so that margin
stays (R64), and the hold stage, which repairs on the extracted wires, takes what routing leaves:
on run 114 it read +0.235 ns of setup before its repair and +0.233 ns after, with every path that
the route stage had repaired above the bar.

The ECO stage's carrier paths from its placement estimates, on which it repairs, to its routed
wires:

.. include:: correlation_eco_run115.rst

Release 3.0's record gives 0.29 ns for the carrier paths' change from estimated to routed there
(run 83, where 0.02 ns of margin left the port slack check at -0.049 ns); on run 115 the worst
carrier setup path, from ``carrier_ready``, came out 0.136 ns better routed than estimated, and
its hold 0.140 ns worse. The ECO stage keeps its 0.3 ns on the carrier nets (R61).
