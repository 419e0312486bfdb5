#!/usr/bin/env python3

import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_VT = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

TOKEN = re.compile(
    r"""(?P<space>\s+)
      | (?P<line_comment>//[^\n]*)
      | (?P<block_comment>/\*.*?\*/)
      | (?P<attribute>\(\*.*?\*\))
      | (?P<directive>`[^\n]*)
      | (?P<escaped>\\\S+)
      | (?P<string>"(?:[^"\\]|\\.)*")
      | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<symbol>[()\[\]{},;.:#=~&|^!?+\-*/<>%@])""",
    re.S | re.X,
)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
                "wand", "wor", "parameter", "localparam", "defparam", "assign", "genvar", "integer"}
NOT_CELLS = {"always", "always_ff", "always_comb", "always_latch", "initial", "generate", "endgenerate",
             "function", "task", "begin", "end", "if", "else", "case", "for", "module", "specify",
             "primitive", "table", "interface", "package", "import", "typedef"}


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "line_comment", "block_comment", "attribute", "directive"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.stream = tokens(text, path)
        self.next = next(self.stream, (None, None, None))

    def peek(self):
        return self.next

    def take(self):
        token = self.next
        if token[0] is None:
            raise NetlistError(f"{self.path}: file ends inside a statement")
        self.next = next(self.stream, (None, None, None))
        return token

    def fail(self, line, message):
        raise NetlistError(f"{self.path}:{line}: {message}")

    def skip_statement(self):
        depth = 0
        while True:
            kind, value, line = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == ";" and depth == 0:
                return

    def skip_balanced(self):
        kind, value, line = self.take()
        if value != "(":
            self.fail(line, f"expected '(' but found {value!r}")
        depth = 1
        while depth:
            kind, value, line = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1

    def connections(self, line):
        """Check a connection list: all by name or all by position."""
        self.take()
        if self.peek()[1] == ")":
            self.take()
            return
        while True:
            kind, value, where = self.peek()
            if value == ".":
                self.take()
                kind, value, where = self.take()
                if kind not in ("name", "escaped"):
                    self.fail(where, f"pin name expected after '.', found {value!r}")
                if self.peek()[1] != "(":
                    self.fail(where, f"pin {value} has no connection")
                self.skip_balanced()
            else:
                depth = 0
                while True:
                    kind, value, where = self.peek()
                    if value in ",)" and depth == 0:
                        break
                    self.take()
                    if value in "([{":
                        depth += 1
                    elif value in ")]}":
                        depth -= 1
            kind, value, where = self.take()
            if value == ")":
                return
            if value != ",":
                self.fail(where, f"expected ',' or ')' in the connections, found {value!r}")

    def modules(self):
        """{module: Counter of instantiated types}, in file order."""
        found = {}
        while self.peek()[0] is not None:
            kind, value, line = self.take()
            if value not in ("module", "macromodule"):
                self.fail(line, f"expected a module, found {value!r}")
            kind, name, line = self.take()
            if kind not in ("name", "escaped"):
                self.fail(line, "module without a name")
            if name in found:
                self.fail(line, f"module {name} is defined twice")
            self.skip_statement()
            found[name] = self.body()
        if not found:
            raise NetlistError(f"{self.path}: no module")
        return found

    def body(self):
        counts = collections.Counter()
        while True:
            kind, value, line = self.take()
            if value == "endmodule":
                return counts
            if value in DECLARATIONS:
                self.skip_statement()
                continue
            if value in NOT_CELLS or kind not in ("name", "escaped"):
                self.fail(line, f"unparsed statement starting with {value!r}")
            cell = value
            if self.peek()[1] == "#":
                self.take()
                self.skip_balanced()
            while True:
                kind, instance, where = self.take()
                if kind not in ("name", "escaped"):
                    self.fail(where, f"instance of {cell} without a name")
                if self.peek()[1] == "[":
                    self.fail(where, f"instance array {instance} of {cell} is not counted")
                if self.peek()[1] != "(":
                    self.fail(where, f"instance {instance} of {cell} has no connection list")
                self.connections(where)
                counts[cell] += 1
                kind, value, where = self.take()
                if value == ";":
                    break
                if value != ",":
                    self.fail(where, f"expected ';' after instance {instance}, found {value!r}")


