#!/usr/bin/env python3

import argparse
import concurrent.futures
import gzip
import os
import re
import sys
from pathlib import Path

VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")

# Library groups and the release date in each file name, as the platform reads them
GROUPS = {
    "AO": "211120",
    "OA": "211120",
    "INVBUF": "220122",
    "SIMPLE": "211120",
    "SEQ": "220123",
}

CELL_NAME = re.compile(
    r"^(?P<base>[A-Z0-9]+?)x(?P<drive>\d*p\d+|\d+)(?P<suffix>[A-Za-z]*)_ASAP7_75t_(?P<vt>R|L|SL)$"
)
PHYSICAL_NAME = re.compile(r"^(FILLER|TAPCELL|TAPCELL_WITH_FILLER|DECAP)(x\w+)?_ASAP7_75t_(R|L|SL)$")

FAMILIES = (
    ("buffer", re.compile(r"^(INV|BUF|CKINVDC|HB[1-4])$")),
    ("gate", re.compile(r"^(AND|OR|NAND|NOR)[2-5]$|^X?N?OR2$|^XOR2$")),
    ("arithmetic", re.compile(r"^(MAJI?|FA|HA)$")),
    ("tie", re.compile(r"^TIE(HI|LO)$")),
    ("compound", re.compile(r"^(AOI?|OAI?)\d+$|^([AO]\d+){2,}I?$")),
    ("flop", re.compile(r"^(DFF[A-Z]*|SDF[HL])$")),
    ("latch", re.compile(r"^(DHL|DLL)$")),
    ("clock_gate", re.compile(r"^ICG$")),
)
SEQUENTIAL = ("flop", "latch", "clock_gate")
COMPOUND_LIMIT = 5

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}]', re.S)
COMMENT = re.compile(r"/\*.*?\*/", re.S)
HEADER = re.compile(r'(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*$')
SIMPLE_ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;\n{}]+?)\s*(?:;|$)', re.M)


class LibraryError(Exception):
    pass


class Group:
    __slots__ = ("kind", "name", "start", "end", "attributes", "children")

    def __init__(self, kind, name, start):
        self.kind = kind
        self.name = name
        self.start = start
        self.end = None
        self.attributes = {}
        self.children = []


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def read_attributes(group, segment):
    # The kit leaves out some semicolons, so a line end also closes a simple attribute
    for match in SIMPLE_ATTRIBUTE.finditer(COMMENT.sub(" ", segment)):
        group.attributes[match.group(1)] = match.group(2).strip('"')


def parse_groups(text, path, depth_limit=3):
    """Group tree down to depth_limit (library, cell, pin), with the simple attributes at those levels."""
    root = Group("root", "", 0)
    stack = [root]
    segment_start = 0
    for token in TOKEN.finditer(text):
        symbol = token.group()
        if symbol not in "{}":
            continue
        position = token.start()
        parent = stack[-1]
        shallow = parent is not None and len(stack) <= depth_limit + 1
        if symbol == "{":
            if shallow:
                header = HEADER.search(text, max(segment_start, position - 400), position)
                if header is None or header.start() < segment_start:
                    raise LibraryError(f"{path}:{line_of(text, position)}: group without a readable header")
                read_attributes(parent, text[segment_start:header.start()])
                group = Group(header.group(1), header.group(2).strip().strip('"'), header.start())
                parent.children.append(group)
                stack.append(group)
            else:
                stack.append(None)
        else:
            if len(stack) == 1:
                raise LibraryError(f"{path}:{line_of(text, position)}: unbalanced closing brace")
            if shallow:
                read_attributes(parent, text[segment_start:position])
            group = stack.pop()
            if group is not None:
                group.end = token.end()
        segment_start = token.end()
    if len(stack) != 1:
        raise LibraryError(f"{path}: file ends inside a group")
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1 or len(root.children) != 1:
        raise LibraryError(f"{path}: expected exactly one library group")
    return libraries[0]


