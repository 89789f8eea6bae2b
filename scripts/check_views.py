#!/usr/bin/env python3
# ============================================================================
# check_views.py  Hand-off views against the routed level
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "zaurak_ics"
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit"]
SESSION_TIMEOUT_S = 3600

# Ports whose timing is compared, with the clock of their model arcs
INPUTS = [
    ("rx_valid", "clk"), ("rx_i[0]", "clk"), ("rx_i[47]", "clk"), ("rx_q[23]", "clk"),
    ("reg_req", "reg_clk"), ("reg_we", "reg_clk"), ("reg_addr[0]", "reg_clk"), ("reg_wdata[15]", "reg_clk"),
]
OUTPUTS = [
    ("tx_valid", "clk"), ("tx_i[0]", "clk"), ("tx_i[63]", "clk"), ("tx_q[31]", "clk"),
    ("reg_ack", "reg_clk"), ("reg_rdata[0]", "reg_clk"), ("reg_rdata[15]", "reg_clk"),
]

# The model's setup is the same sum of the same delays as the level's own,
# so only its five decimals separate them. Its clock-to-output table is
# indexed by the whole load on the port driver, so read at the boundary's
# load it leaves out the level's own wire to the pin (about 2 fF, 4 to 7 ps
# at the slow corner).
SETUP_TOLERANCE_NS = 0.001
OUTPUT_TOLERANCE_NS = 0.010


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def read_lef(path, dbu):
    lines = Path(path).read_text().splitlines()
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        where = f"{path}:{number}"
        if section == "obs":
            if key == "END":
                section = None
            continue
        if pin is None:
            if key == "MACRO":
                if macro is not None:
                    raise CheckError(f"{where}: a second macro {words[1]}")
                macro = words[1]
            elif key == "SIZE":
                size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif key == "OBS":
                section = "obs"
            elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN",
                         "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            elif key == "END":
                continue
            else:
                raise CheckError(f"{where}: unread statement {raw.strip()}")
            continue
        if key == "DIRECTION":
            pin["direction"] = words[1]
        elif key == "USE":
            pin["use"] = words[1]
        elif key in ("SHAPE",) or key.startswith("ANTENNA"):
            continue
        elif key == "PORT":
            layer = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if values[0] == "MASK":
                values = values[2:]
            if layer is None or len(values) != 4:
                raise CheckError(f"{where}: a rectangle without a layer or four coordinates")
            x1, y1, x2, y2 = (round(float(value) * dbu) for value in values)
            pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif key == "END" and len(words) == 1:
            layer = None
        elif key == "END" and words[1] == pin["name"]:
            if pin["name"] in pins:
                raise CheckError(f"{where}: pin {pin['name']} given twice")
            pins[pin["name"]] = pin
            pin = None
        else:
            raise CheckError(f"{where}: unread pin statement {raw.strip()}")
    if pin is not None:
        raise CheckError(f"{path}: pin {pin['name']} not ended")
    if macro != TOP or size is None:
        raise CheckError(f"{path}: no macro {TOP} with a size")
    return size, pins


# ----------------------------------------------------------------------------
# DEF of the routed level
# ----------------------------------------------------------------------------

def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


def read_def(path):
    dbu = None
    die = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise CheckError(f"{path}: the die is not a rectangle ({line.strip()})")
                die = tuple(points)
            elif line.startswith("PINS "):
                break
        else:
            raise CheckError(f"{path}: no PINS section")
        text = []
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            raise CheckError(f"{path}: PINS section not ended")
    if dbu is None or die is None:
        raise CheckError(f"{path}: no units or die area before the pins")

    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unread pin entry {entry.strip()[:80]}")
        pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
        ports = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise CheckError(f"{path}: pin {pin['name']}: unread word {words[index]}")
            key = words[index + 1]
            if key == "NET":
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[index + 2]
                index += 3
            elif key == "PORT":
                ports.append({"layers": [], "place": None})
                index += 2
            elif key == "LAYER":
                if not ports:
                    ports.append({"layers": [], "place": None})
                numbers = words[index + 3:index + 11]
                if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                    raise CheckError(f"{path}: pin {pin['name']}: unread layer shape")
                ports[-1]["layers"].append((words[index + 2], int(numbers[1]), int(numbers[2]),
                                            int(numbers[5]), int(numbers[6])))
                index += 11
            elif key in ("PLACED", "FIXED", "COVER"):
                ports[-1]["place"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            else:
                raise CheckError(f"{path}: pin {pin['name']}: unsupported {key}")
        for port in ports:
            if port["place"] is None:
                raise CheckError(f"{path}: pin {pin['name']} has a port that is not placed")
            x0, y0, orient = port["place"]
            for layer, x1, y1, x2, y2 in port["layers"]:
                ax, ay = transform(orient, x1, y1)
                bx, by = transform(orient, x2, y2)
                pin["shapes"].append((layer, x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by)))
        if pin["name"] in pins:
            raise CheckError(f"{path}: pin {pin['name']} given twice")
        pins[pin["name"]] = pin
    return dbu, die, pins


