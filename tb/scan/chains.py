#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
from collections import defaultdict, deque


# LIBERTY
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    time_unit = None
    for path in paths:
        cell = pin = None
        ff = None
        with open_text(path) as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r'time_unit\s*:\s*"?([0-9.]+)\s*(\w+)"?', line)
                if match:
                    unit = float(match.group(1)) * {"ps": 1.0, "ns": 1000.0}[match.group(2)]
                    if time_unit not in (None, unit):
                        raise SystemExit(f"Liberty time units differ in {path}")
                    time_unit = unit
                    continue
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = {"pins": {}, "ff": None}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(1)] = pin
                    ff = None
                    continue
                match = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    ff = {"state": match.group(1), "inverse": match.group(2)}
                    cell["ff"] = ff
                    pin = None
                    continue
                match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if not match:
                    continue
                key, value = match.groups()
                if pin is not None and key in ("direction", "function") and pin[key] is None:
                    pin[key] = value.strip()
                elif ff is not None and key in ("next_state", "clocked_on"):
                    ff[key] = value.strip()
    return cells, time_unit


def evaluate(text, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(text)
        elif token == "!":
            value = not primary()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = value != both()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(text)
    return result


def classify(cells):
    """Scan flops and single-input buffers and inverters, with their inversion."""
    kinds = {}
    for name, cell in cells.items():
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [pin for pin, data in cell["pins"].items()
                   if data["direction"] == "output" and data["function"]]
        ff = cell["ff"]
        if ff and "SI" in inputs and "SE" in inputs and len(outputs) == 1 and "next_state" in ff:
            states = []
            for scan_in in (False, True):
                values = {pin: False for pin in inputs}
                values.update(SE=True, SI=scan_in)
                state = evaluate(ff["next_state"], values)
                output = evaluate(cell["pins"][outputs[0]]["function"],
                                  {ff["state"]: state, ff["inverse"]: not state})
                states.append(output)
            if states[0] == states[1]:
                continue
            kinds[name] = ("flop", "SI", outputs[0], states[1] is False)
        elif not ff and len(inputs) == 1 and len(outputs) == 1:
            function = cell["pins"][outputs[0]]["function"]
            low = evaluate(function, {inputs[0]: False})
            high = evaluate(function, {inputs[0]: True})
            if low != high:
                kinds[name] = ("link", inputs[0], outputs[0], high is False)
    return kinds


# REPORTS
def clean(name):
    return name.replace("\\", "")


def read_report(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                raise SystemExit(f"{path}:{number}: not a 'chain instance' line: {line.rstrip()}")
            chains[int(fields[0])].append(clean(fields[1]))
    return chains


# SDC
def read_sdc(path):
    clocks = {}
    held = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"create_clock\s+(.*)", text):
        options = match.group(1)
        period = re.search(r"-period\s+([0-9.]+)", options)
        port = re.search(r"\[get_ports\s+\{?\s*([\w\[\]]+)\s*\}?\s*\]", options)
        if not period or not port:
            raise SystemExit(f"{path}: cannot read: create_clock {options}")
        clocks[port.group(1)] = float(period.group(1))
    for match in re.finditer(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?\s*([\w\[\]]+)\s*\}?\s*\]", text):
        value, port = match.groups()
        if value not in ("0", "1", "zero", "one"):
            raise SystemExit(f"{path}: cannot read: set_case_analysis {value} {port}")
        held[port] = 1 if value in ("1", "one") else 0
    if not clocks:
        raise SystemExit(f"{path}: no create_clock")
    return clocks, held


