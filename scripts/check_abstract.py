#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Pins reach the die edge on layers that run across it
EDGE_LAYERS = {
    "left": {"M4", "M6"},
    "right": {"M4", "M6"},
    "notch upright": {"M4", "M6"},
    "bottom": {"M3", "M5"},
    "top": {"M3", "M5"},
    "notch floor": {"M3", "M5"},
}
CORNER_REACH_UM = 5.0
SHOWN = 12


class CheckError(Exception):
    pass


def to_dbu(value):
    return int(round(float(value) * 1000))


# INPUTS
def read_outline(path):
    text = ""
    with open(path) as handle:
        for line in handle:
            if text or line.startswith("DIEAREA"):
                text += line
                if ";" in line:
                    break
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    if len(points) < 4:
        raise CheckError(f"{path}: no DIEAREA")
    return points


def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": {}}
    section = None
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                section = "macro"
            elif section is None:
                continue
            elif key == "SIZE":
                macro["size"] = (to_dbu(words[1]), to_dbu(words[3]))
            elif key == "PIN":
                pin = {"use": "SIGNAL", "direction": "", "shapes": []}
                macro["pins"].setdefault(words[1], []).append(pin)
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = db.Box(*[to_dbu(value) for value in words[1:5]])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    macro["obs"].setdefault(layer, []).append(box)
                else:
                    raise CheckError(f"{path}:{number}: RECT outside a pin or OBS")
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif key == "END":
                if section == "pin" and len(words) > 1:
                    section = "macro"
                elif section == "obs" and len(words) == 1:
                    section = "macro"
            elif key in ("POLYGON", "PATH", "VIA"):
                raise CheckError(f"{path}:{number}: {key} shapes are not read")
            elif key not in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PORT", "SHAPE", "PROPERTY"):
                raise CheckError(f"{path}:{number}: unparsed statement {key}")
    if macro["size"] is None:
        raise CheckError(f"{path}: no MACRO with a SIZE")
    return macro


def read_port_table(path):
    """{port bit: edge text} from the interface's port table."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nPorts\n-----")
    if start < 0:
        raise CheckError(f"{path}: no Ports section")
    rows = []
    for line in text[start:].split("\n")[3:]:
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("      ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line and not line.startswith(" ") and rows:
            break
    header = rows.pop(0)
    if header[:5] != ["name", "width", "dir", "clock", "edge of the die"]:
        raise CheckError(f"{path}: port table header is {header}")
    ports = {}
    for row in rows:
        name = row[0].strip("`")
        width = row[1]
        match = re.fullmatch(r"\[(\d+):(\d+)\]", width)
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = row[4]
        elif width == "1":
            ports[name] = row[4]
        else:
            raise CheckError(f"{path}: width {width!r} of {name} not read")
    return ports


# GEOMETRY OF THE L
class Outline:
    def __init__(self, points):
        self.polygon = db.Polygon([db.Point(x, y) for x, y in points])
        self.region = db.Region(self.polygon)
        box = self.polygon.bbox()
        self.box = box
        self.width = box.width()
        self.height = box.height()
        inner = [(x, y) for x, y in points if box.left < x < box.right and box.bottom < y < box.top]
        if len(inner) != 1 or len(points) != 6:
            raise CheckError("the die outline is not an L with one notch")
        self.notch_x, self.notch_y = inner[0]
        self.notch = db.Region(box) - self.region

    def edge(self, box):
        """Name of the L's edge that a pin shape stands on, or None."""
        if not (db.Region(box) - self.region).is_empty():
            return None
        if box.left == 0:
            return "left"
        if box.bottom == 0:
            return "bottom"
        if box.right == self.notch_x and box.bottom >= self.notch_y:
            return "notch upright"
        if box.top == self.notch_y and box.left >= self.notch_x:
            return "notch floor"
        if box.top == self.height:
            return "top"
        if box.right == self.width:
            return "right"
        return None

    def matches(self, text, edge, box):
        """Whether a pin on this edge, at this place, fits the table's edge text."""
        x = box.center().x
        y = box.center().y
        family, _, place = (part.strip() for part in text.partition(","))
        if family == "left":
            rules = {
                "middle": lambda: abs(y - self.height / 2) <= 0.05 * self.height,
                "lower two thirds": lambda: y <= 2 * self.height / 3,
                "upper third": lambda: y >= 2 * self.height / 3,
                "top end": lambda: y >= 0.9 * self.height,
            }
            wanted = {"left"}
        elif family == "bottom":
            rules = {
                "left half": lambda: x <= self.width / 2,
                "beside the host write": lambda: x <= self.width / 2,
            }
            wanted = {"bottom"}
        elif family == "notch":
            reach = CORNER_REACH_UM * 1000
            rules = {
                "inner corner": lambda: abs(x - self.notch_x) <= reach and abs(y - self.notch_y) <= reach,
                "inner edges": lambda: True,
            }
            wanted = {"notch upright", "notch floor"}
        else:
            raise CheckError(f"edge text {text!r} not read")
        if place not in rules:
            raise CheckError(f"edge text {text!r} not read")
        return edge in wanted and rules[place]()


# CHECKS
class Report:
    def __init__(self):
        self.failed = False

    def result(self, rule, faults, passed):
        if faults:
            self.failed = True
            for fault in faults[:SHOWN]:
                print(f"FAIL {rule} {fault}")
            if len(faults) > SHOWN:
                print(f"FAIL {rule} and {len(faults) - SHOWN} more")
        else:
            print(f"PASS {rule}: {passed}")