def overlaps(first, second):
    return (first[0] == second[0] and first[1] < second[3] and second[1] < first[3]
            and first[2] < second[4] and second[2] < first[4])


def compare_geometry(lef_path, def_path, results):
    dbu, die, layout_pins = read_def(def_path)
    size, lef_pins = read_lef(lef_path, dbu)
    width, height = die[2] - die[0], die[3] - die[1]
    results.append((size == (width, height),
                    f"LEF size {size[0] / dbu} x {size[1] / dbu} um against the die {width / dbu} x {height / dbu} um"))

    missing_in_layout = sorted(set(lef_pins) - set(layout_pins))
    missing_in_lef = sorted(set(layout_pins) - set(lef_pins))
    results.append((not missing_in_layout, f"every LEF pin in the layout, {len(missing_in_layout)} missing {missing_in_layout[:5]}"))
    results.append((not missing_in_lef, f"every layout pin in the LEF, {len(missing_in_lef)} missing {missing_in_lef[:5]}"))

    wrong = []
    shapes = 0
    for name in sorted(set(lef_pins) & set(layout_pins)):
        lef_pin, layout_pin = lef_pins[name], layout_pins[name]
        if (lef_pin["direction"], lef_pin["use"]) != (layout_pin["direction"], layout_pin["use"]):
            wrong.append(f"{name} is {lef_pin['direction']} {lef_pin['use']} in the LEF, "
                         f"{layout_pin['direction']} {layout_pin['use']} in the layout")
        if not lef_pin["shapes"] or not layout_pin["shapes"]:
            wrong.append(f"{name} has no shape in the {'LEF' if not lef_pin['shapes'] else 'layout'}")
        for shape in lef_pin["shapes"]:
            shapes += 1
            if not any(overlaps(shape, other) for other in layout_pin["shapes"]):
                wrong.append(f"{name} LEF {shape[0]} {[value / dbu for value in shape[1:]]} overlaps no layout shape on its layer")
        for shape in layout_pin["shapes"]:
            if not any(overlaps(shape, other) for other in lef_pin["shapes"]):
                wrong.append(f"{name} layout {shape[0]} {[value / dbu for value in shape[1:]]} overlaps no LEF shape on its layer")
    results.append((not wrong, f"{len(lef_pins)} pins, {shapes} LEF shapes: layer, overlap, direction and use agree"
                               + "".join(f"\n      {line}" for line in wrong[:10])
                               + (f"\n      and {len(wrong) - 10} more" if len(wrong) > 10 else "")))


# ----------------------------------------------------------------------------
# Liberty model against the level's own timing
# ----------------------------------------------------------------------------

def read_liberty(path):
    """Timing groups of each pin: related pin, type and the values or table
    of each constraint and delay."""
    text = Path(path).read_text()
    pins = {}
    for match in re.finditer(r'\n    pin\("?([^")]+)"?\)\s*\{', text):
        name = match.group(1)
        depth, index = 1, match.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[match.end():index]
        groups = []
        for group in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{(.*?)\}", group, re.S):
                index_1 = re.search(r'index_1\("([^"]*)"\)', table.group(3))
                values = re.search(r'values\("([^"]*)"\)', table.group(3))
                if values is None:
                    raise CheckError(f"{path}: pin {name}: table {table.group(1)} without values")
                tables[table.group(1)] = (
                    [float(value) for value in index_1.group(1).split(",")] if index_1 else None,
                    [float(value) for value in values.group(1).split(",")])
            groups.append({"related": related.group(1) if related else None,
                           "type": kind.group(1) if kind else None, "tables": tables})
        pins[name] = groups
    if not pins:
        raise CheckError(f"{path}: no pins read")
    return pins


def lookup(table, load):
    index, values = table
    if index is None:
        return values[0]
    if not index[0] <= load <= index[-1]:
        raise CheckError(f"load {load} pF outside the table {index[0]} to {index[-1]}")
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return first + (second - first) * (load - low) / (high - low)
    raise CheckError(f"no table entry for load {load} pF")


def model_value(groups, clock, kind, table):
    found = [group for group in groups if group["related"] == clock and group["type"] == kind]
    if len(found) != 1 or table not in found[0]["tables"]:
        return None
    return found[0]["tables"][table]


def output_load():
    text = (ROOT / "constraints" / "boundary.sdc").read_text()
    match = re.search(r"^set_load\s+([0-9.]+)\s+\[all_outputs\]", text, re.M)
    if not match:
        raise CheckError("constraints/boundary.sdc sets no load on the outputs")
    return float(match.group(1))


