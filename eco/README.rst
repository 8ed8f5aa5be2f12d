Carrier pin ECO
===============

After netlist freeze the chip top moved the deinterleaver below the block. The ECO revision moves
the 43 carrier pins from the east edge above the notch to the south edge of the west arm, under the
lower west region where the carrier output unit and its port registers are placed, and times the
carrier interface against 4.0 ns instead of 3.6 ns. The synchronizer link keeps the 4.0 ns that the
base already closes. The RTL, the netlist's logic, the clock tree, the macros and every other pin
stay as in the base, and no sequential cell is added.

The ECO is a layout stage on the routed base database (``build/terrace_dft/6_final.odb``), which
``make final`` builds as before. Its results go to ``build/terrace_dft_eco``: ``6_final.odb``,
``.def``, ``.v`` and ``.gds``, the reports under ``reports`` and the hand-off views under ``views``.
The carrier pin ECO needs no RTL or testbench change, so none of its targets applies a patch.

Use
---

``eco/eco.mk``, included by the Makefile, adds the targets of the revision. ``signoff.mk`` adds those
that keep its sign-off configuration in step with it and run its own checks.

==============================  ==================================================================
target                          result
==============================  ==================================================================
``eco``                         ECO database, DEF, netlist and GDS in ``build/terrace_dft_eco``,
                                reports ``reports/eco.rpt`` and ``reports/eco_cells.rpt``
``eco-views``                   Liberty and SPEF per corner, abstract LEF, SDC per mode, pin list,
                                links to the GDS and the database, from the ECO's constraints
``eco-views-compare``           the revision's timing models against its own timing
                                (``views/compare.txt``)
``eco-views-readback``          the revision's views read back as a chip top would
                                (``views/readback.txt``)
``frozen-exceptions``           writes the ``[frozen]`` exceptions of the sign-off configuration
                                from ``reports/eco_cells.rpt``
``check-frozen-exceptions``     fails when the committed exceptions differ from that list
``own-checks-eco``              the project's own checks on the revision
==============================  ==================================================================

The two view checks are those of the base, run on the revision's folder, and are described in the
integration notes ("Integration notes", section "Views"). The exception and feed point scripts and
the own checks are described in "Layout checks".

The sign-off configuration of the revision is ``signoff/terrace_dft_eco.toml``. It includes its own
locked limits, ``signoff/terrace_dft_eco.limits.toml``, compares the layout with the base's
synthesized netlist, since the ECO changes no logic, and freezes it against the base's routed DEF::

    make eco eco-views
    signoff run signoff/terrace_dft_eco.toml -j 6

``make signoff`` rebuilds the base and the revision, signs both off at the release bars side by side
and then runs the own checks of each (``own-checks`` and ``own-checks-eco``).

Pins
----

The pins follow the port order from west to east: ``carrier_valid``, ``carrier_ready``,
``carrier_i[0]`` to ``[15]``, ``carrier_q[0]`` to ``[15]``, ``carrier_csi[0]`` to ``[7]`` and
``carrier_last``. They are placed on Metal4 at a pitch of 2.88 um, so the run is 120.96 um long. The
stage centres the run on the mean x of the registers that drive the 42 carrier outputs, and keeps it
at least 10 um inside the west arm (x 0 to 719.5 um). On the base of release 1.0 the slots run from
x = 440.72 to 561.68 um, more than 900 um west of the notch (x >= 1,530 um) and its keep-out.

On that base the pin placer snapped every pin 0.08 um west onto a Metal4 track, so the pin centres
run from 440.64 to 561.60 um, and moved four pins off the supply via stacks under the VSS straps of
TopMetal1 at x = 473.6 and 549.2 um, which cover Metal4 from 471.66 to 475.55 um and from 547.26 to
551.15 um at the edge:

==================  ===========  ==========
pin                 slot, um     placed, um
==================  ===========  ==========
``carrier_i[9]``    472.40       470.88
``carrier_i[10]``   475.28       476.16
``carrier_csi[3]``  547.28       546.72
``carrier_csi[4]``  550.16       551.52
==================  ===========  ==========

