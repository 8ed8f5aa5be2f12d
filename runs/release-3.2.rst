Release 3.2
===========

Release 3.2 is an all-layer spin of both revisions at 133.3 MHz in the outline of release 2.1, with
the RTL of f1f0765, the testbench and test cases of release 3.1 and every limit, budget, cycle count
and target unchanged. Its layout stages time as sign-off does (record "Timing correlation"), and
the weight memories' DOUT registers are clocked after them as the banks' are. Its layouts are runs
114 (base) and 115 (carrier pin ECO).

Runs
----

====  ====================================================================================
run   change
====  ====================================================================================
108   every stage on the platform's cell Liberty, routed layouts extracted by OpenROAD,
      constraints after parasitics, estimated capacitance scaled 1.12 and 0.88, hold stage
      to 0.06 ns setup and 0.10 ns hold
109   run 108's ECO revision
110   run 108 with each weight memory's DOUT registers on a leaf of their own after it
111   run 110's ECO revision
112   run 110 with the estimated capacitance at the platform's values at the slow corner
113   run 112's ECO revision
114   run 112 with the weight memories' leaf buffers chosen from one or two in a row, since on
      seeds 2 and 3 of the seed check one buffer left weight memory W0 0.213 and 0.219 ns
      after its memory, over the window: release 3.2's base
115   run 114's ECO revision: release 3.2's carrier pin ECO
====  ====================================================================================

Runs 108 to 115 ran on 8 threads (``make final eco THREADS=8``). Their stage path tables (record
"Timing correlation") were written with ``PATH_PAIRS`` set to the pairs of run 106's sign-off runs.

Cells, hold buffers, area and power
-----------------------------------

Cells are the placed instances without fillers and decoupling cells, counted in each stage's
database. Hold buffers are the delay cells (``sg13g2_dlygate*``). Cell area and power are
sign-off's (``cell_area_um2``, ``power_mw`` on the workload at 7.5 ns).

==============================  =============  ===============  =============
figure                          run 106        run 108          runs 112, 114
==============================  =============  ===============  =============
cells after the tree            103,416        104,017          102,691
cells after routing             104,103        106,262          104,180
cells, final                    106,622        108,157          106,356
delay cells, final              4,803          4,118            3,847
hold stage: cells added         2,519          2,425            2,176
cell area at sign-off           1.6454 mm2     not signed off   1.6608 mm2
power at sign-off               75.69 mW       not signed off   76.90 mW
clock power at sign-off         11.95 mW       not signed off   13.04 mW
==============================  =============  ===============  =============

Runs 112 and 114 have the same counts, and 266 cells and 956 delay cells fewer than run 106, and 0.94% more cell area. Power rose
by 1.22 mW, 1.09 mW of it in the clock network. The cause is the clock tree builder, which sizes its
buffers from the cell Liberty: on run 112's placement, with the platform's Liberty, it built the
tree with 1,215 ``sg13g2_buf_2``, 968 ``sg13g2_buf_4``, 722 ``sg13g2_buf_8`` and 140
``sg13g2_buf_16``, and with the kit's Liberty, everything else alike, with 1,818, 623, 508 and 124
(two runs of ``flow/stages/cts.tcl`` on run 112's ``3_place.odb``, the second with the kit's cell
Liberty). The larger tree gives 0.428 ns of clock skew at sign-off against 0.481 ns in release 3.1,
and 2.38 ns of latency against 2.43 ns. Power stays under the goal of 80.0 mW; the tree's buffer
list was not narrowed to win the milliwatt back (listed in the README).

Timing at sign-off
------------------

================================  ==============  ==============
figure                            run 106         run 114
================================  ==============  ==============
worst setup, functional, slow     +0.062 ns       +0.234 ns
worst hold, functional, fast      +0.132 ns       +0.128 ns
worst hold, shift, fast           +0.132 ns       +0.128 ns
power on the workload             75.69 mW        76.90 mW
static IR drop                    0.39%           0.31%
clock skew, sign-off's figure     0.481 ns        0.428 ns
================================  ==============  ==============

The worst setup path is no longer a weight memory's read but ``u_radix[1]``'s wide butterfly
(``pass_register[0]`` into ``sine_sum[1][31]``), then the weight reads from +0.264 ns. The worst
hold, at the fast corner, is weight memory W1's enable into its SRAM (``sram_enable`` to
``A_MEN``), +0.128 ns against +0.132 ns in release 3.1: the hold stage now repairs to 0.10 ns
instead of 0.11 ns, and the weight memory's clock pin has moved to a leaf buffer of its own (the
path's clock arrivals were not taken apart). Run 114's
hold stage read setup at +0.233 ns after repair where sign-off reads +0.234 ns, and hold at
+0.128 ns where sign-off reads +0.128 ns (``5_hold_eco.rpt``).

