#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOPS = re.compile(r"sg13g2_sdf\w+")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTERS = re.compile(r"sg13g2_inv_\w+")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.wires = {}
        self.instances = []


def fail(message):
    print(f"FAIL scan chains: {message}")
    sys.exit(1)


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    try:
        with open(path) as handle:
            tokens = tokens_of(handle.read())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = {}
    position = 0
    count = len(tokens)

    def statement(start):
        end = start
        while end < count and tokens[end] != ";":
            end += 1
        if end == count:
            fail(f"{path}: statement without an end at token {start}")
        return tokens[start:end], end + 1

    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        header, position = statement(position)
        module = Module(net_name(header[1]))
        modules[module.name] = module
        while position < count and tokens[position] != "endmodule":
            words, position = statement(position)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                width = 1
                names = words[1:]
                if names and names[0] == "[":
                    high, low = int(names[1]), int(names[3])
                    width = abs(high - low) + 1
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if keyword == "wire":
                        module.wires[net_name(name)] = width
                    else:
                        module.ports[net_name(name)] = (keyword, width)
            elif keyword == "assign":
                fail(f"{path}: assign statements are not read ({' '.join(words[:6])})")
            else:
                module.instances.append(parse_instance(path, words))
        position += 1
    return modules


def parse_instance(path, words):
    cell, name = words[0], net_name(words[1])
    connections = {}
    index = 2
    if words[index] != "(":
        fail(f"{path}: instance {name} of {cell} is not read")
    index += 1
    while index < len(words) and words[index] != ")":
        if words[index] == ",":
            index += 1
            continue
        if words[index] != "." or words[index + 2] != "(":
            fail(f"{path}: connection of {name} is not read near '{' '.join(words[index:index + 4])}'")
        pin = words[index + 1]
        depth = 1
        index += 3
        expression = []
        while depth:
            word = words[index]
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    break
            expression.append(word)
            index += 1
        connections[pin] = bits_of(path, name, expression)
        index += 1
    return cell, name, connections


def bits_of(path, instance, expression):
    # most significant first, as written
    if not expression:
        return []
    if expression[0] == "{":
        bits = []
        part = []
        for word in expression[1:-1]:
            if word == ",":
                bits.extend(bits_of(path, instance, part))
                part = []
            else:
                part.append(word)
        bits.extend(bits_of(path, instance, part))
        return bits
    if len(expression) == 1:
        word = expression[0]
        if "'" in word:
            return ["const"] * int(word.split("'")[0])
        return [net_name(word)]
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return [f"{net_name(expression[0])}[{expression[2]}]"]
    fail(f"{path}: connection of {instance} is not read: {' '.join(expression)}")


def port_bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


