========================================================
s13 and t13: the first layouts of release 1.1, not passed
========================================================

Run
===

``make signoff SIGNOFF_FLAGS=--record`` on commit 9789444, in a build
folder that started empty: both levels to GDS with the gated RTL, the shared
tie cells, the ``sg13g2_buf_8`` trees and the clock-path transition limit of
plan section 7.2, then ``signoff run --record`` on each level and every
project check of ``SIGNOFF_SCRIPTS``.

Result
======

The slice passed; the top and three project checks did not::

    SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  electrical   17 of 19 items passed, 156 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_profile1.u_macro/A_DIN[46] 0.7599 ns (at most 0.5952)
    SIGNOFF FAIL aggregator (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

    FAIL skew func slow: 0.863 ns (3.713 to 4.576 ns), limit 0.8 ns
    FAIL clock slew aggregator func slow: 18725 clock pins, worst 0.311 ns at clkbalance_68374165/A, 13 over the limit of 0.230 ns
    FAIL parasitics channel_slice func slow: 1 unannotated drivers, first scan_mode

Every other figure met its limit. The slice: setup +0.259 ns, hold
+0.019 ns, power 12.251 mW, cell area 320,784 um2. The top: setup
+0.826 ns, hold +0.031 ns, power of the block 58.197 mW. Flat timing: setup
+0.674 ns and hold +0.010 ns in func, every boundary item met. Hold
buffers 2.19% (slice) and 5.47% (top). The strict antenna check passed.

Causes
======

Skew. The flat report put the top's own registers from 3.713 to 4.576 ns,
and each slice's from 3.980 to 4.472 ns. The tree was balanced at the clock
tree stage on the placement estimate, which draws each clock net as a
Steiner tree. Timed by the flow's extraction of the routed top, the latest
register, ``results[40]_reg``, sits behind five span buffers and the result
gate of ``u_accumulator1``, and its branch took 0.35 ns more than the
placement estimate gave; the scaler's lane gates, whose branch runs on
shorter wires, took 0.6 ns less. Global routing read both branches within
0.1 ns of the routed figures, relative to the own tree's root. The tree is
now balanced a second time, on the global routes, before the timing repair
of that stage (``flow/global_route.tcl``).

Clock slew. The pins over 0.23 ns sit on nets that a tree cell drives to
loads far apart: ``clkbuf_leaf_3_clkown_net4075``, an ``sg13g2_buf_8`` with
three loads, slewed 0.249 ns at its own output and 0.280 ns at its far load
by the flow's extraction, against 0.311 ns in sign-off. The slew is the
driver's, not the wire's, so the ECO stage of the top now raises every
clock-network cell whose net slews past 0.20 ns by the flow's extraction one
drive strength.

Electrical. The ECO placed its hold cell for ``u_profile1.u_macro/A_DIN[46]``
at the SRAM's origin, and the legaliser left it far from the pin. Delay
cells now go at their pin.

Parasitics. The slice's ``scan_mode`` port drives no pin inside the slice,
so the sign-off parasitics hold no net for it. The project's check counted
every top-level port without parasitics; it now leaves out an input port
that drives nothing, as it does a dummy load of the tree, and it still fails
on a port with loads whose parasitics are removed (``doc/checks.rst``).

Area
====

The electrical repair at placement ran with margins of 10% on slew and
capacitance. Repeated on the same placement without them, it made 77 fewer
buffers at the top (``tools/buffer_causes.tcl``; 74 of them ``max_cap``
buffers on the parameter bus), and 5 fewer in the slice. The global route
stage repairs every net again on its routes with margins of 20%, so the
margins at placement now are 0. A trial of the slice with margins of 0 gave
setup +0.302 ns and hold +0.021 ns by the flow's extraction, against +0.298
and +0.023 ns with them.
