.. ===========================================================================
.. plan.rst
.. Specification, floorplan and clocking of the engine
.. ===========================================================================

=====================================================
Colonsay-CAE multi-beam channel aggregation engine
=====================================================

1 Description
=============

The engine takes eight carrier streams of 12-bit complex samples, which arrive
time-multiplexed on one 24-bit bus at one sample per cycle, and delivers to
each of four user ports the sum of all eight streams. Every stream-port pair
has its own fractional delay, Doppler rotation and real beam gain. The core
clock ``clk`` runs at 115.2 MHz (period 8.680 ns), eight times the stream
sample rate of 14.4 MS/s, and each port emits one 32-bit complex sample every
8 cycles.

The block is built in IHP SG13G2 as four identical hardened partitions (level
``channel_slice``, instances ``u_slice0`` to ``u_slice3``) under the top level
``aggregator``. Slice k serves streams 2k (its stream A) and 2k+1 (its stream
B). It holds both streams in four 512x32 delay banks and processes one
stream-port pair per cycle, so its eight pairs take one 8-cycle window per
frame. The top holds the input distribution, the summing crossbar with the four
port accumulators, the shared output scaler, the trajectory sequencer with its
two 256x64 profile SRAMs, and the control register ring.

A frame is the set of eight samples with tags 0 to 7 and ends with tag 7. A
pair is one stream s (0 to 7) and one port p (0 to 3), numbered 4s + p.

2 Function
==========

2.1 Signal chain of one pair
----------------------------

For frame n, the contribution of stream s to port p is computed from the
stream's samples x[m] (I and Q, 12-bit two's complement) and the pair's
active parameters in the window of frame n: delay D = I + F (I integer, F
fraction), phase P and gain G. All arithmetic shifts below are arithmetic
(sign-preserving) right shifts, and every rounding adds half an LSB before the
shift.

The steps are listed below in pipeline order.

1. Sample fetch. ``a = x[n - I]`` and ``b = x[n - I - 1]``. A sample whose
   index is negative (not yet received since reset) reads as zero. Section 2.4
   gives the marker check.
2. Interpolation, per component, with f = the upper 8 fraction bits of D:
   ``v = (a * (256 - f) + b * f + 32) >>> 6``, a 14-bit signed value.
3. Phasor. With N = ``PHASOR_ENTRIES`` and L = log2(N), the quadrant is
   ``q = P[15:14]`` and the table index ``i = P[13:14-L]``. The quarter-wave
   table holds ``T[j] = round(2047 * sin(pi/2 * (j + 0.5) / N))`` for j = 0 to
   N-1 (round half away from zero). The phasor (c, s) is:

   ===  =============  =============
   q    c              s
   ===  =============  =============
   0    T[N-1-i]       T[i]
   1    -T[i]          T[N-1-i]
   2    -T[N-1-i]      -T[i]
   3    T[i]           -T[N-1-i]
   ===  =============  =============

4. Rotation. ``r_I = (v_I * c - v_Q * s + 1024) >>> 11`` and
   ``r_Q = (v_I * s + v_Q * c + 1024) >>> 11``, each 16-bit signed.
5. Gain. ``g_I = (r_I * G + 256) >>> 9`` and ``g_Q = (r_Q * G + 256) >>> 9``,
   each 16-bit signed. This is the contribution, sent as
   ``contrib_data = {g_I, g_Q}``.

The magnitudes stay inside their widths for every input, so no step
saturates before the output scaler.

2.2 Port sum and output scaler
------------------------------

The sum for port p in frame n is the 19-bit signed sum of the eight
contributions to port p, per component. The output scaler divides it by
2^k, where k = ``OUT_SHIFT`` (0 to 3), with rounding, and saturates the result
to 16 bits:

``y = sat16((sum + h) >>> k)``, where h = 0 for k = 0 and 2^(k-1) otherwise,
and sat16 clamps to -32768 and 32767.

``OUT_SHIFT`` for frame n is taken at edge t7(n) + 20 (section 3), together
with the port results, so all four ports of a frame use the same shift. Port p
emits ``out_data[32p+31:32p] = {y_I, y_Q}`` with ``out_valid[p]`` high for one
cycle. All four ports emit in the same cycle. ``out_data`` holds
its value until the next output and is zero after reset. A half that sat16
clamps sets the sticky bit ``OUT_SATURATED`` (section 11).

2.3 Frames and windows
----------------------

Each slice and the top track frames from the broadcast bus by the same rule.

* After a core reset, samples are ignored until the first valid sample with
  tag 0. That sample and those after it are taken.
* A valid tag 7 ends a frame when at least 8 cycles have passed since the last
  accepted frame end, counted at the same register. The first frame end after
  reset is always accepted. An accepted frame end starts a window. A tag 7 that
  comes earlier is ignored as a frame end, the frame is dropped and the sticky
  status bit ``FRAME_DROPPED`` is set.
* Each stream keeps the newest sample taken with its tag since the last window
  start. A later sample with the same tag replaces it. At the window start it
  becomes the stream's sample of frame n. A stream with no sample since the
  last window start contributes zero as its sample of frame n and sets the
  sticky bit ``SAMPLE_MISSING``.
* The samples of a dropped frame are kept and go into the next window, unless
  replaced.
* Windows are counted from 0 after reset. Window n holds frame n, and each
  window writes every stream exactly once.

2.4 Delay line
--------------

Each stream writes one sample per window into the banks, so sample index m
of a stream counts windows since reset. The banks hold the 1,024 most recent
samples before the current one, and the current sample n sits in the frame
register. The delay therefore ranges from 0 to 1023 plus the largest
fraction. A delay below one sample takes sample n from the frame register.

Every bank word holds the sample and an 8-bit marker, bits 17 to 10 of the
sample index (the lap of the delay line). A read compares the stored marker
with bits 17 to 10 of the requested index. On a mismatch the sample reads as
zero and the sticky bit ``MARKER_ERROR`` is set. Because every read first
passes the fill check (a sample older than the number written since reset
reads as zero without a bank access being used), a mismatch can only come from
a bank fault. No input sequence reaches it in a working bank.

2.5 Parameters
--------------

Each pair has shadow parameters, written by the parameter broadcast, and
active parameters, used by the datapath. A word on the broadcast is written
into the shadow set of its pair. A commit copies all shadow sets of the slice
into the active sets at the next window start. At every window start without
a commit, the active delay of every pair steps by its rate and saturates:

``D <= min(max(D + R, 0), 2^24 - 1)``  (in units of 2^-14 sample)

The sticky bit ``RAMP_SATURATED`` is set whenever a step is clamped. The phase
of every pair advances at every window start by the increment that was active
in the previous window. After reset, all active and shadow fields and phases
are zero, so every contribution is zero until the first commit.

The fields of the active set and the phase are read once, in the pair's
address slot, and carried down the pipeline with its samples, so no frame mixes
two parameter sets.

The profile word has the format below.

====== ============ ============================================================
Bits   Field        Meaning
====== ============ ============================================================
63:40  DELAY        unsigned, 10 integer and 14 fraction bits (samples)
39:26  RATE         signed, 2^-14 sample per frame
25:10  PHASE_INC    unsigned, 2^-16 turn per frame
9:0    GAIN         unsigned, 2^-9 (0 to 1.998)
====== ============ ============================================================

2.6 Trajectory sequencer
------------------------

The sequencer plays profile steps from the two 256x64 profile SRAMs onto the
parameter broadcast. A step is 32 words, word j of a step holding pair j, and
each SRAM holds 8 steps (SRAM word 32t + j is step t, pair j).

Each SRAM has a loaded flag, kept in the ring domain (``PROFILE_LOADED``). The
host owns an SRAM while its flag is clear and may write it. Setting the flag
hands the SRAM to the sequencer, and the host can no longer write it. When the
sequencer has played the last step of an SRAM for its full duration, it
releases the SRAM, the flag is cleared, and the SRAM returns to the host.

The sequencer alternates between the SRAMs, starting with SRAM 0 after a core
reset. Playback follows these rules.

* With ``SEQ_ENABLE`` set, at each accepted frame end seen at the hub, an idle
  sequencer whose next SRAM is loaded starts step 0 of that SRAM.
* A step load starts at a frame end and puts the step's 32 words on the
  broadcast in consecutive cycles, pair 0 first, followed by a commit in the
  next cycle. The next step's load starts at the ``STEP_FRAMES``-th accepted
  frame end after this one. Values of ``STEP_FRAMES`` below 8 act as 8, so a
  load always ends before the next starts.
* When the 8th step has run for ``STEP_FRAMES`` frame ends, the sequencer
  releases the SRAM and moves to the other. If the other is loaded, its step 0
  load starts at that same frame end. Otherwise the sequencer holds the last
  step (no further commits, the delay ramp continues) and starts as soon as the
  other SRAM is loaded.
* Clearing ``SEQ_ENABLE`` stops the sequencer at the next step boundary. It
  then releases nothing, and when enabled again starts at step 0 of the same
  SRAM. Clearing ``SEQ_ENABLE`` while holding keeps the hold, and bit 5 of
  ``SEQ_STATUS`` stays set. Nothing starts until ``SEQ_ENABLE`` is set again
  and the awaited SRAM is loaded.
