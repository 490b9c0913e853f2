=====================================================
Release 1.2: runs s24, e03, s25 and e04
=====================================================

Run
===

Release 1.2 adds ``OUT_SATURATED``, bit 2 of the top's ``STATUS`` register,
by an ECO on the routed top of release 1.1 (plan section 11). The RTL,
bench and model of release 1.1 stay as they are, and make rebuilds the
release 1.1 databases from them; the change is three patches in ``eco/``,
the ECO is scripted stages on the routed top (``flow/eco/``), and it has
its own sign-off configuration, ``signoff/aggregator_eco.toml``.

The build folder started empty, and on commit c32945e::

    make signoff SIGNOFF_FLAGS=--record
    make views
    make signoff SIGNOFF_FLAGS=--release

The first built both levels and the ECO, ran ``signoff run --record`` on
the slice beside the top's build (s24) and on the ECO's top (e03), and then
every project check of ``SIGNOFF_SCRIPTS`` on the ECO's top, the scan flush
included. It wrote the figures of ``aggregator_eco`` into
``runs/signoff.csv``, and those of the slice unchanged. The views were
written from the ECO's top, and the release run (s25, e04) compared every
figure with that record. Release 1.2 is the commit that adds the record to
c32945e, which changes no input of a stage, a check or a view.

Result
======

The tool's verdicts in the record run and in the release run::

    SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS aggregator_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS channel_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aggregator_eco: 32 passed; not applicable: rebuilt, faults

In the release run both ``record`` checks passed (20 of 20 figures), and
the ECO's ``frozen`` and ``goals`` checks read::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 3 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  goals        6 of 6 items passed

Every project check passed in both runs on the ECO's top, with the same
figures::

    flat timing    setup func slow +0.507 ns, hold func slow +0.028 ns, func fast +0.029 ns,
                   every boundary item met, both modes
    clock report   insertion 4.979 ns slow and 2.115 ns fast; skew 0.663 ns slow and 0.254 ns fast
    cell counts    88,140 standard cells in the top and the four slices
    hold buffers   top 5.31 %, slice 2.18 %
    channels       plain channels 40.32 um
    TopMetal2      91 lines, none wider than 5 um
    clock slew     top 0.204 ns at the slow corner, slice 0.125 ns, limit 0.23 ns
    antenna strict no gate over the limit in 31 rules
    scan flush     every chain of both levels, 3,460 flops in the top's chain 0

``make views`` wrote the views from the ECO's top; every one of the 8,412
model arcs lies within -0.1 ps and +1.1 ps of flat timing. The slice's
views equal those of release 1.1 but for the dates in the SPEF and GDS
headers. The record run took 77 minutes, the views 6 and the release run
28.

Change
======

The RTL patch (``eco/rtl.patch``) changes three files of the top, 20 lines
added and 10 removed: ``output_scaler.sv`` gains the clip event of the lane
that loads, ``ring_controller.sv`` the third ``STATUS`` bit, its clear and
its read, and the status crossing is 28 bits wide; ``aggregator.sv`` joins
them. The bench patch adds a scoreboard bit and two runs, and the model
patch the bit and a list of the clips that set it. The patched RTL passed
the four-state check (``make xprop-sim RTL=build/eco/rtl``: 40 outputs and
3 ring packets seen, no control output unknown after reset).

Synthesis of the patched top gives 5,313 standard cells against 5,050. The
ECO copies only the cones of the changed registers (plan section 11.4), 63
gates and 3 flops, and sweeps 3 gates that the new read cone replaces.

Patch
=====

The cells and wires that the ECO changed, between the rebuilt release 1.1
top and the ECO's (``tools/eco_diff.py`` on the two DEFs, and sign-off
``frozen``), are given below.

============================================== ======= =============================================
Figure                                          Value   Cells or nets
============================================== ======= =============================================
Cells added                                     91      66 of the cones, 13 drive buffers, 12 antenna
                                                        diodes
Cells added, as ``frozen`` counts them          79      diodes aside
Cells removed                                   3       ``_6714_``, ``_6716_``, ``_6717_``
Cells resized                                   0
Cells moved                                     0
New nets                                        79
Start nets whose pins changed                   64
Start nets whose wires alone changed            215     moved by the router beside the others
Nets routed again, as ``frozen`` counts them    341
============================================== ======= =============================================

The nets routed again lie on Metal1 to Metal5; none uses TopMetal1 or
TopMetal2, whose supply straps and wires are unchanged. The ECO destroys
the wires only of nets whose pins it changed, but the detailed router also
rerouted 215 neighbouring nets, among them clock nets, to clear its own
conflicts. No cell moved.

