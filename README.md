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

The picture shows the routed top of release 1.0.1: the four slices with
their bank rows along the north and south edges, and the spine with the hub
logic and the two profile SRAMs.

## Status

**Release 1.0.1** is commit 8cc26f4, signed off at both levels. It corrects
three hand-off views of release 1.0 (commit 4f2043e) at their cause, with the
RTL and the bench unchanged:

- The Liberty models of both levels are fitted to flat timing with the
  sign-off derate, and `make views` checks every arc: none reads better than
  flat timing by more than 5 ps (release 1.0: 2,256 slice arcs and 1,804 top
  arcs did, by up to 0.254 ns). The top's sign-off reads the fitted slice
  model.
- Both abstracts carry the gate area behind each input pin and the diffusion
  behind each output pin. The top's 618 blanket slice pin diodes are gone:
  every SRAM and slice input is judged with the metal that the router cannot
  see, and the top holds 27 antenna diodes in place of 636. The kit's antenna
  rules in the strict reading pass on the top's merged layout
  (`make antenna-strict`).
- Every macro of the merged layout is drawn from its own layout, and every
  cell other than the kit's standard cells and the SRAM and slice masters
  carries the block's prefix; no cell name is shared.

In a build folder that started empty, make rebuilt both levels to GDS, and
the steps of `make signoff SIGNOFF_FLAGS=--record`, run one by one as the
target runs them, gave `SIGNOFF PASS` at both (runs s10 and t10). `make views` and `make signoff SIGNOFF_FLAGS=--release` followed on
8cc26f4 (runs s11 and t11). Every project check of `make signoff` passed.
`signoff/pending` is empty. The release record is `runs/release-1.0.1.rst`,
and that of release 1.0 is `runs/release-1.0.rst`.

RTL is frozen at commit 9c12b11, and no RTL change was made after it.

Known limitations, none of which fails a check (details in
`doc/integration.rst`, section 12):

- The top's own clock tree spreads 0.347 ns at the slow corner, over the
  plan's part budget of 0.25 ns, because buffers added after the tree for
  leaves across a profile SRAM are not balanced again; each slice's tree
  spreads 0.28 ns over its flops and SRAMs against 0.25 ns. The flat skew of
  0.623 ns meets the 0.8 ns target (plan, section 7).
- The block holds 105,019 standard cells as placed against the statement's
  estimate of about 80,000, and the top's own logic 6,841 cells at synthesis
  against about 12,000; nothing was added or cut (plan, section 6.2).
- The slice's smallest hold margin is +0.009 ns in its own sign-off and
  +0.012 ns flat, on bank 2's write data, in all four instances.
- The models' setup and hold arcs are scalar in the input slew and hold for
  an `sg13g2_buf_4` at the pin.
- Neither SDC sets a clock-path transition limit, so the project's clock-slew
  check has no limit to judge; the sign-off command holds the clock paths to
  150 ps at the typical corner (top 93.5 ps).
- At a release the sign-off command leaves out the kit's extra DRC rules
  for a block of over 10,000 cells; the full deck passed in s10 and t10.
  Metal density is not checked.

## Targets

Each target is given against its measured figure and the run behind it.
Runs are described in `runs/`. The release runs s11 and t11 repeated every
sign-off figure of s10 and t10 on the same layouts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Output interval per port | 8 cycles | 8 | bench `test=workload`; sign-off `goals`, runs s10 and t10 |
| Latency beyond the programmed delay | at most 28 cycles | 26 | same runs |
| Latency spread over the 32 pairs | 0 | 0 | same runs |
| Port accumulator add and restart | one cycle | one cycle | bench `test=accumulator` |
| Slice size | about 17,000 cells | 16,648 at synthesis with `PHASOR_ENTRIES` = 512, 23,065 as placed | `make synth`; `make cell-counts`, run t10 |
| Top size | about 12,000 cells | 6,841 at synthesis, 12,759 as placed | same |
| Block size as placed | about 80,000 cells, 18 SRAMs | 105,019 standard cells (13,057 of them tie cells), 18 SRAMs | `make cell-counts`, run t10 |
| Die area | slice 1,157,200 um2, top 6,805,400 um2 | 1,157,181 and 6,805,393 um2 | sign-off `goals`, runs s10 and t10 |
| Slice starting utilization | 53% | 52.8% at the floorplan | `make check-floorplan` in `make ci`, commit 8cc26f4 |
| Plain channels between slices | at most 50 um | 40.32 um | `make slice-channels`, run t10 |
| Slice setup and hold, extracted | 0 ns | +0.314 ns, +0.009 ns | sign-off `slack`, run s10 |
| Top setup and hold, slice by its fitted model | 0 ns | +0.417 ns, +0.032 ns | sign-off `slack`, run t10 |
| Flat setup and hold, both levels' SPEFs | 0 ns | +0.417 ns, +0.012 ns, every boundary item met | `make flat-timing`, run t10 |
| Insertion delay to every flop and SRAM clock pin, flat | at most 5.1 ns | 3.762 ns slow, 1.654 ns fast | `make clock-report`, run t10 |
| Skew over all core-clock sinks, flat | at most 0.8 ns | 0.623 ns slow, 0.244 ns fast | same |
| Clock-path slew | 150 ps | slice 62.2 ps, top 93.5 ps | sign-off `clocks`, runs s10 and t10 |
| Hold buffers | under 10% of cell area | slice 1.94%, top 2.78% | `make hold-buffers`, run t10 |
| Static IR drop | 3% per rail, 1.5% at each level | slice 0.056%, top 0.083% | sign-off `ir`, runs s10 and t10 |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um | no line over 5 um (91 lines) | `make tm2-spacing`, run t10 |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs`, runs s10 and t10 |
| Antenna rule, strict reading, merged top | ratio at most 200 | no gate over the limit | `make antenna-strict`, run t10 |
| Timing models against flat timing | never better by over 5 ps | worst -0.1 ps, 8,412 arcs | `make views`, release 1.0.1 |
| Coverage and mutants | every line and branch, mutants caught | 100% at both levels; mutants 30 of 30 at the top, 29 of 30 at the slice | sign-off `coverage`, `mutants`, runs s10 and t10 |

The slice's two surviving mutants cannot be shown by any test:

| Survivor | Why no test catches it |
|---|---|
| `frame_tracker.sv:44`, bit 2 of the cycle count inverted | after a frame end the changed count steps 1, 6, 3, 0, 5, 2, 7, 12 in place of 1 to 8, and reaches its top bit, the only bit read, on the same edge; held, it toggles between 8 and 12 with the top bit set, so no output differs after reset |
| `status_crossing.sv:42`, status word reloaded every cycle | the held word then follows the status register, so a mirror read is newer than the interface requires, never older; the hazard of a word changing while the ring side captures it needs a real synchronizer, and the crossings check judges the held-word structure |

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
