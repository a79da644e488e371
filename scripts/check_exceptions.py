#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import OrderedDict, defaultdict

REASON_WORDS = 3
ASYNCHRONOUS_ROLES = {"recovery", "removal"}
CHECKS = {"min": "hold", "max": "setup", "min_max": "setup and hold"}


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


class Unreadable(Exception):
    pass


class Mode:
    def __init__(self, name):
        self.name = name
        self.netlist = ""
        self.sources = {}               # clock: the port or pin it comes from
        self.cases = {}                 # port: constant
        self.exceptions = OrderedDict() # number: TimingException
        self.complete = False

    # Shift holds scan_en at 1, and capture leaves it free, so both time the chains.
    def shifting(self):
        return self.cases.get("test_mode") == "1" and self.cases.get("scan_en") != "0"


class TimingException:
    def __init__(self, mode, number, file, line, delay, text):
        self.mode = mode
        self.number = number
        self.file = file
        self.line = line
        self.delay = delay
        self.text = text
        self.endpoints = []


class Endpoint:
    FIELDS = ("name", "clocks", "kind", "cell", "pin", "scan", "latch", "roles", "chain")

    def __init__(self, words):
        for field, word in zip(self.FIELDS, words):
            setattr(self, field, word)
        self.clocks = [pair.split(">") for pair in self.clocks.split(",")]
        self.scan = self.scan == "1"
        self.latch = self.latch == "1"
        self.roles = set(self.roles.split(","))


def read_mode(name, path):
    mode = Mode(name)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "mode" and len(words) == 6:
            mode.netlist = words[5]
        elif kind == "clock" and len(words) == 4:
            mode.sources[words[1]] = words[3]
        elif kind == "case" and len(words) == 3:
            mode.cases[words[1]] = words[2]
        elif kind == "exception" and len(words) >= 6:
            mode.exceptions[words[1]] = TimingException(mode, words[1], words[2], int(words[3]), words[4],
                                                        " ".join(words[5:]))
        elif kind == "endpoint" and len(words) == 11 and words[1] in mode.exceptions:
            mode.exceptions[words[1]].endpoints.append(Endpoint(words[2:]))
        elif kind == "end" and len(words) == 3 and int(words[1]) == len(mode.exceptions):
            mode.complete = True
        else:
            raise Unreadable(f"{path}:{number} cannot be read: {line}")
    if not mode.complete:
        raise Unreadable(f"{path} stops before its end line, so the session did not finish")
    return mode


# REASONS
# The comment right above an exception, or above the unbroken run of the
# same command that it belongs to, with section labels in capitals left
# out. A -comment option or a comment at the end of the line counts too.
def written_reason(file, line, text):
    option = re.search(r"-comment\s+(\{[^}]*\}|\S+)", text)
    if option:
        return option.group(1).strip("{}")
    try:
        with open(file) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return ""
    if not 0 < line <= len(lines):
        return ""
    own = lines[line - 1]
    if ";#" in own:
        return own.split(";#", 1)[1].strip()
    command = own.split()[0] if own.split() else ""
    above = line - 2
    while above >= 0 and lines[above].split()[:1] == [command]:
        above -= 1
    comments = []
    while above >= 0 and lines[above].lstrip().startswith("#"):
        comments.insert(0, lines[above].lstrip().lstrip("#").strip())
        above -= 1
    sentences = [comment for comment in comments if comment and comment != comment.upper()]
    return " ".join(sentences)


# PROOFS
def endpoint_class(mode, first, second):
    if first == "-":
        return "unclocked start"
    if second == "-":
        return "untimed end"
    if mode.sources.get(first) == mode.sources.get(second):
        return "one source"
    return "asynchronous"


# An endpoint breaks the scan-chain proof if shift or the chains use it. The
# fault is named in the singular and the plural, with a detail.
def chain_fault(endpoint):
    if endpoint.kind == "port":
        if endpoint.chain != "-":
            return "scan output", "scan outputs", endpoint.name
        return None
    if endpoint.kind == "partition":
        if endpoint.chain != "-":
            return "scan input of a partition", "scan inputs of partitions", endpoint.pin
        return ("partition pin that this check cannot see behind",
                "partition pins that this check cannot see behind", endpoint.pin)
    if endpoint.scan:
        return f"{endpoint.pin} pin of a scan cell", f"{endpoint.pin} pins of scan cells", endpoint.cell
    if endpoint.latch and endpoint.chain != "-":
        return "lockup latch in a chain", "lockup latches in a chain", f"{endpoint.cell} to {endpoint.chain}"
    if endpoint.chain != "-":
        return "cell that drives a scan chain", "cells that drive a scan chain", f"{endpoint.cell} to {endpoint.chain}"
    return None


