#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_x.py : runs the four-state reset bench and judges it
# ----------------------------------------------------------------------------
import argparse
import re
import subprocess
import sys

SUMMARY = re.compile(r"^reset_x_tb: (\d+) samples, (\d+) unknown$", re.M)
ERROR = re.compile(r"^(ERROR|Error|%Error|FATAL|Fatal).*$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        raise ValueError("no simulator command given after --")

    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
        output, status = run.stdout, run.returncode
    except subprocess.TimeoutExpired as expired:
        output, status = (expired.stdout or b"").decode(errors="replace"), f"timeout {args.timeout} s"
    with open(args.log, "w") as log:
        log.write(output)

    summaries = SUMMARY.findall(output)
    errors = ERROR.findall(output)
    for line in re.findall(r"^(?:ERROR|Error|%Error|FATAL|Fatal).*(?:\n\s+.*)?", output, re.M)[:12]:
        print(line)
    if len(summaries) != 1:
        print(f"FAIL reset_x {args.label}: the bench gave no summary (simulator status {status}), see {args.log}")
        return 1
    samples, unknowns = (int(value) for value in summaries[0])
    print(f"{args.label}: {samples} samples of control outputs, {unknowns} unknown, "
          f"{len(errors)} simulator errors, status {status}")
    if unknowns or samples == 0 or errors or status != 0:
        print(f"FAIL reset_x {args.label}: {unknowns} unknown samples, {len(errors)} errors, see {args.log}")
        return 1
    print(f"PASS reset_x {args.label}: no control output unknown from the minimum reset length on")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL reset_x: {type(error).__name__}: {error}")
        sys.exit(1)
