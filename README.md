# Talavera-RAR range-ambiguity resolver

The resolver turns echo timestamps of a long-range automotive lidar receiver
into per-pixel ranges. Three interleaved pulse trains fold range at about 64 m
each; every echo is unfolded into four candidate ranges, counted in 256
one-meter bins per pixel and train, and the bins in which all three trains
agree are reported as up to two targets per pixel. It is built in IHP SG13G2
at 137 MHz as one partition, `rar_part` (four 256x64 SRAMs), hardened once and
placed four times under the top, `rar_top`.

![rar_top with its four partitions, run release-18](runs/rar_top.png)

## Release 1.2 (signed off)

Release 1.2 is a new layout of both levels from the RTL frozen at
`7b76fb7`. Beside release 1.1 the RTL holds these changes:

- Power (`440dda1`): each FIFO entry at the top and each FIFO's staging
  registers have their own clock gate, and the SRAMs' test-port strobes are
  active only in bist mode (`doc/design_review.rst`, section 4).
- Result order (`db4409f`): a partition's results leave in group order in
  every case, also when a group closes while the half before it still
  waits for its readout (`doc/interface.rst`, section 6).
- BIST (`8e80072`): a start refused while a BIST runs leaves that run's
  `bist_done` and `bist_fail` (`doc/interface.rst`, sections 7.2, 8 and 9).
- Echo steering (`7b76fb7`): the group tracker forms the successor of each
  head group from the head register, so the lane inputs reach only the
  head and skid registers. Behaviour at the ports is unchanged cycle for
  cycle.

The top's layout ends with a closing ECO on its routed database
(`flow/scripts/close_eco.tcl`, design review F17), which mends release-17's
last misses where they lie and leaves every other cell in place.

From commit `5f6ee2d`, `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`
ran as run `release-18` (`runs/release-18.rst`) from 16:28 to 17:16 UTC on
2026-12-27. The partition of run `release-16` and the top of `release-18`
had been built from the same files before it (the run record, section 2),
so it found every stage up to date, judged both levels and their release
bars, and ran the own checks. Its summary:

```
make signoff from 5f6ee2d, 2026-12-27 16:28 UTC
handoff: PASS
rar_part: SIGNOFF PASS rar_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record [exit 0]
rar_top: SIGNOFF PASS rar_top: 30 passed; not applicable: frozen, rebuilt, faults, record [exit 0]
check-four-state: PASS
check-scan: PASS
check-flat-timing: PASS
check-targets: PASS
cell-table: PASS
ir-map: PASS
power-table: PASS
rar_part --release: SIGNOFF PASS rar_part: 30 passed; not applicable: frozen, rebuilt, levels, faults [exit 0]
rar_top --release: SIGNOFF PASS rar_top: 31 passed; not applicable: frozen, rebuilt, faults [exit 0]
```

Both levels and both levels' release bars read SIGNOFF PASS, every own
check passed, and `make signoff` ended with `verdict_check: PASS (4
sign-off verdicts, 8 steps)`, so release 1.2 is signed off. The top reads
setup +0.056 ns at the slow corner (release-17: -0.106 ns on 5 endpoints)
and hold +0.067 ns at the fast corner, and flat timing reads setup
+0.124 ns and hold +0.056 ns. These items stay open:

- The sustained rate with all three intervals at 58 bins is 1.568 to 1.596
  echoes per cycle at `MERGE_DEPTH` 5 (`make rate-58`, eight seeds of six
  groups, commit `2f9fe40`), under the plan's 1.6 (`rate-58` in
  `signoff/pending`). The workload58 run's 1,602 is one case of four groups
  with exactly 2,048 echoes per partition each. At the specification's
  intervals the sustained rate is 1.704 to 1.729 (`make rate-spec`), so the
  requirement's 1.6 is met. Depth 8 sustains 1.613 to 1.652 at 58 bins but
  needs about 10% more cells than the partition's outline holds at 56%
  starting utilization, so the depth stays 5 (datasheet, sections 13 and 15).
- The repair rounds' legalization still frees thousands of cells when a
  changed cell finds no room (design review F13), and the platform's
  Metal5 estimate reads a third of the extracted capacitance (F16). The
  closing ECO makes up for both on this layout; a new layout would meet
  them again.
