# Talavera-RAR range-ambiguity resolver

The resolver turns echo timestamps of a long-range automotive lidar receiver
into per-pixel ranges. Three interleaved pulse trains fold range at about 64 m
each; every echo is unfolded into four candidate ranges, counted in 256
one-meter bins per pixel and train, and the bins in which all three trains
agree are reported as up to two targets per pixel. It is built in IHP SG13G2
at 137 MHz as one partition, `rar_part` (four 256x64 SRAMs), hardened once and
placed four times under the top, `rar_top`.

![rar_top with its four partitions](runs/rar_top.png)

## Release 1.2 (in progress)

Release 1.2 lowers the energy that the standard cells draw over the peak
workload's window to at most 85% of release 1.1's at both levels (issue 17),
with release 1.1's function, rates, outline, pins, taps and testbench. It
is not released yet: no run of `make signoff` has passed at its commit.

The breakdown of release 1.1's power (`make power-table`, tables under
`runs/power-1.1`) showed a clock tree of `sg13g2_buf_16` throughout, and
1,800 FIFO registers at the top reloaded in every cycle. Three changes were
made, as section 4 of `doc/design_review.rst` derives:

- clock trees of `sg13g2_buf_4` leaves and an `sg13g2_buf_8` trunk,
- a clock gate on each of the top's 60 stored FIFO entries,
- staging registers at the top that load only for a write to their FIFO.

The SRAM's test-port strobes are now active only in bist mode. The SRAM's
Liberty had charged every functional access on both clock pins, so this
halves the SRAM figure of the analysis without saving energy (datasheet,
section 18.3). Every changed RTL unit is proved against release 1.1's RTL by
`make check-gating`, and the locked bench passes at both levels with
release 1.1's rates.

The partition is close to release. In trial-13 (`runs/release-13.rst`) its
standard cells draw 27.09 mW in the window, 3,690 nJ against the goal of
4,290 nJ (release 1.1: 5,050 nJ), and sign-off passed every check but the
record, which needs a recorded run, and clock slew at two pins, from a leaf
buffer that has since been enlarged. Its setup slack is +0.269 ns and its
hold slack +0.024 ns, which the repair rounds now raise. The table below
gives that trial beside release 1.1 (run `release-10`).

| Figure, partition | Release 1.1 (`release-10`, `b8af0d1`) | Trial-13 (`2b1a491`) |
|---|---|---|
| Standard cells, energy in the window | 5,050 nJ (37.09 mW) | 3,690 nJ (27.09 mW) |
| Clock tree | 20.84 mW | 11.03 mW |
| SRAMs, energy (corrected analysis) | 5,376 nJ (39.48 mW) | 2,713 nJ (19.92 mW) |
| Setup, slow corner | +0.284 ns | +0.269 ns |
| Hold, fast corner | +0.033 ns | +0.024 ns |
| Clock-pin slew, typical corner | 93.2 ps | 190.3 ps (fixed in `35e2c38`, not yet rebuilt) |
| Static drop | 0.175% | 0.168% |

The top is not built yet. Its FIFOs for two partitions share the west end of
the spine, which the gated entries' clock trees fill beyond what
legalization can place (case F5 of `doc/design_review.rst`, runs
`release-11` and trial-13). Until a run of `make signoff` passes at a
release commit, the targets table below gives release 1.1, and
`signoff/pending` holds the top's energy goal, which release 1.1 misses.

## Release 1.1

Release 1.1 is commit `b8af0d1`. The make targets and files that this
section names (`make masks`, `eco/`, `flow/scripts/metal_eco.tcl`) are
those of that commit, and release 1.2's tree builds release 1.1 by its own
make (see Building each release). It adds three health flags to the register
ring, as change request 14 (issue 14) asks: `STATUS` bit 6 (`dropped`) of
every partition, and `TRACKER` bits 3 (`late_dropped`) and 4 (`slipped`) of
the top, each high while its counter is not zero (`doc/interface.rst`
sections 7.2 and 7.3). The change was made in metal alone on release 1.0's
final layouts. The new logic at each level is made from spare cells that
release 1.0 placed for such a change: 10 in the partition and 19 in the
top, read from the committed change files `eco/rar_part.change.json` and
`eco/rar_top.change.json`. No cell was added, removed, moved or resized.

From commit `b8af0d1`, `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` ran
in a clean worktree as run `release-10` (`runs/release-10.rst`), from 20:35 to 21:52 UTC. It
found release 1.0's databases built by the same make (section 1 of the
record), applied both changes, judged both levels, and judged the release
bars of both, with nothing pending:

```
make signoff from b8af0d1, 2026-12-25 20:35 UTC
masks: PASS
handoff: PASS
rar_part: SIGNOFF PASS rar_part: 30 passed; not applicable: rebuilt, levels, faults, record
rar_top: SIGNOFF PASS rar_top: 31 passed; not applicable: rebuilt, faults, record
check-four-state: PASS
check-scan: PASS
check-flat-timing: PASS
check-targets: PASS
cell-table: PASS
ir-map: PASS
rar_part --release: SIGNOFF PASS rar_part: 31 passed; not applicable: rebuilt, levels, faults
rar_top --release: SIGNOFF PASS rar_top: 32 passed; not applicable: rebuilt, faults
```

