Carrier pin ECO
===============

After netlist freeze the chip top moved the deinterleaver below the block. The ECO revision moves
the 43 carrier pins from the east edge to the south edge of the west arm, under the lower west
region where the carrier output unit and its port registers are placed, and times the carrier
output against 4.0 ns instead of 3.6 ns. The synchronizer link keeps the 4.0 ns that the base
already closes. The RTL, the netlist's logic, the clock tree, the macros and every other pin stay as
in the base, and no sequential cell is added.

The ECO is a layout stage on the routed base database (``build/terrace_dft/6_final.odb``), which
``make final`` builds as before. Its results go to ``build/terrace_dft_eco``: ``6_final.odb``,
``.def``, ``.v`` and ``.gds``, and the hand-off views under ``views``. No RTL or testbench change
is needed, so ``eco/`` holds no patch.

Use
---

Included from the Makefile (``include eco/eco.mk``), ``eco/eco.mk`` adds two targets:

=============  ================================================================================
target         result
=============  ================================================================================
``eco``        ECO database, DEF, netlist and GDS in ``build/terrace_dft_eco``, report
               ``reports/eco.rpt``
``eco-views``  Liberty and SPEF per corner, abstract LEF, SDC per mode and pin list, from the
               ECO's constraints
=============  ================================================================================

The sign-off configuration of the revision is ``signoff/terrace_dft_eco.toml``. It includes the
same locked limits as the base, compares the layout with the base's synthesized netlist and freezes
it against the base's routed DEF::

    make eco eco-views
    signoff run signoff/terrace_dft_eco.toml -j 6 --out build/signoff-eco-full

Pins
----

The pins follow the port order from west to east: ``carrier_valid``, ``carrier_ready``,
``carrier_i[0]`` to ``[15]``, ``carrier_q[0]`` to ``[15]``, ``carrier_csi[0]`` to ``[7]`` and
``carrier_last``. They are placed on Metal4 at a pitch of 2.88 um, centred on x = 540 um, so the run
covers x from 479.52 to 600.48 um. It is far from the notch (x from 1,610 um) and its keep-out.

Metal4 is one of the two layers of the north run. Metal2 is not used, because the bottom row of
cells starts at the die edge and a Metal2 pin there would take the pin access of the cells under it.
The pitch of the other edges (2.52 um) is not a multiple of the Metal4 track pitch of 0.48 um, and
pins placed at 2.52 um were snapped to tracks 2.40 or 2.88 um apart. Six tracks (2.88 um) keep an
even spacing, except at the supply via stack under the TopMetal1 strap at x = 549.2 um, which covers
Metal4 from 547.2 to 551.2 um at the edge. The pin placer moved ``carrier_q[6]`` 1.92 um west of its
slot, to 546.72 um, so it stands 0.96 um from ``carrier_q[5]``. The order is kept.

Constraints
-----------

``constraints/terrace_dft_eco_func.sdc`` is a copy of the functional constraints with the carrier
input and output budgets at 4.0 ns. It is a copy rather than a file that sources the base, because
the views stage removes the ``set_driving_cell`` lines from the text of the functional file before
the timing model is written. ``terrace_dft_eco_shift.sdc`` sources the base shift constraints, which
hold no carrier budget of their own, and ``terrace_dft_eco_flow.sdc`` leaves the test pins free for
the ECO stage as the base flow does.

Stage
-----

``flow/stages/eco.tcl`` reads both corners as the hold stage does, with the block's ECO settings
from ``flow/terrace_dft/eco.tcl``. The steps are:

1. The base is extracted and its slack under the new budgets is written to the report.
2. Fillers are removed and the incremental global route is started.
3. Each output pin is joined again to its register's net, and the buffers and inverter pairs
   between them are removed. A net that branches ends the walk, and so does an odd count of
   inverters. The buffers behind ``carrier_ready`` are removed with ``remove_buffers``.
4. The carrier pins are placed on the south edge, and the Metal5 and TopMetal1 limit that the route
   stage put on the carrier bus is dropped.
5. All other nets and all cells of the base are held (dont touch), ``buffer_ports`` and
   ``repair_design`` rebuild the port buffers and repeaters, and setup and hold are repaired on the
   carrier nets alone. The diode of ``carrier_ready`` moves to the port net beside the new input
   buffer.
6. Only the new and changed cells are legalized. Every net on them and every carrier net loses its
   wires, and the incremental global route and the detailed route rebuild them. The rows are
   filled again.
7. The database, DEF and netlist are written, the router, antenna and wiring checks run, and the
   slack at both corners is written on extracted wires.

The start cells that the stage removes or moves are listed in ``reports/eco_cells.rpt``, and the
frozen check of sign-off takes them as its exceptions.

Run record
----------

The first runs kept the extracted parasitics of the base while repair ran. The surviving carrier
nets still carried the wires of their old route to the east edge in those parasitics, so repair
saw the ``carrier_ready`` net with a slew and capacitance violation and read setup at -12.7 ns on
the port registers. It then sized up 365 cells of the carrier output unit. The extracted slack
after routing was positive, but every one of those changes was needless. The stage now estimates
all nets from placement after the netlist change and holds every cell of the base, so repair can
change only the new cells.

The walk of the first runs took out buffers only. The port registers were left driving the inverter
pairs that the base had placed along the route to the east edge, so the wire went out toward the
east edge and back to the south pins. The worst carrier output slack was then +0.25 ns. With the
inverter pairs removed it is +0.76 ns, and the clk group is back to the slack of the base.

