Runs
====

Every run below is of the full design (``RADIX_UNITS`` = 2) at full size, with ``make`` from a clean
or partly built ``build/terrace_dft``. Timing is at the slow corner with 5% derates and the clock
uncertainty, in the functional view (test pins held low). Placed and clock-tree figures use
estimated wires, routed ones extracted parasitics, and the column "timed" says which stage the
figures come from. Hold is the worst hold slack, which at placement is still before hold repair. Area is the
standard-cell area of the stage's database. The RTL was still being written during these runs, so the
cell counts move by a few hundred between them.

====  ==========================  ============  ======  ======  =======  =======  ===================  ===  =====
run   change                      reached       timed   WNS ns  TNS ns   hold ns  overflow             DRC  area
                                                                                                            mm2
====  ==========================  ============  ======  ======  =======  =======  ===================  ===  =====
1     first synthesis and place   place         place   -0.560  -2.827   -0.593   not routed           --   1.562
2     functional constraints in   global route  cts     -0.217  -2.175   +0.011   4,490 nets across    --   --
      synthesis, lower west                                                       2,328 tracks
      fence
3     SRAM wrappers out of the    global route  place   -0.528  -0.575   --       3,359 nets across    --   --
      fence, weight column to                                                     2,331 tracks
      990 um, placed repair
4     location trees for scan     route         route   0.000   0.000    +0.127   4 gcell edges at     0    1.594
      enable and resets, fence                                                    capacity, all with
      released before the tree                                                    free tracks
5     strap keep-out at the       route         route   0.000   0.000    +0.106   34 gcell edges at    0    1.593
      notch, clean rebuild                                                        capacity, all with
                                                                                  free tracks
6     SRAM output registers at    route         route   0.000   0.000    +0.132   33 gcell edges at    0    1.598
      their pins, output nets                                                     capacity, all with
      untouched                                                                   free tracks
7     platform technology and     route         route   0.000   0.000    +0.132   33 gcell edges at    0    1.598
      cell LEF                                                                    capacity, all with
                                                                                  free tracks
8     route adjustments of its    final         final   0.000   0.000    +0.163   20 gcell edges at    0    1.621
      own, carrier bus on Metal5                                                  capacity, all with
      and TopMetal1, input                                                        free tracks
      diodes, fast-corner hold,
      extracted timing
9     SRAM branches, reg_clk      route         route   0.000   0.000    +0.054   15 gcell edges at    0    1.608
      delay, both corners in                                                      capacity, all with
      the tree stage, chains                                                      free tracks
      end on reset flops
10    CI from a clean clone,      final         final   0.000   0.000    +0.146   15 gcell edges at    0    1.612
      equivalence and flow gate                                                   capacity, all with
      (commit 59fd5e9)                                                            free tracks
11    sign-off's supply feed at   final         final   0.000   0.000    +0.146   15 gcell edges at    0    1.612
      the strap ends, grid                                                        capacity, all with
      unchanged                                                                   free tracks
12    SRAM output registers at    final         final   0.000   0.000    -0.036   18 gcell edges at    0    1.614
      their own pins                                                              capacity, all with
                                                                                  free tracks
13    outline 2,920 x 1,950 um    global route  cts     0.000   0.000    +0.100   1,192 nets across    --   --
      from 62% at RTL freeze                                                      577 tracks
14    weight channels in the      global route  cts     0.000   0.000    +0.100   1,307 nets across    --   --
      lower west fence, gap                                                       702 tracks
      blocked, density 0.75
15    channels and gap blocked    global route  cts     0.000   0.000    +0.100   1,485 nets across    --   --
                                                                                  635 tracks
16    weight wrappers fenced      final         final   -0.650  -1.087   +0.175   3,836 gcell edges    0    1.611
      into their channels, gap                                                    over capacity, all
      blocked (not kept)                                                          with free tracks
17    scan enable and reset       detailed      cts     0.000   0.000    --       4,723 gcell edges    --   --
      trees per zone, stranded    route                                           over capacity
      cells join their loads'     (stopped)
      region
18    constant nets held          final         final   0.000   0.000    +0.183   38 gcell edges over  0    1.603
      through global placement                                                    capacity, all with
                                                                                  free tracks
19    south row's gap open,       final         final   0.000   0.000    +0.164   44 gcell edges over  0    1.594
      unused SRAM pins share                                                      capacity, all with
      tie cells                                                                   free tracks
