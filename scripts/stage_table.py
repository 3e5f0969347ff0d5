#!/usr/bin/env python3
"""Worst path of each pipeline stage, from the endpoint paths of the routed layout, as doc/stage_table.rst."""

import argparse
import csv
import re
import sys
import textwrap

COLUMNS = ["endpoint", "end_clock", "group", "kind", "startpoint", "start_clock", "slack", "arrival", "launch",
           "start_arrival"]
CELL_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*_(?=/|$)")
CLOCKS = [("clk", "Compute clock"), ("hclk", "Fabric clock")]

# Register stage budget (ps) after placement, from the PMUD specification, Timing budget. It
# counts the data path after clock-to-Q without derate, and routing may add the growth on top.
PLACED_STAGE = 580.0
ROUTING_GROWTH = 40.0
PERIODS = {"clk": 813.8, "hclk": 2500.0}

# Every data path cell and wire carries this late derate (constraints/pmud_clocks.tcl). The
# macros' own 1.10 sits on their clock-to-output arc, which the data path leaves out.
LATE_DERATE = 1.05

# name, work, budget, bounded: a bounded stage takes the paths that set_max_delay times
# (crossings and reset inputs), every other stage the paths timed on a clock edge. Ports and
# crossings have their budget in the constraints, so their slack is the margin against it.
STAGES = [
    ("input ports", "``bs_*`` ports into the capture registers (edge W)", "constraint", False),
    ("W", "capture: the taken-beat flag", "stage", False),
    ("framer", "framing state, sideband and parameters latched at a start (W+1)", "stage", False),
    ("W+1", "despreader: I+Q and I−Q", "stage", False),
    ("W+2", "despreader: shift and phase select", "stage", False),
    ("W+3", "despreader: round and saturate", "stage", False),
    ("W+4", "buffer macro inputs: the write of the last beat, and the read addresses", "stage", False),
    ("read", "read schedule and read sideband (W+4 to t)", "stage", False),
    ("t+1", "read multiplexer into the lane register", "stage", False),
    ("t+2", "3-point DFTs", "stage", False),
    ("t+3", "4-point DFTs", "stage", False),
    ("t+4", "bin rounding", "stage", False),
    ("t+5", "squarer partial products", "stage", False),
    ("t+6", "squarer sum", "stage", False),
    ("t+7", "hopping rotation of the energies", "stage", False),
    ("t+8", "combiner entry: energies and beam-match bits", "stage", False),
    ("t+9", "accumulate, and copy the final sums", "stage", False),
    ("t+10", "decision latches the records; best of each subset pair", "stage", False),
    ("t+11", "best subset per shift, noise rows", "stage", False),
    ("t+12", "hypothesis select, noise totals", "stage", False),
    ("t+13", "winner", "stage", False),
    ("t+14", "threshold multiply: slice products", "stage", False),
    ("t+15", "threshold multiply: pair sums", "stage", False),
    ("t+16", "threshold multiply: product", "stage", False),
    ("t+17", "compare", "stage", False),
    ("t+18", "format and result register", "stage", False),
    ("result ports", "result registers to ``res_*``", "constraint", False),
    ("error queue", "error words waiting for a free result cycle", "stage", False),
    ("table walk", "walk jobs, table reads and the entry registers", "stage", False),
    ("UE table", "UE-table macro inputs and the read bank select", "stage", False),
    ("context", "sets, shift owners, per-UE records and error words", "stage", False),
    ("control", "parameters in force, commit, banks and status", "stage", False),
    ("sequence", "sequence generator", "stage", False),
    ("AHB address phase", "address-phase decode into the data-phase registers", "constraint", False),
    ("fabric registers", "parameter, table-word and commit registers", "stage", False),
    ("AHB outputs", "data-phase registers to ``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp``", "constraint", False),
    ("channel", "command and status handshake, this clock's half", "stage", False),
    ("command payload", "held command into ``cmd_data`` (crossing)", "constraint", True),
    ("status payload", "held status into ``hstatus`` (crossing)", "constraint", True),
    ("synchronizers", "first flop of each handshake synchronizer (crossing)", "constraint", True),
    ("reset inputs", "``rst_n`` and ``hresetn`` into the reset synchronizers", "constraint", True),
    ("reset", "reset release flops and ``bs_ready``'s run flop", "stage", False),
    ("bs_ready port", "run flop to ``bs_ready``", "constraint", False),
    ("clock gates", "enables of the despreader, lane and decision clock gates", "stage", False),
    ("scan", "scan inputs (SI) of the chains, timed though function mode holds ``scan_en`` low", "stage", False),
]


class StageError(Exception):
    pass


def short_name(name):
    return CELL_SUFFIX.sub("", name)


