#!/usr/bin/env python3
# =============================================================================
# verdict_check.py : make signoff's final verdict from its summary
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("summary")
parser.add_argument("--level", action="append", default=[])
parser.add_argument("--release", action="append", default=[])
parser.add_argument("--step", action="append", default=[])
args = parser.parse_args()

with open(args.summary) as handle:
    lines = handle.read().splitlines()

# A level may be OPEN only because signoff found every miss on the pending
# list, and its exit status must be zero in either case. The release bars
# allow nothing open.
JUDGED = re.compile(r"^(?P<label>\S+(?: --release)?): (?P<verdict>.*) \[exit (?P<status>\S+)\]$")

expected = {level: ("PASS", "OPEN") for level in args.level}
expected.update({f"{level} --release": ("PASS",) for level in args.release})

errors = []
found  = {}
steps  = {}

for number, line in enumerate(lines[1:], start=2):
    judged = JUDGED.match(line)
    if judged and judged["label"] in expected:
        found.setdefault(judged["label"], []).append(judged)
        continue

    label, _, verdict = line.partition(": ")
    if label in args.step:
        steps.setdefault(label, []).append(verdict)
        continue

    # Lines of git status name files changed in the checkout
    if re.match(r"^[ MADRCU?!]{2} \S", line):
        continue

    errors.append(f"line {number}: not a verdict of this run: {line!r}")

for label, allowed in expected.items():
    entries = found.get(label, [])
    if len(entries) != 1:
        errors.append(f"{label}: {len(entries)} verdict lines, where one is needed")
        continue

    entry   = entries[0]
    words   = entry["verdict"].split()
    verdict = words[1] if len(words) > 1 and words[0] == "SIGNOFF" else None
    if entry["status"] != "0":
        errors.append(f"{label}: signoff exited with status {entry['status']}: {entry['verdict']}")
    if verdict not in allowed:
        errors.append(f"{label}: last line is not SIGNOFF {' or '.join(allowed)}: {entry['verdict']}")

for step in args.step:
    verdicts = steps.get(step, [])
    if verdicts != ["PASS"]:
        errors.append(f"{step}: verdicts {verdicts}, where one PASS is needed")

for error in errors:
    print(f"verdict_check: {error}")

if errors:
    print(f"verdict_check: FAIL ({len(errors)} problems in {args.summary})")
    sys.exit(1)

print(f"verdict_check: PASS ({len(expected)} sign-off verdicts, {len(args.step)} steps)")