The closest neighbours are then 1.44 um apart (``carrier_i[8]`` and ``[9]``, ``carrier_csi[4]``
and ``[5]``), and the order is kept.

Metal4 is one of the two layers of the north run. Metal2 is not used, because the bottom row of
cells starts at the die edge and a Metal2 pin there would take the pin access of the cells under it.
The pitch of the other edges (2.52 um) is not a multiple of the Metal4 track pitch of 0.48 um, and
pins placed at 2.52 um were snapped to tracks 2.40 or 2.88 um apart. Six tracks (2.88 um) keep an
even spacing.

Constraints and limits
----------------------

``constraints/terrace_dft_eco_func.sdc`` is a copy of the functional constraints with the carrier
input and output budgets at 4.0 ns. It is a copy rather than a file that sources the base, because
the views stage removes the ``set_driving_cell`` lines from the text of the functional file before
the timing model is written. ``terrace_dft_eco_shift.sdc`` sources the base shift constraints, which
hold no carrier budget of their own, and ``terrace_dft_eco_flow.sdc`` leaves the test pins free for
the ECO stage as the base flow does. Both revisions' functional constraints hold the synchronizer
link at 4.0 ns.

The sign-off limits of the revision are its own and locked, like the base's. They differ from the
base's only in the port budgets of the functional mode:

=============  ============  ===========
ports          base limits   ECO limits
=============  ============  ===========
``sync_*``     3.2 ns        4.0 ns
``carrier_*``  3.6 ns        4.0 ns
=============  ============  ===========

Stage
-----

``flow/stages/eco.tcl`` reads both corners as the hold stage does, with the block's ECO settings
from ``flow/terrace_dft/eco.tcl``. The steps are:

1. The base is extracted and its slack under the new budgets, pins still on the east edge, is
   written to the report.
2. The plain fillers are removed by name, which keeps the decoupling cells that
   ``remove_fillers`` would also take out, and the incremental global route is started.
3. The base holds every buffer and inverter between a carrier output's register and its pin
   against repair, also beyond a net that branches, and these are released first. Each output
   pin is then joined again to its register's net, and the buffers and inverter pairs between
   them are removed. A net that branches ends the walk, and so does an odd count of
   inverters. The buffers behind ``carrier_ready`` are removed with ``remove_buffers``. Any layer
   limit on the carrier nets is cleared, although the route stage of the base sets none.
4. The carrier pins are placed on the south edge, centred under their drivers, and the stage stops
   if the run would leave the west arm.
5. All other nets and all cells of the base are held (dont touch). ``buffer_ports`` gives the
   carrier ports new buffers, and the diode of ``carrier_ready`` moves back to the port net beside
   the new input buffer. All nets are estimated from placement, and ``repair_design`` and setup and
   hold repair then change only the new cells and their nets.
6. Only the new and changed cells are legalized, the others being locked. The start cells that the
   stage removed, resized or moved are listed in ``reports/eco_cells.rpt``.
7. Every net on a changed cell and every carrier net loses its wires, and the incremental global
   route and the detailed route rebuild them. The rows are filled again.
8. The database, the DEF and the netlist, which leaves out fillers and decoupling cells, are
   written. The router, antenna and wiring checks run, the changed cells are counted against the
   instances without fillers and decoupling cells, and the slack at both corners is written on
   extracted wires, with the carrier paths in ``reports/eco_carrier.rpt``.

Sign-off configuration
----------------------

The frozen check of sign-off compares the revision with the base's routed DEF and keeps the clock
tree, outline, logic, placement and ports. Pins and pin order are left out, because the carrier pins
move. The placement exceptions (``except`` in ``[frozen]``) are the cells of
``reports/eco_cells.rpt``, written into the configuration by ``scripts/frozen_exceptions.py``
(``make frozen-exceptions``). The input diode of ``carrier_ready``, which the stage moves, is left
out, because sign-off's frozen check does not count the input diodes and fails on an exception that
matches no change. ``make own-checks-eco`` runs ``check-frozen-exceptions``, which fails when the
committed list no longer matches the stage's. It held 98 cells on the base of release 1.0 and holds
107 on that of release 1.1.

