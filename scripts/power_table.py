# ============================================================================
# power_table.py : power breakdown of one level from sign-off
# ============================================================================

import argparse
import collections
import hashlib
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--analysis", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--probe-log")
parser.add_argument("--source")
parser.add_argument("--annotated-pct", type=float, required=True)
parser.add_argument("--tolerance-pct", type=float, default=0.1)
parser.add_argument("--duty-tolerance", type=float, default=0.005)
arguments = parser.parse_args()

failures = []


def stop(message):
    print(f"POWER-TABLE FAIL {arguments.level}: {message}")
    sys.exit(1)


def read_json(path):
    if not os.path.isfile(path):
        stop(f"{path} cannot be read")
    with open(path) as handle:
        return json.load(handle)


# read_tsv PATH FIELDS: rows as dicts, every line with exactly the header's
# fields; numeric fields are converted
def read_tsv(path, numeric):
    if not os.path.isfile(path):
        stop(f"{path} cannot be read")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                stop(f"{path}:{number} is not a row of {len(header)} fields")
            row = dict(zip(header, fields))
            for name in numeric:
                if row[name] == "-":
                    row[name] = None
                    continue
                try:
                    row[name] = float(row[name])
                except ValueError:
                    stop(f"{path}:{number} has no number in {name}")
            rows.append(row)
    return rows


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

folder = os.path.join(arguments.signoff, arguments.level)
report = read_json(os.path.join(folder, "report.json"))
figures = report.get("figures", {})
for name in ("power_mw", "macro_power_mw", "workload_ns"):
    if not isinstance(figures.get(name), (int, float)):
        stop(f"{folder}/report.json has no figure {name}")
window_ns = figures["workload_ns"]

power = ("internal_w", "switching_w", "leakage_w")
instances = read_tsv(os.path.join(arguments.analysis, "instances.tsv"), power + ("clock_scaled_internal_w",))
macro_passes = read_tsv(os.path.join(arguments.analysis, "macros.tsv"), power)
gates = read_tsv(os.path.join(arguments.analysis, "gates.tsv"), ("enable_density", "enable_duty"))
pins = read_tsv(os.path.join(arguments.analysis, "pins.tsv"), ("density", "duty"))
summary = {}
if not os.path.isfile(os.path.join(arguments.analysis, "summary.tsv")):
    stop(f"{arguments.analysis}/summary.tsv cannot be read")
