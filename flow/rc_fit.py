#!/usr/bin/env python3
"""usage: rc_fit.py TECH_LEF OUTPUT LEVEL DEF SPEF [LEVEL DEF SPEF ...]

SPEF is the nominal extraction of the routed layout DEF.
"""

import re
import sys

import numpy


def read_lef(path):
    routing = []
    cut_ohms = {}
    via_cuts = {}
    layer = via = None
    layer_type = None
    via_layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
            layer_type = None
        elif keyword == "TYPE" and layer:
            layer_type = words[1]
            if layer_type == "ROUTING":
                routing.append(layer)
        elif keyword == "RESISTANCE" and layer and layer_type == "CUT" and via is None:
            cut_ohms[layer] = float(words[1])
        elif keyword == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif keyword == "VIA" and len(words) >= 2:
            via = words[1]
            layer = None
            via_cuts[via] = [None, 0]
        elif via and keyword == "LAYER":
            via_layer = words[1]
        elif via and keyword == "RECT" and via_layer in cut_ohms:
            via_cuts[via] = [via_layer, via_cuts[via][1] + 1]
        elif via and keyword == "END" and len(words) == 2 and words[1] == via:
            via = via_layer = None
    return routing, cut_ohms, via_cuts


def statements(lines):
    text = ""
    for line in lines:
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.split()
            text = ""


def read_def(path, routing, cut_ohms, via_cuts):
    """Returns {net: (use, nondefault, {layer: um}, via ohms)}."""
    vias = dict(via_cuts)
    nets = {}
    with open(path) as handle:
        lines = iter(handle)
        units = 1000.0
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("VIAS "):
                for words in statements(lines):
                    if words[0] == "END":
                        break
                    if "LAYERS" not in words:
                        continue
                    cut = words[words.index("LAYERS") + 2]
                    rows, columns = 1, 1
                    if "ROWCOL" in words:
                        rows, columns = words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3]
                    vias[words[1]] = [cut, int(rows) * int(columns)]
            elif line.startswith("NETS "):
                for words in statements(lines):
                    if words[0] == "END":
                        break
                    name = words[1].replace("\\", "")
                    nets[name] = parse_net(words, routing, cut_ohms, vias, units)
    return nets


def parse_net(words, routing, cut_ohms, vias, units):
    use = "SIGNAL"
    nondefault = False
    lengths = {}
    via_ohms = 0.0
    index = 0
    layer = None
    previous = None
    while index < len(words):
        word = words[index]
        if word == "USE":
            use = words[index + 1]
        elif word in ("NONDEFAULTRULE", "TAPERRULE"):
            nondefault = True
        elif word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = words[index + 1]
            previous = None
            index += 1
            # a width after the layer is a wire wider than the rule
            if index + 1 < len(words) and words[index + 1].isdigit():
                nondefault = True
        elif word == "RECT":
            index += 5
        elif word == "VIRTUAL":
            previous = None
            index += 3
        elif word == "(" and layer:
            x, y = words[index + 1], words[index + 2]
            point = [None if x == "*" else float(x), None if y == "*" else float(y)]
            if previous is not None:
                point = [previous[0] if point[0] is None else point[0], previous[1] if point[1] is None else point[1]]
                step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                lengths[layer] = lengths.get(layer, 0.0) + step / units
            previous = point
            index = words.index(")", index)
        elif word in vias and layer:
            cut, count = vias[word]
            if cut in cut_ohms and count:
                via_ohms += cut_ohms[cut] / count
        elif word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 2
        index += 1
    return use, nondefault, lengths, via_ohms


def read_spef(path):
    """Returns {net: (total pF, total ohms)}."""
    names = {}
    nets = {}
    unit = 1.0
    net = None
    section = None
    for line in open(path):
        if line.startswith("*C_UNIT"):
            unit = float(line.split()[1]) * {"PF": 1.0, "FF": 1e-3}[line.split()[2].upper()]
        elif re.match(r"^\*\d+ ", line) and section is None and net is None:
            key, value = line.split()
            names[key] = value.replace("\\", "")
        elif line.startswith("*D_NET"):
            words = line.split()
            net = names.get(words[1], words[1]).replace("\\", "")
            nets[net] = [float(words[2]) * unit, 0.0]
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            section = "other"
        elif line.startswith("*END"):
            section = None
        elif section == "res" and line.strip():
            nets[net][1] += float(line.split()[3])
    return nets


