#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Shift simulation through every scan chain
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_DIR = ROOT / "build" / "flow"
OUT_DIR = ROOT / "build" / "ownchecks" / "scan_shift"
BENCH = ROOT / "tests" / "own" / "scan_shift_tb.sv"
SRAM_MODEL = ROOT / "tests" / "own" / "sram_standin.sv"

TOP = "zaurak_ics"
CHAIN_CLOCKS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "clk", 6: "clk", 7: "reg_clk"}
SCAN_ENABLE = "scan_en"
RESET_PORTS = {"rst_n", "reg_rst_n"}
EXTRA_CYCLES = 64
SIM_TIMEOUT_S = 1800

# Cells the chains and clocks may pass through
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
LATCH = re.compile(r"__dlx\w+_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
RAW_FLOP = re.compile(r"__(df\w+|edf\w+)_\d+$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist choice
# ----------------------------------------------------------------------------

def stage_key(path):
    match = re.match(r"(\d+)_(\d+)?", path.name)
    if not match:
        return None
    return (int(match.group(1)), int(match.group(2) or 0))


def latest_netlist():
    """The last stage after stitching; a Verilog file wins over a database of
    the same stage that is not newer."""
    candidates = []
    for path in list(FLOW_DIR.glob("*.odb")) + list(FLOW_DIR.glob("*.v")):
        key = stage_key(path)
        if key and key >= (3, 1):
            candidates.append((key, path.suffix == ".v", path.stat().st_mtime, path))
    if not candidates:
        raise CheckError(f"no stitched netlist or database in {FLOW_DIR} (global placement or later)")
    candidates.sort(key=lambda entry: (entry[0], entry[1]))
    best_key = candidates[-1][0]
    same_stage = [entry for entry in candidates if entry[0] == best_key]
    verilog = [entry for entry in same_stage if entry[1]]
    database = [entry for entry in same_stage if not entry[1]]
    if verilog and (not database or verilog[0][2] >= database[0][2]):
        return verilog[0][3]
    return database[0][3]


def export_verilog(database, out_dir):
    openroad = shutil.which("openroad")
    if not openroad:
        raise CheckError("openroad not found, so the database cannot be written as Verilog")
    netlist = out_dir / (database.stem + ".v")
    if netlist.exists() and netlist.stat().st_mtime >= database.stat().st_mtime:
        return netlist
    script = out_dir / "write_verilog.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    log = out_dir / "write_verilog.log"
    with open(log, "w") as handle:
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=600)
    if result.returncode != 0 or not netlist.exists():
        if netlist.exists():
            netlist.unlink()
        raise CheckError(f"openroad could not write {netlist.name}, see {log}")
    return netlist


# ----------------------------------------------------------------------------
# Pin directions from the kit's Liberty
# ----------------------------------------------------------------------------

def liberty_outputs(paths):
    outputs = defaultdict(set)
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"netlist: cannot read at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)

    def connect(self, net, instance, pin, is_output):
        if net is None:
            return
        if is_output:
            if net in self.drivers:
                raise CheckError(f"netlist: net {net} has two drivers")
            self.drivers[net] = (instance, pin)
        else:
            self.loads[net].append((instance, pin))


def read_netlist(path, outputs):
    items = tokens(path.read_text())
    netlist = Netlist()
    index = 0

    def expect(value):
        nonlocal index
        if items[index][1] != value:
            raise CheckError(f"netlist: expected {value!r}, found {items[index][1]!r}")
        index += 1

    def net_reference():
        # One net: a name, with a bit select for a bus
        nonlocal index
        kind, value = items[index]
        index += 1
        if kind == "number":
            return None
        if kind != "name":
            raise CheckError(f"netlist: unexpected {value!r} in a connection")
        if items[index][1] == "[":
            bit = items[index + 1][1]
            expect_index = index + 2
            if items[expect_index][1] != "]":
                raise CheckError(f"netlist: part select on {value} is not taken")
            index = expect_index + 1
            return f"{value}[{bit}]"
        return value

    # Header
    while items[index][1] != "module":
        index += 1
    index += 1
    name = items[index][1]
    if name != TOP:
        raise CheckError(f"netlist: the top module is {name}, not {TOP}")
    while items[index][1] != ";":
        index += 1
    index += 1
    buses = {}

    while index < len(items):
        kind, value = items[index]
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            direction = value
            index += 1
            width = None
            if items[index][1] == "[":
                high = int(items[index + 1][1])
                low = int(items[index + 3][1])
                width = (high, low)
                index += 5
            while True:
                signal = items[index][1]
                index += 1
                if direction != "wire":
                    netlist.ports[signal] = (direction, width)
                if width:
                    buses[signal] = width
                if items[index][1] == ",":
                    index += 1
                    continue
                expect(";")
                break
            continue
        if value == "assign":
            raise CheckError("netlist: assign statements are not traced")

        # Instance
        cell = value
        instance = items[index + 1][1]
        index += 2
        expect("(")
        pins = {}
        while items[index][1] != ")":
            expect(".")
            pin = items[index][1]
            index += 1
            expect("(")
            if items[index][1] == "{":
                index += 1
                bits = []
                while items[index][1] != "}":
                    bits.append(net_reference())
                    if items[index][1] == ",":
                        index += 1
                index += 1
                for position, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = (pin, net)
            elif items[index][1] == ")":
                pass
            else:
                pins[pin] = (pin, net_reference())
            expect(")")
            if items[index][1] == ",":
                index += 1
        expect(")")
        expect(";")
        netlist.instances[instance] = (cell, {pin: net for pin, (_, net) in pins.items()})
        for pin, (base, net) in pins.items():
            netlist.connect(net, instance, pin, base in outputs.get(cell, ()))

    # Ports as drivers and loads of their own nets
    for port, (direction, width) in netlist.ports.items():
        bits = [port] if not width else [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)]
        for bit in bits:
            if direction == "input":
                netlist.drivers.setdefault(bit, ("<port>", bit))
            else:
                netlist.loads[bit].append(("<port>", bit))
    return netlist


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def is_scan_flop(netlist, instance):
    cell, pins = netlist.instances[instance]
    return "SCD" in pins and "SCE" in pins and not CLOCK_GATE.search(cell)


