.. ===========================================================================
.. release-18.rst : run release-18, the closing ECO on the routed top
.. ===========================================================================

Run release-18
==============

1. Changes
----------

Release-17's top missed setup by 0.106 ns on five endpoints and one slew
limit, and flat timing missed setup and hold (``runs/release-17.rst``,
section 4). Each miss had a local cause. This run changes the flow only,
after the top's hold trim. The RTL is the freeze at ``7b76fb7``.

- ``cb6d663``: the hold trim writes ``eco5``, and the closing ECO
  (``flow/scripts/close_eco.tcl``) runs twice, from ``eco5`` to ``eco6``
  and from ``eco6`` to ``eco``, each time on its own extraction of the
  step before. Its rules, in order:

  1. a partition output over 80% of the slew limit gets an
     ``sg13g2_buf_8`` at the partition pin;
  2. an input buffer over 100 um from the rows' nearest point to its port,
     on a path under 0.05 ns, moves to the nearest free span within 100 um
     of that point (``sg13g2_buf_16``, or ``sg13g2_buf_8`` where only that
     fits), and the port net's diodes go;
  3. a port register under 0.10 ns gets the shortest of the tree step's
     useful-skew stages that covers its miss, or else the longest that its
     own paths, its data pins' hold (0.05 ns with the flow's margins) and
     the 0.35 ns bound after the mean allow;
  4. on the worst path of an endpoint under 0.10 ns, a buffer that only
     repeats the buffer before it goes, and each cell takes the next drive
     of its family where a free span lies within 20 um;
  5. the core scan inputs are repaired for hold 0.2 ns beyond their
     budget.

  New and changed cells take free spans, decap counted as free, before the
  legalizer runs with every other cell locked. The decap is refilled, and
  only the nets at changed cells are routed again.
- ``5f6ee2d``: the pending rows of the top's slack, its setup goal and flat
  timing go, since nothing fails under them.

2. Build
--------