# TRACE
class Netlist:
    def __init__(self, flat, hierarchy, top, kinds):
        module = flat["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.kinds = kinds
        self.loads = defaultdict(list)
        self.port_loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) in ("input", "inout"):
                    for bit in bits:
                        if isinstance(bit, int):
                            self.loads[bit].append((name, pin))
        for index, bit in enumerate(self.ports.get("scan_out", {}).get("bits", [])):
            if isinstance(bit, int):
                self.port_loads[bit].append(("scan_out", index))
        self.scan_flops = {name for name, cell in self.cells.items()
                           if kinds.get(cell["type"], ("",))[0] == "flop"}
        self.prefixes = self.instance_prefixes(hierarchy, top)

    @staticmethod
    def instance_prefixes(hierarchy, top):
        """Flattened name prefix of every instance of a design module."""
        prefixes = {"": top}
        pending = [("", top)]
        while pending:
            prefix, module = pending.pop()
            for name, cell in hierarchy["modules"][module]["cells"].items():
                child = cell["type"]
                if child in hierarchy["modules"] and not hierarchy["modules"][child]["attributes"].get("blackbox"):
                    path = prefix + name + "."
                    prefixes[path] = child
                    pending.append((path, child))
        return prefixes

    def owner(self, name):
        prefix = max((p for p in self.prefixes if name.startswith(p)), key=len)
        return prefix, self.prefixes[prefix]

    def next_stage(self, bit):
        """Scan inputs and scan outputs reached from one bit through buffers and inverters."""
        reached = []
        seen = {bit}
        queue = deque([(bit, 0, 0)])
        while queue:
            bit, inversions, cells = queue.popleft()
            for port, index in self.port_loads[bit]:
                reached.append(("port", (port, index), inversions, cells))
            for name, pin in self.loads[bit]:
                kind = self.kinds.get(self.cells[name]["type"])
                if kind is None or pin != kind[1]:
                    continue
                if kind[0] == "flop":
                    reached.append(("flop", name, inversions, cells))
                    continue
                out = self.cells[name]["connections"][kind[2]][0]
                if isinstance(out, int) and out not in seen:
                    seen.add(out)
                    queue.append((out, inversions + kind[3], cells + 1))
        return reached

    def trace(self, chain):
        scan_in = self.ports["scan_in"]["bits"][chain]
        flops = []
        inversions = 0
        self.link_cells = 0
        bit = scan_in
        while True:
            reached = self.next_stage(bit)
            if not reached:
                return flops, inversions, f"ends after {len(flops)} flops without reaching a scan input or scan_out"
            if len(reached) > 1:
                names = ", ".join(str(target) for _, target, _, _ in reached[:4])
                return flops, inversions, f"branches after {len(flops)} flops to {names}"
            kind, target, link_inversions, cells = reached[0]
            inversions += link_inversions
            self.link_cells += cells
            if kind == "port":
                if target != ("scan_out", chain):
                    return flops, inversions, f"ends at {target[0]}[{target[1]}]"
                return flops, inversions, None
            if target in flops:
                return flops, inversions, f"loops back to {target}"
            flops.append(target)
            flop_kind = self.kinds[self.cells[target]["type"]]
            inversions += flop_kind[3]
            bit = self.cells[target]["connections"][flop_kind[2]][0]
            if not isinstance(bit, int):
                return flops, inversions, f"{target} has no scan output net"


def expected_length(netlist, flops, reports, chain):
    """Length from the flow's reports, segment by segment through the levels."""
    segments = []
    for name in flops:
        prefix, module = netlist.owner(name)
        if segments and segments[-1][0] == prefix:
            segments[-1][2].append(clean(name[len(prefix):]))
        else:
            segments.append((prefix, module, [clean(name[len(prefix):])]))
    total = 0
    problems = []
    for prefix, module, names in segments:
        if module not in reports:
            problems.append(f"no report for {module}")
            continue
        # The level's own chain keeps its number; a partition's is found by its flops.
        traced = set(names)
        overlap, listed = max((len(traced & set(members)), number) for number, members in reports[module].items())
        if not prefix:
            listed = chain
            overlap = chain in reports[module]
        if not overlap:
            problems.append(f"the flops of {prefix or module} are on no chain of the {module} report")
            continue
        members = reports[module][listed]
        total += len(members)
        if set(members) != traced:
            missing = len(set(members) - traced)
            extra = len(traced - set(members))
            problems.append(f"{module} report chain {listed}: {missing} listed flops not traced, {extra} traced flops not listed")
    return total, problems


