#!/usr/bin/env python3
"""Targets across the partition and the top that sign-off does not judge."""

import argparse
import functools
import hashlib
import json
import os
import re
import sys
import traceback

# targets
UTILIZATION_PCT = 52.0
UTILIZATION_OVER_PCT = 1.0
CHANNEL_MAX_UM = 40.0
IR_LEVEL_PCT = 1.5
IR_TOTAL_PCT = 3.0
RAILS = ["VDD", "VSS"]
INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SECTIONS = ["utilization", "channels", "ir", "clock"]

IR_TEXT = re.compile(r"(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV at (\S.*)")
ROTATED = {"E", "W", "FE", "FW"}

EXIT_MET, EXIT_MISS, EXIT_INPUT = 0, 1, 2

MACROS = "macros"
FILL = "fill and decap cells, left out"


class InputError(Exception):
    pass


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def need(path, what):
    if not path:
        raise InputError(f"no {what} given")
    if not os.path.isfile(path):
        raise InputError(f"{what} {shown(path)} does not exist")
    return path


@functools.lru_cache(maxsize=None)
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# LEF

def read_lef(paths, macros=None, sites=None):
    """Size and class of each macro, and the size of each site, in um."""
    macros = {} if macros is None else macros
    sites = {} if sites is None else sites
    for path in paths:
        name = kind = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if kind == "PROPERTYDEFINITIONS":
                if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    kind = None
                continue
            if words[0] == "PROPERTYDEFINITIONS" and name is None:
                kind = "PROPERTYDEFINITIONS"
            elif words[0] == "MACRO" and len(words) > 1:
                name, kind = words[1], "MACRO"
                macros[name] = {"class": None, "size": None}
            elif words[0] == "SITE" and name is None and len(words) > 1:
                name, kind = words[1], "SITE"
            elif name and words[0] == "CLASS" and kind == "MACRO" and macros[name]["class"] is None:
                macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{shown(path)}:{number}: unreadable SIZE of {name}")
                try:
                    size = (float(words[1]), float(words[3]))
                except ValueError:
                    raise InputError(f"{shown(path)}:{number}: unreadable SIZE of {name}") from None
                if kind == "MACRO":
                    macros[name]["size"] = size
                else:
                    sites[name] = size
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if kind == "MACRO" and (macros[name]["size"] is None or macros[name]["class"] is None):
                    raise InputError(f"{shown(path)}: macro {name} has no SIZE or CLASS")
                name = kind = None
    return macros, sites


def macro_lefs(directory, masters, known):
    """Block LEFs of the named masters that the cell LEF lacks, from one folder."""
    paths = []
    for master in sorted(set(masters) - set(known)):
        path = os.path.join(directory, master + ".lef")
        if not os.path.isfile(path):
            raise InputError(f"no LEF for master {master} (looked for {shown(path)})")
        paths.append(path)
    return paths


# DEF

def read_def(path, keep):
    """Units, rows, the count of each master and the placed components whose master keep() takes; reading stops
    at the end of the components."""
    design = {"dbu": None, "rows": [], "masters": {}, "components": []}
    section = None
    pending = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "ROW":
                design["rows"].append((number, words))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            if pending:
                raise InputError(f"{shown(path)}:{number}: component statement without its ';'")
            break
        pending.extend(words)
        if pending[-1] == ";":
            part = component(path, number, pending)
            design["masters"][part["master"]] = design["masters"].get(part["master"], 0) + 1
            if keep(part["master"]):
                design["components"].append(part)
            pending = []
    else:
        raise InputError(f"{shown(path)}: no complete COMPONENTS section")
    if design["dbu"] is None:
        raise InputError(f"{shown(path)}: no UNITS DISTANCE MICRONS")
    return design


