Layout checks
=============

The layout of ``terrace_dft`` is held to the floorplan, clock and power targets of
the specification by five scripts in ``scripts/``. They measure what the sign-off
command does not: the outline and its notch, the bank pairs and the weight column,
utilization by region, pin sides, routing layers, scan chains, the spare clusters
and their reach, the clock tree's insertion delay, skew and free leaf capacity, and
the TopMetal2 spacing rule TM2.bR. Each script prints one line per rule with the
measured figure and PASS or FAIL, then a summary line, and exits non-zero when a
rule fails. A rule that cannot be measured (a missing file, an unparsed DEF
statement, no pins, no clock arrivals) fails as well. Two generators keep the
sign-off configurations in step with the layout, and each has a mode that fails when
a committed table no longer matches it.

The Python scripts read the IHP SG13G2 technology and cell LEF, the LEF of the two
SRAM macros and the slow-corner cell Liberty from ``$PDK_ROOT``. The clock tree check
reads the flow platform's technology and cell LEF, because the layout names the
platform's vias, with the kit's SRAM LEF and the slow and fast Liberty files.

Targets
-------

The targets are defined in ``scripts/checks.mk``. Each writes the full output of its
script to ``check_*.log`` in ``CHECK_REPORTS`` and shows the rule lines and the
summary, or the last 20 lines of the log when it holds none, and exits with the
script's status.

====================  ==================================  ==========================================
make target           script                              default input
====================  ==================================  ==========================================
``check-floorplan``   ``scripts/check_floorplan.py``      ``build/terrace_dft/3_place.def``
``check-spares``      ``scripts/check_spares.py``         ``build/terrace_dft/3_place.def``
``check-tm2``         ``scripts/check_tm2_spacing.py``    ``build/terrace_dft/6_final.def``
``check-clock-tree``  ``scripts/check_clock_tree.tcl``    ``build/terrace_dft/6_final.def`` with the
                                                          SPEF of the hand-off views
``check-selftest``    ``scripts/selftest.py``             ``build/terrace_dft/3_place.def``
``port-slacks``       ``scripts/port_slacks.tcl``         ``build/terrace_dft/6_final.def`` with the
                                                          SPEF of the hand-off views
====================  ==================================  ==========================================

========================  ==============================================  ==========================================
variable                  default                                         use
========================  ==============================================  ==========================================
``FLOORPLAN_DEF``         ``build/terrace_dft/3_place.def``               the DEF that the floorplan check reads
``FLOORPLAN_START_DEF``   ``build/terrace_dft/2_floorplan.def``           ``--start-def``
``FLOORPLAN_PLACED_DEF``  ``build/terrace_dft/3_place.def``               ``--placed-def``
``FLOORPLAN_OPTIONS``     empty                                           further options, such as
                                                                          ``--carrier-edge south``
``SPARES_DEF``            ``build/terrace_dft/3_place.def``               the DEF that the spare check reads
``SPARES_OPTIONS``        empty                                           ``--allow-used`` for a metal-only change
``TM2_LAYOUT``            ``build/terrace_dft/6_final.def``               DEF or GDS of the TopMetal2 check
``CLOCK_DEF``             ``build/terrace_dft/6_final.def``               ``CHECK_DEF`` of the clock tree check
``CLOCK_SDC``             ``constraints/terrace_dft_func.sdc``            ``CHECK_SDC``
``CLOCK_SPEF_SLOW``       ``terrace_dft_slow_1p08V_125C.spef`` in         ``CHECK_SPEF_SLOW``
                          ``build/terrace_dft/views``
``CLOCK_SPEF_FAST``       ``terrace_dft_fast_1p32V_m40C.spef`` in         ``CHECK_SPEF_FAST``
                          ``build/terrace_dft/views``
``SELFTEST_DEF``          ``build/terrace_dft/3_place.def``               the good input of the self-test
``CHECK_SETTINGS``        ``flow/terrace_dft/setup.tcl``                  ``--settings`` of the floorplan check,
                                                                          the spare check and the self-test
``CHECK_REPORTS``         ``build/terrace_dft/reports``                   folder of the full logs
``CHECK_PYTHON``          ``$PYTHON_EXE`` when set, else ``python3``      runs the Python scripts
``PORTS_BUILD``           ``build/terrace_dft``                           build folder of the port slack check,
                                                                          whose DEF, SPEF and reports it takes
``PORTS_SDC``             ``constraints/terrace_dft_func.sdc``            ``CHECK_SDC`` of the port slack check
``PORTS_CARRIER_EDGE``    ``east``                                        edge of the carrier pins (``south`` on
                                                                          the ECO revision)
``PORTS_TABLE``           empty                                           ``CHECK_PORT_TABLE``, the table of every
                                                                          port's paths for the views' comparison
``CHECK_OPENROAD``        ``openroad``                                    runs the clock tree and port slack
                                                                          checks on 4 threads
========================  ==============================================  ==========================================

The Python scripts need NumPy, and the TopMetal2 check and the self-test also need
the ``klayout`` module, which ``$PYTHON_EXE`` has.

Outline file
------------

``scripts/outline.tcl`` records the outline that the layout is held to and the
floorplan figures of the checks. It contains only ``set`` commands. The floorplan
check and the self-test read it, and the clock tree check sources it. The floorplan
check fails its ``input`` rule when one of these names has no number. The flow builds
the outline from its own settings in ``flow/terrace_dft/setup.tcl``, and this file
is what the result is held to.

