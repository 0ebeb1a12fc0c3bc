import argparse
import re
import sys


def fail(message):
    sys.exit(f"equiv_cut: {message}")


# REGISTER CELLS
# Cell name pattern, kind, output pin and whether that pin carries the complement
REGISTER_CELLS = [
    (re.compile(r"DFFHQN"), "flop", "QN", True),
    (re.compile(r"ICG"), "gate", "GCLK", False),
]
INSTANCE = re.compile(r"^[ \t]*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "assign", "input", "output", "inout", "wire"}


def bare(name):
    return name[1:] if name.startswith("\\") else name


def spelled(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def pattern(text):
    return re.compile(re.escape(text).replace(r"\*", r"[^.]*") + r"(\[\d+\])?")


class Design:
    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.text = open(path).read()
        self.instances = {}
        self.registers = {}
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), bare(match.group(2))
            if cell in KEYWORDS:
                continue
            if name in self.instances:
                fail(f"{path}: two instances named {name}")
            self.instances[name] = (cell, match.start())
            for cell_pattern, kind, pin, inverted in REGISTER_CELLS:
                if cell_pattern.match(cell):
                    register = name.split("$", 1)[0]
                    if register in self.registers:
                        fail(f"{path}: two cells for register {register}")
                    connections = dict(CONNECTION.findall(match.group(3)))
                    self.registers[register] = (name, kind, connections.get(pin, ""), inverted)
        self.removed = set()
        self.renamed = {}
        self.pins = {}
        self.assigns = []

    def cut(self, register, port):
        name, kind, net, inverted = self.registers.pop(register)
        self.removed.add(name)
        if net:
            self.assigns.append(f"  assign {net} = {'~' if inverted else ''}{spelled(port)};\n")

    def rename(self, register, new_register):
        name, kind, net, inverted = self.registers.pop(register)
        self.renamed[name] = new_register + name[len(register):]
        self.registers[new_register] = (self.renamed[name], kind, net, inverted)

    def connect(self, instance, pin, net):
        self.pins.setdefault(instance, {})[pin] = net

    def write(self, path, ports):
        def edit(match):
            name = bare(match.group(2))
            if name not in self.instances or self.instances[name][1] != match.start():
                return match.group(0)
            if name in self.removed:
                return ""
            text = match.group(0)
            if name in self.renamed:
                start = match.start(2) - match.start()
                text = text[:start] + spelled(self.renamed[name]) + text[match.end(2) - match.start():]
            for pin, net in self.pins.get(name, {}).items():
                text, count = re.subn(r"\.\s*" + pin + r"\s*\([^()]*\)", lambda _: f".{pin}({spelled(net)})", text)
                if count != 1:
                    fail(f"{self.path}: instance {name} has no single {pin} connection")
            return text

        text = INSTANCE.sub(edit, self.text)
        header = re.compile(r"^module\s+" + re.escape(self.top) + r"\s*\((.*?)\);[ \t]*\n", re.M | re.S).search(text)
        if header is None:
            fail(f"{self.path}: no module {self.top}")
        added = "".join(f", {spelled(port)}" for port, _ in ports)
        declared = "".join(f"  input {f'[{width - 1}:0] ' if width > 1 else ''}{spelled(port)};\n" for port, width in ports)
        end = text.index("endmodule", header.end())
        text = (text[: header.end(1)] + added + text[header.end(1) : header.end()] + declared
                + text[header.end() : end] + "".join(self.assigns) + text[end:])
        open(path, "w").write(text)


def pin_width(texts, cell, pin):
    for text in texts:
        module = re.search(r"^module\s+" + re.escape(cell) + r"\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
        if module:
            declaration = re.search(r"^\s*(?:input|output)\s*(?:\[(\d+):(\d+)\])?\s*" + re.escape(pin) + r"\s*;", module.group(1), re.M)
            if declaration is None:
                fail(f"box {cell} has no pin {pin}")
            if declaration.group(1) is None:
                return 1
            return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1
    return 1


def read_list(path, level):
    entries = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[1] not in ("cut", "pair", "pin"):
            fail(f"{path}:{number}: expected level, cut, pair or pin, name and reason")
        if fields[0] == level:
            entries.append((f"{path}:{number}", *fields[1:]))
    return entries


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--reference", nargs=2, metavar=("SOURCE", "COPY"), required=True)
parser.add_argument("--netlist", nargs=2, metavar=("SOURCE", "COPY"), required=True)
parser.add_argument("--list")
parser.add_argument("--boxes")
parser.add_argument("--summary", required=True)
arguments = parser.parse_args()

reference = Design(arguments.reference[0], arguments.top)
netlist = Design(arguments.netlist[0], arguments.top)
box_texts = [reference.text] + ([open(arguments.boxes).read()] if arguments.boxes else [])
ports = []
left = []

# LEFT OUT AND RENAMED
# A register that is cut becomes an input of both designs under the name cut.NAME, so
# that what reads it is compared on equal terms; its own inputs are not compared.
for place, kind, name, reason in read_list(arguments.list, arguments.top) if arguments.list else []:
    if kind == "cut":
        counts = []
        for design in (reference, netlist):
            hits = sorted(register for register in design.registers if pattern(name).fullmatch(register))
            for register in hits:
                design.cut(register, "cut." + register)
                if ("cut." + register, 1) not in ports:
                    ports.append(("cut." + register, 1))
            counts.append(len(hits))
        if counts == [0, 0]:
            fail(f"{place}: {name} names no register")
    elif kind == "pair":
        old, _, new = name.partition("=")
        if old not in netlist.registers or new not in reference.registers:
            fail(f"{place}: {old} is not a register of the netlist or {new} not one of the reference")
        if new in netlist.registers:
            fail(f"{place}: the netlist has a register {new} already")
        netlist.rename(old, new)
        counts = [1, 1]
    else:
        target, _, net = name.partition("=")
        cell, pin = target.split("/")
        width = pin_width(box_texts, cell, pin)
        counts = []
        for design in (reference, netlist):
            instances = sorted(instance for instance, (cell_type, _) in design.instances.items() if cell_type == cell)
            for instance in instances:
                port = net or f"cut.{instance}.{pin}"
                design.connect(instance, pin, port)
                if not net and (port, width) not in ports:
                    ports.append((port, width))
            counts.append(len(instances))
        if counts[0] == 0 or counts[0] != counts[1]:
            fail(f"{place}: {counts[0]} instances of {cell} in the reference, {counts[1]} in the netlist")
    left.append((kind, name, counts[0], counts[1], reason))

# PAIRING BY NAME
only_reference = sorted(set(reference.registers) - set(netlist.registers))
only_netlist = sorted(set(netlist.registers) - set(reference.registers))
for register in only_reference[:20]:
    print(f"equiv_cut: only in the reference: {register}", file=sys.stderr)
for register in only_netlist[:20]:
    print(f"equiv_cut: only in the netlist: {register}", file=sys.stderr)
if only_reference or only_netlist:
    fail(f"{len(only_reference)} registers of the reference and {len(only_netlist)} of the netlist have no partner by name")

reference.write(arguments.reference[1], ports)
netlist.write(arguments.netlist[1], ports)
with open(arguments.summary, "w") as summary:
    for register in sorted(netlist.registers):
        summary.write(f"paired\t{netlist.registers[register][1]}\t{register}\n")
    for kind, name, reference_count, netlist_count, reason in left:
        summary.write(f"{kind}\t{name}\t{reference_count}\t{netlist_count}\t{reason}\n")
print(f"equiv_cut: {len(netlist.registers)} registers paired by name, {len(left)} list entries")
