import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# The kit's layer properties list the CMOS layers in process order, from Substrate
# through the wells, Activ, the implants, GatPoly and Cont to Metal1, then the metal
# stack up to Passiv. Every layer named before Metal1 makes a front-end mask, and
# Metal1 through Passiv, with the vias and MIM, are the back end. The entries after
# Passiv are markers and the masks of other process options (HBT windows, buried
# layers), which the table does not tell apart, so a change on one of them fails as a
# front-end change does. A layer that the table does not name fails wherever it has
# shapes.
FIRST_BACK_END = "Metal1"
LAST_BACK_END = "Passiv"
EXPECTED_FRONT_END = ["NWell", "PWell", "Activ", "pSD", "nSD", "GatPoly", "Cont"]
EXPECTED_BACK_END = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                     "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

CASE_SHIFT_UM = 4.8
CASE_METAL = (30, 0)
CASE_UNKNOWN = (255, 0)


class CompareError(Exception):
    pass


KIT = "ihp-sg13g2"
LAYER_TABLE = "libs.tech/klayout/tech/sg13g2.lyp"


def kit_layer_table():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CompareError("PDK_ROOT is not set")
    path = os.path.join(root, KIT, *LAYER_TABLE.split("/"))
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the kit's layer table {path}: {error}")

    entries = []
    for properties in tree.getroot().iter("properties"):
        name = (properties.findtext("name") or "").strip()
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", properties.findtext("source") or "")
        if name and match:
            entries.append((name, (int(match.group(1)), int(match.group(2)))))
    bases = [name.split(".")[0] for name, _ in entries]
    if FIRST_BACK_END not in bases or LAST_BACK_END not in bases:
        raise CompareError(f"{path} names no {FIRST_BACK_END} or no {LAST_BACK_END}")

    first = bases.index(FIRST_BACK_END)
    last = len(bases) - 1 - bases[::-1].index(LAST_BACK_END)
    front_end = set(bases[:first])
    back_end = set(bases[first:last + 1]) - front_end
    missing = [name for name in EXPECTED_FRONT_END if name not in front_end]
    missing += [name for name in EXPECTED_BACK_END if name not in back_end]
    if missing:
        raise CompareError(f"{path} no longer lists its layers in process order: {', '.join(missing)} misplaced")

    table = {}
    for name, pair in entries:
        base = name.split(".")[0]
        kind = "front-end" if base in front_end else "back-end" if base in back_end else "other"
        table.setdefault(pair, (name, kind))

    # reports name the table by its place in the kit, so that they read the same on every machine
    return table, f"{LAYER_TABLE} of the {KIT} kit"


def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells: {' '.join(cell.name for cell in tops)}")
    return layout, tops[0]


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def label_points(texts):
    return Counter((text.string, text.x, text.y) for text in texts.each())


def text_layers(layout):
    return {index for index in layout.layer_indexes()
            if any(next(cell.shapes(index).each(db.Shapes.STexts), None) is not None for cell in layout.each_cell())}


def point_box(x, y):
    return db.Box(x - 1, y - 1, x + 1, y + 1)


