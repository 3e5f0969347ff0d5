#!/usr/bin/env python3
"""Power of a routed pmud layout over the workload, by kind, unit and register bank, with the load duty of each bank."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WINDOW_MONITOR = os.path.join(ROOT, "tests", "power", "window_monitor.sv")

# A gap in the beats longer than this starts a new slot (a PRB takes 128 cycles).
SLOT_GAP_CYCLES = 1024
WINDOWS = ("whole", "bursts", "gaps")
KINDS = ("clock", "sequential", "combinational", "macro")


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran over {timeout} s (see {log})")
    with open(log) as handle:
        return result.returncode, handle.read()


def design_files(copy):
    with open(os.path.join(copy, "design.json")) as handle:
        design = json.load(handle)
    base = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(copy))))

    def where(path):
        return path if os.path.isabs(path) else os.path.join(base, path)

    rtl = [where(path) for path in design["files"]]
    bench = [where(path) for path in design["bench"]["files"]]
    for path in rtl + bench:
        if not os.path.exists(path):
            fail(f"{path} of {copy}/design.json is missing")
    return rtl, bench, design["bench"]["top"]


def cases_folder(copy):
    folder = os.path.join(copy, "tests", "cases")
    if not os.path.isdir(os.path.join(folder, "workload")):
        fail(f"no workload case in {folder}")
    return folder


def bench_passed(text, log):
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"the workload bench did not pass (see {log})")


# windows

def read_events(text):
    beats, words, end = [], [], None
    for line in text.splitlines():
        match = re.match(r"POWER-WINDOW (beat|word|end) (\d+) (\d+\.\d+)$", line.strip())
        if not match:
            continue
        cycle, time_ps = int(match.group(2)), round(float(match.group(3)) * 1000)
        if match.group(1) == "beat":
            beats.append((cycle, time_ps))
        elif match.group(1) == "word":
            words.append((cycle, time_ps))
        else:
            end = (cycle, time_ps)
    if not beats or not words or end is None:
        fail("the window monitor reported no beats, no words or no end")
    return beats, words, end


def slot_windows(beats, words, end, period_ps):
    """Bursts from each slot's first beat to its last result word, as cycles and times."""
    slots = [[beats[0]]]
    for beat in beats[1:]:
        if beat[0] - slots[-1][-1][0] > SLOT_GAP_CYCLES:
            slots.append([beat])
        else:
            slots[-1].append(beat)
    bursts = []
    for index, slot in enumerate(slots):
        limit = slots[index + 1][0][0] if index + 1 < len(slots) else end[0] + 1
        mine = [word for word in words if slot[0][0] <= word[0] < limit]
        if not mine:
            fail(f"slot {index + 1} (first beat in cycle {slot[0][0]}) has no result word")
        bursts.append({"slot": index + 1, "first_cycle": slot[0][0], "last_cycle": mine[-1][0],
                       "start_ps": slot[0][1], "end_ps": mine[-1][1] + period_ps,
                       "beats": len(slot), "words": len(mine)})
    for first, second in zip(bursts, bursts[1:]):
        if first["end_ps"] > second["start_ps"]:
            fail(f"slot {first['slot']} ends after slot {second['slot']} starts")
    return bursts


def edge_period(beats):
    steps = {b[1] - a[1] for a, b in zip(beats, beats[1:]) if b[0] == a[0] + 1}
    if len(steps) != 1:
        fail(f"clock period not steady in the beats: {sorted(steps)[:4]} ps")
    return steps.pop()


