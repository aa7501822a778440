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

The design is **not signed off**. The last `make signoff` (run
`release-4`, from an empty `build/` at commit `18041c9`, with the later
commits that `runs/release-4.rst` lists) built both levels and judged them.
With the pending list brought to its results, `rar_part` gives
`SIGNOFF OPEN`, open only on TopMetal2 density (TM2.c), which the partition
cannot meet with its supply on TopMetal1. `rar_top` gives `SIGNOFF OPEN` as well, open on setup (-0.129 ns on 5
endpoints), the legalizer's padding report at `u_part2`, LVS and levels,
which wait for a clean partition, and off-grid pin shapes inside the kit's
SRAM, listed as a fault of the command (`tool:` row).
The table gives each target of the specification against the latest
measurement, with the run record under `runs/` and the commit of its
sources.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained rate, spec intervals | at least 1,600 echoes per 1,000 cycles | 1,753 | release-4 (bench `workload`) | `18041c9` |
| Sustained rate, 58-bin intervals | at least 1,600 | 1,602 | release-4 (bench `workload58`) | `18041c9` |
| Partition size | about 17,000 cells | 17,499 synthesized, 22,049 placed | release-4 | `18041c9` |
| Top size, own cells | about 12,000 cells | 17,944 synthesized, 23,125 placed | release-4 | `18041c9` |
| Partition starting utilization | 56% | 55.82% | release-4 (`2_outline.rpt`) | `18041c9` |
| Partition outline | aspect at most 1.6:1 | die 1004.64 x 1065.96 um, core 984.48 x 1043.28 um | release-4 | `18041c9` |
| Top outline | two rows around a spine | die 2089.44 x 2419.20 um, core 2049.12 x 2373.84 um | release-4 | `18041c9` |
| Channels between partitions | at most 40 um | 39.84 um | release-4 | `18041c9` |
| Setup, partition, slow | at least 0 | +0.090 ns | release-4 | `3942001` |
| Hold, partition, fast | at least 0 | +0.041 ns | release-4 | `3942001` |
| Clock-pin slew, partition, typical | at most 150 ps | 111.6 ps | release-4 | `3942001` |
| Setup, top, slow | at least 0 | -0.129 ns, 5 endpoints (echo steering's group tracker) | release-4 | `9f17d5a` |
| Hold, top, fast | at least 0 | +0.083 ns | release-4 | `9f17d5a` |
| Clock-pin slew, top, typical | at most 150 ps | 34.8 ps | release-4 | `9f17d5a` |
| Static IR, partition | 0.6% | 0.210% at 71.81 mW | release-4 | `18041c9` |
| Static IR, top | 1.0% | 0.72% (VDD), 0.68% (VSS) | release-4 | `9f17d5a` |
| Antenna, slew, capacitance | none over | pass at both levels | release-4 | `9f17d5a` |
| Placement, top | legal | the legalizer's padding check at `u_part2` (pending) | release-4 | `9f17d5a` |
| DRC | no error | partition: TM2.c only; top: only `metal1_pin_Offgrid` inside the kit's SRAM (`tool:` row); the fill rules and TM2.bR of release-3 pass | release-4 | `9f17d5a` |
| LVS | no error | partition passes; top open while the partition's DRC is open | release-4 | `9f17d5a` |
| Memory BIST in gate simulation | passes | passes on both levels' final netlists | release-4 | `9f17d5a` |
| Mutants | 85% of 30, 70% of 20 | partition 86.7% and 90%; top passes | release-4 | `18041c9` |
| Coverage | 90% lines and branches | 99.4% lines, 98.1% branches (partition) | release-4 | `18041c9` |

Decap share, spare cells and their reach, channel widths, flat timing
across the hierarchy, clock-path slew and IR at 1.25 times the workload's
power are measured by the project's own checks at the end of
`make signoff`. In `release-4` the four-state simulation and the scan shift
simulation (5 chains in the partition, 25 at the top) passed. The targets
check failed on decap (48.8% of the partition's free sites, 46.5% of the
top's, against 50%), while spares (2.06% and 2.12%, no cell over 150 um
from a cluster), channels (39.84 um) and IR at 1.25 times the power
(1.16% of 2.0%) passed. Flat timing across the hierarchy failed with setup
-0.303 ns on the echo steering's group tracker and hold misses of up to
-0.035 ns from two top inputs and -0.008 ns inside `u_part0`. Both misses
stand in `signoff/pending` (`runs/release-4.rst`).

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