class Level:
    def __init__(self, module, boxes):
        self.module = module
        self.boxes = boxes
        self.loads = {}
        self.ports = {}
        for name, (direction, width) in module.ports.items():
            for bit in port_bits(name, width):
                self.ports[bit] = direction
        for cell, name, connections in module.instances:
            for pin, bits in connections.items():
                if cell in boxes:
                    box = boxes[cell]
                    if pin not in box.module.ports:
                        fail(f"{name} connects {pin}, which {cell} lacks")
                    width = box.module.ports[pin][1]
                    if len(bits) != width:
                        fail(f"{name}.{pin} has {len(bits)} bits, {cell} {width}")
                    names = port_bits(pin, width)
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                for bit_name, net in zip(names, bits):
                    self.loads.setdefault(net, []).append((cell, name, bit_name, connections))

    def successors(self, net, inverted):
        # chain elements reached from a net, through buffers and inverters
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen or net == "const":
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and net.startswith("scan_out"):
                found.append(("port", net, inverted))
            for cell, name, pin, connections in self.loads.get(net, []):
                if SCAN_FLOPS.fullmatch(cell) and pin == "SCD":
                    found.append(("flop", (cell, name, connections), inverted))
                elif cell in self.boxes and pin.startswith("scan_in"):
                    found.append(("box", (cell, name, pin, connections), inverted))
                elif BUFFERS.fullmatch(cell) and pin == "A":
                    pending.append((connections["X"][0], inverted))
                elif INVERTERS.fullmatch(cell) and pin == "A":
                    pending.append((connections["Y"][0], not inverted))
        return found

    def trace(self, start):
        flops = []
        inverted = False
        steps = self.successors(start, False)
        while True:
            if len(steps) != 1:
                where = flops[-1] if flops else start
                fail(f"from {start}: {len(steps)} successors after {len(flops)} flops ({where})")
            kind, what, inverted = steps[0]
            if kind == "port":
                return flops, what, inverted
            if kind == "flop":
                cell, name, connections = what
                flops.append(name)
                if len(flops) > 100000:
                    fail(f"from {start}: no end after 100000 flops")
                if "Q" in connections and connections["Q"] and connections["Q"][0] != "":
                    steps = self.successors(connections["Q"][0], inverted)
                else:
                    steps = self.successors(connections["Q_N"][0], not inverted)
            else:
                cell, name, pin, connections = what
                box = self.boxes[cell]
                box_chain = box.traced.get(pin)
                if box_chain is None:
                    fail(f"{name}.{pin} starts no chain of {cell}")
                box_flops, box_end, box_inverted = box_chain
                flops.extend(f"{name}/{flop}" for flop in box_flops)
                index = box_end[len("scan_out"):]
                width = box.module.ports["scan_out"][1]
                bits = connections["scan_out"]
                out_net = bits[width - 1 - int(index.strip("[]"))] if width > 1 else bits[0]
                steps = self.successors(out_net, inverted != box_inverted)

    def chains(self):
        result = {}
        for bit, direction in self.ports.items():
            if direction == "input" and bit.startswith("scan_in"):
                result[bit] = self.trace(bit)
        return result


def flow_order(path):
    order = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2 or not fields[0].isdigit():
                    fail(f"{path}:{number}: line not read: {line.strip()}")
                order.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--box", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "RECORD"))
    parser.add_argument("--record", help="the flow's chain order, one 'chain flop' a line")
    parser.add_argument("--plusargs", required=True)
    arguments = parser.parse_args()

    boxes = {}
    for name, path, record in arguments.box:
        modules = read_netlist(path)
        if name not in modules:
            fail(f"{path} holds no module {name}")
        box = Level(modules[name], {})
        box.traced = box.chains()
        check_record(name, box.traced, record)
        boxes[name] = box
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        fail(f"{arguments.netlist} holds no module {arguments.top}")
    level = Level(modules[arguments.top], boxes)
    chains = level.chains()
    if arguments.record:
        check_record(arguments.top, chains, arguments.record)

    width = level.module.ports.get("scan_in", ("input", 0))[1]
    if width == 0 or len(chains) != width:
        fail(f"{len(chains)} chains traced, {width} scan inputs")
    plusargs = [f"+chains={width}"]
    for bit, (flops, end, inverted) in sorted(chains.items(), key=lambda item: chain_index(item[0])):
        index = chain_index(bit)
        if end != f"scan_out[{index}]":
            fail(f"{bit} ends at {end}")
        plusargs.append(f"+length{index}={len(flops)}")
        plusargs.append(f"+inverted{index}={int(inverted)}")
        print(f"chain {index}: {len(flops)} flops{', inverted' if inverted else ''}, {flops[0]} to {flops[-1]}")
    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")


def chain_index(bit):
    match = re.fullmatch(r"scan_in\[(\d+)\]", bit)
    return int(match.group(1)) if match else 0


def check_record(name, chains, record):
    # the flow's record of the stitch must list the flops that the netlist chains, in order
    order = flow_order(record)
    own = {chain_index(bit): flops for bit, (flops, end, inverted) in chains.items()
           if flops and "/" not in flops[0]}
    if sorted(order) != sorted(own):
        fail(f"{name}: the flow records chains {sorted(order)}, the netlist holds own chains {sorted(own)}")
    for index, flops in own.items():
        if order[index] != flops:
            first = next((n for n, (a, b) in enumerate(zip(order[index], flops)) if a != b), min(len(flops), len(order[index])))
            fail(f"{name} chain {index}: the netlist and the flow's record part at flop {first} of {len(flops)}")
    print(f"{name}: {len(own)} own chains agree with {record}")


if __name__ == "__main__":
    main()