The feed points of the supply (``[power]``) are those of the base, since the ECO moves no strap.
``scripts/power_sources.py`` writes them into both configurations from the base's final DEF
(``make power-sources``), and ``make own-checks`` fails through ``check-power-sources`` when they are
stale.

Results
-------

The figures below come from the ECO stage on the base of release 1.0, with the flow's extraction.
Those on the base of release 1.1 are given under "Base of release 1.1". The stage log and the end of
``reports/eco.rpt``::

    carrier outputs: 97 repeaters removed
    carrier inputs: 1 buffers removed
    carrier pins: south edge, x 440.72 to 561.68 um on Metal4
    cells added 52, resized or moved 1, removed 98, nets routed again 95
    changed cells 0.15% of 102984 instances without fillers
    router violations 0
    antenna violations 0
    wiring faults 0

The 52 added cells are the 43 port buffers and 9 buffers of the repair. The one moved cell is the
input diode of ``carrier_ready``. The 98 removed cells are the 97 buffers and inverters between the
port registers and the old pins, the old output buffers among them, and the input buffer of
``carrier_ready``.

Worst slack by path group in ns, setup with the test pins held low and hold with them free, the base
with its pins still on the east edge and both under the 4.0 ns budgets:

===========================  =========  =========
figure                       base       ECO
===========================  =========  =========
clk, setup, slow corner      +0.338     +0.306
clk, setup, fast corner      +2.454     +2.277
clk, hold, slow corner       +0.246     +0.246
clk, hold, fast corner       +0.097     +0.097
reg_clk, setup, slow corner  +2.741     +2.741
reg_clk, hold, fast corner   +0.096     +0.096
asynchronous, setup, slow    +2.030     +2.054
asynchronous, hold, fast     +0.155     +0.156
===========================  =========  =========

At the slow corner the worst carrier output leaves +1.10 ns (``carrier_i[9]``) and the best +2.66
ns. The path from ``carrier_ready`` to a register of the carrier output's buffer leaves +0.306 ns
and is now the worst setup path of ``clk``. The revision's own checks and its sign-off are not part of these
figures.

Run record
----------

The first runs of the stage, on the base of the frozen outline, kept the extracted parasitics of the
base while repair ran. The surviving carrier nets still carried the wires of their old route to the
east edge in those parasitics, so repair saw the ``carrier_ready`` net with a slew and capacitance
violation and read setup at -12.7 ns on the port registers. It then sized up 365 cells of the
carrier output unit. The extracted slack after routing was positive, but every one of those changes
was needless. The stage now estimates all nets from placement after the netlist change and holds
every cell of the base, so repair can change only the new cells.

The walk of those runs took out buffers only. The port registers were left driving the inverter
pairs that the base had placed along the route to the east edge, so the wire went out toward the
east edge and back to the south pins. The worst carrier output slack was then +0.25 ns, and with the
inverter pairs removed it rose to +0.76 ns.

Sign-off
--------

On the upright-pair base (run 30) the revision is run 31. Its whole sign-off gave
SIGNOFF PASS with 30 checks, the frozen check included, and its own checks passed
(record "Sign-off of the upright pairs"). At the release bars, from a clean clone,
it gave SIGNOFF PASS with 31 checks (record "Release 1.0"). Sign-off's worst setup
path is ``carrier_ready`` into the enables of the carrier output's port registers,
+0.140 ns at its 4.0 ns budget, and hold keeps +0.030 ns in scan shift at the fast
corner. The kit's extra DRC rules found no marker on its GDS.

Base of release 1.1
-------------------

The base of release 1.1 holds spare clusters and decoupling cells in its base layers
("terrace-dft specification", section "Spare cells and decoupling"). The ECO revision is built
again by its own stage on that base and leaves every spare cell unused. The stage changed only in
its handling of fillers. It removes the plain fillers by name, because ``remove_fillers`` takes
every CORE SPACER cell and so the decoupling cells too, and its netlist and instance count leave the
decoupling cells out (steps 2 and 8 of the stage).