def component(path, number, words):
    if len(words) < 4 or words[0] != "-":
        raise InputError(f"{shown(path)}:{number}: unreadable component: {' '.join(words)}")
    name, master = words[1], words[2]
    for i, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                if words[i + 1] != "(" or words[i + 4] != ")":
                    raise ValueError
                return {"name": name, "master": master,
                        "x": int(words[i + 2]), "y": int(words[i + 3]), "orient": words[i + 5]}
            except (IndexError, ValueError):
                raise InputError(f"{shown(path)}:{number}: unreadable placement of {name}") from None
    raise InputError(f"{shown(path)}:{number}: component {name} is not placed")


def box(part, size, dbu):
    width, height = size
    if part["orient"] in ROTATED:
        width, height = height, width
    x0, y0 = part["x"] / dbu, part["y"] / dbu
    return (x0, y0, x0 + width, y0 + height)


def row_box(path, number, words, sites, dbu):
    # ROW name site x y orient DO nx BY ny STEP sx sy ;
    try:
        site = words[2]
        x, y = int(words[3]), int(words[4])
        orient = words[5]
        if words[6] != "DO" or words[8] != "BY":
            raise ValueError
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = (int(words[11]), int(words[12])) if len(words) > 12 and words[10] == "STEP" else (0, 0)
    except (IndexError, ValueError):
        raise InputError(f"{shown(path)}:{number}: unreadable ROW") from None
    if site not in sites:
        raise InputError(f"{shown(path)}:{number}: site {site} is in no LEF given")
    width, height = sites[site]
    if orient in ROTATED:
        width, height = height, width
    x0, y0 = x / dbu, y / dbu
    return (x0, y0, x0 + (count_x - 1) * step_x / dbu + width, y0 + (count_y - 1) * step_y / dbu + height)


# sign-off reports

def read_signoff(path):
    need(path, "sign-off report")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise InputError(f"{shown(path)}: not readable as JSON ({error})") from None
    if not isinstance(report, dict):
        raise InputError(f"{shown(path)}: not a sign-off report")
    return report


def made_from(report, def_path):
    """Whether the sign-off report lists the measured DEF among its inputs."""
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not def_path or not os.path.isfile(def_path):
        return "layout unknown"
    if sha256(def_path) in inputs.values():
        return f"report of this {os.path.basename(def_path)}"
    return f"report of another {os.path.basename(def_path)}"


def figure(report, path, key):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise InputError(f"{shown(path)}: no figure {key}")
    return float(value)


# report rows

class Report:
    def __init__(self):
        self.tables = []
        self.notes = []
        self.errors = []
        self.misses = []
        self.summary = []

    def table(self, title, header, rows):
        self.tables.append((title, header, rows))

    def judge(self, name, text, met, source):
        verdict = "met" if met else "MISS"
        if not met:
            self.misses.append(name)
        self.summary.append(f"{verdict:4} {name}: {text} [{source}]")
        return verdict


# utilization of the routed partition

