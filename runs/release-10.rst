.. ===========================================================================
.. release-10.rst : make signoff at b8af0d1, release 1.1
.. ===========================================================================

Run release-10: metal-only change, release 1.1
===============================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean worktree
at commit ``b8af0d1`` from 20:35 to 21:52 UTC, with no step by hand. It
found release 1.0's databases complete, applied the metal-only change of
change request 14 (issue 14) at both levels and judged both.
Every verdict passed: both levels gave ``SIGNOFF PASS`` with nothing
pending, every own check passed, and ``--release`` passed at both levels.
This run is release 1.1.

.. code-block:: text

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

1 Stages reused and built
-------------------------

Release 1.0's databases lie under ``build/release-1.0``, unpacked from commit
``7ba6e53`` and built by release 1.0's own make (``make -C flow
release-1.0`` runs ``make -C build/release-1.0/flow part-release`` and
``top-release``). The same make was started at 16:05 on an empty
``build/`` with ``NUM_CORES=8``. It built the whole partition and the top's
base flow up to detailed routing, and was stopped at 18:10 when the top's
repair rounds had just begun. Run release-8 (``runs/release-8.rst``), at
``bfe8836``, continued from there with the top's repair rounds. This run
reused all of release 1.0 and built every stage of release 1.1, as listed
below.

.. table:: Stages of release 1.0 and release 1.1

   ============================================== ================================= ==========
   Stage                                          Built by                          Minutes
   ============================================== ================================= ==========
   release 1.0 partition, synthesis to views      the 16:05 start, 16:05 to 17:21   76
   release 1.0 top, synthesis to detailed route   the 16:05 start, 17:21 to 18:10   49
   release 1.0 top, two ECO rounds, GDS, fill     release-8, 18:10 to 19:23         73
   release 1.1 partition: synthesis of the new
   RTL, change, report, GDS, fill, views          release-10, 20:35 to 20:45        10
   release 1.1 top: synthesis, change, GDS, fill  release-10, 20:45 to 20:52        7
   mask list and hand-off views                   release-10, 20:52 to 20:55        3
   partition sign-off                             release-10, 20:55 to 21:07        12
   top sign-off, with the partition's release
   bars beside it                                 release-10, 21:07 to 21:31        24
   own checks, cell table, drop maps, and the
   top's release bars beside them                 release-10, 21:31 to 21:52        21
   ============================================== ================================= ==========

The partition's change ran beside the check of release 1.0's top, at four
threads.

2 Release 1.0 rebuilt
---------------------

The rebuilt databases are release 1.0's. Sign-off's timing and clock checks
on them (``signoff run ... --only slack,clocks`` from ``build/release-1.0``)
and the targets check give release-7's figures, as listed below.

.. table:: Rebuilt release 1.0 against release-7

   ============================== ========================== ==========================
   Figure                         rebuilt                    release-7
   ============================== ========================== ==========================
   partition setup, hold          +0.2836 ns, +0.0328 ns     +0.284 ns, +0.033 ns
   top setup, hold                +0.0577 ns, +0.0794 ns     +0.058 ns, +0.079 ns
   partition decap, spares        60.0%, 2.09%               60.0%, 2.09%
   top decap, spares              53.7%, 2.23%               53.7%, 2.23%
   partition utilization          55.82%                     55.82%
   top ECO design round           1,834 nets rerouted,       1,834 nets rerouted,
                                  a cell moved 137 um        a cell moved 137 um
   ============================== ========================== ==========================

3 The change
------------

