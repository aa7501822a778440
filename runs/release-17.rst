.. ===========================================================================
.. release-17.rst : run release-17, the top laid out on the frozen RTL
.. ===========================================================================

Run release-17
==============

1. Changes
----------

Release-16's top could not finish its repair rounds (``runs/release-16.rst``,
section 4). Its tree step had put 722 hold cells into the spine, 555 of them
on scan inputs, and the second round's legalization then freed 14,314 cells
and stopped global routing on congestion. This run changes the flow only.
The RTL is the freeze at ``7b76fb7``.

- ``3698bfd``: after the tree and its useful-skew stages, each top chain is
  followed from its scan input port, its flops are sorted by fast-corner
  clock arrival, latest first, in bins of 0.05 ns with the stitched order
  kept inside a bin, and the chain is stitched again
  (``flow/scripts/scan_order.tcl``). The chain's last flop stays last.
- ``5efca03``: after the skew trim, each delay cell on the worst path of an
  endpoint that misses setup takes the fastest of ``sg13g2_buf_4``,
  ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1`` that keeps every
  hold path through it at 0.08 ns or more (``flow/scripts/hold_trim.tcl``).
- ``b3ddce6``: sby's time-out for ``make check-gating`` is 3,600 s. CI had
  stopped the echo steering's proof at 1,800 s, so the last submission did
  not land.

2. The partition
----------------

The partition is release-16's layout, built at ``af91e78`` in the same
worktree. No input of its stages changed since, so ``make signoff`` found
every stage up to date and judged it again.

3. The top
----------

The top was built at eight threads on the partition's views, from its
placement of release-16, whose inputs had not changed. The tree step and
everything after it ran on the files that ``3698bfd`` commits. The rounds
ran by the recipe of that commit; it was stopped after the third, and the
skew trim, the hold trim, the fill and the finish ran by the commands that
``make -n`` printed for the recipe of ``5efca03``. Figures marked "own STA"
come from a session of the repair rounds' extraction with the flow's SDC (a
scratch script, not committed), not from sign-off.

Tree step, against release-16::

   [INFO FLW-0722] useful skew: 251 port registers; 131 registers behind 30 delay stages of 89 cells, 0 port registers left at the mean's limit (mean 4.486 ns)
   [INFO FLW-0734] scan order: 2768 flops restitched, hops capturing over 0.05 ns later: 370 before, 0 after; 0 buffers left without loads removed
   [INFO RSZ-0032] Inserted 395 hold buffers.

.. table:: Hold cells of the tree step

   ============================== ============ ============
   Hold cells                     release-16   release-17
   ============================== ============ ============
   all                            722          395
   driving a scan input (SCD)     555          267
   ============================== ============ ============

The 267 left on scan inputs sit on hops whose clocks arrive within
0.04 ns of each other. They are held by the margin of 0.06 ns and the
derates of branches that part below the leaf, not by skew. The spine's
cells (without fill and decap) fill 85.4% of its rows after routing,
against 86.7% in release-16. Global route read -0.13 ns of setup with no
overflow.

The repair rounds, own STA on each layout with the next step's
extraction:

.. table:: Setup at the slow corner through the rounds

   ================== ============ ========== ================= ===========
   Layout             worst        endpoints  lane inputs       hold, fast
   ================== ============ ========== ================= ===========
   routed base        -1.022 ns    86         -0.041 ns         -0.163 ns
   round 1 (design)   -0.514 ns    13         -0.268 ns         -0.129 ns
   round 2 (timing)   -0.363 ns    13         -0.363 ns         -0.060 ns
   round 3 (timing)   -0.299 ns    15         -0.299 ns         met
   ================== ============ ========== ================= ===========

The routed base missed on the FIFO read paths. Their read multiplexers
drive nets of up to 580 um, 90% of it on Metal5, which the platform's
estimate counts at 0.086 fF/um and the rounds' extraction at about
0.24 fF/um: ``u_echo_steer/_22014_`` (``sg13g2_nand3_1``) drove 58 fF at
global route and 145 fF once routed. The first round buffered 178 such
nets and met them. After it the worst was ``successor[13]`` at -0.514 ns,
from a head register behind a useful-skew stage (launch 5.290 ns, capture
4.258 ns) through an ``sg13g2_buf_1`` that drove 153 fF, which the second
round sized up.

Every round's legalization still failed with the decap cleared and then
freed neighbours::

   eco1  [WARNING FLW-0987] legalization moved 122 cells over 30 um
         [WARNING FLW-0991] legalization failed, repeated with 2577 cells back in place, 5613 cells freed within 60.0 um and 0 decap cells cleared within 20.0 um
         max displacement          169.2 u
   eco2  [WARNING FLW-0987] legalization moved 132 cells over 30 um
         [WARNING FLW-0991] legalization failed, repeated with 1079 cells back in place, 8114 cells freed within 60.0 um and 0 decap cells cleared within 20.0 um
         max displacement          106.9 u
   eco3  [WARNING FLW-0987] legalization moved 13 cells over 30 um
         [WARNING FLW-0991] legalization failed, repeated with 334 cells back in place, 6702 cells freed within 60.0 um and 0 decap cells cleared within 20.0 um
         max displacement           64.3 u

