#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TESTS = ["workload", "hot"]
SUSTAINED = ["sustained_cmd_per_kcycle", "sustained_ack_per_kcycle"]
FROM_IDLE = ["cmd_per_kcycle", "ack_per_kcycle"]
TARGET = 1000


def log_name(test, window, seed):
    return f"{test}.{window}.{seed}.log"


def run_one(bench, out, test, window, seed):
    arguments = [bench, f"+verilator+seed+{seed}", f"+test={test}", f"+seed={seed}", "+period_ns=0.909"]
    if window != "default":
        arguments.append(f"+window={window}")
    with open(os.path.join(out, log_name(test, window, seed)), "w") as log:
        return subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode


def run(options):
    os.makedirs(options.out, exist_ok=True)
    jobs = [(test, window, seed) for window in options.windows.split() for test in TESTS
            for seed in options.seeds.split()]
    with ThreadPoolExecutor(options.jobs) as pool:
        codes = list(pool.map(lambda job: run_one(options.bench, options.out, *job), jobs))
    print(f"{len(jobs)} runs, {sum(1 for code in codes if code != 0)} with a nonzero exit")
    return 0


# One log gives its figures, the lost cycles of the window, and its faults
def read_log(path):
    figures = {}
    lost = None
    with open(path, errors="replace") as log:
        lines = log.read().splitlines()
    passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    for line in lines:
        match = re.match(r"FIGURE (\w+) (-?\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        match = re.search(r"acknowledgments, (\d+) cycles without a command", line)
        if match:
            lost = int(match.group(1))
    return figures, lost, passed


def judge(options):
    faults = []
    rows = []
    worst = {}
    for window in options.windows.split():
        for test in TESTS:
            for seed in options.seeds.split():
                path = os.path.join(options.logs, log_name(test, window, seed))
                label = f"{test} seed {seed} window {window}"
                if not os.path.isfile(path):
                    faults.append(f"{label}: no log {path}")
                    continue
                figures, lost, passed = read_log(path)
                if not passed:
                    faults.append(f"{label}: no BENCH PASS")
                if lost is None:
                    faults.append(f"{label}: no line of the sustained window")
                for name in SUSTAINED + FROM_IDLE:
                    if name not in figures:
                        faults.append(f"{label}: missing FIGURE {name}")
                        continue
                    key = (test, name)
                    worst[key] = min(worst.get(key, figures[name]), figures[name])
                    if name in SUSTAINED and figures[name] < TARGET:
                        faults.append(f"{label}: {name} {figures[name]}, below {TARGET}")
                rows.append((test, window, seed, [figures.get(name, "-") for name in SUSTAINED + FROM_IDLE],
                             "-" if lost is None else lost, "pass" if passed else "FAIL"))

    print("test      window   seed  sustained cmd  ack   from idle cmd  ack   lost  run")
    for test, window, seed, values, lost, verdict in rows:
        print(f"{test:9} {window:8} {seed:5} {values[0]!s:>13} {values[1]!s:>5} {values[2]!s:>15} {values[3]!s:>4}"
              f" {lost!s:>6}  {verdict}")
    for (test, name), value in sorted(worst.items()):
        print(f"worst {test} {name} {value}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"rate-seeds: {'PASS' if not faults else 'FAIL'}, {len(rows)} logs read, {len(faults)} faults")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--bench", required=True)
    run_parser.add_argument("--out", required=True)
    run_parser.add_argument("--seeds", default="1 2 3 4 5")
    run_parser.add_argument("--windows", default="default 27000")
    run_parser.add_argument("--jobs", type=int, default=5)
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--logs", required=True)
    judge_parser.add_argument("--seeds", default="1 2 3 4 5")
    judge_parser.add_argument("--windows", default="default 27000")
    options = parser.parse_args()
    return run(options) if options.command == "run" else judge(options)


if __name__ == "__main__":
    sys.exit(main())
