#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


class AbstractError(Exception):
    pass


def read_die_area(path):
    """Die outline of a DEF as a polygon in database units."""
    text = ""
    with open(path) as handle:
        for line in handle:
            if text or line.startswith("DIEAREA"):
                text += line
                if ";" in line:
                    break
            elif line.startswith(("COMPONENTS", "ROW")):
                break
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    if len(points) < 4:
        raise AbstractError(f"{path}: no DIEAREA")
    return db.Polygon([db.Point(x, y) for x, y in points])


def to_dbu(value):
    return int(round(float(value) * 1000))


def read_abstract(path):
    """Lines of the LEF, the span of its OBS block, pin shapes by layer and the OBS layers in order."""
    with open(path) as handle:
        lines = handle.readlines()
    pins = {}
    obs_layers = []
    obs_start = obs_end = None
    layer = None
    in_pin = False
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            in_pin = True
        elif words[0] == "OBS":
            obs_start = index
            in_pin = False
        elif words[0] == "END" and obs_start is not None and obs_end is None and len(words) == 1:
            obs_end = index
        elif words[0] == "LAYER":
            layer = words[1]
            if obs_start is not None and obs_end is None:
                obs_layers.append(layer)
        elif words[0] == "RECT" and in_pin:
            box = db.Box(*[to_dbu(value) for value in words[1:5]])
            pins.setdefault(layer, []).append(box)
        elif words[0] == "POLYGON":
            raise AbstractError(f"{path}:{index + 1}: polygons are not read")
    if obs_start is None or obs_end is None:
        raise AbstractError(f"{path}: no OBS block")
    return lines, obs_start, obs_end, pins, obs_layers


def rectangles(region):
    boxes = []
    for polygon in region.each_merged():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                raise AbstractError("the outline is not rectilinear")
            boxes.append(piece.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def main():
    parser = argparse.ArgumentParser(description="Obstruct a block abstract over its die outline only.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top-layer", required=True, help="highest layer that the block occupies")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        outline = db.Region(read_die_area(options.def_file))
        lines, obs_start, obs_end, pins, obs_layers = read_abstract(options.lef)
        if options.top_layer not in obs_layers:
            raise AbstractError(f"{options.lef}: {options.top_layer} has no obstruction")
    except (AbstractError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    # OBSTRUCTIONS OVER THE L
    # Layers above the top one are left to the NIC's grid. On each layer
    # the pins of that layer are cut out, so the top reaches them.
    kept = obs_layers[: obs_layers.index(options.top_layer) + 1]
    block = ["  OBS\n"]
    for layer in kept:
        region = outline - db.Region(pins.get(layer, []))
        block.append(f"    LAYER {layer} ;\n")
        for box in rectangles(region):
            block.append(f"      RECT {box.left / 1000:.3f} {box.bottom / 1000:.3f} "
                         f"{box.right / 1000:.3f} {box.top / 1000:.3f} ;\n")
    block.append("  END\n")

    with open(options.out, "w") as handle:
        handle.writelines(lines[:obs_start] + block + lines[obs_end + 1:])
    dropped = [layer for layer in obs_layers if layer not in kept]
    print(f"{options.out}: obstructions over the outline on {len(kept)} layers, none on {' '.join(dropped) or 'no layer'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
