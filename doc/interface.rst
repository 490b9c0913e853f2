.. ===========================================================================
.. interface.rst
.. Ports, registers and transfer rules
.. ===========================================================================

=====================================
Colonsay-CAE interface specification
=====================================

1 Top-level ports
=================

The ports of ``aggregator`` are listed below. Edge numbers in this document
count rising edges of the named clock. Cycle c is the clock period that begins
at edge c, and a value presented on an input in cycle c is captured by the
register behind the pin at edge c + 1.

==================== ===== ====== ============ =========================================
Port                 Dir   Width  Clock        Description
==================== ===== ====== ============ =========================================
``clk``              in    1                   core clock, 115.2 MHz
``ring_clk``         in    1                   register ring clock, 20 MHz
``rst_n``            in    1      async        core reset, active low
``ring_rst_n``       in    1      async        ring reset, active low
``in_data``          in    24     clk          sample, I in 23:12, Q in 11:0
``in_tag``           in    3      clk          stream number of the sample
``in_valid``         in    1      clk          sample present
``out_data``         out   128    clk          port p in 32p+31:32p, I in the high half
``out_valid``        out   4      clk          one-cycle pulse per port output
``ring_in_data``     in    8      ring_clk     ring byte in
``ring_in_frame``    in    1      ring_clk     first byte of a packet
``ring_out_data``    out   8      ring_clk     ring byte out
``ring_out_frame``   out   1      ring_clk     first byte of a packet
``scan_enable``      in    1                   scan shift enable
``scan_mode``        in    1                   test mode, opens clock gates, holds resets
``scan_in``          in    4                   scan chain inputs (0 to 2 clk, 3 ring_clk)
``scan_out``         out   4                   scan chain outputs
==================== ===== ====== ============ =========================================

In functional use ``scan_enable`` and ``scan_mode`` are held low.

1.1 Stream input
----------------

One sample is taken in each cycle in which ``in_valid`` is high. ``in_tag``
gives its stream. There is no back-pressure. The frame rules of the plan
(section 2.3) decide which samples form a frame. The table below gives the
outcome of each irregular input.

=============================================== ================================================
Input                                           Outcome
=============================================== ================================================
``in_valid`` low in some cycles (gaps)           no effect, frames may take longer than 8 cycles
a tag repeated within a frame                    the later sample replaces the earlier
a tag missing from a frame                       that stream contributes zero, ``SAMPLE_MISSING``
tags out of order, tag 7 not last                samples after tag 7 belong to the next frame
tag 7 less than 8 cycles after the last          frame dropped, ``FRAME_DROPPED``, samples kept
accepted frame end
samples before the first tag 0 after reset       ignored
=============================================== ================================================

1.2 Port outputs
----------------

``out_valid[3:0]`` pulses high for one cycle, all four bits together, with the
result of one frame on ``out_data``. The output of frame n appears at edge
t7(n) + 26 and is seen in cycle t7(n) + 26, where t7(n) is the cycle in which
tag 7 of frame n is presented on ``in_*``. A dropped frame gives no output. ``out_data`` holds between outputs
and is zero after a core reset.

2 Slice ports
=============

The ports of ``channel_slice`` all sit on its south edge. Every input is
registered inside the slice and every output comes from a register.

==================== ===== ====== ============ =========================================
Port                 Dir   Width  Clock        Description
==================== ===== ====== ============ =========================================
``clk``              in    1                   core clock
``ring_clk``         in    1                   ring clock
``rst_n``            in    1      clk          core reset, synchronous, active low
``ring_rst_n``       in    1      ring_clk     ring reset, synchronous, active low
``slice_id``         in    2      static       slice number k, tied at the top
``in_data``          in    24     clk          broadcast sample
``in_tag``           in    3      clk          broadcast tag
``in_valid``         in    1      clk          broadcast valid
``param_valid``      in    1      clk          parameter word present
``param_pair``       in    5      clk          pair number 4s + p of the word
``param_data``       in    64     clk          profile word (plan, section 2.5)
``param_commit``     in    1      clk          commit of all shadow parameters
``contrib_valid``    out   1      clk          high in the 8 slots of a window
``contrib_data``     out   32     clk          contribution, I in 31:16, Q in 15:0
``ring_in_data``     in    8      ring_clk     ring byte in
``ring_in_frame``    in    1      ring_clk     first byte of a packet
``ring_out_data``    out   8      ring_clk     ring byte out
``ring_out_frame``   out   1      ring_clk     first byte of a packet
``scan_enable``      in    1                   scan shift enable
``scan_mode``        in    1                   test mode
``scan_in``          in    4                   scan chain inputs
``scan_out``         out   4                   scan chain outputs
==================== ===== ====== ============ =========================================

