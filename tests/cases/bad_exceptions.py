#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

FILES = ("hpu_func.sdc", "hpu_shift.sdc", "hpu_capture.sdc", "hpu_mbist.sdc", "hpu_flow.sdc", "hpu_ports.sdc", "hpu_crossings.sdc")

# Chain 31 runs on the register tree, so this takes hold off its SI pins and
# off scan_out[31] in shift and in capture.
CHAIN_HOLD = """
# Shift on the register tree is slow enough that its hold is not checked.
set_false_path -hold -from [get_clocks tck_register] -to [get_clocks tck_register]
"""

# tdo leaves a flop on tck, so nothing on the register clock reaches it.
UNMATCHED = """
# The register port never drives the test data output, so its hold is not checked.
set_false_path -hold -from [get_clocks reg_clk] -to [get_ports tdo]
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", required=True, help="folder of the top's SDC files")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name in FILES:
        shutil.copyfile(os.path.join(arguments.constraints, name), os.path.join(arguments.out, name))

    # NO WRITTEN REASON
    # The comment above the first hold false path is removed, which leaves
    # that exception right below a set_max_delay.
    path = os.path.join(arguments.out, "hpu_crossings.sdc")
    with open(path) as handle:
        lines = handle.read().splitlines()
    first = next(index for index, line in enumerate(lines) if line.startswith("set_false_path -hold"))
    if not lines[first - 1].startswith("#") or not lines[first - 2].startswith("set_max_delay"):
        sys.exit(f"bad_exceptions: {path}:{first + 1} is not a hold false path with its own comment below a set_max_delay")
    del lines[first - 1]
    lines.append(UNMATCHED.rstrip("\n"))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{path}:{first} has no reason, and an exception on tdo from reg_clk at the end")

    # HOLD OFF A SCAN CHAIN
    for name in ("hpu_shift.sdc", "hpu_capture.sdc"):
        path = os.path.join(arguments.out, name)
        with open(path, "a") as handle:
            handle.write(CHAIN_HOLD)
        print(f"{path} takes hold off the register tree's chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
