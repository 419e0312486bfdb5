#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

MONITOR_LINE = re.compile(r"^CASE_MONITOR (\w+)((?: \w+=\S+)*)$")
FIELD = re.compile(r" (\w+)=(\S+)")
ROUND_NOTE = re.compile(r"^NOTE cycle (\d+): bank (\d+): the doorbell behind a CFG_WR is first seen by CFG_RD (-?\d+) of (\d+)")
CLEANER_NOTE = re.compile(r"^NOTE cycle (\d+): cleaner: (\d+) bursts of (\d+) misses, (\d+) slow responses")
IDLE_LINE = re.compile(r"^latency of (\d+) misses after idle spells: largest (\d+) cycles")
WINDOW_LINE = re.compile(r"^sustained window of (\d+) cycles from cycle (\d+)")

# Fields of each monitor line, the text ones named apart
LINE_FIELDS = {
    "start": ({"cycle", "banks", "entries", "tags"}, set()),
    "bank": ({"cycle", "bank", "entries", "macros", "apply_depth"}, set()),
    "evict": ({"cycle", "bank", "queue", "for", "dirty", "pending", "rank", "valid", "pending_entries"}, {"by"}),
    "doorbell_refetch": ({"cycle", "bank", "queue", "from", "yields", "passed", "hit"}, set()),
    "ack_refetch": ({"cycle", "bank", "queue", "tag", "lookup", "waited", "passed", "waiting", "arriving"}, set()),
    "burst": ({"cycle", "bank", "closed", "commands", "misses", "hits", "dirty", "held", "refetches", "first_queue",
               "last_queue", "last_hit", "open"}, set()),
    "ack_park": ({"cycle", "bank", "tag", "lane"}, set()),
    "tags_full": ({"cycle"}, set()),
}
BANK_COUNTED = ("evict", "doorbell_refetch", "ack_refetch", "burst")
TABLE_COUNTED = ("ack_park", "tags_full")

# Queues and counts that the bench's cases use, by index within a bank
YIELD_QUEUE = 190
YIELD_ROUNDS = 4
IDLE_QUEUE = 70
UNCONTENDED_LATENCY = 7
CLEANER_QUEUE = 132
HOT_QUEUE = 5
HOT_PROBE_QUEUE = 300
BACKLOG_POOL = 150
BACKLOG_EVICTED = 175
BACKLOG_EVICTED_COUNT = 4
PARK_BANKS = (0, 1)
PARK_PASSES = 2

RUN_CONDITIONS = {
    "doorbell_yield": ["doorbell_yield"],
    "ack_park": ["ack_park"],
    "hot": ["hot_probe"],
    "latency": ["idle_misses", "cleaner", "doorbell_yield"],
    "ack_backlog": ["ack_backlog"],
    "skew": ["ack_backlog", "ack_park"],
}


class Run:
    def __init__(self):
        self.passed = False
        self.failed = False
        self.lines = defaultdict(list)
        self.summaries = []
        self.unparsed = []
        self.rounds = []
        self.cleaner = None
        self.idle = None
        self.window = None


def read_log(path):
    run = Run()
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                run.passed = True
            elif line.startswith("BENCH FAIL"):
                run.failed = True
            for pattern, name in ((ROUND_NOTE, "rounds"), (CLEANER_NOTE, "cleaner"), (IDLE_LINE, "idle"),
                                  (WINDOW_LINE, "window")):
                match = pattern.match(line)
                if match:
                    values = tuple(int(value) for value in match.groups())
                    if name == "rounds":
                        run.rounds.append(values)
                    else:
                        setattr(run, name, values)
            if "CASE_MONITOR" not in line:
                continue
            match = MONITOR_LINE.match(line)
            if not match:
                run.unparsed.append(line)
                continue
            kind, rest = match.groups()
            fields = dict(FIELD.findall(rest))
            if kind == "summary":
                run.summaries.append(fields)
                continue
            if kind not in LINE_FIELDS:
                run.unparsed.append(line)
                continue
            numbers, texts = LINE_FIELDS[kind]
            if set(fields) != numbers | texts:
                run.unparsed.append(line)
                continue
            try:
                for name in numbers:
                    fields[name] = int(fields[name])
            except ValueError:
                run.unparsed.append(line)
                continue
            run.lines[kind].append(fields)
    return run


