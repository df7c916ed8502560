#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gating_registers import parse_liberty, parse_netlist

INFERRED = re.compile(r"clockgate\$_\d+$")
CLONE = re.compile(r"clockgate\$_\d+_clone\d+$")
SRAM_CELL = "RM_IHPSG13_"
SHARED_TREE = "(clock tree, shared)"
OWN_MODULE = "(own module, repair buffers)"
REGISTER_KINDS = ("own gate", "inferred gate", "enable", "no enable")
WIDTH_BINS = ((1, 1), (2, 2), (3, 3), (4, 4), (5, 5), (6, 6), (7, 7), (8, 8), (9, 15), (16, 31), (32, None))
UNGATED_KINDS = ("enable", "no enable")


def fail(message):
    print(f"FAIL power_record: {message}")
    sys.exit(1)


def read_instances(path):
    columns = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
    power = {}
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = {column: header.index(column) for column in columns}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number} has {len(fields)} fields, the header {len(header)}")
            try:
                value = float(fields[index["total_w"]]) * 1e3
            except ValueError:
                fail(f"{path}:{number} has no number in total_w")
            name = fields[index["instance"]]
            power[name] = value
            cells[name] = fields[index["cell"]]
    if not power:
        fail(f"no instance in {path}")
    return power, cells


def read_register_kinds(path):
    kinds = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in ("register", "kind", "clock_gate", "enable", "hold_level", "duty"):
            if column not in header:
                fail(f"{path} has no column {column}")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            kinds[row["register"]] = row
    return kinds


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        fail(f"no sign-off report {path}")
    report = json.load(open(path))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{path} gives no power_mw")
    own = f"/{report.get('name', '')}/"
    layout = sorted(f"{name} ({digest[:8]})" for name, digest in report.get("inputs", {}).items()
                    if name.endswith("final.def") and own in name)
    return report, layout


def read_groups(path):
    groups = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in ("enable", "hold_level", "registers", "saving_mw"):
            if column not in header:
                fail(f"{path} has no column {column}")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            groups[row["enable"], row["hold_level"]] = (int(row["registers"]), float(row["saving_mw"]))
    return groups


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


