#!/usr/bin/env python3
import argparse
import collections
import sys
from pathlib import Path

from cell_audit import CELL_VT, PHYSICAL, VT_OF_SUFFIX, NetlistError, Parser, flatten, read_approved


def read_areas(paths):
    """{master: area in um2} from the SIZE of each LEF macro."""
    areas = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    areas[name] = float(words[1]) * float(words[3])
    if not areas:
        raise NetlistError("no cell sizes in the LEF files")
    return areas


def kind_of(cell, macros):
    if cell in macros:
        return "macro"
    if PHYSICAL.match(cell):
        return "fill, tap, decap"
    match = CELL_VT.search(cell)
    return VT_OF_SUFFIX.get(match.group(1), "other") if match else "other"


def report(label, path, approved, areas, macros, slvt_limit):
    with open(path, encoding="utf-8") as handle:
        top, cells = flatten(Parser(handle.read(), path).modules(), path)
    missing = sorted(cell for cell in cells if cell not in areas)
    if missing:
        raise NetlistError(f"{path}: no size for {' '.join(missing[:5])}")

    instances = collections.Counter()
    area = collections.Counter()
    for cell, count in cells.items():
        kind = kind_of(cell, macros)
        instances[kind] += count
        area[kind] += count * areas[cell]
    logic_kinds = ("RVT", "LVT", "SLVT", "other")
    logic = sum(instances[kind] for kind in logic_kinds)
    logic_area = sum(area[kind] for kind in logic_kinds)
    unapproved = {cell: count for cell, count in cells.items() if cell not in approved and cell not in macros}
    slvt_share = 100.0 * instances["SLVT"] / logic if logic else 0.0

    print(f"{label} netlist {path} (top {top})")
    print(f"  {'group':<18s} {'instances':>9s} {'share':>7s} {'area um2':>11s} {'share':>7s}")
    for kind in logic_kinds + ("macro", "fill, tap, decap"):
        if instances[kind] == 0 and kind == "other":
            continue
        in_logic = kind in logic_kinds
        count_share = f"{100.0 * instances[kind] / logic:6.1f}%" if in_logic and logic else ""
        area_share = f"{100.0 * area[kind] / logic_area:6.1f}%" if in_logic and logic_area else ""
        print(f"  {kind:<18s} {instances[kind]:9d} {count_share:>7s} {area[kind]:11.1f} {area_share:>7s}")
    print(f"  {'logic cells':<18s} {logic:9d} {'':>7s} {logic_area:11.1f}")
    print(f"  SLVT share of logic instances {slvt_share:.1f}% (limit {slvt_limit:g}%)")
    print(f"  unapproved instances {sum(unapproved.values())} of {len(unapproved)} cells")
    for cell, count in sorted(unapproved.items()):
        print(f"    {cell:<32s} {count:7d}")
    print(f"  {'cell':<32s} {'Vt':<16s} {'instances':>9s} {'area um2':>11s}")
    for cell, count in sorted(cells.items(), key=lambda item: (-item[1] * areas[item[0]], item[0])):
        print(f"  {cell:<32s} {kind_of(cell, macros):<16s} {count:9d} {count * areas[cell]:11.1f}")
    print()
    return not unapproved and slvt_share <= slvt_limit and logic > 0


def main():
    parser = argparse.ArgumentParser(description="Instances and area by threshold voltage and by cell.")
    parser.add_argument("--netlist", nargs=2, action="append", metavar=("LABEL", "FILE"), required=True)
    parser.add_argument("--lef", nargs="+", type=Path, required=True, help="cell and macro LEF files")
    parser.add_argument("--approved", type=Path, default=Path("lib/approved_cells.txt"))
    parser.add_argument("--macro", action="append", default=None)
    parser.add_argument("--slvt-limit", type=float, default=35.0)
    options = parser.parse_args()
    macros = set(options.macro or ["fakeram_256x64"])
    try:
        approved = read_approved(options.approved)
        areas = read_areas(options.lef)
        passed = [report(label, Path(path), approved, areas, macros, options.slvt_limit)
                  for label, path in options.netlist]
    except (NetlistError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    print("cells: PASS" if all(passed) else "cells: FAIL")
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
