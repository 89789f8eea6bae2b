#!/usr/bin/env python3
# ============================================================================
# eco_splice.py  ECO nets and diodes spliced into the patched DEF
# ============================================================================

import argparse
import re
import sys


def read_sections(path):
    """DEF lines, with the entries of COMPONENTS and NETS by name."""
    with open(path) as handle:
        lines = handle.readlines()
    sections = {}
    index = 0
    while index < len(lines):
        match = re.match(r"^(VIAS|COMPONENTS|NETS) (\d+) ;", lines[index])
        if not match:
            index += 1
            continue
        section = match.group(1)
        start = index
        entries = {}
        order = []
        index += 1
        current = None
        while not lines[index].startswith("END " + section):
            line = lines[index]
            entry = re.match(r"^\s*- (\S+)", line)
            if entry and current is None:
                current = entry.group(1)
                entries[current] = [line]
                order.append(current)
            elif current is not None:
                entries[current].append(line)
            else:
                sys.exit("eco_splice: unexpected line %d in %s: %s" % (index + 1, path, line.strip()))
            if line.rstrip().endswith(";"):
                current = None
            index += 1
        sections[section] = (start, index, entries, order)
        index += 1
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            sys.exit("eco_splice: no %s section in %s" % (section, path))
    return lines, sections


def main():
    parser = argparse.ArgumentParser(description="Splice routed ECO nets into a DEF")
    parser.add_argument("--patched", required=True, help="DEF of the placed ECO, base wiring in place")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route, other nets special")
    parser.add_argument("--nets", required=True, help="list of the ECO's nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {line.strip() for line in handle if line.strip()}

    lines, sections = read_sections(args.patched)
    _, routed_sections = read_sections(args.routed)

    # Supply nets are special and keep their own wiring
    wanted = {name for name in wanted if name in sections["NETS"][2]}

    # The scratch route lists its held nets in NETS as well, with their
    # connections alone, so only the ECO's nets are taken from it
    _, _, routed_nets, _ = routed_sections["NETS"]
    missing = sorted(wanted - set(routed_nets))
    if missing:
        sys.exit("eco_splice: the route lacks %d of the ECO's nets, first: %s" % (len(missing), missing[0]))

    start, end, nets, order = sections["NETS"]
    for name in sorted(wanted):
        nets[name] = routed_nets[name]
    routed_nets = wanted

    # Vias that the router made for the ECO's nets
    via_added = []
    if "VIAS" in routed_sections:
        _, _, routed_vias, routed_via_order = routed_sections["VIAS"]
        if "VIAS" not in sections:
            sys.exit("eco_splice: the patched DEF has no VIAS section")
        via_start, via_end, vias, via_order = sections["VIAS"]
        for name in routed_via_order:
            if name not in vias:
                vias[name] = routed_vias[name]
                via_order.append(name)
                via_added.append(name)
            elif vias[name] != routed_vias[name]:
                sys.exit("eco_splice: via %s differs between the two DEFs" % name)

    component_start, component_end, components, component_order = sections["COMPONENTS"]
    _, _, routed_components, routed_order = routed_sections["COMPONENTS"]
    added = [name for name in routed_order if name not in components]
    for name in added:
        components[name] = routed_components[name]
    component_order = component_order + added

    if "VIAS" in sections:
        via_start, via_end, vias, via_order = sections["VIAS"]
        output = lines[:via_start]
        output.append("VIAS %d ;\n" % len(via_order))
        for name in via_order:
            output.extend(vias[name])
        output.extend(lines[via_end:component_start])
    else:
        output = lines[:component_start]
    output.append("COMPONENTS %d ;\n" % len(component_order))
    for name in component_order:
        output.extend(components[name])
    output.extend(lines[component_end:start])
    output.append("NETS %d ;\n" % len(order))
    for name in order:
        output.extend(nets[name])
    output.extend(lines[end:])
    with open(args.out, "w") as handle:
        handle.writelines(output)
    print("eco_splice: %d nets, %d new cells and %d new vias taken from the route"
          % (len(routed_nets), len(added), len(via_added)))


if __name__ == "__main__":
    main()
