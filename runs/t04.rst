=====================================
t04: top with long wires split
=====================================

Run
===

The top chain through ``make`` as in t03, with global route splitting every
wire longer than 400 um.

Figures
=======

=================================== ============== ==============
Figure                              t03            t04
=================================== ============== ==============
wire buffers at global route        121            1,823
setup at global route, slow         +0.226 ns      +1.436 ns
detailed route violations           0              0
antenna violations                  0              0
setup, extracted, slow              -0.987 ns      +1.174 ns
hold, extracted, slow and fast      +0.080, 0.039  +0.088, 0.039
cell area                           191,753 um2    219,542 um2
=================================== ============== ==============

Clock tree with extracted parasitics, slow corner:

=================================== ===================================
Sinks                               Arrival
=================================== ===================================
slice clock pins, west              2.221 and 2.224 ns
slice clock pins, east              2.329 and 2.331 ns
slice tree from the pin, view       0.940 to 1.124 ns
top flops                           3.237 to 3.473 ns, mean 3.338 ns
profile SRAM clock pins             3.337 and 3.353 ns
ring_clk registers                  1.033 to 1.339 ns
=================================== ===================================

The east slice pins come 0.11 ns after the west ones once extracted,
against 0.03 ns at placement, since the east branch routes round the east
SRAM's blockage. The top flops sit within 0.08 ns of the mean of the slice
registers.

What sign-off said
==================

``--only timing,layout`` now passes slack at every mode and corner, with
placement, antenna, grid, parasitics, corners, routing, macros, power,
constrained, exceptions and sdc. Two groups fail::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_profile1.u_macro/A_DIN[40] 0.7501 ns (at most 0.5952)
    fail slew/func/typ_1p20V_25C: 206.84 ps (at most 150), ring_data[4]_reg/CLK; 4 of 1471 pins over

Diagnosis
=========

Both come from the blockages over the profile SRAMs. The clock net of
``ring_data[4]_reg`` is driven by ``clkbuf_3_2_0_ring_clk_regs`` at
y = 849 um, below the west SRAM, and its loads stand at y = 1,130 um, above
it. The tree builder placed the buffer without knowing that the net must go
round the SRAM. The three SRAM data inputs are fed across the same kind of
detour.

Open
====

Placement does not know the blockages, so it keeps putting logic of one
net on both sides of a profile SRAM. Either the placer is kept from doing
that, for example by soft blockages or regions that hold each SRAM's logic
in the strip at its pin edge, or TopMetal1 is opened again over the SRAMs
for the wires that cross them.

GDS
===

Streamed through ``make`` from the project's root, the top's GDS first came
out with the south and east slices turned about the wrong origin::

    Warning: Macro not found in LEF file: channel_slice - creating dummy macro

KLayout reads relative LEF paths from the DEF's folder, so with ``BUILD``
left at ``build`` it missed the slice abstract and drew an empty outline in
its place. ``flow/stream.py`` now makes every LEF path absolute and stops
when a LEF is missing. The four slices then stand at their floorplan
places and orientations, and the picture in ``doc/images`` was made again.
