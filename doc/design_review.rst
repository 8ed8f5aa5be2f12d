Design review
=============

The plan was reviewed twice by reading, before design work, and its floorplan
revision once more before the revised layout's first full run, each time by
reviewers who had no part in it. Each row gives the failing case that was shown, its severity, the
change that the specification made, and the test or run that covers it. Test
names are runs of the top-level testbench (``+test=NAME``) unless a script or a
flow stage is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A map that serves the butterflies and the input pairs put outputs 0 to 3 in
       one bank, so 130 of 189 link output pairs collided.
     - serious
     - The bank map also reads every output pair (2m, 2m+1) in one cycle
       (the specification ("terrace-dft specification"), Bank map).
     - ``model/check_bank_map.py`` (exhaustive); ``workload`` (link output at two
       samples per cycle)
   * - R2
     - Registered ready inputs lost or repeated a beat when ready fell for one
       cycle, and the first beat after ``sync_in_last`` went into a busy bank.
     - serious
     - Valid and ready drive the load enables directly, with a two-entry skid
       buffer; the input holds a beat after a last until the banks are free.
     - ``stalls``, ``taps``
   * - R3
     - A carrier was lost in the DOUT register when ``carrier_ready`` fell during a
       readout.
     - serious
     - Credit-based readout: a read is issued only against a free entry of the
       port FIFO, and nothing between DOUT and the FIFO stalls.
     - ``stalls``
   * - R4
     - Filling the zeros after a CIR pushed the transform to 4,095 to 4,213 cycles.
     - serious
     - Every readout writes zero behind its reads and the banks are cleared after
       ``rst_n``; a transform is counted from its first pass read.
     - ``workload`` (``FIGURE transform_cycles``), ``taps``
   * - R5
     - The ECO's moved carrier registers would find no free clock leaf.
     - serious
     - The carrier FIFO and port registers are placed near the future south pins
       in the base.
     - placement run (register locations), clock tree run (leaf capacity)
   * - R6
     - A register reset during a pass changed the scaling at an arbitrary cycle.
     - serious
     - Configuration copies in the core and status capture in the register file,
       each only while the other domain's flag says that it is out of reset.
     - ``reg_reset``, ``core_reset``, ``config_sweep``
   * - R7
     - The bank loop had no room for wire cycles or the 5- and 7-point gather.
     - serious
     - Wire inside the crossbar cycles; the radix unit's 8 cycles hold one gather
       cycle.
     - every run (bit-exact outputs); placed timing
   * - R8
     - The SRAM read slack (0.49 ns) was smaller than the allowed skew.
     - serious
     - Each macro's clock pins arrive within 0.15 ns of its DOUT flip-flops.
     - placed timing (read slack); clock tree run (skew script)
   * - R9
     - Insertion delay from the north port exceeded 3.0 ns with stock buffering.
     - serious
     - A trunk of strong buffers on the upper metals, planned at 2.4 ns.
     - clock tree run
   * - R10
     - The south row's gap had fewer tracks than signals through it.
     - serious
     - Gap widened to 135 um; the carrier bus runs on TopMetal1 over the row.
     - global route congestion map
   * - R11
     - A box recomputed at 1.3:1 could be narrower than the bank rows.
     - serious
     - The box width is set by the bank rows (at least 2,900 um).
     - floorplan check script
   * - R12
     - Conjugation turned a saturated -32,768 into -32,768 again.
     - minor
     - The inverse swaps I and Q in and out, with no negation.
     - ``fullscale``
   * - R13
     - The band came out denser than planned.
     - minor
     - Band planned at no more than 68%; the trial placement moves the boundary.
     - floorplan check (region utilization after placement); the upright bank pairs
       leave the band at 66.1% (runs 26 to 30)
   * - R14
     - Hold into the SRAM inputs needs many delay cells.
     - minor
     - About 1,000 delay cells budgeted at the bank edges.
     - clock tree and route runs (hold)
   * - R15
     - Abutted macros short on Metal2 and Metal3.
     - minor
     - At least 10 um between neighbouring macros.
     - floorplan check script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``reg_rst_n`` falling just before a block start cleared the configuration
       while the core still saw the register domain as alive, so the copies took
       a mix of old and cleared bits.
     - serious
     - Each reset drops its flag at once and clears the registers that the other
       domain reads only after that domain has seen the flag fall (three
       ``reg_clk`` cycles, eight ``clk`` cycles); the minimum reset lengths cover it.
     - ``config_sweep``, ``status_sweep``
   * - S2
     - An odd-length CIR had no way to mark a one-sample last beat, so an undefined
       sample became an extra tap.
     - serious
     - ``sync_in_single`` marks a one-sample last beat, whose high half is not
       written.
     - ``taps``
   * - S3
     - After a core-only reset the rest of an interrupted block was taken as a new
       block.
     - serious
     - ``sync_in_first`` marks a block's start; after ``rst_n`` beats are dropped
       until one, and bodies are dropped until a CIR has completed its weights.
     - ``core_reset``, ``drops``
   * - S4
     - A scaling change between the CIR and the body of a frame gave weights and
       body different scales.
     - serious
     - Scaling, header mode and equalizer shifts are copied only when a CIR starts
       and serve every block up to the next CIR.
     - ``config``