* If the loaded flag of the SRAM being played clears at any time during a step
  (only a ring reset does this), the load stops with no commit, the sticky bit
  ``LOAD_ABORTED`` is set, and the sequencer becomes idle with SRAM 0 next.
* An SRAM whose release is still pending is never read. ``STEP_FRAMES`` is
  compared at every frame end, so lowering it ends a running step at the next
  frame end that reaches the new value.
* The sequencer reads word 0 of the next step into the SRAM output register
  ahead of the frame end, which relies on the macro holding its read data
  until the next read. A loaded flag that the core first sees in the cycle of
  a frame end starts playback one frame end later.
* The sequencer sees a flag that the host sets within 4 ``clk`` cycles of the
  status byte passing node 0. It sees a flag that a ring reset clears within
  one ``ring_clk`` period and 4 ``clk`` cycles of the reset's assertion.

2.7 Register ring
-----------------

The ring is clocked by ``ring_clk`` and runs through the top entry node, the
four slices in order and the top exit register. Each packet is 12 bytes and is
addressed to one node. Section 3 of the interface specification gives the
packet, the registers and the acceptance rules.

3 Pipeline and latency
======================

The latency counts clk cycles from the frame's last input sample (tag 7
presented on ``in_*`` in cycle 0, captured at edge 1) to the edge that puts the
frame's output on ``out_*``.
Slot s of a window (s = 0 to 7) is one pair. In slot s, slice k serves port
(s + k) mod 4, reading stream A in slots 0 to 3 and stream B in slots 4 to 7.
The edges below are those of slot 7, the last to finish, and slot s finishes
each stage 7 - s edges earlier.

The stages of the pipeline are listed below.

============================================== ======
Stage                                           Edge
============================================== ======
input register at the hub                       1
slice input register                            2
slot 0 bank address, frame snapshot             3
slot 7 bank address                             10
bank read data register                         12
select, marker and fill check                   13
interpolation                                   14
rotation (two stages)                           16
gain                                            17
contribution register (slice output)            18
contribution capture at the hub                 19
accumulator and port result registers           20
scaler, four ports through one lane of two      25
output alignment register                       26
============================================== ======

The latency is 26 cycles for every stream-port pair, beyond the programmed
delay, against the limit of 28. An output of frame n therefore appears at edge
t7(n) + 26, where t7(n) is the cycle in which tag 7 of frame n is presented, and
consecutive outputs are 8 cycles apart under gapless input.

Each port accumulator restarts with the slot 0 contribution and adds one
contribution in each of slots 1 to 7, one cycle each. The slot 7 add also
loads the port's result register, because the accumulator restarts in the next
cycle. The scaler lane takes the four result registers in turn (port 0 first)
and the alignment register presents all four results in one cycle.

3.1 Bank schedule
-----------------

Stream A uses banks 0 and 1, stream B banks 2 and 3, and sample m of a stream
lies in bank (m mod 2) at address (m div 2) mod 512. A read of one pair takes
both banks of its stream in one cycle. The write of the other stream goes to
its idle pair of banks in the same cycle, so reads and writes never meet.

========= ====================== ======================================
Slots     Reads                  Write
========= ====================== ======================================
0         stream A, port k       stream B, sample n - 1 (previous frame)
1 to 3    stream A, ports k+1..  none
4         stream B, port k       stream A, sample n
5 to 7    stream B, ports k+1..  none
========= ====================== ======================================

During the reads of window n both streams therefore hold samples n - 1024 to
n - 1 in the banks and sample n in their frame registers.

3.2 Parameter and commit timing
-------------------------------

Edges in this section are counted as in section 3. The sequencer starts a step
load on the frame end whose tag 7 was presented on ``in_*`` in cycle t. Word j of
the step is in the hub parameter register at edge t + 4 + j (j = 0 to 31) and
the commit at edge t + 36. A commit in the hub parameter register at edge c
takes effect at the first window whose snapshot edge w (w = t7 + 3 of that
frame) satisfies w >= c + 3. With gapless input this is the fifth window after
the load started. A word takes part in that commit exactly when it was in the
hub parameter register at edge w - 3 or earlier, which every word of the step
meets because the commit follows the last word. A later word goes to the next
commit.

4 Memories
==========

The macros are the kit's single-port SRAMs, each behind a wrapper that ties
the BIST pins inactive, ties ``A_DLY`` to 1 and drives ``A_BM`` to all ones.

================================ ===== ============== ================ ===========
Macro                            Count Use            Size (um)        Clock to
                                                                       output, slow
================================ ===== ============== ================ ===========
RM_IHPSG13_1P_512x32_c2_bm_bist  16    delay banks    416.64 x 191.34  6.45 ns
RM_IHPSG13_1P_256x64_c2_bm_bist  2     profiles       784.48 x 118.78  5.22 ns
================================ ===== ============== ================ ===========

A bank word is ``{marker[7:0], I[11:0], Q[11:0]}``. Every bank output is
captured by a register placed next to the macro with no logic in between.
With 5% derate and 0.26 ns uncertainty the bank read takes about 7.3 ns of the
8.68 ns period. The SRAM input hold at the slow corner is 0.85 ns on the
address and 0.91 ns on the data (0.36 ns at the fast corner), so the inputs are
registered next to the macro and take delay cells where needed.

The registers that drive or capture an SRAM pin on a net of their own are
placed beside the pin before global placement and held there. The smallest hold
margin that this leaves is on the write data of bank 2 (``data_q[13]`` to
``A_DIN[13]``) at the fast corner: +0.006 ns in the slice's own sign-off (run
s08) and +0.010 ns in flat timing, equally in all four instances (run t08,
``make flat-timing``). The banks' other data inputs keep 0.035 ns or more.

5 Clocks, resets and modes
==========================

The clocks and modes are given in the table below.

============ ============== ======================= ========================
Clock        Port           Mode ``func``           Mode ``shift``
============ ============== ======================= ========================
core         ``clk``        8.680 ns                40 ns
ring         ``ring_clk``   50 ns, asynchronous     40 ns
============ ============== ======================= ========================

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns in both modes. Timing
is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at
the fast corner.

5.1 Resets
----------

Each domain has its own active-low reset. The top synchronizes ``rst_n``
(asynchronous assertion, release after two clk edges), uses the result as a
synchronous reset for its own logic and drives it to the four slices, which
register it once at their port. The slices therefore leave reset one edge
after the hub, in step with the data that the hub passes them, and the first
sample that the hub takes is also the first that the slices take.
``ring_rst_n`` is handled the same way with ``ring_clk``, so a packet meets
each node in its first cycle out of reset. The slices have synchronous reset
inputs. Control registers in both levels have a synchronous reset. Datapath
pipeline registers that a valid bit qualifies, and held crossing words, have
none. Only the top's two reset synchronizers and the core-ready flags of the
ring nodes take a reset asynchronously.

Both resets must be held low for at least 8 ``ring_clk`` periods (400 ns). That
covers the two-stage synchronizers of both domains, the register stage to the
slices, and the ring side seeing a core reset and withdrawing a crossing
request before the core leaves reset.

A core reset alone clears every core register, the frame tracking and the
sequencer. The delay banks and profile SRAMs keep their contents, but the fill
check keeps old bank contents from reaching an output. The ring keeps running
and keeps its own registers, including the loaded flags. Each ring node refuses
core accesses (HIT only) from the moment its core reset asserts until its ring
side sees the core out of reset again. The node's core-ready flag comes from a
reset synchronizer in the ``ring_clk`` domain, whose two flops the core reset
clears asynchronously and which sets the flag two or three ``ring_clk`` edges
after the core reset ends. At the top
that reset is the output of the core reset synchronizer, which asserts with
``rst_n``, and in a slice it is the registered core reset, which asserts at the
first ``clk`` edge after ``rst_n`` falls at the slice pins.

A ring reset alone clears the ring nodes, the ring registers (so both loaded
flags clear) and the ring side of every crossing. The core keeps running. A
sequencer that is loading a step from an SRAM whose flag clears aborts that
step (section 2.6).

Section 4 of the interface specification gives the outcome of a transfer in
flight at each reset, and the first cycle in which each port accepts a
transfer after its reset ends.

5.2 Clock-domain crossings
--------------------------

The ring and the core exchange data in each slice and at the top through the
crossings below. Held words carry no reset, and only the request,
acknowledge and state flops do, so a reset on one side never changes a word
that the other side is capturing.

============================= ================== ===================================
Crossing                      Scheme             Use
============================= ================== ===================================
ring to core write            held word, four    register and SRAM writes
                              phase req/ack
core to ring status           held word, four    status mirror for register reads
                              phase req/ack
core reset to ring            reset              refusal of core accesses from the
                              synchronizer       assertion of the core reset
loaded flags to core          synchronizer       sequencer start and abort (top)
release request to ring       synchronizer       clears a loaded flag (top)
============================= ================== ===================================

5.3 Modes
---------

