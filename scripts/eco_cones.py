#!/usr/bin/env python3
"""Functional ECO patch: compares a netlist with its patched resynthesis and copies the changed cones."""

import argparse
import collections
import hashlib
import math
import re
import sys

import numpy

import eco_spares

WORDS = 512
PATTERNS = WORDS * 64
# A net that is almost constant over the patterns matches too many others, so
# it is copied rather than reused, down to nets that toggle often enough.
WEAK_COUNT = 64
MAX_FANOUT = 8
SITE_WIDTH = 480
SPLIT_BUFFER = "sg13g2_buf_1"
# A candidate with room is taken over a full nearer one only within this reach, in nm
SPLIT_REACH = 50000
ROW_HEIGHT = 3780

FLOP = re.compile(r"sg13g2_s?dfrbp")
LATCH = re.compile(r"sg13g2_dl(lrq|hq|hr|hrq|lr)")
GATE = re.compile(r"sg13g2_s?lgcp")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)")
REPEATER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
SCAN_ENABLE = "scan_en"
SPARE = "spare_"


# Liberty functions

def read_liberty(path):
    """{cell: {pin: function or None}} for the output pins, and {cell: [input pins]}."""
    text = open(path).read()
    outputs, inputs = {}, {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        cell = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        outputs[cell], inputs[cell] = {}, []
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            block = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", block).group(1)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", block.split("timing ()")[0].split("internal_power")[0])
            if direction == "output":
                outputs[cell][pin.group(1)] = function.group(1) if function else None
            else:
                inputs[cell].append(pin.group(1))
    return outputs, inputs


def compile_function(function):
    expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', expression)
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "ZEROS", expression)
    return eval(f"lambda v: {expression}", {"ONES": ONES, "ZEROS": ZEROS})


ONES = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF), dtype=numpy.uint64)
ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)


# Netlists

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.ports = {}
        self.cells = {}
        identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
        for statement in text.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)$", statement)
            if declaration:
                direction, high, low, name = declaration.groups()
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            cell = re.match(rf"(sg13g2_\w+|RM_\w+)\s+({identifier})\s*\((.*)\)$", statement, flags=re.S)
            if not cell:
                continue
            master, name, body = cell.group(1), net_name(cell.group(2)), cell.group(3)
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    parts = [part.strip() for part in value.strip("{} ").split(",")]
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = net_name(part)
                else:
                    pins[pin] = net_name(value)
            self.cells[name] = (master, pins)
        self.outputs_of, self.inputs_of = library
        self.index()

    def is_output(self, master, pin):
        if master.startswith("RM_"):
            return "_DOUT[" in pin
        return pin in self.outputs_of[master]

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.cells.items():
            if PHYSICAL.match(master):
                continue
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, master):
        if master.startswith("RM_"):
            return "macro"
        if FLOP.match(master):
            return "flop"
        if GATE.match(master):
            return "gate"
        if LATCH.match(master):
            return "latch"
        if PHYSICAL.match(master):
            return "physical"
        return "logic"


# Simulation

def random_words(key):
    seed = int.from_bytes(hashlib.blake2b(key.encode(), digest_size=8).digest(), "little")
    return numpy.random.Generator(numpy.random.PCG64(seed)).integers(0, 2**64, WORDS, dtype=numpy.uint64, endpoint=False)


def digest(words):
    return hashlib.blake2b(words.tobytes(), digest_size=16).digest()


def ones_count(words):
    return int(numpy.unpackbits(words.view(numpy.uint8)).sum())


def simulate(netlist):
    """Values of every net, from random values on ports, register and macro outputs."""
    values = {}
    for name, direction in netlist.ports.items():
        if direction == "input":
            values[name] = ZEROS if name == SCAN_ENABLE else random_words(f"port {name}")
    functions = {}
    pending = collections.Counter()
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(master)
        if kind == "flop" or kind == "latch":
            q = random_words(f"register {name}")
            if "Q" in pins:
                values[pins["Q"]] = q
            if "Q_N" in pins:
                values[pins["Q_N"]] = ~q
        elif kind == "gate":
            values[pins["GCLK"]] = random_words(f"gate {name}")
        elif kind == "macro":
            for pin, net in pins.items():
                if netlist.is_output(master, pin):
                    values[net] = random_words(f"macro {name}/{pin}")
    order = []
    waiting = collections.defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        if netlist.kind(master) != "logic":
            continue
        inputs = [pins[pin] for pin in netlist.inputs_of[master] if pin in pins]
        missing = {net for net in inputs if net not in values and net in netlist.driver}
        pending[name] = len(missing)
        for net in missing:
            waiting[net].append(name)
        if not missing:
            order.append(name)
    compiled = {}
    position = 0
    while position < len(order):
        name = order[position]
        position += 1
        master, pins = netlist.cells[name]
        if master not in compiled:
            compiled[master] = {pin: compile_function(function) for pin, function in netlist.outputs_of[master].items()}
        inputs = {pin: values.get(pins.get(pin), ZEROS) for pin in netlist.inputs_of[master]}
        for pin, function in compiled[master].items():
            if pin in pins:
                net = pins[pin]
                values[net] = function(inputs)
                for follower in waiting.pop(net, []):
                    pending[follower] -= 1
                    if pending[follower] == 0:
                        order.append(follower)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        sys.exit(f"combinational loop or undriven logic at {len(stuck)} cells, such as {stuck[:3]}")
    return values


# Clock paths and endpoints

def clock_path(netlist, values, net):
    """(root clock, gates from the flop up, enable values ANDed) of a clock net."""
    gates = []
    enable = ONES
    for _ in range(200):
        driver = netlist.driver.get(net)
        if driver is None:
            return None, gates, enable
        cell, pin = driver
        if cell == "port":
            return pin, gates, enable
        master, pins = netlist.cells[cell]
        if netlist.kind(master) == "gate":
            gates.append(cell)
            enable = enable & values.get(pins["GATE"], ZEROS)
            net = pins["CLK"]
        elif re.match(r"sg13g2_(buf|inv)_\d+$", master):
            net = pins["A"]
        else:
            return None, gates, enable
    return None, gates, enable


