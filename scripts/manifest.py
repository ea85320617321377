#!/usr/bin/env python3
"""Hand-off manifest

python3 scripts/manifest.py MANIFEST FILE=DATABASE...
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
    stop("usage: scripts/manifest.py MANIFEST FILE=DATABASE...")
manifest = sys.argv[1]
folder = os.path.dirname(manifest)
files = []
for word in sys.argv[2:]:
    path, equals, database = word.partition("=")
    if not equals or not database:
        stop(f"{word} names no database")
    files.append((path, database))

# Read the commit and the state of the tree
commit = git("rev-parse", "HEAD").strip()
changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=normal").splitlines()]
state = "clean" if not changed else f"modified ({len(changed)} paths: {', '.join(changed)})"
print(f"manifest: commit {commit}, tree {state}")

# Hash each database that a file was written from
databases = {}
for path, database in files:
    if database not in databases:
        if not os.path.isfile(database):
            stop(f"missing database {database}")
        databases[database] = digest(database)

# Hash each file under its name in the folder
# Every file is built from the tree of this commit, since each stage is redone
# when the committed files that it reads change.
lines = [
    "# Garpike-ECD hand-off",
    f"commit {commit}",
    f"tree {state}",
    "",
    "# databases",
    f"{'sha256':64}  database",
]
lines += [f"{value}  {database}" for database, value in databases.items()]
lines += [
    "",
    "# files, each with the commit and the database that it comes from",
    f"{'sha256':64}  {'bytes':>10}  {'file':24}  {'commit':12}  database",
]
for path, database in files:
    if not os.path.isfile(path):
        stop(f"missing {path}")
    name = os.path.relpath(path, folder)
    if name.startswith(".."):
        stop(f"{path} is not in {folder}")
    lines.append(f"{digest(path)}  {os.path.getsize(path):>10}  {name:24}  {commit[:12]}  {database}")
    print(f"manifest: {name} from {database}")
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
