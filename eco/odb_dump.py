# ============================================================================
# odb_dump.py : cells, pins and nets of a database as JSON
# ============================================================================

import json
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# Ports
ports = []
for bterm in block.getBTerms():
    net = bterm.getNet()
    ports.append({"name": bterm.getName(), "direction": bterm.getIoType(), "net": net.getName() if net else None})

# Cells with signal pins
masters = {}
cells = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if name not in masters:
        signal = {}
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            signal[mterm.getName()] = mterm.getIoType()
        masters[name] = signal
    if not masters[name]:
        continue

    pins = {}
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        if pin in masters[name]:
            net = iterm.getNet()
            pins[pin] = net.getName() if net else None
    box = inst.getBBox()
    origin = inst.getLocation()
    cells[inst.getName()] = {
        "master": name,
        "x": (box.xMin() + box.xMax()) / 2 / units,
        "y": (box.yMin() + box.yMax()) / 2 / units,
        "origin": [origin[0] / units, origin[1] / units],
        "pins": pins,
    }

with open(sys.argv[2], "w") as handle:
    json.dump({"block": block.getName(), "ports": ports, "masters": masters, "cells": cells}, handle)
print(f"odb_dump: {len(cells)} cells, {len(ports)} ports from {sys.argv[1]}")
