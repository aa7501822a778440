.. ===========================================================================
.. release-16.rst : run release-16 of release 1.2, both levels on new RTL
.. ===========================================================================

Run release-16
==============

1. Cause of the top's setup miss in release-15
-----------------------------------------------

Sign-off of release-15's top (``runs/release-15.rst``, section 4) missed
setup on 48 endpoints at the slow corner. Of these, 34 were the head and
skid successor registers of the echo steering's group tracker, which took
``{1'b0, pin_data[31:18]} + 15'd1`` straight from the lane inputs::

   -0.6814 u_echo_steer/head_successor[28]$_DFFE_PP_   from echo1_data[20]
   -0.6612 u_echo_steer/skid_successor[28]$_DFFE_PP_
   -0.5590 u_echo_steer/head_successor[13]$_DFFE_PP_
   -0.2098 u_echo_steer/g_fifo[2].output_data[7]$_DFFE_PN0P_   from g_fifo[2].read_pointer[3]
   -0.0748 u_echo_steer/head_data[14]$_DFFE_PP_   from echo0_valid

The increment's carry chain (``sg13g2_nand3_1`` and ``sg13g2_nor2_2``
stages) took 3.39 ns after the input buffer, against a budget of about
2.9 ns. The next lane paths read -0.07 ns, and one of them carried a
``sg13g2_dlygate4sd3_1`` hold cell of 1.73 ns that drove 237 fF.

The repair rounds made it worse. In each round of release-15 the
legalization freed every cell within 20 um and then 60 um of the round's
new and resized cells, and the cells of the worst path moved by up to
38 um between the routed base and the final layout::

   cell                      base (um)          final (um)
   u_echo_steer/_19084_      889.0, 1134.0      855.8, 1130.2
   u_echo_steer/_19087_      891.4, 1134.0      853.9, 1137.8

2. Changes
----------

- ``8e80072`` (RTL): a BIST start refused while a BIST runs leaves that
  run's ``bist_done`` and ``bist_fail`` (``rtl/rar_mbist.sv``). The tests
  and documents follow in ``d560b3a``.
- ``7b76fb7`` (RTL): the head and skid successor registers (60 flip-flops)
  go. The tracker forms ``group + 1`` from each head register beside the
  lower-group compare, so the lane inputs reach only the head and skid
  registers and their kind and position. The bench passes at both levels
  with the same rates (1,756 and 1,602), and ``make check-gating`` proves
  ``rar_echo_steer`` equal to release 1.1's cycle by cycle (sby PASS after
  779 s).
- ``af91e78`` (flow): when a round's legalization fails, the decap within
  20 um of the new and resized cells is cleared first, with every other
  cell still locked, before any neighbour is freed.

3. The partition
----------------

The partition was built at eight threads in a worktree at ``af91e78``,
from synthesis to its views. Its repair rounds::

   eco1  [INFO RSZ-0038] Inserted 14 buffers in 44 nets.
         [WARNING FLW-0991] legalization failed, repeated with 66 cells back in place, 0 cells freed within 0.0 um and 1680 decap cells cleared within 20.0 um
         [WARNING FLW-0991] legalization failed, repeated with 66 cells back in place, 4245 cells freed within 20.0 um and 0 decap cells cleared within 20.0 um
         [INFO FLW-0996] 408 nets rerouted after the repair
   eco2  [INFO RSZ-0032] Inserted 115 hold buffers.
         [WARNING FLW-0991] legalization failed, ... 10889 cells freed within 60.0 um ...
         [INFO FLW-0996] 907 nets rerouted after the repair
   eco   [INFO RSZ-0032] Inserted 1 hold buffers.
         [INFO FLW-0996] 4 nets rerouted after the repair

Every failed attempt of these rounds was a legalization that moved a few
cells over 30 um (2 to 48), so clearing decap first did not spare the
freeing here.

Sign-off ran in the same worktree at ``d560b3a`` (the tests and documents
of the BIST change, no input of the layout), from 05:56 UTC, as two runs of
the command on the same databases, at eight and four threads::

   signoff run signoff/rar_part.toml -j 8 --out build/signoff/rar_part
   SIGNOFF PASS rar_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/rar_part.toml -j 4 --release --out build/signoff/release-rar_part
   SIGNOFF PASS rar_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both exited 0. This is not a run of ``make signoff``, which needs the top,
and the project's own checks did not run on this layout.

