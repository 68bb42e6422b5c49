#!/usr/bin/env python3
"""Flat timing of the block: the top's netlist with each lane bound to the lane's own netlist and parasitics."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULT = re.compile(r"^flat_sta: (setup|hold) mode=(\w+) corner=(\w+) wns=(-?[0-9.]+) tns=(-?[0-9.]+) "
                    r"violations=(\d+) start=(\S+) end=(\S+)$")
ANNOTATION = re.compile(r"^flat_sta: annotation level=(\S+) unannotated=(\d+) partial=(\d+) dangling=(\d+)$")
UNCONSTRAINED = re.compile(r"^flat_sta: unconstrained (.+)$")
CELLS = re.compile(r"^flat_sta: cells top=(\d+) lane=(\d+) lanes=(\d+)$")
ENDPOINTS = re.compile(r"^flat_sta: endpoints=(\d+)$")


# sign-off names its extracted parasitics by its own corners
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}


def spef_path(pattern, corner):
    return pattern.replace("{corner}", corner).replace("{signoff_corner}", SIGNOFF_CORNER[corner])


def session(options, mode, corner, work):
    log = work / f"{mode}_{corner}.log"
    env = dict(os.environ,
               FLAT_STA_MODE=mode,
               FLAT_STA_CORNER=corner,
               FLAT_STA_TOP_NETLIST=options.top_netlist,
               FLAT_STA_TOP_SPEF=spef_path(options.top_spef, corner),
               FLAT_STA_LANE_NETLIST=options.lane_netlist,
               FLAT_STA_LANE_SPEF=spef_path(options.lane_spef, corner),
               FLAT_STA_SDC=options.sdc,
               FLAT_STA_PLATFORM=options.platform,
               FLAT_STA_REPORTS=str(work / "reports"),
               FLAT_STA_LANES=str(options.lanes),
               FLAT_STA_ALLOWANCE=str(options.allowance),
               FLAT_STA_VT=" ".join(options.vt),
               FLAT_STA_THREADS="1")
    started = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "flat_sta.tcl")],
                                    stdout=output, stderr=subprocess.STDOUT, env=env, cwd=ROOT,
                                    timeout=options.timeout * 60).returncode
        except subprocess.TimeoutExpired:
            status = None
        except FileNotFoundError:
            output.write("sta is not installed\n")
            status = 127
    return mode, corner, status, time.time() - started, log


def parse(mode, corner, status, log):
    lines = log.read_text(errors="replace").splitlines()
    errors = [line.split("ERROR ", 1)[1] for line in lines if line.startswith("flat_sta: ERROR ")]
    result = {"checks": {}, "annotation": {}, "cells": None, "endpoints": None, "unconstrained": None,
              "errors": errors}
    for line in lines:
        if not line.startswith("flat_sta: ") or line.startswith("flat_sta: ERROR "):
            continue
        if match := RESULT.match(line):
            check, _, _, wns, tns, violations, start, end = match.groups()
            result["checks"][check] = (float(wns), float(tns), int(violations), start, end)
        elif match := ANNOTATION.match(line):
            result["annotation"][match.group(1)] = tuple(int(value) for value in match.groups()[1:])
        elif match := UNCONSTRAINED.match(line):
            result["unconstrained"] = match.group(1)
        elif match := CELLS.match(line):
            result["cells"] = tuple(int(value) for value in match.groups())
        elif match := ENDPOINTS.match(line):
            result["endpoints"] = int(match.group(1))
        elif line != f"flat_sta: done mode={mode} corner={corner}":
            errors.append(f"unparsed line: {line}")
    if status is None:
        errors.append("timed out")
    elif status != 0 and not errors:
        tail = "; ".join(lines[-3:])
        errors.append(f"sta stopped ({status}): {tail}")
    if not errors:
        if set(result["checks"]) != {"setup", "hold"}:
            errors.append("setup or hold result missing")
        if None in (result["cells"], result["endpoints"], result["unconstrained"]) or "top" not in result["annotation"]:
            errors.append("cell, endpoint, annotation or constraint count missing")
        if f"flat_sta: done mode={mode} corner={corner}" not in lines:
            errors.append("no end of session")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="{corner} stands for the corner's name, {signoff_corner} for sign-off's (SS, FF)")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-spef", required=True, help="{corner} stands for the corner's name, {signoff_corner} for sign-off's (SS, FF)")
    parser.add_argument("--sdc", default=str(ROOT / "flow" / "sdc" / "dve.sdc"))
    parser.add_argument("--platform", default=str(ROOT / "build" / "platform" / "asap7"))
    parser.add_argument("--vt", nargs="+", default=["LVT", "SLVT"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--allowance", type=int, default=0,
                        help="drivers at each level whose nets may lack parasitics")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=float, default=180, help="minutes for one session")
    parser.add_argument("--run", default="", help="the run that the figures come from, for the summary")
    parser.add_argument("--work", default=str(ROOT / "build" / "flat_sta"))
    options = parser.parse_args()
    for name in ("top_netlist", "top_spef", "lane_netlist", "lane_spef", "sdc", "platform"):
        setattr(options, name, os.path.abspath(getattr(options, name)))

    work = Path(options.work).resolve()
    (work / "reports").mkdir(parents=True, exist_ok=True)
    summary = work / "summary.txt"
    summary.unlink(missing_ok=True)
    sessions = [(mode, corner) for mode in options.modes for corner in options.corners]
    with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        finished = list(pool.map(lambda pair: session(options, *pair, work), sessions))

    errors = []
    misses = []
    rows = []
    paths = []
    notes = []
    for mode, corner, status, seconds, log in finished:
        result = parse(mode, corner, status, log)
        errors += [f"{mode} {corner}: {error} (see {log})" for error in result["errors"]]
        if result["errors"]:
            rows.append(f"{mode:<6} {corner:<6} {'did not run':>12}")
            continue
        setup = result["checks"]["setup"]
        hold = result["checks"]["hold"]
        rows.append(f"{mode:<6} {corner:<6} {setup[0]:>12.1f} {setup[1]:>12.1f} {setup[2]:>10d} "
                    f"{hold[0]:>12.1f} {hold[1]:>12.1f} {hold[2]:>10d} {result['endpoints']:>10d} {seconds / 60:>6.1f}")
        for check, figures in (("setup", setup), ("hold", hold)):
            paths.append(f"{mode} {corner} {check}: {figures[3]} to {figures[4]}, {figures[0]:.1f} ps")
            if figures[2]:
                misses.append(f"{mode} {corner} {check}: {figures[2]} endpoints, worst {figures[0]:.1f} ps")
        top, lane, lanes = result["cells"]
        top_annotation = result["annotation"]["top"]
        lane_annotation = [pair for level, pair in result["annotation"].items() if level != "top"]
        worst_lane = max(lane_annotation, key=lambda counts: counts[0] + counts[1], default=(0, 0, 0))
        notes.append(f"{mode} {corner}: {top} top cells and {lanes} lanes of {lane} cells; drivers with "
                     f"unannotated nets {top_annotation[0] + top_annotation[1]} at the top and at most "
                     f"{worst_lane[0] + worst_lane[1]} in a lane (allowance {options.allowance}), drivers of no load "
                     f"{top_annotation[2]} at the top and {max((counts[2] for counts in lane_annotation), default=0)} "
                     f"in a lane; not constrained: {result['unconstrained']}")

    header = (f"{'mode':<6} {'corner':<6} {'setup WNS':>12} {'setup TNS':>12} {'setup viol':>10} "
              f"{'hold WNS':>12} {'hold TNS':>12} {'hold viol':>10} {'endpoints':>10} {'min':>6}")
    verdict = "ERROR" if errors else "FAIL" if misses else "PASS"
    text = [f"flat timing of dve{', run ' + options.run if options.run else ''}",
            f"top: {options.top_netlist}, {options.top_spef}",
            f"lane: {options.lane_netlist}, {options.lane_spef}",
            f"constraints: {options.sdc}; 10% derate on fakeram_256x64, whose view is typical only, "
            "so figures of paths through the macros are estimates",
            "times in ps, propagated clocks",
            "",
            header,
            *rows,
            "",
            "worst paths:",
            *paths,
            "",
            *notes,
            *[f"ERROR {error}" for error in errors],
            *[f"FAIL {miss}" for miss in misses],
            f"flat_sta: {verdict}"]
    summary.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 2 if errors else 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
