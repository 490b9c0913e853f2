===================================
t03: first routed top and its GDS
===================================

Run
===

The top chain through ``make`` on the routed slice of s04, with the three
routing blockages of t02 over the profile SRAMs. Global route split only
wires longer than 1,500 um.

Figures
=======

=================================== ===================================
Figure                              Value
=================================== ===================================
trunk                               2,744 um, 12 ``sg13g2_buf_16``
H-tree match                        4 ``sg13g2_buf_2`` on each branch
slice registers, slow, mean         3.655 ns
top flops, slow, mean               3.711 ns
block pin diodes                    619
global route overflow               0 on every layer
setup at global route, slow         +0.226 ns
detailed route violations           0, antennas 0
setup, extracted, slow              -0.987 ns, TNS -28.1 ns
hold, extracted                     +0.080 ns slow, +0.039 ns fast
cell area                           191,753 um2, hold buffers 2.1%
GDS                                 233 cells, none without layout
=================================== ===================================

What sign-off said
==================

``signoff run signoff/aggregator.toml --only timing,layout`` passed
placement, antenna, grid, parasitics, corners, routing, macros, power, ir,
constrained, exceptions and sdc, and failed three groups::

    fail setup/func/slow_1p08V_125C: -1.7108 ns (at least 0), u_crossbar.valid[1]_reg/Q to u_accumulator3.sum_i[15]_reg/D; 65 of 3546 endpoints miss
    fail slew/func/slow_1p08V_125C: 14 pins over; worst _08177_/B1 2.983 ns (at most 2.507)
    fail slew/func/typ_1p20V_25C: 188.81 ps (at most 150), ring_data[4]_reg/CLK; 4 of 1471 pins over

Diagnosis
=========

The failing paths run from ``u_crossbar.valid[1]_reg`` into
``u_accumulator3``. Their cells stand in the strips above and below the east
profile SRAM, and their nets now go round it::

    Global route:  0.094 pF  1.094 ns  _08176_/Y (sg13g2_a22oi_1)
    Extracted:     0.207 pF  2.659 ns  _08176_/Y (sg13g2_a22oi_1)

Global route had estimated half the wire that detailed route laid, so repair
at global route saw no slew or capacitance to mend.

Fix
===

The top's global route now splits every wire longer than 400 um, so the
detours get repeaters whatever their estimate.
