# Colonsay-CAE multi-beam channel aggregation engine

The engine sums eight time-multiplexed carrier streams of 12-bit complex
samples into four user ports, with its own fractional delay, Doppler rotation
and beam gain for every stream-port pair. It is built in IHP SG13G2 at
115.2 MHz as four hardened `channel_slice` partitions (16 delay-bank SRAMs)
under the `aggregator` top (two profile SRAMs, crossbar, port accumulators,
output scaler, trajectory sequencer and register ring). The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the
datasheet for chip integration is `doc/integration.rst`.

<img src="doc/images/aggregator_routed.png" alt="Routed top" width="480">

The picture shows the routed top of release 1.2: the four slices with
their bank rows along the north and south edges, and the spine with the hub
logic and the two profile SRAMs.

## Status

**Release 1.2** is the ECO of release 1.1 that adds `OUT_SATURATED`, bit 2
of the top's `STATUS` register (interface section 3.3, plan section 11): a
sticky flag that is set when a port's output clips in the output scaler.
It was made as the statement of work asks for a late change. The RTL,
bench and model of release 1.1 stay in `rtl/`, `tb/` and `model/`, and make
still runs release 1.1's flow on them, though the top that it rebuilds
differs from the release 1.1 database from its clock tree stage on (Start,
below). The change is three
patches in `eco/` (RTL, bench and model), which make applies to a copy in
`build/eco/`. Scripted stages (`flow/eco/`) copy the changed registers'
fan-in cones from the patched netlist into the routed release 1.1 top with
every start cell locked in place, and the ECO has its own sign-off
configuration, `signoff/aggregator_eco.toml`, with the top's locked limits,
a `[frozen]` table and its own goals. The slices are untouched.

