#!/usr/bin/env python3
"""Proves a layout netlist of pmud equal to the RTL with eqcheck, in function mode.

The reference comes from gatesyn ref without the scan outputs, the netlist copy loses the
scan outputs and the tap cells, and scan_en is held low. With --golden the reference is that
netlist instead (a copy without its scan outputs), and gatesyn ref gives only the macro boxes.
Exit 0 only on a proof.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

LIBRARY_GROUPS = ("SEQ_{vt}_SS_nldm_220123.lib", "AO_{vt}_SS_nldm_211120.lib.gz",
                  "INVBUF_{vt}_SS_nldm_220122.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
                  "SIMPLE_{vt}_SS_nldm_211120.lib.gz")


def libraries(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    names = [os.path.join(folder, "asap7sc7p5t_" + group.format(vt=vt))
             for vt in ("LVT", "RVT", "SLVT") for group in LIBRARY_GROUPS]
    names += [os.path.join(folder, macro + ".lib") for macro in ("fakeram7_64x256", "fakeram_256x128")]
    return names


def strip_netlist(source, target):
    """Copy of the netlist without scan outputs and without cells that have no function."""
    text = open(source).read()
    text = re.sub(r"^\s*assign\s+scan_out\[\d+\]\s*=\s*[^;]*;\n", "", text, flags=re.M)
    text = re.sub(r"^\s*output\s+\[\d+:\d+\]\s+scan_out\s*;\n", "", text, flags=re.M)
    text, count = re.subn(r"\bscan_out\s*,\s*", "", text, count=1)
    if not count:
        text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
    text = re.sub(r"^\s*TAPCELL_\w+\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
    # output buffers of the scan outputs now drive nets of their own
    cut = sorted(set(re.findall(r"\bscan_out\[(\d+)\]", text)), key=int)
    text = re.sub(r"\bscan_out\[(\d+)\]", r"scan_out_cut_\1", text)
    if cut:
        wires = "".join(f" wire scan_out_cut_{bit};\n" for bit in cut)
        text = re.sub(r"(\);\n)", lambda match: match.group(1) + wires, text, count=1)
    if re.search(r"\bscan_out\b", text):
        sys.exit("equiv: scan_out is still named in the netlist copy")
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="gatesyn's -stages folder of the synthesis")
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--threads", default=os.environ.get("THREADS", "4"))
    parser.add_argument("--wall", default="3600")
    parser.add_argument("--golden", help="a synthesized netlist to compare with, in place of the RTL's reference")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # eqcheck wants real paths and its inputs one folder below the one it runs in
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    sources = [os.path.realpath(path) for path in args.sources]
    libs = libraries(args.platform)

    subprocess.run(["gatesyn", "ref", "--top", "pmud", *[word for lib in libs for word in ("--lib", lib)],
                    "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.found"),
                    "--remove-port", "scan_out", *sources], check=True)
    strip_netlist(os.path.realpath(args.netlist), os.path.join(inputs, "net.v"))
    if args.golden:
        strip_netlist(os.path.realpath(args.golden), os.path.join(inputs, "ref.v"))
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    findings = open(os.path.join(inputs, "ref.found")).read().split()
    dont_care = not args.golden and any(kind in findings for kind in ("x", "undriven", "full_case", "parallel_case"))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'pmud'",
        "verilog_design2_top: 'pmud'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if dont_care else 'free'}",
        "coarse_cells: true",
        "clock: ['clk', 'hclk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    if result.returncode == 0:
        open(os.path.join(work, "passed"), "w").write("equivalent\n")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