In ``shift``, ``scan_mode`` and ``scan_enable`` are high, every clock gate is
open and every asynchronous reset is held inactive. Each scan chain stays in
one clock domain, so no lockup latches are needed. The top has 4 chains and
each slice 4 (``scan_in[3:0]``, ``scan_out[3:0]``). Chains 0 to 2 are
``clk`` chains and chain 3 is the ``ring_clk`` chain. At the top, chain i runs
through the top's own segment and then through ``u_slice0`` to ``u_slice3`` in
order.

5.4 Clock gating
----------------

A register group that holds in most cycles of the sustained workload takes
its clock through a clock gate (``clock_gate``, on the kit's latch-based
``sg13g2_slgcp_1``). The gate's enable is exactly the condition under which
the group loads, with the group's synchronous reset added where it has one,
so the registers hold the same value in every cycle as with an enable on an
ungated clock. ``scan_enable`` opens every gate in ``shift``. One gate serves
all registers of a module that load under the same condition. A group that
loads in nearly every cycle of the stream keeps the ungated clock with an
enable, since its gate would open in every cycle and add a clocked cell: the
four port sums and the slices' contribution data load in 99.4% of the
stream's cycles.

The gated groups, their load conditions and their load shares are given in
section 10, from ``tools/load_shares.py``, which counts the cycles in which
each gate's enable is high on the bench's workload run: over the whole run
with both resets released, and over the measured interval of the sustained
stream alone. A slice has 36 gates and the top 24 of its own.

6 Floorplan
===========

A slice holds about 17,000 cells and four banks of 79,720 um2 each. At the
starting utilization of 53% (cell and macro area over core area), its core is
about 1.17 mm2. The four banks stand in one row along the north edge, in R0 with
their pins facing south towards the logic, so the slice is about 1,780 um wide
and 660 um high. Banks 0 and 1 sit west of the centre and banks 2 and 3 east of
it. The datapath sits at the centre between the bank row and the port edge
(south). The ports are grouped within about 300 um of the centre of the port
edge, with ``clk`` at the centre.

The top outline is a 2:1 rectangle of about 3,690 x 1,845 um. The slices stand
two above and two below a horizontal spine about 430 um high, with a 40 um
channel between the west and east slices. The placement in section 6.1 turns
every port edge to the spine and puts every pin at the same distance from the
hub in all four instances, so one set of slice port budgets holds for all. The input pins enter
the spine from the west and the outputs leave it to the east. The two profile
SRAMs sit at mid-height of the spine, one west and one east of the hub, with
their pins facing south, and each leaves a strip of at least 130 um above and
below it for the slice buses. Ring, reset and scan pins sit on the south edge
at the mouth of the centre channel between the south slices. ``clk`` enters at
the southwest corner.

6.1 Slice placement at the top
------------------------------

The placement of the slices is given below.

========== =========== =============
Instance   Position    Orientation
========== =========== =============
u_slice0   northwest   R0
u_slice1   northeast   MY
u_slice2   southwest   MX
u_slice3   southeast   R180
========== =========== =============

The slice's port edge is its south edge in its own frame. The north slices
therefore face the spine as drawn, and the south slices are flipped about the
x axis.

6.2 Size as placed
------------------

The statement of work estimates about 17,000 cells for a slice, 12,000 for the
top and 80,000 as placed for the block. The slice estimate was met at synthesis
through the phasor table size ``PHASOR_ENTRIES`` (section 2.1). With 512
entries the slice had 16,648 logic cells at synthesis in release 1.0.1
(flops included, buffers and tie cells not; 17,740 standard cells in all),
and 256 entries gave 16,232. The top's own logic was 6,841 cells. With the
clock gates of release 1.1, which hold a register group without a
multiplexer, the slice has 16,489 logic cells (17,568 in all) and the top
4,800 (5,050), every unit of section 2 present, so the top estimate is not
met, and nothing was added to meet it (``build/<level>/synth_stat.txt``).

The cells of the final layouts are given below (``make cell-counts``):
release 1.0.1 as rebuilt by make from commit 8cc26f4 (105,018 cells; the
release's own build held 105,019) and release 1.1 (runs s20 and t20).
Physical cells (fill and antenna diodes) are not counted.

=================================== ======== ======== ======== ======== ======== ========
Kind                                Top      Slice    Block    Top      Slice    Block
                                    1.0.1    1.0.1    1.0.1    1.1      1.1      1.1
=================================== ======== ======== ======== ======== ======== ========
Standard cells as placed            12,758   23,065   105,018  8,751    19,829   88,067
Logic, no buffers or inverters      4,600    12,334   53,936   2,903    12,157   51,531
Flops                               1,471    2,348    10,863   1,471    2,348    10,863
Clock gates                         0        25       100      24       36       168
Tie cells                           1,889    2,792    13,057   400      518      2,472
Buffers and inverters, all          4,798    5,566    27,062   3,953    4,770    23,033
Buffers and inverters of synthesis  770      1,941    8,534    409      1,964    8,265
Repair and timing buffers           3,056    2,311    12,300   1,897    1,451    7,701
Clock tree cells                    409      722      3,297    792      764      3,848
Hold buffers and delay cells        373      429      2,089    665      428      2,377
Port buffers                        190      163      842      190      163      842
=================================== ======== ======== ======== ======== ======== ========

The block holds 88,067 standard cells as placed in release 1.1, 10% over
the estimate of 80,000, against 105,018 (31%) in release 1.0.1. The tie
cells fell from 13,057 to 2,472 (section 6.3), and the repair and timing
buffers from 12,300 to 7,701 (section 6.4). The top's logic fell from 4,600
to 2,903 cells, since a register group behind a clock gate needs no
multiplexer to hold its value. The clock trees hold more cells than before
(the gates' subtrees, the balance delays, the repeaters round the profile
SRAMs and the top's ECO parts, section 7), and the top more hold cells, which the gated subtrees' arrivals need
(section 7.3).

In release 1.3 (run t31), built from the RTL with ``OUT_SATURATED``, the
block holds 88,311 standard cells of the function as placed, the top's own
8,959 and each slice 19,838, and besides them 1,782 spare cells and 643 tie
cells that drive spare pins alone (section 6.5).

6.3 Tie cells
-------------

Placement gives every tied pin a tie cell beside it. A tie cell then drives
the tied pins near it: the die is cut into squares of 40 um, and within each
square the tied pins of one kind are taken in order along the rows, at most
eight to a tie cell, which is the one nearest their centre. Eight is the
kit's fanout limit, which the sign-off holds on every net. The 40 um square
gives a tie net at most 80 um of wire from its cell to its farthest pin,
about the spread of a clock leaf net of eight flops (section 7), and a tie
net carries no switching current, so its length costs only routing
resource. A tie net that reaches a block pin is left alone. In the slice
placed for release 1.0.1, the 2,792 tie cells become 514 at scan stitching.

6.4 Buffers by cause
--------------------

``tools/buffer_causes.tcl`` traces every buffer, inverter and delay cell of
a final layout back through the stage databases to the stage and command
that made it. The table gives the counts of release 1.0.1, as rebuilt from
commit 8cc26f4, of release 1.1 (runs s17 and t20; the slice's cell counts
of run s20 equal those of s17) and of release 1.3 (the second build of
commit 5334189, whose databases equal those of runs s33 and t31), for one
slice and for the top's own cells. At the top, the clock tree's count
includes the repeaters round the profile SRAMs and the ring clock's port
buffers. Spare cells are not counted.

=============================================== ======== ======== ======== ======== ======== ========
Cause                                           Slice    Slice    Slice    Top      Top      Top
                                                1.0.1    1.1      1.3      1.0.1    1.1      1.3
=============================================== ======== ======== ======== ======== ======== ========
Synthesis inverters                             1,941    1,948    1,948    770      402      412
Timing-driven global placement                  1,004    976      976      804      446      473
Port buffers                                    163      163      163      190      190      190
Electrical repair at placement                  471      491      491      266      345      352
Clock tree                                      722      764      760      409      798      804
Hold repair at the clock tree stage             423      413      414      365      455      551
Hold repair at global route                     6        15       27       8        33       120
Hold repair in the top's ECO                    -        -        -        0        177      27
Slew repair in the top's ECO                    -        -        -        -        -        1
Wire length and slew repair after global route  833      0        0        1,986    1,107    1,120
Setup repair after global route                 3        0        0        0        0        0
Total                                           5,566    4,770    4,779    4,798    3,953    4,050
=============================================== ======== ======== ======== ======== ======== ========

In release 1.3 the top's electrical repair at placement counts the one
buffer that the timing-driven global placement's own repair kept. The
slice's hold repair at global route reads 0.08 ns of uncertainty at the
banks' clock pins since release 1.3 (``macro_hold_uncertainty``, run s27
in ``runs/release-1.3.rst``), which takes its count from 15 to 27. The top
holds 551 and 120 hold cells from its clock tree and global route stages
against 455 and 33 in release 1.1, and 27 from its ECO against 177; its
total of 698 was not traced further to its causes.

Sign-off holds the Liberty and SDC limits and the Liberty fanout limit, and
no wire length. The repair after global route split every wire longer than
a fixed length, which no sign-off limit asks for: at 1,500 um in the slice
that repair made none of its 833 buffers, and the slice's slews and
capacitances still meet their limits; the top keeps 600 um, since a wire
doubled round a profile SRAM must stay inside the kit's 0.3 pF (a trial at
global route of release 1.0.1's top: 400 um made 1,986 buffers and left
setup +0.679 ns, 700 um 815 and +0.942 ns, 1,000 um 430 and +0.244 ns,
1,500 um failed setup by 0.359 ns).