In a copy of the first round stopped at its second attempt, 117 of the 122
cells that moved over 30 um were new buffers (61 ``sg13g2_buf_4`` of the
long nets and 56 ``sg13g2_buf_1`` of the slew repair, 6 of which the repair
had put over a partition), and 5 were resized registers of the tracker
(``head_data[8]`` moved 162 um). The ten long-net buffers that started in
the tracker's logic at x = 615 to 670 um and y = 1,140 to 1,200 um moved
98 to 122 um before they found room. Unlike release-16, every round routed, and each left the lane
inputs slower, since their cells moved.

The third round left hold cells of up to 1.4 ns on the lane paths. The
hold trim then met 10 of the 11 endpoints that carried them::

   [INFO FLW-0724] skew trim: 0 registers over 0.45 ns after the mean (latest 0.409 ns, mean 4.709 ns), 0 delay cells to sg13g2_dlygate4sd1_1, 0 nets routed again
   [INFO FLW-0742] hold trim: 11 endpoints under 0 ns with delay cells on their paths (worst -0.299 ns), 10 met after 4 delay cells were swapped (worst of them -0.034 ns), 8 nets routed again

4. Sign-off
-----------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in the same worktree
at ``5efca03`` from 10:09 to 11:21 UTC, found every stage up to date, and
wrote this summary::

   make signoff from 5efca03, 2026-12-27 10:09 UTC
   handoff: PASS
   rar_part: SIGNOFF PASS rar_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record [exit 0]
   rar_top: SIGNOFF FAIL rar_top (not signed off): 27 passed; failed: electrical; open: slack, goals; not applicable: frozen, rebuilt, faults, record [exit 1]
   check-four-state: PASS
   check-scan: PASS
   check-flat-timing: FAIL
   check-targets: PASS
   cell-table: PASS
   ir-map: PASS
   power-table: PASS
   rar_part --release: SIGNOFF PASS rar_part: 30 passed; not applicable: frozen, rebuilt, levels, faults [exit 0]
   rar_top --release: SIGNOFF FAIL rar_top (not signed off): 28 passed; failed: slack, electrical, goals; not applicable: frozen, rebuilt, faults [exit 1]

It ended with ``verdict_check: FAIL (5 problems in build/signoff/summary.txt)``.

.. table:: Top figures of release-17 beside release-15

   ===================================== ================= =================
   Figure                                release-15        release-17
   ===================================== ================= =================
   setup, slow corner                    -0.681 ns (48)    -0.106 ns (5)
   setup, total negative                 -8.827 ns         -0.307 ns
   hold, fast corner                     +0.078 ns         +0.065 ns
   clock-pin slew                        127.2 ps          114.6 ps
   standard-cell energy in the window    2,398 nJ          2,334 nJ
   power of the block in the window      205.41 mW         205.56 mW
   static drop                           0.50%             0.49%
   cells, synthesized / placed           15,589 / 21,279   15,086 / 20,320
   ===================================== ================= =================

Sign-off's setup misses at the slow corner (func and bist alike)::

   -0.1063  echo1_data[30] -> u_echo_steer/at_base[1]$_DFFE_PP_
   -0.1033  scan_in[17] -> u_part3 (scan_in[2])
   -0.0409  echo0_data[27] -> u_echo_steer/at_base[0]$_DFFE_PP_
   -0.0304  scan_in[10] -> u_part2
   -0.0264  u_echo_steer/group[7]$_DFFE_PP_ -> u_echo_steer/successor[13]$_DFFE_PN0P_

The two lane paths carry no hold cells. Their capture registers are
clocked at 4.23 and 4.27 ns against a mean of 4.71 ns, with no useful-skew
stage. The scan input ``scan_in[17]`` reaches its first buffer
over 1,988 um of wire (324 fF on the port's driving cell). The slew miss
is one net, ``part_result_data[182]`` from ``u_part2`` to the result merge,
1,720 um long with seven antenna diodes::

   u_result_merge/_745_/A2                 2.507400    2.610442   -0.103042 (VIOLATED)

Flat timing (``check-flat-timing``) read setup -0.026 ns on
``successor[13]`` at the slow corner and hold -0.076 ns at the fast corner,
on ``scan_in[23]``, ``scan_in[22]`` and ``scan_in[20]`` into the first flop
of their chains. Since the reordering, a chain starts at its latest clock,
and the flow repairs scan inputs for hold without the margin that it gives
the lane inputs. Every other own check passed.

5. Next
-------

The top misses by about 0.1 ns on five endpoints and one slew limit, each
with a local cause, so an ECO on the routed database can close it:

- a buffer at ``u_part2``'s pin of ``part_result_data[182]``;
- a buffer at each scan input port, or the ports placed beside their
  partitions;
- a delay cell ahead of the clock pins of ``at_base[1:0]``, whose own
  paths have room (as the tree step's useful skew does);
- the flow's hold margin of 0.2 ns for the scan inputs as well.

New cells fit in the decap's sites next to their place, which leaves every
other cell where it is. The rounds' legalization (F13) and the Metal5
estimate (F16) remain the causes of the spread between global route and
the routed top.