def fit(inputs, routing, cut_ohms, via_cuts):
    """Returns {layer: (ohm/um, pF/um)}, signal and clock (ohm/um, pF/um), net count and mean error."""
    rows = []
    for def_path, spef_path in inputs:
        layout = read_def(def_path, routing, cut_ohms, via_cuts)
        extracted = read_spef(spef_path)
        matched = [name for name in layout if name in extracted and sum(layout[name][2].values()) > 0]
        if len(matched) < 0.9 * len(extracted):
            sys.exit(f"{def_path} and {spef_path} share only {len(matched)} of {len(extracted)} nets")
        rows += [layout[name] + tuple(extracted[name]) for name in matched]

    layers = [layer for layer in routing if any(row[2].get(layer, 0.0) > 0 for row in rows if row[0] == "SIGNAL")]
    signal = [row for row in rows if row[0] == "SIGNAL" and not row[1]]
    clock = [row for row in rows if row[0] == "CLOCK"]
    if len(signal) < 1000 or not clock:
        sys.exit(f"too few nets to fit: {len(signal)} signal, {len(clock)} clock")

    # least squares over the signal nets of default width, vias at the LEF's resistance
    lengths = numpy.array([[row[2].get(layer, 0.0) for layer in layers] for row in signal])
    capacitance = numpy.array([row[4] for row in signal])
    resistance = numpy.array([row[5] - row[3] for row in signal])
    layer_c, *_ = numpy.linalg.lstsq(lengths, capacitance, rcond=None)
    layer_r, *_ = numpy.linalg.lstsq(lengths, resistance, rcond=None)
    for layer, ohms, farads in zip(layers, layer_r, layer_c):
        if ohms <= 0 or farads <= 0:
            sys.exit(f"{layer}: fit gives {ohms:.4g} ohm/um and {farads:.4g} pF/um")
    error = numpy.abs(lengths @ layer_c - capacitance).sum() / capacitance.sum()

    # estimates from the placement take whole nets over their routed length, and leave
    # the vias' resistance out, since it does not grow with length
    def per_length(group):
        length = sum(sum(row[2].values()) for row in group)
        return sum(row[5] - row[3] for row in group) / length, sum(row[4] for row in group) / length

    return dict(zip(layers, zip(layer_r, layer_c))), per_length(signal), per_length(clock), len(signal), error


def main():
    arguments = sys.argv[3:]
    if len(sys.argv) < 6 or len(arguments) % 3:
        sys.exit(__doc__.strip())
    lef, output = sys.argv[1:3]
    routing, cut_ohms, via_cuts = read_lef(lef)

    levels = {}
    for index in range(0, len(arguments), 3):
        level, *paths = arguments[index:index + 3]
        levels.setdefault(level, []).append(paths)

    kilo = lambda pair: f"{{{pair[0] / 1000:.5e} {pair[1]:.5e}}}"
    lines = [f"# generated by flow/rc_fit.py from {' '.join(arguments)}"]
    body = []
    for level, inputs in levels.items():
        layers, signal, clock, count, error = fit(inputs, routing, cut_ohms, via_cuts)
        lines.append(f"# {level}: {count} signal nets, mean error of the fitted capacitance {100 * error:.1f}%")
        body.append(f"    {level} {{")
        body.append("        layers {")
        body += [f"            {layer} {kilo(pair)}" for layer, pair in layers.items()]
        body.append("        }")
        body.append(f"        signal {kilo(signal)}")
        body.append(f"        clock {kilo(clock)}")
        body.append("    }")
    lines.append("# nominal resistance (kohm/um) and capacitance (pF/um) of each layer, and of whole nets")
    lines += ["set fitted_rc {"] + body + ["}"]
    lines.append("# cut resistance (kohm) of the technology LEF")
    lines.append("set via_rc {")
    lines += [f"    {cut} {ohms / 1000:.5e}" for cut, ohms in cut_ohms.items()]
    lines.append("}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