with open(os.path.join(arguments.analysis, "summary.tsv")) as handle:
    for number, line in enumerate(handle, start=1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            stop(f"summary.tsv:{number} is not a key and a value")
        summary[fields[0]] = fields[1]
for key in ("annotated_pins", "unannotated_pins", "clock_scale", "reset_toggles"):
    if key not in summary:
        stop(f"summary.tsv has no {key}")
clock_scale = float(summary["clock_scale"])
pin_activity = {row["pin"]: row for row in pins}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

REGISTER_NAMES = 20
REPAIR = re.compile(r"(place|rebuffer|wire|fanout|load_slew|max_cap|split|clone|hold|input|output)\d+$"
                    r"|eco_(long|fanout|slew)_[\d_]+$")
SCAN_PORT = re.compile(r"(eco_)?scan_(in|out)_\d+(_\d+|_buffer|_driver)$")


def leaf(name):
    return name.rsplit("/", 1)[-1]


def dynamic(row):
    return row["internal_w"] + row["switching_w"]


def total(row):
    return row["internal_w"] + row["switching_w"] + row["leakage_w"]


# Blocks hardened at another level count with that level's own sign-off
# figure, as sign-off counts them.
blocks = {}
for row in instances:
    if row["class"] == "macro" and row["cell"] not in blocks:
        block_report = os.path.join(arguments.signoff, row["cell"], "report.json")
        if os.path.isfile(block_report):
            blocks[row["cell"]] = read_json(block_report)["figures"]["power_mw"] / 1000.0

groups = collections.OrderedDict()


def add(group, internal=0.0, switching=0.0, count=1):
    entry = groups.setdefault(group, [0, 0.0, 0.0])
    entry[0] += count
    entry[1] += internal
    entry[2] += switching


passes = collections.defaultdict(dict)
for row in macro_passes:
    passes[row["instance"]][row["zeroed"]] = row

leakage = 0.0
registers = []
spare_registers = 0
for row in instances:
    name = row["instance"]
    leakage += row["leakage_w"]
    if row["class"] == "macro":
        if row["cell"] in blocks:
            add(f"Hardened blocks ({row['cell']}, own sign-off figure)", switching=blocks[row["cell"]])
            continue
        rest = passes[name].get("all")
        if rest is None:
            stop(f"macros.tsv has no pass of {name} with every clock pin zeroed")
        shares = 0.0
        for pin_name, zeroed in passes[name].items():
            if pin_name == "all":
                continue
            share = row["internal_w"] - zeroed["internal_w"]
            shares += share
            add(f"SRAM clock pin {pin_name}", share, count=1)
        add("SRAM data, address and strobe pins", rest["internal_w"], rest["switching_w"])
        pieces = shares + dynamic(rest)
        if abs(pieces - dynamic(row)) > 1e-3 * dynamic(row):
            failures.append(f"{name}: clock pin shares and the rest give {pieces * 1e3:.4f} mW, "
                            f"the instance {dynamic(row) * 1e3:.4f} mW")
    elif leaf(name).startswith("spare_") or row["kind"] in ("none", "tie"):
        spare_registers += row["class"] == "register"
        add("Spare cells, ties, antenna diodes, decap, fill", row["internal_w"], row["switching_w"])
    elif row["class"] == "tree":
        add(f"Clock tree buffers and inverters ({row['root']})", row["internal_w"], row["switching_w"])
    elif row["class"] == "gate":
        add("Clock gates", row["internal_w"], row["switching_w"])
    elif row["class"] == "register":
        if row["clock_scaled_internal_w"] is None:
            stop(f"{name} is a register without its clock pass")
        clock_pin = (row["internal_w"] - row["clock_scaled_internal_w"]) / (1.0 - clock_scale)
        row["clock_pin_w"] = clock_pin
        add("Register clock pins", clock_pin)
        add("Register internals and outputs", row["internal_w"] - clock_pin, row["switching_w"])
        registers.append(row)
    elif leaf(name).startswith("sram_hold_"):
        add("SRAM hold padding", row["internal_w"], row["switching_w"])
    elif row["kind"] in ("buffer", "inverter") and REPAIR.match(leaf(name)):
        add("Repair and port buffers", row["internal_w"], row["switching_w"])
    elif row["kind"] in ("buffer", "inverter") and SCAN_PORT.match(leaf(name)):
        add("Scan port buffers", row["internal_w"], row["switching_w"])
    else:
        add("Combinational logic", row["internal_w"], row["switching_w"])

level_total = sum(entry[1] + entry[2] for entry in groups.values()) + leakage
macro_total = sum(entry[1] + entry[2] for group, entry in groups.items()
                  if group.startswith(("SRAM clock", "SRAM data", "Hardened")))
macro_total += sum(row["leakage_w"] for row in instances if row["class"] == "macro")

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

annotated = int(summary["annotated_pins"])
unannotated = int(summary["unannotated_pins"])
annotated_pct = 100.0 * annotated / max(annotated + unannotated, 1)
if annotated_pct < arguments.annotated_pct:
    failures.append(f"{annotated_pct:.2f}% of {annotated + unannotated} pins annotated, "
                    f"sign-off requires {arguments.annotated_pct:g}%")
difference_pct = 100.0 * (level_total * 1e3 - figures["power_mw"]) / figures["power_mw"]
if abs(difference_pct) > arguments.tolerance_pct:
    failures.append(f"total {level_total * 1e3:.3f} mW against sign-off's power_mw "
                    f"{figures['power_mw']:.3f} mW ({difference_pct:+.3f}%, at most "
                    f"{arguments.tolerance_pct:g}%)")
macro_difference_pct = 100.0 * (macro_total * 1e3 - figures["macro_power_mw"]) / max(figures["macro_power_mw"], 1e-9)
if abs(macro_difference_pct) > arguments.tolerance_pct and figures["macro_power_mw"] > 0:
    failures.append(f"macros {macro_total * 1e3:.3f} mW against sign-off's macro_power_mw "
                    f"{figures['macro_power_mw']:.3f} mW ({macro_difference_pct:+.3f}%)")

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A unit is a first name component under which registers sit. Cells under
# any other name (tree, ports, repair, spares) belong to the level itself.
scopes = {row["instance"].split("/")[0] for row in registers if "/" in row["instance"]}
units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
sub_units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
LEVEL_CELLS = "(level's own cells)"
for row in instances:
    parts = row["instance"].split("/")
    if row["class"] == "macro":
        unit = parts[0] if len(parts) == 1 or parts[0] in scopes else LEVEL_CELLS
        value = blocks.get(row["cell"], total(row))
    else:
        unit = parts[0] if len(parts) > 1 and parts[0] in scopes else LEVEL_CELLS
        value = total(row)
    is_register = row["class"] == "register" and not leaf(row["instance"]).startswith("spare_")
    for table, key in ((units, unit), (sub_units, (unit, parts[1] if len(parts) > 2 else "(own cells)"))):
        entry = table[key]
        entry[0] += 1
        entry[2] += value
        if is_register:
            entry[1] += 1
            entry[3] += total(row)

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

gate_registers = collections.Counter(row["gate"] for row in registers)
gate_macro_pins = collections.Counter(row["gate"] for row in pins)
working = [row for row in registers if not leaf(row["instance"]).startswith("spare_")]
roots = sorted({row["root"] for row in working})
gate_duty = {row["gate"]: row["enable_duty"] for row in gates}
for row in working:
    if row["gate"] != "-" and row["gate"] not in gate_duty:
        stop(f"{row['instance']} sits behind {row['gate']}, which gates.tsv does not list")

# ----------------------------------------------------------------------------
# SRAM energy per access
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(?P<open>[\w.]+)\s*\((?P<open_args>[^)]*)\)\s*\{'
                   r'|(?P<close>\})'
                   r'|(?P<name>[\w.]+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;?\s*\n'
                   r'|(?P<complex>[\w.]+)\s*\((?P<complex_args>[^)]*)\)\s*;?)', re.S)
