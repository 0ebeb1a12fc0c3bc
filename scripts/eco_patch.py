#!/usr/bin/env python3
"""Functional ECO patch: the changed register cones of a new netlist, mapped onto a routed DEF.

Both designs are simulated bit-parallel from the same register states and inputs.
A register whose data input differs is a changed register. Each one keeps its
present input D behind a select, D' = S ? X : D, where S holds in every case in
which any changed input differs, and X equals the new input wherever S holds. X is
taken from the new netlist's cone with the gates folded where S fixes their inputs,
and reuses every layout net that computes the same value there. Without such an S
the new cone is copied until its nets equal layout nets. Gates of the layout left
without a load are swept. The result is a Tcl patch for the layout's ECO stage and a
text report. The simulation only proposes the patch: the patched netlist must be
proved equal to the new RTL afterwards.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1
RARE = WIDTH // 32


def fail(message):
    sys.exit(f"eco_patch: {message}")


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 1
            position = match.end()
            start = position
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            cells[name] = parse_cell(body)
    return cells


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "sequential": False}
    if re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body) or "clock_gating_integrated_cell" in body:
        cell["sequential"] = True
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        depth = 1
        position = match.end()
        start = position
        while depth and position < len(body):
            if body[position] == "{":
                depth += 1
            elif body[position] == "}":
                depth -= 1
            position += 1
        pin_body = body[start:position]
        pin_body = re.sub(r"\{[^{}]*\}", "", pin_body)
        while re.search(r"\{[^{}]*\}", pin_body):
            pin_body = re.sub(r"\{[^{}]*\}", "", pin_body)
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        if not direction:
            continue
        if direction.group(1) == "input":
            cell["inputs"].append(match.group(1))
        elif direction.group(1) == "output":
            cell["outputs"][match.group(1)] = function.group(1) if function else None
    return cell


def compile_function(text):
    if text.strip() in ("0", "1"):
        return compile("MASK" if text.strip() == "1" else "0", "function", "eval")
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]*", expression):
        fail(f"function not understood: {text}")
    return compile(expression, "function", "eval")


# NETLIST (gate-level Verilog, one flat module)
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_verilog(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S).group(1)
    statements = [statement.strip() for statement in module.split(";")][1:]
    instances = {}
    assigns = []
    ports = {}
    for statement in statements:
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            rest = statement[len(head):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, flags=re.S)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{unescape(name)}[{bit}]"] = head
            else:
                for name in rest.split(","):
                    ports[unescape(name)] = head
        elif head in ("wire", "reg"):
            continue
        elif head == "assign":
            left, right = statement[len(head):].split("=", 1)
            assigns.append((unescape(left), unescape(right)))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                fail(f"statement not understood in {path}: {statement[:80]}")
            master, name, body = match.groups()
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
                if net.strip():
                    connections[pin] = unescape(net)
            instances[unescape(name)] = (master, connections)
    return ports, instances, assigns


# DEF
def read_def(path):
    with open(path) as stream:
        text = stream.read()
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, flags=re.S).group(1)
    for statement in section.split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        location = None
        if "(" in tokens:
            index = tokens.index("(")
            location = (int(tokens[index + 1]), int(tokens[index + 2]))
        components[tokens[1]] = (tokens[2], location)
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, flags=re.S).group(1)
    for statement in re.split(r";\s*\n", section):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = statement.split("+", 1)[0]
        tokens = head.split()
        name = tokens[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = connections
    return components, nets


def plain(name):
    return name.replace("\\", "")


# SIMULATION
class Design:
    """Nets with their driver, evaluated on demand from the shared leaf values."""

    def __init__(self, cells, leaves):
        self.cells = cells
        self.leaves = leaves
        self.driver = {}
        self.instances = {}
        self.values = {}
        self.constant = {}

    def add_instance(self, name, master, connections):
        if master not in self.cells:
            fail(f"no Liberty for {master} ({name})")
        self.instances[name] = (master, connections)
        cell = self.cells[master]
        for pin in cell["outputs"]:
            net = connections.get(pin)
            if net is not None:
                if net in self.driver:
                    fail(f"net {net} has two drivers")
                self.driver[net] = (name, pin)

    def level(self, net):
        """Cells between a net and the registers or inputs, the proxy for its arrival."""
        if not hasattr(self, "levels"):
            self.levels = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.levels:
                stack.pop()
                continue
            if current not in self.driver or current in self.constant:
                self.levels[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.instances[name]
            if not name.startswith("assign:") and self.is_sequential(name):
                self.levels[current] = 0
                stack.pop()
                continue
            inputs = [connections[input_pin] for input_pin in self.cells[master]["inputs"] if input_pin in connections]
            missing = [input_net for input_net in inputs if input_net not in self.levels]
            if missing:
                stack.extend(missing)
                continue
            self.levels[current] = 1 + max((self.levels[input_net] for input_net in inputs), default=0)
            stack.pop()
        return self.levels[net]

    def is_sequential(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        return cell["sequential"] or any(function is None for function in cell["outputs"].values())

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.constant:
                self.values[current] = self.constant[current]
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = self.leaves.value(("net", plain(current)))
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.instances[name]
            cell = self.cells[master]
            if self.is_sequential(name):
                function = cell["outputs"][pin]
                if function in ("IQ", "IQN"):
                    state = self.leaves.value(("state", plain(name)))
                    self.values[current] = state if function == "IQ" else ~state & MASK
                else:
                    self.values[current] = self.leaves.value(("pin", plain(name), pin))
                stack.pop()
                continue
            missing = [connections[input_pin] for input_pin in cell["inputs"]
                       if input_pin in connections and connections[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            variables = {input_pin: self.values[connections[input_pin]] if input_pin in connections
                         else self.leaves.value(("open", plain(name), input_pin))
                         for input_pin in cell["inputs"]}
            result = eval(cell["compiled"][pin], {"MASK": MASK}, variables)
            self.values[current] = result & MASK if isinstance(result, int) else fail(f"bad value at {current}")
            stack.pop()
        return self.values[net]


class Leaves:
    """Register states and inputs, random with equal and adjacent words in part of the lanes."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.cache = {}
        self.pool = [[self.random.getrandbits(WIDTH) for bit in range(16)] for word in range(3)]
        self.kind = self.random.getrandbits(WIDTH) & self.random.getrandbits(WIDTH)
        self.choice = [self.random.getrandbits(WIDTH) for index in range(2)]
        self.step = {}

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        name = key[1]
        match = re.match(r"(.*)\[(\d+)\]", name.split("$")[0])
        bit_value = self.random.getrandbits(WIDTH)
        if match:
            group, bit = match.group(1), int(match.group(2))
            chunk = bit // 16
            group_choice = self.group_choice(group, chunk)
            word = self.pool_word(group_choice, bit % 16)
            bit_value = (bit_value & ~self.kind | word & self.kind) & MASK
        self.cache[key] = bit_value
        return bit_value

    def group_choice(self, group, chunk):
        key = (group, chunk)
        if key not in self.step:
            self.step[key] = (self.random.getrandbits(WIDTH), self.random.getrandbits(WIDTH))
        return self.step[key]

    def pool_word(self, choice, bit):
        first, second = choice
        word_zero = self.pool[0][bit]
        word_one = self.pool[1][bit]
        word_two = self.pool[2][bit]
        return (word_zero & ~first & ~second | word_one & first & ~second | word_two & second) & MASK


