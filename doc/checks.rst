Layout checks
=============

The layout of ``terrace_dft`` is held to the floorplan, clock and power targets of
the specification by three scripts in ``scripts/``. They measure what the sign-off
command does not: the outline and its notch, utilization, pin sides, macro
arrangement, routing layers, scan chains, the clock tree's insertion delay, skew and
free leaf capacity, and the TopMetal2 spacing rule TM2.bR. Each script prints one
line per rule with the measured figure and PASS or FAIL, then a summary line, and
exits non-zero when a rule fails. A rule that cannot be measured (a missing file, an
unparsed DEF statement, no pins, no clock arrivals) fails as well.

All three read the IHP SG13G2 technology and cell LEF, the LEF of the two SRAM
macros and the slow-corner cell Liberty from ``$PDK_ROOT``.

====================  ==================================  ==================================
make target           script                              default input
====================  ==================================  ==================================
``check-floorplan``   ``scripts/check_floorplan.py``      ``build/terrace_dft/3_place.def``
``check-tm2``         ``scripts/check_tm2_spacing.py``    ``build/terrace_dft/6_final.def``
``check-clock-tree``  ``scripts/check_clock_tree.tcl``    ``build/terrace_dft/4_cts.def``
``check-selftest``    ``scripts/selftest.py``             ``build/terrace_dft/3_place.def``
====================  ==================================  ==================================

The targets are defined in ``scripts/checks.mk``. The inputs can be changed with
``FLOORPLAN_DEF``, ``TM2_LAYOUT`` (DEF or GDS), ``CLOCK_DEF``, ``CLOCK_SDC``,
``CLOCK_SPEF_SLOW`` and ``CLOCK_SPEF_FAST``. The full output goes to
``build/terrace_dft/reports/check_*.log``. The Python scripts need NumPy, and the
TopMetal2 check and the self-test also need the ``klayout`` module, so make runs
them with ``$PYTHON_EXE`` when it is set.

Outline file
------------

``scripts/outline.tcl`` records the outline that the layout is held to and the
floorplan figures of the checks. It contains only ``set`` commands, so the
floorplan script can source it too.

==========================  ========  ===============================================
name                        value     meaning
==========================  ========  ===============================================
``outline_width``           2920 um   box width
``outline_height``          2230 um   box height
``notch_x``, ``notch_y``    1610 um,  the notch is x >= notch_x and y < notch_y
                            1000 um
``outline_frozen``          0         set to 1 at RTL freeze
``min_width``               2900 um   narrowest box that holds a bank row
``aspect_ratio``            1.3       box width over height, within 0.1
``notch_share``             0.2       notch area over box area, within 0.05
``notch_keepout``           20 um     no cell or pin this close to the notch
``macro_spacing``           10 um     between any two macros
``macro_halo``              6 um      halo taken out of the area for utilization
==========================  ========  ===============================================

The box width follows from the south bank row, which is four banks of 685.49 um, the
135 um gap, two spacings of 10 um and two edge margins of 10 um (2,916.96 um), so
2,920 um after rounding. The die must lie within the recorded outline at every
stage. When the box is recomputed at RTL freeze, the new figures are entered here
and ``outline_frozen`` is set, after which they are only ever reduced.

Floorplan check
---------------

``check_floorplan.py DEF [--settings FILE] [--before-stitching]`` reads a DEF of any
stage from placement on, and the flow settings file for the routing layer. It finds
macros by master name, derives each macro's pin edge from the signal pin shapes in
its LEF and turns that edge by the placed orientation, so orientation names are
never compared. The radix band is the full width between the two bank rows, and the
lower west region runs from the west edge to the weight column and from the south
edge to the south bank row.

===============================  ==========================================================
rule                             limit
===============================  ==========================================================
outline shape                    six corners, a box with its south-east corner notched out
outline width                    at least 2,900 um
outline aspect ratio             1.3 +- 0.1
notch share of the box           0.2 +- 0.05
outline within recorded outline  box no larger and notch no smaller than ``outline.tcl``
macro count                      8 banks, 4 weight memories, no other macro
bank rows                        two rows of four banks
north row pin edges              every bank's pins face south
south row pin edges              every bank's pins face north
weight column                    one column of four weight memories
weight pairs                     two pairs facing each other, no macro west of the channel
                                 between a pair, east ends on the notch's west edge
macro spacing                    at least 10 um between any two macros
macros inside the core           every macro inside the outline
placed standard cells            none unplaced
utilization (core, radix band,   at most 70% each
lower west)
cells near the notch             no standard cell within 20 um of the notch
signal pins near the notch       none within 20 um
supply pins near the notch       no TopMetal2 supply pin shape within 20 um
pins on the notch edges          none
pins placed                      every signal pin has a shape
pins without a side rule         none, every signal pin belongs to one of the sides below
north pins in the centre gap     ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n`` and
                                 ``s_axi_*`` on the north edge between the two middle banks
west pins below the south row    ``sync_in_*``, ``sync_out_*``, ``scan_*`` and ``test_mode``
                                 on the west edge below the south bank row
carrier pins east above notch    all 43 ``carrier_*`` pins on the box's east edge above
                                 the notch
carrier pin order                ``carrier_valid``, ``carrier_ready``, ``carrier_i``,
                                 ``carrier_q``, ``carrier_csi``, ``carrier_last`` along the
                                 edge, each bus in one bit order