Sign-off's `[frozen]` check compared each final layout with release 1.0's:
base layers, pins, outline and clock tree are unchanged at both levels, and
no cell was added, removed, resized or moved. It counts 27 nets rerouted in
the partition and 45 at the top.

No layer below Metal1 differs between the filled GDS of release 1.0 and
release 1.1 at either level (`make masks`, `scripts/mask_layers.py`). The
partition changes Metal1 to Metal5 and Via1 to Via4. The top, which holds
the partition, also changes the top metals, because nets that its change
touched run there. These are the masks to order:

| Level | Masks changed |
|---|---|
| rar_part | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5 |
| rar_top (the block) | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 |

The project's own checks passed in the same run (four-state simulation, scan
shift simulation of every chain, flat timing in every mode and corner, and
the targets), and the mask list, the hand-off views with their manifest, the
cell table and the drop maps were made. Commits after `b8af0d1`
change only the documents, the run records and the files under `runs/`.

The following items stay open. None of them is a signed-off target.

- The top's setup margin stays thin. On its worst path, which the change
  did not reroute, a net gained coupling from the new wires and fill around
  it (`runs/release-8.rst`); the figure is in the table below.
- The top's change reroutes nets that run on TopMetal1 and TopMetal2, so
  release 1.1 changes thirteen masks, four of them the top metals and their
  vias. A change that kept the touched nets' existing wires and routed the
  new ones below TopMetal1 would change nine.
- The bench is at sign-off's limit of twelve runs, so the new run
  `counter_flags` took the place of the `drops` run, whose case it contains.
- Top mutant 108 (a BIST start while an increment is pending) survives, as
  `doc/verification.rst` section 2.6 explains.
- The SRAM figures rest on the PDK SRAM's timing model alone, and the
  integration notes mark them as estimates.
- The requirements ask for an ECO's RTL and test changes as a patch in `eco/`
  that make applies to a copy. Here the RTL and bench change in place, as
  change request 14 asks, and release 1.0's database is rebuilt from the
  files of its own commit instead, so that make still builds it.
- Not run: the stricter copy of the PDK's antenna deck on the top's GDS, and
  any transient or dynamic drop analysis.

## Release 1.0

Release 1.0 is commit `7ba6e53`, signed off by run `release-7`
(`runs/release-7.rst`).

## Building each release

Release 1.2 is built from this tree by

```
make signoff NUM_CORES=8 SIGNOFF_ARGS=--record
```

as described under Sign-off build. Releases 1.0 and 1.1 are built by the
make of their own commits, which `flow/Makefile` unpacks under `build/` by
`git archive`:

```
make -C flow release-1.0 NUM_CORES=8
make -C flow release-1.1 NUM_CORES=8
```

`release-1.0` builds release 1.0's final databases in `build/release-1.0`.
`release-1.1` unpacks release 1.1 in `build/release-1.1` with release 1.0
beside it, since its make unpacks release 1.0 from git, and builds release
1.0 and the metal-only change on it. The `release-1.1` target has not been
run yet; release 1.1 itself was built and signed off in run `release-10`.
Each release can also be signed off in a
worktree of its own commit, as its README describes:

```
git worktree add ../rar-1.1 b8af0d1
make -C ../rar-1.1 signoff NUM_CORES=8 SIGNOFF_ARGS=--record
```

## Targets and measured results

