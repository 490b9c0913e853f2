.. ===========================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ===========================================================================

=========================
Design review of the plan
=========================

1 Findings
==========

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each finding below gives the failing case,
its severity, the change made and the test or run that covers it. Rows R1 to
R10 come from the first review and rows S1 to S4 from a second one. Rows C1 to
C6 come from a review of the changed clock plan of release 1.1 (clock gating,
tree cells, clock-path transition limit and tie cells), held in the same way
on the requirements and the plan alone. Rows E1 to E3 come from a review of
the release 1.2 change (plan section 11 and interface section 3.3), held on
the change's requirement, the plan and the interface specification alone.
Row F1 comes from a review of the release records for release 1.4. Bench
runs are named by their
plusargs (``aggregator_tb``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Samples of frame n+1 reach the slice input registers while window n is
       still addressing. Slots of one stream then mix two frames, latency
       differs by 8 cycles between pairs, and a delay below one sample takes the
       wrong newest sample.
     - high
     - Frame snapshot at the window start (frame register and latched sample
       count per stream), and all eight slots address from it.
     - ``test=workload``: gapless, all 32 pairs at delays 0, 0.25, 0.5, 1.5 and
       more, ``latency_spread_cycles`` = 0, every output against the model.
   * - R2
     - Stream B wrote sample n over n-1024 before its reads, so an odd stream
       at a delay of 1023.5 read sample n in place of n-1024.
     - high
     - Stream A writes after its reads (slot 4), stream B writes the previous
       frame's sample before its reads (slot 0). Largest delay 1023 plus a
       fraction for every stream.
     - ``test=workload``: every stream at 1022.5, 1023.0 and 1023.99, read
       past frame 1024, against the model.
   * - R3
     - A marker of the low 8 index bits can never mismatch, because the bank
       and address already fix those bits, so its status bit was dead logic.
     - medium
     - The marker is the lap count (index bits 17 to 10). Behind the fill
       check only a bank fault reaches a mismatch, as the specification
       states (plan, section 2.4).
     - No run reaches a mismatch, by design. The check is written as a
       condition, not a branch, so line and branch coverage need no
       exclusion. A mutant that holds the mismatch low survives, and is
       listed as such whenever it is drawn.
   * - R4
     - Delay, fraction and gain were used at different stages, so a commit at
       the window start changed the fraction and gain of pairs of the previous
       frame still in the pipeline. A ramp from 5.99 to 6.01 gave a one-sample
       jump.
     - medium
     - Every active field and the phase are read once in the pair's address
       slot and carried with its samples. Commit and ramp step at the window
       start.
     - ``test=commit``: a commit in every slot of a window and a ramp across
       an integer, gapless and with gaps, against the model.
   * - R5
     - The shared scaler lane read ports 1 to 3 after their accumulators had
       restarted with the next frame.
     - high
     - The slot 7 add loads a result register per port, and the lane reads
       those.
     - ``test=workload``: a different sum on every port, compared sample by
       sample.
   * - R6
     - The contribution path (1.4 mm of wire, crossbar, 19-bit add, restart
       multiplexer) did not fit the top's 40% share of the period, and with
       the east slices in R0 and MX one pin was 600 um further from the hub in
       one instance than in another.
     - high
     - Contributions are captured at the hub ahead of the crossbar (latency
       26). The east slices are placed MY and R180, so every pin has the same
       distance to the hub in all four instances.
     - Placed-top timing of every slice port in all four instances against
       the one slice budget set. Latency figure of ``test=workload``. Flat
       timing of run t08 (``make flat-timing``): every boundary item of all
       four instances met in both modes at both corners.
   * - R7
     - The profile SRAM clock pins sat on the equal H-tree branches (about
       2.5 ns), while every flop arrives at about 4.3 ns, a flat skew of at
       least 1.8 ns.
     - high
     - The profile SRAMs are clocked from the top's own tree, matched to the
       slices.
     - Flat clock report by instance and by SRAM, and the flat skew script
       over all sinks. Run t08: the profile SRAM clock pins at 3.634 and
       3.402 ns, all sinks within 3.320 to 3.855 ns, skew 0.535 ns.
   * - R8
     - A 784 um profile SRAM fits neither between the die edge and a slice pin
       group nor between a pin group and the hub.
     - medium
     - The profile SRAMs sit at mid-height of the spine, one each side of the
       hub, with strips of at least 130 um above and below.
     - Floorplan check in CI (macro positions and track count of both strips),
       and the top's global-route overflow map.
   * - R9
     - A tag 7 less than 8 cycles after the previous one started a window
       while slot 7 of the last was running, so banks were claimed twice and
       an accumulator got an add and a restart at once.
     - medium
     - A frame end is accepted only 8 or more cycles after the last window
       start. Otherwise the frame is dropped and ``FRAME_DROPPED`` is set.
     - ``test=irregular``: out-of-order and missing tags, short frames and
       valid gaps, with the outcomes of the interface specification.
   * - R10
     - A reset of one domain cleared a held crossing word while the other
       domain was still capturing it.
     - medium
     - Held words carry no reset, only request, acknowledge and state flops
       do. The outcome of a transfer in flight at each reset is specified.
     - ``test=crossings``: each reset alone swept over 72 clk offsets of a
       ring-to-core write and a mirror refresh, then an access in the first
       cycle after the reset. ``test=resets``: each reset alone and both
       together at the minimum length in mid-traffic. ``test=reset_order``:
       the first core read accepted at every node after a core reset alone
       and after both resets with the ring reset ended first.
   * - S1
     - With no handover rule for the profile SRAMs, the sequencer could switch
       to a half-written SRAM and commit old and new words together, and a
       host write could meet a sequencer read on the single-port macro.
     - high
     - A loaded flag per SRAM in the ring domain. The host writes only an SRAM
       whose flag is clear, the sequencer plays only one whose flag it sees
       set, holds its last step until the other is loaded, and releases an SRAM
       after its last step. Writes to a loaded SRAM are refused.
     - ``test=handover``.
   * - S2
     - The delay ramp wrapped at both ends of the range (0.25 with rate -0.125
       became 1023.875), so the port jumped by 1,024 samples with no status.
     - medium
     - The ramp saturates at 0 and at 1023 plus the largest fraction and sets
       ``RAMP_SATURATED``. The model does the same.
     - ``test=accumulator`` (ramp clamping at zero) and ``test=workload``
       (clamp at the top end), against the model.
   * - S3
     - The ring had no way to refuse a write while the core was in reset, so a
       second write could overwrite a held word whose request was still
       pending.
     - high
     - Every response carries ``HIT`` and ``ACCEPTED``. Core accesses are
       refused during core reset and while the crossing is busy.
     - ``test=crossings``: core writes during a core reset are refused with
       no effect. ``test=reset_refusal``: core reads and writes whose
       deciding byte passes node 0 or a slice node one to three ``ring_clk``
       periods after ``rst_n`` falls are refused with no effect.
       ``test=handover``: a flag set with a write in flight is refused.
   * - S4
     - A core reset that ended in mid-frame opened a window for streams with
       no sample and counted a sample that was never received.
     - medium
     - After core reset, samples are ignored until the first tag 0, and the
       first window opens at the end of that complete frame. The fill counts
       written samples.
     - ``test=resets``: a core reset that ends in mid-frame, against the
       model.
   * - C1
     - The load conditions of the pair register and phase gates in plan
       section 10.1 leave out the core reset. If the gates did, a core reset
       alone would keep the old gain, rate, delay and phase behind closed
       gates, and a stream after it without a commit would give non-zero
       outputs where section 2.5 requires zero.
     - high
     - The gates' enables include the core reset, as every gate of a group
       with a synchronous reset does (``| ~rst_n``, since release 1.0); the
       table left it out. Section 10.1 now names it in every such row.
     - ``test=resets +seed=1`` and ``+seed=2`` (core reset alone in
       mid-traffic, then the stream against the model), on RTL and on the
       final netlists (sign-off ``bench`` and ``gatesim``, runs s20 and t20).
   * - C2
     - The -0.30 ns minimum delay of the slice ports (section 9.1) counts
       0.125 ns for half of the top tree's 0.25 ns skew budget, but the top
       tree spread 0.46 ns in release 1.0, and the clock paths of the top and
       the slices part at the hub with about 2 ns each of path that 5% OCV
       does not share. A hub register on a late leaf then captures slice
       output data up to about 0.48 ns after the slice's mean clock.
     - high
     - The split of long clock nets now puts every sink of a split net behind
       a buffer of the same kind, so no sink gains a stage over the others
       of its net (section 7.2), and the budget table of section 7.3 gives
       the top tree's spread from the new runs. Boundary hold is judged flat,
       with 5% OCV on the whole clock path of both levels.
     - ``make flat-timing`` (hold at the fast corner on every boundary path
       of all four instances, both modes) and ``make clock-report``, run t20.
   * - C3
     - The 0.23 ns slow-corner limit stands for 150 ps at the typical corner
       only where the slew scales as the cells do. A pin whose slew is mostly
       wire RC, which changes less between the corners, could read 0.23 ns at
       the slow corner and 0.18 ns at the typical one.
     - medium
     - The slow-corner limit does not replace the typical one: the sign-off
       holds every clock pin to 150 ps at the typical corner, and the SDC limit
       holds at every corner. Section 7.2 says so.
     - Sign-off ``clocks`` (typical corner, 150 ps) and ``make clock-slew``
       (slow and fast corners, both modes), runs s20 and t20. ``clocks``
       passed at both levels (62.0 ps and 79.7 ps), and so did ``make
       clock-slew`` (slice 0.125 ns, top 0.194 ns at the slow corner). In
       run t17 the top had failed it, 5 pins over 0.23 ns and the worst
       0.307 ns, all wires round a profile SRAM, which the repeaters of
       section 7.2 mended (run t19).
   * - C4
     - ``sg13g2_slgcp_1`` drives about an eighth of ``sg13g2_buf_8``. A gate
       driving a leaf of eight flops directly (45 fF) would reach about
       0.30 ns at the slow corner, over the 0.23 ns limit.
     - medium
     - None needed: the tree builder roots each gate's subtree in one
       ``sg13g2_buf_8`` beside the gate, so a gate drives one buffer input.
       In the slice of release 1.1 after the tree is built, each of the 36
       gates drives one ``sg13g2_buf_8``, with 0.071 to 0.094 ns at the gate
       output at the slow corner.
     - ``make clock-slew`` and sign-off ``clocks`` and ``electrical``, runs
       s20 and t20.
   * - C5
     - Section 10.1 put every ring row on ``ring_clk``, which would place the
       core side of the status crossing and ``STEP_FRAMES``, read by the
       sequencer on ``clk``, in the ring domain with no crossing.
     - medium
     - The registers are where they were: the held status words and
       ``STEP_FRAMES`` are on ``clk``, and only the packet registers, the
       mirrors and the held write words on ``ring_clk``. Each gate takes the
       clock of its registers. The note in section 10.1 now says so.
     - Sign-off ``crossings`` and the scan check that each chain keeps one
       clock domain (``make check-floorplan``), runs s20 and t20.
   * - C6
     - The bank 2 write-data hold margin at the slice's sign-off was +0.006 ns
       on the release 1.0 tree. A new tree that moves bank 2's clock by more
       than that against ``data_q`` fails hold.
     - medium
     - Hold is repaired on the new tree at both corners with the flow's
       0.05 ns margin, after the tree and again after global route.
     - Sign-off ``slack`` (hold, fast corner) at the slice, run s20, and
       ``make flat-timing`` in all four instances, run t20.
   * - E1
     - The mirror's validity after a ring reset was stated three ways:
       sections 3.2 and 4.2 accepted a core read after one refresh, and
       section 4.1 after two. A status request whose word was loaded before
       a ring reset is captured as the first refresh after it, so a read
       accepted then returns ``OUT_SATURATED`` clear although a clip during
       the reset has set it (bits 1:0 alike).
     - medium
     - Sections 3.2 and 4.2 now give the rule of section 4.1: core reads are
       refused until the second refresh after a ring reset. The design
       already refused them (release 1.1).
     - ``test=crossings``, ``test=resets`` and ``test=saturation``, which
       came with release 1.2: every accepted read after a ring reset alone
       shows the flag, runs e03 and e04.
   * - E2
     - Section 3.2 promised the written value to a read 12 cycles after a
       write, which a W1C bit does not return, and gave no time from the
       edge that sets a sticky bit to the first read that shows it.
     - medium
     - Section 3.2 now gives a W1C bit's value after a write, and states
       that a read whose header enters ``ring_in`` 12 ``ring_clk`` cycles or
       more after the setting edge returns the bit set.
     - ``test=saturation`` reads the flag exactly after each clearing write
       and after each clip. It also reads from 12 ``ring_clk`` cycles ahead
       of the bound up to it on every port, and the read at the bound must
       show bit 2 and bits 6:3 (``runs/release-1.4.rst``).
   * - E3
     - Section 11.4 compared the patched top's synthesis with 5,056 cells,
       section 6.2 gives 5,050 standard cells for release 1.1.
     - low
     - Section 11.4 now compares standard cells with standard cells, 5,313
       against 5,050.
     - ``make synth`` of both tops, runs e03 and e04.
   * - F1
     - The hash records ``runs/hashes-*.txt`` named this machine's cache
       folders as the builds compared, which say nothing to a reader
       elsewhere and can be reused.
     - low
     - ``tools/build_hashes.py --labels`` prints builds A and B by how each
       was made, and the three records were written again from the same
       folders, every row unchanged.
     - ``runs/hashes-5334189.txt``, ``hashes-8d33682.txt`` and
       ``hashes-673a9cd.txt``; the ECO's start check reads the first.
