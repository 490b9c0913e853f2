=====================================
t05: first whole sign-off of the top
=====================================

Run
===

``signoff run signoff/aggregator.toml`` on the routed top of t04 (commit
2d98283), with the slice of s04 inside it.

Result
======

Twenty checks passed, among them slack at every mode and corner, bench,
coverage, mutants (30 of 30), gatesim, routing, antenna, macros, grid,
structure, sdc, constrained and exceptions. The verdict was FAIL::

    FAIL  crossings    fail unlisted/func: 715 crossings with no [[crossing]] entry
    FAIL  equiv        fail macros: 4 of 1052 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0] ...
    FAIL  rtl          fail macros: 4 of 1052 macro inputs differ from the RTL: u_slice0/scan_in[0] ...
    ERROR drc, lvs, power, ir   macro.report: there is no file build/signoff-channel_slice/report.json

Clocks and electrical failed only on the slew items already open from t04.

Diagnosis and fix
=================

The crossings had no entries yet at the top. They are listed in
``signoff/aggregator.toml`` (resets, loaded flags, release requests,
handshakes, and the held status and write words as qualified), and
``--only crossings`` then passed 8 of 8 (commit a892369).

The scan stitch makes the top's own chain segments drive ``u_slice0``'s scan
inputs, which the synthesized netlist and the RTL tie to the pins. The slice
reads them only in shift, so the equivalence checks hold them at 0 in
[[inserted]], and ``--only equiv`` then passed 6 of 6. The scan path itself is
flushed by ``make scan-sim``.

The drc, lvs, power and ir checks read the slice's own whole run from
``build/signoff-channel_slice``, which did not exist. They were not judged.
