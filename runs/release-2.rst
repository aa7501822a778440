.. ===========================================================================
.. release-2.rst : second make signoff run of both levels
.. ===========================================================================

Run release-2: make signoff from e5d6df9
========================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran from commit
``e5d6df9`` on the build of run ``release-1``, whose partition stages were
up to date but for the ECO round with the flow's metal fill, its density
fill and its views. The new views made the top's synthesis out of date, so
the top was built again from synthesis on them. The run took 93 minutes to
the end of its checks. ``build/signoff/summary.txt`` read:

::

   rar_part: SIGNOFF OPEN rar_part (not signed off): 25 passed; open: drc, slack, electrical
   rar_top: SIGNOFF FAIL rar_top (not signed off): 7 passed; failed: gatesim, equiv, ... (no database)
   check-four-state: PASS
   check-scan: FAIL
   check-flat-timing: FAIL
   check-targets: FAIL

1 Partition
-----------

Everything that failed in the partition's run is on the pending list, and
``runs/signoff.csv`` holds its figures from this run.

.. table:: Partition, run release-2

   ============================== =========================================
   Figure                         Value
   ============================== =========================================
   setup, func and bist, slow     -0.50 ns, 1 endpoint (MBIST address)
   hold, fast                     +0.042 ns
   clock skew, clock-pin slew     0.343 ns, 40.0 ps at typical
   slew, capacitance (slow)       4 pins over 2.507 ns, 3 pins over 300 fF
   power, static IR               71.75 mW, 0.157% (1.88 mV)
   DRC, LVS                       TM2.c only; LVS passes
   starting utilization           55.82% (target 56% +- 1)
   decap share of free sites      59.4% (8,514 cells)
   spare cells                    2.07% of cell area in 30 clusters, no cell
                                  over 150 um from one
   scan shift simulation          5 chains shift
   ============================== =========================================

2 Top
-----

The top's ECO round repaired setup in its own timing (+0.093 ns after a
0.05 ns margin) and hold (+0.073 ns), but its legalization failed twice,
first with the unchanged cells locked and then with every cell free, on two
registers beside the echo inputs::

   [INFO DPL-0035]  u_echo_steer/skid_data\[42\]$_DFFE_PP_
   [INFO DPL-0035]  u_echo_steer/skid_data\[48\]$_DFFE_PP_
   [ERROR DPL-0036] Detailed placement failed.

No repaired top was written, so the top's sign-off and the top's parts of
the scan, flat-timing and target checks failed for want of a database;
they are not results of the layout. The partition's parts of those checks
passed. The ECO's second legalization now also removes the decap within
20 um of every new or resized cell (commit ``3af3f0f``), and run
``release-3`` repeats the top from its routed database.
