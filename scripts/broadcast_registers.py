#!/usr/bin/env python3
"""Broadcast registers of a layout, and the list of cloned registers against a baseline."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

RAW_COLUMNS = ["instance", "pin", "master", "x", "y", "fanout", "repeaters",
               "sink_xmin", "sink_ymin", "sink_xmax", "sink_ymax", "slack"]
TSV_COLUMNS = ["register", "group", "fanout", "repeaters", "width_um", "height_um",
               "half_perimeter_um", "flop_x_um", "flop_y_um", "slack_ps"]

# report groups, first match wins
GROUPS = [
    ("shift owners and noise masks", r"u_context\.(owner|rec_noise_mask|rec_hyp_mask)|u_decide\."),
    ("beam-match sources", r"u_context\.rec_beams|u_lane\.beam_pipe"),
    ("combiner", r"u_combine\."),
    ("despreader shift and phases", r"u_framer\.fr_(shift|phase)|u_despread\.|u_control\.u_sequence\."),
    ("buffer read selects", r"u_buffer\."),
    ("correlator lane", r"u_lane\."),
    ("context", r"u_context\."),
    ("resets", r"u_reset"),
]

# Synthesis appends the cell type of a register to its name (u_buffer.reading$_SDFF_PP0_).
CELL_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_")

# Names of clones. Each pattern is matched against the whole register name, without the cell
# suffix, and sets the groups base, copy and index; the original is base followed by index.
# Add a rule here when the RTL or the layout names its copies in another way.
CLONE_RULES = [
    # RTL copy or layout clone: u_context.owner_clone2[0][1][3][2], u_buffer.read_select[1]_clone1
    re.compile(r"(?P<base>.+?)_clone(?P<copy>\d+)(?P<index>(\[\d+\])*)"),
    re.compile(r"(?P<base>.+?)(?P<index>(\[\d+\])*)_clone(?P<copy>\d+)"),
    # RTL array of copies: u_context.mask_copy[3][5][1]
    re.compile(r"(?P<base>.+?)_copy\[(?P<copy>\d+)\](?P<index>(\[\d+\])*)"),
]

UNCONSTRAINED = 1e20


def register_name(instance):
    """Register bit of a flop instance, without escapes or the cell suffix."""
    name = instance.replace("\\", "")
    return CELL_SUFFIX.sub("", name, count=1)


# RTL copies in generate blocks of their own, with the register that they replace
COPY_BLOCKS = [
    (re.compile(r"u_framer\.g_shift_copy\[(?P<copy>\d+)\]\.shift_copy(?P<index>\[\d+\])"), "u_framer.fr_shift"),
    (re.compile(r"u_lane\.g_beam_copy\[(?P<copy>\d+)\]\.beam_copy(?P<index>\[\d+\])"), "u_lane.beam_pipe[7]"),
]


def clone_of(register):
    """(original, copy number) of a cloned register bit, or None for any other register."""
    for rule, original in COPY_BLOCKS:
        match = rule.fullmatch(register)
        if match:
            return original + match["index"], int(match["copy"])
    for rule in CLONE_RULES:
        match = rule.fullmatch(register)
        if match:
            return match["base"] + match["index"], int(match["copy"])
    return None


def group_of(register):
    for name, pattern in GROUPS:
        if re.match(pattern, register):
            return name
    return "other " + register.split(".")[0]


def read_raw(path):
    """One record a register output, from the layout script's table."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != RAW_COLUMNS:
        sys.exit(f"{path}: the header is not the layout script's ({' '.join(RAW_COLUMNS)})")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(RAW_COLUMNS):
            sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(RAW_COLUMNS)}")
        raw = dict(zip(RAW_COLUMNS, fields))
        try:
            fanout = int(raw["fanout"])
            slack = float(raw["slack"])
            box = [float(raw[key]) for key in ("sink_xmin", "sink_ymin", "sink_xmax", "sink_ymax")] if fanout else [0.0] * 4
            row = {
                "register": register_name(raw["instance"]),
                "instance": raw["instance"],
                "fanout": fanout,
                "repeaters": int(raw["repeaters"]),
                "width": box[2] - box[0],
                "height": box[3] - box[1],
                "x": float(raw["x"]),
                "y": float(raw["y"]),
                "slack": None if abs(slack) >= UNCONSTRAINED else slack,
            }
        except ValueError as error:
            sys.exit(f"{path}:{number}: {error}")
        row["half_perimeter"] = row["width"] + row["height"]
        row["group"] = group_of(row["register"])
        rows.append(row)
    if not rows:
        sys.exit(f"{path}: no registers")
    return rows


