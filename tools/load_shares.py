#!/usr/bin/env python3
# ==========================================================================
# load_shares.py
# Load share of every clock gate on the workload run
# ==========================================================================
#
# Usage: tools/load_shares.py [OUTPUT_FOLDER]     (default /tmp/load_shares)
#
# Builds the bench named in designs/aggregator.json with the RTL and
# tools/load_share_probe.sv (Verilator, --binary --timing), runs
# +test=workload +period_ns=8.68 from the repository root, and writes
# OUTPUT_FOLDER/load_shares.txt with one row per clock gate instance:
# its path under the top, the flops it clocks and its load share, which is
# the percentage of its clock's cycles with both resets released in which
# its enable is high. A second share covers only the cycles of the bench's
# measured interval of the sustained stream (FIGURE workload_start_ns to
# workload_end_ns), without the configuration before it.
#
# The flops per gate are register bits in Yosys: the RTL read as for
# synthesis, after proc and opt_dff and flattened, counting the width of
# every flip-flop cell whose clock is the output of the gate's kit cell.
#
# Exits non-zero if a build or the run fails, if the run does not end in
# BENCH PASS, or if no probe line is parsed.

import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
CELL_LIB = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                        "sg13g2_stdcell_typ_1p20V_25C.lib")
PROFILE_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BANK_MACRO = "RM_IHPSG13_1P_512x32_c2_bm_bist"
PROBE = "tools/load_share_probe.sv"
PROBE_SUFFIX = ".u_load_share_probe"
PLUSARGS = ["+test=workload", "+period_ns=8.68"]


def fail(message):
    print(f"load_shares: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, cwd=ROOT, env=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, env=env)
        except OSError as error:
            fail(f"{command[0]} could not be started: {error}")
    if result.returncode != 0:
        fail(f"{command[0]} failed with code {result.returncode}, see {log}")


def build_bench(design, out):
    bench = design["bench"]
    defines = [f"-D{name}={value}" for name, value in bench.get("defines", {}).items()]
    models = [
        os.path.join(SRAM_DIR, "verilog", f"{PROFILE_MACRO}.v"),
        os.path.join(SRAM_DIR, "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        "tb/delay_bank_sram.sv",
        "tests/scan/sg13g2_slgcp_1.v",
    ]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-DFUNCTIONAL",
               "--top-module", bench["top"], "--Mdir", os.path.join(out, "obj"), "-o", "bench"]
    command += defines + models + design["files"] + bench["files"] + [PROBE]
    run(command, os.path.join(out, "build.log"))
    return os.path.join(out, "obj", "bench")


def run_bench(binary, out):
    log = os.path.join(out, "workload.log")
    run([binary] + PLUSARGS, log)
    lines = open(log).read().splitlines()
    if not any(line.startswith("BENCH PASS") for line in lines):
        fail(f"the workload run did not pass, see {log}")
    shares = {}
    pattern = re.compile(r"^LOAD_SHARE (\S+) loads (\d+) cycles (\d+)"
                         r" stream_loads (\d+) stream_cycles (\d+)$")
    for line in lines:
        match = pattern.match(line.strip())
        if match:
            path = match.group(1)
            if path.endswith(PROBE_SUFFIX):
                path = path[:-len(PROBE_SUFFIX)]
            path = re.sub(r"^[^.]+\.dut\.", "", path)
            shares[path] = tuple(int(match.group(n)) for n in range(2, 6))
    if not shares:
        fail(f"no LOAD_SHARE line parsed from {log}")
    return shares


def count_flops(design, out):
    script = os.path.join(out, "flops.ys")
    netlist = os.path.join(out, "flops.json")
    files = " ".join(design["files"])
    with open(script, "w") as ys:
        ys.write(f"read_liberty -lib {CELL_LIB}\n")
        for macro in (PROFILE_MACRO, BANK_MACRO):
            ys.write(f"read_liberty -lib {SRAM_DIR}/lib/{macro}_typ_1p20V_25C.lib\n")
        ys.write(f"read_slang -D SYNTHESIS --top {design['top']} --ignore-assertions "
                 f"--no-implicit-memories {files}\n")
        ys.write(f"hierarchy -top {design['top']}\n")
        ys.write("proc; opt_expr; opt_clean; opt_dff; opt_clean\n")
        ys.write("flatten; opt_clean\n")
        ys.write(f"write_json {netlist}\n")
    env = dict(os.environ, TMPDIR="/tmp")
    run(["yosys", "-q", "-l", os.path.join(out, "yosys.log"), script],
        os.path.join(out, "yosys.out"), env=env)
    module = json.load(open(netlist))["modules"][design["top"]]
    gate_of_clock = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "sg13g2_slgcp_1":
            gate = name[:-len(".u_cell")] if name.endswith(".u_cell") else name
            gate_of_clock[cell["connections"]["GCLK"][0]] = gate.lstrip("\\")
    flops = {gate: 0 for gate in gate_of_clock.values()}
    for cell in module["cells"].values():
        if re.match(r"^\$_?(s|a|al)?dff", cell["type"]) and "CLK" in cell["connections"]:
            gate = gate_of_clock.get(cell["connections"]["CLK"][0])
            if gate is not None:
                flops[gate] += len(cell["connections"]["Q"])
    if not flops:
        fail("no clock gate found in the Yosys netlist")
    return flops


def percent(part, whole):
    return f"{100.0 * part / whole:8.2f}" if whole else f"{'-':>8}"


def main():
    out = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else "/tmp/load_shares")
    os.makedirs(out, exist_ok=True)
    design = json.load(open(os.path.join(ROOT, "designs", "aggregator.json")))
    binary = build_bench(design, out)
    shares = run_bench(binary, out)
    flops = count_flops(design, out)
    rows = []
    for gate in sorted(set(shares) | set(flops)):
        loads, cycles, stream_loads, stream_cycles = shares.get(gate, (0, 0, 0, 0))
        count = flops.get(gate)
        rows.append(f"{gate:60s} {count if count is not None else '-':>6}"
                    f" {percent(loads, cycles)} {percent(stream_loads, stream_cycles)}")
    missing = sorted(set(flops) - set(shares)) + sorted(set(shares) - set(flops))
    table = [f"{'gate instance':60s} {'flops':>6} {'load %':>8} {'stream %':>8}"] + rows
    table.append(f"{len(flops)} gates clock {sum(flops.values())} flops")
    if missing:
        table.append("not matched between Yosys and the run: " + " ".join(missing))
    text = "\n".join(table) + "\n"
    open(os.path.join(out, "load_shares.txt"), "w").write(text)
    sys.stdout.write(text)
    if missing:
        fail("gate instances of the run and of Yosys differ")


if __name__ == "__main__":
    main()
