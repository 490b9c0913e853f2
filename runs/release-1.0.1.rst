=====================================
Release 1.0.1: runs s11 and t11
=====================================

Run
===

Release 1.0.1 is commit 8cc26f4. It corrects three hand-off views of release
1.0 with the RTL, constraints and bench unchanged: the timing models, the
antenna figures of the abstracts with the top's diodes that followed from
them, and the cell names of the merged layout. Its build folder started
empty. Make built both levels in it with the flow of commit f3a52a4, and
the steps of ``make signoff SIGNOFF_FLAGS=--record``, each started by hand
with the target's command line, gave runs s10 and t10 on those layouts. Commit bd83a81 then changed only the paths of the strict antenna
check in the Makefile, and 8cc26f4 added the recorded figures. No stage
input changed, so make rebuilt no stage, and on 8cc26f4::

    make views
    make signoff SIGNOFF_FLAGS=--release

``make views`` wrote the hand-off views in 2 minutes. ``make signoff`` ran
``signoff run --release`` on the slice and then on the top, which compares
every figure with ``runs/signoff.csv`` as written by s10 and t10, and then
every project check of ``SIGNOFF_SCRIPTS``.

Result
======

The tool's verdicts::

    SIGNOFF PASS channel_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aggregator: 31 passed; not applicable: frozen, rebuilt, faults

Both ``record`` checks passed (20 of 20 figures within their tolerance of
the record). At a release the command leaves out the kit's extra DRC rules
for a block of over 10,000 cells::

    PASS  drc          3 of 3 items passed, 605 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The full deck, extra rules included, passed on the same layouts in s10 and
t10. The figures are those of s10 and t10:

=============================== ============== ==============
Figure                          Slice (s11)    Top (t11)
=============================== ============== ==============
Setup, slow                     +0.314 ns      +0.417 ns
Hold, fast                      +0.009 ns      +0.032 ns
Clock-path slew, typ            62.2 ps        93.5 ps
Static IR drop                  0.056%         0.083%
Power, workload                 15.76 mW       79.68 mW
Cell area                       360,986 um2    219,722 um2
Die area                        1,157,181 um2  6,805,393 um2
=============================== ============== ==============

Project checks on the same data, each with no failure (``make signoff``
exited 0)::

    flat timing    setup func slow +0.417 ns, hold func fast +0.012 ns,
                   every driver annotated, every boundary item met, both modes
    clock report   func and shift: insertion 3.762 ns slow and 1.654 ns fast,
                   skew 0.623 ns slow and 0.244 ns fast, 18 of 18 SRAM clock pins
    cell counts    105,019 standard cells in the top and the four slices
    hold buffers   top 2.78 %, slice 1.94 %
    channels       40.32 um
    TopMetal2      91 lines, none wider than 5 um
    clock slew     no clock-path transition limit set in either SDC
    antenna strict PASS antenna_strict aggregator: no gate over the limit in 31 rules

``doc/clock_report.rst`` was generated from this run's clock reports by
``tools/clock_report_doc.sh t11``.

Views
=====

Every arc of both levels' models was timed again against flat timing of the
hand-off netlists and parasitics, at the three corners in both modes::

    All arcs: 3936, worst -0.0001, best +0.0011, optimistic by more than 5 ps: 0
    PASS channel_slice: every arc within 5 ps of flat timing or pessimistic
    All arcs: 4476, worst -0.0001, best +0.0011, optimistic by more than 5 ps: 0
    PASS aggregator: every arc within 5 ps of flat timing or pessimistic

The layout sources of both levels hold no shared name::

    Names held by two or more sources, standard cells aside                       0
    Names placed through two or more sources, standard cells aside                0
    Cells not drawn from their own source                                         0
    Cells without the block prefix, standard cells and netlist names aside        0

The abstracts carry the antenna figures of their pins and passed their
read-back check (7 of 7 items each)::

    lef_antenna channel_slice.lef: 120 inputs, ANTENNAGATEAREA 0.1092 to 2.9016 um2, 1 without a figure
    lef_antenna channel_slice.lef: 46 outputs, ANTENNADIFFAREA 0.7086 to 0.7086 um2, 5 without a figure
    lef_antenna aggregator.lef: 47 inputs, ANTENNAGATEAREA 0.1092 to 2.9016 um2, 0 without a figure
    lef_antenna aggregator.lef: 145 outputs, ANTENNADIFFAREA 0.7086 to 0.7086 um2, 0 without a figure

Against release 1.0
===================

The figures below compare release 1.0 (runs s08 and t08, views of 4f2043e)
with release 1.0.1 (runs s10 and t10, views of 8cc26f4).

=============================================== ================== ==================
Figure                                          Release 1.0        Release 1.0.1
=============================================== ================== ==================
Model error, worst input setup or hold, top     -0.254 ns          +0.9 ps
Model error, worst clock-to-output, top         -0.061 ns (hold)   -0.1 ps
Model error, worst arc, slice                   -0.203 ns          -0.1 ps
Model arcs optimistic by over 5 ps or missing   2,256 and 1,804    0 and 0
Antenna diodes, top                             636                27
Antenna diodes, block                           672                107
Strict antenna check, merged top                3 gates over 200   none over 200
Names shared between layout sources, top        72                 0
Setup, top, slice by its model                  +0.312 ns          +0.417 ns
Hold, top, slice by its model                   +0.046 ns          +0.032 ns
Setup and hold, slice                           +0.328, +0.006 ns  +0.314, +0.009 ns
Flat setup and hold                             +0.312, +0.010 ns  +0.417, +0.012 ns
Standard cells, block                           105,030            105,019
Power, workload                                 79.75 mW           79.68 mW
=============================================== ================== ==================

The errors of release 1.0 are those of its models timed by the new check
against the same flat timing at the slow and fast corners, both modes.

Fresh clone
===========

A fresh clone of 8cc26f4, with an empty ``HOME``, passed ``make ci`` as the
README gives it (6 passed, 0 failed, 10 minutes), the floorplan check at
52.8% utilization among its steps. Nothing else was run from it: it was not
taken to GDS, through ``make signoff`` or through ``make views``, so the
release's layouts are those of the build folder named above.

Not run
=======

The kit's extra DRC rules at the release (they ran in s10 and t10), and
metal density, which the command does not check at either level. The strict
antenna check ran on the merged top, which holds the slices; it was not run
on the slice's layout alone.
