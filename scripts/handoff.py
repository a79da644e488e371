#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import tomllib
from datetime import datetime, timezone

SOURCE_BESIDE = re.compile(r'^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$')
SOURCE_ABSOLUTE = re.compile(r'^\s*source\s+(/\S+)\s*$')


def fail(message):
    print(f"FAIL hand-off: {message}")
    sys.exit(1)


# MODE CONSTRAINTS
# Each mode's files are written out as one, with the files that they source
# from beside them written in. A source of an installed file (the sign-off
# command's clock helpers) stays a source line.
def flatten(path, seen, external):
    if path in seen:
        fail(f"{path} is sourced twice")
    seen.add(path)
    lines = [f"# BEGIN {path}"]
    with open(path) as text:
        for line in text.read().splitlines():
            beside = SOURCE_BESIDE.match(line)
            absolute = SOURCE_ABSOLUTE.match(line)
            if beside:
                lines += flatten(os.path.join(os.path.dirname(path), beside.group(1)), seen, external)
            elif absolute:
                if not os.path.isfile(absolute.group(1)):
                    fail(f"{path} sources {absolute.group(1)}, which is missing")
                external.add(absolute.group(1))
                lines.append(line)
            elif re.match(r'\s*source\b', line) or ('info script' in line and not line.lstrip().startswith('#')):
                fail(f"{path}: cannot write in this line: {line.strip()}")
            else:
                lines.append(line)
    lines.append(f"# END {path}")
    return lines


def write_modes(args):
    with open(args.config, 'rb') as config_file:
        modes = tomllib.load(config_file).get('mode', [])
    if not modes:
        fail(f"{args.config} lists no modes")
    for mode in modes:
        external = set()
        lines = []
        for sdc in mode['sdc']:
            lines += flatten(sdc, set(), external)
        out = os.path.join(args.out, f"{args.level}_{mode['name']}.sdc")
        header = [f"# Mode {mode['name']} of {args.level} as {args.config} lists it, written out by scripts/handoff.py."]
        if external:
            header.append(f"# It needs the installed file {', '.join(sorted(external))}.")
        with open(out, 'w') as text:
            text.write('\n'.join(header + lines) + '\n')
        print(f"mode {mode['name']}: {out} from {', '.join(mode['sdc'])}")


# MANIFEST
def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as data:
        for block in iter(lambda: data.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(['git', *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def write_manifest(args):
    commit = git('rev-parse', 'HEAD').strip()
    changed = [line[3:] for line in git('status', '--porcelain', '--untracked-files=no').splitlines()]
    untracked = [line[3:] for line in git('status', '--porcelain').splitlines() if line.startswith('??')]
    if changed:
        tree = f"not clean, {len(changed)} tracked files changed: {' '.join(changed)}"
    else:
        tree = "clean"
    rows = []
    levels = []
    for level_spec in args.level:
        level, rest = level_spec.split('=', 1)
        run, final = rest.split(':', 1)
        levels.append(f"level {level}: layout {run}, final database {final}")
        folder = os.path.join(args.dir, level)
        names = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
        if not names:
            fail(f"{folder} holds no views")
        for name in names:
            path = os.path.join(folder, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                fail(f"{path} is empty or not a file")
            rows.append((sha256(path), os.path.getsize(path), level, run, f"{level}/{name}"))
    total = sum(row[1] for row in rows)
    with open(os.path.join(args.dir, 'MANIFEST.txt'), 'w') as text:
        text.write("# Hand-off views of Villanelle-HPU, written by scripts/handoff.py\n")
        text.write(f"# written {datetime.now(timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}\n")
        text.write(f"# commit {commit}, tree {tree}\n")
        if untracked:
            text.write(f"# {len(untracked)} untracked paths in the tree\n")
        for line in levels:
            text.write(f"# {line}\n")
        text.write(f"# {len(rows)} files, {total} bytes\n")
        text.write("# sha256 bytes level layout path\n")
        for row in rows:
            text.write(' '.join(str(field) for field in row) + '\n')
    print(f"manifest: {len(rows)} files, {total / 1e6:.1f} MB, commit {commit[:12]}, tree {tree.split(',')[0]}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    sdc = commands.add_parser('sdc')
    sdc.add_argument('--config', required=True)
    sdc.add_argument('--level', required=True)
    sdc.add_argument('--out', required=True)
    manifest = commands.add_parser('manifest')
    manifest.add_argument('--dir', required=True)
    manifest.add_argument('--level', action='append', required=True, help='LEVEL=RUN:FINAL_FOLDER')
    args = parser.parse_args()
    if args.command == 'sdc':
        write_modes(args)
    else:
        write_manifest(args)


if __name__ == '__main__':
    main()