END = re.compile(r"\s*\Z")


# parse_liberty PATH: the group tree as [kind, args, attributes, children];
# text that no rule takes fails the table
def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = ["root", "", {}, []]
    stack = [root]
    position = 0
    while not END.match(text, position):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            stop(f"{path}:{line} cannot be parsed")
        if match.group("open"):
            group = [match.group("open"), match.group("open_args").strip().strip('"'), {}, []]
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                stop(f"{path} closes more groups than it opens")
        elif match.group("name"):
            stack[-1][2][match.group("name")] = match.group("value").strip().strip('"')
        else:
            stack[-1][2][match.group("complex")] = match.group("complex_args").strip().strip('"')
        position = match.end()
    if len(stack) != 1:
        stop(f"{path} leaves {len(stack) - 1} groups open")
    return root


def walk(group, kind):
    for child in group[3]:
        if child[0] == kind:
            yield child
        yield from walk(child, kind)


# pin_energies CELL: pin name to [(when, rise pJ, fall pJ)] of its scalar
# internal power tables
def pin_energies(cell):
    energies = {}
    for pin in walk(cell, "pin"):
        for entry in (child for child in pin[3] if child[0] == "internal_power"):
            values = {}
            for table in entry[3]:
                if table[0] in ("rise_power", "fall_power") and table[1] == "scalar":
                    values[table[0]] = float(table[2]["values"].strip('"'))
            if len(values) == 2:
                energies.setdefault(pin[1], []).append(
                    (entry[2].get("when", ""), values["rise_power"], values["fall_power"]))
    return energies


def condition(when):
    return frozenset(term.strip() for term in when.replace(" ", "").split("&"))


