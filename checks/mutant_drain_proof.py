#!/usr/bin/env python3
"""Proof that one surviving mutant of the converter changes no output.

The mutant sticks bit 2 of ``convert_state`` at 0 in the compare with
CONVERT_SUM_DRAIN (code 2) that forms ``summing`` in nlc_adapt, so that
``summing`` is also true in CONVERT_WRITE (code 6). The check shows that this
changes nothing that the module stores or drives, in two parts:

1. Every use of ``summing`` in the RTL, apart from its declaration and its
   assignment, is ANDed with ``term_valid`` or ``feed_valid`` (read from the
   text, and any other use fails the check).
2. A k-induction proof on a copy of nlc_adapt, from its reset, shows that
   ``term_valid && summing`` and ``feed_valid && summing`` equal the same
   terms with the mutated ``summing``, and that CONVERT_WRITE has all three
   valid flags low. The copy turns the module's sample spacing assertion
   into an assumption, since it states a rule of the module's inputs.

With --bad, the copy also drops ``!multiply_valid`` from the exit condition
of CONVERT_PREFIX_DRAIN, and the proof must not pass. The check fails unless
the proof reports PASS (the good copy) or anything but PASS (the bad copy);
a missing tool, an error or a time-out is a failure.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ASSIGN = "assign summing = convert_state == CONVERT_SUM || convert_state == CONVERT_SUM_DRAIN;"
DRAIN_EXIT = "if (!feed_valid && !multiply_valid && !term_valid && !slot_pending) begin"
SPACING = "sample_spacing : assert property"

PROOF = """
  // Added by checks/mutant_drain_proof.py
  logic proof_reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) proof_reset_seen <= 1'b1;
  logic summing_mutant;
  assign summing_mutant = convert_state == CONVERT_SUM || {1'b0, convert_state[1:0]} == CONVERT_SUM_DRAIN;
  always_comb begin
    if (proof_reset_seen) begin
      write_quiet : assert (convert_state != CONVERT_WRITE || (!feed_valid && !multiply_valid && !term_valid));
      term_gate   : assert ((term_valid && summing) == (term_valid && summing_mutant));
      feed_gate   : assert ((feed_valid && summing) == (feed_valid && summing_mutant));
    end
  end
"""

SBY = """[options]
mode prove
depth {depth}

[engines]
smtbmc yices

[script]
read_slang {package} {module} --top nlc_adapt
prep -top nlc_adapt

[files]
{package_path}
{module_path}
"""


def fail(message):
    print(f"FAIL mutant_drain_proof: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl", help="folder of nlc_pkg.sv and nlc_adapt.sv")
    parser.add_argument("--work", required=True, help="build folder, emptied first")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--bad", action="store_true", help="plant the fault, which the proof must not pass")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    package = rtl / "nlc_pkg.sv"
    source = (rtl / "nlc_adapt.sv").read_text()

    # Part 1: every use of summing is gated by a valid flag
    lines = source.splitlines()
    uses = [(number, line.strip()) for number, line in enumerate(lines, 1) if re.search(r"\bsumming\b", line)]
    if not uses:
        fail("no line of nlc_adapt.sv names summing")
    for number, line in uses:
        if line.startswith("logic") and line.endswith("summing;"):
            continue
        if line == ASSIGN:
            continue
        gated = re.sub(r"\b(term_valid|feed_valid) && !?summing\b", "", line)
        if re.search(r"\bsumming\b", gated):
            fail(f"nlc_adapt.sv:{number}: summing used without a valid flag: {line}")
    if sum(1 for _, line in uses if line == ASSIGN) != 1:
        fail("the assignment of summing is not the one that the mutant changes")
    print(f"mutant_drain_proof: {len(uses) - 2} uses of summing, each ANDed with term_valid or feed_valid")

    # Part 2: the proof copy
    for text, name in ((SPACING, "sample spacing assertion"), (DRAIN_EXIT, "drain exit condition")):
        if source.count(text) != 1:
            fail(f"the {name} is not found once in nlc_adapt.sv")
    copy = source.replace(SPACING, "sample_spacing : assume property")
    if args.bad:
        copy = copy.replace(DRAIN_EXIT, "if (!feed_valid && !term_valid && !slot_pending) begin")
    end = copy.rindex("endmodule")
    copy = copy[:end] + PROOF + copy[end:]

    work = pathlib.Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    shutil.copy(package, work / "nlc_pkg.sv")
    (work / "nlc_adapt_proof.sv").write_text(copy)
    (work / "proof.sby").write_text(SBY.format(depth=args.depth, package="nlc_pkg.sv",
                                               module="nlc_adapt_proof.sv",
                                               package_path="nlc_pkg.sv",
                                               module_path="nlc_adapt_proof.sv"))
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
            fail("the proof passed on the copy with the planted fault")
        if not failed:
            fail(f"the proof on the planted fault ended {verdict} without a failed assertion")
        print(f"mutant_drain_proof bad: {verdict}; {'; '.join(failed)}")
        print("PASS mutant_drain_proof planted fault: the proof fails the bad input, as it must")
        return
    if not passed:
        fail(f"the proof ended {verdict}, see {work / 'proof.log'}")
    print(f"PASS mutant_drain_proof: k-induction at depth {args.depth} proves that the drain compare "
          "mutant changes no stored or driven value of nlc_adapt from reset")


if __name__ == "__main__":
    main()
