=====================================================
Release 1.3: runs s33, t31, s34 and t32
=====================================================

Run
===

Release 1.3 is the next base layout of the block. It builds the function of
release 1.2 from its own RTL, on the same outline, pins, floorplan, clocks,
limits and targets, with spare cells at both levels and a build that gives
the same databases every time.

The build folder started empty, and on commit 5334189::

    make signoff SIGNOFF_FLAGS=--record
    make views
    make signoff SIGNOFF_FLAGS=--release

A second build of the same commit ran beside it in another empty folder
(``make gds``, the sign-off command's extraction of both levels and ``make
views``), so that every result of the two could be compared.

Fold
====

``rtl/``, ``tb/`` and ``model/`` hold release 1.1's sources with release
1.2's three patches applied, as the lock now holds them. The patches, the
``aggregator_eco`` configuration and its make stages left main's build and
CI, and ``runs/signoff.csv`` lost the figures of ``aggregator_eco``, which
stay in git at f77047c and in ``runs/release-1.2.rst``. The top's bench
takes the two runs that release 1.2 added (``saturation`` and the marker
run with ``bank_fault_set=00010000`` in slice 2). On the folded sources the
top's mutants were caught 30 of 30 and 20 of 20 in control, as with the
release 1.2 bench, and the slice's 29 of 30 and 19 of 20, with the same two
survivors as before (README). Coverage is 100% of lines and branches at
both levels.

Spares
======

Each level holds groups of one 22-cell mix (plan section 6.5): 18 groups
(396 cells) in a slice and 9 groups (198 cells) at the top. The groups are
made after scan stitching by ``flow/spares.tcl`` (stage ``4_2_spares``) at
the register centres of the units that the level's settings name, and the
detailed placer makes room for them. Their inputs go to the shared tie-low
cells and their outputs stay open. The picture below shows the top with its nine groups marked
(``doc/images/aggregator_spares.png``; the slice's is
``doc/images/channel_slice_spares.png``).

.. image:: ../doc/images/aggregator_spares.png
   :width: 600

The project checks of run t31 read the spares as below::

    PASS spare groups channel_slice: 18 groups, 54 placed spare flops, groups without a flop: none
    PASS spare reach channel_slice: worst 189.9 um from bank\[0\].u_delay_bank.read_data\[0\]_reg to spare_banks1_0, 0 of 2348 registers over 250.0 um
    PASS spare groups aggregator: 9 groups, 27 placed spare flops, groups without a flop: none
    PASS spare reach aggregator: worst 320.4 um from ring_data\[0\]_reg to spare_hub1_2, 0 of 1474 registers over 350.0 um
    PASS spare leakage aggregator with slices: 2425 spares, 428.849 nW, slice figures missing, failed or older than their database: none

Each slice holds 396 spare cells and 141 tie cells that drive spare pins
alone, and the top 198 and 79, so the block holds 1,782 spares and 643 such
tie cells. The spares' leakage is 0.43 uW of the block's 58.04 mW. The
groups' places are in ``doc/spare_table.rst``.

Repeatability
=============

Every thread count is fixed in the Makefile and written into each stage's
stamp (plan section 12): one thread for the physical stages, eight for
detailed routing, four for synthesis and the views. Pairs of builds of one
commit, each from an empty build folder and side by side, were compared by
``tools/build_hashes.py --compare``:

=========== ==================================================================
Commit      Result of the pair
=========== ==================================================================
11a333e     everything equal but both levels' global route databases
            (global route on eight threads)
42ad594     the same, with the antenna repair on one thread
9f740b3     the slice equal at every stage, its global route included
            (whole stage on one thread); the top stopped at global route
0b97b4f     the top differs from its clock tree stage on: the mirroring that
            ended the stage gave 3,254 and 3,253 cells on one thread
673a9cd     79 of 80 items equal, every view included; the top's global
            route database differs (``runs/hashes-673a9cd.txt``)
8d33682     the first release build: the same, 6_2 of the top alone differs
            (``runs/hashes-8d33682.txt``)
5334189     the release commit: every item equal, 80 of 80
            (``runs/hashes-5334189.txt``)
=========== ==================================================================

In the pairs of 673a9cd and 8d33682 the database that differed held the
same placement, routing guides and preferred access points in both builds.
Its only difference was the access pattern index of the 27 antenna diodes
that the top's global route stage inserts, whose two patterns (R0 and MX)
were numbered in either order, even on one thread. Commit 5334189 ends the
stage with a full ``pin_access`` pass, which numbers every pin's patterns
afresh; it costs 3.0 minutes in the slice and 1.8 at the top. The pass
changes the global route databases of both levels but not the layout: the
final DEF files of 5334189 equal those of 8d33682 at both levels, and so
do the netlists, the slice abstract, both GDS files (header dates aside)
and every view: of the 80 items, only the nine databases from global route
on differ from the builds of 8d33682. Every sign-off figure and project
check figure of runs s33 and t31 equals those of s31 and t29.


Runs that led here
==================

The first builds with spares failed in ways that the final commit mends.
Each mend is in the commit named, and the run table gives every run.

=========== ========= ================================================================
Run         Commit    Finding and mend
=========== ========= ================================================================
s26, t25    2c9d0fd   The slice missed hold at a bank data input by 0.001 ns
                      (``bank[1].u_delay_bank.u_sram/A_DIN[7]``), whose routed wire
                      took 0.048 ns of the 0.051 ns left at global route. The top's
                      spare tie net ``net2014`` extracted with two pins unreached,
                      although LVS passed, so sign-off's parasitics failed. The flat
                      skew was 1.188 ns, because ``u_profile0``'s clock had joined a
                      leaf net that also drove a clock gate, 0.87 ns early.