# PATCH
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the start")
    parser.add_argument("--netlist", required=True, help="new synthesized netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    for cell in cells.values():
        cell["compiled"] = {pin: compile_function(function) for pin, function in cell["outputs"].items()
                            if function is not None}
    leaves = Leaves(arguments.seed)

    # NEW NETLIST
    ports, instances, assigns = read_verilog(arguments.netlist)
    new = Design(cells, leaves)
    for name, (master, connections) in instances.items():
        new.add_instance(name, master, connections)
    for left, right in assigns:
        if right in ("1'b0", "1'b1"):
            new.constant[left] = MASK if right == "1'b1" else 0
        else:
            new.driver.setdefault(left, None)
            new.driver.pop(left)
            new.instances[f"assign:{left}"] = ("BUF_ASSIGN", {"A": right, "Y": left})
    if assigns:
        cells["BUF_ASSIGN"] = {"inputs": ["A"], "outputs": {"Y": "A"}, "sequential": False,
                               "compiled": {"Y": compile_function("A")}}
        for left, right in assigns:
            if right not in ("1'b0", "1'b1"):
                new.driver[left] = (f"assign:{left}", "Y")
    new.constant["1'b0"] = 0
    new.constant["1'b1"] = MASK
    for port, direction in ports.items():
        if direction == "input":
            new.values[port] = leaves.value(("net", plain(port)))

    # LAYOUT
    components, nets = read_def(arguments.def_path)
    old = Design(cells, leaves)
    pins_of = defaultdict(dict)
    port_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[plain(pin)] = net
            else:
                pins_of[instance][pin] = net
    for name, (master, location) in components.items():
        if master in cells and cells[master]["outputs"]:
            old.add_instance(name, master, pins_of.get(name, {}))
    for port, net in port_net.items():
        if net not in old.driver:
            old.values[net] = leaves.value(("net", port))

    # CHANGED REGISTERS
    old_by_plain = {plain(name): name for name in old.instances}
    changed = []
    for name, (master, connections) in sorted(new.instances.items()):
        if name.startswith("assign:") or not new.is_sequential(name):
            continue
        if not cells[master]["outputs"] or "D" not in connections:
            continue
        if name not in old_by_plain:
            fail(f"register {name} of the new netlist is not in the layout")
        old_name = old_by_plain[name]
        old_connections = old.instances[old_name][1]
        if "D" not in old_connections:
            fail(f"register {old_name} has no data input in the layout")
        if new.value(connections["D"]) != old.value(old_connections["D"]):
            changed.append((name, old_name))
    if not changed:
        fail("no register differs")

    # LAYOUT SIGNATURES
    for net in list(old.driver):
        old.value(net)
    signature = {}
    for net, value in old.values.items():
        if net not in nets:
            continue
        ones = bin(value).count("1")
        if RARE <= ones <= WIDTH - RARE:
            signature.setdefault(value, []).append(net)
    for value, candidates in signature.items():
        candidates.sort(key=lambda net: (old.level(net), driver_rank(old, net), net))

    # CONES
    new_cells = []
    new_nets = []
    connections_out = []
    mapped = {}
    driven_new = {}

    def state_output(register, function):
        old_name = old_by_plain.get(plain(register))
        if old_name is None:
            return None
        master, old_connections = old.instances[old_name]
        for pin, pin_function in cells[master]["outputs"].items():
            if pin_function == function and pin in old_connections:
                return old_connections[pin]
        return None

    def map_net(net):
        order = [net]
        while order:
            current = order[-1]
            if current in mapped:
                order.pop()
                continue
            found = lookup(current)
            if found is not None:
                mapped[current] = found
                order.pop()
                continue
            name, pin = new.driver[current]
            master, connections = new.instances[name]
            inputs = [connections[input_pin] for input_pin in cells[master]["inputs"] if input_pin in connections]
            pending = [input_net for input_net in inputs if input_net not in mapped]
            if pending:
                order.extend(pending)
                continue
            cell_name = f"{arguments.prefix}_cell_{len(new_cells)}"
            pins = {}
            for input_pin in cells[master]["inputs"]:
                if input_pin in connections:
                    pins[input_pin] = mapped[connections[input_pin]]
            for output_pin in cells[master]["outputs"]:
                if output_pin in connections:
                    output_net = f"{arguments.prefix}_net_{len(new_nets)}"
                    new_nets.append(output_net)
                    pins[output_pin] = output_net
                    mapped[connections[output_pin]] = output_net
                    driven_new[output_net] = cell_name
            new_cells.append((cell_name, master, pins))
            order.pop()
        return mapped[net]

    inverters = {}

    def lookup(net):
        if net in new.constant:
            return constant_net(new.constant[net])
        if net not in new.driver:
            return port_net.get(plain(net)) or fail(f"input {net} not in the layout")
        name, pin = new.driver[net]
        master, connections = new.instances[name]
        if not name.startswith("assign:") and new.is_sequential(name):
            function = cells[master]["outputs"][pin]
            reused = state_output(name, function)
            if reused is None:
                fail(f"no layout net for {name}/{pin}")
            return reused
        value = new.value(net)
        if value in signature:
            return signature[value][0]
        complement = ~value & MASK
        if complement in signature:
            source = signature[complement][0]
            if source not in inverters:
                cell_name = f"{arguments.prefix}_cell_{len(new_cells)}"
                output_net = f"{arguments.prefix}_net_{len(new_nets)}"
                new_nets.append(output_net)
                new_cells.append((cell_name, "INVx1_ASAP7_75t_L", {"A": source, "Y": output_net}))
                driven_new[output_net] = cell_name
                inverters[source] = output_net
            return inverters[source]
        return None

    constants = {}

    def constant_net(value):
        key = "H" if value else "L"
        if key not in constants:
            master = "TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L"
            cell_name = f"{arguments.prefix}_cell_{len(new_cells)}"
            output_net = f"{arguments.prefix}_net_{len(new_nets)}"
            new_nets.append(output_net)
            new_cells.append((cell_name, master, {key: output_net}))
            driven_new[output_net] = cell_name
            constants[key] = output_net
        return constants[key]

    # SELECTED PATCH
    def resolve(net):
        """The layout net that a net of the new netlist equals, without building anything."""
        if net not in new.driver:
            return port_net.get(plain(net))
        name, pin = new.driver[net]
        master, connections = new.instances[name]
        if not name.startswith("assign:") and new.is_sequential(name):
            return state_output(name, cells[master]["outputs"][pin])
        candidates = signature.get(new.value(net))
        return candidates[0] if candidates else None

    gate_forms = {
        "and": ("AND2x2_ASAP7_75t_SL", lambda a, b: a & b),
        "nor": ("NOR2x1_ASAP7_75t_SL", lambda a, b: ~(a | b) & MASK),
        "or": ("OR2x2_ASAP7_75t_SL", lambda a, b: a | b),
        "nand": ("NAND2x1_ASAP7_75t_SL", lambda a, b: ~(a & b) & MASK),
    }
    built = {}

    def build(spec):
        """A net for ('net', name), ('inv', spec) or (form, name, name); built once."""
        if spec[0] == "net":
            return spec[1]
        if spec in built:
            return built[spec]
        if spec[0] == "inv":
            inner = spec[1]
            if inner[0] == "net" and (~old.values[inner[1]] & MASK) in signature:
                built[spec] = signature[~old.values[inner[1]] & MASK][0]
            elif inner[0] == "and3":
                built[spec] = new_cell("NAND3x1_ASAP7_75t_SL", {"A": inner[1], "B": inner[2], "C": inner[3]})
            elif inner[0] in ("and", "or"):
                flipped = {"and": "nand", "or": "nor"}[inner[0]]
                built[spec] = build((flipped, inner[1], inner[2]))
            else:
                built[spec] = new_cell("INVx1_ASAP7_75t_SL", {"A": build(inner)})
            return built[spec]
        if spec[0] == "and3":
            built[spec] = new_cell("AND3x1_ASAP7_75t_SL", {"A": spec[1], "B": spec[2], "C": spec[3]})
            return built[spec]
        master = gate_forms[spec[0]][0]
        built[spec] = new_cell(master, {"A": spec[1], "B": spec[2]})
        return built[spec]

    def spec_cost(spec):
        if spec[0] == "net" or spec in built:
            return 0
        if spec[0] == "inv":
            inner = spec[1]
            if inner[0] == "net" and (~old.values[inner[1]] & MASK) in signature:
                return 0
            return spec_cost(inner) + 1
        return 1

    def new_cell(master, pins):
        cell_name = f"{arguments.prefix}_cell_{len(new_cells)}"
        output_net = f"{arguments.prefix}_net_{len(new_nets)}"
        new_nets.append(output_net)
        new_cells.append((cell_name, master, dict(pins, Y=output_net)))
        driven_new[output_net] = cell_name
        return output_net

    entropic = [(candidates[0], value) for value, candidates in signature.items()]


    # One selector S for every changed register: the tightest layout net, or AND of two,
    # that holds wherever any of them changes
    union = 0
    for name, old_name in changed:
        union |= new.value(new.instances[name][1]["D"]) ^ old.value(old.instances[old_name][1]["D"])
    covering = sorted(((bin(value).count("1"), net, value) for net, value in entropic
                       if union & ~value & MASK == 0), key=lambda entry: (entry[0], entry[1]))[:40]
    selectors = [(ones, ("net", net), value) for ones, net, value in covering]
    for first in range(len(covering)):
        for second in range(first + 1, len(covering)):
            value = covering[first][2] & covering[second][2]
            spec = ("and",) + tuple(sorted((covering[first][1], covering[second][1])))
            selectors.append((bin(value).count("1"), spec, value))
    # Then the AND of three, each chosen to leave the fewest cases
    # (nets of the new netlist too, copied where chosen)
    wide = [(bin(value).count("1"), ("old", net), value) for net, value in entropic
            if union & ~value & MASK == 0]
    wide += [(bin(value).count("1"), ("new", net), value) for net, value in
             ((net, new.value(net)) for net in new.driver) if union & ~value & MASK == 0]
    wide.sort(key=lambda entry: (entry[0], entry[1]))
    best_three = None
    for start in wide[:20]:
        chosen = [start]
        together = start[2]
        for step in range(2):
            ones, source, value = min(wide, key=lambda entry: (bin(together & entry[2]).count("1"), entry[0], entry[1]))
            if together & value == together:
                break
            chosen.append((ones, source, value))
            together &= value
        if best_three is None or bin(together).count("1") < bin(best_three[1]).count("1"):
            best_three = (chosen, together)
    if best_three and bin(best_three[1]).count("1") < min((entry[0] for entry in selectors), default=WIDTH):
        chosen, together = best_three
        nets_chosen = sorted(net if kind == "old" else map_net(net) for ones, (kind, net), value in chosen)
        spec = (("and3",) if len(nets_chosen) == 3 else ("and",) if len(nets_chosen) == 2 else ("net",)) + tuple(nets_chosen)
        selectors.append((bin(together).count("1"), spec, together))
    selectors.sort(key=lambda entry: (entry[0], spec_cost(entry[1]), entry[1]))
    selected_ones, selector, selected = selectors[0] if selectors else (0, None, 0)

    # Layout nets by their values where S holds
    care_floor = max(selected_ones // 32, 1)
    care_index = {}
    for net, value in old.values.items():
        if net not in nets:
            continue
        restricted = value & selected
        if care_floor <= bin(restricted).count("1") <= selected_ones - care_floor:
            if restricted not in care_index or old.level(net) < old.level(care_index[restricted]):
                care_index[restricted] = net

    care_mapped = {}
    ties = {}

    def tie(level):
        if level not in ties:
            master, pin = ("TIEHIx1_ASAP7_75t_L", "H") if level else ("TIELOx1_ASAP7_75t_L", "L")
            cell_name = f"{arguments.prefix}_cell_{len(new_cells)}"
            output_net = f"{arguments.prefix}_net_{len(new_nets)}"
            new_nets.append(output_net)
            new_cells.append((cell_name, master, {pin: output_net}))
            driven_new[output_net] = cell_name
            ties[level] = output_net
        return ties[level]

    two_input = [
        ("AND2x2_ASAP7_75t_SL", lambda a, b: a & b),
        ("OR2x2_ASAP7_75t_SL", lambda a, b: a | b),
        ("NAND2x1_ASAP7_75t_SL", lambda a, b: 1 - (a & b)),
        ("NOR2x1_ASAP7_75t_SL", lambda a, b: 1 - (a | b)),
        ("XOR2x2_ASAP7_75t_SL", lambda a, b: a ^ b),
        ("XNOR2x2_ASAP7_75t_SL", lambda a, b: 1 - (a ^ b)),
    ]

    def care_map(net):
        """A layout net equal to a net of the new netlist wherever S holds; 0 and 1 for constants."""
        order = [net]
        while order:
            current = order[-1]
            if current in care_mapped:
                order.pop()
                continue
            if current in new.constant:
                care_mapped[current] = 1 if new.constant[current] else 0
                order.pop()
                continue
            restricted = new.value(current) & selected
            if restricted == 0 or restricted == selected:
                care_mapped[current] = 1 if restricted else 0
                order.pop()
                continue
            exact = resolve(current)
            if exact is not None:
                care_mapped[current] = exact
                order.pop()
                continue
            if restricted in care_index:
                care_mapped[current] = care_index[restricted]
                order.pop()
                continue
            complement = ~restricted & selected
            if complement in care_index:
                source = care_index[complement]
                if ("inv", source) not in built:
                    built[("inv", source)] = new_cell("INVx1_ASAP7_75t_SL", {"A": source})
                care_mapped[current] = built[("inv", source)]
                order.pop()
                continue
            name, pin = new.driver[current]
            master, connections = new.instances[name]
            inputs = [input_pin for input_pin in cells[master]["inputs"] if input_pin in connections]
            pending = [connections[input_pin] for input_pin in inputs if connections[input_pin] not in care_mapped]
            if pending:
                order.extend(pending)
                continue
            care_mapped[current] = reduce_gate(master, pin, {input_pin: care_mapped[connections[input_pin]]
                                                              for input_pin in inputs})
            order.pop()
        return care_mapped[net]

    def reduce_gate(master, pin, inputs):
        """The gate with its constant inputs folded, as a wire, an inverter, a two-input cell or itself."""
        free = [input_pin for input_pin, net in inputs.items() if net not in (0, 1)]
        code = cells[master]["compiled"][pin]
        table = []
        for row in range(1 << len(free)):
            variables = {input_pin: (MASK if net == 1 else 0) for input_pin, net in inputs.items() if net in (0, 1)}
            for index, input_pin in enumerate(free):
                variables[input_pin] = MASK if row >> index & 1 else 0
            table.append(1 if eval(code, {"MASK": MASK}, variables) & 1 else 0)
        if all(bit == table[0] for bit in table):
            return table[0]
        if len(free) == 1:
            if table == [0, 1]:
                return inputs[free[0]]
            key = ("inv", inputs[free[0]])
            if key not in built:
                built[key] = new_cell("INVx1_ASAP7_75t_SL", {"A": inputs[free[0]]})
            return built[key]
        if len(free) == 2:
            for two_master, function in two_input:
                if all(function(row & 1, row >> 1 & 1) == table[row] for row in range(4)):
                    key = (two_master, inputs[free[0]], inputs[free[1]])
                    if key not in built:
                        built[key] = new_cell(two_master, {"A": inputs[free[0]], "B": inputs[free[1]]})
                    return built[key]
        pins = {input_pin: (tie(net) if net in (0, 1) else net) for input_pin, net in inputs.items()}
        cell_name = f"{arguments.prefix}_cell_{len(new_cells)}"
        output_net = f"{arguments.prefix}_net_{len(new_nets)}"
        new_nets.append(output_net)
        new_cells.append((cell_name, master, dict(pins, **{pin: output_net})))
        driven_new[output_net] = cell_name
        return output_net

    def select_value(new_data):
        """X for one register: a net of its new cone, or one gate on two, at the fewest levels."""
        wanted = new.value(new_data) & selected
        cone = {}
        stack = [new_data]
        while stack and len(cone) < 4000:
            current = stack.pop()
            if current in cone or current in new.constant:
                continue
            cone[current] = new.value(current) & selected
            if current not in new.driver:
                continue
            name, pin = new.driver[current]
            master, connections = new.instances[name]
            if not name.startswith("assign:") and new.is_sequential(name):
                continue
            stack.extend(connections[input_pin] for input_pin in cells[master]["inputs"] if input_pin in connections)
        entries = sorted(((new.level(net), net, value) for net, value in cone.items()), key=lambda entry: entry[:2])
        for level, net, value in entries:
            if value == wanted:
                return care_map(net)
        best = None
        forms = [("and", "AND2x2_ASAP7_75t_SL", lambda a, b: a & b, lambda v: wanted & ~v & selected == 0),
                 ("or", "OR2x2_ASAP7_75t_SL", lambda a, b: a | b, lambda v: v & ~wanted & selected == 0),
                 ("nor", "NOR2x1_ASAP7_75t_SL", lambda a, b: ~(a | b) & selected, lambda v: wanted & v == 0),
                 ("nand", "NAND2x1_ASAP7_75t_SL", lambda a, b: ~(a & b) & selected,
                  lambda v: ~wanted & selected & ~v & selected == 0)]
        for form, master, function, usable in forms:
            candidates = [entry for entry in entries if usable(entry[2])]
            for first in range(len(candidates)):
                for second in range(first + 1, len(candidates)):
                    level = max(candidates[first][0], candidates[second][0])
                    if best is not None and level >= best[0]:
                        break
                    if function(candidates[first][2], candidates[second][2]) & selected == wanted:
                        best = (level, master, candidates[first][1], candidates[second][1])
                        break
        if best is None:
            return care_map(new_data)
        level, master, first_net, second_net = best
        first_layout = care_map(first_net)
        second_layout = care_map(second_net)
        pins = {"A": tie(first_layout) if first_layout in (0, 1) else first_layout,
                "B": tie(second_layout) if second_layout in (0, 1) else second_layout}
        key = (master, pins["A"], pins["B"])
        if key not in built:
            built[key] = new_cell(master, pins)
        return built[key]

    reconnect = []
    mux_patches = 0
    for name, old_name in changed:
        new_data = new.instances[name][1]["D"]
        old_data = old.instances[old_name][1]["D"]
        if selector is None:
            target_net = map_net(new_data)
        else:
            value_net = select_value(new_data)
            if value_net == 0:
                target_net = new_cell("AND2x2_ASAP7_75t_SL", {"A": build(("inv", selector)), "B": old_data})
            elif value_net == 1:
                target_net = new_cell("OR2x2_ASAP7_75t_SL", {"A": build(selector), "B": old_data})
            else:
                target_net = new_cell("AO22x1_ASAP7_75t_SL", {"A1": build(selector), "A2": value_net,
                                                              "B1": build(("inv", selector)), "B2": old_data})
            mux_patches += 1
        reconnect.append((old_name, "D", old_data, target_net))

    # SWEEP
    loads = defaultdict(int)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                loads[net] += 1
            elif instance in old.instances:
                master = old.instances[instance][0]
                if pin not in cells[master]["outputs"]:
                    loads[net] += 1
            else:
                loads[net] += 1
    for old_name, pin, before, after in reconnect:
        loads[before] -= 1
    for cell_name, master, pins in new_cells:
        for pin, net in pins.items():
            if pin in cells[master]["inputs"]:
                loads[net] += 1
    removed = []
    candidates = [name for name in old.instances if not old.is_sequential(name)]
    alive = set(candidates)
    changed_any = True
    while changed_any:
        changed_any = False
        for name in candidates:
            if name not in alive:
                continue
            master, connections = old.instances[name]
            outputs = [connections[pin] for pin in cells[master]["outputs"] if pin in connections]
            if outputs and all(loads[net] <= 0 for net in outputs):
                alive.discard(name)
                removed.append(name)
                changed_any = True
                for pin in cells[master]["inputs"]:
                    if pin in connections:
                        loads[connections[pin]] -= 1

    # PLACEMENT HINTS
    location = {}
    members = defaultdict(list)
    for cell_name, master, pins in new_cells:
        for net in pins.values():
            members[net].append(cell_name)
    anchors = defaultdict(list)
    removed_set = set(removed)
    for cell_name, master, pins in new_cells:
        for net in pins.values():
            for instance, pin in nets.get(net, []):
                if instance != "PIN" and instance not in removed_set and components[instance][1]:
                    anchors[cell_name].append(components[instance][1])
    for old_name, pin, before, after in reconnect:
        if after in driven_new:
            anchors[driven_new[after]].append(components[old_name][1])
    for cell_name, master, pins in new_cells:
        points = anchors[cell_name]
        location[cell_name] = centroid(points) if points else None
    for iteration in range(20):
        for cell_name, master, pins in new_cells:
            points = list(anchors[cell_name])
            for net in pins.values():
                points += [location[other] for other in members[net] if other != cell_name and location[other]]
            if points:
                location[cell_name] = centroid(points)

    # OUTPUT
    with open(arguments.patch, "w") as stream:
        stream.write("# Generated by scripts/eco_patch.py from the layout's DEF and the new netlist\n")
        stream.write("set eco_nets [list \\\n")
        for net in new_nets:
            stream.write(f"  {{{net}}} \\\n")
        stream.write("]\n")
        stream.write("set eco_cells [list \\\n")
        for cell_name, master, pins in new_cells:
            pin_list = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items())
            x, y = location[cell_name] or (0, 0)
            stream.write(f"  [list {cell_name} {master} {x} {y} [list {pin_list}]] \\\n")
        stream.write("]\n")
        stream.write("set eco_reconnect [list \\\n")
        for old_name, pin, before, after in reconnect:
            stream.write(f"  [list {{{old_name}}} {pin} {{{after}}}] \\\n")
        stream.write("]\n")
        stream.write("set eco_removed [list \\\n")
        for name in removed:
            stream.write(f"  {{{name}}} \\\n")
        stream.write("]\n")

    masters = defaultdict(int)
    for cell_name, master, pins in new_cells:
        masters[master] += 1
    removed_masters = defaultdict(int)
    for name in removed:
        removed_masters[old.instances[name][0]] += 1
    with open(arguments.report, "w") as stream:
        stream.write(f"changed_registers {len(changed)}\n")
        stream.write(f"registers_patched_by_select {mux_patches}\n")
        stream.write(f"selector {selector} cases {selected_ones} changed_cases {bin(union).count('1')}\n")
        stream.write(f"cells_added {len(new_cells)}\n")
        stream.write(f"cells_removed {len(removed)}\n")
        stream.write(f"nets_added {len(new_nets)}\n")
        stream.write(f"vectors {WIDTH}\n")
        for master, count in sorted(masters.items()):
            stream.write(f"added {master} {count}\n")
        for master, count in sorted(removed_masters.items()):
            stream.write(f"removed {master} {count}\n")
        for name, old_name in changed:
            stream.write(f"register {name}\n")
    print(f"eco_patch: {len(changed)} registers changed, {len(new_cells)} cells added, {len(removed)} removed")


def driver_rank(design, net):
    """Nets driven by logic before nets driven by buffers, which repair may have placed."""
    if net not in design.driver:
        return 0
    name, pin = design.driver[net]
    master = design.instances[name][0]
    return 1 if master.startswith(("BUF", "HB")) else 0


def centroid(points):
    return (sum(x for x, y in points) // len(points), sum(y for x, y in points) // len(points))


if __name__ == "__main__":
    main()