class Level:
    def __init__(self, name, folder, netlist, registers, library, clocks, partition):
        self.name = name
        self.folder = folder
        self.report, self.layout = read_report(folder)
        self.power, tsv_cells = read_instances(os.path.join(folder, "power", "instances.tsv"))
        _, ports, self.instances = parse_netlist(netlist)

        # the power run and the netlist must describe one layout
        only_tsv = sorted(set(self.power) - set(self.instances))
        only_netlist = sorted(set(self.instances) - set(self.power))
        if only_tsv or only_netlist:
            example = (only_tsv or only_netlist)[0]
            fail(f"{netlist} and {folder}: {len(only_tsv)} instances only in the power run, "
                 f"{len(only_netlist)} only in the netlist (first {example})")
        for name, (cell, _) in self.instances.items():
            if tsv_cells[name] != cell:
                fail(f"{name} is {cell} in {netlist}, {tsv_cells[name]} in the power run")

        self.library = library
        self.partition = partition
        for name, (cell, _) in self.instances.items():
            if cell not in library and cell != partition and not cell.startswith(SRAM_CELL):
                fail(f"{name} is {cell}, neither a cell of the Liberty, an SRAM nor the partition")

        self.trace_clocks(clocks, ports)
        self.classify_registers(read_register_kinds(registers), registers)
        self.classify_instances()

    def single_input(self, cell):
        library = self.library.get(cell)
        if library is None or len(library["inputs"]) != 1 or len(library["outputs"]) != 1:
            return None
        pin = library["inputs"][0]
        function = (next(iter(library["outputs"].values())) or "").replace(" ", "")
        if function in (pin, f"!{pin}", f"{pin}'", f"!({pin})"):
            return pin, next(iter(library["outputs"]))
        return None

    def trace_clocks(self, clocks, ports):
        loads = defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            library = self.library.get(cell)
            for pin, net in connections.items():
                if library is None or pin not in library["outputs"]:
                    loads[net].append((name, pin))

        # clock cells, each with the nearest gate above it, and the sinks below
        self.tree = {}
        self.nearest_gate = {}
        self.sinks = defaultdict(list)
        pending = []
        for clock in clocks:
            if clock not in ports:
                fail(f"the netlist has no clock port {clock}")
            pending.append((clock, None, None))
        visited = set()
        while pending:
            net, parent, gate = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for name, pin in loads.get(net, []):
                cell, connections = self.instances[name]
                library = self.library.get(cell)
                if library is not None and library["clock_gate"]:
                    if pin != library["clock"]:
                        continue
                    self.tree[name] = parent
                    self.nearest_gate[name] = gate
                    output = next(iter(library["outputs"]))
                    pending.append((connections.get(output), name, name))
                    continue
                through = self.single_input(cell)
                if through is not None:
                    self.tree[name] = parent
                    self.nearest_gate[name] = gate
                    pending.append((connections.get(through[1]), name, gate))
                    continue
                self.sinks[parent].append(name)
                self.nearest_gate.setdefault(name, gate)

    def classify_registers(self, kinds, path):
        self.register_kind = {}
        self.duty = {}
        self.enable = {}
        clocked = {name for sinks in self.sinks.values() for name in sinks
                   if self.library.get(self.instances[name][0], {}).get("sequential")}
        if set(kinds) != clocked:
            extra = sorted(set(kinds) - clocked)
            missing = sorted(clocked - set(kinds))
            fail(f"{path} does not match the netlist: {len(extra)} registers only in the list, "
                 f"{len(missing)} clocked registers not in it (first {(extra or missing)[0]})")
        for name, row in kinds.items():
            gate = self.nearest_gate.get(name)
            if row["kind"] == "gated":
                if gate is None or gate != row["clock_gate"]:
                    fail(f"{path} puts {name} behind {row['clock_gate']}, the netlist behind {gate}")
                kind = "inferred gate" if self.gate_kind(gate) != "own" else "own gate"
            elif row["kind"] == "enable":
                kind = "enable"
            elif row["kind"] == "free":
                kind = "no enable"
            else:
                fail(f"{path} gives {name} the kind {row['kind']}")
            if row["kind"] != "gated" and gate is not None:
                fail(f"{path} leaves {name} ungated, the netlist puts it behind {gate}")
            self.register_kind[name] = kind
            if row["duty"] not in ("-", ""):
                self.duty[name] = float(row["duty"])
            if row["enable"] not in ("-", ""):
                self.enable[name] = (row["enable"], row["hold_level"])

    def gate_kind(self, name):
        if CLONE.search(name):
            return "clone"
        if INFERRED.search(name):
            return "inferred"
        return "own"

    def classify_instances(self):
        self.kind = {}
        for name, (cell, _) in self.instances.items():
            library = self.library.get(cell)
            if name in self.register_kind:
                self.kind[name] = "registers, " + {
                    "own gate": "behind the design's own gates",
                    "inferred gate": "behind inferred gates",
                    "enable": "enable, ungated",
                    "no enable": "no enable"}[self.register_kind[name]]
            elif name in self.tree and library["clock_gate"]:
                self.kind[name] = {"own": "clock tree, the design's own gates", "inferred": "clock tree, inferred gates",
                                   "clone": "clock tree, inferred gate clones"}[self.gate_kind(name)]
            elif name in self.tree:
                self.kind[name] = ("clock tree, buffers behind gates" if self.nearest_gate[name]
                                   else "clock tree, free-running buffers")
            elif cell == self.partition:
                self.kind[name] = "partitions"
            elif cell.startswith(SRAM_CELL):
                self.kind[name] = "SRAMs"
            else:
                self.kind[name] = "other logic"

        # a clock cell belongs to the unit that holds every sink below it
        self.children = defaultdict(list)
        for cell, parent in self.tree.items():
            self.children[parent].append(cell)
        below = {}

        def units_below(cell):
            if cell in below:
                return below[cell]
            found = set()
            for sink in self.sinks.get(cell, []):
                found.add("(partitions)" if self.instances[sink][0] == self.partition else unit_of(sink) or OWN_MODULE)
            for child in self.children.get(cell, []):
                found |= units_below(child)
            below[cell] = found
            return found

        sys.setrecursionlimit(max(10000, 4 * len(self.tree)))
        self.unit = {}
        for name in self.instances:
            unit = unit_of(name)
            if unit is None and name in self.tree:
                found = units_below(name)
                unit = next(iter(found)) if len(found) == 1 and "(partitions)" not in found else SHARED_TREE
            self.unit[name] = unit or OWN_MODULE

        # registers behind each gate
        self.width = defaultdict(int)
        self.behind_power = defaultdict(float)
        for name, kind in self.register_kind.items():
            gate = self.nearest_gate.get(name)
            if gate is not None:
                self.width[gate] += 1
                self.behind_power[gate] += self.power[name]

    def total(self):
        return sum(self.power.values())


