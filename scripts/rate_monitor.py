#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor

WINDOW_LINE = re.compile(r"sustained window of (\d+) cycles from cycle (\d+) .*?, (\d+) cycles without a command")
MONITOR_LINE = re.compile(r"RATE_MONITOR (armed|loss|no_command|pending|evict_pending|summary) (.*)$")
FIELD = re.compile(r"(\w+)=(\S*)")
COMMAND_LETTERS = "CMN"

CLASSES = [
    ("ack_refetch", "none", "acknowledgment refetch"),
    ("ack_held", "write_back", "acknowledgment refetch held by a write-back"),
    ("command_held", "write_back", "eviction write-back blocking a refill"),
    ("doorbell_refetch", "none", "doorbell refetch"),
    ("doorbell_held", "write_back", "doorbell refetch held by a write-back"),
]


def log_name(test, window, seed):
    return f"{test}.{window}.{seed}.log"


def parse_benches(values):
    benches = {}
    for value in values:
        name, _, path = value.partition("=")
        if not name or not path:
            raise SystemExit(f"--bench takes NAME=PATH, not {value}")
        benches[name] = path
    return benches


# RUN
def run_one(bench, out, test, window, seed):
    arguments = [bench, f"+verilator+seed+{seed}", f"+test={test}", f"+seed={seed}", "+period_ns=0.909"]
    if window != "default":
        arguments.append(f"+window={window}")
    with open(os.path.join(out, log_name(test, window, seed)), "w") as log:
        try:
            return subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=900).returncode
        except subprocess.TimeoutExpired:
            return -1


def run(options):
    benches = parse_benches(options.bench)
    jobs = []
    for build, bench in benches.items():
        os.makedirs(os.path.join(options.out, build), exist_ok=True)
        for window in options.windows.split():
            for test in options.tests.split():
                for seed in options.seeds.split():
                    jobs.append((bench, os.path.join(options.out, build), test, window, seed))
    start = time.time()
    with ThreadPoolExecutor(options.jobs) as pool:
        codes = list(pool.map(lambda job: run_one(*job), jobs))
    print(f"{len(jobs)} runs in {time.time() - start:.0f} s with {options.jobs} jobs, "
          f"{sum(1 for code in codes if code != 0)} with a nonzero exit")
    return 0


# READ ONE LOG
def read_log(path):
    run = {"window": None, "passed": False, "armed": None, "losses": [], "no_command": [], "pending": [],
           "evictions": [], "summaries": [], "unparsed": []}
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                run["passed"] = True
                continue
            match = WINDOW_LINE.search(line)
            if match:
                run["window"] = tuple(int(value) for value in match.groups())
                continue
            if not line.startswith("RATE_MONITOR"):
                continue
            match = MONITOR_LINE.match(line)
            if not match:
                run["unparsed"].append(line)
                continue
            kind, rest = match.groups()
            fields = dict(FIELD.findall(rest))
            try:
                if kind == "armed":
                    run["armed"] = {name: int(value) for name, value in fields.items()}
                elif kind == "loss":
                    for name in ("cycle", "bank", "command_cycle", "pending", "bank_pending", "lookup_macro",
                                 "command_macro", "allocate_pending", "lk_cycle"):
                        fields[name] = int(fields[name])
                    for name in ("lk", "reason", "command", "history", "fifo", "others"):
                        fields[name]
                    run["losses"].append(fields)
                elif kind == "no_command":
                    run["no_command"].append(int(fields["cycle"]))
                elif kind == "pending":
                    run["pending"].append((int(fields["cycle"]), [int(value) for value in fields["counts"].split(",")]))
                elif kind == "evict_pending":
                    run["evictions"].append((int(fields["cycle"]), int(fields["bank"])))
                else:
                    run["summaries"].append(fields)
            except (KeyError, ValueError):
                run["unparsed"].append(line)
    return run


