"""Proves that the survivors of release 1.3 change no output, each beside a variant that must fail."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time


def fail(message):
    print(f"prove-survivors: FAIL  {message}")
    sys.exit(1)


def rename(text, names):
    for old, new in names.items():
        text = re.sub(rf"\b{old}\b", new, text)
    return text


def require_once(text, piece, where):
    if text.count(piece) != 1:
        fail(f"{where} no longer holds exactly one '{piece.strip().splitlines()[0]}'")


def replace_once(text, old, new, where):
    require_once(text, old, where)
    return text.replace(old, new)


def require_lines(text, pattern, expected, where):
    """The register's readers and writers are the lines we twin, and no others."""
    found = [line.strip() for line in text.splitlines() if re.search(pattern, line)]
    if found != expected:
        fail(f"{where}: the lines that name {pattern} are not the ones this proof twins: {found}")


# Each mutant's register stands as a twin beside the real one, written with
# the mutant's text, and its readers are twinned up to an output or to the
# signals through which the rest of the module sees it. Everything else is
# shared, so both designs start from the same state. The script checks that
# the register has no readers or writers other than the twinned lines.

# pmud_control, the first two survivors

SWAP_BLOCK = """  always_ff @(posedge clk) begin
    if (rst) begin
      swap_before <= 1'b0;
    end else begin
      swap_before <= swap;
    end
  end
"""

# the reset of swap_before dropped, as in run r25
SWAP_MUTANT = """  always_ff @(posedge clk) begin
    swap_before <= swap;
  end
"""

# swap_before stuck at 0, which the commit run kills (r25)
SWAP_VARIANT = """  always_ff @(posedge clk) begin
    swap_before <= 1'b0;
  end
"""

# the same with any value loaded in reset, which covers a held reset as well
SWAP_ANY = SWAP_BLOCK.replace("swap_before <= 1'b0;", "swap_before <= reset_value;")

SWAP_READERS = """  assign swap = prb_start & bank_differs & ~swap_before;
  assign stale_start = prb_start & bank_differs & swap_before;
"""

SWAP_LINES = [
    "logic swap_before;",
    "assign swap = prb_start & bank_differs & ~swap_before;",
    "assign stale_start = prb_start & bank_differs & swap_before;",
    "swap_before <= 1'b0;",
    "swap_before <= swap;",
]

SEEN_SET = """      if (frame_error | stale_start) begin
        frame_error_seen <= 1'b1;
      end else if (take_clear & cmd_payload[0]) begin
        frame_error_seen <= 1'b0;
      end
"""

# stale_start dropped from the set of frame_error_seen, as in run r25
SEEN_MUTANT = SEEN_SET.replace("frame_error | stale_start", "frame_error")

# set only at a frame error that is not a stale start, so it differs at stale starts alone
SEEN_VARIANT = SEEN_SET.replace("frame_error | stale_start", "frame_error & ~stale_start")

SEEN_RESET = """    if (rst) begin
      frame_error_seen <= 1'b0;
"""

STATUS_BLOCK = """  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= {resolved, 12'd0, commit_late, overflow_seen, frame_error_seen, 7'd0,
                 active_slot, bank_valid, active_bank, commit_received};
    end
  end
"""

SEEN_LINES = [
    "logic frame_error_seen;",
    "frame_error_seen <= 1'b0;",
    "frame_error_seen <= 1'b1;",
    "frame_error_seen <= 1'b0;",
    "status <= {resolved, 12'd0, commit_late, overflow_seen, frame_error_seen, 7'd0,",
]

CONTROL_CLOCK = "  input  logic                clk,\n"

CONTROL_FRAME = """
  // proof frame
  logic first_cycle = 1'b1;
  logic start_before = 1'b0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    start_before <= prb_start;
  end

  always_comb begin
    if (first_cycle) assume (rst);
ASSUMPTIONS    if (!first_cycle) begin
CHECKS    end
  end

"""

# The framer raises frame_error with the second of two starts in consecutive
# cycles, because that start cuts the PRB of the first short.
START_ERROR = "    if (prb_start && start_before) assume (frame_error);\n"


