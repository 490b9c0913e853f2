.. ===========================================================================
.. integration.rst
.. Hard macro datasheet of the aggregator block
.. ===========================================================================

=============================================
Colonsay-CAE aggregator hard macro datasheet
=============================================

1 Description
=============

The ``aggregator`` block is the Colonsay-CAE multi-beam channel aggregation
engine, built in IHP SG13G2 and delivered to the chip as a hard macro. It
takes eight carrier streams of 12-bit complex samples on one 24-bit input bus
and delivers the summed beams on four 32-bit user ports, with a register ring
for control. The macro is a complete layout that holds the four
``channel_slice`` partitions with their 16 delay-bank SRAMs, the two profile
SRAMs and the hub logic. Its function, ports and registers are given in the
plan and in the interface specification.

This datasheet covers release 1.5, a new layout of both levels built from
the RTL. Release 1.4 was a metal-only ECO on the routed top of release 1.3
that added ``PORT_SATURATED[3:0]``, bits 6:3 of the top's ``STATUS``
register, from the top's spare cells. The RTL now holds that function
itself (interface specification, section 3.3), together with one repair,
which refuses core register accesses from the assertion of the core reset.
Each ring node's core-ready flag comes from a ``ring_clk`` reset
synchronizer that the core reset clears asynchronously (plan, sections 5.1
and 5.2, and interface specification, sections 3.2 and 4.1). No spare cell
is used, so all 1,782 spares of both levels are free again (section 12).
The outline and pins are those of release 1.4.

Release 1.5 was signed off on commit e543b88, in a copy of a build folder
that started empty on commit 1710308, and its record is
``runs/release-1.5.rst``. A second build from an empty folder gave the same
layout at every stage. Release 1.4 is commit 7c6feb8
(``runs/release-1.4.rst``), at which its ECO scripts and patches run. They
stay in the tree but are no part of the build. Figures measured on a layout
are taken from the signed-off runs t34 (top) and s41 (slice), and the
figures of the views from ``make views`` of the same build. Each table of
such figures names its run.

2 Outline and orientation
=========================

The outline is given below. Coordinates in this datasheet are in um in the
block's frame, with the origin at the lower-left corner of the outline in
orientation R0.

=========================== ================================================
Item                        Value
=========================== ================================================
Outline                     3,689.28 x 1,844.64 um (6,805,393 um2)
Routing grid of the outline 7,686 pitches of 0.48 um by 4,392 of 0.42 um
Core inset                  4.80 um west and east, 3.78 um south and north
Built orientation           R0
Stream input pins           west edge, centred on the hub's height
Port output pins            east edge, centred on the hub's height
Ring, reset and scan pins   south edge, at the centre
``clk`` pin                 south edge, near the southwest corner
=========================== ================================================

The slices stand two above and two below a horizontal spine, which holds the
hub and the two profile SRAMs (plan, section 6). The block's tracks on Metal1
to Metal5 start at the origin with pitches of 0.48 um (x) and 0.42 um (y), and
every signal pin lies on them. The chip therefore places the origin on its
tracks, at a multiple of 0.48 um in x and 0.42 um in y. R0, MX, MY and R180
keep each pin and strap on its layer's preferred direction. A 90 degree
rotation does not, and is not supported.

3 Pins
======

Signal pins are rectangles on Metal3 on the west and east edges and on Metal4
on the south edge. A pin's position is the centre of its edge on the outline.
The tables are grouped by interface in the order of the interface
specification, section 1, and are written from the layout database.

.. include:: pin_table.rst

4 Power
=======

4.1 Supply pins and grid
------------------------

The block has one supply domain with the nets ``VDD`` and ``VSS``. The SRAMs'
array and periphery supplies are joined to ``VDD`` inside the block. The
supply pins are the TopMetal2 straps of section 3.8, with ``VSS`` and
``VDD`` alternating at 20.16 um.

The grid inside the block is given below.

========== ================================================= ======= =========
Layer      Use                                               Width   Pitch
========== ================================================= ======= =========
Metal1     cell rails of the top and the slices              0.44 um cell rows
Metal5     stripes over the SRAMs' Metal4 supply pins        2.00 um 24.00 um
TopMetal1  vertical straps of the top and the slices, which  2.20 um 50.40 um
           are the slices' supply pins
