Power recovery
==============

Runs 41 to 43 and 45 bring the block's power on the workload from the 94.4 mW of release
1.1 (run 36) under the goal of 80.0 mW, one measure a run, with the CSI rule in the RTL from
commit 2e050f2 on. Each was built by ``make final`` from its commit, floorplan to GDS on 4
or 8 threads, and judged by sign-off's power check alone (``signoff run
signoff/terrace_dft.toml --only power``, about 5.5 minutes). Run 36 was built again from
commit 2cec245 for its per-instance report and gave 94.374 mW, its recorded figure. The
tables come from ``scripts/power_table.py`` over the five runs, and the specification
("Power on the workload") holds them in full. Run 45 is the base of release 2.0, and its
figure is that of sign-off's recorded run (record "Sign-off of release 2.0").

Where the power went
--------------------

The per-instance report of run 36 put half the power in flip-flops (47.4 mW of 94.4), and
most of it in registers that were clocked in every cycle while they held their data::

    kind            run 36
    flip-flops      47.38
    clock tree      14.17
    combinational   16.35
    macros          16.46

    part                                   flip-flops  run 36
    u_carrier_output, u_buffer             870         4.09
    u_link_output, u_buffer                745         3.41
    u_radix[0].u_unit, u_twiddle_engine    546         2.81
    u_equalizer, u_divider                 1,498       2.67
    u_radix[0].u_unit, u_wide_butterfly    529         2.34

The readout entries alone drew 7.5 mW, about 4.7 uW a flip-flop, although they hold data
only while their stream runs. The three radix sub-units were clocked in all six passes,
and the divider in body readouts as well as CIR readouts.

Measures
--------

Run 41 (commit f418bff) gates each readout entry on its own, the gate in place of the
entry's write enable. Run 42 (5ae12c7) gates the narrow butterfly, the twiddle
multipliers and the wide butterfly by pass kind inside each radix unit's gate, and the
divider apart from the rest of the equalizer. Run 43 (b9f28e7) gates the write-back
trail's fields, the read crossbar's lanes and the bank wrappers' address and data
registers by the valid or enable that travels with them. Run 45 (e59d945) moves every
gate to the centre of the pins that it clocks before the tree is built, with a register
that forms its enable alone beside it, so that each gate stands at the root of its subtree
and the buffers below it stop with it.

======================================  =======  =======  =======  =======  =======
mW                                      run 36   run 41   run 42   run 43          run 45
======================================  =======  =======  =======  =======  =======
total                                   94.37    86.45    74.14    68.78           68.89
flip-flops                              47.38    41.75    34.72    30.71           30.89
clock tree                              14.17    11.81    10.30    9.61            9.89
combinational                           16.35    16.41    12.71    12.24           11.88
macros                                  16.46    16.46    16.40    16.21           16.21
readout entries, both buffers           7.50     1.82     1.78     1.76            1.76
radix units, both, without the tree     28.11    28.33    19.96    19.23           19.29
weight divider                          2.67     2.68     1.38     1.33            1.33
trail, lanes, bank input registers      6.86     7.04     6.82     3.83            3.85
clock tree buffers on ungated ``clk``   7.92     5.24     5.29     3.72            3.86
gain against the run before             --       7.93     12.30    5.36            -0.11
======================================  =======  =======  =======  =======  =======

Measure 1 saved a little more than its entries' 5.7 mW, because the buffers of the
ungated tree that drove them went too (2.7 mW). Measure 2 saved 12.3 mW, of which about
8.4 in the two radix units, 1.3 in the divider and 1.3 in the gated radix subtrees. The
combinational logic fell by 3.7 mW with it: in a zero-delay activity a register that is
not clocked also stops the logic that it drives.

Measure 3 gained less than its registers spent ungated. The trail fell from 1.77 to
0.81 mW, the radix lanes from 1.63 to 0.98, the readout lanes from 0.41 to 0.19, and the
bank wrappers' write data and addresses from 3.01 to 1.85 mW, 3.0 mW in all against 6.8.
The per-instance figures show why: these gates are open in every cycle of every pass, and
the passes fill much of the workload, so their power only fell to about half. The ungated tree lost another 1.6 mW and the three new subtrees took 1.1 mW. Gating
them tighter would need a gate per trail stage or per bank access, whose extra edges no
output shows, and the plan allows one such gate a sub-unit.

Measure 4 gained no power: run 45 draws 0.11 mW more than run 43, 0.28 mW more in the tree
and 0.36 mW less in the logic, because the tree builder had already moved every gate to its
subtree in runs 41 to 43, up to 1.1 mm from the register of its enable. Placing the gates
there before the tree, with those registers beside them, shortened the tree and its repair
instead: 930 cells and 0.022 mm2 fewer, clock latency 2.30 ns against 2.37, and setup at
sign-off +0.212 ns against +0.145.

Results
-------

==================================  ========  ========  ========  ========  ========
figure                              run 36    run 41    run 42    run 43    run 45
==================================  ========  ========  ========  ========  ========
power, mW                           94.37     86.45     74.14     68.78     68.89
setup slack, flow, slow corner, ns  +0.269    +0.112    +0.240    +0.051    +0.033
hold slack, flow, fast corner, ns   +0.094    +0.090    +0.100    +0.103    +0.095
gcell edges over capacity           54        30        7         18        41
cell area, mm2                      1.626     1.605     1.612     1.626     1.604
spare clusters                      116       113       117       113       113
decoupling cells                    26,240    27,391    26,951    26,165    27,265
==================================  ========  ========  ========  ========  ========

Setup and hold are the flow's own figures on its extraction after the hold repair stage,
overflow the global route's report, and the cell area sign-off's placement figure. The
flow's setup figures of runs 43 and 45 are its lowest since run 30, both on twiddle
multiplier paths of radix unit 0 (``factor`` to ``real_by_real`` and ``imag_by_imag``);
sign-off reads +0.145 and +0.212 ns on those layouts ("Sign-off of release 2.0").

Starting utilization fell to 60.8% in runs 43 and 45, under the specification's 61 to 63%, because
the readout entries lost their load multiplexers and the synthesized netlist has 3,065
cells fewer than at the first freeze. The outline is frozen and cells added to reach a size
serve no function, so the figure stands open in ``signoff/pending`` with its cause. Every
region stays at or below 68% after placement (bank block 66.8%, radix band 66.5%, lower west
60.1%).