==========================  =============  =====================================================
name                        value          meaning
==========================  =============  =====================================================
``outline_width``           2,690 um       box width
``outline_height``          2,038 um       box height
``notch_x``                 1,530 um       west edge of the notch, which covers x >= ``notch_x``
``notch_y``                 964 um         north edge of the notch, which covers y < ``notch_y``
``outline_frozen``          1              set to 1 when the outline is frozen, after which the
                                           four figures above are only ever reduced
``previous_width``          2,690 um       box width of release 2.0
``previous_height``         2,069 um       box height of release 2.0
``previous_notch_x``        1,530 um       west edge of release 2.0's notch
``previous_notch_y``        995 um         north edge of release 2.0's notch
``max_die_area``            5,482,220 um2  largest box area, that of the outline frozen at
                                           release 2.1
``aspect_min``              1.25           lowest box width over height
``aspect_max``              1.35           highest box width over height
``notch_share_min``         0.20           smallest notch area over box area
``notch_share_max``         0.23           largest notch area over box area
``notch_keepout``           20 um          no cell or pin this close to the notch
``macro_spacing``           10 um          between any two macros
``macro_halo``              6 um           taken out of the free area around every macro
``edge_margin_max``         15 um          largest gap between a bank and the north edge
``pair_channel_min``        80 um          narrowest pin channel of a bank pair
``centre_offset_max``       10 um          largest offset of the bank block and of the north
                                           pins from the die's centre line
``start_utilization_min``   61%            lowest starting utilization
``start_utilization_max``   63%            highest starting utilization
``region_utilization_max``  68%            highest utilization of every region after placement
==========================  =============  =====================================================

The outline, the keep-out, the macro spacing and halo and the utilization limits are
those of the specification ("terrace-dft specification", section "Floorplan"), and
the other limits are tolerances of the check. The die must lie within the recorded outline at every stage. While
``outline_frozen`` is 0 the rule is named "outline within recorded outline", and
once it is 1, "outline within frozen outline". The outlines are compared aligned at
their north and west edges, where the chip top holds the block, so the rule also
holds the recorded outline and the layout inside release 2.0's outline. A notch whose
north edge lies further from the north edge than release 2.0's reaches into the
analog front end's notch at the chip top, even in a smaller box.

Floorplan check
---------------

::

    check_floorplan.py DEF [--settings FILE] [--outline FILE] [--start-def DEF]
                       [--placed-def DEF] [--pending FILE] [--carrier-edge east|south]
                       [--before-stitching]

The check reads a DEF of any stage from placement on. It finds macros by master
name, derives each macro's pin edge from the signal pin shapes in its LEF (the edge
that holds at least 90% of them) and turns that edge by the placed orientation, so
orientation names are never compared. Banks are counted from the west and taken in
pairs.

======================  ==============================  ===============================================
option                  default                         effect
======================  ==============================  ===============================================
``--settings``          ``flow/terrace_dft/setup.tcl``  read for ``signal_layers`` and ``lower_west``,
                                                        whose top is the boundary between the west arm
                                                        and the radix band
``--outline``           ``scripts/outline.tcl``         the outline file
``--start-def``         none                            floorplan-stage DEF of the starting
                                                        utilization, which fails without it
``--placed-def``        the checked DEF                 placement-stage DEF whose standard cells the
                                                        region utilization counts, and whose spare
                                                        cells the starting utilization adds
``--pending``           ``signoff/pending``             list of open rules
``--carrier-edge``      ``east``                        ``south`` holds the carrier pins to the south
                                                        edge of the west arm, as in the ECO revision
``--before-stitching``  off                             the scan rule reads WAIVED instead of failing
======================  ==============================  ===============================================

The regions are those of the specification. The bank block is the bounding box of
the eight banks, channels and pin gap included. The radix band is the box north of
the boundary (920 um) less the bank block, so it also holds the strips beside the
bank block. The lower west region runs from the west edge to the weight column's west
edge less the halo (719.5 um), and the weight column from there to the notch's west
edge, both from the south edge up to the boundary.

====================================  ===============================================================
rule                                  limit
====================================  ===============================================================
input                                 the DEF parses without an unparsed statement, and the outline
                                      file sets every figure
outline shape                         six corners, a box with its south-east corner notched out
outline aspect ratio                  1.25 to 1.35
notch share of the box                0.20 to 0.23
die area                              box area at most 5,482,220 um2
outline within frozen outline         aligned at the north and west edges, box no larger and notch
                                      no smaller than the frozen outline of ``outline.tcl``, and
                                      both inside release 2.0's outline
macro count                           8 banks, 4 weight memories, no other macro
bank orientation                      every bank upright (R90, R270 or their mirrors)
bank pairs                            in each pair from the west, the west bank's pins face east and
                                      the east bank's west, both at one height, and every bank at
                                      most 15 um under the north edge
pair channels                         every channel between the banks of a pair at least 80 um (the
                                      backs and the pin gap are printed)
bank block centred                    centre of the bank block within 10 um of the die's centre line
weight column                         the four weight memories in one column
weight pairs                          two facing pairs, the lower memory's pins north and the upper
                                      one's south, no macro west of a channel, and the east edges
                                      within 1 um of the keep-out line (x = 1,510 um)
macro spacing                         at least 10 um between any two macros
macros inside the core                every macro inside the box and off the notch
placed input                          the placed DEF parses (printed only when it differs from the
                                      checked DEF)
placed standard cells                 none unplaced
utilization, core and regions         at most 68% each in the core, bank block, radix band,
                                      lower west and weight column