def utilization(args, report):
    def_path = need(args.partition_def, "partition DEF")
    cell_lef = need(args.cell_lef, "cell LEF")
    macros, sites = read_lef([cell_lef])
    design = read_def(def_path, lambda master: False)
    dbu = design["dbu"]
    read_lef(macro_lefs(need_dir(args.macro_lef_dir), design["masters"], macros), macros, sites)

    if not design["rows"]:
        raise InputError(f"{shown(def_path)}: no ROW")
    boxes = [row_box(def_path, number, words, sites, dbu) for number, words in design["rows"]]
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # area by LEF class
    groups = {}
    for master, count in design["masters"].items():
        kind = macros[master]["class"]
        if kind.startswith("BLOCK"):
            group = MACROS
        elif kind == "CORE SPACER":
            group = FILL
        elif kind == "CORE ANTENNACELL":
            group = "antenna diodes"
        elif kind == "CORE WELLTAP":
            group = "tap cells"
        else:
            group = "other standard cells"
        width, height = macros[master]["size"]
        cells, area = groups.get(group, (0, 0.0))
        groups[group] = (cells + count, area + count * width * height)
    for group in (MACROS, FILL, "antenna diodes", "tap cells"):
        groups.setdefault(group, (0, 0.0))

    cell_area = sum(area for group, (_, area) in groups.items() if group not in (MACROS, FILL))
    macro_area = groups[MACROS][1]
    percent = round(100.0 * (cell_area + macro_area) / core_area, 9)
    difference = percent - UTILIZATION_PCT
    source = shown(def_path)

    rows = [[group, str(count), f"{area:.1f}", source] for group, (count, area) in sorted(groups.items())]
    rows.append(["core, the rows' bounding box", f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um",
                 f"{core_area:.1f}", source])
    report.table("Partition cells by LEF class", ["group", "cells", "area um2", "source"], rows)

    verdict = report.judge("utilization", f"{percent:.2f} % against {UTILIZATION_PCT:g} % ({difference:+.2f} points)",
                           difference <= UTILIZATION_OVER_PCT, source)
    rows = [["(standard cells + macros) / core", f"{percent:.2f} %",
             f"{UTILIZATION_PCT:g} %, at most {UTILIZATION_OVER_PCT:g} point above", f"{difference:+.2f}", verdict,
             source]]
    report.table("Utilization of the routed partition", ["figure", "value", "target", "difference", "verdict",
                                                         "source"], rows)
    report.notes.append("Utilization counts standard cells and macros over the core, the rows' bounding box. Cells "
                        "of LEF class CORE SPACER (fill and decap cells) are physical only and left out; antenna "
                        "diodes, tie cells and any tap cells count as standard cells.")

    # Read sign-off's own figure last, so that a missing report leaves the measurement in the table.
    signoff = read_signoff(args.partition_signoff)
    signoff_percent = figure(signoff, args.partition_signoff, "utilisation_pct")
    rows.append([f"sign-off utilisation_pct, cross-check ({made_from(signoff, def_path)})", f"{signoff_percent:.2f} %",
                 "-", f"{signoff_percent - UTILIZATION_PCT:+.2f}", "not judged", shown(args.partition_signoff)])


def need_dir(path):
    if not path or not os.path.isdir(path):
        raise InputError(f"macro LEF folder {path} does not exist")
    return path


# channels between neighbouring partitions at the top

def channels(args, report):
    def_path = need(args.top_def, "top DEF")
    partition_lef = need(args.partition_lef, "partition LEF")
    cell_lef = need(args.cell_lef, "cell LEF")
    macros, _ = read_lef([cell_lef])
    blocks, _ = read_lef([partition_lef])
    if len(blocks) != 1:
        raise InputError(f"{shown(partition_lef)}: {len(blocks)} macros, expected the partition alone")
    partition = next(iter(blocks))
    cells = set(macros)
    macros.update(blocks)
    design = read_def(def_path, lambda master: master not in cells)
    dbu = design["dbu"]
    read_lef(macro_lefs(need_dir(args.macro_lef_dir), design["masters"], macros), macros)

    placed = {}
    for part in design["components"]:
        master = macros[part["master"]]
        if master["class"].startswith("BLOCK"):
            placed[part["name"]] = (part["master"], box(part, master["size"], dbu), part["orient"])
    missing = [name for name in args.instances if name not in placed or placed[name][0] != partition]
    if missing:
        raise InputError(f"{shown(def_path)}: no placed {partition} instance {', '.join(missing)}")

    source = shown(def_path)
    rows = []
    for name in args.instances:
        _, (x0, y0, x1, y1), orient = placed[name]
        rows.append([name, f"{x0:.2f}", f"{y0:.2f}", f"{x1:.2f}", f"{y1:.2f}", orient, source])
    report.table(f"Partition boxes ({partition}, size from {shown(partition_lef)})",
                 ["instance", "x0 um", "y0 um", "x1 um", "y1 um", "orientation", "source"], rows)

    pairs = neighbours(args.instances, placed)
    rows = []
    for first, second, side, gap, between in pairs:
        if between:
            shown_between = ", ".join(between[:3]) + (f" and {len(between) - 3} more" if len(between) > 3 else "")
            rows.append([f"{first} | {second}", side, f"{gap:.2f}", "-", f"not a channel: {shown_between} between",
                         source])
            continue
        verdict = report.judge(f"channel {first}|{second}",
                               f"{gap:.2f} um ({side}) against at most {CHANNEL_MAX_UM:g} um",
                               0.0 <= gap <= CHANNEL_MAX_UM, source)
        rows.append([f"{first} | {second}", side, f"{gap:.2f}", f"at most {CHANNEL_MAX_UM:g}", verdict, source])
    report.table("Channels between neighbouring partitions", ["pair", "side", "gap um", "target um", "verdict",
                                                              "source"], rows)
    if all(between for *_, between in pairs):
        raise InputError(f"{shown(def_path)}: no two partitions are neighbours")