def trace_back(netlist, net, through_gates):
    """The port that drives a net through buffers and inverters (and clock
    gates when asked), with the number of inversions."""
    inversions = 0
    path = []
    for _ in range(256):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, inversions, path + [f"undriven net {net}"]
        instance, pin = driver
        if instance == "<port>":
            return pin, inversions, path
        cell, pins = netlist.instances[instance]
        path.append(f"{instance} ({cell})")
        if BUFFER.search(cell):
            net = pins.get("A")
        elif INVERTER.search(cell):
            net = pins.get("A")
            inversions += 1
        elif through_gates and CLOCK_GATE.search(cell):
            net = pins.get("CLK")
        else:
            return None, inversions, path
    return None, inversions, path + ["too deep"]


def trace_forward(netlist, net):
    """Scan inputs and scan output ports that a net reaches through buffers,
    inverters and lockup latches."""
    reached = []
    latches = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for instance, pin in netlist.loads.get(current, ()):
            if instance == "<port>":
                reached.append(("port", pin, inversions))
                continue
            cell, pins = netlist.instances[instance]
            if pin == "SCD" and is_scan_flop(netlist, instance):
                reached.append(("flop", instance, inversions))
            elif pin == "A" and BUFFER.search(cell):
                pending.append((pins.get("X"), inversions))
            elif pin == "A" and INVERTER.search(cell):
                pending.append((pins.get("Y"), inversions + 1))
            elif pin == "D" and LATCH.search(cell):
                latches.append(instance)
                pending.append((pins.get("Q"), inversions))
    return reached, latches


