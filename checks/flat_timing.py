#!/usr/bin/env python3
"""Flat timing of the top and its partitions in OpenSTA, one session per corner and mode."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SESSIONS = ["slow/func", "fast/func", "slow/shift", "fast/shift"]
SCRIPT = Path(__file__).with_name("flat_timing.tcl")


def read_libraries(listing, views):
    """Liberty files by corner, from the flow's printed lists and the extra views."""
    libraries = {"slow": [], "fast": []}
    for line in Path(listing).read_text().splitlines():
        match = re.match(r"(SLOW|FAST)_LIB_FILES:(.*)", line)
        if match:
            libraries[match.group(1).lower()] += match.group(2).split()
    for view in views:
        corner, path = view.split("=", 1)
        libraries[corner].append(path)
    return {corner: list(dict.fromkeys(files)) for corner, files in libraries.items()}


def tcl_list(items):
    return " ".join("{%s}" % item for item in items)


def run_session(session, arguments, levels, libraries):
    corner, mode = session.split("/")
    label = f"flat/{corner}/{mode}"
    top = arguments.top
    overrides = dict(item.split("=", 1) for item in arguments.sdc)
    constraints = {name: overrides.get(f"{name}/{mode}", f"{arguments.constraints}/{name}_{mode}.sdc")
                   for name in levels}

    # MISSING INPUTS
    needed = libraries[corner] + [path for netlist, spef in levels.values() for path in (netlist, spef)]
    needed += list(constraints.values())
    missing = [path for path in needed if not Path(path).is_file()]
    if missing or not libraries[corner]:
        for path in missing or ["no Liberty files for this corner"]:
            print(f"FAIL {label}/files: {path} missing")
        return False

    partitions = [f"{name} {{{netlist}}} {{{spef}}} {{{constraints[name]}}}"
                  for name, (netlist, spef) in levels.items() if name != top]
    environment = dict(os.environ,
                       FLAT_CORNER=corner,
                       FLAT_MODE=mode,
                       FLAT_TOP=top,
                       FLAT_TOP_NETLIST=levels[top][0],
                       FLAT_TOP_SPEF=levels[top][1],
                       FLAT_TOP_SDC=constraints[top],
                       FLAT_PARTITIONS=tcl_list(partitions),
                       FLAT_LIBERTY=tcl_list(libraries[corner]),
                       FLAT_REPORT=str(arguments.out / f"{corner}_{mode}.rpt"))
    if arguments.ideal_clocks:
        environment["FLAT_CLOCKS"] = "ideal"

    log = arguments.out / f"{corner}_{mode}.log"
    start = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_splash", "-threads", str(arguments.threads), "-exit", str(SCRIPT)],
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start

    verdicts = [line for line in log.read_text().splitlines() if re.match(r"(PASS|FAIL|NOTE) ", line)]
    print("\n".join(verdicts))
    passed = all(not line.startswith("FAIL") for line in verdicts)

    # A session that stopped early has no setup or hold verdict.
    finished = all(any(line.split(":")[0].endswith(f"/{check}") for line in verdicts) for check in ("setup", "hold"))
    if result.returncode != 0 and passed or not finished and passed:
        print(f"FAIL {label}/session: sta stopped with exit code {result.returncode} before its verdicts, see {log}")
        passed = False
    print(f"NOTE {label}: {seconds:.0f} s, log {log}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "NETLIST", "SPEF"))
    parser.add_argument("--libraries", required=True, help="the flow's printed SLOW_LIB_FILES and FAST_LIB_FILES")
    parser.add_argument("--view", action="append", default=[], help="CORNER=LIBERTY, a view outside the flow's lists")
    parser.add_argument("--constraints", default="flow/constraints")
    parser.add_argument("--sdc", action="append", default=[], help="LEVEL/MODE=SDC in place of the committed constraints")
    parser.add_argument("--session", action="append", choices=SESSIONS)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--ideal-clocks", action="store_true", help="placed netlists without a clock tree")
    arguments = parser.parse_args()

    levels = {name: (netlist, spef) for name, netlist, spef in arguments.level}
    if arguments.top not in levels:
        parser.error(f"no --level for the top {arguments.top}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    if not Path(arguments.libraries).is_file():
        print(f"FAIL flat/files: {arguments.libraries} missing")
        return 1
    libraries = read_libraries(arguments.libraries, arguments.view)

    results = [run_session(session, arguments, levels, libraries) for session in arguments.session or SESSIONS]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
