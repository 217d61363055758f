#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_error_proof.py : error window mutant behind the sequencer
# ----------------------------------------------------------------------------
"""Proof that the error window mutant of nlc_adapt changes no output at the top.

Mutant 99 of the partition's draw sticks ``sample_valid`` at 1 as the load
condition of ``error_window``, so that the window takes ``sample_e`` in every
cycle but a pass start. The error of a sample is used twice, for the lower
half of the weights in the cycle after the sample and for the upper half one
cycle later. The mutant differs only if ``sample_e`` changes between those two
cycles without a new sample.

The proof joins nlc_sequencer, which drives ``sample_e`` at the top, to a copy
of nlc_adapt through the partition's input registers, with every other input
free. The copy keeps the mutant's window beside its own and asserts that the
two are equal in every cycle whose window a weight update uses (``window_valid``
in that cycle or the one before). The only rule is that every smp reset lasts
at least two cycles, as it does in functional mode (at least 80 ns) and in test
mode (both pulses of a capture). abc pdr proves it from reset.

With --bad, the sequencer copy loads ``sample_e`` in every cycle of a pass,
and the proof must fail. The check fails unless the proof reports PASS (the
good copy) or a failed assertion (the bad copy); a missing tool, an error or a
time-out is a failure.
"""

import argparse
import pathlib
import shutil
import subprocess
import sys

WINDOW = """    end else if (sample_valid) begin
      window[0] <= sample_x;"""
ERROR_LOAD = "      error_window <= sample_e;\n"
SPACING = "sample_spacing : assert property"
SEQ_LOAD = "    if (feed_now && !phase_now[0]) begin\n      sample_x <="
SEQ_BAD = "    if (feed_now) begin\n      sample_x <="

PROOF = """
  // Added by checks/mutant_error_proof.py
  logic proof_reset_seen = 1'b0;
  logic signed [SAMPLE_W-1:0] proof_window;
  logic proof_valid_before = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proof_reset_seen <= 1'b1;
    end
    if (!pass_start) begin
      proof_window <= sample_e;
    end
    proof_valid_before <= rst_n && window_valid;
  end

  always_comb begin
    if (proof_reset_seen && rst_n && (window_valid || proof_valid_before)) begin
      window_alike : assert (proof_window == error_window);
    end
  end
"""

TOP = """
module proof_top
  import nlc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_capture,
  input  logic         cmd_adapt,
  input  logic         cmd_load,
  input  logic         cmd_store,
  input  logic         cmd_convert,
  input  logic         cmd_abort,
  input  logic [5:0]   cmd_set,
  input  logic         cancel_request,
  input  logic         auto_repeat,
  input  logic [15:0]  flush_cycles,
  input  logic         swap,
  input  logic         capture_started,
  input  logic         capture_done,
  input  logic         read_valid,
  input  logic [95:0]  read_input_data,
  input  logic [95:0]  read_error_data,
  input  logic         pass_busy,
  input  logic         convert_busy,
  input  logic         shadow_ready,
  input  logic         cal_busy,
  input  logic [4:0]   weight_shift,
  input  logic [4:0]   a0_shift,
  input  logic [15:0]  bp_step,
  input  logic [22:0]  bp_gap,
  input  logic [13:0]  bp_low,
  input  logic [13:0]  bp_high,
  input  logic         state_write,
  input  logic [4:0]   state_write_index,
  input  logic [15:0]  state_write_data,
  input  logic         load_write,
  input  logic [1:0]   load_word,
  input  logic [127:0] load_data
);

  logic        pass_start;
  logic        sample_valid;
  logic [11:0] sample_x;
  logic [11:0] sample_e;
  logic        branch_cancel;
  logic        convert_start;

  nlc_sequencer #(.BRANCHES(1)) u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .cmd_capture      (cmd_capture),
    .cmd_adapt        (cmd_adapt),
    .cmd_load         (cmd_load),
    .cmd_store        (cmd_store),
    .cmd_convert      (cmd_convert),
    .cmd_abort        (cmd_abort),
    .cmd_set          (cmd_set),
    .cancel_request   (cancel_request),
    .auto_repeat      (auto_repeat),
    .flush_cycles     (flush_cycles),
    .state_code       (),
    .busy             (),
    .atomic           (),
    .capture_finished (),
    .pass_finished    (),
    .swap             (swap),
    .capture_arm      (),
    .capture_cancel   (),
    .capture_started  (capture_started),
    .capture_done     (capture_done),
    .pass_read        (),
    .pass_read_word   (),
    .read_valid       (read_valid),
    .read_input_data  (read_input_data),
    .read_error_data  (read_error_data),
    .pass_start       (pass_start),
    .sample_valid     (sample_valid),
    .sample_x         (sample_x),
    .sample_e         (sample_e),
    .branch_cancel    (branch_cancel),
    .pass_busy        (pass_busy),
    .convert_start    (convert_start),
    .convert_busy     (convert_busy),
    .shadow_ready     (shadow_ready),
    .shadows_ready    (),
    .load_start       (),
    .store_start      (),
    .set_index        (),
    .cal_busy         (cal_busy)
  );

  // Input registers of the partition
  logic        pass_start_q;
  logic        sample_valid_q;
  logic [11:0] sample_x_q;
  logic [11:0] sample_e_q;
  logic        cancel_q;
  logic        convert_start_q;

  always_ff @(posedge clk) begin
    pass_start_q    <= pass_start;
    sample_valid_q  <= sample_valid;
    sample_x_q      <= sample_x;
    sample_e_q      <= sample_e;
    cancel_q        <= branch_cancel;
    convert_start_q <= convert_start;
  end

  nlc_adapt u_adapt (
    .clk               (clk),
    .rst_n             (rst_n),
    .weight_shift      (weight_shift),
    .a0_shift          (a0_shift),
    .bp_step           (bp_step),
    .bp_gap            (bp_gap),
    .bp_low            (bp_low),
    .bp_high           (bp_high),
    .a0_enable         (1'b1),
    .pass_start        (pass_start_q),
    .sample_valid      (sample_valid_q),
    .sample_x          (sample_x_q),
    .sample_e          (sample_e_q),
    .cancel            (cancel_q),
    .pass_busy         (),
    .convert_start     (convert_start_q),
    .convert_busy      (),
    .conv_saturated    (),
    .conv_start        (),
    .conv_write        (),
    .conv_set          (),
    .state_read_index  (5'd0),
    .state_read_value  (),
    .state_write       (state_write),
    .state_write_index (state_write_index),
    .state_write_data  (state_write_data),
    .load_write        (load_write),
    .load_word         (load_word),
    .load_data         (load_data),
    .store_word        (2'd0),
    .store_data        ()
  );

  // Every smp reset lasts at least two cycles
  logic reset_before = 1'b0;
  logic reset_two_before = 1'b0;
  always_ff @(posedge clk) begin
    reset_before     <= !rst_n;
    reset_two_before <= reset_before;
  end
  always_comb begin
    reset_length : assume (!(rst_n && reset_before && !reset_two_before));
  end

endmodule
"""

