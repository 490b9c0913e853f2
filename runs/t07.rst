=====================================
t07: the top signed off
=====================================

Run
===

``make build/aggregator/6_final.gds`` at commit f3022d2 (the layout of t06
through the setup ECO stage, then fill, final and GDS), then
``signoff run signoff/aggregator.toml --record`` with the slice's passing
run s07 in ``build/signoff-channel_slice``. Afterwards ``make hold-buffers
slice-channels tm2-spacing flat-timing clock-report clock-slew`` on the
same data.

ECO
===

::

    ECO: worst setup slack 0.441 ns by the flow's extraction, margin 0.7 ns
    ECO: 10 paths within the margin, 7 drivers to raise
    ECO: 40 nets to route again
    ECO: worst setup slack 0.871 ns after the ECO

Result
======

``SIGNOFF PASS aggregator: 30 passed; not applicable: frozen, rebuilt,
faults, record``. The run wrote the top's figures to ``runs/signoff.csv``.
DRC (862 rules, about 50 minutes) and LVS (the slice and the profile SRAMs
as black boxes, the slice from its own passing run) are clean; ``levels``
reads the slice's PASS::

    setup  func slow   +0.457 ns  u_crossbar.valid[3]_reg/Q to results[106]_reg/D
    hold   func fast   +0.027 ns  u_accumulator1.sum_q[14]_reg/Q to results[12]_reg/SCD
    setup  shift slow  +3.864 ns
    clock slew, typ    66.1 ps (limit 150)
    IR drop            VDD 0.082 %, VSS 0.073 % (limit 1.5 %)
    power              79.7 mW on the workload, 63.1 mW of it in the macros
                       (four slices at 15.76 mW each, and the profile SRAMs)

Own checks on the same data
===========================

Flat timing, both netlists and all five SPEFs of sign-off in one session::

    setup func slow +0.457 ns   hold func fast +0.010 ns
    setup shift slow +3.864 ns  hold shift fast +0.010 ns
    every boundary item of every instance passes; worst boundary hold
    0.397 ns (u_slice2/contrib_data[12]_reg to u_crossbar.data[76]_reg, fast)
    FAIL parasitics: 4 unannotated drivers, first wire1870/X ... wire1873/X

Clock report (``build/clock_report.txt``), clk, func, slow::

    Instance       Flops  SRAMs    Min ns    Max ns   Mean ns   Skew ns
    top             1230      2     3.341     3.759     3.443     0.418
    u_slice0        2286      4     3.561     3.837     3.678     0.276
    u_slice1        2286      4     3.613     3.889     3.730     0.276
    u_slice2        2286      4     3.556     3.833     3.673     0.276
    u_slice3        2286      4     3.613     3.889     3.729     0.276
    all            10374     18     3.341     3.889     3.672     0.548

Insertion 3.889 ns (limit 5.1), skew 0.548 ns (limit 0.8). Hold buffers
2.70% of cell area at the top, 1.94% at the slice (limit 10%). Plain
channels 40.32 um (limit 50). TopMetal2: 91 lines, none wider than 5 um.
Clock-path slew passes in every mode and corner at both levels.

Open
====

The parasitics items of flat timing and of the clock report fail on four
buffers, wire1870 to wire1873. Timing-driven placement buffered the top's
``scan_in`` ports towards ``u_slice0``'s scan inputs, and scan stitching
then moved those inputs onto the chains, leaving the buffers driving
nothing; a net without a load has no wire to annotate. Sign-off, whose
checks read every netlist and SPEF, passed. A flow change that removes
load-less buffers after stitching was built in a scratch folder: it
removed the four, but the relaid top read -7 ps of hold at the fast corner
by the flow's extraction, so it was not carried to sign-off in this
session and the layout of record is this one. A second attempt removed the
four in the ECO stage on the routed top, which kept the rest of the layout
and its timing as they were (+0.871 ns by the flow's extraction), but flat
timing then found three more load-less buffers, max_length7341, wire7336 and
wire7346, that had fed the four. The removal has to repeat until no such
buffer is left; that and the whole top run it needs (about 65 minutes, 50
of them DRC) did not fit this session, so neither change is committed.

The top's own tree spreads 0.418 ns, over the plan's budget of 0.25 ns for
that part; the flat skew over all sinks, which is the requirement, is
0.548 ns against 0.8 ns.