def setup(args):
    cells, time_unit = read_liberty(args.liberty)
    if time_unit is None:
        raise SystemExit("no time_unit in the Liberty files")
    kinds = classify(cells)
    with open(args.flat) as handle:
        flat = json.load(handle)
    with open(args.hierarchy) as handle:
        hierarchy = json.load(handle)
    netlist = Netlist(flat, hierarchy, args.top, kinds)
    reports = {}
    for entry in args.report:
        module, path = entry.split("=", 1)
        reports[module] = read_report(path)
    clocks, held = read_sdc(args.sdc)
    with open(args.design) as handle:
        design = json.load(handle)

    # CLOCKS
    periods = {round(period * time_unit) for period in clocks.values()}
    if len(periods) != 1:
        raise SystemExit(f"shift clocks of different periods: {clocks}")
    period_ps = periods.pop()
    for port in clocks:
        if port not in netlist.ports:
            raise SystemExit(f"clock {port} of {args.sdc} is no port of {args.top}")

    # HELD INPUTS
    resets = [design["reset"]] + (design.get("more_resets") or [])
    for reset in resets:
        held.setdefault(reset["port"], 1 if reset["active"] == "low" else 0)
    for port in ("scan_in", "scan_out"):
        if port not in netlist.ports:
            raise SystemExit(f"{args.top} has no {port} port")
    chain_count = len(netlist.ports["scan_in"]["bits"])
    if len(netlist.ports["scan_out"]["bits"]) != chain_count:
        raise SystemExit("scan_in and scan_out differ in width")

    # CHAINS
    chains = []
    on_chain = set()
    for chain in range(chain_count):
        flops, inversions, problem = netlist.trace(chain)
        on_chain.update(flops)
        report_length, problems = expected_length(netlist, flops, reports, chain)
        if problem:
            problems.insert(0, problem)
        if report_length != len(flops):
            problems.append(f"{len(flops)} flops traced, {report_length} in the report")
        chains.append({"chain": chain, "length": len(flops), "report_length": report_length,
                       "inversions": inversions, "invert": inversions % 2, "link_cells": netlist.link_cells,
                       "problems": problems})
        state = "problems: " + "; ".join(problems) if problems else "traced"
        print(f"chain {chain}: {len(flops)} flops, {netlist.link_cells} buffers and inverters, "
              f"{inversions} inverting stages, report {report_length}; {state}")
    off_chain = len(netlist.scan_flops - on_chain)
    print(f"scan flops: {len(netlist.scan_flops)}, on no chain: {off_chain}")

    # BENCH SETUP
    # The bench expects each chain at its reported length, so that a chain
    # that the trace gets wrong still fails in simulation.
    longest = max(max(chain["length"], chain["report_length"]) for chain in chains)
    lines = [
        f"localparam int CHAINS = {chain_count};",
        f"localparam int PERIOD_PS = {period_ps};",
        f"localparam int CYCLES = {2 * longest + 128};",
        "",
        "function automatic int chain_length(int chain);",
        "  case (chain)",
        *[f"    {c['chain']}: return {c['report_length'] or c['length']};" for c in chains],
        "    default: return 0;",
        "  endcase",
        "endfunction",
        "",
        "function automatic bit chain_invert(int chain);",
        "  case (chain)",
        *[f"    {c['chain']}: return 1'b{c['invert']};" for c in chains],
        "    default: return 1'b0;",
        "  endcase",
        "endfunction",
        "",
        "logic clock = 0;",
        f"logic [{chain_count - 1}:0] scan_in;",
        f"wire [{chain_count - 1}:0] scan_out;",
        "",
        f"{args.top} dut (",
    ]
    connections = []
    for name, port in netlist.ports.items():
        if name in ("scan_in", "scan_out"):
            connections.append(f"  .{name}({name})")
        elif name in clocks:
            connections.append(f"  .{name}(clock)")
        elif port["direction"] == "output":
            connections.append(f"  .{name}()")
        elif port["direction"] == "input":
            width = len(port["bits"])
            value = held.get(name, 0)
            connections.append(f"  .{name}({width}'d{value})" if value == 0 or width == 1
                               else f"  .{name}({{{width}{{1'b1}}}})")
        else:
            raise SystemExit(f"port {name} is {port['direction']}")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(args.bench_setup, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.chains, "w") as handle:
        json.dump({"chains": chains, "scan_flops": len(netlist.scan_flops), "off_chain": off_chain,
                   "period_ps": period_ps, "clocks": sorted(clocks), "held": held}, handle, indent=1)


def judge(args):
    with open(args.chains) as handle:
        traced = json.load(handle)
    results = {}
    for path in args.log:
        seen = set()
        with open(path) as handle:
            for line in handle:
                match = re.match(r"SHIFT chain (\d+) checked (\d+) wrong (\d+) unknown (\d+) first (-?\d+)", line)
                if match:
                    chain, checked, wrong, unknown, first = map(int, match.groups())
                    seen.add(chain)
                    results.setdefault(chain, []).append((path, checked, wrong, unknown, first))
        for chain in range(len(traced["chains"])):
            if chain not in seen:
                results.setdefault(chain, []).append((path, 0, 0, 0, -2))
    failed = 0
    for chain in traced["chains"]:
        number = chain["chain"]
        problems = list(chain["problems"])
        for path, checked, wrong, unknown, first in results.get(number, []):
            run = re.sub(r"^run_|\.log$", "", path.rsplit("/", 1)[-1])
            if first == -2:
                problems.append(f"no result in {path}")
            elif wrong or unknown or checked <= max(chain["length"], chain["report_length"]):
                problems.append(f"run {run}: {wrong} wrong and {unknown} unknown of {checked} bits from cycle {first}")
        polarity = "inverted" if chain["invert"] else "true"
        if problems:
            failed += 1
            print(f"FAIL chain {number}: {chain['length']} flops, report {chain['report_length']}, {polarity}; " + "; ".join(problems))
        else:
            checked = min(r[1] for r in results[number])
            print(f"PASS chain {number}: {chain['length']} flops as reported, {polarity}, {checked} bits out in each of {len(results[number])} runs")
    if traced["off_chain"]:
        failed += 1
        print(f"FAIL {traced['off_chain']} of {traced['scan_flops']} scan flops are on no chain")
    print("SCAN SHIFT " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("setup")
    trace.add_argument("--top", required=True)
    trace.add_argument("--flat", required=True)
    trace.add_argument("--hierarchy", required=True)
    trace.add_argument("--liberty", nargs="+", required=True)
    trace.add_argument("--report", nargs="+", required=True)
    trace.add_argument("--sdc", required=True)
    trace.add_argument("--design", required=True)
    trace.add_argument("--bench-setup", required=True)
    trace.add_argument("--chains", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--log", nargs="+", required=True)
    args = parser.parse_args()
    if args.command == "setup":
        setup(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