starting utilization                  61% to 63%
cells near the notch                  no cell but a macro within 20 um of the notch
signal pins near the notch            none within 20 um
supply pins near the notch            no supply pin shape within 20 um
pins on the notch edges               none
pins placed                           every signal pin has a shape
pins without a side rule              none, every signal pin belongs to one of the sides below
north pins in the centre gap          ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n`` and ``s_axi_*`` on
                                      the north edge between the second and third bank pairs, their
                                      mean within 10 um of the die's centre line
west pins in the west arm             ``sync_in_*``, ``sync_out_*``, ``scan_*`` and ``test_mode`` on
                                      the west edge, none above the boundary
carrier pins east above the notch     all 43 ``carrier_*`` pins on the box's east edge, none below the
                                      keep-out (y = 1,015 um)
carrier pins south on the west arm    with ``--carrier-edge south``, all 43 on the south edge, none
                                      east of the keep-out (x = 1,510 um)
carrier pin order                     ``carrier_valid``, ``carrier_ready``, ``carrier_i``,
                                      ``carrier_q``, ``carrier_csi``, ``carrier_last`` along the edge,
                                      every bus in one bit order and all buses in the same direction
maximum routing layer setting         ``signal_layers`` in the settings ends at TopMetal1
signal wires above TopMetal1          none (only once the DEF holds routed nets)
scan chains traced                    16 chains from ``scan_in[k]`` to ``scan_out[k]``, none broken,
                                      branching or looping
scan chain balance                    longest over shortest at most 1.05
flops on a chain                      every flip-flop
chain ends                            no chain ends on a reset synchronizer's first stage
lockup latches                        a latch wherever a chain changes clock tree, and every flip-flop
                                      traced to a clock port
====================================  ===============================================================

A few more lines appear only on a fault: ``masters`` when a component's master is
in no LEF file, ``macro placement`` when a macro is unplaced, ``macro pin edges`` when
a macro's LEF has no single pin edge, and ``floorplan rules`` when the outline is not
understood, in which case the macro, utilization, keep-out and pin rules are not run.

Utilization is the area of the standard cells, clipped to the region, over the
region's free area. Spare cells count like any other, and so do decoupling cells
(``sg13g2_decap_*``), which the LEF makes spacers but which take area that plain
fill would leave free. Plain fill and well-tap cells are left out. Each line gives
the spare and decap cells that the region holds. The free area is what is left of
the region inside the box after the notch, the 20 um keep-out strips along the
notch's west and north edges, and every macro with its 6 um halo are taken out. The
specification holds every region at or below 68% after placement, before the clock
tree, hold repair and fillers add cells, so the region rules count the standard
cells of ``--placed-def`` against the macros of the checked DEF. ``make
check-floorplan`` passes ``build/terrace_dft/3_place.def`` whichever DEF it checks.

The starting utilization is the area of every standard cell of the floorplan-stage
DEF, placed or not, with the spare cells of the placed DEF added, over the free area
of the whole box, measured in the same way from the floorplan DEF's outline and
macros. That DEF holds the scanned netlist and no placement buffers, and the spare
cells are made only after global placement, so they are taken from the placed DEF.
The floorplan DEF must parse, its outline must be understood, its masters must be
known and it must hold the twelve macros placed, and the placed DEF must be read
with every spare master known, or the rule fails. The place stage prints a figure of
its own on its ``outline:`` line, which divides the same cells by the row area
instead (61.6% of 2.4197 mm2 on the current build).

On run 36, ``make check-floorplan`` passes 38 rules on
``3_place.def``, and with ``FLOORPLAN_DEF=build/terrace_dft/6_final.def`` it passes
40 rules and fails none. The utilization lines are the same in both::

    utilization, core                  65.0% (1.584 of 2.438 mm2, 1972 spare and 0 decap cells), at most 68%  PASS
    utilization, bank block            66.7% (0.274 of 0.411 mm2, 244 spare and 0 decap cells), at most 68%   PASS
    utilization, radix band            67.1% (0.848 of 1.264 mm2, 1048 spare and 0 decap cells), at most 68%  PASS
    utilization, lower west            63.5% (0.421 of 0.662 mm2, 527 spare and 0 decap cells), at most 68%   PASS
    utilization, weight column         40.1% (0.040 of 0.101 mm2, 153 spare and 0 decap cells), at most 68%   PASS
    starting utilization               61.8% (90249 cells, 0 of them decap, and 1972 spare cells from 3_place.def, 1.508 of 2.438 mm2), 61 to 63% PASS

The decoupling cells are made by the route stage, so the placed DEF holds none.

A failure whose key is listed in the pending file is printed as FAIL with
``(open: KEY)`` and is not counted in the exit status, and a line ``open:`` names
those keys before the summary. The key is ``floorplan_`` followed by the rule's words
joined by underscores, such as ``floorplan_utilization_radix_band``.
``signoff/pending`` lists no floorplan rule now.

Chains are traced from each ``scan_in`` port along scan data pins, through buffers
and inverters, to the matching ``scan_out`` port. A lockup latch is any latch met on
the way. The clock tree of a flip-flop is the clock port found by going back from
its clock pin through buffers, inverters and clock gates. The first stage of a reset
synchronizer is recognized by its data input, which is a constant one after tie
cells, buffers and inverters, or by its name. Before the chains are stitched the
check prints ``scan: not stitched yet`` as a failure, unless ``--before-stitching``
is given, when the line reads WAIVED.

Spare check
-----------

::

    check_spares.py DEF [--settings FILE] [--outline FILE] [--allow-used]

