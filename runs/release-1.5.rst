=====================================================
Release 1.5: runs s41, t34, s42 and t35
=====================================================

Run
===

Release 1.5 is a new layout of both levels, built from ``rtl/`` on the
outline, pins, floorplan, clocks, limits and targets of release 1.3. The
RTL holds release 1.4's ``PORT_SATURATED[3:0]`` and one repair to the ring
nodes' refusal of core accesses at a core reset. No spare cell is used.

The release build folder is a copy of the folder in which ``make signoff``
built both levels from empty on commit 1710308 (runs s40 and t33), taken
so that the first folder stayed as it was for reading. The commits after
1710308 change the
bench, the documents, the sign-off configurations, the project checks and
the top's stages from its routed database on, so make rebuilt only the
top's new antenna stage and the stages after it, with the GDS of both
levels. On commit e543b88, in that folder::

    make signoff SIGNOFF_FLAGS=--record
    make views
    make signoff SIGNOFF_FLAGS=--release

A second build ran beside it in a folder that started empty on commit
b5e9660 (``make signoff``, runs s43 and t36). It was brought to e543b88
before its top reached the antenna stage, the only stage script that
differs between the two commits, and to the record's ``runs/signoff.csv``
before its top's sign-off ended.

Repair
======

The ring side learned of a core reset through ``u_core_ready``, a two-flop
level synchronizer that only the ring reset cleared, at the top's ring
controller and in each slice's ring node. The core is in reset from the
fall of ``rst_n``, since its reset synchronizer asserts asynchronously, but
the flag fell two or three ``ring_clk`` edges later, so a core register
read or write decided in between was accepted (status 0x03), and the write
crossing then withdrew the accepted write. ``rtl/common/reset_bridge.sv``
now gives the flag: two ``ring_clk`` flops that the core reset clears
asynchronously, released through both as before, with ``scan_mode``
holding the clear released. At the top the clear is the core reset
synchronizer's output, and in a slice the slice's registered core reset, so
the slice's scan_mode pin is read now and its unread-input allowance left
the slice's configuration. The crossing entries name the reset scheme.

``make refusal-lead`` times the path flat at the slow corner, with the
flops' clear arcs enabled, on the parasitics of run t35. Node 0 refuses
every core access that it decides at a ``ring_clk`` edge 2.7 ns or more
after ``rst_n`` falls at the block's pin, and a slice node one 16.8 ns or
more after it, one ``clk`` period of the slice's registered reset
included::

    Node                   Lead (ns)  Worst endpoint
    node 0                     2.649  ring_data[0]_reg/D
    u_slice0 node             16.721  u_slice0/ring_out_data[0]_reg/D
    u_slice1 node             16.676  u_slice1/ring_out_data[0]_reg/D
    u_slice2 node             16.573  u_slice2/ring_out_data[0]_reg/D
    u_slice3 node             16.553  u_slice3/ring_out_data[0]_reg/D

Tests
=====

``test=reset_refusal`` places the deciding byte of core register reads and
writes (``CONTROL``, ``STEP_FRAMES``, ``SEQ_STATUS`` and ``STATUS`` at node
0, ``STATUS`` at every slice node) one, two and three ``ring_clk`` periods
after ``rst_n`` falls, at four phases, and requires ``HIT`` without
``ACCEPTED``, the data bytes unchanged and, after the reset, each register
at its reset value. On commit 0675670, before the repair, it failed on 80
accesses; on the repaired RTL it passes at both levels. A slice node's
first 8.68 ns after the fall are left out, since the slice's core reset
asserts only at the next ``clk`` edge. The top's bench has the twelve runs
that sign-off allows, so a run now names several tests separated by commas,
and the top runs ``crossings,reset_refusal,reset_order``.

The first mutant run on the repaired RTL left a top mutant alive: the
status crossing's ``refreshed`` flag set at the first edge out of ring
reset. After a ring reset alone the repaired core-ready flag is low at the
first capture, so that mutant changes nothing there. It shows only when
the core reset ends after the ring reset, where the mirror then turns
valid one refresh early. ``test=reset_order`` reads every node's
``STATUS`` 1 to 14 ring edges after ``rst_n`` rises, after a core reset
alone and after both resets with the ring reset ended first, and requires
the first accepted read to come later in the second case, every accepted
read to show the reset value, and acceptance by 8 and 12 cycles. It found
that the design accepts from about 10 cycles in the second case, where
interface section 4.1 gave 8 for a core reset, and the section now gives 12
for overlapping resets.

The mutant runs of the record run (s41, t34), with the slice's two known
survivors (``tb/pending``)::

    top    all 30 of 30, control 20 of 20
    slice  all 29 of 30, control 18 of 20
    survivor 19 (all): rtl/common/frame_tracker.sv:44: bit 2 of the value after 'since_end <= since_end + 4'd1;' inverted
    survivor 95 (control): rtl/common/status_crossing.sv:46: '!ack_core' stuck at 1 in 'rst_n && !req && !ack_core'
    survivor 110 (control): rtl/common/frame_tracker.sv:44: bit 2 of 'since_end + 4'd1' inverted

Antenna stage
=============

In run t33 the project's strict antenna check failed on the top::

    FAIL antenna_strict aggregator: gate at (866.250 913.540) in aggregator: Ant.b_Metal2 ratio 201.3 over 200, 6 rules
    FAIL antenna_strict aggregator: gate at (865.365 911.940) in aggregator: Ant.b_Metal2 ratio 201.3 over 200, 6 rules