Sign-off and own checks
-----------------------

The sign-off command ran on runs 114 and 115 at the release bars in the working build (``signoff
run CONFIG --release -j 6``, both side by side, 34 minutes): SIGNOFF PASS on ``terrace_dft`` (30
checks) and ``terrace_dft_eco`` (31 checks), with the ECO revision's frozen exceptions renewed for
its new list of changed cells. ``runs/signoff.csv`` was renewed from runs 112 and 113 for the slack
check (``--only slack --record``; runs 114 and 115 give the same figures), since the record check
had failed on release 3.1's setup slack. Final DEF sha256: ``b832bea13af78dde`` (base),
``bb4ac9b84c9b118a`` (ECO); GDS: ``0cc8a59721cd8916`` (base), ``1106fe5b16286b1e`` (ECO). A rebuild
of run 112 from the same commit gave its DEFs and GDS byte for byte.

The own checks on runs 114 and 115 (``make own-checks`` 13 minutes, ``make own-checks-eco`` 12
minutes, one after the other on the machine otherwise idle) passed on both revisions: power
sources, floorplan (40 rules), spares (21), TopMetal2 spacing, clock tree (34), port slacks (19),
the views' comparison and read-back, the timing correlation, gate enables, scan shift and the
four-state output check (52), and on the ECO revision the frozen exceptions and the pin table as
well. The clock tree
check passed 34 rules: insertion delay 2.633 and 1.091 ns, skew 0.514 and 0.202 ns at the slow and
fast corner, bank read offsets 0.346 to 0.419 ns (slow) and 0.137 to 0.166 ns (fast), weight read
offsets 0.135 to 0.196 ns (slow) and 0.059 to 0.083 ns (fast). The correlation (``make
correlation``) passed: every worst slack over the registers within 0.9 ps of sign-off's in the base,
the 148 listed paths on registers within -1.7 to +6.4 ps, two paths into ``s_axi_bresp[1]`` tabled
(-12 and -20 ps). The ECO revision's correlation passed alike (worst slacks within 0.9 ps, 148 listed paths
on registers within 20 ps, two into ``s_axi_bresp[1]`` tabled).

The base sizes the ``carrier_ready`` cone for the ECO revision's 4.0 ns budget (R58): at sign-off the
base, timed at its own 3.6 ns, has +0.883 ns of setup from ``carrier_ready`` at the slow corner
and +0.339 ns of hold at the fast one, and the ECO revision, at 4.0 ns from the south edge,
+0.798 ns and +0.218 ns.

The seed check passed: seeds 1, 2 and 3 leave 5, 6 and 15 gcell edges over
capacity after repair (2, 6 and 12 after the first route), regions at most 67.6%; seed 3's 15
edges, against 10 in release 3.1, were not located. The views' comparison passed on both
revisions, after the integration notes' window of ``reg_clk`` and ``minimum_period`` table were
renewed for the new layouts (0.44 ns before to 0.20 ns after ``clk``, from 0.51 and 0.23 ns),
and the pin table was renewed by ``make pin-table``: the ECO revision's carrier pins stand at
x 420.0 to 541.0 um, 61.4 um west of release 3.1's.

Full rule deck, not finished
----------------------------

Release 3.2 gives the extra-rule pair up to four hours each, first in a session and beside nothing
but CI and the own checks, and the release run after it, whose GDS must equal the GDS that the deck
read. The session that built runs 114 and 115 started the pair late, on copies of their GDS
(sha256 ``0cc8a59721cd8916``, ``1106fe5b16286b1e``): ``signoff run signoff/terrace_dft_drc.toml
--only drc -j 2`` and its ECO twin, side by side from 10:12, with CI beside them for its first 17
minutes and nothing else. The main deck's runs inside them finished by 10:48 with no marker on
either revision (front, back and wells). The extra rules (``sg13g2_maximal.drc``, flat, one thread)
started at 10:20 and had written neither log nor report when they were stopped at 11:37, after 77
minutes, to land the session; each process had grown to 7.8 GB (8.1 GB at most in the samples
taken each minute) and stayed there from about 11:05. So the extra rules have no result on release
3.2 yet, R52 and R60 stay open, and the pair runs again first in a session, with its four hours,
before the release run. The density rules have not run on these GDS either.