Floorplan revision
------------------

The first five rows come from the review of the revised plan. The others were
found by the review of the revised specification, which worked the cases through
the numbers that it states.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - The revised outline is taller than the frozen 2,920 x 1,950 um and its notch
       smaller, although the outline was fixed at RTL freeze.
     - serious
     - The change stands, since the frozen box misses 1.3:1 and a 1.3:1 box at 62%
       cannot fit inside it. It is made once, the box stays at or under the frozen
       5,694,000 um2, the notch stays at 0.20 to 0.23 of the box, and the
       integration notes state it.
     - floorplan check (outline rules, die area); sign-off goal on
       ``die_area_um2``
   * - R17
     - An upright bank's Metal4 supply pins run east-west, parallel to the Metal5
       stripes that served the horizontal banks, so no bank reaches the grid.
     - serious
     - The TopMetal1 straps cross the banks and reach the pins by stacked vias.
     - sign-off ``grid``, ``ir`` and ``lvs`` (run 30)
   * - R18
     - Three banks a row with two upright leave 29 um of rows at the DOUT pins,
       push the north pins off centre and pinch the gap again.
     - serious
     - That arrangement was dropped.
     - none needed
   * - R19
     - With the notch at x >= 1,560 um the west arm is at most 745 um wide, and its
       logic would fill it to 66 to 70%.
     - minor
     - The lower west region is drawn from the notch's position (719.5 um), and
       its boundary with the band is set at trial placement.
     - floorplan check (lower west 62.8%, runs 26 to 30)
   * - R20
     - The base carrier outputs miss 3.6 ns once the insertion delay of the lower
       west registers is counted.
     - minor
     - None: the budgets count from the mean clock arrival at the registers.
     - sign-off ``slack`` on the base (run 30)
   * - R21
     - By the Size table the band and the lower west hold 1.33 mm2 before
       placement adds anything, so both cannot stay at or under 68% unless band
       logic moves into the pair channels, which were sized for signals alone.
     - serious
     - The channels are widened to 125 um so that they take band logic, and an
       incremental placement round spreads the cells that the trees, ties and
       repair add.
     - floorplan check (bank block 67.5%, band 66.1%, run 29)
   * - R22
     - The pin gap cannot hold the bank scheduler: its 840 scan flops alone fill
       87% of the gap's rows.
     - serious
     - The scheduler is not held to the gap. The placer spreads it over the gap
       and the two channels beside it, and the specification says so.
     - floorplan check (bank block 67.5%, run 29)
   * - R23
     - The box shrinks, but the block without the notch grows from 4,384,000 um2
       and the notch shrinks by 11.5%.
     - serious
     - None beyond R16: the frozen box is the ceiling that the revision keeps. At
       2,690 x 2,069 um the block without the notch is 4,411,410 um2, 0.6% above
       the frozen figure, and the notch 1,160 x 995 um; the integration notes
       state both for the chip top.
     - floorplan check (die area, notch share)
   * - R24
     - With the carrier port registers by the south edge of the west arm, the base
       carrier outputs fail 3.6 ns if the insertion delay reaches the allowed
       3.0 ns.
     - minor
     - None: the registers stand at the top of the west arm, and the measured
       insertion delay is 2.2 ns.
     - sign-off ``slack`` on the base; clock tree check (run 30)
   * - R25
     - The notch's north edge at 995 um does not follow from the weight column,
       whose top with its halo and the keep-out needs only 953 um.
     - minor
     - The specification gives the real reason: the notch's height is set with
       the box so that the notch is a fifth of the box and the rows give 61 to 63%.
     - floorplan check (notch share, starting utilization)
   * - R26
     - The Size table's cells sum to 89,600, not 89,800, and the SRAM read margin
       leaves out the 0.15 ns allowed between an SRAM's clock and its output
       registers.
     - minor
     - Both are corrected in the specification (0.34 ns of read margin).
     - clock tree check (SRAM clock to output registers)

