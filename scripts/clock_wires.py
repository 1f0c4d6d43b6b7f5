#!/usr/bin/env python3
"""Compare the wires and vias of every clock net between the base and the ECO revision."""
import argparse
import re
import sys


def read_def(path):
    components = set()
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END":
                if words[1:2] != [section]:
                    raise SystemExit(f"{path}: unexpected END in {section}: {line.strip()}")
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    components.add(words[1])
                continue
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                match = re.match(r"-\s+(\S+)\s+(.*);$", text)
                if not match:
                    raise SystemExit(f"{path}: net not parsed: {text[:200]}")
                name, body = match.groups()
                head, _, rest = body.partition("+")
                pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
                options = [" ".join(option.split()) for option in re.split(r"(?:^|\s)\+\s", "+ " + rest)]
                options = [option for option in options if option]
                use = next((option.split()[1] for option in options if option.startswith("USE ")), "SIGNAL")
                wires = " + ".join(option for option in options if not option.startswith("USE "))
                nets[name] = (use, pins, wires)
    if not components or not nets:
        raise SystemExit(f"{path}: no COMPONENTS or NETS section read")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()
    base_components, base_nets = read_def(args.base)
    eco_components, eco_nets = read_def(args.eco)
    new_cells = eco_components - base_components
    base_clocks = {name for name, net in base_nets.items() if net[0] == "CLOCK"}
    eco_clocks = {name for name, net in eco_nets.items() if net[0] == "CLOCK"}
    if not base_clocks:
        raise SystemExit("no clock nets in the base database")

    failures = []
    branches = []
    same = 0
    for name in sorted(base_clocks | eco_clocks):
        if name not in eco_clocks:
            failures.append(f"{name}: clock net of the base, missing or not a clock net in the ECO revision")
            continue
        if name not in base_clocks:
            failures.append(f"{name}: clock net of the ECO revision only")
            continue
        _, base_pins, base_wires = base_nets[name]
        _, eco_pins, eco_wires = eco_nets[name]
        added = {cell for cell, _ in eco_pins} & new_cells
        if base_pins == eco_pins and base_wires == eco_wires:
            same += 1
        elif added and set(base_pins) <= set(eco_pins) and all(cell in new_cells for cell, _ in set(eco_pins) - set(base_pins)):
            branches.append(f"{name}: new load {' '.join(sorted(added))}")
        elif base_pins != eco_pins:
            failures.append(f"{name}: loads differ ({len(base_pins)} in the base, {len(eco_pins)} in the ECO revision)")
        else:
            failures.append(f"{name}: wires or vias differ")
    if len(branches) > 1:
        failures.append(f"{len(branches)} clock nets gained a new load, at most one may")

    print(f"clock nets: {len(base_clocks)} in the base, {len(eco_clocks)} in the ECO revision, "
          f"{len(new_cells)} cells new in the ECO revision")
    print(f"clock nets with the same loads, wires and vias: {same}")
    for line in branches:
        print(f"rerouted branch: {line}")
    for line in failures[:50]:
        print(f"FAIL {line}")
    if failures:
        print(f"CLOCK WIRES FAIL: {len(failures)} clock nets differ")
        return 1
    print("CLOCK WIRES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
