#!/usr/bin/env python3
"""Hold a placed partition and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

# pin sides of the partition
NORTH = ["enq_*", "del_*", "csr_*"]
SOUTH = ["deq_*", "seg_*", "evt_*", "scan_*", "test_mode", "clk", "rst_n"]

# targets
UTILIZATION_PCT = 52.0
UTILIZATION_GROWTH_PCT = 6.0
HEIGHT_UM = 1195.0
HEIGHT_TOLERANCE = 0.02
PARTITION_AREA_MAX_UM2 = 1560000.0
STRIP_AREA_MAX_UM2 = 10720000.0
STRIP_ASPECT = 4.5
STRIP_ASPECT_TOLERANCE = 0.25
CHANNEL_MAX_UM = 40.0
PARTITIONS = 4
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
ORIENTATIONS = {"N": "R0", "FS": "MX"}
SCAN_FANOUT_MAX = 16


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def read_lef(paths):
    """Size of each macro and cell, and the direction of each of its signal pins."""
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sizes[site] = (float(words[1]), float(words[3]))
                site = None
            elif line.startswith("MACRO"):
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section, body = words[0], []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
            continue
        body.append(line)
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            place = None
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (float(words[i + 2]), float(words[i + 3]), words[i + 5], word)
            design["components"][name] = (words[2], place)
        elif section == "PINS":
            layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
            places = [(float(words[i + 2]), float(words[i + 3])) for i, word in enumerate(words)
                      if word in ("PLACED", "FIXED", "COVER")]
            design["pins"][name] = (layers, places, "SPECIAL" in words)
        elif section == "NETS":
            members = []
            for i, word in enumerate(words):
                if word == "(" and i + 3 < len(words) and words[i + 3] == ")":
                    members.append((words[i + 1], words[i + 2]))
            design["nets"][name] = members


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(place, size, dbu):
    x, y = place[0] / dbu, place[1] / dbu
    return (x, y, x + size[0], y + size[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", help="a build folder holding placed.def")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--settings", default="flow/qm_slice/config.mk")
    parser.add_argument("--lef", action="append", help="default: the platform's and the SRAMs' LEF")
    parser.add_argument("--strip", help="the top's placed DEF, for the strip's outline and channels")
    args = parser.parse_args()
    if not args.def_file:
        if not args.build:
            parser.error("name a build folder or --def")
        args.def_file = os.path.join(args.build, "placed.def")

    for path in [args.def_file, args.settings] + (args.lef or []) + ([args.strip] if args.strip else []):
        if not os.path.exists(path):
            print("FAIL %s is missing\nfloorplan check: 1 failures" % path)
            return 1
    settings = read_settings(args.settings)
    if not args.lef:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        args.lef = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
        args.lef += [os.path.join(srams, name + ".lef") for name in settings.get("SLICE_MACROS", "").split()]
    sizes, lef_pins = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    failures = []
    figures = {}

    def need(condition, text):
        if not condition:
            failures.append(text)

    # settings
    need(settings.get("MAX_ROUTING_LAYER") == "Metal5", "MAX_ROUTING_LAYER is %s, not Metal5" % settings.get("MAX_ROUTING_LAYER"))
    need(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS, "MIN_ROUTING_LAYER %s is no partition layer" % settings.get("MIN_ROUTING_LAYER"))
    need(settings.get("UTILIZATION_TARGET") == "52", "UTILIZATION_TARGET is %s, not 52" % settings.get("UTILIZATION_TARGET"))
    need(settings.get("SCAN_CHAINS") == "4", "SCAN_CHAINS is %s, not 4" % settings.get("SCAN_CHAINS"))
    try:
        halo = [float(v) for v in settings["MACRO_PLACE_HALO"].split()]
        corridor_min = float(settings["CORRIDOR_WIDTH"])
    except (KeyError, ValueError):
        failures.append("MACRO_PLACE_HALO or CORRIDOR_WIDTH is missing")
        halo, corridor_min = [0.0, 0.0], 170.0
    need(corridor_min >= 170.0, "CORRIDOR_WIDTH %.1f is under 170 um" % corridor_min)
    need(min(halo) > 0, "macros have no halo")

    # outline
    die = design["die"]
    die_height = (die[3] - die[1]) / dbu
    figures["height_um"] = die_height
    need(abs(die_height - HEIGHT_UM) <= HEIGHT_UM * HEIGHT_TOLERANCE, "height %.1f um is not about %.0f um" % (die_height, HEIGHT_UM))
    die_width = (die[2] - die[0]) / dbu
    figures["width_um"] = die_width
    need(die_width * die_height <= PARTITION_AREA_MAX_UM2,
         "partition die of %.0f um2 exceeds %.0f um2" % (die_width * die_height, PARTITION_AREA_MAX_UM2))
    rows = design["rows"]
    need(rows, "no rows")
    core = [min(float(r[3]) for r in rows) / dbu, min(float(r[4]) for r in rows) / dbu, 0.0, 0.0]
    for row in rows:
        site = sizes[row[2]]
        core[2] = max(core[2], float(row[3]) / dbu + int(row[7]) * float(row[11]) / dbu)
        core[3] = max(core[3], float(row[4]) / dbu + site[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # cells and macros
    macros, cells = {}, {}
    for name, (master, place) in design["components"].items():
        need(place is not None, "%s is not placed" % name)
        if place is None or master not in sizes:
            need(master in sizes, "no LEF for %s" % master)
            continue
        if fnmatch.fnmatchcase(master, "RM_IHPSG13_*"):
            macros[name] = (master, place)
        elif not re.search(r"_(fill|decap)", master):
            cells[name] = (master, place)
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, _ in cells.values())
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / core_area
    figures["utilization_pct"] = utilization
    need(UTILIZATION_PCT - UTILIZATION_GROWTH_PCT <= utilization <= UTILIZATION_PCT,
         "placed utilization %.1f%% leaves the band %.0f to %.0f%% below the routed target"
         % (utilization, UTILIZATION_PCT - UTILIZATION_GROWTH_PCT, UTILIZATION_PCT))

    # macro orientation and arrangement
    boxes = {}
    for name, (master, place) in macros.items():
        need(place[2] in ORIENTATIONS, "macro %s is turned %s" % (name, place[2]))
        need(place[3] in ("FIXED", "FIRM", "COVER"), "macro %s is not fixed" % name)
        boxes[name] = box_of(place, sizes[master], dbu)
        need(core[0] <= boxes[name][0] and boxes[name][2] <= core[2] and core[1] <= boxes[name][1] and boxes[name][3] <= core[3],
             "macro %s lies outside the core" % name)
    data = sorted((n for n in macros if "1P_512x64" in macros[n][0]), key=lambda n: -boxes[n][1])
    table = [n for n in macros if "2P_256x32" in macros[n][0]]
    link = [n for n in macros if "2P_256x16" in macros[n][0]]
    need(len(data) == 2 and len(table) == 1 and len(link) == 1, "expected two 512x64, one 256x32 and one 256x16 SRAM")
    if len(data) == 2 and table and link:
        upper, lower = data
        need(macros[upper][1][2] == "N", "upper data SRAM %s is not R0" % upper)
        need(macros[lower][1][2] == "FS", "lower data SRAM %s is not MX" % lower)
        need(macros[table[0]][1][2] == "N" and macros[link[0]][1][2] == "N", "flow table and link SRAMs are not R0")
        need(boxes[upper][1] > boxes[lower][3], "no data channel between the data SRAMs")
        need(boxes[lower][1] > boxes[table[0]][3], "flow table SRAM is not under the data SRAMs")
        need(boxes[table[0]][1] > boxes[link[0]][3], "link SRAM is not under the flow table SRAM")
    for a in boxes:
        for b in boxes:
            if a < b:
                need(not overlaps(boxes[a], boxes[b]), "macros %s and %s overlap" % (a, b))

    # keep-outs and corridors
    halos = {n: (b[0] - halo[0], b[1] - halo[1], b[2] + halo[0], b[3] + halo[1]) for n, b in boxes.items()}
    intruders = 0
    for name, (master, place) in cells.items():
        box = box_of(place, sizes[master], dbu)
        if any(overlaps(box, h) for h in halos.values()):
            intruders += 1
    need(intruders == 0, "%d cells lie inside macro halos" % intruders)
    for name, box in boxes.items():
        spans = sorted((h[0], h[2]) for h in halos.values() if h[1] < box[3] and box[1] < h[3])
        free, edge = 0.0, core[0]
        for low, high in spans:
            free = max(free, low - edge)
            edge = max(edge, high)
        free = max(free, core[2] - edge)
        figures.setdefault("corridor_um", free)
        figures["corridor_um"] = min(figures["corridor_um"], free)
        need(free >= corridor_min, "widest corridor beside %s is %.1f um" % (name, free))

    # pins
    die_top = die[3]
    for name, (layers, places, special) in design["pins"].items():
        if special:
            need(layers and all(layer == SUPPLY_LAYER for layer in layers), "supply pin %s is not on %s" % (name, SUPPLY_LAYER))
            continue
        need(layers and all(layer in SIGNAL_LAYERS for layer in layers), "pin %s is on %s" % (name, layers))
        if not places:
            failures.append("pin %s is not placed" % name)
            continue
        y = places[0][1]
        side = "north" if y >= die_top - 1000 else "south" if y <= die[1] + 1000 else "side"
        base = name.split("[")[0]
        if matches(base, NORTH):
            need(side == "north", "pin %s is on the %s edge, not north" % (name, side))
        elif matches(base, SOUTH):
            need(side == "south", "pin %s is on the %s edge, not south" % (name, side))
        else:
            failures.append("pin %s has no side in the plan" % name)

    # scan
    twins = dict(pair.split(":") for pair in settings.get("SCAN_FLOP_MAP", "").split())
    plain = [n for n, (m, _) in design["components"].items() if m in twins]
    need(not plain, "%d flops have no scan twin, such as %s" % (len(plain), plain[:1]))
    scan_flops = {n for n, (m, _) in design["components"].items() if m in twins.values()}
    need(scan_flops, "no scan flops")
    drivers, loads = {}, defaultdict(list)
    for net, members in design["nets"].items():
        for inst, pin in members:
            master = design["components"].get(inst, ("", None))[0]
            if lef_pins.get(master, {}).get(pin) == "OUTPUT":
                drivers[(inst, pin)] = net
            else:
                loads[net].append((inst, pin))
    port_net = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                port_net[pin] = net

    def through(net, seen):
        """Loads of a net, followed through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append((inst, pin))
                continue
            master = design["components"][inst][0]
            pins = lef_pins.get(master, {})
            outputs = [p for p, d in pins.items() if d == "OUTPUT"]
            if inst not in scan_flops and len(pins) == 2 and len(outputs) == 1 and inst not in seen:
                seen.add(inst)
                found += through(drivers.get((inst, outputs[0])), seen)
            else:
                found.append((inst, pin))
        return found

    driver_of = {net: key for key, net in drivers.items()}

    def from_port(inst, pin):
        """Whether a pin is driven by a port, through buffers and inverters."""
        net = next((n for n, members in design["nets"].items() if (inst, pin) in members), None)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if any(member[0] == "PIN" for member in design["nets"][net]):
                return True
            driver = driver_of.get(net)
            if driver is None:
                return False
            pins = lef_pins.get(design["components"][driver[0]][0], {})
            inputs = [p for p, d in pins.items() if d == "INPUT"]
            if len(pins) != 2 or len(inputs) != 1:
                return False
            net = next((n for n, members in design["nets"].items() if (driver[0], inputs[0]) in members), None)
        return False

    chains = int(settings.get("SCAN_CHAINS", "0") or 0)
    sync = settings.get("SCAN_SYNC_FIRST_STAGE", "*stage1*")
    stitched, lengths = set(), []
    for chain in range(chains):
        net = port_net.get("scan_in[%d]" % chain)
        length, tail = 0, None
        while net is not None:
            ends = [l for l in through(net, set()) if l[0] == "PIN" or l[1] == "SCD"]
            nexts = [l for l in ends if l[1] == "SCD"]
            if not nexts:
                break
            need(len(nexts) == 1, "chain %d forks after %s" % (chain, tail))
            tail = nexts[0][0]
            if tail in stitched:
                failures.append("chain %d runs into %s twice" % (chain, tail))
                break
            stitched.add(tail)
            length += 1
            net = drivers.get((tail, "Q"))
        lengths.append(length)
        reached = net is not None and ("PIN", "scan_out[%d]" % chain) in through(net, set())
        need(reached, "chain %d does not reach scan_out[%d]" % (chain, chain))
        need(tail is None or not any(fnmatch.fnmatchcase(tail.replace("\\", ""), p) for p in sync.split()),
             "chain %d ends on the synchronizer stage %s" % (chain, tail))
        need(tail is None or not from_port(tail, "RESET_B"), "chain %d ends on %s, whose reset comes from a port" % (chain, tail))
    figures["chains"] = lengths
    need(len(stitched) == len(scan_flops), "%d of %d scan flops are in no chain" % (len(scan_flops) - len(stitched), len(scan_flops)))
    if lengths and min(lengths) > 0:
        need(max(lengths) - min(lengths) <= max(2, max(lengths) // 50), "chains are unbalanced: %s" % lengths)

    # scan enable tree
    sce_nets = {net for net, members in loads.items() for inst, pin in members if pin == "SCE" and inst in scan_flops}
    widest = max((len(loads[n]) for n in sce_nets), default=0)
    figures["scan_enable_nets"] = len(sce_nets)
    need(widest <= SCAN_FANOUT_MAX, "scan enable net with %d loads is not buffered" % widest)

    # strip
    if args.strip:
        strip = read_def(args.strip)
        strip_dbu = strip["dbu"]
        box = strip["die"]
        width, height = (box[2] - box[0]) / strip_dbu, (box[3] - box[1]) / strip_dbu
        figures["strip_um"] = "%.1f x %.1f" % (width, height)
        figures["strip_aspect"] = width / height
        need(abs(width / height - STRIP_ASPECT) <= STRIP_ASPECT_TOLERANCE,
             "strip aspect %.2f:1 is not about %.1f:1" % (width / height, STRIP_ASPECT))
        need(width * height <= STRIP_AREA_MAX_UM2, "strip die of %.0f um2 exceeds %.0f um2" % (width * height, STRIP_AREA_MAX_UM2))
        slices = []
        for name, (master, place) in strip["components"].items():
            if master == design.get("name", "qm_slice") and place is not None:
                x, y = place[0] / strip_dbu, place[1] / strip_dbu
                slices.append((x, y, x + die_width, y + die_height))
        need(len(slices) == PARTITIONS, "%d placed partitions in the strip, not %d" % (len(slices), PARTITIONS))
        slices.sort()
        channels = [b[0] - a[2] for a, b in zip(slices, slices[1:])]
        # the widest gap is the centre column
        if len(channels) >= 2:
            channels.remove(max(channels))
            figures["channels_um"] = ["%.1f" % c for c in channels]
            for channel in channels:
                need(0 <= channel <= CHANNEL_MAX_UM, "channel of %.1f um between partitions, at most %.0f um" % (channel, CHANNEL_MAX_UM))

    for name, value in figures.items():
        print("%s %s" % (name, "%.1f" % value if isinstance(value, float) else value))
    for failure in failures:
        print("FAIL " + failure)
    print("floorplan check: %s" % ("%d failures" % len(failures) if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