Review of release 1.1
---------------------

Rows R27 to R30 come from the review of the draft plan for the spare and
decoupling cells of release 1.1. R31 to R35 were found while the release was
implemented. The base and the carrier pin ECO of release 1.1 are runs 36 and 37, and
the two CSI revisions runs 39 and 40 ("Runs").

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R27
     - The draft held all 26 spare inputs of a cluster on one ``sg13g2_tielo``. The
       library's fanout limit is 8 and sign-off checks fanout, so every tie net of
       the 105 clusters fails. The listed cells also came to 134 um2, not 155, which
       is 0.87% of the cell area.
     - serious
     - Four tie cells a cluster, two to a row, with no more than seven inputs on
       one. The specification lists the cells with their area (156.0 um2) and
       derives the count from it.
     - sign-off ``electrical`` on the release 1.1 layouts (runs 36, 37, 39
       and 40); spare check, ``tie net loads`` (at most 7 in run 36)
   * - R28
     - An even share of clusters adds about 0.7 points to the bank block, which was
       at 67.5% after placement, so the region would come to about 68.2% against
       the 68% rule.
     - serious
     - The bank block takes a smaller share, 9 clusters against an even 17.6.
     - floorplan check, region rules (bank block 66.7% in run 36)
   * - R29
     - The draft opened the base layers of both revisions without saying where the
       cells go. In the routed ECO database they would count as added instances,
       far over the 3% limit, and break its frozen clock tree.
     - serious
     - Spare and decoupling cells are placed by the base flow only. The carrier
       pin ECO is rebuilt by its own script on the new base and leaves the spares
       unused.
     - sign-off ``frozen`` on the ECO (run 37); the ECO stage's instance count
       (0.15% of 104,630 in run 36); spare check on the ECO revision (no
       spare output connected)
   * - R30
     - Spare flip-flops clocked from their nearest leaf would mostly sit on gated
       leaves, and a reset tied active would block its chain.
     - serious
     - A spare flip-flop is allowed only under the conditions of the specification
       (section "Spare cells and decoupling"), and otherwise there is none.
     - release 3.1 holds one in each cluster on those conditions, and sign-off's
       structure, equivalence and RTL checks and the spare check's ``spare flops``
       rule pass on runs 100 and 102
   * - R31
     - ``remove_fillers``, with which the hold ECO and the carrier pin ECO make
       room, removes every CORE SPACER cell, so it also took out the decoupling
       cells.
     - serious
     - Both stages remove the plain fillers by name. The carrier pin ECO's netlist
       and instance count also leave out the decoupling cells.
     - sign-off ``frozen`` on the ECO (run 37); the CSI stage's comparison of every
       cell; the decoupling cells of each DEF from routing on and of each revision
       (26,240 in each in run 36)
   * - R32
     - The plan's reach of about 140 um in the bank block assumed open rows. The
       region's logic lies in channels between the banks, so with about half its
       even share the farthest flip-flop is 195 um from a cluster.
     - minor
     - The bound in the bank block is 210 um, derived from the channels: two
       clusters to a channel leave its far corners about 180 to 200 um away.
     - spare check, ``spare reach, bank block`` (195.0 um in run 36)
   * - R33
     - With the clusters, three trial placements put the bank block at 68.0% to
       68.4%, over the 68% rule.
     - serious
     - A partial placement blockage at 97% over the bank block during the
       incremental round of global placement, removed after it, moves about a
       point of logic into the radix band.
     - floorplan check, region rules (bank block 66.7%, radix band 67.1% in
       run 36)
   * - R34
     - Each spare tie net took its tie cell's name (``spare_0_tie_0``). A net and a
       cell of one name are one object to the parasitics file's name map and to the
       netlist reader, so sign-off's parasitics, gate simulation, equivalence,
       structure, crossings and power checks all failed on run 35.
     - serious
     - The tie nets are named ``spare_<cluster>_tie_<k>_low``.
     - the whole sign-off of runs 36 and 37; the layout checks' self-test finds a
       crowded tie by its net's name
   * - R35
     - The first CSI fix put the clip condition on the four ``mux2`` selects and on
       the four clusters' inverters, so its driver had nine loads against the
       library's fanout limit of 8, and sign-off's ``electrical`` check failed both
       CSI revisions.
     - serious
     - The ``mux2`` takes the data on ``A1`` and the inverse of the condition on its
       select, with ``A0`` on its low tie, so the condition drives five pins.
     - sign-off ``electrical`` on the CSI revisions in the release run

