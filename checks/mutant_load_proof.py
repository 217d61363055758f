#!/usr/bin/env python3
"""Proof that the surviving load mutant of a1 leaves a1 as it is outside a LOAD.

The mutant sticks ``load_word == 2'd3`` at 1 in the load of ``a1_acc`` in
nlc_adapt, so that a1 takes bits 31:16 of every word of a LOAD, not only of
word 3. The calibration store gives the four words of a LOAD in order on
consecutive cycles, so word 3 comes last and both forms end with the same a1.
The proof shows this with the calibration store's own sequence: a copy of
nlc_adapt gets a shadow register ``a1_mutant`` written by the mutated
statement, and a harness drives it from a copy of nlc_cal_store through one
register stage, as in nlc_branch, with the macro's read data and every other
input free. By k-induction from the smp reset, ``a1_mutant`` equals
``a1_acc`` in every cycle in which no LOAD is in flight, from the store's
first load step to the branch's input register.

Two rules of the inputs are assumed: no STATE write reaches the branch while
a LOAD is in flight, since a STATE access that meets a LOAD or STORE waits
until it ends (Seremban-NLC Interface, section Shared resources and
ordering), and the smp reset lasts at least four cycles, since the interface
asks 80 ns. The branch's input registers have no reset, and a shorter reset
could leave a stale load word in them.
Inside a LOAD a1 reaches no port: the STATE read that would show it waits
like the write, and STORE, the converter and a pass do not run during a LOAD.

With --bad, the copy of the store gives word 3 of a LOAD before word 2, and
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

A1_BLOCK = re.compile(r"  // a1\n  always_ff @\(posedge clk\) begin\n.*?\n  end\n", re.S)
A1_LOAD = "      if (load_word == 2'd3) begin\n        a1_acc <= {load_data[31:16], {FRACTION_W{1'b0}}};"
SPACING = "sample_spacing : assert property"
ADAPT_LAST_PORT = "  output logic [127:0]       store_data\n);"
STORE_LAST_PORT = "  output logic [127:0] read_data\n);"
RAM = re.compile(r"\n  nlc_sram_256x128 u_ram \(.*?\n  \);\n", re.S)
LOAD_WORD = "  assign ram_word   = state == CAL_STORE ? step[1:0] - 2'(STORE_LEAD) : step[1:0];"
BAD_LOAD_WORD = ("  assign ram_word   = state == CAL_STORE ? step[1:0] - 2'(STORE_LEAD) :\n"
                 "                      step[1] ? step[1:0] ^ 2'd1 : step[1:0];")

ADAPT_PROOF = """
  // Added by checks/mutant_load_proof.py
  logic proof_reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) proof_reset_seen <= 1'b1;
  always_comb begin
    if (proof_reset_seen && proof_idle) begin
      a1_outside_load : assert (a1_mutant == a1_acc);
    end
  end
"""

HARNESS = """
// Added by checks/mutant_load_proof.py
module load_proof
  import nlc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         load_start,
  input  logic         store_start,
  input  logic [5:0]   set_index,
  input  logic         host_read,
  input  logic [7:0]   host_read_address,
  input  logic [127:0] ram_data,
  input  logic [4:0]   weight_shift,
  input  logic [4:0]   a0_shift,
  input  logic [15:0]  bp_step,
  input  logic [22:0]  bp_gap,
  input  logic [13:0]  bp_low,
  input  logic [13:0]  bp_high,
  input  logic         a0_enable,
  input  logic         pass_start,
  input  logic         sample_valid,
  input  logic [11:0]  sample_x,
  input  logic [11:0]  sample_e,
  input  logic         cancel,
  input  logic         convert_start,
  input  logic [4:0]   state_read_index,
  input  logic         state_write,
  input  logic [4:0]   state_write_index,
  input  logic [15:0]  state_write_data
);

  logic         busy;
  logic         load_write;
  logic [1:0]   load_word;
  logic [1:0]   store_word;
  logic [127:0] store_data;
  logic         host_read_valid;
  logic [127:0] read_data;
  logic         store_in_flight;

  nlc_cal_store u_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .load_start        (load_start),
    .store_start       (store_start),
    .set_index         (set_index),
    .busy              (busy),
    .load_write        (load_write),
    .load_word         (load_word),
    .store_word        (store_word),
    .store_data        (store_data),
    .host_read         (host_read),
    .host_read_address (host_read_address),
    .host_read_valid   (host_read_valid),
    .read_data         (read_data),
    .proof_ram_data    (ram_data),
    .proof_in_flight   (store_in_flight)
  );

  // Input register stage of nlc_branch
  logic         load_write_q;
  logic [1:0]   load_word_q;
  logic [127:0] load_data_q;
  logic [1:0]   store_word_q;

  always_ff @(posedge clk) begin
    load_write_q <= load_write;
    load_word_q  <= load_word;
    load_data_q  <= read_data;
    store_word_q <= store_word;
  end

  logic in_flight;
  assign in_flight = store_in_flight || load_write_q;

  always_comb begin
    if (in_flight) begin
      no_state_write : assume (!state_write);
    end
  end

  // The smp reset lasts 80 ns or more, far longer than the four cycles
  // that clear the store's pipeline and the branch's input register
  logic [2:0] reset_cycles = 3'd0;
  always_ff @(posedge clk) begin
    reset_cycles <= rst_n ? 3'd0 : reset_cycles == 3'd7 ? 3'd7 : reset_cycles + 3'd1;
  end
  always_comb begin
    if (reset_cycles != 3'd0 && reset_cycles < 3'd4) begin
      long_reset : assume (!rst_n);
    end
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
    .a0_enable         (a0_enable),
    .pass_start        (pass_start),
    .sample_valid      (sample_valid),
    .sample_x          (sample_x),
    .sample_e          (sample_e),
    .cancel            (cancel),
    .pass_busy         (),
    .convert_start     (convert_start),
    .convert_busy      (),
    .conv_saturated    (),
    .conv_start        (),
    .conv_write        (),
    .conv_set          (),
    .state_read_index  (state_read_index),
    .state_read_value  (),
    .state_write       (state_write),
    .state_write_index (state_write_index),
    .state_write_data  (state_write_data),
    .load_write        (load_write_q),
    .load_word         (load_word_q),
    .load_data         (load_data_q),
    .store_word        (store_word_q),
    .store_data        (store_data),
    .proof_idle        (!in_flight)
  );

