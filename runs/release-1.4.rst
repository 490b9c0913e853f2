=====================================================
Release 1.4: runs s37, e10, s38 and e11
=====================================================

Run
===

Release 1.4 adds ``PORT_SATURATED[3:0]``, bits 6:3 of the top's ``STATUS``
register (interface specification, section 3.3), as a metal-only ECO on
the routed top of release 1.3. Every cell of the top keeps its master and
place, the function is wired from the top's spare cells, the slices are
untouched, and the base layers, TopMetal1, TopMetal2 and their vias are
unchanged (plan section 13). The RTL, bench and model stay those of
release 1.3, and the change is the three patches in ``eco/``.

The build folder started empty on commit 5671bb2, where ``make signoff
SIGNOFF_FLAGS=--record`` built both levels of release 1.3 and the ECO's
stages on its top and signed them off (runs s36 and e09). The ECO's
sign-off failed on its goals, and commit 363d2ed changes only the ECO's
patch table and configuration (Runs that led here). In the same folder,
make then rebuilt only the ECO's stages, since the stamp of every stage of
both levels matched, and on commit 363d2ed::

    make signoff SIGNOFF_FLAGS=--record
    make views
    make signoff SIGNOFF_FLAGS=--release

The first ran ``signoff run --record`` on the slice (s37) and on the ECO's
top (e10), and then every project check on the ECO's top. The views were
written from the ECO's top, and the release run (s38, e11) compared every
figure with that record. A second build of 363d2ed, in another folder that
started empty, ran ``make signoff SIGNOFF_FLAGS=--record`` from the start
(s39, e12). Both levels signed off there with the same figures, and the
39 results of release 1.3 that it builds (every stage database and netlist
of both levels, the slice abstract and the slice GDS; ``tools/build_hashes.py``)
carry the hashes of ``runs/hashes-5334189.txt``; the release 1.3 top's GDS
and the views are not built there. Its ECO databases (``eco_1_patch.odb``,
``eco_2_route.odb``, ``6_final.odb``), final DEF and ECO synthesis equal
those of the release build, and so does the ECO's final database of the
same table in the development folder, a copy of release 1.3's, so the
ECO's stages gave the same layout three times.

Start
=====

The ECO's first stage stops unless the top that make rebuilt has the hash
that release 1.3 recorded for ``aggregator/6_final.odb``::

    PASS start hash: build/aggregator/6_final.odb is cb96de5c9efb8129, as release 1.3 recorded

The patched RTL, bench and model are made by ``make eco-sources``, and
``build/aggregator_eco/1_synth.v``, the patched RTL's synthesis, is the
netlist that sign-off's ``equiv`` compares the ECO's layout with.

Patch
=====

The gate-level patch is plan section 13.3 and ``flow/eco/patch_table.tcl``.
It uses 46 of the top's 198 spare cells, 12 of its 27 flops, in six of its
nine groups, as below.

=================== ===== ===== ==========================================================
Group               Cells Flops Function
=================== ===== ===== ==========================================================
``crossbar2``       15    2     clip and the events of ports 0 and 3, sticky bits of ports
                                0 and 3, and port 0's buffer west
``accumulators1``   13    2     events and sticky bits of ports 1 and 2, and their buffers
``crossbar1``       3     2     held word bit 28, mirror bit 31 and port 3's buffer west
``ring1``           11    2     the read of bits 6:3, mirror bit 28, held word bit 29 and
                                the status-write decode's buffer east
``sequencer1``      2     2     held word bits 30 and 31
``hub1``            2     2     mirror bits 29 and 30
=================== ===== ===== ==========================================================

Every group keeps at least one spare flop. The picture below shows the spine
from the hub to the scaler, with the used spares framed in green and the
patch wires on Metal2 (red) and Metal3 (blue)
(``doc/images/aggregator_eco.png``, ``make images``).

.. image:: ../doc/images/aggregator_eco.png
   :width: 700

