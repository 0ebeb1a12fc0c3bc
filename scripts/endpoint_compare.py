#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("isp_tile", "isp_top")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SIDES = {"max": "setup", "min": "hold"}

# An endpoint is compared where any reading of it is under these, in ps
THRESHOLDS = {"max": 100.0, "min": 50.0}

# Corners whose hold shortfall is held against the hold margin
HOLD_CORNERS = ("FF",)


class CompareError(Exception):
    pass


def fail(message):
    sys.exit(f"endpoint compare: {message}")


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CompareError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise CompareError(f"{where}: slack '{text}' is not finite")
    return value


def table_rows(path, header, title_pattern):
    lines = read_lines(path)
    if len(lines) < 2 or not re.fullmatch(title_pattern, lines[0]):
        raise CompareError(f"{path}: first line '{lines[0] if lines else ''}' is not the expected title")
    if lines[1].split("\t") != header:
        raise CompareError(f"{path}: header '{lines[1]}' is not {' '.join(header)}")
    rows = []
    for number_of_line, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CompareError(f"{path}:{number_of_line}: {len(fields)} fields, not {len(header)}")
        rows.append(dict(zip(header, fields), line=number_of_line))
    return lines[0], rows


# READINGS
# Each reading is {(corner, side): {endpoint: (slack_ps, detail)}}
def flow_readings(path, level, mode):
    _, rows = table_rows(path, ["corner", "side", "scope", "endpoint", "slack_ps", "startpoint"],
                         rf"# {level} {mode}, \S+")
    readings = {}
    for row in rows:
        where = f"{path}:{row['line']}"
        if row["corner"] not in CORNERS or row["side"] not in SIDES or row["scope"] not in ("all", "registers"):
            raise CompareError(f"{where}: unknown corner, side or scope")
        key = (row["scope"], row["corner"], row["side"])
        readings.setdefault(key, {})[row["endpoint"]] = (number(row["slack_ps"], where), row["startpoint"])
    scopes = ("all", "registers") if level == "isp_tile" else ("all",)
    for scope in scopes:
        for corner in CORNERS:
            for side in SIDES:
                if not readings.get((scope, corner, side)):
                    raise CompareError(f"{path}: no {side} endpoints at {corner} in scope {scope}")
    return readings


def flat_readings(path, mode, corner):
    title, rows = table_rows(path, ["side", "kind", "copy", "endpoint", "slack_ps", "startpoint"],
                             rf"# {mode} {corner}, windows max \d+, min \d+ ps")
    windows = dict(zip(("max", "min"), map(float, re.findall(r"\d+", title.split(",", 1)[1]))))
    by_level = {level: {side: {} for side in SIDES} for level in LEVELS}
    for row in rows:
        where = f"{path}:{row['line']}"
        slack = number(row["slack_ps"], where)
        side = row["side"]
        if side not in SIDES:
            raise CompareError(f"{where}: unknown side '{side}'")
        if row["kind"] == "tile":
            if not row["copy"].isdigit():
                raise CompareError(f"{where}: tile copy '{row['copy']}' is not a number")
            found = by_level["isp_tile"][side]
            name = row["endpoint"]
            detail = f"copy {row['copy']}"
        elif row["kind"] in ("top", "pin"):
            found = by_level["isp_top"][side]
            name = row["endpoint"]
            detail = row["startpoint"]
        else:
            raise CompareError(f"{where}: unknown kind '{row['kind']}'")
        if name not in found or slack < found[name][0]:
            found[name] = (slack, detail)
    for level in LEVELS:
        if not by_level[level]["min"] and not by_level[level]["max"]:
            raise CompareError(f"{path}: no {level} endpoint in either window")
    return windows, by_level


