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
`release-2`, from commit `e5d6df9`) gave `SIGNOFF OPEN` for `rar_part`:
every check passed or failed only on an item of `signoff/pending`. In that
run the top's ECO stage failed to legalize its new cells (`runs/release-2.rst`).
Run `release-3` ran the corrected ECO on the routed top by hand and gave
`SIGNOFF FAIL rar_top` (`runs/release-3.rst`). The ECO made setup worse
(-0.76 ns against -0.147 ns on the base top) and left three antenna nets,
and IR stays at 1.29% against 1.0%.
The table gives each target of the specification against the latest
measurement, with the run record under `runs/` and the commit of its
sources. Figures marked as estimates rest on placement parasitics.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained rate, spec intervals | at least 1,600 echoes per 1,000 cycles | 1,753 | release-2 (bench `workload`) | `e546241` |
| Sustained rate, 58-bin intervals | at least 1,600 | 1,602 | release-2 (bench `workload58`) | `e546241` |
| Partition size | about 17,000 cells | 17,499 synthesized, 21,940 placed | release-2 | `e546241` |
| Top size, own cells | about 12,000 cells | 17,944 synthesized | release-1 | `e546241` |
| Partition starting utilization | 56% | 55.82% | release-2 (`2_outline.rpt`) | `e546241` |
| Partition outline | aspect at most 1.6:1 | die 1004.64 x 1065.96 um, core 984.48 x 1043.28 um | release-2 | `e546241` |
| Top outline | two rows around a spine | die 2089.44 x 2419.20 um, core 2049.12 x 2373.84 um | release-2 | `e546241` |
| Channels between partitions | at most 40 um | 39.84 um | release-2 | `e546241` |
| Setup, partition, slow | at least 0 | -0.50 ns, 1 endpoint (MBIST address counter) | release-2 | `e5d6df9` |
| Hold, partition, fast | at least 0 | +0.042 ns | release-2 | `e5d6df9` |
| Clock-pin slew, partition, typical | at most 150 ps | 40.0 ps | release-2 | `e5d6df9` |
| Setup, top, slow | at least 0 | -0.147 ns, 12 endpoints on the base top; -0.76 ns, 13 endpoints after its ECO | release-1, release-3 | `e546241`, `3af3f0f` |
| Antenna, top | none | pass on the base top; 3 nets after its ECO | release-1, release-3 | `e546241`, `3af3f0f` |
| Static IR, partition | 0.6% | 0.157% at 71.75 mW | release-2 | `e5d6df9` |
| Static IR, top | 1.0% | 1.29% (VSS), 1.28% (VDD): missed | release-3 | `3af3f0f` |
| Antenna, router violations, partition | none | 0 and 0 | release-2 | `e5d6df9` |
| DRC | no error | partition: TopMetal2 density (TM2.c) only, which the partition cannot meet with its supply on TopMetal1 | release-2 | `e5d6df9` |
| LVS | no error | partition passes; top open while the partition's DRC is open | release-2, release-1 | `e5d6df9` |
| Memory BIST in gate simulation | passes | passes on both levels' final netlists | release-1, release-2 | `e546241` |
| Mutants | 85% of 30, 70% of 20 | partition 86.7% and 90%; top passes | release-2, release-1 | `e546241` |
| Coverage | 90% lines and branches | 99.4% lines, 98.1% branches (partition) | release-2 | `e546241` |

Decap share, spare cells and their reach, channel widths, flat timing
across the hierarchy, clock-path slew and IR at 1.25 times the workload's
power are measured by the project's own checks at the end of
`make signoff`. In `release-2` the partition's parts passed (decap 59.4% of
free sites, spares 2.07% of cell area with no cell over 150 um from a
cluster, 5 scan chains shift); the top's parts failed for want of the
repaired top (`runs/release-2.rst`).

## RTL freeze

The RTL is frozen at commit `fe56dc4`. The layouts of run `release-2` were
synthesized from `e546241`, whose RTL differs only in how `rar_coinc` maps
its slices to units (a generate loop in place of a loop in `always_comb`,
which Icarus could not elaborate); sign-off's equivalence check passes
between the frozen RTL and that netlist.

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
that `signoff` does not measure. Each verdict goes to
`build/signoff/summary.txt`. Stages are redone only when their inputs are
newer. From an empty `build/` it takes about three hours at eight threads.
