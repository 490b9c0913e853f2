=============================================
s04: slice with long wires split at 200 um
=============================================

Run
===

The slice chain through ``make`` after the constraints placed ``slice_id``
under a bound (commit b91f83a), with ``repair_design -max_wire_length 200``
at global route.

Figures
=======

=================================== ===================================
Figure                              Value
=================================== ===================================
wire buffers at global route        798 in 525 nets
setup slack at global route, slow   -0.170 ns before repair, -0.051 after
global route overflow               0 on every layer
detailed route violations           0 after 2 rounds of repair
setup slack, extracted, slow        +0.003 ns
hold slack, extracted               +0.056 ns slow, +0.014 ns fast
cell area                           361,037 um2, hold buffers 1.8%
=================================== ===================================

What sign-off said
==================

``--only timing,layout`` now passes electrical, so every bank output is
under 64 fF, and the shift-mode miss is gone with the new constraints. Setup
at the slow corner fails on two endpoints of bank 3::

    fail setup/func/slow_1p08V_125C: -0.081437 ns (at least 0), bank[3].u_delay_bank.u_sram/A_DOUT[25] to bank[3].u_delay_bank.read_data[25]_reg/D; 2 of 4897 endpoints miss, by 0.1035 ns in all

Diagnosis
=========

The capture registers of bank 3 were placed far from the macro, and each of
the two failing outputs now runs through five wire buffers of about 0.21 ns
each. Sign-off reads the slow corner with 12% more capacitance than the
flow's nominal extraction and came out 0.063 ns below the flow in s03 and
0.084 ns below it here.

A trial metal ECO, resizing and removing buffers on the extracted database,
crashed in the first incremental global route and was dropped.

Open
====

The cure is in placement: the bank outputs' capture registers belong under
their macro pins, which the plan asks for and which the placed database does
not give. With them there, neither the long wires nor the buffers arise.
