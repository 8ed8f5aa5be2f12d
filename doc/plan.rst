terrace-dft specification
=========================

terrace-dft is the multicarrier demodulator of a DTMB (GB 20600) receiver. It takes
the 3780-sample body of each frame from the synchronizer and channel estimator,
transforms it with a 3780-point prime-factor DFT held in place in eight SRAM banks,
divides each carrier by the channel and sends the equalized carriers, with a
channel-state value each, to the deinterleaver. It also runs inverse transforms for
the estimator's tail-cancellation loop and returns them over the same link.

The block is one flat level, ``terrace_dft``, in IHP SG13G2 at 133.3 MHz. Ports,
registers, handshakes and resets are specified in the interface document ("terrace-dft interface"). This document
gives the algorithm, the arithmetic, the memory organization, the cycle budget, the
clocking and the floorplan.

Frame sequence
--------------

Every input block carries a kind. Blocks are processed one at a time, in arrival
order, and a frame normally brings four of them:

#. The channel impulse response (CIR, at most 945 taps) is transformed forward.
   Each carrier of the result is turned into a weight and a channel-state value
   (CSI), which are written to the weight memories.
#. Two inverse requests are transformed inverse and returned over the link at two
   samples per cycle.
#. The frame body is transformed forward, multiplied by the stored weights and
   sent out at one carrier per cycle, in carrier order.

A block passes through three phases: load (two samples per cycle from the link),
transform (six passes over the banks) and readout (weight computation, carrier
output or inverse return, by kind). The next block is loaded only after the
readout has finished, because the readout frees the banks.

Every readout reads each bank word exactly once and writes zero behind the read on
the other port, so the banks are all zero when the next load starts. After
``rst_n`` the banks are cleared in 512 cycles before the input is first ready. A
load therefore writes only the samples it receives, and zero padding costs no
cycles.

The configuration that a block uses (per-pass scaling, header mode, equalizer
shifts) is copied from the register file when a CIR block starts and is kept for
every block up to the next CIR. The weights, the body that they are applied to and
the inverse blocks of a frame are therefore always processed with one set of
values, whatever software writes in between.

Transform
---------

Index maps
~~~~~~~~~~

N = 3780 = 4 x 27 x 5 x 7. The four factors are coprime, so the DFT

   X[k] = sum over n of x[n] W^(nk),  W = exp(-j 2 pi / 3780)

is computed as a four-dimensional DFT without twiddles between the dimensions
(Good-Thomas). A point has the coordinates (a, p, q, r, s, t) with a in 0..3,
p, q, r in 0..2 (the base-3 digits of a 27-point index) and s in 0..4, t in 0..6.

Input sample n is stored at

   a = n mod 4,  m = 11 n mod 27,  p = m div 9,  q = (m div 3) mod 3,  r = m mod 3,
   s = n mod 5,  t = n mod 7.

After the six passes, output k is found at

   a = k mod 4,  u = k mod 27,  p = u mod 3,  q = (u div 3) mod 3,  r = u div 9,
   s = k mod 5,  t = k mod 7.

The 27-point dimension is computed as three radix-3 passes in decimation in
frequency, so its output index appears with the digits reversed.

Passes
~~~~~~

Each pass runs butterflies along one coordinate, with the others fixed, in place.

======  ===========  ==========  =========================  ==============
pass    coordinate   points      twiddle on output k        butterflies
======  ===========  ==========  =========================  ==============
0       a            4           none                       945
1       p            3           W27^(k (3q + r))           1,260
2       q            3           W27^(3 k r)                1,260
3       r            3           none                       1,260
4       s            5           none                       756
5       t            7           none                       540
======  ===========  ==========  =========================  ==============

W27 = exp(-j 2 pi / 27). In pass 1, q and r are the butterfly's own coordinates. In
pass 2, r is. Only passes 1 and 2 multiply by twiddles.

Arithmetic
~~~~~~~~~~

Bank words hold one complex sample, 16-bit two's complement I in bits 15:0 and Q
in bits 31:16. All operations below are exact integer operations, and the reference
model implements them literally. The RTL must match it bit for bit.

Rounding shift and saturation:

   rnd(v, s) = floor((v + 2^(s-1)) / 2^s) for s > 0, and v for s = 0
   sat16(v) = min(max(v, -32768), 32767)

Coefficients are C_M[m] = (cr, ci) with cr = floor(16384 cos(2 pi m / M) + 0.5) and
ci = floor(-16384 sin(2 pi m / M) + 0.5). Complex products are
(xr + j xi)(cr + j ci) = (xr cr - xi ci) + j (xr ci + xi cr).

=====  ================================================================================
M      C_M[m] for m = 0 .. M-1, as (cr, ci)
=====  ================================================================================
3      (16384, 0) (-8192, -14189) (-8192, 14189)
4      (16384, 0) (0, -16384) (-16384, 0) (0, 16384)
5      (16384, 0) (5063, -15582) (-13255, -9630) (-13255, 9630) (5063, 15582)
7      (16384, 0) (10215, -12810) (-3646, -15973) (-14761, -7109) (-14761, 7109)
       (-3646, 15973) (10215, 12810)
27     (16384, 0) (15942, -3778) (14641, -7353) (12551, -10531) (9784, -13142)
       (6489, -15044) (2845, -16135) (-953, -16356) (-4699, -15696) (-8192, -14189)
       (-11243, -11917) (-13689, -9003) (-15396, -5604) (-16273, -1902)
       (-16273, 1902) (-15396, 5604) (-13689, 9003) (-11243, 11917) (-8192, 14189)
       (-4699, 15696) (-953, 16356) (2845, 16135) (6489, 15044) (9784, 13142)
       (12551, 10531) (14641, 7353) (15942, 3778)
=====  ================================================================================

A butterfly of M points with inputs x_0 .. x_(M-1) and pass shift s (a field of
``SCALE_FWD`` or ``SCALE_INV``) gives, for each output k, separately in I and Q:

   B_k = rnd( sum over i of x_i C_M[(i k) mod M], 14 )
   y_k = sat16( rnd(B_k C_27[w_k], 14 + s) )   in passes 1 and 2, with w_k from the table
   y_k = sat16( rnd(B_k, s) )                   in the other passes

For M = 4 the sum is an exact multiple of 16384, so B_k is the plain sum with
signs and swaps. Since C_M[M - m] is the conjugate of C_M[m], the pairs
x_i + x_(M-i) and x_i - x_(M-i) can be formed first, and the 5- and 7-point
butterflies need 6 and 12 constant multiplications per component. B_k fits in 20
bits. A saturation in sat16 sets the pass's overflow event (``EVENTS`` bits 5:0).

Inverse transform
~~~~~~~~~~~~~~~~~

An inverse block is computed as swap(DFT(swap(x))), where swap exchanges I and Q.
The input mapper swaps on the way in and the link output swaps on the way out. The
result is 3780 times the inverse DFT, divided by the pass shifts of ``SCALE_INV``.
No value is negated, so a saturated sample stays within one LSB of the true
result.

Input and output scaling
~~~~~~~~~~~~~~~~~~~~~~~~

A 12-bit input component v is stored as 8 v (three bits of headroom below the
16-bit word). Samples 0 .. L-1 of a CIR block are stored, where L is the header
mode's tap limit, and a body or inverse block stores samples 0 .. 3779. Samples
beyond these limits are discarded.

Bank map
--------

Eight two-port 512 x 32 banks hold the 3780 points. With the linear index

   G = (((p 3 + q) 3 + r) 5 + s) 7 + t,  0 .. 944,

point (a, p, q, r, s, t) lies in

   bank = (2a + p + 3q + r + s + 3t) mod 8,  address = G div 2.

Because every weight but a's is odd and every coordinate but a has an odd size,
consecutive values of G always give banks of opposite parity. The four points of
one G share an address and occupy the four banks of that parity, so (bank,
address) is unique. Each bank uses 472 or 473 addresses.

