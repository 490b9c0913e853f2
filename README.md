# Colonsay-CAE multi-beam channel aggregation engine

The engine sums eight time-multiplexed carrier streams of 12-bit complex
samples into four user ports, with its own fractional delay, Doppler rotation
and beam gain for every stream-port pair. It is built in IHP SG13G2 at
115.2 MHz as four hardened `channel_slice` partitions (16 delay-bank SRAMs)
under the `aggregator` top (two profile SRAMs, crossbar, port accumulators,
output scaler, trajectory sequencer and register ring). The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the
datasheet for chip integration is `doc/integration.rst`.

<img src="doc/images/aggregator_spares.png" alt="Routed top with its spare groups" width="600">

The picture shows the routed top of release 1.3 (run t31): the four slices
with their bank rows along the north and south edges, the spine with the
hub logic and the two profile SRAMs, and the top's nine spare groups
marked. `doc/images/channel_slice_spares.png` shows the slice's 18 groups.

## Status

**Release 1.3** is the next base layout of the block. It builds the
function of release 1.2, `OUT_SATURATED` included (interface section 3.3,
plan section 11), from its own RTL, on the same outline, pins, floorplan,
clocks, limits and targets, with spare cells at both levels (plan section
6.5) and a build whose thread counts are fixed so that it repeats (plan
section 12). The record is `runs/release-1.3.rst`.

In a build folder that started empty, on commit 5334189, `make signoff
SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS` for the slice (run s33) and the
top (run t31), and every project check passed, the spare reach check
included. `make views` followed, and `make signoff SIGNOFF_FLAGS=--release`
gave `SIGNOFF PASS` at both levels again, with `record` at 20 of 20 (runs
s34 and t32). A second build of the same commit beside it gave the same
hash for every stage database, netlist, GDS (header dates aside) and view
(`runs/hashes-5334189.txt`, plan section 12).

- **Sources.** `rtl/`, `tb/` and `model/` hold release 1.1's sources with
  release 1.2's patches applied, as the lock holds them. The top's bench
  runs the flag test and the second marker run with the rest.
- **Spares.** 18 groups of one 22-cell mix in each slice (396 cells) and 9
  at the top (198 cells), 1,782 in the block, placed by the data flow after
  scan stitching, inputs on the shared tie-low cells, outputs open, flops
  off the clock tree and the scan chains (`flow/spares.tcl`). Datasheet
  section 12 gives their places, names and use.
- **Repeatability.** Every thread count is fixed in the Makefile and in the
  stamps. The physical stages run on one thread, detailed routing on
  eight. The mirroring at the end of the top's clock tree stage, which
  varied even on one thread, was removed, and the global route stage ends
  with a full pin access pass, without which the access patterns of its
  diodes were numbered in either order at the top. The first release
  build, of commit 8d33682 (runs s31, t29, s32 and t30), differed from its
  twin only there; its final layouts equal those of 5334189, and so do
  its figures.
- **Tables measured again.** The buffers by cause (plan section 6.4) and
  the power by group and by unit (10.2) give release 1.3's figures beside
  release 1.1's, and the clock gates' load shares (10.1) are those of
  release 1.3's RTL.

Figures of runs s33 and t31 (release 1.2, runs s24 and e03, in brackets):

| Figure | Value |
|---|---|
| Top setup / hold, slice by its model | +0.392 / +0.020 ns (+0.507 / +0.027) |
| Slice setup / hold | +0.256 / +0.011 ns (+0.268 / +0.016) |
| Flat setup / hold | +0.392 / +0.014 ns (+0.507 / +0.028) |
| Flat insertion / skew, slow corner | 4.749 / 0.590 ns (4.979 / 0.663), limits 5.1 / 0.8 |
| Clock-path slew, constraints | top 0.194 ns, slice 0.144 ns, limit 0.23 |
| Hold buffers, function's area | top 5.97%, slice 2.24% (5.31%, 2.18%) |
| Workload power | 58.04 mW, of which spares 0.0004 mW (58.47) |
| Standard cells as placed, function | 88,311 (88,140) |
| Spare cells, and their own tie cells | 1,782 and 643 |
| Spare reach, worst register | slice 189.9 um (limit 250), top 320.4 um (limit 350) |

Release 1.2 is commit c32945e, which still builds it with its ECO stages
(runs s24, e03, s25 and e04, `runs/release-1.2.rst`); `flow/eco/` stays for
the next functional change (plan section 11.4). Release 1.1 is commit
446b4e0 (`runs/release-1.1.rst`), and the records of the earlier releases
are `runs/release-1.0.1.rst` and `runs/release-1.0.rst`.

`tb/pending` lists the bench's open findings, each of which needs a bench
change that is not part of this release.

Open items (details in `doc/integration.rst`, section 13, and plan sections
7 and 12):

- **Repeatability.** Each commit's repeatability was shown by one pair of
  builds. A step that varies rarely, as the mirroring did in one of its
  first three pairs, can still be hidden (plan section 12.1).
