.. ===========================================================================
.. rar_part-route-2.rst : partition with coincidence slices, routed and repaired
.. ===========================================================================

Run rar_part-route-2: coincidence slices, route and ECO
=======================================================

The run took the partition from synthesis to the repaired database at
commit ``4100b32`` (``make -C flow part-grt``, ``part-route`` and
``part-eco``, eight threads), with each bank's coincidence slice and settings
copies in the RTL, the Metal5 capacitance of section 1 after global routing,
and leaf buffers for registers on clock branch nets in the ECO. Sign-off's
timing groups then ran on the ECO's final database
(``signoff run signoff/rar_part.toml --only timing``).

1 Wire capacitance
------------------

The routed nets of run ``rar_part-eco-1`` were fitted against their extracted
capacitance (the ECO's nominal SPEF and the DEF's routed lengths, 10,844
nets over 20 um, median error 10%). The fit gave 0.171, 0.170, 0.185 and
0.164 fF/um on Metal2 to Metal5, against 0.169, 0.183, 0.166 and 0.086 in the
platform's ``setRC.tcl``. Metal5 was read at half its load, and
``fastroute.tcl`` now sets it after global routing. The failing nets of
that run were mainly long, though: ``net5564`` runs 2,616 um for a
half-perimeter of 837 um, around the SRAM stack through both side corridors,
which no estimate before routing sees.

2 Results
---------

Global routing ended with no overflow and -0.01 ns at the slow corner
(flow estimate); detailed routing took 19 minutes, and the ECO stage 12.

.. table:: Sign-off timing of the routed partition before and after the slices

   ============================== ======================== ========================
   Figure                         rar_part-eco-1           rar_part-route-2
   ============================== ======================== ========================
   worst setup (func, slow)       -0.864 ns, 12 endpoints  -0.730 ns, 59 endpoints
   worst hold (fast)              +0.046 ns                -0.015 ns, 3 endpoints
   clock-pin slew at typical      186.85 ps (150 allowed)  passes
   slew (pins over, slow)         19                       10
   capacitance (pins over, slow)  9                        6
   fanout (pins over)             0                        1
   ============================== ======================== ========================

The coincidence cone no longer fails. The worst path now starts at
``u_peak/handoff``, which loads some 300 candidate registers and masks::

   fail setup/func/slow_1p08V_125C: -0.73012 ns (at least 0), u_peak/handoff$_DFF_PN0_/Q
        to u_peak/candidate_next_score[18]$_DFFE_PN0P_/D; 59 of 6900 endpoints miss

The placement repair had met the fanout limit of eight with a chain of 14
``sg13g2_buf_1`` buffers, each driving seven loads and the next buffer, for
6.4 ns from the register to the last load. A trial of gain-based buffering
(``repair_design -buffer_gain 4 -pre_placement``) on the placed database
inserted 2,654 buffers against 608 and left the path at +0.77 ns against
+1.02 ns, so it was not taken. The other misses:

* The root of bank 3's gated pipeline clock drove 16 tree buffers, which the
  tree builder placed in one step past the kit's fanout limit.
* Ten SRAM ``A_BIST_DIN`` pins had 0.74 ns of slew against their 0.595 ns
  limit, behind the ECO's fan-out buffers, which were placed at the centre of
  the SRAM's outline and legalized 150 um from the pins.
* Three bank address registers missed hold by up to 0.015 ns at the fast
  corner after a repair margin of 0.02 ns.
* ``u_regs/threshold[6]`` drove 352.6 fF (300 allowed) to the four slices.

3 Changes for the next run
--------------------------

The next run (commit ``e546241``) gives each peak unit its own copy of the
hand-off register (``rar_fanout_copy``), splits clock nets of more than eight
loads into groups of eight by position, places ECO fan-out buffers at the
centre of the pins they take over, and raises the ECO's hold margin to
0.05 ns and its slew and capacitance margin to 35%.
