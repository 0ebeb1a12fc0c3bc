import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

PURPOSES = ("drawing", "pin", "label", "net", "blockage")
IGNORED_META = ("mod_time", "access_time")
EXAMPLES = 5
CELLS_LISTED = 6


class InputError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def number(key):
    return f"{key[0]}/{key[1]}"


def count(amount, noun):
    return f"{amount} {noun}" if amount == 1 else f"{amount} {noun}s"


# KIT LAYER NAMES
# The layer properties give every drawn layer a name and a purpose (M2 drawing, M2 pin).
# Pairs the properties leave unnamed take their name from the technology's LEF/DEF map
# (DIEAREA). The mask is the name without its purpose, so M2 covers all of layer 20's
# datatypes that the kit names M2.
def kit_layers(properties_path, technology_path):
    names = {}
    try:
        tree = ElementTree.parse(properties_path)
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"layer properties {properties_path}: {error}")
    for node in tree.iter("properties"):
        source = (node.findtext("source") or "").strip()
        found = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not found:
            raise InputError(f"layer properties {properties_path}: source '{source}' not understood")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").strip()
        if name:
            words = name.split()
            mask = " ".join(words[:-1]) if len(words) > 1 and words[-1].lower() in PURPOSES else name
            names[(int(found.group(1)), int(found.group(2)))] = (name, mask)

    if not os.path.isfile(technology_path):
        raise InputError(f"technology {technology_path} not found")
    technology = db.Technology()
    technology.load(technology_path)
    options = technology.load_layout_options
    config = options.lefdef_config
    layer_map = config.layer_map.to_string()
    if not layer_map.strip():
        raise InputError(f"technology {technology_path}: no LEF/DEF layer map")
    for entry in layer_map.splitlines():
        found = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not found:
            raise InputError(f"technology {technology_path}: layer map entry '{entry}' not understood")
        key = (int(found.group(2)), int(found.group(3)))
        names.setdefault(key, (found.group(1), found.group(1).split(".")[0]))
    return names


# READ LAYOUT
# Everything under the top cell is gathered as plain strings, so both files can be
# compared without their cell indexes. Shape strings carry the geometry, text details
# and property values; instance strings carry the child's name, transformation, array
# and property values. Angles and magnifications are written with repr() to keep them
# exact.
class Side:
    def __init__(self, path, top_name):
        self.path = path
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")
        self.sha = sha256(path)
        self.layout = db.Layout()
        options = db.LoadLayoutOptions()
        options.properties_enabled = True
        options.text_enabled = True
        try:
            self.layout.read(path, options)
        except RuntimeError as error:
            raise InputError(f"{path}: {error}")
        layout = self.layout
        self.meta = {info.name: str(info.value) for info in layout.each_meta_info()}
        self.tops = sorted(cell.name for cell in layout.top_cells())
        top = layout.cell(top_name)
        if top is None:
            raise InputError(f"{path}: no cell {top_name}")
        tree = {top.cell_index()} | set(top.called_cells())
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            if key in self.layers.values():
                raise InputError(f"{path}: layer {number(key)} read twice")
            self.layers[index] = key

        cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        self.shapes = {}
        self.instances = {}
        self.own_layers = {}
        self.children = {}
        for cell_index in tree:
            cell = layout.cell(cell_index)
            shapes = {}
            for index, key in self.layers.items():
                container = cell.shapes(index)
                if not container.is_empty():
                    shapes[key] = sorted(shape.to_s() for shape in container.each())
            self.shapes[cell.name] = shapes
            self.own_layers[cell.name] = set(shapes)
            instances = []
            children = Counter()
            for instance in cell.each_inst():
                child_index = instance.cell_index
                child = cell_names[child_index]
                array = instance.cell_inst
                prefix, _, text = array.to_s().partition(" ")
                if prefix != f"#{child_index}" or not text:
                    raise InputError(f"{path}: instance '{array}' in {cell.name} not understood")
                if instance.is_complex():
                    transformation = instance.cplx_trans
                    text += f" angle={transformation.angle!r} mag={transformation.mag!r}"
                if instance.prop_id:
                    text += f" props={sorted(map(repr, layout.properties(instance.prop_id)))}"
                instances.append((child, text))
                children[child] += array.size()
            self.instances[cell.name] = sorted(instances)
            self.children[cell.name] = children

        # Layers of each cell's content, its own shapes and its children's
        self.content_layers = {}
        for cell_index in layout.each_cell_bottom_up():
            if cell_index in tree:
                name = layout.cell(cell_index).name
                layers = set(self.own_layers[name])
                for child in self.children[name]:
                    layers |= self.content_layers[child]
                self.content_layers[name] = layers

        # Placements of each cell under the top
        self.placements = Counter({top_name: 1})
        for cell_index in layout.each_cell_top_down():
            if cell_index in tree:
                name = layout.cell(cell_index).name
                for child, copies in self.children[name].items():
                    self.placements[child] += self.placements[name] * copies

    def present_layers(self):
        return set().union(*self.own_layers.values())