TopMetal2  horizontal straps of the top, which are the       4.00 um 40.32 um
           block's supply pins
========== ================================================= ======= =========

The top's TopMetal2 straps cross the slices and join the slices' TopMetal1
straps. No TopMetal2 line is wider than 5 um, so the wide-line spacing rule of
TopMetal2 does not apply inside the block.

4.2 Connection to the chip grid
-------------------------------

TopMetal2 is the kit's top metal, so no chip layer crosses the block to reach
its pins. The chip's TopMetal2 straps meet the block's straps in line at the
west and east edges, at the same centres and with the same width. A chip grid
of horizontal TopMetal2 straps on the block's 40.32 um pitch and offset
therefore runs straight through the block. The block's straps end 4.80 um
inside the outline (section 3.8), so a chip strap runs across that margin
onto the end of the pin, or lies over the whole pin on the same net.

4.3 IR drop
-----------

The specification gives a static IR-drop limit of 3% per rail, shared as
1.5% for the slice and 1.5% for the top, each measured from its supply
pins. Sign-off computes the drop with each pin shape held at the supply
along its whole length. The drop from the chip's supply to the block's
TopMetal2 pins, including the drop along those straps from where the chip
feeds them, is outside the block's figures and is left to the chip.

The measured figures are given below. Power is that of the bench run
``test=workload`` at the typical corner.

=========================================== ========= ====== =====
Figure                                      Value     Limit  Run
=========================================== ========= ====== =====
Static IR drop, top, ``VDD``                0.064%    1.5%   t34
Static IR drop, top, ``VSS``                0.057%    1.5%   t34
Static IR drop, slice, ``VDD``              0.045%    1.5%   s41
Static IR drop, slice, ``VSS``              0.040%    1.5%   s41
Power of the block                          58.1 mW          t34
Power of one slice, included above          12.3 mW          s41
=========================================== ========= ====== =====

5 Routing layers
================

Signals inside the block are routed on Metal2 to TopMetal1, and TopMetal2
carries the supply straps alone. The LEF abstract blocks all layers from
Metal1 to TopMetal2 across the block, so no chip wire crosses it.
Chip signals reach the pins from outside the outline, on Metal3 at the west
and east edges and on Metal4 at the south edge.

The top's own signal wire length by layer is given below (sign-off, run
t34).

=========== ===================== =====
Layer       Wire length (um)      Run
=========== ===================== =====
Metal1      0                     t34
Metal2      171,636               t34
Metal3      537,029               t34
Metal4      187,072               t34
Metal5      386,682               t34
TopMetal1   2,518                 t34
TopMetal2   0                     t34
=========== ===================== =====

6 Clocks
========

6.1 Core clock ``clk``
----------------------

The clock enters at the ``clk`` pin near the southwest corner. A buffered
trunk of about 2.8 mm carries it to the root at the hub, an H-tree drives the
four slice clock pins, and the top's tree to its flops and the profile
SRAMs branches from the same root (plan, section 7). The Liberty views carry
the insertion delay in their arcs from the ``clk`` pin.

The block was signed off with the clock below, and the chip's clock keeps
its jitter within the uncertainties given. The pin was timed as driven by the
cell named, which sets the transition that the chip's clock delivers at the
pin.

================================= ==================== ====================
Item                              Mode ``func``        Mode ``shift``
================================= ==================== ====================
Period                            8.680 ns (115.2 MHz) 40.0 ns (25 MHz)
Setup uncertainty                 0.26 ns              0.26 ns
Hold uncertainty                  0.05 ns              0.05 ns
Driver of the pin                 ``sg13g2_buf_4``     ``sg13g2_buf_4``
Clock-path slew limit in block    150 ps typ, 0.23 ns  150 ps typ, 0.23 ns
                                  slow                 slow
================================= ==================== ====================

The insertion delays and the pin figures are given below. Arrivals are the
mean of early and late. The port budgets of section 9 count from the mean
arrival at the top's registers. The flat figures cover all flop and SRAM
clock pins of the block, slices included.