Each target of the specification is listed with its measurement in run
`release-10` at commit `b8af0d1`, release 1.1.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained rate, specification intervals | at least 1,600 echoes per 1,000 cycles | 1,756 | release-10 (bench `workload`) | `b8af0d1` |
| Sustained rate, 58-bin intervals | at least 1,600 | 1,602 | release-10 (bench `workload58`) | `b8af0d1` |
| Partition size | about 17,000 cells | 17,508 synthesized, 21,416 placed | release-10 | `b8af0d1` |
| Top size, own cells | about 12,000 cells | 18,748 synthesized, 22,241 placed | release-10 | `b8af0d1` |
| Block size | about 80,000 placed cells | 107,905 placed (82,933 logic cells of all levels in the new synthesis) | release-10 (cell table) | `b8af0d1` |
| Partition starting utilization | 56% | 55.82% (release 1.0's floorplan) | release-10 (own check) | `b8af0d1` |
| Partition outline | aspect at most 1.6:1, die area at most 1,071,000 um2 | die 1004.64 x 1065.96 um (1,070,906 um2) | release-10 | `b8af0d1` |
| Top outline | two rows around a spine, die area at most 5,055,000 um2 | die 2089.44 x 2419.20 um (5,054,773 um2), spine 241.92 um | release-10 | `b8af0d1` |
| Channels between partitions | at most 40 um | 39.84 um | release-10 (own check) | `b8af0d1` |
| Setup, partition, slow | at least 0 | +0.284 ns | release-10 | `b8af0d1` |
| Hold, partition, fast | at least 0 | +0.033 ns | release-10 | `b8af0d1` |
| Clock-pin slew, partition | at most 150 ps | 93.2 ps | release-10 | `b8af0d1` |
| Setup, top, slow | at least 0 | +0.056 ns (release 1.0: +0.058 ns) | release-10 | `b8af0d1` |
| Hold, top, fast | at least 0 | +0.079 ns | release-10 | `b8af0d1` |
| Clock-pin slew, top | at most 150 ps | 37.4 ps | release-10 | `b8af0d1` |
| Static IR, partition | 0.6% | 0.175% at 76.57 mW (peak-workload window) | release-10 | `b8af0d1` |
| Static IR, top | 1.0% | 0.76% at 342.9 mW for the block | release-10 | `b8af0d1` |
| IR at 1.25 times peak power | 2% per rail, both levels added | 1.17% (VDD), 1.14% (VSS) | release-10 (own check) | `b8af0d1` |
| Decap | at least 50% of free sites | 60.0% partition, 53.7% top | release-10 (own check) | `b8af0d1` |
| Spare cells | 2% of cell area, every cell within 150 um | 2.07% partition and 2.19% top after the change; largest distance of a cell to its nearest cluster 136.0 um and 133.0 um | release-10 (own check) | `b8af0d1` |
| Antenna, slew, capacitance | none over | pass at both levels | release-10 | `b8af0d1` |
| Placement | legal | pass at both levels | release-10 | `b8af0d1` |
| DRC | no error | pass at both levels, the top with all four partitions placed | release-10 | `b8af0d1` |
| LVS | no error | pass at both levels | release-10 | `b8af0d1` |
| Memory BIST in gate simulation | passes | passes on both levels' final netlists, with the new run `counter_flags` | release-10 | `b8af0d1` |
| Mutants | 85% of 30, 70% of 20 | partition 86.7% and 90%, top 100% and 95% | release-10 | `b8af0d1` |
| Coverage | 90% lines and branches | 99.4% lines, 98.7% branches (partition), 99.4% and 98.4% (top) | release-10 | `b8af0d1` |
| Flat timing across the hierarchy | no miss | none in any mode or corner, setup +0.056 ns, hold +0.035 ns | release-10 (own check) | `b8af0d1` |

The four-state simulation and the scan shift simulation of every chain (5
in the partition, 25 at the top) passed in `release-10`. The cell table of
both levels by class is in the datasheet, section 15.

The partition's own layout is shown below.

![rar_part routed](runs/rar_part.png)

## RTL freeze

The RTL was frozen at commit `fe56dc4` and changed once after it, at
`1c8349d`, for the top's setup miss of run `release-4` (-0.129 ns through
27 logic levels of the echo steering's group tracker). The tracker was
made shallower and a close no longer costs a settling cycle, with every
port's behaviour within `doc/interface.rst`. It changed again at `0b054a2`,
for change request 14 (release 1.1): `STATUS` bit 6 of every partition and
`TRACKER` bits 3 and 4 of the top flag a counter that is not zero
(`doc/interface.rst` sections 7.2 and 7.3). It changed last at `440dda1`,
for the power recovery of release 1.2, from the breakdown of run
`release-10` (`doc/design_review.rst` section 4): the SRAM's test-port
strobes are active only in bist mode, each FIFO entry at the top has its
own clock gate, and each FIFO's staging registers load only on a write to
it. Release 1.0 (`7ba6e53`) keeps the RTL of `1c8349d` and release 1.1
(`b8af0d1`) that of `0b054a2`. The RTL is frozen at `440dda1`.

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
tests, runs the four-state simulation and its failing case, proves every RTL
unit changed since release 1.1 against release 1.1's RTL (`make
check-gating`) and shows that proof failing on two planted wrong enables,
runs `signoff run --only lock,design,bench,coverage` and the mutant check on
both levels, takes `rar_part` through placement with the flow's stop checks,
holds the placed partition to the floorplan and scan targets (and shows that
check failing on a damaged copy), and runs `signoff run --early` on both
levels. `.ci/run` installs what is missing and calls it.

## Sign-off build

```
make signoff NUM_CORES=8 SIGNOFF_ARGS=--record
```

`make signoff` builds both levels from the RTL to their filled GDS: the
partition's route, three repair rounds, density fill and views written one
corner per session, then the top on those views, its three repair rounds
and fill. The hand-off views (`make handoff`) are made next, before
sign-off's `--record` rewrites `runs/signoff.csv`, so that the manifest names
a clean tree. `signoff` then judges `signoff/rar_part.toml` and
`signoff/rar_top.toml`, and each level's release bars (`--release`). The
project's own checks follow: four-state simulation, scan shift simulation of
every chain in the final netlists, flat timing across the hierarchy in every
mode and corner (setup at least +0.05 ns, hold at least +0.03 ns at the fast
corner), and the targets that `signoff` does not measure. It ends with the
cell table of both levels (`make cell-table`), the top's drop maps (`make
ir-map`) and the power breakdown of both levels beside release 1.1's (`make
power-table`, `build/power_table`). Each verdict goes to
`build/signoff/summary.txt`.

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
