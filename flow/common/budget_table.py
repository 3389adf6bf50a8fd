"""Port budget table of one or more levels, from the constraints that the hand-off writes for each mode."""

import argparse
import csv
import re
import sys

PORT = r"\[get_ports \{([^}]+)\}\]"
NUMBER = r"(-?\d+(?:\.\d*)?)"
DELAY = re.compile(
    rf"^set_(input|output)_delay {NUMBER} -clock \[get_clocks \{{(\w+)\}}\] -(min|max)"
    rf"(?: -add_delay)?(?: -reference_pin \[get_pins \{{([^}}]+)\}}\])? {PORT}$"
)
DRIVER = re.compile(rf"^set_driving_cell -lib_cell (\S+) -pin \{{?(\w+)\}}?.* {PORT}$")
LOAD = re.compile(rf"^set_load -pin_load {NUMBER} {PORT}$")
CLOCK = re.compile(rf"^create_clock -name (\w+) -period {NUMBER} {PORT}$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
COLUMNS = ["level", "mode", "ports", "direction", "clock", "period_ns", "budget_max_ns", "budget_min_ns",
           "driver", "load_pf", "reference_pin", "note"]


def commands(path):
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            yield number, line


def read_level(level, mode, path):
    periods = {}
    ports = {}
    unparsed = []
    for number, line in commands(path):
        command = line.split()[0]
        match = None
        if command in ("set_input_delay", "set_output_delay"):
            match = DELAY.match(line)
            if match:
                direction, value, clock, bound, reference, port = match.groups()
                entry = ports.setdefault(port, {})
                entry["direction"] = direction
                entry["clock"] = clock
                entry["reference"] = reference or ""
                entry[bound] = float(value)
        elif command == "set_driving_cell":
            match = DRIVER.match(line)
            if match:
                cell, pin, port = match.groups()
                entry = ports.setdefault(port, {})
                entry["driver"] = f"{cell}/{pin}"
                entry.setdefault("direction", "input")
        elif command == "set_load":
            match = LOAD.match(line)
            if match:
                value, port = match.groups()
                entry = ports.setdefault(port, {})
                entry["load"] = float(value)
                entry.setdefault("direction", "output")
        elif command == "create_clock":
            match = CLOCK.match(line)
            if match:
                clock, period, port = match.groups()
                periods[clock] = float(period)
                entry = ports.setdefault(port, {})
                entry["note"] = f"source of clock {clock}"
                entry.setdefault("direction", "input")
        else:
            continue
        if not match:
            unparsed.append(f"{path}:{number}: unparsed line: {line}")
    if not any("max" in entry for entry in ports.values()):
        unparsed.append(f"{path}: no port delays")
    return periods, ports, unparsed


def bits_text(name, bits):
    bits = sorted(bits)
    if bits == [None]:
        return name
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"{name}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{name}[{bits[0]}]"
    return ", ".join(f"{name}[{bit}]" for bit in reversed(bits))


def rows(level, mode, periods, ports):
    groups = {}
    for port, entry in ports.items():
        match = BIT.match(port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        clock = entry.get("clock", "")
        key = (name, entry["direction"], clock, entry.get("max"), entry.get("min"),
               entry.get("driver", ""), entry.get("load"), entry.get("reference", ""), entry.get("note", ""))
        groups.setdefault(key, []).append(bit)
    for key in sorted(groups, key=lambda k: (k[1], k[2], k[0])):
        name, direction, clock, high, low, driver, load, reference, note = key
        if high is None and not note:
            note = "no port delay in this mode"
        yield {
            "level": level,
            "mode": mode,
            "ports": bits_text(name, groups[key]),
            "direction": direction,
            "clock": clock,
            "period_ns": f"{periods[clock]:g}" if clock in periods else "",
            "budget_max_ns": "" if high is None else f"{high:g}",
            "budget_min_ns": "" if low is None else f"{low:g}",
            "driver": driver,
            "load_pf": "" if load is None else f"{load:g}",
            "reference_pin": reference,
            "note": note,
        }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", action="append", required=True, metavar="LEVEL:MODE:FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    table = []
    problems = []
    for item in args.sdc:
        level, mode, path = item.split(":", 2)
        periods, ports, unparsed = read_level(level, mode, path)
        problems += unparsed
        if not unparsed:
            table += rows(level, mode, periods, ports)
    if problems:
        print("\n".join(problems[:10]), file=sys.stderr)
        print(f"{len(problems)} problems", file=sys.stderr)
        sys.exit(1)

    with open(args.out, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(table)


if __name__ == "__main__":
    main()
