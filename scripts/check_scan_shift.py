#!/usr/bin/env python3
"""Scan shift through every chain of a pmud layout netlist, in Verilator with cells from Liberty."""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

from spare_list import SpareMap, SpareMapError, UsedSpares, plain

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "pmud")
BENCH = os.path.join(ROOT, "tests", "scan_shift_tb.sv")
MACRO_MODELS = os.path.join(ROOT, "tb", "models")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_CELL = re.compile(r"^SDF\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_\w+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|\S")
SETTLE_CYCLES = 96
SPARE_TIED_PINS = ("D", "SI", "SE", "CLK")


class CheckError(Exception):
    pass


def latest_netlist():
    for name in ("6_final.v", "3_place.v"):
        path = os.path.join(BUILD, name)
        if os.path.exists(path):
            return path
    return os.path.join(BUILD, "3_place.v")


class Netlist:
    """Flat gate-level module: ports, cell instances and assign aliases."""

    def __init__(self, path, top):
        self.ports = {}
        self.instances = {}
        self.parent = {}
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", handle.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens) and not (tokens[position] == "module" and tokens[position + 1] == top):
            position += 1
        if position >= len(tokens):
            raise CheckError(f"no module {top} in {path}")
        position = tokens.index(";", position) + 1
        statement = []
        for token in tokens[position:]:
            if token == "endmodule":
                break
            if token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)
        else:
            raise CheckError(f"module {top} in {path} has no endmodule")
        if not self.instances:
            raise CheckError(f"module {top} in {path} holds no cells")

    @staticmethod
    def net_name(words):
        if not words:
            return None
        if words[0] == "{" and words[-1] == "}":
            return tuple(word for word in words[1:-1] if word != ",")
        name = words[0]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{name}[{words[2]}]"
        if len(words) != 1:
            raise CheckError(f"unexpected connection {' '.join(words[:8])}")
        return name

    def statement(self, words):
        if not words:
            return
        if words[0] in ("input", "output", "inout"):
            width = 1
            names = words[1:]
            if names and names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    self.ports[name] = (words[0], width)
        elif words[0] == "assign":
            split = words.index("=")
            self.union(self.net_name(words[1:split]), self.net_name(words[split + 1:]))
        elif words[0] in ("wire", "supply0", "supply1", "tri"):
            return
        elif len(words) >= 3 and words[2] == "(":
            pins = {}
            at = 3
            while at < len(words):
                if words[at] == ".":
                    pin = words[at + 1]
                    close = words.index(")", at + 3)
                    pins[pin] = self.net_name(words[at + 3:close])
                    at = close + 1
                else:
                    at += 1
            self.instances[words[1]] = (words[0], pins)
        else:
            raise CheckError(f"statement not understood: {' '.join(words[:8])}")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent[net]
            self.parent[net] = root
            net = following
        return root

    def union(self, first, second):
        if first and second:
            self.parent[self.find(first)] = self.find(second)


def trace_chains(netlist, chains):
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if not isinstance(net, str):
                continue
            if pin in OUTPUT_PINS:
                drivers[netlist.find(net)] = (name, pin)
            else:
                loads[netlist.find(net)].append((name, pin))
    for port, (direction, width) in netlist.ports.items():
        if direction == "input":
            for bit in range(width):
                drivers.setdefault(netlist.find(f"{port}[{bit}]" if width > 1 else port), ("PORT", port))

    def clock_port(net):
        for _ in range(64):
            name, pin = drivers.get(netlist.find(net), (None, None))
            if name == "PORT":
                return pin
            if name is None:
                return "undriven"
            cell, pins = netlist.instances[name]
            net = pins.get("CLK") or pins.get("A")
            if net is None:
                return cell
        return "too deep"

    results = []
    for index in range(chains):
        end = netlist.find(f"scan_out[{index}]")
        net = netlist.find(f"scan_in[{index}]")
        inverted = False
        flops = []
        seen = set()
        problem = None
        while problem is None:
            reached_end = None
            following = []
            frontier = [(net, inverted)]
            visited = set()
            while frontier:
                current, parity = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == end:
                    reached_end = parity
                for name, pin in loads.get(current, []):
                    cell, pins = netlist.instances[name]
                    if pin == "SI" and SCAN_CELL.match(cell):
                        following.append((name, parity))
                    elif pin == "A" and PASS_CELL.match(cell) and pins.get("Y"):
                        frontier.append((netlist.find(pins["Y"]), parity ^ bool(INVERTING.match(cell))))
            if reached_end is not None and not following:
                inverted = reached_end
                break
            if len(following) != 1 or reached_end is not None:
                what = ", ".join(name for name, _ in following[:3]) or "nothing"
                problem = f"after {len(flops)} flops the chain reaches {what}" + \
                    (" and scan_out" if reached_end is not None else "")
                break
            name, inverted = following[0]
            if name in seen:
                problem = f"loops back to {name}"
                break
            seen.add(name)
            flops.append(name)
            cell, pins = netlist.instances[name]
            output = pins.get("QN") or pins.get("Q")
            if output is None:
                problem = f"{name} drives nothing"
                break
            inverted ^= "QN" in pins and pins["QN"] is not None
            net = netlist.find(output)
        domains = sorted({clock_port(netlist.instances[name][1].get("CLK")) for name in flops})
        results.append({"index": index, "flops": flops, "inverted": inverted, "domains": domains,
                        "problem": problem})
    return results