The partition is release-16's layout, built at ``af91e78``; no input of
its stages changed since. The top's stages up to the hold trim are
release-17's. The hold trim was run again into ``eco5`` by the commands
that ``make -n -C flow top-eco`` prints for ``cb6d663`` (its log equals
release-17's: 10 of 11 endpoints met after 4 swaps), and the closing ECO,
fill, antenna fix and finish ran by the same commands at eight threads.

Trials on the way, each on ``eco5`` with the step's extraction (own STA,
the flow's SDC, slow corner), not kept:

- With every echo input buffer on a path under 0.10 ns moved as an
  ``sg13g2_buf_16`` to the rows at the west edge, the legalizer found no
  room for 11 of 17 (DPL-0036). The rules now search the free spans
  themselves.
- With the port nets' diodes left where the buffers had stood, the port
  still drove the whole wire and the moved buffer drove it back:
  ``echo0_data[28]``'s port net kept 0.217 pF, and ``scan_in[17]`` read
  -0.165 ns against -0.097 ns. The diodes now go with the move.
- A second pass that upsized moved input buffers found no room at the west
  end (FLW-0761), and a hold cell of the result merge that the resizer put
  in the halo above ``u_part3`` was carried 120 um by the legalizer. Sizing
  now needs a free span within 20 um, and new cells take a span of their
  own first.

The closing ECO's first pass, own STA before its edits::

   -0.100 u_echo_steer/at_base[1]$_DFFE_PP_/D
   -0.097 u_part3/scan_in[2]
   -0.034 u_echo_steer/at_base[0]$_DFFE_PP_/D
   -0.026 u_echo_steer/successor[13]$_DFFE_PN0P_/D
   -0.024 u_part2/scan_in[0]
   (14 endpoints under 0.10 ns)

and its edits::

   [INFO FLW-0753] close ECO: 3 partition outputs over 80% of the slew limit (2.507 ns) buffered at the partition pin
   [INFO FLW-0754] close ECO: 9 input buffers moved beside their ports, 0 left for want of room
   [INFO FLW-0755] close ECO: 3 delay stages ahead of port registers that missed 0.10 ns (mean 4.709 ns)
   [INFO FLW-0765] close ECO: 3 buffers that repeated the buffer before them removed
   [INFO FLW-0756] close ECO: 8 cells sized up on paths under 0.10 ns, 4 stronger cells left for want of room
   [INFO RSZ-0032] Inserted 4 hold buffers.
   [INFO FLW-0757] close ECO: core scan inputs' hold with 0.20 ns beyond budget -0.088 -> 0.065 ns
   [INFO FLW-0759] close ECO: 27 new or changed cells legalized with decap cleared within 6 um (143 cells), farthest move 0.0 um
   [INFO FLW-0762] close ECO: 56 nets routed again

The nine moved buffers are those of ``echo0_data[27]``, ``echo1_data[18]``,
``[21]``, ``[25]``, ``[28]``, ``[30]`` and ``[31]`` (834 to 911 um to the
west edge) and of ``scan_in[15]`` and ``[17]`` (650 and 660 um to the
channel's mouth). The three removed buffers are the second of a pair on
``scan_in[10]``, ``[15]`` and ``[17]``. The second pass, on the first's
routed result, started with 6 endpoints under 0.10 ns (worst +0.002 ns,
``skid_position[3]``), moved the buffer of ``echo1_data[20]``, added one
stage ahead of ``g_fifo[3].entry[57]`` and sized two cells; 10 nets were
routed again. Detailed routing ended with no violation in both passes.

3. Sign-off
-----------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in the same worktree
at ``5f6ee2d`` from 16:28 to 17:16 UTC, found every flow stage up to date
(it drew the top's filled GDS again from the new ``6_final.gds``), and
wrote this summary::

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

It ended with ``verdict_check: PASS (4 sign-off verdicts, 8 steps)``.

.. table:: Top figures of release-18 beside release-17

   ===================================== ================= =================
   Figure                                release-17        release-18
   ===================================== ================= =================
   setup, slow corner                    -0.106 ns (5)     +0.056 ns
   hold, fast corner                     +0.065 ns         +0.067 ns
   worst slew, slow corner               2.610 ns (limit   2.135 ns
                                         2.507 ns)
   clock-pin slew                        114.6 ps          114.6 ps
   standard-cell energy in the window    2,334 nJ          2,337 nJ
   power of the block in the window      205.56 mW         205.58 mW
   static drop                           0.49%             0.49%
   decap share (own check)               52.1%             52.0%
   flat timing, setup / hold             -0.026 / -0.076   +0.124 / +0.056
   ===================================== ================= =================

The five worst setup paths of ``clk`` in sign-off's report at the slow
corner (func; bist reads the same)::

   +0.0562  echo0_valid -> u_echo_steer/skid_data[2]$_DFFE_PP_
   +0.0662  scan_in[10] -> u_part2 (scan_in[0])
   +0.0681  echo1_data[28] -> u_echo_steer/skid_position[3]$_DFFE_PP_
   +0.0736  echo0_valid -> u_echo_steer/skid_data[3]$_DFFE_PP_
   +0.0800  echo0_valid -> u_echo_steer/skid_data[9]$_DFFE_PP_

The worst slew is ``u_echo_steer/fanout11712/A`` (2.135 ns). The
partition's figures equal release-17's, since its layout is the same. A ``make -n signoff`` on the same layout before this
run executed the recipe's judge lines, since they call make, and so judged
the top on release-17's filled GDS, which ``make -n`` did not draw again:
its DRC and LVS failed on that stale file, and its timing read the same
+0.056 ns. This run overwrote those reports.

4. Left open
------------

- The closing ECO's own STA read ``skid_data[2]`` at +0.152 ns after
  its second pass had sized ``rebuffer14207``, and sign-off reads
  +0.056 ns on it; the second pass's moved buffer of ``echo1_data[20]`` and
  its new stage were not extracted again before sign-off. The margin of
  0.10 ns covered the difference here.
- The repair rounds' legalization (F13) and the Metal5 estimate (F16) are
  unchanged. The closing ECO mends what they leave on this layout, so a
  new layout of the top needs it again and may need other rules.
- The input buffers of the ten moved ports now stand at the west edge and
  at the channel's mouth, where the lane logic fills the rows (section 2),
  so a later change there finds less room.
