# Colonsay-CAE multi-beam channel aggregation engine

The engine sums eight time-multiplexed carrier streams of 12-bit complex
samples into four user ports, with its own fractional delay, Doppler rotation
and beam gain for every stream-port pair. It is built in IHP SG13G2 at
115.2 MHz as four hardened `channel_slice` partitions (16 delay-bank SRAMs)
under the `aggregator` top (two profile SRAMs, crossbar, port accumulators,
output scaler, trajectory sequencer and register ring). The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the
datasheet for chip integration is `doc/integration.rst`.

<img src="doc/images/aggregator_routed.png" alt="Routed top of release 1.5" width="700">

The picture shows the routed top of release 1.5 (run t34): the four slices
two above and two below the spine, which holds the hub, the two profile
SRAMs and the top's logic. `doc/images/aggregator_spares.png` shows the
top with its nine spare groups, and `doc/images/channel_slice_spares.png`
the slice with its 18.

## Status

**Release 1.5** is a new layout of both levels, built from `rtl/`. The RTL
holds release 1.4's `PORT_SATURATED[3:0]` (bits 6:3 of the top's `STATUS`,
plan section 13) and one repair: core register accesses are refused from
the moment the core reset asserts. Each ring node's core-ready flag comes
from a `ring_clk` reset synchronizer (`rtl/common/reset_bridge.sv`) that
the core reset clears asynchronously, at the top and in each slice's ring
node, and it releases through two `ring_clk` flops as before (plan
sections 5.1 and 5.2, interface sections 3.2 and 4.1). Before, a core read
or write decided in the first two or three `ring_clk` edges after `rst_n`
fell was accepted, and such a write was dropped. No spare cell is used. The
record is `runs/release-1.5.rst`.

The release build folder is a copy of the folder in which `make signoff`
built both levels from empty on commit 1710308 (runs s40 and t33). The slice failed only
`structure`, on an unread-input allowance for `scan_mode` that the repair
made stale, and the top's strict antenna check found one scan input at a
ratio of 201.3 against 200. The allowance went, and the top gained the
stage `6_3_2_antennas` on its routed database, which puts a diode beside
every gate within 3% of the limit by the router's reading (four on this
layout). The later commits change nothing else that a stage reads, so in
the copied folder make rebuilt only the top from that stage on. On commit
e543b88, `make signoff SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS`
at both levels (runs s41 and t34) and every project check passed, `make
views` followed, and `make signoff SIGNOFF_FLAGS=--release` gave `SIGNOFF
PASS` again (runs s42 and t35). A second build in a folder that started
empty (runs s43 and t36, `make signoff`) gave `SIGNOFF PASS` at both
levels, and every stage result of both levels, GDS and views included,
equals the release build's, 81 items of 81 (`runs/hashes-e543b88.txt`).

- **Tests.** `test=reset_refusal` places the deciding byte of core register
  reads and writes at node 0 and at every slice node one, two and three
  `ring_clk` periods after `rst_n` falls and requires refusal with no
  effect; it failed on the RTL before the repair (80 accesses accepted) and
  passes on the repaired RTL at both levels. `test=reset_order` checks when
  the first core read is accepted after a core reset alone and after both
  resets with the ring reset ended first; it catches a mutant of the status
  crossing's `refreshed` flag that the rest of the bench let through. The
  top's mutants are caught 30 of 30 and 20 of 20, the slice's 29 of 30 and
  18 of 20 (the two survivors below), and coverage is 100% of lines and
  branches at both levels.
- **Refusal timing.** `make refusal-lead` measures, flat at the slow
  corner, how long after `rst_n` falls each node refuses: node 0 from a
  `ring_clk` edge 2.7 ns after the fall, a slice node from one 16.8 ns
  after, which holds one `clk` period because a slice registers its `rst_n`
  pin (datasheet section 7, run t35).
- **Four-state check.** `make signoff` runs `make xprop-sim` on the released
  sources with the other project checks.
