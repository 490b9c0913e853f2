=====================================
s08: the slice from a clean build
=====================================

Run
===

``make signoff SIGNOFF_FLAGS=--record`` at commit cb81a88 with ``build/``
pointing at an empty folder. Make rebuilt the slice from the netlist to GDS,
then ran ``signoff run signoff/channel_slice.toml --record`` beside the top's
layout. The locked limits now carry the die-area goal of 1,157,200 um2.

Result
======

``SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. The layout is byte-identical to that of s07 through
detailed routing, and every recorded figure is unchanged::

    setup  func slow   +0.328 ns
    hold   func fast   +0.006 ns  bank[2] data_q[13]_reg/Q to u_sram/A_DIN[13]
    clock slew, typ    62.6 ps (limit 150)
    IR drop            0.056 % (limit 1.5 %)
    power              15.76 mW on the workload
    die area           1,157,181 um2 (goal 1,157,200)
    mutants            29 of 30, control 19 of 20

The bench's new marker run (``test=marker``) corrupts the marker of one word
of bank 0 in slice 0 and kills the mutant at ``slice_interpolator.sv:129``,
which had survived every earlier run. The two survivors left are explained in
the README. Scan stitching removed no cell at the slice, and detailed
placement found no cell without a load.
