terrace-dft interface
=====================

This document specifies what is seen at the ports and registers of ``terrace_dft``.
A testbench that drives the ports as described here and compares the outputs with
the reference model verifies the block. The arithmetic and the cycle budget are in
the specification ("terrace-dft specification").

Ports
-----

=====================  =====  ======  =========================================================
port                   dir    width   description
=====================  =====  ======  =========================================================
``clk``                in     1       core clock, 8.0 ns
``reg_clk``            in     1       register clock, 16.0 ns, clk divided by two outside, rising edges aligned with alternate ``clk`` rising edges
``rst_n``              in     1       core reset, asynchronous assertion, active low
``reg_rst_n``          in     1       register reset, asynchronous assertion, active low
``sync_in_valid``      in     1       link input beat valid
``sync_in_ready``      out    1       link input ready
``sync_in_data``       in     48      two samples: I of sample 2j in 11:0, Q of 2j in 23:12, I of 2j+1 in 35:24, Q of 2j+1 in 47:36
``sync_in_kind``       in     2       block kind, read on a first beat: 0 CIR, 1 body, 2 inverse, 3 reserved
``sync_in_first``      in     1       first beat of a block
``sync_in_last``       in     1       last beat of a block
``sync_in_single``     in     1       with ``sync_in_last``: the beat holds one sample (bits 23:0)
``sync_out_valid``     out    1       link output beat valid
``sync_out_ready``     in     1       link output ready
``sync_out_data``      out    64      two samples of an inverse result: I of 2m in 15:0, Q of 2m in 31:16, I of 2m+1 in 47:32, Q of 2m+1 in 63:48
``sync_out_last``      out    1       last beat of an inverse result (beat 1,889)
``carrier_valid``      out    1       carrier valid
``carrier_ready``      in     1       carrier ready
``carrier_i``          out    16      equalized carrier, I
``carrier_q``          out    16      equalized carrier, Q
``carrier_csi``        out    8       channel-state value of the carrier
``carrier_last``       out    1       last carrier of a body (k = 3,779)
``s_axi_*``            both           AXI4-Lite slave on ``reg_clk``, 8-bit addresses, 32-bit data
``scan_en``            in     1       scan shift enable
``test_mode``          in     1       test mode: resets follow the pins
``scan_in``            in     16      scan chain inputs
``scan_out``           out    16      scan chain outputs
=====================  =====  ======  =========================================================

Samples are two's complement. In functional mode ``test_mode`` and ``scan_en`` are
0. Every output is driven by a flip-flop, and no path leads from an input to an
output. Reset clears every output register, so no output is unknown after reset,
payload outputs included.

Streams
-------

The three streams follow the usual valid/ready rules. A beat is transferred on a
rising ``clk`` edge at which valid and ready are both high. A source keeps valid and
the data stable until the transfer. The block never makes its valid depend on its
ready input, and never lowers a valid without a transfer, except in reset. Each
stream can transfer a beat in every cycle, and no beat is lost or repeated whatever
the pattern of valid and ready.

Link input
~~~~~~~~~~

A block is the beats from one with ``sync_in_first`` to the next one with
``sync_in_last`` (the same beat for a one-beat block). Its kind is taken from the
first beat. Sample 2j of a block is in the low half of beat j and sample 2j + 1 in
the high half. With ``sync_in_single`` on the last beat, the high half is not
part of the block. Samples that a block does not carry are zero.

======  ========  ==========================================================
kind    name      samples stored
======  ========  ==========================================================
0       CIR       0 .. L-1, with L = 420, 595 or 945 from ``CONTROL.HEADER``
1       body      0 .. 3,779
2       inverse   0 .. 3,779
3       reserved  none
======  ========  ==========================================================

Beats are accepted and dropped, with ``sync_in_ready`` high, in these cases:

* after ``rst_n``, and after a block's last beat, until a beat with
  ``sync_in_first`` (the dropped beats set no event);
* samples beyond the kind's limit (``EVENTS.EXCESS``);
* a body block while no CIR has completed its weights since ``rst_n``
  (``EVENTS.NO_WEIGHTS``), judged when its load starts, so a body behind a CIR uses
  that CIR's weights, and a reserved block (``EVENTS.RESERVED``).

A beat with ``sync_in_first`` inside an open block ends that block: its samples are
discarded, the banks are cleared (512 cycles, ``sync_in_ready`` low), ``EVENTS.ABORT``
is set, and the beat starts a new block. A block that was being dropped also sets
its own event and is not counted. An aborted CIR also invalidates the weights,
because its configuration copy has already replaced the previous one, so bodies are
dropped until a CIR completes.