- **Slice bench.** `tb/channel_slice_tb.sv` drives a slice at its own
  ports. From the frame rule of plan section 2.3 and the latency of plan
  section 3 it expects `contrib_valid` in cycles t + 10 to t + 17 of each
  accepted frame end (tag 7 presented in cycle t) and in no other cycle,
  with zero `contrib_data` before a commit. Its `resets` runs drop `rst_n`
  0 to 25 cycles after a frame end and require the contribution port to
  stay idle from the second cycle after the fall until the window of a
  frame presented after the release. The top bench cannot see a stray
  slice contribution outside a window, because the hub's port accumulator
  restarts at the next slot 0 and loads no result. The sign-off command
  runs the slice bench in its `coverage` and `mutants` checks outside a
  release (`[[extra_bench]]` in `signoff/channel_slice.toml`), and `make
  ci` now also runs `make xprop-sim`. Parameters are never committed in
  the slice bench and its ring stays idle, so contribution values, the
  slot-to-port order and the ring node are left to the top bench. The
  slice bench runs on the RTL alone, since the gate-level runs of sign-off
  take the top bench. The bench came after release 1.5 and changes no
  source of its design or layout.
- **Specification revision 1.5.1.** Interface section 4.1 gives the
  12-cycle bound on the first accepted core read also when a ring reset
  ends less than 4 `ring_clk` cycles before `rst_n` falls, and datasheet
  section 7 states its early-access paragraph once. Only documents changed;
  the design and its sign-off are release 1.5's.

Figures of runs s41 and t34 (release 1.4, runs s37 and e10, in brackets):

| Figure | Value |
|---|---|
| Top setup / hold, slice by its model | +0.719 / +0.027 ns (+0.376 / +0.025) |
| Slice setup / hold | +0.166 / +0.013 ns (+0.256 / +0.011) |
| Flat setup / hold | +0.458 / +0.019 ns (+0.376 / +0.014) |
| Flat insertion / skew, slow corner | 4.664 / 0.670 ns (4.749 / 0.571), limits 5.1 / 0.8 |
| Flat insertion / skew, fast corner | 2.024 / 0.307 ns (2.026 / 0.244) |
| Clock-path slew, constraints, slow corner | slice 0.115 ns, top 0.204 ns (0.144, 0.193), limit 0.23 |
| Clock-path slew, sign-off, typical corner | slice 71.8 ps, top 73.0 ps (62.0, 86.9), limit 150 |
| Hold buffers, function's area | top 5.05%, slice 2.21% (5.97%, 2.24%) |
| Workload power | 58.15 mW (58.09), limit 63.8 |
| Standard cells as placed, function | 88,050 (88,362 with the 46 spares that release 1.4 used) |
| Spare cells and their own tie cells | 1,782 and 655, none used (1,736 and 638 left) |
| Spare reach, worst register | slice 228.6 um (limit 250), top 320.7 um (limit 350) (189.9, 320.4) |

Release 1.4 is commit 7c6feb8 (runs s37, e10, s38 and e11,
`runs/release-1.4.rst`). It built `PORT_SATURATED[3:0]` as a metal-only
ECO on the routed top of release 1.3 from 46 of the top's spare cells. Its
patches (`eco/`), ECO stages (`flow/eco/`), configuration
(`signoff/aggregator_eco.toml`, `designs/aggregator_eco.json`), patch
table (`doc/eco_patch.rst`) and picture (`doc/images/aggregator_eco.png`)
stay in the tree outside the build and CI, and run at that commit. Release
1.3 is commit 5334189 (`runs/release-1.3.rst`), release 1.2 is commit
c32945e, which still builds it with its cell-adding ECO stages
(`runs/release-1.2.rst`, plan section 11.4), release 1.1 is commit
446b4e0 (`runs/release-1.1.rst`), and the records of the earlier releases
are `runs/release-1.0.1.rst` and `runs/release-1.0.rst`.

`tb/pending` lists the bench's open findings: the slice's two surviving
mutants, which `tests/mutants/prove.sh` proves equivalent under a reset and
the clock ratio but no bench catches.

Open items (details in `doc/integration.rst`, section 13, and plan sections
7 and 12):

- **Slice refusal window.** A slice's core reset asserts at the first
  `clk` edge after `rst_n` falls at its pins, since the slice registers
  the pin, so a slice node can still accept a core access decided up to
  16.8 ns after `rst_n` falls at the block's pin (node 0: 2.7 ns). A write
  accepted there is lost with the core state, as a write in flight
  (interface section 4.2). The tests place the deciding byte one to three
  `ring_clk` periods after the fall and leave the first 8.68 ns at a slice
  node out.
