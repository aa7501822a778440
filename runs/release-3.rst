.. ===========================================================================
.. release-3.rst : the top's ECO on the routed top of release-2
.. ===========================================================================

Run release-3: top ECO and sign-off
===================================

``make signoff`` from commit ``3af3f0f`` was started and stopped after 12
minutes. The RTL of ``fe56dc4`` made the partition's synthesis out of date,
and a rebuild of both levels did not fit in the time left. The partition's
ECO database, fill and views of run ``release-2`` were kept. The ECO round
of ``flow/Makefile`` (``eco.tcl`` at ``3af3f0f``), the top's finishing
stages and its density fill were then run by hand on the routed top of
``release-2``, with the same commands as ``top-eco`` and ``top-fill``. After
that came ``signoff run signoff/rar_top.toml -j 10 --record``.

The ECO's repair met setup in its own timing. Legalization with the
unchanged cells locked failed again. The second pass, with every cell free
and 505 more decap cells cleared, placed them all, and 945 nets were routed
again. Sign-off's verdict on the repaired top:

::

   FAIL  antenna  3 nets break an antenna rule: ring_data[13] on Metal3 at wire10500/A (ratio 390.51, at most 200.00), ...
   OPEN  slack    setup -0.76 ns, u_echo_steer/head_valid[0] to u_echo_steer/frame_number[8]; 13 of 5646 endpoints miss
   OPEN  electrical  capacitance u_echo_steer/head_data[47]$_DFFE_PP_/Q 327.2 fF (at most 300)
   OPEN  ir       drop/VSS 1.2902 % (at most 1), drop/VDD 1.2818 % (at most 1)
   OPEN  lvs      inside/rar_part

The checks that passed were:

* placement, grid, structure and crossings;
* equivalence, macros, parasitics and corners;
* clocks, constraints, exceptions and SDC;
* routing, power and RTL;
* bench, coverage and gate simulation, including MBIST on the final netlists.

.. table:: Top before and after its ECO

   ============================== ===================== =====================
   Figure                         base (release-1)      ECO (release-3)
   ============================== ===================== =====================
   setup, slow                    -0.147 ns, 12 ends    -0.76 ns, 13 ends
   capacitance over 300 fF        1 pin, 323.5 fF       1 pin, 327.2 fF
   antenna                        pass                  3 nets
   IR, VSS and VDD                1.29%, 1.27%          1.29%, 1.28%
   ============================== ===================== =====================

The ECO made the top worse. With every cell free, the legalizer moved
cells along the echo path, and their nets were routed again longer. The
repair's own timing had read those nets without parasitics after it cut
them (``EST-0027``), as in the partition's second round (``release-1``,
section 3). Antenna repair ran three rounds and left three ring nets at the
ECO's new buffers. The pending list was brought to these figures after the
run, which therefore gave ``SIGNOFF FAIL`` against the list as it stood.
The DRC result is in ``build/signoff/rar_top`` only if that group ended
before the stop.

The DRC group ended before the stop and failed in 10 of its 13 items, under
the pending row for the top's DRC. The failures are fill rules. Examples are
M1Fil.a2 and M2Fil.a2 (fill wider than 5.0 um, 386 and 463 markers near the
north edge) and M2Fil.c (fill within 0.42 um of Metal2, 257 markers). These
come from the top-level fill of ``density_fill.py``, which has not yet
passed a full DRC at the top. The final verdict was::

   SIGNOFF FAIL rar_top (not signed off): 23 passed; failed: antenna; open: ir, drc, lvs, slack, electrical, levels