def endpoints(netlist, values):
    """{key: net} of the registers' data and reset pins, the macros' inputs and the output ports."""
    found = {}
    clocks = {}
    for name, (master, pins) in netlist.cells.items():
        if name.startswith(SPARE):
            continue
        kind = netlist.kind(master)
        if kind == "flop":
            found[("D", name)] = pins.get("D")
            found[("RESET_B", name)] = pins.get("RESET_B")
            root, gates, enable = clock_path(netlist, values, pins["CLK"])
            clocks[name] = (root, gates, enable)
        elif kind == "macro":
            for pin, net in pins.items():
                if not netlist.is_output(master, pin) and not pin.endswith("CLK"):
                    found[("macro", f"{name}/{pin}")] = net
    for name, direction in netlist.ports.items():
        if direction == "output" and not name.startswith("scan_out"):
            found[("port", name)] = name
    return found, clocks


def value_of(values, net):
    if net in ("1'b1", "1'h1"):
        return ONES
    if net is None or net not in values:
        return ZEROS
    return values[net]


# Comparison

class Comparison:
    def __init__(self, reference, patched, library):
        self.reference = reference
        self.patched = patched
        self.reference_values = simulate(reference)
        self.patched_values = simulate(patched)
        self.reference_ends, self.reference_clocks = endpoints(reference, self.reference_values)
        self.patched_ends, self.patched_clocks = endpoints(patched, self.patched_values)
        self.by_digest = collections.defaultdict(list)
        for net, words in self.reference_values.items():
            self.by_digest[digest(words)].append(net)

    def changed(self):
        new_flops = sorted(name for name, (master, _) in self.patched.cells.items()
                           if self.patched.kind(master) == "flop" and name not in self.reference.cells)
        lost = sorted(name for name, (master, _) in self.reference.cells.items()
                      if self.reference.kind(master) == "flop" and name not in self.patched.cells and not name.startswith(SPARE))
        changed = []
        for key, net in sorted(self.patched_ends.items()):
            if key[0] in ("D", "RESET_B") and key[1] in new_flops:
                continue
            if key not in self.reference_ends:
                changed.append(key)
                continue
            if not self.same(key, value_of(self.patched_values, net), value_of(self.reference_values, self.reference_ends[key])):
                changed.append(key)
        enables = []
        for name, (root, gates, enable) in sorted(self.patched_clocks.items()):
            if name in new_flops:
                continue
            old_root, old_gates, old_enable = self.reference_clocks[name]
            if root != old_root or digest(enable) != digest(old_enable):
                enables.append(name)
        return new_flops, lost, changed, enables

    def same(self, key, patched_words, words):
        """A register's data counts only where its clock is enabled, which is all that synthesis keeps.

        An enable that the patterns seldom or never set (a wide address decode)
        can hide a change, so such a register's data must match everywhere.
        """
        if key[0] == "D":
            enable = self.patched_clocks[key[1]][2]
            if ones_count(enable) >= WEAK_COUNT:
                return digest(patched_words & enable) == digest(words & enable)
        return digest(patched_words) == digest(words)

    def strong(self, words):
        count = ones_count(words)
        return WEAK_COUNT <= count <= PATTERNS - WEAK_COUNT


# Patch

class Patch:
    """Cells and connections that bring the patched cones into the reference netlist."""

    def __init__(self, comparison, excluded):
        self.comparison = comparison
        self.excluded = excluded
        self.cells = {}
        self.resolved = {}
        self.counter = 0
        self.new_flop_nets = {}

    # An earlier ECO's cells and nets keep their names, so new names skip them
    def new_name(self, kind):
        reference = self.comparison.reference
        while True:
            self.counter += 1
            name = f"eco_{kind}_{self.counter}"
            if name not in reference.cells and name not in reference.driver and name not in reference.loads:
                return name

    def candidates(self, words):
        nets = [net for net in self.comparison.by_digest.get(digest(words), []) if net not in self.excluded]
        return nets

    def resolve(self, net):
        """The reference net (existing or new) that carries the patched net's function."""
        if net in self.resolved:
            return self.resolved[net]
        patched = self.comparison.patched
        values = self.comparison.patched_values
        driver = patched.driver.get(net)
        words = value_of(values, net)
        result = None
        if driver is not None and driver[0] != "port":
            cell, pin = driver
            master, pins = patched.cells[cell]
            kind = patched.kind(master)
            if kind == "flop" and cell in self.new_flop_nets:
                result = self.new_flop_nets[cell]
            elif kind == "logic" and master.startswith("sg13g2_tie"):
                result = self.add_cell(master, {pin: None}, pin)
        if result is None and (driver is None or driver[0] == "port" or self.comparison.strong(words)
                               or patched.kind(patched.cells[driver[0]][0]) != "logic"):
            found = self.candidates(words)
            if found:
                result = ("choose", net, found)
            else:
                inverse = self.candidates(~words)
                if inverse and (self.comparison.strong(words) or driver is None or driver[0] == "port"):
                    result = self.add_cell("sg13g2_inv_1", {"Y": None, "A": ("choose", net + " inverted", inverse)}, "Y")
        if result is None:
            if driver is None or driver[0] == "port" or patched.kind(patched.cells[driver[0]][0]) != "logic":
                sys.exit(f"no match for {net}, driven by {driver}")
            cell, pin = driver
            master, pins = patched.cells[cell]
            connections = {}
            for input_pin, input_net in pins.items():
                if input_pin != pin:
                    connections[input_pin] = self.resolve(input_net)
            connections[pin] = None
            result = self.add_cell(master, connections, pin)
        self.resolved[net] = result
        return result

    def add_cell(self, master, connections, output):
        name = self.new_name("cell")
        net = self.new_name("net")
        connections = dict(connections)
        connections[output] = net
        self.cells[name] = [master, connections]
        return net


