# Talavera-RAR range-ambiguity resolver

The resolver turns echo timestamps of a long-range automotive lidar receiver
into per-pixel ranges. Three interleaved pulse trains fold range at about 64 m
each; every echo is unfolded into four candidate ranges, counted in 256
one-meter bins per pixel and train, and the bins in which all three trains
agree are reported as up to two targets per pixel. It is built in IHP SG13G2
at 137 MHz as one partition, `rar_part` (four 256x64 SRAMs), hardened once and
placed four times under the top, `rar_top`.

![rar_top with its four partitions](runs/rar_top.png)

![rar_part routed](runs/rar_part.png)

## Targets and measured results

The design is **not signed off**. The last `make signoff` (run `release-5`,
`runs/release-5.rst`) ran from an empty `build/` at commit `f4064a1` with no
step by hand. `rar_part` gave `SIGNOFF FAIL` on hold at the fast corner
alone (-0.059 ns on 29 scan paths, from the boundary loads on its clock pin).
`rar_top` gave `SIGNOFF FAIL` on one setup endpoint (-0.075 ns), on the die
area (the outline had grown with the top's cells) and on levels, which waits
for a passing partition. Its DRC, LVS, antenna, placement and IR passed. The
fixes are in the tree after `f4064a1` and wait for the next `make signoff`,
and each miss stands in `signoff/pending`. A trial ECO at `1035932` on a copy of
release-5's partition database gave `SIGNOFF PASS` for `rar_part` (+0.123 ns
setup, +0.032 ns hold), and the same ECO on the top left one endpoint short
(-0.041 ns), as `runs/release-5.rst` records. Neither trial is a run from an
empty build. The table gives
each target of the specification against the latest measurement.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained rate, spec intervals | at least 1,600 echoes per 1,000 cycles | 1,756 | release-5 (bench `workload`) | `f4064a1` |
| Sustained rate, 58-bin intervals | at least 1,600 | 1,602 | release-5 (bench `workload58`) | `f4064a1` |
| Partition size | about 17,000 cells | 17,499 synthesized, 21,365 placed | release-5 | `f4064a1` |
| Top size, own cells | about 12,000 cells | 18,728 synthesized, 22,294 placed | release-5 | `f4064a1` |
| Block size | about 80,000 placed cells | 107,754 placed (82,897 logic cells of all levels) | release-5 | `f4064a1` |
| Partition starting utilization | 56% | 55.82% | release-5 (`2_outline.rpt`) | `f4064a1` |
| Partition outline | aspect at most 1.6:1, die area at most 1,071,000 um2 | die 1004.64 x 1065.96 um (1,070,906 um2) | release-5 | `f4064a1` |
| Top outline | two rows around a spine, die area at most 5,055,000 um2 | die 2089.44 x 2430.54 um (5,078,467 um2), a miss; held at 2089.44 x 2419.20 um from `b0f6337` | release-5 | `f4064a1` |
| Channels between partitions | at most 40 um | 39.84 um | release-5 | `f4064a1` |
| Setup, partition, slow | at least 0 | +0.124 ns | release-5 | `f4064a1` |
| Hold, partition, fast | at least 0 | -0.059 ns, 29 endpoints (pending) | release-5 | `f4064a1` |
| Clock-pin slew, partition, typical | at most 150 ps | 94.1 ps | release-5 | `f4064a1` |
| Setup, top, slow | at least 0 | -0.075 ns, 1 endpoint (pending) | release-5 | `f4064a1` |
| Hold, top, fast | at least 0 | +0.081 ns | release-5 | `f4064a1` |
| Clock-pin slew, top, typical | at most 150 ps | 54.0 ps | release-5 | `f4064a1` |
| Static IR, partition | 0.6% | 0.176% at 76.56 mW (peak-workload window) | release-5 | `f4064a1` |
| Static IR, top | 1.0% | 0.82% at 342.8 mW for the block | release-5 | `f4064a1` |
| IR at 1.25 times peak power | 2% per rail, both levels added | 1.18% (VDD), 1.25% (VSS) | release-5 (own check) | `f4064a1` |
| Decap | at least 50% of free sites | 60.1% partition, 55.8% top | release-5 (own check) | `f4064a1` |
| Spare cells | 2% of cell area, every cell within 150 um | 2.10% and 2.25%, no cell over 150 um | release-5 (own check) | `f4064a1` |
| Antenna, slew, capacitance | none over | pass at both levels | release-5 | `f4064a1` |
| Placement | legal | pass at both levels | release-5 | `f4064a1` |
| DRC | no error | pass at both levels | release-5 | `f4064a1` |
| LVS | no error | pass at both levels | release-5 | `f4064a1` |
| Memory BIST in gate simulation | passes | passes on both levels' final netlists | release-5 | `f4064a1` |
| Mutants | 85% of 30, 70% of 20 | partition 86.7% and 90%, top 100% and 95% | release-5 | `f4064a1` |
| Coverage | 90% lines and branches | 99.4% lines, 98.1% branches (partition) | release-5 | `f4064a1` |
| Flat timing across the hierarchy | no miss | setup -0.042 ns, hold -0.044 ns (the misses above, pending) | release-5 (own check) | `f4064a1` |