# Cycles at each pending count per bank over the window's cycles first + 1 to last
def pending_in_window(changes, first, last, banks, entries):
    histogram = [[0] * (entries + 1) for _ in range(banks)]
    current = None
    previous = first + 1
    for cycle, counts in changes:
        if cycle <= first + 1:
            current = counts
            continue
        if cycle > last:
            break
        if current is None:
            return None
        for bank in range(banks):
            histogram[bank][current[bank]] += cycle - previous
        current = counts
        previous = cycle
    if current is None:
        return None
    for bank in range(banks):
        histogram[bank][current[bank]] += last + 1 - previous
    return histogram


def loss_class(loss):
    for kind, reason, name in CLASSES:
        if loss["lk"] == kind and loss["reason"] == reason:
            return name
    return "other: " + loss["lk"] + ("" if loss["reason"] == "none" else " held by " + loss["reason"])


# JUDGE
def judge(options):
    faults = []
    rows = []
    window_losses = []
    offsets = Counter()
    offsets_total = 0
    distribution = {}
    for build in options.builds.split():
        for window in options.windows.split():
            for test in options.tests.split():
                for seed in options.seeds.split():
                    path = os.path.join(options.logs, build, log_name(test, window, seed))
                    label = f"{build} {test} seed {seed} window {window}"
                    if not os.path.isfile(path):
                        faults.append(f"{label}: no log {path}")
                        continue
                    run = read_log(path)
                    for line in run["unparsed"][:3]:
                        faults.append(f"{label}: unparsed line: {line[:120]}")
                    if run["window"] is None:
                        faults.append(f"{label}: no line of the sustained window")
                        continue
                    length, start, lost = run["window"]
                    end = start + length
                    if run["armed"] is None:
                        faults.append(f"{label}: no monitor lines")
                        rows.append((build, test, window, seed, start, lost, "-", "-", run["passed"], "FAIL"))
                        continue
                    armed = run["armed"]
                    banks = armed["banks"]
                    entries = armed["entries"]
                    if armed["cycle"] > start - armed["retire_to_command"]:
                        faults.append(f"{label}: monitor armed in cycle {armed['cycle']}, after the window opened")

                    # The bench counts a command in cycles start + 1 to end.
                    losses = [loss for loss in run["losses"] if start < loss["command_cycle"] <= end]
                    quiet = [cycle for cycle in run["no_command"] if start < cycle <= end]
                    verdict = "agree"
                    if len(losses) != lost or len(quiet) != lost:
                        verdict = "FAIL"
                        faults.append(f"{label}: the bench lost {lost} cycles, the monitor counts {len(losses)} "
                                      f"retire-idle cycles and {len(quiet)} cycles without a command")
                    for loss in losses:
                        if loss["command"] != "absent":
                            verdict = "FAIL"
                            faults.append(f"{label}: retire idle in cycle {loss['cycle']}, but a command came in "
                                          f"cycle {loss['command_cycle']}")
                        if sum(int(value) for value in loss["fifo"].split(",")) == 0:
                            loss["lk"] = "no_command_in_fifo"
                            loss["reason"] = "none"
                        history = loss["history"]
                        for back in range(1, len(history)):
                            if history[len(history) - 1 - back] in COMMAND_LETTERS:
                                offsets[back] += 1
                        offsets_total += 1
                        loss["run"] = label
                        loss["build"] = build
                        window_losses.append(loss)

                    histogram = pending_in_window(run["pending"], start, end, banks, entries)
                    if histogram is None:
                        faults.append(f"{label}: no pending counts over the window")
                    else:
                        key = (build, test)
                        if key not in distribution:
                            distribution[key] = {"entries": entries, "banks": banks, "cycles": 0,
                                                 "histogram": [[0] * (entries + 1) for _ in range(banks)],
                                                 "evictions": [0] * banks, "max": [0] * banks}
                        total = distribution[key]
                        total["cycles"] += length
                        for bank in range(banks):
                            for count, cycles in enumerate(histogram[bank]):
                                total["histogram"][bank][count] += cycles
                                if cycles:
                                    total["max"][bank] = max(total["max"][bank], count)
                        for cycle, bank in run["evictions"]:
                            if start < cycle <= end:
                                total["evictions"][bank] += 1
                    rows.append((build, test, window, seed, start, lost, len(losses), len(quiet), run["passed"],
                                 verdict))

    # PER RUN
    print("build      test      window   seed  start   bench lost  monitor losses  no command  bench  verdict")
    for build, test, window, seed, start, lost, losses, quiet, passed, verdict in rows:
        print(f"{build:10} {test:9} {window:8} {seed:>4} {start:>6} {lost:>12} {losses!s:>15} {quiet!s:>11}  "
              f"{'pass' if passed else 'FAIL':5}  {verdict}")
    totals = defaultdict(lambda: [0, 0, 0])
    for build, test, window, seed, start, lost, losses, quiet, passed, verdict in rows:
        totals[(build, test, window)][0] += 1
        totals[(build, test, window)][1] += lost
        totals[(build, test, window)][2] = max(totals[(build, test, window)][2], lost)
    print()
    print("build      test      window   runs  lost cycles  worst run")
    for (build, test, window), (count, lost, worst) in sorted(totals.items()):
        print(f"{build:10} {test:9} {window:8} {count:>4} {lost:>12} {worst:>10}")

    # OFFSET OF THE LOOKUP
    print()
    print(f"lookup cycles before the retire-idle cycle at which the loaded bank took a command, over {offsets_total} losses")
    print("  " + "  ".join(f"{back}: {offsets[back]}" for back in range(1, 13)))

    # CLASSES
    print()
    print("class                                          build       losses  evicted a pending entry  "
          "same macro  other macro  pending entries at the lookup (min / mean / max)")
    classes = defaultdict(list)
    for loss in window_losses:
        classes[(loss_class(loss), loss["build"])].append(loss)
        classes[(loss_class(loss), "all")].append(loss)
    order = [name for _, _, name in CLASSES]
    order += sorted({name for name, _ in classes if name not in order})
    builds = options.builds.split() + ["all"]
    for name in order:
        for build in builds:
            members = classes.get((name, build), [])
            if not members:
                continue
            # A held lookup allocates nothing.
            evicted = sum(loss["allocate_pending"] for loss in members)
            if all(loss["lk"].endswith("_held") for loss in members):
                evicted = "-"
            same = sum(1 for loss in members if loss["lookup_macro"] == loss["command_macro"])
            pending = [loss["pending"] for loss in members]
            print(f"{name:46} {build:10} {len(members):>7} {evicted!s:>24} {same:>11} {len(members) - same:>12}"
                  f"  {min(pending)} / {sum(pending) / len(pending):.1f} / {max(pending)}")
    print(f"all classes: {len(window_losses)} losses in the windows")

    # PENDING ENTRIES
    for (build, test), total in distribution.items():
        entries = total["entries"]
        low = min(options.pending_from, entries)
        print()
        print(f"{build} {test}: entries with pending reservations per bank over {total['cycles']} window cycles "
              f"({entries} entries a bank)")
        print("bank  max  evictions of a pending entry  " + "  ".join(f"at {count}" for count in range(low, entries + 1)))
        for bank in range(total["banks"]):
            cells = "  ".join(f"{total['histogram'][bank][count]:>{len(str(count)) + 3}}" for count in range(low, entries + 1))
            print(f"{bank:>4} {total['max'][bank]:>4} {total['evictions'][bank]:>29}  {cells}")

    print()
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"rate-monitor: {'PASS' if not faults else 'FAIL'}, {len(rows)} logs read, {len(window_losses)} losses, "
          f"{len(faults)} faults")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--bench", action="append", required=True, help="build name and bench, NAME=PATH")
    run_parser.add_argument("--out", required=True)
    run_parser.add_argument("--seeds", default="1 2 3 4 5")
    run_parser.add_argument("--tests", default="workload hot")
    run_parser.add_argument("--windows", default="default 27000")
    run_parser.add_argument("--jobs", type=int, default=8)
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--logs", required=True)
    judge_parser.add_argument("--builds", default="simulator verilator")
    judge_parser.add_argument("--seeds", default="1 2 3 4 5")
    judge_parser.add_argument("--tests", default="workload hot")
    judge_parser.add_argument("--windows", default="default 27000")
    judge_parser.add_argument("--pending-from", type=int, default=12)
    options = parser.parse_args()
    return run(options) if options.command == "run" else judge(options)


if __name__ == "__main__":
    sys.exit(main())
