#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from itertools import combinations

CONE_DEPTH = 3
CONE_LEAVES = 14
ENABLE_TERMS = 3


def fail(message):
    print(f"FAIL gating_registers: {message}")
    sys.exit(1)


def parse_liberty(path):
    cells = {}
    cell = None
    pin = None
    pin_depth = None
    skip_depth = None
    depth = 0
    for line in open(path):
        text = line.strip()
        opening = depth
        depth += line.count("{") - line.count("}")
        if skip_depth is not None:
            if depth <= skip_depth:
                skip_depth = None
            continue
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
        if match:
            cell = {"inputs": [], "outputs": {}, "sequential": False, "clock_gate": False, "clock": None}
            cells[match.group(1)] = cell
            continue
        if cell is None:
            continue

        # the scan view repeats the pins
        if re.match(r"test_cell\s*\(", text):
            skip_depth = opening
            continue
        match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
        if match:
            pin = match.group(1)
            pin_depth = opening
            continue
        if re.match(r"(ff|latch)\s*\(", text):
            cell["sequential"] = True
        if re.match(r"clock_gating_integrated_cell", text):
            cell["clock_gate"] = True
        if pin is not None and opening == pin_depth + 1:
            if re.match(r'direction\s*:\s*"?input', text):
                cell["inputs"].append(pin)
            elif re.match(r'direction\s*:\s*"?output', text):
                cell["outputs"].setdefault(pin, None)
            elif re.match(r"clock\s*:\s*true", text):
                cell["clock"] = pin
            match = re.match(r'function\s*:\s*"(.*)"', text)
            if match:
                cell["outputs"][pin] = match.group(1)
        if pin is not None and depth <= pin_depth:
            pin = None
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    return parse_or()