- **Reset order test.** `test=reset_order` finds the `refreshed` mutant by
  comparing the first accepted read after both resets with that after a
  core reset alone, which rests on the design's refresh timing rather than
  on a bound of the specification, and it sweeps one phase of `rst_n`.
- **Close resets.** No test of the bench releases a ring reset less than
  4 `ring_clk` cycles before `rst_n` falls, so the 12-cycle read bound of
  interface section 4.1 for that case has no test.
- **Tree part budgets.** The top's own tree spreads 0.662 ns and each
  slice's 0.373 ns at the slow corner against the plan's part budgets of
  0.25 ns, and the trunk reaches the slice pins at 3.03 to 3.08 ns against
  2.5 ns. The flat skew over all sinks is 0.670 ns and the flat insertion
  4.664 ns, against 0.8 ns and 5.1 ns (`make clock-report`, run t34).
- **Spare reach at the top.** The top's reach is 350 um, not 250 um, since
  nine groups cannot come within 250 um of every register of the spine's
  2,850 by 450 um band (plan section 6.5).
- **Size.** The block holds 88,050 standard cells as placed (spares aside)
  against the statement's estimate of about 80,000 (+10%), and the top's
  own logic 5,020 cells at synthesis against about 12,000; nothing was
  added or cut (plan section 6.2).
- **Hold margins.** The smallest hold margins are +0.013 ns in the slice's
  sign-off, +0.027 ns in the top's and +0.019 ns flat (runs s41 and t34).
- **Models.** The models' setup and hold arcs are scalar in the input slew
  and hold for an `sg13g2_buf_4` at the pin.
- **Not checked.** Metal density is not checked. At the release the
  sign-off command left out the kit's extra DRC rules for the slice, a
  block of over 10,000 cells (run s42); the full deck passed on the same
  slice in s41.

## Targets

