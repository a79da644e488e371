#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--check", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
parser.add_argument("--verdict", required=True, help="word that starts the testbench's verdict line")
arguments = parser.parse_args()

try:
    with open(arguments.log, errors="replace") as handle:
        lines = handle.read().splitlines()
except OSError as error:
    print(f"FAIL {arguments.check}: no log ({error.strerror})")
    sys.exit(1)

# The testbench's last verdict decides, and only with a clean exit; a log
# without one is a crash or a time-out.
verdicts = [line for line in lines if re.match(rf"{re.escape(arguments.verdict)} (PASS|FAIL)", line)]
details = [line for line in lines if re.match(r"(chain \d+:|\S+ (unknown in|known in every))", line)]
for line in details:
    if "intact" not in line and "known in every" not in line:
        print(f"  {line}")
if not verdicts:
    print(f"FAIL {arguments.check}: no verdict in {arguments.log} (exit status {arguments.status}); last lines:")
    for line in lines[-8:]:
        print(f"  {line}")
    sys.exit(1)
verdict = verdicts[-1]
if verdict.startswith(f"{arguments.verdict} PASS") and arguments.status == 0:
    print(f"PASS {arguments.check}: {verdict.split(': ', 1)[-1]}")
    sys.exit(0)
print(f"FAIL {arguments.check}: {verdict.split(': ', 1)[-1]} (exit status {arguments.status}, log {arguments.log})")
sys.exit(1)
