#!/usr/bin/env python3
import argparse
import gzip
import itertools
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

# Units of each level, by the RTL module that an instance lies in. The deepest module
# with a unit wins, so the receivers and the geometry counters inside the stages and
# line buffers count with the decoder and the stream stages.
UNITS = {
    "isp_tile_window": "window",
    "isp_tile_preadd": "pre-adders",
    "isp_tile_mac": "MAC",
    "isp_tile_alu": "ALU",
    "isp_tile_lookup": "lookup",
    "isp_tile_context": "context",
    "isp_tile_format": "formatting",
    "isp_crossbar": "crossbar",
    "isp_linebuf": "line buffers",
    "isp_cfg_decoder": "decoder",
    "isp_cfg_receiver": "decoder",
    "isp_error_registers": "decoder",
    "isp_input_stage": "stream stages",
    "isp_output_stage": "stream stages",
    "isp_geometry": "stream stages",
    "isp_reset_ctrl": "reset",
    "isp_tile": "tiles",
    "isp_sram_256x128": "SRAMs",
}

FLOP = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
TIE = re.compile(r"^TIE")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)$")

# Rows that take no share of the logic around them
FIXED_ROWS = {"clock tree", "scan", "port buffers", "taps and ties", "fill and decaps",
              "spares", "spares wired by ECO 2"}


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_text(path):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# RTL HIERARCHY
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_rtl(folder):
    files = sorted(Path(folder).rglob("*.sv"))
    if not files:
        fail(f"no RTL in {folder}")
    modules = {}
    for path in files:
        raw = read_text(path)
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", raw, re.M | re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def skip_parameters(text, position):
    depth = 0
    for index in range(position, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    return len(text)


def children(modules, name):
    body = strip_comments(modules[name])
    known = "|".join(sorted(modules, key=len, reverse=True))
    events = []
    for match in re.finditer(r"\bbegin\b(\s*:\s*(\w+))?|\bend\b", body):
        events.append((match.start(), match.group(0).startswith("begin"), match.group(2)))
    found = []
    for match in re.finditer(rf"\b({known})\b\s*", body):
        position = match.end()
        if body.startswith("#", position):
            position = skip_parameters(body, body.index("(", position))
        instance = re.match(r"\s*(\w+)\s*(\[[^\]]*\])?\s*\(", body[position:])
        if not instance:
            continue
        found.append((match.start(), match.group(1), instance.group(1)))
    result = []
    for start, module, instance in found:
        blocks = []
        for position, opens, label in events:
            if position > start:
                break
            if opens:
                blocks.append(label)
            elif blocks:
                blocks.pop()
        path = [re.escape(label) + r"(\[\d+\])?" for label in blocks if label]
        path.append(re.escape(instance) + r"(\[\d+\])?")
        result.append((re.compile(r"\.".join(path) + r"\."), module))
    return result


def sections(modules, name):
    owner = {}
    title = None
    for line in modules[name].splitlines():
        heading = re.match(r"^\s*//\s*([A-Z0-9][A-Z0-9 ,/-]*[A-Z0-9])\s*$", line)
        if heading:
            title = heading.group(1).lower()
            continue
        if title is None:
            continue
        for signal in re.findall(r"(\w+)\s*<=", line):
            owner.setdefault(signal, title)
        instance = re.match(r"^\s*\w+\s+(\w+)\s*\($", line)
        if instance:
            owner.setdefault(instance.group(1), title)
    return owner


class Hierarchy:
    def __init__(self, modules, top):
        if top not in modules:
            fail(f"no module {top} in the RTL")
        self.modules = modules
        self.top = top
        self.tree = {name: children(modules, name) for name in modules}
        self.top_sections = sections(modules, top)

    def unit(self, instance):
        module = self.top
        rest = instance + "."
        unit = None
        while True:
            for pattern, child in self.tree.get(module, []):
                match = pattern.match(rest)
                if match:
                    module = child
                    rest = rest[match.end():]
                    unit = UNITS.get(module, unit)
                    break
            else:
                break
        if unit:
            return unit
        if module != self.top:
            return None
        base = re.split(r"[.$\[]", instance)[0]
        return self.top_sections.get(base)


# LEF PIN DIRECTIONS
def read_directions(paths):
    directions = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            pins = directions.setdefault(macro.group(1), {})
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1).upper() if direction else "INOUT"
    return directions


# DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    ports = {}
    nets = {}
    section = None
    declared = {}
    net = None
    connecting = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    fail(f"{path}:{number}: unread component: {line.strip()}")
                masters[unescape(words[1])] = words[2]
            elif section == "PINS" and words[0] == "-":
                port = unescape(words[1])
                direction = re.search(r"\+\s*DIRECTION\s+(\w+)", line)
                ports[port] = direction.group(1) if direction else None
            elif section == "PINS" and port and "DIRECTION" in words:
                ports[port] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    nets[net] = []
                    connecting = True
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if connecting and net is not None:
                    text = line.split("+")[0].split(";")[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        nets[net].append((unescape(instance), unescape(pin)))
                    if "+" in line or ";" in line:
                        connecting = False
    for section, count in (("COMPONENTS", masters), ("PINS", ports), ("NETS", nets)):
        if section not in declared:
            fail(f"{path} has no {section} section")
        if declared[section] != len(count):
            fail(f"{path} declares {declared[section]} {section.lower()}, {len(count)} were read")
    return masters, ports, nets


class Netlist:
    def __init__(self, masters, ports, nets, directions):
        self.masters = masters
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(dict)
        self.inputs = defaultdict(dict)
        self.port_net = {}
        unknown = set()
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    self.port_net[pin] = net
                    if ports.get(pin) == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    continue
                master = masters.get(instance)
                if master is None:
                    fail(f"net {net} names {instance}, which is no component")
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    unknown.add(f"{master}/{pin}")
                    direction = "INOUT"
                if direction == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                    self.outputs[instance][pin] = net
                else:
                    self.sinks[net].append((instance, pin))
                    self.inputs[instance][pin] = net
        if unknown:
            fail(f"no LEF direction for {len(unknown)} pins, such as {sorted(unknown)[0]}")

    def fanout(self, instance):
        for net in self.outputs.get(instance, {}).values():
            yield from self.sinks.get(net, [])

    def fanin(self, instance):
        for net in self.inputs.get(instance, {}).values():
            driver = self.drivers.get(net)
            if driver and driver[0] != "PIN":
                yield driver


# CLOCK NETWORK
def trace_clock(netlist, clock_port):
    if clock_port not in netlist.port_net:
        fail(f"no net on the clock port {clock_port}")
    tree = {}
    gates = {}
    flop_gate = {}
    macros = {}
    stray = set()
    stack = [(netlist.port_net[clock_port], None)]
    seen = set()
    while stack:
        net, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.sinks.get(net, []):
            master = netlist.masters[instance]
            if GATE.match(master) and pin == "CLK":
                gates[instance] = gate
                stack.extend((out, instance) for out in netlist.outputs[instance].values())
            elif FLOP.match(master) and pin == "CLK":
                flop_gate[instance] = gate
            elif REPEATER.match(master):
                tree[instance] = gate
                stack.extend((out, gate) for out in netlist.outputs[instance].values())
            elif FLAVOUR.search(master):
                stray.add(f"{instance}/{pin}")
            else:
                macros[instance] = gate
    return tree, gates, flop_gate, macros, stray


def trace_forward(netlist, nets):
    found = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        for instance, pin in netlist.sinks.get(net, []):
            if instance in found or not REPEATER.match(netlist.masters[instance]):
                continue
            found.add(instance)
            stack.extend(netlist.outputs[instance].values())
    return found


# UNIT OF EACH INSTANCE
def assign_units(netlist, hierarchy, clock_tree, spares_used, scan_ports):
    label = {}
    for instance, master in netlist.masters.items():
        if FILL.match(master):
            label[instance] = "fill and decaps"
        elif TAP.match(master):
            label[instance] = "taps and ties"
        elif instance.startswith("spare_"):
            label[instance] = "spares wired by ECO 2" if instance in spares_used else "spares"
        elif instance in clock_tree:
            label[instance] = "clock tree"
        elif TIE.match(master):
            label[instance] = "taps and ties"

    scan_nets = [netlist.port_net[port] for port in scan_ports if port in netlist.port_net]
    scan_nets += [net for instance, pins in netlist.outputs.items() if not FLAVOUR.search(netlist.masters[instance])
                  for pin, net in pins.items() if pin.startswith("scan_out")]
    for instance in trace_forward(netlist, scan_nets):
        label.setdefault(instance, "scan")
    for port, net in netlist.port_net.items():
        driver = netlist.drivers.get(net)
        if port.startswith("scan") and driver and driver[0] != "PIN":
            label.setdefault(driver[0], "scan")

    # Port buffers, with the hold buffers between them and the pins
    for port, net in netlist.port_net.items():
        driver = netlist.drivers.get(net)
        if driver and driver[0] == "PIN":
            stack = [net]
            while stack:
                for instance, pin in netlist.sinks.get(stack.pop(), []):
                    if instance in label or not REPEATER.match(netlist.masters[instance]):
                        continue
                    label[instance] = "port buffers"
                    if not re.fullmatch(r"input\d+", instance):
                        stack.extend(netlist.outputs[instance].values())
        else:
            while driver and driver[0] != "PIN" and driver[0] not in label \
                    and REPEATER.match(netlist.masters[driver[0]]):
                label[driver[0]] = "port buffers"
                if re.fullmatch(r"output\d+", driver[0]):
                    break
                inputs = list(netlist.inputs[driver[0]].values())
                driver = netlist.drivers.get(inputs[0]) if len(inputs) == 1 else None

    for instance in netlist.masters:
        if instance in label:
            continue
        unit = hierarchy.unit(instance)
        if unit:
            label[instance] = unit
        elif re.fullmatch(r"(input|output)\d+", instance):
            label[instance] = "port buffers"
    seeds = set(label)

    # Repeaters behind a register take the register's unit (reset and bus fan-out trees).
    # Macros give no unit to the logic around them.
    def votes_for(instance):
        return label[instance] not in FIXED_ROWS and FLAVOUR.search(netlist.masters[instance])

    stack = [instance for instance in seeds if votes_for(instance)]
    while stack:
        source = stack.pop()
        for instance, pin in netlist.fanout(source):
            if instance not in label and REPEATER.match(netlist.masters[instance]):
                label[instance] = label[source]
                stack.append(instance)

    # Logic takes the unit that most of its loads belong to, scan pins aside
    open_cells = [instance for instance in netlist.masters if instance not in label]
    while True:
        changed = 0
        for instance in open_cells:
            if instance in label:
                continue
            votes = Counter(label[sink] for sink, pin in netlist.fanout(instance)
                            if sink in label and votes_for(sink) and pin not in ("SE", "SI"))
            if votes:
                label[instance] = min(votes, key=lambda unit: (-votes[unit], unit))
                changed += 1
        if not changed:
            break

    # What drives only ports or nothing takes the unit of its drivers
    while True:
        changed = 0
        for instance in open_cells:
            if instance in label:
                continue
            votes = Counter(label[driver] for driver, pin in netlist.fanin(instance)
                            if driver in label and votes_for(driver))
            if votes:
                label[instance] = min(votes, key=lambda unit: (-votes[unit], unit))
                changed += 1
        if not changed:
            break
    # Repeater chains that only join rows of their own (hold buffers behind port buffers)
    while True:
        changed = 0
        for instance in open_cells:
            if instance in label or not REPEATER.match(netlist.masters[instance]):
                continue
            near = [label.get(other) for other, pin in list(netlist.fanout(instance)) + list(netlist.fanin(instance))]
            near = sorted(name for name in near if name in ("port buffers", "scan"))
            if near:
                label[instance] = near[0]
                changed += 1
        if not changed:
            break
    for instance in open_cells:
        label.setdefault(instance, "unmatched")
    return label


# LIBERTY CLOCK PIN ENERGY
def braced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    fail("unbalanced braces in a Liberty file")


def liberty_groups(text, keyword):
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^)\"]*?)\"?\s*\)\s*\{{", text):
        yield match.group(1), braced(text, match.end() - 1)