class Comparison:
    """Changed areas of each layer found on the hierarchy, and the flat geometry compared inside them.

    Cells of one name are compared by their own shapes and instances. The flat
    geometry of the two tops can differ only inside the shapes and instances that one
    file alone has, and inside the changed areas of a cell wherever it is placed, so
    only that area is flattened.
    """

    FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.NoTextOrientation
             | db.LayoutDiff.DontSummarizeMissingLayers)

    def __init__(self, old_path, new_path, table):
        self.table = table
        self.old, self.old_top = read_layout(old_path)
        self.new, self.new_top = read_layout(new_path)
        if abs(self.old.dbu - self.new.dbu) > 1e-12:
            raise CompareError(f"database units differ: {self.old.dbu} and {self.new.dbu} um")
        self.old_layers = layer_map(self.old)
        self.new_layers = layer_map(self.new)
        self.pairs = sorted(set(self.old_layers) | set(self.new_layers))
        self.text_layers = {id(self.old): text_layers(self.old), id(self.new): text_layers(self.new)}
        self.changed = {}
        self.cells_differing = 0

    def hierarchy_differences(self):
        areas = defaultdict(lambda: defaultdict(db.Region))
        current = {}
        diff = db.LayoutDiff()

        def begin_cell(old_cell, new_cell):
            current["cell"] = old_cell.cell_index()

        def begin_layer(info, old_index, new_index):
            current["pair"] = (info.layer, info.datatype)

        def shape(polygon_or_box, property_id):
            areas[current["cell"]][current["pair"]].insert(polygon_or_box.bbox())

        def text(label, property_id):
            areas[current["cell"]][current["pair"]].insert(point_box(label.x, label.y))

        def instance(layout, layers, array):
            cell = areas[current["cell"]]
            for pair, index in layers.items():
                box = array.bbox_per_layer(layout, index)
                if not box.empty():
                    cell[pair].insert(box.enlarged(1, 1))

        diff.on_begin_cell(begin_cell)
        diff.on_begin_layer(begin_layer)
        diff.on_polygon_in_a_only(shape)
        diff.on_polygon_in_b_only(shape)
        diff.on_box_in_a_only(shape)
        diff.on_box_in_b_only(shape)
        diff.on_text_in_a_only(text)
        diff.on_text_in_b_only(text)
        diff.on_instance_in_a_only(lambda array, property_id: instance(self.old, self.old_layers, array))
        diff.on_instance_in_b_only(lambda array, property_id: instance(self.new, self.new_layers, array))
        current["cell"] = self.old_top.cell_index()
        diff.compare(self.old_top, self.new_top, self.FLAGS)
        return areas

    def changed_areas(self):
        areas = self.hierarchy_differences()
        self.cells_differing = len(areas)

        # a changed cell's areas carried up through every placement of it
        called = set(self.old_top.called_cells())
        for index in self.old.each_cell_bottom_up():
            if index not in areas or index == self.old_top.cell_index():
                continue
            cell = self.old.cell(index)
            for parent in cell.each_parent_inst():
                if parent.parent_cell_index() not in called and parent.parent_cell_index() != self.old_top.cell_index():
                    continue
                target = areas[parent.parent_cell_index()]
                for trans in parent.child_inst().cell_inst.each_cplx_trans():
                    for pair, region in areas[index].items():
                        target[pair] += region.transformed(trans)
        return {pair: region.merged() for pair, region in areas.get(self.old_top.cell_index(), {}).items()}

    def flat(self, layout, top, index, window):
        if index is None:
            return db.Region(), Counter()
        region = db.Region(db.RecursiveShapeIterator(layout, top, index, window, False))
        if index not in self.text_layers[id(layout)]:
            return region, Counter()
        labels = db.RecursiveShapeIterator(layout, top, index, window, False)
        labels.shape_flags = db.Shapes.STexts
        return region, label_points(db.Texts(labels))

    # Shapes that touch the window are taken whole and not clipped to it. A shape that
    # both files have is taken in both or in neither, and a shape that one file alone
    # has lies inside the window, so the difference is the same as on the whole layer.
    def run(self):
        for pair, window in sorted(self.changed_areas().items()):
            old_region, old_labels = self.flat(self.old, self.old_top, self.old_layers.get(pair), window)
            new_region, new_labels = self.flat(self.new, self.new_top, self.new_layers.get(pair), window)
            difference = (old_region ^ new_region).merged()
            labels = sum(((old_labels - new_labels) + (new_labels - old_labels)).values())
            if difference.is_empty() and labels == 0:
                continue
            area = difference.area() * self.old.dbu * self.old.dbu
            self.changed[pair] = (difference.count(), area, labels)

    def unknown(self):
        found = []
        for pair in self.pairs:
            if pair in self.table:
                continue
            for top, layers in ((self.old_top, self.old_layers), (self.new_top, self.new_layers)):
                index = layers.get(pair)
                if index is not None and not top.bbox(index).empty():
                    found.append(pair)
                    break
        return found


