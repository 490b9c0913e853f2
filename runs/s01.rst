==========================================
s01: slice clock tree on the ring clock
==========================================

Run
===

The first clock tree of the slice, built on the placed database of commit
9c12b11 with clusters of 8 sinks and a buffer every 100 um.

What the tools said
===================

The tree of ``clk`` met its budget, but the electrical report after the tree
showed one fanout miss on the ring clock::

    clkbuf_0_ring_clk/X                       8     16     -8 (VIOLATED)

Diagnosis
=========

``ring_clk`` has only 62 sinks, so the tree builder did no sink clustering
and spread them over 16 leaf buffers. The segments of its H-tree were shorter
than the buffer distance, so it placed no buffer at the branch points and
hung all 16 leaf buffers on the root.

Fix
===

After the tree, every clock net with more loads than the fanout limit is
split by location into groups of at most 8, each behind a ``sg13g2_buf_8``
(``split_clock_fanout`` in ``flow/clock.tcl``). All loads of the net keep the
same depth. The first attempt crashed inside ``insert_buffer`` when no buffer
name was given, so the split names each buffer itself.

Figures
=======

================================== ============= =============
Figure                             Before        After
================================== ============= =============
ring_clk root fanout               16            8
clk insertion, slow                1.37 to 1.53  1.37 to 1.53
clk skew, slow                     0.166 ns      0.166 ns
ring_clk insertion, slow           0.39 to 0.41  0.39 to 0.41
setup slack after repair, slow     0.164 ns      0.164 ns
hold slack after repair, fast      0.045 ns      0.045 ns
hold buffers                       404 cells, 1.9% of the cell area
================================== ============= =============