The map meets three conditions, which the reference model checks over every case:

* Two butterflies of one pass, one per radix unit, read eight distinct banks in a
  cycle. In pass 0 the two units take consecutive G (banks of opposite parity). In
  the other passes they take a and a + 2 with the other coordinates equal (banks 4
  apart). A 5- or 7-point butterfly reads points 0-3 in its first cycle and the rest
  in its second, which keeps the two sets apart in both cycles.
* The input mapper writes samples n and n + 1 to different banks for every n.
* The link output reads outputs 2m and 2m + 1 from different banks for every m.

Pass 0 has 945 butterflies, so its last cycle uses one unit.

Schedule
~~~~~~~~

A pass issues one butterfly pair per cycle (two cycles for 5- and 7-point
butterflies). Butterflies are issued in order of increasing G with a counting
from 0 (unit 0 takes a = 0 and 1, unit 1 takes a = 2 and 3) in passes 1 to 5, and
in order of G in pass 0. A pass waits until its last write has been made before
the next pass reads, because it reads what the previous pass wrote.

==========  ============  =====================  ============
pass        butterflies   cycles, 2 units        1 unit
==========  ============  =====================  ============
0           945           473                    945
1, 2, 3     1,260 each    630 each               1,260 each
4           756           756                    1,512
5           540           540                    1,080
drains      6 x 13        78                     78
transform                 3,737                  7,395
==========  ============  =====================  ============

A transform is counted from the first read of pass 0 to the last write of pass 5.
The limit is 4,000 cycles.

Bank loop
~~~~~~~~~

A bank word read in one pass is written back exactly 13 cycles later:

======  ========================================================
cycles  stage
======  ========================================================
1       read address register at the bank
1       SRAM read into the DOUT register
1       read crossbar and wire into the radix unit's input register
8       radix unit: gather (5 and 7 points), butterfly, twiddle product, rounding, saturation
1       write crossbar and wire into the bank's write register
1       SRAM write
======  ========================================================

The write address and enables travel with the data in a delay line of the
scheduler. Nothing in this loop stalls.

Equalizer
---------

The equalizer reads the CIR's transform H[k] one carrier per cycle, in carrier
order k = 0 .. 3779, and computes with the shifts F, C (``EQ_CONFIG``):

   P = Hi^2 + Hq^2
   Wi = sat12( trunc( Hi 2^F / P ) ),  Wq = sat12( trunc( -Hq 2^F / P ) ),  W = 0 if P = 0
   CSI = min( floor(P / 2^C), 255 )

trunc rounds toward zero and sat12 clips to -2048 .. 2047; a clip sets ``EVENTS``
bit 6. For the body, Z[k] is read in the same order and

   Y = Z W (complex),  carrier = sat16( rnd(Y, G) )

with the shift G, where a clip sets ``EVENTS`` bit 7.

Carrier k lies in weight memory (k div 2) mod 4 at address k div 8, in the low
half of the 64-bit word for even k. Each half holds Wi in bits 11:0, Wq in bits 23:12
and CSI in bits 31:24. The equalizer writes a word once both of its carriers are
computed.

Cycle budget
------------

================================================  ==================
step, two radix units                             cycles
================================================  ==================
loads: CIR of 945 taps, three blocks of 3780      473 + 3 x 1,890
four transforms                                   4 x 3,737
weight computation, one carrier a cycle           3,780
carrier output, one carrier a cycle               3,780
two inverse readouts, two samples a cycle         2 x 1,890
frame, serial, with about 40 cycles of latency     about 32,470
================================================  ==================

The frame limit is 40,000 cycles, against 74,080 in the shortest DTMB frame
(PN420 frame of 4,200 symbols at 7.56 Msymbol/s, 555.6 us at 133.3 MHz). With one
radix unit the transforms take 7,395 cycles each and the frame about 47,100.

Size
----

The size parameter ``RADIX_UNITS`` is the number of radix units, accepted from 1 to
2. The first synthesis counted every unit:

=====================================  ========  ==========
unit                                   cells     flip-flops
=====================================  ========  ==========
radix unit (each of two)               26,300    2,371
equalizer with weight divider          18,100    3,069
carrier output and link output         6,900     1,615
bank scheduler                         3,200     840
read and write crossbars               4,950     320
input mapper                           1,200     230
register file and transform control    1,050     267
bank wrappers and top level            1,600     672
total                                  89,600    11,755
=====================================  ========  ==========

Two units give 89,600 synthesized cells and about 101,000 placed cells with
buffers, trees and ties, against the planned 105,000. One unit would give about
63,300, so ``RADIX_UNITS`` stays at 2.

RTL freeze
----------

Releases 1.0 and 1.1 froze the RTL at commit 958d22c. The outline was recomputed
from that netlist, and derived once more with the banks upright (Floorplan, below).
It is frozen again at commit 1026626 and never grows. Release 2.0 moves the RTL
freeze to commit b9f28e7, which holds the CSI rule of the interface document and
the clock gates of "Power on the workload", with the outline unchanged. Its
synthesis gives 87,196 cells and 11,846 flip-flops, against 90,261 and 11,839 at
the first freeze, because the readout entries lost their load multiplexers.
Release 3.0 moves the freeze to commit f1f0765, whose twiddle engines form their
products as radix-4 Booth rows and sum rr - ii and ri + ir over bits 13:0 and over
bits 32:14 apart, so that no carry crosses bit 14 in that stage, and whose rounding
stage adds the high sum and the carry of the low one. No cycle is added. The trial at
7.5 ns called for it ("Trial at 7.5 ns": ``factor`` to ``real_by_real`` -0.002 ns,
and ``sine_sum`` to ``pair_values`` in the wide butterfly -0.061 ns). The wide
butterfly's trees were split the same way first (commit 472bf4d), but the equivalence
checker could not prove that form against its synthesized netlist within CI's budget,
while the wide butterfly of release 2.1, synthesized at 7.5 ns, meets timing by 0.32
ns, so it keeps that form (record "Release 3.0"). Synthesis gives 87,672 cells and
11,534 flip-flops, against 87,196 and 11,846 in release 2.1, and the scanned cells
take 1.4660 mm2 against 1.4643. A later change to the RTL needs a reason from
a report, a review or a failing test.

Clocks and resets
-----------------

=========  ======================  ========  =========================================
clock      source                  period    mode
=========  ======================  ========  =========================================
clk        port ``clk``            7.5 ns    functional
reg_clk    port ``reg_clk``        15.0 ns   functional; clk divided by two outside
scan_clk   ports ``clk`` and       40.0 ns   scan shift
           ``reg_clk``
=========  ======================  ========  =========================================

The block runs at 133.3 MHz from release 3.0. It met 125 MHz (8.0 ns and 16.0 ns)
up to release 2.1, and a layout closed at 7.5 ns also meets 8.0 ns, since hold does
not depend on the period.

The two functional clocks are timed as one synchronous pair, so the ``reg_clk`` tree
is padded to the mean insertion delay of the ``clk`` tree. Insertion delay is held
to 3.0 ns and skew to 0.6 ns at every corner, the designed bank read offsets below
included, with setup uncertainty 0.25 ns, hold uncertainty 0.05 ns and 5% derates.
The port budgets are given in nanoseconds and do not scale with the clock, so each
port path lost 0.5 ns at 7.5 ns.

A register-to-register path at the slow corner keeps about 6.2 ns for logic and
wire: 7.5 ns less 0.25 ns of uncertainty, 0.31 ns of scan-flop setup, about 0.35
ns of clock-to-output and 5% derate on the rest. The SRAM read is the tightest
path. Its access at the slow corner is 6.96 ns with the 5% derate, which leaves
7.5 - 0.25 - 6.96 - 0.32 = -0.03 ns when the output registers are clocked with the
macro. Every DOUT bit goes straight into a flip-flop at the macro's pin edge, and
the clock of those flip-flops is set per memory kind:

==================  ==============================================  ==========================
memory              DOUT flip-flop clock against the macro's pin    at the fast corner
==================  ==============================================  ==========================
bank (8)            0.30 to 0.45 ns later at the slow corner        below 2.0 ns later
weight memory (4)   0.10 to 0.20 ns later at the slow corner        below 2.0 ns later
                    (release 3.2; within 0.15 ns before)
==================  ==============================================  ==========================

Each bank's DOUT flip-flops hang on leaves below one buffer that stands between
the bank's branch net and those leaves, while the macro's clock pins take a leaf
buffer of their own on the branch net. The bank therefore keeps its place in the
tree, and its input registers keep their timing into it. The flow picks the
buffer per bank from ``sg13g2_buf_8``, ``sg13g2_buf_4`` and ``sg13g2_buf_2`` by the
offset that it measures on the placement, aiming at 0.37 ns. The read crossbar
behind the DOUT flip-flops gives up the same time from about 1.7 ns of slack, and
keeps +1.83 ns after the move in run 85, since synthesis at 7.5 ns built it faster. Clock
cells are about twice as fast at the fast corner, so the offset there is 0.13 to
0.17 ns, and only hold bounds it: the fastest read (2.35 ns) less hold time and
uncertainty leaves about 2.0 ns. The weight memories read about 0.14 ns faster
than a bank, and up to release 3.1 they kept the 0.15 ns rule without an offset,
because the equalizer paths behind their DOUT flip-flops read no slack in the layout
stages. Timed as sign-off times them (run 106), those paths had 3.69 ns or more
while the weight reads were the worst setup paths at +0.062 ns, so from release 3.2
the DOUT flip-flops of each weight memory are clocked 0.10 to 0.20 ns after it at
the slow corner, aimed at 0.15 ns. The macro's clock pins take one leaf buffer or
two in a row of their own on the branch net and the DOUT flip-flops stay on their
leaves, with no delay stage, since those leaves alone come 0.15 to 0.22 ns after one
such buffer; the flow keeps per weight memory the choice nearest the aim. At the fast
corner the offset is 0.06 to 0.08 ns, far under the fastest read.

The resets are sequenced as the interface document ("terrace-dft interface") states: each one drops its flag to
the other domain at once and clears the registers that the other domain reads
only after that domain has seen the flag fall.

Modes are functional (``test_mode`` = 0, ``scan_en`` = 0) and scan shift (both 1).
Every flip-flop is a scan flop, in 16 chains of near-equal length stitched by
location, with a lockup latch where a chain passes from one clock tree to the
other. Clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``) take ``scan_en`` as
their test enable.

Clock gating
~~~~~~~~~~~~

Clock gates stop the clock of logic that holds no beat. Each radix unit has one
for its datapath, which includes its butterflies and its twiddle engine, and its
valid bits run on ``clk``. Below it, the narrow butterfly (3- and 4-point), the
wide butterfly (5- and 7-point) and the twiddle engine each have a pass-kind gate
that is open only in their own passes. The input mapper has one for its two input
registers and its sample registers, and its valid bits and state run on ``clk``. The
equalizer has one for all its logic, valid bits included, and for the weight
memories. The weight divider has a second gate below it that is open only while
weights are computed.

The readout buffers of the carrier output (19 entries of 41 bits) and the link
output (10 entries of 65 bits) have one gate per entry. The gate takes the place
of the entry's write enable, so an entry is clocked exactly when it is written.
The bank scheduler has one gate for the address and data fields of its write-back
trail, the read crossbar one for its radix lanes and one for its readout lanes, and
each bank wrapper one for its write address and data registers and one for its
read address register. The buffers' write and read slots, counters, credits and
port registers, the trail's valid bits, the SRAM enable registers (``MEN``, ``WEN``,
``REN``) and the DOUT registers stay on ``clk``.

A gate passes a rising ``clk`` edge when its enable is high before that edge. The
enable is the OR of the cell's ``GATE`` and ``SCE`` pins, and ``SCE`` is
``scan_en``, so every gate passes every edge in scan shift and ``GATE`` alone
decides in functional mode. A gate below another one takes that gate's output as
its clock, so it passes an edge only when both enables are high. The enables of the
radix units and the equalizer are registers of the transform control. The enables
of the pass-kind gates are registers of their radix unit, loaded from the unit's
enable and the pass index. The divider's enable is a register of the equalizer,
high while a carrier of a CIR is in the divider. The input mapper's enable is
formed from its own inputs and state in the same cycle. Every other enable is a
register, or one to three levels of logic on registers, with no input port on its
path.

In the twiddle engine, pass 0 uses only the product stage, which passes the
butterfly's outputs on with the rounding bias added. That stage therefore runs on
the narrow butterfly's clock, and the narrow butterfly takes the beats of pass 0
from the second input register, a cycle later, so that its outputs meet the
product stage directly. Values and latency are those of the other radix-3 and
radix-4 paths.

In functional mode each gate passes exactly the edges given below. Edges are
counted from the edge of the event, which is edge 0. Paths are below the top
level, with i the radix unit or bank and k the entry.

==============================================  ===================================================  ===========================================
gate                                            opens (first edge passed)                            closes (last edge passed)
==============================================  ===================================================  ===========================================
``u_radix[0]``, ``u_radix[1]`` (together)       edge 2 after the load of a processed block ends      edge 9 after the readout of that block starts
``u_radix[i].u_unit.u_narrow_gate``             edge 5 after pass 0 starts                           edge 4 after pass 4 starts
``u_radix[i].u_unit.u_twiddle_gate``            edge 5 after pass 1 starts                           edge 4 after pass 4 starts
``u_radix[i].u_unit.u_wide_gate``               edge 5 after pass 4 starts                           edge 9 after the readout starts, with
                                                                                                     ``u_radix``
``u_equalizer``                                 edge 2 after the readout of a CIR or body starts     edge 9 after that readout ends
``u_equalizer.u_divider_gate``                  edge 11 after the readout of a CIR starts            edge 3,802 after that readout starts
                                                                                                     (edge 4 before it ends)
``u_input_mapper``                              every edge that transfers a link input beat or       every other edge
                                                takes the beat in the input register onward
``u_carrier_output.u_buffer.u_entry[k]``,       every edge at which the buffer writes a word into    every other edge
k = 0 .. 18                                     entry k
``u_link_output.u_buffer.u_entry[k]``,          every edge at which the buffer writes a word into    every other edge
k = 0 .. 9                                      entry k
``u_bank_scheduler.u_trail_gate``               edges 0 to 11 after every pass read                  every other edge
``u_read_crossbar.u_lane_gate``                 edge 4 after every pass read                         every other edge
``u_read_crossbar.u_readout_gate``              edge 4 after every readout read                      every other edge
``u_bank[i].u_memory.u_write_gate``             every edge at which bank i takes a write             every other edge
``u_bank[i].u_memory.u_read_gate``              every edge at which bank i takes a read              every other edge
==============================================  ===================================================  ===========================================

The gate of an entry is the instance ``u_clock_gate`` inside ``u_entry[k]``. The
events are these edges:

* The load ends at the edge at which the input mapper takes the last beat of a
  processed block out of its input register. Dropped and aborted blocks do not
  open the radix gates.
* Pass 0 starts at the edge after the load end. Pass k (1 to 5) starts at the edge
  at which the transform control ends the drain of pass k - 1.
* The readout starts at the edge at which the transform control ends the drain of
  pass 5. The radix gates stay open through all six passes and their drains.
* A CIR's readout ends at the edge after the one that writes the last weight word
  into its weight memory. A body's readout ends at the edge at which carrier 3,779
  leaves the equalizer for the carrier output buffer, and an inverse block's at the
  edge at which link beat 1,889 leaves the bank scheduler for the link output
  buffer.