def spare_flop_problems(netlist, spares, chained, unchained, used=None):
    """Listed spare flops tied low and in no chain, and no other scan flop left out of the chains.
    The flops of a used list are left to used_flop_problems."""
    tie_low = {netlist.find(pins["L"]) for cell, pins in netlist.instances.values()
               if cell.startswith("TIELO") and isinstance(pins.get("L"), str)}
    plain = {name.lstrip("\\"): name for name in netlist.instances}
    used_flops = set(used.flops) if used else set()
    problems = []
    for spare in spares.flops:
        if spare in used_flops:
            continue
        name = plain.get(spare)
        if name is None:
            problems.append(f"spare flop {spare} of the spare list is not in the netlist")
            continue
        cell, pins = netlist.instances[name]
        if not SCAN_CELL.match(cell):
            problems.append(f"spare flop {spare} is a {cell}")
        for pin in SPARE_TIED_PINS:
            net = pins.get(pin)
            if not isinstance(net, str) or netlist.find(net) not in tie_low:
                problems.append(f"spare flop {spare}: {pin} on {net or 'nothing'}, not on a tie-low net")
        if name in chained:
            problems.append(f"spare flop {spare} is in a scan chain")
    listed = set(spares.flops) - used_flops
    unlisted = [name for name in unchained if name.lstrip("\\") not in listed]
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops in no chain and not in the spare list, such as {unlisted[0]}")
    if len(spares.flops) != spares.planned["flops"]:
        problems.append(f"the spare list names {len(spares.flops)} flops, planned {spares.planned['flops']}")
    if len(unchained) != spares.planned["flops"] - len(used_flops):
        problems.append(f"{len(unchained)} scan flops in no chain, planned {spares.planned['flops']} spare flops"
                        + (f" less {len(used_flops)} used" if used else ""))
    return problems


def used_flop_problems(netlist, spares, used, chains):
    """Each used flop off the tie nets, clocked by its listed leaf and in a chain between its listed
    neighbours. The chain's polarity comes from the trace, which counts the flop's QN."""
    tie_low = {netlist.find(pins["L"]) for cell, pins in netlist.instances.values()
               if cell.startswith("TIELO") and isinstance(pins.get("L"), str)}
    names = {plain(name): name for name in netlist.instances}
    position = {plain(name): (chain, at) for chain in chains for at, name in enumerate(chain["flops"])}
    problems = []
    notes = []
    for spare, flop in sorted(used.flops.items()):
        if spare not in spares.flops:
            problems.append(f"used flop {spare} is no spare flop of the spare map")
            continue
        if spare not in names:
            problems.append(f"used flop {spare} is not in the netlist")
            continue
        cell, pins = netlist.instances[names[spare]]
        for pin in ("CLK", "SI", "SE"):
            net = pins.get(pin)
            if not isinstance(net, str) or netlist.find(net) in tie_low:
                problems.append(f"used flop {spare}: {pin} on {net or 'nothing'}, still tied")
        clock = pins.get("CLK")
        if isinstance(clock, str) and flop["clock"] not in (plain(clock), plain(netlist.find(clock))):
            problems.append(f"used flop {spare} is clocked by {plain(clock)}, the used list gives {flop['clock']}")
        if spare not in position:
            problems.append(f"used flop {spare} is in no scan chain")
            continue
        chain, at = position[spare]
        members = [plain(name) for name in chain["flops"]]
        before = members[at - 1] if at > 0 else f"scan_in[{chain['index']}]"
        after = members[at + 1] if at + 1 < len(members) else f"scan_out[{chain['index']}]"
        if after != flop["scan_to"] or flop.get("scan_from", before) != before:
            problems.append(f"used flop {spare} sits between {before} and {after} in chain {chain['index']}, "
                            f"the used list gives {flop.get('scan_from', 'any flop')} and {flop['scan_to']}")
        scan_in = pins.get("SI")
        if "scan_driver_net" in flop and isinstance(scan_in, str) and \
                flop["scan_driver_net"] not in (plain(scan_in), plain(netlist.find(scan_in))):
            problems.append(f"used flop {spare} SI on {plain(scan_in)}, the used list gives {flop['scan_driver_net']}")
        notes.append(f"used flop {spare} in chain {chain['index']} between {before} and {after}, "
                     f"{len(members)} flops, output {'inverted' if chain['inverted'] else 'true'}")
    return problems, notes