Review of release 2.0
---------------------

Rows R36 to R41 come from the review of the draft plan for the CSI change in the
RTL and the power recovery of release 2.0, worked against the per-instance power of
the release 1.1 base (run 36, 94.4 mW). R42 was found while the release was
implemented. The measures are runs 41 to 43, and the base and carrier pin ECO of
release 2.0 are runs 45 and 46 ("Runs").

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R36
     - The draft gated the write-back trail and the read crossbar's lanes by the
       valid bit that they carry, and the bank wrappers' input registers by their
       own enables, so each valid bit and each SRAM enable stood behind the gate
       that it drives. Opened on the incoming valid, such a bit can only load a 1,
       and every macro would be accessed in every cycle. Opened on the held valid,
       an empty stage is never clocked and the first pass never starts.
     - serious
     - Only address and data fields are gated. Valid bits and the ``MEN``,
       ``WEN`` and ``REN`` registers stay on ungated leaves (specification,
       "Clock gating").
     - every run of the testbench, through every pass end and readout end; the
       clock-gate check of every new gate in every cycle (``tb/run.sh``)
   * - R37
     - One gate over a group of readout entries loads every entry of the group at
       each write. With ``carrier_ready`` low and carrier k unread in entry 4, a
       write of k + 1 into entry 5 also loads entry 4, so k is lost and k + 1 is
       sent twice. Gates in front of registers that keep their enable change no
       output on an extra edge, so the locked bench cannot catch such a fault.
     - serious
     - Each entry has its own gate in place of its write enable. Gates in front of
       registers that keep or ignore their value are one per sub-unit.
     - ``stalls``, ``fullscale``; sign-off's mutant counts on the release 2.0
       layouts
   * - R38
     - The bank block stood at 66.7% after placement in release 1.1, and sixteen
       bank wrapper gates with their enable logic add about 0.2 points or more.
     - minor
     - The gates and their enable logic count in the region's budget, and the
       68% rule holds with them.
     - floorplan check, region rules (bank block 66.8% in runs 43 and 45)
   * - R39
     - Once the readout entries are gated, the nearest existing leaves beside the
       carrier port registers are entry leaves, and a port register moved onto one
       by the carrier pin ECO would capture only when that entry is written.
     - serious
     - The ECO may move an output register only to the nearest ungated ``clk``
       leaf. The ECO stage moves no register at all: it only buffers and repairs
       the carrier nets.
     - the ECO's equivalence proof in CI and sign-off's ``rtl``, ``frozen`` and
       ``gatesim`` checks on runs 44 and 46
   * - R40
     - The draft proved the carrier pin ECO equal to the RTL frozen at 958d22c,
       which lacks the CSI logic and the new gates.
     - serious
     - The RTL freeze moves to b9f28e7, and the ECO's proof and ``[frozen]`` table
       refer to that RTL and to the new routed base.
     - CI ``eco-equivalence``; sign-off's ``frozen`` check on runs 44 and 46
   * - R41
     - The power table gave a bank wrapper's 0.6 mW of flip-flops to its input
       registers alone, although its 32 DOUT flip-flops are clocked in every cycle
       too.
     - minor
     - The row names all 84 flip-flops, and each measure's gain is stated from the
       per-instance report before it is claimed.
     - the specification's power tables ("Power on the workload"), runs 36 and 41
       to 43
   * - R42
     - The plan puts each enable register beside its gate, but the tree builder
       moves every gate to the root of its subtree after placement. In run 43 the
       register of the twiddle gate of radix unit 0 stood 1.1 mm from its gate,
       and its path lost the insertion delay below the gate over that distance.
     - minor
     - Before the tree is built, each gate moves to the centre of the pins that it
       clocks, and each register that forms one gate's enable alone goes beside it
       (eight registers). Shared enable registers stay, and their paths are timed as
       placed.
     - the clock tree stage's log (``clock gates at their sinks' centre, with 8
       enable registers beside them``); sign-off's ``slack`` and ``clocks`` checks
       on runs 45 and 46