# Placement of the new cells

def read_def(path):
    """Component places, rows, and port places of a DEF."""
    components, rows, ports = {}, [], {}
    section = None
    pending_port = None
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("END "):
                section = None
                continue
            if line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[4]), int(words[3]), words[5], int(words[7]), int(words[11])))
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIRM|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    components[name] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
            elif section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    pending_port = match.group(1)
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pending_port:
                    ports[pending_port] = (int(match.group(2)), int(match.group(3)))
                    pending_port = None
    return components, rows, ports


def read_widths(lef_path):
    widths = {}
    master = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master:
            widths[master] = round(float(words[1]) * 1000)
    return widths


class Rows:
    """Free spans of each row, made of fill cells, which new cells take in turn."""

    def __init__(self, components, rows, widths, site):
        self.site = site
        self.rows = {y: (x, orient, count) for y, x, orient, count, _ in rows}
        self.fill = collections.defaultdict(list)
        for name, (master, x, y, orient) in components.items():
            if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                self.fill[y].append((x, x + widths[master], name))
        self.spans = {}
        for y, cells in self.fill.items():
            cells.sort()
            spans = []
            for x0, x1, name in cells:
                if spans and spans[-1][1] == x0:
                    spans[-1][1] = x1
                else:
                    spans.append([x0, x1])
            self.spans[y] = spans
        self.removed = []

    def take(self, width, x, y):
        best = None
        for row_y, spans in self.spans.items():
            dy = abs(row_y - y)
            if best and dy > best[0]:
                continue
            for span in spans:
                if span[1] - span[0] < width:
                    continue
                start = min(max(x, span[0]), span[1] - width)
                start = span[0] + ((start - span[0]) // self.site) * self.site
                cost = abs(start - x) + dy
                if best is None or cost < best[0]:
                    best = (cost, row_y, span, start)
        if best is None:
            sys.exit(f"no room for a cell of {width} nm")
        _, row_y, span, start = best
        spans = self.spans[row_y]
        index = spans.index(span)
        pieces = [piece for piece in ([span[0], start], [start + width, span[1]]) if piece[1] > piece[0]]
        spans[index:index + 1] = pieces
        for x0, x1, name in self.fill[row_y]:
            if x0 < start + width and start < x1 and name not in self.removed:
                self.removed.append(name)
        return start, row_y, self.rows[row_y][1]


class Layout:
    """Places of the reference's cells, ports and nets in its DEF."""

    def __init__(self, reference, def_path, lef_path):
        self.reference = reference
        self.components, self.rows, self.port_places = read_def(def_path)
        self.widths = read_widths(lef_path)

    def place_of(self, cell):
        if cell in self.components:
            master, x, y, _ = self.components[cell]
            return x + self.widths.get(master, 0) / 2, y + ROW_HEIGHT / 2
        return self.port_places.get(cell)

    def net_place(self, net):
        driver = self.reference.driver.get(net)
        if driver and driver[0] == "port":
            return self.port_places.get(net)
        if driver:
            return self.place_of(driver[0])
        places = [self.place_of(cell) for cell, _ in self.reference.loads.get(net, []) if cell != "port"]
        places = [place for place in places if place]
        return centroid(places) if places else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="netlist that the layout holds")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--def", dest="def_file", help="layout of the reference, for the new cells' places")
    parser.add_argument("--lef", help="cell LEF, for the cells' widths")
    parser.add_argument("--scan", help="chain list of the reference")
    parser.add_argument("--patch", help="Tcl patch to write")
    parser.add_argument("--scan-output", help="chain list with the new flops")
    parser.add_argument("--summary", help="summary to write")
    parser.add_argument("--counts", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="cell counts of the two synthesized netlists, for the net change")
    parser.add_argument("--spares", action="store_true",
                        help="take every new cell from the spare cells of the layout, so that only metal changes")
    arguments = parser.parse_args()
    if arguments.spares and not arguments.patch:
        parser.error("--spares maps a layout patch, so it needs --patch")

    library = read_liberty(arguments.liberty)
    reference = Netlist(arguments.reference, library)
    patched = Netlist(arguments.patched, library)
    comparison = Comparison(reference, patched, library)
    new_flops, lost, changed, enables = comparison.changed()
    lines = comparison_lines(arguments.counts, new_flops, lost, changed, enables)
    if not arguments.patch:
        lines.append(estimate(comparison, new_flops, changed, enables))
        write_lines(lines, arguments.summary)
        return
    build_patch(arguments, comparison, new_flops, changed, enables, lines)


def comparison_lines(counts, new_flops, lost, changed, enables):
    lines = []
    if counts:
        before, after = (dict(line.split() for line in open(path) if len(line.split()) == 2) for path in counts)
        lines.append("net change between the synthesized netlists")
        for key in ("cells", "flops", "clock_gates", "logic_cells", "repeaters", "ties"):
            change = int(float(after[key])) - int(float(before[key]))
            lines.append(f"  {key} {before[key]} -> {after[key]} ({change:+d})")
        lines.append("functional comparison")
    lines += [
        f"patterns {PATTERNS}",
        f"new registers {len(new_flops)}: {' '.join(new_flops)}",
        f"registers gone {len(lost)}: {' '.join(lost)}",
        f"changed endpoints {len(changed)}: {' '.join(f'{kind}:{name}' for kind, name in changed)}",
        f"changed clock enables {len(enables)}: {' '.join(enables)}",
    ]
    return lines