maximum routing layer setting    ``signal_layers`` in ``flow/terrace_dft/setup.tcl`` ends at
                                 TopMetal1
signal wires above TopMetal1     none (only once the DEF holds routed nets)
scan chains traced               16 chains from ``scan_in[k]`` to ``scan_out[k]``
scan chain balance               longest over shortest at most 1.05
flops on a chain                 every flip-flop
chain ends                       no chain ends on a reset synchronizer's first stage
lockup latches                   a latch wherever a chain changes clock tree
===============================  ==========================================================

Utilization is the standard cell area (fill and decap cells excluded) over the
area of the region that is left after the notch and every macro with its halo are
taken out. The specification starts the layout at 62%, and the plan allows 68% in
the radix band. The limit of 70% leaves room for the hold buffers (about 1,000 delay
cells at the bank edges) and the clock tree, which are added after placement. Above
it the band, which also carries both crossbars, is not expected to route.

Chains are traced from each ``scan_in`` port along scan data pins, through buffers
and inverters, to the matching ``scan_out`` port. A lockup latch is any latch met on
the way. The clock tree of a flip-flop is the clock port found by going back from
its clock pin through buffers, inverters and clock gates. The first stage of a reset
synchronizer is recognized by its data input, which is a constant one after tie
cells, buffers and inverters, or by its name. Before the chains are stitched the
check prints ``scan: not stitched yet`` as a failure, unless ``--before-stitching``
is given, when the line reads WAIVED.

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
``CHECK_SPEF_FAST``. Without SPEF the parasitics are estimated from placement with
the platform's layer RC. It defines a slow corner (cells 1.08 V 125 C, SRAMs 1.08 V
125 C) and a fast corner (cells 1.32 V -40 C, SRAMs 1.32 V -55 C), propagates the
clocks and takes the OCV derates of the constraints out, because the limits apply to
the tree itself.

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
sram clock to dout flops            each SRAM's clock pin (``A_CLK`` for ``A_DOUT``,
                                    ``B_CLK`` for ``B_DOUT``) within 0.15 ns of its DOUT
                                    flip-flops, at both corners
free leaf capacity, lower west      at least 42 free slots on leaf buffers in the lower
                                    west region
==================================  ==================================================

A leaf buffer is a buffer or inverter that drives a sink. Its free slots are the
fanout limit of 8 less its loads. The lower west region runs from the west edge to
the weight column and from the south edge to ``notch_y``. The minimum of 42 is one
slot for each output register of the carrier interface (``carrier_valid``, 16 bits
of ``carrier_i`` and ``carrier_q``, 8 of ``carrier_csi``, ``carrier_last``), because
the ECO may move these registers onto the nearest existing leaf and must not
overload one.

Self-test
---------

``selftest.py DEF`` writes bad inputs to ``build/checks/selftest/`` and runs the
checks on them. A case passes when the check exits non-zero and the named rules
fail on the bad input, or when the named rules pass on the good one. It prints
``N passed, M failed`` and exits non-zero on a failed case. The floorplan and
TopMetal2 cases are edits of the placed DEF given. The clock tree cases are small
generated designs with one bank, one weight memory, a buffered ``clk`` and
``reg_clk`` tree and eight leaves in the lower west region, timed with a two-clock
SDC of their own.

=========  ===================================================  ==========================================
check      bad input                                            rule seen to fail
=========  ===================================================  ==========================================
floorplan  bank 1 placed 5 um from bank 0                       macro spacing
floorplan  one south bank turned to R0                          south row pin edges
floorplan  lowest weight memory turned to R0                    weight pairs
floorplan  die 20 um wider than recorded                        outline within recorded outline
floorplan  a cell placed 15 um west of the notch                cells near the notch
floorplan  ``carrier_last`` on the notch's west edge            pins on the notch edges, signal pins near
                                                                the notch
floorplan  ``carrier_valid`` and ``carrier_last`` swapped       carrier pin order
floorplan  lower west region filled to 83%                      utilization, lower west
floorplan  settings with ``signal_layers`` up to TopMetal2      maximum routing layer setting
floorplan  a signal net routed on TopMetal2                     signal wires above TopMetal1
floorplan  scan data pin of one flip-flop cut                   scan chains traced, flops on a chain
floorplan  last flip-flop of chain 0 with data tied high        chain ends
floorplan  a lockup latch bypassed                              lockup latches
floorplan  chain 1 cut after 30 flip-flops                      scan chain balance
floorplan  floorplan-stage DEF, not stitched                    scan (WAIVED with ``--before-stitching``)
tm2        strap added 3 um from a TopMetal2 strap              TM2.bR spacing
tm2        GDS, two 8 um lines 3 um apart over 100 um           TM2.bR spacing
tm2        GDS, a 6 um and a 1 um line 3 um apart over 100 um   TM2.bR spacing
clock      four delay cells ahead of one leaf                   insertion delay, slow
clock      one delay cell ahead of one leaf                     skew, slow
clock      SRAM clock pins behind a delay cell                  sram clock to dout flops, slow
clock      a buffer between ``B_DOUT[0]`` and its flip-flop     sram dout flops
clock      lower west leaves loaded with 8 sinks each           free leaf capacity, lower west
=========  ===================================================  ==========================================

Three GDS cases must pass: two 8 um lines 6 um apart over 100 um, two 8 um lines
3 um apart over only 40 um, and two 4 um lines 3 um apart over 100 um.