Review of release 2.1
---------------------

Rows R43 to R48 come from the review of the draft plan for the outline derived again
from the netlist frozen for release 2.0. The base and carrier pin ECO of release 2.1
are runs 47 and 48 ("Runs").

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R43
     - The draft lowered the box and the notch's north edge together with the
       origin kept at the south-west corner, so the block would cover x 1,530 to
       2,690, y 964 to 995 um of release 2.0's notch, about 36,000 um2 of the
       ADC's quiet substrate, in a smaller box. The die area goal sees only the
       box.
     - serious
     - The block keeps its north edge, east arm and notch where the chip top has
       them and loses a 31 um strip along the south edge of the west arm. Its
       origin is 31 um higher in the chip, and aligned at the north and west
       edges the new outline lies inside release 2.0's.
     - the floorplan check's frozen-outline rule, which compares outlines so
       aligned and failed on a notch edge 31 um lower in the self-test; the
       integration notes' pin table; runs 47 and 48
   * - R44
     - Moved down by only the 31 um of the box, the boundary between the radix
       band and the lower west region leaves the band without its strip over the
       weight column (about 24,500 um2) and at about 67.8%, within the spread of
       trial placements of the 68% rule.
     - minor
     - The boundary comes down by 65 um, to 855 um, so the band keeps its 1.264
       mm2 and the lower west region gives the rows.
     - the floorplan check's region rules after placement: band 67.1%, lower
       west 64.6%, bank block 66.5% (run 47)
   * - R45
     - The TopMetal2 straps were laid from the south edge, so a lower south edge
       moves every strap 31 um off the chip grid's lines, and near the notch one
       strap of a pair would be cut by the keep-out.
     - minor
     - The straps keep their distance from the north edge (the northmost VSS
       strap centred 49 um under it), their offset from the south edge becomes
       69 um, and the southmost pair of release 2.0 goes.
     - sign-off's ``power`` and ``ir`` checks (0.32%) and the TopMetal2 spacing
       check on runs 47 and 48
   * - R46
     - The draft said that release 2.0 kept the outline of the first freeze. It
       kept the outline derived for release 1.0 with the banks upright (2,690 x
       2,069 um, commit 1026626); the first freeze's was 2,920 x 1,950 um.
     - minor
     - Corrected in the specification ("Floorplan").
     - none needed, a statement of record
   * - R47
     - The draft said that the proofs of release 2.0 carry over. Only the
       synthesized netlist does: scan stitching by location, the clock tree and
       repair make a new layout netlist.
     - minor
     - Every equivalence proof of the base and of the ECO is run again, and
       synthesis is shown to give release 2.0's netlist byte for byte.
     - CI's equivalence steps; sign-off's ``equiv``, ``rtl`` and ``frozen``
       checks on runs 47 and 48
   * - R48
     - A limit of 5,565,610 um2 leaves about 83,000 um2 above the new box, so a
       rebuild could grow back to release 2.0's box without failing it.
     - minor
     - The floorplan check holds a rebuild to the new frozen outline and to its
       area (5,482,220 um2). The locked die area limit stays at release 2.0's
       box until the lock is renewed with the new box's area.
     - the floorplan check's die area and frozen-outline rules; sign-off's
       ``goals`` check against the locked limit on runs 47 and 48


