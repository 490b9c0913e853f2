=====================================
t08: the top from a clean build
=====================================

Run
===

``make signoff SIGNOFF_FLAGS=--record`` at commit cb81a88, after s08 in the
same clean build. The top was relaid from global placement on, with the
changes below, and then signed off with ``--record``. The project's own
checks ran on the same data.

Cause and fix
=============

Run t07 left four buffers (``wire1870`` to ``wire1873``) driving nothing.
Timing-driven placement had buffered the top's ``scan_in`` nets towards the
slice pins, and stitching moved those pins onto the chains. Flat timing and
the clock report refused the four, since a net without a load has no wire to
annotate. Repair cannot be kept off these nets until they are stitched,
because the chains are ordered by the placement that repair serves. So scan
stitching now removes every cell that drives nothing, and then any cell that
only fed one, until none is left. The next stage and the ECO stage stop on
any that remain (clock tree dummy loads excepted). On the database of t07 the
check stops::

    Load-less cells at 6_final: 4, clock tree dummy loads 26
      drives nothing: wire1870 (sg13g2_buf_8)
    Error: 6_final: 4 cells drive nothing, first wire1870

In this build stitching removed the four, and no other cell was left without
a load. The relaid top missed hold by 7 ps at the fast corner by the flow's
extraction, on scan shift paths between the top's own flops
(``results[12]_reg/SCD``). The ECO stage now also puts a delay cell in front
of every endpoint within 0.04 ns of hold at the fast corner, where setup
leaves room, in the same legalisation and route as its setup repairs::

    ECO: worst setup slack -0.057 ns by the flow's extraction, margin 0.7 ns
    ECO: worst hold slack -0.007 ns by the flow's extraction, margin 0.04 ns
    ECO: 22 paths within the margin, 6 drivers to raise
    ECO: 10 hold endpoints within the margin, 10 delay cells to insert
    ECO: worst setup slack 0.728 ns after the ECO
    ECO: worst hold slack 0.043 ns after the ECO

A first build of this stage started the incremental router after the edits,
so the ten new nets were never routed, and a partial sign-off failed its
parasitics on them (``eco_hold_net0`` and nine more). The router now follows
from before the first edit, and the stage stops on any signal net without a
wire. On the first database that check stops on the ten nets.

Result
======

``SIGNOFF PASS aggregator: 30 passed; not applicable: frozen, rebuilt,
faults, record``, with the slice's run s08 read by ``levels``::

    setup  func slow   +0.312 ns  u_crossbar.valid[0]_reg/Q to results[106]_reg/D
    hold   func fast   +0.046 ns  u_accumulator3.sum_i[8]_reg/Q to u_accumulator2.sum_i[10]_reg/SCD
    clock slew, typ    62.3 ps (limit 150)
    electrical slew    0.235 ns at u_profile0.u_macro/A_ADDR[6] (limit 0.595)
    IR drop            VDD 0.079 %, VSS 0.074 % (limit 1.5 %)
    power              79.8 mW on the workload
    die area           6,805,394 um2 (goal 6,805,400)
    DRC                clean, 3,418 s

Own checks on the same data (``make signoff`` runs them all)::

    flat timing  setup func slow +0.312 ns, hold func fast +0.010 ns,
                 every driver annotated, every boundary item met
    clock report insertion 3.855 ns slow (limit 5.1), skew 0.535 ns (limit 0.8)
                 insertion 1.733 ns fast, skew 0.234 ns
    hold buffers top 2.77 %, slice 1.94 % (limit 10 %)
    channels     40.32 um (limit 50)
    TopMetal2    91 lines, none wider than 5 um

Before and after
================

The figures of t07 and t08 are given below.

=============================== ========== ==========
Figure                          t07        t08
=============================== ========== ==========
Setup, sign-off                 +0.457 ns  +0.312 ns
Hold, sign-off                  +0.027 ns  +0.046 ns
Hold, flat                      +0.010 ns  +0.010 ns
Load-less cells                 4          0
Flat parasitics items           fail       pass
Flat insertion, slow            3.889 ns   3.855 ns
Flat skew, slow                 0.548 ns   0.535 ns
Top's own tree skew, slow       0.418 ns   0.460 ns
=============================== ========== ==========

The flat hold of +0.010 ns is the slice's bank 2 write data in all four
instances. The top's own tree spreads 0.46 ns, over the plan's budget of
0.25 ns for that part, because of the buffers added after the tree for
leaves across a profile SRAM (plan, section 7).
