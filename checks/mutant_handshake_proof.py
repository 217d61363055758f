#!/usr/bin/env python3
"""Proofs about the register handshake: the surviving mutant and the reply to each request.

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
cycles, and once the fab side sees ``armed`` set, while the longest access
(a STATE access or ABORT that waits for a LOAD, STORE or conversion) lasts a
few tens of cycles. In test mode the tester can pause the smp clock and break
the rule; the mutant then passes the next request one smp cycle earlier, at
the end of the access that was cut off, and the register block takes it then
instead of one cycle later.

The reply proof takes the whole module with both clocks free, beside a model
of the AHB-Lite side that numbers its transfers and a model of the register
block that answers each access with the number of the request that it took.
It asserts that every OKAY response carries the number of its own transfer,
from a start with both resets low. It runs twice. In test mode the two
clocks never rise in the same step, and the resets may fall and rise at any
edge. In functional mode the clocks rise in any order, a synchronizer may
take a changed input one edge late, and each reset lasts eight rounds in
which both clocks rise, where 80 ns hold at least 15 at the clock rates that
the block and its testbench use.

With --bad, the copy for the mutant proof no longer clears ``armed`` when an
access starts, and the copy for the reply proof feeds the fab side's
synchronizer of ``armed`` with the inverted acknowledge, so that a new request
waits only for the acknowledge to fall. Both proofs must then fail, the reply
proof in test mode. That fault needs a fab reset shorter than the
synchronizers' delay, so the functional-mode reply proof is not run on it.
The check fails unless each proof reports PASS (the good copies) or a failed
assertion (the bad copies); a missing tool, an error or a time-out is a
failure.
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
ARMED_SYNC = "    .d     (armed),\n    .q     (armed_fab)"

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

# ----------------------------------------------------------------------------
# Reply proof
# ----------------------------------------------------------------------------
# Synchronizer whose first stage may take a changed input one edge late
LATE_SYNC = """module nlc_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] last_d;
  logic             late;

  always_ff @(posedge clk) begin
    last_d <= d;
    if (!(late && d != last_d)) begin
      first_stage <= d;
    end
    second_stage <= first_stage;
  end

  assign q = second_stage;