def estimate(comparison, new_flops, changed, enables):
    """Cells that the patch must add, counted without a layout."""
    patched = comparison.patched
    patch = Patch(comparison, set())
    for name in new_flops:
        patch.new_flop_nets[name] = f"new {name}"
    for kind, name in changed:
        patch.resolve(patched_endpoint_net(comparison, kind, name))
    for name in new_flops:
        master, pins = patched.cells[name]
        for pin in ("D", "RESET_B"):
            patch.resolve(pins[pin])
    gates = new_gates(comparison, new_flops, enables)
    for gate in gates:
        patch.resolve(patched.cells[gate][1]["GATE"])
    tally = collections.Counter(patched.kind(master) if patched.kind(master) != "logic" or not REPEATER.match(master)
                                else "repeater" for master, _ in patch.cells.values())
    added = len(patch.cells) + len(new_flops) + len(gates)
    return (f"cells to add {added}: {len(new_flops)} registers, {len(gates)} clock gates, "
            f"{tally['logic']} logic, {tally['repeater']} repeaters")


def patched_endpoint_net(comparison, kind, name):
    if kind == "port":
        return name
    if kind == "macro":
        cell, pin = name.split("/", 1)
        return comparison.patched.cells[cell][1].get(pin)
    return comparison.patched.cells[name][1].get(kind)


def new_gates(comparison, new_flops, enables):
    """Clock gates of the patched netlist whose enable the reference has on no gate of the same clock."""
    patched = comparison.patched
    reference = comparison.reference
    existing = set()
    for name, (root, gates, enable) in comparison.reference_clocks.items():
        if gates:
            existing.add((root, digest(enable)))
    wanted = []
    for name in new_flops:
        root, gates, enable = comparison.patched_clocks[name]
        if gates and (root, digest(enable)) not in existing and gates[0] not in wanted:
            wanted.append(gates[0])
    return wanted


def write_lines(lines, path):
    for line in lines:
        print(line)
    if path:
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")


def odb_name(name, ports):
    if name in ports:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def build_patch(arguments, comparison, new_flops, changed, enables, lines):
    reference = comparison.reference
    layout = Layout(reference, arguments.def_file, arguments.lef)
    targets, excluded = moved_pins(comparison, changed, enables)
    spares = None
    if arguments.spares:
        spares = eco_spares.Spares(reference, layout)
        excluded |= spares.nets
    patch, connections = copy_cones(comparison, targets, excluded, new_flops, enables)
    leaves = ClockLeaves(comparison)
    positions = settle_places(patch, connections, layout, leaves)
    # A spare flop is chosen together with the clock leaf with room nearest to
    # it, and that leaf is kept for it, so that later flops see its load
    reserved, taken = {}, collections.Counter()
    if spares:
        spares.flop_cost = lambda name, place: leaf_reach(patch, layout, leaves, name, place, taken)[0]

        def reserve(name, place):
            net = leaf_reach(patch, layout, leaves, name, place, taken)[1]
            if net:
                reserved[name] = net
                taken[net] += 1
        spares.flop_taken = reserve

    # Spares are taken before the nets are chosen, so that each choice is made
    # from where the spare stands. Buffers that split a full net come later.
    if spares:
        spares.take(patch, positions, connections)
    choose_nets(patch, connections, positions, layout, leaves, by_sink=bool(spares), reserved=reserved)
    if spares:
        spares.take(patch, positions, connections)
    scan = stitch_scan(comparison, new_flops, patch, connections, positions, layout, arguments.scan)
    ports = reference.ports

    # Gates left without a load stay where they are, since taking them out
    # would change the base layers.
    if spares:
        dead = sweep_dead(reference, patch, connections, spares.used.values())
        check_patch(comparison, patch, connections, spares.used.values())
        write_spare_patch(arguments.patch, reference, patch, connections, spares)
        if arguments.scan_output:
            write_scan(arguments.scan_output, scan, comparison, lambda name: odb_name(spares.used[name], ports))
        lines += spare_summary(reference, patch, connections, spares, new_flops, dead, scan)
        write_lines(lines, arguments.summary)
        return

    places, free = legal_places(patch, positions, layout)
    removed = sweep_dead(reference, patch, connections)
    check_patch(comparison, patch, connections, removed)
    write_patch(arguments.patch, reference, patch, connections, places, free, removed)
    if arguments.scan_output:
        write_scan(arguments.scan_output, scan, comparison, lambda name: odb_name(name, ports))

    tally = collections.Counter(master for master, _ in patch.cells.values())
    lines.append(f"cells added {len(patch.cells)}: " + ", ".join(f"{count} {master}" for master, count in sorted(tally.items())))
    lines.append(f"new registers: {' '.join(odb_name(name, ports) for name in new_flops)}")
    lines.append(f"cells removed {len(removed)}: {' '.join(odb_name(name, ports) for name in removed)}")
    lines.append(f"fill cells removed {len(free.removed)}: {' '.join(free.removed)}")
    lines.append(f"pins moved {len(connections)}")
    lines.append(scan_line(scan))
    lines.append("check: every endpoint of the patched layout netlist matches the patched netlist")
    write_lines(lines, arguments.summary)


# Moved pins

def chain_head(reference, cell, pin):
    """Each moved pin is the head of the repeaters that serve its endpoint alone."""
    net = pin if cell == "port" else reference.cells[cell][1][pin]
    owned = []
    while True:
        driver = reference.driver.get(net)
        if driver is None or driver[0] == "port":
            break
        master, pins = reference.cells[driver[0]]
        if not REPEATER.match(master) or len(reference.loads[net]) != 1:
            break
        owned.append(net)
        cell, pin, net = driver[0], "A", pins["A"]
    return cell, pin, net, owned


