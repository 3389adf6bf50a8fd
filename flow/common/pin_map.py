"""Pin map of a block's abstract LEF: edge, layer and span of each port group, as a reStructuredText table."""

import argparse
import fnmatch
import re
import sys

BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_lef(path, macro):
    size = None
    pins = {}
    pin = None
    layer = None
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                x1, y1, x2, y2 = map(float, words[1:5])
                pins[pin]["shapes"].append((layer, x1, y1, x2, y2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[:2] == ["END", macro]:
                break
    if size is None:
        sys.exit(f"{path}: no macro {macro} with a size")
    return size, pins


def edge_of(shape, size):
    layer, x1, y1, x2, y2 = shape
    width, height = size
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    edge = min(gaps, key=gaps.get)
    along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
    return edge, layer, along


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--interface", action="append", default=[], metavar="NAME=PATTERN[,PATTERN]",
                        help="an underscore in NAME stands for a space")
    args = parser.parse_args()

    interfaces = []
    for item in args.interface:
        name, patterns = item.split("=", 1)
        interfaces.append((name.replace("_", " "), patterns.split(",")))

    size, pins = read_lef(args.lef, args.macro)
    groups = {}
    for pin, entry in pins.items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        if not entry["shapes"]:
            sys.exit(f"{args.lef}: pin {pin} has no shape")
        match = BIT.match(pin)
        base = match.group(1) if match else pin
        edge, layer, along = edge_of(entry["shapes"][0], size)
        key = (base, entry["direction"], edge, layer)
        group = groups.setdefault(key, {"bits": [], "along": []})
        group["bits"].append(int(match.group(2)) if match else None)
        group["along"].append(along)

    def interface_of(base):
        for name, patterns in interfaces:
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                return name
        return "other"

    order = {name: index for index, (name, _) in enumerate(interfaces)}
    rows = []
    for (base, direction, edge, layer), group in groups.items():
        bits = [bit for bit in group["bits"] if bit is not None]
        ports = f"``{base}[{max(bits)}:{min(bits)}]``" if bits else f"``{base}``"
        if bits and len(bits) == 1:
            ports = f"``{base}[{bits[0]}]``"
        span = f"{min(group['along']):.1f} to {max(group['along']):.1f}"
        if len(group["along"]) == 1:
            span = f"{group['along'][0]:.1f}"
        interface = interface_of(base)
        rows.append((order.get(interface, len(order)), min(group["along"]), interface, ports, direction, edge, layer, span))

    table = [("interface", "ports", "direction", "edge", "layer", "position (um)")]
    table += [row[2:] for row in sorted(rows)]
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, line in enumerate(table):
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)

if __name__ == "__main__":
    main()
