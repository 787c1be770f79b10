# ==============================================================================
# eco_forward_cones.py
# Netlist patch of the forwarding ECO
# ==============================================================================

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

# Output pins of the kit's cells and of the SRAM. Any other pin is an input.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
BUFFER_PREFIXES = ("BUFx", "HB")
INVERTER_PREFIXES = ("INVx", "CKINV")
REGISTER_PREFIXES = ("DFFHQN", "SDFH")
GATE_PREFIX = "ICG"
SRAM_MASTER = "fakeram7_64x256"

# Scan is stitched after synthesis, so the scan outputs are not compared.
SCAN_OUTPUT = re.compile(r"scan_out")

# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("\\"):
            # The database keeps the brackets of an escaped name escaped.
            yield word[1:].replace("[", "\\[").replace("]", "\\]")
        else:
            yield word


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.widths = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path)

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def read(self, path):
        words = list(tokens(open(path).read()))
        position = 0

        def take():
            nonlocal position
            position += 1
            return words[position - 1]

        def expression():
            word = take()
            if word == "{":
                parts = []
                while True:
                    parts += expression()
                    if take() == "}":
                        return parts
            if "'" in word:
                size, value = word.split("'")
                number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0]])
                return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))]
            if position < len(words) and words[position] == "[":
                take()
                index = take()
                if words[position] == ":":
                    raise ValueError(f"part select of {word} is not read")
                take()
                return [f"{word}[{index}]"]
            return self.bits(word)

        while position < len(words):
            word = take()
            if word == "module":
                while take() != ";":
                    pass
            elif word in ("input", "output", "wire"):
                span = None
                if words[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    span = (high, low)
                names = []
                while True:
                    names.append(take())
                    if take() == ";":
                        break
                for name in names:
                    if span:
                        self.widths[name] = span
                    if word != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = word
            elif word == "assign":
                target = expression()
                take()
                source = expression()
                take()
                for left, right in zip(target, source):
                    self.cells[f"assign_{len(self.cells)}"] = ("assign", {"A": right, "Y": left})
            elif word == "endmodule":
                pass
            else:
                master = word
                name = take()
                take()
                pins = {}
                while True:
                    word = take()
                    if word == ")":
                        break
                    if word == ",":
                        continue
                    pin = take()
                    take()
                    nets = expression() if words[position] != ")" else []
                    take()
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{index}]"] = net
                take()
                self.cells[name] = (master, pins)

        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

    def rename(self, old, new):
        master, pins = self.cells.pop(old)
        self.cells[new] = (master, pins)
        for pin, net in pins.items():
            if is_output(pin):
                self.driver[net] = (new, pin)
            else:
                self.loads[net] = [(new if cell == old else cell, name) for cell, name in self.loads[net]]

    def connect(self, cell, pin, net):
        master, pins = self.cells[cell]
        old = pins.get(pin)
        if old is not None:
            if is_output(pin):
                del self.driver[old]
            else:
                self.loads[old].remove((cell, pin))
        pins[pin] = net
        if is_output(pin):
            self.driver[net] = (cell, pin)
        else:
            self.loads[net].append((cell, pin))

    def add(self, cell, master, pins):
        self.cells[cell] = (master, {})
        for pin, net in pins.items():
            self.connect(cell, pin, net)

    def inputs(self, cell):
        return {pin: net for pin, net in self.cells[cell][1].items() if not is_output(pin)}


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def kind(master):
    if master.startswith(REGISTER_PREFIXES):
        return "register"
    if master.startswith(GATE_PREFIX):
        return "gate"
    if master == SRAM_MASTER:
        return "sram"
    if master.startswith("TIEHI"):
        return "one"
    if master.startswith("TIELO"):
        return "zero"
    if master.startswith(BUFFER_PREFIXES) or master == "assign":
        return "buffer"
    return "logic"


