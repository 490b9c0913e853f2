=====================================================
s06: the slice with its registers at the bank pins
=====================================================

Run
===

``make build/channel_slice/6_final.gds abstract`` at commit 049f311, then
``signoff run signoff/channel_slice.toml --record``.

Change
======

Before global placement, ``flow/pin_registers.tcl`` puts every register
that captures a bank output, or drives a bank input, on a net of its own,
in the nearest free rows below that pin, and holds it there while the rest
is placed: 172 registers, the 128 read-data registers among them. In s05
bank 3's read-data registers stood 300 um to 1 mm from the macro.

Result
======

All checks but two passed, DRC and LVS clean, slack met at every mode and
corner::

    setup  func slow  +0.328 ns  scan_in[2] to contrib_data[27]_reg/SCD
    hold   func fast  +0.006 ns  bank[2] data_q[13]_reg/Q to its SRAM's A_DIN[13]
    clock slew typ    62.6 ps (limit 150)
    IR drop           VDD 0.056 %, VSS 0.051 % (limit 1.5 %)
    power             15.76 mW on the workload

The bank read paths are no longer among the worst; the -0.081 ns of s05 is
gone. The two failures were the pending rows for that setup miss and for the
missing record, which no longer matched a failure. The rows were removed and
the whole run repeated (s07). The run wrote the slice's figures to
``runs/signoff.csv``.

The hold margin of 6 ps at the fast corner is thin: flat timing with the
top (``make flat-timing``) is the check that shows whether it holds in all
four instances.
