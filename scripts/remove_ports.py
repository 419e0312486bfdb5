#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies a flat netlist with some output ports turned into internal wires.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("ports", nargs="+")
arguments = parser.parse_args()

with open(arguments.netlist) as stream:
    text = stream.read()

header = re.search(r"module\s+\w+\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"{arguments.netlist}: no module header")
names = [name.strip() for name in header.group(1).split(",")]
for port in arguments.ports:
    if port not in names:
        sys.exit(f"{arguments.netlist}: no port {port}")
kept = [name for name in names if name not in arguments.ports]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

for port in arguments.ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"{arguments.netlist}: no output declaration of {port}")

with open(arguments.output, "w") as stream:
    stream.write(text)