sram_cells = sorted({row["cell"] for row in instances if row["class"] == "macro" and row["cell"] not in blocks})
sram_energy = {}
for cell_name in sram_cells:
    for file_name in sorted(os.listdir(os.path.join(folder, "power"))):
        if not file_name.endswith(".lib"):
            continue
        path = os.path.join(folder, "power", file_name)
        with open(path) as handle:
            if f"cell({cell_name})" not in handle.read().replace(" ", ""):
                continue
        for cell in walk(parse_liberty(path), "cell"):
            if cell[1] == cell_name:
                sram_energy[cell_name] = (path, pin_energies(cell))
    if cell_name not in sram_energy:
        stop(f"no Liberty in {folder}/power holds {cell_name}")

KINDS = (("read", {"A_MEN", "!A_WEN", "A_REN"}), ("write", {"A_MEN", "A_WEN", "!A_REN"}),
         ("read and write", {"A_MEN", "A_WEN", "A_REN"}), ("enabled, no strobe", {"A_MEN", "!A_WEN", "!A_REN"}),
         ("none", {"!A_MEN", "!A_WEN", "!A_REN"}))


def access_energy(energies, pin, prefix):
    result = {}
    for kind, terms in KINDS:
        wanted = {term.replace("A_", prefix) for term in terms}
        found = [rise for when, rise, fall in energies.get(pin, []) if condition(when) == wanted]
        if len(found) != 1:
            stop(f"the Liberty has no single {pin} table when {' & '.join(sorted(wanted))}")
        result[kind] = found[0]
    return result


# ----------------------------------------------------------------------------
# SRAM accesses and input toggles from the probe
# ----------------------------------------------------------------------------

# {group, bits, the macro pins that one bit drives, with their count}
PROBE_GROUPS = (("address", 8, (("A_ADDR[7:0]", 1), ("A_BIST_ADDR[7:0]", 1))),
                ("data", 48, (("A_DIN[63:0]", 1),)),
                ("write strobe", 1, (("A_WEN", 1), ("A_BIST_WEN", 1))),
                ("read strobe", 1, (("A_REN", 1), ("A_BIST_REN", 1))),
                ("BIST data pattern", 1, (("A_BIST_DIN[63:0]", 64),)),
                ("BIST port select", 1, (("A_BIST_EN", 1),)))