The electrical repair at placement runs with margins of 10% on slew and
capacitance. Repeated on the same placement without them, it makes 5
fewer buffers in the slice and 70 fewer at the top, 66 of them on the
parameter bus (release 1.3: 5 and 73, all 72 capacitance buffers among
them). A layout without them (run s14) left a bank SRAM input over
its slew limit in sign-off, so they stay. Each macro input that the
placement estimate reads over 0.40 ns now gets a buffer of its own (16 in
the slice, one at the top; run s15). The top holds more hold cells than
before: its gated subtrees and the ECO's clock edits move the registers
behind them, and the ECO mends what the routed result lacks (section 7.2).

6.5 Spare cells
---------------

Each level holds groups of spare cells, so that a late change can be made
in metal. All groups hold one mix of 22 cells, which follows what late
changes use. The cones of release 1.2's ``OUT_SATURATED`` held 66 cells
from synthesis (section 11.4): 21 inverters, 19 two-input NAND and NOR
gates, 9 three- and four-input gates, 9 AOI and OAI gates, 3 flops and a
few others, and the timing round added 13 ``sg13g2_buf_8`` on long patch
nets. In the cell histogram of release 1.2's final layouts, flops are 12%
of the slice's standard cells and 16% of the top's, two-input NAND and NOR
gates a quarter of the slice's, exclusive-OR gates 13% of the slice's and
multiplexers 2% of the top's. The mix is given below.

===================== ===== ==============================================
Cell                  Count Use
===================== ===== ==============================================
``sg13g2_sdfrbpq_1``  3     register, the design's own scan flop
``sg13g2_inv_1``      3     inversion, the commonest patch cell
``sg13g2_nand2_1``    2     two-input gate, inverting
``sg13g2_nor2_1``     2     two-input gate, inverting
``sg13g2_and2_1``     1     two-input gate, non-inverting
``sg13g2_or2_1``      1     two-input gate, non-inverting
``sg13g2_nand3_1``    1     three-input gate
``sg13g2_nor3_1``     1     three-input gate
``sg13g2_mux2_1``     1     select or hold
``sg13g2_xor2_1``     1     compare and parity
``sg13g2_xnor2_1``    1     compare and parity
``sg13g2_a21oi_1``    1     AND-OR-invert
``sg13g2_o21ai_1``    1     OR-AND-invert
``sg13g2_a22oi_1``    1     AND-OR-invert, two pairs
``sg13g2_buf_2``      1     buffer
``sg13g2_buf_8``      1     drive of a long patch net
===================== ===== ==============================================

A slice holds 18 groups (396 cells) and the top 9 groups (198 cells), about
2% of each level's standard cells. The groups are created after scan
stitching (stage ``4_2_spares``, ``flow/spares.tcl``), so that no spare
flop joins a chain, and the detailed placer makes room for them. Each
group sits at the centre of the registers of one unit, found by their
instance names, or of one part of them where the unit takes more than one
group (k-means on the register centres). In the slice the groups follow
the pipeline: two at the interpolator, two at the rotator, one at the gain
stage, one at the bank scheduler, two at the NCO, four among the pair
registers, four under the banks (one each), one at the input capture and
one at the ring node. At the top they lie along the spine: one beside the
input registers at the west end, one at the hub beside the west profile
SRAM, one each at the sequencer, the ring controller, the accumulators and
the output scaler, two at the crossbar, and one beside the output
registers at the east edge. A group whose box comes within 15 um of a
macro, a slice or the channel between two slices is moved to the nearest
free place, so no spare enters a halo or a channel.

Every spare input, the flops' ``CLK``, ``D``, ``SCD``, ``SCE`` and
``RESET_B`` included, is tied low through the level's shared tie cells
(section 6.3), and every output is left open. A spare flop is therefore
held in reset, adds no load to the clock tree and toggles never. Spare
gates are ``dont_touch`` from detailed placement on, and spare flops from
the clock tree stage on, because the tree builder stops on a ``dont_touch``
flop. Every spare instance is named ``spare_<group>_<index>``, and the tie
cells that the tie repair made for spare pins are renamed ``tie_spare_...``.

Every register lies within ``spare_reach`` of a spare flop, measured
between cell centres on the final layout (``make spare-reach``). In the
slice the reach is 250 um. The top's registers spread over a band of about
2,850 by 450 um along the spine, and nine groups spaced evenly along its
centre line would leave the band's corners about 275 um from the nearest
group. The groups follow the units, not an even spacing, so the top's reach
is 350 um.

Cell counts, utilization, the hold-buffer share and power give the
function's figures and the spares' apart (``make cell-counts``,
``hold-buffers``, ``spare-power``). The starting utilization of 53% in the
slice is the function's at the floorplan, on the same outline as before.

7 Clock distribution
====================

The clock enters at the southwest corner, and a buffered trunk of about 2.8 mm
carries it to the root at the hub. From there an H-tree of equal branches
drives the four slice clock pins. The top's own tree, with its flops and both
profile SRAM clock pins, branches from the same root and is delayed to match
the slices' internal insertion delay, as given by the slice's timing views, so
the flops on both sides of every boundary are clocked together. Each slice has
its own tree from its centre pin to its flops and its four bank clock pins.
A clock gate (section 5.4) is a sink of the tree, and the registers behind it
have a subtree of their own.

7.1 Tree cells
--------------

The slice trees and the top's own tree use ``sg13g2_buf_8`` at every level.
A leaf net holds at most eight sinks within 60 um, about 45 fF; an inner net
holds at most eight buffer inputs of 8.6 fF and about 100 um of wire, about
90 fF. At the slow corner ``sg13g2_buf_8`` drives 0.19 pF in 0.16 ns, so
either net stays well inside the transition limit below. ``sg13g2_buf_16``
switches twice the internal energy (0.073 pJ against 0.037 pJ on a rising
output at the typical corner) into twice the input load, and the builder
takes it at every level unless told otherwise: release 1.0 had 649 of them
in each slice. The trunk and the H-tree of the top keep ``sg13g2_buf_16``,
since they drive wires of up to 250 um to a single load.

7.2 Clock-path transition limit
-------------------------------

