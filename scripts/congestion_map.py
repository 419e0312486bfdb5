#!/usr/bin/env python3
"""Map routing demand against track capacity from a global route's guides.

Reads the routed DEF (die, tracks, gcell grid, macros, supply wires) and the
route guide file that global routing wrote for it.  For each gcell and routing
layer, demand counts the guides that run along the layer's preferred
direction; a guide that covers one gcell only is pin access or a via and is
not counted. Both are counted at each gcell's far edge, as a
global router counts them: demand is the number of guides that cross the
edge, capacity the number of the layer's tracks that cross it, less those
that supply wires and, on M1 to M4, the macros cover there. The ratio is an
estimate of the router's own usage figure: the router also counts via
blockage and its layer adjustments, which this map leaves out.

Prints a table by region and layer, and draws a picture of the horizontal
(M2, M4, M6) and vertical (M3, M5, M7) layers side by side: each gcell shows
the busiest layer of its direction, from dark blue (0) through yellow (70%)
to red (100% of the --full ratio), magenta where there is demand but no
capacity, and the macros outlined in white.
"""

import argparse
import bisect
import collections
import re
import struct
import sys
import zlib

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
MACRO_LAYERS = ("M1", "M2", "M3", "M4")


def fail(message):
    sys.stderr.write("congestion_map: " + message + "\n")
    sys.exit(1)


def read_macro_size(lef, name):
    inside = False
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", name]:
                inside = True
            if inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    fail(f"no SIZE of {name} in {lef}")


