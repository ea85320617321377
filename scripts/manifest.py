#!/usr/bin/env python3
"""Hand-off manifest

python3 scripts/manifest.py MANIFEST FILE...
"""

import hashlib
import os
import subprocess
import sys


def stop(message):
    print(f"manifest: {message}", file=sys.stderr)
    sys.exit(1)


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


if len(sys.argv) < 3:
    stop("usage: scripts/manifest.py MANIFEST FILE...")
manifest = sys.argv[1]
files = sys.argv[2:]
folder = os.path.dirname(manifest)

# Read the commit and the state of the tree
commit = git("rev-parse", "HEAD").strip()
changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=normal").splitlines()]
state = "clean" if not changed else f"modified ({len(changed)} paths: {', '.join(changed)})"
print(f"manifest: commit {commit}, tree {state}")

# Hash each file under its name in the folder
lines = [
    "# Garpike-ECD hand-off",
    f"commit {commit}",
    f"tree {state}",
    "",
    f"{'sha256':64}  {'bytes':>10}  file",
]
for path in files:
    if not os.path.isfile(path):
        stop(f"missing {path}")
    name = os.path.relpath(path, folder)
    if name.startswith(".."):
        stop(f"{path} is not in {folder}")
    lines.append(f"{digest(path)}  {os.path.getsize(path):>10}  {name}")
    print(f"manifest: {name}")
text = "\n".join(lines) + "\n"

# Write the list only when it changes
if os.path.exists(manifest):
    with open(manifest) as old:
        if old.read() == text:
            print(f"manifest: {manifest} unchanged, {len(files)} files")
            sys.exit(0)
with open(manifest + ".tmp", "w") as out:
    out.write(text)
os.replace(manifest + ".tmp", manifest)
print(f"manifest: wrote {manifest}, {len(files)} files")
