#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_slot_proof.py : converter slot mutant that no port can show
# ----------------------------------------------------------------------------
"""Proof that the converter's slot_pending mutant changes no output.

Mutant 24 of the partition's draw sticks the condition
``!rst_n || cancel || convert_restart`` of the clear of ``slot_pending`` in
nlc_adapt at 0. In the cycle after a reset, cancel or restart the mutant may
then write one slot of the set register once more, and set the saturation
flag once more.

The proof runs abc pdr on a copy of nlc_adapt from its reset. The copy keeps
the mutant's ``slot_pending`` beside the design's, marks each slot that the
mutant alone writes and each cycle in which it alone may set the saturation
flag, and asserts that every marked slot has been written again and the flag
cleared before the set is written (CONVERT_WRITE), and that the drain state
sees both forms alike. It takes one rule of the partition's inputs, which the
top keeps: a conversion starts only while the converter is idle.

With --bad the rule is dropped, so that a conversion may restart one in its
prefix phase, and the proof must fail with a counterexample. The check fails
unless the proof reports PASS (the good copy) or a failed assertion (the bad
copy); a missing tool, an error or a time-out is a failure.
"""

import argparse
import pathlib
import shutil
import subprocess
import sys

SPACING = "sample_spacing : assert property"
SLOT_CLEAR = "if (!rst_n || cancel || convert_restart) begin\n      slot_pending <= 1'b0;"
SLOT_SET = "slot_pending <= convert_state == CONVERT_BASE || (term_valid && !summing);"

RULE = """
  // Rule of the partition's inputs, kept by the top
  always_comb begin
    if (convert_start) begin
      start_when_idle : assume (convert_state == CONVERT_IDLE);
    end
  end
"""

PROOF = """
  // Added by checks/mutant_slot_proof.py
  logic proof_reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) proof_reset_seen <= 1'b1;

  // The mutant's slot_pending, set by its own expression in every cycle
  logic                proof_first = 1'b1;
  logic                proof_pending;
  logic                proof_flag_apart;
  logic [SEGMENTS-1:0] proof_slot_apart;
  logic                proof_extra;

  assign proof_extra = proof_pending && !slot_pending;

  always_ff @(posedge clk) begin
    proof_first   <= 1'b0;
    proof_pending <= convert_state == CONVERT_BASE || (term_valid && !summing);
    if (!rst_n || convert_restart) begin
      proof_flag_apart <= 1'b0;
    end else if (proof_extra) begin
      proof_flag_apart <= 1'b1;
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      if (slot_pending && slot_index == 4'(s)) begin
        proof_slot_apart[s] <= 1'b0;
      end else if (proof_extra && slot_index == 4'(s)) begin
        proof_slot_apart[s] <= 1'b1;
      end
    end
  end

  always_comb begin
    if (proof_first) begin
      start_alike : assume (proof_pending == slot_pending && !proof_flag_apart && proof_slot_apart == '0);
    end
    if (proof_reset_seen && rst_n) begin
      if (convert_state == CONVERT_PREFIX_DRAIN) begin
        drain_alike : assert (proof_pending == slot_pending);
      end
      if (convert_state == CONVERT_WRITE) begin
        write_flag_alike : assert (!proof_flag_apart);
        write_slots_alike : assert (proof_slot_apart == '0);
      end
    end
  end
"""

SBY = """[options]
mode prove

[engines]
abc pdr

[script]
read_slang nlc_pkg.sv nlc_adapt_proof.sv --top nlc_adapt
prep -top nlc_adapt
memory_map
opt -fast
delete -port nlc_adapt/o:*
opt -full
techmap
opt -fast
setundef -undriven -anyseq

[files]
nlc_pkg.sv
nlc_adapt_proof.sv
"""


def fail(message):
    print(f"FAIL mutant_slot_proof: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl", help="folder of nlc_pkg.sv and nlc_adapt.sv")
    parser.add_argument("--work", required=True, help="build folder, emptied first")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--bad", action="store_true", help="drop the rule, and the proof must fail")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    source = (rtl / "nlc_adapt.sv").read_text()
    for text, name in ((SPACING, "sample spacing assertion"), (SLOT_CLEAR, "clear of slot_pending"),
                       (SLOT_SET, "set of slot_pending")):
        if source.count(text) != 1:
            fail(f"the {name} is not found once in nlc_adapt.sv")

    # The spacing rule is not needed here
    copy = source.replace(SPACING, "// sample spacing not checked here\n  // sample_spacing : assert property")
    end = copy.rindex("endmodule")
    copy = copy[:end] + ("" if args.bad else RULE) + PROOF + copy[end:]

    work = pathlib.Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    shutil.copy(rtl / "nlc_pkg.sv", work / "nlc_pkg.sv")
    (work / "nlc_adapt_proof.sv").write_text(copy)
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
    failed = [line.split("summary:")[-1].strip() for line in run.stdout.splitlines() if "failed assertion" in line]
    verdict = done[-1].split("]")[-1].strip()
    if args.bad:
        if passed:
            fail("the proof passed without the rule")
        if not failed:
            fail(f"the proof without the rule ended {verdict} without a failed assertion")
        print(f"mutant_slot_proof bad: {verdict}; {'; '.join(failed)}")
        print("PASS mutant_slot_proof planted fault: the proof fails without the rule, as it must")
        return
    if not passed:
        fail(f"the proof ended {verdict}, see {work / 'proof.log'}")
    print("PASS mutant_slot_proof: abc pdr proves that every slot and saturation flag that the slot_pending "
          "mutant alone writes is written again or cleared before the set is written")


if __name__ == "__main__":
    main()
