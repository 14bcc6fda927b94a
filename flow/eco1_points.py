#!/usr/bin/env python3
"""Release 1.1 ECO points"""

import argparse
import glob
import gzip
import random
import re
import sys
from pathlib import Path

FIELDS = 8
FIELD_LANES = 1 << 11
SEEDS = (11, 12)


def field_legal(field, reserved_rule):
    count = field >> 8 & 7
    indices = {field >> 2 * sample & 3 for sample in range(4)}
    legal = 1 <= count <= 4 and indices == set(range(count))
    if reserved_rule and field >> 11:
        legal = False
    return legal


# Liberty functions

def read_liberty(folder):
    cells = {}
    paths = sorted(glob.glob(f"{folder}/asap7sc7p5t_*_SS_nldm_*.lib*"))
    if not paths:
        sys.exit(f"eco1_points: FAIL, no Liberty under {folder}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell in re.finditer(r"\n  cell \((\w+)\)", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"\n    pin \((\w+)\)", body):
                pin_end = body.find("\n    pin (", pin.end())
                pin_body = body[pin.end():pin_end if pin_end > 0 else len(body)]
                direction = re.search(r"direction : (\w+)", pin_body)
                function = re.search(r'\n      function : "([^"]*)"', pin_body)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            sequential = re.search(r"\n    (ff|latch|statetable) \(", body) is not None
            cells[cell.group(1)] = ("seq" if sequential else "comb", outputs)
    return cells


# Netlist

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", re.S)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    text = Path(path).read_text()
    cells = []
    for master, name, body in INSTANCE.findall(text[text.find("module "):]):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body.strip()):
            if net.startswith("{"):
                parts = [net_name(part) for part in net[1:-1].split(",")]
                for bit, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{bit}]"] = part
            elif net:
                pins[pin] = net_name(net)
        cells.append([master, net_name(name), pins])
    if not cells:
        sys.exit(f"eco1_points: FAIL, no cells read from {path}")
    return cells


class Netlist:
    def __init__(self, path, library):
        self.cells = read_netlist(path)
        self.library = library
        self.build()

    def build(self):
        self.drivers = {}
        self.loads = {}
        self.sources = {}
        for index, (master, name, pins) in enumerate(self.cells):
            kind, outputs = self.library.get(master, ("seq", {}))
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                if kind == "comb" and pin in outputs:
                    self.drivers[net] = index
                elif kind == "seq" and (base_pin in ("Q", "QN") or base_pin.endswith("_out")):
                    self.sources[net] = f"{name}/{pin}"
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        self.order = self.levelize()

    def outputs(self, index):
        master, name, pins = self.cells[index]
        return [pin for pin in self.library[master][1] if pin in pins]

    def levelize(self):
        order = []
        state = {}
        for first in self.drivers.values():
            stack = [(first, False)]
            while stack:
                index, done = stack.pop()
                if done:
                    state[index] = 2
                    order.append(index)
                    continue
                if state.get(index):
                    continue
                state[index] = 1
                stack.append((index, True))
                master, name, pins = self.cells[index]
                outputs = self.library[master][1]
                for pin, net in pins.items():
                    driver = self.drivers.get(net)
                    if pin not in outputs and driver is not None and not state.get(driver):
                        stack.append((driver, False))
        return order

    def simulate(self, values, mask):
        for index in self.order:
            master, name, pins = self.cells[index]
            for pin, function in self.library[master][1].items():
                if pin not in pins:
                    continue
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                inputs = {}
                for input_pin, net in pins.items():
                    if input_pin != pin:
                        inputs[input_pin] = constant(net, mask, values)
                values[pins[pin]] = eval(expression, {}, inputs) & mask if expression not in ("0", "1") \
                    else (mask if expression == "1" else 0)
        return values

    def register(self, name):
        for master, cell_name, pins in self.cells:
            if cell_name == name:
                return pins
        return None


def constant(net, mask, values):
    if net in ("1'b1", "1'h1"):
        return mask
    if net in ("1'b0", "1'h0"):
        return 0
    return values.get(net, 0)


def start_values(netlist, seed, lanes, fixed):
    """Random lanes for every source, named by register pin or net, then the fixed ones."""
    values = {}
    for master, name, pins in netlist.cells:
        for net in pins.values():
            if net in values or net in netlist.drivers:
                continue
            key = netlist.sources.get(net, net)
            values[net] = random.Random(f"{seed}:{key}").getrandbits(lanes)
    for net, value in fixed.items():
        values[net] = value
    return values


def lane_bits(bit, lanes):
    value = 0
    block = 1 << bit
    for lane in range(lanes):
        if lane & block:
            value |= 1 << lane
    return value


def beat_bits(netlist):
    """QN net of each beat_data register"""
    nets = {}
    for master, name, pins in netlist.cells:
        match = re.fullmatch(r"u_load\.beat_data\[(\d+)\]\$\S*", name)
        if match:
            if "QN" not in pins:
                sys.exit(f"eco1_points: FAIL, {name} has no QN")
            nets[int(match.group(1))] = pins["QN"]
    if len(nets) != 128:
        sys.exit(f"eco1_points: FAIL, {len(nets)} beat_data registers found, 128 expected")
    return nets


