.. ===========================================================================
.. release-4.rst : make signoff of both levels from an empty build
.. ===========================================================================

Run release-4: make signoff from an empty build
===============================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean worktree of
the repository with an empty ``build/``. It built the partition from RTL to
its views, the top on those views, and judged both levels. The scripts
changed while it ran, each time before the changed script was first used,
and the worktree followed main:

.. table:: Commits of the run

   ========= ======= ===========================================================
   Commit    Time    Stage of the run when the worktree moved to it
   ========= ======= ===========================================================
   18041c9   15:32   start, empty build
   6c0c6cf   15:44   partition global route (ECO sizing round, ``eco.tcl``)
   86cc006   16:00   partition detailed route (density fill bounds, TopMetal2
                     keep-outs, README)
   3942001   16:16   partition ECO, first round running with the script of
                     86cc006 (fallback of the legalization, ``eco.tcl``)
   0a18a84   16:57   top build (pending list)
   9f17d5a   17:26   top ECO, after its first round stopped (below)
   f31567b   18:11   before the top's sign-off (pending list)
   ========= ======= ===========================================================

A first start at ``a586d30`` stopped in the partition's global route
(``GRT-0232``, congestion after timing repair). With 12 um TopMetal1 straps,
pdngen had laid 29-column via stacks through Metal2 to Metal5 on every rail,
which took 15% of the Metal2 and Metal4 tracks. ``18041c9`` limits them to
seven columns, and the partition then routed with no overflow.

The stages ran in this order and took these times (eight threads):

.. table:: Stage times

   =============================================== ============
   Stage                                           Minutes
   =============================================== ============
   partition, synthesis to global route            about 20
   partition, detailed route                       17
   partition, two ECO rounds, GDS, fill, views     about 37
   partition sign-off (while the top was built)    about 30
   top, synthesis to detailed route                about 30
   top, two ECO rounds, GDS and fill               about 35
   top sign-off (DRC 36 of them)                   about 40
   =============================================== ============

1 Partition
-----------

The partition's sign-off in the run gave ``SIGNOFF FAIL``, because the
pending list still held its setup, slew and capacitance rows, under which
nothing failed any more (``nothing fails under the pending row``). A sign-off
run of the same layout with those rows gone (``0a18a84``, ``signoff run
signoff/rar_part.toml -j 4 --record``) gave::

   SIGNOFF OPEN rar_part (not signed off): 26 passed; open: drc; not applicable: lock, ...

The lock check is not applicable in the worktree, which has no locked limits
beside it. It passes in the checkout (CI).

.. table:: Partition, run release-4

   ============================== ==================================== ==================
   Figure                         release-4                            release-2
   ============================== ==================================== ==================
   setup, slow (func, bist)       +0.090 ns                            -0.50 ns, 1 end
   hold, fast                     +0.041 ns                            +0.042 ns
   slew, capacitance              pass                                 4 and 3 pins
   clock-pin slew, typical        111.6 ps                             40.0 ps
   port skew, slow                0.350 ns (at most 0.5)               \-
   power, static IR               71.81 mW, 0.210% (2.52 mV)           71.75 mW, 0.157%
   DRC                            TM2.c only                           TM2.c only
   LVS, antenna, gate simulation  pass                                 pass
   placed cells                   22,049                               21,940
   ============================== ==================================== ==================

The two ECO rounds met setup and the electrical limits. The first round
buffered 46 nets and 11 long nets on failing paths. Two upsized MBIST
address registers found no room with their neighbours locked, and the
fallback of ``86cc006`` then cleared 1,411 decap cells within 20 um of the
73 changed cells. The second round, on a new extraction, resized 2 cells for
15 setup endpoints, gave the 4 drivers over a slew or capacitance limit
their next drive strength and added 13 hold buffers, and legalized with
every other cell locked. Static IR rose from 0.157% to 0.210% with the
seven-column supply stacks.

The partition's density deck passed every rule but TM2.c on the filled GDS,
with Metal2 at 36.00% against the 35% minimum (Metal1 38.33%, TopMetal1
50.21%).

2 Top
-----

The top's first ECO round placed and routed its repair and then stopped on
the legalizer's own check before it wrote its database::

   [WARNING DPL-0011] Padding check failed (1).
    u_part2
   [ERROR DPL-0033] detailed placement checks failed.

``9f17d5a`` logs that check in place of stopping, and both top rounds, the
top's GDS and its fill were then run again with ``make -C flow top-eco`` and
``top-fill``, with ``-o`` on the partition's views GDS. Without it the
changed ``eco.tcl`` would have rebuilt the partition's ECO, whose database
the partition's sign-off had already judged. Two plain ``make -C flow
top-release`` calls that did start on it were stopped within a minute,
before they wrote any partition database.