20    wire length limit of        final         final   0.000   0.000    +0.143   20 gcell edges over  0    1.587
      repair 1,500 um                                                             capacity, all with
                                                                                  free tracks
21    placement density 0.70      final         final   0.000   0.000    +0.185   24 gcell edges over  1    1.602
      (not kept)                                                                  capacity, all with
                                                                                  free tracks
22    fixes of runs 17 to 20      final         final   0.000   0.000    +0.081   6 gcell edges over   0    1.589
      at 2,230 um                                                                 capacity, all with
                                                                                  free tracks
23    hold repair on the          final         final   0.000   0.000    +0.251   39 gcell edges at    0    1.617
      extracted wires, routed                                                     capacity, all with
      again incrementally                                                         free tracks
24    frozen outline 2,920 x      final         final   0.000   0.000    +0.105   20 gcell edges at    0    1.590
      1,950 um, density 0.75,                                                     capacity, all with
      hold repair stage                                                           free tracks
      (commit b6163e3)
25    carrier pins to the south   ECO           final   0.000   0.000    +0.073   incremental, 0       0    1.589
      edge by the ECO stage on                                                    violations
      run 24 (commit 0e3f9ca)
26    upright bank pairs, first   place         --      --      --       --       not routed           --   --
      cut 2,720 x 2,093 um        (stopped)
27    2,690 x 2,070 um, upright   place         place   0.000   0.000    --       not routed           --   --
      banks' output registers
      at their pins unfenced
28    channels 110 um, pin gap    final         final   0.000   0.000    +0.237   1 open, then 1       2    --
      140 um, lower west to                                                       ring; 27 gcell
      920 um                                                                      edges over capacity
29    2,690 x 2,069 um, channels  place         place   0.000   0.000    --       not routed           --   --
      125 um, gap 160 um,
      incremental placement
30    the upright-pair layout     final         final   +0.338  0.000    +0.096   27 gcell edges over  0    1.615
      (commit 74bdaa7)                                                            capacity, all with
                                                                                  free tracks
31    carrier pins to the south   ECO           final   +0.306  0.000    +0.096   incremental, 0       0    1.615
      edge by the ECO stage on                                                    violations
      run 30 (commit 74bdaa7)
32    spare clusters after the    final         final   +0.245  0.000    +0.096   not recorded (a)     0    -- (a)
      first global placement,
      decoupling cells before
      detailed routing
33    bank block share: 8 and 9   place         --      --      --       --       not routed           --   --
      planned clusters, reach
      200 to 230 um
34    partial blockage over the   place         --      --      --       --       not routed           --   --
      bank block at 2, 60, 90
      and 95%
35    blockage at 97%             final         final   +0.269  0.000    +0.094   54 gcell edges over  0    1.626
                                                                                  (b)
36    tie nets named apart from   final         final   +0.269  0.000    +0.094   54 gcell edges over  0    1.626
      their cells
37    carrier pins to the south   ECO           final   +0.285  0.000    +0.094   incremental, 0       0    1.626
      on run 36
38    CSI fix on run 35, one or   CSI           final   +0.100  0.000    +0.094   incremental, 0       0    1.626
      four inverters                                    +0.269
39    CSI fix on run 36           CSI           final   +0.269  0.000    +0.094   incremental, 0       0    1.626
40    CSI fix on run 37           CSI           final   +0.285  0.000    +0.094   incremental, 0       0    1.626
41    readout entries gated one   final         final   +0.112  0.000    +0.090   30 gcell edges over  0    1.605
      at a time, CSI rule in the
      RTL (commit f418bff)
42    radix sub-units by pass     final         final   +0.240  0.000    +0.100   7 gcell edges over   0    1.612
      kind, divider apart
      (commit 5ae12c7)
43    trail, lanes and bank       final         final   +0.051  0.000    +0.103   18 gcell edges over  0    1.626
      wrapper inputs gated
      (commit b9f28e7)
44    carrier pins to the south   ECO           final   +0.051  0.000    +0.103   incremental, 0       0    1.626
      on run 43                                                                   violations
45    gates at the roots of       final         final   +0.033  0.000    +0.095   41 gcell edges over  0    1.604
      their subtrees before the
      tree, single enable
      registers beside them
      (commit e59d945)
46    carrier pins to the south   ECO           final   +0.033  0.000    +0.095   incremental, 0       0    1.604
      on run 45                                                                   violations