========================================= =========== =========== =========== =====
Figure                                    Slow        Typ         Fast        Run
========================================= =========== =========== =========== =====
Mean arrival at the top's registers       4.252 ns    2.683 ns    1.830 ns    t34
Earliest sink, flat                       3.994 ns                1.717 ns    t34
Latest sink, flat                         4.664 ns                2.024 ns    t34
Mean arrival over all sinks, flat         4.388 ns                1.891 ns    t34
Skew over all sinks, flat                 0.670 ns                0.307 ns    t34
Skew of the top's tree alone, flat        0.662 ns                0.307 ns    t34
Worst clock-path slew in the top                      73.0 ps                 t34
========================================= =========== =========== =========== =====

The views' clock insertion file (section 11) is timed without a driver on
the clock pins, so its mean arrivals at the top's registers read 0.02 to
0.05 ns earlier than the figures of this section (``make views`` of the
release build).

6.2 Ring clock ``ring_clk``
---------------------------

``ring_clk`` runs at 20 MHz (50 ns) in ``func`` and is asynchronous to
``clk``, so the chip may drive it from an unrelated source. Every transfer
between the two clocks passes a crossing inside the block (plan, section 5.2),
and the block bounds those paths to 8.68 ns with no hold check. The chip
times the ring pins against ``ring_clk`` alone. In ``shift`` it runs at 40 ns,
and its uncertainties are those of ``clk``.

The ring clock figures are given below.

========================================= =========== =========== =========== =====
Figure                                    Slow        Typ         Fast        Run
========================================= =========== =========== =========== =====
Mean arrival at the top's registers       1.993 ns    1.239 ns    0.815 ns    t34
========================================= =========== =========== =========== =====

7 Resets
========

Each clock domain has its own active-low reset. Both are asserted
asynchronously and released inside the block through a two-stage synchronizer
of their clock, so the chip may release them at any time relative to the
clocks. Every low pulse on either reset pin must last at least 8 ``ring_clk``
periods (400 ns), and a shorter pulse is not allowed.

The resets are given below (plan, section 5.1).

============== ============ ======================================================
Pin            Clock        Effect of this reset alone
============== ============ ======================================================
``rst_n``      ``clk``      clears every core register, the frame tracking and the
                            sequencer, and keeps the SRAM contents and the ring
``ring_rst_n`` ``ring_clk`` clears the ring nodes, the ring registers with both
                            loaded flags, and the ring side of every crossing
============== ============ ======================================================

The minimum counts clock edges of the synchronizers and of the register stage
to the slices, so both clocks run while a reset is low. At power-up both
resets are held low together for at least this time. The specification sets
no order between them. Either may be asserted alone, and the first transfer
that each port accepts after a release is given in the interface
specification, section 4.1. In ``shift``, ``scan_mode`` holds both
synchronizers inactive.

Core register accesses are refused from the fall of ``rst_n``, once the
fall has reached each node's ring side. A node decides an access at the
``ring_clk`` edge at which it takes the access's deciding byte (interface
specification, section 4.1). It refuses every core access decided at an
edge that comes at least the lead below after ``rst_n`` falls, both taken
at the pins. The slice figure includes one ``clk`` period, since a
slice registers its ``rst_n`` pin on ``clk``, and is the worst of the four
slices. The leads were measured flat at the slow corner in mode ``func``
(``make refusal-lead`` on the parasitics of run t35, the release run of
the same layout) and are rounded up to 0.1 ns.

==================== ========== =====
Node                 Lead       Run
==================== ========== =====
node 0, the top      2.7 ns     t35
each slice's node    16.8 ns    t35
==================== ========== =====

An access decided earlier than its node's lead may be accepted. A write
accepted so is lost with the core state, as a write in flight is
(interface specification, section 4.2).

8 Scan
======

The block has four scan chains, one on each ``scan_in`` and ``scan_out`` pin.
Chains 0 to 2 are ``clk`` chains and chain 3 is the ``ring_clk`` chain. Each
chain runs through the top's segment and then through ``u_slice0`` to
``u_slice3`` in order. No chain crosses a clock domain, so no lockup latches
are needed, and the two clocks may shift from separate sources.

The settings of the scan control pins are given below. Both clocks shift at
the ``shift`` period of section 6.1.

=============== =================== ===================
Pin             Functional use      Shift
=============== =================== ===================
``scan_enable`` 0                   1
``scan_mode``   0                   1
=============== =================== ===================

The chain lengths are given below, counted in scan flops.