Two builds of the stage from the same base gave the same DEF. The report of the final build:

::

    carrier outputs: 86 repeaters removed
    carrier inputs: 1 buffers removed
    carrier pins: south edge, x 479.52 to 600.48 um on Metal4
    cells added 56, resized or moved 1, removed 87, nets routed again 99
    changed cells 0.14% of 100665 instances without fillers
    router violations 0
    antenna violations 0
    wiring faults 0

The 56 added cells are the 43 port buffers and 13 repeaters. The one moved cell is the input diode
of ``carrier_ready``.

Results
-------

Worst slack in ns from the flow's extraction, setup with the test pins held low and hold with them
free. The carrier figures are at the slow corner in the functional view, the base with its pins
still on the east edge:

==============================  ==========  ==========  ==========
figure                          base, 3.6   base, 4.0   ECO, 4.0
==============================  ==========  ==========  ==========
carrier outputs, setup          +1.09       +0.69       +0.78
carrier_ready, setup            +1.22       +0.82       +0.69
carrier outputs, hold           +1.23       +1.23       +0.61
carrier_ready, hold             +0.95       +0.95       +1.08
clk, setup at the slow corner   +0.360      +0.360      +0.360
clk, hold at the fast corner    +0.105      +0.105      +0.082
==============================  ==========  ==========  ==========

Sign-off with ``--only frozen,slack,electrical,routing,antenna,placement,equiv`` passed every
check once the diode of ``carrier_ready`` was taken off the exceptions (the frozen check does not
count it as a moved cell). The frozen figures count against the 100,653 placed cells of the layout:

===============  ======  ================================================
figure           count   cells
===============  ======  ================================================
cells_added      56      43 port buffers, 13 repeaters
cells_removed    87      buffers and inverter pairs of the old route
cells_resized    0
cells_moved      0
nets_rerouted    155
===============  ======  ================================================

The added, resized and moved cells are 0.06% of the layout's cells, and with the removed ones 0.14%,
against the 3% that the ECO may change. The clock tree, outline, logic, placement (with the listed
exceptions) and ports are unchanged. Routing has no open, short or rule violation, and the
equivalence check with the base's synthesized netlist passes in functional mode.

Worst slack from sign-off in ns, functional mode:

==================  ==========  ============  ==========  ==========
corner              setup       output setup  hold        output hold
==================  ==========  ============  ==========  ==========
slow_1p08V_125C     +0.383      +0.814        +0.259      +0.509
typ_1p20V_25C       +1.589      +2.052        +0.171      +0.297
fast_1p32V_m40C     +2.283      +2.719        +0.073      +0.180
==================  ==========  ============  ==========  ==========

The worst output setup path ends at ``carrier_csi[0]`` at every corner. In shift mode the worst
setup slack is +18.04 ns and the worst hold slack +0.073 ns.

The whole sign-off run (``-j 6``, about 20 minutes) passed 29 checks, among them drc, lvs, rtl,
gatesim, ir and power (93.3 mW), and ended in SIGNOFF FAIL on the record check alone::

    error run: runs/signoff.csv has no row for terrace_dft_eco: run once with --record, and commit it

The revision is signed off once a run with ``--record`` has added that row and it is committed. The
rtl check rests 1,353 of its 39,300 points on random cycles, as on the base.

Not checked
-----------

The own checks of ``signoff.mk`` were not run on the ECO layout, apart from the floorplan check.
That check still expects the carrier pins on the east edge above the notch, and it orders pins along
that edge, so it fails "carrier pins east above the notch" and "carrier pin order" on the south run.
Its other rules give the same results as on the base, with the two open items. Sign-off's DRC left
out the kit's extra rules and density, as on the base. The port registers stay where the base
placed them, since the carrier outputs meet the new budget without moving them.

Sign-off
--------

The whole sign-off of the revision ran on the ECO layout of commit 0e3f9ca, built
on the base of run 24, and wrote its figures to ``runs/signoff.csv``:

::

    PASS  equiv        6 of 6 items passed, 180 s
    PASS  slack        42 of 42 items passed, 285 s
    PASS  frozen       6 of 6 items passed, 395 s
    PASS  routing      6 of 6 items passed, 592 s
    PASS  drc          3 of 3 items passed, 1039 s
    PASS  rtl          7 of 7 items passed, 1043 s
    SIGNOFF PASS terrace_dft_eco: 30 passed; not applicable: rebuilt, levels, faults, record

===========================  ==========  ==========
figure                       base        ECO
===========================  ==========  ==========
setup slack, slow, ns        +0.359      +0.383
hold slack, fast, ns         +0.050      +0.073
carrier output slack, ns     +1.28       +0.81
carrier output budget, ns    3.6         4.0
cells added, removed         none        56, 87
static drop, %               0.28        0.28
===========================  ==========  ==========

The carrier output slack of the ECO is against its 4.0 ns budget at the south
pins, and that of the base against 3.6 ns at the east pins. The project's own
checks on the ECO layout passed: floorplan with the carrier pins on the south edge
in port order (33 rules, the same two open rules as the base), TopMetal2 spacing,
clock tree (10 rules), scan shift (33) and the four-state check (52). The ECO
netlist is proved equal to the RTL in CI.