def tag_ranges(tags):
    ranges = []
    for tag in sorted(tags):
        if ranges and tag == ranges[-1][1] + 1:
            ranges[-1][1] = tag
        else:
            ranges.append([tag, tag])
    return ",".join(f"{low}" if low == high else f"{low}-{high}" for low, high in ranges) or "none"


def spread(values):
    return f"{min(values)}..{max(values)}" if values else "-"


# MONITOR LINES
# Every bank and the tag table close with a summary, and the lines read must agree with it.
def check_monitor(run):
    faults = []
    starts = run.lines["start"]
    if not starts:
        return "no monitor lines", ["no CASE_MONITOR start line"]
    banks = starts[0]["banks"]
    for line in run.unparsed[:3]:
        faults.append(f"unparsed line: {line[:120]}")
    if len(run.unparsed) > 3:
        faults.append(f"{len(run.unparsed) - 3} more unparsed lines")
    if sorted(line["bank"] for line in run.lines["bank"]) != list(range(banks)):
        faults.append(f"bank lines for banks {sorted(line['bank'] for line in run.lines['bank'])}, expected 0 to {banks - 1}")
    seen = set()
    for summary in run.summaries:
        source = summary.get("source")
        if source == "bank" and summary.get("bank", "").isdigit():
            key = int(summary["bank"])
            names = BANK_COUNTED
            counted = {name: sum(1 for line in run.lines[name] if line["bank"] == key) for name in names}
            label = f"bank {key}"
        elif source == "table":
            key = "table"
            names = TABLE_COUNTED
            counted = {name: len(run.lines[name]) for name in names}
            label = "tag table"
        else:
            faults.append(f"unparsed summary: {summary}")
            continue
        seen.add(key)
        for name in names:
            if not summary.get(name, "").isdigit():
                faults.append(f"{label} summary lacks {name}")
            elif int(summary[name]) != counted[name]:
                faults.append(f"{label} summary gives {summary[name]} {name} lines, {counted[name]} read")
    for key in list(range(banks)) + ["table"]:
        if key not in seen:
            faults.append(f"no summary line of {'bank ' + str(key) if key != 'table' else 'the tag table'}")
    total = sum(len(lines) for lines in run.lines.values()) + len(run.summaries)
    return f"{total} lines", faults


# DOORBELL YIELD
# Each round lies between the bench's note of the round before and its own note. In it the probed
# queue must be evicted, and its doorbell refetch must yield to a waiting command.
def doorbell_yield(run, banks, entries):
    if not run.rounds:
        return "no rounds", ["no note of a doorbell yield round"]
    faults = []
    good = 0
    evictions = 0
    yields = []
    previous = 0
    for cycle, bank, first_seen, probes in run.rounds:
        queue = bank + banks * YIELD_QUEUE
        evicted = [line for line in run.lines["evict"]
                   if previous < line["cycle"] <= cycle and line["bank"] == bank and line["queue"] == queue]
        refetches = [line for line in run.lines["doorbell_refetch"]
                     if previous < line["cycle"] <= cycle and line["bank"] == bank and line["queue"] == queue]
        yielded = [line for line in refetches if line["yields"] >= 1]
        evictions += len(evicted)
        yields += [line["yields"] for line in refetches]
        if not evicted:
            faults.append(f"bank {bank} round ending in cycle {cycle}: queue {queue} not evicted")
        if not refetches:
            faults.append(f"bank {bank} round ending in cycle {cycle}: no doorbell refetch of queue {queue}")
        elif not yielded:
            faults.append(f"bank {bank} round ending in cycle {cycle}: the doorbell refetch of queue {queue} never yielded")
        if evicted and yielded:
            good += 1
        previous = cycle
    expected = banks * YIELD_ROUNDS
    if len(run.rounds) != expected:
        faults.append(f"{len(run.rounds)} rounds noted, expected {expected}")
    return (f"{good}/{expected} rounds; {evictions} evictions of the probed queue; yields per refetch "
            f"{spread(yields)}"), faults