def trace_chains(netlist):
    chains = {}
    placed = set()
    for chain, expected_clock in CHAIN_CLOCKS.items():
        input_port = f"scan_in[{chain}]"
        output_port = f"scan_out[{chain}]"
        if input_port not in netlist.drivers or output_port not in netlist.loads:
            raise CheckError(f"chain {chain}: port {input_port} or {output_port} is missing")
        members = []
        latches = []
        clocks = set()
        inversions = 0
        net = input_port
        while True:
            reached, passed = trace_forward(netlist, net)
            latches += passed
            ends = [entry for entry in reached if entry[0] == "flop" or entry[1] == output_port]
            if len(ends) != 1:
                where = members[-1] if members else input_port
                found = ", ".join(entry[1] for entry in ends) or "nothing"
                raise CheckError(f"chain {chain}: after {where} the scan path reaches {found}")
            kind, target, parity = ends[0]
            inversions += parity
            if kind == "port":
                break
            if target in placed:
                raise CheckError(f"chain {chain}: {target} is reached twice")
            placed.add(target)
            members.append(target)
            cell, pins = netlist.instances[target]

            # Clock, scan enable and asynchronous controls of the member
            clock, clock_inversions, path = trace_back(netlist, pins.get("CLK"), True)
            if clock is None:
                raise CheckError(f"chain {chain}: no clock port reaches {target}: {' <- '.join(path)}")
            clocks.add((clock, clock_inversions % 2))
            enable, enable_inversions, path = trace_back(netlist, pins.get("SCE"), False)
            if enable != SCAN_ENABLE or enable_inversions % 2:
                raise CheckError(f"chain {chain}: SCE of {target} does not follow {SCAN_ENABLE}: {' <- '.join(path)}")
            for control in ("RESET_B", "SET_B"):
                if control in pins:
                    source, control_inversions, path = trace_back(netlist, pins[control], False)
                    if source not in RESET_PORTS or control_inversions % 2:
                        raise CheckError(f"chain {chain}: {control} of {target} is not held by a reset port in shift: {' <- '.join(path)}")
            net = pins.get("Q")
            if net is None:
                raise CheckError(f"chain {chain}: {target} has no Q net")

        if not members:
            raise CheckError(f"chain {chain}: no flop between {input_port} and {output_port}")
        if len(clocks) != 1:
            names = ", ".join(sorted(f"{'inverted ' if edge else ''}{port}" for port, edge in clocks))
            raise CheckError(f"chain {chain}: its flops run on {names}")
        clock, falling = clocks.pop()
        if clock != expected_clock or falling:
            raise CheckError(f"chain {chain}: runs on {'inverted ' if falling else ''}{clock}, not {expected_clock}")
        chains[chain] = {"members": members, "clock": clock, "latches": latches, "inverted": inversions % 2}

    # Full scan: every flop of the netlist sits in a chain
    outside = [instance for instance, (cell, pins) in netlist.instances.items()
               if (is_scan_flop(netlist, instance) or RAW_FLOP.search(cell)) and instance not in placed]
    if outside:
        raise CheckError(f"{len(outside)} flops are in no chain, first {outside[0]}")
    return chains


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(netlist_path, chains, out_dir, kit_verilog):
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} not found")
    cycles = max(len(chain["members"]) for chain in chains.values()) + EXTRA_CYCLES
    on_reg_clk = sum(1 << chain for chain, entry in chains.items() if entry["clock"] == "reg_clk")
    image = out_dir / "scan_shift.vvp"
    compile_log = out_dir / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
               "-s", "scan_shift_tb", "-o", str(image),
               f"-Pscan_shift_tb.CYCLES={cycles}", f"-Pscan_shift_tb.ON_REG_CLK={on_reg_clk}",
               "-l", str(kit_verilog / "primitives.v"), "-l", str(kit_verilog / "sky130_fd_sc_hd.v"),
               str(SRAM_MODEL), str(netlist_path), str(BENCH)]
    with open(compile_log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=600)
    if result.returncode != 0:
        raise CheckError(f"iverilog failed, see {compile_log}")

    run_log = out_dir / "run.log"
    with open(run_log, "w") as handle:
        try:
            result = subprocess.run(["vvp", "-n", str(image)], stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=SIM_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation ran past {SIM_TIMEOUT_S} s, see {run_log}")
    if result.returncode != 0:
        raise CheckError(f"vvp failed, see {run_log}")

    sent = {}
    seen = {}
    done = None
    for line in run_log.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in ("SENT", "SEEN"):
            bits = fields[2][::-1]
            (sent if fields[0] == "SENT" else seen)[int(fields[1])] = bits
        elif len(fields) == 2 and fields[0] == "DONE":
            done = int(fields[1])
    if done != cycles or set(sent) != set(chains) or set(seen) != set(chains):
        raise CheckError(f"the simulation record in {run_log} is incomplete")
    return cycles, sent, seen


def measured_delay(sent, seen, inverted):
    """The one delay at which the scan output repeats the input, or None."""
    flip = {"0": "1", "1": "0"}
    for delay in range(len(sent) - EXTRA_CYCLES // 2 + 1):
        if all(seen[cycle] == (flip.get(sent[cycle - delay]) if inverted else sent[cycle - delay])
               for cycle in range(delay, len(sent))):
            return delay
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain.")
    parser.add_argument("netlist", nargs="?", type=Path,
                        help="netlist (.v) or database (.odb); default the last stitched stage in build/flow")
    parser.add_argument("--out", type=Path, default=OUT_DIR)
    args = parser.parse_args()

    try:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise CheckError("PDK_ROOT is not set")
        kit = Path(pdk_root) / "sky130A" / "libs.ref"
        kit_verilog = kit / "sky130_fd_sc_hd" / "verilog"
        liberty = [kit / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib",
                   kit / "sky130_sram_macros" / "lib" / "sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"]
        for path in liberty + [kit_verilog / "primitives.v", kit_verilog / "sky130_fd_sc_hd.v", BENCH, SRAM_MODEL]:
            if not path.exists():
                raise CheckError(f"{path} is missing")

        args.out.mkdir(parents=True, exist_ok=True)
        source = Path(os.path.abspath(args.netlist)) if args.netlist else latest_netlist()
        if not source.exists():
            raise CheckError(f"{source} does not exist")
        netlist_path = export_verilog(source, args.out) if source.suffix == ".odb" else source
        print(f"netlist {os.path.relpath(source, ROOT)}")

        netlist = read_netlist(netlist_path, liberty_outputs(liberty))
        chains = trace_chains(netlist)
        cycles, sent, seen = simulate(netlist_path, chains, args.out, kit_verilog)

        failures = []
        for chain, entry in sorted(chains.items()):
            length = len(entry["members"])
            delay = measured_delay(sent[chain], seen[chain], entry["inverted"])
            verdict = "ok" if delay == length else "FAIL"
            note = f", {len(entry['latches'])} lockup latches" if entry["latches"] else ""
            note += ", inverted" if entry["inverted"] else ""
            shown = delay if delay is not None else "no delay matches"
            print(f"chain {chain}  {entry['clock']:<8} {length:5d} flops  shift delay {shown}{note}  {verdict}")
            if delay != length:
                failures.append(chain)
        total = sum(len(entry["members"]) for entry in chains.values())
        if failures:
            raise CheckError(f"chains {', '.join(map(str, failures))} do not shift their length "
                             f"({len(chains)} chains, {total} flops, {cycles} cycles)")
        print(f"scan-shift PASS: {len(chains)} chains, {total} flops, every chain shifts {cycles} "
              f"pseudo-random bits with a delay of exactly its length")
        return 0
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"scan-shift FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