def moved_pins(comparison, changed, enables):
    """(cell, pin, old net, patched net) of every pin that moves, and the repeater nets that they own."""
    reference = comparison.reference
    patched = comparison.patched
    targets = []
    excluded = set()
    for kind, name in changed:
        if kind == "port":
            head = chain_head(reference, "port", name)
            source = name
        elif kind == "macro":
            cell, pin = name.split("/", 1)
            head = chain_head(reference, cell, pin)
            source = patched.cells[cell][1][pin]
        else:
            head = chain_head(reference, name, kind)
            source = patched.cells[name][1][kind]
        excluded.update(head[3])
        targets.append((head[0], head[1], head[2], source))

    # Clock gates whose enable changed
    for name in enables:
        root, gates, enable = comparison.patched_clocks[name]
        old_root, old_gates, old_enable = comparison.reference_clocks[name]
        if root != old_root or len(gates) != 1 or len(old_gates) != 1:
            sys.exit(f"{name} changes clock structure ({old_root} {old_gates} to {root} {gates})")
        members = [flop for flop, (_, flop_gates, _) in comparison.reference_clocks.items() if flop_gates[:1] == old_gates]
        strays = [flop for flop in members if comparison.patched_clocks[flop][1][:1] != gates]
        if strays:
            sys.exit(f"gate {old_gates[0]} also clocks {strays[:3]}, which {gates[0]} does not")
        cell, pin, old_net, owned = chain_head(reference, old_gates[0], "GATE")
        if (cell, pin, old_net) not in [target[:3] for target in targets]:
            excluded.update(owned)
            targets.append((cell, pin, old_net, patched.cells[gates[0]][1]["GATE"]))
    return targets, excluded


# Cone copy

def copy_cones(comparison, targets, excluded, new_flops, enables):
    """The cells of the patch and its moved pins. Choices among equal nets stay open until the cells have places."""
    reference = comparison.reference
    patched = comparison.patched
    patch = Patch(comparison, excluded)
    for name in new_flops:
        net = patched.cells[name][1]["Q"]
        known = net in reference.driver or net in reference.loads
        patch.new_flop_nets[name] = patch.new_name("net") if known else net
    connections = [[cell, pin, old_net, patch.resolve(source)] for cell, pin, old_net, source in targets]

    # New clock gates and registers
    gates = new_gates(comparison, new_flops, enables)
    gate_enables = collections.defaultdict(set)
    for flop, (root, flop_gates, enable) in comparison.reference_clocks.items():
        if flop_gates:
            gate_enables[flop_gates[0]].add((root, digest(enable)))
    gate_nets = {}
    for gate in gates:
        master, pins = patched.cells[gate]
        root, upper, enable = clock_path(patched, comparison.patched_values, pins["CLK"])
        gate_nets[gate] = patch.new_name("net")
        patch.cells[gate] = [master, {"GATE": patch.resolve(pins["GATE"]), "CLK": ("clock", (root, digest(enable))),
                                      "SCE": ("scan_enable",), "GCLK": gate_nets[gate]}]
    for name in new_flops:
        master, pins = patched.cells[name]
        root, flop_gates, enable = comparison.patched_clocks[name]
        if flop_gates and flop_gates[0] in gate_nets:
            clock = gate_nets[flop_gates[0]]
        elif flop_gates and (root, digest(enable)) in gate_enables.get(flop_gates[0], ()):
            clock = ("clock", flop_gates[0])
        else:
            clock = ("clock", (root, digest(enable)))
        patch.cells[name] = [SCAN_TWINS.get(master, master), {
            "D": patch.resolve(pins["D"]), "RESET_B": patch.resolve(pins["RESET_B"]), "CLK": clock,
            "SCE": ("scan_enable",), "Q": patch.new_flop_nets[name]}]
    return patch, connections


class ClockLeaves:
    """Clock leaves by clock and enable or by gate, and the scan enable's leaves."""

    def __init__(self, comparison):
        reference = comparison.reference
        self.nets = collections.defaultdict(set)
        for flop, (root, flop_gates, enable) in comparison.reference_clocks.items():
            self.nets[(root, digest(enable))].add(reference.cells[flop][1]["CLK"])
            if flop_gates:
                self.nets[flop_gates[0]].add(reference.cells[flop][1]["CLK"])
        for gate, (master, pins) in reference.cells.items():
            if reference.kind(master) == "gate":
                root, upper, enable = clock_path(reference, comparison.reference_values, pins["CLK"])
                self.nets[(root, digest(enable))].add(pins["CLK"])
        self.scan_enable = sorted({pins["SCE"] for name, (master, pins) in reference.cells.items()
                                   if "SCE" in pins and not name.startswith(SPARE)})

        # A new flop takes a net that already clocks flops. The nets into the clock
        # gates lie higher in the tree and would clock it about 0.4 ns early.
        self.flop_nets = {reference.cells[flop][1]["CLK"] for flop in comparison.reference_clocks}

    def of(self, master, key):
        found = sorted(self.nets[key])
        if master in SCAN_TWINS.values():
            found = [net for net in found if net in self.flop_nets] or found
        return found


# Places and nets of the new cells

def settle_places(patch, connections, layout, leaves):
    """Each new cell settles at the mean of what it connects to."""
    reference = layout.reference
    drivers = {}
    for name, (master, pins) in patch.cells.items():
        for pin, connection in pins.items():
            if isinstance(connection, str) and patched_output(master, pin, reference):
                drivers[connection] = name
    readers = collections.defaultdict(list)
    for name, (master, pins) in patch.cells.items():
        for pin, connection in pins.items():
            if isinstance(connection, str) and not patched_output(master, pin, reference):
                readers[connection].append(name)
    for cell, pin, old_net, new_net in connections:
        if isinstance(new_net, str):
            readers[new_net].append(("fixed", layout.place_of(cell) if cell != "port" else layout.port_places.get(pin)))
    anchors = collections.defaultdict(list)
    neighbours = collections.defaultdict(list)
    # A choice among equal nets (a reset or scan-enable leaf) follows the cell,
    # so it does not pull on it.
    for name, (master, pins) in patch.cells.items():
        for pin, connection in pins.items():
            if isinstance(connection, tuple):
                continue
            if connection in drivers and drivers[connection] != name:
                neighbours[name].append(drivers[connection])
            elif connection in reference.driver:
                anchors[name].append(layout.net_place(connection))
            for reader in readers.get(connection, []):
                if isinstance(reader, tuple):
                    if reader[1]:
                        anchors[name].append(reader[1])
                elif reader != name:
                    neighbours[name].append(reader)
    def settle():
        for _ in range(100):
            for name in sorted(patch.cells):
                points = list(anchors[name]) + [positions[other] for other in neighbours[name] if positions[other]]
                if points:
                    positions[name] = centroid(points)

    positions = {name: centroid(anchors[name]) if anchors[name] else None for name in patch.cells}
    settle()

    # A new flop then moves toward the clock leaf nearest to it, twice as strongly
    # as toward its data, so that its clock wire stays as short as its neighbours'.
    for name, (master, pins) in sorted(patch.cells.items()):
        clock = pins.get("CLK")
        if isinstance(clock, tuple) and clock[0] == "clock" and positions[name]:
            found = [net for net in leaves.of(master, clock[1]) if layout.net_place(net)]
            if found:
                leaf = min(found, key=lambda net: (distance(layout.net_place(net), positions[name]), net))
                anchors[name].extend([layout.net_place(leaf)] * 2 * max(1, len(anchors[name]) + len(neighbours[name])))
    settle()
    for name, place in positions.items():
        if place is None:
            sys.exit(f"no place for {name}")
    return positions


