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

**Release 1.1** is commit 446b4e0, signed off at both levels (runs s21
and t21, `--release`) with the open items listed below. It cuts the
block's workload power and its cell count with the function, latency, outline, pins and macro places of release
1.0.1 (commit 8cc26f4) unchanged, and the locked bench unchanged:

- **Power.** The block draws 58.36 mW on the workload at the typical corner
  (run t20), against 79.68 mW in release 1.0.1 and 79.75 mW in release 1.0:
  27% less, against the target of at most 63.8 mW. Plan section 10 gives
  the power by group, unit and register group, before and after.
- **Clock gates.** Every register group that holds for most cycles loads
  through the clock-gate wrapper, with its exact load condition as enable:
  36 gates in each slice (25 before) and 24 at the top (none before). The
  RTL changed only there; equivalence, the locked bench, mutants and
  coverage pass.
- **Clock trees.** Both SDCs set a clock-path transition limit of 0.23 ns
  at the slow corner (plan section 7.2), which both levels meet (slice
  0.125 ns, top 0.194 ns, `make clock-slew`, run t20). The trees use
  `sg13g2_buf_8`, are balanced by subtree at the clock tree stage and
  again on the global routes (at the top the ring clock's tree too), a
  clock wire that must go round a profile SRAM for over 700 um gets a
  repeater beyond the SRAM's end, the ring clock enters through two port
  buffers, and the top's ECO raises or parts the clock nets that the routed
  top shows slow.
- **Area.** 88,067 standard cells as placed (105,018 in release 1.0.1 as
  rebuilt here): 2,472 tie cells (13,057) and 7,701 repair and timing
  buffers (12,300). Plan sections 6.2 to 6.4 give the cells by kind and the
  buffers by the repair that made them.

In a build folder that started empty at commit cb22393, and which make
brought up to date, `make signoff SIGNOFF_FLAGS=--record` on commit ef1c610
gave `SIGNOFF PASS` at both levels and passed every project check (runs s20
and t20). `make views` followed on the same layouts, and `make signoff
SIGNOFF_FLAGS=--release` on the release commit 446b4e0, which changes no
input of a stage or a view: `SIGNOFF PASS` at both levels, `record` 20 of
20, and every project check passed (runs s21 and t21). The same three
steps then ran on 446b4e0 alone in a build folder that started empty, with
the same figures and verdicts (runs s22 and t22, s23 and t23). The first cut of release 1.1, commit
fbb3b91 (runs s17, t17, s18, t18), failed the project's clock-slew check at
the top; runs t19 and t20 record the fix. The release record is
`runs/release-1.1.rst`; those of the earlier releases are
`runs/release-1.0.1.rst` and `runs/release-1.0.rst`. `tb/pending` is empty.

Open items (details in `doc/integration.rst`, section 12, and plan section
7):

- **Tree part budgets.** The top's own tree spreads 0.533 ns and each
  slice's 0.378 ns at the slow corner against the plan's part budgets of
  0.25 ns, and the trunk and H-tree reach the slice pins at 3.14 to
  3.21 ns against 2.5 ns: the balance can delay early subtrees but not
  speed a late one. The flat skew over all 10,392 sinks is 0.598 ns and
  the flat insertion 4.780 ns, against the targets of 0.8 ns and 5.1 ns
  (`make clock-report`, run t20).
- **Size.** The block holds 88,067 standard cells as placed against the
  statement's estimate of about 80,000 (+10%), and the top's own logic
  4,800 cells at synthesis against about 12,000; nothing was added or cut
  (plan, section 6.2).
- **Hold margins.** The smallest hold margins are +0.016 ns in the slice's
  sign-off, +0.015 ns in the top's and +0.015 ns flat (runs s20 and t20).
- **Models.** The models' setup and hold arcs are scalar in the input slew
  and hold for an `sg13g2_buf_4` at the pin.
- **Top setup margin.** The top's setup margin fell from +0.823 ns (t17)
  to +0.309 ns (t20) on the top's own path from `u_sequencer.current_reg`
  to `sram_address[7]_reg`; its cause was not traced.
- At a release the sign-off command leaves out the kit's extra DRC rules
  for a block of over 10,000 cells; the full deck passed in s20 and t20.
  Metal density is not checked.

## Targets

Each target is given against its measured figure and the run behind it.
Runs are described in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Output interval per port | 8 cycles | 8 | bench `test=workload`; sign-off `goals`, runs s20 and t20 |
| Latency beyond the programmed delay | at most 28 cycles | 26 | same runs |
| Latency spread over the 32 pairs | 0 | 0 | same runs |
| Port accumulator add and restart | one cycle | one cycle | bench `test=accumulator` |
| Workload power of the block | at most 63.8 mW (release 1.0 less 20%) | 58.36 mW (release 1.0.1: 79.68 mW) | sign-off `power`, run t20 |
| Slice size | about 17,000 cells | 17,568 at synthesis with `PHASOR_ENTRIES` = 512 (16,489 without buffers and ties), 19,829 as placed | `make synth`; `make cell-counts`, run t20 |
| Top size | about 12,000 cells | 5,050 at synthesis, 8,751 as placed | same |
| Block size as placed | about 80,000 cells, 18 SRAMs | 88,067 standard cells (2,472 of them tie cells), 18 SRAMs | `make cell-counts`, run t20 |
| Die area | slice 1,157,200 um2, top 6,805,400 um2 | 1,157,181 and 6,805,393 um2 | sign-off `goals`, runs s20 and t20 |
| Slice starting utilization | 53% | 52.8% at the floorplan | `make check-floorplan` in `make ci` |
| Plain channels between slices | at most 50 um | 40.32 um | `make slice-channels`, run t20 |
| Slice setup and hold, extracted | 0 ns | +0.268 ns, +0.016 ns | sign-off `slack`, run s20 |
| Top setup and hold, slice by its fitted model | 0 ns | +0.309 ns, +0.015 ns | sign-off `slack`, run t20 |
| Flat setup and hold, both levels' SPEFs | 0 ns | +0.309 ns, +0.015 ns, every boundary item met | `make flat-timing`, run t20 |
| Insertion delay to every flop and SRAM clock pin, flat | at most 5.1 ns | 4.780 ns slow, 2.052 ns fast | `make clock-report`, run t20 |
| Skew over all core-clock sinks, flat | at most 0.8 ns | 0.598 ns slow, 0.256 ns fast | same |
| Clock-path slew, sign-off | 150 ps at the typical corner | slice 62.0 ps, top 79.7 ps | sign-off `clocks`, runs s20 and t20 |
| Clock-path slew, constraints | 0.23 ns at every corner (plan 7.2) | slice 0.125 ns, top 0.194 ns (0.307 ns in t17, before the repeaters) | `make clock-slew`, run t20 |
| Hold buffers | under 10% of cell area | slice 2.18%, top 5.37% | `make hold-buffers`, run t20 |
| Static IR drop | 3% per rail, 1.5% at each level | slice 0.048%, top 0.061% | sign-off `ir`, runs s20 and t20 |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um | no line over 5 um (91 lines) | `make tm2-spacing`, run t20 |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs`, runs s20 and t20 |
| Antenna rule, strict reading, merged top | ratio at most 200 | no gate over the limit in 31 rules (t19: 201.4 at one gate, mended in t20) | `make antenna-strict`, run t20 |
| Timing models against flat timing | never better by over 5 ps | worst -0.1 ps over 8,412 arcs, none optimistic by over 5 ps | `make views`, release 1.1 |
| Coverage and mutants | every line and branch, mutants caught | 100% of lines and branches at both levels; mutants 29 of 30 (all) and 19 of 20 (control) at the slice, 29 of 30 and 20 of 20 at the top | sign-off `coverage`, `mutants`, runs s20 and t20 |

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
