#!/usr/bin/env python3
"""Run the kit's DRC deck on small windows of a GDS around each marker of an earlier DRC run."""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

UNREADABLE = 2
PAIR = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")
KINDS = ("edge-pair", "polygon", "box", "edge")


class Unreadable(Exception):
    pass


def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{path}: {error}")
    markers = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip().strip("'")
        values = [value.text or "" for value in item.iter("value")]
        if not category or not values:
            raise Unreadable(f"{path}: an item without a category or a value")
        for value in values:
            kind = value.split(":", 1)[0].strip()
            points = PAIR.findall(value)
            if kind not in KINDS or not points:
                raise Unreadable(f"{path}: unparsed marker value: {value.strip()}")
            xs = [float(x) for x, y in points]
            ys = [float(y) for x, y in points]
            markers.append((category, min(xs), min(ys), max(xs), max(ys)))
    return markers


def clusters(markers, reach):
    groups = []
    for marker in sorted(markers, key=lambda entry: (entry[1], entry[2])):
        for group in groups:
            if (marker[1] - group["box"][2] <= reach and group["box"][0] - marker[3] <= reach
                    and marker[2] - group["box"][3] <= reach and group["box"][1] - marker[4] <= reach):
                group["markers"].append(marker)
                box = group["box"]
                group["box"] = (min(box[0], marker[1]), min(box[1], marker[2]),
                                max(box[2], marker[3]), max(box[3], marker[4]))
                break
        else:
            groups.append({"markers": [marker], "box": marker[1:]})
    return groups


def write_window(layout, top, box, path):
    window = box.to_itype(layout.dbu)
    out = db.Layout()
    out.dbu = layout.dbu
    cell = out.create_cell("window")
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)
        if region.count():
            cell.shapes(out.layer(layout.get_info(index))).insert(region)
    out.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--markers", required=True, nargs="+", help="marker databases of the earlier run")
    parser.add_argument("--deck", required=True, nargs="+", help="decks, each run on every window")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=10.0, help="window margin around a marker, um")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    try:
        markers = []
        for path in arguments.markers:
            markers += read_markers(path)
    except Unreadable as error:
        print(f"ERROR {error}")
        return UNREADABLE
    for path in [arguments.gds] + arguments.deck:
        if not os.path.isfile(path):
            print(f"ERROR missing {path}")
            return UNREADABLE

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    remaining = 0
    groups = clusters(markers, 2.0)
    print(f"{len(markers)} markers in {len(groups)} windows of {arguments.gds}")
    for number, group in enumerate(groups):
        x0, y0, x1, y1 = group["box"]
        window = db.DBox(x0 - arguments.margin, y0 - arguments.margin, x1 + arguments.margin, y1 + arguments.margin)
        gds = os.path.join(arguments.out, f"window_{number}.gds")
        write_window(layout, top, window, gds)
        found = []
        for deck in arguments.deck:
            name = os.path.splitext(os.path.basename(deck))[0]
            report = os.path.join(arguments.out, f"window_{number}_{name}.lyrdb")
            if os.path.exists(report):
                os.remove(report)
            # the deck finds its rule files beside itself
            run = subprocess.run(["klayout", "-b", "-r", os.path.basename(deck), "-rd", f"input={gds}",
                                  "-rd", "topcell=window", "-rd", f"report={report}", "-rd", "run_mode=flat",
                                  "-rd", f"threads={arguments.threads}", "-rd", "no_feol=true"],
                                 cwd=os.path.dirname(deck), capture_output=True, text=True)
            if run.returncode != 0 or not os.path.isfile(report):
                print(f"ERROR window {number}: {name} ended with {run.returncode} and no report")
                return UNREADABLE
            try:
                found += read_markers(report)
            except Unreadable as error:
                print(f"ERROR {error}")
                return UNREADABLE

        # a marker on the window's edge comes from the cut
        inner = window.enlarged(-0.5, -0.5)
        found = [entry for entry in found
                 if inner.contains(db.DPoint(entry[1], entry[2])) and inner.contains(db.DPoint(entry[3], entry[4]))]
        categories = sorted({marker[0] for marker in group["markers"]})
        again = [entry for entry in found if entry[0] in categories
                 and entry[1] <= x1 + 0.5 and entry[3] >= x0 - 0.5 and entry[2] <= y1 + 0.5 and entry[4] >= y0 - 0.5]
        state = "REMAINS" if again else "gone"
        remaining += bool(again)
        print(f"window {number} at ({x0:.3f}, {y0:.3f}): {', '.join(categories)} {state}; "
              f"{len(found)} markers inside the window")
    print(f"{remaining} of {len(groups)} windows keep their markers")
    return 1 if remaining else 0


if __name__ == "__main__":
    sys.exit(main())
