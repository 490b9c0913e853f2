=====================================
Release 1.0: runs s09 and t09
=====================================

Run
===

Release 1.0 is commit 4f2043e. Its build folder started empty, and make
built both levels in it with the flow of commit cb81a88 for runs s08 and t08.
No stage input changed after cb81a88, so make rebuilt no stage for the
release. On 4f2043e::

    make signoff SIGNOFF_FLAGS=--release
    make views

``make signoff`` ran ``signoff run --release`` on the slice and then on the
top, which compares every figure with ``runs/signoff.csv`` as written by s08
and t08, and then every project check of ``SIGNOFF_SCRIPTS``. The whole
target took 30 minutes. A first release run on commit d756446 passed in the
same way; the two commits after it added the clock report in ``shift`` mode
and documents only.

Result
======

The tool's verdicts::

    SIGNOFF PASS channel_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aggregator: 31 passed; not applicable: frozen, rebuilt, faults

Both ``record`` checks passed (20 of 20 figures within their tolerance of
the record). At a release the command leaves out the kit's extra DRC rules
for a block of over 10,000 cells::

    PASS  drc          3 of 3 items passed, 822 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The full deck, extra rules included, passed on the same layouts in s08 and
t08. The figures are those of s08 and t08:

=============================== ============== ==============
Figure                          Slice (s09)    Top (t09)
=============================== ============== ==============
Setup, slow                     +0.328 ns      +0.312 ns
Hold, fast                      +0.006 ns      +0.046 ns
Clock-path slew, typ            62.6 ps        62.3 ps
Static IR drop                  0.056%         0.079%
Power, workload                 15.76 mW       79.75 mW
Cell area                       360,926 um2    223,449 um2
Die area                        1,157,181 um2  6,805,393 um2
=============================== ============== ==============

Project checks on the same data, each with no failure::

    flat timing   setup func slow +0.312 ns, hold func fast +0.010 ns,
                  every driver annotated, every boundary item met, both modes
    clock report  func and shift: insertion 3.855 ns slow and 1.733 ns fast,
                  skew 0.535 ns slow and 0.234 ns fast, 18 of 18 SRAM clock pins
    cell counts   105,030 standard cells in the top and the four slices
    hold buffers  top 2.77 %, slice 1.94 %
    channels      40.32 um
    TopMetal2     91 lines, none wider than 5 um
    clock slew    no clock-path transition over the SDC's limits

``make views`` then wrote the hand-off views under ``build/views/`` (3 minutes).
The abstract's read-back check passed its seven items. The timing models'
accuracy against flat timing is given in the integration datasheet, section
11.2. ``doc/clock_report.rst`` was generated from this run's clock reports by
``tools/clock_report_doc.sh t09``.

Fresh clone
===========

A fresh clone of 4f2043e, built as the README gives it with an empty
``HOME``, passed ``make ci`` (6 passed, 0 failed) and built both levels with
``make gds`` in 47 minutes. Its routed and final databases of both levels are
byte-identical to those of the release build. A clean clone of the release
documents' commit (97f73f0) passed ``.ci/run`` in 9 minutes.

Not run
=======

The kit's extra DRC rules at the release (they ran in s08 and t08), and metal
density, which the command does not check at either level. The fresh clone
was not taken through ``make signoff`` and ``make views``; its databases are
those that the release runs judged.
