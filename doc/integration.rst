Integration notes
=================

terrace-dft is delivered as one hard macro, ``terrace_dft``, with its own power grid
and clock trees. This page lists what the chip top must provide and what it
receives. The ports and their behaviour are specified in the interface document ("terrace-dft interface").

Outline and pins
----------------

The outline is a box with its south-east corner removed for the front-end ADC and
its reference. The notch carries no pins and no power straps, and a 20 um band
along its edges holds no standard cells. Pins are placed by interface:

==========================================  ======================================  ===================
interface                                   edge                                    layer
==========================================  ======================================  ===================
``clk``, ``reg_clk``, resets, AXI4-Lite     north, centre gap between B1 and B2     Metal2 and Metal4
synchronizer link, test pins                west, below the south bank row          Metal3
carrier output                              east, south end above the notch         Metal5
==========================================  ======================================  ===================

The exact pin list with coordinates and layers is written by ``make views`` and
``make eco-views``. The ECO revision moves the 43 carrier pins, in the same order,
to the south edge of the west arm below the equalizer, on Metal4 from x = 479.52 to
600.48 um; all other pins stay. Its carrier budget is 4.0 ns.

Clocks
------

``reg_clk`` must be ``clk`` divided by two, with its rising edges aligned with
alternate rising edges of ``clk``. The block times all paths between the two
clocks as synchronous, so the top must deliver both with the skew that the
block's Liberty model states. In scan shift the tester drives one 25 MHz clock on
both clock ports.

Resets
------

Both resets may be asserted asynchronously. ``rst_n`` must stay low for at least 16
``clk`` cycles and ``reg_rst_n`` for at least 8 ``reg_clk`` cycles, with both clocks
running, because each reset clears the registers that the other domain reads only
after that domain has stopped reading them.

Timing budgets
--------------

================================  ===========  ==================================
interface                         clock        budget outside the block
================================  ===========  ==================================
synchronizer link in and out      ``clk``      3.2 ns (4.0 ns after the ECO); the base
                                               already closes at 4.0 ns
carrier output                    ``clk``      3.6 ns (4.0 ns on the south edge after the ECO)
AXI4-Lite                         ``reg_clk``  6.4 ns of the 16 ns period
test pins                         scan clock   16 ns of the 40 ns period
================================  ===========  ==================================

Budgets count from the mean clock arrival at the block's registers. Every input
is assumed to be driven by ``sg13g2_buf_2`` and every output to see 30 fF.

Power
-----

``VDD`` and ``VSS`` are brought to the block on TopMetal2 straps running east-west,
which are the block's supply pins and where the chip grid lands. Signal routing
uses Metal1 to Metal5 and TopMetal1, so TopMetal2 above the block belongs to the
chip grid. The block's own static drop, from its TopMetal2 pins to the cells, is
signed off at 3% per rail. The chip grid's drop adds to it, so the chip budget
must leave that share to the block.

Views
-----

For each revision the hand-off holds GDS, the routed database, an abstract LEF, a
Liberty timing model per corner, the netlist, the SPEF per corner, the SDC of each
mode and the pin list.
