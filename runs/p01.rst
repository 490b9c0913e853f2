==========================================
p01 and p02: first placement of the slice
==========================================

Run
===

The slice through detailed placement with scan flops and clock gates, at
8.68 ns, the slow corner, 5% derates and 0.26 ns setup uncertainty, with
ideal clocks.

Diagnosis
=========

Every failing path of p01 started at the ``slice_id`` input, which the RTL
used without a register. The input takes the top's 40% share of the period,
and the path then ran through about 25 levels of pair selection and bank
address logic to a bank enable register::

    bank[3].u_delay_bank.enable_q_reg/D   required 8.05   arrival 9.89   slack -1.83

Fix
===

``slice_id`` is registered once in each clock domain inside the slice
(commit 9c12b11), as every other slice port is. The worst path is then the
bank read.

=================================== ============== ==============
Figure                              p01            p02
=================================== ============== ==============
setup WNS, slow                     -1.83 ns       +0.66 ns
setup TNS, slow                     -90.6 ns       0
worst path                          slice_id to    slice_id
                                    bank enable    register to
                                                   bank enable
logic cells (no buffers, ties)      16,232 (256)   16,648 (512)
=================================== ============== ==============

The second run also set ``PHASOR_ENTRIES`` to 512, the legal value nearest
the planned 17,000 cells. The top placed at +2.37 ns in the same commit
(p03).
