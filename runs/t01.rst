==========================================
t01: top clock trunk, H-tree and own tree
==========================================

Run
===

The first clock tree of the top, on the placed top of commit 35a88f2 with
the slice's placed abstract, followed by a trial global route. It checked the
trunk, the H-tree and the insertion match before the routed slice was ready.

What the tools said
===================

The first attempt built no tree below the tap of the top's own flops::

    [WARNING CTS-0105] Net "clkown_net4987" already has clock buffer clkown4991. Skipping...

After that was mended, the top's flops came out later than the slices'
registers::

    Insertion match: slice tree 1.032 ns, slice registers 3.268 ns, own tree 3.734 ns

Diagnosis
=========

``insert_buffer`` marks its buffers as timing buffers, which the tree builder
takes for a tree that is already built. The tap is now marked as part of the
netlist. ``insert_buffer`` without load pins also appends a number to the
name that it is given, so the flow takes each new buffer from its result.

The top's own flops sit at the west and east edges and at the hub, so the
tree below the tap has 13 to 14 levels and needs about 1.7 ns from the root.
That is more than the H-tree and the slice's own tree together.

Fix
===

The insertion match now works both ways. Delay buffers go ahead of the tap
when the top's flops are early, and ahead of both H-tree branches when they
are late. Four ``sg13g2_buf_2`` on each branch closed the gap.

Figures
=======

=================================== ===================================
Figure                              Value
=================================== ===================================
trunk                               2,744 um, 12 ``sg13g2_buf_16``
slice clock pins, slow              2.594 to 2.617 ns
slice tree from its pin, slow view  0.940 to 1.124 ns, mean 1.032 ns
top flops, slow                     3.565 to 3.821 ns, mean 3.712 ns
mean of slice registers, slow       3.656 ns
profile SRAM clock pins, slow       3.650 and 3.718 ns
ring_clk registers, slow            1.24 to 1.67 ns
setup slack after repair, slow      +2.041 ns
hold slack after repair             +0.027 ns slow, +0.043 ns fast
global route overflow               0 on every layer
block pin diodes                    617
=================================== ===================================
