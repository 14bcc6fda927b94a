#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import pathlib
import re
import struct
import sys

DESIGN = "crop"
VIEWS = ["crop.gds", "crop.lef", "crop_slow.lib", "crop_fast.lib", "crop.v", "crop.spef", "crop.sdc", "crop_shift.sdc"]
CORNERS = ["slow", "fast"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Ports of the interface: direction and width
PORTS = {
    "clk": ("input", 1), "aclk": ("input", 1), "rst_n": ("input", 1), "aresetn": ("input", 1),
    "quad_valid": ("input", 1), "quad_ready": ("output", 1), "quad_data": ("input", 156),
    "load_valid": ("input", 1), "load_ready": ("output", 1), "load_data": ("input", 128),
    "flush_valid": ("output", 1), "flush_ready": ("input", 1), "flush_data": ("output", 128),
    "s_axi_awvalid": ("input", 1), "s_axi_awready": ("output", 1), "s_axi_awaddr": ("input", 12),
    "s_axi_wvalid": ("input", 1), "s_axi_wready": ("output", 1), "s_axi_wdata": ("input", 32),
    "s_axi_wstrb": ("input", 4), "s_axi_bvalid": ("output", 1), "s_axi_bready": ("input", 1),
    "s_axi_bresp": ("output", 2), "s_axi_arvalid": ("input", 1), "s_axi_arready": ("output", 1),
    "s_axi_araddr": ("input", 12), "s_axi_rvalid": ("output", 1), "s_axi_rready": ("input", 1),
    "s_axi_rdata": ("output", 32), "s_axi_rresp": ("output", 2),
    "scan_en": ("input", 1), "scan_in": ("input", 8), "scan_out": ("output", 8),
}

# Ports with no arc in the functional timing models
UNTIMED = {
    "scan_en": "held low by case analysis",
    "s_axi_araddr[0]": "address bits 1:0 are ignored",
    "s_axi_araddr[1]": "address bits 1:0 are ignored",
    "s_axi_awaddr[0]": "address bits 1:0 are ignored",
    "s_axi_awaddr[1]": "address bits 1:0 are ignored",
    "s_axi_bresp[0]": "constant, as OKAY and SLVERR both have bit 0 low",
    "s_axi_rresp[0]": "constant, as OKAY and SLVERR both have bit 0 low",
}

# The kit ships these macros without layout, so the GDS only references them.
NO_LAYOUT = re.compile(r"^fakeram")

# Output load at the top, as in the port budgets (fF)
BUDGET_LOAD = 5.0

# Pin edges of the abstract. The south edge carries the quad, load and flush
# buses in the crossbar's order, west to east, on M5. The west edge carries
# the rest on M4, south to north in these groups, each sorted as names with
# their bit numbers.
SOUTH_LAYER = "M5"
WEST_LAYER = "M4"
WEST_GROUPS = [
    ["scan_*"],
    ["s_axi_aw*", "s_axi_w*", "s_axi_b*"],
    ["s_axi_ar*", "s_axi_r*"],
    ["aresetn", "aclk", "rst_n", "clk"],
]

# West pins stay below the macro row, which stands flush with the core's
# north edge: 2.16 um of margin and the 42.0 um macro height (um).
MACRO_ROW_DEPTH = 2.16 + 42.0

# Largest fast to slow ratio of a clock-to-output arc. Views written one
# corner a session gave 0.57 to 0.66, and a fast view written with both
# corners loaded gave about 0.99.
FAST_SHARE = 0.8

problems = []


def fail(message):
    problems.append(message)
    print(f"check_views: FAIL, {message}")


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


# Netlist

def read_netlist(path):
    text = path.read_text()
    if not re.search(rf"^\s*module\s+{DESIGN}\s*\(", text, re.M):
        fail(f"{path.name} has no module {DESIGN}")
        return {}, set()
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", text, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for bit in bits(name, width):
            ports[bit] = direction
    masters = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\.", text, re.M))
    return ports, masters


def check_interface(ports):
    expected = {}
    for name, (direction, width) in PORTS.items():
        for bit in bits(name, width):
            expected[bit] = direction
    missing = sorted(set(expected) - set(ports))
    extra = sorted(set(ports) - set(expected))
    turned = sorted(bit for bit in set(expected) & set(ports) if expected[bit] != ports[bit])
    if missing:
        fail(f"crop.v lacks {len(missing)} interface ports, first {missing[:5]}")
    if extra:
        fail(f"crop.v has {len(extra)} ports outside the interface, first {extra[:5]}")
    if turned:
        fail(f"crop.v gives {len(turned)} ports another direction, first {turned[:5]}")


# Abstract

def read_lef(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{DESIGN}\s*$(.*?)^END\s+{DESIGN}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path.name} has no macro {DESIGN}")
        return None, {}
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    pins = {}
    rects = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = len(re.findall(r"^\s*(?:RECT|POLYGON)\b", pin, re.M))
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "", shapes)

        # Keep each rectangle with its layer
        layer = None
        rects[name] = []
        for kind, value in re.findall(r"^\s*(LAYER|RECT)\s+([^;]*);", pin, re.M):
            if kind == "LAYER":
                layer = value.split()[0]
            else:
                rects[name].append((layer, *[float(number) for number in value.split()[-4:]]))
    return size.groups() if size else None, pins, rects