def neighbours(names, placed):
    """Each partition's nearest partition to the east and to the north, with the macros in the gap between."""
    found = []
    for name in names:
        x0, y0, x1, y1 = placed[name][1]
        for side in ("east", "north"):
            best = None
            for other in names:
                if other == name:
                    continue
                u0, v0, u1, v1 = placed[other][1]
                if side == "east" and u0 > x0 and min(y1, v1) > max(y0, v0):
                    gap, area = u0 - x1, (x1, max(y0, v0), u0, min(y1, v1))
                elif side == "north" and v0 > y0 and min(x1, u1) > max(x0, u0):
                    gap, area = v0 - y1, (max(x0, u0), y1, min(x1, u1), v0)
                else:
                    continue
                if best is None or gap < best[1]:
                    best = (other, gap, area)
            if best is None:
                continue
            other, gap, area = best
            between = sorted(block for block, (_, b, _) in placed.items() if block not in (name, other)
                             and b[0] < area[2] and b[2] > area[0] and b[1] < area[3] and b[3] > area[1])
            found.append((name, other, side, gap, between))
    return found


# static IR drop per rail

def ir_drops(path, rails):
    report = read_signoff(path)
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise InputError(f"{shown(path)}: no checks.ir")
    status = check.get("status")
    if status not in ("pass", "fail"):
        texts = "; ".join(str(item.get("text")) for item in check.get("items", []) if isinstance(item, dict))
        raise InputError(f"{shown(path)}: checks.ir has status {status!r}, not pass or fail ({texts})")
    drops = {}
    for item in check.get("items", []):
        if not isinstance(item, dict):
            raise InputError(f"{shown(path)}: unreadable checks.ir item {item!r}")
        name, text = item.get("name"), item.get("text")
        match = IR_TEXT.fullmatch(text) if isinstance(text, str) else None
        if not (isinstance(name, str) and name.startswith("drop/")) or not match \
                or item.get("status") not in ("pass", "fail"):
            raise InputError(f"{shown(path)}: unreadable checks.ir item {name!r}: {text!r}")
        rail = name[len("drop/"):]
        if rail in drops:
            raise InputError(f"{shown(path)}: rail {rail} is given twice")
        drops[rail] = {"percent": float(match.group(1)), "millivolts": float(match.group(3)),
                       "where": match.group(4)}
    missing = [rail for rail in rails if rail not in drops]
    if missing:
        raise InputError(f"{shown(path)}: no drop for rail {', '.join(missing)}")
    return report, drops


def ir(args, report):
    levels = [("partition", args.partition_signoff, args.partition_def),
              ("top", args.top_signoff, args.top_def)]
    drops = {}
    layouts = {}
    for level, path, def_path in levels:
        signoff, drops[level] = ir_drops(path, args.rails)
        layouts[level] = made_from(signoff, def_path)

    rows = []
    for rail in args.rails:
        total = 0.0
        for level, path, _ in levels:
            drop = drops[level][rail]
            total += drop["percent"]
            met = drop["percent"] <= IR_LEVEL_PCT
            verdict = report.judge(f"IR drop {rail} {level}",
                                   f"{drop['percent']:.4f} % against at most {IR_LEVEL_PCT:g} %", met, shown(path))
            rows.append([rail, level, f"{drop['percent']:.4f}", f"{drop['millivolts']:.3f}", f"{IR_LEVEL_PCT:g}",
                         verdict, drop["where"], f"{shown(path)} ({layouts[level]})"])
        sources = " + ".join(shown(path) for _, path, _ in levels)
        verdict = report.judge(f"IR drop {rail} sum", f"{total:.4f} % against at most {IR_TOTAL_PCT:g} %",
                               total <= IR_TOTAL_PCT, sources)
        rows.append([rail, "sum", f"{total:.4f}", "-", f"{IR_TOTAL_PCT:g}", verdict, "-", sources])
    report.table("Static IR drop per rail", ["rail", "level", "drop %", "drop mV", "target %", "verdict", "worst at",
                                             "source"], rows)