# Sign-off's timing table gives every endpoint's worst slack in ns, and the worst of
# each side, which the endpoints must agree with
def signoff_readings(path):
    readings = {side: {} for side in SIDES}
    worst = {}
    for number_of_line, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        where = f"{path}:{number_of_line}"
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in SIDES or fields[2].split()[-1] != SIDES[fields[1]]:
                raise CompareError(f"{where}: slack line '{line}' does not parse")
            readings[fields[1]][fields[5]] = (number(fields[4], where) * 1000.0, fields[6])
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in SIDES:
                raise CompareError(f"{where}: worst line '{line}' does not parse")
            worst[fields[1]] = number(fields[2], where) * 1000.0
    for side in SIDES:
        if not readings[side]:
            raise CompareError(f"{path}: no {SIDES[side]} slack for any endpoint")
        if side not in worst:
            raise CompareError(f"{path}: no worst {SIDES[side]} line")
        lowest = min(slack for slack, _ in readings[side].values())
        if abs(lowest - worst[side]) > 0.01:
            raise CompareError(f"{path}: endpoints' worst {SIDES[side]} {lowest:.3f} ps is not the reported {worst[side]:.3f} ps")
    return readings


# Sign-off must have finished on the same final layout
def check_signoff_layout(run_dir, level, def_path):
    report = Path(run_dir) / "report.json"
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except OSError:
        raise CompareError(f"{report} is missing, so sign-off of {level} has not finished there")
    except (ValueError, KeyError, TypeError):
        raise CompareError(f"{report} has no inputs list")
    digests = [digest for name, digest in inputs.items() if name.endswith(f"{level}/pnr/6_final.def")]
    if len(digests) != 1:
        raise CompareError(f"{report} names {len(digests)} final DEFs of {level}, not one")
    ours = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
    if digests[0] != ours:
        raise CompareError(f"sign-off of {level} timed a final DEF of sha256 {digests[0][:12]}, not {def_path} ({ours[:12]})")


# COMPARISON
def compare(flow, other, threshold, window=None):
    """Endpoints under the threshold in either reading; where window is given, an
    endpoint that the other reading lacks lies beyond it, else it is an error."""
    strangers = sorted(set(other) - set(flow))
    if strangers:
        raise CompareError(f"{len(strangers)} endpoints have no flow reading, first {', '.join(strangers[:3])}")
    if window is None:
        missing = sorted(set(flow) - set(other))
        if missing:
            raise CompareError(f"{len(missing)} endpoints have no other reading, first {', '.join(missing[:3])}")
    rows = []
    for name, (slack, _) in flow.items():
        theirs = other.get(name)
        if slack >= threshold and (theirs is None or theirs[0] >= threshold):
            continue
        if theirs is None:
            rows.append((name, slack, None, None, ""))
        else:
            rows.append((name, slack, theirs[0], slack - theirs[0], theirs[1]))
    return rows


def summary(rows):
    measured = [row for row in rows if row[3] is not None]
    if not measured:
        return None
    return max(measured, key=lambda row: (row[3], row[0]))


def margin_settings(path):
    text = "\n".join(read_lines(path))
    found = {}
    for name in ("setup_margin_ps", "hold_margin_ps", "hold_floor_ps"):
        match = re.search(rf"^set {name} (\d+(?:\.\d+)?)\s*$", text, re.M)
        if not match:
            raise CompareError(f"{path}: no line 'set {name} N'")
        found[name] = float(match.group(1))
    return found


def format_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def source_line(arguments):
    root = Path(__file__).resolve().parent.parent
    commit = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    changed = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no", "--",
                              "scripts", "flow", "constraints", "tools"], capture_output=True, text=True).stdout
    if changed.strip():
        commit += " with uncommitted changes"
    layouts = []
    for level, path in (("isp_tile", arguments.tile_def), ("isp_top", arguments.top_def)):
        try:
            layouts.append(f"{level} {hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]}")
        except OSError as error:
            raise CompareError(f"cannot read {path}: {error.strerror}")
    line = "generated by scripts/endpoint_compare.py"
    if arguments.run:
        line += f", run {arguments.run}"
    if arguments.release:
        line += f", release {arguments.release}"
    return f"{line}, scripts at commit {commit}, final DEF sha256 {', '.join(layouts)}"


