# ============================================================================
# handoff_manifest.py : file list of the hand-off views
# ============================================================================

import argparse
import csv
import os
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
MODES   = ("func", "shift", "bist")


def expected_files(design):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_supplies.v"]
    names += [f"{design}_{corner}.lib" for corner in CORNERS]
    names += [f"{design}_{corner}.spef" for corner in CORNERS]
    names += [f"{design}_{mode}.sdc" for mode in MODES]
    return names


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


parser = argparse.ArgumentParser()
parser.add_argument("handoff")
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("DESIGN", "DATABASE", "GDS"))
parser.add_argument("--copied", nargs=2, action="append", default=[], metavar=("FILE", "FROM"))
arguments = parser.parse_args()

root = os.getcwd()
commit = git("rev-parse", "--short", "HEAD")
if git("status", "--porcelain", "--untracked-files=no"):
    commit += "-dirty"
copied = {os.path.normpath(name): source for name, source in arguments.copied}

rows = []
problems = []
for design, database, gds in arguments.level:
    for name in expected_files(design):
        path = os.path.join(arguments.handoff, design, name)
        relative = os.path.relpath(path, arguments.handoff)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"missing or empty: {relative}")
            continue

        # Stand-alone constraints source nothing
        if name.endswith(".sdc"):
            with open(path) as sdc:
                text = sdc.read()
            if "create_clock" not in text or any(line.lstrip().startswith("source") for line in text.splitlines()):
                problems.append(f"not stand-alone: {relative}")

        source = gds if name.endswith(".gds") else database
        rows.append({
            "file":     relative,
            "bytes":    os.path.getsize(path),
            "database": os.path.relpath(source, root),
            "via":      os.path.relpath(copied[relative], root) if relative in copied else "",
            "commit":   commit,
        })

for problem in problems:
    print(f"handoff_manifest: {problem}")
if problems:
    sys.exit(1)

with open(os.path.join(arguments.handoff, "MANIFEST.csv"), "w", newline="") as manifest:
    writer = csv.DictWriter(manifest, fieldnames=["file", "bytes", "database", "via", "commit"])
    writer.writeheader()
    writer.writerows(rows)
print(f"handoff_manifest: {len(rows)} files from {commit}")