======= ============ ============ ============ ========== ==========
Chain   Clock        Top segment  Each slice   Total      Run
======= ============ ============ ============ ========== ==========
0       ``clk``      414          762          3,462      t34, s41
1       ``clk``      413          762          3,461      t34, s41
2       ``clk``      413          762          3,461      t34, s41
3       ``ring_clk`` 246          62           494        t34, s41
======= ============ ============ ============ ========== ==========

9 Port budgets
==============

The block was timed with the port budgets below, from its constraints and the
specification's limits. Each delay counts from the mean arrival of the named
clock at the top's registers (section 6). An input budget is the latest
time after that edge at which the chip's data arrives at the pin, and the
minimum is the earliest time at which it may change. An output budget is the
time that the chip's path from the pin to its capturing register takes, setup
included, and the minimum is the hold-side budget of the same path. Every
input is timed as driven by a ``sg13g2_buf_4`` and each output with a load of
20 fF.

====================== ============ ====== ============ ============ =========
Pins                   Clock        Way    Max, func    Max, shift   Min
====================== ============ ====== ============ ============ =========
``in_*``               ``clk``      input  3.5 ns       3.5 ns       0.0 ns
``out_*``              ``clk``      output 4.3 ns       4.3 ns       0.0 ns
``ring_in_*``          ``ring_clk`` input  22.0 ns      22.0 ns      0.0 ns
``ring_out_*``         ``ring_clk`` output 22.0 ns      22.0 ns      0.0 ns
``scan_in[2:0]``       ``clk``      input  3.472 ns     16.0 ns      0.0 ns
``scan_out[2:0]``      ``clk``      output 3.472 ns     16.0 ns      0.0 ns
``scan_in[3]``         ``ring_clk`` input  20.0 ns      16.0 ns      0.0 ns
``scan_out[3]``        ``ring_clk`` output 20.0 ns      16.0 ns      0.0 ns
====================== ============ ====== ============ ============ =========

The scan budgets are 40% of the clock's period. ``rst_n`` and ``ring_rst_n``
have no budget against a clock. Each is bounded to 8.68 ns from its pin to its
synchronizer, with no hold check. ``scan_enable`` and ``scan_mode`` are
constant in each mode.

10 Corners and modes
====================

The corners signed off are given below. The SRAM views name their fast corner
at -55 C, the cell views at -40 C. The extraction rules of the kit are
nominal, and the maximum and minimum RC take their capacitance times 1.12 and
0.88. Every corner carries 5% on-chip variation on cell and net delays.

=================== ======= =========== ====== ==========================================
Corner              Supply  Temperature RC     Checks
=================== ======= =========== ====== ==========================================
``slow_1p08V_125C`` 1.08 V  125 C       max    setup, hold, slew, capacitance, fanout
``typ_1p20V_25C``   1.20 V  25 C        nom    the same, power and clock-path slew
``fast_1p32V_m40C`` 1.32 V  -40 C       min    setup, hold, slew, capacitance, fanout
=================== ======= =========== ====== ==========================================

The modes are given below. Both are timed at all three corners.

========= =============================== ======================================
Mode      Settings                        Use
========= =============================== ======================================
``func``  ``scan_enable`` and             normal operation
          ``scan_mode`` low
``shift`` ``scan_enable`` and             scan shift, clock gates open,
          ``scan_mode`` high              asynchronous resets held inactive
========= =============================== ======================================

The worst slacks are given below. The hierarchical figures time the slices by
their fitted Liberty models (section 11.2), and the flat figures time both
levels' netlists and parasitics together.

================== ================== ========= ========= =====
Mode and corner    Timing             Setup     Hold      Run
================== ================== ========= ========= =====
``func``, slow     hierarchical       +0.719 ns +0.124 ns t34
``func``, typ      hierarchical       +3.085 ns +0.077 ns t34
``func``, fast     hierarchical       +3.718 ns +0.027 ns t34
``shift``, slow    hierarchical       +4.888 ns +0.124 ns t34
``shift``, typ     hierarchical       +6.474 ns +0.077 ns t34
``shift``, fast    hierarchical       +7.349 ns +0.027 ns t34
``func``, slow     flat               +0.458 ns +0.113 ns t34
``func``, fast     flat               +3.795 ns +0.019 ns t34
``shift``, slow    flat               +4.888 ns +0.113 ns t34
``shift``, fast    flat               +7.349 ns +0.019 ns t34
================== ================== ========= ========= =====

