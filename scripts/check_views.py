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

def glob_pattern(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in pattern) + "$")


def check_sdc(path, ports):
    text = path.read_text()
    clocks = dict(re.findall(r"create_clock\s+-name\s+(\w+)\s+.*?\[get_ports\s+\{?(\w+)\}?\]", text))
    if not clocks:
        fail(f"{path.name} creates no clock on a port")
    for name, port in clocks.items():
        if ports.get(port) != "input":
            fail(f"{path.name} clock {name} is on {port}, which is no input of the netlist")
    names = set(ports) | {re.sub(r"\[\d+\]$", "", port) for port in ports}
    for found in re.findall(r"get_ports\s+(\{[^}]*\}|[^\]\s]+)", text):
        for pattern in found.strip("{}").split():
            if not any(glob_pattern(pattern).match(name) for name in names):
                fail(f"{path.name} names port {pattern}, which the netlist lacks")
    for sourced in re.findall(r"^\s*source\s+(\S+)", text, re.M):
        if "$" not in sourced and not pathlib.Path(sourced).exists():
            fail(f"{path.name} sources {sourced}, which does not exist")
    print(f"check_views: {path.name} clocks {', '.join(f'{name} on {port}' for name, port in clocks.items())}")
    return clocks


def read_budgets(path, ports):
    """Clock periods, uncertainty and the port delays of the constraints, in ps."""
    text = path.read_text()
    periods = {name: float(period)
               for name, period in re.findall(r"create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)", text)}
    uncertainty = {side: float(value) for side, value in
                   re.findall(r"^\s*set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+\[all_clocks\]", text, re.M)}
    for side in ("setup", "hold"):
        if side not in uncertainty:
            fail(f"{path.name} sets no {side} uncertainty on every clock")
            uncertainty[side] = 0.0

    # Follow the variables that name a reference clock or a list of ports
    references = dict(re.findall(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", text, re.M))
    lists = dict(re.findall(r"^\s*set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\]", text, re.M))
    delays = {kind: {"max": {}, "min": {}} for kind in ("input", "output")}
    for kind, arguments in re.findall(r"^\s*set_(input|output)_delay\s+(.*)$", text, re.M):
        clock = re.search(r"\{\*\}\$(\w+)|-clock\s+(\w+)", arguments)
        side = re.search(r"-(max|min)\s+([-\d.]+)", arguments)
        target = re.search(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\]\s*$|\$(\w+)\s*$", arguments)
        if not clock or not side or not target:
            fail(f"{path.name} has a set_{kind}_delay that this check cannot read: {arguments.strip()}")
            continue
        clock = references.get(clock.group(1), clock.group(1)) if clock.group(1) else clock.group(2)
        patterns = target.group(1) if target.group(1) else lists.get(target.group(2), "")
        if clock not in periods:
            fail(f"{path.name} times {patterns} on {clock}, which it does not create")
            continue
        for pattern in patterns.strip("{}").split():
            for port in ports:
                if glob_pattern(pattern).match(port):
                    delays[kind][side.group(1)][port] = (clock, float(side.group(2)))
    counts = ", ".join(f"{len(delays[kind]['max'])} {kind}s" for kind in delays)
    print(f"check_views: {path.name} port budgets for {counts}")
    return periods, uncertainty, delays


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
        ports, masters = {}, set()
    else:
        ports, masters = read_netlist(present["crop.v"])
        check_interface(ports)
        print(f"check_views: crop.v {len(ports)} port bits, {len(masters)} masters")

    # Compare each view with the netlist
    if ports:
        clocks = check_sdc(present["crop.sdc"], ports) if "crop.sdc" in present else {}
        if "crop_shift.sdc" in present:
            check_sdc(present["crop_shift.sdc"], ports)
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
        if "crop.sdc" in present and clocks:
            check_budgets(libraries, read_budgets(present["crop.sdc"], ports), ports, clocks)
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