The cells and wires that changed, between the rebuilt release 1.3 top and
the ECO's (``tools/eco_diff.py`` on the two DEFs, and sign-off ``frozen``
and ``goals``), are given below.

============================================= ===== ==========================================
Figure                                        Value Cells, nets or layers
============================================= ===== ==========================================
Cells added, removed, resized, moved          0     every cell, tie and fill cells included
Spare cells used                              46    12 flops and 34 gates and buffers
New nets                                      46
Start nets whose pins changed                 91    taps, 11 clock leaves, scan links and
                                                    enables, tie nets
Start nets routed again for pin access        16    listed in ``eco_released``
Start nets removed                            0     every spare tie net keeps a spare pin
Nets rerouted, as ``frozen`` counts them      153   goal at most 153
Layers changed                                9     Metal1 to Metal5 and Via1 to Via4
Layers unchanged                              4     TopVia1, TopMetal1, TopVia2, TopMetal2
============================================= ===== ==========================================

``tools/eco_diff.py`` counts the nets whose wires changed on each layer as
below. Metal4, Via3, Metal5 and Via4 change only where a start net that the
patch routes again whole had wires there, since the patch itself routes on
Metal2 and Metal3 alone.

========= ====== ========= ======
Layer     Nets   Layer     Nets
========= ====== ========= ======
Metal1    144    Via1      144
Metal2    153    Via2      145
Metal3    145    Via3      21
Metal4    21     Via4      10
Metal5    10
========= ====== ========= ======

Sign-off's ``frozen`` check with start ``build/aggregator/6_final.odb``
kept ports, pins, pin order, outline, placement, base layers and clock tree,
and the layers TopVia1, TopMetal1, TopVia2 and TopMetal2::

    PASS  frozen       12 of 12 items passed
            pass ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes each
            pass layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes each
            pass listed: 0 frozen.except names that match no change
            note: clock_tree: frozen.except allows 12 changes
    PASS  goals        9 of 9 items passed
            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each)
            nets_rerouted 153 (at most 153)

The ``except`` list holds the twelve spare flops, which join the clock
trees as sinks, and no other name.

Tests
=====

The patched bench runs the same 12 runs as release 1.3's, in 4.8 s in all.
Its saturation run tests each new bit from interface section 3.3: set by a
clip on its own port only, in I and in Q, above and below the range; not
set by 0x7FFF or 0x8000 without a clip nor by another port's clip; cleared
by a write of 1 and kept by a write of 0; kept when a clip meets the
clearing write in that same cycle, as a directed case for bit 2 and bits
6:3 at the write's own edge and one edge earlier; cleared by a core reset
alone and kept through a ring reset alone. Every ``STATUS`` read is
checked against bits 6:0, and the workload and irregular runs compare the
final word with the model's. Reads are placed from 12 ``ring_clk`` cycles
ahead of the 12-cycle bound of interface section 3.2 up to the bound on
every port, and the read at the bound must show the flags. Each of these
checks failed on a broken copy of the RTL or bench (a port's flag taken one
slot early, a clear that wins over a clip, a read bound of 5 cycles, bits
6:3 kept through a core reset or cleared by a ring reset, a write of 0 that
clears, a flag set at the limits, ports in reverse order).

The top's two open bench rows, ``flag_read_bound`` and
``clip_against_clear``, left ``tb/pending``. The slice's two surviving
mutants are proved equivalent at every slice output by
``tests/mutants/prove.sh`` (``tests/mutants/proofs.rst``), from any state
after a reset (``frame_tracker.sv:44``) and for ring periods of 4 ``clk``
rises or more with resets of 7 ``ring_clk`` rises or more
(``status_crossing.sv:46``). No bench catches them, so their rows stay in
``tb/pending`` with the proofs named.