def own_timing(database, spef, sram_dir, corner, log_path):
    environment = {
        "VIEWS_DB": str(database), "VIEWS_SPEF": str(spef), "VIEWS_SRAM_DIR": str(sram_dir),
        "VIEWS_CORNER": corner,
        "VIEWS_INPUTS": " ".join(f"{{{port}}} {clock}" for port, clock in INPUTS),
        "VIEWS_OUTPUTS": " ".join(f"{{{port}}} {clock}" for port, clock in OUTPUTS),
    }
    with open(log_path, "w") as log:
        status = subprocess.run(OPENROAD + ["scripts/views_timing.tcl"], cwd=ROOT, stdout=log,
                                stderr=subprocess.STDOUT, env={**os.environ, **environment},
                                timeout=SESSION_TIMEOUT_S).returncode
    text = Path(log_path).read_text()
    if status != 0:
        raise CheckError(f"the timing session failed ({status}), see {log_path}: {text.strip().splitlines()[-1:]}")
    own = {}
    for match in re.finditer(r"^OWN (setup|output) (\S+) (\S+) (rise|fall) (\S+)", text, re.M):
        kind, port, clock, edge, value = match.groups()
        own[(kind, port, clock, edge)] = None if value == "none" else float(value)
    expected = 2 * (len(INPUTS) + len(OUTPUTS))
    if len(own) != expected:
        raise CheckError(f"the timing session gave {len(own)} of {expected} figures, see {log_path}")
    return own


def compare_timing(lib_path, own, load, results):
    model = read_liberty(lib_path)
    for kind, ports, tolerance in (("setup", INPUTS, SETUP_TOLERANCE_NS), ("output", OUTPUTS, OUTPUT_TOLERANCE_NS)):
        for port, clock in ports:
            for edge in ("rise", "fall"):
                if kind == "setup":
                    table = model_value(model.get(port, []), clock, "setup_rising", f"{edge}_constraint")
                    label = f"setup {port:14s} {edge} to {clock}"
                else:
                    table = model_value(model.get(port, []), clock, "rising_edge", f"cell_{edge}")
                    label = f"{clock} to {port:14s} {edge} at {load * 1000:.0f} fF"
                level = own[(kind, port, clock, edge)]
                if table is None or level is None:
                    results.append((False, f"{label}: model {'none' if table is None else 'given'}, "
                                           f"level {'none' if level is None else 'given'}"))
                    continue
                value = lookup(table, load)
                difference = value - level
                results.append((abs(difference) <= tolerance,
                                f"{label}: model {value:8.4f} ns, level {level:8.4f} ns, "
                                f"difference {difference * 1000:+6.1f} ps (at most {tolerance * 1000:.0f})"))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off LEF and Liberty against the routed level")
    parser.add_argument("--flow", default="build/flow", help="flow folder with 6_final.odb, .def and views/")
    parser.add_argument("--handoff", help="hand-off folder, default FLOW/handoff")
    parser.add_argument("--lef", help="abstract to check, default HANDOFF/zaurak_ics.lef")
    parser.add_argument("--lib", help="timing model to check, default the corner's in HANDOFF")
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--out", default="build/ownchecks/views")
    args = parser.parse_args()

    flow = ROOT / args.flow
    handoff = ROOT / (args.handoff or f"{args.flow}/handoff")
    lef = ROOT / (args.lef or handoff / f"{TOP}.lef")
    lib = ROOT / (args.lib or handoff / f"{TOP}_{args.corner}.lib")
    spef = handoff / f"{TOP}_{args.corner}.spef"
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)

    results = []
    try:
        for path in (flow / "6_final.def", flow / "6_final.odb", lef, lib, spef):
            if not path.is_file():
                raise CheckError(f"missing {path}")
        print(f"views: {os.path.relpath(lef, ROOT)} and {os.path.relpath(lib, ROOT)}")
        print(f"level: {os.path.relpath(flow / '6_final.def', ROOT)}, 6_final.odb with {spef.name}")
        compare_geometry(lef, flow / "6_final.def", results)
        load = output_load()
        own = own_timing(flow / "6_final.odb", spef, flow / "views", args.corner, out / f"timing_{args.corner}.log")
        compare_timing(lib, own, load, results)
    except (CheckError, OSError, ValueError, IndexError, KeyError, subprocess.TimeoutExpired) as error:
        results.append((False, f"check could not finish: {error}"))

    for ok, text in results:
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
    print(f"compared: LEF size and pins against the layout's die and pins; setup (rise, fall) of "
          f"{len(INPUTS)} inputs and clock to output (rise, fall) of {len(OUTPUTS)} outputs at {args.corner}")
    print("not compared: hold arcs, clock tree paths, transitions and pin capacitances of the model; "
          "the other ports and corners; the LEF's obstructions; GDS, netlist, SDC and SPEF against the level")
    failed = sum(1 for ok, _ in results if not ok)
    print(f"views check: {'FAIL' if failed else 'PASS'}, {len(results) - failed} of {len(results)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
