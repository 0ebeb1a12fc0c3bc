import argparse
import re
import sys

parser = argparse.ArgumentParser(description="List a block abstract's size and pins, one shape a line, in pin order.")
parser.add_argument("lef", help="the block's LEF abstract")
parser.add_argument("--macro", required=True, help="the block's name")
args = parser.parse_args()

try:
    text = open(args.lef).read()
except OSError as error:
    sys.exit(f"abstract_pins: cannot read {args.lef}: {error}")

macro = re.search(rf"^MACRO {re.escape(args.macro)}\s*$(.*?)^END {re.escape(args.macro)}\s*$", text, re.M | re.S)
if not macro:
    sys.exit(f"abstract_pins: no MACRO {args.macro} in {args.lef}")
body = macro.group(1)

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
if not size:
    sys.exit(f"abstract_pins: no SIZE in {args.macro}")
print(f"size {float(size.group(1)):.3f} {float(size.group(2)):.3f}")

# PINS
# Each pin keeps its place in the file, which is the pin order of the abstract
pins = re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S)
if not pins:
    sys.exit(f"abstract_pins: no pins in {args.macro}")
for name, pin in pins:
    direction = re.search(r"DIRECTION (\w+)", pin)
    use = re.search(r"USE (\w+)", pin)
    if not direction or not use:
        sys.exit(f"abstract_pins: pin {name} has no DIRECTION or USE")
    layer = None
    shapes = 0
    for line in pin.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "ANTENNAGATEAREA",
                                     "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            corners = " ".join(f"{float(value):.3f}" for value in words[1:5])
            print(f"pin {name} {direction.group(1)} {use.group(1)} {layer} {corners}")
            shapes += 1
        else:
            sys.exit(f"abstract_pins: unread line in pin {name}: {line.strip()}")
    if shapes == 0:
        sys.exit(f"abstract_pins: pin {name} has no shape")