def read_def(path, macro_name):
    die = None
    units = None
    gcell = {}
    tracks = collections.defaultdict(list)
    macros = []
    wires = []
    section = None
    pending = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [(int(a), int(b)) for a, b in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
            elif line.startswith("TRACKS"):
                words = line.split()
                if len(words) != 10 or words[7] != "LAYER":
                    fail("unparsed track line: " + line.strip())
                tracks[(words[8], words[1])].append((int(words[2]), int(words[4]), int(words[6])))
            elif line.startswith("GCELLGRID"):
                words = line.split()
                if len(words) != 8:
                    fail("unparsed gcell line: " + line.strip())
                gcell.setdefault(words[1], []).append((int(words[2]), int(words[4]), int(words[6])))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "special"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    pending = match.group(2)
                place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if place:
                    if pending == macro_name:
                        macros.append((int(place.group(1)), int(place.group(2)), place.group(3)))
                    pending = None
            elif section == "special":
                match = re.search(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (.*)", line)
                if not match:
                    continue
                layer, width = match.group(1), int(match.group(2))
                rest = match.group(5).strip().rstrip(";").strip()
                second = re.match(r"\( (\S+) (\S+) \)", rest)
                if second is None:
                    # a via placed at the point: its cut layers are not counted
                    if width != 0 and not rest:
                        fail("unparsed supply wire: " + line.strip())
                    continue
                x1, y1 = int(match.group(3)), int(match.group(4))
                x2 = x1 if second.group(1) == "*" else int(second.group(1))
                y2 = y1 if second.group(2) == "*" else int(second.group(2))
                half = width // 2
                wires.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    if units is None or die is None or "X" not in gcell or "Y" not in gcell:
        fail("no units, die area or gcell grid in " + path)
    if not macros:
        fail(f"no {macro_name} in " + path)
    return units, die, gcell, tracks, macros, wires


def grid_lines(entries):
    lines = set()
    for start, count, step in entries:
        for index in range(count):
            lines.add(start + index * step)
    return sorted(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", required=True, help="the macro's LEF, for its size")
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--png")
    parser.add_argument("--full", type=float, default=1.0, help="ratio drawn in the last colour")
    parser.add_argument("--scale", type=int, default=1, help="pixels a gcell")
    args = parser.parse_args()

    width_um, height_um = read_macro_size(args.lef, args.macro)
    units, die, gcell, tracks, macros, wires = read_def(args.def_file, args.macro)
    xs = grid_lines(gcell["X"])
    ys = grid_lines(gcell["Y"])
    die_x = max(x for x, _ in die)
    die_y = max(y for _, y in die)
    if xs[-1] < die_x:
        xs.append(die_x)
    if ys[-1] < die_y:
        ys.append(die_y)
    columns, rows = len(xs) - 1, len(ys) - 1
    step_x = xs[1] - xs[0]
    step_y = ys[1] - ys[0]

    def column_of(x):
        return min(columns - 1, max(0, (x - xs[0]) // step_x))

    def row_of(y):
        return min(rows - 1, max(0, (y - ys[0]) // step_y))

    # CAPACITY: tracks that cross each gcell's far edge along the layer's
    # preferred direction (the right edge on a horizontal layer, the top
    # edge on a vertical one), as a global router counts them. A track
    # counts as blocked where a supply wire or a macro, widened by half the
    # track pitch for spacing, covers it at the edge.
    layers = HORIZONTAL + VERTICAL
    capacity = {}
    for layer in layers:
        horizontal = layer in HORIZONTAL
        positions = grid_lines(tracks.get((layer, "Y" if horizontal else "X"), []))
        if len(positions) < 2:
            fail("no tracks for " + layer)
        pitch = min(b - a for a, b in zip(positions, positions[1:]))
        counts = [0] * (rows if horizontal else columns)
        for position in positions:
            if horizontal:
                if ys[0] <= position < ys[-1]:
                    counts[row_of(position)] += 1
            else:
                if xs[0] <= position < xs[-1]:
                    counts[column_of(position)] += 1
        table = [[0] * columns for _ in range(rows)]
        for r in range(rows):
            for c in range(columns):
                # the last gcell of a row or column has no far edge
                if (c == columns - 1) if horizontal else (r == rows - 1):
                    continue
                table[r][c] = counts[r] if horizontal else counts[c]
        capacity[layer] = (table, positions, pitch)

    def block(layer, x1, y1, x2, y2):
        table, positions, pitch = capacity[layer]
        horizontal = layer in HORIZONTAL
        low, high = (y1, y2) if horizontal else (x1, x2)
        low -= pitch // 2
        high += pitch // 2
        for position in positions[bisect.bisect_left(positions, low):bisect.bisect_right(positions, high)]:
            if horizontal:
                if not ys[0] <= position < ys[-1]:
                    continue
                r = row_of(position)
                # edges at xs[c + 1] within the wire
                first = bisect.bisect_left(xs, x1)
                last = bisect.bisect_right(xs, x2) - 1
                for edge in range(max(1, first), min(columns, last) + 1):
                    table[r][edge - 1] -= 1
            else:
                if not xs[0] <= position < xs[-1]:
                    continue
                c = column_of(position)
                first = bisect.bisect_left(ys, y1)
                last = bisect.bisect_right(ys, y2) - 1
                for edge in range(max(1, first), min(rows, last) + 1):
                    table[edge - 1][c] -= 1

    boxes = []
    for x, y, orient in macros:
        w, h = (width_um, height_um) if orient in ("N", "S", "FN", "FS") else (height_um, width_um)
        box = (x, y, x + int(round(w * units)), y + int(round(h * units)))
        boxes.append(box)
        for layer in MACRO_LAYERS:
            if layer in capacity:
                block(layer, *box)
    for layer, x1, y1, x2, y2 in wires:
        if layer in capacity:
            block(layer, x1, y1, x2, y2)
    for layer in layers:
        table = capacity[layer][0]
        for r in range(rows):
            for c in range(columns):
                table[r][c] = max(0, table[r][c])

    # DEMAND: guides that cross a gcell's far edge along the layer's
    # direction; a guide within one gcell crosses none
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in layers}
    guides = 0
    counted = 0
    with open(args.guide) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                if len(words) == 1:
                    continue
                fail("unparsed guide line: " + line.strip())
            guides += 1
            layer = words[4]
            if layer not in demand:
                continue
            x1, y1, x2, y2 = (int(word) for word in words[:4])
            c1, c2 = column_of(x1), column_of(x2 - 1)
            r1, r2 = row_of(y1), row_of(y2 - 1)
            horizontal = layer in HORIZONTAL
            if (c2 == c1) if horizontal else (r2 == r1):
                continue
            counted += 1
            table = demand[layer]
            if horizontal:
                for r in range(r1, r2 + 1):
                    for c in range(c1, c2):
                        table[r][c] += 1
            else:
                for r in range(r1, r2):
                    for c in range(c1, c2 + 1):
                        table[r][c] += 1
    if guides == 0:
        fail("no guides in " + args.guide)

    # REGIONS
    notch = None
    die_xs = sorted(set(x for x, _ in die))
    die_ys = sorted(set(y for _, y in die))
    if len(die) == 6:
        notch = (die_xs[1], die_ys[1])
    margin = 3 * units
    near = 5 * units

    def region(x, y):
        for bx1, by1, bx2, by2 in boxes:
            if bx1 <= x < bx2 and by1 <= y < by2:
                return "over the macros"
        for bx1, by1, bx2, by2 in boxes:
            if by1 <= y < by2 and (bx1 - margin <= x < bx1 or bx2 <= x < bx2 + margin):
                return "beside the macro columns (3 um)"
        if notch and ((abs(x - notch[0]) < near and y >= notch[1] - near) or (abs(y - notch[1]) < near and x >= notch[0] - near)):
            return "notch edges (5 um)"
        if x < die_xs[0] + 10 * units:
            return "left core edge (first 10 um)"
        return "other logic"

    def inside_die(x, y):
        return not (notch and x >= notch[0] and y >= notch[1])

    stats = collections.OrderedDict()
    ratio = {}
    for layer in layers:
        ratio[layer] = [[None] * columns for _ in range(rows)]
        for r in range(rows):
            for c in range(columns):
                x = (xs[c] + xs[c + 1]) // 2
                y = (ys[r] + ys[r + 1]) // 2
                if not inside_die(x, y):
                    continue
                cap = capacity[layer][0][r][c]
                need = demand[layer][r][c]
                if cap == 0:
                    value = None if need == 0 else float("inf")
                else:
                    value = need / cap
                ratio[layer][r][c] = value
                key = (region(x, y), layer)
                entry = stats.setdefault(key, [0, 0.0, 0.0, 0, 0, 0.0])
                entry[0] += 1
                entry[1] += need
                entry[2] += cap
                if value is not None and value > 0.8:
                    entry[3] += 1
                if value is not None and value > 1.0:
                    entry[4] += 1
                if value is not None:
                    entry[5] = max(entry[5], value)

    print(f"{columns} x {rows} gcells of {step_x / units:.2f} x {step_y / units:.2f} um; "
          f"{guides} guides, {counted} counted; {len(boxes)} macros; {len(wires)} supply wires")
    print()
    print("| region | layer | gcells | demand / capacity | over 80% | over 100% | highest |")
    print("|---|---|---|---|---|---|---|")
    order = ["beside the macro columns (3 um)", "notch edges (5 um)", "left core edge (first 10 um)",
             "other logic", "over the macros"]
    for name in order:
        for layer in layers:
            entry = stats.get((name, layer))
            if not entry:
                continue
            count, need, cap, over80, over100, top = entry
            share = need / cap if cap > 0 else float("inf")
            top_text = "inf" if top == float("inf") else f"{100 * top:.0f}%"
            print(f"| {name} | {layer} | {count} | {100 * share:.1f}% | {over80} | {over100} | {top_text} |")

    # PICTURE: the busiest layer of each direction, per gcell
    if args.png:
        scale = args.scale
        gap = 12
        stops = [(0.0, (20, 30, 90)), (0.4, (30, 150, 160)), (0.7, (240, 220, 40)),
                 (0.9, (240, 120, 20)), (1.0, (200, 0, 0))]

        def colour(value):
            if value == float("inf"):
                return [255, 0, 255]
            level = max(0.0, min(1.0, value / args.full))
            for (low, first), (high, second) in zip(stops, stops[1:]):
                if level <= high:
                    part = (level - low) / (high - low)
                    return [int(a + (b - a) * part) for a, b in zip(first, second)]
            return list(stops[-1][1])

        # macro outlines in white
        outline = set()
        for bx1, by1, bx2, by2 in boxes:
            c1, c2, r1, r2 = column_of(bx1), column_of(bx2 - 1), row_of(by1), row_of(by2 - 1)
            for c in range(c1, c2 + 1):
                outline.add((c, r1))
                outline.add((c, r2))
            for r in range(r1, r2 + 1):
                outline.add((c1, r))
                outline.add((c2, r))

        panels = []
        for group in (HORIZONTAL, VERTICAL):
            panel = []
            for r in range(rows - 1, -1, -1):
                line = []
                for c in range(columns):
                    x = (xs[c] + xs[c + 1]) // 2
                    y = (ys[r] + ys[r + 1]) // 2
                    if not inside_die(x, y):
                        rgb = [255, 255, 255]
                    else:
                        values = [ratio[layer][r][c] for layer in group if ratio[layer][r][c] is not None]
                        rgb = colour(max(values)) if values else [90, 90, 90]
                    if (c, r) in outline:
                        rgb = [255, 255, 255]
                    line.extend(rgb * scale)
                for _ in range(scale):
                    panel.append(line)
            panels.append(panel)
        pixels = []
        for index in range(len(panels[0])):
            pixels.append(bytes(panels[0][index] + [255, 255, 255] * gap + panels[1][index]))
        width = columns * scale * 2 + gap
        height = rows * scale
        raw = b"".join(b"\x00" + row for row in pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(args.png, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