Each target is given against its measured figure and the run behind it.
Runs are described in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Output interval per port | 8 cycles | 8 | bench `test=workload`; sign-off `goals`, runs s41 and t34 |
| Latency beyond the programmed delay | at most 28 cycles | 26 | same runs |
| Latency spread over the 32 pairs | 0 | 0 | same runs |
| Port accumulator add and restart | one cycle | one cycle | bench `test=accumulator` |
| Workload power of the block | at most 63.8 mW (release 1.0 less 20%) | 58.15 mW, spares 0.0004 mW of it (release 1.4: 58.09 mW; 1.0.1: 79.68 mW) | sign-off `power`, run t34; `make spare-power` |
| Slice size | about 17,000 cells | 17,539 at synthesis with `PHASOR_ENTRIES` = 512 (16,463 without buffers and ties), 19,846 as placed, spares aside | `make synth`; `make cell-counts`, run t34 |
| Top size | about 12,000 cells | 5,020 at synthesis (4,777 without buffers and ties), 8,666 as placed, spares aside | same |
| Block size as placed | about 80,000 cells, 18 SRAMs | 88,050 standard cells and 18 SRAMs, with 1,782 spare cells and 655 tie cells of spares besides | `make cell-counts`, run t34 |
| Spare cells | about 2% of each level, a flop within reach of every register | slice 396 and top 198 (2.0% and 2.3%), none used; worst register 228.6 um (limit 250) and 320.7 um (limit 350), every group with three flops | `make cell-counts`, `make spare-reach`, run t34 |
| Die area | slice 1,157,200 um2, top 6,805,400 um2 | 1,157,181 and 6,805,393 um2 | sign-off `goals`, runs s41 and t34 |
| Slice starting utilization | 53% | 52.7% of the function at the floorplan; 56.30% function and 0.69% spares as placed | `make check-floorplan` in `make ci`; `make cell-counts` |
| Plain channels between slices | at most 50 um | 40.32 um | `make slice-channels`, run t34 |
| Slice setup and hold, extracted | 0 ns | +0.166 ns, +0.013 ns | sign-off `slack`, run s41 |
| Top setup and hold, slice by its fitted model | 0 ns | +0.719 ns, +0.027 ns | sign-off `slack`, run t34 |
| Flat setup and hold, both levels' SPEFs | 0 ns | +0.458 ns, +0.019 ns, every boundary item met | `make flat-timing`, run t34 |
| Insertion delay to every flop and SRAM clock pin, flat | at most 5.1 ns | 4.664 ns slow, 2.024 ns fast | `make clock-report`, run t34 |
| Skew over all core-clock sinks, flat | at most 0.8 ns | 0.670 ns slow, 0.307 ns fast (release 1.4: 0.571 ns and 0.244 ns) | same |
| Clock-path slew, sign-off | 150 ps at the typical corner | slice 71.8 ps, top 73.0 ps | sign-off `clocks`, runs s41 and t34 |
| Clock-path slew, constraints | 0.23 ns at every corner (plan 7.2) | slice 0.115 ns, top 0.204 ns | `make clock-slew`, run t34 |
| Hold buffers | under 10% of cell area | slice 2.21%, top 5.05% of the function's area | `make hold-buffers`, run t34 |
| Static IR drop | 3% per rail, 1.5% at each level | slice 0.045%, top 0.064% | sign-off `ir`, runs s41 and t34 |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um | no line over 5 um (91 lines) | `make tm2-spacing`, run t34 |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs`, runs s41 and t34 |
| Antenna rule, strict reading, merged top | ratio at most 200 | no gate over the limit in 31 rules, with the four diodes of stage `6_3_2_antennas` | `make antenna-strict`, run t34 |
| Timing models against flat timing | never better by over 5 ps | worst -0.1 ps over 8,412 arcs (top 4,476, slice 3,936), none optimistic by over 5 ps | `make views` of the release build |
| Coverage and mutants | every line and branch, mutants caught | 100% of lines and branches at both levels; mutants 29 of 30 (all) and 18 of 20 (control) at the slice, 30 of 30 and 20 of 20 at the top | sign-off `coverage`, `mutants`, runs s41 and t34 |

The slice's two surviving mutants, and why no test of the bench catches
them, are listed below and in `tb/pending`.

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
levels (at the slice, `coverage` and `mutants` also run the slice's own
bench), runs the proofs of the slice's two surviving mutants
(`tests/mutants/prove.sh`) and the four-state simulation (`make
xprop-sim`), takes the slice through global placement with
the checks on unconstrained endpoints, unmatched constraints, illegal
macros and unconnected supplies, places both levels (spares included) for
the floorplan and scan check, and runs `signoff run --early` on both
levels. It ends with a line `N passed, N failed` and takes about ten minutes
(7 minutes for a fresh clone of commit 88b7ff7 with an empty `HOME`, 8
passed, 0 failed).

The whole sign-off rebuilds both levels from the committed files. Every
thread count is fixed in the Makefile (plan section 12), and the run takes
about two hours on 15 cores:

    make signoff                         # both levels to GDS, signoff run on each, the own checks
    make signoff SIGNOFF_FLAGS=--record  # the same, writing runs/signoff.csv
    make signoff SIGNOFF_FLAGS=--release # the release bars, against the recorded figures
    make views                           # hand-off views, after make signoff

Other targets:

| Target | Result |
|---|---|
| `make synth`, `make place`, `make route`, `make gds` | both levels to that stage, reports under `build/<level>/reports/` |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make images` | layout pictures of both levels, with the spare groups marked |
| `make refusal-lead` | how long after `rst_n` falls each ring node refuses core accesses, flat at the slow corner |
| `make flat-timing`, `clock-report`, `cell-counts`, `hold-buffers`, `spare-reach`, `spare-power`, `slice-channels`, `tm2-spacing`, `clock-slew`, `antenna-strict`, `scan-sim`, `xprop-sim` | the project's own checks, which `make signoff` runs after the sign-off command; `scan-sim` shifts a pattern through every chain of both levels' final layouts, and `xprop-sim` is the four-state simulation in which no control output may be unknown after reset |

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
| `tb/`, `model/`, `tests/` | top-level testbench, the slice's own bench, open findings (`tb/pending`), bit-exact reference model, vectors, scan and four-state benches |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings per level, spare cells, own checks and views; `flow/eco/` holds release 1.4's metal-only ECO stages, run at commit 7c6feb8 |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, review table, integration datasheet, clock report, spare table, checks |
| `runs/` | table of runs, records of the runs that decided something, closure history |
| `tools/` | generators and helper scripts |
| `eco/` | release 1.4's patches, run at commit 7c6feb8 |
