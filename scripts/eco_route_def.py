#!/usr/bin/env python3
"""Hold or splice the wiring of a DEF around the nets that an ECO changes."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["hold", "splice"],
                    help="hold: every other net becomes special wiring; splice: the changed nets take the routed wiring")
parser.add_argument("--def", dest="def_file", required=True, help="the edited DEF")
parser.add_argument("--nets", required=True, help="the changed nets, one a line")
parser.add_argument("--routed", help="splice: the DEF whose changed nets are routed")
parser.add_argument("--lef", help="hold: the technology LEF, for the layers' widths")
parser.add_argument("--out", required=True)
args = parser.parse_args()

changed = set(line.strip() for line in open(args.nets) if line.strip())


def sections(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def net_blocks(body):
    """The statements of a NETS or SPECIALNETS body, each from its dash to its semicolon."""
    blocks = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?;)\s*$", body, re.S | re.M):
        blocks.append((match.group(1), match.group(0)))
    return blocks


def plain_name(name):
    return name.replace("\\", "")


def is_changed(name):
    return name in changed or plain_name(name) in changed


# SPLICE
if args.mode == "splice":
    base = open(args.def_file).read()
    routed = open(args.routed).read()
    start, end = sections(routed, "NETS")
    routed_blocks = {}
    for name, block in net_blocks(routed[start:end]):
        if is_changed(name):
            routed_blocks[name] = block
        elif re.search(r"\+\s*(?:ROUTED|FIXED|COVER)\b", block):
            sys.exit(f"the router wired {name}, which the ECO does not change")
    missing = [name for name in changed if name not in routed_blocks and name.replace("[", "\\[").replace("]", "\\]") not in routed_blocks]
    if missing:
        sys.exit(f"{len(missing)} changed nets are not regular nets of the routed DEF, first {missing[0]}")
    start, end = sections(base, "NETS")
    body = base[start:end]
    spliced = 0

    def replace(match):
        global spliced
        name = match.group(1)
        if name not in routed_blocks:
            return match.group(0)
        spliced += 1
        return routed_blocks[name]

    body = re.sub(r"^\s*-\s+(\S+)(.*?;)\s*$", replace, body, flags=re.S | re.M)
    found = len([name for name in routed_blocks])
    if spliced != found:
        sys.exit(f"{spliced} nets spliced of {found} routed")
    with open(args.out, "w") as channel:
        channel.write(base[:start] + body + base[end:])
    print(f"splice: {spliced} changed nets take the wiring of the routed DEF")
    sys.exit(0)

# HOLD
# Wire widths: the first WIDTH of each routing layer, or the net's
# non-default rule. A regular wire reaches half its width past each end,
# which the special wire gets in its coordinates.
widths = {}
spacings = {}
layer = None
for line in open(args.lef):
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER":
        layer = words[1]
    elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
        widths[layer] = round(float(words[1]) * 1000)
    elif len(words) >= 2 and words[0] == "SPACING" and layer and layer not in spacings:
        spacings[layer] = round(float(words[1]) * 1000)
    elif words[:1] == ["END"] and len(words) >= 2 and words[1] == layer:
        layer = None

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
if units != 1000:
    sys.exit(f"DEF units of {units} per micron, not 1000")

rules = {}
if "\nNONDEFAULTRULES " in text:
    start, end = sections(text, "NONDEFAULTRULES")
    for match in re.finditer(r"-\s+(\S+)(.*?);", text[start:end], re.S):
        rules[match.group(1)] = {layer: (int(width), int(spacing or 0)) for layer, width, spacing in
                                 re.findall(r"LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+SPACING\s+(\d+))?", match.group(2))}

TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def special_wiring(name, routing, rule):
    """Special wire statements for the regular routing of one net."""
    out = []
    for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\b|\bNEW\b", routing)[1:]:
        statement = statement.strip()
        if not statement:
            continue
        tokens = list(TOKEN.finditer(statement))
        layer = tokens[0].group(8)
        # A non-default rule's wider spacing is not drawn: a wider held wire
        # breaks the width and spacing rules among the held wires themselves.
        width = widths[layer]
        if rule and layer in rules.get(rule, {}):
            width = rules[rule][layer][0]
        points = []
        virtual = False
        for token in tokens[1:]:
            word = token.group(8)
            if token.group(1) is not None:
                x = points[-1][0] if token.group(1) == "*" else int(token.group(1))
                y = points[-1][1] if token.group(2) == "*" else int(token.group(2))
                extension = int(token.group(3)) if token.group(3) is not None else None
                if virtual:
                    virtual = False
                    points = []
                points.append((x, y, extension))
            elif token.group(4) is not None:
                x, y = points[-1][0], points[-1][1]
                x0, y0, x1, y1 = (int(token.group(i)) for i in range(4, 8))
                x0, x1 = sorted((x + x0, x + x1))
                y0, y1 = sorted((y + y0, y + y1))
                # A special wire's width is even, so a rectangle with an odd
                # side is drawn as two wires one unit apart.
                if x1 - x0 >= y1 - y0:
                    side = y1 - y0
                    for low in ([y0] if side % 2 == 0 else [y0, y0 + 1]):
                        width_here = side - side % 2
                        out.append(f"{layer} {width_here} ( {x0} {low + width_here // 2} ) ( {x1} * )")
                else:
                    side = x1 - x0
                    for low in ([x0] if side % 2 == 0 else [x0, x0 + 1]):
                        width_here = side - side % 2
                        out.append(f"{layer} {width_here} ( {low + width_here // 2} {y0} ) ( * {y1} )")
            elif word == "TAPER":
                width = widths[layer]
            elif word == "VIRTUAL":
                virtual = True
            elif word in ("MASK", "STYLE", "TAPERRULE") or re.fullmatch(r"\d+", word or "") or word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                if word == "TAPERRULE":
                    sys.exit(f"{name}: TAPERRULE is not handled")
                continue
            else:
                x, y, _ = points[-1]
                out.append(f"{layer} 0 ( {x} {y} ) {word}")
        for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
            half = width // 2
            ea = half if ea is None else ea
            eb = half if eb is None else eb
            if ya == yb and xa != xb:
                if xa > xb:
                    xa, xb, ea, eb = xb, xa, eb, ea
                out.append(f"{layer} {width} ( {xa - ea} {ya} ) ( {xb + eb} {yb} )")
            elif xa == xb and ya != yb:
                if ya > yb:
                    ya, yb, ea, eb = yb, ya, eb, ea
                out.append(f"{layer} {width} ( {xa} {ya - ea} ) ( {xb} {yb + eb} )")
            elif xa != xb or ya != yb:
                sys.exit(f"{name}: diagonal wire on {layer}")
    return out


start, end = sections(text, "NETS")
kept = []
held = []
for name, block in net_blocks(text[start:end]):
    match = re.search(r"\+\s*(?:ROUTED|FIXED|COVER)\b", block)
    if is_changed(name) or not match:
        kept.append(block)
        continue
    header = block[:match.start()] if match else block.rstrip().rstrip(";")
    routing = block[match.start():].rstrip().rstrip(";") if match else ""
    rule_match = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", header)
    rule = rule_match.group(1) if rule_match else None
    header = re.sub(r"\+\s*NONDEFAULTRULE\s+\S+", "", header)
    wires = special_wiring(name, routing, rule)
    lines = [header.rstrip()]
    for index, wire in enumerate(wires):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + wire)
    held.append("\n".join(lines) + " ;")

nets = f"\nNETS {len(kept)} ;\n" + "\n".join(block.strip("\n") for block in kept) + "\n"
special_start, special_end = sections(text, "SPECIALNETS")
special_body = text[special_start:special_end]
special_count = int(re.match(r"\nSPECIALNETS (\d+) ;", special_body).group(1))
special_body = re.sub(r"^\nSPECIALNETS \d+ ;", f"\nSPECIALNETS {special_count + len(held)} ;", special_body)
special_body = special_body.rstrip("\n") + "\n" + "\n".join(held)

result = text[:special_start] + special_body + text[special_end:start] + nets + text[end:]
with open(args.out, "w") as channel:
    channel.write(result)
print(f"hold: {len(held)} nets held as special wiring, {len(kept)} regular nets, {len(changed)} of them changed")