def liberty_models(platform, work, cells):
    """Verilog models of the kit cells from the TT Liberty, plus what Liberty leaves out."""
    libraries = []
    for vt in sorted({cell.rsplit("_", 1)[1] for cell in cells if "_ASAP7_75t_" in cell}):
        if vt not in VT_NAMES:
            raise CheckError(f"no Liberty for the cell flavour {vt}")
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM",
                                                  f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_TT_nldm_*.lib*")))
            if len(found) != 1:
                raise CheckError(f"{len(found)} TT Liberty files for {group} {VT_NAMES[vt]} in {platform}")
            libraries.append(found[0])
    models = os.path.join(work, "cells_liberty.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"write_verilog -noattr {models}\n"
    with open(os.path.join(work, "cells_liberty.ys"), "w") as handle:
        handle.write(script)
    run(["yosys", "-q", "-s", os.path.join(work, "cells_liberty.ys")], os.path.join(work, "cells_liberty.log"))
    with open(models) as handle:
        defined = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))

    # Liberty has no function for clock gates, and nothing for physical cells.
    extra = []
    macros = []
    for cell, pins in sorted(cells.items()):
        if cell in defined:
            continue
        if CLOCK_GATE.match(cell):
            extra.append(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable;\n"
                         "  always @(CLK or ENA or SE)\n"
                         "    if (!CLK)\n"
                         "      enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\n"
                         "endmodule\n")
        elif not pins:
            extra.append(f"module {cell};\nendmodule\n")
        elif os.path.exists(os.path.join(MACRO_MODELS, f"{cell}.sv")):
            macros.append(os.path.join(MACRO_MODELS, f"{cell}.sv"))
        else:
            raise CheckError(f"no model for cell {cell}")
    own = os.path.join(work, "cells_own.v")
    with open(own, "w") as handle:
        handle.write("\n".join(extra))
    return [models, own] + macros


def run(command, log, timeout=900):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read()[-2000:]
        raise CheckError(f"{os.path.basename(command[0])} exited {result.returncode} (see {log}):\n{tail}")


def stimulus(chains, cycles, seed):
    """A walking one, then a walking zero, then random bits, different in each chain."""
    generator = random.Random(seed)
    bits = [[0] * cycles for _ in range(chains)]
    for chain in range(chains):
        for cycle in range(cycles):
            if cycle < chains:
                bits[chain][cycle] = int(cycle == chain)
            elif cycle < 2 * chains:
                bits[chain][cycle] = int(cycle - chains != chain)
            else:
                bits[chain][cycle] = generator.randint(0, 1)
    return bits


