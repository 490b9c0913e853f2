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

The picture shows the routed top of release 1.1: the four slices with
their bank rows along the north and south edges, and the spine with the hub
logic and the two profile SRAMs.

## Status

**Release 1.1** is commit fbb3b91, signed off at both levels with the
open items listed below. It cuts the block's workload power and its cell
count with the function, latency, outline, pins and macro places of release
1.0.1 (commit 8cc26f4) unchanged, and the locked bench unchanged:

- **Power.** The block draws 58.30 mW on the workload at the typical corner
  (run t17), against 79.68 mW in release 1.0.1 and 79.75 mW in release 1.0:
  27% less, against the target of at most 63.8 mW. Plan section 10 gives
  the power by group, unit and register group, before and after.
- **Clock gates.** Every register group that holds for most cycles loads
  through the clock-gate wrapper, with its exact load condition as enable:
  36 gates in each slice (25 before) and 24 at the top (none before). The
  RTL changed only there; equivalence, the locked bench, mutants and
  coverage pass.
- **Clock trees.** Both SDCs set a clock-path transition limit of 0.23 ns
  at the slow corner (plan section 7.2). The trees use `sg13g2_buf_8`, are
  balanced by subtree at the clock tree stage and again on the global
  routes, and the top's ECO raises or parts the clock nets that the routed
  top shows slow.
- **Area.** 88,090 standard cells as placed (105,018 in release 1.0.1 as
  rebuilt here): 2,472 tie cells (13,057) and 7,692 repair and timing
  buffers (12,300). Plan sections 6.2 to 6.4 give the cells by kind and the
  buffers by the repair that made them.

In a build folder that started empty, `make signoff SIGNOFF_FLAGS=--record`
on commit e797cac gave `SIGNOFF PASS` at both levels (runs s17 and t17).
`make views` and `make signoff SIGNOFF_FLAGS=--release` followed on
fbb3b91, which changes no input of a stage or a view (runs s18 and t18).
The release record is `runs/release-1.1.rst`; those of the earlier releases
are `runs/release-1.0.1.rst` and `runs/release-1.0.rst`. `tb/pending` is
empty.

Open items (details in `doc/integration.rst`, section 12, and plan section
7):

- **Clock-path slew at the top.** `make clock-slew` fails at the top's slow
  corner: 5 clock pins over the limit of 0.23 ns, the worst 0.307 ns at
  `clkspan_67814118/A` (run t17), so `make signoff` exits non-zero on that
  one project check. Three methods were tried: splitting the slow nets of
  the tree on the placement estimate (run t13: 13 pins, worst 0.311 ns);
  raising slow clock drivers one drive strength after routing (a trial on
  a routed top left the trunk's last net at 0.259 ns by the flow's
  extraction, its driver already the strongest buffer); and parting each
  slow net at its driver, one `sg13g2_buf_16` for each load (t17). The
  pins left are single long wires from such a part to a far load, which
  only a repeater along the wire or a tree built on the routes would mend.
  The sign-off's own limit of 150 ps at the typical corner is met (96.2 ps)
  and the slice meets 0.23 ns (0.125 ns).
- **Tree part budgets.** The top's own tree spreads 0.743 ns and each
  slice's 0.378 ns at the slow corner against the plan's part budgets of
  0.25 ns: the balance can delay early subtrees but not speed a late one,
  and the top's latest registers sit behind five span buffers. The flat
  skew over all 10,392 sinks is 0.743 ns against the target of 0.8 ns
  (`make clock-report`, run t17).
- **Size.** The block holds 88,090 standard cells as placed against the
  statement's estimate of about 80,000 (+10%), and the top's own logic
  4,800 cells at synthesis against about 12,000; nothing was added or cut
  (plan, section 6.2).
- **Hold margins.** The smallest hold margins are +0.016 ns in the slice's
  sign-off, +0.019 ns in the top's and +0.019 ns flat.
- **Models.** The models' setup and hold arcs are scalar in the input slew
  and hold for an `sg13g2_buf_4` at the pin.
- At a release the sign-off command leaves out the kit's extra DRC rules
  for a block of over 10,000 cells; the full deck passed in s17 and t17.
  Metal density is not checked.

## Targets

