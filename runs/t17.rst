=====================================================
s17 and t17: release 1.1 recorded
=====================================================

Run
===

``make signoff SIGNOFF_FLAGS=--record`` on commit e797cac, in the build
folder of s16 and t16, which make brought up to date: the slice's stages
were unchanged since s16, and the top was taken again from its ECO stage.
The target ran ``signoff run --record`` on the slice beside the top's
layout, then on the top, and then every project check of
``SIGNOFF_SCRIPTS``.

Result
======

The tool's verdicts::

    SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS aggregator: 30 passed; not applicable: frozen, rebuilt, faults, record

Every project check passed but one::

    flat timing    setup func slow +0.763 ns, hold func slow +0.019 ns, func fast +0.021 ns,
                   every driver annotated, every boundary item met, both modes
    clock report   insertion 4.649 ns slow and 2.059 ns fast; skew 0.743 ns slow
                   and 0.378 ns fast; 18 of 18 SRAM clock pins
    cell counts    88,090 standard cells in the top and the four slices
    hold buffers   top 6.12 %, slice 2.18 %
    channels       40.32 um
    TopMetal2      91 lines, none wider than 5 um
    clock slew     FAIL clock slew aggregator func slow: 18797 clock pins, worst 0.307 ns
                   at clkspan_67814118/A, 5 over the limit of 0.230 ns (shift alike);
                   the slice 0.125 ns, the top's fast corner 0.219 ns
    antenna strict PASS antenna_strict aggregator: no gate over the limit in 31 rules

The top's ECO ran three rounds: the first raised six clock drivers, parted
six clock nets at their driver (12 buffers) and put 257 delay cells in
front of hold endpoints, 132 of them output ports; the second and third put
33 and 4 more, and the stage ended at +0.017 ns of hold by the flow's
extraction. Sign-off read +0.019 ns.

Figures
=======

=============================== ============== ==============
Figure                          Slice (s17)    Top (t17)
=============================== ============== ==============
Setup, slow                     +0.268 ns      +0.823 ns
Hold, fast                      +0.016 ns      +0.019 ns
Clock-path slew, typ            62.0 ps        96.2 ps
Static IR drop                  0.048%         0.049%
Power, workload                 12.24 mW       58.30 mW
Cell area                       320,844 um2    185,535 um2
Die area                        1,157,181 um2  6,805,393 um2
=============================== ============== ==============
