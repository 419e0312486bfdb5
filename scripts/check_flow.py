#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# Corners of the flow by the names that sign-off gives them
CORNERS = {"slow": "SS", "fast": "FF"}


class Failure(Exception):
    pass


def read_figures(path):
    figures = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) >= 3 and words[0] == "figure":
                figures[tuple(words[1:-1])] = words[-1]
    if ("stage",) not in figures:
        raise Failure(f"{path} holds no stage figures")
    return figures


# The die's edges inside its bounding box, and the ports whose pins touch them
def read_outline(path):
    with open(path) as design:
        text = []
        for line in design:
            text.append(line)
            if line.startswith("END PINS"):
                break
    text = "".join(text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text)
    if not units or not die:
        raise Failure(f"{path} has no units or die area")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        on_box = (x1 == x2 and x1 in (min(xs), max(xs))) or (y1 == y2 and y1 in (min(ys), max(ys)))
        if not on_box:
            edges.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    ports = set()
    for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);", text.split("\nPINS", 1)[-1], re.S | re.M):
        layer_box = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", body)
        if not layer_box or not place:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        box = [(x + int(layer_box.group(1))) / scale, (y + int(layer_box.group(2))) / scale,
               (x + int(layer_box.group(3))) / scale, (y + int(layer_box.group(4))) / scale]
        if any(touches(box, edge) for edge in edges):
            ports.add(name)
    return edges, ports


def touches(box, edge, reach=0.002):
    return (box[0] <= edge[2] + reach and box[2] >= edge[0] - reach
            and box[1] <= edge[3] + reach and box[3] >= edge[1] - reach)


def read_violations(path, edges, ports):
    with open(path) as report:
        text = report.read()
    markers = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)",
                         text)
    if len(markers) != text.count("violation type"):
        raise Failure(f"{path} has markers that cannot be read")
    counted = 0
    notch = 0
    for _, sources, *corners in markers:
        sources = sources.split()
        box = [float(value) for value in corners]
        nets = [source[4:] for source in sources if source.startswith("net:")]
        if (len(sources) == 2 and "obstruction:" in sources and len(nets) == 1 and nets[0] in ports
                and any(touches(box, edge) for edge in edges)):
            notch += 1
        else:
            counted += 1
    return counted, notch


def read_pending(path):
    keys = []
    try:
        with open(path) as pending:
            for line in pending:
                line = line.split("#", 1)[0].strip()
                if line:
                    keys.append(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def is_listed(item, keys):
    name, check = item.split(":")[:2]
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or not fnmatch.fnmatchcase(name, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item.split(":", 2)[2], ":".join(parts[2:])):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="aqe", help="the design's name in sign-off keys")
    parser.add_argument("--drc", required=True, help="the detailed router's violation report")
    parser.add_argument("--timing", required=True, action="append",
                        help="a stage report with figure lines, once for each mode")
    parser.add_argument("--def", dest="design", required=True, help="the routed DEF, for the die outline and ports")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    results = []

    def record(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")

    try:
        figures = {}
        for path in arguments.timing:
            figures.update(read_figures(path))
        edges, ports = read_outline(arguments.design)
        violations, notch = read_violations(arguments.drc, edges, ports)
        unrouted = figures.get(("unrouted_nets",))
        if unrouted is None or not unrouted.isdigit():
            raise Failure("no report gives a count of unrouted nets")
        slacks = {}
        for key, value in figures.items():
            if key[0] in ("setup_slack_ps", "hold_slack_ps") and len(key) in (2, 3):
                corner = key[1]
                mode = key[2] if len(key) == 3 else "func"
                if corner not in CORNERS:
                    raise Failure(f"corner {corner} has no sign-off name")
                if value == "none":
                    raise Failure(f"{key[0]} at {corner} in {mode} was not timed")
                slacks[(mode, key[0].split("_")[0], corner)] = float(value)
        if not slacks:
            raise Failure("no report gives slack")
    except (OSError, ValueError, Failure) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 2

    keys = read_pending(arguments.pending)
    record("unrouted", int(unrouted) == 0, f"{unrouted} nets without wires")
    # The router counts the die's notch as an obstruction, so each pin on the
    # notch edges gives markers against it that no wire can mend. The notch
    # is outside the die, and these markers alone are left out.
    record("drc", violations == 0, f"{violations} router violations in {arguments.drc}"
           + (f", and {notch} between notch ports and the notch edge left out" if notch else ""))
    for (mode, side, corner), slack in sorted(slacks.items()):
        name = f"{side} {corner}" + ("" if mode == "func" else f" {mode}")
        item = f"{arguments.name}:slack:{side}/{mode}/{CORNERS[corner]}"
        if slack >= 0:
            record(name, True, f"worst slack {slack:+.2f} ps")
        elif is_listed(item, keys):
            record(name, True, f"worst slack {slack:+.2f} ps, listed as {item} in {arguments.pending}")
        else:
            record(name, False, f"worst slack {slack:+.2f} ps, and {item} is not in {arguments.pending}")

    failed = len(results) - sum(results)
    print(f"{sum(results)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
