=====================================
s07: the slice signed off
=====================================

Run
===

``signoff run signoff/channel_slice.toml`` on the layout of s06 (commit
049f311), after the two stale pending rows were removed (commit 31db295).

Result
======

``SIGNOFF PASS channel_slice: 29 passed; not applicable: frozen, rebuilt,
levels, goals, faults``. The figures matched the record of s06. This run's
``report.json`` is the one that the top's sign-off reads for the slice.