# Liberty functions of the kit use !, * and + only.
def cell_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in re.findall(r"\n\s*cell\s*\(\s*(\S+?)\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            for pin, expression in re.findall(r"pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]*)\"",
                                              body, re.S):
                code = re.sub(r"[A-Za-z_]\w*", lambda match: f"value['{match.group(0)}']", expression)
                code = code.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = eval(f"lambda value, mask: ({code}) & mask")
    return functions


# ------------------------------------------------------------------------------
# Boundaries and endpoints
# ------------------------------------------------------------------------------

# Each clock gate is named by the first register that it clocks, through the
# clock tree's buffers and inverters.
def gate_names(netlist):
    names = {}
    for cell, (master, pins) in netlist.cells.items():
        if kind(master) != "gate":
            continue
        sinks = []
        stack = [pins["GCLK"]]
        while stack:
            for load, pin in netlist.loads[stack.pop()]:
                if load == "port":
                    continue
                role = kind(netlist.cells[load][0])
                if role == "register":
                    sinks.append(load)
                elif role == "buffer" or netlist.cells[load][0].startswith(INVERTER_PREFIXES):
                    stack.extend(net for name, net in netlist.cells[load][1].items() if is_output(name))
        names[cell] = min(sinks) if sinks else cell
    return names


# Registers, ports, SRAM outputs and clock gates keep their names in both
# netlists and bound the logic between them.
def boundary_key(netlist, net, gates):
    if net not in netlist.driver:
        return ("undriven", net)
    cell, pin = netlist.driver[net]
    if cell == "port":
        return ("port", pin)
    role = kind(netlist.cells[cell][0])
    if role == "register":
        return ("register", cell)
    if role == "gate":
        return ("gate", gates[cell])
    if role == "sram":
        return ("sram", cell, pin)
    return None