probe = None
if arguments.probe_log:
    if not arguments.source:
        stop("--probe-log needs --source, the checkout that the probe ran")
    if not os.path.isfile(arguments.probe_log):
        stop(f"{arguments.probe_log} cannot be read")

    # The probe's simulation must run the RTL and bench that sign-off judged.
    for key, digest in report.get("inputs", {}).items():
        if key.startswith(("rtl/", "tb/", "designs/")) or key == "design.json":
            path = os.path.join(arguments.source, key)
            if not os.path.isfile(path):
                stop(f"{path} cannot be read")
            with open(path, "rb") as handle:
                if hashlib.sha256(handle.read()).hexdigest() != digest:
                    failures.append(f"{key} in {arguments.source} is not the file that sign-off judged")
    design = read_json(os.path.join(arguments.source, "designs", f"{arguments.level}.json"))
    bench_instance = "rar_tb." + design["bench"]["instance"] + "."

    EDGE = re.compile(r"EDGE (\d+) (\d+) ([01x])([01x])([01x]) ([0-9a-fx]{2}) ([0-9a-fx]{12}) ([01x])([01x])$")
    PROBE = re.compile(r"PROBE (\d+) (\S+)$")
    FIGURE = re.compile(r"FIGURE (echo_from_ns|echo_to_ns) (\d+)$")
    names = {}
    window = {}
    passed = False
    samples = collections.defaultdict(list)
    with open(arguments.probe_log) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("EDGE "):
                match = EDGE.match(line)
                if not match or "x" in line[6:]:
                    stop(f"{arguments.probe_log}:{number} is not a known EDGE line")
                fields = match.groups()
                samples[int(fields[0])].append((int(fields[1]) / 1000.0, fields[2] == "1", fields[3] == "1",
                                                fields[4] == "1", int(fields[5], 16), int(fields[6], 16),
                                                fields[7] == "1", fields[8] == "1"))
            elif line.startswith("PROBE "):
                match = PROBE.match(line)
                if not match:
                    stop(f"{arguments.probe_log}:{number} is not a known PROBE line")
                names[int(match.group(1))] = match.group(2)
            elif line.startswith(("FIGURE echo_from_ns", "FIGURE echo_to_ns")):
                match = FIGURE.match(line)
                if not match:
                    stop(f"{arguments.probe_log}:{number} is not a known FIGURE line")
                window[match.group(1)] = float(match.group(2))
            elif line == "BENCH PASS":
                passed = True
    if not passed:
        stop(f"{arguments.probe_log} has no BENCH PASS")
    if set(window) != {"echo_from_ns", "echo_to_ns"}:
        stop(f"{arguments.probe_log} does not give the workload's window")
    if abs(window["echo_to_ns"] - window["echo_from_ns"] - window_ns) > 0.5:
        failures.append(f"the probe's window of {window['echo_to_ns'] - window['echo_from_ns']:.0f} ns "
                        f"is not sign-off's {window_ns:.0f} ns")

    # A toggle counts in the cycle of the edge that first presents the new
    # value, and that cycle is disabled when A_MEN is low at the edge.
    probe = {}
    for index, path in names.items():
        if not path.startswith(bench_instance):
            continue
        match = re.search(r"g_bank\[(\d+)\]", path)
        if not match or not samples[index]:
            stop(f"{arguments.probe_log} has no bank number or no samples for {path}")
        counts = collections.Counter()
        previous = None
        for sample in samples[index]:
            time, access, write, read, address, data, bist_enable, pattern = sample
            if previous is not None and window["echo_from_ns"] < time <= window["echo_to_ns"]:
                counts["cycles"] += 1
                if not access:
                    kind = "none"
                elif read or write:
                    kind = "read and write" if read and write else "read" if read else "write"
                else:
                    kind = "enabled, no strobe"
                counts[kind] += 1
                toggles = (bin(address ^ previous[4]).count("1"), bin(data ^ previous[5]).count("1"),
                           write != previous[2], read != previous[3], pattern != previous[7],
                           bist_enable != previous[6])
                for (group, *_), value in zip(PROBE_GROUPS, toggles):
                    counts[group] += value
                    if not access:
                        counts[group + " disabled"] += value
            previous = sample
        probe[int(match.group(1))] = counts
    if len(probe) == 0:
        stop(f"{arguments.probe_log} has no SRAM under {bench_instance}")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

lines = []
energy_nj = window_ns / 1000.0


def title(text):
    lines.extend(["", text, "-" * len(text), ""])


def mw(watts):
    return f"{watts * 1e3 if abs(watts) >= 5e-7 else 0.0:9.3f}"


ORDER = ("Hardened", "SRAM clock pin", "SRAM data", "Clock tree", "Clock gates", "Register clock",
         "Register internals", "Combinational", "SRAM hold", "Repair", "Scan port", "Spare")


heading = f"Power of {arguments.level} in the workload window"
lines.extend([heading, "=" * len(heading), ""])
lines.append(f"Sign-off folder   {folder}")
lines.append(f"Window            {window_ns:,.0f} ns, energy = power x window")
lines.append(f"Annotated pins    {annotated} of {annotated + unannotated} ({annotated_pct:.2f}%)")
lines.append(f"Total             {level_total * 1e3:.3f} mW, sign-off's power_mw {figures['power_mw']:.3f} mW "
             f"({difference_pct:+.4f}%)")

