#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Flat timing's worst setup and hold of each run against zero.")
    parser.add_argument("runs", nargs="+", help="MODE/CORNER folders of the flat runs, each with summary.tsv")
    arguments = parser.parse_args()
    misses = []
    for run in arguments.runs:
        path = Path(run) / "summary.tsv"
        if not path.is_file():
            misses.append(f"{path}: missing")
            continue
        lines = path.read_text().splitlines()
        header = lines[0].split("\t") if lines else []
        if header[:5] != ["mode", "corner", "side", "part", "slack_ps"]:
            misses.append(f"{path}: unexpected header")
            continue
        worst = {}
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if len(fields) != len(header):
                misses.append(f"{path}:{number}: unparsed line")
                continue
            row = dict(zip(header, fields))
            if row["part"] != "worst":
                continue
            try:
                worst[row["side"]] = (float(row["slack_ps"]), row)
            except ValueError:
                misses.append(f"{path}:{number}: slack '{row['slack_ps']}' is not a number")
        for side, check in (("max", "setup"), ("min", "hold")):
            if side not in worst:
                misses.append(f"{path}: no worst {check}")
                continue
            slack, row = worst[side]
            verdict = "MISS" if slack < 0 else "ok"
            print(f"flat {row['mode']} {row['corner']} {check}: {slack:+.1f} ps, {row['from']} to {row['to']}, {verdict}")
            if slack < 0:
                misses.append(f"{row['mode']} {row['corner']} {check} {slack:+.1f} ps")
    if misses:
        print("FLAT FAIL: " + "; ".join(misses))
        return 1
    print(f"FLAT PASS: setup and hold at least zero in {len(arguments.runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
