=====================================
Release 1.1: runs s21 and t21
=====================================

Run
===

Release 1.1 is commit 446b4e0. It cuts the block's workload power and its
cell count with the function, latency, outline, pins and macro places of
release 1.0.1 and the locked bench unchanged.

Its build folder started empty at commit cb22393; make brought it up to
date at each later commit. Runs s20 and t20 (``make signoff
SIGNOFF_FLAGS=--record``) and ``make views`` were made on commit ef1c610.
Commit 446b4e0 changed the recorded figures (as t20 wrote them), the
documents and the layout picture, and no input of a stage or a view, so
make rebuilt nothing, and on 446b4e0::

    make signoff SIGNOFF_FLAGS=--release

``make signoff`` ran ``signoff run --release`` on the slice and then on the
top, comparing every figure with ``runs/signoff.csv`` as t20 wrote it, and
then every project check of ``SIGNOFF_SCRIPTS``.

The record, the views and the release also ran on the release commit
alone, from an empty build folder (runs s22, t22, s23 and t23, "Clean
build" below).

The first cut of release 1.1, commit fbb3b91 (runs s17 and t17, released
as s18 and t18), failed the project's clock-slew check at the top: 5 clock
pins over 0.23 ns at the slow corner, the worst 0.307 ns. Runs t19 and t20
record the repeaters round the profile SRAMs, the ring clock's port
buffers and balance, and the diodes beside gates that a slice drives,
which mended it and the two misses that the first fix showed
(``runs/t19.rst``, ``runs/t20.rst``).

Result
======

The tool's verdicts::

    SIGNOFF PASS channel_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aggregator: 31 passed; not applicable: frozen, rebuilt, faults

Both ``record`` checks passed (20 of 20 figures within their tolerance of
the record). At a release the command leaves out the kit's extra DRC rules
for a block of over 10,000 cells::

    PASS  drc          3 of 3 items passed, 313 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The full deck, extra rules included, passed on the same layouts in s20 and
t20. The figures are those of s20 and t20 (``runs/t20.rst``).

Every project check passed, with the figures of t20 on the same data, and
``make signoff`` ended without an error::

    flat timing    setup func slow +0.309 ns, hold func slow +0.043 ns, func fast +0.015 ns,
                   every boundary item met, both modes
    clock report   insertion 4.780 ns slow and 2.052 ns fast; skew 0.598 ns slow
                   and 0.256 ns fast
    cell counts    88,067 standard cells in the top and the four slices
    hold buffers   top 5.37 %, slice 2.18 %
    channels       40.32 um (2 plain channels)
    TopMetal2      91 lines, none wider than 5 um
    clock slew     PASS at both levels, every corner and mode; worst 0.194 ns at
                   u_slice2/clkbuf_0_ring_clk/A (top, slow), slice 0.125 ns
    antenna strict PASS antenna_strict aggregator: no gate over the limit in 31 rules

``doc/clock_report.rst`` was generated from the clock reports of t20 by
``tools/clock_report_doc.sh t20``; the release run's reports give the same
figures.

Views
=====

Every arc of both levels' models was timed again against flat timing of the
hand-off netlists and parasitics, at the three corners in both modes
(``make views`` on ef1c610)::

    All arcs: 3936, worst -0.0001, best +0.0011, optimistic by more than 5 ps: 0
    PASS channel_slice: every arc within 5 ps of flat timing or pessimistic
    All arcs: 4476, worst -0.0001, best +0.0011, optimistic by more than 5 ps: 0
    PASS aggregator: every arc within 5 ps of flat timing or pessimistic

The layout sources of the merged top hold no shared name, and both
abstracts passed their read-back check (7 of 7 items each)::

    Names held by two or more sources, standard cells aside                       0
    Names placed through two or more sources, standard cells aside                0
    Cells not drawn from their own source                                         0
    Cells without the block prefix, standard cells and netlist names aside        0

Against release 1.0.1
=====================

Release 1.0.1 is runs s10 and t10 (commit f3a52a4, views of 8cc26f4); its
cells and buffers by cause were counted on a build of 8cc26f4 made on this
machine, which held 105,018 standard cells against the release build's
105,019. Release 1.1 is runs s20 and t20.

Power on the workload at the typical corner, in mW (plan, section 10.2).
The split by group is that of run t17, the first cut of release 1.1; run
t20 changed only the top, whose own cells draw 9.40 mW in t20 against
9.34 mW, and the block 58.36 mW against 58.30 mW:

=================== ======== ======== ======== ======== ======== ========
Group               Slice    Slice    Top own  Top own  Block    Block
                    1.0.1    1.1      1.0.1    1.1      1.0.1    1.1
=================== ======== ======== ======== ======== ======== ========
Clock network       7.27     4.39     8.36     4.39     37.43    21.94
Sequential          6.17     5.71     6.23     3.19     30.92    26.02
Combinational       1.98     1.80     2.03     1.75     9.94     8.95
SRAMs               0.34     0.34     0.01     0.01     1.39     1.39
Total               15.76    12.24    16.63    9.34     79.68    58.30
=================== ======== ======== ======== ======== ======== ========

Cells of the block as placed (plan, section 6.2):

=================================== ======== ========
Kind                                1.0.1    1.1
=================================== ======== ========
Standard cells                      105,018  88,067
Logic, no buffers or inverters      53,936   51,531
Flops                               10,863   10,863
Clock gates                         100      168
Tie cells                           13,057   2,472
Buffers and inverters of synthesis  8,534    8,265
Repair and timing buffers           12,300   7,701
Clock tree cells                    3,297    3,848
Hold buffers and delay cells        2,089    2,377
Port buffers                        842      842
=================================== ======== ========

Buffers by the repair that made them, one slice and the top's own cells
(plan, section 6.4):

=============================================== ======== ======== ======== ========
Cause                                           Slice    Slice    Top      Top
                                                1.0.1    1.1      1.0.1    1.1
=============================================== ======== ======== ======== ========
Synthesis inverters                             1,941    1,948    770      402
Timing-driven global placement                  1,004    976      804      446
Port buffers                                    163      163      190      190
Electrical repair at placement                  471      491      266      345
Clock tree                                      722      764      409      798
Hold repair at the clock tree stage             423      413      365      455
Hold repair at global route                     6        15       8        33
Hold repair in the top's ECO                    -        -        0        177
Wire length and slew repair after global route  833      0        1,986    1,107
Setup repair after global route                 3        0        0        0
Total                                           5,566    4,770    4,798    3,953
=============================================== ======== ======== ======== ========

Timing and clocks:

=============================================== ================== ==================
Figure                                          Release 1.0.1      Release 1.1
=============================================== ================== ==================
Setup and hold, slice                           +0.314, +0.009 ns  +0.268, +0.016 ns
Setup and hold, top, slice by its model         +0.417, +0.032 ns  +0.309, +0.015 ns
Flat setup and hold                             +0.417, +0.012 ns  +0.309, +0.015 ns
Flat insertion, slow and fast                   3.762, 1.654 ns    4.780, 2.052 ns
Flat skew, slow and fast                        0.623, 0.244 ns    0.598, 0.256 ns
Top's own tree, skew at slow                    0.347 ns           0.533 ns
Each slice's tree, skew at slow                 0.28 ns            0.378 ns
Hold buffers, slice and top                     1.94%, 2.78%       2.18%, 5.37%
Clock-path slew, typ, slice and top             62.2, 93.5 ps      62.0, 79.7 ps
Clock-path transition limit in the SDCs         none               0.23 ns
Worst clock-path slew at slow, slice and top    not judged         0.125, 0.194 ns
Clock pins over 0.23 ns at slow, top            not judged         0
Clock gates, slice and top                      25, 0              36, 24
Model error, worst arc                          -0.1 ps            -0.1 ps
=============================================== ================== ==================

Fresh clone
===========

A fresh clone of 446b4e0, with an empty ``HOME``, passed ``.ci/run``, which
runs ``make ci`` as the README gives it (6 passed, 0 failed, 6 minutes).
Nothing else was run from it, so the release's layouts are those of the
build folder named above.

Clean build
===========

In a build folder that started empty, on commit 446b4e0 (worktree of that
commit, nothing else changed)::

    make signoff SIGNOFF_FLAGS=--record
    make views
    make signoff SIGNOFF_FLAGS=--release

The record run (s22, t22) gave ``SIGNOFF PASS`` at both levels (29 and 30
passed) and every project check passed with the figures of s20 and t20;
``--record`` left ``runs/signoff.csv`` unchanged, so the worktree stayed
at 446b4e0 for the views and the release. ``make views`` passed its checks
at both levels (every arc of 3,936 and 4,476 within -0.1 ps to +1.1 ps of
flat timing; no shared layout name). The release run (s23, t23)::

    SIGNOFF PASS channel_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aggregator: 31 passed; not applicable: frozen, rebuilt, faults

with both ``record`` checks at 20 of 20, and every project check passed.
The GDS files of the two builds differ as files; their figures do not.

Not run
=======

The kit's extra DRC rules at the release (they ran in s20 and t20), and
metal density, which the command does not check at either level. The
strict antenna check ran on the merged top, which holds the slices; it was
not run on the slice's layout alone. The signal wire length by layer was
not measured for this release.

Open
====

The trees' part budgets of 0.25 ns are not met (top 0.533 ns, slice
0.378 ns), nor the trunk and H-tree's 2.5 ns of insertion (3.14 to
3.21 ns); the flat skew and insertion meet their targets (plan, section
7.3). The top's setup margin fell from +0.823 ns (t17) to +0.309 ns, on a
path of the top's own logic, for a cause not traced.