On the patched design the sign-off of run e10 caught 30 of 30 mutants
drawn over all modules (one more proved equivalent and two set aside by
rule) and 20 of 20 in control logic (two more proved equivalent), and the
runs reached every one of the 1,188 lines and 768 branches. The patched
bench passed its 12 runs on the patched RTL (``bench``) and on the patched
RTL's synthesis and the ECO's final netlist from four starts each
(``gatesim``), and ``rtl`` and ``equiv`` compared the ECO's netlist with the
patched RTL and its synthesis, register by register, the twelve spare flops
included. The locked bench, unpatched, also passed its 12 runs on the
patched RTL, and the patched bench failed on release 1.3's RTL only at
reads of bits 6:3 (workload, accumulator and saturation runs).

Result
======

The tool's verdicts in the record run and in the release run::

    SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS aggregator_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS channel_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aggregator_eco: 32 passed; not applicable: rebuilt, faults

In the release run both ``record`` checks passed (20 of 20 figures), and
the ECO's ``frozen`` and ``goals`` checks passed as in the record run.
The release run ran every project check again on the same layout, and
every one passed with the same figures (``make signoff`` ended with status
0). ``make views`` wrote the views from the ECO's top, and every one of its
4,476 top model arcs lies within -0.1 ps and +1.1 ps of flat timing. The
second build's ``make signoff SIGNOFF_FLAGS=--record`` took 88 minutes
from its empty folder to the last project check.

Every project check passed in the record run::

    flat timing    setup func slow +0.376 ns, hold func fast +0.014 ns, every boundary item met, both modes
    clock report   insertion 4.749 ns slow and 2.026 ns fast; skew 0.571 ns slow and 0.244 ns fast
    cell counts    88,362 standard cells of the function, 1,736 spare cells, 638 tie cells of spares
    hold buffers   top 5.97 %, slice 2.24 % of the function's area
    spare reach    slice 189.9 um (limit 250), top 320.4 um (limit 350), every group with a flop
    channels       plain channels 40.32 um
    TopMetal2      91 lines, none wider than 5 um
    clock slew     top 0.193 ns at the slow corner, slice 0.144 ns, limit 0.23 ns
    antenna strict no gate over the limit in 31 rules
    scan flush     every chain of both levels, 3,463 flops in the top's chain 0 and 494 in chain 3

Figures
=======

The figures of the release build against release 1.3 are given below.

=========================================== ============== ==============
Figure                                      1.3 (s33, t31) 1.4 (s37, e10)
=========================================== ============== ==============
Top setup, slice by its model               +0.392 ns      +0.376 ns
Top hold                                    +0.020 ns      +0.025 ns
Slice setup / hold                          +0.256 / 0.011 +0.256 / 0.011
Flat setup, slow corner                     +0.392 ns      +0.376 ns
Flat hold, fast corner                      +0.014 ns      +0.014 ns
Shift setup, slow corner                    +5.045 ns      +4.304 ns
Flat insertion, slow corner                 4.749 ns       4.749 ns
Flat skew, slow corner                      0.590 ns       0.571 ns
Top clock-path slew, constraints, slow      0.194 ns       0.193 ns
Top clock-path slew, sign-off, typical      66.9 ps        86.9 ps
Hold buffers, top / slice                   5.97 / 2.24 %  5.97 / 2.24 %
Workload power                              58.04 mW       58.09 mW
Static IR drop, top                         0.060%         0.060%
Top wire length                             1,290,910 um   1,308,373 um
Standard cells as placed, function          88,311         88,362
Top spare cells and flops left              198 and 27     152 and 15
Spare reach, top                            320.4 um       320.4 um
Scan flops of the top's chains              1,474          1,486
=========================================== ============== ==============