def check_lef(path, ports):
    size, pins, rects = read_lef(path)
    if size is None:
        fail(f"{path.name} gives no SIZE")
    missing = sorted(port for port in ports if port not in pins)
    if missing:
        fail(f"{path.name} lacks pin{'s' if len(missing) > 1 else ''} {', '.join(missing[:5])}"
             f"{f' and {len(missing) - 5} more' if len(missing) > 5 else ''}")
    for port, direction in sorted(ports.items()):
        if port not in pins:
            continue
        if pins[port][0] != direction.upper():
            fail(f"{path.name} pin {port} is {pins[port][0]}, the netlist has {direction}")
        elif not pins[port][2]:
            fail(f"{path.name} pin {port} has no shape")
    for supply, use in SUPPLIES.items():
        if supply not in pins:
            fail(f"{path.name} lacks supply pin {supply}")
        elif pins[supply][1] != use:
            fail(f"{path.name} pin {supply} has USE {pins[supply][1]}, expected {use}")
    extra = sorted(set(pins) - set(ports) - set(SUPPLIES))
    if extra:
        fail(f"{path.name} has pins outside the netlist: {extra[:5]}")
    if size:
        print(f"check_views: {path.name} {size[0]} x {size[1]} um, {len(pins)} pins")
        check_pin_order(path.name, [float(value) for value in size], rects, ports)