def leaf_reach(patch, layout, leaves, name, place, taken):
    """(distance, net) from a place to the nearest sink of a clock leaf with room, for a new flop."""
    master, pins = patch.cells[name]
    clock = pins.get("CLK")
    if not isinstance(clock, tuple) or clock[0] != "clock":
        return 0.0, None
    reference = layout.reference
    reach = [(distance(layout.place_of(cell), place), net) for net in leaves.of(master, clock[1])
             if len(reference.loads.get(net, [])) + taken[net] < MAX_FANOUT
             for cell, _ in reference.loads.get(net, []) if cell != "port" and layout.place_of(cell)]
    return min(reach) if reach else (float("inf"), None)


def choose_nets(patch, connections, positions, layout, leaves, by_sink=False, reserved=None):
    """Nearest candidate with room on its fanout.

    Where every candidate is full, a new buffer on the nearest one takes over
    the old load nearest to the new reader, so that no net grows past the limit.
    """
    reference = layout.reference
    loads_now = {net: len(loads) for net, loads in reference.loads.items()}
    splits = collections.defaultdict(list)
    split_places = {}
    moved = set()

    def choose(nets, place):
        nets = list(nets) + [extra for net in nets for extra in splits[net]]
        reach = {net: distance(split_places.get(net) or layout.net_place(net), place) for net in nets}
        ranked = sorted(nets, key=lambda net: (reach[net], net))
        roomy = [net for net in ranked if loads_now.get(net, 0) < MAX_FANOUT and reach[net] <= reach[ranked[0]] + SPLIT_REACH]
        net = roomy[0] if roomy else split(ranked[0], place)
        loads_now[net] = loads_now.get(net, 0) + 1
        return net

    def split(net, place):
        loads = [load for load in reference.loads[net] if load[0] != "port" and load not in moved]
        cell, pin = min(loads, key=lambda load: (distance(layout.place_of(load[0]), place), load))
        moved.add((cell, pin))
        buffer, output = patch.new_name("cell"), patch.new_name("net")
        patch.cells[buffer] = [SPLIT_BUFFER, {"A": net, "X": output}]
        positions[buffer] = centroid([place, layout.place_of(cell)])
        connections.append([cell, pin, net, output])
        loads_now[output] = 1
        splits[net].append(output)
        split_places[output] = positions[buffer]
        return output

    for name, (master, pins) in sorted(patch.cells.items()):
        place = positions[name]
        for pin, connection in sorted(pins.items()):
            if not isinstance(connection, tuple):
                continue
            if connection[0] == "choose":
                pins[pin] = choose(connection[2], place)
            elif connection[0] == "clock" and reserved and name in reserved:
                pins[pin] = reserved[name]
                loads_now[pins[pin]] = loads_now.get(pins[pin], 0) + 1
            elif connection[0] == "clock":
                found = leaves.of(master, connection[1])
                if not found:
                    sys.exit(f"no clock leaf for {name}")
                # A leaf at the fanout limit is passed over for the nearest one with room.
                # A spare stands where it stands, so its wire runs to the leaf's nearest sink.
                roomy = [net for net in found if loads_now.get(net, 0) < MAX_FANOUT]

                def reach(net):
                    if not by_sink:
                        return distance(layout.net_place(net), place)
                    sinks = [layout.place_of(cell) for cell, _ in reference.loads.get(net, []) if cell != "port"]
                    return min((distance(sink, place) for sink in sinks if sink), default=float("inf"))
                pins[pin] = min(roomy or found, key=lambda net: (reach(net), net))
                loads_now[pins[pin]] = loads_now.get(pins[pin], 0) + 1
            elif connection[0] == "scan_enable":
                pins[pin] = choose(leaves.scan_enable, place)
    for connection in connections:
        if isinstance(connection[3], tuple):
            cell, pin = connection[0], connection[1]
            connection[3] = choose(connection[3][2], layout.place_of(cell) if cell != "port" else layout.port_places.get(pin))

    # The parts of a cell rebuilt from spare gates share the choice made for the first part
    for name, (master, pins) in sorted(patch.cells.items()):
        for pin, connection in sorted(pins.items()):
            if isinstance(connection, tuple) and connection[0] == "same":
                pins[pin] = patch.cells[connection[1]][1][connection[2]]


# Scan stitching

class ScanChains:
    def __init__(self, path):
        self.chains = collections.defaultdict(list)
        self.lines = [line.split() for line in open(path) if len(line.split()) == 3]
        for chain, domain, name in self.lines:
            self.chains[int(chain)].append((domain, name.replace("\\", "")))
        self.appended = collections.defaultdict(list)
        self.inserted = collections.defaultdict(list)