* The input mapper takes the beat in its input register onward (to start, load or
  drop it) at every edge at which it holds one and is not waiting for the banks. A
  first beat that arrives inside an open block is not taken, because it aborts the
  block and waits for the bank clear. The mapper waits after the last beat of a
  processed block, after an aborting first beat and after ``rst_n``, and takes
  beats again from the second edge after the transform control releases the banks
  at the readout end or at the end of the bank clear.
* A readout buffer takes a word at every edge before which its push valid is high:
  the equalizer's ``carrier_valid`` register for the carrier output and the
  scheduler's ``link_valid`` output for the link output. It writes the words into
  its entries in turn, the first after ``rst_n`` into entry 0, and wraps from the
  last entry to entry 0 (register ``write_slot``, one-hot). No word is written
  into an entry whose word has not yet left, because the credits hold the
  scheduler's reads back.
* A pass read is an edge after which the scheduler's bank read enables
  (``read_enable``, eight bits) are not all low and its ``read_readout`` register is
  low. A readout read is an edge after which the read enables are not all low and
  ``read_readout`` is high. Every item of the scheduler reads at least one bank, and
  the reads of a pass come on consecutive edges, so the trail gate is open from the
  first read of a pass to edge 11 after its last.
* Bank i takes a write at every edge before which its ``write_enable`` input is
  high, which is the edge that sets its ``sram_write_enable`` register (``MEN`` and
  ``WEN`` of port A). It takes a read at every edge before which its
  ``read_enable`` input is high, which sets ``sram_read_enable`` (``MEN`` and ``REN``
  of port B). The clear after ``rst_n`` and every bank clear write all eight banks.

For a check in every cycle, the window of the radix gates is the cycles from the
one after the load end up to the one that ends with the readout start (the
control's settle and pass states). The window of the equalizer is the cycles from
the one after a CIR or body readout starts up to the one that ends with its end
(the readout state). The enable before edge n must then be high exactly when the
gate's window held in at least one of the nine cycles that end with edges n - 9 to
n - 1. The transform control holds each enable for eight cycles after its window,
and the register adds one.

The pass index of the radix units is 0 after ``rst_n`` and takes the value k at
edge 3 after pass k starts. It holds from the first beat of a pass until the last
result of that pass has left the radix units, and between transforms it keeps 5.
The enable of a pass-kind gate before edge n is high exactly when the enable of the
radix gates was high before edge n - 1 and the pass index after edge n - 2 is one
of the gate's passes:

==================  ==========
gate                passes
==================  ==========
``u_narrow_gate``   0 to 3
``u_twiddle_gate``  1, 2 and 3
``u_wide_gate``     4 and 5
==================  ==========

The table gives the edges of a transform that follows another one. The pass index
then still holds 5 when the radix gates open, so the wide gate also passes edges 3
to 5 after the load end. In the first transform after ``rst_n`` the index is 0, so
the narrow gate opens at edge 3 after the load end instead. At the end of a
transform the wide gate's enable falls one edge after that of the radix gates, so
it passes no further edge.

The divider's enable before edge n is high exactly when a CIR readout started at
an edge R with R + 11 <= n <= R + 3,802 and no ``rst_n`` came in between. The CIR
readout brings one carrier a cycle without a gap, and the window covers the
divider's 13 stages from the first carrier to the last. The equalizer gate is open
throughout, so the divider passes exactly these edges, and it stays closed in body
and inverse readouts.

The entry, trail, lane and bank wrapper gates have no tail. Before edge n, an entry
gate's enable is high exactly when the buffer's push valid is high and
``write_slot`` points at entry k. The trail gate's enable is high exactly when a
pass read falls on one of the edges n - 11 to n, which is the OR of the scheduler's
item valid for a pass item and the trail's valid bits ``trail_valid[10:0]``. The
radix lane gate's enable is high exactly when radix unit 0 holds an input beat
(``in_valid`` high) after edge n, and the readout lane gate's enable exactly when
``channel_valid``, ``body_valid`` or ``link_valid`` is high after edge n. A bank
wrapper's write gate has the bank's ``write_enable`` input as its enable and its
read gate the ``read_enable`` input.

The tail of the radix gates covers the last beats of pass 5, which are still in
the radix pipeline when the readout starts. The equalizer's readout ends only after
its pipeline has emptied, so its tail is margin. A pass-kind gate opens at least
five edges before the first beat of its passes reaches its registers and closes at
least four edges after the last one has left them. Outside the beats an extra or a
missing edge changes no output, only the power, and only a check of the enables
themselves finds it. The same holds for the pass-kind, divider, trail, lane and
bank wrapper gates, whose registers are read only while the valid bit or enable
that travels with them is high. An entry gate is the only load enable of its entry,
so an extra edge overwrites a word that has not left and a missing edge loses one,
and the testbench's output check finds both.

``rst_n`` closes every gate at once and ends every window, so no tail runs on
after a core reset. After release each gate stays closed until its rule opens it.

Each gate stands at the root of its subtree, so the registers below a closed gate
and the tree buffers between them stop together. The gate's clock pin then arrives
a subtree earlier than the registers that form its enable, and the enable path loses
the insertion delay below the gate, 1.0 to 1.5 ns. A register that forms one gate's
enable alone is therefore placed beside that gate: the pass-kind enables, the
divider's and the equalizer's. The other enables come from registers that serve
several gates or other logic too (``radix_enable`` for both radix units, the
scheduler's bank enables, the trail's valid bits, each buffer's push valid and
write slots), which stay where placement puts them, and their paths are timed with
that loss like every other path.

Floorplan
---------

The outline is a box of 1.3:1 with its south-east corner notched out for the
front-end ADC and its reference. The eight banks stand upright along the north edge
in four facing pairs, the weight memories form a column on the notch's west side,
and the logic fills the band between them and the west arm below.

The first floorplan set the box's width by two rows of four horizontal banks, at
least 2,900 um. At RTL freeze the scanned netlist held 1.49 mm2 of cells instead of
about 1.9, so only the height could shrink, and the frozen outline came out at
2,920 x 1,950 um (1.50:1) with its radix band at 70.4%. The outline was therefore
derived once more for release 1.0, with the banks turned upright so that no row of
them sets the width, at 2,690 x 2,069 um. Release 2.0 moved the RTL freeze to a
netlist 3,065 cells smaller, and release 2.1 derives the outline again from that
netlist, as at the first freeze. The outline never grows, so each derivation can
only shrink it.

Outline
~~~~~~~

The outline is measured against the area left by macros, their 6 um halos and
the 20 um keep-outs along the notch, with the spare cells counted as cells. The
notch's west edge follows from the west arm: the lower west region (719.5 um), the
weight column's halo (6 um), the weight memories (784.48 um) and the keep-out (20
um) put it at x = 1,530 um. The weight column is 926.56 um tall (four memories of
191.34 um, two channels of 75.6 um and 10 um between the pairs), 952.56 um with its
halo and the keep-out above it, so the notch's north edge must lie at y = 953 um or
higher.

Release 1.0 derived a box of 2,690 x 2,069 um with the notch's north edge at 995
um, which left 2.438 mm2 of rows, 61.1% for its netlist. The netlist frozen for
release 2.0 holds 1.4643 mm2 of standard cells and its spare cells 0.0176 mm2, so
the same box gave 60.8%. At 62% those 1.4819 mm2 need 2.3902 mm2, so about 0.0478
mm2 of rows must go.

