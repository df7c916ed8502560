import os
import sys

import klayout.db as db

FILL_PURPOSE = "FILL"


def fill_layers(layer_map):
    """GDS layer and datatype of each routing layer's fill, from the kit's layer map."""
    layers = {}
    with open(layer_map) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[1] == FILL_PURPOSE:
                layers[fields[0]] = (int(fields[2]), int(fields[3]))
    if not layers:
        raise SystemExit(f"no {FILL_PURPOSE} layers in {layer_map}")
    return layers


def fill_rects(gds, rects, layer_map, skip_cells=()):
    """Write the fill of the top cell of gds to rects, one rectangle a line (layer xlo ylo xhi yhi, um).

    Shapes in skip_cells and below them are left out, so a partition's fill stays
    with the partition's own list.
    """
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    for name in skip_cells:
        if not layout.has_cell(name):
            raise SystemExit(f"{gds} has no cell {name} to leave out")
    counts = {}
    with open(rects, "w") as handle:
        for name, (number, datatype) in fill_layers(layer_map).items():
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            for cell in skip_cells:
                shapes.unselect_cells(cell)
            region = db.Region(shapes)
            # a fill shape that is no rectangle is written as its horizontal slices
            boxes = []
            for polygon in region.each():
                if polygon.is_box():
                    boxes.append(polygon.bbox())
                else:
                    boxes.extend(part.bbox() for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids))
            for box in boxes:
                dbox = box.to_dtype(layout.dbu)
                handle.write(f"{name} {dbox.left:.3f} {dbox.bottom:.3f} {dbox.right:.3f} {dbox.top:.3f}\n")
            if boxes:
                counts[name] = len(boxes)
    if not counts:
        raise SystemExit(f"no fill shapes in {top.name} of {gds}")
    for name, count in counts.items():
        print(f"{top.name} fill: {count} rectangles on {name}")
    return counts


if __name__ == "__main__":
    if len(sys.argv) < 3:
        raise SystemExit("usage: fill_rects.py FILL.gds RECTS.txt [CELL_LEFT_OUT ...]")
    kit_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    fill_rects(sys.argv[1], sys.argv[2], kit_map, sys.argv[3:])