def judge(exception):
    mode = exception.mode
    misses = []
    proofs = []
    classes = defaultdict(list)
    for endpoint in exception.endpoints:
        for first, second in endpoint.clocks:
            classes[endpoint_class(mode, first, second)].append(endpoint)
    where = f"{exception.file}:{exception.line} ({mode.name})"

    if not exception.endpoints:
        misses.append(f"{where} matches no endpoint")

    same = list(OrderedDict.fromkeys(classes.get("one source", [])))
    if same and mode.shifting():
        faults = defaultdict(list)
        for endpoint in same:
            fault = chain_fault(endpoint)
            if fault:
                faults[fault[:2]].append((endpoint, fault[2]))
        for (singular, plural), found in faults.items():
            endpoint, detail = found[0]
            misses.append(f"{where} removes {CHECKS[exception.delay]} at {len(found)} "
                          f"{singular if len(found) == 1 else plural}, first {endpoint.name} ({detail})")
        clean = len(same) - sum(len(found) for found in faults.values())
        proofs.append(f"scan chains, {clean} of {len(same)} endpoints off every chain")
    elif same:
        pairs = sorted({f"{first}>{second}" for endpoint in same for first, second in endpoint.clocks})
        misses.append(f"{where} removes {CHECKS[exception.delay]} inside one clock source "
                      f"({', '.join(pairs[:3])}) and has no proof")

    crossing = classes.get("asynchronous", [])
    if crossing:
        pairs = sorted({f"{first}>{second}" for endpoint in crossing for first, second in endpoint.clocks
                        if endpoint_class(mode, first, second) == "asynchronous"})
        proofs.append(f"asynchronous clocks {', '.join(pairs)}, left to sign-off's crossing check")

    unclocked = list(OrderedDict.fromkeys(classes.get("unclocked start", [])))
    if unclocked:
        clears = [endpoint for endpoint in unclocked if endpoint.roles & ASYNCHRONOUS_ROLES]
        if len(clears) == len(unclocked):
            proofs.append(f"asynchronous clear or preset only, at {len(clears)} pins")
        else:
            proofs.append(f"unclocked port held by the test procedure, {len(unclocked) - len(clears)} of "
                          f"{len(unclocked)} endpoints not at an asynchronous clear (not checked)")

    untimed = classes.get("untimed end", [])
    if untimed:
        misses.append(f"{where} ends at {len(untimed)} endpoints without a clock, first {untimed[0].name}")
    return proofs, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", action="append", required=True, help="NAME=ENDPOINT_FILE")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        modes = [read_mode(*item.split("=", 1)) for item in arguments.mode]
    except (Unreadable, ValueError, TypeError) as error:
        print(f"FAIL timing exceptions ({arguments.stage}): {error}")
        return 1

    # One row a source line, with its count in every mode that reads it.
    rows = OrderedDict()
    for mode in modes:
        for exception in mode.exceptions.values():
            rows.setdefault((exception.file, exception.line), []).append(exception)

    report = []
    misses = []
    for (file, line), exceptions in rows.items():
        reason = written_reason(file, line, exceptions[0].text)
        report.append(f"{file}:{line}  {exceptions[0].text}")
        report.append(f"  reason: {reason or '(none)'}")
        if len(reason.split()) < REASON_WORDS:
            misses.append(f"{file}:{line} has no written reason")
        for exception in exceptions:
            proofs, found = judge(exception)
            report.append(f"  {exception.mode.name}: {count(len(exception.endpoints), 'endpoint')}, "
                          f"{CHECKS[exception.delay]}, proof: {'; '.join(proofs) or 'none'}")
            misses.extend(found)

    totals = []
    for mode in modes:
        names = {endpoint.name for exception in mode.exceptions.values() for endpoint in exception.endpoints}
        totals.append(f"{mode.name} {len(mode.exceptions)} exceptions, {len(names)} endpoints")
    report.append(f"{len(rows)} exception lines; " + "; ".join(totals))

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(report + [f"MISS: {miss}" for miss in misses]) + "\n")
    print("\n".join(report))
    for miss in misses:
        print(f"  MISS: {miss}")

    netlist = modes[0].netlist
    if misses:
        print(f"FAIL timing exceptions ({arguments.stage}, {netlist}): {len(misses)} missed, "
              f"endpoint lists in {arguments.out}, row for signoff/pending:")
        print(f"  timing_exceptions     {len(misses)} exceptions of the top without a reason, an endpoint "
              f"or a proof that holds, {arguments.stage} (make own-exceptions)")
        return 1
    print(f"PASS timing exceptions ({arguments.stage}, {netlist}): every exception has a reason, "
          f"an endpoint and a proof")
    return 0


if __name__ == "__main__":
    sys.exit(main())