def arrives(got, sent, delay, inverted):
    """Whether the output after each edge is the input sent that many edges before."""
    return all(got[edge - 1] == str(sent[edge - delay] ^ inverted) for edge in range(max(delay, 1), len(got) + 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=latest_netlist(),
                        help="placed or final netlist (default: 6_final.v, else 3_place.v)")
    parser.add_argument("--top", default="pmud")
    parser.add_argument("--chains", type=int, default=28)
    parser.add_argument("--limit", type=int, default=600, help="most flops in one chain")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--work", help="folder for the models, the build and the logs (default: a temporary one, kept on failure)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--spares", help="spare map of a spared layout, whose listed flops stay out of the chains")
    parser.add_argument("--used", help="used list of a metal change, whose flops join the chains (with --spares)")
    args = parser.parse_args()

    work = args.work or tempfile.mkdtemp(prefix="pmud_scan_shift_")
    os.makedirs(work, exist_ok=True)
    failures = []
    try:
        if not os.path.exists(args.netlist):
            raise CheckError(f"no netlist {args.netlist}")
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        print(f"netlist {args.netlist}")
        netlist = Netlist(args.netlist, args.top)
        for port in ("scan_en", "scan_in", "scan_out"):
            if port not in netlist.ports:
                raise CheckError(f"netlist has no port {port}")
        if netlist.ports["scan_in"][1] != args.chains or netlist.ports["scan_out"][1] != args.chains:
            raise CheckError(f"scan ports are {netlist.ports['scan_in'][1]} and {netlist.ports['scan_out'][1]} "
                             f"bits wide, not {args.chains}")

        # chains in the netlist
        chains = trace_chains(netlist, args.chains)
        chained = {name for chain in chains for name in chain["flops"]}
        scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_CELL.match(cell)]
        print(f"{'chain':>5} {'flops':>5}  {'output':<9} clock")
        for chain in chains:
            length = len(chain["flops"])
            print(f"{chain['index']:>5} {length:>5}  {'inverted' if chain['inverted'] else 'true':<9} "
                  f"{','.join(chain['domains'])}")
            if chain["problem"]:
                failures.append(f"chain {chain['index']} {chain['problem']}")
            if length > args.limit:
                failures.append(f"chain {chain['index']} holds {length} flops, over {args.limit}")
        unchained = [name for name in scan_flops if name not in chained]
        print(f"{len(chained)} of {len(scan_flops)} scan flops in the chains")
        if args.used and not args.spares:
            raise CheckError("--used needs --spares")
        if args.spares:
            spares = SpareMap(args.spares)
            used = UsedSpares(args.used) if args.used else None
            problems = spare_flop_problems(netlist, spares, chained, unchained, used)
            failures += problems
            print(f"{len(unchained)} scan flops in no chain, {len(spares.flops)} in the spare list "
                  f"({spares.planned['flops']} planned" + (f", {len(used.flops)} used" if used else "") + ")"
                  + ("" if problems else ", each tied low"))
            if used:
                problems, notes = used_flop_problems(netlist, spares, used, chains)
                failures += problems
                for note in notes:
                    print(note)
        elif unchained:
            failures.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
        if any(chain["problem"] for chain in chains):
            raise CheckError("chains could not be traced, so nothing was simulated")

        # stimulus and models
        longest = max(len(chain["flops"]) for chain in chains)
        cycles = longest + 2 * args.chains + SETTLE_CYCLES
        bits = stimulus(args.chains, cycles + 1, args.seed)
        stimulus_file = os.path.join(work, "stimulus.txt")
        with open(stimulus_file, "w") as handle:
            for cycle in range(cycles + 1):
                handle.write("".join(str(bits[chain][cycle]) for chain in reversed(range(args.chains))) + "\n")
        cells = {}
        for cell, pins in netlist.instances.values():
            cells.setdefault(cell, set()).update(pins)
        models = liberty_models(args.platform, work, cells)

        # build and run
        build = os.path.join(work, "obj")
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
             f"-GCHAINS={args.chains}", f"-GMAX_CYCLES={cycles + 1}", "-j", str(args.jobs), "--Mdir", build,
             BENCH, args.netlist] + models, os.path.join(work, "build.log"))
        log = os.path.join(work, "shift.log")
        run([os.path.join(build, "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
             f"+stimulus={stimulus_file}", f"+cycles={cycles}"], log, timeout=600)

        # compare each output with its input, delayed by the chain's length
        outputs = {}
        finished = False
        with open(log) as handle:
            for line in handle:
                words = line.split()
                if words[:2] == ["SHIFT", "DONE"]:
                    finished = True
                elif len(words) == 3 and words[0] == "SHIFT":
                    outputs[int(words[1])] = words[2][::-1]
        if not finished or len(outputs) != cycles:
            raise CheckError(f"the simulation printed {len(outputs)} of {cycles} cycles (see {log})")
        for chain in chains:
            index, length = chain["index"], len(chain["flops"])
            got = [outputs[edge][index] for edge in range(1, cycles + 1)]
            if not arrives(got, bits[index], length, chain["inverted"]):
                seen_at = next((delay for delay in range(cycles - SETTLE_CYCLES)
                                if arrives(got, bits[index], delay, chain["inverted"])), None)
                failures.append(f"chain {index}: the pattern does not come out after {length} cycles"
                                + (f" but after {seen_at}" if seen_at is not None else ""))
        print(f"shifted {cycles} cycles at 10 ns on clk and hclk with scan_en high")
    except (CheckError, SpareMapError, OSError, ValueError, IndexError, subprocess.TimeoutExpired) as error:
        failures.append(f"could not run: {error}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"models, build and logs in {work}")
        sys.exit(1)
    if not args.work:
        shutil.rmtree(work, ignore_errors=True)
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"PASS  {len(chains)} chains of {min(lengths)} to {max(lengths)} flops shift exactly their length")


if __name__ == "__main__":
    main()