def classify(cell, vt_expected, path):
    """Family, Vt, input count and removal reasons of one Liberty cell."""
    match = CELL_NAME.match(cell.name)
    if match is None:
        raise LibraryError(f"{path}: cell {cell.name} has no drive suffix that can be read")
    base = match.group("base")
    vt = match.group("vt")
    if vt != vt_expected:
        raise LibraryError(f"{path}: cell {cell.name} is not of the file's flavour {VT_TAGS[vt_expected]}")
    families = [name for name, pattern in FAMILIES if pattern.match(base)]
    if len(families) != 1:
        raise LibraryError(f"{path}: cell {cell.name} fits {len(families)} families and cannot be classified")
    family = families[0]

    kinds = {child.kind for child in cell.children}
    if "bus" in kinds or "bundle" in kinds:
        raise LibraryError(f"{path}: cell {cell.name} has bus pins, which this script does not count")
    if "clock_gating_integrated_cell" in cell.attributes:
        behaviour = "clock_gate"
    elif "ff" in kinds:
        behaviour = "flop"
    elif "latch" in kinds:
        behaviour = "latch"
    elif "statetable" in kinds:
        raise LibraryError(f"{path}: cell {cell.name} has a state table but no known sequential form")
    else:
        behaviour = None
    if (family in SEQUENTIAL or behaviour is not None) and family != behaviour:
        raise LibraryError(f"{path}: cell {cell.name} is named as {family} but its Liberty describes {behaviour}")

    directions = [child.attributes.get("direction") for child in cell.children if child.kind == "pin"]
    if None in directions:
        raise LibraryError(f"{path}: cell {cell.name} has a pin without a direction")
    inputs = directions.count("input")
    if "output" not in directions:
        raise LibraryError(f"{path}: cell {cell.name} has no output pin")

    reasons = []
    if "p" in match.group("drive"):
        reasons.append(f"fractional drive x{match.group('drive')}")
    if family == "compound":
        if inputs < 2:
            raise LibraryError(f"{path}: compound cell {cell.name} has {inputs} inputs")
        if inputs >= COMPOUND_LIMIT:
            reasons.append(f"compound gate of {inputs} inputs")
    if family in SEQUENTIAL and vt == "SL":
        reasons.append(f"SLVT {family.replace('_', ' ')}")
    return family, reasons


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", encoding="utf-8", errors="strict") as stream:
        return stream.read()


def restrict_file(source, target, vt):
    """Classify every cell of one file and write the copy without the removed cells."""
    text = read_text(source)
    library = parse_groups(text, source)
    cells = [group for group in library.children if group.kind == "cell"]
    if not cells:
        raise LibraryError(f"{source}: no cells")
    verdicts = {}
    removed_spans = []
    for cell in cells:
        if cell.name in verdicts:
            raise LibraryError(f"{source}: cell {cell.name} appears twice")
        family, reasons = classify(cell, vt, source)
        verdicts[cell.name] = (family, reasons)
        if reasons:
            start = text.rfind("\n", 0, cell.start) + 1
            end = text.find("\n", cell.end)
            end = len(text) if end < 0 else end + 1
            removed_spans.append((start, end))

    pieces = []
    position = 0
    for start, end in removed_spans:
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    restricted = "".join(pieces)

    opening = restricted.find("{", restricted.find("library"))
    note = (
        f"\n  /* Restricted copy of {source.name}: {len(removed_spans)} of {len(cells)} cells removed"
        f" by scripts/restrict_liberty.py */"
    )
    restricted = restricted[: opening + 1] + note + restricted[opening + 1 :]

    temporary = target.with_name(target.name + ".partial")
    temporary.write_text(restricted, encoding="utf-8")
    os.replace(temporary, target)
    return source.name, verdicts


def lef_macros(path):
    """Macro name and class of each cell in a LEF file."""
    macros = {}
    current = None
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
                macros[current] = None
            elif current and words[:1] == ["CLASS"]:
                macros[current] = " ".join(word for word in words[1:] if word != ";")
            elif current and words[:2] == ["END", current]:
                current = None
    return macros


