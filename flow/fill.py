import argparse
import bisect
import json
import math
import os
import re
import sys
import tempfile
import time

import klayout.db as db

GRID = 5

# filled layers: gds layer, lef name, kind
LAYERS = [
    ("Activ", 1, None, "device"),
    ("GatPoly", 5, None, "device"),
    ("Metal1", 8, "Metal1", "metal"),
    ("Metal2", 10, "Metal2", "metal"),
    ("Metal3", 30, "Metal3", "metal"),
    ("Metal4", 50, "Metal4", "metal"),
    ("Metal5", 67, "Metal5", "metal"),
    ("TopMetal1", 126, "TopMetal1", "top_metal"),
    ("TopMetal2", 134, "TopMetal2", "top_metal"),
]
DRAWING, PIN, MASK, FILLER, NOFILL, SLIT = 0, 2, 20, 22, 23, 24
NOMETFILLER = (160, 0)
TRANS = (26, 0)
BOUNDARY, PR_BOUNDARY = (189, 4), (189, 0)

# layers filled in rows along x: those with upright wires, whose tiles then widen into the gaps between
# wires, and TopMetal2, whose rows lie in the lanes between the top's straps; the rest are filled turned
ACROSS_X = {"Metal2", "Metal4", "TopMetal1", "TopMetal2", "Activ", "GatPoly"}

# device fill keeps its distance from these, the larger of the Activ and GatPoly filler rules
DEVICE_KEEPOUT = [(1, 0), (1, 20), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0), (26, 0)]
PWELL_BLOCK = (46, 21)

# distance from the level's outline, where the chip's or the top's wires end on the pins
EDGE_MARGIN = {"device": 1.1, "metal": 2.0, "top_metal": 1.5}

# Fill keeps clear of the clock nets on their own layer and on the layers above and
# below. Fill up to the kit's spacing put 19% on the partition's clock nets against
# 11% on the rest, since they are routed at double spacing, and that moved the SRAM
# clock leads and the flat hold past their limits. Wider keep-outs left Metal2 under
# its density limit (runs/fill_timing.rst).
ROUTING_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CLOCK_KEEPOUT = {"same": 1.2, "adjacent": 0.8}
CLOCK_HALF_WIDTH = {"Metal1": 0.08, "Metal2": 0.1, "Metal3": 0.1, "Metal4": 0.1, "Metal5": 0.1,
                    "TopMetal1": 0.82, "TopMetal2": 1.0}


class FillError(Exception):
    pass


def nm(value):
    return int(round(value * 1000.0))


