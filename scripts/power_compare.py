#!/usr/bin/env python3
# ============================================================================
# power_compare.py : power by group of two releases side by side
# ============================================================================

import argparse
import re
import sys

ROW = re.compile(r"^(?P<group>\S.*?)\s{2,}(?P<numbers>(?:-?\d[\d.]*%?\s*)+)$")


def groups(path):
    """Total mW and energy nJ of each row of section 1 of a power table."""
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"POWER-COMPARE FAIL: {path} cannot be read ({error.strerror})")
    try:
        start = lines.index("1. Power by group")
        end = lines.index("2. Power by unit")
    except ValueError:
        sys.exit(f"POWER-COMPARE FAIL: {path} has no section 1")
    rules = [index for index in range(start, end) if lines[index].startswith("-----") and len(lines[index]) > 40]
    if len(rules) != 2:
        sys.exit(f"POWER-COMPARE FAIL: {path}: section 1 has {len(rules)} rules, 2 expected")
    for index in range(rules[0] + 1, end):
        line = lines[index]
        if index == rules[1]:
            continue
        if not line.strip():
            if index > rules[1]:
                break
            continue
        match = ROW.match(line)
        if not match:
            sys.exit(f"POWER-COMPARE FAIL: {path}: unparsed row '{line}'")
        numbers = match.group("numbers").split()
        if len(numbers) < 3 or not numbers[-2].endswith("%"):
            sys.exit(f"POWER-COMPARE FAIL: {path}: unparsed row '{line}'")
        rows[match.group("group")] = (float(numbers[-3]), float(numbers[-1]))
    for name in ("Standard cells", "Total"):
        if name not in rows:
            sys.exit(f"POWER-COMPARE FAIL: {path}: no row '{name}'")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--before-name", default="before")
    parser.add_argument("--after-name", default="after")
    args = parser.parse_args()

    before = groups(args.before)
    after = groups(args.after)
    names = list(before) + [name for name in after if name not in before]

    title = f"Power of {args.level} by group, {args.before_name} and {args.after_name}"
    print(title)
    print("=" * len(title))
    print()
    header = f"{'Group':48s} {args.before_name + ' mW':>12s} {args.after_name + ' mW':>12s} {'Change':>8s} " \
             f"{args.before_name + ' nJ':>12s} {args.after_name + ' nJ':>12s}"
    print(header)
    print("-" * len(header))
    for name in names:
        old = before.get(name)
        new = after.get(name)
        change = ""
        if old and new and old[0] > 0:
            change = f"{100.0 * (new[0] - old[0]) / old[0]:+.1f}%"
        cells = [f"{value[0]:12.3f}" if value else f"{'':12s}" for value in (old, new)]
        energy = [f"{value[1]:12.1f}" if value else f"{'':12s}" for value in (old, new)]
        print(f"{name[:48]:48s} {cells[0]} {cells[1]} {change:>8s} {energy[0]} {energy[1]}")
    print("-" * len(header))


if __name__ == "__main__":
    main()