SBY = """[options]
mode prove

[engines]
abc pdr

[script]
read_slang nlc_pkg.sv nlc_sequencer_proof.sv nlc_adapt_proof.sv proof_top.sv --top proof_top
prep -top proof_top
flatten
memory_map
opt -full
techmap
opt -fast
setundef -undriven -anyseq

[files]
nlc_pkg.sv
nlc_sequencer_proof.sv
nlc_adapt_proof.sv
proof_top.sv
"""


def fail(message):
    print(f"FAIL mutant_error_proof: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl", help="folder of nlc_pkg.sv, nlc_sequencer.sv and nlc_adapt.sv")
    parser.add_argument("--work", required=True, help="build folder, emptied first")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--bad", action="store_true", help="plant the fault, which the proof must not pass")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    adapt = (rtl / "nlc_adapt.sv").read_text()
    sequencer = (rtl / "nlc_sequencer.sv").read_text()
    for text, name, source in ((WINDOW, "sample load of the window", adapt),
                               (ERROR_LOAD, "load of error_window", adapt),
                               (SPACING, "sample spacing assertion", adapt),
                               (SEQ_LOAD, "sample register load of the sequencer", sequencer)):
        if source.count(text) != 1:
            fail(f"the {name} is not found once")
    if "error_window" not in adapt.split(WINDOW)[1].split("end\n  end")[0]:
        fail("error_window is not loaded in the sample branch of the window")

    # The spacing rule is not needed here
    adapt_copy = adapt.replace(SPACING, "// sample spacing not checked here\n  // sample_spacing : assert property")
    end = adapt_copy.rindex("endmodule")
    adapt_copy = adapt_copy[:end] + PROOF + adapt_copy[end:]
    sequencer_copy = sequencer.replace(SEQ_LOAD, SEQ_BAD) if args.bad else sequencer

    work = pathlib.Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    shutil.copy(rtl / "nlc_pkg.sv", work / "nlc_pkg.sv")
    (work / "nlc_adapt_proof.sv").write_text(adapt_copy)
    (work / "nlc_sequencer_proof.sv").write_text(sequencer_copy)
    (work / "proof_top.sv").write_text(TOP)
    (work / "proof.sby").write_text(SBY)
    if shutil.which("sby") is None:
        fail("sby is not installed")
    try:
        run = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"no result within {args.timeout} s")
    (work / "proof.log").write_text(run.stdout + run.stderr)
    done = [line for line in run.stdout.splitlines() if "DONE" in line]
    if not done:
        fail(f"the proof did not finish, see {work / 'proof.log'}")
    passed = run.returncode == 0 and "DONE (PASS" in done[-1]
    failed = [line.split("summary:")[-1].strip() for line in run.stdout.splitlines()
              if "failed assertion" in line or "Assert failed" in line]
    verdict = done[-1].split("]")[-1].strip()
    if args.bad:
        if passed:
            fail("the proof passed on the copy with the planted fault")
        if not failed:
            fail(f"the proof on the planted fault ended {verdict} without a failed assertion")
        print(f"mutant_error_proof bad: {verdict}; {'; '.join(failed)}")
        print("PASS mutant_error_proof planted fault: the proof fails the bad input, as it must")
        return
    if not passed:
        fail(f"the proof ended {verdict}, see {work / 'proof.log'}")
    print("PASS mutant_error_proof: abc pdr proves that the mutant's error window equals the design's in every "
          "cycle whose window a weight update uses, behind the sequencer and the partition's input registers")


if __name__ == "__main__":
    main()
