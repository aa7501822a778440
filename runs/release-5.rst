.. ===========================================================================
.. release-5.rst : make signoff of both levels at f4064a1
.. ===========================================================================

Run release-5: make signoff from an empty build
===============================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean worktree at
commit ``f4064a1`` with an empty ``build/``, from 21:38 to 00:40 UTC, with no
step by hand. It is the first run of the RTL frozen at ``1c8349d`` and of the
fixes for the misses of release-4. Neither level was signed off.

.. code-block:: text

   rar_part: SIGNOFF FAIL rar_part (not signed off): 28 passed; failed: slack
   rar_top:  SIGNOFF FAIL rar_top (not signed off): 27 passed; failed: slack, levels, goals
   check-four-state: PASS
   check-scan: PASS
   check-flat-timing: FAIL
   check-targets: PASS

The stages took the times below at eight threads.

.. table:: Stage times

   ============================================ ============
   Stage                                        Minutes
   ============================================ ============
   partition, synthesis to detailed route       31
   partition, two ECO rounds, GDS, fill, views  34
   partition sign-off (beside the top's build)  11
   top, synthesis to detailed route             34
   top, two ECO rounds, GDS and fill            32
   top sign-off (DRC 21 of them)                21
   own checks, cell table, hand-off views       about 30
   ============================================ ============

1 What changed since release-4
------------------------------

Every row of release-4's pending list had a fix in the tree, and the list was
empty for this run.

- Limits from the lock at RTL freeze: the partition's density rules are judged
  on the top's filled GDS only, and both levels have a die-area goal.
- The echo steering's group tracker, shallower (27 to 13 logic levels on its
  worst path alone), without the settling cycle after a close.
- Flat timing reads the platform's standard-cell Liberty, which the flow and
  sign-off read. The kit's later revision had put the tracker's path 0.17 ns
  below sign-off.
- The partition's constraints carry the loads that the routed top of
  release-4 presents at its clock pins and outputs (``boundary.sdc``).
- The ECO's legalization fallback frees only the cells that it locked, never
  the partitions, and each ECO round fills the free sites with decap again
  before its detailed routing.
- The partition LEF carries the gate and diffusion areas behind each pin.
- The top merges the SRAM cell from the partition's GDS only.
- Tie cells within 30 um share one cell, up to eight pins.
- Power and IR over the workload's window of the peak workload.

2 Partition
-----------

The partition met everything but hold at the fast corner::

   fail hold/func/fast_1p32V_m40C: -0.059456 ns (at least 0), g_bank[3].u_bank/read_data[30]$_DFF_PN0_/Q
        to g_bank[3].u_bank/all_zero$_DFF_PN0_/SCD; 29 of 6898 endpoints miss, by 0.8808 ns in all

The failing paths are short scan paths between neighbouring flops. Launch and
capture part at the ``clk`` pin, where ``boundary.sdc`` set 0.1045 pF for
``-min`` and 0.1255 pF for ``-max`` at the fast corner. The launch then left
the pin 0.050 ns before the capture, and no reconvergence credit returns a
split at the pin itself::

   launch   0.2179 ^ clk (in)   368.5 fF
   capture  0.2682 ^ clk (in)   389.5 fF

The flow's sessions hold both corners and took the slow corner's load of zero
for ``-max``, so the ECO's hold repair saw neither the spread nor the slower
edge. Two trial ECOs on the release-5 partition database tested the fix
(section 4).

.. table:: Partition, release-5 against release-4

   ============================== ============================== ====================
   Figure                         release-5                      release-4
   ============================== ============================== ====================
   setup, slow                    +0.124 ns                      +0.090 ns
   hold, fast                     -0.059 ns, 29 endpoints        +0.041 ns
   DRC                            pass (no density deck)         TM2.c
   LVS, antenna, gate simulation  pass                           pass
   power in the window, IR        76.56 mW, 0.176%               71.81 mW (whole run)
   clock-pin slew, typical        94.1 ps                        111.6 ps
   decap                          60.1% of free sites            48.8%
   placed cells                   21,365                         22,049
   ============================== ============================== ====================

3 Top
-----

The top's DRC passed: with the partition's DRC and LVS passing, sign-off
takes the partition as a black box, and the kit SRAM's off-grid pin box
(``runs/top-offgrid-1.rst``) is no longer checked at the top. LVS, antenna,
placement (the padding report of release-4 is gone), IR and every electrical
check passed. Three checks failed::

   fail setup/func/slow_1p08V_125C: -0.074603 ns (at least 0), echo1_valid to
        u_echo_steer/head_data[41]$_DFFE_PP_/D; 1 of 5799 endpoints miss
   fail rar_part: build/signoff/rar_part/report.json says FAIL
   fail die_area_um2: 5.0785e+06 (at most 5.055e+06)

