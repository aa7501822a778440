.. ===========================================================================
.. release-8.rst : make signoff at bfe8836, one fill marker at the top
.. ===========================================================================

Run release-8: first run of release 1.1
=======================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean worktree
at commit ``bfe8836`` from 18:10. It continued release 1.0's top from the
start of its repair rounds (``runs/release-10.rst``, section 1), applied the
metal-only change at both levels and judged both. The partition passed, and
the top failed on one DRC marker::

   make signoff from bfe8836, 2026-12-25 18:10 UTC
   masks: PASS
   handoff: PASS
   rar_part: SIGNOFF PASS rar_part: 30 passed; not applicable: rebuilt, levels, faults, record
   rar_top: SIGNOFF FAIL rar_top (not signed off): 30 passed; failed: drc; not applicable: rebuilt, faults, record
   check-four-state: PASS
   check-scan: PASS

   rule/TM1Fil.c  1 of '5.23. TM1Fil.c : Min. TopMetal1:filler space to TopMetal1 is 3.0 um'
                  at (1253.82, 1287.74) in rar_top

``signoff run --release`` of the partition on the same build gave ``SIGNOFF
PASS rar_part: 31 passed``. The run was stopped during the own checks.

Cause and fix
-------------

The change kept the flow's metal fill except within 1.0 um of a rerouted
wire. At the top, nets that the change touched run on TopMetal1, where the
fill rules ask for 4.9 um to other metal, and one kept fill shape stood
between 1 and 3 um from such a wire. From ``7769090`` the change keeps each
layer's fill away by the space to other metal in the flow's fill rules
(``FILL_CONFIG``), and never by less than 1.0 um. The partition routes
below TopMetal1, so its result does not change.

Figures
-------

The rest of the top passed. Its setup slack moved from +0.0577 ns in
release 1.0 to +0.0560 ns on the same path (``u_echo_steer/g_fifo[3].stored[0]``
to ``output_data[1]``). The path's net ``u_echo_steer/net11029``, which was
not rerouted, gained 0.3 fF of coupling (81.70 to 82.00 fF) from the new
wires and fill around it, and its buffer and load took 1.7 ps longer.

.. table:: Release-8 against release 1.0

   ============================== ========================== ==========================
   Figure                         release-8                  release 1.0 (release-7)
   ============================== ========================== ==========================
   partition setup, hold          +0.2836 ns, +0.0328 ns     +0.284 ns, +0.033 ns
   top setup, hold                +0.0560 ns, +0.0794 ns     +0.058 ns, +0.079 ns
   top clock-pin slew             37.4 ps                    37.8 ps
   frozen, partition              0 cells added, removed,    \-
                                  resized or moved; 27 nets
                                  rerouted
   frozen, top                    0 cells added, removed,    \-
                                  resized or moved; 45 nets
                                  rerouted
   top DRC                        1 TM1Fil.c                 pass
   ============================== ========================== ==========================
