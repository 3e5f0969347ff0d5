"""Proves that every PRB start of pmud_control keeps the bank, sequence table and slot it was given."""

import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
NAMES = ["pmud_pkg.sv", "pmud_sequence.sv", "pmud_control.sv"]

# A COMMIT or table write reaches the control only when no commit was received
# in its cycle or the cycle before. The fabric refuses both while
# commit_pending is set, which clears only once a STATUS copy with the end has
# crossed to hclk, and the command then crosses back, so the real gap is
# several cycles longer. The proof fails with a gap of one.
COMMAND_GAP = 2

# Release 1.3 renamed the bank-valid output to the context.
VALID_PORTS = ["start_bank_valid", "force_bank_valid"]

FRAME = """
  // proof frame
  logic       first_cycle = 1'b1;
  logic [2:0] reset_before = 3'b111;
  logic [3:0] quiet_cycles = 4'd15;
  logic [1:0] armed_before = 2'b00;
  logic [1:0] commit_before = 2'b00;
  logic       framer_bank = 1'b0;
  logic       framer_bank_taken = 1'b0;
  logic       bank_before = 1'b0;
  logic [4:0] slot_before = 5'd0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    reset_before <= {reset_before[1:0], rst};
    quiet_cycles <= commit_received ? 4'd0 : quiet_cycles + 4'(quiet_cycles != 4'd15);
    armed_before <= {armed_before[0], commit_received & sequence_ready};
    commit_before <= {commit_before[0], take_commit};
    framer_bank <= selected_bank;
    framer_bank_taken <= framer_bank;
    bank_before <= active_bank;
    slot_before <= active_slot;
  end

  // A start is stale when the cycle before it swapped and its values name the
  // bank swapped out. armed_at_selection tells whether a commit was armed when
  // the start's values were selected, two cycles before it.
  logic       start_seen = 1'b0;
  logic       start_stale = 1'b0;
  logic       start_bank = 1'b0;
  logic [4:0] start_slot = 5'd0;
  logic       start_valid = 1'b0;
  logic       start_table_bank = 1'b0;
  logic       armed_at_selection = 1'b0;

  always_ff @(posedge clk) begin
    start_seen <= prb_start;
    start_stale <= (active_bank != bank_before) & (force_bank == bank_before);
    start_bank <= force_bank;
    start_slot <= force_slot;
    start_valid <= VALID_PORT;
    start_table_bank <= framer_bank_taken;
    armed_at_selection <= armed_before[1];
  end

  // commit of the cycle before
  logic commit_held = 1'b0;
  logic commit_fresh = 1'b0;
  logic ended_by_command = 1'b0;

  always_ff @(posedge clk) begin
    commit_held <= commit_received & ~take_commit;
    commit_fresh <= |commit_before;
    ended_by_command <= take_withdraw | hrst_seen;
  end

  // Checks look back three cycles, so none runs with a reset in them.
  logic settled;
  logic table_command;

  assign settled = !first_cycle && reset_before == 3'b000;
  assign table_command = cmd_valid & ((cmd_type == CMD_COMMIT) | (cmd_type == CMD_TABLE));

  always_comb begin
    if (first_cycle) assume (rst);
    if (table_command) assume (!commit_received && quiet_cycles >= QUIET);

    if (settled && start_seen && start_stale) begin
      stale_start_dropped: assert (!start_valid && frame_error_seen && active_bank == bank_before &&
                                   active_slot == slot_before);
    end
    if (settled && start_seen && !start_stale) begin
      start_bank_kept: assert (active_bank == start_bank && start_table_bank == start_bank &&
                               active_slot == start_slot && start_valid == bank_valid[active_bank] &&
                               (active_bank == bank_before || armed_at_selection));
    end
    if (settled && commit_held) begin
      commit_table_kept: assert ((commit_received && active_bank == bank_before) || ended_by_command ||
                                 (!commit_received && active_bank != bank_before && armed_at_selection &&
                                  !commit_fresh));
    end
  end

"""


def fail(message):
    print(f"prove-bank-selection: FAIL  {message}")
    sys.exit(1)


def build_frame(text, path):
    if text.count("module pmud_control\n") != 1 or text.count("\nendmodule") != 1:
        fail(f"{path} does not hold exactly one module pmud_control")
    ports = [name for name in VALID_PORTS if re.search(rf"output\s+logic\s+{name},", text)]
    if len(ports) != 1:
        fail(f"{path} has no single bank-valid output ({' or '.join(VALID_PORTS)})")
    for name in ("active_bank", "active_slot", "bank_valid", "selected_bank", "commit_received", "sequence_ready",
                 "take_commit", "take_withdraw", "frame_error_seen", "cmd_type"):
        if not re.search(rf"logic\b[^;]*\b{name};", text):
            fail(f"{path} no longer declares {name}")
    frame = FRAME.replace("QUIET", f"4'd{COMMAND_GAP - 1}").replace("VALID_PORT", ports[0])
    text = text.replace("module pmud_control\n", "module pmud_control_frame\n")
    return text.replace("\nendmodule", frame + "endmodule")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl"),
                        help="folder with pmud_control.sv, pmud_pkg.sv and pmud_sequence.sv (default: rtl)")
    parser.add_argument("--work", default=str(ROOT / "build" / "pmud" / "bank_proof"))
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    if shutil.which("sby") is None:
        fail("sby not found")

    rtl = pathlib.Path(args.rtl).resolve()
    for name in NAMES:
        if not (rtl / name).is_file():
            fail(f"no {name} in {rtl}")
    work = pathlib.Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    source = work / "src"
    source.mkdir(parents=True)
    shutil.copy(rtl / "pmud_pkg.sv", source / "pmud_pkg.sv")
    shutil.copy(rtl / "pmud_sequence.sv", source / "pmud_sequence.sv")
    control = rtl / "pmud_control.sv"
    (source / "pmud_control_frame.sv").write_text(build_frame(control.read_text(), control))
    names = ["pmud_pkg.sv", "pmud_sequence.sv", "pmud_control_frame.sv"]

    job = work / "frame.sby"
    job.write_text("\n".join([
        "[options]", "mode prove", "",
        "[engines]", "abc pdr", "",
        "[script]", f"read_slang {' '.join(names)} --top pmud_control_frame", "prep -top pmud_control_frame", "",
        "[files]"] + [str(source / name) for name in names]) + "\n")

    # Killing sby alone would leave its solver running, so its whole group is killed.
    run = subprocess.Popen(["sby", "-f", "-d", str(work / "run"), str(job)], stdout=subprocess.PIPE,
                           stderr=subprocess.STDOUT, text=True, cwd=work, start_new_session=True)
    try:
        output, _ = run.communicate(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGKILL)
        run.communicate()
        fail(f"no answer within {args.timeout} s ({rtl})")
    (work / "sby.log").write_text(output)

    if run.returncode == 0 and "DONE (PASS" in output:
        print(f"prove-bank-selection: PASS  every start keeps its bank, table and slot or is dropped as stale, "
              f"consecutive starts allowed ({rtl})")
        return
    failed = re.findall(r"failed assertion pmud_control_frame\.(\w+) .* step (\d+)", output)
    if "DONE (FAIL" in output and failed:
        which = ", ".join(sorted({name for name, _ in failed}))
        fail(f"step {failed[0][1]} breaks {which} ({rtl}); trace in {work / 'run' / 'engine_0' / 'trace.vcd'}")
    done = re.search(r"DONE \((\w+)", output)
    fail(f"sby gave {done.group(1) if done else 'no verdict'} (exit {run.returncode}), see {work / 'sby.log'}")


if __name__ == "__main__":
    main()
