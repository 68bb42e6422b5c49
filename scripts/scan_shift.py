#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed dve_lane or dve database."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = ROOT / "build" / "platform" / "asap7"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEEDS = (11, 23)


class StepFailed(Exception):
    pass


def run(command, log, env=None):
    started = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise StepFailed(f"{command[0]} failed ({result.returncode}), see {log}:\n  " + "\n  ".join(tail))
    return time.time() - started


def export_database(database, work, threads, lane_chains=None, fault=None, fault_chain=None):
    work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, SCAN_DB=str(database), SCAN_WORK=str(work))
    if lane_chains:
        env["SCAN_LANE_CHAINS"] = str(lane_chains)
    if fault:
        env["SCAN_FAULT"] = fault
        env["SCAN_FAULT_CHAIN"] = str(fault_chain)
    for stale in ("chains.txt", "netlist.v"):
        (work / stale).unlink(missing_ok=True)
    seconds = run(["openroad", "-no_init", "-threads", str(threads), "-exit", str(ROOT / "scripts" / "scan_shift.tcl")],
                  work / "openroad.log", env=env)
    for made in ("chains.txt", "netlist.v"):
        if not (work / made).is_file():
            raise StepFailed(f"openroad wrote no {work / made}")
    return seconds


def read_chains(path):
    chains = {}
    problems = []
    loose = []
    flops = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "chain":
            chains[int(fields[1])] = (int(fields[2]), int(fields[3]), int(fields[4]), fields[5:])
        elif fields[0] == "broken":
            problems.append(f"chain {fields[1]} {' '.join(fields[3:])}")
            chains[int(fields[1])] = None
        elif fields[0] == "loose":
            loose.append(fields[1])
        elif fields[0] == "plain":
            problems.append(f"{fields[1]} ({fields[2]}) has no scan")
        elif fields[0] == "flops":
            flops = (int(fields[1]), int(fields[2]))
        else:
            raise StepFailed(f"unparsed line in {path}: {line}")
    if flops is None:
        raise StepFailed(f"{path} has no flop count")
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, {loose[0]} the first")
    return chains, problems, flops


def cell_models(work):
    """Standard cells from the Liberty functions, the clock gates written here."""
    models = work / "cells"
    models.mkdir(parents=True, exist_ok=True)
    library = PLATFORM / "lib" / "NLDM"
    sources = sorted(library.glob("asap7sc7p5t_*_TT_nldm_*.lib*"))
    sources = [s for s in sources if re.search(r"_(LVT|SLVT|RVT)_TT_", s.name)]
    if not sources:
        raise StepFailed(f"no ASAP7 TT Liberty files under {library}")

    readable = []
    gates = []
    for source in sources:
        target = models / source.name.removesuffix(".gz")
        if not target.exists():
            opener = gzip.open if source.suffix == ".gz" else open
            with opener(source, "rt") as text, open(target, "w") as copy:
                shutil.copyfileobj(text, copy)
        readable.append(target)
        text = target.read_text()
        # yosys skips statetable cells, so each integrated clock gate gets its own model
        for name in re.findall(r"cell \((\w+)\) \{\s*\n[^{}]*?clock_gating_integrated_cell : latch_posedge_precontrol", text):
            gates.append(name)
    if not gates:
        raise StepFailed("no integrated clock gates found in the Liberty files")

    functions = models / "functions.v"
    if not functions.exists():
        script = " ".join(f"read_liberty -ignore_miss_func {f};" for f in readable)
        run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {functions}"], models / "yosys.log")

    with open(models / "clock_gates.v", "w") as out:
        for name in sorted(set(gates)):
            out.write(f"module {name} (GCLK, ENA, SE, CLK);\n"
                      "  output GCLK;\n"
                      "  input ENA, SE, CLK;\n"
                      "  reg enabled;\n"
                      "  always @(*) if (!CLK) enabled = ENA | SE;\n"
                      "  assign GCLK = CLK & enabled;\n"
                      "endmodule\n")
    return [functions, models / "clock_gates.v", ROOT / "tests" / "scan" / "fakeram_256x64.v"]


def netlist_ports(netlist):
    text = Path(netlist).read_text()
    header = re.search(r"^module (\w+)", text, re.M)
    if not header:
        raise StepFailed(f"{netlist} holds no module")
    body = text[header.start():text.index("endmodule", header.start())]
    ports = re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M)
    width = {name: (int(high) - int(low) + 1 if high else 1) for _, high, low, name in ports}
    return header.group(1), [(direction, name, width[name]) for direction, _, _, name in ports]