def stitch_scan(comparison, new_flops, patch, connections, positions, layout, path):
    """Each new register joins the tail of the nearest chain of its clock, ahead of scan_out."""
    reference = comparison.reference
    patched = comparison.patched
    scan = ScanChains(path)
    chains = scan.chains
    tails = {}
    for chain, elements in chains.items():
        buffer_cell = reference.driver[f"scan_out[{chain}]"][0]
        tails[chain] = {"domain": elements[-1][0], "net": reference.cells[buffer_cell][1]["A"],
                        "buffer": buffer_cell, "place": layout.place_of(elements[-1][1])}
    # A flop without a reset would leave scan_out unknown after reset, so it goes
    # in ahead of the chain's last flop instead, whose scan input it takes over.
    def unreset(name):
        driver = patched.driver.get(patched.cells[name][1].get("RESET_B"))
        return driver is not None and driver[0] != "port" and patched.cells[driver[0]][0].startswith("sg13g2_tiehi")

    # Nor may a chain end on a synchronizer's first stage, so those go in ahead too
    def first_stage(name):
        return re.search(r"(^|[./])stage1([^A-Za-z0-9_]|_reg|$)", name) is not None

    def ahead(name):
        return unreset(name) or first_stage(name)

    appended = scan.appended
    inserted = scan.inserted
    last_links = {}
    for name in sorted(new_flops, key=lambda name: not ahead(name)):
        root = comparison.patched_clocks[name][0]
        fitting = [chain for chain in sorted(tails) if tails[chain]["domain"] == root]
        chain = min(fitting, key=lambda chain: (len(appended[chain]) + len(inserted[chain]),
                                                distance(tails[chain]["place"], positions[name]), chain))
        if ahead(name):
            last = chains[chain][-1][1]
            last_scan_in = reference.cells[last][1]["SCD"]
            patch.cells[name][1]["SCD"] = patch.cells[inserted[chain][-1]][1]["Q"] if inserted[chain] else last_scan_in
            if chain not in last_links:
                last_links[chain] = [last, "SCD", last_scan_in, None]
                connections.append(last_links[chain])
            last_links[chain][3] = patch.cells[name][1]["Q"]
            inserted[chain].append(name)
            continue
        patch.cells[name][1]["SCD"] = tails[chain]["net"]
        tails[chain]["net"] = patch.cells[name][1]["Q"]
        tails[chain]["place"] = positions[name]
        appended[chain].append(name)
    for chain in sorted(appended):
        buffer_cell = tails[chain]["buffer"]
        connections.append([buffer_cell, "A", reference.cells[buffer_cell][1]["A"], tails[chain]["net"]])
    return scan


def write_scan(path, scan, comparison, instance):
    with open(path, "w") as out:
        for chain in sorted(scan.chains):
            lines_of_chain = [words for words in scan.lines if int(words[0]) == chain]
            for words in lines_of_chain[:-1]:
                out.write(" ".join(words) + "\n")
            for name in scan.inserted.get(chain, []):
                out.write(f"{chain} {comparison.patched_clocks[name][0]} {instance(name)}\n")
            out.write(" ".join(lines_of_chain[-1]) + "\n")
            for name in scan.appended.get(chain, []):
                out.write(f"{chain} {comparison.patched_clocks[name][0]} {instance(name)}\n")


def scan_line(scan):
    return "scan: " + ", ".join(f"chain {chain} + {len(scan.appended[chain]) + len(scan.inserted[chain])}"
                                for chain in sorted(set(scan.appended) | set(scan.inserted)))


# Legal places, dead cells and the check

def legal_places(patch, positions, layout):
    """Places in the free spans of fill cells, and the fill cells that give way."""
    free = Rows(layout.components, layout.rows, layout.widths, SITE_WIDTH)
    places = {}
    for name in sorted(patch.cells, key=lambda cell: (positions[cell][1], positions[cell][0], cell)):
        master = patch.cells[name][0]
        x, y = positions[name]
        places[name] = free.take(layout.widths[master], round(x - layout.widths[master] / 2), round(y - ROW_HEIGHT / 2))
    return places, free


def sweep_dead(reference, patch, connections, replaced=()):
    """Drivers left without a load by the moved pins, swept back through their inputs."""
    model = apply_patch(reference, patch.cells, connections, set(replaced))
    removed = []
    pending = sorted({old_net for _, _, old_net, _ in connections}, reverse=True)
    while pending:
        net = pending.pop()
        if model.loads.get(net) or net in reference.ports:
            continue
        driver = model.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in removed:
            continue
        cell = driver[0]
        master, pins = model.cells[cell]
        if model.kind(master) != "logic":
            continue
        if any(model.loads.get(other) for other_pin, other in pins.items() if model.is_output(master, other_pin)):
            continue
        removed.append(cell)
        for pin, input_net in sorted(pins.items()):
            if not model.is_output(master, pin):
                model.loads[input_net] = [load for load in model.loads.get(input_net, []) if load[0] != cell]
                pending.append(input_net)
    return removed


def check_patch(comparison, patch, connections, removed):
    """The layout netlist with the patch must match the patched netlist at every endpoint."""
    check = apply_patch(comparison.reference, patch.cells, connections, set(removed))
    check_values = simulate(check)
    check_ends, check_clocks = endpoints(check, check_values)
    mismatches = []
    for key, net in comparison.patched_ends.items():
        if key not in check_ends or not comparison.same(key, value_of(comparison.patched_values, net), value_of(check_values, check_ends[key])):
            mismatches.append(key)
    for name, (root, gates, enable) in comparison.patched_clocks.items():
        check_root, check_gates, check_enable = check_clocks[name]
        if check_root != root or digest(check_enable) != digest(enable):
            mismatches.append(("clock", name))
    if mismatches:
        sys.exit(f"the patched layout netlist differs from the patched netlist at {len(mismatches)} endpoints: {mismatches[:5]}")


# Tcl patch