The RTL change (``0b054a2``) sets ``STATUS`` bit 6 of every partition while
``RANGE_DROPS`` is not zero, and ``TRACKER`` bits 3 and 4 of the top while
``LATE_DROPS`` or ``FRAME_SLIPS`` is not zero. The change files were made by
``make eco-change``. ``eco/make_change.py`` compared the next state of the
ring node's eight ``out_data`` registers in release 1.0's netlist with the
new RTL's synthesis, exhaustively over each cone's support::

   u_ring_node/out_data[6]$_DFF_PN0_   changed  support 24  all 16777216 vectors   (rar_part)
   u_ring_node/out_data[3]$_DFF_PN0_   changed  support 22  all 4194304 vectors    (rar_top)
   u_ring_node/out_data[4]$_DFF_PN0_   changed  support 21  all 2097152 vectors    (rar_top)

Each changed bit is the old function OR a new term of 16 inputs, which
reuses two existing nets (the ring node's read condition and an address
decode) and is mapped onto the spare masters. Its self-check failed once as
it must, with one patch input moved (``--miswire``): ``out_data[6]`` then
differed on 276,608 of 16,777,216 vectors. The top's file was made on
release 1.0's ``4_cts`` stage, with every existing net named by its driving
pin. Made again on release 1.0's final top database, it names the same
spares, pins and nets.

.. table:: Spares joined

   ========= ========================================= ============= =============================
   Level     Cells                                     Clusters      Farthest pin of a gate
   ========= ========================================= ============= =============================
   rar_part  4 NOR2, 2 NAND3, 2 INV, 1 AND2, 1 OR2     8, 14         212 um
   rar_top   8 NOR2, 7 OR2, 2 NAND3, 2 INV             0, 1, 3, 21   401 um
   ========= ========================================= ============= =============================

The new bench run ``counter_flags`` failed on release 1.0's register files
and passes on the new RTL::

   ERROR at 18085.000 ns, clk cycle 2478: flag_slip: hop 0 register 00000002 reads 02, expected 12
   BENCH FAIL counter_flags: 1 errors before the end of flag_slip

It stops at its first error, so only the missing ``slipped`` bit shows there.

4 Metal-only change
-------------------

``flow/scripts/metal_eco.tcl`` reported the following at each level::

   rar_part: 10 spare cells joined, 1 connections broken, 23 nets touched
             23 nets touched and rerouted, 3 other nets rerouted by the router
             60608 of 60672 fill shapes kept, 64 taken out beside the rerouted wires
   rar_top:  19 spare cells joined, 2 connections broken, 43 nets touched
             43 nets touched and rerouted, 1 other nets rerouted by the router
             45539 of 45705 fill shapes kept, 166 taken out beside the rerouted wires

The touched nets are the new ones, the existing nets that gained or lost a
pin, and the spare clusters' tie nets. The router also tore up and routed
again three nets of the partition's register block (``u_regs/_0253_``,
``_0261_``, ``_0266_``) and one net of the top's echo steering
(``u_echo_steer/_07040_``), whose wires the new ones first crossed: the first
pass had 91 violations in the partition and one at the top, and the next
passes cleared them. No antenna violation arose, so no jumper was added.
The fill shapes taken out lie on Metal2 to Metal5 in the partition (3, 4,
15 and 42) and on Metal2, Metal4, Metal5 and TopMetal1 at the top (28, 119,
11 and 8). Run release-8 had kept four of the top's TopMetal1 shapes, one
of which broke TM1Fil.c (``runs/release-8.rst``).

Sign-off's ``[frozen]`` check compared each final layout with release 1.0's:

.. table:: Frozen check, release 1.1 against release 1.0

   ============================== ================== ==================
   Item or figure                 rar_part           rar_top
   ============================== ================== ==================
   base_layers                    0 changes          0 changes
   pins                           0 changes          0 changes
   outline                        0 changes          0 changes
   clock_tree                     0 changes          0 changes
   cells_added                    0                  0
   cells_removed                  0                  0
   cells_resized                  0                  0
   cells_moved                    0                  0
   nets_rerouted                  27                 45
   ============================== ================== ==================

Sign-off counts one more net at each level than the change's report (23 and
3 in the partition, 43 and 1 at the top). The difference was not traced.

