#!/usr/bin/env python3
# Hand-off notes and manifest

import argparse
import hashlib
import os
import subprocess
import sys

NOTES = [
    "spef: the flow extracts each level once, with the kit's only set of extraction rules, and sign-off "
    "uses the same rules at the slow, typical and fast corners. LEVEL_nominal.spef is that one extraction "
    "and serves every corner. No other RC corner was extracted.",
    "sdc: one file for each level, mode and corner. The port delays add the clock arrival at the level's "
    "registers, which differs from corner to corner, so a file holds for its own corner only.",
    "lib: one timing view for each corner, each written in a session with that corner alone. The timing "
    "groups of each pin are sorted on their text, since the writer's order changes from session to session.",
    "gds and spef: the dates of writing are cleared. The GDS library and structure dates are zero and the "
    "SPEF *DATE is empty, so that a file's checksum repeats for one layout.",
    "verilog: the netlists leave out fill and tap cells, which hold no device. LEVEL_pg.v adds the "
    "VDD and VSS connections for LVS.",
]


def fail(message):
    print(f"handoff_manifest: FAIL: {message}")
    sys.exit(1)


def git(*args):
    try:
        return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(args)}: {error}")


parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--notes", required=True, help="folder of notes written by the steps")
parser.add_argument("--source", action="append", default=[], help="LEVEL=DATABASE FOLDER")
parser.add_argument("--expect", nargs="+", required=True, help="every file the folder must hold")
options = parser.parse_args()

# Collect the notes of the steps after the fixed ones
notes = list(NOTES)
for name in sorted(os.listdir(options.notes)):
    with open(os.path.join(options.notes, name)) as file:
        notes.extend(line.strip() for line in file if line.strip())
with open(os.path.join(options.folder, "NOTES.txt"), "w") as file:
    file.write("Notes on the hand-off files\n\n")
    for note in notes:
        file.write(note + "\n\n")

# Require exactly the expected files, none of them empty
found = set()
for root, _, names in os.walk(options.folder):
    for name in names:
        found.add(os.path.relpath(os.path.join(root, name), options.folder))
found.discard("MANIFEST.tsv")
missing = sorted(set(options.expect) - found)
extra = sorted(found - set(options.expect))
if missing:
    fail(f"missing {', '.join(missing)}")
if extra:
    fail(f"not expected {', '.join(extra)}")
empty = [name for name in sorted(found) if os.path.getsize(os.path.join(options.folder, name)) == 0]
if empty:
    fail(f"empty {', '.join(empty)}")

# Name the commit, marked dirty when the working tree differs from it
commit = git("rev-parse", "HEAD").strip()
dirty = git("status", "--porcelain").strip() != ""
built_by = commit + ("-dirty" if dirty else "")

# Write one line a file with its size and checksum
lines = [
    "# Hand-off files of mca_slice and mca_top",
    f"# commit {commit}, working tree {'dirty' if dirty else 'clean'}",
]
lines += [f"# source {source}" for source in options.source]
lines += [f"# note {note}" for note in notes]
lines.append("path\tbytes\tsha256\tcommit")
for name in sorted(found):
    path = os.path.join(options.folder, name)
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    lines.append(f"{name}\t{os.path.getsize(path)}\t{digest.hexdigest()}\t{built_by}")
with open(os.path.join(options.folder, "MANIFEST.tsv"), "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"handoff_manifest: {len(found)} files at commit {built_by}")
