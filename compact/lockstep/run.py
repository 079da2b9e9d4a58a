#!/usr/bin/env python3
"""Lockstep runs of the bench, each judged from its log: a plain run must end with
BENCH PASS and no mismatch, a run on a planted fault must fail the lockstep with the expected first
mismatch."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time


def run_name(plusargs):
    words = [word.lstrip("+").replace("test=", "").replace("=", "") for word in plusargs.split()]
    return "_".join(words)


def judge(log, status, expect):
    lines = log.splitlines()
    summary = [line for line in lines if line.startswith("lockstep summary:")]
    errors = [line for line in lines if "lockstep: " in line and not line.startswith("BENCH FAIL")]
    bench = [line for line in lines if line.startswith("BENCH ")]
    if expect is None:
        if errors:
            return errors[0]
        if status != 0:
            return f"the simulator exited {status}"
        if not bench or bench[-1] != "BENCH PASS":
            return bench[-1] if bench else "no BENCH line"
        if len(summary) != 1 or ": no mismatch;" not in summary[0]:
            return "no summary line without a mismatch"
        return None
    if status == 0:
        return "the simulator exited 0 on a planted fault"
    if not errors:
        return "failed without a lockstep mismatch: " + (bench[-1] if bench else f"exit {status}")
    if expect not in errors[0]:
        return "unexpected first failure: " + errors[0]
    if not any(line.startswith("BENCH FAIL: lockstep: ") for line in bench):
        return "the bench did not fail on the mismatch"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, top included")
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("compact/design.json"))
    parser.add_argument("--period", default="+period_ns=1.0")
    parser.add_argument("--only", help="plusargs of a single run")
    parser.add_argument("--expect", help="first mismatch that a planted fault must give")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    plusargs = json.loads(args.design.read_text())["bench"]["plusargs"]
    if args.only:
        if args.only not in plusargs:
            sys.exit(f"lockstep: {args.only!r} is not a bench run of {args.design}")
        plusargs = [args.only]
    args.out.mkdir(parents=True, exist_ok=True)
    command = shlex.split(args.sim) + args.files

    def one(entry):
        name = run_name(entry)
        start = time.monotonic()
        with open(args.out / f"{name}.log", "w") as log:
            status = subprocess.run(command + entry.split() + [args.period], stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        text = (args.out / f"{name}.log").read_text()
        return name, entry, status, text, time.monotonic() - start

    start = time.monotonic()
    failed = 0
    largest = {}
    landed = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, entry, status, text, seconds in pool.map(one, plusargs):
            problem = judge(text, status, args.expect)
            summary = next((line for line in text.splitlines() if line.startswith("lockstep summary:")), "")
            first = next((line for line in text.splitlines() if "lockstep: first mismatch" in line
                          or "lockstep: CCP_OFF landings differ" in line), "")
            verdict = "FAIL" if problem is not None else "pass" if args.expect is None else "failed as expected"
            print(f"lockstep {name}: {verdict} in {seconds:.1f} s ({entry})")
            if problem is not None:
                failed += 1
                print(f"  {problem}")
            elif args.expect is not None:
                print(f"  {re.sub(r'^.*?lockstep: ', '', first)}")
            if summary and args.expect is None:
                print(f"  {summary}")
                for bound, value in re.findall(r"(\w+) (\d+)(?: of \d+)?(?:,|$)", summary.split("largest values: ")[-1]):
                    largest[bound] = max(largest.get(bound, 0), int(value))
                for where, count in re.findall(r"(round \d+|no round): (\d+)", summary):
                    landed[where] = landed.get(where, 0) + int(count)
    if largest:
        print("lockstep: CONTROL writes of all runs landed in " + ", ".join(f"{where}: {count}" for where, count in sorted(landed.items())))
        print("lockstep: largest values of all runs: " + ", ".join(f"{bound} {value}" for bound, value in largest.items()))
    print(f"lockstep: {len(plusargs) - failed} of {len(plusargs)} runs as expected in {time.monotonic() - start:.1f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
