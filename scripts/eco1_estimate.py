#!/usr/bin/env python3
"""Release 1.1 ECO size estimate"""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
import eco1_points  # noqa: E402

LANES = 1024
SEED = 21
TARGETS = ("u_load.kept_pointer", "u_load.first_counts", "u_load.write_pointer", "u_load.pointer_error")


def function_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def fan_in(netlist, prefixes):
    """Cells in the combinational fan-in of the registers named"""
    stack = [pins["D"] for master, name, pins in netlist.cells
             if name.startswith(prefixes) and "D" in pins]
    seen = set()
    while stack:
        index = netlist.drivers.get(stack.pop())
        if index is None or index in seen:
            continue
        seen.add(index)
        master, name, pins = netlist.cells[index]
        outputs = netlist.library[master][1]
        stack.extend(net for pin, net in pins.items() if pin not in outputs)
    return seen


def main():
    parser = argparse.ArgumentParser(description="Estimate the ECO from two synthesized netlists")
    parser.add_argument("--before", required=True, help="synthesis of 1.0's RTL")
    parser.add_argument("--after", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    arguments = parser.parse_args()

    library = eco1_points.read_liberty(arguments.liberty)
    mask = (1 << LANES) - 1
    netlists = {}
    for key, path in (("before", arguments.before), ("after", arguments.after)):
        netlist = eco1_points.Netlist(path, library)
        values = netlist.simulate(eco1_points.start_values(netlist, SEED, LANES, {}), mask)
        functions = {value for value in values.values()} | {~value & mask for value in values.values()}
        netlists[key] = (netlist, values, functions, fan_in(netlist, TARGETS))
        print(f"eco1_estimate: {path}: {len(netlist.cells)} cells, {len(netlists[key][3])} in the fan-in"
              f" of the pointer registers")

    # A cell whose output function the other netlist lacks must be added or removed
    changes = {}
    for key, other in (("after", "before"), ("before", "after")):
        netlist, values, _, cone = netlists[key]
        others = netlists[other][2]
        changes[key] = []
        for index in cone:
            master, name, pins = netlist.cells[index]
            outputs = [pins[pin] for pin in netlist.library[master][1] if pin in pins]
            if any(values[net] not in others for net in outputs):
                changes[key].append(index)
    added, removed = changes["after"], changes["before"]
    after = netlists["after"][0]
    nets = {net for index in added for net in after.cells[index][2].values()}
    for label, indices, netlist in (("added", added, after), ("removed", removed, netlists["before"][0])):
        count = collections.Counter(function_name(netlist.cells[index][0]) for index in indices)
        print(f"eco1_estimate: cells {label}: {len(indices)} ("
              + ", ".join(f"{number} {name}" for name, number in sorted(count.items(), key=lambda item: -item[1]))
              + ")")
    print(f"eco1_estimate: nets on the added cells: {len(nets)}")


if __name__ == "__main__":
    main()
