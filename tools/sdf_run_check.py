#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="simulator log of a run with -sdf and -tchk_report")
parser.add_argument("--report", required=True, help="the run's timing-check report")
parser.add_argument("--from-ns", required=True, help="violations before this time are not judged")
parser.add_argument("--exempt", default="", help="regular expression of instances whose violations are listed only")
parser.add_argument("--name", required=True)
arguments = parser.parse_args()


def give_up(message):
    print(f"FAIL {arguments.name}: {message}")
    sys.exit(1)


try:
    start_ps = float(arguments.from_ns) * 1000.0
except ValueError:
    give_up(f"no start time ('{arguments.from_ns}')")
try:
    with open(arguments.log, errors="replace") as handle:
        log = handle.read()
except OSError as error:
    give_up(f"no log ({error.strerror})")

# ANNOTATION
annotation = re.search(
    r"^\[sdf\] .*?: cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); "
    r"IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); "
    r"TIMINGCHECK (\d+) \((\d+) applied\);.*?parse errors (\d+);", log, re.M)
if not annotation:
    give_up(f"no SDF annotation summary in {arguments.log}")
(cells_matched, cells, not_found, mismatched, paths, paths_applied, wires, wires_applied, unresolved,
 checks, checks_applied, parse_errors) = (int(value) for value in annotation.groups())
problems = []
if cells == 0 or cells_matched != cells or not_found or mismatched:
    problems.append(f"{cells_matched} of {cells} cells matched, {mismatched} of another type")
if paths == 0 or paths_applied != paths:
    problems.append(f"{paths_applied} of {paths} cell paths applied")
if unresolved:
    problems.append(f"{unresolved} wire delays unresolved")
if checks_applied != checks:
    problems.append(f"{checks_applied} of {checks} timing checks applied")
if parse_errors:
    problems.append(f"{parse_errors} parse errors")
print(f"  annotation: {cells_matched}/{cells} cells, {paths_applied} paths, {wires_applied} wires, "
      f"{checks_applied} timing checks")

# TIMING CHECKS
unit = re.search(r"^\[tchk\] timing checks \(report-only, unit (\d+)(ps|fs)\): (\d+) violation", log, re.M)
if not unit:
    give_up(f"no timing-check summary in {arguments.log}")
scale = int(unit.group(1)) * (1.0 if unit.group(2) == "ps" else 0.001)
try:
    with open(arguments.report, errors="replace") as handle:
        rows = handle.read().splitlines()
except OSError as error:
    give_up(f"no timing-check report ({error.strerror})")
if not rows or rows[0].split("\t")[:4] != ["t", "instance", "cell", "check"]:
    give_up(f"the timing-check report {arguments.report} has no header")
early = late = exempt = 0
late_rows = []
for row in rows[1:]:
    fields = row.split("\t")
    if len(fields) < 8 or not re.fullmatch(r"-?\d+", fields[0]):
        give_up(f"unread line in {arguments.report}: {row[:120]}")
    if int(fields[0]) * scale < start_ps:
        early += 1
    elif arguments.exempt and re.search(arguments.exempt, fields[1]):
        exempt += 1
        print(f"  exempt: {fields[3]} at {int(fields[0]) * scale / 1000.0:.3f} ns on {fields[1]}")
    else:
        late += 1
        late_rows.append(fields)
if early + exempt + late != int(unit.group(3)):
    give_up(f"the report holds {early + exempt + late} violations, the log counts {unit.group(3)}")
for fields in late_rows[:10]:
    print(f"  {fields[3]} at {int(fields[0]) * scale / 1000.0:.3f} ns on {fields[1]} ({fields[2]}), "
          f"short by {fields[7]}")
print(f"  timing checks: {early} violations before {start_ps / 1000.0:.3f} ns, {exempt} exempt, {late} after")
if late:
    problems.append(f"{late} timing-check violations after {start_ps / 1000.0:.3f} ns")

if problems:
    give_up("; ".join(problems))
print(f"PASS {arguments.name}: delays annotated, no timing-check violation after {start_ps / 1000.0:.3f} ns")
