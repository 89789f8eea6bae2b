#!/usr/bin/env python3
# ============================================================================
# four_state.py  Unknown-value simulation of the RTL from power-up
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "design.json"
OUT_DIR = ROOT / "build" / "ownchecks" / "four_state"
BENCH = ROOT / "tests" / "own" / "four_state_tb.sv"
SRAM_MODEL = ROOT / "tests" / "own" / "sram_standin.sv"
RUN_TIMEOUT_S = 300

# Least activity each scenario must show, so that no run passes idle
SCENARIOS = {
    "traffic":    {"transmits": 2, "reads": 8, "writes": 20},
    "host_clear": {"transmits": 2, "reads": 6, "writes": 19},
    "resets":     {"transmits": 1, "reads": 6, "writes": 19},
}

SUMMARY = re.compile(r"^SUMMARY (.*)$")
PROBLEM = re.compile(r"^(UNKNOWN|FAIL|ERROR|VVP ERROR)\b|\$error|Assertion", re.IGNORECASE)


class CheckError(Exception):
    pass


def rtl_files(rtl_dir):
    files = [ROOT / name for name in json.loads(DESIGN.read_text())["files"]]
    if rtl_dir:
        files = [rtl_dir / path.name for path in files]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise CheckError(f"RTL files missing: {', '.join(missing)}")
    return files


def compile_bench(files, out_dir, kit_verilog):
    image = out_dir / "four_state.vvp"
    log = out_dir / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "four_state_tb", "-o", str(image),
               "-l", str(kit_verilog / "primitives.v"), "-l", str(kit_verilog / "sky130_fd_sc_hd.v"),
               str(SRAM_MODEL)] + [str(path) for path in files] + [str(BENCH)]
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=300)
    if result.returncode != 0:
        raise CheckError(f"iverilog failed, see {log}")
    return image


def run_scenario(image, scenario, out_dir):
    log = out_dir / f"{scenario}.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["vvp", "-n", str(image), f"+scenario={scenario}"], stdout=handle,
                                    stderr=subprocess.STDOUT, cwd=ROOT, timeout=RUN_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return scenario, None, [f"ran past {RUN_TIMEOUT_S} s"]
    problems = []
    summary = None
    for line in log.read_text(errors="replace").splitlines():
        match = SUMMARY.match(line)
        if match:
            summary = dict(field.split("=", 1) for field in match.group(1).split())
        elif PROBLEM.search(line):
            problems.append(line.strip())
    if result.returncode != 0:
        problems.append(f"vvp exited with {result.returncode}")
    if summary is None:
        problems.append("no summary line")
    return scenario, summary, problems


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation: no control output unknown after reset.")
    parser.add_argument("--rtl", type=Path, help="folder holding the RTL files of design.json (default: as listed)")
    parser.add_argument("--out", type=Path, default=OUT_DIR)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    try:
        for tool in ("iverilog", "vvp"):
            if not shutil.which(tool):
                raise CheckError(f"{tool} not found")
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise CheckError("PDK_ROOT is not set")
        kit_verilog = Path(pdk_root) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
        for path in (kit_verilog / "primitives.v", kit_verilog / "sky130_fd_sc_hd.v", BENCH, SRAM_MODEL):
            if not path.exists():
                raise CheckError(f"{path} is missing")

        args.out.mkdir(parents=True, exist_ok=True)
        image = compile_bench(rtl_files(args.rtl), args.out, kit_verilog)
        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 3))) as pool:
            results = list(pool.map(lambda name: run_scenario(image, name, args.out), SCENARIOS))

        failures = []
        totals = {"core_cycles": 0, "port_cycles": 0, "transmits": 0, "reads": 0, "writes": 0, "unknowns": 0}
        for scenario, summary, problems in results:
            for problem in problems[:3]:
                print(f"{scenario}: {problem}")
            if problems:
                failures.append(f"{scenario} ({len(problems)} problems)")
            if summary is None:
                continue
            counts = {key: int(value) for key, value in summary.items() if value.isdigit()}
            for key in totals:
                totals[key] += counts.get(key, 0)
            if counts.get("unknowns", 1) != 0 and not problems:
                failures.append(f"{scenario} (unknown values)")
            if counts.get("transmits_checked") != counts.get("transmits"):
                failures.append(f"{scenario} (a transmit strobe before the checks began)")
            short = [key for key, least in SCENARIOS[scenario].items() if counts.get(key, 0) < least]
            if short:
                failures.append(f"{scenario} (too little {', '.join(short)})")
            print(f"{scenario}: {counts.get('core_cycles', 0)} core and {counts.get('port_cycles', 0)} port cycles "
                  f"checked, {counts.get('transmits', 0)} transmits, {counts.get('reads', 0)} reads, "
                  f"{counts.get('writes', 0)} writes, {counts.get('unknowns', 0)} unknown values")

        figures = (f"{len(SCENARIOS)} scenarios, {totals['core_cycles']} core and {totals['port_cycles']} port cycles, "
                   f"{totals['transmits']} transmits, {totals['reads']} reads, {totals['writes']} writes, "
                   f"{totals['unknowns']} unknown values")
        if failures:
            print(f"four-state FAIL: {'; '.join(failures)}; {figures}")
            return 1
        print(f"four-state PASS: {figures}")
        return 0
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"four-state FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