.. table:: Partition figures of release-16 beside release-15

   ===================================== ================= =================
   Figure                                release-15        release-16
   ===================================== ================= =================
   setup, slow corner                    +0.108 ns         +0.190 ns
   hold, fast corner                     +0.075 ns         +0.059 ns
   clock-pin slew                        58.1 ps           60.1 ps
   standard-cell energy in the window    3,681 nJ          3,702 nJ
   SRAM energy in the window             2,713 nJ          2,713 nJ
   power in the window                   46.95 mW          47.10 mW
   static drop                           0.124%            0.141%
   cells, synthesized / placed           17,427 / 21,438   17,415 / 21,498
   mutants, all / control                90% / 90%         90% / 90%
   ===================================== ================= =================

4. The top
----------

The top was built at eight threads in the same worktree on the new
partition views. Figures marked "own STA" come from a session of the
repair rounds' extraction with the flow's SDC (a scratch script, not
committed), not from sign-off.

Tree step::

   [INFO FLW-0722] useful skew: 251 port registers; 131 registers behind 30 delay stages of 89 cells, 0 port registers left at the mean's limit (mean 4.486 ns)
   [INFO RSZ-0032] Inserted 722 hold buffers.
   [INFO FLW-0720] 41 rebuffer cells removed from 6 chains of three or more

Setup at global route read -0.15 ns (release-15: -0.22 ns), on a scan
input into ``u_part2``.

Routed base, own STA: the lane inputs read -0.104 ns at worst (two
endpoints below zero); the FIFO read paths read down to -1.045 ns
(``g_fifo[2].output_data[19]``), 127 endpoints below zero in all.

After the first round (design), own STA: the lane inputs read -0.185 ns
at worst (two endpoints), and 11 endpoints were below zero, -1.77 ns in
total. The worst was ``u_echo_steer/successor[13]`` at -0.416 ns, from
``head_data`` (Yosys names it ``group[27]``) through the lower-group
compare and the increment. Its launch register sat behind a useful-skew
stage, 5.361 ns against a capture at 4.267 ns, and the path ran through
two ``sg13g2_buf_1`` fanout buffers of 0.98 ns and 0.33 ns.

The second round (timing) repaired setup from -0.416 ns to -0.130 ns, the
rest on a scan input of ``u_part3``, and hold at the fast corner from
-0.143 ns to -0.035 ns, resizing the tree step's hold cells through 360
iterations. Its legalization then failed three times::

   [INFO FLW-0992] 527 decap cells cleared beside 360 new or resized cells
   [INFO DPL-0034] Detailed placement failed on the following 124 instances:
   [WARNING FLW-0991] legalization failed, repeated with 244 cells back in place, 0 cells freed within 0.0 um and 1154 decap cells cleared within 20.0 um
   [INFO DPL-0034] Detailed placement failed on the following 4 instances:
   [WARNING FLW-0991] legalization failed, repeated with 343 cells back in place, 14314 cells freed within 20.0 um and 0 decap cells cleared within 20.0 um
   [WARNING FLW-0987] legalization moved 427 cells over 30 um
   [WARNING FLW-0991] legalization failed, repeated with 3663 cells back in place, 4236 cells freed within 60.0 um and 0 decap cells cleared within 20.0 um
   max displacement          314.2 u
   [INFO FLW-0996] 5641 nets rerouted after the repair
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Clearing decap first brought the failures from 124 cells to 4, all of them
resized hold cells of the tree step, but the next attempt freed 14,314
cells for those 4, and the last, unchecked legalization moved cells up to
314 um. The incremental global route then stopped on congestion, and the
top has no layout of this RTL.

A second top build (trial B, worktree commit ``e527213``, not on main)
repaired the lane and result inputs for hold 0.05 ns beyond their budget
instead of 0.2 ns. Its second round read -0.629 ns on a scan input of
``u_part3`` that sizing did not change, inserted 265 hold buffers, and its
legalization freed 14,738 cells in the same way. It was stopped there to
give the first build the machine.

5. Next
-------

The successor increment is out of the lane paths, and the routed base and
the first round read the lane inputs within 0.2 ns of their budget. The
top's open fault is the legalization of the repair rounds in the full
spine (design review F13): a few cells that find no room free thousands,
and the last attempt is unchecked. A round needs to place or undo each
failing cell on its own (its former master for a resized cell), and free
only the neighbours of the cells that failed. The tree step's useful skew
also needs the routed room of a register's own paths, since
``successor[13]`` lost 0.6 ns of it.