title("1. Power by group")
lines.append("Dynamic power (internal and switching) of each group. Leakage of every cell is one row.")
lines.append("")
header = f"{'Group':<52} {'Cells':>6} {'Internal':>9} {'Switching':>9} {'Total mW':>9} {'Share':>6} {'Energy nJ':>10}"
lines.extend([header, "-" * len(header)])
rows = sorted(groups.items(), key=lambda item: [item[0].startswith(prefix) for prefix in ORDER].index(True))
for group, (count, internal, switching) in rows + [("Leakage, all cells", [len(instances), 0.0, 0.0])]:
    parts = ["", ""]
    if group == "Leakage, all cells":
        value = leakage
    elif group.startswith("Hardened"):
        value = switching
    else:
        value = internal + switching
        parts = [mw(internal), mw(switching)]
    value = value if abs(value) >= 5e-7 else 0.0
    count_text = "" if group.startswith(("Register internals", "SRAM clock pin A_BIST", "SRAM data")) else count
    lines.append(f"{group:<52} {count_text:>6} {parts[0]:>9} {parts[1]:>9} {mw(value)} "
                 f"{100.0 * value / level_total:5.1f}% {value * 1e3 * energy_nj:10.1f}")
lines.append("-" * len(header))
standard = level_total - macro_total
lines.append(f"{'Standard cells':<52} {'':>6} {'':>9} {'':>9} {mw(standard)} {100.0 * standard / level_total:5.1f}% "
             f"{standard * 1e3 * energy_nj:10.1f}")
lines.append(f"{'Macros':<52} {'':>6} {'':>9} {'':>9} {mw(macro_total)} {100.0 * macro_total / level_total:5.1f}% "
             f"{macro_total * 1e3 * energy_nj:10.1f}")
lines.append(f"{'Total':<52} {'':>6} {'':>9} {'':>9} {mw(level_total)} {100.0:5.1f}% "
             f"{level_total * 1e3 * energy_nj:10.1f}")
lines.append("")
lines.append(f"A register's clock pin power is its internal power less that with the clock pin's toggle density "
             f"scaled by {clock_scale:g}.")
if groups.keys() & {"SRAM data, address and strobe pins"}:
    lines.append("An SRAM clock pin's power is the macro's internal power less that with the pin's toggle density "
                 "at zero.")
lines.append(f"Registers whose reset pin toggles in the window, where that split is approximate: "
             f"{summary['reset_toggles']}.")
lines.append(f"Registers: {len(working)} clocked, {spare_registers} spare (counted with the spare cells).")

title("2. Power by unit")
lines.append("All power (internal, switching and leakage) of the cells under each name. Units above 10% of the "
             "level's standard cells are split one level down.")
lines.append("")
header = f"{'Unit':<46} {'Cells':>6} {'Registers':>9} {'Register mW':>11} {'Total mW':>9} {'Share':>6}"
lines.extend([header, "-" * len(header)])
for unit, (count, register_count, value, register_value) in sorted(units.items(), key=lambda item: -item[1][2]):
    lines.append(f"{unit:<46} {count:>6} {register_count:>9} {register_value * 1e3:11.3f} {mw(value)} "
                 f"{100.0 * value / level_total:5.1f}%")
    if unit != LEVEL_CELLS and value > 0.1 * standard:
        parts = [(key[1], entry) for key, entry in sub_units.items() if key[0] == unit]
        if len(parts) > 1:
            for part, (count, register_count, value, register_value) in sorted(parts, key=lambda item: -item[1][2]):
                lines.append(f"  {part:<44} {count:>6} {register_count:>9} {register_value * 1e3:11.3f} "
                             f"{mw(value)} {100.0 * value / level_total:5.1f}%")

title("3. Registers by name")
lines.append(f"The {REGISTER_NAMES} register names (bit and generate indices merged) that draw most, with their "
             f"clock pins' share and the mean enable of their clock gates.")