The patch hung ``status[2]`` on the clock leaf net
``clknet_leaf_5_clkown_net4066_regs``, ``word[27]`` on the word gate's leaf
net and ``mirror[27]`` on the mirror gate's, and put them into chains 0 and
3 right after ``status[1]``, ``word[26]`` and ``mirror[26]``. Chain 0 of the
top now holds 412 flops and chain 3 242; ``make scan-sim`` shifted through
every chain of the merged layout (3,460 flops in chain 0, 490 in chain 3).

The timing round read the patched top on the flow's extraction::

    ECO timing: worst setup 0.969 ns, worst hold 0.015 ns by the flow's extraction
    ECO timing: hold 0.015 ns at port out_data[63] left
    ECO timing: round 1, 13 long patch nets, 0 patch cells to raise, 0 start cells to
                raise where they fit, 0 delay cells to insert
    ECO timing: worst setup 0.963 ns, worst hold 0.015 ns by the flow's extraction

It buffered the 13 long patch nets and found nothing else to mend. It
leaves output ports to the top's own ECO stage, whose delay cells stand in
front of the port buffers; the flat hold of the ECO's top is +0.028 ns at
its worst.

Tests
=====

The release 1.2 bench passed its 12 runs on the patched RTL, and on the
ECO's netlist and the patched netlist from four starts (sign-off ``bench``
and ``gatesim``). The locked runs print the same results as on release
1.1. The locked bench itself, unpatched, also passed all its 10 runs on the
patched RTL and, from four starts, on the patched netlist and the ECO's
final netlist (``signoff run --only design,bench,gatesim`` on a scratch
copy of the ECO's configuration that names the locked bench, in the release
build after e04). The flag test covers each port in I and in Q, above and below the
range, values at the limits that do not clip, clearing and keeping writes,
a clip against the clearing write at every offset, and reads after each
reset alone::

    saturation: 141 planned frames, 43 of them clipped, early reads taken 6 after core resets
                and 3 after ring resets, 258 outputs and 541 packets checked
    BENCH PASS

The second marker run sets bit 14 of the lap marker alone in slice 2, and
fails on the mutant that survived release 1.1 (``slice_input_capture.sv:159``,
bit 14 of the next window index stuck at 1). Mutants and coverage on the
patched design: 30 of 30 mutants caught over all modules and 20 of 20 in
control logic, no survivor, and 100% of lines and branches.

Top setup margin
================

The top's setup margin fell from +0.823 ns (t17) to +0.309 ns (t20) on the
same path, ``u_sequencer.current_reg`` to ``sram_address[7]_reg``, which was
already the worst in t17. The path was timed again from the sign-off data
of both runs, to the printed 0.1 ps. The figures, in ns, are given below.

============================== ======== ======== ========
Figure                         t17      t20      Change
============================== ======== ======== ========
Launch clock arrival           4.4106   4.7417   +0.3311
Capture clock arrival          3.9704   4.1825   +0.2121
Data path, clock to D          6.9588   7.3530   +0.3942
Slack                          +0.8234  +0.3088  -0.5146
============================== ======== ======== ========

The clock took 0.119 ns of it. Commit cb22393 placed the repeaters round
the profile SRAMs just ahead of the tree's balance, and one of them lies
on the way to ``results[108]_reg``, the latest register on the placement
estimate, which moved from 4.355 to 4.630 ns; the balance aims every early
subtree at that register::

    t17  Tree balance of clk, round 1: registers up to 4.355 ns, target 4.355 ns
    t20  Tree balance of clk, round 1: registers up to 4.630 ns, target 4.630 ns

The launch branch took three more balance delays and the capture branch two
more, in steps of about 0.11 ns.

The data path took 0.394 ns. The long-wire repair at global route split the
net behind ``_5175_`` (an ``sg13g2_nor2_1``) at another point, with an
``sg13g2_buf_4`` 387 um away in place of an ``sg13g2_buf_8`` 309 um away, and
300 um of that wire ran beside another net on Metal5, so ``_5175_`` drove
81 fF in place of 56 fF (+0.364 ns with its repeater). The top's own ECO
stage of release 1.1 had raised ``place1190`` and ``place1207`` to
``sg13g2_buf_2`` in t17, but by the flow's extraction, which reads this path
0.42 ns better than sign-off, the path lay outside its 0.7 ns window in t20
(+0.112 ns at ``place1190`` and the gates behind it).