def multiset_difference(first, second):
    only_first = Counter(first)
    only_first.subtract(second)
    return sorted(item for item, copies in only_first.items() for _ in range(max(copies, 0)))


# COMPARE
def compare(reference, candidate, names):
    layer_shapes = Counter()
    layer_instances = Counter()
    layer_cells = {}
    details = {}

    def mark(key, cell):
        layer_cells.setdefault(key, set()).add(cell)

    for name in sorted(set(reference.shapes) | set(candidate.shapes)):
        if name not in candidate.shapes:
            details.setdefault(name, []).append("only in the reference (its layers are marked where it is placed)")
            continue
        if name not in reference.shapes:
            details.setdefault(name, []).append("only in the candidate (its layers are marked where it is placed)")
            continue
        ours = reference.shapes[name]
        theirs = candidate.shapes[name]
        for key in sorted(set(ours) | set(theirs)):
            before = ours.get(key, [])
            after = theirs.get(key, [])
            if before == after:
                continue
            removed = multiset_difference(before, after)
            added = multiset_difference(after, before)
            layer_shapes[key] += len(removed) + len(added)
            mark(key, name)
            for label, items in (("only in the reference", removed), ("only in the candidate", added)):
                if items:
                    layer = names.get(key, ("unknown",))[0]
                    details.setdefault(name, []).append(
                        f"{layer} {number(key)}: {count(len(items), 'shape')} {label}")
                    details[name].extend(f"    {item}" for item in items[:EXAMPLES])

        before = reference.instances[name]
        after = candidate.instances[name]
        if before == after:
            continue
        removed = multiset_difference(before, after)
        added = multiset_difference(after, before)
        for side, items, label in ((reference, removed, "only in the reference"),
                                   (candidate, added, "only in the candidate")):
            if not items:
                continue
            details.setdefault(name, []).append(f"{count(len(items), 'instance')} {label}")
            details[name].extend(f"    {child} {text}" for child, text in items[:EXAMPLES])
            for child, _ in items:
                for key in side.content_layers[child]:
                    layer_instances[key] += 1
                    mark(key, name)
    return layer_shapes, layer_instances, layer_cells, details