def used_masters(netlists):
    masters = set()
    for netlist in netlists:
        for match in re.finditer(r"^\s*(\w+)\s+\S+\s*\(", Path(netlist).read_text(), re.M):
            masters.add(match.group(1))
    return masters - {"module", "input", "output", "wire", "assign"}


def write_bench(work, top, ports, chains):
    constant = {"scan_en": "1'b1", "test_mode": "1'b1"}
    connections = []
    for direction, name, width in ports:
        if name in ("clk", "aclk"):
            connections.append(f".{name}(clock)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            value = constant.get(name, f"{width}'d0")
            connections.append(f".{name}({value})")
    missing = {"scan_in", "scan_out", "scan_en", "test_mode", "clk"} - {name for _, name, _ in ports}
    if missing:
        raise StepFailed(f"{top} has no port {', '.join(sorted(missing))}")

    joined = ",\n    ".join(connections)
    bench = work / "scan_shift_tb.sv"
    bench.write_text(f"""// generated by scripts/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;
  localparam CHAINS = {chains};
  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  reg [63:0] pattern;
  integer cycles;
  integer cycle;
  integer trace;
  reg [1023:0] trace_name;

  {top} u_dut (
    {joined}
  );

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $display("FAIL scan_shift_tb needs +cycles and +trace");
      $finish;
    end
    pattern = 64'h9e3779b97f4a7c15;
    trace = $fopen(trace_name, "w");
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 7);
      pattern = pattern ^ (pattern << 17);
      scan_in = pattern[CHAINS-1:0];
      #4;
      $fwrite(trace, "%b %b\\n", scan_in, scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(trace);
    $display("scan_shift_tb done");
    $finish;
  end
endmodule
""")
    return bench


def read_trace(path, chains, cycles):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    lines = Path(path).read_text().splitlines()
    if len(lines) != cycles:
        raise StepFailed(f"{path} has {len(lines)} cycles, expected {cycles}")
    for line in lines:
        word_in, word_out = line.split()
        if len(word_in) != chains or len(word_out) != chains or re.search(r"[^01]", word_in):
            raise StepFailed(f"unparsed line in {path}: {line}")
        for c in range(chains):
            inputs[c].append(int(word_in[-1 - c]))
            bit = word_out[-1 - c]
            outputs[c].append(int(bit) if bit in "01" else None)
    return inputs, outputs


def measured_delay(inputs, outputs, inversion, shortest=64):
    for delay in range(len(outputs) - shortest + 1):
        if all(outputs[t] == inputs[t - delay] ^ inversion for t in range(delay, len(outputs))):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--lane", help="the lane's database whose netlist stands for every dve_lane instance")
    parser.add_argument("--work", default=str(ROOT / "build" / "scan_shift"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--extra", type=int, default=512, help="cycles checked after the longest chain fills")
    parser.add_argument("--fault", choices=("cut", "enable", "lockup"),
                        help="check a copy of the database with one chain cut, one flop's scan enable tied low, "
                             "or a lane's chain entered past its lock-up latch")
    parser.add_argument("--fault-chain", type=int, default=1)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator",
                        help="icarus is four-state but too slow for the top")
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    timing = {}
    try:
        database = Path(options.database).resolve()
        if not database.is_file():
            raise StepFailed(f"no database {database}")

        # netlists and chain tables
        lane_chains = None
        netlists = []
        if options.lane:
            lane_database = Path(options.lane).resolve()
            if not lane_database.is_file():
                raise StepFailed(f"no lane database {lane_database}")
            timing["lane export"] = export_database(lane_database, work / "lane", options.threads)
            lane_chains = work / "lane" / "chains.txt"
            _, lane_problems, _ = read_chains(lane_chains)
            failures += [f"lane: {problem}" for problem in lane_problems]
            netlists.append(work / "lane" / "netlist.v")
        timing["export"] = export_database(database, work / "design", options.threads, lane_chains,
                                           options.fault, options.fault_chain)
        netlists.insert(0, work / "design" / "netlist.v")
        chains, problems, (flops, on_chains) = read_chains(work / "design" / "chains.txt")
        failures += problems
        top, ports = netlist_ports(netlists[0])
        width = {name: size for _, name, size in ports}
        count = width.get("scan_in", 0)
        if count == 0 or count > 64 or width.get("scan_out") != count:
            raise StepFailed(f"{top}: scan_in is {count} bits and scan_out {width.get('scan_out')}")
        lane_count = len(re.findall(r"^\s*dve_lane\s", Path(netlists[0]).read_text(), re.M))
        expected = 4 if top == "dve_lane" else 4 * lane_count + 3
        if count != expected:
            failures.append(f"{top} has {count} chains, the interface gives {expected}")
        print(f"{top}: {flops} scan flops, {on_chains} on chains, {count} chains")

        # simulation model
        models = cell_models(work)
        known = set()
        for model in models:
            known |= set(re.findall(r"^module (\w+)", Path(model).read_text(), re.M))
        known |= {netlist_ports(n)[0] for n in netlists}
        unknown = sorted(m for m in used_masters(netlists) - known if not PHYSICAL.match(m))
        if unknown:
            raise StepFailed(f"no simulation model for {', '.join(unknown)}")
        physical = work / "physical.v"
        physical.write_text("".join(f"module {m} ();\nendmodule\n"
                                    for m in sorted(used_masters(netlists) - known) if PHYSICAL.match(m)))
        bench = write_bench(work, top, ports, count)
        sources = [bench, *netlists, *models, physical]
        build = work / "obj"
        shutil.rmtree(build, ignore_errors=True)
        if options.simulator == "icarus":
            timing["iverilog build"] = run(
                ["iverilog", "-g2012", "-o", str(work / "shift.vvp"), "-s", "scan_shift_tb", *map(str, sources)],
                work / "iverilog.log")
        else:
            timing["verilator build"] = run(
                ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                 "-j", str(options.threads), "--x-initial", "unique", "--x-assign", "unique",
                 # unoptimized C++ of a netlist this size builds about six times faster, and still shifts in seconds
                 "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                 "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-Mdir", str(build), *map(str, sources)],
                work / "verilator.log")

        # Verilator has two states, so it shifts from two random initial states
        # and an output that differs between them is unknown. Icarus shifts
        # once from X.
        lengths = [entry[0] for entry in chains.values() if entry]
        cycles = (max(lengths) if lengths else 0) + options.extra
        if options.simulator == "icarus":
            shifts = {"shift": ["vvp", "-n", str(work / "shift.vvp")]}
        else:
            shifts = {f"shift, seed {seed}": [str(build / "Vscan_shift_tb"), "+verilator+rand+reset+2",
                                              f"+verilator+seed+{seed}"] for seed in SEEDS}
        traces = []
        for number, (step, command) in enumerate(shifts.items()):
            trace = work / f"trace_{number}.txt"
            timing[step] = run([*command, f"+cycles={cycles}", f"+trace={trace}"], work / f"shift_{number}.log")
            traces.append(read_trace(trace, count, cycles))

        # judge every chain
        print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inversion':>9}  result")
        for c in range(count):
            entry = chains.get(c)
            if entry is None:
                delays = [measured_delay(traces[0][0][c], traces[0][1][c], inversion) for inversion in (0, 1)]
                seen = ", ".join(f"flushes after {d} cycles" for d in delays if d is not None) or "does not flush"
                state = "broken" if c in chains else "missing"
                print(f"{c:>5} {'-':>6} {'-':>7} {'-':>9}  FAIL {state} in the database, and in simulation {seen}")
                failures.append(f"chain {c} {state} in the database")
                continue
            length, inversion, latches, lanes = entry
            if length == 0:
                print(f"{c:>5} {length:>6} {latches:>7} {'-':>9}  FAIL holds no flops")
                failures.append(f"chain {c} holds no flops")
                continue
            via = f" through {' '.join(lanes)}" if lanes else ""
            inputs = traces[0][0][c]
            first = traces[0][1][c]
            windows = [trace[1][c][length:] for trace in traces]
            expected = [inputs[t - length] ^ inversion for t in range(length, cycles)]
            if all(window == expected for window in windows):
                print(f"{c:>5} {length:>6} {latches:>7} {'odd' if inversion else 'even':>9}  pass{via}")
                continue
            if any(None in window for window in windows):
                verdict = "unknown output (X or Z)"
            elif any(window != windows[0] for window in windows):
                verdict = "unknown output (depends on the initial state)"
            else:
                delay = measured_delay(inputs, first, inversion)
                if delay is None:
                    delay = measured_delay(inputs, first, 1 - inversion)
                    verdict = ("does not flush" if delay is None
                               else f"flushes after {delay} cycles with the other inversion")
                else:
                    verdict = f"flushes after {delay} cycles, not {length}"
            print(f"{c:>5} {length:>6} {latches:>7} {'odd' if inversion else 'even':>9}  FAIL {verdict}{via}")
            failures.append(f"chain {c} {verdict}")
    except StepFailed as error:
        failures.append(str(error))

    for step, seconds in timing.items():
        print(f"time {step}: {seconds:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print("scan shift: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