# clock arrival at the partition boundary

def read_arrivals(path, pins):
    need(path, "clock arrival table")
    table = {"pins": {}, "registers": None}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        where = f"{shown(path)}:{number}"
        if not words:
            continue
        if ended:
            raise InputError(f"{where}: text after 'end'")
        try:
            if words[0] in ("database", "parasitics", "constraints", "mode", "corner", "clock") and len(words) == 2:
                table[words[0]] = words[1]
            elif words[0] == "pin" and len(words) == 4:
                table["pins"][words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "registers" and len(words) == 5:
                table["registers"] = (int(words[1]), float(words[2]), float(words[3]), float(words[4]))
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"{where}: unreadable line: {line.rstrip()}") from None
    if not ended:
        raise InputError(f"{shown(path)}: no 'end' line, the table is cut short")
    for key in ("database", "parasitics", "constraints", "mode", "corner", "clock"):
        if key not in table:
            raise InputError(f"{shown(path)}: no {key} line")
    if table["registers"] is None or table["registers"][0] <= 0:
        raise InputError(f"{shown(path)}: no registers line")
    missing = [pin for pin in pins if pin not in table["pins"]]
    if missing:
        raise InputError(f"{shown(path)}: no arrival at {', '.join(missing)}")
    return table


def clock(args, report):
    pins = [f"{name}/{args.clock_pin}" for name in args.instances]
    top = read_arrivals(args.top_arrivals, pins)
    partition = read_arrivals(args.partition_arrivals, [])
    top_source, partition_source = shown(args.top_arrivals), shown(args.partition_arrivals)
    for key in ("mode", "corner", "clock"):
        if top[key] != partition[key]:
            raise InputError(f"{top_source} and {partition_source} differ in {key}: {top[key]} and {partition[key]}")

    _, top_least, top_mean, top_most = top["registers"]
    count, least, mean, most = partition["registers"]
    middles = {}
    rows = []
    for name, pin in zip(args.instances, pins):
        early, late = top["pins"][pin]
        middle = (early + late) / 2.0
        middles[name] = middle
        rows.append([name, f"{early:.3f}", f"{late:.3f}", f"{middle:.3f}", f"{middle + least:.3f}",
                     f"{middle + mean:.3f}", f"{middle + most:.3f}", f"{middle + mean - top_mean:+.3f}",
                     f"{top_source} + {partition_source}"])
    report.table(f"Clock {top['clock']} at the partition boundary, mode {top['mode']}, corner {top['corner']} (ns)",
                 ["instance", "pin early", "pin late", "pin", "total min", "total mean", "total max",
                  "mean minus top mean", "source"], rows)

    skew = max(middles.values()) - min(middles.values())
    rows = [["skew between the partition pins", f"{skew:.3f}", "-", "-", "-", top_source],
            [f"top registers ({top['registers'][0]})", f"{top_least:.3f}", f"{top_mean:.3f}", f"{top_most:.3f}",
             "-", top_source],
            [f"partition registers from its clock port ({count})", f"{least:.3f}", f"{mean:.3f}", f"{most:.3f}",
             "-", partition_source]]
    for level, path, def_path in (("top", args.top_signoff, args.top_def),
                                  ("partition", args.partition_signoff, args.partition_def)):
        key = f"clock_arrival_{top['clock']}_{top['mode']}_{top['corner']}_ns"
        if path and os.path.isfile(path):
            signoff = read_signoff(path)
            value = signoff.get("figures", {}).get(key)
            if isinstance(value, (int, float)):
                rows.append([f"sign-off {level} mean arrival, cross-check ({made_from(signoff, def_path)})", "-",
                             f"{value:.3f}", "-", "-", shown(path)])
    report.table("Clock arrivals (ns)", ["figure", "min or value", "mean", "max", "target", "source"], rows)
    report.summary.append(f"info clock: pins {min(middles.values()):.3f} to {max(middles.values()):.3f} ns, skew "
                          f"{skew:.3f} ns; partition {least:.3f}/{mean:.3f}/{most:.3f} ns; top registers mean "
                          f"{top_mean:.3f} ns; partition mean total minus top mean "
                          f"{min(middles.values()) + mean - top_mean:+.3f} to "
                          f"{max(middles.values()) + mean - top_mean:+.3f} ns [{top_source}, {partition_source}]")
    report.notes.append("A clock arrival is the midpoint between early and late arrival of the rising edge, derates "
                        "included. The partition's registers are timed from its clock port as its own constraints "
                        "drive that port, not with the slew that the top delivers at the pin, and macros and clock "
                        "gates are left out of the registers at both levels. These figures have no target.")