- The power breakdown before and after, the tap currents, the drop maps and
  the datasheet's power section for release 1.2 are not written.
- Not run: the stricter copy of the PDK's antenna deck on the top's GDS, and
  any transient or dynamic drop analysis.

## Release 1.1

Release 1.1 is commit `b8af0d1`. The make targets and files that this
section names (`make masks`, `eco/`, `flow/scripts/metal_eco.tcl`) are
those of that commit, and release 1.2's tree builds release 1.1 by its own
make (see Building each release). It adds three health flags to the register
ring, as change request 14 asks: `STATUS` bit 6 (`dropped`) of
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
cell table and the drop maps were made.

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

The files of release 1.1's metal-only change stay in this tree, outside the
build and CI: `eco/` (the change files and `make_change.py`),
`flow/scripts/metal_eco.tcl`, `scripts/mask_layers.py` and its failing case
`tests/cases/activ_added.py`. They run at commit `b8af0d1`, whose make and
CI use them; no target of this tree names them.
Each release can also be signed off in a
worktree of its own commit, as its README describes:

```
git worktree add ../rar-1.1 b8af0d1
make -C ../rar-1.1 signoff NUM_CORES=8 SIGNOFF_ARGS=--record
```

## Targets and measured results

Each target of the specification is listed with its measurement and the
run that made it. The figures of both levels and of the own checks come
from run `release-18`, the `make signoff` of commit `5f6ee2d`, whose
partition is the layout of run `release-16` (built at `af91e78`).
Release 1.1's figures are in `runs/release-10.rst`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained rate, specification intervals | at least 1,600 echoes per 1,000 cycles | 1,756 (bench `workload`); 1,704 to 1,729 sustained over eight random seeds (`make rate-spec`) | release-18; `make rate-spec` | `5f6ee2d`; `2f9fe40` |
| Sustained rate, 58-bin intervals | at least 1,600 | missed: 1,568 to 1,596 sustained over eight random seeds (`make rate-58`); 1,602 on the single case of bench `workload58` | `make rate-58`; release-18 | `2f9fe40`; `5f6ee2d` |
| Partition size | about 17,000 cells | 17,415 synthesized, 21,498 placed | release-18 | `5f6ee2d` |
| Top size, own cells | about 12,000 cells | 15,086 synthesized, 20,320 placed | release-18 | `5f6ee2d` |
| Block size | about 80,000 placed cells | 106,312 placed without decap and fill (four times 21,498 and 20,320); 79,285 logic cells of all levels | release-18 | `5f6ee2d` |
| Partition starting utilization | 56% | 56.16% | release-18 (own check) | `5f6ee2d` |
| Partition outline | aspect at most 1.6:1, die area at most 1,071,000 um2 | die 1004.64 x 1062.18 um (1,067,109 um2) | release-18 | `5f6ee2d` |
| Top outline | two rows around a spine, die area at most 5,055,000 um2 | die 2089.44 x 2411.64 um (5,038,977 um2), spine 241.92 um | release-18 | `5f6ee2d` |
| Channels between partitions | at most 40 um | 39.84 um | release-18 (own check) | `5f6ee2d` |
| Setup, partition, slow | at least 0.05 ns | +0.190 ns | release-18 | `5f6ee2d` |
| Hold, partition, fast | at least 0 | +0.059 ns | release-18 | `5f6ee2d` |
| Clock-pin slew, partition | at most 150 ps | 60.1 ps | release-18 | `5f6ee2d` |
| Setup, top, slow | at least 0.05 ns | +0.056 ns (release-17: -0.106 ns on 5 endpoints) | release-18 | `5f6ee2d` |
| Hold, top, fast | at least 0 | +0.067 ns | release-18 | `5f6ee2d` |
| Clock-pin slew, top | at most 150 ps | 114.6 ps | release-18 | `5f6ee2d` |
| Energy of the standard cells in the workload's window | at most 4,290 nJ (partition), 4,235 nJ (top's own) | 3,702 nJ (partition) and 2,337 nJ (top) | release-18 | `5f6ee2d` |
| Energy of the SRAMs in the window | at most 5,430 nJ per partition | 2,713 nJ | release-18 | `5f6ee2d` |
| Static IR, partition | 0.6% | 0.141% at 47.10 mW (peak-workload window) | release-18 | `5f6ee2d` |
| Static IR, top | 1.0% | 0.49% at 205.58 mW for the block | release-18 | `5f6ee2d` |
| IR at 1.25 times peak power | 2% per rail, both levels added | 0.65% (VDD), 0.78% (VSS) | release-18 (own check) | `5f6ee2d` |
| Decap | at least 50% of free sites | 60.0% partition, 52.0% top | release-18 (own check) | `5f6ee2d` |
| Spare cells | 2% of cell area, every cell within 150 um | 2.21% partition and 2.05% top; largest distance of a cell to its nearest cluster 135.5 um and 133.2 um | release-18 (own check) | `5f6ee2d` |
| Antenna, slew, capacitance | none over | pass at both levels; the top's worst slew is 2.135 ns against 2.507 ns at the slow corner | release-18 | `5f6ee2d` |
| Placement | legal | pass at both levels | release-18 | `5f6ee2d` |
| DRC | no error | pass at both levels, the top with all four partitions placed | release-18 | `5f6ee2d` |
| LVS | no error | pass at both levels | release-18 | `5f6ee2d` |
| Memory BIST in gate simulation | passes | passes on the final netlists of both levels | release-18 | `5f6ee2d` |
| Mutants | 85% of 30, 70% of 20 | partition 90% and 90%, top 100% and 95% | release-18 | `5f6ee2d` |
| Coverage | 90% lines and branches | 99.4% lines, 98.7% branches (partition), 99.4% and 98.4% (top) | release-18 | `5f6ee2d` |
| Flat timing across the hierarchy | no miss | pass in every mode and corner: setup +0.124 ns at the slow corner, hold +0.056 ns at the fast corner | release-18 (own check) | `5f6ee2d` |