47    outline derived again at    final         final   +0.250  0.000    +0.097   17 gcell edges over  0    1.625
      62%, 2,690 x 2,038 um,
      band boundary at 855 um
      (commit d0ba617)
48    carrier pins to the south   ECO           final   +0.250  0.000    +0.097   incremental, 0       0    1.625
      on run 47                                                                   violations
49    release 2.1 (runs 47, 48)   final         final   -0.114  -14.810  +0.020   as run 47            0    1.625
      timed at 7.5 ns, trial
50    bank read leaves, skew      final         final   +0.034  0.000    +0.030   15 gcell edges       0    --
      0.25 ns, RTL of release                                                     over, bank block
      2.1 synthesized at 7.5 ns                                                   68.4%
51    carrier pins to the south   ECO           final   +0.001  0.000    +0.030   incremental, 0       0    --
      on run 50, base cells held                                                  violations
52    as run 51, carrier_ready    ECO           final   +0.033  0.000    +0.029   incremental, 0       0    --
      cone released                                                               violations
53    bank block blockage at 94%  final         final   +0.071  0.000    +0.038   27 gcell edges       0    --
                                                                                  over, band 68.0%
54    radix carry chains split,   final         final   -0.009  -0.018   --       42 gcell edges       0    --
      boundary at 830 um                                                          over, lower west
                                                                                  68.2%
55    boundary at 842.5 um        final         final   +0.029  0.000    +0.089   40 gcell edges over  0    1.613
56    bank block blockage back    final         final   +0.016  0.000    +0.097   48 gcell edges over  0    1.625
      at 97%
57    run 56 with routability-    final         final   +0.037  0.000    +0.099   71 gcell edges over  0    1.617
      driven placement
58    run 57, incremental round   final         final   +0.018  0.000    +0.100   42 gcell edges over  0    1.620
      too
59    run 56 with the RTL of      final         final   +0.033  0.000    +0.094   18 gcell edges over  0    1.621
      release 2.1
60    run 56 with the boundary    final         final   +0.047  0.000    +0.094   29 gcell edges over  0    1.609
      at 855 um
61    run 56, wide butterfly      final         final   +0.021  0.000    +0.094   6 gcell edges over   0    1.621
      split only
62    run 56, twiddle engine      final         final   +0.051  0.000    +0.092   16 gcell edges over  0    1.619
      split only
63    run 61, placer seed 2       final         final   +0.034  0.000    +0.097   31 gcell edges over  0    1.621
64    run 56, placer seed 2       final         final   +0.026  0.000    +0.096   24 gcell edges over  0    1.616
65    added cells join their      final         final   +0.029  0.000    +0.097   10 gcell edges       0    1.625
      fences before the                                                           over, lower west
      incremental round, weight                                                   68.7%
      tree zone to W3
66    run 65, placer seed 2       final         final   +0.007  0.000    +0.084   15 gcell edges       0    1.614
                                                                                  over, lower west
                                                                                  69.0%
67    boundary at 867.5 um        final         final   -0.019  -0.019   +0.097   8 gcell edges over   0    1.629
68    run 67, placer seed 2       final         final   +0.040  0.000    +0.100   68 gcell edges over  0    1.612
69    run 67 on 8 threads         final         final   +0.032  0.000    +0.034   8 gcell edges over   0    1.629

70    run 67 with a 55% blockage  final         final   +0.047  0.000    +0.097   5 gcell edges over,  0    1.618
      under the bank row                                                          bank block 68.8%
71    run 70, placer seed 2       final         final   +0.048  0.000    +0.097   56 gcell edges over  0    1.607
72    carrier pins to the south   ECO           final   +0.032  0.000    +0.032   incremental, 0       0    1.629
      on run 69                                                                   violations
73    setup repair at global      final         final   +0.012  0.000    +0.102   5 gcell edges over   0    1.629
      route with 0.1 ns to spare
74    run 73 on 8 threads         final         final   +0.036  0.000    +0.034   5 gcell edges over,  0    1.629
                                                                                  spare reach 214 um
75    carrier pins to the south   ECO           final   +0.036  0.000    +0.033   incremental, 0       0    1.629
      on run 74                                                                   violations
76    spare reach skips flip-     final         final   +0.020  0.000    +0.087   17 gcell edges over  0    1.614
      flops on macro halos
77    run 76 on 8 threads         final         final   -0.197  -0.197   +0.009   17 gcell edges over  0    1.614
      (commit 6cf7abd)
