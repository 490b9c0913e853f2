===========================================
t02: top detailed route over profile SRAMs
===========================================

Run
===

Detailed route of the top after t01, first with the slice's placed abstract
and then with the routed one.

What the tools said
===================

The first detailed route stalled near 530 violations after ten rounds, about
40 fewer each round::

    Viol/Layer      Metal2 Metal4   Via4 Metal5 To..l1
    Cut Spacing          0      0     26      0      0
    Metal Spacing        1     94      0     59     69
    Short                0    211      0    202     46

Diagnosis
=========

Every marker lay over the east profile SRAM, between x 2400 and 2600 um, on
wires such as ``u_crossbar.data[75]`` shorted to VDD and VSS. Nets that reach
both east slices cross the spine there, and their straight path runs over
the SRAM. Its Metal4 is supply pins and obstructions with gaps of a few
microns, and its Metal5 carries the SRAM stripes, all of which global
routing counted as free tracks.

A blockage on Metal4 alone moved the wires to TopMetal1 beside the straps,
and the next run stalled at 520 violations. With Metal4, Metal5 and TopMetal1
all blocked over both profile SRAMs, the crossing nets go round through the
hub and beside the SRAMs.

Fix
===

``flow/aggregator/pdn.tcl`` places the three blockages after the grid.

Figures
=======

=================================== ============== ============== =============
Figure                              No blockage    Metal4 only    Three layers
=================================== ============== ============== =============
global route overflow               0              0              0
TopMetal1 usage at global route     2.9%           3.1%           0.9%
violations after round 3            744            560            0
setup at global route, slow         +1.96 ns       +1.37 ns       +0.79 ns
=================================== ============== ============== =============
