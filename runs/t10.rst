=====================================
t10: the top without blanket diodes
=====================================

Run
===

The steps of ``make signoff SIGNOFF_FLAGS=--record`` on the flow of commit
f3a52a4, after s10 in the same build, each started by hand with the command
line that the target runs. The top was rebuilt from the floorplan, since the
slice's abstract and models changed, and signed off with ``--record``. The
project's own checks of ``SIGNOFF_SCRIPTS`` ran on the same data, the strict
antenna check beside the sign-off run and the others after its parasitics
were written. The strict antenna check ran with
the path fix of commit bd83a81 (below).

Cause and fix
=============

Release 1.0 put an antenna diode beside every slice input and every gate that
a slice drives, 618 in all, because the slice abstract carried no antenna
figures. The abstract now carries them (``flow/lef_antenna.py``), so the
router and ``check_antennas`` see the gates behind the slice pins. What they
cannot see is the slice's own wire on a net into it, worth up to 80 of the
ratio of 200. So every slice and SRAM input is judged again with that metal
added, at global route, after detailed route and in the ECO::

    Macro input diodes (macro_diode_gr): 5
    Macro input diodes (macro_diode_dr_0): 6
    Macro input diodes (macro_diode_dr_1): 0
    Macro input diodes (macro_diode_eco_0): 0

A first layout of this change, judged at global route alone, left a slice
input at 261.6 after detailed route had lengthened its net, and a top net at
219.9 whose repair rounds had run out. The judgement after detailed route
and in the ECO, and a third repair round at the top, came from those two.

The slice models that the flow and sign-off read are fitted to flat timing
of the slice in both modes (datasheet, section 11.2). Against the models of
release 1.0 they raise the slice's input setup and hold requirements by 0.11
to 0.14 ns and lower its clock-to-output arcs by about 0.085 ns. Every
boundary path of the top kept at least 0.38 ns of hold and 1.08 ns of setup
when the routed top of release 1.0 was timed with them, so none needed a
change.

The first run of ``make antenna-strict`` on this layout lost its report: the
deck resolves a relative report path from the GDS's folder. The check failed
on the missing report, as it should. Commit bd83a81 passes both paths
absolute, and the second run passed.

Result
======

``SIGNOFF PASS aggregator: 30 passed; not applicable: frozen, rebuilt,
faults, record``, with s10 read by ``levels``::

    PASS  antenna      1 of 1 items passed, 140 s
    PASS  slack        33 of 33 items passed, 398 s
    PASS  clocks       16 of 16 items passed, 431 s
    PASS  lvs          11 of 11 items passed, 634 s
    PASS  ir           2 of 2 items passed, 647 s
    PASS  drc          3 of 3 items passed, 2440 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared

Project checks on the same data, each with no failure::

    flat timing    setup func slow +0.417 ns, hold func fast +0.012 ns
                   (bank 2 A_DIN[13] in all four slices), every boundary item met
    clock report   insertion 3.762 ns slow, 1.654 ns fast; skew 0.623 ns slow,
                   0.244 ns fast; 18 of 18 SRAM clock pins
    cell counts    105,019 standard cells in the top and the four slices
    hold buffers   top 2.78 %, slice 1.94 %
    antenna strict PASS antenna_strict aggregator: no gate over the limit in 31 rules

Against release 1.0 (t08):

=============================== ============== ==============
Figure                          t08            t10
=============================== ============== ==============
Setup, func slow                +0.312 ns      +0.417 ns
Hold, func fast                 +0.046 ns      +0.032 ns
Flat setup, func slow           +0.312 ns      +0.417 ns
Flat hold, func fast            +0.010 ns      +0.012 ns
Flat insertion, slow            3.855 ns       3.762 ns
Flat skew, slow                 0.535 ns       0.623 ns
Clock-path slew, typ            62.3 ps        93.5 ps
Antenna diodes, top             636            27
Antenna diodes, block           672            107
Strict antenna check, merged    3 gates over   none over
Power, workload                 79.75 mW       79.68 mW
Standard cells, block           105,030        105,019
Cell area, top                  223,449 um2    219,722 um2
=============================== ============== ==============

The strict antenna deck took 15 minutes on the merged top. The clock-path
slew rose from 62.3 to 93.5 ps at ``sample_data[13]_reg``, within the limit
of 150 ps: the top was placed again from its floorplan and its tree was
built anew, and no clock-path transition limit is set in the SDC for the
tree builder to meet.