Both parts come from how the flow behaves, not from a wrong setting, and
neither is mended in release 1.2. The top that make rebuilt for the ECO is
the other result of the clock tree stage's mirroring (see below): in it,
the flow's extraction read the path within the top's ECO window, that stage
raised ``place1190`` and ``place1207`` as in t17, and sign-off reads
+0.529 ns (run t24). The release 1.2 timing round, whose window for start
cells is 0.8 ns on the flow's extraction, found the path at 0.969 ns there
and changed nothing on it. The ECO's top reads +0.507 ns on the same path
(e03). Of the 0.022 ns lost, 0.018 ns lie in the path's first five stages,
whose nets each carry 0.2 to 0.6 fF more beside the patch's new and moved
wires, and the rest in the clock.

Rebuilt start
=============

The release 1.1 top that make rebuilt in this build folder is not the
database of release 1.1. The slice's databases and views and the top's
databases up to ``5_detail_place.odb`` equal those of the release 1.1 build
(run t22) by hash, and so do the stamps of the top's clock tree stage, but
its result differs::

    release 1.1 (t22)  [INFO DPL-0020] Mirrored 3087 instances
    this build         [INFO DPL-0020] Mirrored 3086 instances

The mirroring that ends the stage gave one result or the other on the same
database at 4 threads: two runs side by side gave 3,087 and 3,086. Two runs
at one thread gave 3,086 both. Every later stage of the top follows from
it, so its routed database differs from release 1.1's. Run t24 signed off
this rebuilt top (every check but DRC and LVS, which need a GDS that the
release build does not stream for it, and ``record``, which failed on its
setup slack against release 1.1's figures) so that the ECO's own effect can
be told apart from the rebuild's. Pinning the stage to one thread would make
it repeat, at the cost of a change to the release 1.1 flow, which the ECO
must not make; it stays open.

Figures
=======

Release 1.1 (run t20), its top as rebuilt here (run t24) and release 1.2
(runs e03 and s24) are compared below. Flat figures are those of the
project's checks on each run's sign-off data.

======================================== ============= ============= =============
Figure                                   Release 1.1   Rebuilt 1.1   Release 1.2
======================================== ============= ============= =============
Top setup, slow (sign-off)               +0.309 ns     +0.529 ns     +0.507 ns
Top hold, worst corner (sign-off)        +0.015 ns     +0.025 ns     +0.027 ns
Flat setup, slow                         +0.309 ns     +0.529 ns     +0.507 ns
Flat hold, slow and fast                 +0.043, 0.015 +0.025, 0.028 +0.028, 0.029
Flat insertion, slow and fast (ns)       4.780, 2.052  4.983, 2.116  4.979, 2.115
Flat skew, slow and fast (ns)            0.598, 0.256  0.671, 0.257  0.663, 0.254
Hold buffers, top                        5.37%         not run       5.31%
Clock-path slew, top, slow               0.194 ns      not run       0.204 ns
Clock-path slew, typical (sign-off)      79.7 ps       86.4 ps       86.4 ps
Workload power of the block              58.36 mW      58.46 mW      58.47 mW
Placed cells of the top (sign-off)       8,948         8,964         9,052
Top wire length                          1,295,571 um  1,298,446 um  1,309,758 um
======================================== ============= ============= =============

The slice is the same in all three (run s24: setup +0.268 ns, hold
+0.016 ns, hold buffers 2.18%, clock-path slew 0.125 ns, 19,829 cells).

Run time
========

The ECO took 5 min 5 s from the synthesis of the patched RTL to the ECO's
GDS in the release build: synthesis 2 s, patch 2 min 43 s, timing round
1 min 56 s, and fill, final stage and GDS 24 s. The top's own build took
23 min 6 s from its synthesis to its final database in the same make run,
and the slice's 9 min 48 s to its GDS (times from the files' dates in the
build folder, with other stages and the slice's sign-off running beside
them).

Failed runs
===========

Runs e01 and e02 (``runs/e01.rst``) were the first runs of the ECO: e01
failed ``electrical`` on a long patch net, ``frozen`` before its ``except``
list was written, and ``lvs`` on a slice GDS streamed again after the
slice's sign-off; e02 passed every check but ``record``. A first release
build, on commit 35d2493, was stopped before its slice was routed, since
the hold-buffer check did not yet count the timing round's delay cells.

Not run
=======

At the release the sign-off command left out the kit's extra DRC rules for
the slice, a block of over 10,000 cells (s25); the full deck passed on the
same slice in s24, and on the ECO's top in e03 and e04. Metal density is
not checked. DRC and LVS of the rebuilt release 1.1 top (t24) were not run,
since the release build streams no GDS of it.
