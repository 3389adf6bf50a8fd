#!/usr/bin/env python3
"""Propose qm_slice port budgets from flat timing of the top with its partition instances."""
import argparse
import math
import re
import sys

UNPARSED = 3
NUMBER = r"-?\d+(?:\.\d*)?"
MODES = ("flow", "func", "shift")
ROUND_NS = 0.05


class Unparsed(Exception):
    pass


def unparsed(path, number, line):
    raise Unparsed(f"{path}:{number}: unparsed line: {line.rstrip()}")


def value(text):
    return None if text == "-" else float(text)


# flat timing report
def read_flat(path):
    header = {}
    instances = {}
    ports = []
    section = None
    header_patterns = {
        "mode": r"mode (func|shift)",
        "corner": r"corner (slow|fast)",
        "top_database": r"top_database (\S+)",
        "partition_database": r"partition_database (\S+)",
        "top_parasitics": r"top_parasitics (.+)",
        "partition_parasitics": r"partition_parasitics (.+)",
        "capacitance_scale": rf"capacitance_scale ({NUMBER})",
        "clocks": r"clocks (ideal|propagated)",
        "leaf_cells": r"leaf_cells (\d+)",
        "period_ns": rf"period_ns ({NUMBER})",
    }
    slack = rf"({NUMBER}|-)"
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            match = re.fullmatch(r"section (annotation|summary|instances|ports|table|end)", text)
            if match:
                section = match.group(1)
                continue
            if section is None:
                if text == "flat timing of olot_tm":
                    continue
                for key, pattern in header_patterns.items():
                    match = re.fullmatch(pattern, text)
                    if match:
                        header[key] = match.group(1)
                        break
                else:
                    unparsed(path, number, text)
            elif section == "annotation":
                if not re.fullmatch(r"drivers_\w+_unannotated \d+", text):
                    unparsed(path, number, text)
            elif section == "summary":
                if not re.fullmatch(rf"(setup|hold)_(wns|tns)_ns {NUMBER}", text):
                    unparsed(path, number, text)
            elif section == "instances":
                if text == "instance setup_ns hold_ns clock_mean_ns registers setup_start setup_end":
                    continue
                match = re.fullmatch(rf"(u_\w+) {slack} {slack} ({NUMBER}) (\d+) \S+ \S+", text)
                if not match:
                    unparsed(path, number, text)
                instances[match.group(1)] = float(match.group(4))
            elif section == "ports":
                if text == "instance port direction setup_ns boundary_ns hold_ns":
                    continue
                match = re.fullmatch(rf"(u_\w+) (\w+(?:\[\d+\])?) (input|output|clock) {slack} {slack} {slack}", text)
                if not match:
                    unparsed(path, number, text)
                instance, port, direction, setup, boundary, hold = match.groups()
                if (setup == "-") != (boundary == "-"):
                    unparsed(path, number, text)
                ports.append({"instance": instance, "port": port, "direction": direction,
                              "setup": value(setup), "boundary": value(boundary), "hold": value(hold)})
            elif section == "table":
                if not re.fullmatch(rf"(func|shift) +(slow|fast) +{NUMBER} +{NUMBER}( +u_\w+ {slack}/{slack})+", text):
                    unparsed(path, number, text)
            else:
                unparsed(path, number, text)
    if section != "end":
        raise SystemExit(f"{path}: the report ends before its end section")
    missing = [key for key in header_patterns if key not in header]
    if missing:
        raise SystemExit(f"{path}: header lacks {', '.join(missing)}")
    for port in ports:
        if port["instance"] not in instances:
            raise SystemExit(f"{path}: port {port['port']} of {port['instance']}, which has no instance row")
    return header, instances, ports