The shell of ``make signoff`` that runs the top's sign-off had been paused
so that the pending list could follow a first timing, antenna and IR run on
the final top. It was ended by the stop above, so the recipe's last steps
(the top's sign-off, the verdict lines and the four own checks) were run
with the same commands by a script outside the repository, with
``-j 12`` for the top's sign-off.

The top's sign-off gave::

   SIGNOFF OPEN rar_top (not signed off): 24 passed; open: placement, drc, lvs, slack, levels

.. table:: Top, run release-4

   ============================== ==================================== ==================
   Figure                         release-4                            release-3
   ============================== ==================================== ==================
   setup, slow (func, bist)       -0.129 ns, 5 endpoints               -0.76 ns, 13 ends
   hold, fast                     +0.083 ns                            met
   slew, capacitance, antenna     pass                                 1 pin, 3 nets
   static IR, VDD and VSS         0.72%, 0.68%                         1.28%, 1.29%
   clock-pin slew, typical        34.8 ps                              \-
   port skew, slow                0.030 ns                             \-
   DRC                            metal1_pin_Offgrid in the kit SRAM   10 fill rules
   placement                      padding report at u_part2            pass
   placed cells                   23,125                               \-
   ============================== ==================================== ==================

The wider grid (``runs/top-ir-grid-1.rst``) met the top's IR share. The
density fill inside each cell's own metal and the TopMetal2 keep-outs
cleared the fill rules and TM2.bR. What DRC still reports is 16,384
(capped) ``metal1_pin_Offgrid`` markers in pin shapes of the kit's SRAM,
which sign-off checks at the top because the partition has no passing run.
It stays as a ``tool:`` row. The worst setup path runs from
``u_echo_steer/head_valid[0]`` through about 25 levels of the group
tracker to ``frame_number[13]``, in the frozen RTL. Antenna repair of the
nets into the partitions is not checked, since the partition's LEF has no
gate areas.

Both top ECO rounds needed the fallback of their legalization. It freed
6,838 and 2,590 cells within 20 um of the new cells and cleared no decap
there, but the rounds cleared 140 and 29 decap cells beside new cells.

3 Own checks
------------

``build/signoff/summary.txt``::

   make signoff from 18041c9, 2026-12-24 15:32 UTC
   rar_part: SIGNOFF FAIL rar_part (not signed off): 24 passed; failed: slack, electrical; open: drc; ...
   rar_top: SIGNOFF OPEN rar_top (not signed off): 24 passed; open: placement, drc, lvs, slack, levels; ...
   check-four-state: PASS
   check-scan: PASS
   check-flat-timing: FAIL
   check-targets: FAIL

The partition's line is from before its rows were brought to the run
(section 1).

.. table:: Own checks, run release-4

   =========================== ================================================
   Check                       Result
   =========================== ================================================
   four-state simulation       pass
   scan shift                  5 chains (partition) and 25 (top) shift
   utilization, channels       55.82%; 39.84 um
   decap, partition and top    48.8% and 46.5% of free sites: missed (50%)
   spares                      2.06% and 2.12%, no cell over 150 um away
   IR at 1.25 times power      VDD 1.16%, VSS 1.08% of 2.0%
   clock-path slew             no set_max_transition -clock_path in the SDC
   flat timing, setup slow     -0.303 ns (func, bist): missed
   flat timing, hold           -0.035 ns slow, -0.014 ns fast: missed
   =========================== ================================================

Flat timing reads the top's worst setup path 0.17 ns worse than sign-off
does through the partition's views, and finds hold misses from
``scan_in[22]``, ``scan_in[23]`` and ``echo1_data[6]`` into the echo
steering's registers and one of 8 ps inside ``u_part0``. The cause of the
difference on a path that lies wholly in the top was not looked into.

Each own check failed once on its bad input before this run
(``make own-checks-bad`` on the release-3 build): the four-state simulation
on the unreset result valid, the scan shift on untested clock gates, flat
timing on a 2 ns clock, and the targets check on a partition that lost half
its spare clusters, drops over the budget at both levels and a clock-path
slew limit that no tree meets.

4 Left open
-----------

* Decap at both levels, from the ECO's legalization (pending,
  ``check-targets``). The fallback of ``3942001`` no longer clears decap in
  its first step, but the partition's first round ran the older one.
* Top setup -0.129 ns and the flat-timing misses (pending).
* The legalizer's padding report at ``u_part2``, whose cause was not found.
* TM2.c in the partition, and with it the top's LVS inside ``rar_part`` and
  the levels check.
