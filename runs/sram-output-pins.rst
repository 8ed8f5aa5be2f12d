SRAM output registers at their pins
===================================

The first full sign-off failed the electrical check on the weight memories' outputs, at every
corner and in both modes:

::

    fail capacitance/func/slow_1p08V_125C: 21 pins over; worst u_equalizer/u_weight[2].u_memory/u_sram/A_DOUT[12] 122.1 fF (at most 64)
    fail capacitance/func/fast_1p32V_m40C: 11 pins over; worst u_equalizer/u_weight[2].u_memory/u_sram/A_DOUT[12] 96.89 fF (at most 64)

The output registers were fenced into the 8 um strip along the pin edge (record "SRAM output registers"), but
global placement put them anywhere along the strip. ``u_equalizer/u_weight[2].u_memory/read_data[12]``
stood at x = 1,564.8 um against its pin at x = 971 um, and the output net, which no repair may buffer,
ran 600 um along the channel. At placement the registers of W2 were a median 212 um and up to 703 um
from their pins, and those of the banks up to 293 um.

Fix
---

Right after global placement each register that an SRAM output drives is moved to the x of its own
pin, with its ``D`` over the pin, into one of the two fenced rows nearest the pin edge
(``place_macro_outputs``). The bits alternate between the two rows, because a scan flop is 16.8 um
wide and the weight memories' outputs are 11.24 um apart. The move comes before the scan chains are
stitched and the trees are built, so both see the final places. Legalization and mirroring then
leave every register within 15 um of its pin (median under 12 um on each SRAM).

Results
-------

"Before" is the layout of the first full sign-off, "run 12" the same netlist with the registers at
their pins. Sign-off figures come from ``signoff run ... --only electrical`` and ``--only slack`` on
``6_final.def``, the clock figures from ``make check-clock-tree`` with the views' SPEF.

=============================================  =================  =================
figure                                         before             run 12
=============================================  =================  =================
output register to its pin, at most            703 um             15 um
SRAM output pins over 64 fF, slow / fast       21 / 11            0 / 0
worst output net, slow / typical / fast, fF    122.1 / 109.5 /    9.6 / 9.0 / 8.5
                                               96.9
setup slack, sign-off, ns                      +0.191             +0.358
hold slack, sign-off, ns                       +0.015             -0.010
SRAM clock to output registers, slow / fast    0.062 / 0.025 ns   0.075 / 0.032 ns
edges over adjusted capacity, before detail    15                 18
router violations                              0                  0
=============================================  =================  =================

``make check-floorplan`` (34 passed), ``make check-clock-tree`` (10 passed), ``make scan-sim``
(33 passed) and ``make x-check`` (52 passed) pass on run 12.

Open
----

Hold at the fast corner misses by 10 ps on one endpoint, in both modes:

::

    fail hold/func/fast_1p32V_m40C: -0.010201 ns (at least 0), u_bank[6].u_memory/sram_write_data[14]$_DFF_P_/Q to u_bank[6].u_memory/u_sram/A_DIN[14]; 1 of 24418 endpoints miss

The flow's own final report has the same path at -0.036 ns (slow, extracted), after the route stage
repaired it to +0.100 ns on global-route wires. The bank's clock pins hang on the branch of its
output registers, which arrives 0.40 ns after the input register's leaf (2.150 against 1.753 ns),
and the SRAM asks for 1.03 ns of hold. The first sign-off's worst hold slack was +15 ps, on a reset
synchronizer in shift mode. Hold repair at the SRAM inputs on extracted wires is left to the routing
stage.