In a build folder that started empty, on commit c32945e, `make signoff
SIGNOFF_FLAGS=--record` gave `SIGNOFF PASS` for the slice (run s24) and for
the ECO's top (run e03), and every project check passed on the ECO's top.
`make views` followed from the ECO's top, and `make signoff
SIGNOFF_FLAGS=--release` gave `SIGNOFF PASS` at both levels again (runs s25
and e04). The release record is `runs/release-1.2.rst`, and runs e01 and
e02, the first runs of the ECO, are recorded in `runs/e01.rst`.

- **Patch.** 91 cells added (66 of the patched cones, 13 drive buffers
  and 12 antenna diodes), 3 cells removed from the replaced read cone, and
  no start cell resized or moved (sign-off `frozen` and goals, run e03).
- **Function.** The release 1.2 bench adds a test of the flag and a marker
  fault in bit 14 of the lap marker alone, which catches release 1.1's
  third surviving mutant. It passes on the patched RTL and on the ECO's
  netlist with every locked test's result as before.
- **Timing.** The top's setup margin is +0.507 ns and its hold margin
  +0.027 ns (release 1.1: +0.309 ns and +0.015 ns). The fall of the setup
  margin from +0.823 ns in run t17 was traced (`runs/release-1.2.rst`).
- **Clocks.** The new flops hang on the tree nets that their RTL clocks
  give. Flat insertion 4.979 ns and skew 0.663 ns against 5.1 ns and 0.8 ns;
  the top's worst clock-path slew is 0.204 ns against 0.23 ns.
- **Power and size.** 58.47 mW on the workload, 88,140 standard cells as
  placed.
- **Start.** The release 1.1 top that make rebuilt here is not the
  database of release 1.1. The slice and the top up to detailed placement
  are identical, but the mirroring at the end of the top's clock tree stage
  gives one of two results on the same inputs at 4 threads, and everything
  after it differs (open items). The figures above are those of the ECO on
  the rebuilt top; run t24 signs off that rebuilt top for comparison.

Release 1.1 is commit 446b4e0 (runs s21 and t21, `--release`), recorded in
`runs/release-1.1.rst`. `make signoff RELEASE_TOP=aggregator` signs off its
top as before. The records of the earlier releases are
`runs/release-1.0.1.rst` and `runs/release-1.0.rst`. `tb/pending` is
empty.

Open items (details in `doc/integration.rst`, section 12, and plan section
7):

- **Tree part budgets.** The top's own tree spreads 0.663 ns (release
  1.1: 0.533 ns) and each slice's 0.378 ns at the slow corner against the
  plan's part budgets of 0.25 ns, and the trunk and H-tree reach the slice
  pins at 3.15 to 3.23 ns against 2.5 ns: the balance can delay early
  subtrees but not speed a late one. The flat skew over all 10,394 sinks is 0.663 ns and
  the flat insertion 4.979 ns, against the targets of 0.8 ns and 5.1 ns
  (`make clock-report`, run e03).
- **Size.** The block holds 88,140 standard cells as placed against the
  statement's estimate of about 80,000 (+10%), and the top's own logic
  4,800 cells at synthesis in release 1.1 against about 12,000; nothing was
  added or cut (plan, section 6.2).
- **Rebuild.** `make` does not rebuild release 1.1's top exactly. Its
  clock tree stage ends with the detailed placer's mirroring, which on
  identical inputs mirrored 3,087 cells in one run and 3,086 in another run
  beside it, at 4 threads; release 1.1 holds the first, and the release
  build here the second (two runs at one thread gave 3,086 both). The
  slice and every top stage before it are identical by hash. From there on
  the top differs (release 1.1 top: +0.309 ns, flat insertion 4.780 ns;
  rebuilt: +0.529 ns and 4.983 ns, run t24), so the release 1.2 ECO
  starts from a top that differs slightly from the release 1.1 database.
  Pinning that stage to one thread would change the release 1.1 flow,
  which was not done.
- **Hold margins.** The smallest hold margins are +0.016 ns in the slice's
  sign-off, +0.027 ns in the top's and +0.028 ns flat (runs s24 and e03).
- **Neighbour wires.** The ECO routes again only the nets whose pins
  change, but the detailed router also moved the wires of 215 neighbouring
  nets, clock nets among them; no cell moved. Holding them would need the
  changed nets routed in a session where every other net is fixed, which
  was not done.
- **Flag timing in the bench.** The release 1.2 bench checks that a clip
  and a clearing write in the same cycle keep the flag only through the
  outcome of a sweep of clip times, since the write's effect is specified
  within 6 cycles, and no test checks the 12-cycle bound from the setting
  edge to a read (interface section 3.2) cycle by cycle.
- **Models.** The models' setup and hold arcs are scalar in the input slew
  and hold for an `sg13g2_buf_4` at the pin.
- At the release the sign-off command left out the kit's extra DRC rules
  for the slice, a block of over 10,000 cells (run s25); the full deck
  passed on the same slice in s24, and on the ECO's top in e03 and e04.
  Metal density is not checked.

## Targets

Each target is given against its measured figure and the run behind it.
Runs are described in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Output interval per port | 8 cycles | 8 | bench `test=workload`; sign-off `goals`, runs s24 and e03 |
| Latency beyond the programmed delay | at most 28 cycles | 26 | same runs |
| Latency spread over the 32 pairs | 0 | 0 | same runs |
| Port accumulator add and restart | one cycle | one cycle | bench `test=accumulator` |
| Workload power of the block | at most 63.8 mW (release 1.0 less 20%) | 58.47 mW (release 1.1: 58.36 mW; 1.0.1: 79.68 mW) | sign-off `power`, run e03 |
| Slice size | about 17,000 cells | 17,568 at synthesis with `PHASOR_ENTRIES` = 512 (16,489 without buffers and ties), 19,829 as placed | `make synth`; `make cell-counts`, run e03 |
| Top size | about 12,000 cells | 5,050 at synthesis in release 1.1 (5,313 for the patched RTL, of which the ECO copies 66), 8,824 as placed | same |
| Block size as placed | about 80,000 cells, 18 SRAMs | 88,140 standard cells, 18 SRAMs | `make cell-counts`, run e03 |
| Die area | slice 1,157,200 um2, top 6,805,400 um2 | 1,157,181 and 6,805,393 um2 | sign-off `goals`, runs s24 and e03 |
| Slice starting utilization | 53% | 52.8% at the floorplan | `make check-floorplan` in `make ci` |
| Plain channels between slices | at most 50 um | 40.32 um | `make slice-channels`, run e03 |
| Slice setup and hold, extracted | 0 ns | +0.268 ns, +0.016 ns | sign-off `slack`, run s24 |
| Top setup and hold, slice by its fitted model | 0 ns | +0.507 ns, +0.027 ns (release 1.1: +0.309 ns, +0.015 ns) | sign-off `slack`, run e03 |
| Flat setup and hold, both levels' SPEFs | 0 ns | +0.507 ns, +0.028 ns, every boundary item met | `make flat-timing`, run e03 |
| Insertion delay to every flop and SRAM clock pin, flat | at most 5.1 ns | 4.979 ns slow, 2.115 ns fast (release 1.1: 4.780 ns) | `make clock-report`, run e03 |
| Skew over all core-clock sinks, flat | at most 0.8 ns | 0.663 ns slow, 0.254 ns fast (release 1.1: 0.598 ns) | same |
| Clock-path slew, sign-off | 150 ps at the typical corner | slice 62.0 ps, top 86.4 ps | sign-off `clocks`, runs s24 and e03 |
| Clock-path slew, constraints | 0.23 ns at every corner (plan 7.2) | slice 0.125 ns, top 0.204 ns (release 1.1: 0.194 ns) | `make clock-slew`, run e03 |
| Hold buffers | under 10% of cell area | slice 2.18%, top 5.31% | `make hold-buffers`, run e03 |
| Static IR drop | 3% per rail, 1.5% at each level | slice 0.048%, top 0.050% | sign-off `ir`, runs s24 and e03 |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um | no line over 5 um (91 lines) | `make tm2-spacing`, run e03 |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs`, runs s24 and e03 |
| Antenna rule, strict reading, merged top | ratio at most 200 | no gate over the limit in 31 rules | `make antenna-strict`, run e03 |
| Timing models against flat timing | never better by over 5 ps | worst -0.1 ps over 8,412 arcs, none optimistic by over 5 ps | `make views`, release 1.2 |
| Coverage and mutants | every line and branch, mutants caught | 100% of lines and branches at both levels; mutants 29 of 30 (all) and 19 of 20 (control) at the slice, 30 of 30 and 20 of 20 at the ECO's top with the release 1.2 bench | sign-off `coverage`, `mutants`, runs s24 and e03 |

