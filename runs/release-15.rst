.. ===========================================================================
.. release-15.rst : run release-15 of release 1.2, the top with useful skew
.. ===========================================================================

Run release-15
==============

1. Cause of the top's setup miss in release-14
-----------------------------------------------

Release-14's top missed setup by 0.310 ns on lane inputs into the echo
steering's group tracker (``runs/release-14.rst``, section 4). Sign-off's
path, read again on release-14's layout and extraction, shows where the
0.51 ns between the budget's reference pin and the capture register come
from::

   u_echo_steer/g_fifo[0].entry[212]$_DFF_P_/CLK   4.520   reference pin, late clock path
   u_echo_steer/head_successor[14]$_DFFE_PP_/CLK   4.011   capture, early clock path
   clock reconvergence pessimism                   0.000

The port budgets count from the mean clock arrival of the top's registers
(4.305 ns at the slow corner). The reference pin sits at the mean, the
tracker's registers 0.09 ns before it, and the two clock paths share only
the clock port, so the 5% late and early derates of sign-off's SDC take the
rest: about 0.4 ns of a 4.3 ns tree. The tracker's registers had over 5 ns
of slack on their own paths (4.5 to 6.1 ns), so later clocks cost them
nothing.

2. Changes
----------

- ``705c3b3``: after the tree and before timing repair, a port register with
  under 0.25 ns of setup slack at its data pins and 0.8 ns or more on its
  own paths is clocked later through a delay stage on its leaf net
  (``flow/scripts/useful_skew.tcl``, FLW-0722). The stage is the longest of
  four (0.17 to 0.55 ns) that keeps the register within 0.35 ns after the
  mean by the tree step's estimate; sign-off allows 0.5 ns. The same commit
  repairs the lane and result inputs for hold 0.2 ns beyond their budget
  in the flow's SDC (``input_hold_margin``), since flat timing measures them
  from a partition register that the tree clocks 0.2 ns before the top's
  mean at the fast corner (release-14's check-flat-timing: -0.003 ns).
- ``ba40e8a``: after the third repair round, on its own extraction, every
  stage ahead of a register over 0.45 ns after the mean takes
  ``sg13g2_dlygate4sd1_1`` for ``sg13g2_dlygate4sd2_1``, same footprint,
  and its nets are routed again (``flow/scripts/skew_trim.tcl``, FLW-0724).
  The third round now writes the variant ``eco3`` and the trim ``eco``.
- ``a009e9f``: after the refill, a gate pin that still breaks an antenna
  rule gets a diode in place of fill or decap near its net
  (``flow/scripts/antenna_fix.tcl``, FLW-0726).

``constraints/rar_top/flow.sdc`` changed at ``705c3b3``, so the flow
synthesized, floorplanned and placed the top again from its RTL. The
partition's databases and views are release-14's (commit ``e257d8d``),
which no change here touches.

3. The top's layout
-------------------

The build ran at eight threads in a worktree. Figures marked "own STA" come
from a session of the repair rounds' extraction (the kit's rules, slow
corner at 1.12 times the capacitance) with the flow's SDC, not from
sign-off.

Tree step::

   [INFO FLW-0722] useful skew: 309 port registers; 174 registers behind 41 delay stages of 114 cells, 0 port registers left at the mean's limit (mean 4.106 ns)
   [INFO FLW-0720] 37 rebuffer cells removed from 4 chains of three or more

On the tree step's placement parasitics, ``head_successor[14]`` read
-0.20 ns in release-14's tree step and +0.06 ns in this one, its capture
clock 0.39 ns later.

Routed base, own STA: the lane inputs read -0.18 to +0.12 ns, the worst on
``head_kind[3]``, which had no stage; the FIFO read paths read down to
-0.95 ns. The latest port registers read 0.53 ns after the mean (4.240 ns),
over sign-off's 0.5 ns: the tree step's estimate had put them up to 0.18 ns
earlier against the mean (design review F10).

The repair rounds, each from the routed database of the one before::

   eco1  [INFO FLW-0997] 313 long nets of weak drivers on paths under 0.25 ns buffered at their drivers
         [WARNING FLW-0987] legalization moved 227 cells over 30 um
         [INFO FLW-0996] 6233 nets rerouted after the repair
   eco2  setup -0.520 -> +0.051 ns (with the 0.05 ns margin) on 47 endpoints, 9 hold buffers
         [INFO FLW-0996] 4920 nets rerouted after the repair
   eco3  setup -0.600 -> -0.119 ns (with the 0.05 ns margin) on 62 endpoints, 4 left; 2 hold buffers
         [WARNING FLW-0987] legalization moved 99 cells over 30 um
         [INFO FLW-0996] 1609 nets rerouted after the repair

