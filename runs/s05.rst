=========================================
s05: whole sign-off of the current slice
=========================================

Run
===

``signoff run signoff/channel_slice.toml`` on the routed slice of s04, with
the crossings, the ``slice_id`` bound and the ``scan_mode`` entry of commit
b91f83a.

Result
======

Structure, crossings, equiv, rtl, lvs, routing, antenna, placement,
parasitics and corners pass. The failures of s02 on structure, crossings and
shift-mode setup are gone, and so is the 66 fF load on the bank 3 outputs.
One item stays open::

    OPEN  slack  fail setup/func/slow_1p08V_125C: -0.081437 ns (at least 0),
          bank[3].u_delay_bank.u_sram/A_DOUT[25] to bank[3].u_delay_bank.read_data[25]_reg/D;
          2 of 4897 endpoints miss, by 0.1035 ns in all

Diagnosis
=========

Bank 3's read-data registers were placed 300 um to 1 mm from the macro,
where the plan puts them next to its pins. Splitting the long output wires
at 200 um cleared the load limit and cost this setup. The fix belongs in
placement: each bank's input and output registers are to be held in a
region at the bank's pin edge, and both levels rerun.

Of 29 checks, 26 passed, drc, lvs, ir, power, gatesim and mutants among
them. Electrical failed only because two pending rows for the bank 3 load
no longer matched a failure, and those rows were removed. Slack and record
stay open.