# partition constraints
def read_budgets(path):
    variables = {}
    uncertainty = None
    groups = []
    blocks = [{"modes": set(MODES), "taken": set(), "parent": set(MODES), "kind": "top"}]
    label = None
    after_blank = True

    def modes():
        return blocks[-1]["modes"]

    def assign(name, per_mode):
        for mode in modes():
            variables.setdefault(name, {})[mode] = per_mode(mode)

    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text:
                after_blank = True
                continue
            if text.startswith("#"):
                if after_blank:
                    label = text.lstrip("# ").split(",")[0]
                after_blank = False
                continue
            after_blank = False
            kind = blocks[-1]["kind"]

            if kind == "proc":
                if text == "}":
                    blocks.pop()
                elif not re.fullmatch(r"upvar outside outside|"
                                      r"set_(input|output)_delay \{\*\}\$outside -(max \$delay|min 0\.0) \$ports",
                                      text):
                    unparsed(path, number, text)
                continue
            if kind == "environment":
                if text == "}":
                    blocks.pop()
                elif text != "set mode $::env(SIGNOFF_MODE)":
                    unparsed(path, number, text)
                continue

            match = re.fullmatch(r'(\} elseif|if) \{\$mode eq "(\w+)"\} \{', text)
            if match:
                if match.group(2) not in MODES:
                    unparsed(path, number, text)
                if match.group(1) == "if":
                    parent = modes()
                    blocks.append({"modes": parent & {match.group(2)}, "taken": {match.group(2)},
                                   "parent": parent, "kind": "if"})
                elif kind == "if":
                    block = blocks[-1]
                    block["modes"] = (block["parent"] - block["taken"]) & {match.group(2)}
                    block["taken"].add(match.group(2))
                else:
                    unparsed(path, number, text)
                continue
            if text == "} else {":
                if kind != "if":
                    unparsed(path, number, text)
                block = blocks[-1]
                block["modes"] = block["parent"] - block["taken"]
                continue
            if text == "}":
                if kind != "if":
                    unparsed(path, number, text)
                blocks.pop()
                continue
            if text == "if {[info exists ::env(SIGNOFF_MODE)]} {":
                blocks.append({"modes": modes(), "taken": set(), "parent": modes(), "kind": "environment"})
                continue
            if re.fullmatch(r"proc budget_(inputs|outputs) \{ports delay\} \{", text):
                blocks.append({"modes": modes(), "taken": set(), "parent": modes(), "kind": "proc"})
                continue

            match = re.fullmatch(rf"set (\w+) ({NUMBER})", text)
            if match:
                assign(match.group(1), lambda mode, number=float(match.group(2)): number)
                continue
            match = re.fullmatch(rf"set (\w+) \[expr \{{({NUMBER}) \* \$(\w+)\}}\]", text)
            if match:
                name, factor, source = match.group(1), float(match.group(2)), match.group(3)
                if source not in variables or not modes() <= set(variables[source]):
                    raise SystemExit(f"{path}:{number}: {source} is not set in every mode here")
                assign(name, lambda mode: factor * variables[source][mode])
                continue
            if text in ("set mode flow", "source /opt/signoff/sdc.tcl", "set outside [at_mean_arrival clk]",
                        "create_clock -name clk -period $period [get_ports clk]"):
                continue
            match = re.fullmatch(rf"set_clock_uncertainty -(setup|hold) ({NUMBER}) \[get_clocks clk\]", text)
            if match:
                if match.group(1) == "setup":
                    uncertainty = float(match.group(2))
                continue
            if re.fullmatch(rf"set_timing_derate -(early|late) {NUMBER} -(cell|net)_delay", text):
                continue
            if re.fullmatch(r"set_case_analysis [01] \[get_ports \w+\]", text):
                continue
            if re.fullmatch(r"set_driving_cell -lib_cell \w+ -pin \w+ \[all_inputs\]", text):
                continue
            if re.fullmatch(rf"set_load {NUMBER} \[all_outputs\]", text):
                continue
            match = re.fullmatch(r"budget_(inputs|outputs) \[get_ports (\{[^{}]+\}|\w+)\] \$(\w+)", text)
            if match:
                direction = "input" if match.group(1) == "inputs" else "output"
                patterns = match.group(2).strip("{}").split()
                share = match.group(3)
                if share not in variables or label is None:
                    raise SystemExit(f"{path}:{number}: budget without a known share or a section label")
                name = f"{label} {match.group(1)}"
                for group in groups:
                    if group["name"] == name and group["share"] == share:
                        group["patterns"] += patterns
                        break
                else:
                    groups.append({"name": name, "direction": direction, "share": share, "patterns": patterns})
                continue
            unparsed(path, number, text)
    if len(blocks) != 1:
        raise SystemExit(f"{path}: a block is left open")
    if uncertainty is None or "period" not in variables:
        raise SystemExit(f"{path}: no setup uncertainty or period")
    return variables, uncertainty, groups


