Hold repair on the extracted wires
==================================

Run 12 failed sign-off's hold check at the fast corner by 10 ps, in both modes, on one path into a
bank:

::

    fail hold/func/fast_1p32V_m40C: -0.010201 ns (at least 0), u_bank[6].u_memory/sram_write_data[14]$_DFF_P_/Q to u_bank[6].u_memory/u_sram/A_DIN[14]; 1 of 24418 endpoints miss

The clock pins of every bank hang on the branch of its output registers, about 0.40 ns after the
leaf of the input registers, and the SRAM asks for a long hold time, so the write data inputs are the
tightest hold paths of the block. The route stage repairs them to +0.100 ns on global-route wires at
both corners, but this path lost all of that margin on the extracted wires, and no repair ran on
them.

Fix
---

A stage between routing and the final stage (``flow/stages/hold_eco.tcl``, database
``5_hold_eco``) repairs timing on the routed database. It reads both corners as the route stage
does, extracts the routed wires, and repairs setup to 0.02 ns with the test pins held low and hold to
0.05 ns with them free. Setup repair may only size cells and add buffers, because a pin swap, a
clone or a removed buffer would change nets on cells that keep their master.

The cells that the repair left in place are locked during legalization, so that only new, resized
and moved cells move. Every net on such a cell loses its wires and is routed again by an incremental
global route and a detailed route, and the rows are filled again. The stage then checks antennas,
extracts again and writes both corners' slack by path group, the cells changed and the router's
violations to ``reports/5_hold_eco.rpt``. The final stage starts from this database.

The hold margin of 0.05 ns covers two effects. Sign-off extracts differently from the flow (it
scales capacitance by 0.88 at the fast corner and 1.12 at the slow one, and counts 20 ohms for each
cut of Via1 to Via4), and on this build the flow read the worst bank input 9 ps below sign-off
(+0.035 against +0.044 ns at the fast corner). The nets that are routed again also move their
neighbours' wires.

Results
-------

A clean build of the committed tree did not repeat run 12's failure. Two builds from synthesis gave
the same routed DEF, with 39 gcell edges over the adjusted capacity against run 12's 18, so run
12's database came from another state of the tree, and it was not kept. On the new build the worst
bank input had +0.035 ns of hold at the fast corner in the flow's extraction, and three bank
inputs were under the margin. The repair also pads ends that are close to the margin, so it added
192 ``sg13g2_buf_1`` and resized 63 cells (into delay cells and ``sg13g2_buf_1``), for 1,515 um2
more cell area. No cell was moved:

::

    cells added 192, resized or moved 63, nets routed again 456
    router violations 0
    antenna violations 0

The flow's own figures, worst slack over all path groups on extracted wires, in ns:

==================  ========  ==========
figure              routed    after ECO
==================  ========  ==========
setup, slow         +0.347    +0.341
hold, slow          +0.073    +0.251
setup, fast         +2.575    +2.575
hold, fast          +0.035    +0.083
==================  ========  ==========

Sign-off (``--only slack,electrical,routing,antenna``) passed before and after, with electrical
19 of 19, routing 6 of 6 and antenna 1 of 1 in both. Each cell below gives setup and hold slack in
ns. Run 12's figures are those of its record, which gives only the worst setup slack and the failing
hold items.

===================  ================  ================  ================
mode and corner      run 12            routed            after ECO
===================  ================  ================  ================
func, slow           +0.358 / --       +0.395 / +0.156   +0.395 / +0.260
func, typical        -- / --           +2.049 / +0.086   +2.049 / +0.167
func, fast           -- / -0.010       +2.668 / +0.044   +2.668 / +0.097
shift, slow          -- / --           +17.595 / +0.156  +17.592 / +0.260
shift, typical       -- / --           +18.836 / +0.086  +18.836 / +0.141
shift, fast          -- / -0.010       +19.129 / +0.037  +19.129 / +0.037
===================  ================  ================  ================

After the ECO no bank or weight memory input is the worst hold path at the fast corner. The worst
functional one is the scan input of a bank's output register
(``u_bank[7].u_memory/read_data[14]$_DFF_P_/SCD``, +0.097 ns).

The stage takes about 23 s of the build, and ``make final`` from a clean ``build/terrace_dft`` took
1 min 55 s on 8 threads. A second clean build gave the same ``6_final.def``. A first version of the
stage, which padded only the ends under the margin, was also run with a margin of 0.15 ns on the
same database to try a larger change. It added 907 hold cells, resized 135 cells and routed 2,033
nets again in 28 s, with no router or antenna violation, and sign-off's routing check passed on its
final DEF.

Open
----

The shift mode's worst hold, +0.037 ns at the fast corner from ``s_axi_wdata[12]`` into
``u_register_file/write_low[12]``, is out of the stage's reach. The flow's constraints time that input
against the mean arrival of ``reg_clk``, where it has +0.083 ns, while the shift constraints time it
against the scan clock's mean over both trees. The stage was not tried on a layout that fails hold
at sign-off. The other sign-off checks (drc, lvs, clocks and the rest) and the project's own checks
were not run on this layout.
