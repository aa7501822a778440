.. ===========================================================================
.. release-11.rst : first builds of release 1.2, and run release-12
.. ===========================================================================

Run release-11: first builds of release 1.2
===========================================

Run release-11 is ``make signoff NUM_CORES=8`` in a clean worktree, without
``--record``, on the RTL of release 1.2 (``440dda1``) and its clock tree
settings. It was started four times from an empty build, each time after a
fix of the flow, between 23:20 and 23:44, and the last start built the
partition to its views. The top then stopped at global route.

1. Levers at the tree step
--------------------------

The tree settings of lever E1 (design review, section 4) were judged first
on release 1.0's placed databases, which release 1.1 shares, by the flow's
tree step alone. The same vectorless analysis (typical corner, placement
parasitics, default activity) was run on each result. Power at the tree step
lacks the repair and hold buffers, so only the same stage is compared.

.. table:: Clock group at the tree step, release 1.0's placement

   ======================================== ============ ============ ==========================
   Tree buffers                             rar_part     rar_top      Hold endpoints (partition)
   ======================================== ============ ============ ==========================
   open list (release 1.0, ``buf_16``)      18.3 mW      16.5 mW      48
   list of ``buf_4`` and ``buf_8``          11.2 mW      \-           \-
   leaves ``buf_4``, trunk ``buf_8``        9.3 mW       8.1 mW       1
   leaves ``buf_2``, trunk ``buf_8``        8.5 mW       \-           3
   ======================================== ============ ============ ==========================

Leaves of ``sg13g2_buf_2`` saved another 0.8 mW but drive eight clock pins
and their wire at the edge of the slew limit, so the leaves are
``sg13g2_buf_4``. On release 1.2's own databases the same analysis at the
tree step reads as below, against release 1.0's.

.. table:: Tree step, release 1.0 against release-11 (vectorless)

   ==================== ============= ============= ============= =============
   Group                rar_part, 1.0 rar_part      rar_top, 1.0  rar_top
   ==================== ============= ============= ============= =============
   registers            29.5 mW       29.8 mW       43.4 mW       14.7 mW
   clock tree           18.3 mW       9.1 mW        16.5 mW       6.8 mW
   logic                15.8 mW       16.5 mW       23.2 mW       15.4 mW
   setup slack (flow)   +0.12 ns      -0.03 ns      -2.21 ns      -2.30 ns
   ==================== ============= ============= ============= =============

At the top the register group falls by two thirds, since the analysis takes
each new gate's enable at its default activity, where the FIFO entries had
loaded in every cycle. The top's setup at this step was -2.2 ns in release
1.0 as well and is repaired later.

2. Flow faults
--------------

The first three starts stopped in the partition's floorplan or placement on
the SRAM hold chains (case F1 of the design review). The bist enable now also
drives the test port's strobe gates, and timing-driven placement tried to
buffer it::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_bank\[3\].u_bank/u_sram/sram_hold_252_far1159/A' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net bist_enable

Keeping the nets into the chains from repair stopped the next starts with
RSZ-3017 and ODB-0373. From ``befb3b6`` on, a net that feeds the chains of
several SRAMs feeds each chain through a pair of inverters (4 chains, the
bist enable's), wired before the chains' cells are kept from repair.

The fourth start, at ``befb3b6``, built the partition to its views in 50
minutes. The top
stopped at global route, where legalization after the repair found no room
for two FIFO registers at the west end of the spine (case F2)::

   [INFO DPL-0035]  u_echo_steer/g_fifo\[0\].entry\[271\]$_DFF_P_
   [INFO DPL-0035]  u_echo_steer/g_fifo\[0\].entry\[274\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

After the tree the spine is 85.6% full (87.3% in release 1.0), and the 50 um
at its west end 100%. Global route without the repair (``SKIP_INCREMENTAL_REPAIR``)
passed on the same database, with -0.14 ns of setup left to the repair
rounds.

3. Partition sign-off
---------------------

Sign-off ran on the partition of this build (``signoff run
signoff/rar_part.toml -j 4``) and failed on slack, clocks, goals and
record. The record fails because the run was not recorded, and the goals on
the setup margin and on a pending row that the energy had already met. Every
other check passed, DRC, LVS, gate simulation with the memory BIST and the
bench among them.

::

   FAIL  slack        58 of 60 items passed
         fail setup/func/slow_1p08V_125C: -0.059002 ns (at least 0), echo_valid to u_echo_in/second[23]$_DFFE_PN0P_/D
   FAIL  clocks       21 of 24 items passed
         fail slew/func/typ_1p20V_25C: 246.23 ps (at most 150), u_readout/step[6]$_DFFE_PN0P_/CLK; 7 of 3172 pins over
   figures: ... power_mw=47.122 ... setup_slack_ns=-0.059002 hold_slack_ns=0.032472 ... cell_energy_nj=3704.3 macro_energy_nj=2712.7

The setup miss runs through a delay cell that the second repair round put
on the ``echo_valid`` input for hold, judged without the wires that it then
needed (case F3). A third round, run on this database with its own
extraction, sized two cells and met the path by 0.052 ns in the flow's
timing. The slew miss is a register that the design round upsized and the
legalizer put 454 um from its clock leaf (case F4). Both fixes are in
``5f5fcc5``.

The partition's power against release 1.1's is listed below.

.. table:: Partition power in the workload's window, release 1.1 and release-11

   ============================= ================ ================
   Figure                        release-10       release-11
   ============================= ================ ================
   total                         76.57 mW         47.12 mW
   SRAMs                         39.48 mW         19.92 mW
   standard cells                37.09 mW         27.20 mW
   clock group                   21.03 mW         11.29 mW
   registers                     14.26 mW         14.15 mW
   logic                         1.79 mW          1.76 mW
   standard cells, energy        5,050 nJ         3,704 nJ (goal 4,290)
   SRAMs, energy                 5,376 nJ         2,713 nJ (goal 5,430)
   cell area                     401,650 um2      380,560 um2
   static drop                   0.175%           0.165%
   ============================= ================ ================

The SRAM figure halves because the analysis no longer charges the test
port's clock pin (datasheet, section 18.3). That is a correction, not a
saving.

4. Run release-12
-----------------

Run release-12 (``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at
``b3406de``, with the top's repair at global route skipped) started at
00:54. It was stopped 30 minutes in, while routing the partition, once the
partition's sign-off above had shown cases F3 and F4, which its commit did
not fix.
