Placed figures for the review
=============================

The review asked for two figures at placement: the SRAM read slack (R8) and the
utilization of the radix band and the lower west region (R13). Both come from the
placement stage of run 12 (the SRAM output registers at their pins), at the slow
corner with ideal clocks, 5% derates and the 0.25 ns setup uncertainty.

The worst setup paths of ``clk`` are the bank reads into their output registers:

::

    u_bank[4].u_memory/read_data[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.42    6.90    0.51 (MET)
    u_bank[4].u_memory/read_data[13]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.42    6.90    0.51 (MET)

This is the plan's estimate of 0.49 ns, from 8.0 ns less the uncertainty, the
derated 6.62 ns access and the scan flop's setup. The slack holds only while the
macro's clock pin and its output registers share a clock branch, which the clock
tree stage builds (record "Clock tree: SRAM branches, reg_clk delay and chain
ends").

::

    region          cells um2     rows um2     util
    radix band        1013275      2226988    45.5%
    lower west         490556       813628    60.3%
    whole core        1568487      3234620    48.5%

The band is well under the plan's 68% on the first-cut outline. The lower west
region is above the planned 50%, because the equalizer and the carrier output's
FIFO are larger than estimated, and it still routes. The outline at RTL freeze,
which packs the band to 72%, is recorded in "Outline at RTL freeze".
