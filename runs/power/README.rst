===========================================
Power tables of releases 1.0.1, 1.1 and 1.3
===========================================

Generated files, each with the command that wrote it:

- ``channel_slice_1.0.1.txt`` and ``aggregator_1.0.1.txt``:
  ``tools/power_table.tcl`` on the sign-off power of release 1.0.1 (commit
  3400f4a, its layouts rebuilt by make in an empty build folder, and
  ``signoff run --only power`` on each level).
- ``channel_slice_s17.txt`` and ``aggregator_t17.txt``:
  ``tools/power_table.tcl`` on the sign-off output of runs s17 and t17
  (the first cut of release 1.1).
- ``aggregator_t20.txt``: ``tools/power_table.tcl`` on the sign-off output
  of run t20 (release 1.1, with the top's clock repeaters). The slice of
  run s20 has the figures of s17.
- ``channel_slice_s33.txt`` and ``aggregator_t31.txt``:
  ``tools/power_table.tcl`` on the sign-off output of runs s33 and t31
  (release 1.3, commit 5334189). The spare flops stand as groups of their
  own, named ``spare_*``, with no power at this precision.
- ``load_shares_1.1.txt``: ``tools/load_shares.py`` on the RTL of release 1.1,
  the bench's workload run. Each gate's share of cycles with its enable
  high, over the whole run and over the sustained stream alone.
- ``load_shares_1.3.txt``: ``tools/load_shares.py`` on the RTL of release
  1.3. Every share equals release 1.1's; the two gates of the top's status
  crossing clock 28 flops in place of 27, since ``OUT_SATURATED`` adds a
  bit to the status word.

The tables of releases 1.0.1 and 1.1 were written with
``SHARES=runs/power/load_shares_1.1.txt``. A register group of release
1.0.1 behind one of its 25 slice gates shows the share of the same gate in
release 1.1, whose enable is unchanged. Those of release 1.3 were written
with ``SHARES=runs/power/load_shares_1.3.txt``, and came out the same as
with release 1.1's shares.