Both gates are ``sample_data[3]_reg/SCD`` on ``net5486``, a scan link that
also feeds ``u_slice2/in_data[8]``, where the router read 198.84 on Metal2
and repaired nothing. The top's new stage ``6_3_2_antennas``
(``flow/aggregator/antennas.tcl``) puts a diode beside every signal gate
whose cumulative ratio by the router passes 97% of the limit at any layer,
routes those nets again and repairs what the router then finds, in rounds
until no gate is left over. On the release build it placed four diodes in
its first round (``_6688_/B``, ``sample_data[3]_reg/SCD``, ``wire5622/A``
and ``wire6253/A``, 194.7 to 198.8), the router repaired one violation on a
net routed again, and the second round found none. Its first version
stopped on its own check: it routed ``net5486`` again whole and left
``wire5490/A`` at 316 on Metal3, so the stage now repairs what the router
finds after each round. A second version that called the
routed stages' whole repair put 24 more diodes on the nets that the slices
drive, whose router figure no diode lowers, and was stopped. The stage
took about 8 minutes. The strict check of the new top, run by hand on its
GDS before the record run and then by ``make signoff``, found no gate over
the limit.

Result
======

The tool's verdicts in the record run and in the release run::

    SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS aggregator: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS channel_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aggregator: 31 passed; not applicable: frozen, rebuilt, faults

In the release run both ``record`` checks passed (20 of 20 figures). The
slice's release DRC left out the kit's extra rules, as the command does for
a release of over 10,000 cells; the full deck passed in s41. Every project
check passed in the record run::

    flat timing    setup func slow +0.458 ns, hold func fast +0.019 ns, every boundary item met, both modes
    clock report   insertion 4.664 ns slow and 2.024 ns fast; skew 0.670 ns slow and 0.307 ns fast
    cell counts    88,050 standard cells of the function, 1,782 spare cells, 655 tie cells of spares
    hold buffers   top 5.05 %, slice 2.21 % of the function's area
    spare reach    slice 228.6 um (limit 250), top 320.7 um (limit 350)
    channels       plain channels 40.32 um
    TopMetal2      91 lines, none wider than 5 um
    clock slew     top 0.204 ns at the slow corner, slice 0.115 ns, limit 0.23 ns
    antenna strict no gate over the limit in 31 rules
    scan flush     every chain of both levels, 3,462 flops in the top's chain 0 and 494 in chain 3
    four-state     XPROP PASS: 40 outputs and 3 ring packets seen

``make views`` gave every model arc within 0.1 ps of flat timing on the
optimistic side (4,476 top arcs, 3,936 slice arcs), and both LEF checks
passed.

Figures
=======

The figures of the release build against release 1.4 are given below.

=========================================== ============== ==============
Figure                                      1.4 (s37, e10) 1.5 (s41, t34)
=========================================== ============== ==============
Top setup, slice by its model               +0.376 ns      +0.719 ns
Top hold                                    +0.025 ns      +0.027 ns
Slice setup / hold                          +0.256 / 0.011 +0.166 / 0.013
Flat setup, slow corner                     +0.376 ns      +0.458 ns
Flat hold, fast corner                      +0.014 ns      +0.019 ns
Shift setup, slow corner                    +4.304 ns      +4.888 ns
Flat insertion, slow corner                 4.749 ns       4.664 ns
Flat skew, slow corner                      0.571 ns       0.670 ns
Top clock-path slew, constraints, slow      0.193 ns       0.204 ns
Top clock-path slew, sign-off, typical      86.9 ps        73.0 ps
Hold buffers, top / slice                   5.97 / 2.24 %  5.05 / 2.21 %
Workload power                              58.09 mW       58.15 mW
Static IR drop, top                         0.060%         0.064%
Top wire length                             1,308,373 um   1,284,937 um
Standard cells as placed, function          88,362         88,050
Top spare cells and flops left              152 and 15     198 and 27
Spare reach, slice / top                    189.9 / 320.4  228.6 / 320.7 um
=========================================== ============== ==============

The slice's setup fell by 0.090 ns and its worst spare reach rose by 39 um
with a new placement of the same function and floorplan, within their
limits. The top gained 0.343 ns of setup with its new placement, and its
own tree spreads 0.662 ns at the slow corner (0.562 ns before), which
takes the flat skew to 0.670 ns against the limit of 0.8 ns.

Repeatability
=============

The two builds were compared by ``tools/build_hashes.py --compare``
(``runs/hashes-e543b88.txt``). Every stage result of both levels is equal,
from synthesis through the top's antenna stage to both GDS files and the
slice's abstract and models, although the release build's top came from
the databases of the first build up to its ``6_3_1_eco`` stage and the
second build made every one afresh. The views of both builds are equal
too, 81 items of 81 in all. The second build's
sign-off gave ``SIGNOFF PASS`` at both levels (s43, t36) with the figures
of s41 and t34.

Open
====

Release 1.5 leaves these items open, besides those of the README:

- A slice node can accept a core access decided up to 16.8 ns after
  ``rst_n`` falls at the block's pin, since the slice's core reset asserts
  at the next ``clk`` edge. Such a write is lost with the core state, as a
  write in flight. The tests leave a slice node's first 8.68 ns out.
- ``test=reset_order`` finds the ``refreshed`` mutant by comparing two
  resets' first accepted reads, which rests on the design's refresh timing
  rather than on a bound of the specification, and it sweeps one phase.
- The slice's two surviving mutants are proved equivalent under the reset
  and clock-ratio assumptions of ``tests/mutants/proofs.rst``, and no bench
  catches them.