# output

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_rst(path, report, run, skipped):
    title = "Cross-level targets"
    lines = [title, "=" * len(title), ""]
    lines.append(f"Made by tests/levels/levels_report.py from the files named in each table; sections run: "
                 f"{', '.join(run) or 'none'}; not run: {', '.join(skipped) or 'none'}.")
    lines.append("")
    for title, header, rows in report.tables:
        lines += [title, "-" * len(title), ""] + rst_table(header, rows) + [""]
    if report.errors:
        lines += ["Inputs that could not be read", "-" * 29, ""]
        lines += [f"- {error}" for error in report.errors] + [""]
    if report.notes:
        lines += ["Notes", "-----", ""] + [f"- {note}" for note in report.notes] + [""]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


RUNS = {"utilization": utilization, "channels": channels, "ir": ir, "clock": clock}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-def", help="routed partition DEF")
    parser.add_argument("--top-def", help="routed top DEF")
    parser.add_argument("--cell-lef", help="standard-cell LEF, with its site")
    parser.add_argument("--macro-lef-dir", help="folder of the SRAM LEFs, one MASTER.lef each")
    parser.add_argument("--partition-lef", help="the partition's abstract LEF")
    parser.add_argument("--partition-signoff", help="the partition's sign-off report.json")
    parser.add_argument("--top-signoff", help="the top's sign-off report.json")
    parser.add_argument("--top-arrivals", help="clock arrival table of the top")
    parser.add_argument("--partition-arrivals", help="clock arrival table of the partition")
    parser.add_argument("--instances", nargs="+", default=INSTANCES)
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--rails", nargs="+", default=RAILS)
    parser.add_argument("--only", nargs="+", choices=SECTIONS, default=SECTIONS)
    parser.add_argument("--out", required=True, help="RST table file")
    args = parser.parse_args()

    report = Report()
    run = [name for name in SECTIONS if name in args.only]
    skipped = [name for name in SECTIONS if name not in args.only]
    for name in run:
        try:
            RUNS[name](args, report)
        except (InputError, OSError, UnicodeDecodeError) as error:
            report.errors.append(f"{name}: {error}")

    write_rst(args.out, report, run, skipped)
    for line in report.summary:
        print(line)
    for error in report.errors:
        print(f"ERROR {error}")
    if skipped:
        print(f"not run: {', '.join(skipped)}")
    print(f"table: {shown(args.out)}")
    if report.errors:
        print(f"levels: {len(report.errors)} inputs unreadable, {len(report.misses)} targets missed")
        return EXIT_INPUT
    if report.misses:
        print(f"levels: {len(report.misses)} targets missed: {', '.join(report.misses)}")
        return EXIT_MISS
    print("levels: every target met")
    return EXIT_MET


# A crash exits as an unreadable input would, never with the code of a missed target.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(EXIT_INPUT)