def new_nets(reference, patch):
    made = []
    for name, (master, pins) in sorted(patch.cells.items()):
        for pin, net in sorted(pins.items()):
            if net not in reference.driver and net not in reference.loads and net not in made:
                made.append(net)
    return made


def write_patch(path, reference, patch, connections, places, free, removed):
    ports = reference.ports
    with open(path, "w") as tcl:
        tcl.write("# Generated by scripts/eco_cones.py from the routed netlist and the patched synthesis\n")
        tcl.write("\n# New nets\n")
        for net in new_nets(reference, patch):
            tcl.write(f"eco_add_net {{{odb_name(net, ports)}}}\n")
        tcl.write("\n# Fill cells that give way\n")
        for name in free.removed:
            tcl.write(f"eco_remove_cell {{{odb_name(name, ports)}}}\n")
        tcl.write("\n# New cells\n")
        for name, (master, pins) in sorted(patch.cells.items()):
            x, y, orient = places[name]
            tcl.write(f"eco_add_cell {{{odb_name(name, ports)}}} {master} {x} {y} {orient}\n")
            for pin, net in sorted(pins.items()):
                tcl.write(f"eco_connect {{{odb_name(name, ports)}}} {pin} {{{odb_name(net, ports)}}}\n")
        write_moved_pins(tcl, connections, ports)
        tcl.write("\n# Gates left without a load\n")
        for cell in removed:
            tcl.write(f"eco_remove_cell {{{odb_name(cell, ports)}}}\n")


def write_moved_pins(tcl, connections, ports):
    tcl.write("\n# Moved pins\n")
    for cell, pin, old_net, new_net in connections:
        if cell == "port":
            sys.exit(f"output port {pin} has no buffer whose input can move")
        tcl.write(f"eco_connect {{{odb_name(cell, ports)}}} {pin} {{{odb_name(new_net, ports)}}}\n")


# The stage that sources this patch must define eco_use_spare NAME MASTER
# besides eco_add_net and eco_connect. It must fail unless NAME is placed with
# MASTER, every input is on a spare tie net and every output is open, and it
# must lift the spare's dont_touch, because the database refuses to move a pin
# of a dont_touch instance. eco_connect then moves each input off its tie net.
# Placement and fill are left as they are.
def write_spare_patch(path, reference, patch, connections, spares):
    ports = reference.ports
    with open(path, "w") as tcl:
        tcl.write("# Generated by scripts/eco_cones.py from the routed netlist and the patched synthesis, on spare cells\n")
        tcl.write("\n# New nets\n")
        for net in new_nets(reference, patch):
            tcl.write(f"eco_add_net {{{odb_name(net, ports)}}}\n")
        tcl.write("\n# Spare cells taken\n")
        for name, spare in sorted(spares.used.items(), key=lambda item: item[1]):
            master, pins = patch.cells[name]
            tcl.write(f"eco_use_spare {{{odb_name(spare, ports)}}} {master}\n")
            for pin, net in sorted(pins.items()):
                tcl.write(f"eco_connect {{{odb_name(spare, ports)}}} {pin} {{{odb_name(net, ports)}}}\n")
        write_moved_pins(tcl, connections, ports)


def spare_summary(reference, patch, connections, spares, new_flops, dead, scan):
    ports = reference.ports
    tally = collections.Counter(patch.cells[name][0] for name in spares.used)
    lines = [f"spares taken {len(spares.used)}: " + ", ".join(f"{count} {master}" for master, count in sorted(tally.items()))]
    parts = {part for _, members in spares.rebuilt.values() for part in members}
    for name in sorted(spares.used):
        if name not in parts:
            lines.append(f"  {odb_name(name, ports)} {spares.original[name]} on {spares.used[name]}")
    for name, (master, members) in sorted(spares.rebuilt.items()):
        lines.append(f"  {odb_name(name, ports)} {master} rebuilt on "
                     + ", ".join(f"{spares.used[part]} ({patch.cells[part][0]})" for part in members))
    for net, tie in sorted(spares.tied.items()):
        lines.append(f"  tie-low {net} on {tie}")
    left = collections.Counter({master: len(free) for master, free in spares.free.items()})
    lines.append("spares left: " + ", ".join(f"{count} {master}" for master, count in sorted(left.items())))
    lines.append(f"new registers: {' '.join(f'{odb_name(name, ports)} on {spares.used[name]}' for name in new_flops)}")

    # A net is rerouted when it gains or loses a pin
    touched = set()
    made = 0
    for name, spare in spares.used.items():
        for pin, net in patch.cells[name][1].items():
            touched.update(net for net in (reference.cells[spare][1].get(pin), net) if net)
            made += 1
    for cell, pin, old_net, new_net in connections:
        touched.update((old_net, new_net))
        made += 1
    lines.append(f"new nets {len(new_nets(reference, patch))}")
    lines.append(f"new connections {made}")
    lines.append(f"nets rerouted {len(touched)}")
    lines.append(f"pins moved {len(connections)}")
    lines.append(f"gates left without a load, kept in place {len(dead)}: {' '.join(odb_name(name, ports) for name in dead)}")
    lines.append(scan_line(scan))
    lines.append("check: every endpoint of the patched layout netlist matches the patched netlist")
    return lines


def patched_output(master, pin, netlist):
    if master.startswith("RM_"):
        return "_DOUT[" in pin
    return pin in netlist.outputs_of.get(master, {})


def apply_patch(reference, cells, connections, removed):
    result = Netlist.__new__(Netlist)
    result.ports = reference.ports
    result.outputs_of, result.inputs_of = reference.outputs_of, reference.inputs_of
    result.cells = {name: (master, dict(pins)) for name, (master, pins) in reference.cells.items() if name not in removed}
    for name, (master, pins) in cells.items():
        result.cells[name] = (master, dict(pins))
    for cell, pin, old_net, new_net in connections:
        result.cells[cell][1][pin] = new_net
    result.index()
    return result


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def distance(a, b):
    if a is None or b is None:
        return math.inf
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


if __name__ == "__main__":
    main()
