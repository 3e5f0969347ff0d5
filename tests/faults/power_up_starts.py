#!/usr/bin/env python3
"""Runs a built bench from many start states of its registers and counts the power-up failures."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

POWER_UP_FAIL = re.compile(r"power-up: .*")


def run(bench, order, start, plusargs, work):
    if start == "ones":
        seed_args = ["+verilator+seed+1", "+verilator+rand+reset+1"]
    else:
        seed_args = [f"+verilator+seed+{start}", "+verilator+rand+reset+2"]
    log = os.path.join(work, f"{order}_{start}.log")
    command = [bench, *seed_args, "+verilator+error+limit+1000", *plusargs, f"+power_up={order}"]
    with open(log, "w") as handle:
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=300)
        except subprocess.TimeoutExpired:
            return order, start, "time-out", ""
    text = open(log).read()
    verdict = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    first = POWER_UP_FAIL.search(text)
    if verdict == ["PASS"] and "%Error" not in text:
        return order, start, "pass", ""
    if first:
        return order, start, "power-up fail", first.group(0)
    return order, start, "other fail", next((line for line in text.splitlines() if "Error" in line), "no verdict")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bench", help="bench executable built by the sign-off's bench check")
    parser.add_argument("--cases", required=True, help="the copy's tests/cases folder")
    parser.add_argument("--test", default="params")
    parser.add_argument("--seeds", type=int, default=16)
    parser.add_argument("--expect", choices=["pass", "fail"], required=True,
                        help="pass: every start passes; fail: the all-ones start and one random start or more "
                             "fail on the power-up in each order, and no start fails otherwise")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if not os.access(args.bench, os.X_OK):
        sys.exit(f"FAIL  no bench executable {args.bench}")
    os.makedirs(args.work, exist_ok=True)
    plusargs = [f"+test={args.test}", f"+cases={args.cases}", "+period_ns=0.8138"]
    starts = ["ones"] + [str(seed) for seed in range(1, args.seeds + 1)]
    jobs = [(order, start) for order in ("compute_first", "fabric_first") for start in starts]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: run(args.bench, job[0], job[1], plusargs, args.work), jobs))

    failures = []
    for order in ("compute_first", "fabric_first"):
        rows = [result for result in results if result[0] == order]
        counts = {kind: sum(1 for row in rows if row[2] == kind)
                  for kind in ("pass", "power-up fail", "other fail", "time-out")}
        print(f"{order:<14} " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
        for row in rows:
            if row[2] != "pass":
                print(f"    start {row[1]:>4}: {row[3][:150]}")
        if counts["other fail"] or counts["time-out"]:
            failures.append(f"{order}: a start failed on something other than the power-up or ran out of time")
        if args.expect == "pass" and counts["pass"] != len(rows):
            failures.append(f"{order}: {len(rows) - counts['pass']} of {len(rows)} starts failed")
        if args.expect == "fail":
            ones = next(row for row in rows if row[1] == "ones")
            random_fails = sum(1 for row in rows if row[1] != "ones" and row[2] == "power-up fail")
            if ones[2] != "power-up fail":
                failures.append(f"{order}: the all-ones start did not fail on the power-up")
            if random_fails == 0:
                failures.append(f"{order}: no random start failed on the power-up")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS  every start {'passed' if args.expect == 'pass' else 'that failed, failed on the power-up'}")


if __name__ == "__main__":
    main()
