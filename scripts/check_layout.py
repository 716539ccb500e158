#!/usr/bin/env python3
# ============================================================================
# check_layout.py : floorplan and scan rules of the placed pfe
# ============================================================================

import argparse
import os
import re
import sys
import tomllib
from fnmatch import fnmatchcase

# ----------------------------------------------------------------------------
# Targets of the specification (section 7)
# ----------------------------------------------------------------------------

TARGET_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
CORE_ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
KEEPOUT_SHARE = 0.2
CHAIN_END_DOMAIN = "core_clk"
FIFO_CHANNEL = (15.0, 25.0)
SCAN_CHAINS = 16
LOCKUP_DISTANCE = 20.0
CLOCK_CENTRE_DISTANCE = 5.0
CLOCK_PAIR_DISTANCE = 2.0

WEST_PORTS = ["mac_rx_*"]
EAST_PORTS = ["dma_*"]
SOUTH_PORTS = ["ahb_*", "scan_*", "*_rst_n", "core_clk", "fab_clk"]
FUNCTIONAL_CLOCKS = ["core_clk", "fab_clk", "mac_rx_clk"]

failures = []
opened = []
pending = set()


# A rule whose key has a row in signoff/pending is a listed miss: it is
# still judged and printed, as OPEN, and fails the check once it passes,
# since a row under which nothing fails must go.
def report(ok, message, key=None):
    if key is not None and key in pending:
        if ok:
            print(f"FAIL  {message}, but signoff/pending still lists {key}")
            failures.append(message)
        else:
            print(f"OPEN  {message}, listed in signoff/pending as {key}")
            opened.append(message)
        return
    print(("pass  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def read_pending(path):
    keys = set()
    if path is None or not os.path.exists(path):
        return keys
    for text in open(path):
        words = text.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


# ----------------------------------------------------------------------------
# Settings, Tcl lines of the form 'set name value'
# ----------------------------------------------------------------------------

def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 1
            end = index + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings:
        raise KeyError(f"settings lack {name}")
    return tcl_words(settings[name])[0]


def setting_list(settings, name):
    return tcl_words(setting(settings, name))


# ----------------------------------------------------------------------------
# LEF: layers, cell sizes, pin directions and the SRAMs' pin edges
# ----------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.layers = {}
        self.sizes = {}
        self.classes = {}
        self.directions = {}
        self.pin_boxes = {}

    def read(self, path):
        layer = macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
                self.layers[layer] = {"type": None, "direction": None}
            elif words[0] == "TYPE" and layer and macro is None:
                self.layers[layer]["type"] = words[1]
            elif words[0] == "DIRECTION" and layer and macro is None:
                self.layers[layer]["direction"] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                macro = words[1]
                self.directions[macro] = {}
                self.pin_boxes[macro] = []
            elif macro and words[0] == "SIZE":
                self.sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and pin is None:
                self.classes[macro] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
                self.directions[macro][pin] = "INPUT"
            elif macro and pin and words[0] == "DIRECTION":
                self.directions[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                self.directions[macro][pin] = "SUPPLY"
            elif macro and pin and words[0] == "RECT" and self.directions[macro][pin] != "SUPPLY":
                self.pin_boxes[macro].append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None

    def metal_and_cut_layers(self):
        return [name for name, layer in self.layers.items() if layer["type"] in ("ROUTING", "CUT")]

    def pin_edge(self, master):
        """Edge of the R0 view that holds all signal pins, if there is one."""
        width, height = self.sizes[master]
        boxes = self.pin_boxes[master]
        if boxes and all(box[0] < 0.5 for box in boxes):
            return "west"
        if boxes and all(box[2] > width - 0.5 for box in boxes):
            return "east"
        return None


# DEF orientation to the edge that the R0 west edge turns into
WEST_EDGE_AFTER = {"N": "west", "FS": "west", "S": "east", "FN": "east"}


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = []
        self.nets = {}
        self.parse(open(path).read())

    def parse(self, text):
        section = None
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            # A section's closing line starts the next statement
            if words[0] == "END" and len(words) >= 2 and words[1] != "DESIGN":
                section = None
                words = words[2:]
                if not words:
                    continue
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and len(words) == 2:
                section = words[0]
                continue
            if section is None:
                self.header(words)
            elif section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "BLOCKAGES":
                self.blockage(words)
            elif section == "SPECIALNETS":
                self.special_net(words)
            elif section == "NETS":
                self.net(words)

    def header(self, words):
        if words[0] == "UNITS":
            self.units = int(words[3])
        elif words[0] == "DIEAREA":
            self.die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            self.rows.append((x, y, x + count * step))

    def component(self, words):
        name, master = words[1], words[2]
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.components[name] = (master, location)

    def pin(self, words):
        name = words[1]
        entry = {"net": None, "direction": None, "layer": None, "location": None, "use": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and entry["location"] is None:
                entry["location"] = (int(words[index + 2]), int(words[index + 3]))
        self.pins[name] = entry

    def blockage(self, words):
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        box = numbers[-4:]
        if words[1] == "LAYER":
            self.blockages.append(("layer", words[2], box))
        elif words[1] == "PLACEMENT":
            kind = "soft" if "SOFT" in words else "partial" if "PARTIAL" in words else "hard"
            self.blockages.append((kind, None, box))

    def special_net(self, words):
        layer = None
        width = 0
        previous = None
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                width = int(words[index + 2]) if re.fullmatch(r"\d+", words[index + 2]) else 0
                previous = None
                index += 3
                continue
            if word == "(" and layer is not None:
                x = words[index + 1]
                y = words[index + 2]
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                # Special wires end flush with their points and widen across only
                half = width // 2
                if previous is None:
                    self.special.append((layer, [x, y, x, y]))
                elif y == previous[1]:
                    self.special.append((layer, [min(x, previous[0]), y - half, max(x, previous[0]), y + half]))
                else:
                    self.special.append((layer, [x - half, min(y, previous[1]), x + half, max(y, previous[1])]))
                previous = (x, y)
                index = words.index(")", index) + 1
                continue
            index += 1

    def net(self, words):
        name = words[1]
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[name] = members

    def um(self, value):
        return value / self.units

    def core(self):
        return [min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows) + self.row_height]

    @property
    def row_height(self):
        heights = sorted({row[1] for row in self.rows})
        return min(b - a for a, b in zip(heights, heights[1:]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def component_box(layout, library, name):
    master, (x, y, orient) = layout.components[name]
    width, height = library.sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + round(width * layout.units), y + round(height * layout.units)]


def matches(name, patterns):
    return any(fnmatchcase(name, pattern) for pattern in patterns)


# ----------------------------------------------------------------------------
# Settings against the targets
# ----------------------------------------------------------------------------

def check_settings(settings, limits):
    width = float(setting(settings, "core_size_x"))
    height = float(setting(settings, "core_size_y"))
    side = float(setting(settings, "keepout_size"))
    margin = float(setting(settings, "core_margin"))
    report(abs(width / height - CORE_ASPECT) <= ASPECT_TOLERANCE * CORE_ASPECT,
           f"settings: core width over height {width / height:.3f} (target {CORE_ASPECT})")
    report(abs(side - KEEPOUT_SHARE * height) <= 0.27,
           f"settings: keep-out side {side} um, {side / height:.3f} of the core's height (target {KEEPOUT_SHARE})")
    die_area = (width + 2 * margin) * (height + 2 * margin)
    die_goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    report(bool(die_goals), "settings: the limits bound die_area_um2")
    for goal in die_goals:
        report(die_area <= goal["max"], f"settings: die {die_area:.0f} um2 (at most {goal['max']})")
    chains = int(setting(settings, "scan_chain_count"))
    report(chains == SCAN_CHAINS, f"settings: {chains} scan chains (target {SCAN_CHAINS})")

    top = limits["routing"]["top_layer"]
    low, high = setting(settings, "signal_layers").split("-")
    report(low == "M2" and high == top, f"settings: signal layers {low}-{high} (target M2-{top})")
    clock_low, clock_high = setting(settings, "clock_layers").split("-")
    report(int(clock_high[1:]) <= int(top[1:]) and int(clock_low[1:]) >= 2,
           f"settings: clock layers {clock_low}-{clock_high} within M2-{top}")
    report(setting(settings, "top_signal_layer") == top, f"settings: top signal layer {setting(settings, 'top_signal_layer')} (target {top})")


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

def keepout_box(layout):
    """The hard placement blockage nearest the core's north-east corner."""
    hard = [box for kind, _, box in layout.blockages if kind == "hard"]
    if not hard:
        return None
    core = layout.core()
    return min(hard, key=lambda box: abs(box[2] - core[2]) + abs(box[3] - core[3]))


def check_floorplan(layout, library):
    core = layout.core()
    width, height = layout.um(core[2] - core[0]), layout.um(core[3] - core[1])
    print(f"info  core {width:.3f} x {height:.3f} um, die {layout.um(layout.die[2]):.3f} x {layout.um(layout.die[3]):.3f} um")
    report(abs(width / height - CORE_ASPECT) <= ASPECT_TOLERANCE * CORE_ASPECT,
           f"floorplan: core width over height {width / height:.3f} (target {CORE_ASPECT})")

    keepout = keepout_box(layout)
    report(keepout is not None, "floorplan: keep-out placement blockage present")
    if keepout is None:
        return
    side = layout.um(keepout[2] - keepout[0])
    report(keepout[2] == core[2] and keepout[3] == core[3], "floorplan: keep-out at the core's north-east corner")
    report(abs(side - KEEPOUT_SHARE * height) <= layout.um(layout.row_height)
           and keepout[3] - keepout[1] == keepout[2] - keepout[0],
           f"floorplan: keep-out square of {side:.2f} um (target {KEEPOUT_SHARE * height:.2f})")

    cells = macros = 0.0
    for name, (master, _) in layout.components.items():
        area = library.sizes[master][0] * library.sizes[master][1]
        if library.classes.get(master) == "BLOCK":
            macros += area
        else:
            cells += area
    free = width * height - side * side
    utilization = (cells + macros) / free
    print(f"info  floorplan cells {cells:.1f} um2, macros {macros:.1f} um2")
    report(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"floorplan: utilization {100 * utilization:.2f}% (target {100 * TARGET_UTILIZATION:.0f}%)",
           "floorplan_utilization")


def check_keepout(layout, library, stage):
    keepout = keepout_box(layout)
    if keepout is None:
        report(False, f"{stage}: keep-out placement blockage present")
        return
    layers = {layer for kind, layer, box in layout.blockages if kind == "layer" and covers(box, keepout)}
    missing = [layer for layer in library.metal_and_cut_layers() if layer not in layers]
    report(not missing, f"{stage}: keep-out blocked on every metal and cut layer" + (f", not on {' '.join(missing)}" if missing else ""))

    inside = [name for name, (master, location) in layout.components.items()
              if location and overlaps(component_box(layout, library, name), keepout)]
    report(not inside, f"{stage}: keep-out holds no cell" + (f", {len(inside)} found such as {inside[0]}" if inside else ""))
    rows = [row for row in layout.rows if overlaps([row[0], row[1], row[2], row[1] + layout.row_height], keepout)]
    report(not rows, f"{stage}: keep-out holds no row")
    wires = [layer for layer, box in layout.special if overlaps(box, keepout)]
    report(not wires, f"{stage}: keep-out holds no supply wire" + (f", {len(wires)} found on {wires[0]}" if wires else ""))
    pins = [name for name, pin in layout.pins.items() if pin["location"]
            and keepout[0] <= pin["location"][0] and keepout[1] <= pin["location"][1]]
    report(not pins, f"{stage}: no pin beside the keep-out" + (f", {pins[0]} is" if pins else ""))


def check_macros(layout, library, settings):
    core = layout.core()
    centre_x = (core[0] + core[2]) / 2
    groups = {}
    for name, (master, location) in layout.components.items():
        if library.classes.get(master) == "BLOCK":
            groups.setdefault(master, []).append(name)

    def edge(name):
        master, (x, y, orient) = layout.components[name]
        after = WEST_EDGE_AFTER.get(orient)
        if library.pin_edge(master) != "west" or after is None:
            return None
        box = component_box(layout, library, name)
        return after, (box[0] if after == "west" else box[2])

    # FIFO: two columns, the west one mirrored, pins facing across the channel
    fifo = groups.get(setting(settings, "fifo_master"), [])
    columns = {}
    for name in fifo:
        columns.setdefault(layout.components[name][1][0], []).append(name)
    report(len(fifo) == int(setting(settings, "fifo_count")) and len(columns) == 2
           and all(len(column) == len(fifo) // 2 for column in columns.values()),
           f"macros: {len(fifo)} FIFO SRAMs in {len(columns)} columns of {[len(c) for c in columns.values()]}")
    if len(columns) == 2:
        west_x, east_x = sorted(columns)
        west_edges = {edge(name) for name in columns[west_x]}
        east_edges = {edge(name) for name in columns[east_x]}
        facing = (len(west_edges) == 1 and len(east_edges) == 1 and None not in west_edges | east_edges
                  and next(iter(west_edges))[0] == "east" and next(iter(east_edges))[0] == "west")
        report(facing, "macros: west FIFO column mirrored, both pin edges face the channel")
        if facing:
            channel = layout.um(next(iter(east_edges))[1] - next(iter(west_edges))[1])
            report(FIFO_CHANNEL[0] <= channel <= FIFO_CHANNEL[1], f"macros: FIFO channel {channel:.2f} um (about 20)")
        report(west_x == core[0], "macros: FIFO columns at the west edge")

    def facing_pairs(names, label, flush):
        ordered = sorted(names, key=lambda name: layout.components[name][1][0])
        ok = len(ordered) % 2 == 0 and len(ordered) > 0
        for left, right in zip(ordered[0::2], ordered[1::2]):
            left_edge, right_edge = edge(left), edge(right)
            ok = ok and left_edge is not None and right_edge is not None
            ok = ok and left_edge[0] == "east" and right_edge[0] == "west"
        report(ok, f"macros: {len(ordered)} {label} SRAMs in facing pairs")
        boxes = [component_box(layout, library, name) for name in ordered]
        if flush == "north":
            report(all(core[3] - box[3] < layout.units * 0.05 for box in boxes), f"macros: {label} SRAMs flush with the north edge")
        else:
            report(all(box[1] == core[1] for box in boxes), f"macros: {label} SRAMs flush with the south edge")
        return boxes

    facing_pairs(groups.get(setting(settings, "context_master"), []), "context", "north")
    tag_boxes = facing_pairs(groups.get(setting(settings, "tag_master"), []), "tag", "south")
    report(all(box[0] >= centre_x for box in tag_boxes), "macros: tag SRAMs east of centre")

    names = [name for group in groups.values() for name in group]
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
               if overlaps(component_box(layout, library, a), component_box(layout, library, b))]
    report(not clashes, "macros: no two macros overlap")
    outside = [name for name in names if not covers(core, component_box(layout, library, name))]
    report(not outside, "macros: every macro inside the core")


def check_pins(layout, library, settings):
    die = layout.die
    keepout = keepout_box(layout)
    horizontal = setting_list(settings, "horizontal_pin_layers")
    vertical = setting_list(settings, "vertical_pin_layers")
    problems = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            problems.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        side = "west" if x <= die[0] + 100 else "east" if x >= die[2] - 100 else "south" if y <= die[1] + 100 else "north"
        expected = ("south" if matches(name, SOUTH_PORTS) else "west" if matches(name, WEST_PORTS)
                    else "east" if matches(name, EAST_PORTS) else None)
        if side != expected:
            problems.append(f"{name} on the {side} edge, not {expected}")
        layers = horizontal if side in ("west", "east") else vertical
        if pin["layer"] not in layers:
            problems.append(f"{name} on {pin['layer']}, not {'/'.join(layers)}")
        elif library.layers[pin["layer"]]["direction"] != ("HORIZONTAL" if side in ("west", "east") else "VERTICAL"):
            problems.append(f"{name} on {pin['layer']}, whose direction does not suit the {side} edge")
        if side == "east" and keepout and y >= keepout[1]:
            problems.append(f"{name} beside the keep-out")
    report(not problems, "pins: sides and layers per interface" + (f", {len(problems)} wrong such as {problems[0]}" if problems else ""))

    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    clocks = {name: layout.pins[name]["location"] for name in ("core_clk", "fab_clk", "mac_rx_clk") if name in layout.pins}
    if len(clocks) == 3:
        core_x = clocks["core_clk"][0]
        fab_x = clocks["fab_clk"][0]
        report(abs(core_x - centre_x) <= CLOCK_CENTRE_DISTANCE * layout.units and abs(fab_x - centre_x) <= CLOCK_CENTRE_DISTANCE * layout.units
               and abs(core_x - fab_x) <= CLOCK_PAIR_DISTANCE * layout.units,
               f"pins: core_clk and fab_clk side by side at the south centre ({layout.um(core_x):.2f}, {layout.um(fab_x):.2f})")
        report(abs(clocks["mac_rx_clk"][1] - centre_y) <= CLOCK_CENTRE_DISTANCE * layout.units,
               f"pins: mac_rx_clk at the west centre ({layout.um(clocks['mac_rx_clk'][1]):.2f})")
    else:
        report(False, "pins: clock ports present")


def check_layers(layout, library, limits):
    top = int(limits["routing"]["top_layer"][1:])
    above = sorted({pin["layer"] for pin in layout.pins.values()
                    if pin["layer"] and pin["layer"].startswith("M") and int(pin["layer"][1:]) > top})
    report(not above, f"layers: no pin above M{top}" + (f", found on {' '.join(above)}" if above else ""))
    above = sorted({layer for layer, _ in layout.special if re.fullmatch(r"M\d+", layer) and int(layer[1:]) > top})
    report(not above, f"layers: no supply wire above M{top}" + (f", found on {' '.join(above)}" if above else ""))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.pins_of = {}
        for net, members in layout.nets.items():
            for component, pin in members:
                if component != "PIN":
                    self.pins_of.setdefault(component, {})[pin] = net
        self.clock_memo = {}

    def master(self, component):
        return self.layout.components[component][0]

    def direction(self, component, pin):
        return self.library.directions[self.master(component)].get(pin, "INPUT")

    def driver(self, net):
        for component, pin in self.layout.nets.get(net, []):
            if component == "PIN":
                if self.layout.pins[pin]["direction"] == "INPUT":
                    return ("port", pin)
            elif self.direction(component, pin) == "OUTPUT":
                return (component, pin)
        return None

    def inputs(self, component):
        return [net for pin, net in self.pins_of.get(component, {}).items() if self.direction(component, pin) == "INPUT"]

    def clock_ports(self, net):
        if net in self.clock_memo:
            return self.clock_memo[net]
        self.clock_memo[net] = set()
        driver = self.driver(net)
        ports = set()
        if driver and driver[0] == "port":
            ports = {driver[1]}
        elif driver:
            pins = self.pins_of.get(driver[0], {})
            sources = [pins["CLK"]] if "CLK" in pins else self.inputs(driver[0])
            for source in sources:
                ports |= self.clock_ports(source)
        self.clock_memo[net] = ports
        return ports

    def domain(self, component):
        net = self.pins_of.get(component, {}).get("CLK")
        found = sorted(self.clock_ports(net) & set(FUNCTIONAL_CLOCKS)) if net else []
        return found[0] if len(found) == 1 else None

    def passes(self, component):
        """A buffer or inverter: one input, one output, no clock."""
        pins = self.pins_of.get(component, {})
        master = self.master(component)
        signal = [pin for pin, direction in self.library.directions[master].items() if direction != "SUPPLY"]
        return len(signal) == 2 and "CLK" not in pins and not master.startswith("TIE")

    def gated(self, component):
        """A flop whose clock pin a clock gate drives, through buffers and inverters."""
        net = self.pins_of.get(component, {}).get("CLK")
        for _ in range(16):
            driver = self.driver(net) if net else None
            if driver is None or driver[0] == "port":
                return False
            if "GCLK" in self.pins_of.get(driver[0], {}):
                return True
            if not self.passes(driver[0]):
                return False
            net = self.inputs(driver[0])[0]
        return False

    def register_behind(self, net, asynchronous_inputs):
        for _ in range(8):
            driver = self.driver(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver if driver[1] in asynchronous_inputs else None
            pins = self.pins_of.get(driver[0], {})
            if "CLK" in pins and "GCLK" not in pins:
                return driver
            if not self.passes(driver[0]):
                return None
            net = self.inputs(driver[0])[0]
        return None

    def first_stage(self, component, asynchronous_inputs):
        """A flop fed, through buffers, by another domain or an asynchronous input."""
        data = self.pins_of.get(component, {}).get("D")
        source = self.register_behind(data, asynchronous_inputs) if data else None
        if source is None:
            return False
        return source[0] == "port" or self.domain(source[0]) not in (None, self.domain(component))

    def registers_within(self, net, depth):
        driver = self.driver(net)
        if driver is None or driver[0] == "port":
            return []
        pins = self.pins_of.get(driver[0], {})
        if "CLK" in pins and "GCLK" not in pins:
            return [driver[0]]
        if depth == 0:
            return []
        return [register for source in self.inputs(driver[0]) for register in self.registers_within(source, depth - 1)]

    def synchronizer_stage(self, component, asynchronous_inputs):
        """A first stage, or a flop whose D reaches a first stage through a few gates (the second stage)."""
        if self.first_stage(component, asynchronous_inputs):
            return True
        data = self.pins_of.get(component, {}).get("D")
        return bool(data) and any(self.first_stage(source, asynchronous_inputs)
                                  for source in self.registers_within(data, 3))

    def successors(self, net, lockup_master):
        """Scan inputs, lock-up latches and scan outputs behind a net, through buffers."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.layout.nets.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                    continue
                master = self.master(component)
                if pin == "SI" and master.startswith("SDF"):
                    found.append((component, "SI"))
                elif pin == "D" and master == lockup_master:
                    found.append((component, "D"))
                elif self.direction(component, pin) == "INPUT" and self.passes(component):
                    output = [n for p, n in self.pins_of[component].items() if self.direction(component, p) == "OUTPUT"]
                    stack.extend(output)
        return found


def check_enable_tree(layout, netlist, settings, flops):
    """scan_en reaches every scan flop through buffers, none driving too many pins."""
    port = setting(settings, "scan_enable_port")
    limit = int(setting(settings, "scan_enable_fanout"))
    reached = set()
    widest = 0
    deepest = 0
    level = [layout.pins[port]["net"]] if port in layout.pins else []
    depth = 0
    while level:
        following = []
        for net in level:
            loads = [(component, pin) for component, pin in layout.nets.get(net, [])
                     if component != "PIN" and netlist.direction(component, pin) == "INPUT"]
            widest = max(widest, len(loads))
            for component, pin in loads:
                if netlist.passes(component):
                    following.extend(n for p, n in netlist.pins_of[component].items()
                                     if netlist.direction(component, p) == "OUTPUT")
                elif pin == "SE":
                    reached.add(component)
        deepest = depth
        depth += 1
        level = following
    missing = flops - reached
    print(f"info  scan enable tree: {deepest} buffer levels, at most {widest} loads a net")
    report(not missing and widest <= limit,
           f"scan: {port} buffered as a tree to every scan flop, at most {limit} loads a net"
           + (f"; {len(missing)} flops not reached" if missing else "")
           + (f"; a net with {widest} loads" if widest > limit else ""))


def check_scan(layout, library, settings):
    netlist = Netlist(layout, library)
    lockup_master = setting(settings, "lockup_master")
    asynchronous_inputs = setting_list(settings, "asynchronous_inputs")
    flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDF")}
    plain = [name for name, (master, _) in layout.components.items() if master.startswith("DFF")]
    report(not plain, f"scan: every flop is a scan flop" + (f", {len(plain)} plain ones such as {plain[0]}" if plain else ""))

    chains = []
    problems = []
    used = set()
    for index in range(SCAN_CHAINS):
        port = f"scan_in[{index}]"
        if port not in layout.pins:
            problems.append(f"no port {port}")
            continue
        net = layout.pins[port]["net"]
        chain = []
        latches = 0
        ended = False
        while not ended and len(chain) <= len(flops):
            nexts = netlist.successors(net, lockup_master)
            if len(nexts) != 1:
                problems.append(f"chain {index} forks or stops after {len(chain)} flops ({len(nexts)} successors)")
                break
            component, pin = nexts[0]
            if component == "port":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {pin}")
                ended = True
            elif pin == "D":
                if not chain or netlist.domain(component) != netlist.domain(chain[-1]):
                    problems.append(f"chain {index}: lock-up {component} not clocked by the launching domain")
                else:
                    a = component_box(layout, library, component)
                    b = component_box(layout, library, chain[-1])
                    if abs(a[0] - b[0]) + abs(a[1] - b[1]) > LOCKUP_DISTANCE * layout.units:
                        problems.append(f"chain {index}: lock-up {component} far from {chain[-1]}")
                chain.append(component)
                latches += 1
                net = netlist.pins_of[component]["Q"]
            else:
                if component in used:
                    problems.append(f"chain {index} meets {component} twice")
                    break
                used.add(component)
                chain.append(component)
                net = netlist.pins_of[component].get("QN")
        chains.append((index, chain, latches))

    lengths = []
    for index, chain, latches in chains:
        members = [name for name in chain if name in flops]
        lengths.append(len(members))
        previous = None
        latched = False
        for name in chain:
            if name not in flops:
                latched = True
                continue
            domain = netlist.domain(name)
            if domain is None:
                problems.append(f"chain {index}: {name} has no single functional clock")
            if previous is not None and domain != previous[1] and not latched:
                problems.append(f"chain {index}: {previous[0]} to {name} changes domain without a lock-up latch")
            previous = (name, domain)
            latched = False
        if members:
            tail = members[-1]
            if netlist.domain(tail) != CHAIN_END_DOMAIN:
                problems.append(f"chain {index} ends on {tail}, not a {CHAIN_END_DOMAIN} flop")
            if netlist.synchronizer_stage(tail, asynchronous_inputs):
                problems.append(f"chain {index} ends on a synchronizer stage, {tail}")
            if netlist.gated(tail):
                problems.append(f"chain {index} ends on {tail}, behind a clock gate")
            if netlist.gated(members[0]):
                problems.append(f"chain {index} begins on {members[0]}, behind a clock gate")
        print(f"info  chain {index:2d}: {len(members)} flops, {latches} lock-up latches")

    check_enable_tree(layout, netlist, settings, flops)

    missing = flops - used
    report(not missing, f"scan: every scan flop in a chain" + (f", {len(missing)} left out such as {sorted(missing)[0]}" if missing else ""))
    report(len(chains) == SCAN_CHAINS and lengths and max(lengths) - min(lengths) <= 1,
           f"scan: {len(chains)} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops")
    report(not problems, f"scan: chains stitched with lock-up latches at domain changes, each beginning on an ungated flop and ending on an ungated {CHAIN_END_DOMAIN} flop that is no synchronizer stage"
           + (f"; {len(problems)} faults such as {problems[0]}" if problems else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds the pfe layout and its settings to the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after detailed placement")
    parser.add_argument("--settings", required=True, action="append", help="flow settings; later files override")
    parser.add_argument("--limits", required=True, help="the specification's limits file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--pending", help="signoff/pending, whose own rows list known misses")
    args = parser.parse_args()

    try:
        pending.update(read_pending(args.pending))
        settings = read_settings(args.settings)
        limits = tomllib.load(open(args.limits, "rb"))
        library = Library()
        lef_dir = os.path.join(args.platform, "lef")
        library.read(os.path.join(lef_dir, setting(settings, "tech_lef")))
        for name in setting_list(settings, "cell_lefs"):
            library.read(os.path.join(lef_dir, name))
        for key in ("fifo_master", "context_master", "tag_master"):
            library.read(os.path.join(lef_dir, setting(settings, key) + ".lef"))
        floorplan = Layout(args.floorplan)
        placed = Layout(args.placed)

        check_settings(settings, limits)
        check_floorplan(floorplan, library)
        check_keepout(floorplan, library, "floorplan")
        check_keepout(placed, library, "placed")
        check_macros(placed, library, settings)
        check_pins(placed, library, settings)
        check_layers(placed, library, limits)
        check_scan(placed, library, settings)
    except (OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  the check could not run: {error}")
        return 2

    if failures:
        print(f"LAYOUT CHECK FAIL: {len(failures)} rules broken")
        return 1
    if opened:
        print(f"LAYOUT CHECK OPEN: {len(opened)} rules broken, each listed in signoff/pending")
        return 0
    print("LAYOUT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