11 Views
========

``make views`` writes the views of both levels under ``build/views/<level>/``
from the signed-off databases and the parasitics that sign-off extracted.
Those of ``aggregator`` are listed below, with ``<corner>`` one of ``slow``,
``typ`` and ``fast`` and ``<mode>`` one of ``func`` and ``shift``. The
slice's views stand under ``build/views/channel_slice/`` with the same names,
and a flat analysis reads the slice's parasitics beside the top's.

======================= ========================================== ==========================================
View                    File under ``build/views/aggregator/``     Contents
======================= ========================================== ==========================================
Layout                  ``aggregator.gds``                         the whole block, slices and SRAMs included
Layout sources          ``aggregator_gds_cells.txt``               the source of every cell of the layout
LEF abstract            ``aggregator.lef``                         outline, pins, supply pins, obstructions
LEF check               ``aggregator_lef_check.txt``               the abstract read back against the layout
Liberty                 ``aggregator_<corner>_<mode>.lib``         six timing models
Model error             ``aggregator_model_error.txt``             every arc against flat timing
Model error by group    ``aggregator_model_summary.txt``           worst and best error by interface group
Clock insertion         ``aggregator_clock_insertion.txt``         ``clk`` and ``ring_clk`` at the registers
Netlist                 ``aggregator.v``                           top and slice modules
Netlist with supplies   ``aggregator_pg.v``                        the same with ``VDD`` and ``VSS``
Parasitics              ``aggregator_slow_1p08V_125C.spef``        top, slow corner
Parasitics              ``aggregator_typ_1p20V_25C.spef``          top, typical corner
Parasitics              ``aggregator_fast_1p32V_m40C.spef``        top, fast corner
Constraints             ``aggregator_<mode>.sdc``                  clocks, port delays and exceptions
======================= ========================================== ==========================================

The abstract obstructs Metal1 to TopMetal2 from the west to the east edge and
from the south edge to 3.15 um below the north edge, where the block has no
shapes. Each input pin carries the gate area behind it and each output pin
the diffusion area of its driver, with the metal of the block's own wire
on the pin's net (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA`` and
``ANTENNAPARTIALMETALAREA``). An output whose wire inside the block climbs
above the pin's layer carries no diffusion area, since its driver joins the
net only above it. In ``make views`` of the release build these are two
outputs of the slice and ``out_data[11]`` and ``out_data[110]`` of the top.
The Liberty models are written one corner and mode to a session, from the
constraints without port drivers, and fitted to flat timing (section 11.2).
The top's model reads the slice's model of the same corner and mode. The
constraints by mode are the block's own, written out by the timing tool.
Their output and input delays count from internal register clock pins
(section 9), which exist in the netlists but not in the Liberty models, so a
chip timed by the models takes the mean insertion delay of section 6 for
them.

11.1 Layout sources
-------------------

The top's layout is merged from its own routed layout, the kit's standard
cell and profile SRAM layouts, and the slice's layout, which in turn holds
the kit's bank SRAM layout. Each layout is read apart and copied in, so that
every macro is drawn from its own layout. Every cell other than the kit's
standard cells, the two SRAM macros and the slice takes a name unique to the
block: ``aggregator_`` ahead of the top's vias and the profile SRAM's cells,
and ``aggregator_channel_slice_`` ahead of the slice's vias and the bank
SRAM's cells. The SRAM macros keep their names, which the netlists and the
kit's LVS netlists use. The cells by source are given below (``make views``
of the release build).

=========================================== =====
Source                                      Cells
=========================================== =====
the top's routed layout (vias and the top)  16
the kit's standard cells                    51
the kit's profile SRAM                      133
the slice's layout, bank SRAM included      158
=========================================== =====

No name is held by two sources, and no cell is drawn from another source
than its own. DRC and LVS were run on the merged layout at both levels.

11.2 Timing models
------------------

The timing tool writes each Liberty model from the signed-off netlist and
parasitics, and that model carries no on-chip variation. Each model is
therefore fitted to flat timing. Every port is timed twice against each
clock at the sign-off port conditions (an ``sg13g2_buf_4`` driver on every
input, 20 fF on every output, propagated clocks, no uncertainty and the 5%
early and late derates of sign-off): flat, through the netlists and
parasitics of both levels, and through the model, with the derates applied
to its instance as the level above applies them. Each setup and hold arc is
then moved by the difference, rise and fall apart, plus 1 ps. Each
clock-to-output arc is moved so that, with 5% added late and taken off
early, it meets flat timing on both the setup and the hold side. A check
that flat timing has and the tool's model lacks gets an arc of its own
(removal at ``rst_n`` and ``ring_rst_n`` of the top, hold at ``slice_id``
of the slice). The fit converges in two rounds.