78    carrier pins to the south   ECO           final   --      --       --       incremental, 0       0    --
      on run 77                                                                   violations
79    hold stage on per-corner    final         final   +0.039  0.000    +0.010   17 gcell edges over  0    --
      parasitics, views and
      final report too
80    reg_clk inputs held from    final         final   +0.068  0.000    +0.101   22 gcell edges over  0    1.624
      the clk reference in every
      stage
81    per-corner parasitics and   final         final   +0.039  0.000    +0.084   17 gcell edges over  0    1.622
      the clk reference in the
      hold stage only
82    run 81 on 8 threads         final         final   +0.039  0.000    +0.084   17 gcell edges over  0    1.622
      (commit 049cb41)
83    carrier pins to the south   ECO           final   +0.039  0.000    +0.084   incremental, 0       0    1.621
      on run 82 (commit 3bd390c)                                                  violations
84    wide butterfly of release   final         final   +0.050  0.000    +0.094   3 gcell edges over   0    1.620
      2.1, twiddle engine split
85    run 84 on 8 threads         final         final   +0.050  0.000    +0.094   3 gcell edges over   0    1.620
      (commit f1f0765)
86    carrier pins to the south   ECO           final   +0.050  0.000    +0.094   incremental, 0       0    1.619
      on run 85                                                                   violations
87    placer seeds 1, 2, 3 on     global route  --      --      --       --       3, 3 and 69 edges    --   --
      release 3.0's settings                                                      over, by seed
88    read crossbar, scheduler    global route  --      --      --       --       58, 33 and 61        --   --
      and link output fenced
89    read crossbar fenced only   global route  --      --      --       --       4, 14 and 14         --   --
90    run 89's fence, seed 1      final         final   +0.052  0.000    +0.099   4 gcell edges over   0    --
100   spare flip-flop in every    final         final   +0.056  0.000    +0.092   4 gcell edges over   0    1.633
      cluster, on 4 threads
101   run 100 from commit         final         final   +0.056  0.000    +0.092   4 gcell edges over   0    1.633
      19a84e3, the same DEFs
102   carrier pins to the south   ECO           final   +0.056  0.000    +0.092   incremental, 0       0    1.633
      on run 101                                                                  violations
103   seeds 1, 2, 3 with the      global route  --      --      --       --       5, 4 and 10 edges    --   --
      fence and spare flip-flops                                                  over, by seed
104   run 103, seed 1, to final   final         final   +0.059  0.000    +0.087   5 gcell edges over   0    1.631
105   carrier pins to the south   ECO           final   +0.059  0.000    +0.087   incremental, 0       0    1.631
      on run 104                                                                  violations
106   hold stage on sign-off's    final         final   +0.062  0.000    +0.132   5 gcell edges over   0    1.645
      cells, to 0.11 ns
107   carrier pins to the south   ECO           final   +0.062  0.000    +0.132   incremental, 0       0    1.645
      on run 106                                                                  violations
108   stages on sign-off's cells  final         hold    +0.061  0.000    +0.136   5 gcell edges over   0    --
      and extraction, estimates
      scaled 1.12 and 0.88
109   carrier pins to the south   ECO           --      --      --       --       incremental, 0       0    --
      on run 108                                                                  violations
110   run 108 with the weight     final         hold    +0.256  0.000    +0.114   6 gcell edges over   0    --
      memories' read offset
111   carrier pins to the south   ECO           --      --      --       --       incremental, 0       0    --
      on run 110                                                                  violations
112   run 110 with estimates at   final         final   +0.234  0.000    +0.128   5 gcell edges over   0    1.661
      the platform's values at
      the slow corner
113   carrier pins to the south   ECO           final   +0.234  0.000    +0.128   incremental, 0       0    1.660
      on run 112                                                                  violations
114   run 112, weight leaf        final         final   +0.234  0.000    +0.128   5 gcell edges over   0    1.661
      buffers one or two in a
      row (release 3.2)
115   carrier pins to the south   ECO           final   +0.234  0.000    +0.128   incremental, 0       0    1.660
      on run 114 (release 3.2)                                                    violations
116   STATUS.BUSY held while a    final         final   +0.272  0.000    +0.120   1 gcell edge over    0    1.674
      first beat waits (release                                                   capacity after
      3.3)                                                                        repair, free tracks
117   carrier pins to the south   ECO           final   +0.272  0.000    +0.120   incremental, 0       0    1.673
      on run 116 (release 3.3)                                                    violations