# IDLE MISSES
# A lone command after an idle spell that misses and needs no write-back, on the crowd queues. An
# acknowledgment refetch in the setup can bring a crowd queue back, so a few of the planned commands
# hit instead, and every bank needs only some misses.
def idle_misses(run, banks, entries):
    faults = []
    planned = 2 * entries + 2
    per_bank = Counter()
    for line in run.lines["burst"]:
        index = line["first_queue"] // banks
        if (line["commands"] == 1 and line["misses"] == 1 and line["dirty"] == 0
                and IDLE_QUEUE <= index <= IDLE_QUEUE + entries and line["first_queue"] % banks == line["bank"]):
            per_bank[line["bank"]] += 1
    for bank in range(banks):
        if per_bank[bank] == 0:
            faults.append(f"bank {bank}: no idle miss")
    if run.idle is None:
        faults.append("no line of the latency of the misses after idle spells")
        latency = "-"
    else:
        count, largest = run.idle
        latency = f"{count} answered, largest {largest} cycles"
        if count != banks * planned or largest != UNCONTENDED_LATENCY:
            faults.append(f"bench: {count} commands after idle spells, largest {largest} cycles; expected {banks * planned} "
                          f"at {UNCONTENDED_LATENCY}")
    counts = ",".join(str(per_bank[bank]) for bank in range(banks))
    return f"{sum(per_bank.values())} idle misses of {banks * planned} planned (per bank {counts}); bench {latency}", faults


# CLEANER
# A burst that opens on the first fresh queue must miss on every fresh queue with clean victims
# and end with a hit on its first queue.
def cleaner(run, banks, entries):
    faults = []
    good = Counter()
    bad = 0
    for line in run.lines["burst"]:
        if line["first_queue"] != line["bank"] + banks * CLEANER_QUEUE:
            continue
        if (line["commands"] == entries + 1 and line["misses"] == entries and line["dirty"] == 0 and line["last_hit"] == 1
                and line["last_queue"] == line["first_queue"]):
            good[line["bank"]] += 1
        else:
            bad += 1
            if bad <= 4:
                faults.append(f"bank {line['bank']} burst from cycle {line['cycle']}: {line['commands']} commands, "
                              f"{line['misses']} misses, {line['dirty']} dirty victims, last hit {line['last_hit']}")
    for bank in range(banks):
        if good[bank] != entries:
            faults.append(f"bank {bank}: {good[bank]} cleaner bursts as planned, expected {entries}")
    if run.cleaner is None:
        faults.append("no cleaner note")
        slow = "-"
    else:
        slow = run.cleaner[3]
        if slow != 0:
            faults.append(f"bench: {slow} slow responses in the cleaner bursts")
    return f"{sum(good.values())}/{banks * entries} bursts with clean victims and a last hit, {bad} other; bench slow {slow}", faults


# HOT PROBE
# The doorbell to an unconfigured queue of the hot bank must take one lookup before the window opens.
def hot_probe(run, banks, entries):
    if run.window is None:
        return "no window", ["no line of the sustained window"]
    start = run.window[1]
    bank = HOT_QUEUE % banks
    queue = bank + banks * HOT_PROBE_QUEUE
    taken = [line for line in run.lines["doorbell_refetch"]
             if line["bank"] == bank and line["queue"] == queue and line["cycle"] < start]
    faults = []
    if len(taken) != 1:
        faults.append(f"{len(taken)} doorbell refetches of queue {queue} in bank {bank} before cycle {start}, expected 1")
    cycles = ",".join(str(line["cycle"]) for line in taken) or "none"
    return f"{len(taken)} lookup of queue {queue} in bank {bank} (cycle {cycles}, window from {start})", faults


