#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

UTILIZATION_TARGET = 63.0
UTILIZATION_BAND = 3.0
ASPECT = 1.4
NOTCH_WIDTH_SHARE = 0.40
NOTCH_HEIGHT_SHARE = 0.35
SHAPE_TOLERANCE = 0.01
CHAIN_COUNT = 16
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_LAYER = "M7"
# Macros of a column may stand a few M4 tracks apart, which keeps the pins at
# the top edge of one clear of the next.
STACK_GAP_UM = 1.0

# Interface of each port pattern and the edges where it may stand
PIN_RULES = [
    ("cmd_*", "left_lower"),
    ("rsp_*", "left_upper"),
    ("scan_*", "left_upper"),
    ("clk", "left_middle"),
    ("rst_n", "left_middle"),
    ("hw_*", "bottom_left"),
    ("ack_*", "bottom_left"),
    ("db_*", "notch"),
    ("host_clk", "notch"),
    ("host_rst_n", "notch"),
]


class Failure(Exception):
    pass


# LIBRARY
def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# DEF
def statements(lines):
    """Joins the lines of a section into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special": [], "die": []}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    if not design["die"]:
        raise Failure(f"{path} has no DIEAREA")
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][name] = {
                "master": words[2],
                "location": (int(match.group(2)), int(match.group(3))) if match else None,
                "orient": match.group(4) if match else None,
            }
        elif section == "PINS":
            shapes = []
            for layer, x1, y1, x2, y2 in re.findall(
                    r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                shapes.append((layer, int(x1), int(y1), int(x2), int(y2)))
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            pin = {"net": None, "shapes": [], "special": "+ SPECIAL" in statement}
            net = re.search(r"\+ NET (\S+)", statement)
            pin["net"] = net.group(1).replace("\\", "") if net else name
            if match:
                x, y, orient = int(match.group(2)), int(match.group(3)), match.group(4)
                for layer, x1, y1, x2, y2 in shapes:
                    box = turn((x1, y1, x2, y2), orient)
                    pin["shapes"].append((layer, x + box[0], y + box[1], x + box[2], y + box[3]))
            design["pins"][name] = pin
        elif section == "NETS":
            connections = []
            for instance, terminal in re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0]):
                connections.append((instance.replace("\\", ""), terminal))
            design["nets"][name] = connections
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
                design["special"].append((name, layer))
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
                design["special"].append((name, layer))


def turn(box, orient):
    x1, y1, x2, y2 = box
    return {
        "N": (x1, y1, x2, y2),
        "S": (-x2, -y2, -x1, -y1),
        "FN": (-x2, y1, -x1, y2),
        "FS": (x1, -y2, x2, -y1),
        "W": (-y2, x1, -y1, x2),
        "E": (y1, -x2, y2, -x1),
        "FW": (-y2, -x2, -y1, -x1),
        "FE": (y1, x1, y2, x2),
    }[orient]


# GEOMETRY
def outline(design):
    points = design["die"]
    if len(points) != 6:
        raise Failure(f"the die has {len(points)} corners, not the six of an L")
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    notch_x = max((x for x, y in points if y == height), default=0)
    notch_y = max((y for x, y in points if x == width), default=0)
    if not (0 < notch_x < width and 0 < notch_y < height):
        raise Failure("the die is no L with its notch at the top right")
    rows = design["rows"]
    if not rows:
        raise Failure("the layout has no rows")
    margin_x = min(row[0] for row in rows)
    margin_y = min(row[1] for row in rows)
    return width, height, notch_x, notch_y, margin_x, margin_y


def component_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    width, height = round(width * dbu), round(height * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed layout")
    parser.add_argument("placed", help="DEF of the placed layout")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for the utilization")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's)")
    arguments = parser.parse_args()

    results = []

    def record(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    try:
        lefs = arguments.lef
        if not lefs:
            platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
            lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
            lefs.append(os.path.join(platform, "fakeram_256x64.lef"))
        masters = read_lefs(lefs)
        if not masters:
            raise Failure("no LEF cells were read")
        settings = {}
        with open(arguments.config) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
        placed = read_def(arguments.placed)
        floorplan = read_def(arguments.floorplan) if arguments.floorplan else placed
    except (OSError, ValueError, KeyError, IndexError, Failure) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 2

    for name, design in (("floorplan", floorplan), ("placed", placed)):
        missing = {component["master"] for component in design["components"].values()} - set(masters)
        if missing:
            print(f"FAIL inputs: {name} DEF uses cells without LEF: {', '.join(sorted(missing)[:5])}")
            print("0 passed, 1 failed")
            return 2

    dbu = placed.get("dbu", 1000)

    # OUTLINE
    try:
        width, height, notch_x, notch_y, margin_x, margin_y = outline(placed)
        aspect = width / height
        notch_width = (width - notch_x) / width
        notch_height = (height - notch_y) / height
        shaped = (abs(aspect - ASPECT) <= ASPECT * SHAPE_TOLERANCE
                  and abs(notch_width - NOTCH_WIDTH_SHARE) <= SHAPE_TOLERANCE
                  and abs(notch_height - NOTCH_HEIGHT_SHARE) <= SHAPE_TOLERANCE)
        record("outline", shaped,
               f"{width / dbu:.2f} x {height / dbu:.2f} um box ({aspect:.3f}:1), notch "
               f"{notch_width:.1%} of the width by {notch_height:.1%} of the height")
    except Failure as error:
        record("outline", False, str(error))
        print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
        return 1

    # UTILIZATION AT THE FLOORPLAN
    try:
        f_width, f_height, f_notch_x, f_notch_y, f_margin_x, f_margin_y = outline(floorplan)
        core = ((f_width - 2 * f_margin_x) * (f_notch_y - 2 * f_margin_y)
                + (f_notch_x - 2 * f_margin_x) * (f_height - f_notch_y)) / dbu ** 2
        cells = 0.0
        for component in floorplan["components"].values():
            kind = masters[component["master"]]["class"]
            if kind in ("CORE", "BLOCK"):
                size = masters[component["master"]]["size"]
                cells += size[0] * size[1]
        utilization = 100 * cells / core
        record("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_BAND,
               f"{utilization:.1f}% of the {core:.0f} um2 L core at the floorplan "
               f"(target {UTILIZATION_TARGET:.0f} +/- {UTILIZATION_BAND:.0f})")
    except Failure as error:
        record("utilization", False, str(error))

    # NOTCH KEEP-OUT
    def in_notch(box):
        return box[2] > notch_x and box[3] > notch_y

    def outside(box):
        return box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height or in_notch(box)

    intruders = []
    for name, component in placed["components"].items():
        if component["location"] is None:
            intruders.append(f"{name} unplaced")
        elif outside(component_box(component, masters, dbu)):
            intruders.append(name)
    rows_in_notch = [row for row in placed["rows"] if row[2] > notch_x and row[1] >= notch_y]
    record("notch", not intruders and not rows_in_notch,
           f"{len(intruders)} cells or macros outside the L ({', '.join(intruders[:3])}), "
           f"{len(rows_in_notch)} rows in the notch")

    # PIN SIDES
    def edge_of(box):
        if box[0] == 0:
            return "left"
        if box[1] == 0:
            return "bottom"
        if box[2] == notch_x and box[1] >= notch_y:
            return "notch"
        if box[3] == notch_y and box[0] >= notch_x:
            return "notch"
        return "inside"

    def side_holds(rule, box):
        edge = edge_of(box)
        middle = (box[1] + box[3]) / 2
        along = (box[0] + box[2]) / 2
        if rule == "left_lower":
            return edge == "left" and middle <= height * 2 / 3
        if rule == "left_upper":
            return edge == "left" and middle >= height * 2 / 3
        if rule == "left_middle":
            return edge == "left" and abs(middle - height / 2) <= height / 20
        if rule == "bottom_left":
            return edge == "bottom" and along <= width / 2
        return edge == "notch"

    misplaced = []
    signal_pins = 0
    for name, pin in placed["pins"].items():
        if pin["special"]:
            continue
        signal_pins += 1
        rule = next((side for pattern, side in PIN_RULES if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        if rule is None:
            misplaced.append(f"{name} (no interface)")
        elif not pin["shapes"]:
            misplaced.append(f"{name} (unplaced)")
        elif outside(pin["shapes"][0][1:]) or not side_holds(rule, pin["shapes"][0][1:]):
            misplaced.append(f"{name} (wants {rule})")
    record("pins", not misplaced and signal_pins > 0,
           f"{signal_pins - len(misplaced)} of {signal_pins} signal pins on their interface's edge"
           + (f"; {', '.join(misplaced[:4])}" if misplaced else ""))

    # MACROS IN BANK COLUMNS
    macros = {name: component for name, component in placed["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    problems = []
    columns = {}
    for name, component in macros.items():
        box = component_box(component, masters, dbu)
        columns.setdefault(box[0], []).append((box, name, component["orient"]))
        if box[3] > notch_y:
            problems.append(f"{name} above the notch line")
        if box[1] % round(0.048 * dbu) != 0:
            problems.append(f"{name} off the M4 track grid")
    edges = sorted(columns)
    for left in edges:
        stack = sorted(columns[left])
        banks = {re.search(r"bank[s_]*\[?(\d+)", name, re.IGNORECASE) for _, name, _ in stack}
        banks = {match.group(1) if match else None for match in banks}
        if len(stack) != 3:
            problems.append(f"column at x {left / dbu:.2f} holds {len(stack)} macros")
        if len(banks) != 1 or None in banks:
            problems.append(f"column at x {left / dbu:.2f} mixes banks {sorted(str(b) for b in banks)}")
        for lower, upper in zip(stack, stack[1:]):
            if not 0 <= upper[0][1] - lower[0][3] <= STACK_GAP_UM * dbu:
                problems.append(f"column at x {left / dbu:.2f} is not stacked")
    for index, left in enumerate(edges):
        wanted = "FN" if index % 2 == 0 else "N"
        for _, name, orient in columns[left]:
            if orient != wanted:
                problems.append(f"{name} is {orient}, its column wants {wanted} to face the channel")
    for index in range(0, len(edges) - 1, 2):
        right_of_left = columns[edges[index]][0][0][2]
        if edges[index + 1] <= right_of_left:
            problems.append(f"columns at x {edges[index] / dbu:.2f} leave no channel")
    boxes = [component_box(component, masters, dbu) for component in macros.values()]
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                problems.append("macros overlap")
    record("macros", bool(macros) and not problems and len(edges) % 2 == 0,
           f"{len(macros)} macros in {len(edges)} columns" + (f"; {'; '.join(problems[:4])}" if problems else ""))

    # SCAN CHAINS
    terminals = {}
    for net, connections in placed["nets"].items():
        for instance, terminal in connections:
            terminals[(instance, terminal)] = net
    loads = {}
    for net, connections in placed["nets"].items():
        loads[net] = connections

    def pass_through(instance):
        """The output of a cell with one data input (buffer, inverter, lockup latch)."""
        master = masters[placed["components"][instance]["master"]]
        inputs = [pin for pin, data in master["pins"].items()
                  if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]
        outputs = [pin for pin, data in master["pins"].items() if data["direction"] == "OUTPUT"]
        return outputs[0] if len(inputs) == 1 and len(outputs) == 1 else None

    def next_link(net, end):
        """Searches from a net through buffers and latches for a scan input or the scan output."""
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop(0)
            if current in visited:
                continue
            visited.add(current)
            for instance, terminal in loads.get(current, []):
                if instance == "PIN" and terminal == end:
                    return "end"
                if instance in flops and terminal == "SI":
                    return instance
            for instance, terminal in loads.get(current, []):
                if instance != "PIN" and instance not in flops:
                    output = pass_through(instance)
                    if output and (instance, output) in terminals:
                        frontier.append(terminals[(instance, output)])
        return None

    flops = {name for name, component in placed["components"].items() if component["master"].startswith("SDFH")}
    lengths = []
    chain_problems = []
    seen = set()
    for index in range(CHAIN_COUNT):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        if start not in placed["pins"] or end not in placed["pins"]:
            chain_problems.append(f"no ports for chain {index}")
            continue
        net = placed["pins"][start]["net"]
        count = 0
        while True:
            link = next_link(net, end)
            if link == "end":
                lengths.append(count)
                break
            if link is None or link in seen or (link, "QN") not in terminals:
                chain_problems.append(f"chain {index} breaks after {count} flops")
                break
            seen.add(link)
            count += 1
            net = terminals[(link, "QN")]
    unchained = len(flops - seen)
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    record("scan", not chain_problems and len(lengths) == CHAIN_COUNT and balanced and unchained == 0,
           f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
           f"{unchained} of {len(flops)} flops on no chain"
           + (f"; {'; '.join(chain_problems[:3])}" if chain_problems else ""))

    # ROUTING LAYERS
    top = LAYERS.index(TOP_LAYER)
    high = set()
    for pin in placed["pins"].values():
        for shape in pin["shapes"]:
            if shape[0] in LAYERS and LAYERS.index(shape[0]) > top:
                high.add(shape[0])
    for _, layer in placed["special"]:
        if layer in LAYERS and LAYERS.index(layer) > top:
            high.add(layer)
    set_top = settings.get("MAX_ROUTING_LAYER", "")
    set_bottom = settings.get("MIN_ROUTING_LAYER", "")
    layers_held = (set_top in LAYERS and LAYERS.index(set_top) <= top and set_bottom in LAYERS
                   and not high)
    record("layers", layers_held,
           f"flow routes {set_bottom or '?'} to {set_top or '?'}; layout uses "
           + (", ".join(sorted(high)) if high else f"nothing above {TOP_LAYER}"))
    record("settings", settings.get("CORE_UTILIZATION") == f"{UTILIZATION_TARGET:.0f}",
           f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION', 'unset')}")

    failed = len(results) - sum(results)
    print(f"{sum(results)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
