#!/usr/bin/env python3
"""Reset of pmud netlists from an unknown state, in the four-state simulator, with idle inputs."""

import argparse
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "pmud")
BENCH = os.path.join(ROOT, "tests", "reset_x_tb.sv")
MACRO_MODELS = os.path.join(ROOT, "tb", "models")
TOOLS_MAKE = os.path.join(ROOT, "tools", "tools.mk")
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
SUMMARY = re.compile(r"RESET-X (\d+) clk and (\d+) hclk cycles checked, (\d+) with an unknown output"
                     r"(?:, (\d+) not a ready OKAY)?")
VARIANTS = {
    "tied": ["+bus=tied"],
    "own_compute_first": ["+bus=own", "+power_up=compute_first"],
    "own_fabric_first": ["+bus=own", "+power_up=fabric_first"],
}


class CheckError(Exception):
    pass


def default_netlists():
    netlists = [os.path.join(BUILD, "synth", "pmud.v")]
    for name in ("6_final.v", "3_place.v"):
        path = os.path.join(BUILD, name)
        if os.path.exists(path):
            netlists.append(path)
            break
    return netlists


def simulator_command(given):
    if given:
        return shlex.split(given)
    if os.environ.get("SIMULATION"):
        return shlex.split(os.environ["SIMULATION"])
    if os.path.exists(TOOLS_MAKE):
        for line in open(TOOLS_MAKE):
            match = re.match(r"^\s*SIMULATION\s*[:?]?=\s*(.+?)\s*$", line)
            if match:
                return shlex.split(match.group(1))
    raise CheckError("no simulator: give --simulator, set SIMULATION, or define SIMULATION in tools/tools.mk")


def cell_models(platform, work, cells):
    """The kit's models for each cell flavour in use; the kit ships them for RVT alone."""
    folder = os.path.join(platform, "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v"))) + [os.path.join(folder, "empty.v")]
    missing = [path for path in sources if not os.path.exists(path)]
    if len(sources) < 6 or missing:
        raise CheckError(f"kit cell models missing in {folder}")
    files = []
    defined = set()
    for flavour in sorted({cell.rsplit("_", 1)[1] for cell in cells if "_ASAP7_75t_" in cell}):
        for source in sources:
            with open(source) as handle:
                text = handle.read()
            if flavour != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                target = os.path.join(work, f"{flavour}_{os.path.basename(source)}")
                with open(target, "w") as handle:
                    handle.write(text)
            else:
                target = source
            files.append(target)
            defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    for cell in sorted(cells - defined):
        model = os.path.join(MACRO_MODELS, f"{cell}.sv")
        if not os.path.exists(model):
            raise CheckError(f"no model for cell {cell}")
        files.append(model)
    return files


def netlist_models(netlist, platform, work):
    if not os.path.exists(netlist):
        raise CheckError(f"no netlist {netlist}")
    with open(netlist) as handle:
        cells = {match.group(1) for match in CELL.finditer(handle.read())} - KEYWORDS
    if not cells:
        raise CheckError(f"no cells in {netlist}")
    os.makedirs(work, exist_ok=True)
    return cell_models(platform, work, cells)


def check(netlist, models, command, variant, work):
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write(BENCH + "\n" + netlist + "\n")
        handle.write("".join(f"-v {path}\n" for path in models))
    log = os.path.join(work, "reset_x.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command + ["-f", file_list, "--top", "reset_x_tb"] + VARIANTS[variant],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    except FileNotFoundError:
        raise CheckError(f"simulator {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran over 15 minutes (see {log})")
    with open(log) as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if re.search(r"error|cycle \d+ after release", line, re.I)]
    summary = SUMMARY.search(text)

    # The own bus adds the response count; without it the bench ran another variant.
    if summary and (summary.group(4) is None) == variant.startswith("own_"):
        summary = None
    if not summary:
        errors.insert(0, "no summary line for this variant")
    passed = result.returncode == 0 and summary and "RESET-X PASS" in text and "RESET-X FAIL" not in text
    return bool(passed), summary.groups() if summary else None, result.returncode, errors[:6], log


def variant_list(text):
    names = [name.strip() for name in text.split(",") if name.strip()]
    unknown = [name for name in names if name not in VARIANTS]
    if unknown:
        raise argparse.ArgumentTypeError(f"unknown variant {', '.join(unknown)}; known: {', '.join(VARIANTS)}")
    if not names:
        raise argparse.ArgumentTypeError(f"no variant given; known: {', '.join(VARIANTS)}")
    return list(dict.fromkeys(names))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*", default=default_netlists(),
                        help="netlists (default: synth/pmud.v and 6_final.v, else 3_place.v)")
    parser.add_argument("--simulator", help="four-state simulator command with the options that leave out the "
                        "cells' specify blocks (default: SIMULATION from the environment or tools/tools.mk)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--work", help="folder for the models and logs (default: a temporary one, kept on failure)")
    parser.add_argument("--variants", type=variant_list, default=["tied"],
                        help="comma-separated: tied (ahb_hready high, both resets released together), "
                        "own_compute_first and own_fabric_first (this slave alone on its bus, resets released "
                        "in that order) (default: tied)")
    args = parser.parse_args()

    work = args.work or tempfile.mkdtemp(prefix="pmud_reset_x_")
    failures = []
    rows = []
    try:
        command = simulator_command(args.simulator)
    except CheckError as error:
        command = None
        failures.append(f"could not run: {error}")
    for index, netlist in enumerate(args.netlists if command else []):
        netlist = os.path.abspath(netlist)
        name = os.path.relpath(netlist, ROOT) if netlist.startswith(ROOT + os.sep) else netlist
        folder = os.path.join(work, f"{index}_{os.path.basename(netlist)}")
        try:
            models = netlist_models(netlist, args.platform, folder)
        except (CheckError, OSError) as error:
            failures.append(f"{name}: could not run: {error}")
            rows.extend((name, variant, "-", "-", "-", "-", "FAIL") for variant in args.variants)
            continue

        for variant in args.variants:
            try:
                passed, summary, code, errors, log = check(netlist, models, command, variant,
                                                           os.path.join(folder, variant))
            except (CheckError, OSError) as error:
                failures.append(f"{name} {variant}: could not run: {error}")
                rows.append((name, variant, "-", "-", "-", "-", "FAIL"))
                continue
            clk_cycles, hclk_cycles, unknown, response = summary if summary else ("-", "-", "-", "-")
            rows.append((name, variant, clk_cycles, hclk_cycles, unknown, response or "-",
                         "PASS" if passed else "FAIL"))
            if not passed:
                failures.append(f"{name} {variant}: exit {code}, log {log}"
                                + "".join(f"\n      {line}" for line in errors))

    width = max([28] + [len(row[0]) for row in rows])
    print(f"{'netlist':<{width}} {'variant':<17} {'clk cycles':>10} {'hclk cycles':>11} {'unknown':>7} "
          f"{'bad response':>12}  result")
    for row in rows:
        print(f"{row[0]:<{width}} {row[1]:<17} {row[2]:>10} {row[3]:>11} {row[4]:>7} {row[5]:>12}  {row[6]}")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures or not rows:
        print(f"models and logs in {work}")
        sys.exit(1)
    if not args.work:
        shutil.rmtree(work, ignore_errors=True)
    if any(variant.startswith("own_") for variant in args.variants):
        print("PASS  no output unknown after reset, and a ready OKAY for each IDLE on the slave's own bus")
    else:
        print("PASS  no output unknown after reset")


if __name__ == "__main__":
    main()
