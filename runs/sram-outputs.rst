SRAM output registers
=====================

The project's clock tree check of run 5 found that 148 of the 512 SRAM output bits in use reached
their register through a buffer or an inverter, against the rule that every output bit goes straight
into a flip-flop at the macro's pin edge:

::

    sram dout flops     512 dout bits, 364 straight into a flop, 148 not (u_bank[0].u_memory/u_sram/B_DOUT[14])  FAIL

Global placement had pulled the registers toward their readers in the band, and repair then buffered
the long output nets. Marking the output nets untouched alone left the registers where they were, and
the unbuffered nets of up to 0.29 pF missed the clock by 0.58 ns.

The output nets are now untouched through every repair, and the registers they drive are fenced into
the rows that cover 8 um next to the pin edge of their SRAM, beyond the 6 um halo, until the cells
are legalized.

=========================================  ==========  ==========
                                           run 5       run 6
=========================================  ==========  ==========
output bits straight into a flip-flop      364 of 512  512 of 512
placed WNS after repair, ns                0.000       0.000
placed WNS before repair, ns               -1.226      -1.192
routed hold slack, ns                      +0.106      +0.132
=========================================  ==========  ==========

The SRAM clock pins still arrive up to 0.41 ns from their output registers, which the clock tree has
yet to close.
