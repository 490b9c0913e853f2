=====================================
Release 1.1: runs s18 and t18
=====================================

Run
===

Release 1.1 is commit fbb3b91. It cuts the block's workload power and its
cell count with the function, latency, outline, pins and macro places of
release 1.0.1 and the locked bench unchanged. Its build folder started
empty at commit 7b22782; make brought it up to date at each later commit,
and the runs s17 and t17 (``make signoff SIGNOFF_FLAGS=--record``) were made
on commit e797cac. Commits a8c4c19 and fbb3b91 changed the recorded figures,
the documents and ``tools/``, and no input of a stage or a view, so make
rebuilt nothing, and on fbb3b91::

    make views
    make signoff SIGNOFF_FLAGS=--release

``make views`` ran on a8c4c19, whose view inputs are those of fbb3b91.
``make signoff`` ran ``signoff run --release`` on the slice and then on the
top, comparing every figure with ``runs/signoff.csv`` as s17 and t17 wrote
it, and then every project check of ``SIGNOFF_SCRIPTS``.

Result
======

The tool's verdicts::

    SIGNOFF PASS channel_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aggregator: 31 passed; not applicable: frozen, rebuilt, faults

Both ``record`` checks passed (20 of 20 figures within their tolerance of
the record). At a release the command leaves out the kit's extra DRC rules
for a block of over 10,000 cells::

    PASS  drc          3 of 3 items passed, 264 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The full deck, extra rules included, passed on the same layouts in s17 and
t17. The figures are those of s17 and t17 (``runs/t17.rst``).

The project checks gave the figures of t17 on the same data, and one of
them failed, so ``make signoff`` ended with an error::

    flat timing    setup func slow +0.763 ns, hold func slow +0.019 ns, func fast +0.021 ns,
                   every boundary item met, both modes
    clock report   insertion 4.649 ns slow; skew 0.743 ns slow and 0.378 ns fast
    cell counts    88,090 standard cells in the top and the four slices
    hold buffers   top 6.12 %, slice 2.18 %
    channels       40.32 um
    TopMetal2      91 lines, none wider than 5 um
    clock slew     FAIL clock slew aggregator func slow: 18797 clock pins, worst 0.307 ns
                   at clkspan_67814118/A, 5 over the limit of 0.230 ns (shift alike)
    antenna strict PASS antenna_strict aggregator: no gate over the limit in 31 rules

``doc/clock_report.rst`` was generated from the clock reports of t17 by
``tools/clock_report_doc.sh t17``; the release run's reports give the same
figures.

Views
=====

Every arc of both levels' models was timed again against flat timing of the
hand-off netlists and parasitics, at the three corners in both modes::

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
105,019. Release 1.1 is runs s17 and t17.

Power on the workload at the typical corner, in mW (plan, section 10.2):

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
Standard cells                      105,018  88,090
Logic, no buffers or inverters      53,936   51,531
Flops                               10,863   10,863
Clock gates                         100      168
Tie cells                           13,057   2,472
Buffers and inverters of synthesis  8,534    8,271
Repair and timing buffers           12,300   7,692
Clock tree cells                    3,297    3,775
Hold buffers and delay cells        2,089    2,476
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
Clock tree                                      722      764      409      731
Hold repair at the clock tree stage             423      413      365      377
Hold repair at global route                     6        15       8        93
Hold repair in the top's ECO                    -        -        0        294
Wire length and slew repair after global route  833      0        1,986    1,098
Setup repair after global route                 3        0        0        0
Total                                           5,566    4,770    4,798    3,976
=============================================== ======== ======== ======== ========

Timing and clocks:

=============================================== ================== ==================
Figure                                          Release 1.0.1      Release 1.1
=============================================== ================== ==================
Setup and hold, slice                           +0.314, +0.009 ns  +0.268, +0.016 ns
Setup and hold, top, slice by its model         +0.417, +0.032 ns  +0.823, +0.019 ns
Flat setup and hold                             +0.417, +0.012 ns  +0.763, +0.019 ns
Flat insertion, slow and fast                   3.762, 1.654 ns    4.649, 2.059 ns
Flat skew, slow and fast                        0.623, 0.244 ns    0.743, 0.378 ns
Top's own tree, skew at slow                    0.347 ns           0.743 ns
Each slice's tree, skew at slow                 0.28 ns            0.378 ns
Hold buffers, slice and top                     1.94%, 2.78%       2.18%, 6.12%
Clock-path slew, typ, slice and top             62.2, 93.5 ps      62.0, 96.2 ps
Clock-path transition limit in the SDCs         none               0.23 ns
Worst clock-path slew at slow, slice and top    not judged         0.125, 0.307 ns
Clock pins over 0.23 ns at slow, top            not judged         5
Clock gates, slice and top                      25, 0              36, 24
Model error, worst arc                          -0.1 ps            -0.1 ps
=============================================== ================== ==================

Fresh clone
===========

A fresh clone of fbb3b91, with an empty ``HOME``, passed ``.ci/run``, which
runs ``make ci`` as the README gives it (6 passed, 0 failed, 5 minutes).
Nothing else was run from it: it was not taken to GDS, through
``make signoff`` or through ``make views``, so the release's layouts are
those of the build folder named above.

Not run
=======

The kit's extra DRC rules at the release (they ran in s17 and t17), and
metal density, which the command does not check at either level. The
strict antenna check ran on the merged top, which holds the slices; it was
not run on the slice's layout alone. The signal wire length by layer was
not measured for this release.

Open
====

``make clock-slew`` fails at the top: 5 clock pins over 0.23 ns at the slow
corner, the worst 0.307 ns, so ``make signoff`` ends with an error on that
check alone. The trees' part budgets of 0.25 ns are not met (top 0.743 ns,
slice 0.378 ns); the flat skew meets its target. The README gives both, with
the three methods tried for the first.
