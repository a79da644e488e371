#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

TIME_LIMIT = 300


def configure(source, settings):
    text = open(source).read()
    for setting in settings:
        name, value = setting.split("=", 1)
        text, count = re.subn(rf"^(  {name}: )[^;]+;", rf"\g<1>{value};", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"{source}: no constant {name}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--uncovered", action="append", default=[],
                        help="cover that this configuration cannot reach")
    parser.add_argument("--expect-error", help="an error this configuration must find, with this text")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    stem = os.path.join(arguments.work, arguments.name)
    with open(stem + ".m", "w") as handle:
        handle.write(configure(arguments.model, arguments.set))

    # two checker threads, to stay within the machine share
    subprocess.run(["rumur", "--threads", "2", "--output", stem + ".c", stem + ".m"], check=True)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", "-o", stem, stem + ".c", "-lpthread"],
                   check=True)

    start = time.time()
    try:
        run = subprocess.run([stem], capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        print(f"{arguments.name}: FAIL, ran past {TIME_LIMIT} s")
        return 1
    elapsed = time.time() - start
    output = run.stdout + run.stderr
    with open(stem + ".log", "w") as handle:
        handle.write(output)

    states = re.search(r"(\d+) states, (\d+) rules fired", output)
    errors = re.search(r"(\d+) error\(s\) found", output)
    clean = "No error found." in output
    missed = re.findall(r'cover "([^"]+)" not hit', output)
    unexpected = [cover for cover in missed if cover not in arguments.uncovered]
    stale = [cover for cover in arguments.uncovered if cover not in missed]
    error_count = int(errors.group(1)) if errors else 0
    found = error_count - len(missed)
    summary = f"{states.group(1)} states, {elapsed:.0f} s" if states else f"{elapsed:.0f} s"

    for line in output.splitlines():
        if line.strip().startswith("cover "):
            print(f"  {line.strip()}")

    if arguments.expect_error is not None:
        lines = output.splitlines()
        reason = ""
        for index, line in enumerate(lines):
            if "error trace for the error" in line:
                reason = next((text.strip() for text in lines[index + 1:] if text.strip()), "")
                break
        if found > 0 and arguments.expect_error in output:
            print(f"{arguments.name}: PASS, found the expected error: {reason} ({summary})")
            return 0
        print(f"{arguments.name}: FAIL, expected error \"{arguments.expect_error}\" not found ({summary})")
        return 1

    if not states or (not clean and not errors):
        print(f"{arguments.name}: FAIL, checker output not understood (see {stem}.log)")
        return 1
    if found > 0:
        print(f"{arguments.name}: FAIL, {found} error(s) (see {stem}.log)")
        return 1
    if unexpected or stale:
        print(f"{arguments.name}: FAIL, covers missed {unexpected}, listed but hit {stale}")
        return 1
    print(f"{arguments.name}: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
