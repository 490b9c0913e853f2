=====================================
s10: the slice with antenna judgement
=====================================

Run
===

The steps of ``make signoff SIGNOFF_FLAGS=--record`` on the flow of commit
f3a52a4, with ``build/`` pointing at an empty folder. Make rebuilt the slice
from the RTL to GDS, and ``signoff run -j 4 --record
signoff/channel_slice.toml --out build/signoff-channel_slice`` ran beside the
top's layout, the command line that the target runs, started by hand. The RTL, constraints
and bench are those of release 1.0.

Cause and fix
=============

The strict reading of the kit's antenna rules on the merged top layout of
release 1.0 found three gates inside the slice over the limit of 200, all on
bank SRAM data inputs (``A_DIN[28]`` and ``A_DIN[4]`` of bank 3 at 202.1 and
201.0, ``A_DIN[19]`` of bank 0 at 200.4). The router read 190 to 192 on them
and so left them, because it does not count the 1.79 um2 of Metal2 inside
the SRAM behind each pin, which the SRAM's LEF gives as
``ANTENNAPARTIALMETALAREA``. Global route, detailed route and the top's ECO
now judge every SRAM and slice input again with that metal added
(``flow/macro_antennas.tcl``), and give each input over the limit less the
10% margin a diode beside its pin. At global route this placed eight::

    Macro input diodes (macro_diode_gr): 8
    Macro input diodes (macro_diode_dr_0): 0

The slice now holds 20 antenna diodes in place of 9. The routes changed
around them, and the slice's abstract now carries the antenna figures of its
pins (119 inputs with a gate area of 0.109 to 2.902 um2, 41 outputs with the
diffusion of their driver; ``scan_mode`` drives nothing inside, and five
outputs whose wire climbs above the pin's layer inside carry none).

Result
======

``SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``::

    PASS  slack        30 of 30 items passed, 554 s
    PASS  clocks       16 of 16 items passed, 667 s
    PASS  lvs          10 of 10 items passed, 754 s
    PASS  ir           2 of 2 items passed, 1264 s
    PASS  drc          3 of 3 items passed, 1337 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared

The full DRC deck ran, with the kit's extra rules. Against release 1.0 (s08):

======================== ============== ==============
Figure                   s08            s10
======================== ============== ==============
Setup, func slow         +0.328 ns      +0.314 ns
Hold, func fast          +0.006 ns      +0.009 ns
Clock-path slew, typ     62.6 ps        62.2 ps
IR drop, VDD             0.056%         0.056%
Power, workload          15.76 mW       15.76 mW
Cell area                360,926 um2    360,986 um2
Antenna diodes           9              20
Standard cells           23,065         23,065
======================== ============== ==============

The sign-off record of this run was overwritten by the release run s11 in
the same folder, so the lines above are those that the run printed.