``sync_in_ready`` is low while ``rst_n`` is asserted, until the bank clear after
``rst_n`` has finished, while
``CONTROL.ENABLE`` is 0, and while the banks hold the previous block. After a last
beat the input takes at most two more beats into its buffer and then waits until
the previous block's readout has ended.

Link output
~~~~~~~~~~~

Each inverse block returns 1,890 beats, output 2m and 2m + 1 in beat m, with
``sync_out_last`` on beat 1,889. The beats follow the block's transform. Nothing
else is sent on the link output.

Carrier output
~~~~~~~~~~~~~~

Each body block that is processed returns 3,780 carriers in carrier order k = 0 ..
3,779, with ``carrier_last`` on k = 3,779.

Blocks are processed one at a time in arrival order. On each output a block's
outputs follow those of every earlier block, while between the two outputs the
order is free. A readout ends when its last output enters its output's buffer (20
carriers or 11 link beats deep), so the next block's load can start while up to
that many outputs still wait.

CSI of a carrier
^^^^^^^^^^^^^^^^

``carrier_csi`` is the CSI of the carrier from the weights of the last completed
CIR, except that a carrier whose I or Q value saturates leaves with a CSI of zero,
which marks it as an erasure for the decoder. A value saturates when sat16 clips
it, that is when rnd(Y, G) of its component lies outside -32,768 .. 32,767
("terrace-dft specification", section "Equalizer"). With CSI[k] the value that the
last completed CIR stored for carrier k, ``carrier_csi`` is:

==========  ==========  =================
I clipped   Q clipped   ``carrier_csi``
==========  ==========  =================
no          no          CSI[k]
yes         no          0
no          yes         0
yes         yes         0
==========  ==========  =================

The zero leaves in the same beat as the saturated value. A component that comes out
at exactly -32,768 or 32,767 without a clip is not saturated, and its carrier keeps
its CSI. The weight memories hold the CSI of the CIR, unchanged by the clips.
``EVENTS.CARRIER_CLIP`` is set by a body with at least one clipped carrier, and no
register counts the erasures. A weak carrier (P below 2^C) also has a CSI of zero,
and the decoder cannot tell it from a saturated one.

Releases 1.0 and 1.1 differ here: their base and ECO revisions send CSI[k] on every
carrier, and only the metal-fix revisions of release 1.1 send the zero.

Register bus
------------

The AXI4-Lite slave runs on ``reg_clk``. Address bits 1:0 are ignored. Writes honour
``s_axi_wstrb`` byte by byte. Responses are OKAY (0) or, for an address outside the
map, SLVERR (2), with the write ignored or the read data zero.

Write address and write data are accepted in either order and each is held in
its own buffer, with ``s_axi_awready`` and ``s_axi_wready`` low while their buffer
is full. The write is made in the cycle after both are held, and ``s_axi_bvalid``
rises with it. Both buffers empty on that cycle, and a new address or data beat
can be accepted from the next. ``s_axi_arready`` is high while no read response is
waiting. The read data is taken in the cycle of the address handshake and
``s_axi_rvalid`` rises in the next cycle. While an earlier write response waits,
a new write is made at the edge at which that response is taken, and
``s_axi_bvalid`` stays high.

A read whose address handshake is in the cycle of a write, or later, returns the
value after that write. An event that is set in the cycle of a write that clears
it stays set.

Register map
~~~~~~~~~~~~

=======  ===============  ======  ============  ==============================================================
address  name             access  reset         fields
=======  ===============  ======  ============  ==============================================================
0x00     ``ID``           RO      0x54444654    identification
0x04     ``CONTROL``      RW      0x00000004    ENABLE (0), HEADER (2:1): 0 PN420, 1 PN595, 2 and 3 PN945
0x08     ``SCALE_FWD``    RW      0x00000a56    shift of pass i in bits 2i+1:2i, forward transforms
0x0c     ``SCALE_INV``    RW      0x00000a56    the same for inverse transforms
0x10     ``EQ_CONFIG``    RW      0x00040a0f    F (4:0), G (12:8), C (20:16)
0x14     ``STATUS``       RO      0x00000000    BUSY (0), WEIGHTS (1), CORE_RESET (2)
0x18     ``EVENTS``       W1C     0x00000000    OVERFLOW (5:0), WEIGHT_CLIP (6), CARRIER_CLIP (7), ABORT (8),
                                                NO_WEIGHTS (9), EXCESS (10), RESERVED (11)
