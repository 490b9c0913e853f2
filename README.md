# Colonsay-CAE multi-beam channel aggregation engine

The engine sums eight time-multiplexed carrier streams of 12-bit complex
samples into four user ports, with its own fractional delay, Doppler rotation
and beam gain for every stream-port pair. It is built in IHP SG13G2 at
115.2 MHz as four hardened `channel_slice` partitions (16 delay-bank SRAMs)
under the `aggregator` top (two profile SRAMs, crossbar, port accumulators,
output scaler, trajectory sequencer and register ring). The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the
datasheet for chip integration is `doc/integration.rst`.

<img src="doc/images/aggregator_eco.png" alt="Spine of the routed top with the release 1.4 patch" width="700">

The picture shows the spine of the routed top of release 1.4 (run e10),
from the hub at the west to the output scaler at the east, with the 46
spare cells that the metal-only ECO used framed in green and its wires on
Metal2 (red) and Metal3 (blue). `doc/images/aggregator_spares.png` shows
the whole top with its nine spare groups, and
`doc/images/channel_slice_spares.png` the slice's 18.

## Status

**Release 1.4** is the metal-only ECO on the routed top of release 1.3. It
adds `PORT_SATURATED[3:0]`, bits 6:3 of the top's `STATUS` register, one
clip flag per port beside `OUT_SATURATED` (interface section 3.3, plan
section 13). Every cell keeps its master and place, the function is wired
from 46 of the top's spare cells, the slices are those of release 1.3, and
the base layers, TopMetal1, TopMetal2 and their vias are unchanged. The RTL,
bench and model stay those of release 1.3, and the change is the three
patches in `eco/`. The record is `runs/release-1.4.rst`.

The release build folder started empty on commit 5671bb2, where `make
signoff SIGNOFF_FLAGS=--record` built both levels of release 1.3 and the
ECO; the ECO's goals failed there (run e09). Commit 363d2ed changes only the
ECO's patch table and configuration, so in the same folder make rebuilt
only the ECO's stages. On 363d2ed, `make signoff SIGNOFF_FLAGS=--record`
gave `SIGNOFF PASS` for the slice (run s37) and for the ECO's top with its
`[frozen]` table and goals (run e10), and every project check passed on the
ECO's top. `make views` followed, and `make signoff SIGNOFF_FLAGS=--release`
gave `SIGNOFF PASS` at both levels again, with `record` at 20 of 20 (runs
s38 and e11). A second build of 363d2ed in a folder that started empty
(runs s39 and e12) gave `SIGNOFF PASS` at both levels with the same figures,
and its ECO databases, DEF and netlists equal the release build's.

- **Patch.** 46 spare cells, 12 of them flops, in six of the nine groups;
  no cell added, removed, resized or moved; 151 nets routed again, 16 of
  them start nets released where they blocked a used spare's pins; every
  other net, clock nets included, keeps its wires (plan sections 13.3 and
  13.5). The ECO's stages take about 2.5 minutes after the top's build,
  which takes 24.
- **Tests.** The patched bench tests every new bit (set, kept, cleared,
  clip against the clearing write, core and ring resets, the 12-cycle read
  bound) and passes on the patched RTL and on the ECO's netlist; the top's
  mutants are caught 30 of 30 and 20 of 20, and coverage is 100% of lines
  and branches.

Figures of runs s37 and e10 (release 1.3, runs s33 and t31, in brackets):

| Figure | Value |
|---|---|
| Top setup / hold, slice by its model | +0.376 / +0.025 ns (+0.392 / +0.020) |
| Slice setup / hold | +0.256 / +0.011 ns (unchanged) |
| Flat setup / hold | +0.376 / +0.014 ns (+0.392 / +0.014) |
| Flat insertion / skew, slow corner | 4.749 / 0.571 ns (4.749 / 0.590), limits 5.1 / 0.8 |
| Clock-path slew, constraints | 0.23 ns at every corner (plan 7.2) | slice 0.144 ns, top 0.193 ns | `make clock-slew`, run e10 |
| Clock-path slew, sign-off, typical corner | top 86.9 ps, limit 150 (66.9) |
| Hold buffers, function's area | top 5.97%, slice 2.24% (unchanged) |
| Workload power | 58.09 mW (58.04), limit 63.8 |
| Standard cells as placed, function | 88,362, the 46 used spares included (88,311) |
| Spare cells left, and their own tie cells | 1,736 and 638; top 152 with 15 flops (1,782 and 643) |
| Spare reach, worst register | slice 189.9 um (limit 250), top 320.4 um (limit 350) |
| ECO, sign-off `frozen` and `goals` | 0 cells added, removed, resized or moved; 153 nets rerouted (goal 153); TopVia1, TopMetal1, TopVia2, TopMetal2 unchanged |