A slice takes the words of pairs 8k to 8k+7 (streams 2k and 2k+1) and ignores
the others. ``contrib_data`` in slot s carries the pair of port (s + k) mod 4,
stream 2k in slots 0 to 3 and stream 2k+1 in slots 4 to 7. The top never sends
a word and a commit in the same cycle.

3 Register ring
===============

3.1 Packets
-----------

A packet is 12 bytes on ``ring_in_data``, with ``ring_in_frame`` high on the
first byte only. Packets may follow back to back. Between packets the data
bytes are passed on unchanged with the frame low. The bytes are given below.

====== ====================================================================
Byte   Content
====== ====================================================================
0      header: bit 7 write (1) or read (0), bits 6:4 node, bits 3:0 zero
1      register address, bits 15:8
2      register address, bits 7:0
3..10  data, bits 63:56 first, bits 7:0 last
11     status, sent as zero
====== ====================================================================

Node 0 is the top and node k+1 is slice k. Every node passes each byte on one
``ring_clk`` cycle later, so a packet leaves ``ring_out_*`` 6 cycles after it
entered ``ring_in_*``. The addressed node sets status bit 1 (``HIT``) and, if
it performs the access, status bit 0 (``ACCEPTED``). On a read it replaces the
data bytes with the register's value. A refused read passes the data bytes
unchanged. A packet to node 5 to 7 returns with status zero. A header that
arrives before the previous packet's 12 bytes have passed a node abandons that
packet at that node, with no access made. The data bytes of an abandoned
packet are free, since a read abandoned after its byte 2 may already have
replaced some of them.

A write is performed when the status byte passes the node, so the outcome is
decided there, and a read's value is taken when byte 2 passes the node.

3.2 Acceptance
--------------

The table below gives when the addressed node accepts an access.

=============================================== =========================================
Access                                          Accepted when
=============================================== =========================================
read or write of a ring register                always (writes to read-only fields are
                                                ignored and still accepted)
write of a core register or profile SRAM word   the node's write crossing is idle and
                                                the node's core reset is released, with
                                                the release seen by the ring side
                                                (section 4.1)
write of profile SRAM b                         also: loaded flag b clear
read of a core register                         the node's core reset is released, with
                                                the release seen by the ring side, and
                                                the status mirror has been refreshed
                                                since then, and twice since the ring
                                                reset ended (section 4.1)
set of loaded flag b (``PROFILE_LOADED``)       the write crossing is idle and no release
                                                of SRAM b is pending. A write that sets
                                                both flags is refused whole, with neither
                                                flag set, when either condition fails for
                                                either flag.
unknown address, read of a write-only register  never (HIT only)
=============================================== =========================================

A read of a core register returns the node's status mirror, which the core
refreshes continuously. A read whose header enters ``ring_in`` at least 12
``ring_clk`` cycles after the last byte of an accepted write to the same
register returns the register's value after that write: the written value of
an RW field, and for a sticky R/W1C bit its old value with the bits written
with 1 cleared, unless an event has set such a bit again since the write took
effect. A write to a core register takes effect in the core within 6 ``clk``
cycles of the status byte passing the node. A sticky bit set by an event is
returned by every read whose header enters ``ring_in`` at least 12
``ring_clk`` cycles after the edge that set it, until a write clears it. For a
slice on its own, a sticky bit shows in every read whose header enters the
slice's own ``ring_in_*`` at least 13 ``ring_clk`` cycles after the setting
edge. ``SEQ_STATUS`` changes by edge t7 + 6 of the frame end that changes it.
The change shows in every read whose header enters ``ring_in`` at least 12
``ring_clk`` cycles after that edge, as for a sticky bit.

3.3 Top registers (node 0)
--------------------------

The top's registers are listed below. Reset values apply after the reset of
the register's domain. Bits that hold no field read as 0, and writes to them
are ignored.

======== ================== ====== ====== ==========================================
Address  Name               Domain Access Fields (reset value)
======== ================== ====== ====== ==========================================
0x0000   ``ID``             ring   R      0x0000_0000_4341_4531
0x0001   ``CONTROL``        core   RW     0 ``SEQ_ENABLE`` (0), 2:1 ``OUT_SHIFT`` (0)
0x0002   ``STEP_FRAMES``    core   RW     15:0 frames per step (8)
0x0003   ``PROFILE_LOADED`` ring   R/W1S  1:0 loaded flags (0), 3:2 release pending (0)
0x0004   ``SEQ_STATUS``     core   R      0 step running, 1 SRAM, 4:2 step,
                                          5 holding for the other SRAM
