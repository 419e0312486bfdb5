#!/usr/bin/env python3
"""Map the static drop of one rail from the grid analysis of a sign-off run."""

import argparse
import collections
import csv
import re
import struct
import sys
import zlib

WIDTHS = {"M1": 0.018, "M2": 0.018, "M4": 0.048, "M5": 0.12, "M6": 0.288, "M7": 0.544}
CUTS = {("M2", "M3"): ("V2", 3), ("M3", "M4"): ("V3", 2), ("M4", "M5"): ("V4", 2),
        ("M5", "M6"): ("V5", 2), ("M6", "M7"): ("V6", 6)}
PARTS = ["M1 and M2 rails", "M2 to M5 via stacks", "M5 straps", "M5 to M6 vias",
         "M6 straps", "M6 to M7 vias", "macro pins (M4)"]


def fail(message):
    sys.stderr.write("ir_map: " + message + "\n")
    sys.exit(1)


def read_ohms(tcl):
    with open(tcl) as handle:
        for line in handle:
            if line.startswith("set ::so::ohms"):
                values = re.findall(r'"([^"]*)"', line)
                return {values[i]: float(values[i + 1]) for i in range(0, len(values), 2)}
    fail("no layer resistances in " + tcl)


def read_def(path):
    macros = []
    die = None
    inside = False
    pending = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                points = [(int(a), int(b)) for a, b in re.findall(r"\( (\d+) (\d+) \)", line)]
                die = points
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    pending = match.group(2)
                place = re.search(r"(?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", line)
                if place and pending and pending.startswith("fakeram"):
                    macros.append((int(place.group(1)) / 1000.0, int(place.group(2)) / 1000.0))
                if place:
                    pending = None
    if die is None or not macros:
        fail("no die area or no macros in " + path)
    return [(x / 1000.0, y / 1000.0) for x, y in die], macros


