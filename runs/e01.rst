=====================================================
e01 and e02: first runs of the release 1.2 ECO
=====================================================

Run
===

Both runs took the release 1.1 build of commit 446b4e0 (runs s22 and t22,
whose top is the release 1.1 database itself) as their start, ran the ECO stages
of ``make eco`` on it and then ``signoff run
signoff/aggregator_eco.toml`` alone. Run e01 had the patch stage of commit
92a8062 and a timing round of one pass. Run e02 had the ECO stages that
the release runs e03 and e04 use, but for unused lines of the patch stage
and a log line of the timing round, which change no result.

Result of e01
=============

Three checks failed::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst eco_cell34/A2 2.629 ns (at most 2.507),
                 eco_cell46/Y 2.627 ns (at most 2.507)
    FAIL  frozen       4 of 6 items passed
            fail placement: 3 changes: _6714_ (removed), _6716_ (removed), _6717_ (removed)
            fail clock_tree: 3 changes: u_ring.mirror[27]_reg (added), u_ring.status[2]_reg (added),
                 u_ring.u_status_crossing.word[27]_reg (added)
    ERROR lvs          11 of 12 items passed
            error inside/channel_slice: nothing shows that this macro is clean

The slew miss is the net from the clip check to the sticky update. The
patch places each copied gate at the mean place of the pins that it joins,
so the range check of the scaled values stands beside the scaler and the
update beside ``u_ring.status[1]``, over a millimetre apart, and synthesis
had given that net an ``sg13g2_o21ai_1``. The timing round now gives every
patch net whose slowest load slews past 0.5 ns an ``sg13g2_buf_8`` right
after its driver (13 nets in e02).

The ``frozen`` failures list exactly what the ECO adds to the clock tree
and what it sweeps from the replaced read cone, so the six names went into
the configuration's ``except`` list with their reason.

The LVS error came from the build and not from the layout: ``make eco``
streamed the slice's GDS again from its unchanged database, because the
stream script's date was newer in a fresh checkout, and the new file
differs from the one that the slice's sign-off had hashed in the GDS
header's date alone. Run e02 used the slice GDS that the slice's sign-off
had read.

The first timing round also mended hold in one pass: the flow's extraction
read -0.006 ns at ``sample_data[5]_reg/D`` after the patch, since the new
``status[2]`` flop and the routed-again clock leaf net moved the arrival
at the hub's input registers. Its delay cells and buffers moved the next
endpoint to +0.007 ns, so the round now repeats up to three times, as the
top's own ECO stage does (+0.021 ns after the second pass in e02).

Result of e02
=============

Every check but ``record`` passed, the kit's extra DRC rules included::

    SIGNOFF FAIL aggregator_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

``record`` had no figures of ``aggregator_eco`` to compare with, which the
record run e03 writes. The top that the release build rebuilt differs from
this start from its clock tree stage on (``runs/release-1.2.rst``), so the
figures of e02 below differ from those of e03: there the timing round
raised ``place1190`` in place and gave 13 hold delay cells, and in e03
neither was needed. The project checks on the same layout all passed:
flat setup +0.529 ns and hold +0.011 ns, insertion 4.780 ns and skew
0.598 ns, clock slew at most 0.099 ns at the fast corner, no gate over the
strict antenna limit, and the scan flush through every chain (3,460 flops
in chain 0).
