.. ===========================================================================
.. release-14.rst : trial-14 and run release-14 of release 1.2
.. ===========================================================================

Trial-14 and run release-14
===========================

1. Trial-14: the top's placement
--------------------------------

Trial-14 placed the top of commit ``2b4870f`` on the early abstract of the
partition of commit ``db4409f`` (tree stage), from one floorplan, in two
variants at four and three threads. The synthesized cells fill 56.6% of the
spine. Both placers reported the same target density::

   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   Automatically adjusting to uniform density 0.8000.

With ``GPL_KEEP_OVERFLOW`` 0, the timing-driven passes still weight the nets
but discard their virtual repairs, so the density stayed at 0.80 and the
cells did not grow during placement. The table below gives each variant's
cells over the spine's rows in 50 um bins after detailed placement, and the
setup slack at global route, where the top has no repair.

.. table:: Top placement variants of trial-14

   ============================== ============= ============= ============== ==============
   Variant                        Spine filled  Westmost bin  Setup, global  Total, global
                                                              route (ns)     route (ns)
   ============================== ============= ============= ============== ==============
   timing-driven, resizes dropped 76.8%         84.5%         -0.04          -0.04
   not timing-driven              76.9%         85.4%         -0.17          -1.13
   ============================== ============= ============= ============== ==============

The tree step passed in both. The FIFOs of the west partitions spread over
the western 850 um of the spine, each bin 31 to 56% FIFO cells, and no bin
held more than 85% cells. In trial-13 the timing-driven passes with their
repairs kept had filled the westmost 50 um to 100% (case F5 of the design
review). The top's flow discards the repairs from ``0294c2f`` on.

2. Run release-14: the partition
--------------------------------

The partition of the RTL freeze ``db4409f`` was built in a clean worktree
from its RTL at eight threads (``make -C flow part-release``), from 12:20 to
13:45 UTC: synthesis to detailed routing in 24 minutes, the three repair
rounds, fill and the views of each corner. Its outline follows the new
netlist at 56% starting utilization, 1004.64 x 1062.18 um (release 1.1:
1004.64 x 1065.96 um). The first round buffered 6 long nets and split 8
nets over eight loads, the second added 120 hold buffers, the third 4. A
sign-off run on these databases before the release run (``signoff run
signoff/rar_part.toml -j 4``) passed every check but the record, which
needs ``--record``.

3. Run release-14: the top
--------------------------

The top was built on the partition's views. The first build, at ``0baca66``,
was stopped in its second repair round. Timing of its first round on sign-off's extraction
read -0.92 ns on lane inputs into the echo steering's group tracker, through
twelve ``sg13g2_buf_1`` in a row that the tree step's setup repair had
inserted, each with one load::

   -0.920   slack (VIOLATED)   echo1_data[18] -> u_echo_steer/head_successor[19]
            rebuffer15053 ... rebuffer15043: 2.2 ns of the path

The tree step had made six such chains of 4 to 14 cells, 52 of its 126
rebuffer cells. From ``e456ffd`` the tree step removes every chain of three
or more (``flow/scripts/rebuffer_chains.tcl``, FLW-0720), and the top was
built again from its tree step. Setup at global route moved from -0.41 ns
(total -4.00 ns) to -0.22 ns (total -1.68 ns).

The three repair rounds then ran as below, each from the routed database
of the round before, with sign-off's extraction. Each round's legalization
failed once and was repeated with the neighbours of the new cells freed, so
that thousands of nets were routed again::

   eco1  [INFO FLW-0997] 278 long nets of weak drivers on paths under 0.25 ns buffered at their drivers
         [WARNING FLW-0987] legalization moved 243 cells over 30 um
         [INFO FLW-0996] 5854 nets rerouted after the repair
   eco2  setup -0.598 -> -0.111 ns (with the 0.05 ns margin), 118 hold buffers
         [INFO FLW-0996] 3992 nets rerouted after the repair
   eco   setup -0.588 -> -0.095 ns (with the 0.05 ns margin), 3 hold buffers
         [INFO FLW-0996] 439 nets rerouted after the repair
         [WARNING FLW-0989] check_placement: DPL-0033

Each round found the FIFO read paths that the round before had moved and
rerouted about 0.5 ns short again, and ended on the lane inputs into the
echo steering's group tracker, which sizing alone does not mend. The third
round left 146 of its decap cells under fill cells (DPL-0033), because the
detailed placer's site grid dated from before that decap. From ``e257d8d``
the top's recipe replaces such fill after the rounds
(``flow/scripts/filler_overlaps.tcl``, FLW-0721: 145 fill cells removed,
106 placed, placement clean), and the top was finished from there.