def liberty_clock_energy(paths, cells, slew_ps):
    energy = {}
    for path in paths:
        text = read_text(path)
        time_unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
        slew = slew_ps / 1000 if time_unit and time_unit.group(1) == "ns" else slew_ps
        load_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
        joules = {"ff": 1e-15, "pf": 1e-12}.get(load_unit.group(1).lower() if load_unit else "", None)
        if joules is None:
            fail(f"{path}: no capacitive_load_unit of ff or pf")
        for name, body in liberty_groups(text, "cell"):
            if name not in cells or name in energy:
                continue
            clock = [(pin, inner) for pin, inner in liberty_groups(body, "pin")
                     if re.search(r"\bclock\s*:\s*true", inner)]
            if len(clock) != 1:
                fail(f"{path}: cell {name} has {len(clock)} clock pins")
            pin, inner = clock[0]
            groups = []
            for _, group in liberty_groups(inner, "internal_power"):
                when = re.search(r'when\s*:\s*"([^"]*)"', group)
                tables = []
                for kind in ("rise_power", "fall_power"):
                    table = list(liberty_groups(group, kind))
                    if len(table) != 1:
                        fail(f"{path}: cell {name} has a clock power group without one {kind}")
                    values = re.search(r'values\s*\(\s*\\?\s*"([^"]*)"', table[0][1])
                    index = re.search(r'index_1\s*\(\s*"([^"]*)"', table[0][1])
                    points = [float(value) for value in index.group(1).split(",")] if index else [0.0]
                    tables.append(interpolate(points, [float(value) for value in values.group(1).split(",")], slew))
                groups.append((when.group(1) if when else None, joules * sum(tables) / 2))
            if not groups:
                fail(f"{path}: cell {name} has no internal power on its clock pin")
            energy[name] = (pin, groups)
    return energy