def control_twin_swap(text, mutated):
    require_lines(text, r"\bswap_before\b", SWAP_LINES, "pmud_control")
    names = {"swap_before": "swap_before_mutant", "swap": "swap_mutant", "stale_start": "stale_start_mutant"}
    twin = ("\n  // the mutant's swap_before and its two readers\n"
            "  logic swap_before_mutant;\n  logic swap_mutant;\n  logic stale_start_mutant;\n\n"
            + rename(SWAP_READERS, names) + "\n" + rename(mutated, names))
    require_once(text, SWAP_READERS, "pmud_control")
    text = replace_once(text, SWAP_BLOCK, SWAP_BLOCK + twin, "pmud_control")
    checks = ("      swap_equal: assert (swap_mutant == swap);\n"
              "      stale_start_equal: assert (stale_start_mutant == stale_start);\n")
    return text, "", checks


def control_twin_seen(text, mutated):
    require_lines(text, r"\bframe_error_seen\b", SEEN_LINES, "pmud_control")
    names = {"frame_error_seen": "frame_error_seen_mutant", "status": "status_mutant"}
    for piece in (SEEN_RESET, SEEN_SET):
        require_once(text, piece, "pmud_control")
    block = ("  always_ff @(posedge clk) begin\n" + SEEN_RESET + "    end else begin\n" + mutated
             + "    end\n  end\n")
    twin = ("\n  // the mutant's frame_error_seen and its only reader\n"
            "  logic frame_error_seen_mutant;\n  logic [STATUS_W-1:0] status_mutant;\n\n"
            + rename(block, names) + "\n" + rename(STATUS_BLOCK, names))
    text = replace_once(text, STATUS_BLOCK, STATUS_BLOCK + twin, "pmud_control")
    checks = "      status_equal: assert (status_mutant == status);\n"
    return text, START_ERROR, checks


def control_harness(rtl, twin_builder, mutated, free=False):
    path = rtl / "pmud_control.sv"
    text = path.read_text()
    text = replace_once(text, "module pmud_control\n", "module pmud_control_twin\n", str(path))
    text = replace_once(text, CONTROL_CLOCK, CONTROL_CLOCK + "  input  logic                reset_value,\n", str(path))
    text, assumptions, checks = twin_builder(text, mutated)
    frame = CONTROL_FRAME.replace("ASSUMPTIONS", "" if free else assumptions).replace("CHECKS", checks)
    if text.count("\nendmodule") != 1:
        fail(f"{path} does not end in a single endmodule")
    text = text.replace("\nendmodule", frame + "endmodule")
    return {"pmud_pkg.sv": (rtl / "pmud_pkg.sv").read_text(),
            "pmud_sequence.sv": (rtl / "pmud_sequence.sv").read_text(),
            "pmud_control_twin.sv": text}, "pmud_control_twin"


# pmud_framer, which holds the assumption of the second survivor

FRAMER_DAMAGE = "  assign damage = in_prb & ((cap_valid & ~start & ~match) | start);\n"

# a start that cuts a PRB short no longer damages it
FRAMER_VARIANT = "  assign damage = in_prb & (cap_valid & ~start & ~match);\n"

FRAMER_FRAME = """
  // proof frame
  logic first_cycle = 1'b1;
  logic start_before = 1'b0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    start_before <= prb_start;
  end

  always_comb begin
    if (first_cycle) assume (rst);
    if (!first_cycle && prb_start && start_before) begin
      start_error: assert (frame_error);
    end
  end

"""


def framer_harness(rtl, damage):
    path = rtl / "pmud_framer.sv"
    text = path.read_text()
    text = replace_once(text, "module pmud_framer\n", "module pmud_framer_frame\n", str(path))
    text = replace_once(text, FRAMER_DAMAGE, damage, str(path))
    if text.count("\nendmodule") != 1:
        fail(f"{path} does not end in a single endmodule")
    text = text.replace("\nendmodule", FRAMER_FRAME + "endmodule")
    return {"pmud_pkg.sv": (rtl / "pmud_pkg.sv").read_text(), "pmud_framer_frame.sv": text}, "pmud_framer_frame"


# pmud_context and pmud_decide, the third survivor

MODE_RESET = "          rec_mode[x][u] <= '0;\n"

# the reset of rec_mode held off, as the mutants check drew it (r29)
MODE_MUTANT = ""