The setup path runs from the input port through the tracker's lane decision
into a weak ``sg13g2_o21ai_1`` that drives 84 fF at a 1.28 ns slew (1.05 ns of
delay). The ECO read this endpoint at +0.064 ns after its sizing round, so
its view and sign-off's differ by 0.14 ns on this path. The ECO read its
constraints before its parasitics, so the budgets' mean arrivals and the port
loads were taken without them. The die grew because the top's outline still
followed its cell area: the tracker's 5.7% more area made the spine
253.26 um, against 241.92 um at freeze.

.. table:: Top, release-5 against release-4

   ============================== ============================== ====================
   Figure                         release-5                      release-4
   ============================== ============================== ====================
   setup, slow                    -0.075 ns, 1 endpoint          -0.129 ns, 5
   hold, fast                     +0.081 ns                      +0.083 ns
   DRC, LVS                       pass                           SRAM pins, open
   placement, antenna             pass                           padding report
   power, IR (VDD/VSS)            342.8 mW, 0.82%                0.72%, 0.68%
   clock-pin slew, typical        54.0 ps                        34.8 ps
   decap                          55.8% of free sites            46.5%
   die area                       5,078,467 um2                  5,054,773 um2
   placed cells                   22,294                         23,125
   ============================== ============================== ====================

4 Own checks and trials after the run
-------------------------------------

The targets check passed at both levels: decap 60.1% and 55.8%, spares 2.10%
and 2.25% with no cell over 150 um from a cluster, channels 39.84 um, and IR
at 1.25 times the window's power 1.18% (VDD) and 1.25% (VSS) of 2%. The
four-state and scan shift simulations passed. Flat timing failed with setup
-0.042 ns at the slow corner and hold -0.044 ns at the fast corner (the
partition's scan paths above).

Two trial ECOs ran on copies of the partition's release-5 base database,
each with ``make -C flow part-eco`` and a sign-off of its timing:

.. table:: Trial ECOs of the partition

   ================ ========================================= ==================== =====================
   Trial            Change                                    setup, slow          hold, fast
   ================ ========================================= ==================== =====================
   part-eco5        clock pin takes its largest load at        -0.052 ns (16)       +0.032 ns
                    every corner, for both edges
   part-eco6        repair of setup with the slow corner's     +0.123 ns            +0.032 ns
                    loads and of hold with the fast corner's
   ================ ========================================= ==================== =====================

In part-eco5 the slow corner took the fast corner's clock load, which put the
clock pin's slew at 0.51 ns, and the hold repair placed a 0.71 ns delay cell on
``echo_valid``, which sign-off then read at -0.052 ns of setup. ``1035932``
gives each repair its own corner's loads and reads the parasitics before and
after the constraints, and part-eco6 (at ``1035932``) met every slack item
of the partition at every mode and corner. A whole sign-off of part-eco6's
filled layout first failed only ``record``, because that worktree's
``runs/signoff.csv`` was release-4's (power 71.81 mW against 76.58 mW in the
window). With release-5's ``runs/signoff.csv`` in its place it gave::

   SIGNOFF PASS rar_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

This is a trial on release-5's base database, not a run from an empty build.

The same ECO at ``b0f6337`` on a copy of the top's release-5 base database
(trial top-eco6, on release-5's partition views) moved the top's miss from
-0.075 ns to -0.041 ns on one endpoint, now from
``u_echo_steer/head_valid[0]`` to ``head_data[41]``. That path still ends in
the ``sg13g2_o21ai_1`` into 84 fF, which has no stronger twin, and the
sizing round adds no buffer on a setup path. It stays open. ``b0f6337`` holds the top's outline at the freeze
outline, with the top's cells at 62.3% of the spine.

``make ir-map`` drew the top's drop at 1.25 times the window's power from
the sign-off voltage files, with the partition's own drop added
(``runs/rar_top_ir_VDD.png``, ``runs/rar_top_ir_VSS.png``,
``runs/rar_top_ir.txt``, written by ``scripts/ir_map.py``)::

   VDD: top 11.56 mV (0.96%) at clkbuf_6_50_0_clk_regs (1477.20, 1258.23), partition 2.59 mV (0.22%),
        together 14.15 mV (1.18%) against 24.0 mV (2%)
   VSS: top 12.35 mV (1.03%) at FILLER_1_4267 (2068.80, 1118.88), partition 2.64 mV (0.22%),
        together 14.99 mV (1.25%) against 24.0 mV (2%)

Both worst nodes lie in the spine, between the north and south taps. ``make
handoff`` wrote 26 views with their manifest, which names the tree as
``f4064a1-dirty`` because sign-off's ``--record`` had rewritten
``runs/signoff.csv`` in the worktree.

Not run: ``signoff run --release``. The hand-off views and IR maps of this
run were built by ``make signoff`` (``make handoff``, ``make ir-map``) but are
not judged by any check.
