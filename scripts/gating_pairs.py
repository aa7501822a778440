# ============================================================================
# gating_pairs.py : paired signals of two releases as named assertions
# ============================================================================

# python3 scripts/gating_pairs.py --top MODULE INPUT.il OUTPUT.il
#
# Each $equiv cell that equiv_make left pairs one bit of release 1.1 (A)
# with the same bit of release 1.2 (B). The cell is replaced by release
# 1.1's bit, which both releases then read, so that the first assertion to
# fail is the first place where the releases part.

import argparse
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"GATING FAIL: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("input", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
arguments = parser.parse_args()

lines = [line for line in arguments.input.read_text().splitlines() if line.strip()]

try:
    first = lines.index(f"module \\{arguments.top}")
except ValueError:
    fail(f"no module {arguments.top} in {arguments.input}")
last = lines.index("end", first)

# Pairs by signal name, in bit order
pairs = {}
kept = []
index = first + 1
while index < last:
    line = lines[index]
    if line.startswith("  cell $equiv "):
        end = lines.index("  end", index)
        connections = {}
        for body in lines[index + 1:end]:
            fields = body.split(None, 2)
            if fields[0] != "connect":
                fail(f"unparsed line in {line.strip()}: {body.strip()}")
            connections[fields[1]] = fields[2]
        release_11, release_12, merged = (connections.get(port) for port in ("\\A", "\\B", "\\Y"))
        match = re.fullmatch(r"(\\\S+)(?: \[(\d+)\])?", merged or "")
        if not match or not release_11 or not release_12:
            fail(f"{line.strip()} does not pair one bit of a named signal")
        pairs.setdefault(match.group(1), []).append((int(match.group(2) or 0), release_11, release_12))
        while kept and kept[-1].startswith("  attribute "):
            kept.pop()
        kept.append(f"  connect {merged} {release_11}")
        index = end + 1
        continue
    kept.append(line)
    index += 1

# Every output is paired
outputs = [line.split()[-1] for line in lines[first:last] if re.match(r"  wire .*\boutput \d+ ", line)]
unpaired = [name[1:] for name in outputs if name not in pairs]
if not outputs or unpaired:
    fail(f"{arguments.top}: outputs without a pair: {' '.join(unpaired) or 'no outputs at all'}")

# One assertion per signal
added = []
for serial, (name, bits) in enumerate(sorted(pairs.items())):
    bits.sort()
    width = len(bits)
    release_11 = "{ " + " ".join(bit[1] for bit in reversed(bits)) + " }"
    release_12 = "{ " + " ".join(bit[2] for bit in reversed(bits)) + " }"
    equal = f"$pairs$equal${serial}"
    added += [
        f"  wire {equal}",
        f"  cell $eq $pairs$compare${serial}",
        "    parameter \\A_SIGNED 0",
        f"    parameter \\A_WIDTH {width}",
        "    parameter \\B_SIGNED 0",
        f"    parameter \\B_WIDTH {width}",
        "    parameter \\Y_WIDTH 1",
        f"    connect \\A {release_11}",
        f"    connect \\B {release_12}",
        f"    connect \\Y {equal}",
        "  end",
        f"  cell $assert \\equal.{name[1:]}",
        f"    connect \\A {equal}",
        "    connect \\EN 1'1",
        "  end",
    ]

output = lines[:first + 1] + kept + added + lines[last:]
arguments.output.write_text("\n".join(output) + "\n")
bit_count = sum(len(bits) for bits in pairs.values())
print(f"gating_pairs.py: {arguments.top}: {len(pairs)} signals ({bit_count} bits) paired")