def dictionary_key(name):
    """Sort key that takes embedded numbers as integers, as Tcl's lsort -dictionary does."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def expected_edges(ports):
    south = []
    for bus in ("quad", "load", "flush"):
        south += [f"{bus}_valid", *bits(f"{bus}_data", PORTS[f"{bus}_data"][1]), f"{bus}_ready"]
    west = []
    for group in WEST_GROUPS:
        for pattern in group:
            west += sorted((port for port in ports if glob_pattern(pattern).match(port)), key=dictionary_key)
    return south, west


def edge_shape(rects, layer, test):
    """Centre of the first rectangle on layer that passes test, or None."""
    for found, left, bottom, right, top in rects:
        if found == layer and test(left, bottom, right, top):
            return (left + right) / 2, (bottom + top) / 2
    return None


def check_pin_order(name, size, rects, ports):
    south, west = expected_edges(ports)
    unplanned = sorted(set(ports) - set(south) - set(west))
    if unplanned:
        fail(f"{name} has no edge planned for {len(unplanned)} ports, first {unplanned[:5]}")
    height = size[1]

    # South pins on M5 at the die's edge, strictly west to east
    previous = None
    misplaced = []
    for pin in south:
        if pin not in rects:
            continue
        centre = edge_shape(rects[pin], SOUTH_LAYER, lambda left, bottom, right, top: bottom <= 0.0)
        if centre is None:
            misplaced.append(pin)
            continue
        if previous and centre[0] <= previous[1]:
            fail(f"{name} south pin {pin} at x {centre[0]:.3f} lies west of {previous[0]} at x {previous[1]:.3f},"
                 f" out of the crossbar's order")
        previous = (pin, centre[0])
    if misplaced:
        fail(f"{name} has {len(misplaced)} south pins off the south edge or off {SOUTH_LAYER}, first {misplaced[:5]}")

    # West pins on M4 at the die's edge, strictly south to north, below the macro row
    previous = None
    misplaced = []
    for pin in west:
        if pin not in rects:
            continue
        centre = edge_shape(rects[pin], WEST_LAYER, lambda left, bottom, right, top: left <= 0.0)
        if centre is None:
            misplaced.append(pin)
            continue
        if previous and centre[1] <= previous[1]:
            fail(f"{name} west pin {pin} at y {centre[1]:.3f} lies south of {previous[0]} at y {previous[1]:.3f},"
                 f" out of the planned order")
        if centre[1] >= height - MACRO_ROW_DEPTH:
            fail(f"{name} west pin {pin} at y {centre[1]:.3f} lies beside the macro row,"
                 f" above y {height - MACRO_ROW_DEPTH:.3f}")
        previous = (pin, centre[1])
    if misplaced:
        fail(f"{name} has {len(misplaced)} west pins off the west edge or off {WEST_LAYER}, first {misplaced[:5]}")
    print(f"check_views: {name} pin order checked, {len(south)} south pins west to east on {SOUTH_LAYER},"
          f" {len(west)} west pins south to north on {WEST_LAYER}")


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0].strip('"') if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group_body(group, top=False):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "}":
                return group
            if position < len(tokens) and tokens[position] == ":":
                # OpenSTA leaves out the semicolon after a cell's area.
                group.attributes[token] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif position < len(tokens) and tokens[position] == "(":
                end = tokens.index(")", position)
                args = [arg for arg in tokens[position + 1:end] if arg != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(group_body(Group(token, args)))
                else:
                    group.attributes[token] = args
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected token {token!r}")
        if not top:
            raise ValueError("unterminated group")
        return group

    root = group_body(Group("root", []), top=True)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError("no single library group")
    return libraries[0]


def table_values(group):
    values = [float(value) for arg in group.attributes.get("values", []) for value in arg.strip('"').split(",")]
    index = [float(value) for arg in group.attributes.get("index_1", []) for value in arg.strip('"').split(",")]
    return index, values


def lookup(group, load):
    """Value of a one-axis table at load, interpolated linearly."""
    index, values = table_values(group)
    if len(values) == 1 or not index:
        return values[0]
    if len(index) != len(values):
        raise ValueError("table with more than one axis")
    upper = next((i for i, point in enumerate(index) if point >= load), len(index) - 1)
    upper = max(upper, 1)
    lower = upper - 1
    share = (load - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def read_liberty(path):
    try:
        library = parse_liberty(path.read_text())
    except (ValueError, IndexError) as error:
        fail(f"{path.name} does not parse: {error}")
        return None, {}
    cells = [cell for cell in library.children("cell") if cell.name() == DESIGN]
    if not cells:
        fail(f"{path.name} has no cell {DESIGN}")
        return library, {}
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.name()] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                pins[pin.name()] = pin
    return library, pins


def arcs(pin):
    return [(timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""), timing)
            for timing in pin.children("timing")]


def clock_to_output(pin, clock, load):
    """Rise and fall delay from the clock to the output at load, or None."""
    for related, kind, timing in arcs(pin):
        if related == clock and kind == "rising_edge":
            total = float(pin.attributes.get("capacitance", 0.0)) + load
            return [lookup(timing.children(name)[0], total) for name in ("cell_rise", "cell_fall")]
    return None


def constraint(pin, clock, kind):
    """Rise and fall constraint of a check against the clock, or None."""
    for related, found, timing in arcs(pin):
        if related == clock and found == kind:
            return [lookup(timing.children(name)[0], 0.0) for name in ("rise_constraint", "fall_constraint")]
    return None


def check_liberty(path, ports, clocks):
    library, pins = read_liberty(path)
    if not pins:
        return library, pins
    arc_count = sum(len(pin.children("timing")) for pin in pins.values())
    if not arc_count:
        fail(f"{path.name} has no timing arc")
    missing = sorted(port for port in ports if port not in pins)
    if missing:
        fail(f"{path.name} lacks pin{'s' if len(missing) > 1 else ''} {', '.join(missing[:5])}"
             f"{f' and {len(missing) - 5} more' if len(missing) > 5 else ''}")
    untimed = []
    for port, direction in sorted(ports.items()):
        pin = pins.get(port)
        if pin is None:
            continue
        if pin.attributes.get("direction") != direction:
            fail(f"{path.name} pin {port} is {pin.attributes.get('direction')}, the netlist has {direction}")
        if port in clocks.values() or port in UNTIMED:
            continue

        # Inputs need setup and hold, outputs a clock-to-output arc, all from a clock port.
        kinds = {kind for related, kind, _ in arcs(pin) if related in clocks.values()}
        needed = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
        if not needed <= kinds:
            untimed.append(port)
    if untimed:
        fail(f"{path.name} lacks arcs from a clock at {len(untimed)} ports, first {untimed[:5]}")
    for clock in clocks.values():
        pin = pins.get(clock)
        if pin is not None and pin.attributes.get("clock") != "true":
            fail(f"{path.name} pin {clock} is not marked as a clock")
    extra = sorted(set(pins) - set(ports) - set(SUPPLIES))
    if extra:
        fail(f"{path.name} has pins outside the netlist: {extra[:5]}")
    print(f"check_views: {path.name} {len(pins)} pins, {arc_count} timing groups")
    return library, pins


def check_corners(libraries):
    slow_library, slow = libraries["slow"]
    fast_library, fast = libraries["fast"]
    if not slow or not fast:
        return
    point = [(library.attributes.get("nom_voltage"), library.attributes.get("nom_temperature"))
             for library in (slow_library, fast_library)]
    if point[0] == point[1]:
        fail(f"both timing models carry one operating point, {point[0][0]} V and {point[0][1]} C")

    # Compare the clock-to-output of every output between the corners
    compared = 0
    highest = 0.0
    slower = []
    for port, pin in sorted(slow.items()):
        if port not in fast:
            continue
        for related, kind, _ in arcs(pin):
            if kind != "rising_edge":
                continue
            slow_delays = clock_to_output(pin, related, BUDGET_LOAD)
            fast_delays = clock_to_output(fast[port], related, BUDGET_LOAD)
            if fast_delays is None:
                continue
            compared += 1
            share = max(fast_delay / slow_delay for fast_delay, slow_delay in zip(fast_delays, slow_delays))
            highest = max(highest, share)
            if share > FAST_SHARE:
                slower.append(f"{port} {max(fast_delays):.1f}/{max(slow_delays):.1f} ps")
    if not compared:
        fail("no clock-to-output arc to compare between the corners")
    elif slower:
        fail(f"the fast clock-to-output exceeds {FAST_SHARE:g} of the slow one at {len(slower)} of {compared}"
             f" outputs, first {slower[:3]}")
    else:
        print(f"check_views: fast clock-to-output at most {highest:.2f} of slow at {compared} outputs")


def time_scale(library):
    """Picoseconds in one time unit of the library."""
    unit = str(library.attributes.get("time_unit", "1ns")).strip('"')
    number = re.match(r"([\d.]+)\s*(ps|ns)$", unit)
    if not number:
        raise ValueError(f"time unit {unit}")
    return float(number.group(1)) * (1.0 if number.group(2) == "ps" else 1000.0)


def worst_constraint(pin, clock, kind):
    """Largest value of a check against the clock over both edges and every slew, or None."""
    for related, found, timing in arcs(pin):
        if related == clock and found == kind:
            return max(value for name in ("rise_constraint", "fall_constraint")
                       for table in timing.children(name) for value in table_values(table)[1])
    return None


def tree_insertion(pin):
    """Earliest and latest register clock arrival from the clock pin's own arcs, or None."""
    found = {}
    for related, kind, timing in arcs(pin):
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            values = [lookup(table, 0.0) for name in ("cell_rise", "cell_fall") for table in timing.children(name)]
            found[kind] = min(values) if kind.startswith("min") else max(values)
    if len(found) != 2:
        return None
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