# PARKED ACKNOWLEDGMENTS
# Each pass starts when all tags are outstanding. The last passes of the run are those of the case.
def park_passes(run):
    marks = [line["cycle"] for line in run.lines["tags_full"]]
    count = len(PARK_BANKS) * PARK_PASSES
    if len(marks) < count:
        return None
    marks = marks[-count:]
    passes = []
    for index, first in enumerate(marks):
        last = marks[index + 1] if index + 1 < count else None
        bank = PARK_BANKS[index // PARK_PASSES]
        parks = [line for line in run.lines["ack_park"]
                 if line["cycle"] >= first and (last is None or line["cycle"] < last) and line["bank"] == bank]
        passes.append((bank, index % PARK_PASSES, first, parks))
    return passes


def ack_park(run, banks, entries):
    tags = run.lines["start"][0]["tags"]
    passes = park_passes(run)
    if passes is None:
        return "no passes", [f"{len(run.lines['tags_full'])} cycles with every tag outstanding, expected at least "
                             f"{len(PARK_BANKS) * PARK_PASSES}"]
    faults = []
    lanes = defaultdict(set)
    counts = []
    for bank, number, first, parks in passes:
        counts.append(str(len(parks)))
        lanes[bank % 2] |= {line["tag"] for line in parks}
        print(f"    bank {bank} pass {number} from cycle {first}: {len(parks)} parked, tags {tag_ranges({line['tag'] for line in parks})}")
        if not parks:
            faults.append(f"bank {bank} pass {number}: no tag parked")
    coverage = []
    for lane in sorted({bank % 2 for bank in PARK_BANKS}):
        missing = set(range(tags)) - lanes[lane]
        coverage.append(f"lane {lane} {tags - len(missing)}/{tags}")
        if missing:
            faults.append(f"lane {lane}: tags {tag_ranges(missing)} never parked")
    return f"parked per pass {' '.join(counts)}; {', '.join(coverage)}", faults


# ACKNOWLEDGMENT BACKLOG
# A refetch in FA keeps the apply queue from draining, so the depth after this cycle's push is the
# number of cached acknowledgments waiting behind it.
def ack_backlog(run, banks, entries):
    depth_limit = run.lines["bank"][0]["apply_depth"] if run.lines["bank"] else 4
    passes = park_passes(run)
    end = passes[0][2] if passes else None
    faults = []
    depths = defaultdict(Counter)
    designated = 0
    for line in run.lines["ack_refetch"]:
        index = line["queue"] // banks
        if end is not None and line["cycle"] >= end:
            continue
        if line["queue"] % banks != line["bank"]:
            continue
        if not (BACKLOG_POOL <= index < BACKLOG_POOL + entries
                or BACKLOG_EVICTED <= index < BACKLOG_EVICTED + BACKLOG_EVICTED_COUNT):
            continue
        designated += int(index >= BACKLOG_EVICTED)
        depths[line["bank"]][line["waiting"] + line["arriving"]] += 1
    behind = sum(count for bank in depths for depth, count in depths[bank].items() if depth > 0)
    total = sum(sum(depths[bank].values()) for bank in depths)
    for bank in range(banks):
        deepest = max((depth for depth, count in depths[bank].items() if count), default=0)
        if deepest < depth_limit:
            faults.append(f"bank {bank}: {sum(depths[bank].values())} refetches, cached acknowledgments at most "
                          f"{deepest} deep behind them, expected {depth_limit}")
    histogram = " ".join(f"{depth}:{sum(depths[bank][depth] for bank in depths)}" for depth in range(depth_limit + 1))
    return (f"{behind}/{total} refetches with cached acknowledgments behind (depth {histogram}); "
            f"{designated} of the refetched queues are the evicted ones of the case"), faults


CONDITIONS = {
    "doorbell_yield": doorbell_yield,
    "idle_misses": idle_misses,
    "cleaner": cleaner,
    "hot_probe": hot_probe,
    "ack_park": ack_park,
    "ack_backlog": ack_backlog,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True)
    parser.add_argument("--tests", default=" ".join(RUN_CONDITIONS))
    options = parser.parse_args()

    results = []
    for test in options.tests.split():
        if test not in RUN_CONDITIONS:
            raise SystemExit(f"no conditions for +test={test}")
        path = os.path.join(options.logs, f"{test}.log")
        names = ["bench", "monitor"] + RUN_CONDITIONS[test]
        print(f"{test}: {path}")
        if not os.path.isfile(path):
            for name in names:
                results.append((test, name, "no log", [f"no log {path}"]))
                print(f"  {name:15} no log  FAIL")
            continue
        run = read_log(path)
        bench_faults = [] if run.passed and not run.failed else ["no BENCH PASS"]
        outcome = [("bench", "BENCH PASS" if not bench_faults else "BENCH FAIL", bench_faults)]
        count, faults = check_monitor(run)
        outcome.append(("monitor", count, faults))
        for name, count, faults in outcome:
            results.append((test, name, count, faults))
            print(f"  {name:15} {count}  {'PASS' if not faults else 'FAIL'}")
        for name in RUN_CONDITIONS[test]:
            if not run.lines["start"]:
                count, faults = "no monitor lines", ["no monitor lines"]
            else:
                start = run.lines["start"][0]
                count, faults = CONDITIONS[name](run, start["banks"], start["entries"])
            results.append((test, name, count, faults))
            print(f"  {name:15} {count}  {'PASS' if not faults else 'FAIL'}")

    failed = [(test, name, faults) for test, name, count, faults in results if faults]
    print()
    for test, name, faults in failed:
        for fault in faults:
            print(f"FAIL {test} {name}: {fault}")
    print(f"case-conditions: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