# the same with any value loaded into any record's mode in reset, which
# covers a reset held off for one record alone
MODE_ANY = "          rec_mode[x][u] <= reset_mode[2 * (x * MAX_UES + u) +: 2];\n"

MODE_LOAD_TWIN = "rec_mode_mutant[x][u] <= entry_mode;"

MODE_LOAD = """        if (entry_load && walk_set == 1'(x)) begin
          rec_count[x] <= rec_count[x] + 3'd1;
          taken[x] <= taken[x] | new_taken;
          for (int u = 0; u < MAX_UES; u++) begin
            if (rec_count[x] == 3'(u)) begin
              rec_valid[x][u] <= 1'b1;
              rec_index[x][u] <= entry_address;
              rec_mode[x][u] <= entry_mode;
"""

# the mutant's mode also misses its load, so a valid record is decided with a stale mode
MODE_LOAD_VARIANT = "rec_mode_mutant[x][u] <= rec_mode_mutant[x][u];"

MODE_LINES = [
    "logic [1:0]       rec_mode [2][MAX_UES];",
    "rec_mode[x][u] <= '0;",
    "rec_mode[x][u] <= entry_mode;",
    "assign ctx_rec_mode[2 * AT +: 2] = rec_mode[x][u];",
]

CONTEXT_TWIN = """
  // the mutant's rec_mode
  logic [1:0] rec_mode_mutant [2][MAX_UES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int x = 0; x < 2; x++) begin
        for (int u = 0; u < MAX_UES; u++) begin
RESET        end
      end
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (entry_load && walk_set == 1'(x)) begin
          for (int u = 0; u < MAX_UES; u++) begin
            if (rec_count[x] == 3'(u)) begin
              LOAD
            end
          end
        end
      end
    end
  end

  for (genvar x = 0; x < 2; x++) begin : g_out_mutant_set
    for (genvar u = 0; u < MAX_UES; u++) begin : g_out_mutant_ue
      assign ctx_rec_mode_mutant[2 * (x * MAX_UES + u) +: 2] = rec_mode_mutant[x][u];
    end
  end

"""

CONTEXT_MODE_PORT = "  output logic [2*MAX_UES*2-1:0]           ctx_rec_mode,\n"
CONTEXT_SET_BLOCK = "  // set state, records and owners\n"

DECIDE_MODE_LINES = [
    "input  logic [2*MAX_UES*2-1:0]           ctx_rec_mode,",
    "logic [1:0]        mode;",
    "assign ctx_record[x][u].mode = ctx_rec_mode[2 * AT +: 2];",
    "logic [1:0]         s3_mode;",
    "s3_mode <= '0;",
    "s3_mode <= s2_record.mode;",
    "logic [1:0]  mode;",
    "s4_candidate.mode <= s3_mode;",
    "logic [1:0]  s7_mode;",
    "s7_mode <= '0;",
    "s7_mode <= s6_candidate.mode;",
    "if (s7_mode == 2'd1) begin",
    "if (s7_mode == 2'd2) begin",
]

# The records and every stage that carries a mode, each with its clock, reset
# and load; the twin below repeats them for the mutant's mode.
DECIDE_STAGES = [
    "  always_ff @(posedge gclk) begin\n    if (rst) begin\n      for (int k = 0; k < MAX_UES; k++) begin\n"
    "        record[k] <= '0;\n      end\n",
    "    end else if (cpy_valid) begin\n      for (int k = 0; k < MAX_UES; k++) begin\n"
    "        record[k] <= ctx_record[cpy_set][k];\n      end\n",
    "    end else begin\n      for (int k = 0; k < MAX_UES - 1; k++) begin\n        record[k] <= record[k + 1];\n"
    "      end\n      record[MAX_UES-1] <= '0;\n    end\n",
    "  assign current_record = record[0];\n",
    "  always_ff @(posedge gclk) begin\n    if (rst) begin\n      s1_record <= '0;\n    end else begin\n"
    "      s1_record <= current_record;\n",
    "  always_ff @(posedge gclk) begin\n    if (rst) begin\n      for (int j = 0; j < SUBSETS; j++) begin\n"
    "        s2_noise[j] <= '0;\n      end\n      s2_record <= '0;\n    end else begin\n",
    "      s2_record <= s1_record;\n",
    "  always_ff @(posedge gclk) begin\n    if (rst) begin\n      s3_energy <= '0;\n",
    "      s3_mode <= '0;\n    end else begin\n",
    "      s3_mode <= s2_record.mode;\n",
    "  always_ff @(posedge gclk) begin\n    if (rst) begin\n      s4_candidate <= '0;\n      s5_candidate <= '0;\n"
    "      s6_candidate <= '0;\n",
    "      s4_candidate.mode <= s3_mode;\n",
    "      s5_candidate <= s4_candidate;\n",
    "      s6_candidate <= s5_candidate;\n",
    "  always_ff @(posedge gclk) begin\n    if (rst) begin\n      s7_detected <= 1'b0;\n",
    "      s7_mode <= s6_candidate.mode;\n",
]

