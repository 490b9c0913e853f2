# Colonsay-CAE multi-beam channel aggregation engine

The engine sums eight time-multiplexed carrier streams of 12-bit complex
samples into four user ports, with its own fractional delay, Doppler rotation
and beam gain for every stream-port pair. It is built in IHP SG13G2 at
115.2 MHz as four hardened `channel_slice` partitions (16 delay-bank SRAMs)
under the `aggregator` top (two profile SRAMs, crossbar, port accumulators,
output scaler, trajectory sequencer and register ring). The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the
review findings are in `doc/design_review.rst`.

![Placed top](doc/images/aggregator_placed.png)

The picture shows the placed top (commit 9c12b11): the four slices as
abstracts, the spine with the hub logic and the two profile SRAMs.

## Status

The design is **not signed off**. Both levels are synthesized at full size
and placed on the designed floorplan. Clock trees, routing, GDS and the full
sign-off run are in progress and not yet on record.

The table gives each target against its measured figure and the run behind it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Output interval per port | 8 cycles | 8 | bench `test=workload`, signoff `--only bench`, commit 0e2bfb1 |
| Latency beyond the programmed delay | at most 28 cycles | 26 | same run |
| Latency spread over the 32 pairs | 0 | 0 | same run |
| Port accumulator add and restart | one cycle | one cycle | bench `test=accumulator`, commit 0e2bfb1 |
| Slice size (logic cells, no buffers or ties) | about 17,000 | 16,648 at `PHASOR_ENTRIES` = 512 | `make synth`, commit 9c12b11 |
| Top size (logic cells) | about 12,000 | 6,841 | `make synth`, commit 9c12b11 |
| Slice starting utilization | 53% | 52.8% | `make check-floorplan`, commit 9c12b11 |
| Channel between slices | at most 50 um | 40.3 um | `make check-floorplan`, commit 9c12b11 |
| Placed setup WNS, slow corner, ideal clocks | at least -0.43 ns | slice +0.66 ns, top +2.37 ns | `make place`, commit 9c12b11 |
| Flat insertion delay | at most 5.1 ns | not measured yet | needs the clock trees |
| Flat skew | at most 0.8 ns | not measured yet | needs the clock trees |
| Hold buffers | under 10% of cell area per level | not measured yet | needs hold repair |
| Static IR drop | 1.5% per level | not measured yet | needs the routed grid |

`PHASOR_ENTRIES` is 512, the legal value (128 to 512) that brings the slice
nearest the planned 17,000 cells: 256 entries gave 16,232. The top's own logic
is smaller than its planned 12,000 cells. Nothing was added to reach either
figure.

Verification on record: coverage 100% of lines and branches at both levels,
mutants 30 of 30 (20 of 20 in control logic) at the top and 28 of 30 (19 of 20)
at the slice (`signoff --only bench,mutants`, after the crossings run was
extended). The slice's survivors are listed below.

| Survivor | Why no test catches it |
|---|---|
| `frame_tracker.sv:44`, bit 2 of the cycle count inverted | the count still reaches 8 on the same cycle and stays there, so no output can differ |
| `slice_interpolator.sv:129`, marker mismatch held low | only a bank fault reaches a mismatch (plan, section 2.4) |
| `status_crossing.sv:42`, status word reloaded every cycle | only makes the mirror fresher, which the interface allows; the crossings check judges the held-word structure |

## Use

The tools the project needs are Yosys (with its built-in `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff`
command, which is the project's sign-off. The IHP kit is read from
`$PDK_ROOT`.

The test command that CI runs is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
slice through global placement with the checks on unconstrained endpoints,
unmatched constraints, illegal macros and unconnected supplies,
`signoff run --early` on both levels, and the floorplan and scan check. It
ends with a line `N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make synth` | both netlists and their cell counts (`build/<level>/synth_stat.txt`) |
| `make place` | both levels placed, with timing reports under `build/<level>/reports/` |
| `make check-floorplan` | floorplan and scan targets of the placed levels |

`build/` is a scratch folder. Every result is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, `common/`, `slice/` and `top/` |
| `tb/`, `model/`, `tests/cases/` | testbench, bit-exact reference model, generated vectors |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings per level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, review table |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | generators and helper scripts |