Review of release 3.0
---------------------

Rows R49 to R51 come from the review of the draft plan for the 133 MHz speed grade.
The base and carrier pin ECO of release 3.0 are runs 85 and 86, and run 49 is the
trial of release 2.1 at 7.5 ns ("Runs").

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R49
     - The draft held the DOUT registers 0.30 to 0.45 ns after the macro's clock
       pin at both corners. The offset is the difference of two standard-cell
       clock paths, whose cells are 2.0 to 2.2 times faster at the fast corner, so
       an offset built for the slow corner is 0.13 to 0.23 ns there and fails the
       window at every macro, and one built for the fast corner is 0.60 to 0.67 ns
       at the slow corner, over the window and alone over the skew limit.
     - serious
     - The window holds at the slow corner only. At the fast corner the offset
       stays below the fastest read (2.35 ns) less hold time and uncertainty, and
       skew and insertion delay are measured at each corner with the offsets in.
       Hold into the offset leaves is repaired in both modes.
     - the clock tree check on runs 85 and 86 (slow 0.312 to 0.409 ns, fast 0.129
       to 0.171 ns, skew 0.431 and 0.194 ns, insertion 2.335 and 1.017 ns), seen
       to fail on an offset outside the window in its self-test; sign-off's
       ``slack`` check in shift and functional mode at the fast corner
   * - R50
     - The draft carried the 80.0 mW goal and the 3% drop limit to 133.3 MHz
       without working them out. The workload's power scales by 8.0 / 7.5, so run
       47's 70.30 mW becomes about 75.0 mW before any cell is added, and a bench
       run at 8 ns would count the activity at the old rate, 6.25% low.
     - serious
     - The specification states the budget (about 5 mW for added cells, drop
       about 0.34%). The workload's activity is taken with the clocks at 7.5 and
       15.0 ns through the testbench's period plus-argument in the ``[power]``
       workload of both configurations.
     - sign-off's ``power`` and ``ir`` checks on runs 85 and 86; the power tables
       of the record "Release 3.0"
   * - R51
     - The draft gave every macro the offset. The weight memories read about
       0.14 ns faster than a bank and pass without one, and their output registers
       feed the equalizer, which has no slack to give. The move is also 0.40 to
       0.55 ns, since the registers arrived 0.1 ns before the pin in release 2.1.
     - minor
     - The offset goes on the eight banks only, and the weight memories keep the
       0.15 ns rule. The specification gives the read crossbar's slack after the
       move.
     - the clock tree check's weight memory rule (0.055 ns slow, 0.022 ns fast)
       and bank offset rules on runs 85 and 86; sign-off's ``slack`` check (the
       read crossbar behind the DOUT registers +1.83 ns at the slow corner)


Review of release 3.1
---------------------

