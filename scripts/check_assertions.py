#!/usr/bin/env python3
"""Runs the bench with the assertions bound into the design, as the sign-off's extra bench lists it."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIG = os.path.join(ROOT, "signoff", "pmud.toml")
DESIGN = os.path.join(ROOT, "design.json")
CELL_MODEL = os.path.join(ROOT, "tests", "icg_cell.sv")
RUN_SECONDS = 60


def fail(message):
    print(f"check-assertions: FAIL  {message}")
    sys.exit(1)


def expand(text, names):
    for name, value in names.items():
        text = text.replace("$" + name, value)
    return text


def extra_bench(config, path):
    names = config.get("vars", {})
    for bench in config.get("extra_bench", []):
        files = [expand(name, names) for name in bench["files"]]
        if any(name.endswith("tb/pmud_checks.sv") for name in files):
            return dict(bench, files=files, plusargs=[expand(run, names) for run in bench["plusargs"]])
    fail(f"no [[extra_bench]] with tb/pmud_checks.sv in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "assertions"),
                        help="build folder (default: build/assertions)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--config", default=CONFIG, help="sign-off configuration with the extra bench")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator not found")
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    bench = extra_bench(config, args.config)
    design_path = os.path.join(ROOT, expand(config.get("design", "design.json"), config.get("vars", {})))
    if not os.path.exists(design_path):
        fail(f"no design file {design_path}")
    with open(design_path) as handle:
        design = json.load(handle)
    period_ns = design["clocks"][0]["period_ns"]

    # build
    os.makedirs(args.work, exist_ok=True)
    obj = os.path.join(args.work, "obj")
    sources = [CELL_MODEL] + [os.path.join(ROOT, path) for path in design["files"] + bench["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", str(args.threads),
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench["top"],
               "--Mdir", obj, "-o", "bench", "-I" + os.path.join(ROOT, "tb", "models"),
               "-I" + os.path.join(ROOT, "rtl")] + sources
    with open(os.path.join(args.work, "build.log"), "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        fail(f"bench build failed, see {os.path.join(args.work, 'build.log')}")

    # runs
    failed = []
    margins = []
    for plusargs in bench["plusargs"]:
        name = plusargs.lstrip("+").replace(" +", ",")
        log_path = os.path.join(args.work, re.sub(r"[^A-Za-z0-9=,._-]", "_", name) + ".log")
        run = plusargs.split() + [f"+period_ns={period_ns}", "+verilator+seed+1", "+verilator+rand+reset+2"]
        try:
            result = subprocess.run([os.path.join(obj, "bench")] + run, cwd=ROOT, capture_output=True,
                                    text=True, timeout=RUN_SECONDS)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = f"time-out after {RUN_SECONDS} s"
        with open(log_path, "w") as log:
            log.write(output)
        lines = [line for line in output.splitlines() if not line.startswith("- ")]
        errors = [line for line in lines if "%Error" in line and "$stop" not in line]
        margin = re.search(r"record margin (\d+) cycles", output)
        passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and not errors
        if margin:
            margins.append((int(margin.group(1)), name))
        print(f"{'pass' if passed else 'FAIL'}  {name}: {margin.group(0) if margin else 'no record margin'}")
        for line in errors[:3]:
            print(f"      {line}")
        if not passed:
            failed.append(name)

    if not margins and not failed:
        failed.append("no run measured a record margin")
    if failed:
        fail(f"{len(failed)} of {len(bench['plusargs'])} runs: {', '.join(failed)}")
    smallest = min(margins)
    print(f"check-assertions: PASS  {len(bench['plusargs'])} runs, smallest record margin {smallest[0]} cycles "
          f"({smallest[1]})")


if __name__ == "__main__":
    main()