The four-state simulation and the scan shift simulation of every chain (5
in the partition, 25 at the top) passed in `release-5`. The cell table of
both levels by class is in the datasheet, section 15.

## RTL freeze

The RTL was frozen at commit `fe56dc4` and changed once after it, at
`1c8349d`, for the top's setup miss of run `release-4` (-0.129 ns through
27 logic levels of the echo steering's group tracker). The tracker was
made shallower and a close no longer costs a settling cycle, with every
port's behaviour within `doc/interface.rst`. The RTL is frozen at `1c8349d`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | datasheet, interface specification, integration notes, design review, verification |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC files per level and mode (`func`, `shift`, `bist`) |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of both levels |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks and the sizing run |
| `runs/` | table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs the tools of the machine image: Yosys with its built-in
slang front end, Verilator, Icarus Verilog, OpenROAD and OpenSTA,
OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, the IHP SG13G2 kit
(`PDK_ROOT`), Python 3, and the `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` from `signoff` is signed off.

## Test command

```
make ci
```

`make ci` regenerates and compares the test cases, runs the model's unit
tests, runs `signoff run --only lock,design,bench,coverage` and the mutant
check on both levels, takes `rar_part` through placement with the flow's stop
checks, holds the placed partition to the floorplan and scan targets (and shows
that check failing on a damaged copy), and runs `signoff run --early` on both
levels. `.ci/run` installs what is missing and calls it.

## Sign-off build

```
make signoff NUM_CORES=8 SIGNOFF_ARGS=--record
```

`make signoff` builds both levels from the RTL to their filled GDS (the
partition's route, two ECO rounds, density fill and views written one corner
per session; the top on those views, its two ECO rounds and fill). The first
ECO round adds buffers for slew, capacitance, fanout and long nets, and the
second sizes cells and adds hold buffers on a new extraction. It then runs
`signoff` on `signoff/rar_part.toml` while the top is built and then on
`signoff/rar_top.toml`, and runs the project's own checks: four-state
simulation, scan shift simulation of every chain in the final netlists,
flat timing across the hierarchy in every mode and corner, and the targets
that `signoff` does not measure. It ends with the cell table of both levels
(`make cell-table`), the hand-off views (`make handoff`) and the top's drop
maps (`make ir-map`). Each verdict goes to `build/signoff/summary.txt`.

Tracked files first take back the dates of their last recorded content
(`scripts/stage_inputs.py`, record in `build/input_dates.json`), so a fresh
checkout on a recovered `build/` redoes only the stages whose inputs changed
in content. Note that the flow's own stages follow the RTL, constraints and
libraries, not the hook scripts.

## Hand-off views

```
make handoff
```

`make handoff` (also `make views`) writes the views of both levels to
`build/handoff/rar_part` and `build/handoff/rar_top` from the final databases
of `make signoff`, and lists every file with its size, source database and
commit in `build/handoff/MANIFEST.csv`. It stops when a database, a view or a
product is missing or empty, and it never starts the flow. On the
release-4 build it takes about three minutes at two threads.

The files of each level are listed below (`NAME` is `rar_part` or `rar_top`).

| File | Contents |
|------|----------|
| `NAME.gds` | filled GDS, the top's with the partition's layout in its four places |
| `NAME.lef` | abstract with antenna gate and diffusion areas on its signal pins |
| `NAME_slow.lib`, `_typ`, `_fast` | timing model, one corner per session, without a driving cell |
| `NAME.v`, `NAME_supplies.v` | netlist without physical-only cells, and with supply pins and every cell |
| `NAME_slow.spef`, `_typ`, `_fast` | the flow's extraction, capacitance 1.12, 1.00 and 0.88 times nominal |
| `NAME_func.sdc`, `_shift`, `_bist` | each mode's constraints as written back by OpenSTA, with no sourced file |

The partition's Liberty and SPEF are those that the top was built on. Its
abstract is the same file with antenna areas added. Note that the mode
constraints name the register of each clock's mean arrival as the reference
pin of the port delays, so they hold only for this layout.

`make ir-map` draws the static drop of each supply rail of the top
(`build/ir_map/rar_top_VDD.png` and `rar_top_VSS.png`) from the voltage files
of its last sign-off run, at 1.25 times the workload's power. The worst node
is ringed and the taps are black. `build/ir_map/ir_map.txt` gives the top's
and the partition's drops and their sum against the 2% limit.
