Clock tree: SRAM branches, reg_clk delay and chain ends
=======================================================

Run 7's tree met the insertion limit but failed three clock targets. The ``reg_clk`` tree
(141 sinks at the register file) ended at 0.58 to 0.67 ns while ``clk`` ended at 2.11 to 2.59 ns,
so the skew over both clocks was 2.0 ns against 0.6. The tree builder gave the SRAM clock pins
leaves of their own, two pins each, which arrived 0.2 to 0.4 ns ahead of the registers that take
their DOUT, and those registers were spread over 11 to 32 leaves of different branches (0.23 ns
apart within bank 4 alone). Hold repair at the slow corner alone also left the fast corner
unchecked, and ``x-check`` failed on ten ``scan_out`` ports whose chains ended on datapath flops
without reset.

Fixes
-----

Before the tree is built, the DOUT registers of each SRAM are moved behind a buffer of their own
(``<macro>_clock``, marked don't-touch because the builder otherwise copies it and spreads the
registers again), and the SRAM clock pins are disconnected. The builder then grows one branch under
each of these buffers, which it balances against the rest of the tree. Afterwards the SRAM clock
pins join the branch's leaf nearest to them that has room for them within the fanout of 8. A copy of
the nearest leaf buffer would take them where no leaf has room, which was tried by hand on this
placement and gave the same offsets.

``reg_clk`` is delayed at its port by a chain of ``sg13g2_buf_2`` next to the pin, added one at a time
until the mean arrival of its registers is within half a buffer of the ``clk`` mean at the slow corner
(17 buffers, 2.256 ns against 2.288 ns in the flow's estimate).

The clock tree stage now reads the fast corner too, so hold repair serves both corners. It inserted
1,108 hold buffers (635 in run 7), most at the SRAM inputs, where fast-corner hold started at
-0.83 ns.

The scan stitcher ends every chain on a flop whose ``RESET_B`` is on a reset net. Timing-driven
placement buffers the tie nets before the chains are stitched, so the constant is traced back
through buffers and inverters to its tie cell, for the reset pin and for a synchronizer's ``D``
alike. A tile that holds no flop with a reset takes the nearest one from a tile that holds several,
so the chains are 738 to 741 flops long, and one more lockup latch is needed (four).

No trunk was built. On the routed design with extracted parasitics the latest sink is at 2.36 ns at
the slow corner and 1.00 ns at the fast one, 0.64 ns inside the limit, which is better than the
2.4 ns planned for a trunk. The check's default input, the clock tree stage's DEF with wires
estimated from placement, prices every clock wire at the platform's single clock value
(2.49 ohm/um), about twice the resistance of the Metal2 to TopMetal1 mix that the router uses for
clock nets (59, 59, 45, 66 and 7 mm on Metal2 to TopMetal1). It reads the ``clk`` tree 0.5 to 0.6 ns
later than extraction does, and ``reg_clk``, which is mostly cells, only 0.1 ns later.

Results
-------

The clock tree check was run from a copy that reads the platform's technology and cell LEF, because
``scripts/check_clock_tree.tcl`` reads the kit's, whose via rules the flow's DEF does not use, and
stops at ``ODB-0421`` on any DEF since run 7. "estimated" is ``4_cts.def`` with placement
estimates, the check's default, and "extracted" is ``5_route.def`` with the SPEF of the routed
database at both corners. Times are in ns.

======================================  ==================  ==================
figure                                  run 7               run 9
======================================  ==================  ==================
insertion, slow, estimated              2.593               2.979
insertion, fast, estimated              1.498               1.721
skew, slow / fast, estimated            2.016 / 1.250       0.596 / 0.651
insertion, slow / fast, extracted       1.979 / 0.850       2.363 / 0.998
skew, slow / fast, extracted            1.463 / 0.631       0.255 / 0.100
``reg_clk``, slow, extracted            0.516 to 0.571      2.308 to 2.338
``clk``, slow, extracted                1.610 to 1.979      2.108 to 2.363
SRAM clock to DOUT flops, estimated     0.405 / 0.292       0.047 / 0.027
SRAM clock to DOUT flops, extracted     0.331 / 0.137       0.050 / 0.019
free leaf slots, lower west region      2,885               729
clock nets over 8 loads                 0                   0
worst clock pin slew, typical           --                  97 ps (bank 7 ``B_CLK``)
hold buffers at the clock tree stage    635                 1,108
``make scan-sim``                       33 passed           33 passed
``make x-check``                        42 passed, 10 fail  52 passed, 0 fail
======================================  ==================  ==================

::

    clock: 12 SRAM branches
    [INFO CTS-0901]  Latency 2217.0 - 2358.8 ps, skew 141.8 ps, largest slew at a register 114.0 ps
    clock: reg_clk delayed by 17 buffers, mean arrival 2.256 ns against 2.288 ns of clk
    scan: 16 chains of 738 to 741 flops, 4 lockup latches

Setup and hold are met after the tree (worst hold +0.100 ns over both corners, estimated) and after
routing (worst hold +0.054 ns, extracted), with 0 router violations.

Open
----

The estimated check fails fast-corner skew by 0.051 ns and meets slow-corner insertion by only
0.021 ns, on the sinks at the south row's gap (``u_transform_control/*_copy``, x 730 to 815 um).
The extracted figures pass every rule with wide margins. Either the check is run on the routed
design with its SPEF (``CLOCK_DEF``, ``CLOCK_SPEF_SLOW``, ``CLOCK_SPEF_FAST``) or the trunk is built
after all, which shortens the long unbuffered clock nets (up to 1.4 mm) that the estimate weighs.
The fast-corner clock pin slew was not measured, and the route stage's hold margin at the SRAM
inputs (+0.054 ns against the 0.1 ns that repair keeps) is left to that stage.
