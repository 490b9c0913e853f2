=========================================
s02: first routed slice and its sign-off
=========================================

Run
===

The slice from the clock tree through global route, detailed route, fill and
GDS, on the placed database of commit 9c12b11 before scan stitching. Global
route used adjustments of 0.65 on Metal2, 0.50 on Metal3 and 0.15 above.

Figures
=======

=================================== ===================================
Figure                              Value
=================================== ===================================
global route overflow               0 on every layer
Metal2 and Metal3 usage             42.6% and 39.4%
setup slack at global route, slow   -0.172 ns before repair, +0.021 after
antenna violations at global route  14, then 0 after 36 diodes
detailed route violations           3,996, 745, 611, 3, then 0
detailed route time                 19 minutes on 8 threads
setup slack, extracted, slow        +0.175 ns
hold slack, extracted               +0.036 ns slow, +0.012 ns fast
clk insertion, extracted, slow      1.275 to 1.457 ns, skew 0.182 ns
cell area                           352,636 um2, hold buffers 1.9%
=================================== ===================================

What sign-off said
==================

``signoff run signoff/channel_slice.toml --only timing,layout`` passed
placement, antenna, grid, routing, macros, clocks, constrained, exceptions and
sdc, and failed two groups::

    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst bank[3].u_delay_bank.u_sram/A_DOUT[27] 71.46 fF (at most 64)
    fail setup/shift/slow_1p08V_125C: -9.9877 ns (at least 0), slice_id[1] to ring_slice_id[1]_reg/D

Diagnosis
=========

Sign-off takes the slow corner with the nominal capacitance times 1.12. The
flow repaired capacitance at global route with a margin of 10%, which left
three bank outputs just over the macro's 64 fF limit.

The shift failure is in the constraints. In shift both clocks run at 40 ns,
so the input budget of ``slice_id`` grows to 16 ns, while the crossing bound
from ``clk`` to ``ring_clk`` stays at 8.68 ns. No layout can meet it.

Fix
===

``repair_design`` at global route now runs with slew and capacitance margins
of 20%. The shift path goes to the constraints' owner.