The chip top holds the block by its north edge, its east arm and its notch, so the
area is taken as a strip along the south edge of the west arm. Each micrometre of
that strip takes 1,510 um of rows (the arm's 1,530 um less the keep-out), so the
strip is 31 um, rounded down from 31.7 to stay on the high side of 62%. The weight
column moves up with the south edge and still fits under the notch's north edge,
with 11.4 um to spare. In the block's own coordinates the box is 31 um lower and the
notch's north edge comes down from 995 to 964 um, while in the chip both stay where
they were. Narrowing the box instead would take a full-height strip, most of it
from the radix band and the strips beside the bank block, which are the fullest
regions, and raising the notch's north edge would take the area from the band's
east end.

==================================  ==============================
figure                              value
==================================  ==============================
box                                 2,690 x 2,038 um, 1.320:1
box area                            5,482,220 um2 (release 2.0:
                                    5,565,610 um2)
notch                               x >= 1,530 um, y < 964 um,
                                    1,160 x 964 um, 0.204 of the box
die area without the notch          4,363,980 um2 (release 2.0:
                                    4,411,410 um2)
area left by macros, halos and the  2.3912 mm2
notch keep-outs
starting utilization                62.0% (61% to 63%), 1.4833 mm2
                                    with the spare cells of the
                                    placed layout
==================================  ==============================

The box is 83,390 um2 (1.5%) smaller than release 2.0's and the block without the
notch 47,430 um2 (1.1%). Release 3.0 keeps the outline. Its netlist and 117 spare
clusters take 1.484 of the 2.391 mm2, 62.1% (the floorplan check on run 85). Aligned at their north and west edges, the new outline
lies inside release 2.0's. The integration notes ("terrace-dft integration notes")
state the change for the chip top.

Macros
~~~~~~

A bank measures 685.49 x 219.77 um with all its signal pins on one long edge.
Turned upright (R90 or R270) it is 219.77 um wide and 685.49 um tall, and its pins
face east (R90) or west (R270). Each pair holds a bank at R90 and one at R270 with
their pin edges facing across a pin channel. The backs of neighbouring pairs stand
12 um apart, the banks 6 um under the north edge, and the pin gap between the
second and third pairs holds the north pins.

The pin channel carries both banks' signals: 32 output bits, 32 write data bits,
two 9-bit addresses and four enables and clocks each, about 176 in all, which leave
the channel southward on Metal2 and Metal4. With the global routing adjustments of
0.65 on Metal2 and 0.15 on Metal4, a channel of width w offers about
w / 0.48 x (0.35 + 0.85) = 2.5 w vertical tracks, so the signals need about 70 um.
The channel also takes cells. By the Size table the band's own units hold about
1.33 mm2 with the lower west's, more than 68% of those two regions allows, so
part of the band's logic (radix unit cells and the bank scheduler) is placed in
the channels beside the banks' wrappers and output registers. At 90 um the trial placement packed the bank block to 71% and at
110 um to 69%, so the channels are 125 um, with 312 vertical tracks for the 176
signals. The pin gap is 160 um: 102 north pins at 1 um pitch span 101 um, and the
rows beside them hold the register file and part of the bank scheduler. The
scheduler's 840 flip-flops alone would fill 87% of the gap, so it spreads over the
gap and the two channels beside it.

The read crossbar stays in the band, fenced in a box of 305 x 230 um under the pin
gap (x 1,195 to 1,500, y 1,010 to 1,240), which holds its 38,000 um2 at about 58%.
Its lane nets then leave southward to the radix units and its bank nets go north
through each bank's own channel. Placed freely, one placer seed took it up the
B2/B3 channel, sent its lane nets down that channel and across bank B3 on Metal5,
moved the bank scheduler into the band, and left 69 gcell edges over capacity. The
routing margin is held on three placer seeds, the flow's and two others: each must
leave at most 17 gcell edges over the adjusted capacity after global route and its
repair, with every region at 68% or less.

==============  =====================================  ===============================
region          extent (um)                            contents
==============  =====================================  ===============================
bank block      x 123.9 to 2,566.1, y 1,346.5 to       B0 to B7 in pairs, output
                2,032; pairs of 219.77 + 125 +         registers at the pins, bank
                219.77, backs 12 apart, pin gap 160    wrappers, register file, bank
                                                       scheduler, write crossbar and
                                                       radix unit cells
radix band      y 867.5 up to the bank block at the    radix units, twiddle engines,
                full width, and the strips beside      read crossbar, transform
                the bank block                         control, link output
lower west      x 0 to 719.5, y 0 to 867.5             input mapper, equalizer,
                                                       carrier output
weight column   x 725.5 to 1,510, y 0 to 926.6         four weight memories in two
                                                       facing pairs, channels of 75.6
                                                       opening west, backs on the
                                                       notch's keep-out
==============  =====================================  ===============================

The bank block is centred on the die, so the north pins stay at the centre of the
north edge and the clock trunk keeps its length. The boundary between the radix
band and the lower west region was set at trial placement. At 1,100 um the band
reached 72%, so the boundary came down, and the link output, which talks to the
banks and to the west pins alike, sits at the band's west end. At 920 um every
region was at or below 68% after placement. The smaller box of release 2.1 lowers
the band's strip over the weight column by 31 um, so the boundary comes down by 65
um, to 855 um, so that the band keeps its free area (1.264 mm2 in both releases) and
the lower west region gives the rows (0.615 mm2 against 0.662). Release 3.0 raises
it again by 12.5 um, to 867.5 um. The cells that repair adds inside the lower west
region now join its fence before the incremental round, so the region keeps about
0.01 mm2 of repair buffers that the round used to push into the band, and the
boundary gives it 0.009 mm2 of rows back. The west pins keep their positions,
below 855 um, and the weight memories have no rows in the strip, so only the lower
west region and the band trade rows.

Global placement spreads the cells evenly, but the output registers, the scan
enable and reset trees, the tie cells and the repair buffers that follow it went
mostly into the channels and packed the bank block 6 points above the band. An
incremental placement round after them spreads all cells again. In release 1.0,
after placement, the bank block was at 67.5%, the radix band at 66.1%, the lower
west region at 62.8% and the weight column, whose channels hold only the weight
memories' own registers, at 38.7%. The figures with the spare cells of release 1.1
are given under "Spare cells and decoupling".

Macros keep at least 10 um apart, because the banks run Metal3 to their side
edges. No pin, cell or strap lies in the notch, and a 20 um keep-out runs along both
of its inner edges. Every output register of an SRAM stands next to its own pin:
along a bank's upright edge in the row at the pin, along a weight memory's edge in
the two rows nearest to it. Unused SRAM inputs share tie cells only within one
bus, since the router joined neighbouring pins of different buses, 0.51 um apart
on an upright edge, through the macro's pin area. Data enters at the west edge, is
written into the banks from the band, circulates between banks and radix units
through the pair channels, and leaves the banks southward to the equalizer and the
link output. The carrier output's FIFO and port registers are placed in the lower
west region, at its top, about 0.8 mm above the south-edge pins of the late change.
The scripts and the derivation of each size are described in the flow's
reference, "Implementation flow".

Power
-----

Metal1 rails follow the rows. TopMetal1 straps run north to south and TopMetal2
straps east to west. The TopMetal2 straps are the block's supply pins, where the
chip grid lands, and a TopMetal2 line wider than 5 um keeps 5 um to any neighbour
with more than 50 um of common run. No strap crosses the notch or its keep-out.

An SRAM's supply pins run on Metal4 along its short side. In a weight memory they
are upright, so Metal5 stripes cross them and meet the TopMetal1 straps. In an
upright bank they run east to west, so the TopMetal1 straps cross them and take
stacked vias down to Metal4. Signal routing uses Metal1 to Metal5 and TopMetal1. The
static IR drop is at most 3% per rail.

Spare cells and decoupling
--------------------------

From release 1.1 the base layers hold spare cells, so that a later change of
function can be made in the metal and via layers alone, and decoupling cells, which
hold charge for the supply beside the logic.

Spare clusters
~~~~~~~~~~~~~~

Spare cells stand in clusters of 17 gates in two rows, listed from west to east,
and from release 3.1 a spare flip-flop in a third row above them ("Spare
flip-flops"):

=====  ==================================================  ======  ============
row    cells (``sg13g2_``)                                 inputs  inputs a tie
=====  ==================================================  ======  ============
1      tielo, inv_2, nand2_1, nor2_1, and2_1, a21oi_1,     12      6
       xor2_1, tielo
2      tielo, inv_2, nand2_1, nor2_1, or2_1, o21ai_1,      14      7
       mux2_1, buf_4, tielo
=====  ==================================================  ======  ============

The gates cover 23.04 x 7.56 um and hold 156.0 um2 of cells, and with the
flip-flop's row a cluster covers 23.04 x 11.34 um and holds 219.5 um2. With its inverters it
forms any function of two inputs in at most two cells. The multiplexer and the AND
and OR gates put a condition on a data bit, and the buffer drives a long wire. Every
input is held low by one of the two tie cells of its row, so no tie drives more
than seven inputs, below the library's fanout limit of 8. Every output is left
open. The cells and their tie nets are fixed and dont_touch. Each cell is named
``spare_<cluster>_<function>``, such as ``spare_70_mux2`` or ``spare_70_tie_3``, and
each tie net after its tie cell with ``_low`` added (``spare_70_tie_3_low``).

The gates of the clusters hold about 1% of the standard-cell area. Release 1.0 ended with
1.615 mm2 of standard cells (run 30). A hundredth of that is 16,150 um2, or about
104 clusters. Release 2.0 ends with 1.587 mm2 of standard cells besides the spares
(run 45), which gives about 102, so the counts below stand: they follow from the
spacing of the clusters over the rows, which did not change.

The reach of a flip-flop is its distance to the centre of the nearest cluster, and
the largest reach in each region is held to a bound. About 104 clusters on 2.42 mm2
of rows give each cluster about 23,000 um2, a square of about 150 um. On an even
grid of 150 um no point is more than 106 um from a centre, and the density search
and legalization below can add about 20 um, so the bound is 130 um in the radix
band, the lower west region and the weight column. In the radix band and the lower
west region the count follows from that spacing, one cluster for about 21,500 um2 of
rows, which gives 58 and 31. The weight column's logic lies along its two channels,
each about 790 um long, and four clusters cover a channel within the reach, so the
column takes 8.

The bank block cannot take its even share. Its logic lies in five channels 125 to
160 um wide and about 685 um tall between the upright banks, and an even share of
17.6 clusters would add about 0.7 points to a region that placement left at 67.5%
(R28). Two clusters to a channel, with the band's clusters at its foot, leave the
channel's far corners about 180 to 200 um from a cluster, and a third in each
channel would take the region over 68%. The bank block therefore takes 9 clusters,
about half its even share, and its bound is 210 um (R32).

The even share splits 104 clusters by each region's part of the row area that no
placement blockage covers, as the place stage's utilization report gives it. The placed count and the
farthest flip-flop come from run 47 of release 2.1, the latter measured
by the spare check ("Layout checks") on the final layout. Run 45 of release 2.0 placed
113 clusters, with its farthest flip-flop 185.2 um from a cluster in the bank block
and 118.4 um elsewhere, and run 36 of release 1.1 placed 116.

=============  ========  ======  =======  ======  ========  ===============
region         rows,     even    planned  placed  bound,    farthest
               mm2       share                    um        flip-flop, um
=============  ========  ======  =======  ======  ========  ===============
radix band     1.2575    55.1    58       68      130       114.5
bank block     0.4096    17.9    9        12      210       191.2
lower west     0.6152    26.9    31       31      130       110.1
weight column  0.0926    4.1     8        11      130       101.4
total          2.3750    104     106      122
=============  ========  ======  =======  ======  ========  ===============

Placement of the clusters
~~~~~~~~~~~~~~~~~~~~~~~~~

The clusters are placed after the first global placement and before scan
stitching, the scan enable and reset trees, repair and the clock tree, so that
they stand among the logic and everything after them is placed around them.

In each region the placed cell area is summed in bins of 20 um, and the cluster
centres are found by weighted k-means over the bins. The start is spread by
farthest-point selection from the heaviest bin, so no random seed enters. In 60
further rounds every centre steps a tenth of the way toward the furthest bin of its
share, and the round with the smallest largest distance is kept.

Each centre then becomes the legal spot with the least placed cell area under it,
counted in bins of 10 um, searched within 24 um and, where none is found, within
60, 150 and 400 um. A spot lies wholly on rows and in the centre's own region,
wholly inside one placement region or outside all of them, off the SRAM output
strips, the fixed cells and the hard blockages, and two sites from the next cluster.

Where a flip-flop is still further from every cluster than its region's bound less
10 um, a cluster is added near it. The 10 um are left for the placement that
follows. Flip-flops that global placement left on a macro are skipped, since
legalization moves them. A flip-flop in the rows above the bank block counts to
the radix band, whose own rows lie beyond the block, so where its region offers no
spot within the bound its cluster takes the nearest spot of any region (four such
clusters in run 100, all in the bank block). In run 47 of release 2.1, 16 clusters were added, so the
base holds 122 clusters with 2,074 cells and 19,037 um2, 1.19% of the 1.606 mm2 of
the other standard cells (release 2.0, run 45: 113 clusters, 1.11%). The smaller box
thins the band's strip over the weight column, which takes the added clusters.

The clusters would push the bank block over its limit. With them, three trial
placements put it at 68.0% to 68.4% against the 68% rule (R33). A partial placement
blockage at 97% over the bank block is therefore set for the incremental round of
global placement and removed after it, which moves about a point of logic into the
radix band. Blockages at 95% and 90% gave the bank block 65.7% and 63.5%, but the
band 67.4% and 68.2%. The floorplan check ("Layout checks") gives these figures
after placement, those of release 1.1 from run 36 and those of release 2.0, with
its clock gates and their enable logic, from runs 43 and 45, which share their
placement (R38), and those of release 2.1, in the smaller box, from run 47:

=============  ===========  ===========  ===========  ===========
region         release 1.0  release 1.1  release 2.0  release 2.1
=============  ===========  ===========  ===========  ===========
core           64.3%        65.0%        63.7%        65.2%
bank block     67.5%        66.7%        66.8%        66.5%
radix band     66.1%        67.1%        66.5%        67.1%
lower west     62.8%        63.5%        60.1%        64.6%
weight column  38.7%        40.1%        40.1%        40.5%
=============  ===========  ===========  ===========  ===========

In run 36 the floorplan check gave a starting utilization of 61.8% with the spare
cells counted, against 61.1% for the netlist alone. In run 45 it gave 60.8%, because
the release 2.0 netlist has 3,065 cells fewer than the one that sized the outline,
and the outline of release 2.1 is derived again from that netlist ("Outline"). In
run 47 it gives 62.0%.

Spare flip-flops
~~~~~~~~~~~~~~~~

A fix that needs a register can be made in the metal and via layers alone only if
the register is already in the base layers. From release 3.1 every cluster
therefore holds one ``sg13g2_sdfrbpq_1`` (63.5 um2) in its third row, named
``spare_<cluster>_flop``. A spare flip-flop is allowed only when all of these hold
(R30): it is a scan flop in a chain, on an ungated ``clk`` leaf and placed before
the clock tree, its reset is the synchronized reset of the ``clk`` domain, and
sign-off's structure and equivalence checks accept it as it stands. Its pins are
connected when the cluster is made, after the first global placement:

===========  =================================================================
pin          net
===========  =================================================================
``CLK``      ``clk`` as it leaves its port, ahead of every clock gate, which
             the tree builder buffers
``RESET_B``  the synchronized core reset of the ``clk`` domain (the transform
             control's reset synchronizer), before its buffer tree is built
``SCE``      ``scan_en``, before its buffer tree is built
``SCD``      the previous flop of its chain, by the stitching
``D``        its own ``Q``
===========  =================================================================

``D`` is held by the flop's own ``Q``, not by a tie. A tied ``D`` has a setup check
and no clocked arrival, so it would be an unconstrained endpoint, which a false
path does not remove. The loop keeps the flop a timed endpoint that holds its reset
value, and nothing observes it in functional mode, since ``Q`` drives only its own
``D`` and the next flop's ``SCD``. No spare flop ends a chain, so none drives
``scan_out``. A revision that uses the flop cuts the loop in metal, as it would a
tie. Hold on the loop is the flop's own clock-to-output against its hold time and
the 0.05 ns of uncertainty, with no skew, since the same clock pin launches and
captures. In run 100 it is +0.175 ns at the fast corner (0.128 ns clock-to-output,
-0.096 ns hold time).

The flop is placed FIRM with its cluster, and it becomes dont_touch once the clock
tree stage has built the tree and repaired hold. Until then it stays free, because
the stitching, the reset and enable trees and the tree builder reconnect its pins,
and the layout tool refuses to connect a pin of a dont_touch instance.

Where an ungated leaf is near, the tree builder puts the flop on it. The radix
band has no ungated leaf, so its flops get leaves and branches of their own. The
plan allowed about 1 to 1.2 mW for the flops and their branches. In run 100 each
flop draws about 6 uW, since its clock pin switches in every cycle while its data
holds, 98 of the 118 flops stand alone on a leaf, and 142 clock buffers serve spare
flops alone. The flops and those buffers draw 1.54 mW, more than planned, because
the branches to the band's flops are long, and the block stays within its power
goal. Against the base of release 3.0 (run 85), from sign-off's checks of both
layouts and the project's own checks:

==========================================  ===================  ===================
figure                                      run 85, release 3.0  run 100
==========================================  ===================  ===================
spare clusters, spare flip-flops            117, none            118, 118
spare area                                  18,256 um2           25,906 um2, of which
                                                                 7,493 um2 in flops
starting utilization (floorplan check)      62.1%                62.4%
bank block, radix band, lower west after    66.7%, 66.4%, 66.6%  67.0%, 66.7%, 66.9%
placement (utilization report)
scan chains                                 717 to 722 flops     725 to 730 flops
farthest flip-flop from a spare flop        none                 197.0 um bank block,
                                                                 118.6 um elsewhere
power on the workload                       74.80 mW             76.24 mW
spare flops and the clock buffers that      none                 1.54 mW (0.71 and
serve them alone                                                 0.83 mW)
worst setup, worst hold at sign-off         +0.050, +0.094 ns    +0.056, +0.092 ns
==========================================  ===================  ===================

Sign-off's structure, equivalence, RTL, crossing, constraint, clock, slack and power
checks accept the flops on both revisions (runs 100 and 102), and so do CI's
equivalence proofs, scan shift simulation and X check. The carrier pin ECO leaves
every spare cell unused. A fix that needs a register can therefore be made in metal
on a spare flop within reach: its ``D`` is cut from its ``Q`` and driven by the new
logic, and ``Q`` is taken to the loads. The flop keeps its clock, reset and place
in its chain. No revision has used a spare flop yet.

Decoupling cells
~~~~~~~~~~~~~~~~

Decoupling cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) take the middle half of
every free gap in the rows where that half is at least one ``sg13g2_decap_4`` wide.
Every gap thus keeps at least half its width free at its two ends, for the buffers
of hold repair and of the carrier pin ECO. The cells are placed after the repair on
global-route wires and before detailed routing, and gaps under hard placement
blockages are left alone. Plain fillers fill the rest of the rows after routing.
Stages that take fillers out to make room take out the plain fillers alone (R31).
In run 47 the base holds 24,695 decoupling cells with
0.257 mm2 (27,265 in run 45 and 26,240 in run 36), and the router leaves no violation.

Metal-only change of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 made the CSI rule of the interface document ("terrace-dft interface",
section "CSI of a carrier") on spare cells in the metal and via layers alone, as
the revisions ``terrace_dft_csi`` and ``terrace_dft_eco_csi``. They are built at that
release's commit (aad2120) and are no longer in the tree, since release 2.0 holds
the rule in the RTL and the spare clusters stay unused for the next fix.

Power on the workload
---------------------

Power is sign-off's figure for the workload run of the testbench (``workload``,
seed 1, the whole run of 524.5 us), on the final netlist with its extracted
parasitics at the typical corner, from activity without cell delays, so glitches
are left out. The goal is at most 80.0 mW on both revisions. Release 1.1 spent
94.4 mW, half of it in flip-flops clocked in every cycle while most of them held
their data. A readout entry, which holds its word for most of the run, took 4.7 uW.

Four measures, each judged by its measured gain before the next, brought it down:

1. Each entry of the two readout buffers has its own gate, which takes the place of
   the entry's write enable, so the entry is clocked only when it is written. A
   gate over several entries would load all of them at each write and overwrite an
   unread word (R37).
2. Inside each radix unit's gate, the narrow butterfly, the twiddle multipliers
   and the wide butterfly have a gate each that is open only in their own passes,
   and the weight divider has a gate that is open only while a CIR's carriers are in
   it ("Clock gating").
3. The address and data fields of the write-back trail, the radix and readout lanes
   of the read crossbar, and the address and data input registers of each bank
   wrapper are gated by the valid or enable that travels with them. Valid bits,
   ``MEN``, ``WEN``, ``REN`` and the DOUT registers stay on ``clk`` (R36).
4. Every gate stands at the root of its own subtree, at the centre of the pins
   that it clocks, so the buffers of that subtree lie below the gate and stop with
   it.

Each measure was built from the commit that added it, through the whole flow, and
sign-off's power check was run on its layout. Run 36 is the base of release 1.1
built again from its commit 2cec245 (94.374 mW, the figure of its release). Run 41
adds measure 1 (commit f418bff), run 42 measure 2 (5ae12c7), run 43 measure 3
(b9f28e7) and run 45 measure 4 (e59d945), whose figures are those of sign-off's
recorded run of the release 2.0 base. Release 2.1 places the same netlist in the
smaller box (run 47) and draws 70.30 mW: 31.05 in flip-flops, 10.48 in the clock
tree, 12.54 in combinational cells and 16.21 in the macros, with 6% more wire and
1,304 more repair buffers than run 45. The tables are made by
``scripts/power_table.py`` from sign-off's per-instance report
(``power/instances.tsv``) and the final netlist of each run, in mW:

==============  ======  ======  ======  ======  ======
kind            run 36  run 41  run 42  run 43  run 45
==============  ======  ======  ======  ======  ======
flip-flops      47.38   41.75   34.72   30.71   30.89
clock tree      14.17   11.81   10.30   9.61    9.89
combinational   16.35   16.41   12.71   12.24   11.88
macros          16.46   16.46   16.40   16.21   16.21
fill and spare  0.02    0.02    0.02    0.02    0.02
total           94.37   86.45   74.14   68.78   68.89
==============  ======  ======  ======  ======  ======

Flip-flops and latches are the sequential cells, the clock tree is its buffers and
the clock gates, and the macros are the twelve SRAMs. By unit, with the clock tree
buffers apart and the flip-flop count of run 36:

====================  ==========  ======  ======  ======  ======  ======
unit                  flip-flops  run 36  run 41  run 42  run 43  run 45
====================  ==========  ======  ======  ======  ======  ======
bank wrappers         672         20.90   21.00   20.89   19.53   19.61
u_radix[0].u_unit     2,371       14.12   14.13   9.99    9.59    9.61
u_radix[1].u_unit     2,371       13.99   14.20   9.97    9.64    9.68
clock tree buffers    0           13.92   11.50   9.96    9.18    9.46
u_equalizer           3,069       7.41    7.42    5.74    5.57    5.55
u_bank_scheduler      840         6.21    6.16    6.19    5.10    5.12
top level and repair  3           5.74    5.61    5.08    4.70    4.40
u_carrier_output      870         4.13    0.87    0.88    0.87    0.87
u_link_output         745         3.47    0.99    0.95    0.94    0.94
u_read_crossbar       320         2.29    2.40    2.27    1.41    1.40
u_input_mapper        314         0.70    0.70    0.70    0.69    0.69
u_transform_control   126         0.67    0.66    0.67    0.66    0.66
u_write_crossbar      0           0.45    0.42    0.48    0.51    0.51
u_register_file       141         0.38    0.38    0.38    0.38    0.38
====================  ==========  ======  ======  ======  ======  ======

"top level and repair" holds the repair, hold and port buffers. The parts that the
measures changed:

=====================================  ==========  ======  ======  ======  ======  ======
part                                   flip-flops  run 36  run 41  run 42  run 43  run 45
=====================================  ==========  ======  ======  ======  ======  ======
u_carrier_output, u_buffer             870         4.09    0.85    0.85    0.84    0.84
u_link_output, u_buffer                745         3.41    0.97    0.93    0.92    0.92
u_radix[1].u_unit, u_twiddle_engine    546         2.81    2.83    1.90    1.91    1.90
u_radix[0].u_unit, u_twiddle_engine    546         2.81    2.76    1.99    1.87    1.85
u_equalizer, u_divider                 1,498       2.67    2.68    1.38    1.33    1.33
u_radix[0].u_unit, u_wide_butterfly    529         2.34    2.32    0.96    0.89    0.89
u_radix[1].u_unit, u_wide_butterfly    529         2.25    2.36    0.97    0.90    0.90
u_radix[1].u_unit, u_narrow_butterfly  458         2.03    2.06    1.40    1.32    1.33
u_radix[0].u_unit, u_narrow_butterfly  458         1.94    1.95    1.40    1.35    1.35
u_equalizer, u_weight[0].u_memory      140         0.40    0.40    0.37    0.37    0.37
u_equalizer, u_weight[3].u_memory      140         0.40    0.39    0.37    0.37    0.37
u_equalizer, u_weight[1].u_memory      140         0.40    0.39    0.37    0.37    0.37
u_equalizer, u_weight[2].u_memory      140         0.39    0.40    0.37    0.37    0.37
=====================================  ==========  ======  ======  ======  ======  ======

The clock tree buffers by the root of their subtree, an ungated clock or the unit
whose gate drives them:

========================  ======  ======  ======  ======  ======
clock tree buffers under  run 36  run 41  run 42  run 43  run 45
========================  ======  ======  ======  ======  ======
clk, ungated              7.92    5.24    5.29    3.72    3.86
gated, u_radix[0].u_unit  2.20    2.37    1.67    1.64    1.66
gated, u_radix[1].u_unit  2.19    2.22    1.61    1.52    1.57
gated, u_equalizer        1.50    1.38    1.15    1.02    1.04
reg_clk, ungated          0.24    0.37    0.36    0.25    0.25
gated, u_input_mapper     0.10    0.10    0.09    0.10    0.10
gated, u_link_output      0.00    0.04    0.02    0.03    0.02
gated, bank wrappers      0.00    0.00    0.00    0.55    0.63
gated, u_bank_scheduler   0.00    0.00    0.00    0.27    0.26
gated, u_read_crossbar    0.00    0.00    0.00    0.31    0.30
gated, u_carrier_output   0.00    0.02    0.02    0.02    0.02
========================  ======  ======  ======  ======  ======

Measure 1 saved 7.9 mW: the entries fell from 7.5 to 1.8 mW, and the ungated tree
lost 2.7 mW of buffers that had driven them. Measure 2 saved 12.3 mW: each radix
unit fell by 4.2 mW, flip-flops and the combinational logic behind them alike, since
a stopped register also stops the logic that it drives, and the divider by 1.3 mW.
Measure 3 saved 5.4 mW, of which 3.0 mW in its registers, which had spent 6.8 mW
ungated. They gained less than the others because their gates are open in every
cycle of every pass, and the passes fill much of the run. The trail fell from 1.77 to 0.81 mW, the radix
lanes from 1.63 to 0.98, the bank wrappers' write data from 1.96 to 1.22 and their
addresses from 1.05 to 0.63 mW. The ungated tree lost another 1.6 mW, and the new
gated subtrees took 1.1 mW. The SRAMs' share fell by 0.2 mW, as their address and
data inputs now change only at an access. Measure 4 gained nothing
more in power (68.89 mW), because the tree builder had already moved each gate to its
subtree in runs 41 to 43. Placing the gates there before the tree is built, with
their single enable registers beside them, shortened the tree instead: 930 cells
and 0.022 mm2 fewer, 0.07 ns less insertion delay and 0.07 ns more setup slack at
sign-off. In all, 94.37 mW became 68.89 mW on the base of release 2.0, 27% less.

At 133.3 MHz
~~~~~~~~~~~~

The workload's power scales with the clock, since leakage is negligible in this kit:
release 2.1's 70.30 mW at 8.0 ns become about 75.0 mW at 7.5 ns, which leaves about
5 mW under the goal for what release 3.0 adds, and the static drop about 0.34%. The
testbench's period plus-argument sets both clocks in the workload run of both
sign-off configurations (``+period_ns=7.5``), so the activity is counted at the new
rate. Release 3.0 draws 74.80 mW on the base (run 85) and 74.71 mW on the ECO
revision (run 86), just under the scaled figure: the banks' read leaves add to the
clock tree and the flip-flops, and the twiddle engines spend less. No power measure
was needed. The static drop is 0.37% (4.44 mV, run 85). By kind and unit, in mW,
release 2.1 at 8.0 ns (run 47 built again) against release 3.0 at 7.5 ns, with the
flip-flop count of release 2.1:

==============  =====  =====
kind            2.1    3.0
==============  =====  =====
flip-flops      31.05  32.66
clock tree      10.48  11.52
combinational   12.54  13.31
macros          16.21  17.29
fill and spare  0.02   0.02
total           70.30  74.80
==============  =====  =====

====================  ==========  =====  =====
unit                  flip-flops  2.1    3.0
====================  ==========  =====  =====
bank wrappers         672         19.59  20.85
clock tree buffers    0           10.02  11.20
u_radix[0].u_unit     2,374       9.75   10.17
u_radix[1].u_unit     2,374       9.69   10.21
u_equalizer           3,070       5.57   6.02
u_bank_scheduler      840         5.17   5.56
top level and repair  5           4.93   4.90
u_read_crossbar       320         1.46   1.52
u_link_output         745         0.95   1.04
u_carrier_output      870         0.87   0.93
u_input_mapper        314         0.69   0.74
u_transform_control   126         0.66   0.71
u_write_crossbar      0           0.57   0.55
u_register_file       141         0.38   0.40
====================  ==========  =====  =====

With spare flip-flops
~~~~~~~~~~~~~~~~~~~~~

The spare flip-flops of release 3.1 ("Spare flip-flops") are clocked in every cycle
from the ungated tree. The base draws 76.24 mW (run 100) and the ECO revision 76.16
mW (run 102), 1.45 mW more than release 3.0 and 3.76 mW under the goal. The power
table gives the flops a kind of their own, and a last table with the clock buffers
that serve them alone and a share of the others by the clock pins below them
("Layout checks", section "Power table"). In mW:

================  ======  =======
kind              run 85  run 100
================  ======  =======
flip-flops        32.66   32.49
spare flip-flops  0.00    0.71
clock tree        11.52   12.65
combinational     13.31   13.09
macros            17.29   17.29
fill and spare    0.02    0.02
total             74.80   76.24
================  ======  =======

The ungated ``clk`` tree rose from 4.46 to 5.95 mW, of which 0.83 mW are the 142
buffers that drive spare flops alone, while the gated subtrees and the ``reg_clk``
tree came out 0.22 mW lower. The ECO revision's spare flops and their buffers draw the same as the base's.