The sign-off holds every clock pin to 150 ps at the typical corner. Over the
loads of the tree, from 0.09 to 0.52 pF, the output transition of
``sg13g2_buf_4`` and ``sg13g2_buf_8`` is 1.54 times longer at the slow corner
than at the typical one (the kit's Liberty tables), so the clock-path limit
at the slow corner is 150 ps times 1.54, 0.23 ns. Both SDCs set it with
``set_max_transition -clock_path``; it holds at every corner, and it binds
at the slow one. It does not replace the typical limit: a pin whose slew is
mostly wire, which changes less between corners than a cell, could meet
0.23 ns at the slow corner and not 150 ps at the typical one, so the
sign-off's check at the typical corner still stands beside it. The clock
gate ``sg13g2_slgcp_1`` has the same ratio, 1.55. ``make clock-slew`` reads the slew at every pin of the clock
network (buffers, gates, and the clock pins of flops and macros) at each
corner and mode on the final layouts, and ``make signoff`` fails where one
is over.

Before routing, a clock net made by the tree builder whose slowest sink is
over 0.18 ns at the slow corner, which leaves room for the routed wire, or
whose wire must pass round a macro, is split: its distant sinks, parted by
place so that each part lies within 300 um, get a buffer at the centre of
each part, and the sinks left on the net get one too, so that every sink of
the net stays at the same depth of the tree. The builder's delay nets are
judged alike, since one can join the clock pins of two banks 900 um apart.

At the top no signal crosses a profile SRAM: its abstract obstructs
Metal1 to Metal4, and the top blocks Metal4, Metal5 and TopMetal1 over it,
where its supply pins, stripes and straps run (``flow/aggregator/pdn.tcl``).
The tree builder, which does not see the blockages, hangs sinks on both
sides of an SRAM on one net; a span buffer at the centre of such sinks still takes its own
input round the SRAM. In run t18 every clock pin over the limit was such a
wire at the east SRAM: up to 1,150 um of route from an ``sg13g2_buf_16``,
0.066 ns at its output and 0.307 ns at the far pin. So each sink across a
profile SRAM from its driver, whose way round the SRAM's nearer end is over
700 um, gets an ``sg13g2_buf_8`` 15 um beyond that end, level with the
SRAM's middle, which halves the wire; sinks of one net that go round the same
end share one. The wire's share of the slew grows with the square of its
length, and t18's routes ran 1.18 times the way, so a way of 700 um keeps it
near 0.16 ns; a shorter way gets no repeater, whose delay would add to the
insertion. This runs at the clock tree stage, before the balance, and again
on the global routes for nets made after it. The hand-drawn trunk and H-tree
go round the SRAMs as drawn.

The ring clock's tree is the builder's, rooted at the hub where its sinks
lie, about 750 um from the ``ring_clk`` port on the south edge. The
constraints drive the port with an ``sg13g2_buf_4``, and with the repeaters
alone that wire read 0.229 ns at the root's input; an ``sg13g2_buf_16`` at
the port now drives it, as the trunk's first buffer does for ``clk``. It
delays every ``ring_clk`` sink alike.

The builder balances the levels of the tree, not the arrivals behind them,
and a gated subtree or a leaf near the root can clock its registers well
before the rest. After the split, the arrival of every register at the slow
corner is measured, and the tree is walked down from the clock port: a tree
cell whose registers all arrive at least 0.12 ns before the latest register,
and some of them more than 0.18 ns before it, gets one ``sg13g2_buf_2``
(about 0.1 ns) ahead of its input, which delays its whole subtree; any other
cell passes the walk on to the cells it drives. The rounds repeat until no
cell moves. A subtree is delayed at its root rather than leaf by leaf, so
that few cells are added: at the top, where the register tree ran about
0.5 ns ahead of the gated subtrees, delaying leaf by leaf took 776 buffers
and delaying subtrees 57, for the same spread. The top's own tree is
balanced before its insertion is matched to the slices (section 7).

The balance at the clock tree stage reads the placement estimate, which
draws each clock net as a Steiner tree, while the routes go round the
macros. On the first layout of the top with gated subtrees (run t13) the
estimate read the deepest gated branch, behind five span buffers, 0.35 ns
early, and the branch of the scaler's lanes 0.6 ns late, so the balanced
tree spread 0.86 ns once routed. The global routes read both branches
within 0.1 ns of the routed timing, so the tree is balanced a second time
on them, before the timing repair of the global route stage.

Once routed, a tree cell that drives loads far apart can still slew past
the limit: in t13 an ``sg13g2_buf_8`` with three loads slewed 0.249 ns at
its own output by the flow's extraction, and sign-off read its far load at
0.311 ns. The ECO stage of the top raises every clock-network cell whose net
slews past 0.19 ns by the flow's extraction one drive strength, since
sign-off read these pins 11% slower than the flow's extraction; a net over
0.25 ns, or one whose driver has no stronger cell, gets an
``sg13g2_buf_16`` beside its driver for each load. Neither shortens a wire,
which is why the repeaters above were added (run t19).

The same stage keeps signal drivers clear of the kit's electrical limits,
which sign-off reads at the slow corner about 12% above the flow's
extraction for capacitance and 11% for slew. A driver over 0.26 pF (limit
0.3 pF) or 2.0 ns (limit 2.507 ns) by the flow's extraction goes one drive
strength up, and one without a stronger cell gets an ``sg13g2_buf_4``
beside it that takes its loads. Runs t27 and t28 each failed sign-off's
``electrical`` check on one such net (302.5 fF at a placement buffer, and
2.585 ns on a 500 um wire from an ``sg13g2_a221oi_1``).

7.3 Budgets
-----------

The budgets below keep the flat targets of 5.1 ns insertion and 0.8 ns skew.
The measured figures come from the flat clock report of run e03 at the slow
corner (``make clock-report``), on the release 1.2 top. A slice's tree is
measured from the first cells on its clock net to its flops and SRAM clock
pins.

=================================== ============== ============== ======== ========
Part                                Insertion      Measured       Skew     Measured
=================================== ============== ============== ======== ========
trunk and H-tree to slice pins      2.5 ns         3.15-3.23 ns   0.1 ns   0.08 ns
slice tree                          1.8 ns         1.19-1.57 ns   0.25 ns  0.38 ns
top tree to its own flops and SRAMs matched, 4.3   4.32-4.98 ns   0.25 ns  0.66 ns
flat total                          4.3 ns         4.98 ns        0.6 ns   0.66 ns
=================================== ============== ============== ======== ========

Both flat targets are met, with 0.12 ns of insertion and 0.14 ns of skew to
spare, and five budgets are not: the trunk and H-tree's insertion, the
slice tree's and the top tree's skew, and the flat insertion and skew. The
trunk and H-tree carry the insertion match delays on each branch, which
hold the slices' registers level with the top's own tree, itself deeper
than in release 1.0.1 behind its clock gates, span buffers and repeaters
round the profile SRAMs, so the slice pins arrive 0.7 ns later than the
budget. In each slice the latest sink is the clock pin of bank 2, 0.11 ns
after the slice's latest flop. The top's own tree spreads 0.66 ns, with its
latest sink at ``results[141]_reg``: the balance of section 7.2 can delay an
early subtree but not speed a late one. Release 1.1's own build of the top
spread 0.53 ns, with a flat insertion of 4.78 ns (run t20); the top that
make rebuilt for release 1.2 differs from it from the clock tree stage on
(``runs/release-1.2.rst``) and spreads 0.67 ns before release 1.2's ECO
(run t24).
Flat timing meets setup and hold on every boundary path of all four
instances (run e03).

8 Power grid
============

The slice grid has the standard-cell rails on Metal1, Metal5 stripes across the
banks' Metal4 supply pins, and TopMetal1 straps, which are the slice's supply
pins. The top grid has TopMetal1 and TopMetal2 straps and joins the slices'
TopMetal1 pins from TopMetal2. The static IR-drop limit of 3% per rail is
shared as 1.5% for the slice and 1.5% for the top. TopMetal2 lines wider than
5 um keep 5 um to any parallel neighbour longer than 50 um, rings included.

9 Timing budgets
================

Every slice port is registered inside the slice, and the top's end of each
boundary path is a register at the hub, so each boundary path is one register,
one wire of up to 1.4 mm and one register. The slice port budgets give the top
40% of the period (3.47 ns) for its register and the wire, and leave the slice
the rest for its pin-to-register or register-to-pin path. The minimum delays
cover the clock offset between the levels for hold.

The top port budgets are 3.5 ns input on ``in_*``, 4.3 ns output on ``out_*``
and 22 ns on ``ring_in_*`` and ``ring_out_*``, counted from the mean clock
arrival at the port registers.

9.1 Slice port budgets
----------------------

The slice constraints count every port delay from the mean clock arrival at
the slice registers, so one set holds for all four instances. A port that
meets a hub register gives the top 40% of the period outside the slice. On an
input that share holds the hub register's clock-to-output time and the wire,
and on an output the wire and the hub register's setup time. At 8.68 ns this
is 3.47 ns, and the slice keeps 5.21 ns less the uncertainty for its path
between pin and register.

The ring ports and the scan ports run from one slice to the next with no hub
register between them. There the period is split as 30% in the driving slice,
40% in the wire and 30% in the receiving slice, so each slice sees 70% of the
period outside. ``ring_rst_n`` comes from a hub register and takes the 40%
share.

The minimum delays cover the offset between the clock of a hub register and
the mean clock of the slice registers. The top tree is matched to the slice's
mean insertion delay. Its 0.25 ns skew puts a hub register up to 0.125 ns from
its own mean, and the 0.1 ns between slice clock pins adds 0.05 ns. The budget
rounds the resulting 0.175 ns up to 0.30 ns, which leaves 0.125 ns for the
match between the top tree and the slice's timing views. It takes no credit for
the hub register's clock-to-output time or for the wire, so the slice holds
its own hold margin at every port.

The budgets are given below. In ``shift`` both clocks run at 40 ns, so the 40%
and 70% shares become 16.0 ns and 28.0 ns.

=============================================== ============ ====== ========= =========
Ports                                           Clock        Way    Max, func Min
=============================================== ============ ====== ========= =========
``in_*``, ``param_*``, ``rst_n``, ``slice_id``  ``clk``      input  3.47 ns   -0.30 ns
``contrib_*``                                   ``clk``      output 3.47 ns   -0.30 ns
``scan_in[2:0]``                                ``clk``      input  6.08 ns   -0.30 ns
``scan_out[2:0]``                               ``clk``      output 6.08 ns   -0.30 ns
``ring_rst_n``                                  ``ring_clk`` input  20.0 ns   -0.30 ns
``ring_in_*``, ``scan_in[3]``                   ``ring_clk`` input  35.0 ns   -0.30 ns
``ring_out_*``, ``scan_out[3]``                 ``ring_clk`` output 35.0 ns   -0.30 ns
=============================================== ============ ====== ========= =========

10 Power
========

10.1 Clock gates and load shares
--------------------------------

The gates of section 5.4 are given below, one row for each kind of gate,
with the share of cycles in which the gate opens on the bench's workload run
(``tools/load_shares.py``, on the RTL of release 1.3, where every share
equals that measured on release 1.1's; ``runs/power/load_shares_1.3.txt``).
The top's status word and its mirror clock 28 flops, one more than in
release 1.1, for ``OUT_SATURATED``. The first share counts all cycles with
both resets released, configuration included; the second only the measured
interval of the sustained stream. A slice row holds for each of the four
slices.

============================================== ===== ===== ================================= ========= =========
Gate                                           Gates Flops Load condition                    Whole     Stream
============================================== ===== ===== ================================= ========= =========
Slice ``u_pair_registers.shadow_set[p]``       8     64    parameter write to p, or reset    0.04%     0.09%
Slice ``u_pair_registers.u_fixed_gate``        1     320   commit, or reset                  0.04%     0.09%
Slice ``u_pair_registers.delay_set[p]``        8     25    p's step or commit, or reset      3.98%     12.51%
Slice ``u_nco.phase_set[p]``                   8     16    pair p's step, or reset           3.95%     12.42%
Slice ``u_input_capture`` latest A and B       2     24    a sample for stream A or B        3.94%     12.42%
Slice ``u_input_capture`` frame and index      2     48+39 window start, or reset            3.95%     12.42%
Slice ``u_ring_node.u_packet`` address, hold   3     8-64  address bytes, read of this node  0.20%     0.49%
Slice ``u_ring_node.u_packet`` write data      1     64    data byte of a write to this node 0.00%     0.00%
Slice ``u_ring_node`` status word and mirror   2     4     status request, mirror capture    2.9-16.7% 2.9-16.7%
Slice ``u_ring_node.u_write_crossing`` word    1     4     write request                     0.00%     0.00%
Top ``u_accumulator<k>.u_result_gate``         4     38    slot 7 add of port k              3.94%     12.42%
Top ``u_scaler.u_scaled_gate``                 1     38    a port in scaler stage 1          15.75%    49.68%
Top ``u_scaler.lane_set[k].u_gate``            4     32    port k in scaler stage 2          3.94%     12.42%
Top ``u_scaler.u_out_gate``                    1     128   output stage, or reset            3.94%     12.42%
Top ``u_sequencer`` parameter and count        2     69+16 emit; step or frame end, or reset 0.9-3.5%  2.7-11.0%
Top ``u_profile<k>`` data and address          4     64+8  host write; read or write         0.2-1.7%  0.0-2.7%
Top ``u_ring.u_packet`` address, hold, data    4     8-64  packet bytes                      0.4-47.4% 0.8-21.2%
Top ``u_ring`` status word, mirror, write word 3     28-74 crossing requests and captures    2.9-16.7% 2.7-16.7%
Top ``u_ring.u_step_frames_gate``              1     16    ``STEP_FRAMES`` write, or reset   0.01%     0.00%
============================================== ===== ===== ================================= ========= =========

Each gate takes the clock of its registers. The packet registers, the
mirrors and the held write words are on ``ring_clk``, at 50 ns; the held
status words, ``STEP_FRAMES`` and all other rows are on ``clk``. The slices'
pair registers had their gates in release 1.0; release 1.1 adds the
input capture and ring rows in each slice and every gate of the top.

10.2 Power by unit and register group
-------------------------------------

The tables below give the workload power at the typical corner by the
sign-off's power check, before (release 1.0.1, whose figures equal those of
release 1.0) and after the changes of release 1.1 (runs s17 and t17), and
for release 1.3 (runs s33 and t31), which adds the ``OUT_SATURATED`` flag
and the spare cells. ``tools/power_table.tcl`` shares out the sign-off's
per-instance power: each register group takes its flops, and each cell of
the clock network is shared among the groups below it in the tree in
proportion to the flops of each that it clocks. The power check's window is
the whole workload run, about two thirds of which is the configuration
before the sustained stream. The full tables are ``runs/power/``.

By the sign-off's own groups, in mW:

=================== ======== ======== ======== ======== ======== ======== ======== ======== ========
Group               Slice    Slice    Slice    Top own  Top own  Top own  Block    Block    Block
                    1.0.1    1.1      1.3      1.0.1    1.1      1.3      1.0.1    1.1      1.3
=================== ======== ======== ======== ======== ======== ======== ======== ======== ========
Clock network       7.27     4.39     4.37     8.36     4.39     4.14     37.43    21.94    21.61
Sequential          6.17     5.71     5.71     6.23     3.19     3.18     30.92    26.02    26.01
Combinational       1.98     1.80     1.81     2.03     1.75     1.80     9.94     8.95     9.03
SRAMs               0.34     0.34     0.34     0.01     0.01     0.01     1.39     1.39     1.39
Total               15.76    12.24    12.23    16.63    9.34     9.13     79.68    58.30    58.04
=================== ======== ======== ======== ======== ======== ======== ======== ======== ========

By unit, flops with their share of the clock network, in mW:

============================= ======= ======= ======= ============================================
Unit                          1.0.1   1.1     1.3     Change
============================= ======= ======= ======= ============================================
Slice banks (4)               3.05    2.11    2.07    tree cells; write data gated by window
Slice interpolator            1.77    1.46    1.46    tree cells
Slice pair registers          1.69    1.30    1.35    tree cells; gated in 1.0 already
Slice NCO                     1.40    1.08    1.04    tree cells; phases gated in 1.0 already
Slice rotator                 1.13    0.93    0.93    tree cells
Slice beam gain               0.74    0.61    0.61    tree cells
Slice input capture           0.87    0.53    0.53    latest samples, frame and index gated
Slice ring node               0.24    0.14    0.14    held words and packet registers gated
Top scaler                    1.98    0.49    0.50    scaled, lane and output registers gated
Top crossbar                  1.82    1.63    1.56    loads every cycle, tree cells
Top port results              1.61    0.38    0.37    gated, slot 7 of each port
Top SRAM read data            1.40    1.32    1.26    loads every cycle, tree cells
Top output data               1.36    0.16    0.18    gated, once per port interval
Top profile SRAM registers    1.41    0.24    0.23    write data and address gated
Top parameter data            0.68    0.08    0.09    gated, on each emitted step
Top ring controller           0.70    0.38    0.34    held words and packet registers gated
Top port sums (4)             1.68    1.49    1.47    load in 99.4% of stream cycles, ungated
============================= ======= ======= ======= ============================================

Three changes account for the 21.38 mW that the block saves: the clock
gates on the register groups of section 10.1, which take the top's own
flops and clock network from 14.51 mW to 7.42 mW; the tree cells of section
7.1, which take a slice's clock network from 7.27 mW to 4.39 mW; and the
shared tie cells and fewer repair buffers (sections 6.3 and 6.4), which
switch nothing but take area. The block's workload power is 58.36 mW (run
t20), 27% below release 1.0's 79.75 mW, against the target of at most
63.8 mW. The tables above are those of run t17; the repeaters and port
buffers of run t20 changed only the top, whose own cells draw 9.40 mW in
t20 against 9.34 mW (``runs/power/aggregator_t20.txt``), and the slice's
figures are unchanged. Release 1.2 draws 58.47 mW (run e03). Its start, the
release 1.1 top as make rebuilt it, draws 58.46 mW (run t24), so the ECO of
section 11.5 adds 0.01 mW.