0x0005   ``STATUS``         core   R/W1C  0 ``LOAD_ABORTED``, 1 ``FRAME_DROPPED``,
                                          2 ``OUT_SATURATED``, 6:3
                                          ``PORT_SATURATED[3:0]``
0x0100   ``PROFILE0[w]``    core   W      word w (0 to 255) of profile SRAM 0
0x0200   ``PROFILE1[w]``    core   W      word w (0 to 255) of profile SRAM 1
======== ================== ====== ====== ==========================================

``SEQ_STATUS`` bit 1 gives the SRAM being played while a step runs, the SRAM
awaited while holding, and the SRAM that plays next while idle or stopped. The
step field is zero unless a step runs, and bit 0 reads 0 while holding. A
write to ``SEQ_STATUS`` is treated as a core register write with no effect.

``STATUS`` bit 2, ``OUT_SATURATED``, is set at the edge at which any port's
lane result loads in the output scaler with its I or Q half limited to
0x7FFF or 0x8000, because the shifted and rounded sum lies outside the
16-bit range. A result that fits, the limits 32767 and -32768 included,
does not set it. The lane result of port p in frame n loads at edge
t7(n) + 22 + p, so a clip on port p sets the bit at that edge, ahead of the
frame's output at edge t7(n) + 26 (section 1.2). Like bits 1:0, the bit
is sticky, is cleared by writing 1 to it (writing 0 keeps it), stays set when
a clip meets the clearing write in the same cycle, and is cleared by a core
reset but not by a ring reset alone. It is read through the status mirror, as
bits 1:0 are.

``STATUS`` bits 6:3, ``PORT_SATURATED[3:0]``, tell which port
clipped. Bit 3 + p is set at the edge at which the lane result of port p
loads clipped, under exactly the condition that sets bit 2 for that port,
so a clip on port p sets bit 2 and bit 3 + p at the same edge and no other
port's bit. Each bit behaves as bit 2 does: it is sticky, is cleared by
writing 1 to it (writing 0 keeps it), stays set when a clip on its port
meets the clearing write in the same cycle, is cleared by a core reset but
not by a ring reset alone, and is read through the status mirror within the
bound of section 3.2.

Bits 3:2 of ``PROFILE_LOADED`` read the release requests of the sequencer as
seen by the ring side. Writing 1 to bit 0 or 1 sets that flag, subject to
section 3.2. Writing 0 has no effect, so only a release or a ring reset clears
a flag. A released flag b reads clear within 4 ``ring_clk`` periods of edge
t7 + 1 of the frame end that releases it, and bit 2 + b reads clear within 16.
The profile SRAMs are write-only from the ring.

3.4 Slice registers (node k+1)
------------------------------

The slice's registers are listed below. Bits that hold no field read as 0,
and writes to them are ignored.

======== ================== ====== ====== ==========================================
Address  Name               Domain Access Fields (reset value)
======== ================== ====== ====== ==========================================
0x0000   ``ID``             ring   R      0x0000_0000_534C_0000 + k
0x0001   ``STATUS``         core   R/W1C  0 ``FRAME_DROPPED``, 1 ``SAMPLE_MISSING``,
                                          2 ``MARKER_ERROR``, 3 ``RAMP_SATURATED``
======== ================== ====== ====== ==========================================

``SAMPLE_MISSING`` is set for a missing sample of stream 2k or 2k+1 only. A
sticky bit that is set by an event in the same cycle as a write clears it
stays set.

4 Resets and transfers in flight
================================

4.1 First accepted transfer after a reset
-----------------------------------------

Edge 1 is the first rising edge of the reset's clock at which the reset pin is
captured high by the first synchronizer stage. The table gives the first
transfer that each port accepts.

======================= ===================================================================
Port and reset          First transfer accepted
======================= ===================================================================
``in_*``, ``rst_n``     a sample presented in cycle 2 or later (captured by the hub at edge
                        3). Samples presented in cycles 0 and 1 are ignored. The frame rule
                        then waits for a tag 0.
``ring_in_*``,          a packet whose header is presented in ring_clk cycle 2 or later. An
``ring_rst_n``          earlier packet is lost, and its tail may leave ``ring_out`` with
                        the frame low. Core reads are refused until the status mirror has
                        been refreshed twice, at most 12 ring_clk cycles after edge 1,
                        because the first word captured can predate the reset.
``ring_in_*``,          any packet. Core accesses are refused from the assertion of
``rst_n``               the node's core reset until the ring side sees the core out of
                        reset and, for reads, the mirror refreshed, at most 8 ring_clk
                        cycles after ``rst_n`` rises. The core reset asserts at node 0
                        as ``rst_n`` falls, and at a slice's node at the first ``clk``
                        edge after that. A write is decided when its status byte passes
                        the node and a read when its byte 2 does, so only a packet whose
                        deciding byte passes inside that interval is refused.
