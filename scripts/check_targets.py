#!/usr/bin/env python3
"""Cell flavour and outline targets of a pmud layout that sign-off does not measure."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "pmud")
SLVT_LIMIT = 0.32
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_PASS = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")


class CheckError(Exception):
    pass


def latest_netlist():
    for name in ("6_final.v", "3_place.v"):
        path = os.path.join(BUILD, name)
        if os.path.exists(path):
            return path
    return os.path.join(BUILD, "3_place.v")


def def_components(path):
    components = {}
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            return components
        elif inside and words[0] == "-":
            components[words[1].replace("\\", "")] = words[2]
    raise CheckError(f"no COMPONENTS section in {path}")


def netlist_instances(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in PIN.findall(match.group(3)) if net}
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        raise CheckError(f"no cells in {path}")
    return instances


def clock_cells(instances, ports=("clk", "hclk")):
    """Buffers, inverters and gates between the clock ports and the registers."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    found = {}
    frontier = list(ports)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if (CLOCK_PASS.match(cell) and pin == "A") or (cell.startswith("ICG") and pin == "CLK"):
                found[name] = cell
                output = pins.get("Y") or pins.get("GCLK")
                if output and output not in seen:
                    seen.add(output)
                    frontier.append(output)
    return found


def floorplan_result(layout, synthesized, settings, platform):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--def", layout,
               "--netlist", synthesized, "--settings", settings, "--platform", platform]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    lines = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL)\s+(outline): (.*)$", line)
        if match:
            lines[match.group(2)] = (match.group(1) == "PASS", match.group(3))
    if set(lines) != {"outline"}:
        raise CheckError(f"the floorplan check gave no outline (exit {result.returncode}): "
                         + (result.stderr.strip().splitlines() or ["no output"])[-1])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=latest_netlist(),
                        help="placed or final netlist (default: 6_final.v, else 3_place.v)")
    parser.add_argument("--def", dest="layout", help="its DEF (default: beside the netlist, same name)")
    parser.add_argument("--synth", default=os.path.join(BUILD, "synth", "pmud.v"),
                        help="synthesized netlist, for the starting utilization")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()
    layout = args.layout or os.path.splitext(args.netlist)[0] + ".def"

    rows = []
    failures = []

    def target(name, wanted, measured, ok):
        rows.append((name, wanted, measured, "PASS" if ok else "FAIL"))
        if not ok:
            failures.append(name)

    try:
        for path in (args.netlist, layout, args.synth, args.settings):
            if not os.path.exists(path):
                raise CheckError(f"no file {path}")
        print(f"layout {layout}\nnetlist {args.netlist}")
        components = def_components(layout)
        instances = netlist_instances(args.netlist)

        # standard cells by flavour
        flavours = Counter()
        physical = Counter()
        macros = Counter()
        for master in components.values():
            match = KIT_CELL.match(master)
            if match and PHYSICAL.match(master):
                physical[master] += 1
            elif match:
                flavours[match.group(2)] += 1
            else:
                macros[master] += 1
        cells = sum(flavours.values())
        if cells == 0:
            raise CheckError(f"no standard cells in {layout}")
        print(f"{cells} standard cells: " + ", ".join(f"{flavours[vt]} {name}" for vt, name in
                                                      (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))))
        print("left out: " + (", ".join(f"{count} {name}" for name, count in sorted(physical.items())) or "none")
              + "; macros: " + (", ".join(f"{count} {name}" for name, count in sorted(macros.items())) or "none"))

        # The netlist must describe the same logic as the DEF.
        logic_def = {name: master for name, master in components.items() if not PHYSICAL.match(master)}
        logic_netlist = {name: cell for name, (cell, _) in instances.items() if not PHYSICAL.match(cell)}
        differ = [name for name in set(logic_def) | set(logic_netlist) if logic_def.get(name) != logic_netlist.get(name)]
        if differ:
            raise CheckError(f"DEF and netlist differ in {len(differ)} cells, such as {sorted(differ)[0]}")

        share = flavours["SL"] / cells
        target("SLVT share", f"<= {100 * SLVT_LIMIT:.0f}%", f"{100 * share:.1f}% ({flavours['SL']} of {cells})",
               share <= SLVT_LIMIT)

        flops = Counter(master for master in logic_def.values() if FLOP.match(master))
        other = sum(count for master, count in flops.items() if not master.endswith("_L"))
        target("flops LVT", "all", f"{sum(flops.values()) - other} of {sum(flops.values())}", other == 0 and bool(flops))

        clock = clock_cells(instances)
        buffers = [cell for cell in clock.values() if CLOCK_PASS.match(cell)]
        gates = Counter(cell for cell in clock.values() if cell.startswith("ICG"))
        not_lvt = [cell for cell in buffers if not cell.endswith("_L")]
        target("clock buffers LVT", "all", f"{len(buffers) - len(not_lvt)} of {len(buffers)}"
               + (" (no tree yet)" if not buffers else ""), not not_lvt)
        print("clock gates: " + (", ".join(f"{count} {name}" for name, count in sorted(gates.items())) or "none"))

        # outline, from the floorplan check
        outline = floorplan_result(layout, args.synth, args.settings, args.platform)
        ok, detail = outline["outline"]
        size = re.match(r"core ([\d.]+ x [\d.]+) um", detail)
        start = re.search(r"([\d.]+)% starting utilization", detail)
        target("core outline", "frozen", f"{size.group(1)} um, {start.group(1)}% used at the start"
               if size and start else detail, ok and bool(size and start))
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        failures.append(f"could not run: {error}")

    print(f"{'target':<20} {'wanted':<8} {'measured':<34} result")
    for row in rows:
        print(f"{row[0]:<20} {row[1]:<8} {row[2]:<34} {row[3]}")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print("PASS  all targets met")


if __name__ == "__main__":
    main()
