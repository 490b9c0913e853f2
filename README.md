# Colonsay-CAE multi-beam channel aggregation engine

The engine sums eight time-multiplexed carrier streams of 12-bit complex
samples into four user ports, with its own fractional delay, Doppler rotation
and beam gain for every stream-port pair. It is built in IHP SG13G2 at
115.2 MHz as four hardened `channel_slice` partitions (16 delay-bank SRAMs)
under the `aggregator` top (two profile SRAMs, crossbar, port accumulators,
output scaler, trajectory sequencer and register ring). The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the
review findings are in `doc/design_review.rst`.

![Routed top](doc/images/aggregator_routed.png)

The picture shows the signed-off top of run t07: the four slices with their
bank rows along the north and south edges, and the spine with the hub logic
and the two profile SRAMs.

## Status

Both levels are **signed off** by the `signoff` command: `channel_slice` in
run s07 (`SIGNOFF PASS`, 29 checks, layout of commit 049f311) and
`aggregator` in run t07 (`SIGNOFF PASS`, 30 checks, layout of commit
f3022d2, with the slice's passing run read by `levels`). DRC and LVS are
clean at both levels, and `runs/signoff.csv` holds both levels' recorded
figures. The flat insertion, skew and hold-buffer figures meet their
targets.

Two items of the project's own checks stay open, both in `signoff/pending`:
the parasitics items of `make flat-timing` and `make clock-report` fail on
four buffers (`wire1870` to `wire1873`) that timing-driven placement put on
the top's `scan_in` ports and that scan stitching left driving nothing. Their
timing, insertion and skew items all pass. A flow change that removes such
buffers was tried on a scratch build; the relaid top read a 7 ps hold miss
by the flow's extraction; removing them in the routed top's ECO stage kept
the layout but showed three more load-less buffers that fed them. Neither
change is carried to sign-off yet (run t07, "Open").

RTL is frozen at commit 9c12b11: every RTL change after it needs a reason
from a report, a review or a failing test. None was made.

The table gives each target against its measured figure and the run behind
it. Runs are described in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Output interval per port | 8 cycles | 8 | bench `test=workload`, commit 9de35c3; sign-off `goals`, runs s07 and t07 |
| Latency beyond the programmed delay | at most 28 cycles | 26 | same runs |
| Latency spread over the 32 pairs | 0 | 0 | same runs |
| Port accumulator add and restart | one cycle | one cycle | bench `test=accumulator`, commit 9de35c3 |
| Slice size (logic cells, no buffers or ties) | about 17,000 | 16,648 at `PHASOR_ENTRIES` = 512 | `make synth`, commit 9c12b11 |
| Top size (logic cells) | about 12,000 | 6,841 | `make synth`, commit 9c12b11 |
| Slice starting utilization | 53% | 52.8% | `make check-floorplan`, commit 9c12b11 |
| Plain channels between slices | at most 50 um | 40.32 um | `make slice-channels`, run t07 |
| Placed setup WNS, slow corner, ideal clocks | at least -0.43 ns | slice +0.66 ns, top +2.37 ns | `make place`, commit 9c12b11 |
| Slice setup and hold, extracted | 0 ns | setup +0.328 ns, hold +0.006 ns | sign-off `slack`, run s07 |
| Top setup and hold, extracted, slice by its views | 0 ns | setup +0.457 ns, hold +0.027 ns | sign-off `slack`, run t07 |
| Flat setup and hold, both levels' SPEFs | 0 ns | setup +0.457 ns, hold +0.010 ns, every boundary item met | `make flat-timing`, run t07 |
| Insertion delay, every flop and SRAM clock pin, flat | at most 5.1 ns | 3.889 ns | `make clock-report`, run t07 |
| Skew over all core-clock sinks, flat | at most 0.8 ns | 0.548 ns | same report |
| Clock-path slew | 150 ps | slice 62.6 ps, top 66.1 ps | sign-off `clocks`, runs s07 and t07; `make clock-slew` |
| Hold buffers | under 10% of cell area | slice 1.94%, top 2.70% | `make hold-buffers`, run t07 |
| Static IR drop | 1.5% per level | slice 0.056%, top 0.082% | sign-off `ir`, runs s07 and t07 |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um | no line over 5 um (91 lines) | `make tm2-spacing`, run t07 |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs`, runs s07 and t07 |

The clock report by instance (run t07, clk, func, slow corner):

| Instance | Flops | SRAMs | Min ns | Max ns | Skew ns |
|---|---|---|---|---|---|
| top | 1230 | 2 | 3.341 | 3.759 | 0.418 |
| `u_slice0` | 2286 | 4 | 3.561 | 3.837 | 0.276 |
| `u_slice1` | 2286 | 4 | 3.613 | 3.889 | 0.276 |
| `u_slice2` | 2286 | 4 | 3.556 | 3.833 | 0.276 |
| `u_slice3` | 2286 | 4 | 3.613 | 3.889 | 0.276 |
| all | 10374 | 18 | 3.341 | 3.889 | 0.548 |

The top's own tree spreads 0.418 ns, over the plan's part budget of
0.25 ns; the flat requirement of 0.8 ns over all sinks holds. The SRAM clock
pins lie between 3.418 and 3.889 ns (`build/clock_report.txt`).

Closure steps that got here (runs s06 to t07): registers that capture or
drive an SRAM pin on a net of their own are placed beside that pin before
global placement (`flow/pin_registers.tcl`), which closed the slice's bank
read path and the profile SRAMs' input slew; builder clock nets with sinks
across a profile SRAM or far beyond their driver get a buffer for those
sinks, which closed the top's clock slew; and a scripted setup ECO on the
routed top (`flow/aggregator/eco.tcl`, stage `6_3_1_eco`) raises the drive of
slow-slewing cells on paths within 0.7 ns by the flow's extraction, since
sign-off reads those paths about 0.45 ns slower.

`PHASOR_ENTRIES` is 512, the legal value (128 to 512) that brings the slice
nearest the planned 17,000 cells: 256 entries gave 16,232. The top's own logic
is smaller than its planned 12,000 cells. Nothing was added to reach either
figure.

Verification on record: coverage 100% of lines and branches at both levels,
mutants 30 of 30 (20 of 20 in control logic) at the top and 28 of 30 (19 of 20)
at the slice (sign-off `coverage` and `mutants` in the whole runs s07 and
t07). The slice's survivors are listed below.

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

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the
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
| `make route`, `make gds` | both levels routed, and their GDS |
| `make scan-sim` | shift of a pattern through every scan chain of both levels |
| `make xprop-sim` | four-state simulation: no control output unknown after reset |
| `make signoff` | every level to GDS (the top through its setup ECO), `signoff run` on both, then the scripts below |
| `make flat-timing`, `clock-report`, `hold-buffers`, `slice-channels`, `tm2-spacing`, `clock-slew` | the project's own checks of the targets that the sign-off command does not measure |

`build/` is a scratch folder. Every result is rebuilt from committed files.

## Own checks

Each of the project's own checks was run once on a deliberately wrong input
and failed there.

| Check | Wrong input | Result |
|---|---|---|
| `ci-flow` | input delays of `in_*` removed | 27 unconstrained endpoints |
| `ci-flow` | an SDC name that matches nothing, an overlapping bank, a disconnected VDD pin | each fails |
| `check-floorplan` | utilization 0.60, a broken scan chain, an unbalanced chain | each fails |
| `scan-sim` | a chain broken in the netlist | 261 of 513 bits wrong |
| `xprop-sim` | the reset of `out_data` removed | 59 unknowns |
| `clock-report` | a top with no clock tree | insertion 6.04 ns, skew 2.14 ns |
| `hold-buffers` | cells renamed as hold buffers | 38.6% |
| `slice-channels` | `u_slice3` moved 20 um east | 60.5 um |
| `tm2-spacing` | two 10 um TopMetal2 lines 3 um apart | fails |
| `clock-slew` | an SDC with a clock-path limit of 0.30 ns | 8 pins over |
| `flat-timing` | a slice SPEF with nets removed | 22 unannotated drivers |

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