def cell_list(cells, reference, candidate):
    entries = []
    for name in sorted(cells):
        placements = max(reference.placements.get(name, 0), candidate.placements.get(name, 0))
        entries.append(name if placements <= 1 else f"{name} x{placements}")
    if len(entries) > CELLS_LISTED:
        entries = entries[:CELLS_LISTED] + [f"and {len(entries) - CELLS_LISTED} more"]
    return ", ".join(entries)


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1] for row in rows]


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    kit = os.path.join(flow_home, "platforms", "asap7", "KLayout") if flow_home else ""
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("--reference", required=True, help="GDS of the previous release")
    parser.add_argument("--candidate", required=True, help="GDS of the new release")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--changed", nargs="*", default=[],
                        help="masks allowed to change, by kit name (M2, V2) or as LAYER/DATATYPE")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--layer-properties", default=kit and os.path.join(kit, "asap7.lyp"),
                        help="the kit's KLayout layer properties")
    parser.add_argument("--technology", default=kit and os.path.join(kit, "asap7.lyt"),
                        help="the kit's KLayout technology file")
    args = parser.parse_args()

    lines = []
    started = time.time()
    status = 2
    try:
        if not args.layer_properties or not args.technology:
            raise InputError("FLOW_HOME is not set, so the kit's layer names cannot be found")
        names = kit_layers(args.layer_properties, args.technology)

        allowed = set()
        masks = {}
        for key, (name, mask) in names.items():
            masks.setdefault(mask.upper(), set()).add(key)
        for entry in args.changed:
            found = re.fullmatch(r"(\d+)/(\d+)", entry)
            if found:
                allowed.add((int(found.group(1)), int(found.group(2))))
            elif entry.upper() in masks:
                allowed |= masks[entry.upper()]
            else:
                raise InputError(f"changed mask '{entry}' is neither a kit layer name nor LAYER/DATATYPE")

        reference = Side(args.reference, args.top)
        candidate = Side(args.candidate, args.top)
        lines.append(f"generated by scripts/gds_layer_compare.py  reference sha256 {reference.sha}  "
                     f"candidate sha256 {candidate.sha}")
        read_time = time.time() - started
        lines += ["",
                  f"reference  {reference.path}",
                  f"candidate  {candidate.path}",
                  f"top cell   {args.top}",
                  f"layer names from {args.layer_properties} and the LEF/DEF map of {args.technology}",
                  "Only the library's timestamps are ignored, because they carry no mask data. Structure",
                  "timestamps are not kept by the reader. Shape and instance properties (instance names)",
                  "are compared with the geometry. Coordinates are in database units.",
                  ""]

        # HEADER
        failures = []
        header = [("item", "reference", "candidate", "status")]
        header.append(("database unit (um)", repr(reference.layout.dbu), repr(candidate.layout.dbu),
                       "same" if reference.layout.dbu == candidate.layout.dbu else "differs"))
        for key in sorted((set(reference.meta) | set(candidate.meta)) - set(IGNORED_META)):
            before = reference.meta.get(key, "-")
            after = candidate.meta.get(key, "-")
            header.append((key, before, after, "same" if before == after else "differs"))
        for item, before, after, state in header[1:]:
            if state == "differs":
                failures.append(f"header item {item} differs")
        lines += table(header) + [""]

        for side, label in ((reference, "reference"), (candidate, "candidate")):
            others = [name for name in side.tops if name != args.top]
            if others:
                raise InputError(f"the {label} holds top cells besides {args.top}, which would go uncompared: "
                                 f"{', '.join(others)}")

        layer_shapes, layer_instances, layer_cells, details = compare(reference, candidate, names)
        compare_time = time.time() - started - read_time

        # LAYER TABLE
        rows = [("layer", "gds", "status", "allowed", "shapes", "instances", "cells with differences")]
        differing = []
        for key in sorted(reference.present_layers() | candidate.present_layers()):
            name = names.get(key, ("unknown",))[0]
            differs = key in layer_cells
            rows.append((name, number(key), "differs" if differs else "same",
                         ("yes" if key in allowed else "no") if differs else "-",
                         str(layer_shapes[key]), str(layer_instances[key]),
                         cell_list(layer_cells.get(key, ()), reference, candidate) if differs else "-"))
            if differs:
                differing.append(key)
                if key not in allowed:
                    failures.append(f"{name} {number(key)}")
        lines += table(rows)
        lines += ["",
                  "Shapes counts each cell's own shapes that are in one file only. Instances counts the",
                  "instances in one file only whose content holds the layer. A cell placed more than once",
                  "under the top is shown with its placements (x12).",
                  ""]

        differing_masks = sorted({names[key][1] if key in names else number(key) for key in differing})
        changed = ", ".join(args.changed) if args.changed else "none"
        allowed_text = ", ".join(number(key) for key in sorted(allowed)) if allowed else "none"
        lines.append(f"changed masks allowed: {changed} ({allowed_text})")
        lines.append(f"masks that differ: {', '.join(differing_masks) if differing_masks else 'none'}")
        lines.append("")

        if details:
            lines.append("cells with differences")
            for name in sorted(details):
                lines.append(f"  {name}")
                lines += [f"    {line}" for line in details[name]]
            lines.append("")

        if failures:
            lines.append(f"verdict FAIL: {count(len(failures), 'difference')} outside the changed masks: "
                         f"{'; '.join(failures)}")
            status = 1
        else:
            lines.append(f"verdict PASS: {count(len(differing), 'layer')} differing, all among the changed masks"
                         if differing else "verdict PASS: no layer differs")
            status = 0
        print(f"read {read_time:.1f} s, compare {compare_time:.1f} s", file=sys.stderr)
    except InputError as error:
        lines.append(f"verdict ERROR: {error}")
    except Exception as error:
        lines.append(f"verdict ERROR: {type(error).__name__}: {error}")

    if not lines or not lines[0].startswith("generated by"):
        lines.insert(0, "generated by scripts/gds_layer_compare.py")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    try:
        with open(args.report, "w") as report:
            report.write(text)
    except OSError as error:
        print(f"cannot write {args.report}: {error}", file=sys.stderr)
        return 2
    return status


sys.exit(main())
