.. ===========================================================================
.. top-ir-grid-1.rst : strap widths of the top's supply mesh
.. ===========================================================================

Run top-ir-grid-1: strap widths for the top's drop
==================================================

Sign-off read 1.28% (VDD) and 1.29% (VSS) on the top of release-3 against a
limit of 1.0%. Its voltage map shows where the drop lies. Cells in the
channel 550 um below the north taps already sat 12.9 mV under the supply,
and the spine's cells only 2 mV lower. So the drop is in the mesh between the
taps and the partitions' middle, not near the cells.

The study took the database that sign-off read for release-3
(``build/signoff/rar_top/layout/final.odb``), removed its supply wiring and
built the grid again with ``top_pdn.tcl`` and ``top_taps.tcl`` at other strap
widths. The joins on the partition pin straps were drawn at the new width,
while the partition's own pins kept 6.1 um, so the TopVia2 arrays onto them
stayed at the old size. The drop was then analysed with the script that
sign-off had written for release-3 (``ir/VDD.tcl`` and ``ir/VSS.tcl``, cell
powers of the workload), with the sources moved onto the centres of the new
outermost TopMetal2 straps. None of this is in the repository, and the
verdict stays with sign-off's own run on the rebuilt levels.

.. table:: Drop of the release-3 top by strap width

   ====================== =========================== ============ ============
   TopMetal1 (partition)  TopMetal2 (top)             VDD          VSS
   ====================== =========================== ============ ============
   6.1 um                 10 um (release-3)           1.28%        1.29%
   6.1 um, top only 12    10 um                       1.18%        1.26%
   6.1 um                 20 um                       1.06%        1.06%
   9 um                   20 um                       0.60%        0.77%
   12 um                  16 um                       0.54%        0.74%
   12 um                  20 um                       0.49%        0.70%
   ====================== =========================== ============ ============

Widening only the top's own TopMetal1 (second row, where the joins over the
partitions kept 6.1 um) changed little, because the partitions' straps carry
the current from the north row to the spine. The grid now uses partition
straps of 12 um (16% of the width for each rail) and TopMetal2 straps of
16 um at a pair pitch of 60 um, which puts TopMetal2 at 53% of the core,
under the deck's 70% limit. The east edge's channel strap moved 6 um west,
since pdngen refused a 12 um strap 4 um from the core's edge (PDN-0185).
The sources in ``signoff/rar_top.toml`` moved 3 um north with the outermost
straps' centres: VDD at 2351.8 and 71.8 um, VSS at 2321.8 and 41.8 um.
