.. ===========================================================================
.. rar_top-trial-1.rst : top routed on the views of rar_part-route-2
.. ===========================================================================

Run rar_top-trial-1: the top on the routed partition's views
============================================================

The top was taken through detailed routing on a copy of the views of run
``rar_part-route-2`` (``build/flow/top-trial``, six threads, commit
``e546241``), while the partition ran again, to find the top's misses
before its release run. Global routing ended with no overflow and +0.42 ns
of setup slack on the flow's estimate. Sign-off's timing groups on the
routed database (``--only timing``) then showed:

::

   fail setup/func/slow_1p08V_125C: -1.1136 ns (at least 0), u_echo_steer/g_fifo[3].staged_first$_DFF_PN0_/Q
        to u_echo_steer/g_fifo[3].entry[92]$_DFFE_PP_/D; 93 of 5646 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout10464/X 353.1 fF (at most 300)

The path is the FIFO's write decode, in which ``sg13g2_inv_1``,
``sg13g2_nor4_1`` and ``sg13g2_buf_1`` cells drive 60 to 180 fF each
(2.17 ns through the ``nor4_1``). Across all nets the extraction at the slow
corner read about 1.3 times the flow's placement estimate: 1.12 from the
corner's capacitance scaling, which the flow's single RC leaves out, and
about 1.15 from the routing.

The ECO stage was tried on this database. Its repair met setup in its own
timing (+0.066 ns after a 0.05 ns margin), but the legalizer failed
(``DPL-0036``): first on decap that it pushed aside in rows filled to 91%,
then, with the decap within 6 um of new cells removed and every other cell
locked, on 12 ``eco_long`` buffers in rows of logic. With a second
legalization in which every cell may move, the stage ran through (962 nets
routed again). Those three behaviours are in ``flow/scripts/eco.tcl``.
