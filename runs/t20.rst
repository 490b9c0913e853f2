=====================================================
s20 and t20: release 1.1 recorded again
=====================================================

Run
===

``make signoff SIGNOFF_FLAGS=--record`` on commit ef1c610, in the build
folder of s19 and t19, which make brought up to date: the slice's stages
from its global route on (shared scripts had changed), and the top's from
its floorplan on (its settings had changed). The target ran ``signoff run
--record`` on the slice beside the top's layout, then on the top, and then
every project check of ``SIGNOFF_SCRIPTS``.

Against t19, commit ef1c610 balances the ring clock's tree by arrival as
the core clock's is, and gives each top gate that a slice output drives a
diode where the router's cumulative area ratio passes the limit less the
margin (plan section 7.2 and ``flow/macro_antennas.tcl``; ``runs/t19.rst``
gives the two misses).

Result
======

The tool's verdicts::

    SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS aggregator: 30 passed; not applicable: frozen, rebuilt, faults, record

Every project check passed::

    flat timing    setup func slow +0.309 ns, hold func slow +0.043 ns, func fast +0.015 ns,
                   every boundary item met, both modes
    clock report   insertion 4.780 ns slow and 2.052 ns fast; skew 0.598 ns slow
                   and 0.256 ns fast; 18 of 18 SRAM clock pins
    cell counts    88,067 standard cells in the top and the four slices
    hold buffers   top 5.37 %, slice 2.18 %
    channels       40.32 um (2 plain channels)
    TopMetal2      91 lines, none wider than 5 um
    clock slew     PASS at both levels, every corner and mode; the top's worst
                   0.194 ns at u_slice2/clkbuf_0_ring_clk/A (slow), 0.098 ns (fast);
                   the slice 0.125 ns
    antenna strict PASS antenna_strict aggregator: no gate over the limit in 31 rules

``make check-floorplan`` on the same placed levels passed 21 of 21 items.

The slice's figures equal those of s17 and s19 (``--record`` rewrote none
of them). At the top, the clock tree stage placed 20 repeaters round the
profile SRAMs and the global route stage none; the ring clock's balance
delayed its early subtrees in eight rounds at the clock tree stage and
found none to delay on the global routes; the global route stage placed 21
diodes beside macro inputs and beside top gates that a slice drives. The ECO ended at +0.026 ns of hold by the
flow's extraction.

Figures
=======

=============================== ============== ==============
Figure                          Slice (s20)    Top (t20)
=============================== ============== ==============
Setup, slow                     +0.268 ns      +0.309 ns
Hold, fast                      +0.016 ns      +0.015 ns
Clock-path slew, typ            62.0 ps        79.7 ps
Static IR drop                  0.048%         0.061%
Power, workload                 12.24 mW       58.36 mW
Cell area                       320,844 um2    185,640 um2
Die area                        1,157,181 um2  6,805,393 um2
=============================== ============== ==============

Against t17, the first cut of release 1.1: the clock-path slew at the slow
corner fell from 0.307 ns (5 pins over 0.23 ns) to 0.194 ns, the flat skew
from 0.743 ns to 0.598 ns, the flat insertion rose from 4.649 ns to
4.780 ns, the top's setup margin fell from +0.823 ns to +0.309 ns (on the
top's own path from ``u_sequencer.current_reg`` to ``sram_address[7]_reg``;
the cause was not traced), and the block's power rose from 58.30 mW to
58.36 mW.
