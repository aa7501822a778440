# ============================================================================
# gating_enables.py : clock-gated registers as enable registers
# ============================================================================

# python3 scripts/gating_enables.py --top MODULE INPUT.il OUTPUT.il
#
# A register on the GCLK of a latch-based clock gate takes, at cycle level,
# the gate's CLK edges for which GATE | SCE was high before the edge. Each
# such register is moved onto the gate's CLK with that enable, and the gate
# is removed. Anything else on a gate's output stops the script.

import argparse
import pathlib
import re
import sys

# Clock gate cells and their pins: clock, enable, test enable, gated clock
GATE_CELLS = {"\\sg13g2_slgcp_1": ("CLK", "GATE", "SCE", "GCLK")}

# Register types on a gated clock and the enable type that replaces each
ENABLE_TYPES = {
    "$dff": "$dffe", "$dffe": "$dffe",
    "$adff": "$adffe", "$adffe": "$adffe",
    "$aldff": "$aldffe", "$aldffe": "$aldffe",
    "$dffsr": "$dffsre", "$dffsre": "$dffsre",
    "$sdff": "$sdffce", "$sdffce": "$sdffce",
}


def fail(message):
    sys.exit(f"GATING FAIL: {message}")


def high(value):
    digits = value.split("'")[-1]
    return int(digits, 2 if "'" in value else 10) == 1