def check_budgets(libraries, budgets, ports, clocks):
    periods, uncertainty, delays = budgets
    for corner in CORNERS:
        library, pins = libraries[corner]
        if not pins:
            continue
        name = f"crop_{corner}.lib"
        try:
            scale = time_scale(library)
        except ValueError as error:
            fail(f"{name} has an unknown {error}")
            continue

        # Clock insertion of each clock, from the model
        trees = {}
        for clock, port in clocks.items():
            insertion = tree_insertion(pins[port]) if port in pins else None
            if insertion is None:
                fail(f"{name} gives no clock tree arcs at {port}")
            else:
                trees[clock] = [value * scale for value in insertion]
        if len(trees) != len(clocks):
            continue

        # Hold every timed port to its budget
        # The budgets count from the mean register clock arrival, the arcs from
        # the clock pin, and the model gives only the earliest and latest
        # arrival. Setup of inputs takes the latest and outputs the earliest, so
        # both err on the safe side. Hold takes the latest, so it finds only a
        # certain miss.
        over = {"setup": [], "hold": [], "output": []}
        worst = {}
        checked = 0
        for port, direction in sorted(ports.items()):
            pin = pins.get(port)
            if pin is None or port in clocks.values() or port in UNTIMED:
                continue
            kind = "input" if direction == "input" else "output"
            late = delays[kind]["max"].get(port)
            early = delays[kind]["min"].get(port)
            if late is None or early is None:
                fail(f"crop.sdc gives {port} no {kind} delay, so it has no budget to check {name} against")
                continue
            clock, budget = late
            period = periods[clock]
            earliest, latest = trees[clock]
            if kind == "input":
                setup = worst_constraint(pin, clocks[clock], "setup_rising")
                hold = worst_constraint(pin, clocks[clock], "hold_rising")
                if setup is None or hold is None:
                    continue
                figures = {
                    "setup": (period - (setup * scale + latest + budget + uncertainty["setup"]),
                              f"{port} setup {setup * scale:.1f} + tree {latest:.1f} + input delay {budget:g}"
                              f" + uncertainty {uncertainty['setup']:g} against {period:g} ps"),
                    "hold": (latest + early[1] - uncertainty["hold"] - hold * scale,
                             f"{port} hold {hold * scale:.1f} + uncertainty {uncertainty['hold']:g} against tree"
                             f" {latest:.1f} + input delay {early[1]:g} ps"),
                }
            else:
                delay = clock_to_output(pin, clocks[clock], BUDGET_LOAD)
                if delay is None:
                    continue
                figures = {
                    "output": (period - (max(delay) * scale - earliest + budget + uncertainty["setup"]),
                               f"{port} clock-to-output {max(delay) * scale:.1f} - tree {earliest:.1f} + output delay"
                               f" {budget:g} + uncertainty {uncertainty['setup']:g} against {period:g} ps"),
                }
            checked += 1
            for check, (margin, text) in figures.items():
                if margin < 0:
                    over[check].append((margin, f"{text}, {-margin:.1f} ps over"))
                if check not in worst or margin < worst[check][0]:
                    worst[check] = (margin, port)
        for check, found in over.items():
            if found:
                found.sort()
                fail(f"{name} {check} over the port budget at {len(found)} ports, worst {[text for _, text in found[:3]]}")
        if checked:
            print(f"check_views: {name} port budgets at {checked} ports, least margin in ps: "
                  + ", ".join(f"{check} {margin:.1f} at {port}" for check, (margin, port) in sorted(worst.items())))
        else:
            fail(f"{name} has no port arc to check against the budgets")