======================= ===================================================================

When a ring reset ends while ``rst_n`` is low, or less than 4 ``ring_clk``
cycles before ``rst_n`` falls, the mirror's two refreshes both follow the
core's release, so core reads are refused until at most 12 ``ring_clk`` cycles
after ``rst_n`` rises.

No transfer is presented at the slice pins in the first cycle in which
``rst_n`` (or ``ring_rst_n``) is high there, and the top presents none in that
cycle. From the next cycle on, transfers are taken.

During a core reset ``out_valid`` and ``out_data`` are zero, and the parameter
broadcast and ``contrib_*`` are idle. During a ring reset ``ring_out_frame``
and ``ring_out_data`` are zero.

4.2 Transfers in flight
-----------------------

The outcome of a transfer that a reset meets is given below.

=============================================== ==============================================
Transfer and reset                              Outcome
=============================================== ==============================================
packet in the ring, ring reset                  lost; a write whose status byte has passed
                                                its node may or may not be performed
ring-to-core write in flight, ring reset        performed exactly as sent, or not at all
ring-to-core write in flight, core reset        a register write is lost with the rest of the
                                                core state; a profile SRAM word may hold the
                                                old or the new value and must be rewritten
status mirror transfer, ring reset              mirror invalid until the second refresh
                                                after the reset; core reads refused until
                                                then (section 4.1)
status mirror transfer, core reset              mirror invalid; core reads refused until the
                                                first refresh after the core leaves reset
release of a profile SRAM, ring reset           both flags clear; the release completes
release of a profile SRAM, core reset           completes or is lost; ``PROFILE_LOADED``
                                                shows which. A lost release leaves the
                                                flag set, and the SRAM is played again
                                                after the restart at SRAM 0
step load, ring reset                           load aborted, no commit, ``LOAD_ABORTED``
step load, core reset                           lost; the sequencer restarts at SRAM 0 when
                                                enabled
frame in progress, core reset                   lost; see section 4.1
=============================================== ==============================================

4.3 Shared resources
--------------------

The table below gives the outcome wherever two requests can meet on one
resource.

=============================================== ==============================================
Meeting                                         Outcome
=============================================== ==============================================
ring write and sequencer read on one profile    cannot happen: the host writes only an SRAM
SRAM                                            whose flag is clear, the sequencer reads only
                                                one whose flag it sees set
ring write to SRAM b while b is loaded          refused (HIT, not ACCEPTED)
set of flag b while a write is in flight        refused, so every accepted write to SRAM b
                                                is complete before the sequencer can see b
                                                loaded
commit arriving during a window                 takes effect at the next window start (plan,
                                                section 3.2); the current window keeps its
                                                parameters
parameter word during a window                  goes to the shadow set; the active set is
                                                unchanged until a commit
a ring access to a core register during core    refused with no effect
reset
sticky bit set and cleared in one cycle         stays set
two ring writes to core registers back to back  both accepted; the crossing completes within
                                                one packet time
=============================================== ==============================================

5 Revision history
==================

The changes to this specification by release are given below.

======== ============ ===========================================================
Release  Sections     Change
======== ============ ===========================================================
1.0      all          first issue
1.0.1                 no change
1.1                   no change
1.2      3.3          ``STATUS`` bit 2, ``OUT_SATURATED``, added
1.2      3.2, 4.2     core reads refused until the second mirror refresh after a
                      ring reset, as section 4.1 gives, the value that a read
                      returns for a W1C bit after a write, and the first read
                      that shows a sticky bit after the edge that sets it
1.3                   no change
1.4      3.3          ``STATUS`` bits 6:3, ``PORT_SATURATED[3:0]``, added
1.5      3.2, 4.1     core accesses refused from the assertion of the core reset
1.5      3.1, 3.2     free data bytes of an abandoned packet, refusal of a write
                      that sets both loaded flags, read bounds of a slice alone
                      and of ``SEQ_STATUS``
1.5      3.3, 3.4     bits without a field, ``SEQ_STATUS`` bit 0 while holding,
                      release time of a loaded flag, streams of
                      ``SAMPLE_MISSING``
1.5      4.1, 4.2     first cycle at the slice pins, reads after overlapping
                      resets, release of a profile SRAM at a core reset
1.5.1    4.1          reads after a ring reset that ends less than 4
                      ``ring_clk`` cycles before ``rst_n`` falls
======== ============ ===========================================================