def down(value):
    return (value // GRID) * GRID


def up(value):
    return -((-value) // GRID) * GRID


def kit_rules():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise FillError("PDK_ROOT is not set")
    tech = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout")
    decks = os.path.join(tech, "tech", "drc", "rule_decks")
    paths = [os.path.join(decks, "sg13g2_tech_default.json"),
             os.path.join(tech, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")]
    rules = {}
    for path in paths:
        try:
            with open(path) as handle:
                rules.update(json.load(handle)["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            raise FillError(f"cannot read the kit's rule values in {path}: {error}")
    needed = ["AFil_size_x", "AFil_size_y", "AFil_space", "AFil_i", "AFil_g", "AFil_g1", "AFil_g2", "AFil_g3",
              "AFil_g_w", "GFil_c", "GFil_d", "GFil_size_x", "GFil_size_y", "GFil_g",
              "MFil_a2", "MFil_c", "MFil_d", "MFil_size_x", "MFil_size_y", "MFil_space",
              "MFil_h", "MFil_k", "MFil_h_w", "M1_j", "M1_k", "Mn_j", "Mn_k",
              "TM1Fil_a", "TM1Fil_a1", "TM1Fil_b", "TM1Fil_c", "TM1Fil_d", "TM1Fil_size_x", "TM1Fil_size_y",
              "TM2Fil_a", "TM2Fil_a1", "TM2Fil_b", "TM2Fil_c", "TM2Fil_d", "TM2Fil_size_x", "TM2Fil_size_y",
              "TM1_c", "TM1_d", "TM2_c", "TM2_d", "TM2_bR", "TM2_bR_w"]
    missing = [name for name in needed if name not in rules]
    if missing:
        raise FillError("the kit's rule values lack " + ", ".join(missing))
    values = {name: float(rules[name]) for name in needed}

    # the JSON's MFil_a1 and MFil_b (2.0 and 0.6) are read by no deck, and the layout rules and the
    # extra rules deck give 1.0 and 0.42, so the metal filler's own width and space come from that deck
    path = os.path.join(decks, "sg13g2_maximal.drc")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise FillError(f"cannot read {path}: {error}")
    for metal in range(1, 6):
        for rule, key in ((f"M{metal}Fil.a1", f"M{metal}Fil_a1"), (f"M{metal}Fil.b", f"M{metal}Fil_b")):
            match = re.search(r'output\("%s",\s*"[^"]*=\s*([\d.]+)"\)' % re.escape(rule), text)
            if match is None:
                raise FillError(f"{path} does not check {rule}")
            values[key] = float(match.group(1))
    return values


def layer_rules(rules, name, kind):
    if kind == "metal":
        index = 1 if name == "Metal1" else "n"
        width_min, width_max = nm(rules[f"{name[0]}{name[-1]}Fil_a1"]), nm(rules["MFil_a2"])
        length, width = nm(rules["MFil_size_y"]), nm(rules["MFil_size_x"])
        space, close = nm(rules["MFil_space"]), nm(rules[f"{name[0]}{name[-1]}Fil_b"])
        plans = [
            ("recommended", [(length, length, width_min, width, space, space),
                             (width_min, width_min, width_min, width, space, space)]),
            ("long", [(width_max, width_max, width_min, width_max, space, space),
                      (length, length, width_min, width_max, space, space),
                      (width_min, width_min, width_min, width_max, space, space)]),
            ("close", [(width_max, width_max, width_min, width_max, close, close),
                       (length, length, width_min, width_max, close, close),
                       (width_min, width_min, width_min, width_max, close, close)]),
        ]
        return {"spacing": nm(rules["MFil_c"]), "fill_space": space, "trans": nm(rules["MFil_d"]), "wide": None,
                "global": (rules[f"M{index}_j"], rules[f"M{index}_k"]),
                "local": (rules["MFil_h"], rules["MFil_k"]), "window": nm(rules["MFil_h_w"]), "plans": plans}
    if kind == "top_metal":
        prefix = "TM1" if name == "TopMetal1" else "TM2"
        width_min, width_max = nm(rules[f"{prefix}Fil_a"]), nm(rules[f"{prefix}Fil_a1"])
        length, width = nm(rules[f"{prefix}Fil_size_y"]), nm(rules[f"{prefix}Fil_size_x"])
        space = nm(rules[f"{prefix}Fil_b"])
        plans = [
            ("recommended", [(width_min, length, width_min, width, space, space)]),
            ("wide", [(width_min, length, width_min, width_max, space, space)]),
        ]
        wide = None
        if prefix == "TM2":
            wide = (nm(rules["TM2_bR_w"]), nm(rules["TM2_bR"]))
        return {"spacing": nm(rules[f"{prefix}Fil_c"]), "fill_space": space, "trans": nm(rules[f"{prefix}Fil_d"]),
                "wide": wide,
                "global": (rules[f"{prefix}_c"], rules[f"{prefix}_d"]), "local": None, "window": None,
                "plans": plans}
    raise FillError(f"no rules for {name}")


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise FillError(f"cannot read {path}: {error}")
    design, units, die = None, None, None
    components, stripes = [], []
    section = None
    stripe = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s*(?:\+\s*SHAPE\s+\S+\s*)?"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with handle:
        for line in handle:
            if section is None:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = db.Box(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("SPECIALNETS "):
                    section = "SPECIALNETS"
            elif line.startswith("END " + section):
                section = None
            elif section == "COMPONENTS":
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
            else:
                match = stripe.search(line)
                if match:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    stripes.append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    if design is None or die is None or units is None:
        raise FillError(f"{path} has no DESIGN, UNITS or DIEAREA")
    if units != 1000:
        raise FillError(f"{path} has {units} units a micron, where 1000 are expected")
    return {"design": design, "die": die, "components": components, "stripes": stripes}


def read_clock_wires(path):
    # the routed segments of every net that the DEF marks USE CLOCK, by layer
    wires = {name: db.Region() for name in ROUTING_ORDER}
    try:
        handle = open(path)
    except OSError as error:
        raise FillError(f"cannot read {path}: {error}")
    nets = 0
    with handle:
        inside = False
        statement = []
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not re.search(r"\+\s*USE\s+CLOCK\b", text):
                continue
            nets += 1
            tokens = text.split()
            layer, last = None, None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer, last = tokens[index + 1], None
                    index += 2
                    continue
                if token == "RECT":
                    index += 7
                    continue
                if token == "(" and layer is not None:
                    x, y = tokens[index + 1], tokens[index + 2]
                    end = index + 3 if tokens[index + 3] == ")" else index + 4
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    if last is not None and layer in wires and point != last:
                        half = nm(CLOCK_HALF_WIDTH[layer])
                        wires[layer].insert(db.Box(min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                                   max(last[0], point[0]) + half, max(last[1], point[1]) + half))
                    last = point
                    index = end + 1
                    continue
                if token in (";", "+") or token.startswith("-"):
                    layer = None if token == "+" else layer
                index += 1
    if nets == 0:
        raise FillError(f"{path} has no clock nets")
    for region in wires.values():
        region.merge()
    return wires


def stripe_box(width, x1, y1, x2, y2):
    half = width // 2
    return db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def read_macros(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise FillError(f"cannot read {path}: {error}")
        found = 0
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
            macros[name] = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
            found += 1
        if not found:
            raise FillError(f"{path} defines no macro")
    return macros


def def_trans(x, y, orient, outline):
    # a DEF location is the lower left corner of the placed outline
    rotation = {"N": db.Trans.R0, "S": db.Trans.R180, "FN": db.Trans.M90, "FS": db.Trans.M0}.get(orient)
    if rotation is None:
        raise FillError(f"placement orientation {orient} is not handled")
    turn = db.Trans(rotation)
    corner = outline.transformed(turn).p1
    return db.Trans(db.Vector(x - corner.x, y - corner.y)) * turn


def shapes(layout, cell, layers, skip=None, near=None):
    region = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        if near is None:
            source = cell.begin_shapes_rec(index)
        else:
            source = db.RecursiveShapeIterator(layout, cell, index, near, True)
        if skip is not None:
            source.unselect_cells(skip)
        region.insert(source)

    # shapes keep their GDS properties, and polygons of different properties are never merged, so the
    # area of an unmerged union would count overlaps twice
    region.remove_properties()
    region.merge()
    return region


def bands(region):
    spans = sorted((polygon.bbox().bottom, polygon.bbox().top) for polygon in region.each())
    merged = []
    for bottom, top in spans:
        if merged and bottom <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], top)
        else:
            merged.append([bottom, top])
    return merged


def fill_rows(allowed, passes, across_x):
    # rows fit the free bands, and each tile in a row is as wide as its free span allows
    flip = db.Trans(db.Trans.M45)
    region = allowed if across_x else allowed.transformed(flip)
    placed = db.Region()
    for length_min, length_max, width_min, width_max, row_space, tile_space in passes:
        free = region - placed.sized(tile_space, row_space, 2) if not placed.is_empty() else region
        rows = []
        for bottom, top in bands(free):
            bottom = up(bottom)
            height = down(top) - bottom
            if height < length_min:
                continue
            count = math.ceil((height + row_space) / (length_max + row_space))
            length = down((height - (count - 1) * row_space) // count)
            if length < length_min:
                count = (height + row_space) // (length_min + row_space)
                length = length_min
            rows.extend((bottom + row * (length + row_space), length) for row in range(count))
        if not rows:
            continue
        box = free.bbox()
        row_region = db.Region([db.Box(box.left - GRID, bottom, box.right + GRID, bottom + length)
                                for bottom, length in rows])
        starts = [bottom for bottom, _ in rows]
        blocked = db.Region()
        for polygon in (row_region - free).each():
            edge = polygon.bbox()
            bottom, length = rows[bisect.bisect_right(starts, edge.bottom) - 1]
            blocked.insert(db.Box(edge.left, bottom, edge.right, bottom + length))
        tiles = []
        for polygon in (row_region - blocked).each():
            span_box = polygon.bbox()
            left, right = up(span_box.left), down(span_box.right)
            span = right - left
            if span < width_min:
                continue
            count = max(1, math.ceil((span + tile_space) / (width_max + tile_space)))
            while count > 1 and (span - (count - 1) * tile_space) // count < width_min:
                count -= 1
            width = min(width_max, down((span - (count - 1) * tile_space) // count))
            for tile in range(count):
                x = left + tile * (width + tile_space)
                tiles.append(db.Box(x, span_box.bottom, x + width, span_box.top))
        placed.insert(db.Region(tiles))
    return placed if across_x else placed.transformed(flip)


def windows(extent, size):
    # the windows of the kit's density deck: a half-step grid from the lower left, and rows flush
    # with the top and right edges where the grid falls short of them
    step = size // 2
    count_x = max(1 + (extent.width() - size) // step, 1)
    count_y = max(1 + (extent.height() - size) // step, 1)
    xs = [extent.left + i * step for i in range(count_x)]
    ys = [extent.bottom + j * step for j in range(count_y)]
    if extent.height() > size + (count_y - 1) * step:
        ys.append(extent.bottom + max(extent.height() - size, 0))
    if extent.width() > size + (count_x - 1) * step:
        xs.append(extent.left + max(extent.width() - size, 0))
    return sorted({db.Box(x, y, x + size, y + size) & extent for x in xs for y in ys},
                  key=lambda box: (box.left, box.bottom))


class Density:
    # area of the level's own shapes plus the partition's copies, which never overlap each other
    def __init__(self, own, part=None, placements=(), overlaps=None):
        self.own = own
        self.part = part
        self.placements = placements
        self.overlaps = overlaps or []

    def area(self, box=None):
        total = self.own.area(box) if box is not None else self.own.area()
        for index, trans in enumerate(self.placements):
            inverse = trans.inverted()
            if box is None:
                total += self.part.area()
            else:
                total += self.part.area(box.transformed(inverse))
            overlap = self.overlaps[index]
            total -= overlap.area(box) if box is not None else overlap.area()
        return total


class Fill:
    def __init__(self, args):
        self.args = args
        self.rules = kit_rules()
        self.level = args.level
        self.layout = db.Layout()
        self.read_gds(self.layout, args.gds)
        self.top = self.layout.cell(self.level)
        if self.top is None or self.top.parent_cells() != 0:
            raise FillError(f"{args.gds} has no top cell {self.level}")
        self.definition = read_def(args.def_file)
        if self.definition["design"] != self.level:
            raise FillError(f"{args.def_file} holds {self.definition['design']}, not {self.level}")
        self.die = self.definition["die"]
        self.clock_wires = read_clock_wires(args.def_file)
        self.macros = read_macros(args.lef)
        self.partition = None
        self.placements = []
        self.notes = []
        self.results = []
        self.fills = {}
        if args.partition:
            self.merge_partition(args.partition)
        self.extent = self.top.bbox()

    @staticmethod
    def read_gds(layout, path):
        if not os.path.isfile(path):
            raise FillError(f"cannot read {path}")
        try:
            layout.read(path)
        except RuntimeError as error:
            raise FillError(f"cannot read {path}: {error}")
        if layout.dbu != 0.001:
            raise FillError(f"{path} has a database unit of {layout.dbu} um, where 0.001 is expected")

    def merge_partition(self, path):
        source = db.Layout()
        self.read_gds(source, path)
        if len(source.top_cells()) != 1:
            raise FillError(f"{path} has {len(source.top_cells())} top cells")
        source_top = source.top_cell()
        target_top = self.layout.cell(source_top.name)
        if target_top is None:
            raise FillError(f"{self.args.gds} has no cell {source_top.name} for the filled partition")
        target_top.prune_subcells()
        target_top.clear()

        # a cell of the same name must hold the same layout, since the partition's instances then use it
        mapping = {source_top.cell_index(): target_top.cell_index()}
        new_cells = []
        for index in source_top.called_cells():
            cell = source.cell(index)
            existing = self.layout.cell(cell.name)
            if existing is None:
                mapping[index] = self.layout.add_cell(cell.name)
                new_cells.append(index)
                continue
            for layer in source.layer_indexes():
                ours = self.layout.find_layer(source.get_info(layer))
                theirs = db.Region(cell.shapes(layer))
                if ours is None:
                    same = theirs.is_empty()
                else:
                    same = (theirs ^ db.Region(existing.shapes(ours))).is_empty()
                if not same:
                    raise FillError(f"cell {cell.name} differs between {self.args.gds} and {path}")
            mapping[index] = existing.cell_index()
        for index in new_cells + [source_top.cell_index()]:
            cell = source.cell(index)
            target = self.layout.cell(mapping[index])
            for layer in source.layer_indexes():
                target.shapes(self.layout.layer(source.get_info(layer))).insert(cell.shapes(layer))
            for instance in cell.each_inst():
                array = instance.cell_inst.dup()
                array.cell_index = mapping[array.cell_index]
                target.insert(array)

        self.partition = target_top
        for instance in self.top.each_inst():
            if instance.cell_index == target_top.cell_index():
                if instance.is_complex() or instance.cell_inst.is_regular_array():
                    raise FillError(f"{source_top.name} is placed with a scaled or arrayed instance")
                self.placements.append(instance.trans)
        if not self.placements:
            raise FillError(f"{self.level} places no {source_top.name}")
        boundary = source.find_layer(*BOUNDARY)
        outline = source_top.bbox(boundary) if boundary is not None else db.Box()
        if outline.empty():
            raise FillError(f"{path} has no boundary on {BOUNDARY[0]}/{BOUNDARY[1]}")
        defined = sorted(str(def_trans(x, y, orient, outline))
                         for _, master, x, y, orient in self.definition["components"] if master == source_top.name)
        if defined != sorted(str(trans) for trans in self.placements):
            raise FillError(f"{self.args.def_file} and {self.args.gds} place {source_top.name} differently")
        self.notes.append(f"{source_top.name} taken from {path}, placed {len(self.placements)} times")

    def outlines(self):
        # a placed cell has a boundary or device layers, which a via has not
        marks = [index for index in (self.layout.find_layer(number, datatype)
                                     for number, datatype in [BOUNDARY, PR_BOUNDARY] + DEVICE_KEEPOUT)
                 if index is not None]
        placed = {}
        macro_boxes = {}
        cell_boxes = db.Region()
        partition_boxes = db.Region()
        for instance in self.top.each_inst():
            cell = instance.cell
            if cell.cell_index() not in placed:
                placed[cell.cell_index()] = any(not cell.bbox(index).empty() for index in marks)
            if not placed[cell.cell_index()]:
                continue
            box = instance.bbox()
            if self.partition is not None and instance.cell_index == self.partition.cell_index():
                partition_boxes.insert(box)
            elif cell.name in self.macros:
                for layer in self.macros[cell.name]:
                    macro_boxes.setdefault(layer, db.Region()).insert(box)
            cell_boxes.insert(box)
        cell_boxes.merge()
        return macro_boxes, cell_boxes, partition_boxes

    def clock_keepout(self, name):
        position = ROUTING_ORDER.index(name)
        keepout = self.clock_wires[name].sized(nm(CLOCK_KEEPOUT["same"]))
        for other in ROUTING_ORDER[max(0, position - 1):position + 2]:
            if other != name:
                keepout += self.clock_wires[other].sized(nm(CLOCK_KEEPOUT["adjacent"]))
        return keepout

    def own_skip(self):
        return self.partition.name if self.partition is not None else None

    def lanes(self, rules):
        # the top's TopMetal2 straps cross every placement of the partition, so its fill keeps out of the
        # union of their images in all the placements that the top's DEF gives
        path = self.args.top_def
        top = read_def(path)
        stripes = [stripe for stripe in top["stripes"] if stripe[0] == "TopMetal2"]
        if not stripes:
            raise FillError(f"{path} has no TopMetal2 stripes")
        placements = [def_trans(x, y, orient, self.die)
                      for _, master, x, y, orient in top["components"] if master == self.level]
        if not placements:
            raise FillError(f"{path} places no {self.level}")
        keepout = db.Region()
        spacing = rules["spacing"]
        wide_width, wide_space = rules["wide"]
        for trans in placements:
            inverse = trans.inverted()
            for _, stripe_width, x1, y1, x2, y2 in stripes:
                box = stripe_box(stripe_width, x1, y1, x2, y2).transformed(inverse)
                if box.overlaps(self.die.enlarged(wide_space, wide_space)):
                    margin = wide_space if stripe_width > wide_width else spacing
                    keepout.insert(box.enlarged(margin, margin))
        keepout.merge()
        self.notes.append(f"TopMetal2 lanes from {len(stripes)} straps of {top['design']} in {path}, "
                          f"over {len(placements)} placements")
        return keepout

    def metal(self, name, number, lef_name, kind, macro_boxes, partition_boxes):
        rules = layer_rules(self.rules, name, kind)
        skip = self.own_skip()
        drawn = shapes(self.layout, self.top, [(number, DRAWING)], skip)
        pins = shapes(self.layout, self.top, [(number, PIN)], skip)
        existing = shapes(self.layout, self.top, [(number, FILLER)], skip)
        slits = shapes(self.layout, self.top, [(number, SLIT)], skip)
        lanes = None
        if name == "TopMetal2" and self.args.top_def:
            lanes = self.lanes(rules)
        elif drawn.is_empty():
            raise FillError(f"no {name} shapes in {self.level}")
        spacing = rules["spacing"]
        blocked = (drawn + pins).sized(spacing)
        if rules["wide"] is not None:
            wide_width, wide_space = rules["wide"]
            wide = drawn.sized(-wide_width // 2).sized(wide_width // 2)
            blocked += wide.sized(wide_space)
        blocked += existing.sized(rules["fill_space"])
        blocked += shapes(self.layout, self.top, [(number, NOFILL), NOMETFILLER, (number, SLIT)], skip)
        blocked += shapes(self.layout, self.top, [TRANS], skip).sized(rules["trans"])
        if lef_name in macro_boxes:
            blocked += macro_boxes[lef_name].sized(spacing)
        if not partition_boxes.is_empty():
            blocked += partition_boxes.sized(spacing)
        if lanes is not None:
            blocked += lanes
        blocked += self.clock_keepout(name)
        margin = nm(EDGE_MARGIN[kind])
        allowed = db.Region(self.die.enlarged(-margin, -margin)) - blocked

        # the partition's shapes, measured once and counted at each placement
        own = drawn - slits
        part = part_fill = None
        overlaps = []
        if self.partition is not None:
            part_slits = shapes(self.layout, self.partition, [(number, SLIT)])
            part = shapes(self.layout, self.partition, [(number, DRAWING)]) - part_slits
            part_fill = shapes(self.layout, self.partition, [(number, FILLER)]) - part_slits
            obstacle = (drawn + pins).sized(spacing)
            conflicts = 0
            for trans in self.placements:
                outline = db.Region(self.partition.bbox().transformed(trans))
                overlaps.append((own & outline) & part.transformed(trans))
                near = (obstacle & outline).transformed(trans.inverted())
                conflicts += (near & part_fill).count()
            if conflicts:
                raise FillError(f"the partition's {name} fill comes within {spacing / 1000} um of "
                                f"{self.level}'s own {name} shapes at {conflicts} places")
        before = Density(own, part, self.placements, overlaps)
        base = Density((own + (existing - slits)).merged(),
                       (part + part_fill).merged() if part is not None else None, self.placements, overlaps)

        target = rules["global"][0] + 0.01
        base_area = base.area()
        tried = []
        best = None
        for plan, passes in rules["plans"]:
            fill = fill_rows(allowed, passes, name in ACROSS_X)
            ratio = (base_area + fill.area()) / self.extent.area()
            tried.append((plan, ratio))
            if best is None or ratio > best[2] + 1e-9 or ratio >= target:
                best = (plan, fill, ratio)
            if ratio >= target:
                break
        plan, fill, _ = best
        inherited = part_fill.count() * len(self.placements) if part_fill is not None else 0
        self.record(name, number, rules, before, base, fill, inherited, plan, tried)

    def device(self, cell_boxes):
        rules = self.rules
        margin = nm(EDGE_MARGIN["device"])
        free = db.Region(self.die.enlarged(-margin, -margin)) - cell_boxes
        skip = self.own_skip()

        # the partition's wells and diffusion reach to its outline, so its shapes near the free area count
        near = free.sized(2 * nm(rules["AFil_i"]))
        keepout = shapes(self.layout, self.top, DEVICE_KEEPOUT, near=near).sized(nm(rules["GFil_d"]))
        keepout += shapes(self.layout, self.top, [PWELL_BLOCK], near=near).sized(nm(rules["AFil_i"]))
        existing = shapes(self.layout, self.top, [(1, FILLER), (5, FILLER)], near=near)
        keepout += existing.sized(nm(rules["AFil_space"]))
        keepout += shapes(self.layout, self.top, [(1, NOFILL), (5, NOFILL)], near=near)
        allowed = free - keepout

        # a unit is the kit's filler pair: an Activ square crossed by a GatPoly bar with end caps
        active = nm(rules["AFil_size_x"])
        bar_length, bar_width = nm(rules["GFil_size_x"]), nm(rules["GFil_size_y"])
        row_space = nm(rules["AFil_space"])
        tile_space = nm(rules["GFil_c"])
        units = fill_rows(allowed, [(active, active, bar_length, bar_length, row_space, tile_space)], True)
        cap = (bar_length - active) // 2
        offset = (active - bar_width) // 2
        activ_fill = db.Region([db.Box(box.left + cap, box.bottom, box.right - cap, box.top)
                                for box in (polygon.bbox() for polygon in units.each())])
        poly_fill = db.Region([db.Box(box.left, box.bottom + offset, box.right, box.bottom + offset + bar_width)
                               for box in (polygon.bbox() for polygon in units.each())])
        for name, number, layers, fill in (("Activ", 1, [(1, DRAWING), (1, MASK)], activ_fill),
                                           ("GatPoly", 5, [(5, DRAWING)], poly_fill)):
            own = shapes(self.layout, self.top, layers, skip)
            existing = shapes(self.layout, self.top, [(number, FILLER)], skip)
            if own.is_empty() and self.partition is None:
                raise FillError(f"no {name} shapes in {self.level}")
            part = part_fill = None
            overlaps = []
            if self.partition is not None:
                part = shapes(self.layout, self.partition, layers)
                part_fill = shapes(self.layout, self.partition, [(number, FILLER)])
                if part.is_empty():
                    raise FillError(f"no {name} shapes in {self.partition.name}")
                overlaps = [db.Region() for _ in self.placements]
            if name == "Activ":
                limits = {"global": (rules["AFil_g"], rules["AFil_g1"]), "local": (rules["AFil_g2"], rules["AFil_g3"]),
                          "window": nm(rules["AFil_g_w"])}
            else:
                limits = {"global": (rules["GFil_g"], None), "local": None, "window": None}
            before = Density(own, part, self.placements, overlaps)
            base = Density((own + existing).merged(), (part + part_fill).merged() if part is not None else None,
                           self.placements, overlaps)
            ratio = (base.area() + fill.area()) / self.extent.area()
            inherited = part_fill.count() * len(self.placements) if part_fill is not None else 0
            self.record(name, number, limits, before, base, fill, inherited, "kit pair", [("kit pair", ratio)])

    def record(self, name, number, rules, before, base, fill, inherited, plan, tried):
        chip = self.extent.area()
        before_area = before.area()
        after_area = base.area() + fill.area()
        local = None
        if rules.get("window"):
            ratios = [(base.area(box) + fill.area(box)) / box.area() for box in windows(self.extent, rules["window"])]
            local = (min(ratios), max(ratios), len(ratios))
        self.fills[number] = fill
        self.results.append({"name": name, "plan": plan, "count": fill.count(), "inherited": inherited,
                             "before": before_area / chip, "after": after_area / chip, "global": rules["global"],
                             "local_limits": rules.get("local"), "local": local, "tried": tried})
        print(f"{name}: {plan}, {fill.count()} shapes, {100 * before_area / chip:.2f}% to "
              f"{100 * after_area / chip:.2f}%", flush=True)

    def run(self):
        started = time.time()
        macro_boxes, cell_boxes, partition_boxes = self.outlines()
        self.device(cell_boxes)
        for name, number, lef_name, kind in LAYERS:
            if kind != "device":
                self.metal(name, number, lef_name, kind, macro_boxes, partition_boxes)
        self.notes.append(f"filled in {time.time() - started:.0f} s")

    def summary(self):
        lines = [f"fill of {self.level}",
                 f"extent {self.extent.width() / 1000:.3f} x {self.extent.height() / 1000:.3f} um, "
                 f"{self.extent.area() / 1e6:.2f} um2, as the density deck takes it",
                 "densities over that extent, before with no fill and after with every fill shape, the partition's "
                 "included"]
        lines.extend(self.notes)
        lines.append("")
        lines.append(f"{'layer':<10} {'plan':<12} {'shapes':>8} {'partition':>10} {'before %':>9} {'after %':>8} "
                     f"{'window min %':>13} {'window max %':>13}  limits %")
        for result in self.results:
            low, high = result["global"]
            limit = f"{100 * low:.0f} to {100 * high:.0f} global" if high else f"over {100 * low:.0f} global"
            window_low = window_high = "-"
            if result["local"]:
                window_low = f"{100 * result['local'][0]:.2f}"
                window_high = f"{100 * result['local'][1]:.2f}"
                local_low, local_high = result["local_limits"]
                limit += f", {100 * local_low:.0f} to {100 * local_high:.0f} in {result['local'][2]} windows"
            inherited = result["inherited"] if self.partition is not None else "-"
            lines.append(f"{result['name']:<10} {result['plan']:<12} {result['count']:>8} {inherited:>10} "
                         f"{100 * result['before']:>9.2f} {100 * result['after']:>8.2f} "
                         f"{window_low:>13} {window_high:>13}  {limit}")
        lines.append("")
        for result in self.results:
            if len(result["tried"]) > 1:
                lines.append(f"{result['name']} plans tried: " +
                             ", ".join(f"{plan} {100 * ratio:.2f}%" for plan, ratio in result["tried"]))
        short = [result["name"] for result in self.results if not self.meets(result)]
        lines.append("")
        lines.append("below the kit's density limits: " + (", ".join(short) if short else "none"))
        return "\n".join(lines) + "\n"

    @staticmethod
    def meets(result):
        low, high = result["global"]
        if result["after"] < low or (high and result["after"] > high):
            return False
        if result["local"]:
            local_low, local_high = result["local_limits"]
            if result["local"][0] < local_low or result["local"][1] > local_high:
                return False
        return True

    def write(self):
        for number, fill in self.fills.items():
            self.top.shapes(self.layout.layer(number, FILLER)).insert(fill)
        self.layout.update()
        if self.top.bbox() != self.extent:
            raise FillError("fill reaches beyond the layout's extent")
        alone = db.Layout()
        alone.dbu = self.layout.dbu
        cell = alone.create_cell(self.level)
        for number, fill in self.fills.items():
            cell.shapes(alone.layer(number, FILLER)).insert(fill)
        summary = self.summary()

        def write_summary(path):
            with open(path, "w") as handle:
                handle.write(summary)

        outputs = [(self.args.out, self.layout.write), (self.args.shapes, alone.write),
                   (self.args.summary, write_summary)]
        staged = []
        try:
            for path, writer in outputs:
                folder = os.path.dirname(os.path.abspath(path))
                os.makedirs(folder, exist_ok=True)
                handle, temporary = tempfile.mkstemp(dir=folder, prefix=".fill.", suffix=os.path.splitext(path)[1])
                os.close(handle)
                staged.append((temporary, path))
                writer(temporary)
            # mkstemp makes its files private, and the outputs are read by other steps
            mask = os.umask(0)
            os.umask(mask)
            for temporary, path in staged:
                os.chmod(temporary, 0o666 & ~mask)
                os.replace(temporary, path)
        finally:
            for temporary, _ in staged:
                if os.path.exists(temporary):
                    os.remove(temporary)


def main():
    parser = argparse.ArgumentParser(description="metal, Activ and GatPoly fill of one level's GDS")
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--partition", help="the filled partition's GDS, merged into the top")
    parser.add_argument("--top-def", help="the top's DEF, whose TopMetal2 straps cross the partition")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro whose obstructions bar fill")
    args = parser.parse_args()
    try:
        fill = Fill(args)
        fill.run()
        fill.write()
    except FillError as error:
        print(f"fill.py: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(fill.summary())
    return 0


if __name__ == "__main__":
    sys.exit(main())