DECIDE_RESULT = """  always_comb begin
    harq = {1'b0, s7_hyp[0]};
    sr = 1'b0;
    if (s7_mode == 2'd1) begin
      harq = {s7_hyp[1], s7_hyp[1] ^ s7_hyp[0]};
    end
    if (s7_mode == 2'd2) begin
      sr = s7_hyp[1];
    end
    if (!s7_detected) begin
      harq = 2'b00;
      sr = 1'b0;
    end
  end

  assign decided_word = {s7_index, slot, prb, 1'b0, ~s7_detected, sr, harq, s7_subset, s7_shift, s7_reference, s7_metric};
"""

DECIDE_OUTPUT = """  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= s7_valid | queue_valid;
      if (s7_valid) begin
        res_data <= decided_word;
      end else if (queue_valid) begin
        res_data <= {queue_word, 40'd0};
      end
    end
  end
"""

DECIDE_TWIN = """
  // the mutant's mode through the records and stages 1 to 7
  logic [1:0] record_mode_mutant [MAX_UES];
  logic [1:0] stage_mode_mutant [1:7];

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int k = 0; k < MAX_UES; k++) begin
        record_mode_mutant[k] <= '0;
      end
    end else if (cpy_valid) begin
      for (int k = 0; k < MAX_UES; k++) begin
        record_mode_mutant[k] <= ctx_rec_mode_mutant[2 * (MAX_UES * cpy_set + k) +: 2];
      end
    end else begin
      for (int k = 0; k < MAX_UES - 1; k++) begin
        record_mode_mutant[k] <= record_mode_mutant[k + 1];
      end
      record_mode_mutant[MAX_UES-1] <= '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      for (int s = 1; s <= 7; s++) begin
        stage_mode_mutant[s] <= '0;
      end
    end else begin
      stage_mode_mutant[1] <= record_mode_mutant[0];
      for (int s = 2; s <= 7; s++) begin
        stage_mode_mutant[s] <= stage_mode_mutant[s - 1];
      end
    end
  end

  logic [1:0]          s7_mode_mutant;
  logic [1:0]          harq_mutant;
  logic                sr_mutant;
  logic [RESULT_W-1:0] decided_word_mutant;
  logic                res_valid_mutant;

  assign s7_mode_mutant = stage_mode_mutant[7];

"""

HARNESS_CONTEXT_DECIDE = """module pmud_record_twin
  import pmud_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_en,
  input  logic [2*MAX_UES*2-1:0]          reset_mode,

  input  logic                            prb_start,
  input  logic [8:0]                      prb_number,
  input  logic                            prb_pair,
  input  logic                            prb_done,
  input  logic                            prb_damaged,
  input  logic                            force_bank,
  input  logic                            force_bank_valid,
  input  logic [4:0]                      force_slot,
  input  logic [15:0]                     force_threshold,
  input  logic [29:0]                     force_floor,
  input  logic                            swap,
  input  logic [127:0]                    ctx_rd_data,
  input  logic [1:0]                      set_done,

  input  logic                            cpy_valid,
  input  logic                            cpy_set,
  input  logic [SHIFTS*SUBSETS*ACC_W-1:0] cpy_acc
);

  logic                             ctx_rd_en;
  logic                             ctx_rd_bank;
  logic [7:0]                       ctx_rd_addr;
  logic [2*SUBSETS*SHIFTS*3-1:0]    ctx_owner;
  logic [2*MAX_UES*SUBSETS*4*6-1:0] ctx_beams;
  logic [2*MAX_UES-1:0]             ctx_rec_valid;
  logic [2*MAX_UES*8-1:0]           ctx_rec_index;
  logic [2*MAX_UES*2-1:0]           ctx_rec_mode;
  logic [2*MAX_UES*2-1:0]           ctx_rec_mode_mutant;
  logic [2*MAX_UES*4*4-1:0]         ctx_rec_hyp_shift;
  logic [2*MAX_UES*4-1:0]           ctx_rec_hyp_mask;
  logic [2*MAX_UES*SHIFTS-1:0]      ctx_rec_noise_mask;
  logic [2*MAX_UES*4-1:0]           ctx_rec_noise_count;
  logic [2*9-1:0]                   ctx_set_prb;
  logic [2*5-1:0]                   ctx_set_slot;
  logic [2*16-1:0]                  ctx_set_threshold;
  logic [2*30-1:0]                  ctx_set_floor;
  logic                             err_valid;
  logic [RESULT_W-1:0]              err_word;
  logic                             error_overflow;
  logic                             res_valid;
  logic [RESULT_W-1:0]              res_data;
  logic [RESULT_W-1:0]              res_data_mutant;

  pmud_context_twin u_context (.*);
  pmud_decide_twin u_decide (.*);

  // proof frame
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) assume (rst);
    if (!first_cycle) begin
CHECKS    end
  end

endmodule
"""