- **Tree part budgets.** The top's own tree spreads 0.563 ns and each
  slice's 0.380 ns at the slow corner against the plan's part budgets of
  0.25 ns, and the trunk reaches the slice pins at 3.08 to 3.18 ns against
  2.5 ns. The flat skew over all sinks is 0.590 ns and the flat insertion
  4.749 ns, against 0.8 ns and 5.1 ns (`make clock-report`, run t31).
- **Spare reach at the top.** The top's reach is 350 um, not 250 um, since
  nine groups cannot come within 250 um of every register of the spine's
  2,850 by 450 um band (plan section 6.5); the worst register is 320.4 um
  from a spare flop.
- **Size.** The block holds 88,311 standard cells as placed (spares
  aside) against the statement's estimate of about 80,000 (+10%), and the
  top's own logic 4,919 cells at synthesis against about 12,000; nothing
  was added or cut (plan section 6.2).
- **Hold margins.** The smallest hold margins are +0.011 ns in the slice's
  sign-off, +0.020 ns in the top's and +0.014 ns flat (runs s33 and t31).
- **Bench findings.** `tb/pending` lists four findings that need a bench
  change: the 12-cycle bound from the edge that sets `OUT_SATURATED` to a
  read is not checked cycle by cycle, a clip against a clearing write in
  the same cycle is checked only through a sweep, and the slice's two
  surviving mutants (below). The release runs ran with these rows.
- **Models.** The models' setup and hold arcs are scalar in the input slew
  and hold for an `sg13g2_buf_4` at the pin.
- **Not checked.** Metal density is not checked. At the release the
  sign-off command left out the kit's extra DRC rules for the slice, a
  block of over 10,000 cells (run s34); the full deck passed on the same
  slice in s33.

## Targets

Each target is given against its measured figure and the run behind it.
Runs are described in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Output interval per port | 8 cycles | 8 | bench `test=workload`; sign-off `goals`, runs s33 and t31 |
| Latency beyond the programmed delay | at most 28 cycles | 26 | same runs |
| Latency spread over the 32 pairs | 0 | 0 | same runs |
| Port accumulator add and restart | one cycle | one cycle | bench `test=accumulator` |
| Workload power of the block | at most 63.8 mW (release 1.0 less 20%) | 58.04 mW, spares 0.0004 mW of it (release 1.2: 58.47 mW; 1.0.1: 79.68 mW) | sign-off `power`, run t31; `make spare-power` |
| Slice size | about 17,000 cells | 17,568 at synthesis with `PHASOR_ENTRIES` = 512 (16,489 without buffers and ties), 19,838 as placed, spares aside | `make synth`; `make cell-counts`, run t31 |
| Top size | about 12,000 cells | 5,313 at synthesis (4,919 without buffers and ties), 8,959 as placed, spares aside | same |
| Block size as placed | about 80,000 cells, 18 SRAMs | 88,311 standard cells and 18 SRAMs, with 1,782 spare cells and 643 tie cells of spares besides | `make cell-counts`, run t31 |
| Spare cells | about 2% of each level, a flop within reach of every register | slice 396 and top 198 (2.0% and 2.2%); worst register 189.9 um (limit 250) and 320.4 um (limit 350) | `make cell-counts`, `make spare-reach`, run t31 |
| Die area | slice 1,157,200 um2, top 6,805,400 um2 | 1,157,181 and 6,805,393 um2 | sign-off `goals`, runs s33 and t31 |
| Slice starting utilization | 53% | 52.8% of the function at the floorplan; 56.24% function and 0.69% spares as placed | `make check-floorplan` in `make ci`; `make cell-counts` |
| Plain channels between slices | at most 50 um | 40.32 um | `make slice-channels`, run t31 |
| Slice setup and hold, extracted | 0 ns | +0.256 ns, +0.011 ns | sign-off `slack`, run s33 |
| Top setup and hold, slice by its fitted model | 0 ns | +0.392 ns, +0.020 ns | sign-off `slack`, run t31 |
| Flat setup and hold, both levels' SPEFs | 0 ns | +0.392 ns, +0.014 ns, every boundary item met | `make flat-timing`, run t31 |
| Insertion delay to every flop and SRAM clock pin, flat | at most 5.1 ns | 4.749 ns slow, 2.022 ns fast (release 1.2: 4.979 ns) | `make clock-report`, run t31 |
| Skew over all core-clock sinks, flat | at most 0.8 ns | 0.590 ns slow, 0.247 ns fast (release 1.2: 0.663 ns) | same |
| Clock-path slew, sign-off | 150 ps at the typical corner | slice 62.0 ps, top 66.9 ps | sign-off `clocks`, runs s33 and t31 |
| Clock-path slew, constraints | 0.23 ns at every corner (plan 7.2) | slice 0.144 ns, top 0.194 ns | `make clock-slew`, run t31 |
| Hold buffers | under 10% of cell area | slice 2.24%, top 5.97% of the function's area | `make hold-buffers`, run t31 |
| Static IR drop | 3% per rail, 1.5% at each level | slice 0.049%, top 0.060% | sign-off `ir`, runs s33 and t31 |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um | no line over 5 um (91 lines) | `make tm2-spacing`, run t31 |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs`, runs s33 and t31 |
| Antenna rule, strict reading, merged top | ratio at most 200 | no gate over the limit in 31 rules | `make antenna-strict`, run t31 |
| Timing models against flat timing | never better by over 5 ps | worst -0.1 ps over 8,412 arcs (top 4,476, slice 3,936), none optimistic by over 5 ps | `make views` of the release build |
| Coverage and mutants | every line and branch, mutants caught | 100% of lines and branches at both levels; mutants 29 of 30 (all) and 19 of 20 (control) at the slice, 30 of 30 and 20 of 20 at the top | sign-off `coverage`, `mutants`, runs s33 and t31 |

The slice's two surviving mutants, and why no test of the locked bench
catches them, are listed below and in `tb/pending`.

| Survivor | Why no test catches it |
|---|---|
| slice, `frame_tracker.sv:44`, bit 2 of the cycle count inverted | after a frame end the changed count steps 1, 6, 3, 0, 5, 2, 7, 12 in place of 1 to 8, and reaches its top bit, the only bit read, on the same edge; held, it toggles between 8 and 12 with the top bit set, so no output differs after reset |
| slice, `status_crossing.sv:46`, `!ack_core` stuck at 1 in the held word's load condition | the word then also loads while the handshake returns to rest, when the ring side captures nothing; its last load before each request is in the same cycle as without the fault, so every captured word is the same and no output differs |

## Build and test

The tools the project needs are Yosys (with its built-in `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make and the
`signoff` command, which is the project's sign-off. The IHP kit is read from
`$PDK_ROOT` and the OpenROAD platform files from `$FLOW_HOME`.