class Cell:
    def __init__(self, start, lines):
        self.start = start
        self.end = start + len(lines) - 1
        _, self.type, self.name = lines[0].split()
        self.parameters = {}
        self.connections = {}
        for line in lines[1:-1]:
            fields = line.split(None, 2)
            if fields[0] == "parameter":
                self.parameters[fields[1]] = fields[2]
            elif fields[0] == "connect":
                self.connections[fields[1][1:]] = fields[2]
            else:
                fail(f"unparsed line in cell {self.name}: {line.strip()}")


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("input", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
arguments = parser.parse_args()

lines = [line for line in arguments.input.read_text().splitlines() if line.strip()]

# Module body
top = "\\" + arguments.top
try:
    first = lines.index(f"module {top}")
except ValueError:
    fail(f"no module {arguments.top} in {arguments.input}")
last = lines.index("end", first)

wires = {}
cells = []
aliases = []
index = first + 1
while index < last:
    line = lines[index]
    if line.startswith("  wire "):
        fields = line.split()
        width = int(fields[fields.index("width") + 1]) if "width" in fields else 1
        wires[fields[-1]] = width
    elif line.startswith("  cell "):
        end = lines.index("  end", index)
        cells.append(Cell(index, lines[index:end + 1]))
        index = end
    elif line.startswith("  connect "):
        fields = line.split()
        if len(fields) == 3 and wires.get(fields[1]) == 1 and wires.get(fields[2]) == 1:
            aliases.append((index, fields[1], fields[2]))
    elif line.startswith(("  process", "  memory", "  switch")):
        fail(f"{arguments.top} still holds a {line.split()[0]}, run proc and memory first")
    index += 1

# Nets joined by plain connections
parent = {}


def find(name):
    parent.setdefault(name, name)
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


for _, left, right in aliases:
    parent[find(left)] = find(right)

# Gates and the nets of their outputs
gates = [cell for cell in cells if cell.type in GATE_CELLS]
gated_net = {}
for gate in gates:
    for pin in GATE_CELLS[gate.type]:
        if pin not in gate.connections:
            fail(f"gate {gate.name} has no {pin} connection")
    output = gate.connections[GATE_CELLS[gate.type][3]]
    if wires.get(output) != 1:
        fail(f"gate {gate.name}: output {output} is not a one-bit wire, so it cannot be traced")
    gated_net[find(output)] = gate

for gate in gates:
    clock = gate.connections[GATE_CELLS[gate.type][0]]
    if wires.get(clock) != 1 or find(clock) in gated_net:
        fail(f"gate {gate.name}: clock {clock} is not an ungated one-bit wire")

# Every use of a gated net must be a register's clock pin
alias_lines = {line for line, _, _ in aliases}
owner = {}
for cell in cells:
    for line in range(cell.start, cell.end + 1):
        owner[line] = cell

loads = {gate.name: [] for gate in gates}
for line_index in range(first + 1, last):
    line = lines[line_index]
    if line.startswith(("  wire ", "  attribute ")) or line_index in alias_lines:
        continue
    for token in re.split(r"[\s{}]+", line):
        if not token.startswith(("\\", "$")) or find(token) not in gated_net or token not in wires:
            continue
        gate = gated_net[find(token)]
        cell = owner.get(line_index)
        if cell is gate and line.split()[1:] == ["\\" + GATE_CELLS[gate.type][3], token]:
            continue
        if cell is None:
            fail(f"gate {gate.name}: output {token} is joined to other nets ({line.strip()})")
        if cell.type not in ENABLE_TYPES or cell.connections.get("CLK") != token or line.split()[1] != "\\CLK":
            fail(f"gate {gate.name}: output {token} reaches {cell.type} {cell.name} "
                 f"({line.strip()}), which cannot be converted")
        if not high(cell.parameters["\\CLK_POLARITY"]):
            fail(f"gate {gate.name}: register {cell.name} takes the falling edge")
        loads[gate.name].append(cell)

for gate in gates:
    if not loads[gate.name]:
        fail(f"gate {gate.name}: output {gate.connections[GATE_CELLS[gate.type][3]]} clocks no register")

# Rewrite
replaced = {}
added_wires = []
added_cells = []
serial = 0


def new_wire():
    global serial
    serial += 1
    name = f"$gating${serial}"
    added_wires.append(f"  wire {name}")
    return name


def logic_cell(kind, output, *inputs):
    added_cells.append(f"  cell ${kind} {output}$cell")
    for port in ("A", "B")[:len(inputs)]:
        added_cells.append(f"    parameter \\{port}_SIGNED 0")
        added_cells.append(f"    parameter \\{port}_WIDTH 1")
    added_cells.append("    parameter \\Y_WIDTH 1")
    for port, signal in zip(("A", "B"), inputs):
        added_cells.append(f"    connect \\{port} {signal}")
    added_cells.append(f"    connect \\Y {output}")
    added_cells.append("  end")


register_bits = 0
for gate in gates:
    clock_pin, enable_pin, test_pin, _ = GATE_CELLS[gate.type]
    gate_enable = new_wire()
    logic_cell("or", gate_enable, gate.connections[enable_pin], gate.connections[test_pin])
    replaced[gate.start] = []

    for register in loads[gate.name]:
        enable = gate_enable
        if "EN" in register.connections:
            own_enable = register.connections["EN"]
            if not high(register.parameters["\\EN_POLARITY"]):
                inverted = new_wire()
                logic_cell("not", inverted, own_enable)
                own_enable = inverted
            enable = new_wire()
            logic_cell("and", enable, gate_enable, own_enable)

        block = [f"  cell {ENABLE_TYPES[register.type]} {register.name}"]
        parameters = dict(register.parameters, **{"\\EN_POLARITY": "1"})
        block += [f"    parameter {name} {value}" for name, value in parameters.items()]
        connections = dict(register.connections, CLK=gate.connections[clock_pin], EN=enable)
        block += [f"    connect \\{port} {signal}" for port, signal in connections.items()]
        block.append("  end")
        replaced[register.start] = block
        register_bits += int(register.parameters["\\WIDTH"])

# New wires go first, since RTLIL declares a wire before its use. The
# attributes above a removed gate go with it.
output_lines = []
index = 0
while index < len(lines):
    if index == first + 1:
        output_lines += added_wires
    if index == last:
        output_lines += added_cells
    if index in replaced:
        if not replaced[index]:
            while output_lines and output_lines[-1].startswith("  attribute "):
                output_lines.pop()
        output_lines += replaced[index]
        index = lines.index("  end", index) + 1
        continue
    output_lines.append(lines[index])
    index += 1

arguments.output.write_text("\n".join(output_lines) + "\n")
registers = sum(len(cells) for cells in loads.values())
print(f"gating_enables.py: {arguments.top}: {len(gates)} gates, {registers} registers "
      f"({register_bits} bits) moved to the ungated clock with enables")
