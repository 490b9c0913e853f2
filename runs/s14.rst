=====================================================
s14: the slice without electrical repair margins
=====================================================

Run
===

``make signoff SIGNOFF_FLAGS=--record`` on commit 3f7d532, in the build
folder of t13. The commit balances the clock trees again on the global
routes, raises the top's slow clock drivers in its ECO, and ran the
electrical repair at placement without its margins of 10%, since those had
made 77 buffers at the top that the same repair without them did not.

Result
======

The slice::

    FAIL  electrical   17 of 19 items passed, 171 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst bank[2].u_delay_bank.u_sram/A_DIN[26] 0.6392 ns (at most 0.5952)
    SIGNOFF FAIL channel_slice (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The top's first global route stopped on a clock net::

    [ERROR GRT-0183] Net clknet_3_6__leaf_u_accumulator1.result_clk: heap underflow during 3D maze routing.

Both came with the placement that the repair without margins left; the
slice of s13, with them, passed its electrical items, and the top of t13
routed. Commit cc3c09f restores the margins, and the top's run was stopped
without a result. The balance on the global routes delayed no subtree of the
slice.