The check reads a placed or final DEF and holds its spare clusters to the
specification ("terrace-dft specification", section "Spare cells and decoupling").
It reads only the connections of each net, not their wires, and takes about 4 s on
the final DEF. The planned count of each region (``spare_clusters``) and its reach
bound (``spare_reach``) come from the settings. The regions are those of the
floorplan check, a cluster belongs to the region of its centre, and a flip-flop's
reach is the distance from its centre to the centre of the nearest cluster. The
spare flip-flops are left out of the flip-flops whose reach is measured. A pin's
source is found by following its net back through buffers and inverters to the
first other driver or a port, counting the inverters.

==================  ==============================  ===============================================
option              default                         effect
==================  ==============================  ===============================================
``--settings``      ``flow/terrace_dft/setup.tcl``  read for ``spare_clusters``, ``spare_reach``,
                                                    ``spare_flop_clock``,
                                                    ``spare_flop_enable`` and
                                                    ``lower_west``
``--outline``       ``scripts/outline.tcl``         the outline file, read for ``macro_halo``
``--allow-used``    off                             spares whose outputs drive logic are listed on
                                                    ``used:`` lines instead of failing, and their
                                                    inputs may leave their ties, as after a
                                                    metal-only change
==================  ==============================  ===============================================

=================================  ================================================================
rule                               limit
=================================  ================================================================
input                              the DEF parses without an unparsed statement, the settings give
                                   both tables for the four regions, and the outline file sets
                                   ``macro_halo``
masters                            every master in a LEF file
spare clusters complete            every ``spare_`` cell named ``spare_<cluster>_<function>``, and
                                   every cluster with its 17 gates and its flip-flop of the
                                   specified masters
spare cells fixed                  every spare cell FIXED
spare inputs tied                  every input of a spare gate on a tie cell of its own cluster
tie net loads                      at most 7 inputs on every tie cell
spare flops                        every cluster's flip-flop with ``D`` on its own ``Q`` (with
                                   ``--allow-used`` a flop whose ``D`` has left it counts as used),
                                   ``CLK`` from the ``spare_flop_clock`` port with no clock gate
                                   between, ``RESET_B`` from the source and with the inversions
                                   that most other registers of that ungated clock have, and
                                   ``SCE`` from the ``spare_flop_enable`` port
