import argparse
import re
import sys


def fail(message):
    sys.exit(f"equiv_ports: {message}")


def remove_output(text, top, port):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        fail(f"no module {top}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        fail(f"{top} has no port {port}")
    declaration = re.compile(r"^(\s*)output(\s+\[[^]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    if len(declaration.findall(text)) != 1:
        fail(f"expected one output declaration of {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    start, end = header.span(1)
    text = text[:start] + kept + text[end:]
    return declaration.sub(lambda match: match.group(1) + "wire" + (match.group(2) or "") + " " + port + ";", text)


# BOX PINS
# Drops one pin from every instance of a box, and from the box's declaration
def drop_box_pin(text, box, pin):
    instance = re.compile(r"^\s*" + re.escape(box) + r"\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r",?\s*\.\s*" + re.escape(pin) + r"\s*\([^()]*\)")
    count = 0

    def edit(match):
        nonlocal count
        body = match.group(2)
        if len(connection.findall(body)) != 1:
            fail(f"instance {match.group(1)} of {box} has no single connection of {pin}")
        count += 1
        body = connection.sub("", body, count=1).lstrip().lstrip(",")
        return match.group(0)[: match.start(2) - match.start(0)] + body + ");"

    return instance.sub(edit, text), count


def drop_box_port(text, box, pin):
    module = re.search(r"^module\s+" + re.escape(box) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if module is None:
        fail(f"no box {box}")
    ports = [name.strip() for name in module.group(1).split(",")]
    if pin not in ports:
        fail(f"box {box} has no pin {pin}")
    body = re.sub(r"^\s*(input|output)(\s+\[[^]]+\])?\s+" + re.escape(pin) + r"\s*;\n", "", module.group(2), flags=re.M)
    kept = ", ".join(name for name in ports if name != pin)
    return text[: module.start(1)] + kept + ");" + body + text[module.end(2):]


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", nargs=2, metavar=("SOURCE", "COPY"), required=True)
parser.add_argument("--reference")
parser.add_argument("--boxes")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--drop-box-pin", action="append", default=[])
arguments = parser.parse_args()

netlist = open(arguments.netlist[0]).read()
for port in arguments.remove_port:
    netlist = remove_output(netlist, arguments.top, port)

if arguments.drop_box_pin:
    if not (arguments.reference and arguments.boxes):
        fail("--drop-box-pin needs --reference and --boxes")
    reference = open(arguments.reference).read()
    boxes = open(arguments.boxes).read()
    for item in arguments.drop_box_pin:
        box, pin = item.split("/")
        netlist, netlist_count = drop_box_pin(netlist, box, pin)
        reference, reference_count = drop_box_pin(reference, box, pin)
        if netlist_count == 0 or netlist_count != reference_count:
            fail(f"{box}/{pin}: {netlist_count} instances in the netlist, {reference_count} in the reference")
        boxes = drop_box_port(boxes, box, pin)
        print(f"dropped {box}/{pin} from {netlist_count} instances")
    open(arguments.reference, "w").write(reference)
    open(arguments.boxes, "w").write(boxes)

open(arguments.netlist[1], "w").write(netlist)