endmodule
"""

SBY = """[options]
mode prove
depth {depth}

[engines]
smtbmc yices

[script]
read_slang nlc_pkg.sv nlc_cal_store_proof.sv nlc_adapt_proof.sv load_proof.sv --top load_proof
prep -top load_proof

[files]
nlc_pkg.sv
nlc_cal_store_proof.sv
nlc_adapt_proof.sv
load_proof.sv
"""


def fail(message):
    print(f"FAIL mutant_load_proof: {message}")
    sys.exit(1)


def once(text, pattern, name):
    found = pattern.findall(text) if isinstance(pattern, re.Pattern) else [pattern] * text.count(pattern)
    if len(found) != 1:
        fail(f"{name} is not found once")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl", help="folder of nlc_pkg.sv, nlc_adapt.sv and nlc_cal_store.sv")
    parser.add_argument("--work", required=True, help="build folder, emptied first")
    parser.add_argument("--depth", type=int, default=16)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    parser.add_argument("--bad", action="store_true", help="plant the fault, which the proof must not pass")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    adapt = (rtl / "nlc_adapt.sv").read_text()
    store = (rtl / "nlc_cal_store.sv").read_text()
    for text, pattern, name in ((adapt, A1_BLOCK, "the a1 register of nlc_adapt.sv"),
                                (adapt, A1_LOAD, "the load of a1 from word 3"),
                                (adapt, SPACING, "the sample spacing assertion"),
                                (adapt, ADAPT_LAST_PORT, "the last port of nlc_adapt"),
                                (store, STORE_LAST_PORT, "the last port of nlc_cal_store"),
                                (store, RAM, "the macro wrapper of nlc_cal_store"),
                                (store, LOAD_WORD, "the word order of nlc_cal_store")):
        once(text, pattern, name)

    # nlc_adapt with the mutant's a1 beside its own
    block = A1_BLOCK.search(adapt).group(0)
    shadow = block.replace("// a1", "// a1 of the mutant").replace("a1_acc <=", "a1_mutant <=")
    shadow = shadow.replace("add_clamped(a1_acc,", "add_clamped(a1_mutant,")
    shadow = shadow.replace("if (load_word == 2'd3) begin", "if (1'b1) begin")
    if "a1_acc" in shadow or shadow.count("a1_mutant <=") != 4:
        fail("the a1 register is not in the form that the shadow copy expects")
    adapt_copy = adapt.replace(block, block + "\n  logic signed [ACC_W-1:0]  a1_mutant;\n\n" + shadow)
    adapt_copy = adapt_copy.replace(SPACING, "sample_spacing : assume property")
    adapt_copy = adapt_copy.replace(ADAPT_LAST_PORT, "  output logic [127:0]       store_data,\n"
                                                     "  input  logic               proof_idle\n);")
    end = adapt_copy.rindex("endmodule")
    adapt_copy = adapt_copy[:end] + ADAPT_PROOF + adapt_copy[end:]

    # nlc_cal_store with the macro's read data free
    store_copy = RAM.sub("\n  assign ram_read_data = proof_ram_data;\n", store)
    store_copy = store_copy.replace(STORE_LAST_PORT, "  output logic [127:0] read_data,\n"
                                                     "  input  logic [127:0] proof_ram_data,\n"
                                                     "  output logic         proof_in_flight\n);")
    end = store_copy.rindex("endmodule")
    store_copy = (store_copy[:end] + "\n  // Added by checks/mutant_load_proof.py\n"
                  "  assign proof_in_flight = state == CAL_LOAD | ram_load | read_pending_load | read_return_load;\n\n"
                  + store_copy[end:])
    if args.bad:
        store_copy = store_copy.replace(LOAD_WORD, BAD_LOAD_WORD)

    work = pathlib.Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    shutil.copy(rtl / "nlc_pkg.sv", work / "nlc_pkg.sv")
    (work / "nlc_adapt_proof.sv").write_text(adapt_copy)
    (work / "nlc_cal_store_proof.sv").write_text(store_copy)
    (work / "load_proof.sv").write_text(HARNESS)
    (work / "proof.sby").write_text(SBY.format(depth=args.depth))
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
        print(f"mutant_load_proof bad: {verdict}; {'; '.join(failed)}")
        print("PASS mutant_load_proof planted fault: the proof fails the bad input, as it must")
        return
    if not passed:
        fail(f"the proof ended {verdict}, see {work / 'proof.log'}")
    print(f"PASS mutant_load_proof: k-induction at depth {args.depth} proves that a1 loaded from every word "
          "of a LOAD equals a1 loaded from word 3 whenever no LOAD is in flight")


if __name__ == "__main__":
    main()