The setup and hold arcs thus hold the block's own variation, and the
clock-to-output arcs are nominal. A chip applies its derate to the block's
instance as to any cell: it then derates the clock-to-output arcs once and
leaves the setup and hold arcs alone, so the block's variation is counted
once. A chip that also derates timing checks (``-cell_check``) sets that
derate to 1.0 on the block. The slice model that the top's flow and
sign-off read is fitted in the same way, to both modes at once.

``make views`` times every arc of both levels again at the three corners in
both modes and writes the error of each (``<level>_model_error.txt``), and
it fails where an arc reads better than flat timing by more than 5 ps. On
the models of release 1.0 it failed on 2,256 slice arcs and 1,804 top arcs,
by up to 0.254 ns. The error of the top's models by interface group is given
below (``make views`` of the release build, on runs s41 and t34). A positive
error is pessimistic.

================== ====== ============ ============ ============ ============
Group              Arcs   Setup worst  Setup best   Hold worst   Hold best
================== ====== ============ ============ ============ ============
``in_data``        576    +0.9 ps      +1.1 ps      +1.0 ps      +1.0 ps
``in_tag``         72     +1.0 ps      +1.0 ps      +1.0 ps      +1.0 ps
``in_valid``       24     +1.0 ps      +1.0 ps      +1.0 ps      +1.0 ps
``rst_n``          6      +1.0 ps      +1.0 ps      +1.0 ps      +1.0 ps
``out_data``       3072   -0.1 ps      +0.1 ps      -0.1 ps      +0.1 ps
``out_valid``      96     -0.1 ps      +0.1 ps      -0.1 ps      +0.1 ps
``ring_in_data``   192    +1.0 ps      +1.1 ps      +1.0 ps      +1.0 ps
``ring_in_frame``  24     +1.0 ps      +1.0 ps      +1.0 ps      +1.0 ps
``ring_rst_n``     6      +1.0 ps      +1.0 ps      +1.0 ps      +1.0 ps
``ring_out_data``  192    -0.1 ps      +0.1 ps      -0.1 ps      +0.1 ps
``ring_out_frame`` 24     -0.1 ps      +0.0 ps      -0.1 ps      +0.1 ps
``scan_in``        96     +1.0 ps      +1.0 ps      +1.0 ps      +1.0 ps
``scan_out``       96     -0.1 ps      +0.1 ps      -0.1 ps      +0.1 ps
================== ====== ============ ============ ============ ============

The output arcs meet flat timing within 0.1 ps on both sides, with no
margin, since moving one of them toward either side takes the other past
flat timing. The slice's 3,936 arcs lie between -0.1 ps and +1.1 ps.

The constraint arcs are scalar, so they do not follow the input slew. They
hold for the slew of an ``sg13g2_buf_4`` driving the pin, and a slower edge
at a pin reads later in flat timing than in the model.

12 Spare cells
==============

Both levels hold groups of spare cells for a change in metal. Every group
holds the same 22 cells (plan, section 6.5), which are given below. A slice
holds 18 groups and the top 9, so the block holds 81 groups of 1,782 cells.

===================== ===== ===================== =====
Cell                  Count Cell                  Count
===================== ===== ===================== =====
``sg13g2_sdfrbpq_1``  3     ``sg13g2_nor3_1``     1
``sg13g2_inv_1``      3     ``sg13g2_mux2_1``     1
``sg13g2_nand2_1``    2     ``sg13g2_xor2_1``     1
``sg13g2_nor2_1``     2     ``sg13g2_xnor2_1``    1
``sg13g2_and2_1``     1     ``sg13g2_a21oi_1``    1
``sg13g2_or2_1``      1     ``sg13g2_o21ai_1``    1
``sg13g2_nand3_1``    1     ``sg13g2_a22oi_1``    1
``sg13g2_buf_2``      1     ``sg13g2_buf_8``      1
===================== ===== ===================== =====