Release 1.3 is commit 5334189 (runs s33, t31, s34 and t32,
`runs/release-1.3.rst`), the base layout that make still rebuilds with
`RELEASE_TOP=aggregator`; its status follows.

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

Release 1.2 is commit c32945e, which still builds it with its cell-adding
ECO stages (runs s24, e03, s25 and e04, `runs/release-1.2.rst`, plan
section 11.4); `flow/eco/` now holds release 1.4's metal-only stages. Release 1.1 is commit
446b4e0 (`runs/release-1.1.rst`), and the records of the earlier releases
are `runs/release-1.0.1.rst` and `runs/release-1.0.rst`.

`tb/pending` lists the bench's open findings: the slice's two surviving
mutants, which `tests/mutants/prove.sh` proves equivalent under a reset and
the clock ratio but no bench catches.

Open items (details in `doc/integration.rst`, section 13, and plan sections
7 and 12):

- **Metal5 and Via4.** The ECO routed again whole every start net whose
  pins it changed, so Metal5 and Via4 lost those nets' pieces (10 nets).
  The aim of keeping them unchanged was missed; the base layers, TopMetal1,
  TopMetal2 and their vias are unchanged (plan section 13.5).
- **Repeatability.** Release 1.3's repeatability was shown by one pair of
  builds of 5334189, and the ECO's by none: release 1.4 was built once. A
  step that varies rarely can still be hidden (plan section 12.1).
- **Tree part budgets.** The top's own tree spreads 0.562 ns and each
  slice's 0.380 ns at the slow corner against the plan's part budgets of
  0.25 ns, and the trunk reaches the slice pins at 3.08 to 3.18 ns against
  2.5 ns. The flat skew over all sinks is 0.571 ns and the flat insertion
  4.749 ns, against 0.8 ns and 5.1 ns (`make clock-report`, run e10).
- **Spare reach at the top.** The top's reach is 350 um, not 250 um, since
  nine groups cannot come within 250 um of every register of the spine's
  2,850 by 450 um band (plan section 6.5); after release 1.4 the worst
  register is still 320.4 um from a spare flop, and 152 spare cells with 15
  flops are left at the top.
- **Size.** The block holds 88,362 standard cells as placed (spares
  aside, the 46 used ones and 5 tie cells that now drive them included)
  against the statement's estimate of about 80,000 (+10%), and the top's
  own logic 4,919 cells at release 1.3's synthesis against about 12,000;
  nothing was added or cut (plan section 6.2).
- **Hold margins.** The smallest hold margins are +0.011 ns in the slice's
  sign-off, +0.025 ns in the top's and +0.014 ns flat (runs s37 and e10).
- **Bench findings.** `tb/pending` lists the slice's two surviving mutants
  (below). The patched bench's check of the 12-cycle read bound catches a
  slower crossing only once it is about 7 `ring_clk` cycles slower, and no
  sign-off mutant was drawn on the new logic.
- **Hold-buffer share.** `make hold-buffers` leaves every `spare_` cell
  out of the function's area, the 46 used ones too, so the top's share is
  read against a function smaller by their area; none is a hold buffer.
- **Models.** The models' setup and hold arcs are scalar in the input slew
  and hold for an `sg13g2_buf_4` at the pin.
- **Not checked.** Metal density is not checked. At the release the
  sign-off command left out the kit's extra DRC rules for the slice, a
  block of over 10,000 cells (run s38); the full deck passed on the same
  slice in s37.

## Targets

