#!/usr/bin/env python3
# ============================================================================
# stage_inputs.py : file dates of the checkout from their content
# ============================================================================

import hashlib
import json
import os
import subprocess
import sys


# A fresh checkout dates every file at the checkout. Each tracked file gets
# back the date of its last recorded content, so make redoes only the stages
# whose inputs changed in content.
def main():
    record_path = sys.argv[1] if len(sys.argv) > 1 else "build/input_dates.json"
    files = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout.decode().split("\0")
    record = {}
    if os.path.exists(record_path):
        with open(record_path) as handle:
            record = json.load(handle)

    restored = 0
    changed = 0
    updated = {}
    for path in files:
        if not path or not os.path.isfile(path) or os.path.islink(path):
            continue
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        mtime = os.stat(path).st_mtime
        entry = record.get(path)
        if entry and entry[0] == digest:
            if entry[1] != mtime:
                os.utime(path, (entry[1], entry[1]))
                restored += 1
            updated[path] = entry
        else:
            updated[path] = [digest, mtime]
            if entry:
                changed += 1

    os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
    with open(record_path + ".tmp", "w") as handle:
        json.dump(updated, handle, indent=0, sort_keys=True)
    os.replace(record_path + ".tmp", record_path)
    print(f"stage_inputs: {len(updated)} files, {restored} dates restored, {changed} changed since the last record")


if __name__ == "__main__":
    main()