A spare is named ``spare_<group>_<index>``, where the group is named after
its unit and the index counts from 0 in the order of the mix above, so
``spare_rotator2_0`` to ``spare_rotator2_2`` are the flops of the second
rotator group. At the top, a slice's spares are found under the slice
instance, such as ``u_slice0/spare_nco1_3``. Every spare input is tied low
through the level's shared tie cells (``sg13g2_tielo``), and every output is
open. The spare flops are held in reset, are on no clock tree and on no scan
chain. Spare gates and flops carry ``dont_touch``, which a change must clear
on the cells that it uses. The tie cells of spare pins are named
``tie_spare_...``, and a tie cell that serves both spare and functional pins
must keep its functional loads.

Release 1.5 uses no spare, so every group keeps its 22 cells, 3 of them
flops.

Every register of the slice lies within 250 um of a spare flop, and every
register of the top within 350 um (plan, section 6.5). The groups and their
boxes, in each level's own frame, are given in the tables below, which
``tools/spare_table.tcl`` writes from the released databases.

.. include:: spare_table.rst

A spare flop joins a clock tree as follows. Its ``CLK`` pin is taken off its
tie net and joined to the nearest leaf net of the register group that it
joins, which is the output of a clock buffer or of the group's clock gate
(``GCLK``). The Liberty fanout limit of 8 holds on clock nets too, so a leaf
net that already drives 8 sinks must not take the flop, and the next leaf
with room is used. ``RESET_B`` goes to the domain's reset, and ``SCE`` and
``SCD`` join the scan chain of the flop's clock domain beside a flop of its
leaf, as release 1.2's ECO did (plan, section 11). A chain must not end on a
synchronizer's first stage. The change is then routed in metal only, and
the flat timing, scan and sign-off checks are run again.

13 Limitations and open items
=============================

The items below are open at the runs named in this datasheet.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Effect on the chip
   * - The top's tree alone spreads 0.662 ns at the slow corner, and each
       slice's tree 0.373 ns, against the plan's part budgets of 0.25 ns
       (section 6.1, run t34). The flat skew over all sinks, 0.670 ns,
       meets its limit of 0.8 ns.
     - None at the pins. The port budgets count from the mean arrival.
   * - No capture mode is signed off. A capture cycle with ``scan_mode``
       high and ``scan_enable`` low is timed by neither mode.
     - The chip's test flow times the capture cycles.
   * - The sign-off command's antenna check reads the gate areas behind the
       slice pins but not the slice's own wire on a net into it. The
       project's strict antenna check judges those nets whole on the merged
       layout.
     - None. The abstract carries the gate and diffusion areas behind every
       pin for the chip's own check.
   * - Sign-off does not check metal density.
     - The chip's density check covers the block's area in the merged
       layout.
   * - The TopMetal2 supply pins end 4.80 um inside the outline, and the
       abstract blocks TopMetal2 from edge to edge.
     - The chip's grid tool connects its straps onto the pin ends
       across that margin (section 4.2).
   * - The static IR figures hold each supply pin shape at the supply along
       its whole length.
     - The drop along the straps from where the chip feeds them is the
       chip's to analyse (section 4.3).
   * - The models' setup and hold arcs are scalar and hold for the slew of
       an ``sg13g2_buf_4`` at the pin (section 11.2).
     - A chip that drives a block input with a slower edge adds the
       difference in the input's delay.
   * - A chip's kit SRAM of the same name as one of the block's keeps one
       copy by name in a merge. Both copies are the kit's layout, under
       other subcell names.
     - None on geometry.
   * - A read of ``STATUS`` is specified to show ``OUT_SATURATED`` and
       ``PORT_SATURATED[3:0]`` 12 ``ring_clk`` cycles after the edge that
       sets them (interface section 3.2). The testbench reads at the bound
       and ahead of it, and the flags showed from 11 cycles before the
       bound on and always from 7 before it (bench of run t34).
     - None found. The check at the bound catches a slower crossing only
       once it is about 7 ``ring_clk`` cycles slower.
   * - No test of the testbench releases a ring reset less than 4
       ``ring_clk`` cycles before ``rst_n`` falls, so the 12-cycle bound on
       the first accepted core read for that case (interface section 4.1)
       has no test.
     - A core read refused after the resets has no effect and can be sent
       again.
