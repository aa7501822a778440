.. ===========================================================================
.. release-1.rst : first make signoff run of both levels
.. ===========================================================================

Run release-1: make signoff from RTL at e546241
===============================================

``make signoff NUM_CORES=8`` ran from an empty ``build/flow`` at commit
``e546241`` (the RTL that is now frozen), with the density fill script of
``09e404a`` in the working tree. It built the partition to its filled GDS
and views in 46 minutes (synthesis to global route 10, detailed route 17,
one ECO round 14) and the top on those views to its filled GDS in another
50, then ran ``signoff`` on both levels. The run was stopped during the
top's DRC deck, 50 minutes into the kit's extra rules, so the project's own
checks did not run in it.

1 Partition
-----------

The verdict was ``SIGNOFF OPEN rar_part``: 25 checks passed and everything
that failed was on the pending list.

.. table:: Partition sign-off, run release-1

   ============================== =========================================
   Figure                         Value
   ============================== =========================================
   placed cells                   21,947 (17,499 synthesized)
   die, core                      1004.64 x 1065.96 um, 984.48 x 1043.28 um
   setup, func and bist, slow     -0.442 ns, 1 endpoint (MBIST address)
   hold, fast                     +0.039 ns
   clock skew, clock-pin slew     0.348 ns, 34.88 ps at typical
   power (workload)               71.74 mW
   static IR                      0.157% (limit 0.6%)
   DRC                            TM2.c only (pending)
   LVS, gate simulation, antenna  pass
   coverage                       99.4% lines, 98.1% branches
   mutants                        86.7% general, 90% control
   ============================== =========================================

The electrical misses were two slew pins in one coincidence slice (2.587 ns
against 2.507) and three fan-out buffers of 336 to 365 fF. The fill of
``density_fill.py`` took Activ and Metal1 to Metal5 over their density
limits; only the TopMetal2 rule, which the partition cannot meet with its
supply on TopMetal1, stayed open.

2 Top
-----

The top's base database (no ECO yet) was judged in every group but DRC:

::

   OPEN  slack   setup -0.14748 ns, echo1_valid to u_echo_steer/frame_number[11], 12 of 5646 endpoints
   OPEN  electrical  capacitance u_echo_steer/place9337/X 323.5 fF (at most 300)
   FAIL  ir      drop/VSS: 1.2919 % (at most 1), 15.5 mV at clkbuf_6_10_0_clk_regs (685.2, 1134.39)
                 drop/VDD: 1.2738 % (at most 1), 15.3 mV at clkbuf_6_25_0_clk_regs (653.52, 1236.57)
   OPEN  lvs     inside/rar_part: nothing shows that this macro is clean

Clocks, power, gate simulation (MBIST on the final netlists), routing,
antenna, crossings, equivalence and mutants passed. The FIFO paths that had
failed by 0.66 ns now pass, with a staging copy for each FIFO. The IR drop
is over the top's 1.0%, at clock buffers in the middle of the spine, which
is farthest from the tap pairs on the north and south edges. The top's
TopMetal2 straps run east to west, so north-south current reaches the spine
through the TopMetal1 straps alone; the early estimate (0.81%) had spread
the partitions' currents over their pins and missed this. LVS cannot pass
while the partition's own DRC is open.

3 ECO rounds tried afterwards
-----------------------------

Two changes to the partition's repair were tried on this run's routed
database and judged by sign-off's timing groups:

.. table:: Partition setup after the repair variants

   ==================================================== =========================
   Repair                                               Setup, slow (func)
   ==================================================== =========================
   one round, extraction without metal fill (this run)  -0.442 ns, 1 endpoint
   one round, extraction with the flow's metal fill     -0.50 ns, 1 endpoint
   a second round on the first                          -1.371 ns, 50 endpoints
   ==================================================== =========================

The second round's own timing showed no setup miss, while sign-off found
``u_mbist/test_active`` driving 264 fF through ``sg13g2_buf_1`` fan-out
buffers. The repair reads the extraction of the database it starts from,
and every net that it cuts with a new buffer has no parasitics after that
(``EST-0027``), so loads behind its own buffers read far too light. The
partition keeps one round. A repair that re-extracts after it places its
buffers, and then only resizes, is the next step.
