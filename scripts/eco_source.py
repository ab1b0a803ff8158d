#!/usr/bin/env python3
# Patched source copy for an ECO

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("patches", nargs="+")
args = parser.parse_args()

# Copy the release's sources
out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in ("rtl", "tb", "model"):
    shutil.copytree(folder, out / folder, ignore=shutil.ignore_patterns("murphi"))
shutil.copy("design.json", out / "design.json")

# Apply each patch in order
for patch in args.patches:
    print("eco_source: applying %s" % patch)
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(out), "-i", str(pathlib.Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
        sys.exit("eco_source: %s does not apply cleanly\n%s%s" % (patch, result.stdout, result.stderr))

# Point the design's files at the copy
design = json.loads((out / "design.json").read_text())
prefix = out.as_posix() + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
leftovers = [str(path) for path in out.rglob("*.orig")] + [str(path) for path in out.rglob("*.rej")]
if leftovers:
    sys.exit("eco_source: patch left %s" % " ".join(leftovers))
print("eco_source: wrote %s with %d files" % (out / "design.json", len(design["files"])))
