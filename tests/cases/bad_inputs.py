#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    print(f"wrote {path}")


def first_scan_flop(text):
    match = re.search(r"^ (SDFH\w+) (\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit("no scan flop in the netlist")
    return match


def scan_enable_low(netlist):
    # One flop captures D in shift, so its chain loses the pattern there.
    match = first_scan_flop(netlist)
    statement = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", match.group(0), count=1)
    return netlist[:match.start()] + statement + netlist[match.end():], match.group(2)


def scan_input_cut(netlist):
    # The chain stops at a flop whose SI is tied.
    match = first_scan_flop(netlist)
    statement = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", match.group(0), count=1)
    return netlist[:match.start()] + statement + netlist[match.end():], match.group(2)


def reset_cut(netlist):
    # The partition never sees its reset, so its registers stay unknown.
    text, count = re.subn(r"\.(\w+)\(core_rst_n\)", r".\1(1'b1)", netlist)
    if count == 0:
        sys.exit("core_rst_n drives nothing in the partition netlist")
    return text, count


def spef_half(spef):
    # Every second net loses its parasitics.
    head, *nets = re.split(r"(?m)^(?=\*D_NET )", spef)
    return head + "".join(net for index, net in enumerate(nets) if index % 2 == 0), len(nets) // 2


def partition_moved(definition, instance, shift):
    pattern = re.compile(rf"(- {instance} hpu_part \+ \w+ \( )(-?\d+)( -?\d+ \))")
    text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}",
                               definition)
    if count != 1:
        sys.exit(f"{instance} is not placed in the top DEF")
    return text


def port_through_logic(netlist, port):
    # The cell at the port becomes a gate, so the port no longer leaves a flop.
    pattern = re.compile(r"^ (BUF\w+) (\S+) \(\.A\(([^)]*)\),\s*\.Y\(" + re.escape(port) + r"\)\);", re.M)
    match = pattern.search(netlist)
    if not match:
        sys.exit(f"no buffer drives {port} in the top netlist")
    gate = f" AND2x2_ASAP7_75t_R {match.group(2)} (.A({match.group(3)}),\n    .B({match.group(3)}),\n    .Y({port}));"
    return netlist[:match.start()] + gate + netlist[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    out = arguments.out

    netlist = read(arguments.part_netlist)
    text, flop = scan_enable_low(netlist)
    write(f"{out}/hpu_part_scan_enable_low.v", text)
    print(f"  SE of {flop} tied low")
    text, flop = scan_input_cut(netlist)
    write(f"{out}/hpu_part_scan_input_cut.v", text)
    print(f"  SI of {flop} tied low")
    text, count = reset_cut(netlist)
    write(f"{out}/hpu_part_no_reset.v", text)
    print(f"  {count} pins on core_rst_n tied high")

    # RTL: the partition's reset register never sees the reset.
    source = read("rtl/part/hpu_part.sv")
    broken = source.replace("reset_n_q   <= core_rst_n;", "reset_n_q   <= 1'b1;")
    broken = re.sub(r"if \(!core_rst_n\)", "if (1'b0)", broken)
    if broken == source:
        sys.exit("the partition RTL has no reset to cut")
    write(f"{out}/hpu_part.sv", broken)
    design = json.loads(read("designs/hpu.json"))
    design["files"] = [f"{out}/hpu_part.sv" if name == "rtl/part/hpu_part.sv" else name for name in design["files"]]
    write(f"{out}/hpu.json", json.dumps(design, indent=2))

    text, removed = spef_half(read(arguments.part_spef))
    write(f"{out}/hpu_part_half.spef", text)
    print(f"  {removed} nets without parasitics")

    write(f"{out}/hpu_wide_channel.def", partition_moved(read(arguments.top_def), "u_part1", 5000))
    print("  u_part1 moved 5 um east")

    write(f"{out}/hpu_port_logic.v", port_through_logic(read(arguments.top_netlist), "out_valid"))
    print("  out_valid leaves an AND gate")


if __name__ == "__main__":
    main()