def slack_text(slack):
    return "unconstrained" if slack is None else f"{slack:.1f}"


def worst(slacks):
    known = [slack for slack in slacks if slack is not None]
    return min(known) if known else None


def score(row):
    return row["half_perimeter"] * row["fanout"]


# broadcast report

def report(arguments):
    rows = read_raw(arguments.raw)
    selected = [row for row in rows
                if row["fanout"] >= arguments.fanout or row["half_perimeter"] >= arguments.span]
    selected.sort(key=lambda row: (-score(row), row["register"]))

    with open(arguments.tsv, "w") as output:
        output.write(f"# {arguments.source}\n")
        output.write("\t".join(TSV_COLUMNS) + "\n")
        for row in selected:
            output.write("\t".join([
                row["register"], row["group"], str(row["fanout"]), str(row["repeaters"]),
                f"{row['width']:.1f}", f"{row['height']:.1f}", f"{row['half_perimeter']:.1f}",
                f"{row['x']:.1f}", f"{row['y']:.1f}", slack_text(row["slack"]),
            ]) + "\n")

    lines = [f"{arguments.source}",
             f"{len(selected)} of {len(rows)} register outputs have a fanout of {arguments.fanout} or more "
             f"or sinks spread over {arguments.span:g} um or more (half-perimeter); slow corner, slack in ps.",
             ""]
    groups = {}
    for row in selected:
        groups.setdefault(row["group"], []).append(row)
    for name, members in sorted(groups.items(), key=lambda item: -max(score(row) for row in item[1])):
        lines.append(f"{name}: {len(members)} registers, fanout up to {max(row['fanout'] for row in members)}, "
                     f"half-perimeter up to {max(row['half_perimeter'] for row in members):.0f} um, "
                     f"worst slack {slack_text(worst(row['slack'] for row in members))}")
        for row in members[:arguments.per_group]:
            lines.append(f"    {row['register']:<48} fanout {row['fanout']:>5}  "
                         f"{row['width']:6.1f} x {row['height']:6.1f} um  flop at ({row['x']:.1f}, {row['y']:.1f})  "
                         f"slack {slack_text(row['slack'])}")
    lines += ["", f"top {arguments.top} by half-perimeter times fanout", table(selected[:arguments.top])]
    Path(arguments.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:2]))


def table(rows):
    header = f"{'register':<48} {'fanout':>6} {'bbox um':>15} {'hpwl':>6} {'flop at':>16} {'slack':>8}"
    lines = [header]
    for row in rows:
        lines.append(f"{row['register']:<48} {row['fanout']:>6} {row['width']:>6.1f} x {row['height']:>6.1f} "
                     f"{row['half_perimeter']:>6.1f} {'(%.1f, %.1f)' % (row['x'], row['y']):>16} "
                     f"{slack_text(row['slack']):>8}")
    return "\n".join(lines)


# cloned-register list

def read_baseline(path):
    lines = Path(path).read_text().splitlines()
    body = [line for line in lines if not line.startswith("#")]
    if not body or body[0].split("\t") != TSV_COLUMNS:
        sys.exit(f"{path}: the header is not the report's ({' '.join(TSV_COLUMNS)})")
    baseline = {}
    for line in body[1:]:
        fields = dict(zip(TSV_COLUMNS, line.split("\t")))
        slack = fields["slack_ps"]
        baseline[fields["register"]] = (int(fields["fanout"]), None if slack == "unconstrained" else float(slack))
    return baseline