Each target is given against its measured figure and the run behind it.
Runs are described in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Output interval per port | 8 cycles | 8 | bench `test=workload`; sign-off `goals`, runs s17 and t17 |
| Latency beyond the programmed delay | at most 28 cycles | 26 | same runs |
| Latency spread over the 32 pairs | 0 | 0 | same runs |
| Port accumulator add and restart | one cycle | one cycle | bench `test=accumulator` |
| Workload power of the block | at most 63.8 mW (release 1.0 less 20%) | 58.30 mW (release 1.0.1: 79.68 mW) | sign-off `power`, run t17 |
| Slice size | about 17,000 cells | 17,568 at synthesis with `PHASOR_ENTRIES` = 512 (16,489 without buffers and ties), 19,829 as placed | `make synth`; `make cell-counts`, run t17 |
| Top size | about 12,000 cells | 5,050 at synthesis, 8,774 as placed | same |
| Block size as placed | about 80,000 cells, 18 SRAMs | 88,090 standard cells (2,472 of them tie cells), 18 SRAMs | `make cell-counts`, run t17 |
| Die area | slice 1,157,200 um2, top 6,805,400 um2 | 1,157,181 and 6,805,393 um2 | sign-off `goals`, runs s17 and t17 |
| Slice starting utilization | 53% | 52.8% at the floorplan | `make check-floorplan` in `make ci` |
| Plain channels between slices | at most 50 um | 40.32 um | `make slice-channels`, run t17 |
| Slice setup and hold, extracted | 0 ns | +0.268 ns, +0.016 ns | sign-off `slack`, run s17 |
| Top setup and hold, slice by its fitted model | 0 ns | +0.823 ns, +0.019 ns | sign-off `slack`, run t17 |
| Flat setup and hold, both levels' SPEFs | 0 ns | +0.763 ns, +0.019 ns, every boundary item met | `make flat-timing`, run t17 |
| Insertion delay to every flop and SRAM clock pin, flat | at most 5.1 ns | 4.649 ns slow, 2.059 ns fast | `make clock-report`, run t17 |
| Skew over all core-clock sinks, flat | at most 0.8 ns | 0.743 ns slow, 0.378 ns fast | same |
| Clock-path slew, sign-off | 150 ps at the typical corner | slice 62.0 ps, top 96.2 ps | sign-off `clocks`, runs s17 and t17 |
| Clock-path slew, constraints | 0.23 ns at every corner (plan 7.2) | slice 0.125 ns; top 0.307 ns, 5 pins over: **not met** | `make clock-slew`, run t17 |
| Hold buffers | under 10% of cell area | slice 2.18%, top 6.12% | `make hold-buffers`, run t17 |
| Static IR drop | 3% per rail, 1.5% at each level | slice 0.048%, top 0.049% | sign-off `ir`, runs s17 and t17 |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um | no line over 5 um (91 lines) | `make tm2-spacing`, run t17 |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs`, runs s17 and t17 |
| Antenna rule, strict reading, merged top | ratio at most 200 | no gate over the limit in 31 rules | `make antenna-strict`, run t17 |
| Timing models against flat timing | never better by over 5 ps | worst -0.1 ps over 8,412 arcs, none optimistic by over 5 ps | `make views`, release 1.1 |
| Coverage and mutants | every line and branch, mutants caught | 100% of lines and branches at both levels; mutants 29 of 30 (all) and 19 of 20 (control) at the slice, 29 of 30 and 20 of 20 at the top | sign-off `coverage`, `mutants`, runs s17 and t17 |

The surviving mutants, and why no test of the locked bench catches them:

| Survivor | Why no test catches it |
|---|---|
| slice, `frame_tracker.sv:44`, bit 2 of the cycle count inverted | after a frame end the changed count steps 1, 6, 3, 0, 5, 2, 7, 12 in place of 1 to 8, and reaches its top bit, the only bit read, on the same edge; held, it toggles between 8 and 12 with the top bit set, so no output differs after reset |
| slice, `status_crossing.sv:46`, `!ack_core` stuck at 1 in the held word's load condition | the word then also loads while the handshake returns to rest, when the ring side captures nothing; its last load before each request is in the same cycle as without the fault, so every captured word is the same and no output differs |
| top, `slice_input_capture.sv:159` in `u_slice2`, bit 14 of the next window index stuck at 1 | bits 17:10 of the index are the lap marker written with each bank word and compared on each read, and with the bit stuck both carry it, so a read shows the fault only on a word written 16 laps (16,384 windows) earlier, or on a marker fault in that bit alone; the bench's marker test inverts the whole marker in slice 0 and no run reaches 16 laps, and the bench is locked in this release, so no test was added |

## Build and test

The tools the project needs are Yosys (with its built-in `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make and the
`signoff` command, which is the project's sign-off. The IHP kit is read from
`$PDK_ROOT` and the OpenROAD platform files from `$FLOW_HOME`.

The test command that CI runs is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the slice through global placement with the checks on unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies,
`signoff run --early` on both levels, and the floorplan and scan check. It
ends with a line `N passed, N failed` and takes about ten minutes.

The whole sign-off rebuilds both levels from the committed files and takes
about two hours:

    make signoff                         # both levels to GDS, signoff run on each, the own checks
    make signoff SIGNOFF_FLAGS=--record  # the same, writing runs/signoff.csv
    make signoff SIGNOFF_FLAGS=--release # the release bars, against the recorded figures
    make views                           # hand-off views, after make signoff

Other targets:

| Target | Result |
|---|---|
| `make synth`, `make place`, `make route`, `make gds` | both levels to that stage, reports under `build/<level>/reports/` |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make scan-sim` | shift of a pattern through every scan chain of both levels |
| `make xprop-sim` | four-state simulation: no control output unknown after reset |
| `make flat-timing`, `clock-report`, `cell-counts`, `hold-buffers`, `slice-channels`, `tm2-spacing`, `clock-slew`, `antenna-strict` | the project's own checks, which `make signoff` runs after the sign-off command |

`build/` is a scratch folder, and every result is rebuilt from committed
files. The own checks and the wrong inputs that each was seen to fail on are
listed in `doc/checks.rst`, and the steps that led to sign-off in
`runs/history.rst`.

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
| `tb/`, `model/`, `tests/` | testbench, bit-exact reference model, vectors, scan and four-state benches |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings per level, own checks and views |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, review table, integration datasheet, clock report, checks |
| `runs/` | table of runs, records of the runs that decided something, closure history |
| `tools/` | generators and helper scripts |