def region(x, y, columns, notch, core):
    if x < core[0] + 10.0:
        return "left core edge (first 10 um)"
    if x > core[2] - 10.0:
        return "right core edge (last 10 um)"
    for left, right, bottom, top in columns:
        if left - 1.0 <= x <= right + 1.0 and bottom - 1.0 <= y <= top + 1.0:
            return "macro columns"
    for left, right, bottom, top in columns:
        if (left - 4.0 <= x < left - 1.0 or right + 1.0 < x <= right + 4.0) and bottom <= y <= top:
            return "row ends beside macro columns (3 um)"
    if notch and (abs(x - notch[0]) < 5.0 and y > notch[1] or abs(y - notch[1]) < 5.0 and x > notch[0]):
        return "notch edges (5 um)"
    if notch and y > notch[1]:
        return "band above the notch line"
    return "logic between and above the columns"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(drop, full):
    level = max(0.0, min(1.0, drop / full))
    stops = [(0.0, (20, 30, 90)), (0.45, (30, 150, 160)), (0.7, (240, 220, 40)),
             (0.9, (240, 120, 20)), (1.0, (200, 0, 0))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if level <= high:
            part = (level - low) / (high - low)
            return [int(a + (b - a) * part) for a, b in zip(first, second)]
    return list(stops[-1][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv, NET.current.csv, NET.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, default=0.70)
    parser.add_argument("--threshold-mv", type=float, default=6.0)
    parser.add_argument("--trace", help="trace this instance's node instead of the worst")
    parser.add_argument("--png")
    parser.add_argument("--full-mv", type=float, default=8.0)
    args = parser.parse_args()

    ohms = read_ohms(f"{args.ir}/{args.net}.tcl")
    die, macros = read_def(args.def_file)
    xs = sorted(set(x for x, _ in die))
    ys = sorted(set(y for _, y in die))
    core = (xs[0] + 2.16, ys[0] + 2.16, xs[-1] - 2.16, ys[-1] - 2.16)
    notch = None
    if len(die) == 6:
        notch = (xs[1], ys[1])
    columns = {}
    for x, y in macros:
        columns.setdefault(round(x, 3), []).append(y)
    boxes = []
    for x, y_list in columns.items():
        boxes.append((x, x + 16.72, min(y_list), max(y_list) + 42.0))

    # NODES
    nodes = []
    ground = args.net.upper().startswith("VSS")
    with open(f"{args.ir}/{args.net}.voltage.csv") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail("unexpected voltage header " + ",".join(header))
        for row in reader:
            if len(row) != 6:
                fail("unparsed voltage line " + ",".join(row))
            volts = float(row[5])
            drop = volts if ground else args.supply - volts
            nodes.append((drop, row[0], row[2], float(row[3]), float(row[4])))
    if not nodes:
        fail("no nodes")
    nodes.sort(reverse=True)
    worst = nodes[0]

    # REGIONS
    threshold = args.threshold_mv / 1000.0
    table = collections.OrderedDict()
    for drop, name, layer, x, y in nodes:
        key = region(x, y, boxes, notch, core)
        entry = table.setdefault(key, [0, 0, 0.0, None])
        entry[0] += 1
        if drop > threshold:
            entry[1] += 1
        if drop > entry[2]:
            entry[2] = drop
            entry[3] = (name, x, y)
    print(f"net {args.net}: {len(nodes)} nodes, worst {worst[0] * 1000:.2f} mV at {worst[1]} ({worst[3]:.2f}, {worst[4]:.2f})")
    print(f"nodes over {args.threshold_mv:.1f} mV: {sum(1 for n in nodes if n[0] > threshold)}")
    print()
    print(f"| region | nodes | over {args.threshold_mv:.1f} mV | worst mV | worst at |")
    print("|---|---|---|---|---|")
    for key, (count, over, drop, where) in sorted(table.items(), key=lambda item: -item[1][2]):
        print(f"| {key} | {count} | {over} | {drop * 1000:.2f} | {where[0]} ({where[1]:.1f}, {where[2]:.1f}) |")

    # SPLIT FROM THE WORST NODE UP TO THE M7 STRAP
    # Current always grows toward the feed, so the edge with the largest
    # current at each node leads upward.
    edges = collections.defaultdict(list)
    with open(f"{args.ir}/{args.net}.current.csv") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7:
            fail("unexpected current header")
        for row in reader:
            if len(row) != 7:
                fail("unparsed current line " + ",".join(row))
            first = (row[0], float(row[1]), float(row[2]))
            second = (row[3], float(row[4]), float(row[5]))
            amps = float(row[6])
            edges[first].append((amps, second))
            edges[second].append((amps, first))
    if args.trace:
        traced = [node for node in nodes if node[1] == args.trace]
        if not traced:
            fail("no node of " + args.trace)
        worst = traced[0]
    start = (worst[2], worst[3], worst[4])
    if start not in edges:
        # A macro's node is listed on M1 but lies on its M4 pin
        near = [key for key in edges if abs(key[2] - worst[4]) < 1e-3 and abs(key[1] - worst[3]) < 0.5]
        if not near:
            fail("worst node not in the current file")
        start = min(near, key=lambda key: abs(key[1] - worst[3]))
    split = collections.OrderedDict((part, 0.0) for part in PARTS)
    node = start
    seen = {node}
    steps = 0
    while node[0] != "M7":
        choices = [(amps, other) for amps, other in edges[node] if other not in seen]
        if not choices:
            fail("path from the worst node ends before M7")
        amps, other = max(choices)
        layers = tuple(sorted((node[0], other[0]), key=lambda name: int(name[1:])))
        if layers[0] == layers[1]:
            length = abs(node[1] - other[1]) + abs(node[2] - other[2])
            resistance = ohms[layers[0]] * length / WIDTHS[layers[0]]
            part = {"M1": PARTS[0], "M2": PARTS[0], "M4": PARTS[6], "M5": PARTS[2],
                    "M6": PARTS[4], "M7": PARTS[5]}[layers[0]]
        elif layers == ("M1", "M2"):
            resistance = ohms["V1"]
            part = PARTS[0]
        else:
            cut, count = CUTS[layers]
            resistance = ohms[cut] / count
            part = {"M3": PARTS[1], "M4": PARTS[1], "M5": PARTS[1], "M6": PARTS[3], "M7": PARTS[5]}[layers[1]]
        split[part] += amps * resistance
        seen.add(other)
        node = other
        steps += 1
        if steps > 100000:
            fail("path from the worst node does not reach M7")
    total = sum(split.values())
    print()
    print(f"split of the drop at {worst[1]} along its feed path ({steps} segments), estimated {total * 1000:.2f} mV against {worst[0] * 1000:.2f} mV solved")
    print()
    print("| part | mV | share |")
    print("|---|---|---|")
    for part, drop in split.items():
        print(f"| {part} | {drop * 1000:.2f} | {100 * drop / total:.0f}% |")

    # PICTURE
    if args.png:
        width = int(xs[-1]) + 1
        height = int(ys[-1]) + 1
        grid = [[None] * width for _ in range(height)]
        for drop, name, layer, x, y in nodes:
            column = min(width - 1, int(x))
            line = min(height - 1, int(y))
            if grid[line][column] is None or drop > grid[line][column]:
                grid[line][column] = drop
        scale = 3
        pixels = []
        for line in range(height - 1, -1, -1):
            row = []
            for column in range(width):
                value = grid[line][column]
                inside = any(left <= column <= right and bottom <= line <= top for left, right, bottom, top in boxes)
                if value is None:
                    rgb = [70, 70, 70] if inside else [255, 255, 255]
                else:
                    rgb = colour(value, args.full_mv / 1000.0)
                row.extend(rgb * scale)
            for _ in range(scale):
                pixels.append(row)
        write_png(args.png, width * scale, height * scale, pixels)


if __name__ == "__main__":
    main()
