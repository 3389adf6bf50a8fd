#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_MODELS = KIT / "sg13g2_sram/verilog"
BENCH = Path(__file__).resolve().parent / "scan_tb.sv"
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class ChainError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# cell pins and functions from the kit's models
def read_cells(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule", text, re.S):
            name, body = match.groups()
            inputs, outputs = [], []
            for direction, names in re.findall(r"\b(input|output)\b\s*(?:reg\b|wire\b)?\s*(?:\[[^\]]*\])?\s*([^;()]*);",
                                               body):
                for port in names.split(","):
                    port = port.strip()
                    if port:
                        (inputs if direction == "input" else outputs).append(port)
            kind = "other"
            if len(inputs) == 1 and len(outputs) == 1:
                if re.search(r"\bnot\s*\(", body):
                    kind = "inverter"
                elif re.search(r"\bbuf\s*\(", body):
                    kind = "buffer"
            elif {"SCD", "SCE"} <= set(inputs) and "Q" in outputs:
                kind = "scan_flop"
            cells[name] = {"inputs": inputs, "outputs": set(outputs), "kind": kind}
    return cells


# a flat netlist as the router writes it
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_top(expression[1:-1]):
                bits.extend(self.bits(part))
            return bits
        if re.fullmatch(r"\d*'[bB][01xXzZ]+", expression):
            return [f"const:{expression}"]
        name = plain(expression)
        if not expression.startswith("\\") and name in self.widths and self.widths[name] > 0:
            return [f"{name}[{i}]" for i in reversed(range(self.widths[name]))]
        return [name]


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(plain(match.group(1)))
        statements = match.group(3).split(";")
        for statement in statements:
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(" + IDENT + r")\s*$",
                                   statement)
            if declaration:
                kind, msb, lsb, name = declaration.groups()
                name = plain(name)
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
                module.widths[name] = width
                if kind != "wire":
                    module.ports[name] = kind
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                for left, right in zip(module.bits(assign.group(1)), module.bits(assign.group(2))):
                    module.assigns[left] = right
                continue
            instance = re.match(r"(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", statement, re.S)
            if instance:
                cell, name, body = instance.groups()
                pins = {}
                for pin, expression in re.findall(r"\.(" + IDENT + r")\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                    pins[plain(pin)] = module.bits(expression)
                module.instances[plain(name)] = (plain(cell), pins)
            elif statement:
                raise ChainError(f"{path}: statement not understood: {statement[:80]}")
        modules[module.name] = module
    if not modules:
        raise ChainError(f"{path}: no module")
    return modules


class Design:
    def __init__(self, module, cells, partitions):
        self.module = module
        self.cells = cells
        self.partitions = partitions
        self.driver = {}
        for name, kind in module.ports.items():
            if kind == "input":
                for bit in module.bits(name):
                    self.driver[bit] = ("port", bit)
        for name, (cell, pins) in module.instances.items():
            outputs = self.outputs_of(cell)
            for pin in pins:
                for pin_name, net in self.expand(cell, pins, pin).items():
                    if pin_name.split("[")[0] in outputs and not net.startswith("const:"):
                        if net in self.driver:
                            raise ChainError(f"{module.name}: net {net} has two drivers")
                        self.driver[net] = ("cell", name, pin_name)

    def outputs_of(self, cell):
        if cell in self.cells:
            return self.cells[cell]["outputs"]
        if cell in self.partitions:
            partition = self.partitions[cell].module
            return {name for name, kind in partition.ports.items() if kind == "output"}
        raise ChainError(f"{self.module.name}: no model of cell {cell}")

    def expand(self, cell, pins, pin):
        bits = pins[pin]
        width = None
        if cell in self.partitions:
            width = self.partitions[cell].module.widths.get(pin, 0)
        if width:
            if len(bits) != width:
                raise ChainError(f"{self.module.name}: pin {pin} of a {cell} has {len(bits)} bits, not {width}")
            return {f"{pin}[{width - 1 - i}]": bit for i, bit in enumerate(bits)}
        if len(bits) > 1:
            return {f"{pin}[{len(bits) - 1 - i}]": bit for i, bit in enumerate(bits)}
        return {pin: bits[0]} if bits else {}

    def pin_net(self, instance, pin):
        cell, pins = self.module.instances[instance]
        base = pin.split("[")[0]
        if base not in pins:
            raise ChainError(f"{self.module.name}: {instance} has pin {base} open")
        return self.expand(cell, pins, base)[pin]

    # the driver of a net behind buffers and inverters, and whether it arrives inverted
    def source(self, net):
        inverted = False
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"{self.module.name}: loop through net {net}")
            seen.add(net)
            if net in self.module.assigns:
                net = self.module.assigns[net]
                continue
            if net.startswith("const:"):
                return ("const", net[6:]), inverted
            if net not in self.driver:
                raise ChainError(f"{self.module.name}: net {net} has no driver")
            driver = self.driver[net]
            if driver[0] == "cell":
                cell = self.module.instances[driver[1]][0]
                kind = self.cells.get(cell, {}).get("kind")
                if kind in ("buffer", "inverter"):
                    inverted ^= kind == "inverter"
                    net = self.pin_net(driver[1], self.cells[cell]["inputs"][0])
                    continue
            return driver, inverted

    def scan_flops(self):
        return [name for name, (cell, _) in self.module.instances.items()
                if self.cells.get(cell, {}).get("kind") == "scan_flop"]

    # one chain from its scan output back to its scan input
    def trace(self, chain, scan_enable):
        net = f"scan_out[{chain}]"
        if net not in self.module.assigns and net not in self.driver:
            net = self.module.bits("scan_out")[-1 - chain]
        length = 0
        inverted = False
        flops = []
        passed = []
        misrouted = []
        while True:
            driver, flip = self.source(net)
            inverted ^= flip
            if driver[0] == "port":
                if driver[1] != f"scan_in[{chain}]":
                    raise ChainError(f"{self.module.name}: chain {chain} starts at port {driver[1]}")
                break
            if driver[0] == "const":
                raise ChainError(f"{self.module.name}: chain {chain} starts at constant {driver[1]} "
                                 f"after {length} flops")
            _, instance, pin = driver
            cell = self.module.instances[instance][0]
            if cell in self.partitions:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match or int(match.group(1)) != chain:
                    raise ChainError(f"{self.module.name}: chain {chain} leaves partition {instance} at {pin}")
                inner = self.partitions[cell].chains[chain]
                length += inner["length"]
                inverted ^= inner["inverted"]
                passed.append(instance)
                enable, flip = self.source(self.pin_net(instance, "scan_en"))
                if enable != ("port", scan_enable) or flip:
                    misrouted.append(instance)
                net = self.pin_net(instance, f"scan_in[{chain}]")
                continue
            if self.cells.get(cell, {}).get("kind") != "scan_flop" or pin not in ("Q", "Q_N"):
                raise ChainError(f"{self.module.name}: chain {chain} passes {cell} {instance} at pin {pin} "
                                 f"after {length} flops")
            if instance in flops:
                raise ChainError(f"{self.module.name}: chain {chain} passes {instance} twice")
            inverted ^= pin == "Q_N"
            length += 1
            flops.append(instance)
            enable, flip = self.source(self.pin_net(instance, "SCE"))
            if enable != ("port", scan_enable) or flip:
                misrouted.append(instance)
            net = self.pin_net(instance, "SCD")
        flops.reverse()
        passed.reverse()
        return {"chain": chain, "length": length, "inverted": inverted, "own_flops": len(flops),
                "partitions": passed, "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
                "flops": flops, "enable_faults": misrouted}