def main():
    parser = argparse.ArgumentParser(description="Write the restricted ASAP7 libraries and the approved cell list from the installed kit.")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--platform", type=Path, default=Path(flow_home) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, default=Path("build/lib"))
    parser.add_argument("--list", type=Path, default=Path("lib/approved_cells.txt"))
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    library_dir = options.platform / "lib" / "NLDM"
    lef_dir = options.platform / "lef"
    jobs = []
    missing = []
    for vt in VT_TAGS:
        for corner in CORNERS:
            for group, date in GROUPS.items():
                stem = f"asap7sc7p5t_{group}_{VT_TAGS[vt]}_{corner}_nldm_{date}"
                found = [library_dir / (stem + suffix) for suffix in (".lib", ".lib.gz")]
                found = [path for path in found if path.is_file()]
                if len(found) != 1:
                    missing.append(str(library_dir / stem) + ".lib[.gz]")
                    continue
                jobs.append((found[0], options.out / (stem + ".lib"), vt, group, corner))
    lefs = {vt: lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VT_TAGS}
    missing += [str(path) for path in lefs.values() if not path.is_file()]
    if missing:
        for name in missing:
            print(f"error: missing input {name}", file=sys.stderr)
        return 1

    options.out.mkdir(parents=True, exist_ok=True)
    results = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(restrict_file, source, target, vt): (vt, group, corner)
                   for source, target, vt, group, corner in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    # SAME CELLS AT EVERY CORNER
    verdicts = {}
    for vt in VT_TAGS:
        for group in GROUPS:
            reference = None
            for corner in CORNERS:
                name, found = results[(vt, group, corner)]
                if reference is None:
                    reference = found
                elif found != reference:
                    differ = sorted(set(found) ^ set(reference)) or ["(reasons)"]
                    raise LibraryError(f"{name}: cells differ from the other corners: {' '.join(differ[:8])}")
            for cell, verdict in reference.items():
                if cell in verdicts:
                    raise LibraryError(f"cell {cell} is in two library groups")
                verdicts[cell] = verdict

    # PHYSICAL CELLS FROM LEF
    physical = set()
    for vt, path in lefs.items():
        for macro, kind in lef_macros(path).items():
            if macro in verdicts:
                continue
            if PHYSICAL_NAME.match(macro) and kind in ("CORE SPACER", "CORE WELLTAP"):
                physical.add(macro)
            else:
                raise LibraryError(f"{path}: {macro} ({kind}) has no timing view and is no filler, tap or decap")
        unplaced = [cell for cell in verdicts if cell.endswith(f"_ASAP7_75t_{vt}") and cell not in lef_macros(path)]
        if unplaced:
            raise LibraryError(f"{path}: no layout view for {' '.join(sorted(unplaced)[:8])}")

    approved = sorted([cell for cell, (family, reasons) in verdicts.items() if not reasons] + list(physical))
    removed = sorted((cell, reasons) for cell, (family, reasons) in verdicts.items() if reasons)

    options.list.parent.mkdir(parents=True, exist_ok=True)
    with open(options.list, "w", encoding="utf-8") as stream:
        stream.write("# Generated by scripts/restrict_liberty.py from the installed ASAP7 kit; "
                     "regenerate with 'make lib' and commit the result.\n")
        stream.writelines(cell + "\n" for cell in approved)
    with open(options.out / "removed_cells.txt", "w", encoding="utf-8") as stream:
        stream.write("# cell\treason\n")
        stream.writelines(f"{cell}\t{'; '.join(reasons)}\n" for cell, reasons in removed)

    print(f"{len(jobs)} libraries written to {options.out}: {len(approved)} cells approved "
          f"({len(physical)} fill, tap and decap), {len(removed)} removed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LibraryError, OSError, UnicodeDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