The test command that CI runs is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, takes the slice through global placement with the checks on
unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, places both levels (spares included) for the
floorplan and scan check, and runs `signoff run --early` on both levels. It
ends with a line `N passed, N failed` and takes about ten minutes.

The whole sign-off rebuilds both levels from the committed files. Every
thread count is fixed in the Makefile (plan section 12), and the run takes
about 95 minutes on 15 cores:

    make signoff                         # both levels to GDS, signoff run on each, the own checks
    make signoff SIGNOFF_FLAGS=--record  # the same, writing runs/signoff.csv
    make signoff SIGNOFF_FLAGS=--release # the release bars, against the recorded figures
    make views                           # hand-off views, after make signoff

Other targets:

| Target | Result |
|---|---|
| `make synth`, `make place`, `make route`, `make gds` | both levels to that stage, reports under `build/<level>/reports/` |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make scan-sim` | shift of a pattern through every scan chain of both levels' final layouts |
| `make xprop-sim` | four-state simulation: no control output unknown after reset |
| `make images` | layout pictures of both levels, with the spare groups marked |
| `make flat-timing`, `clock-report`, `cell-counts`, `hold-buffers`, `spare-reach`, `spare-power`, `slice-channels`, `tm2-spacing`, `clock-slew`, `antenna-strict`, `scan-sim` | the project's own checks, which `make signoff` runs after the sign-off command |

`tools/build_hashes.py --compare A B` compares two build folders stage by
stage, GDS header dates aside. `build/` is a scratch folder, and every
result is rebuilt from committed files. The own checks and the wrong inputs
that each was seen to fail on are listed in `doc/checks.rst`, and the steps
that led to sign-off in `runs/history.rst` and the release records.

## Views

`make views` writes the hand-off views of both levels from the signed-off
databases and the sign-off parasitics. Those of the hand-off block are:

| View | Path |
|---|---|
| Layout, slices and SRAMs merged | `build/views/aggregator/aggregator.gds` |
| Source of every layout cell | `build/views/aggregator/aggregator_gds_cells.txt` |
| LEF abstract and its check | `build/views/aggregator/aggregator.lef`, `aggregator_lef_check.txt` |
| Liberty, slow, typical and fast, `func` and `shift` | `build/views/aggregator/aggregator_<corner>_<mode>.lib` |
| Clock insertion at the registers | `build/views/aggregator/aggregator_clock_insertion.txt` |
| Hierarchical netlist, and with supplies | `build/views/aggregator/aggregator.v`, `aggregator_pg.v` |
| SPEF at the three extraction corners | `build/views/aggregator/aggregator_<corner>.spef` |
| SDC by mode | `build/views/aggregator/aggregator_func.sdc`, `aggregator_shift.sdc` |
| Every model arc against flat timing, and by interface group | `build/views/aggregator/aggregator_model_error.txt`, `aggregator_model_summary.txt` |

The slice's views stand under `build/views/channel_slice/` with the same
names. `doc/integration.rst` gives their use and accuracy, and
`doc/clock_report.rst` the flat clock report by instance and by SRAM.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, `common/`, `slice/` and `top/` |
| `tb/`, `model/`, `tests/` | testbench and its open findings (`tb/pending`), bit-exact reference model, vectors, scan and four-state benches |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings per level, spare cells, ECO stages for a functional change (`flow/eco/`), own checks and views |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, review table, integration datasheet, clock report, spare table, checks |
| `runs/` | table of runs, records of the runs that decided something, closure history |
| `tools/` | generators and helper scripts |