0x1c     ``BLOCKS``       RO      0x00000000    COUNT (15:0), LAST_KIND (17:16)
=======  ===============  ======  ============  ==============================================================

Unlisted bits read as zero. ``sync_in_ready`` follows ``CONTROL.ENABLE`` at the
first ``clk`` edge after the edge that makes the write. The header mode, both
scaling registers and ``EQ_CONFIG`` are copied when a CIR block starts (its first
beat is taken), and the copies serve every block up to the next CIR. A write whose
``s_axi_bvalid`` rose before the edge that transfers a CIR's first beat is taken by
that CIR, and a later one is not. Before the first CIR after ``rst_n`` the reset
values serve.

``STATUS.BUSY`` is high from a block's first beat until its readout ends, or until
its last beat for a dropped block. A first beat counts from its transfer, also
while it waits in the input for a bank clear or for the previous readout to end.
``STATUS.BUSY`` is low during the bank clear after ``rst_n``. ``STATUS.WEIGHTS`` is
high once a CIR has completed its weights since ``rst_n``. ``STATUS.CORE_RESET``
rises within three ``reg_clk`` cycles after ``rst_n`` falls and falls within four
after its release, before the bank clear ends. Events of a block
are collected in the core and set in ``EVENTS`` at most 8 ``clk`` cycles after the
block's readout ends (after its load, for a dropped or aborted block), together
with the increment of ``BLOCKS.COUNT`` and the block's kind in
``BLOCKS.LAST_KIND``. Dropped blocks are not counted.

Resets
------

The two resets are independent. Each is asserted asynchronously and released
through a two-stage synchronizer on its own clock. Both clocks must run while
either reset is asserted.

================  ==============  ========================================================================
reset             minimum length  effect
================  ==============  ========================================================================
``rst_n``         16 ``clk``      the core stops at once: ``sync_in_ready``, ``sync_out_valid`` and
                  cycles          ``carrier_valid`` fall, the block in progress and its outputs are lost,
                                  weights become invalid and the configuration copies return to their reset
                                  values. After release the banks are cleared and the input waits for a
                                  first beat. The register file keeps its contents, shows
                                  ``STATUS.CORE_RESET`` and receives no events. The events and
                                  count of a block whose readout ends in the last 8 ``clk``
                                  cycles before ``rst_n`` falls may be lost, both together.
``reg_rst_n``     8 ``reg_clk``   the register bus stops at once: ready and valid outputs fall and an
                  cycles          outstanding access gets no response. The registers return to their reset
                                  values, so ``CONTROL.ENABLE`` becomes 0 and the input stops taking beats.
                                  The core finishes the block in progress with its configuration copies.
                                  Events and counts that fall due while it is asserted are lost.
================  ==============  ========================================================================

Each reset is sequenced so that the other domain never captures a register while
it changes. On assertion, the flag that tells the other domain that this domain
is out of reset falls first, with the reset. The registers read by the other
domain keep their values until the other domain has seen the flag fall (two
stages of its clock) and are cleared only then: the configuration registers
three ``reg_clk`` cycles after ``reg_rst_n`` falls, and the core's status and event
registers eight ``clk`` cycles after ``rst_n`` falls. The minimum lengths cover
these waits. The core copies the configuration only while its flag says that the
register domain is out of reset, so a CIR whose first beat is taken while the flag
is low keeps the previous copies. The register file takes status and events only
while its flag says that the core is out of reset.

After release, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` rise at the
third rising ``reg_clk`` edge. A request that is valid from the first cycle after
release is accepted at the fourth rising ``reg_clk`` edge. After ``rst_n`` is
released, ``sync_in_ready`` rises at the 517th rising ``clk`` edge (two synchronizer
stages, the 512-cycle bank clear and three cycles of pipeline) if ``CONTROL.ENABLE``
is 1, and a beat that is valid from the first cycle after release is taken at the
518th rising ``clk`` edge.

In shift mode (``test_mode`` = 1) both resets go to their flip-flops straight
from the pins.

Ordering and shared resources
-----------------------------

The banks serve one block at a time: load, transform and readout, in that order.
The weight memories are written by a CIR's weight computation and read by a body's
carrier output, which never overlap because blocks are serial. A CIR that arrives
after a body replaces the weights only after that body's carriers have been sent.
Register writes and reads to one address are ordered as described under Register
bus. No other resource is shared between requests.