def glob_regex(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def read_map(path):
    known = {stage[0] for stage in STAGES}
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#") or line == "pattern\tstage":
                continue
            fields = line.split("\t")
            if len(fields) != 2 or not fields[0] or fields[1] not in known:
                raise StageError(f"{path}:{number}: not a pattern and a known stage: {line!r}")
            rows.append((fields[0], glob_regex(fields[0]), fields[1]))
    if not rows:
        raise StageError(f"{path}: no patterns")
    return rows


def read_paths(path):
    paths = []
    seen = set()
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise StageError(f"{path}: header {header} is not {COLUMNS}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                raise StageError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
            record = dict(zip(COLUMNS, fields))
            try:
                for key in ("slack", "arrival", "launch", "start_arrival"):
                    record[key] = float(record[key])
            except ValueError as error:
                raise StageError(f"{path}:{number}: {error}")
            if record["end_clock"] not in PERIODS:
                raise StageError(f"{path}:{number}: endpoint clock {record['end_clock']} is neither clk nor hclk")
            record["bounded"] = record["kind"] == "bounded"
            key = (record["endpoint"], record["bounded"])
            if key in seen:
                raise StageError(f"{path}:{number}: {record['endpoint']} appears twice")
            seen.add(key)
            if not record["launch"] <= record["start_arrival"] <= record["arrival"]:
                raise StageError(f"{path}:{number}: launch, start and arrival out of order")
            record["name"] = short_name(record["endpoint"])
            record["data"] = (record["arrival"] - record["start_arrival"]) / LATE_DERATE
            paths.append(record)
    if not paths:
        raise StageError(f"{path}: no endpoint paths")
    return paths


def assign(paths, patterns):
    bounded = {stage[0]: stage[3] for stage in STAGES}
    used = set()
    unclaimed = []
    doubled = []
    for record in paths:
        claims = set()
        for text, regex, stage in patterns:
            if bounded[stage] == record["bounded"] and regex.fullmatch(record["name"]):
                claims.add(stage)
                used.add(text)
        if len(claims) == 1:
            record["stage"] = claims.pop()
        elif claims:
            doubled.append(f"{record['endpoint']}: {', '.join(sorted(claims))}")
        else:
            unclaimed.append(record["endpoint"])
    stale = [text for text, _, _ in patterns if text not in used]
    problems = []
    if unclaimed:
        problems.append(f"{len(unclaimed)} endpoint paths claimed by no stage:")
        problems.extend("  " + name for name in sorted(unclaimed))
    if doubled:
        problems.append(f"{len(doubled)} endpoint paths claimed by two stages:")
        problems.extend("  " + line for line in sorted(doubled))
    if stale:
        problems.append(f"{len(stale)} patterns claim no endpoint:")
        problems.extend("  " + text for text in stale)
    if problems:
        raise StageError("\n".join(problems))


def budget_of(kind, clock):
    if kind == "constraint":
        return "constraint"
    return PLACED_STAGE if clock == "clk" else None


def summarize(paths):
    rows = []
    for clock, _ in CLOCKS:
        for name, work, kind, _ in STAGES:
            members = [record for record in paths if record["stage"] == name and record["end_clock"] == clock]
            if not members:
                continue
            longest = max(members, key=lambda record: record["data"])
            rows.append({
                "clock": clock,
                "stage": name,
                "work": work,
                "count": len(members),
                "data": longest["data"],
                "slack": min(record["slack"] for record in members),
                "start": short_name(longest["startpoint"]),
                "end": longest["name"],
                "budget": budget_of(kind, clock),
            })
    return rows


def has_budget(row):
    return isinstance(row["budget"], float)


def over(row):
    return has_budget(row) and row["data"] > row["budget"]


def verdict(row):
    if row["budget"] == "constraint":
        return "see slack"
    if row["budget"] is None:
        return "no budget"
    return f"{'over' if over(row) else 'under'} by {abs(row['data'] - row['budget']):.1f}"


def table(rows):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Stage",
        "     - Work",
        "     - Endpoints",
        "     - Longest data path (ps)",
        "     - Budget (ps)",
        "     - Against budget",
        "     - Worst slack (ps)",
        "     - Startpoint of the longest path",
        "     - Endpoint of the longest path",
    ]
    for row in rows:
        budget = f"{row['budget']:.1f}" if has_budget(row) else ("constraints" if row["budget"] else "none")
        lines += [
            f"   * - {row['stage']}",
            f"     - {row['work']}",
            f"     - {row['count']:,}",
            f"     - {row['data']:.1f}",
            f"     - {budget}",
            f"     - {verdict(row)}",
            f"     - {row['slack']:.1f}",
            f"     - ``{row['start']}``",
            f"     - ``{row['end']}``",
        ]
    return lines


def document(paths, rows, run, target="stage-table"):
    endpoints = len({record["endpoint"] for record in paths})
    worst = min(paths, key=lambda record: record["slack"])
    late = [row for row in rows if over(row)]
    budgeted = [row for row in rows if has_budget(row)]
    closest = max(budgeted, key=lambda row: row["data"] - row["budget"])
    paragraphs = [
        "Each row below is one pipeline stage of the schedule (PMUD specification, Schedule and latency), or one"
        " unit that the schedule leaves out. It gives the longest data path that ends in the stage and the worst"
        " slack among its endpoints. The data path is measured on the basis of the specification's stage budget:"
        " from the output of the launching register, so after clock-to-Q, to the endpoint, and without the 5%"
        f" late derate. Each register stage on ``clk`` is compared with the {PLACED_STAGE:.0f} ps that a stage may"
        " take after placement (PMUD specification, Timing budget). That budget keeps"
        f" {ROUTING_GROWTH:.0f} ps for the growth from placement to routing, so a routed stage between"
        f" {PLACED_STAGE:.0f} and {PLACED_STAGE + ROUTING_GROWTH:.0f} ps is over the placed budget but still"
        " inside the period. The slack column is the exact check, with the real clock-to-Q, setup, skew and"
        " derate of each path.",

        f"The figures come from the routed database of {run} with the wires that the ECO stage extracted, timed"
        " in function mode at the slow corner (SS, setup). One search of the layout tool gave the worst path of"
        f" every endpoint in every path group: {len(paths):,} paths to {endpoints:,} endpoints. The worst slack"
        f" is {worst['slack']:.1f} ps, at ``{worst['name']}``. The register stage"
        f" {'furthest over' if over(closest) else 'closest to'} its budget is {closest['stage']} on ``{closest['clock']}``, {closest['data']:.1f} ps against"
        f" {closest['budget']:.0f} ps, with {closest['slack']:.1f} ps of slack.",

        "The ports and the crossings have their budget in the constraints: 530 ps of outside delay on the west"
        " edge, 370 ps on the results, 1.1 ns each way on AHB, and one period of the receiving clock on a"
        " crossing or a reset input. Their slack is the margin against that budget, so the table makes no second"
        " comparison for them. For an input port the data path starts at the port, after the outside delay and"
        " the driving cell. The specification sets no budget for the register stages of ``hclk``. The data path"
        f" is the timed one divided by the derate ({LATE_DERATE}), which every cell and wire on it carries.",

        "Each endpoint is put in its stage by the name patterns of ``scripts/stage_map.tsv``. The target stops"
        " when a path is claimed by no stage or by two, or when a pattern claims nothing. An endpoint that a"
        " crossing reaches is listed twice: in the crossing's row, and in the row of its own clock for the"
        " enable that qualifies it. Names are shown without the register cell suffix (``$_DFF_P_`` and the"
        " like).",
    ]
    lines = [
        f".. Generated by ``make {target}`` from the routed database of {run}; edit scripts/stage_map.tsv"
        " or the scripts, not this file.",
        "",
        "Worst path per pipeline stage",
        "=============================",
        "",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 96, break_on_hyphens=False) + [""]
    for clock, title in CLOCKS:
        heading = f"{title} (``{clock}``)"
        lines += [heading, "-" * len(heading), ""]
        lines += table([row for row in rows if row["clock"] == clock])
        lines.append("")
    lines += ["Over budget", "-----------", ""]
    if late:
        beyond = [row for row in late if row["data"] > row["budget"] + ROUTING_GROWTH]
        summary = (f"{len(late)} register stages are over the {PLACED_STAGE:.0f} ps placed budget. "
                   + ("All are within the routing growth that the budget keeps."
                      if not beyond else f"{len(beyond)} are beyond the routing growth as well."))
        lines += textwrap.wrap(summary, 96) + [""]
        for row in late:
            lines.append(f"* {row['stage']} on ``{row['clock']}``: {row['data']:.1f} ps, over by "
                         f"{row['data'] - row['budget']:.1f} ps, from ``{row['start']}`` to ``{row['end']}``, "
                         f"worst slack {row['slack']:.1f} ps.")
    else:
        lines.append("No register stage is over its budget.")
    lines += [
        "",
        "Hold, the fast corner and shift mode are not covered.",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="endpoint paths written by flow/stage_paths.tcl")
    parser.add_argument("--map", required=True, help="pattern and stage of each endpoint")
    parser.add_argument("--run", required=True, help="run or commit of the layout, for the document")
    parser.add_argument("--target", default="stage-table", help="make target named as the generator")
    parser.add_argument("--out", required=True, help="document to write")
    args = parser.parse_args()
    try:
        paths = read_paths(args.paths)
        assign(paths, read_map(args.map))
    except (OSError, StageError) as error:
        sys.exit(f"stage_table: {error}")
    rows = summarize(paths)
    with open(args.out, "w") as handle:
        handle.write(document(paths, rows, args.run, args.target))
    for row in rows:
        print(f"{row['clock']:5} {row['stage']:18} {row['count']:6} {row['data']:8.1f} {verdict(row):15} "
              f"{row['slack']:8.1f}  {row['start']} -> {row['end']}")


if __name__ == "__main__":
    main()