def matches(pattern, port):
    # A bus pattern such as enq_data[*] matches the bits of the bus, so its brackets are literal.
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, port) is not None


def port_group(groups, port, direction):
    found = [group for group in groups if group["direction"] == direction
             and any(matches(pattern, port) for pattern in group["patterns"])]
    if len(found) != 1:
        raise SystemExit(f"port {port} ({direction}) is in {len(found)} budget groups")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="flat timing report, mode func at the slow corner")
    parser.add_argument("--sdc", required=True, help="the partition's constraints")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    arguments = parser.parse_args()

    try:
        header, instances, ports = read_flat(arguments.flat)
        variables, uncertainty, groups = read_budgets(arguments.sdc)
    except Unparsed as error:
        print(error, file=sys.stderr)
        return UNPARSED

    if header["mode"] != "func" or header["corner"] != "slow":
        raise SystemExit(f"{arguments.flat} is mode {header['mode']} at {header['corner']}, not func at slow")
    period = variables["period"]["func"]
    if abs(float(header["period_ns"]) - period) > 0.001:
        raise SystemExit(f"flat period {header['period_ns']} ns differs from the partition's {period} ns")

    timed = [port for port in ports if port["setup"] is not None]
    if not timed:
        raise SystemExit(f"{arguments.flat} has no timed partition port")
    worst_instance = min(timed, key=lambda port: port["setup"])["instance"]
    mean = instances[worst_instance]

    # time outside each port, and its group's new budget
    # An input's budget is the arrival at the boundary, counted from the mean clock arrival at the instance's
    # registers. An output's is what is left of the period after the required time at its driver.
    found = {group["name"]: [] for group in groups}
    for port in ports:
        if port["instance"] != worst_instance or port["direction"] == "clock":
            continue
        group = port_group(groups, port["port"], port["direction"])
        if port["setup"] is None:
            continue
        if port["direction"] == "input":
            outside = port["boundary"] - mean
        else:
            outside = period + mean - uncertainty - port["boundary"]
        found[group["name"]].append((outside, port["setup"], port["port"]))

    rows = []
    for group in groups:
        before = variables[group["share"]]["func"]
        entries = found[group["name"]]
        name = f"{group['name']} ({group['share']})"
        if not entries:
            rows.append((name, f"{before:.2f}", f"{before:.2f} (no timed path)", "-"))
            continue
        # equal-slack budget
        most_outside = max(outside for outside, slack, port in entries)
        least_total = min(outside + slack for outside, slack, port in entries)
        after = ROUND_NS * math.floor((most_outside + least_total) / 2 / ROUND_NS + 0.5)
        worst = min(entries, key=lambda entry: entry[1])
        rows.append((name, f"{before:.2f}", f"{after:.2f}", f"{worst[1]:.3f} ({worst[2]})"))

    titles = ("Port group (share)", "Budget before (ns)", "Budget after (ns)", "Worst instance flat slack (ns)")
    widths = [max(len(row[column]) for row in rows + [titles]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    with open(arguments.out, "w") as out:
        out.write(f"Port budgets of qm_slice proposed from flat timing of {worst_instance}, the instance with the "
                  f"worst port slack, in mode func at the slow corner (report {arguments.flat}, top database "
                  f"{header['top_database']}, top parasitics {header['top_parasitics']} with wire capacitance at "
                  f"{header['capacitance_scale']} times, clocks "
                  f"{header['clocks']}). Each budget is the time the top uses outside the port plus half of the "
                  f"flat slack, rounded to {ROUND_NS:.2f} ns, against a period of {period:g} ns and a setup "
                  f"uncertainty of {uncertainty:g} ns.\n\n")
        out.write(rule + "\n")
        out.write("  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in rows:
            out.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n")
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