Each timing round's legalization failed twice and was repeated with
thousands of neighbours freed (FLW-0991), and each round's routed result
read the lane inputs about 0.5 ns short again. The second round's log was
overwritten by a second start of that round, stopped in its legalization
before it wrote any result; its figures above are from the first log as
read before.

The third round's database with its own extraction (own STA) read
-0.68 ns on ``head_successor[28]`` from ``echo1_data[20]``, -8.64 ns in
total. The path took 3.64 ns from the lane input's pin to the register
(3.39 ns after the input buffer), against 2.88 ns on release-14's worst
path, with ``sg13g2_nand3_1`` stages at
0.37 to 0.49 ns of slew; its capture clock was 0.32 ns after the mean.

Trim and antenna fix::

   [INFO FLW-0724] skew trim: 16 registers over 0.45 ns after the mean (latest 0.543 ns, mean 4.434 ns), 4 delay cells to sg13g2_dlygate4sd1_1, 8 nets routed again
   [INFO FLW-0726] antenna fix: 1 gate pins over a rule, 1 diodes placed on 1 nets, 0 pins over a rule after

The antenna fault was on the net of partition output
``part_result_data[164]`` at the input of a buffer of the first round
(``wire15850``), Metal3 ratio 366 against 200, which three passes of
``repair_antennas`` in the rounds had left, since the rows around it held
only ``sg13g2_fill_1`` and ``sg13g2_fill_2`` (design review F12).

4. Sign-off
-----------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in the worktree at
``a009e9f`` from 22:35 UTC on the databases above, which it found up to
date. A first start at ``ba40e8a`` (22:01) was stopped in the top's
sign-off, after its antenna check had failed on the fault of F12. The
verdicts written by 23:45 UTC (``build/signoff/*.verdict``), in the
summary's order::

   make signoff from a009e9f, 2026-12-26 22:35 UTC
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

``rar_top --release`` (the top's release bars, on the same databases) was
still in its DRC when this record was written at 23:45 UTC, so its verdict
and the target's final status are not recorded here. The top's release
bars include its slack, which the run above leaves open.

The partition passed every check and its release bars. The top passed 28
checks, among them DRC with all four partitions placed, antenna, and
clocks with the port registers at most 0.463 ns from the mean (limit
0.5 ns), and missed setup only::

   OPEN  slack        58 of 60 items passed
         fail setup/func/slow_1p08V_125C: -0.68143 ns (at least 0), echo1_data[20] to
         u_echo_steer/head_successor[28]$_DFFE_PP_/D; 48 of 5860 endpoints miss, by 8.827 ns in all
   OPEN  goals        3 of 4 items passed

The pending text that this run printed beside the miss was release-14's;
``signoff/pending`` now gives release-15's figures.

Flat timing across the hierarchy (``check-flat-timing``) failed on setup
only, -0.479 ns at the slow corner in the func and bist modes on the same
lane inputs (``echo1_data[20]`` to ``head_successor[28]``). Hold passed in
every mode and corner, +0.076 ns at the fast corner, where release-14 had
read -0.003 ns (F11). The other own checks passed: four-state, scan, the
targets (top decap 52.4%, spares 2.07%, drop 0.58% on VDD and 0.78% on VSS
at 1.25 times the workload's power with the partition's added), the cell
table, the drop maps and the power table.

.. table:: Top figures of release-15 beside release-14

   ===================================== ================= =================
   Figure                                release-14        release-15
   ===================================== ================= =================
   setup, slow corner                    -0.310 ns (17)    -0.681 ns (48)
   total negative setup slack            -3.211 ns         -8.827 ns
   hold, fast corner                     +0.080 ns         +0.078 ns
   port registers from the mean          0.157 ns          0.463 ns
   clock-pin slew, typical               129.8 ps          127.2 ps
   own cells' energy in the window       2,295 nJ          2,398 nJ
   block power in the window             204.66 mW         205.41 mW
   static drop                           0.49%             0.50%
   placed cells                          20,927            21,279
   flat timing, setup / hold             -0.140 / -0.003   -0.479 / +0.076
   ===================================== ================= =================

5. Next
-------

The useful skew gave the tracker's registers the later clock that the
budget's derates take, and sign-off's clock checks pass with it, but the
repair rounds lose more on the tracker's input logic than it gained (F13).
The next layout keeps room free around that logic before the rounds, so
that sizing does not legalize the full spine again, or makes the tracker's
input logic shallower, and is judged at the first round's routed result
before the others run.
