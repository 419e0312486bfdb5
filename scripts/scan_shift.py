#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
MACRO_MODEL = os.path.join(ROOT, "tb/models/fakeram_256x64.sv")
FLAVOURS = ["R", "L", "SL"]
CHAIN_COUNT = 16

# SEQUENTIAL MODELS
# The kit's flop and latch models change their outputs in the same instant
# as the clock edge, so a lockup latch and the flop that feeds it race. These
# models give flops and latches 10 ps from clock to output, as the cells do,
# and the clock gate passes its clock without delay.
SEQUENTIAL = {
    "DFFHQN": (["x1", "x2", "x3"], "output reg QN, input D, CLK",
               "  always @(posedge CLK) QN <= #0.01 !D;\n"),
    "DFFLQN": (["x1", "x2", "x3"], "output reg QN, input D, CLK",
               "  always @(negedge CLK) QN <= #0.01 !D;\n"),
    "DFFHQ": (["x4"], "output reg Q, input D, CLK",
              "  always @(posedge CLK) Q <= #0.01 D;\n"),
    "DFFLQ": (["x4"], "output reg Q, input D, CLK",
              "  always @(negedge CLK) Q <= #0.01 D;\n"),
    "DFFASRHQN": (["x1"], "output reg QN, input D, RESETN, SETN, CLK",
                  "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!RESETN) QN <= #0.01 1'b1;\n"
                  "    else if (!SETN) QN <= #0.01 1'b0;\n"
                  "    else QN <= #0.01 !D;\n"),
    "SDFH": (["x1", "x2", "x3", "x4"], "output reg QN, input D, SE, SI, CLK",
             "  always @(posedge CLK) QN <= #0.01 !(SE ? SI : D);\n"),
    "SDFL": (["x1", "x2", "x3", "x4"], "output reg QN, input D, SE, SI, CLK",
             "  always @(negedge CLK) QN <= #0.01 !(SE ? SI : D);\n"),
    "DHL": (["x1", "x2", "x3"], "output reg Q, input D, CLK",
            "  always @(D or CLK) if (CLK) Q <= #0.01 D;\n"),
    "DLL": (["x1", "x2", "x3"], "output reg Q, input D, CLK",
            "  always @(D or CLK) if (!CLK) Q <= #0.01 D;\n"),
    "ICG": (["x1", "x2", "x3", "x4", "x5", "x4DC", "x8DC"], "output GCLK, input ENA, SE, CLK",
            "  reg open;\n"
            "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;\n"
            "  assign GCLK = CLK & open;\n"),
}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)


class ChainError(Exception):
    pass


def write_models(folder):
    """Kit models for every flavour, and the sequential cells."""
    os.makedirs(folder, exist_ok=True)
    files = []
    for name in KIT_FILES:
        source = os.path.join(KIT_MODELS, name)
        if not os.path.exists(source):
            raise ChainError(f"kit model {source} is missing")
        with open(source) as stream:
            text = stream.read()
        for flavour in FLAVOURS:
            target = os.path.join(folder, name.replace("_RVT_", f"_{flavour}VT_"))
            with open(target, "w") as stream:
                stream.write(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                             .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))
            files.append(target)
    target = os.path.join(folder, "sequential_cells.v")
    with open(target, "w") as stream:
        stream.write("`timescale 1ns/1ps\n")
        for family, (drives, ports, body) in SEQUENTIAL.items():
            for drive in drives:
                for flavour in FLAVOURS:
                    stream.write(f"module {family}{drive}_ASAP7_75t_{flavour} ({ports});\n{body}endmodule\n")
    files.append(target)
    files.append(MACRO_MODEL)
    return files


