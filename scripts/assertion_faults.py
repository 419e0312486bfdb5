#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import subprocess
import sys

QUIET = "-"


def read_cases(path):
    cases = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[3] not in ("x", "ones"):
            sys.exit(f"{path}:{number}: expected name, patch, plusargs, start (x or ones) and message")
        name, patch, plusargs, start, message = fields
        cases.append({"name": name, "patch": patch, "plusargs": plusargs, "start": start, "message": message})
    if not cases:
        sys.exit(f"{path}: no cases")
    return cases


def prepare(arguments):
    out = pathlib.Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    runs = []
    for case in read_cases(pathlib.Path(arguments.cases)):
        folder = out / case["name"]
        shutil.copytree("rtl", folder / "rtl")

        # PLANT THE FAULT
        if case["patch"] != QUIET:
            patch = pathlib.Path(case["patch"]).resolve()
            result = subprocess.run(["patch", "-p1", "-s", "-d", str(folder), "-i", str(patch)],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"FAIL {case['name']}: {case['patch']} does not apply\n{result.stdout}{result.stderr}")
        runs.append(f"{folder} {case['start']} {case['plusargs']}")
    (out / "runs.txt").write_text("\n".join(runs) + "\n")


def judge(arguments):
    out = pathlib.Path(arguments.out)
    cases = read_cases(pathlib.Path(arguments.cases))
    messages = {case["message"] for case in cases if case["message"] != QUIET}
    messages |= set(arguments.message or [])
    passed = 0
    failed = 0
    print(f"{'case':<28} {'start':<5} {'expected':<58} {'seen':>5}  verdict")
    for case in cases:
        folder = out / case["name"]
        log_file = folder / "sim.log"
        status_file = folder / "status"
        if not log_file.exists() or not status_file.exists():
            verdict, seen, reason = "FAIL", 0, "no simulation result"
        else:
            lines = log_file.read_text(errors="replace").splitlines()
            status = status_file.read_text().strip()
            if case["message"] == QUIET:
                seen = sum(1 for line in lines if any(message in line for message in messages))
                last = lines[-1].strip() if lines else ""
                if seen:
                    verdict, reason = "FAIL", "an assertion fired on clean RTL"
                elif status != "0" or last != "BENCH PASS":
                    verdict, reason = "FAIL", f"the run did not pass (exit {status}, last line '{last}')"
                else:
                    verdict, reason = "PASS", ""
            else:
                seen = sum(1 for line in lines if case["message"] in line)
                verdict, reason = ("PASS", "") if seen else ("FAIL", "the assertion stayed quiet")
        expected = "no assertion" if case["message"] == QUIET else case["message"]
        print(f"{case['name']:<28} {case['start']:<5} {expected[:58]:<58} {seen:>5}  {verdict}"
              + (f" ({reason})" if reason else ""))
        if verdict == "PASS":
            passed += 1
        else:
            failed += 1
    print(f"assertion-faults: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Planted faults for the RTL assertions")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("prepare", "judge"):
        command = commands.add_parser(name)
        command.add_argument("--cases", required=True)
        command.add_argument("--out", required=True)
        if name == "judge":
            command.add_argument("--message", action="append", help="another text that counts as an assertion")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
