#!/usr/bin/env python3
"""Copy the frozen sources, apply the ECO patches and write the copy's design file."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--patch", action="append", default=[])
args = parser.parse_args()

out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# COPY
for folder in ("rtl", "tb", "model"):
    shutil.copytree(folder, out / folder, ignore=shutil.ignore_patterns("__pycache__"))

# PATCHES
for patch in args.patch:
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                             "-i", str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
        sys.stderr.write(result.stderr)
        sys.exit(f"{patch} does not apply cleanly")

# DESIGN FILE
# Sources, bench and model point into the copy; the specification stays the project's.
def moved(path):
    return str(out / path) if path.split("/")[0] in ("rtl", "tb", "model") else path

design = json.load(open(args.design))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if design.get("model"):
    design["model"] = moved(design["model"])
for macro in design.get("macros", []):
    if macro.get("model"):
        macro["model"] = moved(macro["model"])
(out / "designs").mkdir()
with open(out / "designs" / pathlib.Path(args.design).name, "w") as channel:
    json.dump(design, channel, indent=2)
    channel.write("\n")
print(f"ECO sources: {len(args.patch)} patches applied in {out}")