def field_base(field):
    return 64 * (field // 4) + 16 * (field % 4)


def field_inputs(beat, field, lanes, width):
    """Fixed lanes that walk the low bits of a field (QN is the inverted bit)."""
    mask = (1 << lanes) - 1
    return {beat[field_base(field) + bit]: ~lane_bits(bit, lanes) & mask for bit in range(width)}


# Find the nets that carry a field's legality

def find_points(netlist, beat):
    mask = (1 << FIELD_LANES) - 1
    legal = sum(1 << lane for lane in range(FIELD_LANES) if field_legal(lane, False))
    points = []
    for field in range(FIELDS):
        found = None
        for seed in SEEDS:
            values = netlist.simulate(start_values(netlist, seed, FIELD_LANES,
                                                   field_inputs(beat, field, FIELD_LANES, 11)), mask)
            matches = {(net, "legal") for net, value in values.items() if value == legal and net in netlist.drivers}
            matches |= {(net, "illegal") for net, value in values.items()
                        if value == ~legal & mask and net in netlist.drivers}
            found = matches if found is None else found & matches
        if not found:
            sys.exit(f"eco1_points: FAIL, no net carries the legality of field {field}")
        # Keep the first net of each chain: one that no other match drives through a buffer
        matched = {net for net, _ in found}
        roots = []
        for net, polarity in sorted(found):
            master, name, pins = netlist.cells[netlist.drivers[net]]
            inputs = [other for pin, other in pins.items() if pin not in netlist.library[master][1]]
            if not any(other in matched for other in inputs):
                roots.append((net, polarity))
        reserved = [beat[field_base(field) + bit] for bit in range(11, 16)]
        for net, polarity in roots:
            points.append({"field": field, "net": net, "polarity": polarity, "reserved": reserved,
                           "others": sorted(matched - {net})})
        print(f"eco1_points: field {field}: {', '.join(f'{net} ({polarity})' for net, polarity in roots)};"
              f" also {', '.join(sorted(matched - {net for net, _ in roots})) or 'none'}")
    return points


# Apply the points to a copy of the netlist

PATCH_CELLS = {
    "illegal": ("NAND3x1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "OR3x1_ASAP7_75t_L"),
    "legal": ("AND3x1_ASAP7_75t_L", "AND2x2_ASAP7_75t_L", "AND3x1_ASAP7_75t_L"),
}


def patch(netlist, points):
    for number, point in enumerate(points):
        first, second, join = PATCH_CELLS[point["polarity"]]
        stem = f"eco1_field{point['field']}_{number}"
        reserved = point["reserved"]
        old = point["net"]
        new = f"{stem}_out"
        for index, pin in netlist.loads.get(old, []):
            netlist.cells[index][2][pin] = new
        netlist.cells.append([first, f"{stem}_low", {"A": reserved[0], "B": reserved[1], "C": reserved[2],
                                                     "Y": f"{stem}_low"}])
        netlist.cells.append([second, f"{stem}_high", {"A": reserved[3], "B": reserved[4], "Y": f"{stem}_high"}])
        netlist.cells.append([join, stem, {"A": old, "B": f"{stem}_low", "C": f"{stem}_high", "Y": new}])
    netlist.build()


# Compare the patched netlist with the patched synthesis

def compare(patched, synth, beat, synth_beat):
    registers = {}
    for master, name, pins in patched.cells:
        if "D" in pins and patched.library.get(master, ("seq",))[0] == "seq":
            other = synth.register(name)
            if other is not None and "D" in other:
                registers[name] = (pins["D"], other["D"])
    if len(registers) < 1000:
        sys.exit(f"eco1_points: FAIL, only {len(registers)} registers matched by name")
    misses = set()
    runs = [(field, seed) for field in range(FIELDS) for seed in SEEDS] + [(None, seed) for seed in SEEDS]
    for field, seed in runs:
        lanes = 1 << 16 if field is not None else 4096
        mask = (1 << lanes) - 1
        fixed = field_inputs(beat, field, lanes, 16) if field is not None else {}
        synth_fixed = field_inputs(synth_beat, field, lanes, 16) if field is not None else {}
        left = patched.simulate(start_values(patched, seed, lanes, fixed), mask)
        right = synth.simulate(start_values(synth, seed, lanes, synth_fixed), mask)
        for name, (net, synth_net) in registers.items():
            if constant(net, mask, left) != constant(synth_net, mask, right):
                misses.add(name)
        print(f"eco1_points: compared {len(registers)} registers"
              f" {'over field ' + str(field) if field is not None else 'at random'}, seed {seed},"
              f" {len(misses)} differ so far")
    return len(registers), sorted(misses)


def main():
    parser = argparse.ArgumentParser(description="Find where the 1.1 field check enters 1.0's netlist")
    parser.add_argument("--netlist", required=True, help="1.0's final netlist")
    parser.add_argument("--synth", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--out", required=True, help="Tcl list of the points")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, library)
    print(f"eco1_points: {len(netlist.cells)} cells in {arguments.netlist}")
    beat = beat_bits(netlist)
    points = find_points(netlist, beat)

    # Check the patch against the patched synthesis before the layout is touched
    synth = Netlist(arguments.synth, library)
    patch(netlist, points)
    count, misses = compare(netlist, synth, beat, beat_bits(synth))
    if misses:
        sys.exit(f"eco1_points: FAIL, {len(misses)} registers differ from the patched synthesis: "
                 f"{', '.join(misses[:10])}")
    print(f"eco1_points: the patched netlist matches the patched synthesis on {count} registers")

    # Write the points
    lines = ["# Written by flow/eco1_points.py from 1.0's final netlist", "set eco1_points {"]
    for point in points:
        lines.append(f"  {{{point['field']} {point['net']} {point['polarity']} {{{' '.join(point['reserved'])}}}}}")
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"eco1_points: PASS, {len(points)} points written to {arguments.out}")


if __name__ == "__main__":
    main()
