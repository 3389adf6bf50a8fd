"""Feed points of the partition's supply straps, where the top's TopMetal2 straps cross them."""
import argparse
import re


def strap_pins(def_path):
    straps = {}
    net = None
    origin = None
    shapes = []
    with open(def_path) as handle:
        in_pins = False
        for line in handle:
            if line.startswith("PINS"):
                in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            if not in_pins:
                continue
            start = re.match(r"\s*- (\S+) \+ NET (\S+) \+ SPECIAL", line)
            if start:
                net = start.group(2)
                shapes = straps.setdefault(net, [])
                continue
            if line.lstrip().startswith("- "):
                net = None
                continue
            if net is None:
                continue
            layer = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if layer:
                shapes.append((layer.group(1), *map(int, layer.groups()[1:])))
            fixed = re.match(r"\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if fixed:
                origin = tuple(map(int, fixed.groups()))
                straps[net] = [(layer, x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
                               for layer, x0, y0, x1, y1 in shapes]
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--pitch", type=float, required=True, help="pitch of the top's TopMetal2 straps, um")
    parser.add_argument("--first", action="append", required=True, metavar="NET=Y",
                        help="centre of the net's lowest TopMetal2 strap over the partition, um")
    args = parser.parse_args()

    straps = strap_pins(args.def_path)
    for item in args.first:
        net, first = item.split("=")
        points = []
        for layer, x0, y0, x1, y1 in sorted(straps[net], key=lambda shape: shape[1]):
            x = (x0 + x1) / 2 / args.dbu
            y = float(first)
            while y <= y1 / args.dbu:
                if y >= y0 / args.dbu:
                    points.append(f'["{layer}", {x:.2f}, {y:.2f}]')
                y += args.pitch
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("  " + ", ".join(points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