5 Masks
-------

``make masks`` compared the filled GDS of release 1.0 and release 1.1 at each
level. No layer below Metal1 differs. The partition changes Metal1 to Metal5
and Via1 to Via4. The top, which holds the partition, also changes TopVia1,
TopMetal1, TopVia2 and TopMetal2, since nets that the change touched there
are routed on the top metals. The masks to order are therefore Metal1,
Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2.

.. code-block:: text

   layer                       gds mask        cells      xor um2
   Metal1.drawing              8/0 Metal1          4        0.000
   Metal2.drawing             10/0 Metal2          8      288.697
   Metal2.filler             10/22 Metal2          4     2032.341
   Via1.drawing               19/0 Via1            4        0.000
   Via2.drawing               29/0 Via2            2        0.000
   Metal3.drawing             30/0 Metal3          6      922.629
   Metal3.filler             30/22 Metal3          3     1855.656
   Via3.drawing               49/0 Via3            2        0.000
   Metal4.drawing             50/0 Metal4          6      506.707
   Metal4.filler             50/22 Metal4          4     3649.792
   Via4.drawing               66/0 Via4            2        0.000
   Metal5.drawing             67/0 Metal5          5      530.312
   Metal5.filler             67/22 Metal5          4      864.231
   TopVia1.drawing           125/0 TopVia1         1        0.000
   TopMetal1.drawing         126/0 TopMetal1       3       30.176
   TopMetal1.filler         126/22 TopMetal1       1      400.000
   TopVia2.drawing           133/0 TopVia2         1        0.000
   TopMetal2.drawing         134/0 TopMetal2       2      159.040
   masks changed: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
   MASKS PASS: only Metal1 and the layers above it differ

A layer whose XOR area reads 0 differs only in the via cells that its
wires place, which the script counts by instance. The script failed once as
it must, on a copy of the partition's GDS with one
Activ box added (``make masks-bad``)::

   Activ.drawing               1/0 BASE            1        1.000
   MASKS FAIL: layers below Metal1 differ: 1/0

6 Sign-off and own checks
-------------------------

Both levels passed every check, and each level's release bars passed on
the same databases. Against release 1.0 the figures moved as below.

.. table:: Release-10 (release 1.1) against release-7 (release 1.0)

   ============================== ========================== ==========================
   Figure                         release-10                 release-7
   ============================== ========================== ==========================
   partition verdict              SIGNOFF PASS, 30 passed    SIGNOFF PASS, 29 passed
   top verdict                    SIGNOFF PASS, 31 passed    SIGNOFF PASS, 30 passed
   partition setup, hold          +0.284 ns, +0.033 ns       +0.284 ns, +0.033 ns
   top setup, hold                +0.056 ns, +0.079 ns       +0.058 ns, +0.079 ns
   clock-pin slew, part and top   93.2 ps, 37.4 ps           93.2 ps, 37.8 ps
   power, partition and block     76.57 mW, 342.9 mW         76.56 mW, 342.8 mW
   static drop, part and top      0.175%, 0.76%              0.175%, 0.76%
   decap, partition and top       60.0%, 53.7%               60.0%, 53.7%
   spares, partition and top      2.07%, 2.19%               2.09%, 2.23%
   synthesized cells, part, top   17,508, 18,748             17,499, 18,728
   placed cells, part, top        21,416, 22,241             21,416, 22,241
   mutants, partition             86.7% and 90%              86.7% and 90%
   mutants, top                   100% and 95%               100% and 95%
   ============================== ========================== ==========================

The extra passed item at each level is the frozen check. The synthesized
counts are the new RTL's, which ``equiv`` proved the final netlists against.
Gate simulation passed every bench run, ``counter_flags`` included, on both
levels' synthesized and final netlists, memory BIST among them.

