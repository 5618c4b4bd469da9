"""Spare cells of a layout, and the mapping of an ECO's new cells onto them."""

import collections
import itertools
import math
import re
import sys

SPARE_CELL = re.compile(r"spare_c(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"spare_c(\d+)_lo_(\d+)$")
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
INVERTER = "sg13g2_inv_2"
TIE_FANOUT = 8
# A delay cell takes a nanosecond or more, so it only stands in for another delay cell
DELAY = re.compile(r"sg13g2_dlygate")

# Gates that a cell without a spare twin is rebuilt from, with their pins in order
ROLES = {
    "inv": ("!a", "a"),
    "nand2": ("!(a*b)", "ab"),
    "nor2": ("!(a+b)", "ab"),
    "xor2": ("(a^b)", "ab"),
    "xnor2": ("!(a^b)", "ab"),
    "a21oi": ("!((a*b)+c)", "abc"),
    "o21ai": ("!((a+b)*c)", "abc"),
    "mux2": ("(!s*a)+(s*b)", "abs"),
}


# Boolean functions
# A function is a tree of tuples: ("var", pin), ("const", bit), ("not", x) and
# ("and" | "or" | "xor", x, y). Precedence follows the simulator's reading of
# Liberty: not, and, xor, or.

def parse(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def starts_factor(token):
        return token is not None and (token in ("!", "(") or re.match(r"\w", token))

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in {function}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"cannot read {function}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = factor()
        while peek() in ("*", "&") or starts_factor(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    node = either()
    if peek() is not None:
        raise ValueError(f"cannot read {function}")
    return balance(node)


def balance(node):
    """Chains of one operator as balanced pairs, so that a wide gate becomes a shallow tree."""
    kind = node[0]
    if kind in ("var", "const"):
        return node
    if kind == "not":
        return ("not", balance(node[1]))
    operands = []

    def gather(item):
        if item[0] == kind:
            gather(item[1])
            gather(item[2])
        else:
            operands.append(balance(item))
    gather(node)
    while len(operands) > 1:
        operands = [(kind, operands[index], operands[index + 1]) if index + 1 < len(operands) else operands[index]
                    for index in range(0, len(operands), 2)]
    return operands[0]


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask & ~evaluate(node[1], values, mask)
    left, right = evaluate(node[1], values, mask), evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def patterns(pins):
    """Input columns of a full truth table, and its mask."""
    rows = 1 << len(pins)
    values = {pin: sum(1 << row for row in range(rows) if row >> index & 1) for index, pin in enumerate(pins)}
    return values, (1 << rows) - 1


def truth_table(node, pins):
    values, mask = patterns(pins)
    return evaluate(node, values, mask)


# Forms of a function up to double inversion and De Morgan's laws

def as_and(node):
    if node[0] == "and":
        return node[1], node[2]
    if node[0] == "not" and node[1][0] == "or":
        return ("not", node[1][1]), ("not", node[1][2])
    if node[0] == "not" and node[1][0] == "not":
        return as_and(node[1][1])
    return None


def as_or(node):
    if node[0] == "or":
        return node[1], node[2]
    if node[0] == "not" and node[1][0] == "and":
        return ("not", node[1][1]), ("not", node[1][2])
    if node[0] == "not" and node[1][0] == "not":
        return as_or(node[1][1])
    return None


def as_xor(node):
    if node[0] == "xor":
        return node[1], node[2]
    if node[0] == "not" and node[1][0] == "not":
        return as_xor(node[1][1])
    return None


class Functions:
    """Output functions of the masters, and the gates of ROLES that the spare masters can fill."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.functions = {}
        for master in masters:
            if self.combinational(master):
                self.functions[master] = self.function_of(master)
        self.roles = {}
        for role, (function, pins) in sorted(ROLES.items()):
            node = parse(function)
            for master in sorted(self.functions):
                pin_map = self.match(node, list(pins), master)
                if pin_map:
                    self.roles[role] = (master, pin_map)
                    break

    def combinational(self, master):
        """A logic cell with one output whose function reads exactly its inputs.

        A tristate driver leaves its enable out of the function, so it fails here.
        """
        outputs = self.netlist.outputs_of.get(master, {})
        if self.netlist.kind(master) != "logic" or len(outputs) != 1 or None in outputs.values():
            return False
        names = set(re.findall(r"[A-Za-z_]\w*", next(iter(outputs.values()))))
        return names == set(self.netlist.inputs_of[master])

    def function_of(self, master):
        (output, function), = self.netlist.outputs_of[master].items()
        inputs = sorted(set(self.netlist.inputs_of[master]))
        return output, parse(function), inputs

    def match(self, node, pins, master):
        """{pin: master pin} under which master computes node, or None."""
        output, master_node, inputs = self.functions[master]
        if len(inputs) != len(pins):
            return None
        table = truth_table(node, pins)
        for order in itertools.permutations(inputs):
            if truth_table(master_node, list(order)) == table:
                pin_map = dict(zip(pins, order))
                pin_map[None] = output
                return pin_map
        return None

    def twins(self, master, candidates):
        """Masters among candidates with the function of master, master itself first."""
        if not self.combinational(master):
            return []
        output, node, inputs = self.function_of(master)
        found = []
        delay = bool(DELAY.match(master))
        for other in sorted(candidates, key=lambda other: (other != master, bool(DELAY.match(other)) != delay, other)):
            if other not in self.functions or (DELAY.match(other) and not DELAY.match(master)):
                continue
            pin_map = self.match(node, inputs, other)
            if pin_map:
                pin_map[output] = pin_map.pop(None)
                found.append((other, pin_map))
        return found

    def plan(self, node, usable):
        """Cheapest tree of role gates for node, as ("net", pin) and ("cell", role, inputs) tuples."""
        memo = {}

        def gate(role, *inputs):
            if role not in usable:
                return math.inf, None
            return 1 + sum(cost for cost, _ in inputs), ("cell", role, tuple(recipe for _, recipe in inputs))

        # The cheapest way to make node, or its complement where negate is set.
        # An inverter on the result is tried once per node, which ends the recursion.
        def best(node, negate, inverter=True):
            key = (node, negate, inverter)
            if key in memo:
                return memo[key]
            if node[0] == "not":
                return best(node[1], not negate, inverter)
            if node[0] == "var" and not negate:
                return 0, ("net", node[1])
            wanted = ("not", node) if negate else node
            complement = node if negate else ("not", node)
            options = []
            pair = as_and(complement)
            if pair:
                options.append(gate("nand2", best(pair[0], False), best(pair[1], False)))
                for first, second in (pair, pair[::-1]):
                    inner = as_or(first)
                    if inner:
                        options.append(gate("o21ai", best(inner[0], False), best(inner[1], False), best(second, False)))
            pair = as_or(complement)
            if pair:
                options.append(gate("nor2", best(pair[0], False), best(pair[1], False)))
                for first, second in (pair, pair[::-1]):
                    inner = as_and(first)
                    if inner:
                        options.append(gate("a21oi", best(inner[0], False), best(inner[1], False), best(second, False)))
            pair = as_xor(wanted)
            if pair:
                options.append(gate("xor2", best(pair[0], False), best(pair[1], False)))
            pair = as_xor(complement)
            if pair:
                options.append(gate("xnor2", best(pair[0], False), best(pair[1], False)))
            pair = as_or(wanted)
            if pair and as_and(pair[0]) and as_and(pair[1]):
                for low in itertools.permutations(as_and(pair[0])):
                    for high in itertools.permutations(as_and(pair[1])):
                        if low[0] == ("not", high[0]):
                            options.append(gate("mux2", best(low[1], False), best(high[1], False), best(high[0], False)))
                        elif high[0] == ("not", low[0]):
                            options.append(gate("mux2", best(high[1], False), best(low[1], False), best(low[0], False)))
            if inverter:
                options.append(gate("inv", best(node, not negate, False)))
            result = min(options, key=lambda option: option[0]) if options else (math.inf, None)
            memo[key] = result
            return result

        cost, recipe = best(node, False)
        if recipe and recipe[0] == "net":
            cost, recipe = gate("inv", gate("inv", (0, recipe)))
        return recipe if cost < math.inf else None

    def recipe_table(self, recipe, pins):
        values, mask = patterns(pins)

        def value(recipe):
            if recipe[0] == "net":
                return values[recipe[1]]
            function, role_pins = ROLES[recipe[1]]
            return evaluate(parse(function), dict(zip(role_pins, (value(item) for item in recipe[2]))), mask)
        return value(recipe)


# Spares

class Spares:
    """Unused spare cells of the layout by master, and the patch cells that take them.

    A spare is unused while every input is on a spare tie net and every output
    is open. Each patch cell takes a spare of its own master, or of another
    master with the same function, from the cluster nearest to where the cell
    settled. A cell with no such spare is rebuilt from the spare gates of ROLES.
    """

    def __init__(self, reference, layout):
        self.reference = reference
        self.flop_cost = None
        self.flop_taken = None
        self.free = collections.defaultdict(list)
        self.masters = set()
        members = collections.defaultdict(list)
        for name, (master, x, y, orient) in sorted(layout.components.items()):
            match = SPARE_CELL.match(name)
            if not match:
                continue
            if name not in reference.cells:
                sys.exit(f"spare {name} is in the layout but not in its netlist")
            cluster = int(match.group(1))
            members[cluster].append(layout.place_of(name))
            self.masters.add(master)
            if self.unused(name):
                self.free[master].append((cluster, name, layout.place_of(name)))
        if not members:
            sys.exit("the layout has no spare cells named spare_cNN_<kind>_<k>")
        self.centres = {cluster: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                        for cluster, points in members.items()}

        # Tie nets and their loads, diodes included
        self.tie_loads = collections.Counter()
        for name, (master, pins) in reference.cells.items():
            for pin, net in pins.items():
                if TIE_NET.match(net) and not reference.is_output(master, pin):
                    self.tie_loads[net] += 1
        self.nets = set(self.tie_loads)
        self.functions = Functions(reference, self.masters)
        self.used = {}
        self.original = {}
        self.rebuilt = {}
        self.tied = {}

    def unused(self, name):
        netlist = self.reference
        master, pins = netlist.cells[name]
        for pin in netlist.outputs_of.get(master, {}):
            if netlist.loads.get(pins.get(pin)):
                return False
        return all(TIE_NET.match(pins.get(pin, "")) for pin in set(netlist.inputs_of.get(master, [])))

    def take(self, patch, positions, connections):
        """Gives a spare to every patch cell that has none yet."""
        netlist = self.reference
        ties = []
        for name in sorted(patch.cells):
            if name in self.used:
                continue
            master, pins = patch.cells[name]
            kind = netlist.kind(master)
            if master == TIE_LOW:
                ties.append(name)
                continue
            if master == TIE_HIGH:
                self.constant_one(patch, positions, name)
                continue
            if kind == "flop":
                options = [(other, {}) for other in sorted(self.masters, key=lambda other: (other != master, other))
                           if netlist.kind(other) == "flop"
                           and set(pins) | {"SCD"} <= set(netlist.inputs_of[other]) | set(netlist.outputs_of[other])]
                if not options:
                    sys.exit(f"the layout has no spare flop with the pins of {name} ({master})")
            elif kind == "logic":
                options = self.functions.twins(master, [other for other in self.free if self.free[other]])
            else:
                sys.exit(f"no spare can stand in for {name} ({master}), a {kind}")
            if options:
                self.assign(patch, positions, name, options)
            else:
                self.rebuild(patch, positions, name)
        for name in ties:
            self.tie_low(patch, positions, connections, name)

    # A spare tie-high has no load, so a netlist leaves it out until it drives
    # one, and counts it as a cell added. A spare inverter that keeps its input
    # on its tie-low net is in the netlist already and gives the same 1.
    def constant_one(self, patch, positions, name):
        master, pins = patch.cells[name]
        free = self.free.get(INVERTER, [])
        if not free:
            sys.exit(f"no spare {INVERTER} is left to give the constant 1 of {name}")
        cluster, spare, place = min(free, key=lambda entry: (distance(self.centres[entry[0]], positions[name]), entry[1]))
        self.free[INVERTER] = [entry for entry in free if entry[1] != spare]
        self.used[name] = spare
        self.original[name] = master
        patch.cells[name] = [INVERTER, {"A": self.reference.cells[spare][1]["A"], "Y": pins["L_HI"]}]
        positions[name] = place

    def assign(self, patch, positions, name, options, parent=None):
        master, pins = patch.cells[name]
        best = None
        for preference, (other, pin_map) in enumerate(options):
            for cluster, spare, place in self.free[other]:
                # A flop also needs a clock leaf with room near it
                reach = distance(self.centres[cluster], positions[name])
                if self.flop_cost and self.reference.kind(other) == "flop":
                    reach += self.flop_cost(name, place)
                key = (reach, preference, spare)
                if best is None or key < best[0]:
                    best = (key, other, pin_map, spare, place)
        if best is None:
            sys.exit(f"no spare {' or '.join(other for other, _ in options)} is left for {name} ({master})"
                     + (f", part of {parent} ({self.original[parent]})" if parent else ""))
        _, other, pin_map, spare, place = best
        self.free[other] = [entry for entry in self.free[other] if entry[1] != spare]
        for pin, net in self.reference.cells[spare][1].items():
            if TIE_NET.match(net):
                self.tie_loads[net] -= 1
        self.used[name] = spare
        self.original[name] = master
        patch.cells[name] = [other, {pin_map.get(pin, pin): net for pin, net in pins.items()}]
        positions[name] = place
        if self.flop_taken and self.reference.kind(other) == "flop":
            self.flop_taken(name, place)

    def rebuild(self, patch, positions, name):
        """Rebuilds a cell from role gates. The gate that drives the output keeps the cell's name."""
        master, pins = patch.cells[name]
        if not self.functions.combinational(master):
            sys.exit(f"{name} ({master}) has no spare twin and no single function to rebuild it from")
        output, node, inputs = self.functions.function_of(master)
        usable = {role for role, (other, _) in self.functions.roles.items() if self.free[other]}
        recipe = self.functions.plan(node, usable)
        if recipe is None:
            sys.exit(f"no spare with the function of {name} ({master}) is left, and the spare gates left "
                     f"({', '.join(sorted(usable)) or 'none'}) cannot build it")
        if self.functions.recipe_table(recipe, inputs) != truth_table(node, inputs):
            sys.exit(f"the spare gates for {name} ({master}) do not compute its function")

        # A choice still open on an input is made once, on its first gate, and the others follow it
        built = {}
        parts = []
        first_use = {}

        def build(recipe, cell=None, net=None):
            if recipe[0] == "net":
                return pins[recipe[1]]
            if recipe in built and cell is None:
                return built[recipe]
            role, sources = recipe[1], recipe[2]
            nets = [build(source) for source in sources]
            other, pin_map = self.functions.roles[role]
            cell = cell or patch.new_name("cell")
            net = net or patch.new_name("net")
            connections = {pin_map[None]: net}
            for role_pin, source, source_net in zip(ROLES[role][1], sources, nets):
                if isinstance(source_net, tuple):
                    if source[0] == "net" and source[1] in first_use:
                        source_net = ("same",) + first_use[source[1]]
                    elif source[0] == "net":
                        first_use[source[1]] = (cell, pin_map[role_pin])
                connections[pin_map[role_pin]] = source_net
            patch.cells[cell] = [other, connections]
            positions[cell] = positions[name]
            parts.append(cell)
            built[recipe] = net
            return net

        build(recipe, name, pins[output])
        self.rebuilt[name] = (master, parts)
        self.original[name] = master
        for cell in parts:
            other = patch.cells[cell][0]
            self.assign(patch, positions, cell, [(other, {})], parent=name)
            self.original[cell] = master

    def tie_low(self, patch, positions, connections, name):
        """A patch tie-low gives way to the spare tie net nearest to its loads, with room for them."""
        master, pins = patch.cells.pop(name)
        net = next(iter(pins.values()))
        readers = [(cell, pin) for cell, (_, cell_pins) in patch.cells.items() for pin, other in cell_pins.items() if other == net]
        moved = [connection for connection in connections if connection[3] == net]
        room = [tie for tie, loads in self.tie_loads.items() if loads + len(readers) + len(moved) <= TIE_FANOUT]
        if not room:
            sys.exit(f"no spare tie net has room for the {len(readers) + len(moved)} loads of {name}")
        places = [positions[cell] for cell, _ in readers] or [positions[name]]
        place = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        tie = min(room, key=lambda tie: (distance(self.centres[int(TIE_NET.match(tie).group(1))], place), tie))
        for cell, pin in readers:
            patch.cells[cell][1][pin] = tie
        for connection in moved:
            connection[3] = tie
        self.tie_loads[tie] += len(readers) + len(moved)
        self.tied[net] = tie


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])