endmodule
"""

REPLY_TOP = """module reply_proof (
  input clk_fab,
  input clk_smp,
  input rst_fab_n,
  input rst_smp_n,
  input issue,
  input finish
);
  wire        fab_req;
  wire [15:0] fab_addr;
  wire        fab_done;
  wire [31:0] fab_rdata;
  wire        fab_error;
  wire        fab_busy;
  wire        smp_in_reset;
  wire        hs_req;
  wire        hs_write;
  wire [15:0] hs_addr;
  wire [31:0] hs_wdata;
  reg         hs_done;
  reg  [31:0] hs_rdata;

  nlc_cdc_handshake u_cdc (
    .clk_fab      (clk_fab),
    .rst_fab_n    (rst_fab_n),
    .fab_req      (fab_req),
    .fab_write    (1'b0),
    .fab_addr     (fab_addr),
    .fab_wdata    (32'd0),
    .fab_done     (fab_done),
    .fab_rdata    (fab_rdata),
    .fab_error    (fab_error),
    .fab_busy     (fab_busy),
    .smp_in_reset (smp_in_reset),
    .clk_smp      (clk_smp),
    .rst_smp_n    (rst_smp_n),
    .hs_req       (hs_req),
    .hs_write     (hs_write),
    .hs_addr      (hs_addr),
    .hs_wdata     (hs_wdata),
    .hs_done      (hs_done),
    .hs_rdata     (hs_rdata),
    .hs_error     (1'b0)
  );

  // AHB-Lite side: one transfer at a time, numbered, with a one-cycle request
  reg [1:0] bus;
  reg [1:0] number;

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      bus <= 2'd0;
    end else begin
      case (bus)
        2'd0: if (issue) begin
          bus    <= 2'd1;
          number <= number + 2'd1;
        end
        2'd1: bus <= 2'd2;
        2'd2: if (fab_done) bus <= 2'd0;
        default: bus <= 2'd0;
      endcase
    end
  end

  assign fab_req  = bus == 2'd1;
  assign fab_addr = {14'd0, number};

  // Register block: takes a request while idle, answers with its number
  reg       regs_busy;
  reg [1:0] regs_number;

  always @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      regs_busy <= 1'b0;
      hs_done   <= 1'b0;
    end else begin
      hs_done <= 1'b0;
      if (!regs_busy) begin
        if (hs_req) begin
          regs_busy   <= 1'b1;
          regs_number <= hs_addr[1:0];
        end
      end else if (finish) begin
        regs_busy <= 1'b0;
        hs_done   <= 1'b1;
        hs_rdata  <= {30'd0, regs_number};
      end
    end
  end

  // Clock edges
  reg fab_past = 1'b0;
  reg smp_past = 1'b0;

  always @($global_clock) begin
    fab_past <= clk_fab;
    smp_past <= clk_smp;
  end

  wire fab_rise = clk_fab && !fab_past;
  wire smp_rise = clk_smp && !smp_past;

  // Start with both resets low from a fab edge over three smp edges, then
  // over three more fab edges, so that every synchronizer holds reset state
  reg  [1:0] fab_first = 2'd0;
  reg  [1:0] smp_middle = 2'd0;
  reg  [1:0] fab_last = 2'd0;
  wire       both_low = !rst_fab_n && !rst_smp_n;
  wire       started = fab_last == 2'd3;

  always @(posedge clk_fab) begin
    if (!started) begin
      fab_first <= both_low ? 2'd1 : 2'd0;
      fab_last  <= both_low && smp_middle == 2'd3 ? fab_last + 2'd1 : 2'd0;
    end
  end

  always @(posedge clk_smp) begin
    if (!started) begin
      smp_middle <= both_low && fab_first != 2'd0 ? (smp_middle == 2'd3 ? 2'd3 : smp_middle + 2'd1) : 2'd0;
    end
  end

`ifdef TEST_MODE
  // clk_shift stops while the capture pulses run
  always @* assume (!(fab_rise && smp_rise));
`else
  // Each reset lasts RESET_ROUNDS rounds, a round ending once both clocks
  // have risen since the previous one
  localparam RESET_ROUNDS = 4'd8;

  reg  [3:0] fab_rounds = 4'd0;
  reg  [3:0] smp_rounds = 4'd0;
  reg        fab_round_fab = 1'b0;
  reg        fab_round_smp = 1'b0;
  reg        smp_round_fab = 1'b0;
  reg        smp_round_smp = 1'b0;
  reg        fab_reset_past = 1'b1;
  reg        smp_reset_past = 1'b1;
  wire       fab_round_done = (fab_round_fab || fab_rise) && (fab_round_smp || smp_rise);
  wire       smp_round_done = (smp_round_fab || fab_rise) && (smp_round_smp || smp_rise);

  always @($global_clock) begin
    fab_reset_past <= rst_fab_n;
    smp_reset_past <= rst_smp_n;
    if (rst_fab_n) begin
      fab_rounds    <= 4'd0;
      fab_round_fab <= 1'b0;
      fab_round_smp <= 1'b0;
    end else if (fab_round_done) begin
      fab_rounds    <= fab_rounds == RESET_ROUNDS ? fab_rounds : fab_rounds + 4'd1;
      fab_round_fab <= 1'b0;
      fab_round_smp <= 1'b0;
    end else begin
      fab_round_fab <= fab_round_fab || fab_rise;
      fab_round_smp <= fab_round_smp || smp_rise;
    end
    if (rst_smp_n) begin
      smp_rounds    <= 4'd0;
      smp_round_fab <= 1'b0;
      smp_round_smp <= 1'b0;
    end else if (smp_round_done) begin
      smp_rounds    <= smp_rounds == RESET_ROUNDS ? smp_rounds : smp_rounds + 4'd1;
      smp_round_fab <= 1'b0;
      smp_round_smp <= 1'b0;
    end else begin
      smp_round_fab <= smp_round_fab || fab_rise;
      smp_round_smp <= smp_round_smp || smp_rise;
    end
  end

  always @* begin
    if (!fab_reset_past && fab_rounds != RESET_ROUNDS)
      assume (!rst_fab_n);
    if (!smp_reset_past && smp_rounds != RESET_ROUNDS)
      assume (!rst_smp_n);
  end
`endif

  always @* begin
    if (started && bus == 2'd2 && fab_done && !fab_error)
      own_reply : assert (fab_rdata[1:0] == number);
  end
endmodule
"""

REPLY_SBY = """[tasks]
test
func

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
test: read_slang nlc_sync.sv nlc_cdc_handshake.sv --top nlc_cdc_handshake
func: read_slang nlc_sync_late.sv nlc_cdc_handshake.sv --top nlc_cdc_handshake
test: read_verilog -sv -formal -DTEST_MODE reply_proof.v
func: read_verilog -sv -formal reply_proof.v
prep -top reply_proof
setundef -undriven -anyseq
flatten

[files]
nlc_sync.sv
nlc_sync_late.sv
nlc_cdc_handshake.sv
reply_proof.v
"""


def fail(message):
    print(f"FAIL mutant_handshake_proof: {message}")
    sys.exit(1)


# Runs sby in work and gives its verdict line and the failed assertions
def run_sby(work, arguments, timeout):
    if shutil.which("sby") is None:
        fail("sby is not installed")
    try:
        run = subprocess.run(["sby", "-f"] + arguments, cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"no result within {timeout} s in {work}")
    (work / "proof.log").write_text(run.stdout + run.stderr)
    return run.stdout


def verdicts(output, task):
    done = [line for line in output.splitlines() if "DONE" in line and (task is None or f"_{task}]" in line)]
    if not done:
        return None, []
    failed = [line.split("summary:")[-1].strip() for line in output.splitlines()
              if "failed assertion" in line and (task is None or f"_{task}]" in line)]
    return done[-1].split("]")[-1].strip(), failed


def mutant_proof(args, rtl, source, work):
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

    work.mkdir(parents=True)
    shutil.copy(rtl / "nlc_sync.sv", work / "nlc_sync.sv")
    (work / "nlc_cdc_handshake_proof.sv").write_text(copy)
    (work / "proof.sby").write_text(SBY.format(depth=args.depth, sync="nlc_sync.sv",
                                               module="nlc_cdc_handshake_proof.sv"))
    verdict, failed = verdicts(run_sby(work, ["proof.sby"], args.timeout), None)
    if verdict is None:
        fail(f"the proof did not finish, see {work / 'proof.log'}")
    passed = "DONE (PASS" in verdict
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


def reply_proof(args, rtl, source, work):
    if source.count(ARMED_SYNC) != 1:
        fail("the synchronizer of armed on the fab side is not found once")
    copy = source.replace(ARMED_SYNC, "    .d     (!ack_q),\n    .q     (armed_fab)") if args.bad else source
    tasks = ["test"] if args.bad else ["test", "func"]

    work.mkdir(parents=True)
    shutil.copy(rtl / "nlc_sync.sv", work / "nlc_sync.sv")
    (work / "nlc_sync_late.sv").write_text(LATE_SYNC)
    (work / "nlc_cdc_handshake.sv").write_text(copy)
    (work / "reply_proof.v").write_text(REPLY_TOP)
    (work / "reply.sby").write_text(REPLY_SBY)
    output = run_sby(work, ["reply.sby"] + tasks, args.timeout)
    names = {"test": "test mode", "func": "functional mode"}
    for task in tasks:
        verdict, failed = verdicts(output, task)
        if verdict is None:
            fail(f"the reply proof in {names[task]} did not finish, see {work / 'proof.log'}")
        passed = "DONE (PASS" in verdict
        if args.bad:
            if passed:
                fail(f"the reply proof in {names[task]} passed on the copy with the planted fault")
            if not failed:
                fail(f"the reply proof in {names[task]} on the planted fault ended {verdict} without a failed "
                     "assertion")
            print(f"mutant_handshake_proof reply bad, {names[task]}: {verdict}; {'; '.join(failed)}")
            print("PASS mutant_handshake_proof reply planted fault: the proof fails the bad input, as it must")
            continue
        if not passed:
            fail(f"the reply proof in {names[task]} ended {verdict}, see {work / 'proof.log'}")
        print(f"PASS mutant_handshake_proof reply, {names[task]}: abc pdr proves that every OKAY response "
              "carries the data of its own transfer")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl", help="folder of nlc_sync.sv and nlc_cdc_handshake.sv")
    parser.add_argument("--work", required=True, help="build folder, emptied first")
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    parser.add_argument("--bad", action="store_true", help="plant the faults, which the proofs must not pass")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    source = (rtl / "nlc_cdc_handshake.sv").read_text()
    work = pathlib.Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    mutant_proof(args, rtl, source, work / "mutant")
    reply_proof(args, rtl, source, work / "reply")


if __name__ == "__main__":
    main()
