======================================================
t06: the top with registers at the profile SRAM pins
======================================================

Run
===

``make build/aggregator/6_final.gds`` with the slice of s06 and the flow of
commit 049f311 changed as follows (both changes are in the commit that adds
this record): TopMetal1 is blocked over the profile SRAMs again, and builder
clock nets with sinks across a profile SRAM from their driver get a buffer
for those sinks. Then ``signoff run signoff/aggregator.toml --only
slack,clocks,electrical,crossings,equiv``.

A first attempt with TopMetal1 open over the profile SRAMs was stopped in
detailed route: ten passes stayed at 351 violations, 302 of them spacing and
shorts on TopMetal1. The flow went back to the blockage and split the clock
nets instead.

Result
======

::

    clock slew, typ         66.1 ps at ring_data[7]_reg/CLK (t04: 206.8 ps; limit 150)
    electrical slew, slow   0.233 ns at u_profile0 A_ADDR[6] (t04: 0.750 ns; limit 0.595)
    setup, func, slow       -0.0125 ns, u_crossbar.valid[2]_reg/Q to results[106]_reg/D, 1 of 3546 endpoints
    hold, func, fast        +0.027 ns
    crossings, equiv        pass

Both slew items of t04 are mended: 278 registers stand at the profile SRAM
pins, and 13 clock nets were split. The pending rows for them no longer
match a failure.

Diagnosis
=========

The one setup miss crosses the hub on several long wires behind drive-1
cells. The flow's own extraction read the same path at +0.441 ns: sign-off
sets larger via resistances and scales capacitance by 1.12 at the slow
corner, and the gap on this path is about 0.45 ns. The fix is a scripted
ECO on the routed top (``flow/aggregator/eco.tcl``): every path within
0.7 ns by the flow's extraction has its drivers that slew past 0.25 ns
raised one drive strength, and the touched nets are routed again. On this
layout it raised seven cells and took the path from +0.441 to +0.871 ns by
the flow's extraction, with 0 routing violations and no antenna violation.
