=====================================================
s19 and t19: repeaters round the profile SRAMs
=====================================================

Run
===

``make signoff SIGNOFF_FLAGS=--record`` on commit 0694baa, in a build
folder that started empty at commit cb22393 (the same flow but for the ring
clock's second port buffer; make took the top again from its clock tree
stage). The target ran ``signoff run --record`` on the slice beside the
top's layout, then on the top, and then every project check of
``SIGNOFF_SCRIPTS``.

The run tried the fourth method for the top's clock-path slew (plan section
7.2): a repeater 15 um beyond a profile SRAM's nearer end for each clock sink
across the SRAM from its driver whose way round is over 700 um, at the clock
tree stage and again on the global routes (20 repeaters, all at the clock
tree stage), and two buffers at the ``ring_clk`` port.

Result
======

The tool's verdicts::

    SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS aggregator: 30 passed; not applicable: frozen, rebuilt, faults, record

The slice's stages ran again, since scripts that both levels share had
changed, and gave the same figures as s17: ``--record`` wrote the 18 figures
of ``runs/signoff.csv`` unchanged.

The project checks::

    flat timing    setup func slow +0.285 ns, hold func slow +0.032 ns;
                   FAIL hold func fast: WNS -0.009 ns, TNS -0.032 ns (shift alike)
    clock report   insertion 4.945 ns slow and 2.126 ns fast; skew 0.687 ns slow
                   and 0.291 ns fast
    cell counts    88,142 standard cells in the top and the four slices
    hold buffers   top 6.09 %, slice 2.18 %
    channels       2 plain channels
    TopMetal2      91 lines, none wider than 5 um
    clock slew     PASS at both levels, every corner and mode; the top's worst
                   0.188 ns at clkround_68144155/A (slow), 0.106 ns (fast)
    antenna strict FAIL antenna_strict aggregator: gate at (973.290 996.700):
                   Ant.b_Metal4 ratio 201.4 over 200 (the same gate at Metal5
                   to TopMetal2 and a second gate of the same pin)

So the slew limit was met, and two other project checks failed:

- **Flat hold at the ring ports.** Five ``ring_out_data`` ports missed hold
  at the fast corner, from -0.009 ns (``ring_out_data[3]``) to -0.003 ns
  (the message of commit ef1c610 says four). Flat timing takes the ring
  ports' budgets from the ``ring_clk`` register nearest the mean arrival
  over all ring registers, the slices' included: that was
  ``sram_write_data[39]_reg`` at 0.781 ns, behind the ring's write-crossing
  clock gate, while ``ring_out_data[3]_reg`` sat on the ring clock's plain
  subtree at 0.458 ns. The top's own sign-off run, whose reference is
  ``u_ring.address[10]_reg``, read +0.023 ns. The ring clock's tree had
  never been balanced by arrival, only the core clock's.
- **Strict antenna reading.** The gate is ``u_crossbar.data[72]_reg/D``,
  which ``u_slice2``'s ``contrib_data[8]`` drives over 126 um of Metal3 and
  300 um of Metal4 with no diode. The router counts the slice driver's
  diffusion on every layer and requires no ratio there (it read a
  cumulative 326.7), while the strict deck counts the metal below the slice
  pin's layer.

Both are mended in commit ef1c610: the ring clock's tree is balanced like
the core clock's, and each top gate that a slice output drives gets a diode
where its cumulative ratio by the router passes the limit less the margin
(19 such gates on t19's routed top, this one among them).

The top's ECO ran three rounds: the first raised three clock drivers, parted
the trunk's last net at its driver (3 buffers) and put 241 delay cells in
front of hold endpoints; the second and third put 12 and 6 more, and the
stage ended at +0.024 ns of hold by the flow's extraction.

Figures
=======

=============================== ============== ==============
Figure                          Slice (s19)    Top (t19)
=============================== ============== ==============
Setup, slow                     +0.268 ns      +0.285 ns
Hold, fast                      +0.016 ns      +0.023 ns
Power, workload                 12.24 mW       58.31 mW
Cell area                       320,844 um2    185,820 um2
=============================== ============== ==============

The top's setup fell from +0.823 ns (t17) to +0.285 ns, on the top's own
path from ``u_sequencer.current_reg`` to ``sram_address[7]_reg``; its cause
was not traced. The flat insertion rose from 4.649 ns (t17) to 4.945 ns, as
the repeaters and the balance behind them made the latest subtrees later.
The sign-off's own output hold at ``ring_out_data[3]`` read +0.058 ns at the
fast corner, against -0.009 ns flat.