def evaluate(node, values, full):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return full if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values, full) & full
    left = evaluate(node[1], values, full)
    right = evaluate(node[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def parse_netlist(path):
    text = open(path).read()
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected one flat module")
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", text, re.M):
        if match.group(2):
            high, low = map(int, re.findall(r"\d+", match.group(2)))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{match.group(3)}[{bit}]")
        else:
            ports.add(match.group(3))
    instances = {}
    body = text[header.end():]
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            net = net.strip()
            if net:
                connections[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (cell, connections)
    return modules[0], ports, instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::\w+::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--out-tree", required=True)
    args = parser.parse_args()

    cells = parse_liberty(args.liberty)
    if not cells:
        fail(f"no cell in {args.liberty}")
    top, ports, instances = parse_netlist(args.netlist)
    activity = read_activity(args.activity)
    for clock in args.clock:
        if clock not in activity:
            fail(f"the activity names no clock '{clock}'")
        if activity[clock][0] <= 0:
            fail(f"the clock '{clock}' does not toggle in the activity")

    drivers = {}
    loads = defaultdict(list)
    for name, (cell, connections) in instances.items():
        library = cells.get(cell)
        for pin, net in connections.items():
            if library is not None and pin in library["outputs"]:
                drivers[net] = (name, pin)
            elif library is not None:
                loads[net].append((name, pin))
    for port in ports:
        drivers.setdefault(port, (None, port))
    macro_pins = defaultdict(list)
    for name, (cell, connections) in instances.items():
        if cell not in cells:
            for pin, net in connections.items():
                macro_pins[net].append((name, pin))

    registers = [name for name, (cell, _) in instances.items()
                 if cell in cells and cells[cell]["sequential"] and not cells[cell]["clock_gate"]]
    if not registers:
        fail(f"no register in {args.netlist}")

    def single_input(cell):
        library = cells.get(cell)
        if library is None or len(library["outputs"]) != 1 or len(library["inputs"]) != 1:
            return None
        function = next(iter(library["outputs"].values())) or ""
        pin = library["inputs"][0]
        if function.replace(" ", "") == pin:
            return (pin, 0)
        if function.replace(" ", "") in (f"!{pin}", f"{pin}'", f"!({pin})"):
            return (pin, 1)
        return None

    def root(net):
        inverted = 0
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            name, _ = drivers[net]
            if name is None:
                break
            cell, connections = instances[name]
            through = single_input(cell)
            if through is None or through[0] not in connections:
                break
            inverted ^= through[1]
            net = connections[through[0]]
        return net, inverted

    def logic_driver(net):
        if net not in drivers or drivers[net][0] is None:
            return None
        name, pin = drivers[net]
        cell, _ = instances[name]
        library = cells[cell]
        if library["sequential"] or library["clock_gate"] or not library["outputs"].get(pin):
            return None
        return name, pin

    def clock_source(net):
        gate = None
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            name, _ = drivers[net]
            if name is None:
                return net, gate
            cell, connections = instances[name]
            if cells[cell]["clock_gate"]:
                gate = gate or name
                net = connections.get(cells[cell]["clock"], "")
                continue
            through = single_input(cell)
            if through is None:
                return None, gate
            net = connections[through[0]]
        return None, gate

    def cone(d_net, q_root, limit):
        nodes = {}
        order = []
        leaves = []

        def visit(net, depth):
            base, _ = root(net)
            if base in nodes:
                return
            driver = logic_driver(base)
            if base == q_root or driver is None or depth >= limit:
                nodes[base] = None
                leaves.append(base)
                return
            name, pin = driver
            cell, connections = instances[name]
            inputs = {}
            for input_pin in cells[cell]["inputs"]:
                if input_pin not in connections:
                    continue
                visit(connections[input_pin], depth + 1)
                inputs[input_pin] = root(connections[input_pin])
            nodes[base] = (name, pin, inputs)
            order.append(base)

        visit(d_net, 0)
        return nodes, order, leaves

    def find_enable(register):
        cell, connections = instances[register]
        d_net = connections.get("D")
        q_net = connections.get("Q")
        if d_net is None or q_net is None:
            return None
        q_root = root(q_net)[0]
        views = []
        for limit in range(1, CONE_DEPTH + 1):
            nodes, order, leaves = cone(d_net, q_root, limit)
            if q_root not in leaves or len(leaves) > CONE_LEAVES:
                continue
            size = 1 << len(leaves)
            full = (1 << size) - 1
            table = {}
            for index, leaf in enumerate(leaves):
                pattern = 0
                for row in range(size):
                    if row >> index & 1:
                        pattern |= 1 << row
                table[leaf] = pattern
            for node in order:
                name, pin, inputs = nodes[node]
                values = {p: (table[base] ^ full if inverted else table[base]) for p, (base, inverted) in inputs.items()}
                function = compile_function(cells[instances[name][0]]["outputs"][pin])
                table[node] = evaluate(function, values, full)
            d_root, d_inverted = root(d_net)
            d_table = table[d_root] ^ full if d_inverted else table[d_root]
            q_index = leaves.index(q_root)
            literals = []
            for node, value in table.items():
                if node == q_root or depends_on(value, q_index, size):
                    continue
                for hold_level, region in ((1, value), (0, value ^ full)):
                    if region and region != full:
                        literals.append((node, hold_level, region))
            fanin = {}
            for node in order:
                reach = {node}
                for base, _ in nodes[node][2].values():
                    reach |= fanin.get(base, {base})
                fanin[node] = reach
            views.append((d_table, table[q_root], q_index, size, full, literals, order, fanin, nodes))

        # a hold with several selects off at once (a priority mux) gets an enable that is their OR
        for terms in range(1, ENABLE_TERMS + 1):
            for d_table, q_table, q_index, size, full, literals, order, fanin, nodes in views:
                differ = d_table ^ q_table
                best = None
                for chosen in combinations(literals, terms):
                    if len({literal[0] for literal in chosen}) < terms:
                        continue
                    region = full
                    for literal in chosen:
                        region &= literal[2]
                    if region == 0 or differ & region:
                        continue
                    count = bin(region).count("1")
                    if best is None or count > best[0]:
                        best = (count, chosen)
                if best is not None:
                    selects = {literal[0] for literal in best[1]}
                    feedback = [nodes[node][0] for node in order
                                if q_root in fanin[node] and selects & fanin[node] and node not in selects]
                    return [(literal[0], literal[1]) for literal in best[1]], feedback
        return None

    def depends_on(value, index, size):
        mask = 0
        for row in range(size):
            if not row >> index & 1:
                mask |= 1 << row
        low = value & mask
        high = (value >> (1 << index)) & mask
        return low != high

    def net_activity(net):
        if net in ports:
            return activity.get(net)
        name, pin = drivers.get(net, (None, None))
        if name is not None:
            return activity.get(f"{name}.{pin}")

        # a partition's output pin has no Liberty direction here
        for name, pin in macro_pins.get(net, []):
            if f"{name}.{pin}" in activity:
                return activity[f"{name}.{pin}"]
        return None

    rows = []
    unclocked = []
    for register in sorted(registers):
        cell, connections = instances[register]
        clock_pin = cells[cell]["clock"] or "CLK"
        clock, gate = clock_source(connections.get(clock_pin, ""))
        if clock not in args.clock:
            unclocked.append(register)
            continue
        found = find_enable(register)
        if gate is not None:
            kind = "gated"
        elif found is not None:
            kind = "enable"
        else:
            kind = "free"
        enable = hold = duty = toggles = "-"
        feedback = []
        if found is not None:
            terms, feedback = found
            held = 1.0
            density = 0.0
            for net, hold_level in terms:
                found_activity = net_activity(net)
                if found_activity is None:
                    fail(f"no activity for the enable {net} of {register}")
                held *= found_activity[1] if hold_level else 1.0 - found_activity[1]
                density += found_activity[0]
            duty = f"{1.0 - held:.6f}"
            toggles = f"{density:.6g}"
            enable = "|".join(net for net, _ in terms)
            hold = "".join(str(hold_level) for _, hold_level in terms)
        rows.append((register, cell, clock, kind, gate or "-", enable, hold, duty, toggles,
                     ",".join(feedback) if feedback else "-"))

    with open(args.out, "w") as out:
        out.write("register\tcell\tclock\tkind\tclock_gate\tenable\thold_level\tduty\tenable_toggles\tfeedback\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    tree = []
    pending = [(clock, clock) for clock in args.clock]
    visited = set()
    while pending:
        clock, net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for name, pin in loads.get(net, []):
            cell, connections = instances[name]
            library = cells[cell]
            if library["sequential"] or library["clock_gate"] and pin != library["clock"]:
                continue
            if library["clock_gate"] or single_input(cell) is not None:
                output = next(iter(library["outputs"]))
                if output in connections:
                    pending.append((clock, connections[output]))
                    tree.append((name, cell, clock, "gate" if library["clock_gate"] else "buffer", connections[output]))
    with open(args.out_tree, "w") as out:
        out.write("instance\tcell\tclock\tkind\tregisters\tgates\tbuffers\tother\n")
        for name, cell, clock, kind, net in tree:
            sinks = defaultdict(int)
            for load, pin in loads.get(net, []):
                library = cells[instances[load][0]]
                if library["sequential"]:
                    sinks["registers"] += 1
                elif library["clock_gate"]:
                    sinks["gates"] += 1
                elif single_input(instances[load][0]) is not None:
                    sinks["buffers"] += 1
                else:
                    sinks["other"] += 1
            sinks["other"] += len(macro_pins.get(net, []))
            out.write(f"{name}\t{cell}\t{clock}\t{kind}\t{sinks['registers']}\t{sinks['gates']}\t{sinks['buffers']}\t{sinks['other']}\n")

    counts = defaultdict(int)
    for row in rows:
        counts[row[3]] += 1
    print(f"registers {len(rows)}: " + ", ".join(f"{kind} {counts[kind]}" for kind in ("gated", "enable", "free"))
          + f"; {len(unclocked)} on no clock named (spares) left out")
    print(f"clock tree {len(tree)} cells")


if __name__ == "__main__":
    main()