lines.append("")
stems = collections.defaultdict(list)
for row in working:
    stems[re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*$", "", row["instance"]))].append(row)
header = f"{'Register':<52} {'Count':>6} {'Clock pin mW':>12} {'Total mW':>9} {'Mean enable':>11}"
lines.extend([header, "-" * len(header)])
ranked = sorted(stems.items(), key=lambda item: -sum(total(row) for row in item[1]))
for stem, members in ranked[:REGISTER_NAMES]:
    enable = sum(gate_duty.get(row["gate"], 1.0) for row in members) / len(members)
    lines.append(f"{stem:<52} {len(members):>6} {sum(row['clock_pin_w'] for row in members) * 1e3:12.3f} "
                 f"{mw(sum(total(row) for row in members))} {enable:11.3f}")
rest = [row for stem, members in ranked[REGISTER_NAMES:] for row in members]
if rest:
    lines.append(f"{'(other names)':<52} {len(rest):>6} {sum(row['clock_pin_w'] for row in rest) * 1e3:12.3f} "
                 f"{mw(sum(total(row) for row in rest))}")

title("4. Clock gates")
lines.append("Registers behind a clock gate, and the mean share of cycles in which a register's clock pin is "
             "clocked (the gate's enable duty, or 1 without a gate).")
lines.append("")
header = f"{'Clock':<10} {'Registers':>9} {'Gated':>6} {'Gated share':>11} {'Mean enable':>11}"
lines.extend([header, "-" * len(header)])
for root in roots:
    members = [row for row in working if row["root"] == root]
    gated = [row for row in members if row["gate"] != "-"]
    enable = sum(gate_duty.get(row["gate"], 1.0) for row in members) / len(members)
    lines.append(f"{root:<10} {len(members):>9} {len(gated):>6} {100.0 * len(gated) / len(members):10.1f}% "
                 f"{enable:11.3f}")
lines.append("")
lines.append("Each gate's enable duty in the window (GATE pin) and what it clocks:")
lines.append("")
header = f"{'Gate':<52} {'Clock':<8} {'Enable':>7} {'Registers':>9} {'Macro pins':>10}"
lines.extend([header, "-" * len(header)])
for row in gates:
    name = row["gate"]
    lines.append(f"{name:<52} {row['root']:<8} {row['enable_duty']:7.3f} {gate_registers.get(name, 0):>9} "
                 f"{gate_macro_pins.get(name, 0):>10}")

if sram_cells:
    title("5. SRAM accesses")
    for cell_name in sram_cells:
        path, energies = sram_energy[cell_name]
        functional = access_energy(energies, "A_CLK", "A_")
        test = access_energy(energies, "A_BIST_CLK", "A_BIST_")
        lines.append(f"Energy per access of {cell_name} in {os.path.basename(path)}: scalar tables (no slew or load "
                     f"index), charged on the clock pin's rising edge.")
        lines.append("")
        header = f"{'Strobes at the edge':<22} {'A_CLK pJ':>9} {'A_BIST_CLK pJ':>13}"
        lines.extend([header, "-" * len(header)])
        for kind, _ in KINDS:
            lines.append(f"{kind:<22} {functional[kind]:9.3f} {test[kind]:13.3f}")
        lines.append("")

        srams = [row for row in instances if row["class"] == "macro" and row["cell"] == cell_name]
        clock_rate = pin_activity.get("clk", {}).get("density")
        if not clock_rate:
            stop("pins.tsv has no activity of the clk port")
        lines.append("Per bank, by the analysis (activity file) and by the probe's count of edges in the window. "
                     "The analysis charges each clock pin with the product of the strobes' duties.")
        lines.append("")
        header = (f"{'Bank':<5} {'Edges/cycle':>11} {'MEN':>6} {'WEN':>6} {'REN':>6} {'A_CLK mW':>9} "
                  f"{'BIST mW':>8} {'Read':>6} {'Write':>6} {'None':>6} {'Accesses mW':>11}")
        lines.extend([header, "-" * len(header)])
        bank_pattern = re.compile(r"g_bank\[(\d+)\]")
        sums = collections.Counter()
        for sram in srams:
            name = sram["instance"]
            bank = int(bank_pattern.search(name).group(1)) if bank_pattern.search(name) else None
            activity = {pin: pin_activity.get(f"{name}/{pin}") for pin in ("A_CLK", "A_MEN", "A_WEN", "A_REN")}
            if None in activity.values():
                stop(f"pins.tsv lacks a clock or strobe pin of {name}")
            shares = {pin: sram["internal_w"] - passes[name][pin]["internal_w"] for pin in ("A_CLK", "A_BIST_CLK")}
            edges = activity["A_CLK"]["density"] / clock_rate
            sums["A_CLK"] += shares["A_CLK"]
            sums["A_BIST_CLK"] += shares["A_BIST_CLK"]
            text = (f"{bank if bank is not None else name:<5} {edges:11.3f} {activity['A_MEN']['duty']:6.3f} "
                    f"{activity['A_WEN']['duty']:6.3f} {activity['A_REN']['duty']:6.3f} {mw(shares['A_CLK'])} "
                    f"{shares['A_BIST_CLK'] * 1e3:8.3f}")
            if probe is not None and bank in probe:
                counts = probe[bank]
                cycles = counts["cycles"]
                accesses_mw = sum(counts[kind] * functional[kind] for kind, _ in KINDS) / window_ns
                sums["accesses"] += accesses_mw
                sums["other kinds"] += counts["read and write"] + counts["enabled, no strobe"]
                text += (f" {counts['read'] / cycles:6.3f} {counts['write'] / cycles:6.3f} "
                         f"{counts['none'] / cycles:6.3f} {accesses_mw:11.3f}")
                difference = abs((cycles - counts["none"]) / cycles - activity["A_MEN"]["duty"])
                if difference > arguments.duty_tolerance:
                    failures.append(f"bank {bank}: the probe's access share differs from A_MEN's duty by "
                                    f"{difference:.4f}")
            lines.append(text)
        lines.append("-" * len(header))
        text = f"{'All':<5} {'':>11} {'':>6} {'':>6} {'':>6} {mw(sums['A_CLK'])} {sums['A_BIST_CLK'] * 1e3:8.3f}"
        if probe is not None:
            text += f" {'':>6} {'':>6} {'':>6} {sums['accesses']:11.3f}"
        lines.append(text)
        if probe is not None:
            cycles = next(iter(probe.values()))["cycles"]
            lines.append("")
            lines.append(f"Edges with both strobes or with neither strobe while enabled: {sums['other kinds']:.0f}.")
            lines.append(f"Probe: {bench_instance.rstrip('.')}, {cycles} edges in the window. Accesses mW is the "
                         f"probe's accesses of each kind times the A_CLK energy, over the window.")

            title("6. SRAM input toggles while not enabled")
            lines.append("Bit toggles per cycle on the SRAM's inputs in cycles whose edge finds A_MEN low, the share "
                         "of each group's toggles that fall in such cycles, and their energy by the Liberty's "
                         "disabled-state tables (mean of rise and fall, summed over the pins that the net drives).")
            lines.append("")
            header = f"{'Bank':<5} {'Inputs':<24} {'Bits':>5} {'Toggles/cycle':>13} {'Share':>6} {'uW':>8}"
            lines.extend([header, "-" * len(header)])
            for bank in sorted(probe):
                counts = probe[bank]
                for group, bits, driven in PROBE_GROUPS:
                    per_toggle = 0.0
                    for pin_name, count in driven:
                        tables = energies.get(pin_name, [])
                        disabled_state = {"!A_BIST_MEN" if pin_name.startswith("A_BIST_") else "!A_MEN"}
                        found = [(rise + fall) / 2 for when, rise, fall in tables
                                 if not when or condition(when) == disabled_state]
                        if len(found) != 1:
                            stop(f"the Liberty has no single {pin_name} table for the disabled state")
                        per_toggle += found[0] * count
                    disabled = counts[group + " disabled"]
                    share = 100.0 * disabled / counts[group] if counts[group] else 0.0
                    microwatts = disabled * per_toggle / window_ns * 1e3
                    lines.append(f"{bank:<5} {group:<24} {bits:>5} {disabled / counts['cycles']:13.3f} "
                                 f"{share:5.1f}% {microwatts:8.2f}")

title("Result")
for failure in failures:
    lines.append(f"POWER-TABLE FAIL {arguments.level}: {failure}")
if not failures:
    lines.append(f"POWER-TABLE PASS {arguments.level}: {level_total * 1e3:.3f} mW, sign-off {figures['power_mw']:.3f} mW")

with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