11 Output saturation flag
=========================

``OUT_SATURATED``, bit 2 of the top's ``STATUS`` register (interface
specification, section 3.3), is set when a port's output clips in the
output scaler, so that firmware can see when an ``OUT_SHIFT`` setting is too
small for the sum on a port. The flag lies in the top alone. The slices, the
ports, the latency and every other register are the same as without it.

The flag came in release 1.2, whose top was made by an ECO on the routed
top of release 1.1. Sections 11.4 and 11.5 describe that method and its
scripts as commit c32945e holds them. It adds cells, so a change that
needs new cells takes it from that commit. ``flow/eco/`` now holds release
1.4's metal-only stages, which use spare cells alone (section 13).

11.1 Detection point
--------------------

The clip is detected in the output scaler's stage 2, on the scaled I and Q
registers (``u_scaler.scaled_i``, ``u_scaler.scaled_q``), in the cycle in
which one of the four lane result registers loads. A half clips when bits
18:15 of its scaled value are not all equal, which is exactly the case in
which ``sat16`` replaces it by 0x7FFF or 0x8000. The load condition is the
OR of the four lane gates' enables (``schedule[4:1]``). The event is combined
into the sticky bit in the same cycle, so the bit is set at the edge at which
the clipped lane result loads.

11.2 Registers and crossing
---------------------------

The flag is held in the three registers below, and the fourth holds bit 2
of a ``STATUS`` read for the packet's data bytes. None has a clock gate of
its own. Each takes the clock of the register group that it belongs to.

========================================== ============ =================================== =====
Register                                   Clock        Clock source at the top             Reset
========================================== ============ =================================== =====
``u_ring.status[2]``                       ``clk``      ungated tree, as ``status[1:0]``    core
``u_ring.u_status_crossing.word[27]``      ``clk``      ``u_status_crossing.u_word_gate``   none
``u_ring.mirror[27]``                      ``ring_clk`` ``u_status_crossing.u_mirror_gate`` none
``u_ring.u_packet.read_hold[2]``           ``ring_clk`` ``u_packet.u_read_hold_gate``       none
========================================== ============ =================================== =====

