=====================================================
s15: the slice with its margins back
=====================================================

Run
===

``signoff run -j 4 --record`` on the slice of commit cc3c09f, started by
``make signoff SIGNOFF_FLAGS=--record``, whose top stopped in its global
route stage (the detailed placer crashed in ``pointOffMacro`` when the
balance on the global routes inserted its first buffer; commit 9351e7a sets
the placer up first). The electrical repair at placement had its margins of
10% again, and the balance on the global routes delayed no subtree of the
slice.

Result
======

::

    FAIL  electrical   17 of 19 items passed, 175 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst bank[2].u_delay_bank.u_sram/A_DIN[26] 0.6058 ns (at most 0.5952)
    SIGNOFF FAIL channel_slice (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Cause and fix
=============

The same pin had failed in s14 without the margins, and had passed in s13
with them: it is marginal in either layout, and the margins were not its
cause. The net runs from an ``sg13g2_buf_2`` of timing-driven placement
about 540 um to the SRAM pin and on to another buffer. The flow's estimates
read its slew low: 0.465 ns on the placement estimate and 0.27 ns on the
global routes, against 0.546 ns by the flow's extraction of the routed
slice and 0.606 ns in sign-off. Repair at placement holds the SRAM's limit
of 0.595 ns less 10%, and repair at global route the limit less 20% on the
routes' estimate, so neither acted. Placement now puts an ``sg13g2_buf_2``
beside every macro input other than a clock whose estimated slew passes
0.40 ns (commit 7b22782). On the placement of this slice that buffers 16
bank inputs; on the top's placement of t13 it would buffer no pin of the
profile SRAMs, whose worst data input read 0.397 ns.
