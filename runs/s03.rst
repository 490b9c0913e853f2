===========================================
s03: routed slice after scan stitching
===========================================

Run
===

The whole slice chain through ``make``, from synthesis to GDS and the three
timing views, once scan stitching had joined the flow and global route had
its capacitance margin raised to 20%.

Figures
=======

=================================== ===================================
Figure                              Value
=================================== ===================================
global route overflow               0 on every layer
setup slack at global route, slow   -0.172 ns before repair, +0.021 after
detailed route violations           3,959, 795, then 0 after 11 rounds
detailed route time                 10 minutes on 8 threads
setup slack, extracted, slow        +0.166 ns
hold slack, extracted               +0.035 ns slow, +0.013 ns fast
clk insertion, extracted, slow      1.278 to 1.461 ns, skew 0.183 ns
clk insertion from the pin, view    0.940 to 1.124 ns at slow
ring_clk insertion, slow            0.478 to 0.493 ns
cell area                           352,685 um2, hold buffers 1.9%
=================================== ===================================

What sign-off said
==================

``--only timing,layout`` passed placement, antenna, grid, routing, macros,
parasitics, corners, power, ir, clocks, constrained, exceptions and sdc. The
shift-mode setup miss of s02 stands, and two bank outputs were still over::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst bank[3].u_delay_bank.u_sram/A_DOUT[26] 66.25 fF (at most 64)

Diagnosis
=========

The capture registers of bank 3 sit 200 to 300 um west of the pins that
feed them, nearer the datapath than the macro. Repair at global route
buffered ``A_DOUT[26]`` at the register's end of the wire, so the macro pin
still drove almost 300 um. The higher margin did not help, because the global
route estimate of such a wire is lower than its extraction.

Fix
===

``repair_design`` at global route now also splits every wire longer than
200 um (``max_wire_length``). Placing the capture registers under their
macro pins would be the better cure and is left to the placement stage.
