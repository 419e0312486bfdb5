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


def read_violations(path):
    with open(path) as report:
        text = report.read()
    markers = re.findall(r"violation type: .*?\n\s*srcs: .*?\n\s*bbox = \(\S+, \S+\) - \(\S+, \S+\)", text)
    if len(markers) != text.count("violation type"):
        raise Failure(f"{path} has markers that cannot be read")
    return len(markers)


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
        violations = read_violations(arguments.drc)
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
    record("drc", violations == 0, f"{violations} router violations in {arguments.drc}")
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