RECORD_CHECKS = "      res_data_equal: assert (res_data_mutant == res_data);\n"

# at the context's own ports, without the decision
CONTEXT_CHECKS = "      ctx_rec_mode_equal: assert (ctx_rec_mode_mutant == ctx_rec_mode);\n"


def context_twin(rtl, mutated, load):
    path = rtl / "pmud_context.sv"
    text = path.read_text()
    require_lines(text, r"\brec_mode\b", MODE_LINES, str(path))
    for piece in (MODE_RESET, MODE_LOAD):
        require_once(text, piece, str(path))
    text = replace_once(text, "module pmud_context\n", "module pmud_context_twin\n", str(path))
    text = replace_once(text, CONTEXT_MODE_PORT,
                        CONTEXT_MODE_PORT + CONTEXT_MODE_PORT.replace("ctx_rec_mode,", "ctx_rec_mode_mutant,")
                        + "  input  logic [2*MAX_UES*2-1:0]           reset_mode,\n", str(path))
    reset = rename(mutated, {"rec_mode": "rec_mode_mutant"})
    twin = CONTEXT_TWIN.replace("RESET", reset).replace("LOAD", load)
    return replace_once(text, CONTEXT_SET_BLOCK, twin + CONTEXT_SET_BLOCK, str(path))


def decide_twin(rtl):
    path = rtl / "pmud_decide.sv"
    text = path.read_text()
    require_lines(text, r"mode\b", DECIDE_MODE_LINES, str(path))
    for piece in DECIDE_STAGES:
        require_once(text, piece, str(path))
    text = replace_once(text, "module pmud_decide\n", "module pmud_decide_twin\n", str(path))
    port = "  input  logic [2*MAX_UES*2-1:0]           ctx_rec_mode,\n"
    text = replace_once(text, port, port + port.replace("ctx_rec_mode,", "ctx_rec_mode_mutant,"), str(path))
    output = "  output logic [RESULT_W-1:0]              res_data\n"
    text = replace_once(text, output, output.rstrip("\n") + ",\n" + output.replace("res_data", "res_data_mutant"),
                        str(path))
    names = {"harq": "harq_mutant", "sr": "sr_mutant", "s7_mode": "s7_mode_mutant",
             "decided_word": "decided_word_mutant", "res_data": "res_data_mutant", "res_valid": "res_valid_mutant"}
    twin = DECIDE_TWIN + rename(DECIDE_RESULT, names) + "\n" + rename(DECIDE_OUTPUT, names) + "\n"
    require_once(text, DECIDE_RESULT, str(path))
    return replace_once(text, DECIDE_OUTPUT, DECIDE_OUTPUT + twin, str(path))


