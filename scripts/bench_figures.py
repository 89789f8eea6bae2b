#!/usr/bin/env python3
# ============================================================================
# bench_figures.py  Latency and throughput figures of a bench run
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_RUN = ROOT / "build" / "signoff_bench"
DESIGN = ROOT / "design.json"
LIMITS = ROOT / "signoff" / "zaurak_ics.limits.toml"

# Goals of the limits file that bound the two figures
LATENCY_GOAL = "bench_max_latency_cycles"
FRAME_GOAL = "bench_frame_cycles"

FIGURE = re.compile(r"^FIGURE\s+(\w+)\s+(\S+)\s*$")


class CheckError(Exception):
    pass


def goal_limit(limits, figure):
    for goal in limits.get("goal", []):
        if goal.get("figure") == figure and "max" in goal:
            return goal["max"]
    raise CheckError(f"{LIMITS.name} has no maximum for {figure}")


def run_name_part(argument):
    # A value that is a path is named by its last component, as the sign-off
    # command names it (+cases=tests/cases_clamp gives cases=cases_clamp)
    key, equals, value = argument.lstrip("+").partition("=")
    return key + equals + value.rstrip("/").rsplit("/", 1)[-1]


def run_names(design):
    # A run is named after its plusargs, as the sign-off command names it
    names = []
    for plusargs in design["bench"]["plusargs"]:
        names.append(",".join(run_name_part(argument) for argument in plusargs.split()))
    if not names:
        raise CheckError("design.json lists no bench runs")
    return names


def stale_inputs(report):
    changed = []
    for name, digest in report.get("inputs", {}).items():
        path = ROOT / name
        if not path.exists() or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            changed.append(name)
    return changed


def read_figures(log):
    figures = {}
    for line in log.read_text(errors="replace").splitlines():
        match = FIGURE.match(line.strip())
        if match:
            try:
                value = float(match.group(2))
            except ValueError:
                raise CheckError(f"{log.name}: unreadable figure line {line.strip()!r}")
            figures.setdefault(match.group(1), []).append(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description="Check the bench's latency and throughput figures.")
    parser.add_argument("run", nargs="?", type=Path, default=DEFAULT_RUN,
                        help="output folder of a signoff run with the bench group")
    parser.add_argument("--design", type=Path, default=DESIGN,
                        help="design file whose bench runs the run holds (default: design.json)")
    args = parser.parse_args()

    try:
        limits = tomllib.loads(LIMITS.read_text())
        latency_limit = goal_limit(limits, LATENCY_GOAL)
        frame_limit = goal_limit(limits, FRAME_GOAL)
        names = run_names(json.loads(args.design.read_text()))
        workload = next((name for name in names if "workload" in name), names[0])

        report_path = args.run / "report.json"
        if not report_path.exists():
            raise CheckError(f"{report_path} is missing; run make bench first")
        report = json.loads(report_path.read_text())
        if "bench" not in report.get("checks", {}):
            raise CheckError(f"{report_path} holds no bench check")
        changed = stale_inputs(report)
        if changed:
            raise CheckError(f"the run is older than {', '.join(changed[:3])}; run make bench again")

        rows = []
        failures = []
        for name in names:
            log = args.run / "bench" / f"run.{name}.log"
            if not log.exists():
                raise CheckError(f"{log} is missing")
            figures = read_figures(log)
            if "latency_cycles" not in figures:
                raise CheckError(f"run {name} prints no latency_cycles")
            latency = max(figures["latency_cycles"])
            frame = figures.get("frame_cycles")
            if latency > latency_limit:
                failures.append(f"{name} latency {latency:g}")
            if name == workload:
                if not frame:
                    raise CheckError(f"the workload run {name} prints no frame_cycles")
                if max(frame) > frame_limit:
                    failures.append(f"{name} frame spacing {max(frame):g}")
            rows.append((name, latency, max(frame) if frame else None))

        print(f"{'run':<28} {'latency_cycles':>15} {'frame_cycles':>13}")
        for name, latency, frame in rows:
            shown = f"{frame:g}" if frame is not None else "-"
            print(f"{name:<28} {latency:>15g} {shown:>13}")

        worst = max(latency for _, latency, _ in rows)
        frame = next(frame for name, _, frame in rows if name == workload)
        figures = (f"latency_cycles at most {worst:g} over {len(rows)} runs (limit {latency_limit}), "
                   f"frame_cycles {frame:g} in {workload} (limit {frame_limit})")
        if failures:
            print(f"bench-figures FAIL: {'; '.join(failures)}; {figures}")
            return 1
        print(f"bench-figures PASS: {figures}")
        return 0
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"bench-figures FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