def main():
    parser = argparse.ArgumentParser(description="Each level's final reading against flat timing and sign-off, "
                                     "endpoint by endpoint")
    parser.add_argument("--flow", required=True, help="folder of LEVEL_MODE.tsv from scripts/endpoint_slacks.tcl")
    parser.add_argument("--flat", required=True, help="folder of MODE/CORNER/endpoints.tsv from scripts/flat_timing.tcl")
    parser.add_argument("--signoff", required=True, help="folder of sign-off's LEVEL runs")
    parser.add_argument("--settings", default="flow", help="folder of the levels' setup.tcl")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--release", default="")
    parser.add_argument("--run", default="")
    parser.add_argument("--details", required=True, help="every compared endpoint, as TSV")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        header = source_line(arguments)
        flat = {}
        for mode in MODES:
            for corner in CORNERS:
                flat[mode, corner] = flat_readings(Path(arguments.flat) / mode / corner / "endpoints.tsv", mode, corner)

        results = []
        details = []
        pin_notes = []
        settings = {level: margin_settings(Path(arguments.settings) / level / "setup.tcl") for level in LEVELS}
        for level, def_path in (("isp_tile", arguments.tile_def), ("isp_top", arguments.top_def)):
            check_signoff_layout(Path(arguments.signoff) / level, level, def_path)
        for level in LEVELS:
            for mode in MODES:
                flow = flow_readings(Path(arguments.flow) / f"{level}_{mode}.tsv", level, mode)
                for corner in CORNERS:
                    signoff_file = Path(arguments.signoff) / level / "timing" / mode / corner / "sta.tsv"
                    signoff = signoff_readings(signoff_file)
                    windows, flat_by_level = flat[mode, corner]
                    for side in SIDES:
                        threshold = THRESHOLDS[side]
                        if threshold >= windows[side]:
                            raise CompareError(f"flat {mode} {corner} window of {windows[side]:.0f} ps is not past {threshold:.0f} ps")
                        scope = "registers" if level == "isp_tile" else "all"
                        flat_side = flat_by_level[level][side]
                        if level == "isp_tile":
                            # A chain that leaves a tile copy and enters it again through the
                            # top reaches a flop that the tile alone times only from its pin.
                            # Flat timing takes it as launched in the same copy; the top's
                            # comparison holds it at the tile pin.
                            from_pins = set(flow["all", corner, side]) - set(flow["registers", corner, side])
                            left = sorted(set(flat_side) & from_pins)
                            if left:
                                flat_side = {name: reading for name, reading in flat_side.items() if name not in from_pins}
                                pin_notes.append(f"{mode} {corner} {SIDES[side]}: {len(left)}, first {left[0]}")
                        pairs = (
                            ("flat", flow[scope, corner, side], flat_side, windows[side]),
                            ("sign-off", flow["all", corner, side], signoff[side], None),
                        )
                        for against, mine, theirs, window in pairs:
                            try:
                                rows = compare(mine, theirs, threshold, window)
                            except CompareError as error:
                                raise CompareError(f"{level} {mode} {corner} {SIDES[side]} against {against}: {error}")
                            results.append((level, mode, corner, side, against, len(rows), summary(rows)))
                            for name, mine, theirs, shortfall, detail in sorted(rows):
                                details.append([level, mode, corner, SIDES[side], against, name, f"{mine:.2f}",
                                                "" if theirs is None else f"{theirs:.2f}",
                                                "" if shortfall is None else f"{shortfall:.2f}", detail])
    except CompareError as error:
        fail(error)

    # TABLES
    out = [f".. {header}", "",
           "Each level's final reading, in a session on the final database and its SPEF set up as the flow's ECO",
           "stage sets it and with the mode's constraints, against flat timing and against sign-off, in ps. An",
           f"endpoint is compared where any reading of it is under {THRESHOLDS['max']:.0f} ps of setup or "
           f"{THRESHOLDS['min']:.0f} ps of hold. Flat timing is",
           "compared on paths between registers only, because it takes the port budgets against the whole block's",
           "mean clock arrival. A tile endpoint's flat reading is the worst of the twelve copies on paths launched in",
           "the same copy, and a tile pin of the top reads flat as the worst path through the pin. The shortfall is",
           "the flow's reading less the other's, and the largest is shown with its endpoint.", ""]
    derived = {}
    for level in LEVELS:
        rows = []
        for result in results:
            if result[0] != level:
                continue
            _, mode, corner, side, against, count, worst = result
            if worst is None:
                rows.append([mode, corner, SIDES[side], against, str(count), "-", "-", "-"])
                continue
            name, mine, theirs, shortfall, detail = worst
            where = name if against == "sign-off" or level == "isp_top" else f"{name} ({detail})"
            rows.append([mode, corner, SIDES[side], against, str(count), f"{shortfall:.2f}", where,
                         f"{mine:.2f} / {theirs:.2f}"])
            key = (level, side)
            if side == "max" or corner in HOLD_CORNERS:
                if key not in derived or shortfall > derived[key][0]:
                    derived[key] = (shortfall, f"{mode} {corner} against {against}, {where}")
        out += [level, "-" * len(level), ""]
        out += format_table(["mode", "corner", "check", "against", "endpoints", "shortfall", "endpoint",
                             "flow / other"], rows)
        out.append("")

    if pin_notes:
        out += ["Tile endpoints that the tile alone reaches only from its pins, which flat timing reaches from",
                "the same copy through the top, are left to the top's comparison at the tile pins:", ""]
        out += [f"- {note}" for note in pin_notes] + [""]

    out += ["Margins", "-------", ""]
    margin_rows = []
    short = []
    for level in LEVELS:
        shortfall, where = derived.get((level, "max"), (None, "no endpoint compared"))
        setup = 1 if shortfall is None else max(1, math.ceil(round(shortfall, 2)))
        margin_rows.append([level, "setup", "-" if shortfall is None else f"{shortfall:.2f}", f"{setup}",
                            f"{settings[level]['setup_margin_ps']:g}", where])
        if setup > settings[level]["setup_margin_ps"]:
            short.append(f"{level} setup needs {setup} ps of margin, the flow aims at {settings[level]['setup_margin_ps']:g}")
        shortfall, where = derived.get((level, "min"), (None, "no endpoint compared"))
        hold = 1 if shortfall is None else max(1, math.ceil(round(shortfall, 2)))
        margin_rows.append([level, "hold at " + ", ".join(HOLD_CORNERS), "-" if shortfall is None else f"{shortfall:.2f}",
                            f"{hold}", f"{settings[level]['hold_floor_ps']:g}", where])
        if hold > settings[level]["hold_floor_ps"]:
            short.append(f"{level} hold needs {hold} ps, the flow stops under {settings[level]['hold_floor_ps']:g}")
    out += format_table(["level", "check", "largest shortfall", "derived", "setup.tcl", "where"], margin_rows)
    out += ["", "The derived figure is the largest shortfall against the worse of flat and sign-off, over both modes",
            "and the corners named, taken up to 1 ps and never below 1 ps. It is held to the flow's setup margin",
            "(setup_margin_ps) and to the hold reading under which the flow's final stage stops (hold_floor_ps)."]
    out += [""] + ([f"MISS {line}" for line in short] or ["every derived margin is within the flow's"])

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(out) + "\n")
    Path(arguments.details).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.details, "w") as handle:
        handle.write("level\tmode\tcorner\tcheck\tagainst\tendpoint\tflow_ps\tother_ps\tshortfall_ps\tother_detail\n")
        for row in details:
            handle.write("\t".join(row) + "\n")
    print("\n".join(out))
    if short:
        fail("; ".join(short))


if __name__ == "__main__":
    main()