The top's setup at the slow corner lost 0.016 ns, on the scaler's
``scaled_q`` path, whose select nets (the enables' inverted copies) now
also feed the event gates. Shift setup lost 0.74 ns on the scan links to
the hub and crossbar groups, 400 to 480 um long, against a 40 ns period.
The typical clock-path slew grew on the mirror leaves that reach the hub
group, within its limit of 150 ps, and the slow-corner clock-path slew is
set elsewhere in the tree as before.

Run time
========

The ECO's stages took 2.3 minutes in the release build (file times of the
stage logs): the patch stage a few seconds, the route stage 2.0 minutes
(its scratch session with one pass of pin access over the whole top and 8
routing threads), and the final stage and the GDS 0.2 minutes. The patched
RTL's synthesis took a few seconds more. The top's own full build, from its
synthesis to its final stage, took 24 minutes, and both levels 44 minutes
from the empty folder. The ECO's sign-off took about 22 minutes, most of
it in ``drc``.

Runs that led here
==================

The patch was first routed with Metal4 open as well. Four long nets to
the hub group then broke the antenna ratio of 200 (up to 340), since the
router reached the far gate on Metal3 from a Metal4 hop at the driver, and
the global router's jumpers did not mend them, so the patch routes on
Metal2 and Metal3 alone (64024be). Three development runs on the ECO's top
followed, in a copy of release 1.3's build folder. None is a release run,
and the first two were stopped during ``drc`` once their findings were
known.

=========== ========= ================================================================
Run         Commit    Finding and mend
=========== ========= ================================================================
e05         64024be   ``frozen`` failed on Metal5 and Via4, where seven start nets
                      that the patch routes again whole had wires, and the two layers
                      left the frozen list. ``spare-reach`` failed: the patch had
                      taken all three flops of four groups, which left 491 registers
                      over 350 um. No group now gives more than two (cca10aa).
e06         cca10aa   ``electrical`` failed on the status-write decode ``_3212_``,
                      which the patch had taken about 900 um east from an
                      ``sg13g2_nand3_1``: 3.7 ns of slew at seven pins against
                      2.507 ns. ``spare-reach`` failed on the ring group, left
                      without a flop. ``spare_ring1_21`` now drives the decode east,
                      and every group keeps a flop (6d5f138).
e07         6d5f138   Every check passed but ``lvs``, which found the slice's GDS newer
                      than its sign-off report in that copied folder, and every
                      project check passed (flat setup +0.387 ns, hold +0.014 ns,
                      skew 0.571 ns, spare reach 325.8 um).
                      It was stopped in ``drc`` beside the first release
                      build.
s35, e08    8971ca7   The first release build. The slice signed off (s35), but the
                      ECO's sign-off found none of the patched sources or their
                      synthesis, which ``make signoff`` did not build, and the run
                      was stopped. ``make signoff`` now builds them with the ECO's
                      top (5671bb2), and the release was built again from an empty
                      folder.
s36, e09    5671bb2   The slice signed off (s36). The ECO's top passed every check
                      but ``goals``: ``cells_removed`` was 2 and ``nets_rerouted``
                      153 against 151. The patch had emptied two spare tie nets,
                      whose nets it removed, and a tie cell that drives nothing
                      falls out of the netlist. Every spare tie net now keeps a
                      spare pin, and the goal is the patch's 153 nets (363d2ed).
=========== ========= ================================================================

Open
====

Release 1.4 leaves these items open, besides those that release 1.3
lists (``runs/release-1.3.rst``, datasheet section 13):

- Metal5 and Via4 changed on the start nets that the patch routed again
  whole, so the aim of keeping them unchanged was missed. A patch that
  extends a start net's wires, in place of routing it again, would keep
  them, and the router used here cannot do that while it holds the net.
- The ECO's repeatability rests on the stages' fixed thread counts and on
  one build. No second build of the release commit was compared.
- The slice's two surviving mutants are proved equivalent under the reset
  and clock-ratio assumptions of ``tests/mutants/proofs.rst``, and no bench
  catches them, so their rows stay in ``tb/pending``.
- The testbench's read-bound check catches a slower status crossing only
  once it is about 7 ``ring_clk`` cycles slower, since the flags showed
  from 11 cycles before the bound.
- No sign-off mutant was drawn on the new logic. The broken copies listed
  under Tests are the evidence there.