4. Run release-14: sign-off
---------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in the worktree at
``e257d8d`` from 16:36 UTC on the databases above, which it found up to
date. A first start at 16:29 was stopped, because a partition report copied
by hand into ``build/signoff/rar_part`` for an early power figure made
``signoff`` refuse that folder (SIGNOFF ERROR). The summary is below::

   make signoff from e257d8d, 2026-12-26 16:36 UTC
   handoff: PASS
   rar_part: SIGNOFF PASS rar_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record [exit 0]
   rar_top: SIGNOFF OPEN rar_top (not signed off): 28 passed; open: slack, goals; not applicable: frozen, rebuilt, faults, record [exit 0]
   check-four-state: PASS
   check-scan: PASS
   check-flat-timing: FAIL
   check-targets: PASS
   cell-table: PASS
   ir-map: PASS
   power-table: PASS
   rar_part --release: SIGNOFF PASS rar_part: 30 passed; not applicable: frozen, rebuilt, levels, faults [exit 0]
   rar_top --release: SIGNOFF FAIL rar_top (not signed off): 29 passed; failed: slack, goals; not applicable: frozen, rebuilt, faults [exit 1]

The run ended at 17:39 UTC, and the target failed on the top's release bars
and the flat timing check. The partition passed every check and its
release bars. The top passed 28
checks, DRC with all four partitions placed among them, and missed setup
only::

   OPEN  slack   58 of 60 items passed
         fail setup/func/slow_1p08V_125C: -0.30988 ns (at least 0), echo0_data[20] to
         u_echo_steer/head_successor[14]$_DFFE_PP_/D; 17 of 5863 endpoints miss, by 3.211 ns in all
   OPEN  goals   3 of 4 items passed
         fail setup_slack_ns: -0.30988 (at least 0.05)

The input delay of the echo lanes is 3.3 ns after the clock pin of the
clock's mean arrival, which with the new entry gates is a gated FIFO entry
(``u_echo_steer/g_fifo[0].entry[212]``, clocked at 4.520 ns). The tracker's
register ``head_successor[14]`` is clocked at 4.011 ns, so the path loses
0.51 ns to that skew, and its 15 cells after the input buffer take 2.88 ns.
The flow's final report had read -0.17 ns, so sign-off's extraction is
0.14 ns worse on this path. The repair rounds size cells and do not move
clock arrivals, so the next layout needs the gated branches balanced with
the spine's other registers, or a shallower tracker input.

The figures of release 1.2 beside release 1.1 are listed below.

.. table:: Release 1.2 (release-14) beside release 1.1 (release-10)

   ===================================== ================= =================
   Figure                                Release 1.1       Release 1.2
   ===================================== ================= =================
   partition setup, slow corner          +0.284 ns         +0.108 ns
   partition hold, fast corner           +0.033 ns         +0.075 ns
   partition clock skew                  0.35 ns           0.53 ns
   partition cell energy in the window   5,050 nJ          3,681 nJ
   partition SRAM energy (corrected)     5,376 nJ          2,713 nJ
   partition static drop                 0.175%            0.124%
   top setup, slow corner                +0.056 ns         -0.310 ns
   top hold, fast corner                 +0.079 ns         +0.080 ns
   top own cells' energy in the window   about 4,982 nJ    2,295 nJ
   block power in the window             342.85 mW         204.66 mW
   top static drop                       0.76%             0.49%
   ===================================== ================= =================

``make power-table`` (``scripts/power_table.py``, ``scripts/power_compare.py``) split each
level's sign-off power by group beside release 1.1's tables in
``runs/power-1.1``. Its totals equal sign-off's. The main rows::

   Power of rar_part by group, 1.1 and new
   Group                                                  1.1 mW       new mW   Change       1.1 nJ       new nJ
   Clock tree buffers and inverters (clk)                 20.648       10.859   -47.4%       2811.8       1478.8
   Register clock pins                                    12.327       12.247    -0.6%       1678.7       1667.8
   Standard cells                                         37.088       27.030   -27.1%       5050.5       3680.9
   Macros                                                 39.478       19.921   -49.5%       5376.1       2712.7
   Total                                                  76.566       46.950   -38.7%      10426.6       6393.6

   Power of rar_top by group, 1.1 and new
   Group                                                  1.1 mW       new mW   Change       1.1 nJ       new nJ
   Clock tree buffers and inverters (clk)                 16.819        6.289   -62.6%       2290.4        856.4
   Register clock pins                                    14.238        4.164   -70.8%       1938.9        567.0
   Standard cells                                         36.587       16.853   -53.9%       4982.4       2295.1
   Macros                                                306.263      187.802   -38.7%      41706.3      25574.5
   Total                                                 342.850      204.655   -40.3%      46688.7      27869.5