In run 36 the end of ``reports/eco.rpt`` reads::

    cells added 54, resized or moved 26, removed 82, nets routed again 97
    changed cells 0.15% of 104630 instances without fillers and decoupling cells
    router violations 0
    antenna violations 0
    wiring faults 0

The stage log places the carrier pins from x = 554.03 to 674.99 um. ``reports/eco_cells.rpt``
lists the 82 removed cells and 26 moved ones: the input diode of ``carrier_ready``, which the
exceptions leave out, and 25 decoupling cells that the stage slid by one to twelve sites along their
rows, 23 of them in the four rows along the south edge under the new pins. The ``[frozen]``
exceptions therefore hold 107 cells. The spare check finds no spare output connected on the
revision.

In release 1.1 the revision is run 37. From a clean clone of commit aad2120 it gave SIGNOFF PASS
with 31 checks at the release bars and passed its own checks (record "Release 1.1"). Sign-off's
worst setup path is still ``carrier_ready`` into the enables of the port registers, +0.227 ns at its
4.0 ns budget (record "Sign-off of release 1.1").

Release 1.1 also made the CSI change in metal, on spare cells of the routed base and of this
revision (``terrace_dft_csi`` and ``terrace_dft_eco_csi``, record "CSI fix in metal"). Those two
revisions were built by release 1.1 at its commit (aad2120) and are no longer in the tree. The CSI
rule is now part of the RTL, so the base and the ECO revision carry it from synthesis.

Release 2.0
-----------

Release 2.0 moves the RTL freeze to commit b9f28e7, with the CSI rule and the clock
gates of the power recovery, and the stage builds the revision again on each new
routed base, unchanged: run 44 on run 43 and run 46 on run 45, the release's base. Its
proof and its ``[frozen]`` table refer to that RTL and base (R40). After the readout
entries were gated, the nearest leaves beside the carrier port registers drive entry
registers, so an output register may move only to the nearest ungated ``clk`` leaf
(R39). The stage moves no register: in runs 44 and 46 every flip-flop keeps its master
and location. The end of ``reports/eco.rpt`` in run 46::

    cells added 52, resized or moved 35, removed 110, nets routed again 95
    changed cells 0.19% of 101903 instances without fillers and decoupling cells
    router violations 0
    antenna violations 0
    wiring faults 0

The moved cells are the input diode of ``carrier_ready`` and 34 decoupling cells, which
the exceptions leave out, so the ``[frozen]`` exceptions hold the 110 removed cells.
The stage log places the carrier pins from x = 405.05 to 526.01 um. Sign-off counts 52
cells added and none removed from the frozen set, resized or moved outside the
exceptions (record "Sign-off of release 2.0"). Run 44 changed 0.20% of its instances
(44 added, 126 removed).

Release 3.0
-----------

Release 3.0 moves the RTL freeze to commit f1f0765 and runs both revisions at 7.5 ns,
and the stage builds the revision again on the new base (run 86 on run 85). At 7.5 ns the
path from ``carrier_ready`` at the south pin into the enables of the port registers
would have missed by 0.323 ns on release 2.1's layout. The base therefore repairs that
path against the ECO's budget of 4.0 ns (``constraints/terrace_dft_flow.sdc``), and the
stage takes out the inverter pairs of the old east route (none were left on this base) and
releases the cells of ``carrier_ready``'s combinational fan-out cone for setup repair, which it
repairs with 0.3 ns in hand, since it routes them only afterwards. The end of
``reports/eco.rpt`` in run 86::

    cells added 44, resized or moved 36, removed 113, nets routed again 107
    changed cells 0.19% of 103386 instances without fillers and decoupling cells
    router violations 0
    antenna violations 0
    wiring faults 0

No sequential cell is added or moved. The carrier pins stand from x = 394.95 to 515.91
um. Sign-off reads ``carrier_ready`` at +0.196 ns. The ``[frozen]`` table holds the 113
removed cells. The moved cells are 20 decoupling cells and the input diode of
``carrier_ready``, which sign-off does not count, and the 15 cells resized in place are
left out too, because sign-off's placement check counts only moves and removals and
fails on an exception that matches no change (record "Release 3.0").