def output_pins(model_files):
    """Output pin names of every modelled cell."""
    outputs = {}
    for path in model_files:
        with open(path) as stream:
            text = stream.read()
        for match in MODULE.finditer(text):
            name, header, body = match.groups()
            pins = set()
            for declaration in [header] + re.findall(r"\b(?:input|output|inout)\b[^;]*;", body):
                direction = None
                for piece in declaration.rstrip(";").split(","):
                    words = re.sub(r"\[[^]]*\]", " ", piece).split()
                    if words and words[0] in ("input", "output", "inout"):
                        direction = words[0]
                    if words and direction == "output":
                        pins.add(words[-1])
            outputs[name] = pins
    return outputs


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    start = text.find(");", text.find("module "))
    body = text[start + 2:text.rfind("endmodule")]
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "reg"):
            continue
        instances[name.strip()] = (master, {pin: net.strip() for pin, net in CONNECTION.findall(pins)})
    assigns = [(left.strip(), right.strip()) for left, right in ASSIGN.findall(body)]
    return instances, assigns


class Netlist:
    def __init__(self, instances, assigns, outputs):
        self.instances = instances
        self.loads = {}
        missing = sorted({master for master, _ in instances.values() if master not in outputs})
        if missing:
            raise ChainError("no model for " + ", ".join(missing))
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin not in outputs[master]:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in assigns:
            self.loads.setdefault(right, []).append(("assign", left))

    def next_stage(self, net, end_port):
        """The one scan pin that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end_port:
                found.append(("port", end_port, inversions))
            for name, pin in self.loads.get(current, []):
                if name == "assign":
                    pending.append((pin, inversions))
                    continue
                master, pins = self.instances[name]
                family = re.sub(r"x\w*_ASAP7_75t_\w+$", "", master)
                if family.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, inversions))
                elif family in ("DLL", "DHL") and pin == "D":
                    found.append(("latch", name, inversions))
                elif (family == "BUF" or family.startswith("HB")) and pin == "A":
                    pending.append((pins["Y"], inversions))
                elif family in ("INV", "CKINVDC") and pin == "A":
                    pending.append((pins["Y"], inversions + 1))
        return found

    def trace(self, index):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        net = start
        flops = []
        lockups = []
        inversions = 0
        visited = set()
        while True:
            found = self.next_stage(net, end)
            if not found:
                raise ChainError(f"chain {index} stops after {len(flops)} flops: net {net} reaches no scan input")
            if len(found) > 1:
                names = ", ".join(item[1] for item in found)
                raise ChainError(f"chain {index} forks after {len(flops)} flops: net {net} reaches {names}")
            kind, name, steps = found[0]
            inversions += steps
            if kind == "port":
                return flops, lockups, inversions % 2
            if name in visited:
                raise ChainError(f"chain {index} loops back to {name}")
            visited.add(name)
            pins = self.instances[name][1]
            if kind == "flop":
                flops.append(name)
                inversions += 1
                net = pins.get("QN")
            else:
                lockups.append(name)
                net = pins.get("Q")
            if net is None:
                raise ChainError(f"chain {index} ends at {name}, whose output is unconnected")


def break_netlist(path, chains, kind, index):
    """Ties one pin of the middle flop of chain INDEX low."""
    flops = chains[index][0]
    victim = flops[len(flops) // 2]
    pin = {"enable": "SE", "cut": "SI"}[kind]
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"\s" + re.escape(victim) + r"\s*\(", text)
    if not match:
        raise ChainError(f"flop {victim} not found in {path}")
    stop = text.find(";", match.end())
    block = re.sub(r"\." + pin + r"\([^)]*\)", "." + pin + "(1'b0)", text[match.end():stop])
    with open(path, "w") as stream:
        stream.write(text[:match.end()] + block + text[stop:])
    return victim, pin


def write_netlist(definition, netlist, log):
    environment = dict(os.environ, DEF_FILE=definition, NETLIST_FILE=netlist)
    command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-exit", "-threads", "4",
               os.path.join(ROOT, "scripts/write_netlist.tcl")]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(netlist):
        raise ChainError(f"writing the netlist of {definition} failed; see {log}")


def prepare(arguments):
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    netlist = os.path.join(out, "aqe_top.v")
    if arguments.netlist:
        shutil.copyfile(arguments.netlist, netlist)
    else:
        write_netlist(os.path.abspath(arguments.definition), netlist, os.path.join(out, "netlist.log"))
    models = write_models(os.path.join(out, "models"))
    outputs = output_pins(models)

    chains = trace_all(netlist, outputs)
    if arguments.fault:
        kind, index = arguments.fault.split(":")
        victim, pin = break_netlist(netlist, chains, kind, int(index))
        print(f"fault: {victim} {pin} tied low in chain {index}")
        if kind == "cut":
            chains = trace_all(netlist, outputs)

    instances, _ = read_netlist(netlist)
    scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDF")}
    on_chains = set()
    for flops, _, _ in chains:
        on_chains.update(flops)
    stray = sorted(scan_flops - on_chains)

    with open(os.path.join(out, "chains.tsv"), "w") as stream:
        stream.write("chain\tflops\tlockups\tinverted\tfirst\tlast\n")
        for index, (flops, lockups, inverted) in enumerate(chains):
            stream.write(f"{index}\t{len(flops)}\t{len(lockups)}\t{inverted}\t{flops[0]}\t{flops[-1]}\n")
    with open(os.path.join(out, "plusargs.f"), "w") as stream:
        for index, (flops, _, inverted) in enumerate(chains):
            stream.write(f"+length{index}={len(flops)} +inverted{index}={inverted}\n")
    with open(os.path.join(out, "sources.f"), "w") as stream:
        for path in models:
            stream.write(path + "\n")
        stream.write(netlist + "\n")
        stream.write(os.path.join(ROOT, "tests/scan_shift_tb.sv") + "\n")

    lengths = [len(flops) for flops, _, _ in chains]
    print(f"{len(chains)} chains, {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} of {len(scan_flops)} scan flops, "
          f"{sum(len(lockups) for _, lockups, _ in chains)} lockup latches")
    if stray:
        print(f"FAIL {len(stray)} scan flops on no chain, such as {stray[0]}")
        return 1
    return 0


def trace_all(netlist, outputs):
    instances, assigns = read_netlist(netlist)
    graph = Netlist(instances, assigns, outputs)
    return [graph.trace(index) for index in range(CHAIN_COUNT)]


def judge(arguments):
    with open(arguments.chains) as stream:
        rows = [line.split("\t") for line in stream.read().splitlines()[1:]]
    expected = {int(row[0]): (int(row[1]), int(row[3])) for row in rows}
    lockups = {int(row[0]): int(row[2]) for row in rows}
    results = {}
    final = None
    if os.path.exists(arguments.log):
        with open(arguments.log, errors="replace") as stream:
            for line in stream:
                match = re.match(r"chain (\d+) length (\d+) inverted (\d) checked (\d+) mismatches (\d+) (PASS|FAIL)", line)
                if match:
                    index, length, inverted, checked, mismatches, verdict = match.groups()
                    results[int(index)] = (int(length), int(inverted), int(checked), int(mismatches), verdict)
                if line.startswith("SCAN PASS") or line.startswith("SCAN FAIL"):
                    final = line.split()[1]
    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'inverted':>8} {'checked':>8} {'mismatches':>10}  result")
    failed = 0
    for index in range(CHAIN_COUNT):
        length, inverted = expected.get(index, (0, 0))
        if index not in results:
            print(f"{index:>5} {length:>6} {lockups.get(index, 0):>7} {inverted:>8} {'-':>8} {'-':>10}  FAIL")
            failed += 1
            continue
        sim_length, sim_inverted, checked, mismatches, verdict = results[index]
        good = verdict == "PASS" and sim_length == length and sim_inverted == inverted and checked >= length
        failed += not good
        print(f"{index:>5} {length:>6} {lockups[index]:>7} {inverted:>8} {checked:>8} {mismatches:>10}  "
              f"{'PASS' if good else 'FAIL'}")
    print(f"simulation verdict: {final or 'none'}")
    print(f"scan shift: {CHAIN_COUNT - failed} passed, {failed} failed")
    return 0 if failed == 0 and final == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    source = step.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="definition")
    source.add_argument("--netlist")
    step.add_argument("--out", required=True)
    step.add_argument("--fault", help="enable:CHAIN ties a flop's SE low, cut:CHAIN its SI")
    step = commands.add_parser("judge")
    step.add_argument("--chains", required=True)
    step.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else judge(arguments)
    except ChainError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
