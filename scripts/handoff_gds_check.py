import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Check a block's GDS against its LEF abstract.")
parser.add_argument("--lef", required=True, help="the block's LEF abstract")
parser.add_argument("--gds", required=True, help="the block's GDS")
parser.add_argument("--technology", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--record", required=True, help="text record to write")
args = parser.parse_args()

record = open(args.record, "w")
failures = []


def note(line):
    print(line)
    record.write(line + "\n")


def fail(message):
    failures.append(message)
    note(f"FAIL {message}")


def finish():
    note(f"result {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    record.close()
    sys.exit(1 if failures else 0)


# LEF
# Every statement of the abstract is read; one that the parser does not know fails the
# check, so that a pin is never skipped unseen.
def lef_tokens(path):
    tokens = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                tokens.append((token, number))
    return tokens


class LefError(Exception):
    pass


class Lef:
    def __init__(self, path):
        self.tokens = lef_tokens(path)
        self.at = 0
        self.macros = {}
        while self.at < len(self.tokens):
            word, line = self.next()
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif word == "UNITS":
                self.units()
            elif word == "MACRO":
                self.macro()
            elif word == "END" and self.peek() == "LIBRARY":
                self.next()
            else:
                raise LefError(f"line {line}: unexpected '{word}'")

    def next(self):
        if self.at >= len(self.tokens):
            raise LefError("unexpected end of file")
        self.at += 1
        return self.tokens[self.at - 1]

    def peek(self):
        return self.tokens[self.at][0] if self.at < len(self.tokens) else None

    def statement(self):
        words = []
        while True:
            word, _ = self.next()
            if word == ";":
                return words
            words.append(word)

    def numbers(self, words, count, line):
        try:
            values = [float(word) for word in words]
        except ValueError:
            raise LefError(f"line {line}: expected {count} numbers, read {' '.join(words)}")
        if len(values) != count:
            raise LefError(f"line {line}: expected {count} numbers, read {' '.join(words)}")
        return values

    def units(self):
        while True:
            word, line = self.next()
            if word == "END":
                if self.next()[0] != "UNITS":
                    raise LefError(f"line {line}: END of UNITS expected")
                return
            if word == "DATABASE":
                self.statement()
            else:
                raise LefError(f"line {line}: unexpected '{word}' in UNITS")

    def macro(self):
        name, line = self.next()
        macro = {"name": name, "line": line, "size": None, "origin": (0.0, 0.0), "foreign": None, "pins": {}}
        self.macros[name] = macro
        while True:
            word, line = self.next()
            if word == "END":
                end, line = self.next()
                if end != name:
                    raise LefError(f"line {line}: END {name} expected, read END {end}")
                return
            elif word in ("CLASS", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ"):
                self.statement()
            elif word == "FOREIGN":
                macro["foreign"] = self.statement()[0]
            elif word == "ORIGIN":
                macro["origin"] = tuple(self.numbers(self.statement(), 2, line))
            elif word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    raise LefError(f"line {line}: SIZE w BY h expected")
                macro["size"] = tuple(self.numbers([words[0], words[2]], 2, line))
            elif word == "PIN":
                pin = self.pin()
                macro["pins"][pin["name"]] = pin
            elif word == "OBS":
                self.geometry("OBS")
            else:
                raise LefError(f"line {line}: unexpected '{word}' in MACRO {name}")

    def pin(self):
        name, line = self.next()
        pin = {"name": name, "line": line, "use": "SIGNAL", "shapes": {}}
        while True:
            word, line = self.next()
            if word == "END":
                end, line = self.next()
                if end != name:
                    raise LefError(f"line {line}: END {name} expected, read END {end}")
                return pin
            elif word == "USE":
                pin["use"] = self.statement()[0]
            elif word in ("DIRECTION", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                          "MUSTJOIN", "PROPERTY") or word.startswith("ANTENNA"):
                self.statement()
            elif word == "PORT":
                for layer, shapes in self.geometry("PORT").items():
                    pin["shapes"].setdefault(layer, []).extend(shapes)
            else:
                raise LefError(f"line {line}: unexpected '{word}' in PIN {name}")

    def geometry(self, block):
        shapes = {}
        layer = None
        while True:
            word, line = self.next()
            if word == "END":
                return shapes
            words = self.statement()
            if word == "LAYER":
                layer = words[0]
            elif word == "CLASS" and block == "PORT":
                pass
            elif word in ("RECT", "POLYGON"):
                if layer is None:
                    raise LefError(f"line {line}: {word} before any LAYER")
                if words and words[0] == "MASK":
                    words = words[2:]
                if word == "RECT":
                    x1, y1, x2, y2 = self.numbers(words, 4, line)
                    shape = db.DPolygon(db.DBox(x1, y1, x2, y2))
                else:
                    values = self.numbers(words, len(words), line)
                    if len(values) < 6 or len(values) % 2:
                        raise LefError(f"line {line}: POLYGON needs three points or more")
                    shape = db.DPolygon([db.DPoint(x, y) for x, y in zip(values[0::2], values[1::2])])
                shapes.setdefault(layer, []).append((shape, line))
            else:
                raise LefError(f"line {line}: unexpected '{word}' in {block}")


try:
    lef = Lef(args.lef)
except (OSError, LefError) as error:
    fail(f"{args.lef}: {error}")
    finish()

if len(lef.macros) != 1:
    fail(f"{args.lef} holds {len(lef.macros)} macros, not one")
    finish()
macro = next(iter(lef.macros.values()))
if macro["size"] is None:
    fail(f"{args.lef}: MACRO {macro['name']} has no SIZE")
    finish()
note(f"lef {args.lef}: MACRO {macro['name']}, SIZE {macro['size'][0]:g} BY {macro['size'][1]:g}, "
     f"{len(macro['pins'])} pins")
if macro["foreign"] not in (None, macro["name"]):
    fail(f"FOREIGN {macro['foreign']} differs from MACRO {macro['name']}")

# LAYER MAP
# The names of the LEF/DEF reader's map, as NAME : LAYER/DATATYPE
technology = db.Technology()
technology.load(args.technology)
options = technology.load_layout_options
config = options.lefdef_config
layer_map = {}
for entry in config.layer_map.to_string().splitlines():
    found = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
    if not found:
        fail(f"layer map entry '{entry}' not understood")
        finish()
    layer_map[found.group(1)] = (int(found.group(2)), int(found.group(3)))
pin_suffix = config.pins_suffix
label_suffix = config.labels_suffix
if "DIEAREA" not in layer_map:
    fail("the layer map has no DIEAREA layer")
    finish()

# GDS
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds}: {error}")
    finish()
dbu = layout.dbu
tops = layout.top_cells()
note(f"gds {args.gds}: top cells {', '.join(cell.name for cell in tops)}, dbu {dbu:g} um")
if len(tops) != 1 or tops[0].name != macro["name"]:
    fail(f"top cell is not {macro['name']} alone")
    finish()
top = tops[0]


def gds_layer(name):
    if name not in layer_map:
        return None
    layer, datatype = layer_map[name]
    return layout.find_layer(layer, datatype)


def to_dbu(polygon):
    return polygon.to_itype(dbu)


# DIE
ox, oy = macro["origin"]
width, height = macro["size"]
expected_die = to_dbu(db.DPolygon(db.DBox(-ox, -oy, -ox + width, -oy + height))).bbox()
die_layer = gds_layer("DIEAREA")
die_shapes = [] if die_layer is None else list(top.shapes(die_layer).each())
if len(die_shapes) != 1:
    fail(f"{len(die_shapes)} shapes on DIEAREA {layer_map['DIEAREA']}, not one")
else:
    die = die_shapes[0].polygon
    if not die.is_box() or die.bbox() != expected_die:
        fail(f"die {die.bbox().to_dtype(dbu)} differs from the LEF's {expected_die.to_dtype(dbu)}")
    else:
        note(f"die {die.bbox().to_dtype(dbu)} equals the LEF's SIZE")
if not expected_die.contains(top.bbox().p1) or not expected_die.contains(top.bbox().p2):
    fail(f"layout extent {top.bbox().to_dtype(dbu)} exceeds the die")

# PINS
# Each LEF pin shape must be drawn on its layer's pin datatype in the top cell, and the
# pin's name must be a label on that layer inside one of the pin's shapes. Labels and
# pin shapes that no LEF pin accounts for fail too.
texts = {}
pin_shapes = {}
for name in sorted({pin_layer for pin in macro["pins"].values() for pin_layer in pin["shapes"]}):
    pin_layer = gds_layer(name + pin_suffix)
    label_layer = gds_layer(name + label_suffix)
    if pin_layer is None or label_layer is None:
        fail(f"layer {name}: no {name}{pin_suffix} or {name}{label_suffix} in the GDS")
        continue
    pin_shapes[name] = [shape.polygon for shape in top.shapes(pin_layer).each()
                        if shape.is_box() or shape.is_polygon() or shape.is_path()]
    for layer in (pin_layer, label_layer):
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            texts.setdefault(name, []).append((shape.text_string, shape.text.trans.disp))

checked_pins = 0
checked_shapes = 0
claimed = set()
for pin in macro["pins"].values():
    if not pin["shapes"]:
        fail(f"pin {pin['name']} (LEF line {pin['line']}) has no shape")
        continue
    for name, shapes in pin["shapes"].items():
        if name not in pin_shapes:
            continue
        drawn = pin_shapes[name]
        lef_shapes = [to_dbu(shape) for shape, _ in shapes]
        for (shape, line), polygon in zip(shapes, lef_shapes):
            matches = [index for index, gds in enumerate(drawn) if gds == polygon]
            if not matches:
                fail(f"pin {pin['name']}: LEF shape {shape} on {name} (line {line}) is not drawn on "
                     f"{name}{pin_suffix}")
            claimed.update((name, index) for index in matches)
            checked_shapes += 1
        labels = [point for text, point in texts.get(name, []) if text == pin["name"]]
        inside = [point for point in labels if any(polygon.inside(point) for polygon in lef_shapes)]
        if not labels:
            fail(f"pin {pin['name']}: no label on {name}")
        elif not inside:
            fail(f"pin {pin['name']}: label on {name} at {labels[0].to_dtype(dbu)} lies outside the LEF pin's shapes")
    checked_pins += 1

for name, drawn in pin_shapes.items():
    for index, polygon in enumerate(drawn):
        if (name, index) not in claimed:
            fail(f"{name}{pin_suffix} shape {polygon.to_dtype(dbu)} belongs to no LEF pin")
lef_names = {(name, pin["name"]) for pin in macro["pins"].values() for name in pin["shapes"]}
for name, labels in texts.items():
    for text, point in labels:
        if (name, text) not in lef_names:
            fail(f"label {text} on {name} at {point.to_dtype(dbu)} names no LEF pin on that layer")

note(f"pins {checked_pins} of {len(macro['pins'])}, {checked_shapes} LEF pin shapes, "
     f"{sum(len(labels) for labels in texts.values())} labels")
finish()
