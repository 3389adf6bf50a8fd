"""Feed points of the top's supply grid: the ends of its TopMetal2 straps on the east and west edges."""
import argparse
import re


def end_caps(def_path, width_um, dbu):
    caps = {}
    net = None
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
                shapes = []
                continue
            if line.lstrip().startswith("- "):
                net = None
                continue
            if net is None:
                continue
            layer = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if layer:
                shapes.append((layer.group(1), *map(int, layer.groups()[1:])))
                continue
            fixed = re.match(r"\s*\+ FIXED \( (-?\d+) (-?\d+) \) N ;", line)
            if fixed:
                x, y = map(int, fixed.groups())
                caps[net] = [(name, x + x0, y + y0, x + x1, y + y1) for name, x0, y0, x1, y1 in shapes
                             if x1 - x0 <= width_um * dbu]
                net = None
                continue
            if line.strip() != "+ PORT":
                raise SystemExit(f"unparsed line in the pins of {net}: {line.strip()}")
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--cap-width", type=float, default=2.5, help="widest pin shape taken as a strap end, um")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    caps = end_caps(args.def_path, args.cap_width, args.dbu)
    for net in args.nets:
        points = [f'["{layer}", {(x0 + x1) / 2 / args.dbu:.2f}, {(y0 + y1) / 2 / args.dbu:.2f}]'
                  for layer, x0, y0, x1, y1 in sorted(caps.get(net, []), key=lambda cap: (cap[1], cap[2]))]
        if not points:
            raise SystemExit(f"no strap ends found for {net}")
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("  " + ", ".join(points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