spare outputs open                 no spare gate output drives a load, and a spare flop's ``Q``
                                   reaches, through buffers, only its own ``D`` and scan inputs
                                   (``SCD`` or a lockup latch's ``D``); with ``--allow-used`` the
                                   line counts the used spares and passes
spares, bank block                 at least 9 clusters, with every master as often as that many
                                   clusters hold it
spares, radix band                 at least 58 clusters, likewise
spares, lower west                 at least 31 clusters, likewise
spares, weight column              at least 8 clusters, likewise
spare reach, bank block            every flip-flop at most 210 um from a cluster
spare reach, radix band            every flip-flop at most 130 um from a cluster
spare reach, lower west            likewise
spare reach, weight column         likewise
spare flop reach, bank block       every flip-flop at most 210 um from a spare flip-flop
spare flop reach, radix band       every flip-flop at most 130 um from a spare flip-flop
spare flop reach, lower west       likewise
spare flop reach, weight column    likewise
spare total                        every cluster complete and at least 106 clusters in all; the
                                   line gives the cells, the flops among them, their area and
                                   their share of the other standard cells (without fill, decap
                                   and well-tap cells)
=================================  ================================================================

A few more lines appear only on a fault: ``spare cells`` when the DEF holds no spare
cell, and ``clusters outside the regions`` and ``flip-flops outside the regions``
when a centre lies in none of them. The self-test's spare cases (Self-test, below)
are the bad inputs that the check was seen to fail on.

On run 36, ``make check-spares
SPARES_DEF=build/terrace_dft/6_final.def`` passed 16 rules and failed none. On run
100, with the spare flip-flops, it passes 21 rules and fails none, and the lines that
the flops added read, with the instance names shortened::

    spare flops                        118 on ungated clk leaves, reset from u_transform_control/_0393_ X as 491 of 1228 registers there, 0 faults PASS
    spare outputs open                 1652 open, 0 connected                                                 PASS
    spare flop reach, bank block       farthest u_bank[7]...read_data[0]... at 197.0 um from spare_7_flop, at most 210 PASS
    spare flop reach, radix band       farthest u_radix[1]...older_beat[57]... at 118.6 um from spare_11_flop, at most 130 PASS
    spare flop reach, lower west       farthest u_equalizer...stage_remainder[195]... at 110.0 um from spare_70_flop, at most 130 PASS
    spare flop reach, weight column    farthest u_equalizer...sram_write_data[0]... at 107.9 um from spare_103_flop, at most 130 PASS
    spare total                        118 clusters, 2124 cells (118 flops), 25,906 um2, 1.61% of the 1.607 mm2 of other standard cells (no fill, decap or tap), at least 106 clusters PASS

With ``--allow-used`` the check passed the same 16 rules on ``terrace_dft_csi``, the
metal-only CSI revision of release 1.1 on that base, and its ``spare outputs open``
line counted the 12 spares that the CSI fix used. That revision was built by release
1.1 at its commit (aad2120) and is no longer in the tree.

TopMetal2 spacing check
-----------------------

``check_tm2_spacing.py LAYOUT`` reads the routed or final DEF (special nets,
their vias and the pins on TopMetal2) or the GDS (layer 134/0). It implements TM2.bR
of the IHP SG13G2 design rules, which the kit's rule deck runs only among its
recommended rules. Every pair of TopMetal2 shapes where one is wider
than 5 um and the two run side by side for more than 50 um must be at least 5 um
apart. The check merges the shapes, keeps the parts wider than 5 um by shrinking and
growing them by 2.5 um, and measures the separation between those parts and all
TopMetal2 with the projection metric and a minimum projection of 50 um. It reports
the closest such pair within 20 um, with its run, and the number of pairs under
5 um. A DEF with signal wires on TopMetal2 fails, because those wires are not read.

Clock tree check
----------------

``check_clock_tree.tcl`` runs in OpenROAD and takes its inputs from the environment:
``CHECK_DEF`` (required), ``CHECK_SDC`` (default
``constraints/terrace_dft_func.sdc``), and ``CHECK_SPEF_SLOW`` with
``CHECK_SPEF_FAST``. Without both SPEF files the parasitics are estimated from
placement with the platform's layer RC (``CHECK_RC``). The make target checks the
final DEF with the SPEF of the hand-off views, as sign-off times it. The script
defines a slow corner (cells 1.08 V 125 C, SRAMs 1.08 V 125 C) and a fast corner
(cells 1.32 V -40 C, SRAMs 1.32 V -55 C), propagates the clocks and takes the OCV
derates of the constraints out, because the limits apply to the tree itself.

The sinks are the clock pins of every register and SRAM, without the clock gates.
Their arrival is the rising clock at the pin, less the time of the clock edge that
launched it.

==================================  ==================================================
rule                                limit
==================================  ==================================================
clock sinks                         every sink reached by ``clk`` or ``reg_clk``, and at
                                    least one SRAM clock pin
insertion delay, slow and fast      latest sink arrival of ``clk`` and ``reg_clk`` at
                                    most 3.0 ns
skew, slow and fast                 latest less earliest arrival over all sinks of both
                                    clocks at most 0.6 ns
sram dout flops                     every connected DOUT bit drives the D pin of a
                                    flip-flop directly
weight read offset, slow            each weight memory's DOUT flip-flops clocked 0.10 to
                                    0.20 ns after its clock pin (``A_CLK``), every
                                    flip-flop (release 3.2; 0.15 ns either way before)
weight read offset, fast            the same offset at most 2.0 ns
weight memories with a read offset  as many weight memories as ``CHECK_WEIGHTS`` (4)
bank read offset, slow              each bank's DOUT flip-flops clocked 0.30 to 0.45 ns
                                    after its clock pin (``B_CLK``), every flip-flop
bank read offset, fast              the same offset at most 2.0 ns
banks with a read offset            as many banks as ``CHECK_BANKS`` (8)
free leaf capacity, lower west      at least 42 free slots on leaf buffers in the lower
                                    west region
==================================  ==================================================

A leaf buffer is a buffer or inverter that drives a sink. Its free slots are the
fanout limit of 8 less its loads. For this rule the lower west region runs from the
west edge to the west edge of the weight memories (725.5 um) and from the south edge
to ``notch_y`` (964 um). The minimum of 42 is one slot for each output register of
the carrier interface (``carrier_valid``, 16 bits of ``carrier_i`` and
``carrier_q``, 8 of ``carrier_csi``, ``carrier_last``), so that the registers can
be moved onto the nearest existing leaf without overloading it.

Each bank's offset is stated as the range over its 32 DOUT flip-flops. Insertion delay
and skew include the offsets. ``make check-clock-tree`` on run 85, some bank lines left
out::

    insertion delay, slow              2.335 ns (clk 1.904-2.335, reg_clk 2.242-2.258), at most 3.0  PASS
    skew, slow                         0.431 ns over clk and reg_clk, at most 0.6                    PASS
    insertion delay, fast              1.017 ns (clk 0.823-1.017, reg_clk 0.963-0.966), at most 3.0  PASS
    skew, fast                         0.194 ns over clk and reg_clk, at most 0.6                    PASS
    sram dout flops                    512 dout bits, 512 straight into a flop                       PASS
    weight memory clock to dout flops, slow 0.055 ns (u_equalizer/u_weight[1].u_memory/u_sram), at most 0.15  PASS
    weight memory clock to dout flops, fast 0.022 ns (u_equalizer/u_weight[1].u_memory/u_sram), at most 0.15  PASS
    bank read offset, u_bank[1], fast  0.159 to 0.171 ns over 32 dout flops, at most 2.0             PASS
    bank read offset, u_bank[1], slow  0.383 to 0.409 ns over 32 dout flops, within 0.30 to 0.45     PASS
    bank read offset, u_bank[6], slow  0.312 to 0.323 ns over 32 dout flops, within 0.30 to 0.45     PASS
    banks with a read offset           8 banks, 8 expected                                           PASS
    clock tree: 27 passed, 0 failed

Self-test
---------

``selftest.py DEF [--settings FILE] [--work FOLDER] [--only floorplan|spares|tm2|clock]``
writes bad inputs to the work folder (``build/checks/selftest/`` from
``make check-selftest``) and runs the checks on them. A case passes when the check
exits non-zero and the named rules fail on the bad input, or when the named rules
pass on the good one. The script prints ``N passed, M failed`` and exits non-zero on
a failed case. A full run took about 5 minutes before the spare cases, which add
about half a minute.

The floorplan, spare and TopMetal2 cases are edits of the placed DEF given. Each bad placed
DEF is checked with the good floorplan DEF beside it (``2_floorplan.def``), and each
bad floorplan DEF with the good placed one, so only the edit can fail the rule. The
floorplan cases use an empty pending list, so that a rule held open still fails, and
the good input is judged on the whole rule set against the same empty list.
The clock tree cases are small generated designs with one bank, one weight memory,
a buffered ``clk`` and ``reg_clk`` tree and eight leaves in the lower west region,
timed with a two-clock SDC of their own at 7.5 and 15.0 ns. In the good design the
bank's DOUT flip-flops hang behind a delay cell of their own, as the flow's read leaf
does, and the bank's clock pins have a leaf of their own.

=========  =========================================================  ==========================================
check      bad input                                                  rule seen to fail
=========  =========================================================  ==========================================
floorplan  die raised to an aspect ratio of 1.20                      outline aspect ratio
floorplan  notch raised until it is 0.25 of the box                   notch share of the box
floorplan  outline scaled by 1.022, past the die area limit           die area
floorplan  die 20 um wider than recorded                              outline within frozen outline
floorplan  notch edge lowered by 31 um, into release 2.0's notch      outline within frozen outline
floorplan  bank 0 turned to R0                                        bank orientation
floorplan  bank 1 turned like bank 0                                  bank pairs
floorplan  bank 1 1 um lower than bank 0                              bank pairs
floorplan  banks 6 and 7 30 um lower                                  bank pairs
floorplan  channel of banks 0 and 1 75 um wide                        pair channels
floorplan  bank 1 5 um from bank 0                                    macro spacing
floorplan  all banks 15 um east                                       bank block centred
floorplan  lowest weight memory turned away from its pair             weight pairs
floorplan  weight column 5 um west of the keep-out                    weight pairs
floorplan  each region filled with the largest cell, five cases       utilization of that region
floorplan  lower west filled with ``sg13g2_decap_8``                  utilization, lower west
floorplan  no floorplan DEF given                                     starting utilization
floorplan  placed DEF with a tenth of the die's area in added spare   starting utilization
           cells
floorplan  floorplan DEF with a tenth of the die's area in added      starting utilization
           cells
floorplan  floorplan DEF with every tenth cell removed                starting utilization
floorplan  a cell placed 15 um west of the notch                      cells near the notch
floorplan  ``carrier_last`` on the notch's west edge                  pins on the notch edges, signal pins near
                                                                      the notch
floorplan  ``clk`` above bank 3                                       north pins in the centre gap
floorplan  north pins stacked at the east end of the gap              north pins in the centre gap
floorplan  ``scan_in[0]`` 20 um above the west arm                    west pins in the west arm
floorplan  ``carrier_valid`` in the notch's keep-out on the east      carrier pins east above the notch
           edge
floorplan  ``carrier_valid`` and ``carrier_last`` swapped             carrier pin order
floorplan  ``carrier_last`` 5 um into the keep-out on the south edge  carrier pins south on the west arm
           (``--carrier-edge south``)
floorplan  outline file without ``pair_channel_min``                  input
floorplan  settings without ``lower_west``                            utilization of the band, lower west and
                                                                      weight column, west pins in the west arm
floorplan  settings with ``signal_layers`` up to TopMetal2            maximum routing layer setting
floorplan  a signal net routed on TopMetal2                           signal wires above TopMetal1
floorplan  scan data pin of one flip-flop cut                         scan chains traced, flops on a chain
floorplan  last flip-flop of chain 0 with data tied high              chain ends
floorplan  a lockup latch bypassed                                    lockup latches
floorplan  chain 1 cut after 30 flip-flops                            scan chain balance
floorplan  floorplan-stage DEF, not stitched                          scan (WAIVED with ``--before-stitching``)
spares     floorplan-stage DEF, made before the spare cells            spare cells
spares     the cluster without which a flip-flop lies furthest out    spare reach of the flip-flop's region
           of reach, removed with its tie nets (``spare_10`` in the
           run 36, which leaves a radix band
           flip-flop 272.4 um from a cluster)
spares     the ``sg13g2_mux2_1`` of a cluster removed                 spare clusters complete
spares     the fullest tie of that cluster given inputs from its       tie net loads
           other ties up to eight
spares     that cluster's ``sg13g2_buf_4`` put in front of a           spare outputs open, spare inputs tied
           flip-flop's ``D``
spares     that cluster's flip-flop with its ``D`` on a tie of the     spare flops
           cluster
spares     that cluster's flip-flop clocked by a clock gate            spare flops
spares     that cluster's flip-flop's ``Q`` driving a flip-flop's      spare outputs open
           ``D``
tm2        strap added 3 um from a TopMetal2 strap                    TM2.bR spacing
tm2        GDS, two 8 um lines 3 um apart over 100 um                 TM2.bR spacing
tm2        GDS, a 6 um and a 1 um line 3 um apart over 100 um         TM2.bR spacing
clock      four delay cells ahead of one leaf                         insertion delay, slow
clock      one delay cell ahead of one leaf                           skew, slow
clock      weight memory clock pins behind a delay cell               weight read offset, slow
clock      weight memory DOUT flip-flops clocked with the memory      weight read offset, slow
clock      bank DOUT flip-flops clocked with the bank                 bank read offset, slow
clock      bank DOUT flip-flops behind a long delay cell              bank read offset, slow
clock      a buffer between ``B_DOUT[0]`` and its flip-flop           sram dout flops
clock      lower west leaves loaded with 8 sinks each                 free leaf capacity, lower west
correl.    a worst setup slack 12 ps from sign-off's                  correlation t worst slacks
correl.    a listed path 25 ps from sign-off's                        correlation t listed paths
correl.    a port path 40 ps under sign-off beyond the reference      correlation t listed paths
           pin term
correl.    a session that wrote no worst slacks                       correlation t inputs
=========  =========================================================  ==========================================

Some inputs must pass. The good input of each group must pass every rule that its
cases aim at, and the good clock tree design every rule. The layout with the spare
buffer in front of a flip-flop must pass "spare outputs open" and "spare inputs
tied" with ``--allow-used``. Where no single cluster leaves a flip-flop out of
reach, the reach case removes every cluster within reach of the worst one. The carrier pins moved to
the south edge of the west arm in port order must pass "carrier pins south on the
west arm" and "carrier pin order" with ``--carrier-edge south``. Three GDS cases
must pass the TopMetal2 check: two 8 um lines 6 um apart over 100 um, two 8 um lines
3 um apart over only 40 um, and two 4 um lines 3 um apart over 100 um.

Port slack check
----------------

``port_slacks.tcl`` runs in OpenROAD like the clock tree check, with ``CHECK_DEF``,
``CHECK_SDC``, ``CHECK_SPEF_SLOW``, ``CHECK_SPEF_FAST`` and ``CHECK_CARRIER_EDGE``
(``east`` or ``south``). It reads the parasitics before the constraints, so that the
port budgets count from the mean clock arrival as in the flow, and groups the signal
ports by interface: the synchronizer link (``sync_in_*``, ``sync_out_*``, west
edge), the carrier output (``carrier_*``, east or south edge) and the register bus
(``s_axi_*``, north edge). Clocks, resets and the test ports are set aside.

==================================  ==================================================
rule                                limit
==================================  ==================================================
groups                              every signal port in exactly one group, every
                                    group matching a port
edges                               every port of a group on the group's edge
setup in, setup out                 worst setup slack of the paths from the group's
                                    inputs and to its outputs at the slow corner, not
                                    negative, with at least one path
hold in, hold out                   the same for hold at the fast corner
==================================  ==================================================

The cells are timed with the flow platform's Liberty, as sign-off and the hand-off
views time them, and the SRAMs with the kit's. Each timing line names the worst
path's ends and the budget that the constraints give. The check failed as intended with the carrier output delay raised to 5.8 ns
in a copy of the functional constraints (``carrier out, setup slow -0.639 ns ...
FAIL``), on a missing SPEF, on a wrong carrier edge, and with a group pattern that
matched no port.

With ``CHECK_PORT_TABLE`` set, the check also writes a table for the views'
comparison: for every port of the three groups, the worst path of each clock for
setup at the slow corner and for hold at the fast corner, with the slack, the
capture edge (inputs) or launch edge (outputs), the arrival at the clock pin and its
transition, the time and transition at the port and the clock uncertainty, read
from the path report, since the path objects hold no transitions. A port without a
path gets a line of its own. The ``port table`` rule fails when a report cannot be
read. The table adds about 20 seconds to the check's 85 (run 85, 4 threads).

Power table
-----------

``power_table.py`` sums sign-off's per-instance power report of the workload
(``build/signoff/NAME/power/instances.tsv``) by kind of cell, by unit, by the parts
of a unit and by the root of each clock subtree, for one or more runs side by side::

    python3 scripts/power_table.py --run "run 43" build/signoff/terrace_dft \
        build/terrace_dft/6_final.v [--run ...] [--registers UNIT]

The kinds are flip-flops and latches, the spare flip-flops, the clock tree (buffers
and gates), the combinational cells, the SRAM macros, and fill, decoupling and the
other spare cells. The unit
is the first level of an instance's name, with the eight bank wrappers together and
the clock tree buffers apart. A clock buffer's root is found in the final netlist by
following its input through buffers to a clock gate or a clock port. ``--registers``
lists a unit's flip-flop power by register. Where a run has spare flip-flops, a last
table gives their power, that of the clock buffers whose every clock pin below is a
spare flop's, and a share of each other clock buffer by the part of its clock pins
below that are spare flops', so that every clock pin takes an equal part of each
buffer above it. In run 100 against run 85:

================================  ======  =======
spare flip-flops and their clock  run 85  run 100
================================  ======  =======
flip-flops                        0.00    0.71
clock buffers for them alone      0.00    0.83
share of the other clock buffers  0.00    0.49
total                             0.00    2.02
================================  ======  =======

The share of the other buffers is an estimate. The whole block rose by 1.45 mW over
run 85, less than the table's total, since the other flip-flops, the combinational
cells and the gated subtrees with their gates came out 0.75 mW lower in run 100. The script fails on a header or line it
cannot read, a figure that is not a number, a total that is not the sum of its parts,
a cell that is neither a kit cell nor a macro, a clock buffer whose tree starts
elsewhere than at a gate or a clock port, and a sum that differs from the run's
``power_mw`` by more than 0.1%. It failed as intended on a copy of a report with one
figure replaced by text, on one with its last 33,299 lines cut off, and on one with a
cell renamed.

Sign-off tables
---------------

Two tables of the sign-off configurations are written from the layout by scripts
and committed. ``power_sources.py`` replaces the ``[power]`` table, with the comments
above it, and everything after it, so the table stands last in each configuration.
``frozen_exceptions.py`` replaces the ``except`` list and its comment inside the
``[frozen]`` table. With ``--check`` a script writes nothing and exits with 1 when a
table differs from what it would write.

==========================  ================================  =============================================
script                      writes                            from
==========================  ================================  =============================================
``power_sources.py``        the ``[power]`` table of both     the TopMetal2 straps of
                            configurations,                   ``build/terrace_dft/6_final.def``
                            ``signoff/terrace_dft.toml`` and
                            ``terrace_dft_eco.toml``
``frozen_exceptions.py``    the ``except`` list of the        the cells that the ECO stage removed, resized
                            ``[frozen]`` table of             or moved, as listed in
                            ``signoff/terrace_dft_eco.toml``  ``build/terrace_dft_eco/reports/eco_cells.rpt``
==========================  ================================  =============================================

The chip grid's TopMetal2 lines continue the straps past the die edge, so sign-off
feeds the supply at the ends of the straps. ``power_sources.py`` puts a feed point
4 um inside the west end of every VDD and VSS strap and, where the strap reaches the
east edge, another 4 um inside its east end. The straps beside the notch end at its
keep-out and are fed at their west end alone. A strap that does not start at the
west edge, or a net without straps, stops the script. The current tables hold 38
feed points for each net (release 2.1, 25 strap pairs).

``frozen_exceptions.py`` reads lines of a cell name and ``removed``, ``resized`` or
``moved`` and fails on any other line. It leaves out the input diodes that the route
stage adds (``port_diode_N``), because sign-off's frozen check does not count them
and fails on an exception that matches no change. The list is sorted and holds each
cell once. It held 98 cells on the base of release 1.0 and 107 on that of release
1.1, 25 of them decoupling cells that the ECO stage moved. Those are left out since, so
on release 2.0 (run 46) it held the 110 cells that the stage removed and on release
2.1 (run 48) it holds 89.

Both checks were seen to fail: ``power_sources.py --check`` exited with 1 on a copy
of the base configuration with one feed point moved by 1 um, and
``frozen_exceptions.py --check`` exited with 1 on a cell list with one extra line.

The targets are defined in ``signoff.mk``:

=============================  ==========================================================
target                         action
=============================  ==========================================================
``power-sources``              writes both ``[power]`` tables, after ``make final``
``check-power-sources``        ``power_sources.py --check``
``frozen-exceptions``          writes the ECO's ``except`` list, after ``make eco``
``check-frozen-exceptions``    ``frozen_exceptions.py --check``
``own-checks``                 on the base, after ``final`` and ``views``:
                               ``check-power-sources``, ``check-floorplan`` and
                               ``check-spares`` on ``6_final.def``, ``check-tm2``,
                               ``check-clock-tree``, ``views-compare`` (with
                               ``port-slacks``), ``views-readback``, ``correlation``,
                               ``gate-enables``, ``scan-sim`` and ``x-check`` on
                               ``6_final.def``
``own-checks-eco``             on the ECO revision, after ``eco`` and ``eco-views``:
                               ``check-frozen-exceptions``, ``check-pin-table``,
                               ``check-floorplan`` on its
                               ``6_final.def`` with ``--carrier-edge south``,
                               ``check-spares``, ``check-tm2``, ``check-clock-tree``
                               on its DEF and SPEF, ``eco-views-compare`` (with
                               ``port-slacks`` on the ECO's constraints),
                               ``eco-views-readback``, ``correlation-eco``,
                               ``gate-enables``, ``scan-sim`` and ``x-check`` on its DEF
=============================  ==========================================================

``make signoff`` rebuilds the base and the ECO revision, runs the sign-off command
on both configurations at the release bars side by side, and then ``own-checks`` and
``own-checks-eco``, every step also after a failure. Each own-check target runs
every one of its checks also after another has failed, names the failed ones on its
last line and then fails. ``make signoff-record`` runs
both whole sign-offs side by side with ``--record``, which renews their rows of
``runs/signoff.csv``. Each own-check target writes the logs of its ``check-*``
targets to the ``reports`` folder of its revision's build folder, and the scan runs
of the ECO revision work in ``build/scan-eco``. The floorplan check of the ECO
revision counts the region utilization on the base's placed DEF and the starting
utilization on the base's floorplan DEF, since the revision has neither stage of its
own.

Reports beside the checks
-------------------------

``scripts/gate_enables.py`` (``make gate-enables``, default input
``build/terrace_dft/6_final.def``, variable ``GATE_ENABLES_DEF``) traces the enable
of every ``sg13g2_slgcp_1`` clock gate back through buffers and inverters to the
cell that drives it, and gives the Manhattan distance between the centres of the
gate and that cell. Drivers are grouped as registers that drive that gate alone
(besides the next flop's scan input), registers with other loads, and combinational
cells. With ``--timing`` (``GATE_ENABLES_TIMING``, by default sign-off's timing
table of the functional mode at the slow corner) it adds the worst setup slack at
each gate's enable pin, and the summary gives the least slack of each group. The
full list goes to ``gate_enables.log`` in ``CHECK_REPORTS`` and the
summary to the terminal. It sets no limit on distance, and exits non-zero on a
missing or truncated DEF, a DEF without clock gates, an enable that no cell drives,
a driver without a timing model, or a gate whose enable has no slack in the timing
table or a negative one. It failed as intended on a missing file, on a DEF cut
off in its components and on one with the gate cells renamed.

``scripts/pin_table.py`` writes the table of every signal pin's position in both
revisions into the integration notes, between two comment lines, from the pin
lists of ``make views`` and ``make eco-views`` (``make pin-table``). With
``--check`` (``make check-pin-table``) it writes nothing and exits with 1 when the
table differs from the pin lists. It failed as intended on an ECO pin list with one
pin moved by 1.5 um, on a base list cut to 99 pins, and on a list with a position
that is not a number.