def interpolate(points, values, x):
    if len(values) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            share = (x - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


def when_probability(when, duty):
    if when is None:
        return 1.0
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", when)))
    expression = when.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    total = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        weight = 1.0
        for name, value in zip(names, values):
            high = duty.get(name, 0.5)
            weight *= high if value else 1.0 - high
        if weight and eval(expression, {"__builtins__": {}}, dict(zip(names, values))):
            total += weight
    return total


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
    for line in read_text(path).splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


# POWER TABLE
def read_instances(path):
    rows = {}
    text = read_text(path).splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not text or text[0].split("\t") != header:
        fail(f"{path}: header is not {' '.join(header)}")
    for number, line in enumerate(text[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, not 6: {line[:80]}")
        try:
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unread number: {line[:80]}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{path}:{number}: the parts do not add up to the total")
        rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                           "leakage": leakage, "total": total}
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_report(folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    return report, figures


def macro_figures(paths):
    figures = {}
    for path in paths:
        try:
            settings = tomllib.loads(read_text(path))
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
        for name, value in settings.get("power", {}).get("macro_mw", {}).items():
            figures[name] = float(value)
    return figures


class Table:
    def __init__(self, title, columns):
        self.title = title
        self.columns = columns
        self.rows = []

    def add(self, name, *values):
        self.rows.append((name, values))

    def total(self, column):
        return sum(values[column] for name, values in self.rows if isinstance(values[column], float))

    def render(self, mw_columns):
        width = max([len(self.title)] + [len(name) for name, values in self.rows]) + 2
        lines = [f"{self.title:<{width}}" + "".join(f"{column:>13}" for column in self.columns)]
        for name, values in self.rows:
            cells = []
            for index, value in enumerate(values):
                if isinstance(value, float):
                    cells.append(f"{value:13.3f}" if index in mw_columns else f"{value:13.1f}")
                elif isinstance(value, int):
                    cells.append(f"{value:13d}")
                else:
                    cells.append(f"{value:>13}")
            lines.append(f"{name:<{width}}" + "".join(cells))
        totals = []
        for index in range(len(self.columns)):
            if index in mw_columns:
                totals.append(f"{self.total(index):13.3f}")
            elif any(isinstance(values[index], int) for name, values in self.rows):
                totals.append(f"{sum(values[index] for name, values in self.rows if isinstance(values[index], int)):13d}")
            else:
                totals.append(" " * 13)
        lines.append(f"{'total':<{width}}" + "".join(totals))
        return "\n".join(lines)


def flavour_name(cell):
    match = FLAVOUR.search(cell)
    if not match:
        return f"macro {cell}"
    return {"L": "LVT (_L)", "R": "RVT (_R)", "SL": "SLVT (_SL)"}.get(match.group(1), f"_{match.group(1)}")


def check_sum(name, value, expected):
    if abs(value - expected) > 0.005 * abs(expected):
        fail(f"the sum of {name} is {value:.3f} mW and power_mw {expected:.3f} mW, more than 0.5% apart")


def main():
    parser = argparse.ArgumentParser(description="Break a level's sign-off power down by group, kind, unit and threshold flavour.")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder (report.json, power/instances.tsv)")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--rtl", required=True, help="the RTL folder that the layout was built from")
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every master's pin directions")
    parser.add_argument("--liberty", nargs="*", default=[], help="typical Liberty of the flip-flops, for their clock pins")
    parser.add_argument("--clock-slew-ps", type=float, default=20.0, help="clock slew at the flip-flops' clock pins")
    parser.add_argument("--limits", nargs="*", default=[], help="limits files whose [power] macro_mw add to macros")
    parser.add_argument("--block", action="append", default=[], metavar="MACRO=SIGNOFF_FOLDER",
                        help="a hardened block, counted at its own sign-off run's power")
    parser.add_argument("--spares-used", help="list of spares in use, as LEVEL INSTANCE lines")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, figures = read_report(args.signoff)
    power_mw = figures["power_mw"]
    instances = read_instances(Path(args.signoff) / "power" / "instances.tsv")
    masters, ports, nets = read_def(args.def_file)
    netlist = Netlist(masters, ports, nets, read_directions(args.lef))
    hierarchy = Hierarchy(read_rtl(args.rtl), args.top)

    missing = set(instances) - set(masters)
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the DEF, such as {sorted(missing)[0]}")
    unpowered = set(masters) - set(instances)
    if unpowered:
        fail(f"{len(unpowered)} components of the DEF are not in the power table, such as {sorted(unpowered)[0]}")
    for instance, row in instances.items():
        if masters[instance] != row["cell"]:
            fail(f"{instance} is a {row['cell']} in the power table and a {masters[instance]} in the DEF")

    spares_used = set()
    if args.spares_used:
        for line in read_text(args.spares_used).splitlines():
            words = line.split()
            if len(words) == 2 and not line.startswith("#") and words[0] == args.top:
                spares_used.add(words[1])

    # Macro figures outside Liberty
    locked = macro_figures(args.limits)
    blocks = {}
    for entry in args.block:
        macro, _, folder = entry.partition("=")
        blocks[macro] = (folder, read_report(folder)[1])
    extra = {}
    for instance, master in masters.items():
        if master in blocks:
            extra[instance] = ("block", blocks[master][1]["power_mw"])
        elif master in locked:
            extra[instance] = ("locked", locked[master])
    unknown_macros = {master for instance, master in masters.items()
                      if not FLAVOUR.search(master) and master not in blocks and master not in locked}

    # Clock network and units
    tree, gates, flop_gate, macro_clocks, stray = trace_clock(netlist, args.clock_port)
    scan_ports = [port for port in netlist.port_net if port.startswith("scan_")]
    label = assign_units(netlist, hierarchy, tree, spares_used, scan_ports)
    flops = {instance for instance, master in masters.items() if FLOP.match(master)}
    unclocked = flops - set(flop_gate)

    # Flip-flops' clock pins, from the sign-off's activity and the Liberty tables
    clock_pin = {}
    activity_path = Path(args.signoff) / "activity" / "activity.tcl"
    clock_pin_note = None
    capped = quiet_count = 0
    deviation = cut = 0.0
    macro_pin = {}
    if args.liberty:
        activity = read_activity(activity_path)
        flop_cells = {masters[flop] for flop in flops}
        macro_cells = {master for instance, master in masters.items() if not FLAVOUR.search(master)}
        energy = liberty_clock_energy(args.liberty, flop_cells | macro_cells, args.clock_slew_ps)
        missing = flop_cells - set(energy)
        if missing:
            fail(f"no Liberty cell for {len(missing)} flop cells, such as {sorted(missing)[0]}")

        def clock_pin_mw(instance):
            pin, groups = energy[masters[instance]]
            density = activity.get(f"{instance}.{pin}")
            if density is None:
                fail(f"no activity for {instance}.{pin} in {activity_path}")
            duty = {name.rsplit(".", 1)[1]: value[1] for name, value in activity.items()
                    if name.startswith(instance + ".")} if not FLAVOUR.search(masters[instance]) else \
                {name: activity.get(f"{instance}.{name}", (0.0, 0.5))[1] for name in ("D", "SE", "SI", "QN", "Q", "CLK")}
            return 1e3 * sum(joules * when_probability(when, duty) * density[0] for when, joules in groups)

        for instance, master in masters.items():
            if master in macro_cells and master in energy:
                macro_pin[master] = macro_pin.get(master, 0.0) + clock_pin_mw(instance)
        for flop in flops:
            estimate = clock_pin_mw(flop)
            internal = instances[flop]["internal"]
            clock_pin[flop] = min(estimate, internal)
            if estimate > internal:
                capped += 1
                cut += estimate - internal
            quiet = all(activity.get(f"{flop}.{pin}", (0.0, 0.0))[0] == 0.0 for pin in ("D", "SE", "SI", "QN", "Q"))
            if quiet and internal > 0:
                deviation = max(deviation, abs(estimate - internal) / internal)
                quiet_count += 1
        clock_pin_note = (f"flip-flop clock pins (estimate): each flop's CLK internal_power groups of the typical "
                          f"Liberty (both supply pins, rise and fall averaged at a slew of {args.clock_slew_ps:g} ps), "
                          f"weighted by the probabilities of their 'when' states from the pin duties, times the CLK "
                          f"transition density of the sign-off's activity. On the {quiet_count} clocked flops whose "
                          f"data pins and output never toggle, where the table's internal power is the clock pin's "
                          f"alone, the estimate is within {100 * deviation:.1f}% of it. {capped} estimates above the "
                          f"flop's own internal power were cut to it, by {cut:.4f} mW in all.")

    # GROUPS
    group_of = {}
    for instance, master in masters.items():
        if instance in extra or not FLAVOUR.search(master):
            group_of[instance] = "macros"
        elif instance in gates:
            group_of[instance] = "clock gates"
        elif instance in tree:
            group_of[instance] = "clock tree"
        elif instance in flops:
            group_of[instance] = "flip-flops"
        else:
            group_of[instance] = "combinational"
    sums = defaultdict(lambda: defaultdict(float))
    for instance, row in instances.items():
        bucket = sums[group_of[instance]]
        for kind in ("internal", "switching", "leakage", "total"):
            bucket[kind] += row[kind]
        bucket["count"] += 1

    lines = []
    level = args.top
    lines.append(f"generated by scripts/power_breakdown.py for {level}")
    lines.append("")
    lines.append(f"sign-off folder: {args.signoff}")
    lines.append(f"final DEF: {args.def_file}")
    lines.append(f"power_mw {power_mw:.3f}; internal {figures['internal_power_mw']:.3f}, switching "
                 f"{figures['switching_power_mw']:.3f}, leakage {figures['leakage_power_mw']:.3f}; clock "
                 f"{figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, combinational "
                 f"{figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f}")
    if "workload_ns" in figures:
        lines.append(f"workload {figures['workload_ns']:.1f} ns")
    lines.append("")

    # By group
    table = Table("group", ["count", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_%"])

    def add(name, count, internal, switching, leakage):
        total = internal + switching + leakage
        table.add(name, count, internal, switching, leakage, total, 100.0 * total / power_mw)

    for below in (False, True):
        cells = [instance for instance, gate in tree.items() if bool(gate) == below]
        add("clock tree " + ("behind the gates" if below else "ahead of the gates"), len(cells),
            *(sum(instances[instance][kind] for instance in cells) for kind in ("internal", "switching", "leakage")))
    network = sums["clock gates"]
    add("clock gates (ICG)", int(network["count"]), network["internal"], network["switching"], network["leakage"])
    registers = sums["flip-flops"]
    if clock_pin:
        pins = sum(clock_pin.values())
        table.add("flip-flop clock pins (estimate)", "-", pins, 0.0, 0.0, pins, 100.0 * pins / power_mw)
        add("flip-flops, rest (sequential)", len(flops), registers["internal"] - pins, registers["switching"], registers["leakage"])
    else:
        add("flip-flops, whole (sequential)", len(flops), registers["internal"], registers["switching"], registers["leakage"])
    logic = sums["combinational"]
    add("combinational", int(logic["count"]), logic["internal"], logic["switching"], logic["leakage"])
    by_macro = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, master in masters.items():
        if group_of[instance] != "macros":
            continue
        row = instances[instance]
        entry = by_macro[master]
        entry[0] += 1
        entry[1] += row["internal"]
        entry[2] += row["switching"]
        entry[3] += row["leakage"]
        entry[4] += extra.get(instance, (None, 0.0))[1]
    for master, (count, internal, switching, leakage, added) in sorted(by_macro.items()):
        if master in blocks:
            block = blocks[master][1]
            add(f"{master} x{count} (Liberty view)", count, internal, switching, leakage)
            table.add(f"{master} x{count} at {block['power_mw']:.3f} mW each", count, "-", "-", "-", added,
                      100.0 * added / power_mw)
        else:
            add(f"{master} (Liberty)", count, internal, switching, leakage)
            if added:
                table.add(f"{master} (limits, {added / count:.1f} mW each)", count, "-", "-", "-", added,
                          100.0 * added / power_mw)
    check_sum("the groups", table.total(4), power_mw)
    lines.append("BY GROUP")
    lines.append(table.render({1, 2, 3, 4}))
    clock_network = sums["clock tree"]["total"] + sums["clock gates"]["total"] + sum(clock_pin.values())
    lines.append(f"clock network (tree, gates{', flop clock pins' if clock_pin else ''}): {clock_network:.3f} mW, "
                 f"{100 * clock_network / power_mw:.1f}%")
    if not clock_pin:
        lines.append("the flip-flops' clock-pin power is not separated: the power table gives each instance whole, "
                     "so the flip-flops count whole under sequential")
    else:
        ahead = sum(instances[instance]["total"] for instance, gate in tree.items() if not gate)
        free_pins = sum(clock_pin[flop] for flop, gate in flop_gate.items() if not gate)
        leakage = sum(row["leakage"] for row in instances.values())
        floor = ahead + sums["clock gates"]["total"] + free_pins + leakage
        lines.append(f"floor with every gate shut (estimate): clock tree ahead of the gates {ahead:.3f}, clock gates "
                     f"{sums['clock gates']['total']:.3f}, clock pins of the "
                     f"{sum(1 for gate in flop_gate.values() if not gate)} ungated flops {free_pins:.3f}, leakage "
                     f"{leakage:.3f}: {floor:.3f} mW, before the logic that the free-running flops still drive")
    lines.append("the clock tree's switching power holds its nets' wire and pin loads, the flip-flops' clock pins "
                 "included; their internal power is under the flip-flops")
    lines.append(f"cross-check against the sign-off's groups: clock {figures['clock_power_mw']:.3f} mW here "
                 f"{sums['clock tree']['total'] + sums['clock gates']['total']:.3f}; sequential "
                 f"{figures['sequential_power_mw']:.3f} here {registers['total']:.3f}; combinational "
                 f"{figures['combinational_power_mw']:.3f} here {logic['total']:.3f}")
    lines.append("")

    # By kind
    kinds = Table("kind", ["total_mw", "share_%"])
    block_kinds = defaultdict(float)
    block_added = 0.0
    locked_added = 0.0
    for instance, (source, value) in extra.items():
        if source == "block":
            block_figures = blocks[masters[instance]][1]
            scale = value / block_figures["power_mw"]
            for kind in ("internal", "switching", "leakage"):
                block_kinds[kind] += block_figures[f"{kind}_power_mw"] * scale
            block_added += value
        else:
            locked_added += value
    for kind in ("internal", "switching", "leakage"):
        value = sum(row[kind] for row in instances.values()) + block_kinds[kind]
        kinds.add(kind, value, 100.0 * value / power_mw)
    if locked_added:
        kinds.add("macro figures of the limits (no kind)", locked_added, 100.0 * locked_added / power_mw)
    check_sum("the kinds", kinds.total(0), power_mw)
    lines.append("BY KIND")
    if blocks:
        lines.append("hardened blocks split by their own runs' internal, switching and leakage figures")
    lines.append(kinds.render({0}))
    lines.append("")

    # By unit
    units = Table("unit", ["cells", "flops", "gates", "leakage_mw", "total_mw", "share_%"])
    unit_sums = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for instance, row in instances.items():
        name = label[instance]
        if name == "clock tree" and level == "isp_top":
            name = "clock spine"
        entry = unit_sums[name]
        entry[0] += 1
        entry[1] += instance in flops
        entry[2] += instance in gates
        entry[3] += row["leakage"]
        entry[4] += row["total"] + extra.get(instance, (None, 0.0))[1]
    unit_sums["unmatched"]
    for name, (count, flop_count, gate_count, leakage, total) in sorted(unit_sums.items(), key=lambda item: -item[1][4]):
        units.add(name, count, flop_count, gate_count, leakage, total, 100.0 * total / power_mw)
    check_sum("the units", units.total(4), power_mw)
    lines.append("BY UNIT")
    lines.append(units.render({3, 4}))
    lines.append("")

    # By threshold flavour
    flavours = Table("flavour", ["cells", "fill_taps", "leakage_mw", "total_mw", "share_%"])
    flavour_sums = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for instance, row in instances.items():
        entry = flavour_sums[flavour_name(row["cell"])]
        physical = bool(FILL.match(row["cell"]) or TAP.match(row["cell"]))
        entry[1 if physical else 0] += 1
        entry[2] += row["leakage"]
        entry[3] += row["total"] + extra.get(instance, (None, 0.0))[1]
    # A hardened block's cells by flavour, from its own run's table, in place of its macro row
    for master, (folder, block_figures) in sorted(blocks.items()):
        copies = sum(1 for instance in masters.values() if instance == master)
        if not copies:
            continue
        liberty = flavour_sums.pop(f"macro {master}")
        block_rows = read_instances(Path(folder) / "power" / "instances.tsv")
        check_sum(f"{master}'s own table", sum(row["total"] for row in block_rows.values()), block_figures["power_mw"])
        scale = block_figures["power_mw"] / sum(row["total"] for row in block_rows.values())
        inside = defaultdict(lambda: [0, 0, 0.0, 0.0])
        for row in block_rows.values():
            entry = inside[f"{master} x{copies}: {flavour_name(row['cell'])}"]
            physical = bool(FILL.match(row["cell"]) or TAP.match(row["cell"]))
            entry[1 if physical else 0] += copies
            entry[2] += copies * row["leakage"] * scale
            entry[3] += copies * row["total"] * scale
        flavour_sums.update(inside)
        if abs(liberty[3] - block_figures["power_mw"] * copies) > 1e-9:
            flavour_sums[f"{master} x{copies}: Liberty view"] = [0, 0, liberty[2],
                                                                liberty[3] - block_figures["power_mw"] * copies]
    for name, (count, physical, leakage, total) in sorted(flavour_sums.items()):
        flavours.add(name, count, physical, leakage, total, 100.0 * total / power_mw)
    check_sum("the flavours", flavours.total(3), power_mw)
    lines.append("BY THRESHOLD FLAVOUR")
    lines.append("fill_taps counts fill, decap and tap cells apart from the other cells")
    lines.append(flavours.render({2, 3}))
    lines.append("")

    # NOTES
    lines.append("NOTES")
    lines.append(f"instances: {len(instances)} of the power table, all in the DEF with the same masters; "
                 f"sum of the table {sum(row['total'] for row in instances.values()):.3f} mW"
                 + (f", macro figures added {block_added + locked_added:.3f} mW" if extra else ""))
    lines.append(f"clock network traced from port {args.clock_port}: {len(tree)} buffers and inverters, "
                 f"{len(gates)} clock gates, {len(flop_gate)} flip-flops "
                 f"({sum(1 for gate in flop_gate.values() if gate)} behind a gate), "
                 f"{len(macro_clocks)} macro clock pins ({sum(1 for gate in macro_clocks.values() if gate)} behind a gate)")
    if stray:
        lines.append(f"clock reaches {len(stray)} pins of other cells, such as {sorted(stray)[0]}")
    if unclocked:
        lines.append(f"{len(unclocked)} flip-flops have no clock from the port, such as {sorted(unclocked)[0]}")
    if unknown_macros:
        lines.append(f"macros with no figure beside Liberty: {', '.join(sorted(unknown_macros))}")
    if clock_pin_note:
        lines.append(clock_pin_note)
    for master, value in sorted(macro_pin.items()):
        internal = sum(instances[instance]["internal"] for instance in masters if masters[instance] == master)
        lines.append(f"{master}: its clock pins take {value:.3f} of its {internal:.3f} mW of Liberty internal "
                     f"power, by the same method on its Liberty")
    lines.append("units: an instance named inside an RTL module counts with the deepest module that has a unit; "
                 "registers of the level's own module count under the RTL section that assigns them; clock tree "
                 "cells, scan buffers, port buffers, taps, ties, fill and spares have rows of their own; repeaters "
                 "behind a register take its unit, other unnamed logic the unit of most of its loads (scan pins "
                 "aside), then of its drivers")
    if unit_sums["unmatched"][0]:
        lines.append(f"unmatched: {unit_sums['unmatched'][0]} cells reach no unit by name or connection")
    lines.append(f"every table adds up to power_mw {power_mw:.3f} within 0.5%")

    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