def flatten(modules, path):
    """Leaf cell counts of the one top module, through every level of hierarchy."""
    instantiated = {cell for counts in modules.values() for cell in counts}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise NetlistError(f"{path}: expected one top module, found {', '.join(tops) or 'none'}")
    memo = {}

    def leaves(module, trail):
        if module in trail:
            raise NetlistError(f"{path}: module {module} instantiates itself")
        if module not in memo:
            total = collections.Counter()
            for cell, count in modules[module].items():
                if cell in modules:
                    for leaf, inner in leaves(cell, trail | {module}).items():
                        total[leaf] += inner * count
                else:
                    total[cell] += count
            memo[module] = total
        return memo[module]

    return tops[0], leaves(tops[0], frozenset())


def read_approved(path):
    approved = set()
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if not re.fullmatch(r"[A-Za-z0-9_]+", line):
                raise NetlistError(f"{path}:{number}: not a cell name: {line!r}")
            approved.add(line)
    if not approved:
        raise NetlistError(f"{path}: no approved cells")
    return approved


def audit(netlist, approved, macros, slvt_limit):
    opener = gzip.open if netlist.suffix == ".gz" else open
    with opener(netlist, "rt", encoding="utf-8") as stream:
        text = stream.read()
    top, cells = flatten(Parser(text, netlist).modules(), netlist)

    unapproved = collections.Counter()
    macro_count = 0
    physical_count = 0
    flavours = collections.Counter()
    for cell, count in cells.items():
        if cell in macros:
            macro_count += count
            continue
        if cell not in approved:
            unapproved[cell] += count
        if PHYSICAL.match(cell):
            physical_count += count
            continue
        match = CELL_VT.search(cell)
        flavours[VT_OF_SUFFIX.get(match.group(1), "other") if match else "other"] += count

    logic = sum(flavours.values())
    total = sum(cells.values())
    print(f"netlist {netlist} (top {top})")
    print(f"  instances          {total:8d}")
    print(f"  macros             {macro_count:8d}")
    print(f"  fill, tap, decap   {physical_count:8d}")
    print(f"  logic cells        {logic:8d}")
    for flavour in ("RVT", "LVT", "SLVT", "other")[: 4 if flavours["other"] else 3]:
        share = 100.0 * flavours[flavour] / logic if logic else 0.0
        print(f"  {flavour:<5s} of logic     {flavours[flavour]:8d}  {share:5.1f}%")
    print(f"  unapproved         {sum(unapproved.values()):8d}")
    for cell, count in unapproved.most_common(20):
        print(f"    {cell:<32s} {count:6d}")

    failures = []
    if unapproved:
        failures.append(f"{sum(unapproved.values())} instances of {len(unapproved)} unapproved cells")
    slvt_share = 100.0 * flavours["SLVT"] / logic if logic else 0.0
    if slvt_share > slvt_limit:
        failures.append(f"SLVT share {slvt_share:.1f}% is over {slvt_limit:g}%")
    if logic == 0:
        failures.append("no logic cells")
    for failure in failures:
        print(f"  FAIL {failure}")
    if not failures:
        print("  PASS")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Count unapproved cells and the Vt mix of a gate-level Verilog netlist.")
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--approved", type=Path, default=Path("lib/approved_cells.txt"))
    parser.add_argument("--macro", action="append", default=None,
                        help="a macro that may stand in the netlist (default fakeram_256x64)")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="largest SLVT share of logic cells in %%")
    options = parser.parse_args()
    macros = set(options.macro or ["fakeram_256x64"])
    try:
        approved = read_approved(options.approved)
        passed = [audit(netlist, approved, macros, options.slvt_limit) for netlist in options.netlists]
    except (NetlistError, OSError, UnicodeDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