The flag crosses into the ring domain in the status crossing of section
5.2, whose held word is 28 bits wide with the flag in bit 27. Bit 27 loads
with the rest of the word, and mirror bit 27 is captured with the rest on
the synchronized request, so the flag needs no crossing of its own. A read
of ``STATUS`` takes mirror bits 27:25 into bits 2:0 of the read value.

11.3 Scan
---------

Each of the three flag registers is a scan flop (``sg13g2_sdfrbpq_1``), as
is every flop of the top, and the scan stitch stage puts it into a chain of
its own clock domain with the rest (section 5.3). ``status[2]`` and
``word[27]`` are in ``clk`` chains and ``mirror[27]`` is in the
``ring_clk`` chain.

In release 1.2 the ECO put each right after the register of its vector
beside which it was placed (``status[1]``, ``word[26]`` and
``mirror[26]``), and the top's segments of chains 0 and 3 held 412 and 242
flops (run e03).

11.4 Functional ECO on a routed top
-----------------------------------

A functional change that must keep a routed top's outline, pins, placement
and clock tree can be made by the ECO stages of ``flow/eco/``. The changed
RTL is synthesised with the top's own script, and only the fan-in cones of
the registers whose next state changes, and of the new registers, are
copied from that netlist into the routed start. Synthesis restructures the netlist
around any change. The top with the flag synthesises to 5,313 standard
cells against the 5,050 of release 1.1 (section 6.2), while the flag's cones
hold 66 cells. Outside the cones the routed start stays as it is.

The stages read the inputs below. The start's folder must be named after
the level and stand beside the ECO's own folder, because the patch stage
finds the start's netlist and chain report there.

================== ============================================== ===================================
Input              File                                           Use
================== ============================================== ===================================
Start database     ``build/aggregator/6_final.odb``               the routed top, every cell locked
Start netlist      ``build/aggregator/1_synth.v``                 registers and leaves of the start
Start chains       ``build/aggregator/reports/scan_chains.txt``   clock domain of each chain
Patched netlist    ``1_synth.v`` in the ECO's folder              the changed top, synthesised
Cones              ``eco_cones.tcl`` in the ECO's folder          cells to copy and their leaves
================== ============================================== ===================================

The patch stage writes both netlists as Yosys JSON, and
``flow/eco/cones.py`` derives the cones from them. A cone runs back from the
D pin of each changed register, and from every input but the clock of each
new register, to the registers, latches, clock gates, macros, slices, ports
and constants of the start design. It looks through synthesis buffers, as
the floorplan stage removes them. New registers are found by name, as those
of the patched netlist that the start netlist lacks. The script stops if a
register of the start netlist is missing from the patched one, if a changed
register is not in the start netlist, or if a new register shares its clock
with no register of the start netlist. A change can therefore remove no
register and clock no new register from a new clock gate, and it gives a
changed register a new cone at its D input alone. The cones of release 1.2
held the cells below.

======================================================== =====
Cone                                                     Cells
======================================================== =====
Range check of the scaled I and Q values                    10
Lane load condition (four enables)                           5
``STATUS`` write with data bit 2 (clear)                    10
Sticky update and core reset                                 4
Read value bit 2 of ``read_hold[2]``                        34
Registers ``status[2]``, ``word[27]`` and ``mirror[27]``     3
Total                                                       66
======================================================== =====

The stages run in the order below.

1. Patch (``flow/eco/patch.tcl``, result ``eco_1_patch.odb``). Every cell
   of the start is locked in place. A new register is placed as
   ``eco_scan_flop`` beside the nearest register of its vector, else beside
   the first register that shares its clock. It takes the clock leaf net of
   such a register and the nearest scan enable net with room, and joins the
   chain right after the register beside which it stands. The cone cells
   are placed at the mean of the pins that they join and legalised. Each
   leaf is hung on the start design's net of the same register, port or
   constant, or on the output of a buffer behind it, whichever is nearest
   with fewer than ``eco_max_fanout`` loads. A port's own net and any net
   that reaches a slice or SRAM input are never used, and a constant takes
   a tie cell of the start within ``eco_tie_reach`` where one has room. The
   start cone of each changed register is then swept of the cells that drive
   nothing. Only the nets whose pins changed lose their wires and are routed
   again, followed by the router's antenna check and repair
   (``flow/eco/antennas.tcl``). The stage stops if a start cell has moved or
   a net that it routes reaches a slice or SRAM input.
2. Timing round (``flow/eco/timing.tcl``, result ``eco_2_timing.odb``). On
   the flow's extraction, a patch cell on a path within ``eco_setup_margin``
   whose output slews past ``eco_slew`` goes one drive up, and a patch net
   whose slowest load slews past ``eco_net_slew`` gets an
   ``eco_drive_buffer`` after its driver. A start cell on a path within
   ``eco_start_margin`` whose output slews past ``eco_start_slew`` is raised
   by up to two drive steps where the larger cell fits in place. Every
   endpoint within ``eco_hold_floor`` of hold at the fast corner gets a
   delay cell from ``eco_hold_cells``. Later rounds mend hold alone, up to
   three rounds in all. Hold at a port is reported and left.
3. Fill and the final stage of the top (``flow/fill.tcl``,
   ``flow/final.tcl``), and the GDS (``flow/stream.py``).

The patch stage lists the cells added and removed and the nets routed again
in ``reports/eco_1_patch.txt``, and writes the chains in the format of the
scan stitch report to ``reports/scan_chains.txt``. ``tools/eco_diff.py``
lists the cells and wires that changed between the start's DEF and the
final one.

11.5 Settings, make stages and sign-off of an ECO
-------------------------------------------------

The stages take the top's own settings (cells not to use, routing
iterations, antenna repair) and their own from ``flow/eco/settings.tcl``,
which holds the values of release 1.2 given below.

===================== ===================================== ==============================================
Setting               Release 1.2                           Use
===================== ===================================== ==============================================
``eco_changed``       ``u_ring.u_packet.read_hold[2]_reg``  registers whose next state changes
``eco_start_netlist`` ``1_synth.v`` of the start's folder   start netlist
``eco_netlist``       ``1_synth.v`` of the ECO's folder     patched netlist
``eco_max_fanout``    8                                     loads on a leaf net, the sign-off fanout limit
``eco_follow``        ``sg13g2_buf_<n>``,                   cells followed on leaf nets and scan chains
                      ``sg13g2_dlygate4sd<n>_1``
``eco_scan_flop``     ``sg13g2_sdfrbpq_1``                  cell of every new register
``eco_tie_reach``     100 um                                reach of a shared start tie cell
``eco_cell_names``    ``^eco_``                             cells that the timing round takes as patch
                                                            cells
``eco_setup_margin``  0.7 ns                                setup window for patch cells
``eco_slew``          0.25 ns                               output slew of a patch cell to raise
``eco_net_slew``      0.5 ns                                load slew of a long patch net
``eco_drive_buffer``  ``sg13g2_buf_8``                      buffer of a long patch net
``eco_start_margin``  0.8 ns                                setup window for start cells
``eco_start_slew``    0.4 ns                                output slew of a start cell to raise
``eco_hold_floor``    0.02 ns                               hold slack below which an endpoint is mended
``eco_hold_margin``   0.04 ns                               hold slack that a delay cell aims at
``eco_hold_cells``    ``sg13g2_buf_1`` and                  delay cells, each with its delay and the
                      ``sg13g2_dlygate4sd1_1`` to ``sd3_1`` setup slack that it needs
===================== ===================================== ==============================================

A new change must replace ``eco_changed`` with the registers whose next
state it changes. ``eco_start_margin`` was set for release 1.1's worst path
(``u_sequencer.current_reg`` to ``sram_address[7]_reg``), which the flow's
extraction read 0.42 ns better than sign-off, and it must be set again from
the new start's own gap. Note that ``^eco_`` also matches the cells that the
top's own ECO stage leaves in the start (``eco_hold<N>``,
``eco_clock<N>``), so the timing round would resize or buffer those as
patch cells. None was touched in release 1.2. A new change should narrow
the pattern to the patch's own names (``eco_cell``, ``eco_tie``,
``eco_drive`` and ``eco_delay``).

The start is built by make from ``rtl/``, so the changed sources must be
kept apart from it until the change is folded in. Release 1.2 kept its RTL,
bench and model changes as patches, which make applied to a copy of the
sources in the build folder before it synthesised the copy into the ECO's
folder. The stages then run as make stages in that folder of their own,
given below. Release 1.2's folder was ``build/aggregator_eco`` (Makefile of
commit c32945e).

==================== ============================================ ==========================================
Result               Script                                       Input
==================== ============================================ ==========================================
``1_synth.v``        ``flow/synth.tcl``                           the changed RTL, as ``RTL_FILES``
``eco_1_patch.odb``  ``flow/eco/patch.tcl``                       ``build/aggregator/6_final.odb``
``eco_2_timing.odb`` ``flow/eco/timing.tcl``                      ``eco_1_patch.odb``
``6_4_fill.odb``     ``flow/fill.tcl``                            ``eco_2_timing.odb``
``6_final.odb``      ``flow/final.tcl``                           ``6_4_fill.odb``
``6_final.gds``      ``flow/stream.py``                           ``6_final.def`` with the top's layouts
==================== ============================================ ==========================================

