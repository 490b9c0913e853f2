=====================================================
s16 and t16: the top's ECO stage in three steps
=====================================================

Run
===

``make signoff SIGNOFF_FLAGS=--record`` on commit 7b22782, in a build
folder that started empty, and the top's ECO stage again on commits
1b59a84 and 56973e8 in the same folder, each time stopped at the ECO's own
report.

Result
======

The slice passed with the macro input buffers of s15's fix::

    SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's ECO stage stopped on an output port, since it looked for a cell
pin in front of which to put a hold delay cell::

    [WARNING STA-0363] pin 'out_data[63]' not found.
    [ERROR STA-2200] get_property object is null.

Before the ECO, this routed top read a worst hold of -0.239 ns at the fast
corner by the flow's extraction, against -0.001 ns at global route: the
routed clock tree reached the out_* registers earlier against the other
registers than the global routes had given. On 1b59a84 the ECO left the 132
output ports that lacked hold to the flow's repair, and ended at -0.187 ns.
On 56973e8 it put their delay cells in front of their port buffers and
ended its single round at -0.030 ns, since its own clock edits (six drivers
raised, six nets parted at their driver, 12 buffers) moved the registers
behind them. The ECO now runs up to three rounds: after the first, the
endpoints still within half the hold margin on the routed result get a
delay cell (commit e797cac).
