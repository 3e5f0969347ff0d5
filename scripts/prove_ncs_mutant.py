"""Proves that the sequence n_cs write mutant of pmud_control changes no output of the module."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

PORT = "  input  logic                clk,\n"

WRITE = """        if (sequence_ncs_write & commit_received & (sequence_symbol == 4'(symbol))) begin
          if (active_bank) begin
            table_ncs_0[4*symbol +: 4] <= sequence_ncs;
          end else begin
            table_ncs_1[4*symbol +: 4] <= sequence_ncs;
          end
        end
"""

ANCHOR = "  // values for a start in the next cycle\n"

# The mutant's copy of table_ncs_0 stands beside the real one, and both take
# the same free value, so the proof holds for any sequence byte. force_ncs is
# the only reader of the table.
MUTANT = """  logic [55:0] mutant_table;
  logic [55:0] mutant_force;

  always_ff @(posedge clk) begin
    if (rst) begin
      mutant_table <= 56'd0;
    end else begin
      for (int symbol = 0; symbol < 14; symbol++) begin
        if (commit_received & (sequence_symbol == 4'(symbol)) & active_bank) begin
          mutant_table[4*symbol +: 4] <= free_value;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mutant_force <= 56'd0;
    end else begin
      mutant_force <= selected_bank ? table_ncs_1 : mutant_table;
    end
  end

  // proof frame
  logic first_cycle = 1'b1;
  logic start_before = 1'b0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    start_before <= prb_start;
  end

  always_comb begin
    if (first_cycle) assume (rst);
SPACING    if (!first_cycle) assert (mutant_force == force_ncs);
  end

"""

SPACING = "    assume (!(prb_start & start_before));\n"


def fail(message):
    print(f"prove-ncs-mutant: FAIL  {message}")
    sys.exit(1)


def build_miter(consecutive, control):
    text = control.read_text()
    for piece in ("module pmud_control\n", PORT, WRITE, ANCHOR):
        if text.count(piece) != 1:
            fail(f"{control} no longer holds exactly one '{piece.strip().splitlines()[0]}'")
    text = text.replace("module pmud_control\n", "module pmud_control_miter\n")
    text = text.replace(PORT, PORT + "  input  logic [3:0]          free_value,\n")
    text = text.replace(WRITE, WRITE.replace("<= sequence_ncs;", "<= free_value;"))
    text = text.replace(ANCHOR, MUTANT.replace("SPACING", "" if consecutive else SPACING) + ANCHOR)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl"),
                        help="folder with pmud_control.sv, pmud_pkg.sv and pmud_sequence.sv (default: rtl)")
    parser.add_argument("--work", default=str(ROOT / "build" / "pmud" / "ncs_proof"))
    parser.add_argument("--consecutive-starts", action="store_true",
                        help="drop the assumption that no two PRB starts are consecutive")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    if shutil.which("sby") is None:
        fail("sby not found")

    work = pathlib.Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    source = work / "src"
    source.mkdir(parents=True)
    rtl = pathlib.Path(args.rtl).resolve()
    sources = [rtl / "pmud_pkg.sv", rtl / "pmud_sequence.sv"]
    for path in sources:
        shutil.copy(path, source / path.name)
    (source / "pmud_control_miter.sv").write_text(build_miter(args.consecutive_starts, rtl / "pmud_control.sv"))
    names = [path.name for path in sources] + ["pmud_control_miter.sv"]

    job = work / "miter.sby"
    job.write_text("\n".join([
        "[options]", "mode prove", "",
        "[engines]", "abc pdr", "",
        "[script]", f"read_slang {' '.join(names)} --top pmud_control_miter", "prep -top pmud_control_miter", "",
        "[files]"] + [str(source / name) for name in names]) + "\n")

    try:
        run = subprocess.run(["sby", "-f", "-d", str(work / "run"), str(job)], capture_output=True, text=True,
                             timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"no answer within {args.timeout} s")
    output = run.stdout + run.stderr
    (work / "sby.log").write_text(output)

    frame = "any PRB starts" if args.consecutive_starts else "no two PRB starts in consecutive cycles"
    if run.returncode == 0 and "DONE (PASS" in output:
        print(f"prove-ncs-mutant: PASS  force_ncs equal with the mutant, from reset, any commands, {frame}")
        return
    step = re.search(r"failed assertion .* step (\d+)", output)
    if step:
        fail(f"force_ncs differs at step {step.group(1)} ({frame}); trace in {work / 'run' / 'engine_0'}")
    fail(f"sby exited with {run.returncode}, see {work / 'sby.log'}")


if __name__ == "__main__":
    main()