def clones(arguments):
    rows = read_raw(arguments.raw)
    by_register = {row["register"]: row for row in rows}
    copies = {}
    for row in rows:
        found = clone_of(row["register"])
        if found:
            original, copy = found
            copies.setdefault(original, []).append((copy, row))
    if not copies:
        sys.exit(f"{arguments.raw}: no cloned registers (no name matches a rule of CLONE_RULES); "
                 f"{arguments.doc} is left as it was")
    baseline = read_baseline(arguments.baseline)

    bits = []
    for original in sorted(copies):
        clone_rows = [row for _, row in sorted(copies[original], key=lambda item: item[0])]
        kept = by_register.get(original)
        after = ([kept] if kept else []) + clone_rows
        before = baseline.get(original)
        bits.append({
            "original": original,
            "kept": kept,
            "clones": clone_rows,
            "fanout_before": before[0] if before else None,
            "slack_before": before[1] if before else None,
            "fanout_after": [row["fanout"] for row in after],
            "slack_after": worst(row["slack"] for row in after),
        })

    buses = {}
    for bit in bits:
        buses.setdefault(re.sub(r"(\[\d+\])+$", "", bit["original"]), []).append(bit)

    listed = sum(1 for bit in bits if bit["fanout_before"] is not None)
    clone_count = sum(len(bit["clones"]) for bit in bits)
    missing = (f"It lists only registers over its thresholds, so {len(bits) - listed} of the {len(bits)} "
               "original bits have no value before." if listed < len(bits) else "Every original bit is listed there.")
    text = [
        f".. Generated by make {arguments.target} from {arguments.database}; do not edit.",
        "",
        "Cloned registers",
        "================",
        "",
        *textwrap.wrap(
            f"The routed database {arguments.database} holds {clone_count} clones of {len(bits)} register "
            f"bits in {len(buses)} registers. Fanout counts the real sinks behind the buffers and inverters "
            "of each copy, and slack is the worst setup slack of the paths that start at the copy, at the "
            "slow corner on the extracted wires (ps).", width=100),
        "",
        *textwrap.wrap(f"The values before cloning come from the baseline {arguments.baseline_name}. {missing}",
                       width=100),
        "",
        "By register",
        "-----------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Register",
        "     - Bits",
        "     - Copies per bit",
        "     - Largest fanout before",
        "     - Largest fanout after",
        "     - Worst slack before",
        "     - Worst slack after",
    ]
    for bus, members in sorted(buses.items()):
        before = [bit["fanout_before"] for bit in members if bit["fanout_before"] is not None]
        counts = sorted({len(bit["fanout_after"]) for bit in members})
        text += [
            f"   * - ``{bus}``",
            f"     - {len(members)}",
            f"     - {', '.join(str(count) for count in counts)}",
            f"     - {max(before) if before else 'not listed'}",
            f"     - {max(max(bit['fanout_after']) for bit in members)}",
            f"     - {text_or_missing(worst(bit['slack_before'] for bit in members), before)}",
            f"     - {slack_text(worst(bit['slack_after'] for bit in members))}",
        ]
    text += [
        "",
        "By bit",
        "------",
        "",
        "Fanout after is given for the original first, then for each clone in the order of its",
        "number. An original that the cloning removed is shown as removed.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Original",
        "     - Clones",
        "     - Fanout before",
        "     - Fanout after",
        "     - Slack before",
        "     - Slack after",
    ]
    for bit in bits:
        after = [str(value) for value in bit["fanout_after"]]
        if not bit["kept"]:
            after.insert(0, "removed")
        text += [
            f"   * - ``{bit['original']}``",
            f"     - {', '.join('``' + row['register'] + '``' for row in bit['clones'])}",
            f"     - {bit['fanout_before'] if bit['fanout_before'] is not None else 'not listed'}",
            f"     - {' + '.join(after)}",
            f"     - {slack_text(bit['slack_before']) if bit['fanout_before'] is not None else 'not listed'}",
            f"     - {slack_text(bit['slack_after'])}",
        ]
    Path(arguments.doc).write_text("\n".join(text) + "\n")
    print(f"{arguments.doc}: {len(bits)} cloned register bits in {len(buses)} registers")


def text_or_missing(slack, before):
    return slack_text(slack) if before else "not listed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("report", help="registers with a large fanout or a wide spread of sinks")
    listing.add_argument("raw", help="table of the layout script")
    listing.add_argument("--fanout", type=int, default=8, help="least fanout listed")
    listing.add_argument("--span", type=float, default=60.0, help="least sink half-perimeter listed (um)")
    listing.add_argument("--tsv", required=True)
    listing.add_argument("--summary", required=True)
    listing.add_argument("--source", required=True, help="first line of both outputs")
    listing.add_argument("--per-group", type=int, default=5)
    listing.add_argument("--top", type=int, default=40)
    listing.set_defaults(run=report)

    cloned = commands.add_parser("clones", help="document of cloned registers against a baseline")
    cloned.add_argument("raw", help="table of the layout script on the routed database with clones")
    cloned.add_argument("--baseline", required=True, help="report TSV of the layout before cloning")
    cloned.add_argument("--baseline-name", help="how the document names the baseline")
    cloned.add_argument("--database", required=True, help="how the document names the routed database")
    cloned.add_argument("--doc", required=True)
    cloned.add_argument("--target", default="cloned-registers", help="make target named as the generator")
    cloned.set_defaults(run=clones)

    arguments = parser.parse_args()
    if getattr(arguments, "baseline_name", None) is None and arguments.command == "clones":
        arguments.baseline_name = arguments.baseline
    arguments.run(arguments)


if __name__ == "__main__":
    main()