def analyse(netlist, top, cells, partitions, scan_enable):
    modules = read_netlist(netlist)
    if top not in modules:
        raise ChainError(f"{netlist}: no module {top}")
    design = Design(modules[top], cells, partitions)
    width = design.module.widths.get("scan_out", 0)
    if not width or design.module.widths.get("scan_in", 0) != width:
        raise ChainError(f"{top}: scan_in and scan_out are not buses of one width")
    design.chains = [design.trace(chain, scan_enable) for chain in range(width)]
    on_chain = set()
    for chain in design.chains:
        on_chain.update(chain["flops"])
    design.off_chain = sorted(set(design.scan_flops()) - on_chain)
    return design


def dut_wrapper(design, clocks, reset_ports):
    module = design.module
    lines = ["module scan_dut (", "  input  logic clk,", "  input  logic reset_n,", "  input  logic scan_en,",
             "  input  logic test_mode,", f"  input  logic [{len(design.chains) - 1}:0] scan_in,",
             f"  output logic [{len(design.chains) - 1}:0] scan_out", ");", "", f"  {module.name} u_dut ("]
    connections = []
    for name, kind in module.ports.items():
        if name in clocks:
            value = "clk"
        elif name in reset_ports:
            value = "reset_n"
        elif name in ("scan_en", "test_mode", "scan_in", "scan_out"):
            value = name
        elif kind == "input":
            value = f"{max(module.widths[name], 1)}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule"]
    return "\n".join(lines) + "\n"


def chain_package(design):
    count = len(design.chains)
    lengths = ", ".join(str(chain["length"]) for chain in design.chains)
    inverted = ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in design.chains)
    return (f"package scan_chains_pkg;\n  localparam int CHAINS = {count};\n"
            f"  localparam int LENGTH[CHAINS] = '{{{lengths}}};\n"
            f"  localparam bit INVERTED[CHAINS] = '{{{inverted}}};\nendpackage\n")


