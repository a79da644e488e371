#!/usr/bin/env python3
import argparse
import re
import sys


def strip_groups(text, group):
    pattern = re.compile(r'\b' + group + r'\s*\(\s*\)\s*\{')
    pieces = []
    position = 0
    removed = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            sys.exit(f'unbalanced braces in a {group} group at offset {match.start()}')
        pieces.append(text[position:match.start()])
        position = index + 1
        removed += 1
    pieces.append(text[position:])
    return ''.join(pieces), removed


parser = argparse.ArgumentParser()
parser.add_argument('--lib', required=True)
parser.add_argument('--out', required=True)
arguments = parser.parse_args()

with open(arguments.lib) as source:
    text = source.read()
text, removed = strip_groups(text, 'internal_power')
if removed == 0:
    sys.exit(f'{arguments.lib} has no internal power group')
if 'internal_power' in text:
    sys.exit(f'{arguments.lib} keeps an internal power group that was not removed')
with open(arguments.out, 'w') as view:
    view.write(text)
print(f'{arguments.out}: {removed} internal power groups removed')