def area_um2(region):
    return region.area() / 1e6


def check(macro, outline, ports, top_layer, report):
    size = macro["size"]
    faults = []
    if size != (outline.width, outline.height):
        faults.append(f"SIZE {size[0] / 1000} x {size[1] / 1000} is not the die's "
                      f"{outline.width / 1000} x {outline.height / 1000}")
    report.result("outline", faults,
                  f"SIZE {size[0] / 1000} x {size[1] / 1000} um, notch corner at "
                  f"({outline.notch_x / 1000}, {outline.notch_y / 1000})")

    # Obstructions: none in the notch or beyond the box, the L covered up to
    # the top layer apart from that layer's pins, nothing above it.
    pin_shapes = {}
    for name, entries in macro["pins"].items():
        for entry in entries:
            for layer, box in entry["shapes"]:
                pin_shapes.setdefault(layer, db.Region()).insert(box)
    below = ROUTING_LAYERS[: ROUTING_LAYERS.index(top_layer) + 1]
    above = ROUTING_LAYERS[ROUTING_LAYERS.index(top_layer) + 1:]
    for layer in sorted(set(macro["obs"]) | set(below), key=lambda name: (name not in ROUTING_LAYERS, name)):
        shapes = db.Region(macro["obs"].get(layer, []))
        inside_notch = shapes & outline.notch
        outside = shapes - db.Region(outline.box)
        faults = []
        if not inside_notch.is_empty() or not outside.is_empty():
            faults.append(f"{area_um2(inside_notch):.3f} um2 of obstruction in the notch, "
                          f"{area_um2(outside):.3f} um2 beyond the box")
        report.result(f"notch {layer}", faults, "no obstruction in the notch")
        if layer in below:
            bare = outline.region - shapes - pin_shapes.get(layer, db.Region())
            faults = [f"{area_um2(bare):.3f} um2 of the L neither obstructed nor pin"] if not bare.is_empty() else []
            report.result(f"cover {layer}", faults, "the L is obstructed apart from its pins")
        if layer in above:
            report.result(f"above {layer}", [f"{len(macro['obs'][layer])} obstructions over {top_layer}"], "")

    # Ports: each of the table once, on its edge and layer
    signal_pins = {name: entries for name, entries in macro["pins"].items() if name not in SUPPLIES}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    faults = []
    if missing:
        faults.append(f"{len(missing)} ports of the table have no pin: {' '.join(missing[:8])}")
    if extra:
        faults.append(f"{len(extra)} pins are not in the table: {' '.join(extra[:8])}")
    report.result("missing", faults, f"the {len(ports)} ports of the table and no other")

    twice = [f"{name}: {len(entries)} pins" for name, entries in sorted(signal_pins.items()) if len(entries) != 1]
    report.result("once", twice, "every port is one pin")
    edge_faults = []
    layer_faults = []
    counts = {}
    for name, entries in sorted(signal_pins.items()):
        if name not in ports:
            continue
        shapes = [shape for entry in entries for shape in entry["shapes"]]
        if len(shapes) != 1:
            edge_faults.append(f"{name}: {len(shapes)} shapes")
            continue
        layer, box = shapes[0]
        edge = outline.edge(box)
        if edge is None or not outline.matches(ports[name], edge, box):
            edge_faults.append(f"{name}: at ({box.center().x / 1000}, {box.center().y / 1000}) "
                               f"on {edge or 'no edge'}, not {ports[name]}")
            continue
        if layer not in EDGE_LAYERS[edge]:
            layer_faults.append(f"{name}: {layer} on the {edge} edge, not {' or '.join(sorted(EDGE_LAYERS[edge]))}")
            continue
        counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
    report.result("edge", edge_faults, "every pin on the edge that the table gives")
    summary = ", ".join(f"{count} {edge} {layer}" for (edge, layer), count in sorted(counts.items()))
    report.result("layer", layer_faults, summary)

    # Supplies on the top layer alone
    for name, use in SUPPLIES.items():
        entries = macro["pins"].get(name, [])
        layers = {layer for entry in entries for layer, box in entry["shapes"]}
        shapes = sum(len(entry["shapes"]) for entry in entries)
        faults = []
        if len(entries) != 1:
            faults.append(f"{len(entries)} pins")
        elif entries[0]["use"] != use:
            faults.append(f"USE {entries[0]['use']}, not {use}")
        if layers != {top_layer}:
            faults.append(f"shapes on {' '.join(sorted(layers)) or 'no layer'}, not {top_layer} alone")
        report.result(f"supply {name}", faults, f"{shapes} straps on {top_layer}")


def main():
    parser = argparse.ArgumentParser(description="Check a block abstract against its die outline and port table.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose DIEAREA is the outline")
    parser.add_argument("--interface", required=True, help="reStructuredText with the port table")
    parser.add_argument("--top-layer", required=True)
    options = parser.parse_args()
    report = Report()
    try:
        outline = Outline(read_outline(options.def_file))
        macro = read_lef(options.lef)
        ports = read_port_table(options.interface)
        check(macro, outline, ports, options.top_layer, report)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    print("abstract: FAIL" if report.failed else "abstract: PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