The top's setup slack fell by 1.7 ps on release 1.0's worst path
(``u_echo_steer/g_fifo[3].stored[0]`` to ``output_data[1]``), as in run
release-8: its net ``u_echo_steer/net11029`` was not rerouted, but gained
0.3 fF of coupling from the new wires and fill around it. The one core net
that the router rerouted at the top, ``u_echo_steer/_07040_``, is not on
that path. Whether it lies on another path near the worst was not checked.

The targets check passed at both levels, with the spares that the change
took counted as logic::

   PASS decap: 60.0% of 175115 um2 of free sites (8854 decap cells, 105094 um2), at least 50%
   PASS decap: 53.7% of 37480 um2 of free sites (1934 decap cells, 20143 um2), at least 50%
   PASS spare_share: 30 clusters, 8139 um2 or 2.07% of 393072 um2 of cells, 10 spares taken into the logic, at least 2%
   PASS spare_share: 22 clusters, 7749 um2 or 2.19% of 354307 um2 of cells, 19 spares taken into the logic, at least 2%
   PASS spare_reach: 0 of 20836 cells over 150 um from every cluster; largest distance of a cell to its
        nearest cluster 136.0 um (g_bank\[0\].u_bank/read_data\[4\]$_DFF_PN0_)
   PASS spare_reach: 0 of 21115 cells over 150 um from every cluster; largest distance of a cell to its
        nearest cluster 133.0 um (u_echo_steer/_21001_)
   PASS channels: u_part2 to u_part3 39.84 um, u_part0 to u_part1 39.84 um, at most 40 um
   PASS ir/VDD: 1.169% at 1.25 times the workload's power (rar_part 0.17242% + rar_top 0.76292%), at most 2.0%
   PASS ir/VSS: 1.137% at 1.25 times the workload's power (rar_part 0.17475% + rar_top 0.73458%), at most 2.0%

Before the change the same check gave 136.0 um and 132.7 um as the largest
distances, on release 1.0's databases. The clusters that the change drew
on, and the spares left in each, are::

   spare cluster 8: 5 taken (spare_8_10 spare_8_8 spare_8_2 spare_8_3 spare_8_15), 12 left
   spare cluster 14: 5 taken (spare_14_3 spare_14_2 spare_14_15 spare_14_9 spare_14_8), 12 left
   spare cluster 0: 4 taken (spare_0_23 spare_0_10 spare_0_2 spare_0_15), 21 left
   spare cluster 1: 8 taken (spare_1_8 spare_1_3 spare_1_2 spare_1_10 spare_1_23 spare_1_16 spare_1_15 spare_1_21), 17 left
   spare cluster 3: 4 taken (spare_3_23 spare_3_2 spare_3_10 spare_3_15), 21 left
   spare cluster 21: 3 taken (spare_21_23 spare_21_2 spare_21_15), 22 left

Clusters 8 and 14 are the partition's, and each of its four copies holds
the same change; the others are the top's.

Flat timing passed in every mode and corner::

   FLAT PASS: func slow_1p08V_125C  setup WNS    0.056 ns TNS      0.000 ns  hold WNS    0.125 ns
   FLAT PASS: func fast_1p32V_m40C  setup WNS    2.253 ns TNS      0.000 ns  hold WNS    0.035 ns

The four-state simulation and the scan shift simulation of every chain
passed. ``make handoff`` wrote 26 views, and its manifest names commit
``b8af0d1`` with a clean tree, since the views were made before sign-off's
``--record`` rewrote ``runs/signoff.csv``.

7 Not run or left open
----------------------

- The stricter copy of the PDK's antenna deck was not run on the top's GDS,
  and no transient or dynamic drop analysis was made.
- The SRAM timing rests on the PDK's Liberty model alone.
- Sign-off counts one rerouted net more than the change's report at each
  level; the difference was not traced.
- The top's change rerouted nets on the top metals, so thirteen masks
  change. Keeping the touched nets' existing wires and routing the new ones
  below TopMetal1 was not tried.