def windows_command(args):
    work = os.path.join(args.work, "windows")
    os.makedirs(work, exist_ok=True)
    rtl, bench, top = design_files(args.copy)
    cases = cases_folder(args.copy)
    icg = os.path.join(args.copy, "tb", "models", "ICGx1_ASAP7_75t_R.sv")
    log = os.path.join(work, "rtl.log")
    command = shlex.split(args.simulator) + rtl + bench + [icg, WINDOW_MONITOR, "--top", top,
                                                           "+test=workload", f"+cases={cases}"]
    code, text = run(command, log, 900)
    if code != 0:
        fail(f"the RTL run exited with {code} (see {log})")
    bench_passed(text, log)
    beats, words, end = read_events(text)
    period = edge_period(beats)
    bursts = slot_windows(beats, words, end, period)
    cuts = [(0, "gap0")]
    for burst in bursts:
        cuts.append((burst["start_ps"], f"burst{burst['slot']}"))
        cuts.append((burst["end_ps"], f"gap{burst['slot']}"))
    summary = {"copy": os.path.relpath(os.path.abspath(args.copy), ROOT), "period_ps": period,
               "cycles": end[0], "end_ps": end[1], "beats": len(beats), "bursts": bursts,
               "burst_cycles": sum(b["last_cycle"] - b["first_cycle"] + 1 for b in bursts),
               "cuts": cuts}
    with open(os.path.join(work, "windows.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    for burst in bursts:
        print(f"slot {burst['slot']}: cycles {burst['first_cycle']} to {burst['last_cycle']}, "
              f"{burst['start_ps'] / 1000:.3f} to {burst['end_ps'] / 1000:.3f} ns, "
              f"{burst['beats']} beats, {burst['words']} words")
    print(f"bursts {summary['burst_cycles']} of {end[0]} cycles, period {period} ps")


# gate-level run and SAIF windows

CELL_LINE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def netlist_cells(text):
    return {match.group(1) for match in CELL_LINE.finditer(text)} - {"module", "input", "output", "inout", "wire"}


def cell_models(platform, work, cells, macro_folder):
    """The kit's cell models for each flavour in use (the kit ships RVT only) and the macros' own."""
    folder = os.path.join(platform, "verilog", "stdcell")
    sources = sorted(os.path.join(folder, name) for name in os.listdir(folder)
                     if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name))
    if len(sources) < 5:
        fail(f"kit cell models missing in {folder}")
    files, defined = [], set()
    for flavour in sorted({cell.rsplit("_", 1)[1] for cell in cells if "_ASAP7_75t_" in cell}):
        for source in sources:
            with open(source) as handle:
                text = handle.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = os.path.join(work, f"{flavour}_{os.path.basename(source)}")
            with open(target, "w") as handle:
                handle.write(text)
            files.append(target)
            defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    files.append(os.path.join(folder, "empty.v"))
    for cell in sorted(cells - defined):
        model = os.path.join(macro_folder, f"{cell}.sv")
        if not os.path.exists(model):
            fail(f"no model for cell {cell}")
        files.append(model)
    return files


def netlist_nets(path):
    """Every net and port bit of the flat netlist, as written there."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    nets = []
    for _, width, names in re.findall(r"^\s*(input|output|wire)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in re.findall(r"\\\S+\s|[A-Za-z_][\w$]*", names + " "):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                nets += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                nets.append(name)
    if not nets:
        fail(f"no nets in {path}")
    return nets


def write_counter(path, nets, cut_cycles, period_ps):
    """A module bound into the netlist's top that samples every net twice a clock cycle, where a
    zero-delay run has settled, and counts toggles and high samples up to each cut."""
    quarter = period_ps / 4000.0
    half = period_ps / 2000.0
    cuts = ", ".join(str(cycle) for cycle in cut_cycles)
    connection = ",\n    ".join(net.rstrip() + " " if net.startswith("\\") else net for net in reversed(nets))
    text = f"""// Written by scripts/power_breakdown.py: toggles and high samples of every net of the netlist
module power_net_counter #(parameter int N = 1) (
  input logic         clk,
  input logic [N-1:0] nets
);
  timeunit 1ns;
  // The samples fall between the picosecond steps of every other event.
  timeprecision 1fs;

  localparam int WORDS = (N + 63) / 64;
  localparam int CUTS = {len(cut_cycles)};
  localparam longint unsigned CUT_CYCLE [CUTS] = '{{{cuts}}};

  logic [WORDS*64-1:0] last = '0;
  logic [WORDS*64-1:0] now = '0;
  logic [WORDS*64-1:0] diff = '0;
  int unsigned toggles [N];
  int unsigned high [N];
  int unsigned rose [N];
  int unsigned toggles_at [CUTS+1][N];
  int unsigned high_at [CUTS+1][N];
  int unsigned samples = 0;
  int unsigned samples_at [CUTS+1];
  longint unsigned edges = 0;
  int cut = 0;

  function automatic void snapshot(int index);
    samples_at[index] = samples;
    for (int i = 0; i < N; i++) begin
      toggles_at[index][i] = toggles[i];
      high_at[index][i] = high[i] + (last[i] ? samples - rose[i] : 0);
    end
  endfunction

  // The first sample only sets the start levels.
  function automatic void sample();
    now = '0;
    now[N-1:0] = nets;
    diff = (samples == 0) ? '0 : now ^ last;
    for (int w = 0; w < WORDS; w++) begin
      if (diff[w*64 +: 64] != 64'd0) begin
        for (int b = 0; b < 64; b++) begin
          if (diff[w*64 + b]) begin
            toggles[w*64 + b]++;
            if (now[w*64 + b]) rose[w*64 + b] = samples;
            else high[w*64 + b] += samples - rose[w*64 + b];
          end
        end
      end
    end
    last = now;
    samples++;
  endfunction

  always @(posedge clk) begin
    edges++;
    if (cut < CUTS && edges == CUT_CYCLE[cut]) begin
      snapshot(cut);
      cut++;
    end
    #({quarter:.4f}) sample();
    #({half:.4f}) sample();
  end

  final begin
    snapshot(CUTS);
    $display("POWER-NETS %0d nets %0d samples %0d cuts %0d edges", N, samples, cut, edges);
    for (int k = 0; k <= CUTS; k++) $display("POWER-SAMPLES %0d %0d", k, samples_at[k]);
    for (int i = 0; i < N; i++) begin
      $write("POWER-NET %0d", i);
      for (int k = 0; k <= CUTS; k++) $write(" %0d %0d", toggles_at[k][i], high_at[k][i]);
      $write("\\n");
    end
  end
endmodule

bind pmud power_net_counter #(.N({len(nets)})) power_nets (
  .clk  (clk),
  .nets ({{
    {connection}}})
);
"""
    with open(path, "w") as handle:
        handle.write(text)


def gate_command(args):
    work = os.path.join(args.work, "gate")
    os.makedirs(os.path.join(work, "models"), exist_ok=True)
    with open(os.path.join(args.work, "windows", "windows.json")) as handle:
        windows = json.load(handle)
    netlist = os.path.abspath(os.path.join(args.layout, "6_final.v"))
    with open(netlist) as handle:
        cells = netlist_cells(handle.read())
    macro_folder = os.path.abspath(os.path.join(args.copy, "tb", "models"))
    models = cell_models(args.platform, os.path.join(work, "models"), cells, macro_folder)
    rtl, bench, top = design_files(args.copy)
    package = [path for path in rtl if path.endswith("_pkg.sv")]
    macros = [path for path in bench if os.path.dirname(path) == macro_folder]
    others = [path for path in bench if path not in macros]

    nets = netlist_nets(netlist)
    with open(os.path.join(work, "nets.txt"), "w") as handle:
        handle.write("".join(net.lstrip("\\").rstrip() + "\n" for net in nets))
    cut_cycles = [burst[key] + (1 if key == "last_cycle" else 0)
                  for burst in windows["bursts"] for key in ("first_cycle", "last_cycle")]
    counter = os.path.join(work, "net_counter.sv")
    write_counter(counter, nets, cut_cycles, windows["period_ps"])
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(package + macros + others + [netlist, WINDOW_MONITOR, counter] + models) + "\n")

    build = os.path.join(work, "obj")
    compile_log = os.path.join(work, "build.log")
    command = shlex.split(args.verilate) + [
        "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", build, "--prefix", "Vbench",
        "--top-module", top, "--build-jobs", str(args.threads), "-f", os.path.join(work, "files.f"),
        "-o", "gatesim"]
    code, _ = run(command, compile_log, 1800)
    if code != 0 or not os.path.exists(os.path.join(build, "gatesim")):
        fail(f"the gate-level build failed (see {compile_log})")

    run_log = os.path.join(work, "run.log")
    command = [os.path.join(build, "gatesim"), "+verilator+rand+reset+2", "+verilator+seed+1",
               "+test=workload", f"+cases={cases_folder(args.copy)}"]
    code, text = run(command, run_log, 7200)
    if code != 0:
        fail(f"the gate-level run exited with {code} (see {run_log})")
    bench_passed(text, run_log)
    summary = re.search(r"POWER-NETS (\d+) nets (\d+) samples (\d+) cuts (\d+) edges", text)
    if not summary or int(summary.group(1)) != len(nets) or int(summary.group(3)) != len(cut_cycles):
        fail(f"the net counter did not report every net and cut (see {run_log})")

    # the gate-level run must see the windows of the RTL run; words before the first beat are
    # the netlist's random start before reset and belong to no slot
    beats, words, end = read_events(text)
    bursts = slot_windows(beats, words, end, windows["period_ps"])
    if len(bursts) != len(windows["bursts"]):
        fail(f"{len(bursts)} slots in the gate-level run, {len(windows['bursts'])} in the RTL run")
    for gate, rtl_burst in zip(bursts, windows["bursts"]):
        for key in ("first_cycle", "last_cycle", "start_ps", "end_ps", "beats", "words"):
            if gate[key] != rtl_burst[key]:
                fail(f"slot {gate['slot']}: {key} is {gate[key]} in the gate-level run, "
                     f"{rtl_burst[key]} in the RTL run")
    print(f"gate-level run passed the bench: {len(nets)} nets, {summary.group(2)} samples, "
          f"{len(bursts)} slots as in the RTL run")


def parse_netlist(path):
    """Instances with their cell and pin-to-net map, and the module's ports, from a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    token = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|1'b[01])"
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, connections = match.group(1), match.group(2), match.group(3)
        if cell in ("wire", "input", "output", "assign"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", connections, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [part.strip() for part in re.findall(token, value[1:-1])]
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = part.lstrip("\\")
            else:
                pins[pin] = value.lstrip("\\").strip()
        instances[name.strip().lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"no instances in {path}")
    return instances, ports


def saif_name(name):
    return re.sub(r"([\[\]\.\$/\\])", r"\\\1", name)


def write_window_saif(path, duration, activity, instances, ports):
    """SAIF of the layout's instances and ports, every pin taking its net's counts."""
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             '(PROGRAM_NAME "scripts/power_breakdown.py")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {duration})", "(INSTANCE TOP", "(INSTANCE pmud_tb", "(INSTANCE dut", "(NET"]
    missing = []

    def entry(pin, net):
        if net in ("1'b0", "1'b1"):
            high, toggles = (duration if net == "1'b1" else 0), 0
        elif net in activity:
            high, toggles = activity[net]
        else:
            missing.append(net)
            return None
        return f"({saif_name(pin)} (T0 {duration - high}) (T1 {high}) (TC {toggles}))"

    for port in sorted(ports):
        line = entry(port, port)
        if line:
            lines.append(line)
    lines.append(")")
    for name in sorted(instances):
        cell, pins = instances[name]
        body = [entry(pin, net) for pin, net in sorted(pins.items())]
        body = [line for line in body if line]
        if body:
            lines += [f"(INSTANCE {saif_name(name)}", "(NET"] + body + ["))"]
    lines += [")", ")", ")", ")"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return sorted(set(missing))


def read_counts(work):
    """Toggles and high samples of every net up to each cut and to the end of the run."""
    with open(os.path.join(work, "gate", "nets.txt")) as handle:
        names = [line.rstrip("\n") for line in handle]
    samples = {}
    counts = [None] * len(names)
    with open(os.path.join(work, "gate", "run.log")) as handle:
        for line in handle:
            if line.startswith("POWER-NET "):
                fields = [int(field) for field in line.split()[1:]]
                counts[fields[0]] = fields[1:]
            elif line.startswith("POWER-SAMPLES "):
                index, value = map(int, line.split()[1:])
                samples[index] = value
    if any(value is None for value in counts):
        fail("the gate-level log lacks some nets' counts")
    return names, counts, [samples[index] for index in sorted(samples)]


def saif_command(args):
    with open(os.path.join(args.work, "windows", "windows.json")) as handle:
        windows = json.load(handle)
    names, counts, samples = read_counts(args.work)
    step = windows["period_ps"] // 2
    segments = len(samples)
    if segments != len(windows["cuts"]):
        fail(f"{segments} counted segments, {len(windows['cuts'])} windows cut")

    # segment k runs from cut k to cut k + 1, and the bursts are the odd ones
    def window_counts(pick):
        activity = {}
        for index, name in enumerate(names):
            values = counts[index]
            toggles = high = 0
            for k in range(segments):
                if pick(k):
                    before = (values[2 * k - 2], values[2 * k - 1]) if k else (0, 0)
                    toggles += values[2 * k] - before[0]
                    high += values[2 * k + 1] - before[1]
            activity[name] = (high * step, toggles)
        taken = sum(samples[k] - (samples[k - 1] if k else 0) for k in range(segments) if pick(k))
        return taken * step, activity

    whole = window_counts(lambda k: True)
    bursts = window_counts(lambda k: k % 2 == 1)
    gaps = window_counts(lambda k: k % 2 == 0)
    for name in names:
        if bursts[1][name][1] + gaps[1][name][1] != whole[1][name][1]:
            fail(f"net {name}: burst and gap toggles do not add up to the whole run's")
    burst_cycles = windows["burst_cycles"]
    if bursts[0] != burst_cycles * windows["period_ps"]:
        fail(f"the bursts hold {bursts[0]} ps of samples, {burst_cycles} cycles expected")

    os.makedirs(os.path.join(args.work, "saif"), exist_ok=True)
    instances, ports = parse_netlist(os.path.join(args.layout, "6_final.v"))
    report = {}
    for window, (duration, activity) in zip(WINDOWS, (whole, bursts, gaps)):
        missing = write_window_saif(os.path.join(args.work, "saif", f"{window}.saif"), duration, activity,
                                    instances, ports)
        if missing:
            fail(f"{window}: {len(missing)} connected nets without counts, such as {missing[0]}")
        report[window] = {"duration_ps": duration, "nets": len(activity)}
        print(f"{window}: {duration} ps, {len(activity)} nets")
    with open(os.path.join(args.work, "saif", "saif.json"), "w") as handle:
        json.dump(report, handle, indent=1)


# load duty of the register banks, from an RTL run of the copy

def load_conditions():
    """Bank, kind and load condition of each clock-gating candidate, by the RTL's names."""
    top = "pmud_tb.dut"
    combine, context, control = f"{top}.u_combine", f"{top}.u_context", f"{top}.u_control"
    rows = []
    for s in range(12):
        for j in range(4):
            rows.append((f"accumulator {s},{j}", "accumulator",
                         f"{combine}.rst | {combine}.entry_first | {combine}.entry_hit[{s}][{j}]"))
    for s in range(12):
        rows.append((f"copy slice {s}", "copy", f"{combine}.rst | {combine}.entry_last"))
    for x in (0, 1):
        claim = f"({context}.walk_start & {context}.start_claim & ({context}.head_set == 1'b{x}))"
        load = f"({context}.entry_load & ({context}.walk_set == 1'b{x}))"
        rows += [
            (f"context set {x} records", "context", f"{context}.rst | {load}"),
            (f"context set {x} owners", "context", f"{context}.rst | {load} | ({context}.fin_stage[{x}] == 2'd1)"),
            (f"context set {x} noise", "context",
             f"{context}.rst | {claim} | ({context}.fin_stage[{x}] == 2'd1) | ({context}.fin_stage[{x}] == 2'd2)"),
            (f"context set {x} parameters", "context", f"{context}.rst | {claim}"),
            (f"context set {x} free ranks", "context", f"{context}.fin_start[{x}]"),
        ]
    for e in range(4):
        rows.append((f"context job {e}", "context", f"{context}.rst | ({context}.job_push & ({context}.job_tail == 2'd{e}))"))
    rows.append(("context entry", "context", f"{context}.rst | {context}.read_valid"))
    rows.append(("control parameters", "control", f"{control}.rst | {control}.take_param"))
    rows.append(("control sequence tables", "control",
                 f"{control}.rst | ({control}.commit_received & ({control}.sequence_u_write | {control}.sequence_ncs_write))"))
    for m in range(4):
        rows.append((f"buffer macro {m}", "macro", f"{top}.u_buffer.u_ram[{m}].u_macro.ce"))
    for b in range(2):
        rows.append((f"UE table macro {b}", "macro", f"{top}.u_uetable.u_ram[{b}].u_macro.ce"))
    rows.append(("decision gate", "existing gate", f"{top}.u_decide.gate_enable"))
    rows.append(("lane gate", "existing gate", f"{top}.u_lane.u_clock_gate.en"))
    rows.append(("despreader gate", "existing gate", f"{top}.u_despread.u_clock_gate.en"))
    rows.append(("framer start registers", "other", f"{top}.u_framer.start"))
    rows.append(("command data", "other", f"{top}.u_cdc.command_capture"))
    rows.append(("status hold", "other", f"{top}.u_cdc.status_launch"))
    rows.append(("error queue words", "other", f"{top}.u_decide.u_queue.rst | {top}.u_decide.u_queue.accept"))
    rows.append(("result word", "other", f"{top}.u_decide.rst | {top}.u_decide.s7_valid | {top}.u_decide.queue_valid"))
    return rows


def write_load_monitor(path, rows):
    lines = ["// Written by scripts/power_breakdown.py: the load condition of each bank, once a cycle",
             "module power_load_monitor;", "  timeunit 1ns;", "  timeprecision 1ps;", "",
             "  longint unsigned cycle = 0;", f"  logic [{len(rows) - 1}:0] load;", "",
             "  always @(posedge pmud_tb.clk) cycle <= cycle + 1;", "",
             "  always @(negedge pmud_tb.clk) begin"]
    for index, (name, _, expression) in enumerate(rows):
        lines.append(f"    load[{index}] = (({expression}) === 1'b1);")
    lines += ["    if (load != '0) $display(\"POWER-LOAD %0d %h\", cycle, load);", "  end", "endmodule", "",
              "bind pmud_tb power_load_monitor power_load ();", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def duty_command(args):
    work = os.path.join(args.work, "duty")
    os.makedirs(work, exist_ok=True)
    rows = load_conditions()
    monitor = os.path.join(work, "load_monitor.sv")
    write_load_monitor(monitor, rows)
    rtl, bench, top = design_files(args.copy)
    icg = os.path.join(args.copy, "tb", "models", "ICGx1_ASAP7_75t_R.sv")
    log = os.path.join(work, "rtl.log")
    command = shlex.split(args.simulator) + rtl + bench + [icg, WINDOW_MONITOR, monitor, "--top", top,
                                                           "+test=workload", f"+cases={cases_folder(args.copy)}"]
    code, text = run(command, log, 900)
    if code != 0:
        fail(f"the RTL run of {args.copy} exited with {code} (see {log})")
    bench_passed(text, log)
    beats, words, end = read_events(text)
    bursts = slot_windows(beats, words, end, edge_period(beats))
    in_burst = set()
    for burst in bursts:
        in_burst.update(range(burst["first_cycle"], burst["last_cycle"] + 1))
    cycles = end[0]

    counts = [[0, 0] for _ in rows]
    kind_loaded = defaultdict(lambda: [0, 0])
    for line in text.splitlines():
        match = re.match(r"POWER-LOAD (\d+) ([0-9a-fA-F]+)$", line.strip())
        if not match:
            continue
        if "x" in match.group(2).lower() or "z" in match.group(2).lower():
            fail(f"unknown load bits in cycle {match.group(1)}")
        cycle, value = int(match.group(1)), int(match.group(2), 16)
        where = 0 if cycle in in_burst else 1
        kinds = set()
        for index, (_, kind, _) in enumerate(rows):
            if value >> index & 1:
                counts[index][where] += 1
                kinds.add(kind)
        for kind in kinds:
            kind_loaded[kind][where] += 1
    table = []
    for (name, kind, expression), (burst_count, gap_count) in zip(rows, counts):
        loaded = sum(kind_loaded[kind])
        table.append({"bank": name, "kind": kind, "burst_cycles": burst_count, "gap_cycles": gap_count,
                      "load_cycles": burst_count + gap_count,
                      "share_of_loaded": (burst_count + gap_count) / loaded if loaded else 0.0,
                      "share_of_all": (burst_count + gap_count) / cycles, "condition": expression})
    if not any(row["load_cycles"] for row in table if row["kind"] == "accumulator"):
        fail("no accumulator ever loads, so the monitor reads no signal")
    summary = {"copy": os.path.relpath(os.path.abspath(args.copy), ROOT), "cycles": cycles,
               "burst_cycles": len(in_burst), "gap_cycles": cycles - len(in_burst),
               "bursts": bursts, "kind_loaded": {kind: value for kind, value in kind_loaded.items()},
               "banks": table}
    with open(os.path.join(work, "duty.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"duty of {len(rows)} banks over {cycles} cycles ({len(in_burst)} in bursts)")


# breakdown tables, checks and savings

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
NAMELESS = re.compile(r"^(hold|rebuffer|remap|input|output|net|split|wire|max_length|_)\w*\d")


def read_power_table(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                table[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
    if not table:
        fail(f"{path}: no instances")
    return table


def connectivity(instances):
    drivers, sinks = {}, defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = name
            else:
                sinks[net].append((name, pin))
    return drivers, sinks


def clock_network(instances, sinks):
    """Buffers, inverters and clock gates between the clock ports and the clock pins they feed."""
    network, leaves = set(), {}
    queue = ["clk", "hclk"]
    while queue:
        net = queue.pop()
        for name, pin in sinks.get(net, []):
            cell, pins = instances[name]
            if re.match(r"^(BUF|INV|HB)", cell) or (cell.startswith("ICG") and pin == "CLK"):
                if name not in network:
                    network.add(name)
                    queue += [value for key, value in pins.items() if key in OUTPUT_PINS]
    for name in network:
        cell, pins = instances[name]
        out = [value for key, value in pins.items() if key in OUTPUT_PINS][0]
        ends = [sink for sink in sinks.get(out, []) if sink[0] not in network]
        if ends:
            leaves[name] = ends
    return network, leaves


def classify(instances, network):
    kinds = {}
    for name, (cell, _) in instances.items():
        if cell.startswith("fakeram"):
            kinds[name] = "macro"
        elif name in network:
            kinds[name] = "clock"
        elif SEQUENTIAL.match(cell):
            kinds[name] = "sequential"
        else:
            kinds[name] = "combinational"
    return kinds


def units(instances, drivers, network):
    """Unit of each instance: its name's first part, the clock tree for the tree's buffers, and
    for buffers and gates that the layout named on its own the unit of what drives them."""
    unit = {}

    def own(name):
        if name.startswith("u_") and "." in name:
            return name.split(".", 1)[0]
        if name.startswith(("clkbuf_", "clkload")) or (name in network and not name.startswith("u_")):
            return "clock tree"
        if name.startswith("spare_"):
            return "spares"
        if NAMELESS.match(name):
            return None
        return "top level"

    def resolve(name, depth=0):
        if name in unit:
            return unit[name]
        found = own(name)
        if found is None:
            cell, pins = instances[name]
            inputs = sorted((pin, net) for pin, net in pins.items() if pin not in OUTPUT_PINS)
            found = "top level"
            for _, net in inputs:
                if net in drivers and depth < 50:
                    found = resolve(drivers[net], depth + 1)
                    break
        unit[name] = found
        return found

    for name in instances:
        resolve(name)
    return unit


def bank_table():
    """Register banks by their flops' names in the netlist, and the load condition that gates each."""
    banks = []
    for s in range(12):
        for j in range(4):
            banks.append((f"accumulator {s},{j}", rf"^u_combine\.acc\[{s}\]\[{j}\]\[\d+\]\$"))
    for s in range(12):
        bits = "|".join(str(bit) for bit in range(120 * s, 120 * s + 120))
        banks.append((f"copy slice {s}", rf"^u_combine\.cpy_acc\[({bits})\]\$"))
    for x in (0, 1):
        banks += [
            (f"context set {x} records", rf"^u_context\.(rec_index|rec_mode|rec_hyp_shift|rec_hyp_mask|rec_beams)\[{x}\]"),
            (f"context set {x} owners", rf"^u_context\.owner\[{x}\]"),
            (f"context set {x} noise", rf"^u_context\.(rec_noise_mask|rec_noise_count)\[{x}\]"),
            (f"context set {x} parameters", rf"^u_context\.(set_prb|set_slot|set_threshold|set_floor)\[{x}\]"),
            (f"context set {x} free ranks", rf"^u_context\.free_rank_q\[{x}\]"),
        ]
    for e in range(4):
        banks.append((f"context job {e}", rf"^u_context\.(job_prb|job_slot|job_threshold|job_floor)\[{e}\]"))
    banks.append(("context entry", r"^u_context\.(entry_used|entry_prb|entry_m0|entry_mode|entry_beams)(\[|\$)"))
    banks.append(("control parameters", r"^u_control\.(threshold|floor|force_shift|n_id|group_hop_en)(\[|\$)"))
    banks.append(("control sequence tables", r"^u_control\.table_(u|ncs)_[01]\["))
    banks.append(("framer start registers",
                  r"^u_framer\.(prb_number|symbol_first|symbol_second|ncs_first|ncs_second|fr_phase|g_shift_copy\[\d+\]\.shift_copy)(\[|\$)"))
    banks.append(("command data", r"^u_cdc\.cmd_data\["))
    banks.append(("status hold", r"^u_cdc\.status_hold\["))
    banks.append(("error queue words", r"^u_decide\.u_queue\.word\["))
    banks.append(("result word", r"^u_decide\.res_data\["))
    return banks


def sums(table, names=None, extra_macro_w=0.0, kinds=None):
    total = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, whole) in table.items():
        if names is not None and name not in names:
            continue
        key = kinds[name] if kinds else "all"
        for index, value in enumerate((internal, switching, leakage, whole)):
            total[key][index] += value
    return total


def enable_groups(table):
    groups = defaultdict(int)
    for name, (cell, *_) in table.items():
        match = re.match(r"^(.*?)(\[\d+\])*\$_(S?DFF[A-Z]*E[A-Z0-9_]*)$", name)
        if match and SEQUENTIAL.match(cell):
            groups[re.sub(r"\[\d+\]", "[]", match.group(1))] += 1
    return {group: count for group, count in groups.items() if count >= 16}


def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(f"{value:.6g}" if isinstance(value, float) else str(value) for value in row) + "\n")


def session_checked(work, window, clock_pins=False):
    log = os.path.join(work, "logs", f"power_{window}.log")
    try:
        with open(log) as handle:
            text = handle.read()
    except OSError:
        fail(f"no log of the {window} session ({log})")
    if not re.search(rf"^POWER-WINDOW {window} pins [1-9]\d* unannotated 0$", text, re.M):
        fail(f"the {window} session did not annotate every pin from its SAIF (see {log})")
    if clock_pins and not re.search(rf"^POWER-WINDOW {window} clock pins of [1-9]\d* flops", text, re.M):
        fail(f"the {window} session wrote no clock-pin table (see {log})")


def report_command(args):
    out = args.out or args.work
    power_dir = args.power or os.path.join(args.work, "power")
    os.makedirs(out, exist_ok=True)
    for window in WINDOWS:
        session_checked(args.work, window, clock_pins=window == "whole")
    with open(os.path.join(args.signoff, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{args.limits} has no [power.macro_mw]")
    with open(os.path.join(args.work, "duty", "duty.json")) as handle:
        duty = json.load(handle)
    with open(os.path.join(args.work, "saif", "saif.json")) as handle:
        spans = {window: value["duration_ps"] * 1e-12 for window, value in json.load(handle).items()}

    instances, _ = parse_netlist(os.path.join(args.layout, "6_final.v"))
    drivers, sinks = connectivity(instances)
    network, leaves = clock_network(instances, sinks)
    kinds = classify(instances, network)
    unit_of = units(instances, drivers, network)
    macro_cells = defaultdict(int)
    for name, (cell, _) in instances.items():
        if cell.startswith("fakeram"):
            macro_cells[cell] += 1
    missing = set(macro_cells) - set(macro_mw)
    if missing:
        fail(f"[power.macro_mw] lacks {sorted(missing)}")
    extra_mw = sum(macro_mw[cell] * count for cell, count in macro_cells.items())

    # a: the sign-off's own table by kind, against its figures
    signoff = read_power_table(args.signoff_table or os.path.join(args.signoff, "power", "instances.tsv"))
    # The netlist leaves out the fill and tap cells, which draw nothing.
    for name in set(signoff) - set(kinds):
        cell, *values = signoff[name]
        if not re.match(r"^(FILLER|TAPCELL)", cell) or any(values):
            fail(f"{name} ({cell}) of the sign-off's table is not in the netlist")
        kinds[name] = "combinational"
        unit_of[name] = "fill and taps"
    by_kind = sums(signoff, kinds=kinds)
    rows, failures = [], []
    for kind in KINDS:
        mine = by_kind[kind][3] * 1e3 + (extra_mw if kind == "macro" else 0.0)
        theirs = figures[f"{kind}_power_mw"]
        count = sum(1 for name in signoff if kinds[name] == kind)
        rows.append((kind, count, mine, theirs, mine - theirs))
        if abs(mine - theirs) > args.class_tolerance_mw:
            failures.append(f"{kind}: {mine:.4f} mW from the table, {theirs:.4f} mW in the sign-off's figures")
    total = sum(row[2] for row in rows)
    rows.append(("total", len(signoff), total, figures["power_mw"], total - figures["power_mw"]))
    write_tsv(os.path.join(out, "signoff_kinds.tsv"), ["kind", "instances", "table_mw", "signoff_mw", "difference_mw"], rows)
    if failures:
        fail("classification sums differ from the sign-off's figures: " + "; ".join(failures))

    # b: the three windows by kind and by unit
    tables = {window: read_power_table(os.path.join(power_dir, f"{window}.tsv")) for window in WINDOWS}
    for window, table in tables.items():
        if set(table) != set(signoff):
            fail(f"the {window} table holds other instances than the sign-off's")
    power = {}
    kind_rows, unit_rows = [], []
    all_units = sorted(set(unit_of.values()))
    for window in WINDOWS:
        total = sums(tables[window], kinds=kinds)
        power[window] = sum(total[kind][3] for kind in KINDS) * 1e3 + extra_mw
        for kind in KINDS:
            values = [value * 1e3 for value in total[kind]]
            if kind == "macro":
                values[0] += extra_mw
                values[3] += extra_mw
            kind_rows.append((window, kind, *values, values[3] * spans[window] * 1e6))
        by_unit = sums(tables[window], kinds=unit_of)
        for unit in all_units:
            value = by_unit[unit][3] * 1e3
            unit_rows.append((window, unit, value, value * spans[window] * 1e6))
    signoff_units = sums(signoff, kinds=unit_of)
    for unit in all_units:
        unit_rows.append(("signoff", unit, signoff_units[unit][3] * 1e3, signoff_units[unit][3] * 1e3 * figures["workload_ns"] * 1e-3))
    for kind in KINDS:
        values = [value * 1e3 for value in by_kind[kind]]
        if kind == "macro":
            values[0] += extra_mw
            values[3] += extra_mw
        kind_rows.append(("signoff", kind, *values, values[3] * figures["workload_ns"] * 1e-3))
    write_tsv(os.path.join(out, "kinds.tsv"), ["window", "kind", "internal_mw", "switching_mw", "leakage_mw",
                                               "total_mw", "energy_nj"], kind_rows)
    write_tsv(os.path.join(out, "units.tsv"), ["window", "unit", "total_mw", "energy_nj"], unit_rows)

    energy = {window: power[window] * spans[window] * 1e6 for window in WINDOWS}
    whole_error = (power["whole"] - figures["power_mw"]) / figures["power_mw"] * 100
    sum_error = (energy["bursts"] + energy["gaps"] - energy["whole"]) / energy["whole"] * 100
    if abs(whole_error) > args.tolerance:
        fail(f"whole run {power['whole']:.3f} mW against the sign-off's {figures['power_mw']:.3f} mW "
             f"({whole_error:+.2f}%, at most {args.tolerance}%)")
    if abs(sum_error) > args.sum_tolerance:
        fail(f"bursts and gaps add up to {energy['bursts'] + energy['gaps']:.2f} nJ against the whole run's "
             f"{energy['whole']:.2f} nJ ({sum_error:+.2f}%, at most {args.sum_tolerance}%)")

    # c and d: banks, duty and savings
    clock_pins = read_power_table(os.path.join(power_dir, "whole_clock_pins.tsv"))
    duty_of = {row["bank"]: row for row in duty["banks"]}
    leaf_power = {name: tables["whole"][name][4] for name in leaves}
    bank_rows, saving_rows = [], []
    claimed = set()
    period_count = {"whole": duty["cycles"], "bursts": duty["burst_cycles"], "gaps": duty["gap_cycles"]}
    for bank, pattern in bank_table():
        flops = {name for name, (cell, _) in instances.items() if SEQUENTIAL.match(cell) and re.match(pattern, name)}
        if not flops:
            fail(f"bank {bank}: no flop matches {pattern}")
        claimed |= flops
        flop_power = sum(signoff[name][4] for name in flops) * 1e3
        pin_power = sum(clock_pins[name][1] for name in flops) * 1e3
        only, share = [], 0.0
        for leaf, ends in leaves.items():
            mine = sum(1 for name, _ in ends if name in flops)
            if mine:
                share += leaf_power[leaf] * 1e3 * mine / len(ends)
                if mine == len(ends):
                    only.append(leaf)
        row = duty_of.get(bank)
        if row is None:
            fail(f"bank {bank} has no load condition in the duty run")
        duties = {"whole": row["load_cycles"] / period_count["whole"],
                  "bursts": row["burst_cycles"] / period_count["bursts"],
                  "gaps": row["gap_cycles"] / period_count["gaps"]}
        savings = {window: (1 - duties[window]) * (pin_power + share) for window in WINDOWS}
        bank_rows.append((bank, row["kind"], len(flops), flop_power, pin_power, len(only), share,
                          row["burst_cycles"], row["gap_cycles"], duties["bursts"], duties["gaps"], duties["whole"],
                          row["share_of_loaded"], savings["whole"], savings["bursts"], savings["gaps"]))
    for macro_bank, prefix in [(f"buffer macro {m}", f"u_buffer.u_ram[{m}].u_macro.u_cell") for m in range(4)] + \
                              [(f"UE table macro {b}", f"u_uetable.u_ram[{b}].u_macro.u_cell") for b in range(2)]:
        row = duty_of[macro_bank]
        pin_power = clock_pins[prefix][1] * 1e3
        duties = {"whole": row["load_cycles"] / period_count["whole"],
                  "bursts": row["burst_cycles"] / period_count["bursts"],
                  "gaps": row["gap_cycles"] / period_count["gaps"]}
        savings = {window: (1 - duties[window]) * pin_power for window in WINDOWS}
        bank_rows.append((macro_bank, "macro", 1, signoff[prefix][4] * 1e3, pin_power, 0, 0.0,
                          row["burst_cycles"], row["gap_cycles"], duties["bursts"], duties["gaps"], duties["whole"],
                          row["share_of_loaded"], savings["whole"], savings["bursts"], savings["gaps"]))
    for row in duty["banks"]:
        if row["kind"] == "existing gate":
            bank_rows.append((row["bank"], row["kind"], 0, 0.0, 0.0, 0, 0.0, row["burst_cycles"], row["gap_cycles"],
                              row["burst_cycles"] / period_count["bursts"], row["gap_cycles"] / period_count["gaps"],
                              row["load_cycles"] / period_count["whole"], row["share_of_loaded"], 0.0, 0.0, 0.0))
    write_tsv(os.path.join(out, "banks.tsv"),
              ["bank", "kind", "flops", "flop_power_mw", "clock_pin_mw", "own_leaves", "leaf_share_mw",
               "burst_load_cycles", "gap_load_cycles", "duty_bursts", "duty_gaps", "duty_whole", "share_of_kind_loaded",
               "saving_whole_mw", "saving_bursts_mw", "saving_gaps_mw"], bank_rows)

    groups = enable_groups(signoff)
    group_rows = []
    for group, count in sorted(groups.items(), key=lambda item: -item[1]):
        covered = sum(1 for name in signoff if name.startswith(group.split("[")[0]) and name in claimed)
        group_rows.append((group, count, "yes" if covered else "no"))
    write_tsv(os.path.join(out, "enable_groups.tsv"), ["register", "flops", "in_a_bank"], group_rows)

    # savings by measure, each bank of a measure with a gate of its own
    measures = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in bank_rows:
        if row[1] == "existing gate":
            continue
        key = {"accumulator": "accumulators, 48 gates", "copy": "copy register, 12 gates",
               "macro": "macro clock enables (buffer)" if row[0].startswith("buffer") else "macro clock enables (UE table)"}.get(row[1], row[0])
        measures[key][0] += 1
        for index, value in enumerate(row[13:16], 1):
            measures[key][index] += value
    gate_cost = sum(signoff[name][4] for name in signoff if signoff[name][0].startswith("ICG")) * 1e3
    gate_count = sum(1 for name in signoff if signoff[name][0].startswith("ICG"))
    cost_each = gate_cost / gate_count if gate_count else float("nan")
    saving_rows = sorted(((key, value[0], value[1], value[2], value[3],
                           value[0] * cost_each if not key.startswith("macro") else 0.0)
                          for key, value in measures.items()), key=lambda row: -row[2])
    write_tsv(os.path.join(out, "savings.tsv"), ["measure", "gates", "saving_whole_mw", "saving_bursts_mw",
                                                 "saving_gaps_mw", "gate_cost_mw"], saving_rows)

    lines = [f"Power breakdown of {os.path.relpath(os.path.abspath(args.layout), ROOT)} over the workload "
             f"(written by scripts/power_breakdown.py)", ""]
    lines.append(f"whole run {power['whole']:.3f} mW against the sign-off's {figures['power_mw']:.3f} mW "
                 f"({whole_error:+.2f}%, tolerance {args.tolerance}%)")
    lines.append(f"bursts {power['bursts']:.3f} mW over {spans['bursts'] * 1e9:.1f} ns, "
                 f"gaps {power['gaps']:.3f} mW over {spans['gaps'] * 1e9:.1f} ns")
    lines.append(f"energy: bursts {energy['bursts']:.2f} nJ + gaps {energy['gaps']:.2f} nJ against the whole run's "
                 f"{energy['whole']:.2f} nJ ({sum_error:+.3f}%, tolerance {args.sum_tolerance}%)")
    lines.append(f"classification: sums within {args.class_tolerance_mw} mW of the sign-off's figures, "
                 f"[power.macro_mw] adds {extra_mw:.1f} mW to the macros")
    lines.append(f"clock gate cost, from the {gate_count} gates in the table: {cost_each * 1e3:.2f} uW each")
    cross = os.path.join(args.work, "power", "whole_signoff_rc.report")
    if os.path.exists(cross):
        session_checked(args.work, "whole_signoff_rc")
        with open(cross) as handle:
            found = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", handle.read(), re.M)
        if not found:
            fail(f"{cross}: no total line")
        again = float(found.group(1)) * 1e3 + extra_mw
        lines.append(f"whole run with the sign-off's own TT parasitics: {again:.3f} mW "
                     f"({(again - figures['power_mw']) / figures['power_mw'] * 100:+.3f}%)")
    lines.append("")
    lines.append("largest savings (whole run, mW):")
    for row in saving_rows[:5]:
        lines.append(f"  {row[0]}: {row[2]:.3f} (bursts {row[3]:.3f}, gaps {row[4]:.3f})")
    lines.append(f"all measures together: {sum(row[2] for row in saving_rows):.3f} mW")
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def cases_command(args):
    """Each case damages one input of the report and must end in that check's failure."""
    folder = os.path.join(args.work, "cases")
    power_dir = os.path.join(args.work, "power")
    base = [sys.executable, os.path.abspath(__file__), "report", "--layout", args.layout, "--signoff", args.signoff,
            "--limits", args.limits, "--work", args.work]

    def damaged_copy(source, target, pick, factor):
        with open(source) as handle, open(target, "w") as copy:
            copy.write(handle.readline())
            done = False
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if not done and pick(fields):
                    fields[2:] = [str(float(value) * factor) for value in fields[2:]]
                    done = True
                copy.write("\t".join(fields) + "\n")
        if not done:
            fail(f"no row of {source} to damage")

    cases = []
    # one buffer macro's burst figure ten times too high
    case = os.path.join(folder, "window_sum")
    os.makedirs(os.path.join(case, "power"), exist_ok=True)
    for name in ("whole.tsv", "gaps.tsv", "whole_clock_pins.tsv"):
        target = os.path.join(case, "power", name)
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(power_dir, name)), target)
    damaged_copy(os.path.join(power_dir, "bursts.tsv"), os.path.join(case, "power", "bursts.tsv"),
                 lambda fields: fields[0].startswith("u_buffer.u_ram[0].u_macro.u_cell"), 10.0)
    cases.append(("window sum", base + ["--power", os.path.join(case, "power"), "--out", case],
                  "bursts and gaps add up to"))
    # one clock buffer's row of the sign-off's table moved by its own power again
    case = os.path.join(folder, "classification")
    os.makedirs(case, exist_ok=True)
    damaged_copy(os.path.join(args.signoff, "power", "instances.tsv"), os.path.join(case, "instances.tsv"),
                 lambda fields: fields[0] == "clkbuf_0_clk", 2.0)
    cases.append(("classification sum", base + ["--signoff-table", os.path.join(case, "instances.tsv"), "--out", case],
                  "classification sums differ"))

    passed = failed = 0
    for name, command, expected in cases:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        said = (result.stdout + result.stderr).strip().splitlines()
        if result.returncode != 0 and any(expected in line for line in said):
            passed += 1
            print(f"{name}: failed as it must: {said[-1]}")
        else:
            failed += 1
            print(f"{name}: NOT caught (exit {result.returncode}): {said[-1] if said else 'no output'}")
    print(f"{passed} passed, {failed} failed")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="step", required=True)

    step = sub.add_parser("windows", help="bursts and gaps of the workload from an RTL run of the copy")
    step.add_argument("--copy", required=True)
    step.add_argument("--simulator", required=True)
    step.add_argument("--work", required=True)

    step = sub.add_parser("gate", help="gate-level run of the routed netlist, counting every net in each segment")
    step.add_argument("--copy", required=True)
    step.add_argument("--layout", required=True)
    step.add_argument("--verilate", required=True)
    step.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    step.add_argument("--threads", type=int, default=8)
    step.add_argument("--work", required=True)

    step = sub.add_parser("saif", help="SAIF of the whole run, the bursts and the gaps, for the layout's pins")
    step.add_argument("--layout", required=True)
    step.add_argument("--work", required=True)

    step = sub.add_parser("duty", help="load duty of the register banks from an RTL run of the copy")
    step.add_argument("--copy", required=True)
    step.add_argument("--simulator", required=True)
    step.add_argument("--work", required=True)

    step = sub.add_parser("report", help="tables by kind, unit and bank, the savings and the checks")
    step.add_argument("--layout", required=True)
    step.add_argument("--signoff", required=True)
    step.add_argument("--limits", required=True)
    step.add_argument("--tolerance", type=float, default=2.0, help="whole run against the sign-off, percent")
    step.add_argument("--sum-tolerance", type=float, default=0.5, help="bursts and gaps against the whole run, percent")
    step.add_argument("--class-tolerance-mw", type=float, default=0.01)
    step.add_argument("--work", required=True)
    step.add_argument("--power", help="folder of the sessions' tables (default: WORK/power)")
    step.add_argument("--signoff-table", help="the sign-off's per-instance table (default: in SIGNOFF/power)")
    step.add_argument("--out", help="folder for the tables and summary (default: WORK)")

    step = sub.add_parser("cases", help="the report's checks on damaged inputs, each of which must fail")
    step.add_argument("--layout", required=True)
    step.add_argument("--signoff", required=True)
    step.add_argument("--limits", required=True)
    step.add_argument("--work", required=True)

    args = parser.parse_args()
    try:
        {"windows": windows_command, "gate": gate_command, "saif": saif_command,
         "duty": duty_command, "report": report_command,
         "cases": cases_command}[args.step](args)
    except (BreakdownError, OSError, KeyError, ValueError) as error:
        print(f"power-breakdown {args.step}: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