118   carrier output paths        final         --      --      --       --       --                   0    --
      repaired again at 500 um
      (trial, record "Release
      3.4")
119   run 118 with the            final         --      --      --       --       --                   --   --
      repeaters held (trial)
120   carrier output repeaters    final         final   +0.259  0.000    +0.119   2 gcell edges over   0    1.660
      and port buffers at drive                                                   capacity after
      8, held (release 3.4)                                                       repair, free tracks
121   carrier pins to the south   ECO           final   +0.259  0.000    +0.119   incremental, 0       0    --
      on run 120 (carrier_valid                                                   violations
      unbuffered)
122   run 121 with the carrier    ECO           final   +0.259  0.000    +0.119   incremental, 0       0    1.657
      paths released first                                                        violations
      (release 3.4)
====  ==========================  ============  ======  ======  =======  =======  ===================  ===  =====

(a) Run 32's overflow and area were not read before its settings (11 planned clusters in the bank
block and no placement blockage) were changed by runs 33 to 35, and those settings were never
committed, so the run cannot be built again. (b) Run 35 was built again from commit 5a45974, whose
flow settings are those of run 35, with ``make final`` on 4 threads: its global route left 54 gcell
edges over capacity, sign-off's placement check gave 1.626 mm2 of cells, and setup and hold came out
as first recorded (+0.269 and +0.094 ns). These figures equal run 36's, which changes only the
names of the spare tie nets.

From run 30 on, WNS is the worst setup slack of ``clk`` as measured (positive where met), and hold
the worst hold slack at the fast corner, both from the flow's extraction of the final database
(the hold repair stage's report for the base, the ECO stage's for the ECO). Runs 30 and 31 were
measured so on a rebuild of release 1.0 from a clean checkout of its commit 4edc4c3 (``make final
eco`` on 4 threads, about 4 minutes), which still builds; the ECO changed 0.15% of 102,984
instances there, as in run 31. The rows before run 30 show the clamped figure of ``report_wns``,
0.000 wherever setup was met, and the hold figure of their time. Runs 32 to 36
put spare clusters and decoupling cells into the base layers of release 1.1, with the RTL still
frozen at 958d22c and the outline unchanged, and run 36 is the reference of that release. Run 37 is
its carrier pin ECO, and runs 39 and 40 carry the CSI change of release 1.1 on runs 36 and 37, made
in the metal and via layers. Their sign-off runs are recorded in "Sign-off of release 1.1".

Runs 41 to 43 add the clock gates of release 2.0 one measure at a time, each built by ``make
final`` from its commit, with the RTL carrying the CSI rule from commit 2e050f2 on, and run 44 is
the carrier pin ECO on run 43. Run 45 places the gates at the roots of their subtrees before the
tree is built (R42) and is the base of release 2.0, and run 46 its carrier pin ECO. Their figures
are the flow's own after the hold repair stage and the ECO stage, and the area is sign-off's
placement figure. Their sign-off runs are recorded in "Sign-off of release 2.0" and their power in
"Power recovery".

Run 47 is the base of release 2.1: the netlist of release 2.0 in the box derived again from it,
2,690 x 2,038 um with the notch below 964 um, the band boundary at 855 um and the TopMetal2 straps
held to the north edge, built by ``make final`` on 8 threads. Run 48 is its carrier pin ECO. Their
setup figure is the flow's slow-corner view session on the final database, since the hold repair
stage's report gives two decimals (+0.25 ns there). Their sign-off runs, the region figures and the
rebuild of release 2.0 from its commit are recorded in "Outline of release 2.1".

Run 30 is the reference of release 1.0: the same frozen RTL on the upright-pair outline of
2,690 x 2,069 um, built by ``make final`` in about 2 minutes on 8 threads. The
placed design holds about 99,000 cells and the final one 103,018 without fillers.
After placement the bank block is at 67.5%, the radix band at 66.1%, the lower west
region at 62.8% and the core at 64.3%. Run 31 is its ECO revision. Their sign-off
runs are recorded in "Sign-off of the upright pairs". Run 24 stays the reference
of the frozen outline:

Run 24 is the reference: the RTL frozen at 958d22c on the frozen outline, built by ``make final``
from commit b6163e3 in about 2 minutes on 8 threads. The placed design holds 90,261 synthesized cells
(11,839 flip-flops, all scan flops in 16 chains of 737 to 741 with four lockup latches) and about
100,700 cells with buffers, trees and ties. Placed utilization is 69.9% in the radix band, 61.3% in
the lower west region and 64.3% over the core. Hold is the flow's own fast-corner figure after the
hold repair stage, which added 252 buffers and rerouted 515 nets. The sign-off runs of the reference
are recorded in "First full sign-off" (on run 9) and in the sign-off table below.

Run 49 times the layouts of release 2.1, built again from a clean clone of 8c79d59, at the clocks
of release 3.0. Runs 50 to 86 close release 3.0 at 7.5 ns: 50 to 53 with the RTL of release 2.1,
54 to 83 with both radix modules of commit 472bf4d and 84 to 86 with the twiddle engine of commit
f1f0765 alone. Runs 55 to 68, 70, 71, 73, 76, 79 to 81 and 84 were built on 4 threads in clones of
the working copy, and each was judged at global route and in the flow's timing; 69, 74, 77, 82 and
85 repeat 67, 73, 76, 81 and 84 on 8 threads and give the same layouts. For runs 49 to 53, 69, 72,
74, 75, 77 and 79 to 86 WNS and hold are sign-off's (setup in the functional mode at the slow
corner, hold the worst of both modes at the fast corner); for the others they are the flow's own
after the hold repair stage, as from run 30. The area of runs 50 to 54, 78 and 79 was not kept, and
the overflow column names a region where the placement's utilization or the spare reach missed its
limit. Runs 82 and 83 passed the release run of their commit, 1421923, but CI's proof failed on
their wide butterfly. Run 85 and its ECO, run 86, are the layouts of release 3.0 (record "Release
3.0"). Runs 100 to 102 put a spare flip-flop into every cluster on the netlist of release 3.0, in
the working copy on 4 threads; run 101 repeats run 100 from its commit and gives the same layouts,
and their WNS and hold are sign-off's (record "Spare flip-flops"). Runs 87 to 99 belong to other
work.

The records of the runs that decided something:

- ``synthesis-constraints.rst``, runs 1 and 2
- ``lower-west-congestion.rst``, runs 2 to 4
- ``notch-keepout.rst``, run 5
- ``sram-outputs.rst``, run 6
- ``routing-final.rst``, run 8
- ``clock-tree.rst``, run 9
- ``equivalence.rst``, run 10
- ``supply-drop.rst``, run 11
- ``sram-output-pins.rst``, run 12
- ``outline-freeze.rst``, runs 13 to 22
- ``hold-eco.rst``, run 23
- ``outline-freeze.rst`` and ``placed-review-figures.rst``, run 24
- ``placed-review-figures.rst``, run 12
- ``signoff-first.rst``, sign-off of run 9
- ``signoff-frozen.rst``, sign-off of run 24
- ``eco/README.rst`` ("Carrier pin ECO"), run 25 and its sign-off
- ``upright-pairs.rst``, runs 26 to 30
- ``signoff-upright.rst``, sign-off of runs 30 and 31
- ``release-1.0.rst``, the release run of runs 30 and 31 from a clean clone, and the
  kit's extra DRC rules
- ``spare-cells.rst``, runs 32 to 36
- ``csi-fix.rst``, runs 37 to 40
- ``signoff-release-1.1.rst``, sign-off of runs 36, 37, 39 and 40
- ``release-1.1.rst``, the release run of release 1.1 from a clean clone
- ``power-recovery.rst``, runs 41 to 43 and 45 against run 36
- ``signoff-release-2.0.rst``, sign-off of runs 43 to 46
- ``release-2.0.rst``, the release run of release 2.0 from a clean clone
- ``outline-release-2.1.rst``, runs 47 and 48, their sign-off and the release run of release 2.1
- ``trial-7.5ns.rst``, run 49
- ``release-3.0.rst``, runs 50 to 86, their sign-off and the release run of release 3.0
- ``spare-flops.rst``, runs 100 to 102 and their sign-off
- ``release-3.1.rst``, runs 87 to 90 and 103 to 107, the full rule deck and the release run of
  release 3.1
- ``correlation.rst``, the stage timings taken apart on run 106's layout, and runs 114 and 115
  followed path by path
- ``release-3.2.rst``, runs 108 to 115 and their sign-off
- ``release-3.3.rst``, runs 116 and 117, their sign-off and CI's fast-corner hold
- ``release-3.4.rst``, runs 118 to 122, the cause of release 3.3's failed views' comparison and
  the release runs of release 3.4
