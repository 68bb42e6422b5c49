#!/usr/bin/env python3
"""Sequential equivalence of the lane's modules between the RTL and the synthesized netlist."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS = ROOT / "scripts" / "module_equiv" / "cells.v"
ICG = "ICGx1_ASAP7_75t_L"
SLANG = "-D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions"

# instance, module, instances cut out of it, longest proof first
CHECKED = [
    ("u_front", "dve_pixel_front", "dve_multiply_add"),
    ("u_tags", "dve_lane_tags", None),
    ("u_window", "dve_fill_window", None),
    ("u_output", "dve_lane_output", None),
    ("u_requests", "dve_lane_requests", None),
    ("u_read", "dve_texel_read", None),
]

# array, first and last word, width, words packed in one by opt_mem_widen.
# A memory that synthesis widened holds RTL name[e][b] in netlist
# name[e / factor][width * (e % factor) + b]; with --no-implicit-memories the
# array is one vector with its first word at the top, name[width * (last - e) + b].
# Every such bit is compared as an extra output.
ARRAYS = {
    "u_front": [("entry", 1, 15, 2, 8)],
    "u_window": [("older", 0, 7, 8, 4), ("written", 0, 7, 2, 8)],
}

# plain registers compared bit by bit under their own names, where sign-off's
# rtl check reported a difference (run lane_s11e)
REGISTERS = {
    "u_tags": [("decide_same_key", 4)],
}

# inverters and the buffers that --fault not puts in their place
BUFFERED = {"$not": "$pos", "$logic_not": "$reduce_bool"}


def liberty_files(directory):
    groups = ["AO", "OA", "INVBUF", "SIMPLE"]
    combinational = sorted(path for group in groups for vt in ("LVT", "SLVT")
                           for path in directory.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
    sequential = sorted(directory.glob("asap7sc7p5t_SEQ_*LVT_SS_nldm_*.lib"))
    if len(combinational) != 2 * len(groups) or len(sequential) != 2:
        raise RuntimeError(f"{directory}: expected the AO, OA, INVBUF, SIMPLE and SEQ libraries of LVT and SLVT at SS")
    return combinational, sequential


def find_liberty(option):
    candidates = [Path(option)] if option else [ROOT / "build" / "platform" / "asap7" / "lib" / "NLDM"]
    for variable, below in (("FLOW_HOME", "platforms/asap7/lib/NLDM"), ("PDK_ROOT", "asap7/lib/NLDM")):
        if not option and os.environ.get(variable):
            candidates.append(Path(os.environ[variable]) / below)
    for directory in candidates:
        if (directory / "fakeram_256x64.lib").is_file():
            return directory
    raise RuntimeError("no ASAP7 NLDM library folder with fakeram_256x64.lib in " + ", ".join(map(str, candidates)))


def yosys(script, log, timeout=None):
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"yosys {script.name} timed out")
    if result.returncode != 0:
        lines = (result.stdout + result.stderr).strip().splitlines()
        raise RuntimeError(f"yosys {script.name} failed: {lines[-1] if lines else result.returncode}")


def prepare(netlist, work, liberty):
    combinational, sequential = liberty_files(liberty)
    fakeram = liberty / "fakeram_256x64.lib"
    design = json.loads((ROOT / "designs" / "dve_lane.json").read_text())
    sources = " ".join(str(ROOT / name) for name in design["files"])

    rtl = work / "rtl.ys"
    rtl.write_text("\n".join([
        *(f"read_liberty -lib {path}" for path in sequential),
        f"read_liberty -lib {fakeram}",
        f"read_slang {SLANG} --top dve_lane --blackboxed-module fakeram_256x64 "
        f"--blackboxed-module {ICG} {sources}",
        "setattr -unset init",
        f"write_rtlil {work / 'rtl.il'}",
    ]) + "\n")
    yosys(rtl, work / "rtl.log")

    # the flop model first, so that the Liberty's own view of it is skipped
    gate = work / "netlist.ys"
    gate.write_text("\n".join([
        f"read_verilog {CELLS}",
        *(f"read_liberty -lib -ignore_redef {path}" for path in sequential),
        *(f"read_liberty -ignore_miss_func {path}" for path in combinational),
        f"read_liberty -lib {fakeram}",
        f"read_verilog {netlist}",
        "hierarchy -check -top dve_lane",
        "proc",
        f"write_rtlil {work / 'netlist.il'}",
        "select dve_lane",
        f"write_json -selected {work / 'lane.json'}",
    ]) + "\n")
    yosys(gate, work / "netlist.log")


def new_bit(module):
    module["next_bit"] += 1
    return module["next_bit"]


def add_gate(module, kind, a, b):
    y = new_bit(module)
    module["cells"][f"$equiv_{kind}_{y}"] = {
        "hide_name": 1, "type": f"${kind}", "attributes": {},
        "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [a], "B": [b], "Y": [y]}}
    return y


def ungate(module):
    cells = module["cells"]
    gates = {name: cell for name, cell in cells.items() if cell["type"] == ICG}
    gated = {cell["connections"]["GCLK"][0]: cell["connections"] for cell in gates.values()}
    resolved = {}

    # a gated clock becomes its root clock and an enable, ENA or SE of every gate on the way
    def resolve(bit):
        if bit not in gated:
            return bit, None
        if bit not in resolved:
            connections = gated[bit]
            root, enable = resolve(connections["CLK"][0])
            own = add_gate(module, "or", connections["ENA"][0], connections["SE"][0])
            resolved[bit] = (root, own if enable is None else add_gate(module, "and", own, enable))
        return resolved[bit]

    for name, cell in list(cells.items()):
        clock = cell["connections"].get("CLK", [None])[0]
        if cell["type"] == ICG or clock not in gated:
            continue
        root, enable = resolve(clock)
        if cell["type"] == "$dffe":
            if int(str(cell["parameters"]["EN_POLARITY"]), 2) != 1:
                raise RuntimeError(f"{name}: enable flop of negative polarity behind a clock gate")
            enable = add_gate(module, "and", cell["connections"]["EN"][0], enable)
        elif cell["type"] != "$dff":
            raise RuntimeError(f"{name}: {cell['type']} behind a clock gate")
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = 1
        cell["connections"]["CLK"] = [root]
        cell["connections"]["EN"] = [enable]
        cell["port_directions"]["EN"] = "input"

    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["type"] != ICG and cell["port_directions"].get(port) == "input" and set(bits) & set(gated):
                raise RuntimeError(f"{name}: {cell['type']} reads a gated clock on {port}")
    for name in gates:
        del cells[name]


def cut(module, prefix):
    # outputs of a cut instance are inputs shared by both sides, its inputs are compared outputs
    names = []
    for name, cell in list(module["cells"].items()):
        if not cell["type"].lstrip("\\").startswith(prefix):
            continue
        instance = name.lstrip("\\").replace(".", "__")
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"][port]
            if direction == "output" and any(not isinstance(bit, int) for bit in bits):
                raise RuntimeError(f"{name}: constant on output {port}")
            wire = f"cut__{instance}__{port}"
            module["ports"][wire] = {"direction": "input" if direction == "output" else "output", "bits": bits}
            module["netnames"][wire] = {"hide_name": 0, "bits": bits, "attributes": {}}
        del module["cells"][name]
        names.append(name.lstrip("\\"))
    return sorted(names)


def add_probe(module, bits):
    module["ports"]["probe"] = {"direction": "output", "bits": bits}
    module["netnames"]["probe"] = {"hide_name": 0, "bits": bits, "attributes": {}}


def probe_registers(gold, gate, instance, by_name):
    def register(name):
        pattern = re.escape(name) + r"\$.*\.q"
        found = [wire["bits"][0] for wire_name, wire in gate["netnames"].items() if re.fullmatch(pattern, wire_name)]
        return found[0] if len(found) == 1 else None

    def word(name, width):
        wire = gold["netnames"].get(name)
        if wire is None or len(wire["bits"]) != width:
            raise RuntimeError(f"no RTL register {name} of {width} bits")
        return wire["bits"]

    pairs = []
    for array, first, last, width, factor in ARRAYS.get(instance, []):
        for e in range(first, last + 1):
            bits = word(f"{array}[{e}]", width)
            for b in range(width):
                candidates = [("widened", f"{array}[{e // factor}][{width * (e % factor) + b}]"),
                              ("vector", f"{array}[{width * (last - e) + b}]")]
                if by_name:
                    candidates = [("by name", f"{array}[{e}][{b}]"),
                                  ("by name", f"{array}[{width * (e - first) + b}]")]
                pairs.append((bits[b], candidates))
    for name, width in REGISTERS.get(instance, []):
        bits = word(name, width)
        pairs += [(bits[b], [("by name", f"{name}[{b}]")]) for b in range(width)]

    gold_bits, gate_bits, styles, missing = [], [], set(), 0
    for gold_bit, candidates in pairs:
        held = None
        for style, name in candidates:
            held = register(name)
            if held is not None:
                styles.add(style)
                break
        if held is None:
            missing += 1
            continue
        gold_bits.append(gold_bit)
        gate_bits.append(held)
    if not gold_bits:
        raise RuntimeError(f"no register of {instance} to compare found in the netlist")
    if missing and not by_name:
        raise RuntimeError(f"{missing} of {len(pairs)} register bits have no netlist register")
    add_probe(gold, gold_bits)
    add_probe(gate, gate_bits)
    return len(gold_bits), missing, sorted(styles)


def abc_verdict(text):
    if re.search(r"asserted in frame|not equivalent|property disproved|\bSATISFIABLE", text, re.IGNORECASE):
        return "DIFFERS"
    if re.search(r"Networks are equivalent|Property proved|UNSATISFIABLE", text):
        return "EQUIVALENT"
    return "UNDECIDED"


def check(instance, module_type, cut_prefix, work, fault, timeout):
    started = time.time()
    folder = work / instance
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*"):
        stale.unlink()
    name = f"\\{module_type}$dve_lane.{instance}"
    notes = []

    build = folder / "build.ys"
    blackbox = [f"blackbox {cut_prefix}*"] if cut_prefix else []
    build.write_text("\n".join([
        f"read_rtlil {work / 'rtl.il'}",
        f"hierarchy -top {name}",
        "proc", "memory_collect", "memory_map", "opt_clean",
        *blackbox,
        "setattr -mod -unset keep_hierarchy",
        "flatten -noscopeinfo", "opt_clean",
        f"rename {name} gold",
        f"write_json {folder / 'gold.json'}",
        "design -reset",
        f"read_rtlil {work / 'netlist.il'}",
        f"hierarchy -top {name}",
        *blackbox,
        "setattr -mod -unset keep_hierarchy",
        "flatten -noscopeinfo", "opt_clean",
        f"rename {name} gate",
        f"write_json {folder / 'gate.json'}",
    ]) + "\n")
    yosys(build, folder / "build.log", timeout)

    sides = {}
    for side in ("gold", "gate"):
        design = json.loads((folder / f"{side}.json").read_text())
        module = design["modules"][side]
        module["next_bit"] = max([bit for wire in module["netnames"].values() for bit in wire["bits"]
                                  if isinstance(bit, int)] + [1])
        if cut_prefix:
            names = cut(module, cut_prefix)
            if side == "gold":
                notes.append(f"{len(names)} {cut_prefix} instances cut")
        ungate(module)
        del module["next_bit"]
        if side == "gold" and fault == "not":
            inverters = [cell for cell in module["cells"].values() if cell["type"] in BUFFERED]
            for cell in inverters:
                cell["type"] = BUFFERED[cell["type"]]
            notes.append(f"fault: {len(inverters)} inverters of the RTL made buffers")
        strange = sorted({cell["type"] for cell in module["cells"].values() if not cell["type"].startswith("$")})
        if strange:
            raise RuntimeError(f"{side} keeps cells without a function: {', '.join(strange)}")
        sides[side] = design
    if instance in ARRAYS or instance in REGISTERS:
        compared, missing, styles = probe_registers(sides["gold"]["modules"]["gold"], sides["gate"]["modules"]["gate"],
                                                    instance, fault == "names")
        notes.append(f"{compared} register bits compared ({' and '.join(styles)}), {missing} without a netlist register")
    for side, design in sides.items():
        design["modules"] = {side: design["modules"][side]}
        (folder / f"{side}_ready.json").write_text(json.dumps(design))

    # Both sides start from zero. As in synthesis, an undefined mux input of the
    # RTL takes the other input and a flop with a constant D holds it from the
    # start; otherwise the reciprocal's seed_2[15] would start at 0 in the RTL
    # against a constant 1 in the netlist. Never use -ignore_gold_x here:
    # setundef turns its mask into gold == 0, so only gold 1 against gate 0
    # would be caught.
    miter = folder / "miter.ys"
    miter.write_text("\n".join([
        f"read_json {folder / 'gold_ready.json'}",
        f"read_json {folder / 'gate_ready.json'}",
        "techmap", "opt -fast -mux_undef -sat",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "setundef -zero -init",
        "setundef -zero",
        "techmap", "opt -fast", "dffunmap", "aigmap",
        f"write_aiger -zinit -map {folder / 'miter.aim'} {folder / 'miter.aig'}",
    ]) + "\n")
    yosys(miter, folder / "miter.log", timeout - (time.time() - started))

    remaining = timeout - (time.time() - started)
    command = f"read_aiger miter.aig; print_stats; dprove -v -T {max(int(remaining) - 5, 1)}"
    try:
        result = subprocess.run(["yosys-abc", "-c", command], cwd=folder, capture_output=True, text=True,
                                timeout=max(remaining, 1))
        output = result.stdout + result.stderr
        verdict = abc_verdict(output) if result.returncode == 0 else "ABC FAILED"
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else expired.stdout or ""
        verdict = "TIMEOUT"
    (folder / "abc.log").write_text(output)
    stats = re.search(r"lat\s*=\s*(\d+)", output)
    if stats:
        notes.insert(0, f"{stats.group(1)} latches")
    lines = [line.strip() for line in output.splitlines()
             if re.search(r"Networks are|asserted in frame|Property|SATISFIABLE|Reached timeout", line)]
    frames = [line for line in lines if "asserted in frame" in line]
    if frames or lines:
        notes.append((frames or lines)[-1])
    return verdict, time.time() - started, notes


def unchecked(work):
    lane = json.loads((work / "lane.json").read_text())["modules"]["dve_lane"]
    checked = {instance for instance, _, _ in CHECKED}
    rows, flops, gates = [], 0, 0
    for name, cell in sorted(lane["cells"].items()):
        kind = cell["type"].lstrip("\\").split("$")[0]
        if kind.startswith("DFF"):
            flops += 1
        elif kind == "dve_clock_gate":
            gates += 1
        elif kind.startswith("dve_") and name.lstrip("\\") not in checked:
            rows.append((kind, name.lstrip("\\")))
    rows.append(("dve_lane", f"own registers ({flops} flops, {gates} clock gates)"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized lane netlist (1_2_yosys.v of a lane run)")
    parser.add_argument("--work", default=str(ROOT / "build" / "module_equiv"))
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each module")
    parser.add_argument("--liberty", help="ASAP7 NLDM folder (default: the flow's platform copy)")
    parser.add_argument("--instance", action="append", choices=[instance for instance, _, _ in CHECKED],
                        help="prove only this instance (repeatable); the rest are then listed as not checked")
    parser.add_argument("--fault", choices=["not", "names"],
                        help="to see the check fail: every inverter of the RTL made a buffer, or the "
                             "array registers paired by their plain names")
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(options.netlist).resolve()
    try:
        if not netlist.is_file():
            raise RuntimeError(f"no netlist {netlist}")
        liberty = find_liberty(options.liberty)
        print(f"netlist {netlist}")
        print(f"liberty {liberty}")
        started = time.time()
        prepare(netlist, work, liberty)
        print(f"elaborated and read in {time.time() - started:.0f} s")
        rows = unchecked(work)
    except RuntimeError as error:
        print(f"FAIL {error}")
        print("module_equiv: FAIL")
        return 1

    def run(entry):
        try:
            return check(*entry, work, options.fault, options.timeout)
        except RuntimeError as error:
            return "ERROR", 0.0, [str(error)]

    chosen = [entry for entry in CHECKED if not options.instance or entry[0] in options.instance]
    rows += [(entry[1], entry[0]) for entry in CHECKED if entry not in chosen]
    with ThreadPoolExecutor(max_workers=max(1, options.threads)) as pool:
        results = list(pool.map(run, chosen))

    failed = 0
    for (instance, module_type, _), (verdict, seconds, notes) in zip(chosen, results):
        failed += verdict != "EQUIVALENT"
        print(f"{verdict:<12} {module_type:<18} {instance:<11} {seconds:6.0f} s  {'; '.join(notes)}")
    rows += [(prefix, f"in {instance}, cut (inputs compared, outputs shared)")
             for instance, _, prefix in chosen if prefix]
    for module_type, instance in rows:
        print(f"{'NOT CHECKED':<12} {module_type:<18} {instance}")
    print(f"module_equiv: {len(chosen) - failed} of {len(chosen)} modules equivalent, "
          f"{len(rows)} parts not checked")
    print("module_equiv: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
