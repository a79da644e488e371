#!/usr/bin/env python3
import argparse
import sys

# TARGETS
SETUP_SLACK_PS = 0.0
HOLD_SLACK_PS = 0.0
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 4.0         # points either way
CHANNEL_UM = 12.0
SLVT_PCT = 32.0
SKEW_PS = 100.0
INSERTION_PS = 600.0
PARTITIONS = 4


class Missing(Exception):
    pass


def read_figures(path):
    figures = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 2:
                    raise Missing(f"{path}:{number} cannot be read: {line.strip()}")
                figures[words[0]] = words[1]
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")
    return figures


def number(figures, name, path):
    if name not in figures:
        raise Missing(f"{path} has no {name}")
    try:
        return float(figures[name])
    except ValueError:
        raise Missing(f"{path}: {name} is not a number ({figures[name]})")


class Verdict:
    def __init__(self, check, stage):
        self.check = check
        self.stage = stage
        self.misses = []

    def item(self, passed, text, pending_key=None, pending_text=None):
        print(f"  {'pass' if passed else 'MISS'}: {text}")
        if not passed:
            self.misses.append((pending_key, pending_text or text))

    def finish(self):
        if self.misses:
            print(f"FAIL {self.check} ({self.stage}): {len(self.misses)} missed, rows for signoff/pending:")
            for key, text in self.misses:
                print(f"  {key:22s}{text}, {self.stage}")
            return 1
        print(f"PASS {self.check} ({self.stage})")
        return 0


def timing(arguments):
    slow = read_figures(arguments.slow)
    fast = read_figures(arguments.fast)
    verdict = Verdict("flat timing", arguments.stage)
    for figures, path in ((slow, arguments.slow), (fast, arguments.fast)):
        unannotated = number(figures, "unannotated_drivers", path)
        verdict.item(unannotated == 0, f"{unannotated:.0f} loaded drivers without parasitics ({path})",
                     "flat_parasitics", f"{unannotated:.0f} loaded drivers without parasitics")
    faults = number(slow, "extraction_faults", arguments.slow)
    if faults:
        print(f"  note: the extraction kept {faults:.0f} layout faults (shorts or opens), so some wires are approximate")
    clocks = "propagated clocks" if number(slow, "clock_trees", arguments.slow) else "ideal clocks"
    setup = number(slow, "setup_wns_ps", arguments.slow)
    setup_total = number(slow, "setup_tns_ps", arguments.slow)
    hold = number(fast, "hold_wns_ps", arguments.fast)
    hold_total = number(fast, "hold_tns_ps", arguments.fast)
    verdict.item(setup >= SETUP_SLACK_PS, f"setup at the slow corner: WNS {setup:.1f} ps, TNS {setup_total:.1f} ps, {clocks}",
                 "flat_setup", f"{setup:.1f} ps (TNS {setup_total:.1f} ps) at the slow corner, {clocks}")
    verdict.item(hold >= HOLD_SLACK_PS, f"hold at the fast corner: WNS {hold:.1f} ps, TNS {hold_total:.1f} ps, {clocks}",
                 "flat_hold", f"{hold:.1f} ps (TNS {hold_total:.1f} ps) at the fast corner, {clocks}")
    return verdict.finish()


def clock(arguments):
    verdict = Verdict("core clock tree", arguments.stage)
    slow = read_figures(arguments.slow)
    fast = read_figures(arguments.fast)
    if not (number(slow, "clock_trees", arguments.slow) and number(fast, "clock_trees", arguments.fast)):
        verdict.item(False, "skew and insertion cannot be judged until both levels have a clock tree",
                     "core_clock_tree", "skew and insertion not judged, a level has no clock tree yet")
        return verdict.finish()
    for figures, path in ((slow, arguments.slow), (fast, arguments.fast)):
        corner = figures.get("corner", path)
        registers = number(figures, "clock_registers", path)
        skew = number(figures, "clock_skew_ps", path)
        insertion = number(figures, "clock_insertion_ps", path)
        verdict.item(skew <= SKEW_PS, f"skew {skew:.1f} ps over {registers:.0f} core registers at the {corner} corner, "
                     f"at most {SKEW_PS:.0f}", "core_clock_skew", f"{skew:.1f} ps at the {corner} corner")
        if corner == "slow":
            verdict.item(insertion <= INSERTION_PS, f"insertion delay {insertion:.1f} ps at the slow corner, "
                         f"at most {INSERTION_PS:.0f}", "core_clock_insertion", f"{insertion:.1f} ps at the slow corner")
    return verdict.finish()


def layout(arguments):
    part = read_figures(arguments.partition)
    top = read_figures(arguments.top)
    verdict = Verdict("layout figures", arguments.stage)

    utilization = number(part, "utilization_pct", arguments.partition)
    low = UTILIZATION_PCT - UTILIZATION_TOLERANCE
    high = UTILIZATION_PCT + UTILIZATION_TOLERANCE
    verdict.item(low <= utilization <= high, f"partition utilization {utilization:.1f}%, target {UTILIZATION_PCT:.0f}% "
                 f"within {UTILIZATION_TOLERANCE:.0f} points", "partition_utilization",
                 f"{utilization:.1f}% against {UTILIZATION_PCT:.0f}% +-{UTILIZATION_TOLERANCE:.0f}")

    plain = {name: float(value) for name, value in top.items() if name.startswith("plain_channel_")}
    if not plain:
        raise Missing(f"{arguments.top} names no plain channel between partitions")
    for name, width in sorted(plain.items()):
        pair = name[len("plain_channel_"):-len("_um")].replace("_u_", " - u_")
        verdict.item(0 < width <= CHANNEL_UM, f"plain channel {pair} {width:.2f} um, at most {CHANNEL_UM:.0f}",
                     "channel_width", f"{pair} {width:.2f} um")
    narrowest = number(top, "narrowest_channel_um", arguments.top)
    verdict.item(narrowest > 0, f"partitions apart, narrowest gap {narrowest:.2f} um", "channel_width",
                 f"partitions overlap by {-narrowest:.2f} um")

    part_cells = number(part, "cells", arguments.partition)
    part_slvt = number(part, "slvt_cells", arguments.partition)
    top_cells = number(top, "cells", arguments.top)
    top_slvt = number(top, "slvt_cells", arguments.top)
    shares = (("partition", part_slvt, part_cells), ("top", top_slvt, top_cells),
              ("die", top_slvt + PARTITIONS * part_slvt, top_cells + PARTITIONS * part_cells))
    for name, slvt, cells in shares:
        share = 100.0 * slvt / cells
        verdict.item(share <= SLVT_PCT, f"SLVT {share:.1f}% of {cells:.0f} cells ({name}), at most {SLVT_PCT:.0f}%",
                     "slvt_share", f"{share:.1f}% of the {name}'s cells")
    return verdict.finish()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("timing", "clock", "layout"))
    parser.add_argument("--stage", required=True, help="stages of the levels, for the report")
    parser.add_argument("--slow")
    parser.add_argument("--fast")
    parser.add_argument("--partition")
    parser.add_argument("--top")
    arguments = parser.parse_args()
    try:
        return {"timing": timing, "clock": clock, "layout": layout}[arguments.check](arguments)
    except Missing as error:
        print(f"FAIL {arguments.check} ({arguments.stage}): cannot judge, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