# Parasitics

def check_spef(path, ports):
    design = None
    names = {}
    listed = {}
    nets = 0
    section = None
    with path.open(errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
                section = None
                continue
            if nets:
                continue
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*DESIGN":
                design = line.split(None, 1)[1].strip().strip('"')
            elif fields[0] in ("*NAME_MAP", "*PORTS"):
                section = fields[0]
            elif section == "*NAME_MAP" and len(fields) >= 2:
                names[fields[0]] = fields[1].replace("\\", "")
            elif section == "*PORTS" and len(fields) >= 2:
                listed[names.get(fields[0], fields[0].replace("\\", ""))] = fields[1]
            elif fields[0].startswith("*") and fields[0] not in ("*NAME_MAP", "*PORTS"):
                section = None
    if design != DESIGN:
        fail(f"{path.name} names design {design}, expected {DESIGN}")
    missing = sorted(set(ports) - set(listed))
    if missing:
        fail(f"{path.name} lacks {len(missing)} ports of the netlist, first {missing[:5]}")
    if not nets:
        fail(f"{path.name} has no net")
    print(f"check_views: {path.name} {len(listed)} ports, {nets} nets")


# Layout

def check_gds(path, masters):
    data = memoryview(path.read_bytes())
    structures = set()
    references = {}
    current = None
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            break
        if record in (0x06, 0x12):
            name = bytes(data[position + 4:position + length]).rstrip(b"\0").decode()
            if record == 0x06:
                current = name
                structures.add(name)
            else:
                references.setdefault(current, set()).add(name)
        position += length
    if DESIGN not in structures:
        fail(f"{path.name} has no structure {DESIGN}")
        return
    unplaced = sorted(master for master in masters if master not in references.get(DESIGN, set()))
    if unplaced:
        fail(f"{path.name} places no {unplaced[:5]}, which the netlist uses")
    empty = sorted(name for name in references.get(DESIGN, set()) if name not in structures)
    for name in empty:
        if NO_LAYOUT.match(name):
            print(f"check_views: note, {path.name} references {name}, for which the kit has no layout")
        else:
            fail(f"{path.name} references {name} but holds no such structure")
    print(f"check_views: {path.name} {len(structures)} structures")


# Constraints

# The commands of the SDC format (Synopsys Design Constraints, version 2.1),
# with the three general Tcl commands that it allows. A hand-off constraint
# view uses these alone, so that any timer reads it: a procedure of this flow
# or of the sign-off installation, and any source command, is refused.
SDC_GENERAL = {"set", "expr", "list"}
SDC_OBJECTS = {
    "get_ports": "port", "all_inputs": "port", "all_outputs": "port", "get_pins": "pin", "get_clocks": "clock",
    "all_clocks": "clock", "get_cells": "cell", "all_registers": "cell", "get_nets": "net",
    "get_lib_cells": "lib_cell", "get_lib_pins": "lib_pin", "get_libs": "lib", "current_design": "design",
}
SDC_COMMANDS = {
    "current_instance", "set_hierarchy_separator", "set_units",
    "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_false_path", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_max_delay", "set_max_time_borrow", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_fanout",
    "set_max_transition", "set_min_capacitance", "set_operating_conditions", "set_port_fanout_number",
    "set_resistance", "set_timing_derate", "set_voltage", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group", "create_voltage_area", "set_level_shifter_strategy",
    "set_level_shifter_threshold", "set_max_dynamic_power", "set_max_leakage_power",
}
# Options of the port delay commands that take no value
DELAY_FLAGS = {"-max", "-min", "-rise", "-fall", "-add_delay", "-clock_fall", "-level_sensitive",
               "-network_latency_included", "-source_latency_included"}


def glob_pattern(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in pattern) + "$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_instances(path):
    """Instance name to the names of its connected pins, from the netlist."""
    instances = {}
    text = path.read_text()
    for name, body in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", text, re.M | re.S):
        instances[name[1:] if name.startswith("\\") else name] = set(re.findall(r"\.(\w+)\s*\(", body))
    return instances


class Objects:
    """What an object command returned: its kind and the names or patterns it was given."""

    prefix = "\u0001sdc-objects\u0001"

    @classmethod
    def token(cls, kind, names):
        return cls.prefix + kind + "\u0001" + "\u0002".join(names)

    @classmethod
    def parse(cls, value):
        if not value.startswith(cls.prefix):
            return None
        kind, _, names = value[len(cls.prefix):].partition("\u0001")
        return kind, names.split("\u0002") if names else []


def run_sdc(path, ports, instances, masters):
    """Evaluate the SDC in a Tcl interpreter that holds only SDC's commands.

    Returns the commands that it ran, each as (line, name, arguments), with
    every object argument as an Objects token. Object names are checked against
    the netlist as they are met."""
    import tkinter

    tcl = tkinter.Tcl()
    tcl.eval("interp create -safe sdc")
    for command in tcl.eval("interp eval sdc {info commands}").split():
        if command not in SDC_GENERAL:
            tcl.eval(f"interp hide sdc {command}")
    calls = []
    clocks = set()
    port_names = set(ports) | {re.sub(r"\[\d+\]$", "", port) for port in ports}
    state = {"line": 0}

    def objects(name, arguments):
        kind = SDC_OBJECTS[name]
        line = state["line"]
        patterns = []
        skip = False
        for argument in arguments:
            if skip:
                skip = False
            elif argument in ("-filter", "-of_objects", "-hierarchical_separator"):
                skip = True
            elif not argument.startswith("-"):
                patterns.extend(tcl.splitlist(argument))
        if name in ("all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design"):
            return Objects.token(kind, ["*"] if name != "current_design" else [DESIGN])
        for pattern in patterns:
            if kind == "port" and not any(glob_pattern(pattern).match(port) for port in port_names):
                fail(f"{path.name} line {line} names port {pattern}, which the netlist lacks")
            elif kind == "clock" and not any(glob_pattern(pattern).match(clock) for clock in clocks):
                fail(f"{path.name} line {line} names clock {pattern} before creating it")
            elif kind == "pin":
                parts = re.split(r"(?<!\\)/", pattern)
                instance, pin = unescape("/".join(parts[:-1])), parts[-1]
                if instance not in instances:
                    fail(f"{path.name} line {line} names pin {pattern}, whose instance the netlist lacks")
                elif pin not in instances[instance]:
                    fail(f"{path.name} line {line} names pin {pattern}, which {instance} lacks in the netlist")
            elif kind == "lib_cell" and pattern.split("/")[-1] not in masters:
                fail(f"{path.name} line {line} names library cell {pattern}, which the netlist does not use")
        return Objects.token(kind, patterns)

    def call(name, *arguments):
        if name in SDC_OBJECTS:
            return objects(name, arguments)
        calls.append((state["line"], name, list(arguments)))
        if name == "create_clock" and "-name" in arguments:
            clocks.add(arguments[arguments.index("-name") + 1])
        return ""

    tcl.createcommand("sdc_call", call)
    for command in SDC_COMMANDS | set(SDC_OBJECTS):
        tcl.eval(f"interp alias sdc {command} {{}} sdc_call {command}")

    # Evaluate one complete command at a time, so that every refusal is named
    pending, first = "", 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not pending:
            first = number
        pending += line + "\n"
        if not tcl.call("info", "complete", pending) or pending.rstrip("\n").endswith("\\"):
            continue
        state["line"] = first
        words = pending.split()
        try:
            tcl.call("interp", "eval", "sdc", pending)
        except tkinter.TclError as error:
            if words and words[0] == "source":
                fail(f"{path.name} line {first} sources {' '.join(words[1:])}, a file outside the hand-off")
            else:
                fail(f"{path.name} line {first}: {error}")
        pending = ""
    if pending:
        fail(f"{path.name} ends inside an unfinished command from line {first}")
    return calls


def delay_arguments(arguments):
    """Value, options and target of a set_input_delay or set_output_delay."""
    options, values, index = {}, [], 0
    while index < len(arguments):
        argument = arguments[index]
        if argument in DELAY_FLAGS:
            options[argument] = True
        elif argument in ("-clock", "-reference_pin") and index + 1 < len(arguments):
            options[argument] = arguments[index + 1]
            index += 1
        else:
            values.append(argument)
        index += 1
    return options, values


def check_sdc(path, ports, instances, masters):
    """Read an SDC view. Returns its clocks {name: port} and its budgets."""
    calls = run_sdc(path, ports, instances, masters)
    clocks, periods = {}, {}
    uncertainty = {"setup": {}, "hold": {}}
    delays = {kind: {"max": {}, "min": {}} for kind in ("input", "output")}
    references = set()
    for line, name, arguments in calls:
        if name == "create_clock":
            targets = [Objects.parse(argument) for argument in arguments]
            targets = [target for target in targets if target and target[0] == "port"]
            if "-name" not in arguments or "-period" not in arguments or len(targets) != 1 or len(targets[0][1]) != 1:
                fail(f"{path.name} line {line} creates a clock that this check cannot read")
                continue
            clock = arguments[arguments.index("-name") + 1]
            port = targets[0][1][0]
            clocks[clock] = port
            periods[clock] = float(arguments[arguments.index("-period") + 1])
            if ports.get(port) != "input":
                fail(f"{path.name} clock {clock} is on {port}, which is no input of the netlist")
        elif name == "set_clock_uncertainty" and not any(re.match(r"-(rise_|fall_)?(from|to)$", argument)
                                                            for argument in arguments):
            for side in ("setup", "hold"):
                if f"-{side}" in arguments:
                    value = float(arguments[arguments.index(f"-{side}") + 1])
                    patterns = [pattern for target in filter(None, map(Objects.parse, arguments))
                                for pattern in target[1]] + [argument for argument in arguments if argument in clocks]
                    for pattern in patterns:
                        for clock in clocks:
                            if glob_pattern(pattern).match(clock):
                                uncertainty[side][clock] = value
        elif name in ("set_input_delay", "set_output_delay"):
            kind = name.split("_")[1]
            options, values = delay_arguments(arguments)
            targets = [Objects.parse(value) for value in values]
            numbers = [value for value, target in zip(values, targets) if target is None]
            targets = [target for target in targets if target]
            clock = options.get("-clock", "")
            clock = (Objects.parse(clock) or ("clock", [clock]))[1]
            try:
                value = float(numbers[0]) if len(numbers) == 1 else None
            except ValueError:
                value = None
            if value is None or len(targets) != 1 or targets[0][0] != "port" or len(clock) != 1:
                fail(f"{path.name} line {line} has a {name} that is not one number, one clock and ports: "
                     f"{' '.join(arguments)}")
                continue
            clock = clock[0]
            if clock not in periods:
                fail(f"{path.name} line {line} times ports on {clock}, which it does not create")
                continue
            if "-reference_pin" in options:
                references.add(Objects.parse(options["-reference_pin"])[1][0]
                               if Objects.parse(options["-reference_pin"]) else options["-reference_pin"])
            sides = [side for side in ("max", "min") if options.get(f"-{side}")] or ["max", "min"]
            for pattern in targets[0][1]:
                for port in ports:
                    if glob_pattern(pattern).match(port):
                        for side in sides:
                            known = delays[kind][side].get(port)
                            pick = max if side == "max" else min
                            delays[kind][side][port] = (clock, value if known is None else pick(known[1], value))
    if not clocks:
        fail(f"{path.name} creates no clock on a port")
    for side in ("setup", "hold"):
        for clock in clocks:
            if clock not in uncertainty[side]:
                fail(f"{path.name} sets no {side} uncertainty on {clock}")
    worst = {side: max(values.values(), default=0.0) for side, values in uncertainty.items()}

    # Every port but the clocks has a budget on both sides
    for port, direction in sorted(ports.items()):
        if port in clocks.values():
            continue
        kind = "input" if direction == "input" else "output"
        for side in ("max", "min"):
            if port not in delays[kind][side]:
                fail(f"{path.name} gives {port} no {side} {kind} delay")
    counts = ", ".join(f"{len(delays[kind]['max'])} {kind}s" for kind in delays)
    print(f"check_views: {path.name} {len(calls)} commands, clocks "
          f"{', '.join(f'{name} on {port}' for name, port in clocks.items())}, port budgets for {counts}, "
          f"reference pins {', '.join(sorted(references)) or 'none'}")
    return clocks, (periods, worst, delays)


# Figures

def report_figures(libraries, clocks):
    rows = []
    for corner in CORNERS:
        _, pins = libraries[corner]
        if not pins:
            continue
        clock = clocks.get("clk", "clk")
        output = clock_to_output(pins["quad_ready"], clock, BUDGET_LOAD) if "quad_ready" in pins else None
        setup = constraint(pins["quad_data[0]"], clock, "setup_rising") if "quad_data[0]" in pins else None
        hold = constraint(pins["quad_data[0]"], clock, "hold_rising") if "quad_data[0]" in pins else None
        tree = None
        for related, kind, timing in arcs(pins.get(clock, Group("pin", []))):
            if kind == "max_clock_tree_path":
                tree = [lookup(timing.children(name)[0], 0.0) for name in ("cell_rise", "cell_fall")]
        rows.append((corner, output, setup, hold, tree))
    if not rows:
        return
    print(f"check_views: figures in ps, rise/fall, quad_ready with {BUDGET_LOAD:g} fF at the top")
    print(f"  {'corner':<6} {'quad_ready clk-to-out':>22} {'quad_data[0] setup':>19} "
          f"{'quad_data[0] hold':>18} {'clk insertion max':>18}")

    def pair(values):
        return "-" if values is None else f"{values[0]:.1f}/{values[1]:.1f}"

    for corner, output, setup, hold, tree in rows:
        print(f"  {corner:<6} {pair(output):>22} {pair(setup):>19} {pair(hold):>18} {pair(tree):>18}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=pathlib.Path)
    args = parser.parse_args()

    # Check that every view is there
    present = {}
    for name in VIEWS:
        path = args.views / name
        if not path.is_file():
            fail(f"{path} is missing")
        elif path.stat().st_size == 0:
            fail(f"{path} is empty")
        else:
            present[name] = path
    print(f"check_views: {len(present)} of {len(VIEWS)} views in {args.views}")

    # Take the ports from the netlist
    if "crop.v" not in present:
        fail("no netlist, so no port list to check the other views against")
        ports, masters, instances = {}, set(), {}
    else:
        ports, masters = read_netlist(present["crop.v"])
        instances = read_instances(present["crop.v"])
        check_interface(ports)
        print(f"check_views: crop.v {len(ports)} port bits, {len(masters)} masters, {len(instances)} instances")

    # Compare each view with the netlist
    if ports:
        clocks, budgets = check_sdc(present["crop.sdc"], ports, instances, masters) \
            if "crop.sdc" in present else ({}, None)
        if "crop_shift.sdc" in present:
            check_sdc(present["crop_shift.sdc"], ports, instances, masters)
        if "crop.lef" in present:
            check_lef(present["crop.lef"], ports)
        reasons = {}
        for port, reason in UNTIMED.items():
            reasons.setdefault(reason, []).append(port)
        for reason, listed in reasons.items():
            print(f"check_views: no arc expected at {', '.join(listed)}: {reason}")
        libraries = {}
        for corner in CORNERS:
            name = f"crop_{corner}.lib"
            libraries[corner] = check_liberty(present[name], ports, clocks) if name in present else (None, {})
        check_corners(libraries)
        if budgets and clocks:
            check_budgets(libraries, budgets, ports, clocks)
        if "crop.spef" in present:
            check_spef(present["crop.spef"], ports)
        if "crop.gds" in present:
            check_gds(present["crop.gds"], masters)
        report_figures(libraries, clocks)

    if problems:
        print(f"check_views: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    print("check_views: PASS, every view is there and agrees with the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
