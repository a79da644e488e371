#!/usr/bin/env python3
import argparse
import os
import re
import sys

PORT = 'out_valid'
PIN_SHIFT_UM = 1.0
ARC_DELAY_PS = 600.0


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, 'w') as handle:
        handle.write(text)
    print(f"wrote {path}")


def pin_moved(lef):
    # The port's shapes slide along the die edge, so the pin no longer meets the DEF's.
    match = re.search(rf'^  PIN {re.escape(PORT)}\n.*?^  END {re.escape(PORT)}\n', lef, re.M | re.S)
    if not match:
        sys.exit(f"no pin {PORT} in the LEF")

    def shift(rect):
        x1, y1, x2, y2 = (float(word) for word in rect.group(1).split())
        return f"RECT  {x1:g} {y1 + PIN_SHIFT_UM:g} {x2:g} {y2 + PIN_SHIFT_UM:g} ;"

    block, count = re.subn(r'RECT\s+([-\d.\s]+?)\s*;', shift, match.group(0))
    if count == 0:
        sys.exit(f"pin {PORT} has no rectangle")
    return lef[:match.start()] + block + lef[match.end():]


def arc_late(liberty):
    # The port's late clock-to-output grows, so the slow view misses the output budget.
    start = liberty.find(f'pin("{PORT}")')
    if start < 0:
        sys.exit(f"no pin {PORT} in the Liberty")
    end = liberty.find('\n    pin(', start + 1)
    block = liberty[start:end]

    def later(match):
        rows = re.findall(r'"([^"]*)"', match.group(2))
        text = ',\\\n'.join('"' + ','.join(f"{float(word) + ARC_DELAY_PS:.2f}" for word in row.split(',')) + '"'
                             for row in rows)
        return f"{match.group(1)}values({text});"

    def late_arc(match):
        arc = match.group(0)
        if 'timing_type : rising_edge' not in arc or 'sdf_cond' in arc:
            return arc
        return re.sub(r'(cell_(?:rise|fall)\([^)]*\) \{\s*)values\((.*?)\);', later, arc, flags=re.S)

    changed = re.sub(r'timing\(\) \{.*?\n      \}', late_arc, block, flags=re.S)
    if changed == block:
        sys.exit(f"pin {PORT} has no late clock-to-output arc")
    return liberty[:start] + changed + liberty[end:]


def manifest_checksum(manifest):
    # One view's checksum is changed, as if the file had been replaced after the manifest.
    lines = manifest.splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 5 and words[4] == 'hpu/hpu.lef':
            digest = words[0]
            words[0] = ('0' if digest[0] != '0' else '1') + digest[1:]
            lines[index] = ' '.join(words)
            return '\n'.join(lines) + '\n'
    sys.exit("the manifest does not list hpu/hpu.lef")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--manifest', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, 'hpu_pin_moved.lef'), pin_moved(read(args.lef)))
    write(os.path.join(args.out, 'hpu_slow_late.lib'), arc_late(read(args.liberty)))
    write(os.path.join(args.out, 'MANIFEST.txt'), manifest_checksum(read(args.manifest)))


if __name__ == '__main__':
    main()
