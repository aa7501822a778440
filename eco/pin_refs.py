#!/usr/bin/env python3
# ============================================================================
# pin_refs.py : change-file nets named by their driving pins
# ============================================================================

# A change file made on an earlier stage of release 1.0 names nets that
# the repair rounds may split or rename. Each existing net is named instead
# by the output pin that drives it (pin:INSTANCE/PIN), which those rounds
# keep, so that the file holds for the final database.
#   python3 eco/pin_refs.py CHANGE DUMP OUTPUT
# DUMP is eco/odb_dump.py's JSON of the database that CHANGE was made on.

import json
import shlex
import sys

change_path, dump_path, output_path = sys.argv[1:4]
with open(change_path) as handle:
    change = json.load(handle)
with open(dump_path) as handle:
    dump = json.load(handle)

drivers = {}
for name, cell in dump["cells"].items():
    for pin, net in cell["pins"].items():
        if net is not None and dump["masters"][cell["master"]][pin] == "OUTPUT":
            if net in drivers:
                raise SystemExit(f"pin_refs.py: net {net} has two drivers")
            drivers[net] = f"pin:{name}/{pin}"
new_nets = set(change["nets"])


def reference(net):
    if net in new_nets or net.startswith("pin:"):
        return net
    if net not in drivers:
        raise SystemExit(f"pin_refs.py: net {net} has no driving cell in {dump_path}")
    return drivers[net]


for cell in change["cells"]:
    cell["connect"] = {pin: reference(net) for pin, net in cell["connect"].items()}
for entry in change["breaks"]:
    entry["old_net"] = reference(entry["old_net"])
change["generated_by"] += " && python3 eco/pin_refs.py " + " ".join(shlex.quote(part) for part in sys.argv[1:4])

with open(output_path, "w") as handle:
    json.dump(change, handle, indent=2)
    handle.write("\n")
print(f"pin_refs: {output_path} written")