s27         2c9d0fd+  A hold margin of 0.08 ns on every slice endpoint put two delay
                      cells on ``scan_in[0]`` and failed its setup by 0.052 ns. The
                      margin went back to 0.05 ns, and hold repair at global route
                      reads 0.08 ns of uncertainty at the banks' clock pins alone
                      (42ad594). Nets that extract open are routed again (611b904).
s28, t26    9f740b3   The slice passed, and its databases were equal in both builds.
                      The top's global router stopped with GRT-0183 in 3D maze
                      routing on ``_2093_``, a net across the east profile SRAM,
                      once the SRAM clock fix had moved the top's cells. A seeded
                      net order routed it without overflow (0b97b4f).
s29, t27    0b97b4f   Both levels routed. The top failed ``electrical`` on one
                      placement buffer at 302.5 fF against 300 fF, which the flow's
                      extraction read at 0.270 pF; every project check passed (flat
                      skew 0.593 ns). The mirroring at the end of the top's clock
                      tree stage gave 3,254 and 3,253 cells in the two builds, at
                      one thread, and was removed (673a9cd). The ECO stage now
                      raises every driver over 0.26 pF (4b4a94c).
s31, t29,   8d33682   The first release build. Record and release runs gave SIGNOFF
s32, t30              PASS at both levels, and every project check passed, but the
                      second build's top global route database differed
                      (``runs/hashes-8d33682.txt``). A full pin access pass now
                      ends the stage (5334189), and the release was built again.
=========== ========= ================================================================


Result
======

The tool's verdicts in the record run and in the release run::

    SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS aggregator: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS channel_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aggregator: 31 passed; not applicable: frozen, rebuilt, faults

In the release run both ``record`` checks passed (20 of 20 figures). The
slice's release DRC left out the kit's extra rules, as the command does for
a release of over 10,000 cells; the full deck passed in s33. Every project
check passed in the record run::

    flat timing    setup func slow +0.392 ns, hold func fast +0.014 ns, every boundary item met, both modes
    clock report   insertion 4.749 ns slow and 2.022 ns fast; skew 0.590 ns slow and 0.247 ns fast
    cell counts    88,311 standard cells of the function, 1,782 spare cells, 643 tie cells of spares
    hold buffers   top 5.97 %, slice 2.24 % of the function's area
    spare reach    slice 189.9 um (limit 250), top 320.4 um (limit 350)
    channels       plain channels 40.32 um
    TopMetal2      91 lines, none wider than 5 um
    clock slew     top 0.194 ns at the slow corner, slice 0.144 ns, limit 0.23 ns
    antenna strict no gate over the limit in 31 rules
    scan flush     every chain of both levels, 3,459 flops in the top's chain 0

``make views`` gave every model arc within 0.1 ps of flat timing on the
optimistic side (4,476 top arcs, 3,936 slice arcs), and both LEF checks
passed. The release run ran every project check again on the same
layout, and every one passed with the same figures (``make signoff``
ended with status 0).

Figures
=======

The figures of the release build against release 1.2 are given below.

=========================================== ============== ==============
Figure                                      1.2 (s24, e03) 1.3 (s33, t31)
=========================================== ============== ==============
Top setup, slice by its model               +0.507 ns      +0.392 ns
Top hold                                    +0.027 ns      +0.020 ns
Slice setup                                 +0.268 ns      +0.256 ns
Slice hold                                  +0.016 ns      +0.011 ns
Flat setup, slow corner                     +0.507 ns      +0.392 ns
Flat hold, fast corner                      +0.029 ns      +0.014 ns
Flat insertion, slow corner                 4.979 ns       4.749 ns
Flat skew, slow corner                      0.663 ns       0.590 ns
Top clock-path slew, constraints            0.204 ns       0.194 ns
Hold buffers, top / slice                   5.31 / 2.18 %  5.97 / 2.24 %
Workload power                              58.47 mW       58.04 mW
Static IR drop, top / slice                 0.050 / 0.048% 0.060 / 0.049%
Standard cells as placed, function          88,140         88,311
Spare cells / tie cells of spares           0 / 0          1,782 / 643
Top cell area (sign-off)                    186,870 um2    191,969 um2
Top wire length                             1.310 m        1.291 m
=========================================== ============== ==============

The top's setup margin fell by 0.115 ns and its paths differ from release
1.2's, since the top was built again from its RTL rather than patched, and
its worst path is a different one. The top holds 698 hold cells, 27 of them
from its ECO stage, and stays under the 10% limit.

Open and unchecked
==================

- The repeatability was shown by one pair of builds per commit. A step that
  varies rarely, as the mirroring did in one of its first three pairs, can
  still be hidden.
- The top's spare reach is 350 um, not 250 um (plan section 6.5).
- The smallest hold margins are thin: +0.011 ns in the slice, +0.014 ns
  flat.
- ``tb/pending`` lists four bench findings that need a bench change; the
  release runs of 5334189 ran with these rows.
- The tree part budgets (top tree 0.563 ns, slice tree 0.380 ns against
  0.25 ns), the block size against the estimate of 80,000 cells, scalar
  model arcs and metal density stay open as in release 1.2. The buffer
  cause and power tables of the plan (sections 6.4 and 10.2) were measured
  again on this build, and the clock gates' load shares (section 10.1) on
  this release's RTL.
- No functional change was made with the spares, so their use by a metal
  ECO is untried.
