.. ===========================================================================
.. checks.rst
.. Project checks and their failure on bad inputs
.. ===========================================================================

=======================
Project checks
=======================

1 Checks
========

The ``signoff`` command judges the design. The project's own checks cover
what the command does not measure, and each flow stage stops on the faults
that it can see. Every check below was run once on a deliberately wrong input
and failed there. The make targets are listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Check
     - Wrong input
     - Result
   * - ``ci-flow``
     - input delays of ``in_*`` removed
     - 27 unconstrained endpoints
   * - ``ci-flow``
     - an SDC name that matches nothing, an overlapping bank, a disconnected
       ``VDD`` pin
     - each fails
   * - ``check-floorplan``
     - utilization 0.60, a broken scan chain, an unbalanced chain
     - each fails
   * - ``scan-sim``
     - a chain broken in the netlist
     - 261 of 513 bits wrong
   * - ``xprop-sim``
     - the reset of ``out_data`` removed
     - 59 unknowns
   * - ``xprop-sim``
     - the interpolator's second valid stage (``valid_p2``) left out of the
       core reset
     - ``contrib_valid`` of all four slices unknown at 651 ns
   * - slice bench, ``test=resets``
     - the same RTL, with 512 and with 128 phasor entries
     - ``contrib_valid`` high 7 cycles after ``rst_n`` rose, outside any
       window, in all three ``resets`` runs; the top bench passes on it
   * - bench ``test=reset_refusal``, both levels
     - the RTL of commit 0675670, whose ring nodes saw the core reset
       through a two-flop level synchronizer
     - 80 core accesses accepted at leads of one and two ``ring_clk``
       periods, and two at slice nodes at three
   * - bench ``test=reset_order``
     - the status crossing's ``refreshed`` flag set at the first edge out of
       ring reset, in every instance
     - reads accepted at ring edge 4 after ``rst_n`` rose behind a ring
       reset, as after a core reset alone, at every node
   * - bench ``test=reset_refusal``, register read-back
     - an RTL that accepts core writes in reset and never withdraws them
     - ``CONTROL`` and ``STEP_FRAMES`` read back 0x6 and 0x0F3C
   * - ``clock-report``
     - a top with no clock tree
     - insertion 6.04 ns, skew 2.14 ns
   * - ``hold-buffers``
     - cells renamed as hold buffers
     - 38.6%
   * - ``slice-channels``
     - ``u_slice3`` moved 20 um east
     - 60.5 um
   * - ``tm2-spacing``
     - two 10 um TopMetal2 lines 3 um apart
     - fails
   * - ``clock-slew``
     - an SDC with a clock-path limit of 0.30 ns
     - 8 pins over
   * - ``flat-timing``
     - a slice SPEF with nets removed
     - 22 unannotated drivers
   * - ``clock-slew``, parasitics, after an input port that drives nothing
       (the slice's ``scan_mode``) was no longer counted
     - the slice's slow SPEF of run t13 without the net of ``in_valid``
     - 1 unannotated driver, ``in_valid``
   * - load-less cells (stages ``5_detail_place`` and ``6_3_1_eco``)
     - the routed top of run t07, whose four ``scan_in`` buffers drive
       nothing
     - stops on ``wire1870`` to ``wire1873``
   * - nets without wires (stage ``6_3_1_eco``)
     - the top's ECO database in which the delay cells' new nets were never
       routed
     - stops on ten nets, ``eco_hold_net0`` first
   * - ``clock-report``, SRAM and instance items
     - a top netlist without ``u_slice3``
     - three instances found, 14 of 18 SRAM clock pins
   * - ``clock-report``, parasitics
     - a slice folder without its fast SPEF
     - the session fails and the report holds the reason
   * - ``flat-timing``, endpoints by instance
     - ``u_slice2`` with its clock pin left open
     - its four bank SRAMs have no endpoint
   * - ``cell-counts``
     - a missing database, and a top without the slice's database beside it
     - each fails, and no total is formed
   * - ``spare-reach``
     - the final slice with spare groups added, and the three flops of group
       ``west2`` deleted
     - the group has no flop, and 74 of 2,384 registers are over 250 um, up
       to 519.4 um
   * - ``spare-reach``
     - a settings file without ``spare_reach``, and a slice without spares
     - each fails
   * - ``spare-power``
     - a top whose slice folder holds no spare figures
     - the slice instances' spares are not counted, and the check fails
   * - clock report document
     - a clock report that holds a FAIL
     - refuses to write
   * - nets that extract open (stages ``6_3_detail_route`` and
       ``6_3_1_eco``, ``flow/split_nets.py``)
     - the routed top of run t25, whose spare tie net ``net2014`` left the
       ``D`` and ``SCD`` pins of ``spare_sequencer1_1`` out of its extracted
       network; and a SPEF cut short
     - finds ``net2014`` (2 of 9 pins unreached), routes it again; stops on
       the cut SPEF
   * - build repeatability (``tools/build_hashes.py``)
     - two builds of commit 11a333e; a GDS cut short, random bytes, a GDS
       with bytes after ``ENDLIB``
     - names the global route databases as the first that differ; stops on
       each bad GDS
   * - spare table generator (``tools/spare_table.tcl``)
     - a database without spare groups
     - stops without writing
   * - bench, table size at time zero
     - ``TB_PHASOR_ENTRIES`` = 256 against the RTL's 512
     - every run stops at time zero
   * - bench, ``test=phasor``
     - a slice built with 256 entries against a bench built for 512
     - the outputs match a table of 256 entries, and the run fails
   * - bench, ``test=marker``
     - the slice's marker check held inactive (mutant of the interpolator)
     - outputs and ``STATUS`` differ from the model
   * - ``views``, LEF check
     - the TopMetal2 obstruction removed and one pin renamed
     - two items fail
   * - pin table generator
     - a database with an extra port in no interface group
     - stops without writing
   * - ``views``, model error
     - the Liberty models of release 1.0 against the same flat timing, at
       the slow and fast corners in both modes
     - 2,256 slice arcs and 1,804 top arcs optimistic by more than 5 ps or
       missing, up to 0.254 ns
   * - ``views``, layout sources
     - the merged top layout of release 1.0
     - 72 names held by two sources, 63 cells drawn from another source
   * - ``antenna-strict``
     - the top layout of release 1.0 with one slice pin diode removed
       (``block_diode_616``)
     - a gate at ratio 378.8 against 200
   * - power table (``tools/power_table.tcl``)
     - a per-instance power table cut to 100 rows, and one with an
       unreadable figure
     - stops on the first layout instance missing from the table, and on
       the unreadable line
   * - buffer causes (``tools/buffer_causes.tcl``)
     - a build folder without ``6_1_clock_tree.odb``, and one whose
       ``4_global_place.odb`` is the floorplan's
     - stops on the missing database; 1,004 cells match no rule and it fails
   * - ``scan-sim`` on the release 1.2 top, chain lengths from the ECO's
       chain report
     - chain 0 of the ECO's report stated one flop short (411 for 412)
     - 261 of 513 bits wrong on chain 0
   * - ECO patch stage (``flow/eco/patch.tcl``), fanout
     - the scan enable of ``word[27]`` taken only from its clock siblings,
       all of whose scan-enable nets carry 8 loads
     - stops: no net has room under the fanout limit
   * - ECO patch stage, nets into slices
     - a scan-enable net that also drives ``u_slice3/scan_mode`` offered to
       a new flop
     - stops: the net reaches a slice input whose antenna only the top's
       stages judge
   * - ECO patch stage, chain report
     - the walk of each chain allowed to end on any ``u_slice0`` pin
     - chain 0 reported 46 flops, against 412 found by ``scan-sim``; the
       walk now ends only on the slice's ``scan_in`` pins
   * - ECO start hash (``flow/eco/start_hash.py``), release 1.4
     - the release 1.3 top with one byte appended
     - stops: the hash differs from the one that ``runs/hashes-5334189.txt``
       records
   * - ECO patch stage, fanout (release 1.4)
     - the scan enable of ``spare_crossbar2_1`` taken from ``net4414``, which
       carries 8 loads
     - stops: ``net4414`` would carry 9 loads, over 8
   * - ECO patch stage, chain report (release 1.4)
     - the start's chain report naming ``u_crossbar.data[31]_reg``, a flop
       inside chain 0, as its last
     - stops: chain 0 goes on after its last flop
   * - ECO route stage, violations left (release 1.4)
     - the patch routed with 5 router iterations while 16 start nets still
       blocked the spares' pins
     - stops with 27 violations left
   * - ECO route stage, splice (release 1.4)
     - the scratch DEF with the first point of ``eco_clip`` moved 0.48 um
     - stops: ``eco_clip`` differs from its scratch route after the splice
   * - ``spare-reach`` with used spares (release 1.4)
     - a patch that used all three flops of the ring, sequencer, hub and
       west crossbar groups
     - fails: four groups without a flop, and 491 of 1,486 registers over
       350 um
   * - sign-off ``frozen`` with release 1.2's ``[frozen]`` table (commit
       c32945e)
     - release 1.2's top with an empty ``except`` list
     - ``placement`` fails on the three swept cells and ``clock_tree`` on the
       three new registers

