"""Use of the east-west layers in the top's routing bands, where they cross the edges of the centre column."""
import argparse
import re
import sys


def read_def(path, master):
    partitions = []
    crossings = []
    dbu = None
    die = None
    section = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and len(words) > 2 and words[2] == master:
                place = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
                partitions.append((int(words[place + 2]), int(words[place + 3])))
            elif section == "NETS":
                if words[0] == "-":
                    layer = last = None
                for index, word in enumerate(words):
                    if word in ("ROUTED", "NEW"):
                        layer, last = words[index + 1], None
                    elif layer and word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        x, y = words[index + 1], words[index + 2]
                        if last is None:
                            point = (int(x), int(y))
                        else:
                            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                            if point[1] == last[1] and point[0] != last[0]:
                                crossings.append((layer, min(point[0], last[0]), max(point[0], last[0]), point[1]))
                        last = point
                    elif word == "RECT" or word == "VIRTUAL":
                        last = None
    if dbu is None or die is None:
        sys.exit(f"no units or die area in {path}")
    return dbu, die, partitions, crossings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--master", default="qm_slice")
    parser.add_argument("--lef", required=True, help="the partition's LEF view")
    parser.add_argument("--inset", type=float, default=7.56, help="core inset at the north and south edges, um")
    parser.add_argument("--layers", nargs="+", default=["Metal3", "Metal5"])
    parser.add_argument("--pitch", type=float, default=0.42, help="track pitch of those layers, um")
    parser.add_argument("--limit", type=float, default=0.70)
    args = parser.parse_args()

    size = None
    macro = None
    with open(args.lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro == args.master and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
    if size is None:
        sys.exit(f"no size of {args.master} in {args.lef}")
    dbu, die, partitions, crossings = read_def(args.def_path, args.master)
    if len(partitions) != 4:
        sys.exit(f"{len(partitions)} partitions found, not 4")
    partitions.sort()
    width = round(size[0] * dbu)
    height = round(size[1] * dbu)
    column = (partitions[1][0] + width, partitions[2][0])
    bottom = min(y for _, y in partitions)
    top = max(y for _, y in partitions) + height
    inset = round(args.inset * dbu)
    bands = {"north": (top, die[3] - inset), "south": (die[1] + inset, bottom)}

    status = 0
    for band, (low, high) in bands.items():
        tracks = (high - low) / dbu / args.pitch
        for edge, x in (("west", column[0]), ("east", column[1])):
            for layer in args.layers:
                count = sum(1 for name, x0, x1, y in crossings
                            if name == layer and x0 < x < x1 and low <= y <= high)
                use = count / tracks
                verdict = "ok" if use <= args.limit else "over"
                status |= use > args.limit
                print(f"{band} band {(high - low) / dbu:.2f} um, {edge} edge of the centre column, {layer}: "
                      f"{count} wires on {tracks:.0f} tracks, {100 * use:.1f}% ({verdict})")
    return status


if __name__ == "__main__":
    sys.exit(main())
