#!/usr/bin/env python3
"""Proof that the surviving handshake mutant changes no access in functional mode.

The mutant sticks ``smp_state == SMP_IDLE`` at 1 in the assignment of
``hs_req`` in nlc_cdc_handshake, so that a request may also be passed to the
register block while the smp side is busy with an access or acknowledging
one. The proof shows that the two expressions of ``hs_req`` are equal in
every cycle from the smp reset, on a copy of the module in which the
synchronized request and fab reset state are free inputs, under one rule of
the inputs: a request that falls while an access is busy stays low until
that access ends.

The rule holds in functional mode. While an access is busy its acknowledge
is low, so the fab side drops the request only at rst_fab_n, or when it sees
the smp reset, which also ends the access. After rst_fab_n the request can
rise again only after the reset, which lasts at least 80 ns, or 120 clk_smp
cycles, while the longest access (a STATE write or ABORT that waits for a
LOAD, STORE or conversion) lasts a few tens of cycles. In test mode the
tester can pause the smp clock and break the rule; the mutant then passes
the next request one smp cycle earlier, at the end of the access that was
cut off, and the register block takes it then instead of one cycle later.

With --bad, the copy no longer clears ``armed`` when an access starts, and
the proof must not pass. The check fails unless the proof reports PASS (the
good copy) or a failed assertion (the bad copy); a missing tool, an error or
a time-out is a failure.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ASSIGN = "assign hs_req   = smp_state == SMP_IDLE && request_smp && armed && fab_ready_smp;"
CLEAR = """          if (hs_req) begin
            armed <= 1'b0;"""
SYNCS = ("u_request_sync", "u_fab_ready_sync")
LAST_PORT = "  input  logic        hs_error\n);"

PROOF = """
  // Added by checks/mutant_handshake_proof.py
  assign request_smp   = proof_request;
  assign fab_ready_smp = proof_fab_ready;

  logic proof_reset_seen = 1'b0;
  logic proof_dropped = 1'b0;
  always_ff @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      proof_reset_seen <= 1'b1;
    end
    proof_dropped <= rst_smp_n && smp_state == SMP_BUSY && !hs_done && (proof_dropped || !request_smp);
  end

  logic hs_req_mutant;
  assign hs_req_mutant = 1'b1 && request_smp && armed && fab_ready_smp;

  always_comb begin
    if (proof_dropped) begin
      request_stays_low : assume (!request_smp);
    end
    if (proof_reset_seen && rst_smp_n) begin
      acknowledge_unarmed : assert (smp_state != SMP_ACK || !armed);
      busy_armed_dropped  : assert (smp_state != SMP_BUSY || !armed || proof_dropped);
      request_equal       : assert (hs_req == hs_req_mutant);
    end
  end
"""

SBY = """[options]
mode prove
depth {depth}

[engines]
smtbmc yices

[script]
read_slang {sync} {module} --top nlc_cdc_handshake
prep -top nlc_cdc_handshake

[files]
{sync}
{module}
"""


def fail(message):
    print(f"FAIL mutant_handshake_proof: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl", help="folder of nlc_sync.sv and nlc_cdc_handshake.sv")
    parser.add_argument("--work", required=True, help="build folder, emptied first")
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--bad", action="store_true", help="plant the fault, which the proof must not pass")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    source = (rtl / "nlc_cdc_handshake.sv").read_text()
    if source.count(ASSIGN) != 1:
        fail("the assignment of hs_req is not the one that the mutant changes")
    if source.count(CLEAR) != 1:
        fail("the clearing of armed at the start of an access is not found once")

    # The smp side's synchronizer outputs become free inputs
    copy = source
    for name in SYNCS:
        instance = re.search(rf"\n  nlc_sync {name} \(.*?\n  \);\n", copy, re.S)
        if not instance:
            fail(f"no synchronizer {name} in nlc_cdc_handshake.sv")
        copy = copy[:instance.start()] + "\n" + copy[instance.end():]
    if copy.count(LAST_PORT) != 1:
        fail("the port list of nlc_cdc_handshake does not end with hs_error")
    copy = copy.replace(LAST_PORT, "  input  logic        hs_error,\n  input  logic        proof_request,\n"
                                   "  input  logic        proof_fab_ready\n);")
    if args.bad:
        copy = copy.replace(CLEAR, "          if (hs_req) begin")
    end = copy.rindex("endmodule")
    copy = copy[:end] + PROOF + copy[end:]

    work = pathlib.Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    shutil.copy(rtl / "nlc_sync.sv", work / "nlc_sync.sv")
    (work / "nlc_cdc_handshake_proof.sv").write_text(copy)
    (work / "proof.sby").write_text(SBY.format(depth=args.depth, sync="nlc_sync.sv",
                                               module="nlc_cdc_handshake_proof.sv"))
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
        print(f"mutant_handshake_proof bad: {verdict}; {'; '.join(failed)}")
        print("PASS mutant_handshake_proof planted fault: the proof fails the bad input, as it must")
        return
    if not passed:
        fail(f"the proof ended {verdict}, see {work / 'proof.log'}")
    print(f"PASS mutant_handshake_proof: k-induction at depth {args.depth} proves that hs_req with its idle "
          "compare stuck at 1 equals hs_req from the smp reset, while a request that falls during an access "
          "stays low until it ends")


if __name__ == "__main__":
    main()