def record_harness(rtl, mutated, load, checks):
    cell = rtl.parent / "tb" / "models" / "ICGx1_ASAP7_75t_R.sv"
    if not cell.is_file():
        fail(f"no clock gate model {cell}")
    sources = {"pmud_pkg.sv": (rtl / "pmud_pkg.sv").read_text(),
               "ICGx1_ASAP7_75t_R.sv": cell.read_text(),
               "pmud_clock_gate.sv": (rtl / "pmud_clock_gate.sv").read_text(),
               "pmud_error_queue.sv": (rtl / "pmud_error_queue.sv").read_text(),
               "pmud_threshold_mult.sv": (rtl / "pmud_threshold_mult.sv").read_text(),
               "pmud_context_twin.sv": context_twin(rtl, mutated, load),
               "pmud_decide_twin.sv": decide_twin(rtl),
               "pmud_record_twin.sv": HARNESS_CONTEXT_DECIDE.replace("CHECKS", checks)}
    return sources, "pmud_record_twin"


def check_single_reader(rtl):
    """ctx_rec_mode leaves the context for the decision alone."""
    path = rtl / "pmud.sv"
    found = [line.strip() for line in path.read_text().splitlines() if re.search(r"\bctx_rec_mode\b", line)]
    expected = ["logic [2*MAX_UES*2-1:0]         ctx_rec_mode;", ".ctx_rec_mode        (ctx_rec_mode),",
                ".ctx_rec_mode        (ctx_rec_mode),"]
    if found != expected:
        fail(f"{path}: ctx_rec_mode has other readers than the decision: {found}")


# proofs

# Every clock gate is turned into a clock enable, so that one clock runs the
# model, and no flop may be left off clk nor any latch left.
FLOPS = " ".join(f"t:${name}" for name in ("dff", "dffe", "sdff", "sdffe", "sdffce", "adff", "adffe", "aldff",
                                            "aldffe", "dffsr", "dffsre", "ff", "anyinit"))
ONE_CLOCK = ["flatten", "formalff -declockgate", "opt_clean", f"select -set flops {FLOPS}",
             "select -assert-none @flops w:clk %co1:+[CLK] %d",
             "select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$_DLATCH_*"]

# The record proof reads arrays as registers. Selects past an array's end
# read as x, and each x bit becomes a free value in every cycle.
FREE_X = ["techmap t:$shiftx", "opt_clean", "setundef -anyseq"]


def run_proof(work, job, timeout):
    folder = work / job.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for file_name, text in job.sources.items():
        (folder / file_name).write_text(text)
    names = list(job.sources)
    memories = " --no-implicit-memories" if job.flat_arrays else ""
    script = ([f"read_slang {' '.join(names)} --top {job.top}{memories}", f"prep -top {job.top}"] + ONE_CLOCK
              + (FREE_X if job.flat_arrays else []))
    (folder / "proof.sby").write_text("\n".join(
        ["[options]", "mode prove", "", "[engines]", "abc pdr", "", "[script]"] + script + ["", "[files]"]
        + [str(folder / file_name) for file_name in names]) + "\n")

    # Killing sby alone would leave its solver running, so its whole group is killed.
    started = time.monotonic()
    run = subprocess.Popen(["sby", "-f", "-d", str(folder / "run"), str(folder / "proof.sby")],
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=folder,
                           start_new_session=True)
    try:
        output, _ = run.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGKILL)
        run.communicate()
        return "undecided", f"no answer within {timeout} s", None
    seconds = time.monotonic() - started
    (folder / "sby.log").write_text(output)

    if run.returncode == 0 and "DONE (PASS" in output:
        return "pass", "", seconds
    failed = re.findall(rf"failed assertion {job.top}\.(\S+) .* step (\d+)", output)
    if "DONE (FAIL" in output and failed:
        return "fail", f"{failed[0][0]} fails at step {failed[0][1]}", seconds
    done = re.search(r"DONE \((\w+)", output)
    verdict = done.group(1) if done else "no verdict"
    return "undecided", f"sby gave {verdict} (exit {run.returncode}), see {folder / 'sby.log'}", seconds


class Job:
    def __init__(self, name, built, wanted, text, flat_arrays=False):
        self.sources, self.top = built
        self.name = name
        self.wanted = wanted
        self.text = text
        self.flat_arrays = flat_arrays


def swap_before_reset(rtl):
    return [
        Job("swap_before_reset", control_harness(rtl, control_twin_swap, SWAP_MUTANT), "pass",
            "swap and stale_start equal with the reset of swap_before dropped, no input assumption"),
        Job("swap_before_reset_any", control_harness(rtl, control_twin_swap, SWAP_ANY), "pass",
            "the same with any value loaded in reset"),
        Job("swap_before_reset_variant", control_harness(rtl, control_twin_swap, SWAP_VARIANT), "fail",
            "swap_before stuck at 0 must differ"),
    ]


