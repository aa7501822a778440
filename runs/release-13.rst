.. ===========================================================================
.. release-13.rst : run release-13 and trial-13 of release 1.2
.. ===========================================================================

Run release-13 and trial-13
===========================

1. Run release-13
-----------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` started in a clean
worktree at ``54febd4`` at 01:02, with the third repair round and the
bound on legalization moves of ``5f5fcc5``. It was stopped at 01:57, in the
partition's second repair round, because trial-13 below had stopped in the
third round on a fault that ``54febd4`` holds: both timing rounds named
their decap alike, and the third met a name that the second had taken::

   Error: eco.tcl, 373 invalid command name "NULL"

The decap now carries the round's variant in its name (``2b1a491``).

2. Trial-13: the partition
--------------------------

Trial-13 ran the three repair rounds of ``5f5fcc5`` on the routed partition
of run release-11 (``runs/release-11.rst``), the third again after
``2b1a491``, then its fill and views, and judged it with ``signoff run
signoff/rar_part.toml -j 3``. The legalization bound acted in every round.
In the second round the legalizer first moved a cell 283.7 um, and the
repeat with the neighbours within 20 um freed moved none more than 35.5 um::

   [WARNING FLW-0987] legalization moved 33 cells over 30 um
   [WARNING FLW-0991] legalization failed, repeated with 122 cells back in place, 6539 cells freed within 20.0 um and 1916 decap cells cleared within 20.0 um

The third round found no setup path under its margin and added 15 hold
buffers. Sign-off passed 28 checks, slack among them, and failed two::

   FAIL  clocks       21 of 24 items passed
         fail slew/func/typ_1p20V_25C: 190.31 ps (at most 150), u_coinc/g_slice[1].u_slice/full[0]$_DFF_PN0_/CLK; 2 of 3172 pins over
   FAIL  record       15 of 20 items passed
   figures: ... power_mw=47.013 period_ns=7.299 setup_slack_ns=0.2694 hold_slack_ns=0.024102 ... cell_energy_nj=3689.5 macro_energy_nj=2712.7

The record fails because the run was not recorded. The slew miss is a leaf
buffer of ``clock_leaves.tcl``, which groups the registers of a clock branch
net behind one buffer at their centre, here two registers 190 um apart. It
was an ``sg13g2_buf_4`` since ``7b1d861`` and takes the trunk's
``sg13g2_buf_8`` again from ``35e2c38``. Hold at the fast corner read
+0.024 ns, under the +0.03 ns that the release keeps, on a bank path whose
launch is clocked 0.28 ns ahead of its capture through a gated branch. The
rounds now repair hold to 0.08 ns (``1fd4db3``). Sign-off's clock skew
figure of the partition is 0.73 ns, against 0.35 ns in release 1.1, and its
latency 2.28 ns against 2.03 ns.

``make power-table`` on this sign-off, beside release 1.1's table, gives the
partition's groups::

   Group                                                  1.1 mW  trial-13 mW   Change       1.1 nJ  trial-13 nJ
   -------------------------------------------------------------------------------------------------------------
   SRAM clock pin A_CLK                                   19.557       19.557    +0.0%       2663.2       2663.2
   SRAM clock pin A_BIST_CLK                              19.557        0.000  -100.0%       2663.2          0.0
   SRAM data, address and strobe pins                      0.364        0.363    -0.3%         49.5         49.4
   Clock tree buffers and inverters (clk)                 20.648       10.917   -47.1%       2811.8       1486.7
   Clock tree buffers and inverters (ring_clk)             0.195        0.118   -39.5%         26.6         16.1
   Clock gates                                             0.185        0.163   -11.9%         25.2         22.1
   Register clock pins                                    12.327       12.242    -0.7%       1678.7       1667.1
   Register internals and outputs                          1.935        1.904    -1.6%        263.5        259.2
   Combinational logic                                     1.052        1.012    -3.8%        143.3        137.8
   SRAM hold padding                                       0.277        0.258    -6.9%         37.8         35.2
   Repair and port buffers                                 0.455        0.467    +2.6%         61.9         63.6
   Scan port buffers                                       0.001        0.001    +0.0%          0.1          0.1
   Spare cells, ties, antenna diodes, decap, fill          0.000        0.000                   0.0          0.0
   Leakage, all cells                                      0.013        0.013    +0.0%          1.8          1.8
   Standard cells                                         37.088       27.093   -26.9%       5050.5       3689.5
   Macros                                                 39.478       19.920   -49.5%       5376.1       2712.7
   Total                                                  76.566       47.013   -38.6%      10426.6       6402.2
   -------------------------------------------------------------------------------------------------------------

The clock tree draws 47% less, and the standard cells 3,690 nJ against the
goal of 4,290 nJ. The SRAMs' figure halves by the correction of the analysis
(datasheet, section 18.3). The registers are unchanged, since no gate was
added in the partition. Static drop is 0.168% (release 1.1: 0.175%).

3. Trial-13: the top
--------------------

The top was built on the partition's views of trial-13. It stopped in the
tree step, where legalization after the repair found no room for four FIFO
registers::

   [INFO DPL-0035]  u_echo_steer/g_fifo\[0\].entry\[391\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Each partition's echo pins sit at 5% of its port edge from the west, so the
FIFOs of ``u_part0`` and ``u_part2`` both lie at the spine's west end. After
placement the westmost 50 um of the spine held 85% cells, and the trees of
the new gated entries add their buffers there. In release-11 the top had
passed the tree step and stopped at global route on the same cells. A
partial placement blockage of 70% over the westmost 180 um of the spine
was tried on this database: the global placer still filled it, and detailed
placement then failed on 657 registers. The top's placement is the open
fault of release 1.2 (case F5 of the design review).

4. Trial-13: the top without timing-driven placement
----------------------------------------------------

The top was built again from its synthesis with ``GPL_TIMING_DRIVEN=0``.
The placer then kept its target density at 0.80 where the timing-driven
passes had raised it to 0.85 to 0.89, and the westmost 50 um of the spine
held 86% cells after the tree, against 100% before. The tree step's
legalization passed. Setup after the tree read -3.30 ns worst and -665 ns in
total (timing-driven, release-11: -3.41 and -147 ns), and at global route
without the repair -0.51 ns worst and -4.59 ns in total (timing-driven:
-0.14 and -0.24 ns).

The first repair round buffered 254 long nets of weak drivers on paths
under 0.25 ns of slack. Its legalization failed once, moved 148 cells more
than 30 um on the repeat, and ended on the last repeat with 60 um freed, so
that 6,055 nets were rerouted::

   [INFO FLW-0997] 254 long nets of weak drivers on paths under 0.25 ns buffered at their drivers
   [ERROR DPL-0036] Detailed placement failed.
   [WARNING FLW-0987] legalization moved 148 cells over 30 um
   [INFO FLW-0996] 6055 nets rerouted after the repair

The rounds had not finished when this record was written, so the top's
timing, power and sign-off of release 1.2 are not known. Placement without the timing-driven
passes leaves room for the tree, but costs setup that the repair rounds
must then win back in a spine with little room. A placement of the top that
gives the two west FIFOs room, before the tree, is the next step (case F5).
