import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a copy of a GDS with one instance moved or one shape added.")
parser.add_argument("--input", required=True, help="GDS to copy")
parser.add_argument("--output", required=True, help="faulty copy to write")
parser.add_argument("--cell", required=True, help="cell that receives the fault")
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--move", metavar="PATTERN",
                   help="move the first instance, in file order, whose cell name matches this regular expression")
fault.add_argument("--add", metavar="LAYER/DATATYPE", help="add one box on this layer")
parser.add_argument("--dx", type=float, default=0.054, help="move distance in x (um)")
parser.add_argument("--box", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"), help="box to add (um)")
args = parser.parse_args()

if args.add:
    found = re.fullmatch(r"(\d+)/(\d+)", args.add)
    if not found or not args.box:
        sys.exit("--add needs LAYER/DATATYPE and --box")

layout = db.Layout()
layout.read(args.input)
cell = layout.cell(args.cell)
if cell is None:
    sys.exit(f"{args.input}: no cell {args.cell}")

if args.move:
    # MOVE INSTANCE
    pattern = re.compile(args.move)
    instance = next((instance for instance in cell.each_inst()
                     if pattern.fullmatch(layout.cell(instance.cell_index).name)), None)
    if instance is None:
        sys.exit(f"no instance in {args.cell} matches {args.move}")
    before = instance.dcplx_trans
    instance.transform(db.DTrans(args.dx, 0))
    print(f"moved {layout.cell(instance.cell_index).name} in {args.cell} from {before} to {instance.dcplx_trans}")
else:
    # ADD SHAPE
    layer = layout.layer(int(found.group(1)), int(found.group(2)))
    box = db.DBox(*args.box)
    cell.shapes(layer).insert(box)
    print(f"added {box} on {args.add} in {args.cell}")

layout.write(args.output)
print(f"wrote {args.output}")