The top's survivor of release 1.1 (`slice_input_capture.sv:159` in
`u_slice2`, bit 14 of the next window index stuck at 1) is caught by the
release 1.2 bench's second marker run, whose fault sets bit 14 of the lap
marker alone, where the mutant already has it set. The slice's survivors,
and why no test of the locked bench catches them, are listed below.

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
levels, applies the release 1.2 patches (`make eco-sources`) and runs
`signoff run --only lock,design,bench` on the ECO's configuration, takes
the slice through global placement with the checks on unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies,
runs `signoff run --early` on both levels, and the floorplan and scan
check. It ends with a line `N passed, N failed` and takes about ten
minutes.

The whole sign-off rebuilds both levels and the ECO from the committed
files and takes about 80 minutes on 15 cores. It signs off the slice and the
ECO's top (`RELEASE_TOP=aggregator` takes release 1.1's top instead):

    make signoff                         # both levels and the ECO to GDS, signoff run on each, the own checks
    make signoff SIGNOFF_FLAGS=--record  # the same, writing runs/signoff.csv
    make signoff SIGNOFF_FLAGS=--release # the release bars, against the recorded figures
    make views                           # hand-off views, after make signoff

Other targets:

| Target | Result |
|---|---|
| `make synth`, `make place`, `make route`, `make gds` | both levels to that stage, reports under `build/<level>/reports/` |
| `make eco-sources`, `make eco` | the patched copy of the sources in `build/eco/`; the ECO's top to GDS in `build/aggregator_eco/` |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make scan-sim` | shift of a pattern through every scan chain of both levels' final layouts |
| `make xprop-sim` | four-state simulation: no control output unknown after reset |
| `make flat-timing`, `clock-report`, `cell-counts`, `hold-buffers`, `slice-channels`, `tm2-spacing`, `clock-slew`, `antenna-strict`, `scan-sim` | the project's own checks, which `make signoff` runs after the sign-off command on the released layouts |

`build/` is a scratch folder, and every result is rebuilt from committed
files. The own checks and the wrong inputs that each was seen to fail on are
listed in `doc/checks.rst`, and the steps that led to sign-off in
`runs/history.rst`.

## Views

`make views` writes the hand-off views of both levels from the signed-off
databases and the sign-off parasitics, the top's from the ECO's database
(`build/aggregator_eco/6_final.odb`). Those of the hand-off block are:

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
| `rtl/` | SystemVerilog, `common/`, `slice/` and `top/`, as in release 1.1 |
| `eco/` | release 1.2 patches of the RTL, bench and model |
| `tb/`, `model/`, `tests/` | testbench, bit-exact reference model, vectors, scan and four-state benches |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings per level, ECO stages (`flow/eco/`), own checks and views |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, review table, integration datasheet, clock report, checks |
| `runs/` | table of runs, records of the runs that decided something, closure history |
| `tools/` | generators and helper scripts |