CLASS_ORDER = (
    "registers, behind the design's own gates",
    "registers, behind inferred gates",
    "registers, enable, ungated",
    "registers, no enable",
    "clock tree, free-running buffers",
    "clock tree, buffers behind gates",
    "clock tree, the design's own gates",
    "clock tree, inferred gates",
    "clock tree, inferred gate clones",
    "SRAMs",
    "other logic",
    "partitions",
)


def sums(level, key):
    power = defaultdict(float)
    count = defaultdict(int)
    for name, value in level.power.items():
        group = key(name)
        if group is None:
            continue
        power[group] += value
        count[group] += 1
    return power, count


def width_bin(width):
    for low, high in WIDTH_BINS:
        if width >= low and (high is None or width <= high):
            return f"{low}+" if high is None else (f"{low}" if low == high else f"{low}-{high}")
    return "0"


def run_name(level):
    report = level.report
    skipped = report.get("not_run", [])
    scope = "full run" if not skipped else f"{len(skipped)} checks not run"
    layout = "layout " + ", ".join(level.layout) if level.layout else "no layout named"
    return f"{report.get('name', level.name)} ({scope}, verdict {report.get('verdict', '?')}), {layout}"


def figure(report, key):
    value = report["figures"][key]
    return value["value"] if isinstance(value, dict) else value


def aim_of(config):
    if config is None:
        return None
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    for goal in settings.get("goal", []):
        if goal.get("figure") == "power_mw" and "max" in goal:
            return float(goal["max"])
    fail(f"{config} has no power_mw goal")