def sram_models(netlists):
    names = set()
    for netlist in netlists:
        names.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(netlist).read_text(), re.M))
    files = [SRAM_MODELS / f"{name}.v" for name in sorted(names)]
    if any("_1P_" in name for name in names):
        files.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in name for name in names):
        files.append(SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    return [str(path) for path in files]


def simulate(args, out, netlists, count):
    sources = [str(KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v")] + [str(path) for path in CELL_MODELS]
    sources += sram_models(netlists) + netlists
    sources += [str(out / "scan_chains_pkg.sv"), str(out / "scan_dut.sv"), str(BENCH)]
    command = shlex.split(args.simulator) + ["--zero-delay", "--top", "scan_tb", "--threads", str(args.threads)]
    start = time.monotonic()
    with open(out / "shift.log", "w") as log:
        result = subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    seconds = time.monotonic() - start
    text = (out / "shift.log").read_text()
    reports = re.findall(r"^.*SCAN chain \d+: .*$", text, re.M)
    for line in reports:
        print(line.strip())
    print(f"simulation: exit {result.returncode} in {seconds:.0f} s, log {out / 'shift.log'}")
    if len(reports) != count:
        print(f"simulation: {len(reports)} of {count} chains reported, so the bench did not run to its end")
        return None
    wrong = {int(chain) for chain in re.findall(r"SCAN chain (\d+): .* wrong$", text, re.M)}
    if result.returncode == 0 and (wrong or re.search(r"^SCAN PASS ", text, re.M) is None):
        print("simulation: exit 0 without a pass")
        return None
    if result.returncode != 0 and not wrong:
        print(f"simulation: exit {result.returncode} with every chain right")
        return None
    return wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--clocks", default="clk pclk")
    parser.add_argument("--resets", default="rst_n presetn")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True, help="folder for the chain report, the bench's sources and the log")
    parser.add_argument("--simulator", required=True, help="command that runs the simulator")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    parser.add_argument("--lengths-from", metavar="NETLIST", help="expect the chain lengths traced in another netlist")
    parser.add_argument("--add-length", action="append", default=[], metavar="CHAIN=N",
                        help="expect chain CHAIN to be N flops longer than traced")
    parser.add_argument("--expect-failure", type=int, metavar="CHAIN",
                        help="pass only when the simulation runs to its end and finds this chain alone wrong")
    args = parser.parse_args()

    cells = read_cells(CELL_MODELS + sorted(SRAM_MODELS.glob("RM_IHPSG13_*.v")))
    problems = []
    try:
        partitions = {}
        netlists = []
        for item in args.partition:
            name, path = item.split("=", 1)
            partitions[name] = analyse(path, name, cells, {}, args.scan_enable)
            netlists.append(path)
        netlists.append(args.netlist)
        design = analyse(args.netlist, args.top, cells, partitions, args.scan_enable)
        expected = [chain["length"] for chain in design.chains]
        if args.lengths_from:
            reference = analyse(args.lengths_from, args.top, cells, partitions, args.scan_enable)
            expected = [chain["length"] for chain in reference.chains]
            print(f"expected lengths from {args.lengths_from}: {' '.join(map(str, expected))}")
    except (ChainError, OSError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    levels = list(partitions.items()) + [(args.top, design)]
    for name, level in levels:
        for chain in level.chains:
            own = "" if not chain["partitions"] else f", {chain['own_flops']} of its own"
            passed = "" if not chain["partitions"] else f", through {' '.join(chain['partitions'])}"
            ends = f", from {chain['first']} to {chain['last']}" if chain["flops"] else ""
            print(f"CHAIN {name} {chain['chain']} length {chain['length']}{own}{passed}{ends}"
                  f"{', inverted' if chain['inverted'] else ''}")
            if chain["enable_faults"]:
                problems.append(f"{name} chain {chain['chain']}: {len(chain['enable_faults'])} flops or partitions "
                                f"without {args.scan_enable} on their scan enable, such as {chain['enable_faults'][0]}")
        if level.off_chain:
            problems.append(f"{name}: {len(level.off_chain)} scan flops on no chain, such as {level.off_chain[0]}")
    for problem in problems:
        print(f"trace: {problem}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = {name: [{key: value for key, value in chain.items() if key != "flops"} for chain in level.chains]
              for name, level in levels}
    (out / "chains.json").write_text(json.dumps(report, indent=1) + "\n")

    for item in args.add_length:
        chain, added = (int(value) for value in item.split("="))
        expected[chain] += added
        print(f"expected length of chain {chain} set to {expected[chain]}")
    for chain, length in zip(design.chains, expected):
        chain["length"] = length

    (out / "scan_dut.sv").write_text(dut_wrapper(design, args.clocks.split(), args.resets.split()))
    (out / "scan_chains_pkg.sv").write_text(chain_package(design))

    try:
        wrong = simulate(args, out, netlists, len(design.chains))
    except subprocess.TimeoutExpired:
        print(f"FAIL scan shift: the simulation ran over {args.timeout} s")
        return 1
    if wrong is None:
        print(f"FAIL scan shift of {args.top}")
        return 1
    if args.expect_failure is not None:
        if wrong == {args.expect_failure}:
            print(f"PASS scan shift rejects chain {args.expect_failure} of {args.netlist}")
            return 0
        print(f"FAIL scan shift: expected chain {args.expect_failure} alone to be wrong, found "
              f"{' '.join(map(str, sorted(wrong))) or 'none'}")
        return 1
    if not wrong and not problems:
        print(f"PASS scan shift of {args.top}")
        return 0
    print(f"FAIL scan shift of {args.top}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
