import argparse
import os
import sys
import time
from collections import Counter

import klayout.db as db

from fill import (ACROSS_X, CLOCK_KEEPOUT, DRAWING, EDGE_MARGIN, FILLER, GRID, LAYERS, MASK, NOFILL, NOMETFILLER,
                  PIN, ROUTING_ORDER, SLIT, TRANS, Density, Fill, FillError, fill_rows, layer_rules, nm, shapes,
                  windows)

# gds layers of the metal stack and its vias, the only ones that a metal-only change may touch
METAL_STACK = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}
DEVICE_FILL = {(1, FILLER), (5, FILLER)}


def released_shapes(cell, index):
    # the fill as written, one shape a tile, so that shapes are counted and dropped singly
    region = db.Region(cell.shapes(index)) if index is not None else db.Region()
    region.merged_semantics = False
    return region


def texts(cell, index):
    return Counter((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                   for shape in cell.shapes(index).each(db.Shapes.STexts))


class Refill(Fill):
    def __init__(self, args):
        super().__init__(args)
        self.released = db.Layout()
        self.read_gds(self.released, args.released)
        self.released_top = self.released.cell(self.level)
        if self.released_top is None or self.released_top.parent_cells() != 0:
            raise FillError(f"{args.released} has no top cell {self.level}")
        self.compare()

        self.released_fill = {}
        missing = []
        for name, number, _, _ in LAYERS:
            fill = released_shapes(self.released_top, self.released.find_layer(number, FILLER))
            if fill.is_empty():
                missing.append(name)
            self.released_fill[number] = fill
        if missing:
            raise FillError(f"{args.released} holds no fill in {self.level} on {', '.join(missing)}")
        self.changes = []

    def fail_outside(self, what):
        raise FillError(f"{self.args.gds} differs from {self.args.released} outside the metal stack: {what}")

    @staticmethod
    def wiring_cells(layout):
        others = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in METAL_STACK]
        return {cell.cell_index() for cell in layout.each_cell()
                if not cell.bbox().empty() and all(cell.bbox(index).empty() for index in others)}

    @staticmethod
    def placements_of(layout, top, wiring):
        found = Counter()
        for instance in top.each_inst():
            if instance.cell_index in wiring:
                continue
            array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
            found[(layout.cell(instance.cell_index).name, str(instance.dcplx_trans)) + array] += 1
        return found

    def compare(self):
        old, new = self.released, self.layout
        old_top, new_top = self.released_top, self.top
        if old_top.bbox() != self.extent:
            self.fail_outside(f"the extent is {self.extent} here and {old_top.bbox()} as released")

        # every placed cell at its released place, vias and wire cells aside
        old_places = self.placements_of(old, old_top, self.wiring_cells(old))
        new_places = self.placements_of(new, new_top, self.wiring_cells(new))
        if old_places != new_places:
            added = sorted((new_places - old_places).elements())
            dropped = sorted((old_places - new_places).elements())
            listed = [f"{key[0]} at {key[1]} only here" for key in added[:3]]
            listed += [f"{key[0]} at {key[1]} only as released" for key in dropped[:3]]
            self.fail_outside(f"placements differ, {len(added)} only here and {len(dropped)} only as released ("
                              + ", ".join(listed) + ")")

        # cells of one name hold the same layout, the partition with its fill included
        infos = {(info.layer, info.datatype) for layout in (old, new)
                 for info in (layout.get_info(index) for index in layout.layer_indexes())}
        for cell in new.each_cell():
            if cell.cell_index() == new_top.cell_index():
                continue
            other = old.cell(cell.name)
            if other is None:
                continue
            for pair in sorted(infos):
                old_index, new_index = old.find_layer(*pair), new.find_layer(*pair)
                old_region = db.Region(other.shapes(old_index)) if old_index is not None else db.Region()
                new_region = db.Region(cell.shapes(new_index)) if new_index is not None else db.Region()
                old_texts = texts(other, old_index) if old_index is not None else Counter()
                new_texts = texts(cell, new_index) if new_index is not None else Counter()
                if not (old_region ^ new_region).is_empty() or old_texts != new_texts:
                    self.fail_outside(f"cell {cell.name} differs on {pair[0]}/{pair[1]}")

        # the top's own shapes below and beside the metal stack, where only the released device fill is extra
        for pair in sorted(infos):
            if pair[0] in METAL_STACK:
                continue
            old_index, new_index = old.find_layer(*pair), new.find_layer(*pair)
            old_region = db.Region(old_top.shapes(old_index)) if old_index is not None else db.Region()
            new_region = db.Region(new_top.shapes(new_index)) if new_index is not None else db.Region()
            if pair in DEVICE_FILL:
                old_region = db.Region()
            old_texts = texts(old_top, old_index) if old_index is not None else Counter()
            new_texts = texts(new_top, new_index) if new_index is not None else Counter()
            if not (old_region ^ new_region).is_empty() or old_texts != new_texts:
                self.fail_outside(f"{self.level} differs on {pair[0]}/{pair[1]}")
        self.notes.append(f"released fill taken from {self.args.released}, whose cells and layers outside the "
                          "metal stack match")

    def partition_shapes(self, layers):
        part = shapes(self.layout, self.partition, layers)
        part_fill = shapes(self.layout, self.partition, [(number, FILLER) for number, _ in layers])
        return part, part_fill

    def device(self, cell_boxes):
        # the cells are where they were, so the device fill stays as released
        rules = self.rules
        skip = self.own_skip()
        for name, number, layers in (("Activ", 1, [(1, DRAWING), (1, MASK)]), ("GatPoly", 5, [(5, DRAWING)])):
            fill = self.released_fill[number]
            own = shapes(self.layout, self.top, layers, skip)
            if own.is_empty() and self.partition is None:
                raise FillError(f"no {name} shapes in {self.level}")
            part = part_fill = None
            if self.partition is not None:
                part = shapes(self.layout, self.partition, layers)
                part_fill = shapes(self.layout, self.partition, [(number, FILLER)])
            overlaps = [db.Region() for _ in self.placements]
            if name == "Activ":
                limits = {"global": (rules["AFil_g"], rules["AFil_g1"]), "local": (rules["AFil_g2"], rules["AFil_g3"]),
                          "window": nm(rules["AFil_g_w"])}
            else:
                limits = {"global": (rules["GFil_g"], None), "local": None, "window": None}
            before = Density(own, part, self.placements, overlaps)
            base = Density(own, (part + part_fill).merged() if part is not None else None, self.placements, overlaps)
            ratio = (base.area() + fill.area()) / self.extent.area()
            inherited = part_fill.count() * len(self.placements) if part_fill is not None else 0
            self.record(name, number, limits, before, base, fill, inherited, "released", [("released", ratio)])
            self.changes.append({"name": name, "released": fill.count(), "kept": fill.count(), "removed": 0,
                                 "added": 0, "touched": None, "drawn": 0.0})

    def drawn(self):
        # the level's own wiring on each routing layer, and where it differs from the released wiring
        skip = self.own_skip()
        found = {}
        for name, number, _, kind in LAYERS:
            if kind == "device":
                continue
            drawn = shapes(self.layout, self.top, [(number, DRAWING)], skip)
            pins = shapes(self.layout, self.top, [(number, PIN)], skip)
            released = shapes(self.released, self.released_top, [(number, DRAWING), (number, PIN)], skip)
            changed = ((drawn + pins) ^ released).merged()
            if not released_shapes(self.top, self.layout.find_layer(number, FILLER)).is_empty():
                raise FillError(f"{self.args.gds} already holds {name} fill in {self.level}")
            found[name] = (drawn, pins, changed)
        return found

    def blocked(self, name, number, lef_name, rules, drawn, pins, macro_boxes, partition_boxes):
        # fill.py's keep-outs of one layer, its own fill aside
        skip = self.own_skip()
        spacing = rules["spacing"]
        blocked = (drawn + pins).sized(spacing)
        if rules["wide"] is not None:
            wide_width, wide_space = rules["wide"]
            wide = drawn.sized(-wide_width // 2).sized(wide_width // 2)
            blocked += wide.sized(wide_space)
        blocked += shapes(self.layout, self.top, [(number, NOFILL), NOMETFILLER, (number, SLIT)], skip)
        blocked += shapes(self.layout, self.top, [TRANS], skip).sized(rules["trans"])
        if lef_name in macro_boxes:
            blocked += macro_boxes[lef_name].sized(spacing)
        if not partition_boxes.is_empty():
            blocked += partition_boxes.sized(spacing)
        blocked += self.clock_keepout(name)
        return blocked

    def reach(self, name, rules, wiring):
        # where a changed shape on this layer or the next ones can bar fill
        distance = max(rules["spacing"], rules["wide"][1] if rules["wide"] else 0, nm(CLOCK_KEEPOUT["same"]))
        region = wiring[name][2].sized(distance + GRID)
        position = ROUTING_ORDER.index(name)
        for other in ROUTING_ORDER[max(0, position - 1):position + 2]:
            if other != name and other in wiring:
                region += wiring[other][2].sized(nm(CLOCK_KEEPOUT["adjacent"]) + GRID)
        return region

    def refill(self, name, number, lef_name, kind, macro_boxes, partition_boxes, wiring):
        rules = layer_rules(self.rules, name, kind)
        skip = self.own_skip()
        drawn, pins, changed = wiring[name]
        lanes = name == "TopMetal2" and self.args.top_def
        if drawn.is_empty() and not lanes:
            raise FillError(f"no {name} shapes in {self.level}")
        blocked = self.blocked(name, number, lef_name, rules, drawn, pins, macro_boxes, partition_boxes)
        if lanes:
            blocked += self.lanes(rules)

        # released fill that the new layout bars goes, the rest stays
        released = self.released_fill[number]
        removed = released.overlapping(blocked)
        kept = released.not_overlapping(blocked)
        away = removed.not_overlapping(self.reach(name, rules, wiring))
        if not away.is_empty():
            box = away.bbox()
            raise FillError(f"{away.count()} released {name} fill shapes break the fill rules away from any change "
                            f"(within {box.left / 1000:.3f} {box.bottom / 1000:.3f} {box.right / 1000:.3f} "
                            f"{box.top / 1000:.3f} um), so {self.args.released} is not this level's released fill")

        # density as fill.py counts it, with the partition's shapes at each placement
        slits = shapes(self.layout, self.top, [(number, SLIT)], skip)
        own = drawn - slits
        part = part_fill = None
        overlaps = []
        if self.partition is not None:
            part_slits = shapes(self.layout, self.partition, [(number, SLIT)])
            part = shapes(self.layout, self.partition, [(number, DRAWING)]) - part_slits
            part_fill = shapes(self.layout, self.partition, [(number, FILLER)]) - part_slits
            obstacle = (drawn + pins).sized(rules["spacing"])
            conflicts = 0
            for trans in self.placements:
                outline = db.Region(self.partition.bbox().transformed(trans))
                overlaps.append((own & outline) & part.transformed(trans))
                near = (obstacle & outline).transformed(trans.inverted())
                conflicts += (near & part_fill).count()
            if conflicts:
                raise FillError(f"the partition's {name} fill comes within {rules['spacing'] / 1000} um of "
                                f"{self.level}'s own {name} shapes at {conflicts} places")
        base = Density(own, (part + part_fill).merged() if part is not None else None, self.placements, overlaps)
        before = Density(own, part, self.placements, overlaps)

        def ratio(fill, box=None):
            if box is None:
                return (base.area() + fill.area()) / self.extent.area()
            return (base.area(box) + fill.area(box)) / box.area()

        # the density windows that the change reaches, the whole level where the kit sets no window, and those
        # of them left under the kit's minimum
        moved = changed + db.Region([polygon.bbox() for polygon in removed.each()])
        global_low = rules["global"][0]
        if rules["window"]:
            every, low = windows(self.extent, rules["window"]), rules["local"][0]
        else:
            every, low = [self.extent], global_low
        touched = [box for box in every if not (moved & db.Region(box)).is_empty()]
        short = [box for box in touched if ratio(kept, box) < low]
        targets = list(touched) if ratio(kept) < global_low else short

        # fill is added only there, with fill.py's plans in its order
        added = db.Region()
        plan = "kept"
        tried = [("kept", ratio(kept))]
        if targets:
            margin = nm(EDGE_MARGIN[kind])
            allowed = (db.Region(self.die.enlarged(-margin, -margin)) - blocked
                       - kept.sized(rules["fill_space"])) & db.Region(targets)
            best = None
            for name_of_plan, passes in rules["plans"]:
                candidate = fill_rows(allowed, passes, name in ACROSS_X)
                fill = kept + candidate
                lowest = min([ratio(fill, box) - low for box in short] + [ratio(fill) - global_low])
                tried.append((name_of_plan, ratio(fill)))
                if best is None or lowest > best[2]:
                    best = (name_of_plan, candidate, lowest)
                if lowest >= 0:
                    break
            plan, added, _ = best
            plan = f"kept+{plan}"
        fill = kept + added
        fill.merged_semantics = False
        inherited = part_fill.count() * len(self.placements) if part_fill is not None else 0
        self.record(name, number, rules, before, base, fill, inherited, plan, tried if targets else [])
        lowest = min((ratio(fill, box) for box in touched), default=None)
        self.changes.append({"name": name, "released": released.count(), "kept": kept.count(),
                             "removed": removed.count(), "added": added.count(),
                             "touched": (len(touched), len(every), lowest),
                             "drawn": changed.area() / 1e6})

    def run(self):
        started = time.time()
        macro_boxes, cell_boxes, partition_boxes = self.outlines()
        self.device(cell_boxes)
        wiring = self.drawn()
        for name, number, lef_name, kind in LAYERS:
            if kind != "device":
                self.refill(name, number, lef_name, kind, macro_boxes, partition_boxes, wiring)
        self.notes.append(f"refilled in {time.time() - started:.0f} s")

    def report(self):
        lines = [f"local refill of {self.level}",
                 f"released fill: {self.args.released}",
                 f"changed layout: {self.args.gds}",
                 "a released fill shape is removed where the changed layout bars it by the fill rules, and fill is "
                 "added only in the density windows that the change reaches where one falls under its minimum",
                 "",
                 f"{'layer':<10} {'released':>9} {'kept':>9} {'removed':>8} {'added':>6} {'changed':>8} "
                 f"{'windows touched':>16} {'touched min %':>14} {'drawn changed um2':>18}"]
        for change in self.changes:
            touched = low = "-"
            if change["touched"]:
                count, total, lowest = change["touched"]
                touched = f"{count} of {total}"
                low = f"{100 * lowest:.2f}" if lowest is not None else "-"
            lines.append(f"{change['name']:<10} {change['released']:>9} {change['kept']:>9} {change['removed']:>8} "
                         f"{change['added']:>6} {change['removed'] + change['added']:>8} {touched:>16} {low:>14} "
                         f"{change['drawn']:>18.3f}")
        total = sum(change["removed"] + change["added"] for change in self.changes)
        lines.append("")
        lines.append(f"fill shapes changed: {total}")
        return "\n".join(lines) + "\n"

    def write(self):
        for number, fill in self.fills.items():
            fill.merged_semantics = False
        super().write()
        folder = os.path.dirname(os.path.abspath(self.args.report))
        os.makedirs(folder, exist_ok=True)
        temporary = os.path.join(folder, f".refill.{os.getpid()}.txt")
        with open(temporary, "w") as handle:
            handle.write(self.report())
        os.replace(temporary, self.args.report)


def main():
    parser = argparse.ArgumentParser(description="metal fill of a metal-only change, kept as released where the "
                                                 "change allows")
    parser.add_argument("--level", required=True)
    parser.add_argument("--released", required=True, help="the released level's filled GDS")
    parser.add_argument("--gds", required=True, help="the changed level's GDS before fill")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--partition", help="the filled partition's GDS, merged into the top")
    parser.add_argument("--top-def", help="the top's DEF, whose TopMetal2 straps cross the partition")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro whose obstructions bar fill")
    args = parser.parse_args()
    try:
        refill = Refill(args)
        refill.run()
        refill.write()
    except FillError as error:
        print(f"refill.py: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(refill.summary())
    sys.stdout.write("\n" + refill.report())
    return 0


if __name__ == "__main__":
    sys.exit(main())