def compare(args):
    start = time.time()
    table, table_path = kit_layer_table()
    comparison = Comparison(args.old, args.new, table)
    comparison.run()
    seconds = time.time() - start

    lines = [
        f"old: {args.old} (top {comparison.old_top.name})",
        f"new: {args.new} (top {comparison.new_top.name})",
        f"layer table: {table_path}",
        f"layers compared: {len(comparison.pairs)}, cells with a difference: {comparison.cells_differing}, "
        f"{seconds:.1f} s",
        "",
        f"{'layer':<22} {'gds':>7}  {'class':<10} {'polygons':>9} {'area um2':>14} {'labels':>7}",
    ]
    for pair, (polygons, area, labels) in sorted(comparison.changed.items()):
        name, kind = table.get(pair, ("unknown", "unknown"))
        lines.append(f"{name:<22} {pair[0]:>4}/{pair[1]:<2}  {kind:<10} {polygons:>9} {area:>14.3f} {labels:>7}")
    if not comparison.changed:
        lines.append("no layer differs")
    lines.append("")

    failures = []
    for pair in comparison.unknown():
        failures.append(f"FAIL layer {pair[0]}/{pair[1]} is not in the kit's layer table")
    for pair, (polygons, area, labels) in sorted(comparison.changed.items()):
        name, kind = table.get(pair, ("unknown", "unknown"))
        if kind in ("front-end", "other"):
            failures.append(f"FAIL {name} ({pair[0]}/{pair[1]}, {kind}) differs: {polygons} polygons, "
                            f"{area:.3f} um2, {labels} labels")
    changed = ", ".join(table.get(pair, ("unknown",))[0] for pair in sorted(comparison.changed)) or "none"
    if failures:
        lines += failures
    else:
        lines.append(f"PASS no front-end layer differs (changed: {changed})")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


def nearest_logic_instance(layout, top):
    center = top.bbox().center()
    best = None
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith("sg13g2_") or re.match(r"sg13g2_(fill|decap|tie)", name):
            continue
        distance = instance.bbox().center().distance(center)
        if best is None or distance < best[0]:
            best = (distance, instance, name)
    if best is None:
        raise CompareError(f"{top.name} places no standard cell of its own")
    return best[1], best[2]


def free_box(layout, top, index, width, height):
    center = top.bbox().center()
    step = 5000
    for ring in range(200):
        for dx in range(-ring, ring + 1):
            for dy in range(-ring, ring + 1):
                if max(abs(dx), abs(dy)) != ring:
                    continue
                box = db.Box(0, 0, width, height).moved(center.x + dx * step, center.y + dy * step)
                if db.RecursiveShapeIterator(layout, top, index, box.enlarged(500, 500), False).at_end():
                    return box
    raise CompareError("no free place for the added shape near the die center")


def make_case(args):
    layout, top = read_layout(args.source)
    dbu = layout.dbu

    if args.make_case == "moved_cell":
        instance, name = nearest_logic_instance(layout, top)
        origin = instance.cplx_trans.disp
        instance.transform(db.Trans(round(CASE_SHIFT_UM / dbu), 0))
        note = f"{name} at ({origin.x * dbu:.3f}, {origin.y * dbu:.3f}) um moved {CASE_SHIFT_UM} um in x"
    else:
        pair = CASE_METAL if args.make_case == "added_metal" else CASE_UNKNOWN
        index = layout.layer(*pair)
        box = free_box(layout, top, index, round(2.0 / dbu), round(0.4 / dbu))
        top.shapes(index).insert(box)
        note = f"box {box.to_dtype(dbu)} um added on {pair[0]}/{pair[1]} in {top.name}"

    layout.write(args.out)
    print(f"{args.make_case}: {note}, written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="layer-by-layer comparison of two GDS files of one top")
    parser.add_argument("old", nargs="?")
    parser.add_argument("new", nargs="?")
    parser.add_argument("--report", help="file that gets the list of changed layers")
    parser.add_argument("--make-case", choices=["moved_cell", "added_metal", "unknown_layer"],
                        help="write a copy of --source with one change, instead of comparing")
    parser.add_argument("--source")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        if args.make_case:
            if not args.source or not args.out:
                parser.error("--make-case needs --source and --out")
            return make_case(args)
        if not args.old or not args.new:
            parser.error("two GDS files are needed")
        return compare(args)
    except CompareError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