Each stage runs with ``LEVEL=aggregator``, so that it reads the top's
settings, constraints and slice views, with ``BUILD_DIR`` set to the ECO's
folder and ``STAGE_INPUT`` to the result before it. Its stamp
(``flow/stamp.sh``) covers its script, the top's OpenROAD inputs and its
input. The patch and timing stages also cover ``flow/eco/settings.tcl``,
``flow/eco/cones.py``, ``flow/eco/antennas.tcl``, ``flow/loadless.tcl``,
``flow/routed.tcl``, ``flow/extract.tcl`` and the slice views, and the
patch stage both netlists. Both scripts set their thread count from
``ROUTE_THREADS`` for the whole session, legalisation included, and the
timing round extracts in a session of its own at ``THREADS``. The stages
must therefore be given ``THREADS`` at ``STAGE_THREADS``, as the other
physical stages are, so that the two counts in the stamp are those that
ran. Release 1.2's patch and timing stages ran at 8 threads with the
extraction at 4, and whether they repeat exactly was not checked.

Each ECO has its own design description and sign-off configuration, as
release 1.2 had (``designs/aggregator_eco.json`` and
``signoff/aggregator_eco.toml`` at commit c32945e). The description names
the changed RTL, bench and model. The configuration includes the top's
locked limits, names the patched netlist as its synthesis file, so that
``equiv`` compares the final netlist with the changed RTL's synthesis, and
names the ECO folder's ``6_final.odb`` and ``6_final.gds``. ``make
signoff`` and the project checks then read the ECO's folder and its
sign-off output in place of the top's, which release 1.2 selected with
``RELEASE_TOP``. In release 1.2, CI also ran the ECO configuration's
``lock``, ``design`` and ``bench`` checks on the changed sources. The
configuration's ``[frozen]`` table is set as below.

============ =================================================== =============================================
Field        Release 1.2                                         Rule
============ =================================================== =============================================
``start``    ``build/aggregator/6_final.odb``                    the database that the patch stage read
``keep``     ports, pins, pin order, outline, placement,
             clock tree
``except``   ``status[2]``, ``word[27]`` and ``mirror[27]``      every new register, which joins the clock
             registers, gates ``_6714_``, ``_6716_``,            tree as a sink, and every start cell that the
             ``_6717_``                                          sweep removed, named as the check prints them
``reason``   the three registers and the swept part of           why each name is excepted
             ``read_hold[2]``'s start cone
============ =================================================== =============================================

The new registers are those that the patch stage logs as placed, and the
removed cells are listed in ``reports/eco_1_patch.txt``. Release 1.2 set
goals of at most 150 added cells and no moved cell.

Release 1.2 was built this way from commit c32945e, in a build folder that
started empty, and signed off there (runs s24 and e03, and the release runs
s25 and e04). The release 1.1 top that make rebuilt as the start differed
from release 1.1's database from its clock tree stage on, so the
``[frozen]`` start was the rebuilt database. The record, with the cells and
nets that the ECO changed, is ``runs/release-1.2.rst``.

12 Run repeatability
====================

Two builds of one commit, each from an empty build folder, give the same
stage databases and netlists at both levels, the same slice abstract, the
same GDS apart from the dates in its header records, and the same hand-off
views. ``tools/build_hashes.py --compare A B`` hashes each of these files in
flow order and names the first that differs. Before hashing, it zeroes the
dates in the GDSII ``BGNLIB`` and ``BGNSTR`` records and blanks the
``*DATE`` line of the SPEF copies in the views. No view holds the path of a
build folder.

Some OpenROAD steps divide their work among threads in an order that can
change from run to run. The Makefile therefore fixes the thread count of
every step and writes it into each stage's stamp, so that a changed count
rebuilds the stage. The counts are given below.

=========================================== ======= ==================================================
Step                                        Threads Reason
=========================================== ======= ==================================================
Synthesis (Yosys)                           4       netlists equal at this count
Floorplan, grid, placement, spares, tree    1       the mirroring that ended the top's clock tree
                                                    stage gave 3,087 or 3,086 cells at 4 threads
Global route stage                          1       the new diodes' access patterns were numbered
                                                    in either order at 8 threads, and at the top
                                                    on 1 too until a full pin access pass ended
                                                    the stage
Detailed route, top's ECO stage             8       results equal at this count
Extraction inside a stage                   1       as the stage that starts it
Fill and final stage                        1       as the placement stages
Slice abstract, timing models, views        4       results equal at this count
GDS stream (KLayout)                        1       single-threaded
=========================================== ======= ==================================================

In run time, one thread costs most in the global route stage's two pin
access passes: 3.0 minutes each in the slice and 1.7 to 1.8 at the top,
where eight threads took about 0.6 minutes for the slice's (stage logs of
the build of 5334189 and of earlier builds on eight threads). In the build
of 5334189 the slice's global route stage took 12.3 minutes and the top's
8.8, the slice reached its GDS 18 minutes after the start and the top 26
minutes after the slice, and ``make signoff`` on an empty build folder took
about 95 minutes in all.

The mirroring figures are those of release 1.2 (``runs/release-1.2.rst``).
Two builds of commit 11a333e, side by side, matched at every stage of both
levels but the global route stage, whose databases differed only in the
pin-access pattern index of the antenna diodes (``sg13g2_antennanp``) that
the stage inserts, 6 in the slice and 21 at the top. Detailed routing
works out pin access again, so every later database and both GDS files
matched. Running only the antenna repair on one thread did not help (two
builds of commit 42ad594), and two runs of the slice's global route stage
side by side on one database gave both results at eight threads and equal
results at one, so the whole stage runs on one thread.

One thread did not make the mirroring at the end of the top's clock tree
stage repeat. In two builds of commit 0b97b4f, the stage's logs matched up
to that step, which mirrored 3,254 cells in one build and 3,253 in the
other, and every later top database differed. The step gained 0.8% of the
top's wire, so it was removed from the top's clock tree stage. The same
step at the end of both levels' detailed placement and of the slice's clock
tree stage gave equal results in every pair of builds, and stays.

One thread did not make the top's global route stage repeat either. In two
builds of commit 673a9cd, and again in two builds of commit 8d33682
(``runs/hashes-8d33682.txt``), every database, netlist, GDS and view of
both levels was equal except the top's ``6_2_global_route.odb``, whose only
difference is again the pattern index of the 27 diodes that the stage
inserts (11 by the antenna repair and 16 at slice inputs). The slice's
stage, with 6 diodes, was equal in every pair. The detailed route works out
pin access again, so the next database and all later ones were equal.

The stage therefore ends with a full ``pin_access`` pass, which numbers the
access patterns of every pin afresh (commit 5334189). It costs 3.0 minutes
in the slice and 1.8 minutes at the top, on one thread. Two builds of
5334189, side by side from empty build folders, gave the same hash for
every stage database and netlist of both levels, the slice abstract, both
GDS files (header dates aside) and every view (``runs/hashes-5334189.txt``).
The pass changes what the global route database holds, not the layout:
both levels' final DEF files are equal to those of the builds of 8d33682,
and sign-off read the same figures (runs s33 and t31 against s31 and t29).

12.1 Open
---------

The repeatability was shown by one pair of builds per commit. A step that
varies rarely, as the mirroring did in one of its first three pairs, can
still be hidden.

13 Per-port saturation flags
============================

``PORT_SATURATED[3:0]``, bits 6:3 of the top's ``STATUS`` register
(interface specification, section 3.3), tell firmware which port clipped,
so that the gain calibration can set each port's beam gains apart. Bit
3 + p is set under exactly the condition that sets bit 2 for port p. The
flags lie in the top alone, and the slices, the ports and the latency are
the same as without them.

Release 1.4 built the flags as a metal-only ECO on the routed top of
release 1.3, wired from the top's spare cells. Its patches (``eco/``), ECO
stages (``flow/eco/``), configuration (``aggregator_eco``) and patch table
(``doc/eco_patch.rst``) stay in the tree outside the build, and run at
commit 7c6feb8, where this section describes them. From release 1.5 the
flags are part of the RTL and every spare cell is unused again.

13.1 Detection point
--------------------

Port p's lane result loads in the cycle in which ``schedule[p+1]`` is high,
and bit 2's event is the clip of the scaled I or Q half in any such cycle
(section 11.1). The output scaler gives each port its own event,
``schedule[p+1]`` and the clip, so bit 3 + p is set at the edge at which
port p's clipped lane result loads.

13.2 Registers and crossing
---------------------------

The four sticky bits are ``u_ring.status[6:3]``, on the ungated ``clk``
tree as ``status[2:0]`` are, with the core reset. The status crossing's
held word and mirror are 32 bits wide, with ``PORT_SATURATED[p]`` in bit
28 + p, so the flags cross with the rest of the word and need no crossing
of their own. A ``STATUS`` read takes mirror bits 31:25 into bits 6:0 of
the read value.

13.3 Scan
---------

Every new register is a scan flop, and the scan stitch stage puts it into
a chain of its own clock domain with the rest (section 5.3).