Rows R52 to R57 come from the review of the plan for release 3.1, the hand-off hardening of
both revisions. The layouts of release 3.1 are runs 106 (base) and 107 (carrier pin ECO), and
the spare flip-flops were first built in runs 100 to 102 ("Runs").

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R52
     - The kit's extra rules M2.d and LU.d do not exclude the SRAM layer, and
       markers inside an unmodified SRAM macro could neither be fixed by the flow
       nor cleared, since no waiver is allowed and the pending list takes none.
     - minor
     - A marker wholly inside an unmodified macro is run again on that macro's own
       GDS, and only if it reproduces there is it listed as a fault of the kit's
       deck, with rule, cell and count.
     - the extra-rule configurations (``signoff/terrace_dft_drc.toml``,
       ``signoff/terrace_dft_eco_drc.toml``) on the GDS of runs 106 and 107
       (record "Release 3.1"); on the GDS of runs 120 and 122 they found no
       marker, so no case arose (record "Release 3.4", section "Extra rules,
       finished")
   * - R53
     - A spare flip-flop with its ``D`` on a tie has a setup check and no clocked
       arrival, so 117 ``spare_*/D`` endpoints would be unconstrained, which CI's
       flow step fails, and a false path does not remove them.
     - serious
     - The ``D`` is held by the flop's own ``Q`` and cut in metal like a tie, so
       the flop is a timed endpoint that keeps its reset value. Acceptance covers
       CI's timing and equivalence steps and sign-off's checks.
     - CI's flow gate and equivalence step and sign-off's ``structure``,
       ``equiv``, ``rtl`` and ``slack`` checks on runs 100, 102, 106 and 107; the
       spare check's flop rule and its three self-test cases
   * - R54
     - A Liberty model keeps only the arcs at the pins. Paths between ``clk`` and
       ``reg_clk``, timed inside the block with both clocks in phase at their pins,
       vanish although the divider outside delays ``reg_clk``, and a model from the
       functional constraints holds ``scan_en`` and ``test_mode`` constant.
     - serious
     - The integration notes state per corner the window for ``reg_clk``'s edge
       against ``clk``'s, from the worst setup and hold slack between the domains,
       a shift-mode model is written per corner with the scan ports' budgets, and
       the views' comparison covers both.
     - the views' comparison and read-back of both revisions in ``make signoff``,
       and ``make views-selftest`` (seven cases, an empty window among them)
   * - R55
     - Accepting the rounding case only if it failed with each Booth +1 dropped in
       either radix unit meant about 64 edits and bench runs, a mutant run of the
       project's own.
     - minor
     - Acceptance is the model's boundary counts per unit and row kind, one
       failing run on a copy with one +1 dropped, and sign-off's mutant check.
     - ``+test=fullscale,rounding``; the counts and the failing copy in the
       testbench's reference; sign-off's ``mutants`` check (mutant 6 survives on a
       row that no reachable twiddle index inverts, record "Release 3.1")
   * - R56
     - The draft gave the spare flip-flops 0.5 mW, their clock pins alone, while
       the radix band has no ungated ``clk`` leaf and its spares need tree branches
       of their own.
     - minor
     - The plan states the tree's share, about 1 to 1.2 mW, within the 5.2 mW left
       under the goal, and flops go where an ungated leaf or a branch can serve
       them.
     - sign-off's ``power`` check and the power table on runs 100 and 106 (1.54 mW
       in the flops and their own buffers, over the plan's figure)
   * - R57
     - With the density rules left out because the chip top fills the block, a
       maximum-density violation of the block's own geometry would reach the
       integrator, who could not fix it, since fill only adds.
     - minor
     - The density rules run once per revision in a configuration of their own,
       the maximum rules must pass, and the integration notes state the
       minimum-density shortfall per layer that the chip top's fill must cover.
     - the density configurations (``signoff/terrace_dft_density.toml``,
       ``signoff/terrace_dft_eco_density.toml``) on the GDS of runs 106 and 107

Rows R58 to R64 come from the review of the plan for release 3.2, timing that agrees with
sign-off in every layout stage and the kit's full rule deck on the released GDS. The layouts
of release 3.2 are runs 114 (base) and 115 (carrier pin ECO); the stage timings were taken
apart on run 106's layout (record "Timing correlation").

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R58
     - Had every stage read sign-off's mode constraints, the base would repair
       ``carrier_ready``'s cone at its own 3.6 ns budget, where it has about
       +1.0 ns, and leave it at release 2.1's sizing, where the ECO revision read
       -0.323 ns (run 49).
     - serious
     - The base's flow constraints keep the 4.0 ns input delay, named in them and
       in the flow reference as a tightening of the flow's own. The correlation
       times each revision with its mode constraints, so the line is no error;
       the base's ``carrier_ready`` endpoints are set beside the ECO revision's
       sign-off in the record.
     - the correlation tables of runs 114 and 115 (``make correlation``,
       ``make correlation-eco``), the ECO revision's sign-off and port slack check
       on run 115
   * - R59
     - The hold stage's minimum input delay on ``reg_rst_n`` and the ``s_axi_*``
       inputs from ``clk``'s arrival stands in for shift mode's reference. Counted
       as error against the functional mode, it would fail the 20 ps rule and
       raise the hold target of the whole block.
     - serious
     - The allowance stays as a named tightening of the flow's own
       (``hold_register_inputs`` in ``flow/terrace_dft/setup.tcl``), outside the
       error, and each mode is compared with its own sign-off session.
     - the correlation's functional and shift sessions per corner on runs 114
       and 115; sign-off's hold in shift mode on both
   * - R60
     - Running the extra rules on release 3.1's GDS first and then on release 3.2's,
       each with up to four hours and never beside sign-off, needs 240 + 59 + 240
       minutes against 360 to land, and two sign-off runs cannot share the memory
       with two rule runs.
     - serious
     - Release 3.1's GDS is not run again. The pair runs first in a session on
       release 3.2's final GDS, beside only CI and the own checks, the release run
       follows, and both GDS are shown equal by checksum; a run unfinished after
       four hours alone is recorded and stays open.
     - the extra-rule configurations on the GDS of runs 120 and 122, run with
       ``patience = 3``: no error on either revision, after 10,299 and 10,292 s
       (record "Release 3.4", section "Extra rules, finished")
   * - R61
     - Cutting every repair margin to the bars plus the model error would cut the
       ECO stage's carrier margin too, which covers the change when the carrier
       nets it repairs on placement estimates are routed: at 0.02 ns the port slack
       check read -0.049 ns (run 83).
     - serious
     - The ECO stage keeps 0.3 ns on the carrier nets, and its own estimated and
       routed timings of the same carrier paths are recorded beside each other.
     - the ECO stage's path tables of run 115 (record "Timing correlation"), the
       ECO revision's port slack check and sign-off on run 115
   * - R62
     - The hold target added only the worst slack's error (2 ps in run 104), while
       the comparison allows 20 ps a path and repair leaves thousands of endpoints
       at the target.
     - minor
     - The hold target adds the largest per-path error among the endpoints near the
       bar: 0.090 ns plus 0.001 ns, the most optimistic of the hold stage's timing
       over the 16,536 functional register endpoints under 0.3 ns at the fast
       corner of run 106, rounded up and given 5 ps for the repaired nets' new
       wires, 0.10 ns.
     - sign-off's hold at the fast corner in both modes on runs 114 and 115
   * - R63
     - The 20 worst setup paths at sign-off are probably all weight memory reads,
       which share one access arc and cannot separate cell, wire, clock and derate.
     - minor
     - The stage timings are taken apart on the worst path of each class: weight
       memory and bank reads, SRAM inputs, wide butterfly, twiddle engine,
       equalizer, link, carrier and bus ports, ``reg_rst_n``, scan ports, both
       directions between ``clk`` and ``reg_clk``, resets, and run 85's wide
       butterfly path.
     - ``make correlation-models`` on run 106's layout (record "Timing
       correlation")
   * - R64
     - The route stage's setup margin also covers detailed routing (run 69: a wide
       butterfly path from +0.02 to -0.071 ns), so cutting it before that change is
       measured could leave paths short at sign-off.
     - minor
     - The route stage keeps 0.1 ns, and the same paths are followed from its
       global-route estimates to the routed layout in its own session.
     - the route stage's path tables of run 114 (record "Timing correlation"),
       sign-off's setup on runs 114 and 115
