.. ===========================================================================
.. runs.rst : table of the runs
.. ===========================================================================

Runs
====

Each run that decided something has a record in this folder, named in the
first column. Slack is the slow corner's setup and the fast corner's hold, in
ns; figures from the flow's estimated parasitics or from the partition's early
abstract are marked (est).

.. table:: Runs

   ==================== =============== ========== ========== ========= ======== ========= ============ ==========
   Run                  Stage reached   WNS        TNS        Hold      Overflow DRC       Area (mm2)   Commit
   ==================== =============== ========== ========== ========= ======== ========= ============ ==========
   sizing-1             synthesis       \-         \-         \-        \-       \-        \-           2ca0bd4
   rar_part-place-1     global route    +0.74 est  0 est      \-        0        \-        1.0595 die   445380e
   rar_top-place-1      placement       +0.66 est  0 est      \-        \-       \-        4.968 die    445380e
   rar_part-cts-1       global route    +0.060 est \-         -0.654    0        \-        1.0595 die   e23d086
   rar_part-cts-2       global route    +0.078 est \-         -0.047    0        \-        1.0595 die   e23d086
   rar_part-route-1     GDS             -2.182     \-         -0.071    0        \-        1.0595 die   ac07654
   rar_part-eco-1       GDS (ECO)       -0.864     -3.20      +0.046    0        8 density 1.0595 die   ac07654
   rar_part-signoff-1   sign-off        -0.599     \-         +0.046    0        8 density 1.0595 die   ac07654
   top-ir-early         floorplan       \-         \-         \-        \-       \-        4.968 die    ac07654
   rar_top-route-1      GDS (est)       -0.664 est \-         +0.015    0        not run   4.968 die    ac07654
   rar_part-route-2     GDS (ECO)       -0.730     -18.42     -0.015    0        not run   1.0709 die   4100b32
   rar_top-trial-1      detailed route  -1.114     -29.55     \-        0        not run   5.0547 die   e546241
   release-1 rar_part   sign-off        -0.442     -0.44      +0.039    0        TM2.c     1.0709 die   e546241
   release-1 rar_top    sign-off        -0.147     -0.85      met       0        not run   5.0547 die   e546241
   release-2 rar_part   sign-off        -0.50      -0.50      +0.042    0        TM2.c     1.0709 die   e5d6df9
   release-2 rar_top    ECO failed      \-         \-         \-        0        not run   5.0547 die   e5d6df9
   release-3 rar_top    sign-off        -0.76      -4.46      met       0        in record 5.0547 die   3af3f0f
   top-ir-grid-1        grid study      \-         \-         \-        \-       \-        5.0547 die   a586d30
   release-4 rar_part   sign-off        +0.090     0          +0.041    0        TM2.c     1.0709 die   3942001
   release-4 rar_top    sign-off        -0.129     -0.42      +0.083    0        SRAM pins 5.0547 die   9f17d5a
   release-5 rar_part   sign-off        +0.124     0          -0.059    0        0         1.0709 die   f4064a1
   release-5 rar_top    sign-off        -0.075     -0.07      +0.081    0        0         5.0785 die   f4064a1
   top-eco7             sign-off slack  -0.301     -0.36      +0.100    0        not run   5.0785 die   82586e1
   top-eco9             sign-off slack  -0.047     -0.09      +0.068    0        not run   5.0785 die   b0338dd
   release-6 rar_part   sign-off        +0.284     0          +0.033    0        0         1.0709 die   b0338dd
   release-6 rar_top    detailed route  \-         \-         \-        0        not run   5.0548 die   b0338dd
   release-7 rar_part   sign-off        +0.284     0          +0.033    0        0         1.0709 die   7ba6e53
   release-7 rar_top    sign-off        +0.058     0          +0.079    0        0         5.0548 die   7ba6e53
   release-8 rar_part   sign-off        +0.284     0          +0.033    0        0         1.0709 die   bfe8836
   release-8 rar_top    sign-off        +0.056     0          +0.079    0        1 TM1Fil  5.0548 die   bfe8836
   release-9 rar_part   metal change    \-         \-         \-        \-       not run   1.0709 die   8882312
   release-10 rar_part  sign-off        +0.284     0          +0.033    0        0         1.0709 die   b8af0d1
   release-10 rar_top   sign-off        +0.056     0          +0.079    0        0         5.0548 die   b8af0d1
   release-11 rar_part  sign-off        -0.059     -0.54      +0.032    0        0         1.0709 die   befb3b6
   release-11 rar_top   global route    \-         \-         \-        \-       not run   5.0548 die   befb3b6
   release-12           partition route \-         \-         \-        \-       not run   \-           b3406de
   release-13           partition ECO   \-         \-         \-        \-       not run   \-           54febd4
   trial-13 rar_part    sign-off        +0.269     0          +0.024    0        0         1.0709 die   2b1a491
   trial-13 rar_top     tree step       \-         \-         \-        \-       not run   5.0548 die   2b1a491
   trial-14 rar_top     global route    -0.04 est  -0.04 est  \-        0        not run   5.0390 die   0294c2f
   release-14 rar_part  sign-off        +0.108     0          +0.075    0        0         1.0671 die   e257d8d
   release-14 rar_top   sign-off        -0.310     -3.211     +0.080    0        0         5.0390 die   e257d8d
   release-15 rar_part  sign-off        +0.108     0          +0.075    0        0         1.0671 die   a009e9f
   release-15 rar_top   sign-off        -0.681     -8.827     +0.078    0        0         5.0390 die   a009e9f
   release-16 rar_part  sign-off        +0.190     0          +0.059    0        0         1.0671 die   af91e78
   release-16 rar_top   ECO failed      \-         \-         \-        \-       not run   5.0390 die   af91e78
   release-17 rar_part  sign-off        +0.190     0          +0.059    0        0         1.0671 die   5efca03
   release-17 rar_top   sign-off        -0.106     -0.307     +0.065    0        0         5.0390 die   5efca03
   release-18 rar_part  sign-off        +0.190     0          +0.059    0        0         1.0671 die   5f6ee2d
   release-18 rar_top   sign-off        +0.056     0          +0.067    0        0         5.0390 die   5f6ee2d
   ==================== =============== ========== ========== ========= ======== ========= ============ ==========

Layout pictures are drawn from the filled GDS with
``klayout -b -r scripts/layout_picture.py -rd gds=GDS -rd out=PNG``.

``rar_part-signoff-1`` ran on the ECO database before its decap fix; the
figures of ``rar_part-eco-1`` are sign-off's timing and layout checks on the
final ECO database.