# Register and clock gate inputs, SRAM inputs and output ports, keyed alike in
# both netlists
def endpoints(netlist, gates):
    found = {}
    for cell, (master, pins) in netlist.cells.items():
        role = kind(master)
        if role == "register":
            found[("register", cell, "D")] = pins["D"]
        elif role == "gate":
            found[("gate", gates[cell], "ENA")] = pins["ENA"]
        elif role == "sram":
            for pin, net in pins.items():
                if not is_output(pin) and pin != "clk":
                    found[("sram", cell, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not SCAN_OUTPUT.match(port):
            found[("port", port, "")] = port
    return found


# Synthesis leaves a few registers unnamed. They are numbered in the same
# order in both netlists and are paired by that order, under a name that no
# other cell has. The routed names are kept for the patch.
def pair_unnamed(routed, patched):
    def unnamed(netlist):
        return sorted((cell for cell, (master, _) in netlist.cells.items()
                       if kind(master) == "register" and re.fullmatch(r"_\d+_", cell)),
                      key=lambda cell: int(cell.strip("_")))
    old, new = unnamed(routed), unnamed(patched)
    if len(old) != len(new):
        sys.exit("the netlists have different numbers of unnamed registers")
    aliases = {}
    for index, (routed_name, patched_name) in enumerate(zip(old, new)):
        name = f"unnamed_register_{index}"
        routed.rename(routed_name, name)
        patched.rename(patched_name, name)
        aliases[name] = routed_name
    return aliases


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Every net gets its values under the same random patterns at the boundaries
# of both netlists. Equal values only propose a match, which the proof of
# the patched database must confirm.
class Simulation:
    def __init__(self, functions, patterns):
        self.functions = functions
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.random = (1 << (patterns // 4)) - 1
        self.boundaries = {}

    # The first quarter of the patterns is random. In the others the bits
    # of vectors are mostly 0 or mostly 1, at two strengths, or shared by
    # all bits of one index, so that vectors of one width are often equal
    # and compares of rows, pointers and tags match, which random values
    # would almost never give. Scalar bits stay random there, except in the
    # last block, where they share one value.
    def boundary(self, key):
        if key in self.boundaries:
            return self.boundaries[key]
        size = self.patterns // 8
        ones = (1 << size) - 1
        source = random.Random(repr(key))
        own = source.getrandbits(self.patterns)

        def draw(count):
            value = ones
            for _ in range(count):
                value &= source.getrandbits(size)
            return value
        indices = re.findall(r"\[(\d+)\\?\]", key[-1] if key[0] == "sram" else key[1])
        shared = random.Random(f"index {indices[-1] if indices else 'scalar'}").getrandbits(size)
        if indices:
            parts = [own & ((1 << (2 * size)) - 1), draw(2), draw(2) ^ ones, draw(4), draw(4) ^ ones, shared, shared]
        else:
            parts = [own & ((1 << (7 * size)) - 1), shared]
        value = 0
        position = 0
        for part in parts:
            width = 2 * size if position == 0 and indices else (7 * size if position == 0 else size)
            value |= part << position if position else part
            position += width
        self.boundaries[key] = value & self.mask
        return self.boundaries[key]

    def run(self, netlist, gates):
        found = {}
        for net in list(netlist.driver) + list(netlist.loads):
            self.net(netlist, net, gates, found)
        return found

    def net(self, netlist, net, gates, found):
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in found:
                stack.pop()
                continue
            if current.startswith("1'b"):
                found[current] = self.mask if current == "1'b1" else 0
                stack.pop()
                continue
            key = boundary_key(netlist, current, gates)
            if key is not None:
                found[current] = self.boundary(key)
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            master = netlist.cells[cell][0]
            role = kind(master)
            if role in ("one", "zero"):
                found[current] = self.mask if role == "one" else 0
                stack.pop()
                continue
            inputs = netlist.inputs(cell)
            missing = [value for value in inputs.values() if value not in found]
            if missing:
                if current in visiting:
                    raise ValueError(f"combinational loop through {current}")
                visiting.add(current)
                stack.extend(missing)
                continue
            values = {name: found[value] for name, value in inputs.items()}
            if role == "buffer":
                found[current] = next(iter(values.values()))
            else:
                found[current] = self.functions[(master, pin)](values, self.mask)
            stack.pop()


# ------------------------------------------------------------------------------
# Placement of the routed cells
# ------------------------------------------------------------------------------

def positions(path):
    found = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return found


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# The patch keeps the routed logic wherever it can. A changed endpoint first
# takes a routed net of its new value, or one new gate over routed nets. The
# gates that feed changed endpoints alone then stay, and the nets that enter
# them are replaced by nets of the new values. Only the endpoints left take a
# copy of their patched cone, cut at every net whose value the routed
# netlist has.
class Patch:
    def __init__(self, routed, patched, functions, patterns, places, options):
        self.routed = routed
        self.patched = patched
        self.options = options
        self.places = places
        self.simulation = Simulation(functions, patterns)
        self.routed_gates = gate_names(routed)
        self.patched_gates = gate_names(patched)
        self.patched_values = self.simulation.run(patched, self.patched_gates)
        self.wanted = set(self.patched_values.values())
        self.new_cells = []
        self.rewires = {}
        self.original = {}
        self.repurposed = set()
        self.implementation = {}
        self.count = 0
        self.simulate()

    def simulate(self):
        self.values = self.simulation.run(self.routed, self.routed_gates)
        self.available = defaultdict(list)
        for net, value in self.values.items():
            if net.startswith("1'b") or net in self.routed.ports:
                continue
            if net not in self.routed.driver:
                continue
            self.available[value].append(net)

    def place(self, net):
        if net not in self.routed.driver:
            return None
        cell, _ = self.routed.driver[net]
        return self.places.get(cell)

    # The routed net of a value whose driver lies nearest the given point,
    # else the one driven by a gate rather than a buffer
    def choose(self, value, near=None, avoid=None):
        nets = self.available.get(value, [])
        if avoid:
            nets = [net for net in nets if not self.depends(net, avoid)]
        if not nets:
            return None

        def cost(net):
            where = self.place(net)
            driver = self.routed.driver[net][0]
            buffered = driver in self.routed.cells and kind(self.routed.cells[driver][0]) == "buffer"
            if near is None or where is None:
                return (buffered, len(self.routed.loads[net]), net)
            return (abs(where[0] - near[0]) + abs(where[1] - near[1]), net)
        return min(nets, key=cost)

    def new_name(self):
        self.count += 1
        return f"{self.options.prefix}_{self.count}"

    def add_cell(self, master, connections, output_pin):
        name = self.new_name()
        net = f"{self.options.prefix}_net_{self.count}"
        pins = dict(connections)
        pins[output_pin] = net
        self.routed.add(name, master, pins)
        self.new_cells.append(name)
        return net

    def rewire(self, cell, pin, net):
        key = (cell, pin)
        if key not in self.original:
            self.original[key] = self.routed.cells[cell][1][pin]
        self.routed.connect(cell, pin, net)
        if cell not in self.new_cells:
            self.rewires[key] = net

    # Routed gates that only feed changed endpoints and may be rewired
    def region(self, changed, unchanged):
        def cone(nets):
            seen = set()
            stack = list(nets)
            while stack:
                net = stack.pop()
                if net not in self.routed.driver:
                    continue
                cell, _ = self.routed.driver[net]
                if cell == "port" or cell in seen:
                    continue
                if kind(self.routed.cells[cell][0]) not in ("logic", "buffer"):
                    continue
                seen.add(cell)
                stack.extend(self.routed.inputs(cell).values())
            return seen
        return cone(changed) - cone(unchanged)

    # A patched net from routed nets: an equal net, an inverter on an
    # inverted one, else a copy of its gate
    def implement(self, net, near=None, avoid=None, hint=None, copy=True):
        patched = self.patched
        if net in self.implementation and not (avoid and self.depends(self.implementation[net], avoid)):
            return self.implementation[net]
        value = self.patched_values[net]
        found = self.choose(value, near, avoid)
        if found is not None:
            return found
        inverse = self.choose(value ^ self.simulation.mask, near, avoid)
        if net.startswith("1'b") or kind(patched.cells[patched.driver[net][0]][0]) in ("one", "zero"):
            one = value != 0
            found = self.add_cell(self.options.tie_high if one else self.options.tie_low, [], "H" if one else "L")
            self.counts["ties"] += 1
        elif inverse is not None:
            found = self.add_cell(self.options.inverter, [("A", inverse)], "Y")
            self.counts["inverters"] += 1
        elif boundary_key(patched, net, self.patched_gates) is not None:
            sys.exit(f"no routed net for the boundary net {net}")
        else:
            cell, pin = patched.driver[net]
            master = patched.cells[cell][0]
            inputs = sorted(patched.inputs(cell).items())
            if kind(master) == "buffer":
                found = self.implement(inputs[0][1], near, avoid, hint, copy)
                if found is None:
                    return None
            else:
                found = self.resubstitute(net, near, avoid, hint)
                if found is None and not copy:
                    return None
                if found is None:
                    connections = [(name, self.implement(value_net, near, avoid)) for name, value_net in inputs]
                    found = self.add_cell(master, connections, pin)
                    self.counts["copied"] += 1
        self.implementation[net] = found
        return found

    # One new gate over routed nets, in place of a copy of the patched cone:
    # the nets are those of the cone's first values that the routed netlist
    # has, and the net being replaced. The gate's terms each imply the value,
    # so it is found by covering the value with an OR of single nets and
    # pairs of nets.
    def resubstitute(self, net, near, avoid, hint):
        mask = self.simulation.mask
        value = self.patched_values[net]
        pool = {}
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, depth = stack.pop()
            if current in seen or current.startswith("1'b"):
                continue
            seen.add(current)
            current_value = self.patched_values[current]
            if current != net and current_value in self.available:
                pool.setdefault(current_value, None)
                continue
            if depth >= self.options.depth:
                continue
            driver = self.patched.driver.get(current)
            if driver and driver[0] != "port" and boundary_key(self.patched, current, self.patched_gates) is None:
                for value_net in self.patched.inputs(driver[0]).values():
                    stack.append((value_net, depth + 1))
        if hint is not None and hint in self.values:
            pool.setdefault(self.values[hint], hint)
        values = [candidate for candidate in pool if candidate not in (0, mask)]
        singles = [candidate for candidate in values if candidate & ~value & mask == 0]
        pairs = []
        for index, first in enumerate(values):
            for second in values[index + 1:]:
                term = first & second
                if term and term & ~value & mask == 0:
                    pairs.append((term, first, second))
        shapes = []
        for index, first in enumerate(singles):
            for second in singles[index + 1:]:
                shapes.append(("OR2x2_ASAP7_75t_R", [("A", first), ("B", second)], first | second))
        for term, first, second in pairs:
            for single in singles:
                shapes.append(("AO21x1_ASAP7_75t_R", [("A1", first), ("A2", second), ("B", single)], term | single))
        for index, (term, first, second) in enumerate(pairs):
            for other, third, fourth in pairs[index + 1:]:
                shapes.append(("AO22x1_ASAP7_75t_R", [("A1", first), ("A2", second), ("B1", third), ("B2", fourth)],
                               term | other))
        for shape in shapes:
            if shape[2] == value:
                return self.resubstituted(shape, near, avoid, pool)
        for single in singles:
            need = value & ~single & mask
            useful = [pair for pair in pairs if pair[0] & need]
            for index, (term, first, second) in enumerate(useful):
                for other, third, fourth in useful[index + 1:]:
                    if (term | other) & need == need:
                        shape = ("AO221x1_ASAP7_75t_R", [("A1", first), ("A2", second), ("B1", third),
                                                          ("B2", fourth), ("C", single)], value)
                        return self.resubstituted(shape, near, avoid, pool)
        return None

    def resubstituted(self, shape, near, avoid, pool):
        master, connections, _ = shape
        nets = []
        for pin, value in connections:
            found = pool[value] if pool[value] is not None else self.choose(value, near, avoid)
            if found is None:
                return None
            nets.append((pin, found))
        self.counts["resubstituted"] += 1
        return self.add_cell(master, nets, "Y")

    # Whether a routed net depends on any of the given cells
    def depends(self, net, cells):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current not in self.routed.driver:
                continue
            seen.add(current)
            cell, _ = self.routed.driver[current]
            if cell in cells:
                return True
            if cell == "port" or kind(self.routed.cells[cell][0]) not in ("logic", "buffer"):
                continue
            stack.extend(self.routed.inputs(cell).values())
        return False

    def endpoint_cell(self, key):
        role, name, pin = key
        if role == "register" or role == "sram":
            return name
        if role == "gate":
            return next(cell for cell, value in self.routed_gates.items() if value == name)
        sys.exit(f"output port {name} changes, which this stage does not patch")

    def build(self, changed_keys, routed_ends, patched_ends, exact=()):
        routed = self.routed
        mask = self.simulation.mask
        self.counts = defaultdict(int)

        # Endpoints that take a routed net or one new gate are moved first,
        # and their new nets can then serve the kept gates below. Endpoints
        # that a proof found wrong after an earlier patch take a copy of
        # their cone here.
        moved = set()
        for key in changed_keys:
            cell = self.endpoint_cell(key)
            current = routed.cells[cell][1][key[2]]
            found = self.implement(patched_ends[key], self.places.get(cell), hint=current, copy=key in exact)
            if found is not None:
                self.rewire(cell, key[2], found)
                self.counts["endpoints"] += 1
                moved.add(key)
        self.simulate()
        changed_keys = [key for key in changed_keys if key not in moved]
        routed_ends = endpoints(routed, self.routed_gates)
        changed_set = set(changed_keys)
        allowed = self.region([routed_ends[key] for key in changed_keys],
                              [net for key, net in routed_ends.items() if key not in changed_set])
        counts = self.counts

        # Patterns in which each net of the kept gates reaches a difference,
        # and the endpoints that it reaches
        differs = defaultdict(int)
        reaches = defaultdict(set)
        for key in changed_keys:
            difference = self.values[routed_ends[key]] ^ self.patched_values[patched_ends[key]]
            seen = set()
            stack = [routed_ends[key]]
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                differs[net] |= difference
                reaches[net].add(key)
                driver = routed.driver.get(net)
                if driver and driver[0] in allowed:
                    stack.extend(routed.inputs(driver[0]).values())

        # Patched nets in each changed endpoint's cone, down to the nets whose
        # values the routed netlist already has
        cones = {}
        for key in changed_keys:
            found = set()
            stack = [patched_ends[key]]
            while stack:
                net = stack.pop()
                if net in found or net.startswith("1'b"):
                    continue
                found.add(net)
                if self.patched_values[net] in self.available:
                    continue
                driver = self.patched.driver.get(net)
                if driver and driver[0] != "port" and boundary_key(self.patched, net, self.patched_gates) is None:
                    stack.extend(self.patched.inputs(driver[0]).values())
            cones[key] = found

        entries = defaultdict(list)
        for gate in allowed:
            for pin, net in self.routed.inputs(gate).items():
                driver = routed.driver.get(net)
                if driver and driver[0] not in allowed and not net.startswith("1'b"):
                    entries[net].append((gate, pin))

        def cost(value):
            if value in self.available:
                return 0
            if value ^ mask in self.available:
                return 1
            return 2

        # An entering net is replaced by a value of the patched cones of the
        # endpoints that it reaches which equals it in every pattern where
        # those endpoints agree.
        limit = self.simulation.patterns // 4 * self.options.distance
        sample = self.simulation.random
        fresh = {}
        for cell in self.new_cells:
            for pin, value_net in routed.cells[cell][1].items():
                if is_output(pin) and value_net in self.values:
                    fresh.setdefault(self.values[value_net], None)
        for value in fresh:
            fresh[value] = next((net for net in self.implementation if self.patched_values[net] == value), None)
        fresh = {value: net for value, net in fresh.items() if net is not None}
        groups = {}
        for net, pins in sorted(entries.items()):
            old = self.values[net]
            if not differs[net]:
                continue
            keep = mask ^ differs[net]
            reached = frozenset(reaches[net])
            if reached not in groups:
                table = defaultdict(dict)
                for patched_net in sorted(set().union(*(cones[key] for key in reached))):
                    value = self.patched_values[patched_net]
                    for inverted, candidate in ((False, value), (True, value ^ mask)):
                        table[candidate & keep].setdefault(candidate, (patched_net, inverted))
                groups[reached] = table
            values = {}
            for value, (patched_net, inverted) in groups[reached].get(old & keep, {}).items():
                if value != old:
                    values[value] = (cost(value), bin((value ^ old) & sample).count("1"), patched_net, inverted)
            # New nets of the moved endpoints that add a term to the net or
            # take one away
            for value, patched_net in fresh.items():
                if value == old or value in values:
                    continue
                if old & ~value & mask and value & ~old & mask:
                    continue
                distance = bin((value ^ old) & sample).count("1")
                if distance <= limit:
                    values[value] = (0, distance, patched_net, False)
            if not values:
                continue
            # A candidate that the kept gates feed would close a loop.
            gates = {gate for gate, _ in pins}
            target = None
            near = self.places.get(pins[0][0])
            for value in sorted(values, key=lambda value: values[value]):
                _, _, patched_net, inverted = values[value]
                if cost(value) == 0:
                    target = self.choose(value, near, gates)
                    if target is not None:
                        break
                else:
                    target = self.implement(patched_net, near, gates, net)
                    if inverted:
                        target = self.add_cell(self.options.inverter, [("A", target)], "Y")
                        counts["inverters"] += 1
                    break
            if target is None:
                continue
            for gate, pin in pins:
                self.rewire(gate, pin, target)
            counts["entries"] += 1
        self.simulate()

        for key in changed_keys:
            role, name, pin = key
            if role == "register" or role == "sram":
                cell = name
            elif role == "gate":
                cell = next(cell for cell, value in self.routed_gates.items() if value == name)
            else:
                sys.exit(f"output port {name} changes, which this stage does not patch")
            if self.values[routed.cells[cell][1][pin]] == self.patched_values[patched_ends[key]]:
                continue
            current = routed.cells[cell][1][pin]
            self.rewire(cell, pin, self.implement(patched_ends[key], self.places.get(cell), hint=current))
            counts["endpoints"] += 1
        self.simulate()
        return counts

    # A net whose every load moves to one target is moved at its source
    # instead: a buffer tree keeps its buffers and takes the target at its
    # root, and a net driven by a gate that then drives nothing takes the
    # new cell that drives the target, so that the routed net keeps its pins.
    def hoist(self):
        routed = self.routed
        moved = 0
        while True:
            by_net = defaultdict(list)
            for (cell, pin), target in self.rewires.items():
                by_net[self.original[(cell, pin)]].append((cell, pin, target))
            change = False
            for net, moves in by_net.items():
                targets = {target for _, _, target in moves}
                if len(targets) != 1 or routed.loads[net]:
                    continue
                if net not in routed.driver or net in routed.ports:
                    continue
                target = targets.pop()
                driver, output = routed.driver[net]
                if driver == "port":
                    continue
                role = kind(routed.cells[driver][0])
                if role == "buffer" and driver not in self.new_cells:
                    for cell, pin, _ in moves:
                        routed.connect(cell, pin, net)
                        del self.rewires[(cell, pin)]
                    self.rewire(driver, "A", target)
                    moved += 1
                    change = True
                    break
                source = routed.driver.get(target)
                if source and source[0] in self.new_cells and \
                        sorted(routed.loads[target]) == sorted((cell, pin) for cell, pin, _ in moves):
                    for cell, pin, _ in moves:
                        routed.connect(cell, pin, net)
                        del self.rewires[(cell, pin)]
                    self.releases.append((driver, output, net))
                    routed.cells[driver][1].pop(output)
                    del routed.driver[net]
                    routed.connect(source[0], source[1], net)
                    moved += 1
                    change = True
                    break
            if not change:
                return moved


# ------------------------------------------------------------------------------
# Netlist writer
# ------------------------------------------------------------------------------

def verilog_name(name):
    name = name.replace("\\[", "[").replace("\\]", "]")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_netlist(netlist, aliases, path):
    def reference(net):
        return net if net.startswith("1'b") or net in netlist.ports else verilog_name(net)
    buses = {}
    for port, direction in netlist.ports.items():
        buses[port.split("[")[0]] = direction
    nets = set()
    for _, pins in netlist.cells.values():
        nets.update(net for net in pins.values() if not net.startswith("1'b") and net not in netlist.ports)
    with open(path, "w") as out:
        out.write(f"module cta_tile ({', '.join(sorted(buses))});\n")
        for name, direction in sorted(buses.items()):
            span = f"[{netlist.widths[name][0]}:{netlist.widths[name][1]}] " if name in netlist.widths else ""
            out.write(f"  {direction} {span}{name};\n")
        for net in sorted(nets):
            out.write(f"  wire {verilog_name(net)};\n")
        for cell, (master, pins) in netlist.cells.items():
            if master == "assign":
                out.write(f"  assign {reference(pins['Y'])} = {reference(pins['A'])};\n")
                continue
            groups = {}
            for pin, net in pins.items():
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if match:
                    groups.setdefault(match.group(1), {})[int(match.group(2))] = net
                else:
                    groups[pin] = net
            connections = []
            for pin, net in groups.items():
                if isinstance(net, dict):
                    bits = ", ".join(reference(net[index]) for index in sorted(net, reverse=True))
                    connections.append(f".{pin}({{{bits}}})")
                else:
                    connections.append(f".{pin}({reference(net)})")
            out.write(f"  {master} {verilog_name(aliases.get(cell, cell))} ({', '.join(connections)});\n")
        out.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description="netlist patch of the forwarding ECO")
    parser.add_argument("--routed", required=True, help="netlist of the frozen routed database")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the frozen routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--distance", type=float, default=0.3,
                        help="largest share of patterns in which a net and its replacement may differ")
    parser.add_argument("--depth", type=int, default=4, help="levels of a patched cone searched for one new gate")
    parser.add_argument("--prefix", default="eco_forward")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--exact", help="endpoints that take a copy of their cone, one a line")
    parser.add_argument("--netlist", help="patched routed netlist, for a proof before routing")
    parser.add_argument("--out", required=True, help="Tcl patch for the routed database")
    options = parser.parse_args()

    routed = Netlist(options.routed)
    patched = Netlist(options.patched)
    aliases = pair_unnamed(routed, patched)
    places = positions(options.layout)
    functions = cell_functions(options.liberty)

    patch = Patch(routed, patched, functions, options.patterns, places, options)
    patch.releases = []
    routed_ends = endpoints(routed, patch.routed_gates)
    patched_ends = endpoints(patched, patch.patched_gates)
    if set(routed_ends) != set(patched_ends):
        sys.exit(f"endpoints differ: {sorted(set(routed_ends) ^ set(patched_ends))[:5]}")
    exact = set()
    if options.exact:
        for line in open(options.exact):
            if line.strip():
                role, name, pin = (line.rstrip("\n").split(" ") + [""])[:3]
                exact.add((role, name, pin))
        if exact - set(routed_ends):
            sys.exit(f"unknown endpoints in {options.exact}: {sorted(exact - set(routed_ends))[:3]}")
    changed = sorted(key for key in routed_ends
                     if patch.values[routed_ends[key]] != patch.patched_values[patched_ends[key]] or key in exact)
    print(f"eco cones: {len(changed)} of {len(routed_ends)} endpoints changed")
    groups = defaultdict(int)
    for role, name, pin in changed:
        groups[re.sub(r"\\\[\d+\\\]|\[\d+\]", "[]", name)] += 1
    for name, count in sorted(groups.items()):
        print(f"  {count:5d} {name}")

    counts = patch.build(changed, routed_ends, patched_ends, exact)
    moved = patch.hoist()
    patch.simulate()
    final_ends = endpoints(routed, patch.routed_gates)
    wrong = [key for key in final_ends if patch.values[final_ends[key]] != patch.patched_values[patched_ends[key]]]
    if wrong:
        sys.exit(f"after the patch {len(wrong)} endpoints still differ, e.g. {wrong[:3]}")

    summary = (f"{len(changed)} changed endpoints, {len(patch.new_cells)} new cells "
               f"({counts['copied']} copied, {counts['resubstituted']} single gates, {counts['inverters']} inverters, "
               f"{counts['ties']} ties), "
               f"{counts['entries']} nets replaced at the kept gates, {counts['endpoints']} endpoints moved, "
               f"{len(patch.rewires)} input pins moved, {len(patch.releases)} nets taken over by new cells, "
               f"{moved} moves at a net's source")
    print(f"eco cones: {summary}")

    lines = [f"# {summary}"]
    for role, name, pin in changed:
        lines.append(f"#   {role} {aliases.get(name, name)} {pin}")
    for driver, output, net in patch.releases:
        lines.append(f"eco_release {{{aliases.get(driver, driver)}}} {output} {{{net}}}")
    for cell in patch.new_cells:
        master, pins = routed.cells[cell]
        text = " ".join(f"{{{pin} {{{net}}}}}" for pin, net in sorted(pins.items()))
        lines.append(f"eco_cell {cell} {master} {{{text}}}")
    for (cell, pin), net in sorted(patch.rewires.items()):
        if cell in patch.new_cells:
            continue
        lines.append(f"eco_connect {{{aliases.get(cell, cell)}}} {{{pin}}} {{{net}}}")
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    if options.netlist:
        write_netlist(routed, aliases, options.netlist)


if __name__ == "__main__":
    main()