def stale_start_error(rtl):
    return [
        Job("start_error_framer", framer_harness(rtl, FRAMER_DAMAGE), "pass",
            "the framer raises frame_error with the second of two consecutive starts"),
        Job("start_error_framer_variant", framer_harness(rtl, FRAMER_VARIANT), "fail",
            "a framer whose starts damage nothing must break it"),
        Job("stale_start_error", control_harness(rtl, control_twin_seen, SEEN_MUTANT), "pass",
            "status equal with stale_start dropped from the set of frame_error_seen, "
            "consecutive starts carry frame_error"),
        Job("stale_start_error_free", control_harness(rtl, control_twin_seen, SEEN_MUTANT, free=True), "fail",
            "without the assumption on frame_error it must fail"),
        Job("stale_start_error_variant", control_harness(rtl, control_twin_seen, SEEN_VARIANT), "fail",
            "a set that skips stale starts must differ"),
    ]


def rec_mode_reset(rtl):
    check_single_reader(rtl)
    return [
        Job("rec_mode_reset_context", record_harness(rtl, MODE_MUTANT, MODE_LOAD_TWIN, CONTEXT_CHECKS), "fail",
            "at the context's own port ctx_rec_mode the mutant differs", True),
        Job("rec_mode_reset", record_harness(rtl, MODE_MUTANT, MODE_LOAD_TWIN, RECORD_CHECKS), "pass",
            "res_data equal with the reset of rec_mode held off, no input assumption", True),
        Job("rec_mode_reset_any", record_harness(rtl, MODE_ANY, MODE_LOAD_TWIN, RECORD_CHECKS), "pass",
            "the same with any value loaded into any record's mode in reset", True),
        Job("rec_mode_reset_variant", record_harness(rtl, MODE_MUTANT, MODE_LOAD_VARIANT, RECORD_CHECKS), "fail",
            "a mode that also misses its load must differ", True),
    ]


MUTANTS = {"swap_before_reset": swap_before_reset, "stale_start_error": stale_start_error,
           "rec_mode_reset": rec_mode_reset}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="rtl folder of the 1.3 copy")
    parser.add_argument("--work", required=True)
    parser.add_argument("--mutant", action="append", choices=sorted(MUTANTS),
                        help="one survivor, repeatable (default: all three)")
    parser.add_argument("--jobs", type=int, default=2, help="proofs run side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    args = parser.parse_args()
    if shutil.which("sby") is None:
        fail("sby not found")

    rtl = pathlib.Path(args.rtl).resolve()
    for name in ("pmud_pkg.sv", "pmud_control.sv", "pmud_sequence.sv", "pmud_framer.sv", "pmud_context.sv",
                 "pmud_decide.sv", "pmud.sv", "pmud_clock_gate.sv", "pmud_error_queue.sv",
                 "pmud_threshold_mult.sv"):
        if not (rtl / name).is_file():
            fail(f"no {name} in {rtl}")
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    chosen = args.mutant or list(MUTANTS)
    jobs = [job for name in chosen for job in MUTANTS[name](rtl)]
    # the record proofs take minutes and their variant the longest, so they start first
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {job.name: pool.submit(run_proof, work, job, args.timeout)
                   for job in sorted(jobs, key=lambda job: (not job.flat_arrays, job.wanted == "pass"))}
        results = [futures[job.name].result() for job in jobs]

    wrong = []
    for job, (verdict, detail, seconds) in zip(jobs, results):
        right = verdict == job.wanted
        took = f", {seconds:.0f} s" if seconds is not None else ""
        print(f"{'pass' if right else 'FAIL'}  {job.name}: {job.text}{', ' + detail if detail else ''}"
              f" ({verdict}{took})")
        if not right:
            wrong.append(job.name)
    if wrong:
        fail(f"{len(wrong)} of {len(jobs)} proofs not as required: {', '.join(wrong)}")
    print(f"prove-survivors: PASS  {', '.join(chosen)} proved, each variant failed ({rtl})")


if __name__ == "__main__":
    main()