The four-state simulation and the scan shift simulation of every chain (5
in the partition, 25 at the top) passed in `release-18`. The datasheet's
cell table by class (section 15) is still release-7's; `make cell-table`
writes release 1.2's from the final databases.

The partition's own layout in run `release-16` is shown below.

![rar_part routed, run release-16](runs/rar_part.png)

## RTL freeze

The RTL is frozen at `7b76fb7`. It was first frozen at `fe56dc4`, and each
later change had the reason given below.

| Commit | Change | Reason |
|---|---|---|
| `1c8349d` | shallower group tracker, and a close without a settling cycle | top setup of run `release-4`, -0.129 ns through 27 levels of the tracker |
| `0b054a2` | `STATUS` bit 6 and `TRACKER` bits 3 and 4 | change request 14 (release 1.1) |
| `440dda1` | SRAM test strobes in bist mode only, clock gates for the top's FIFO entries and staging registers | power breakdown of run `release-10` |
| `db4409f` | `rar_readout` keeps the oldest waiting half through a readout | results out of group order when a group closed while the half before it waited |
| `8e80072` | `rar_mbist` keeps a running BIST's `bist_done` and `bist_fail` through a refused start | a refused start hid a mismatch found before it |
| `7b76fb7` | successor of each head group formed from the head register | top setup of run `release-15`, -0.681 ns on the successor registers |

Release 1.0 (`7ba6e53`) keeps the RTL of `1c8349d` and release 1.1
(`b8af0d1`) that of `0b054a2`.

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
tests, shows that the verdict of `make signoff` fails on a missing, killed
or partial sign-off run and on a non-zero exit (`make check-verdict-bad`),
runs the four-state simulation and its failing case, runs the BIST
controller's unit testbench and its failing case (`make check-bist`,
`make check-bist-bad`), proves every RTL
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
corner per session, then the top on those views, its three repair rounds,
the trims of its useful-skew stages and hold cells, the two passes of its
closing ECO, the antenna fix and fill. The hand-off views (`make handoff`) are made next, before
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
`build/signoff/summary.txt`, each `signoff` verdict with the command's exit
status. The target passes only when `scripts/verdict_check.py` finds one
`SIGNOFF PASS` line for each level (or `SIGNOFF OPEN`, which `signoff` gives
only with every miss on the pending list), one `SIGNOFF PASS` line for each
level's release bars, exit status 0 for all of them, and a PASS for every
step and own check.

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