Each target is given against its measured figure and the run behind it.
Runs are described in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Output interval per port | 8 cycles | 8 | bench `test=workload`; sign-off `goals`, runs s37 and e10 |
| Latency beyond the programmed delay | at most 28 cycles | 26 | same runs |
| Latency spread over the 32 pairs | 0 | 0 | same runs |
| Port accumulator add and restart | one cycle | one cycle | bench `test=accumulator` |
| Workload power of the block | at most 63.8 mW (release 1.0 less 20%) | 58.09 mW, spares 0.0004 mW of it (release 1.3: 58.04 mW; 1.0.1: 79.68 mW) | sign-off `power`, run e10; `make spare-power` |
| Slice size | about 17,000 cells | 17,568 at synthesis with `PHASOR_ENTRIES` = 512 (16,489 without buffers and ties), 19,838 as placed, spares aside | `make synth`; `make cell-counts`, run e10 |
| Top size | about 12,000 cells | 5,313 at release 1.3's synthesis (4,919 without buffers and ties), 9,010 as placed with the 46 used spares, spares aside | same |
| Block size as placed | about 80,000 cells, 18 SRAMs | 88,362 standard cells and 18 SRAMs, the 46 used spares included, with 1,736 spare cells and 638 tie cells of spares besides | `make cell-counts`, run e10 |
| Spare cells | about 2% of each level, a flop within reach of every register | slice 396 and top 198 (2.0% and 2.2%), of which release 1.4 used 46 at the top; worst register 189.9 um (limit 250) and 320.4 um (limit 350), every group with a flop | `make cell-counts`, `make spare-reach`, run e10 |
| Die area | slice 1,157,200 um2, top 6,805,400 um2 | 1,157,181 and 6,805,393 um2 | sign-off `goals`, runs s37 and e10 |
| Slice starting utilization | 53% | 52.8% of the function at the floorplan; 56.24% function and 0.69% spares as placed | `make check-floorplan` in `make ci`; `make cell-counts` |
| Plain channels between slices | at most 50 um | 40.32 um | `make slice-channels`, run e10 |
| Slice setup and hold, extracted | 0 ns | +0.256 ns, +0.011 ns | sign-off `slack`, run s37 |
| Top setup and hold, slice by its fitted model | 0 ns | +0.376 ns, +0.025 ns | sign-off `slack`, run e10 |
| Flat setup and hold, both levels' SPEFs | 0 ns | +0.376 ns, +0.014 ns, every boundary item met | `make flat-timing`, run e10 |
| Insertion delay to every flop and SRAM clock pin, flat | at most 5.1 ns | 4.749 ns slow, 2.026 ns fast | `make clock-report`, run e10 |
| Skew over all core-clock sinks, flat | at most 0.8 ns | 0.590 ns slow, 0.247 ns fast (release 1.2: 0.663 ns) | same |
| Clock-path slew, sign-off | 150 ps at the typical corner | slice 62.0 ps, top 86.9 ps | sign-off `clocks`, runs s37 and e10 |
| Clock-path slew, constraints | 0.23 ns at every corner (plan 7.2) | slice 0.144 ns, top 0.193 ns | `make clock-slew`, run e10 |
| Hold buffers | under 10% of cell area | slice 2.24%, top 5.97% of the function's area | `make hold-buffers`, run e10 |
| Static IR drop | 3% per rail, 1.5% at each level | slice 0.049%, top 0.060% | sign-off `ir`, runs s37 and e10 |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um | no line over 5 um (91 lines) | `make tm2-spacing`, run e10 |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs`, runs s37 and e10 |
| Antenna rule, strict reading, merged top | ratio at most 200 | no gate over the limit in 31 rules | `make antenna-strict`, run e10 |
| Timing models against flat timing | never better by over 5 ps | worst -0.1 ps over 8,412 arcs (top 4,476, slice 3,936), none optimistic by over 5 ps | `make views` of the release build |
| Coverage and mutants | every line and branch, mutants caught | 100% of lines and branches at both levels; mutants 29 of 30 (all) and 19 of 20 (control) at the slice, 30 of 30 and 20 of 20 at the ECO's top | sign-off `coverage`, `mutants`, runs s37 and e10 |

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
levels, patches the release 1.4 sources (`make eco-sources`) and runs the
ECO configuration's `lock`, `design` and `bench` groups on them, runs the
proofs of the slice's two surviving mutants (`tests/mutants/prove.sh`),
takes the slice through global placement with the checks on
unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, places both levels (spares included) for the
floorplan and scan check, and runs `signoff run --early` on both levels. It
ends with a line `N passed, N failed` and takes about ten minutes (8
minutes for a fresh clone of commit 5671bb2 with an empty `HOME`, 9 passed,
0 failed). The tools also include Debian's `patch`, which `.ci/run`
installs where it is missing.

The whole sign-off rebuilds both levels of release 1.3 and the release 1.4
ECO on its top from the committed files. Every thread count is fixed in the
Makefile (plan section 12), and the run takes about 90 minutes on
15 cores. `RELEASE_TOP=aggregator` signs off release 1.3's top in place of
the ECO's:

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
| `make images` | layout pictures of both levels, with the spare groups marked, and of the release 1.4 patch |
| `make eco`, `make eco-sources` | the release 1.4 ECO on the routed top, with its patched sources and their synthesis (plan section 13) |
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