def estimate_of(path, name):
    if path is None:
        return None, None, None
    text = open(path).read()
    groups = re.search(rf"^{name}: groups (\d+) at width (\d+)$", text, re.M)
    if not groups:
        fail(f"{path} gives no line '{name}: groups N at width W'")
    section = re.search(rf"^== {name}\n(.*?)(?=^== |\Z)", text, re.S | re.M)
    if not section:
        fail(f"{path} has no section {name}")
    match = re.search(r"^predicted ([\d.]+) mW against ([\d.]+) mW now", section.group(1), re.M)
    if not match:
        fail(f"{path} gives no prediction for {name}")
    return float(match.group(1)), int(groups.group(1)), int(groups.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--copies", action="append", type=int, required=True)
    parser.add_argument("--clocks", action="append", required=True)
    parser.add_argument("--eco", action="append", required=True)
    parser.add_argument("--eco-netlist", action="append", required=True)
    parser.add_argument("--eco-registers", action="append", required=True)
    parser.add_argument("--lp", action="append", required=True)
    parser.add_argument("--lp-netlist", action="append", required=True)
    parser.add_argument("--lp-registers", action="append", required=True)
    parser.add_argument("--lp-config", action="append")
    parser.add_argument("--estimate")
    parser.add_argument("--estimate-groups", action="append")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    count = len(args.level)
    for option in ("copies", "clocks", "eco", "eco_netlist", "eco_registers", "lp", "lp_netlist", "lp_registers"):
        if len(getattr(args, option)) != count:
            fail(f"--{option.replace('_', '-')} is given {len(getattr(args, option))} times for {count} levels")
    for option in ("lp_config", "estimate_groups"):
        if getattr(args, option) and len(getattr(args, option)) != count:
            fail(f"--{option.replace('_', '-')} is given {len(getattr(args, option))} times for {count} levels")

    library = parse_liberty(args.liberty)
    if not library:
        fail(f"no cell in {args.liberty}")
    os.makedirs(args.out, exist_ok=True)
    partitions = {name for name, copies in zip(args.level, args.copies) if copies > 1}
    lines = ["Measured workload power of the kit-update ECO levels and the low-power derivative, written by",
             "flow/power_record.py (make low-power-record) from each level's sign-off power run, instance by instance.",
             "Registers are the clocked sequential cells, split by the clock gate above them and by the enable that",
             "flow/gating_registers.py finds. The clock tree is every buffer, inverter and clock gate reached from the",
             "clock ports. SRAMs are the RM_IHPSG13 macros. Other logic is the rest: logic, repair and hold buffers,",
             "ties, spares, fill and antenna cells. A unit is the first part of an instance name. A clock cell with a",
             "flat name goes to the unit that holds all its sinks, or else to the shared tree.",
             ""]
    block = {"eco": 0.0, "lp": 0.0, "estimate": 0.0}
    block_aim = None
    for index, name in enumerate(args.level):
        clocks = args.clocks[index].replace(",", " ").split()
        partition = next((other for other in partitions if other != name), None)
        eco = Level(name, args.eco[index], args.eco_netlist[index], args.eco_registers[index], library, clocks, partition)
        lp = Level(name, args.lp[index], args.lp_netlist[index], args.lp_registers[index], library, clocks, partition)
        estimate, groups, width = estimate_of(args.estimate, name)
        group_file = args.estimate_groups[index] if args.estimate_groups else None
        section(lines, name, eco, lp, args.out, groups, width, group_file)

        # the report's figure holds the level's own cells, or those and its partitions
        aim = aim_of(args.lp_config[index]) if args.lp_config else None
        copies = args.copies[index]
        for key, level in (("eco", eco), ("lp", lp)):
            own = level.total()
            reported = figure(level.report, "power_mw")
            if abs(reported - own) < 0.01:
                counted = "its own cells"
            elif partition and abs(reported - own - block.get(f"{key}_partitions", 0.0)) < 0.01:
                counted = "its own cells and the partitions' own runs"
            else:
                fail(f"{level.folder}: power_mw {reported:.3f} mW is neither the instances' {own:.3f} mW "
                     f"nor that and the partitions'")
            lines.append(f"{'ECO' if key == 'eco' else 'derivative'} sign-off figure {reported:.3f} mW counts {counted}")
            block[key] += copies * own
            if copies > 1:
                block[f"{key}_partitions"] = copies * own
        if estimate is not None:
            block["estimate"] += copies * estimate
        if aim is not None and copies == 1:
            block_aim = aim
        lines.append("")
        row = f"{name}: ECO {eco.total():.3f} mW, derivative {lp.total():.3f} mW, " \
              f"{100 * (eco.total() - lp.total()) / eco.total():.1f}% less"
        if estimate is not None:
            row += f", estimate {estimate:.3f} mW"
        if aim is not None and copies > 1:
            row += f", aim {aim:.1f} mW, {'met' if lp.total() <= aim else 'missed'}"
        lines.append(row)
        lines.append("")

    parts = [f"{copies} x {name}" if copies > 1 else f"{name}'s own cells" for name, copies in zip(args.level, args.copies)]
    lines.append(f"== block ({' and '.join(parts)})")
    row = f"ECO {block['eco']:.3f} mW, derivative {block['lp']:.3f} mW, {100 * (block['eco'] - block['lp']) / block['eco']:.1f}% less"
    if args.estimate:
        row += f", estimate {block['estimate']:.3f} mW"
    if block_aim is not None:
        row += f", aim {block_aim:.1f} mW, {'met' if block['lp'] <= block_aim else 'missed'}"
    lines.append(row)
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")


def section(lines, name, eco, lp, out, groups, width, group_file):
    lines.append(f"== {name}")
    lines.append(f"ECO run: {run_name(eco)}")
    lines.append(f"derivative run: {run_name(lp)}")
    lines.append("")

    # power by class
    lines.append(f"{'class':<44}{'ECO n':>7}{'ECO mW':>10}{'LP n':>7}{'LP mW':>10}{'diff mW':>10}")
    eco_power, eco_count = sums(eco, lambda instance: eco.kind[instance])
    lp_power, lp_count = sums(lp, lambda instance: lp.kind[instance])
    totals = {"registers": [0, 0.0, 0, 0.0], "clock tree": [0, 0.0, 0, 0.0]}
    for group in CLASS_ORDER:
        if not eco_count[group] and not lp_count[group]:
            continue
        lines.append(f"{group:<44}{eco_count[group]:>7}{eco_power[group]:>10.3f}{lp_count[group]:>7}"
                     f"{lp_power[group]:>10.3f}{lp_power[group] - eco_power[group]:>+10.3f}")
        for head, total in totals.items():
            if group.startswith(head):
                total[0] += eco_count[group]
                total[1] += eco_power[group]
                total[2] += lp_count[group]
                total[3] += lp_power[group]
    for head, (eco_n, eco_mw, lp_n, lp_mw) in totals.items():
        lines.append(f"{'all ' + head:<44}{eco_n:>7}{eco_mw:>10.3f}{lp_n:>7}{lp_mw:>10.3f}{lp_mw - eco_mw:>+10.3f}")
    lines.append(f"{'total':<44}{len(eco.power):>7}{eco.total():>10.3f}{len(lp.power):>7}{lp.total():>10.3f}"
                 f"{lp.total() - eco.total():>+10.3f}")
    lines.append("")

    # power by unit
    lines.append(f"{'unit':<32}{'ECO regs':>10}{'clock':>8}{'all mW':>9}{'LP regs':>10}{'clock':>8}{'all mW':>9}{'diff mW':>10}")
    table = {}
    for key, level in (("eco", eco), ("lp", lp)):
        for part, test in (("registers", lambda kind: kind.startswith("registers")),
                           ("clock", lambda kind: kind.startswith("clock tree")),
                           ("all", lambda kind: kind != "partitions")):
            table[key, part], _ = sums(level, lambda instance: level.unit[instance] if test(level.kind[instance]) else None)
    units = {**table["lp", "all"], **table["eco", "all"]}
    for unit in sorted(units, key=lambda unit: (-table["eco", "all"].get(unit, 0.0), unit)):
        values = [table[key, part].get(unit, 0.0) for key in ("eco", "lp") for part in ("registers", "clock", "all")]
        lines.append(f"{unit:<32}{values[0]:>10.3f}{values[1]:>8.3f}{values[2]:>9.3f}{values[3]:>10.3f}{values[4]:>8.3f}"
                     f"{values[5]:>9.3f}{values[5] - values[2]:>+10.3f}")
    lines.append("")

    # each register from its class in the ECO level to its class in the derivative
    lines.append(f"{'register class, ECO -> derivative':<44}{'registers':>10}{'ECO mW':>10}{'LP mW':>10}{'diff mW':>10}")
    moves = defaultdict(lambda: [0, 0.0, 0.0])
    unmatched = 0
    for register, kind in eco.register_kind.items():
        if register not in lp.register_kind:
            unmatched += 1
            continue
        move = moves[(kind, lp.register_kind[register])]
        move[0] += 1
        move[1] += eco.power[register]
        move[2] += lp.power[register]
    for (before, after), (number, eco_mw, lp_mw) in sorted(
            moves.items(), key=lambda item: (REGISTER_KINDS.index(item[0][0]), REGISTER_KINDS.index(item[0][1]))):
        lines.append(f"{before + ' -> ' + after:<44}{number:>10}{eco_mw:>10.3f}{lp_mw:>10.3f}{lp_mw - eco_mw:>+10.3f}")
    if unmatched:
        lines.append(f"{unmatched} ECO registers have no register of the same name in the derivative")
    lines.append("")

    # inferred gates and clones by the registers that each drives
    lines.append("inferred gates and clones by the registers that each drives directly (width)")
    lines.append(f"{'width':<8}{'gates':>7}{'clones':>8}{'registers':>11}{'gates mW':>10}{'registers mW':>14}")
    histogram = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for gate, kind in lp.kind.items():
        if kind not in ("clock tree, inferred gates", "clock tree, inferred gate clones"):
            continue
        row = histogram[width_bin(lp.width[gate])]
        row[0 if kind.endswith("inferred gates") else 1] += 1
        row[2] += lp.width[gate]
        row[3] += lp.power[gate]
        row[4] += lp.behind_power[gate]
    labels = [width_bin(low) for low, _ in WIDTH_BINS]
    for label in ["0"] + labels:
        if label in histogram:
            gates, clones, registers, gate_mw, behind_mw = histogram[label]
            lines.append(f"{label:<8}{gates:>7}{clones:>8}{registers:>11}{gate_mw:>10.3f}{behind_mw:>14.3f}")
    gates, clones, registers, gate_mw, behind_mw = (sum(row[column] for row in histogram.values()) for column in range(5))
    lines.append(f"{'all':<8}{gates:>7}{clones:>8}{registers:>11}{gate_mw:>10.3f}{behind_mw:>14.3f}")
    own = [gate for gate, kind in lp.kind.items() if kind == "clock tree, the design's own gates"]
    nested = sum(1 for gate, kind in lp.kind.items()
                 if kind.startswith("clock tree, inferred") and lp.nearest_gate.get(gate) in own)
    lines.append(f"design's own gates {len(own)}, driving {sum(lp.width[gate] for gate in own)} registers directly; "
                 f"{nested} inferred gates and clones sit behind them")
    lines.append("")

    # the estimate's candidates: enable groups of its width in the ECO netlist
    if width is not None:
        members = defaultdict(list)
        for register, enable in eco.enable.items():
            if eco.register_kind[register] == "enable":
                members[enable].append(register)
        chosen = {enable: group for enable, group in members.items() if len(group) >= width}
        if len(chosen) != groups:
            fail(f"{name}: the ECO netlist has {len(chosen)} enable groups of {width} or more, the estimate {groups}")
        share = {}
        if group_file is not None:
            saving = read_groups(group_file)
            for enable, group in chosen.items():
                if enable not in saving or saving[enable][0] != len(group):
                    fail(f"{group_file} has no group of {len(group)} registers on the enable {'|'.join(enable)}")
                for register in group:
                    share[register] = saving[enable][1] / len(group)
        candidates = {register for group in chosen.values() for register in group}
        lines.append(f"the estimate's {groups} groups of {width} or more ({len(candidates)} registers), by unit, "
                     "and what the derivative made of them")
        lines.append(f"{'unit':<32}{'candidates':>11}{'gated':>7}{'ungated':>9}{'ungated LP mW':>15}{'ECO duty':>10}"
                     f"{'saving, estimate':>18}{'measured':>10}")
        by_unit = defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0])
        for register in sorted(candidates):
            row = by_unit[eco.unit[register]]
            row[0] += 1
            row[5] += share.get(register, 0.0)
            if lp.register_kind.get(register) == "inferred gate":
                row[1] += 1
            else:
                row[2] += 1
                row[3] += lp.power.get(register, 0.0)
                row[4] += eco.duty.get(register, 0.0)
        measured = {unit: table["eco", "all"].get(unit, 0.0) - table["lp", "all"].get(unit, 0.0) for unit in units}

        def estimate_columns(estimated, found):
            return f"{estimated:>18.3f}{found:>10.3f}" if share else ""

        for unit, (number, gated, left, power, duty, estimated) in sorted(
                by_unit.items(), key=lambda item: (-round(item[1][5], 6), -round(item[1][3], 6), item[0])):
            mean = f"{duty / left:.3f}" if left else "-"
            lines.append(f"{unit:<32}{number:>11}{gated:>7}{left:>9}{power:>15.3f}{mean:>10}"
                         f"{estimate_columns(estimated, measured.get(unit, 0.0))}")
        rest = sum(value for unit, value in measured.items() if unit not in by_unit)
        if share:
            lines.append(f"{'other units':<32}{'':>52}{estimate_columns(0.0, rest)}")
        rows = by_unit.values()
        lines.append(f"{'all':<32}{sum(row[0] for row in rows):>11}{sum(row[1] for row in rows):>7}"
                     f"{sum(row[2] for row in rows):>9}{sum(row[3] for row in rows):>15.3f}{'':>10}"
                     f"{estimate_columns(sum(row[5] for row in rows), sum(measured.values()))}")
        extra = [register for register, kind in lp.register_kind.items()
                 if kind == "inferred gate" and register not in candidates]
        lines.append(f"{len(extra)} registers behind inferred gates were not candidates "
                     f"(ECO {sum(eco.power.get(register, 0.0) for register in extra):.3f} mW, "
                     f"derivative {sum(lp.power[register] for register in extra):.3f} mW)")
        if share:
            lines.append("a unit's estimated saving is its registers' share of their groups' saving; the measured saving is")
            lines.append("the unit's ECO power less its derivative power, with the clock cells that feed it alone")
        lines.append("")

    # registers left ungated in the derivative, by unit
    lines.append("registers left ungated in the derivative, by unit")
    lines.append(f"{'unit':<32}{'class':<12}{'registers':>10}{'LP mW':>10}{'mean duty':>11}")
    ungated = defaultdict(lambda: [0, 0.0, 0.0, 0])
    listing = []
    for register, kind in lp.register_kind.items():
        if kind not in UNGATED_KINDS:
            continue
        row = ungated[(lp.unit[register], kind)]
        row[0] += 1
        row[1] += lp.power[register]
        if register in lp.duty:
            row[2] += lp.duty[register]
            row[3] += 1
        listing.append((register, lp.instances[register][0], kind, lp.power[register], lp.duty.get(register)))
    for kind in UNGATED_KINDS:
        rows = sorted(((unit, row) for (unit, row_kind), row in ungated.items() if row_kind == kind),
                      key=lambda item: -item[1][1])
        for unit, (number, power, duty, timed) in rows:
            mean = f"{duty / timed:.3f}" if timed else "-"
            lines.append(f"{unit:<32}{kind:<12}{number:>10}{power:>10.3f}{mean:>11}")
        number = sum(row[0] for _, row in rows)
        power = sum(row[1] for _, row in rows)
        lines.append(f"{'all':<32}{kind:<12}{number:>10}{power:>10.3f}")
    with open(os.path.join(out, f"{name}_ungated_registers.tsv"), "w") as handle:
        handle.write("register\tcell\tclass\tpower_mw\tduty\n")
        for register, cell, kind, power, duty in sorted(listing):
            handle.write(f"{register}\t{cell}\t{kind}\t{power:.5f}\t{'-' if duty is None else f'{duty:.4f}'}\n")
    lines.append("")


if __name__ == "__main__":
    main()
