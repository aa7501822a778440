.. ===========================================================================
.. verification.rst : reference model, test cases and testbench
.. ===========================================================================

=========================================
Talavera-RAR range-ambiguity resolver
=========================================

Verification
============

1. Reference model and test cases
---------------------------------

1.1 Model
~~~~~~~~~

The reference model ``model/rar_model.py`` computes every result word and the
drop and slip counters of the block from the two lane streams and the
settings, as the interface specification defines them. It contains the group
tracker of section 5 of the interface specification (Groups), with its
resynchronization, idle and active states, late drops and frame slips. It also
contains the range check, the unfold, the saturating counts and the peak rule
of section 6.1 (Peak rule). It has no notion of cycles, queues, banks or the
ring, so it predicts results and counters but not their timing. From the
counters and the tracker's final state it also gives the ``TRACKER`` value and
the ``dropped`` bit of each partition's ``STATUS`` (sections 7.2 and 7.3 of the
interface specification). A flag is set while its counter is not zero, and
since the counters saturate it stays set until ``rst_n``. The model needs
Python 3.11 and its standard library only.

``model/gen_cases.py`` builds every case of section 1.4 from fixed seeds and
writes its files into ``tests/cases``. The files are committed, and the
generator prints one line per case with its lane words, echoes, result words
and counters. The commands are listed below.

.. table:: Model commands

   ============================================== ==========================================
   Command                                        Action
   ============================================== ==========================================
   ``python3 model/gen_cases.py``                 writes every case into ``tests/cases``
   ``python3 model/gen_cases.py --check``         fails when a committed case file differs
                                                  from what the generator writes
   ``python3 model/test_model.py``                hand-worked checks of the model's rules
                                                  and of the targets case
   ``python3 model/rar_model.py tests/cases/N``   recomputes case ``N`` from its lane and
                                                  configuration files and compares
   ============================================== ==========================================

1.2 Timing assumptions
~~~~~~~~~~~~~~~~~~~~~~

The model offers each lane's next word in every cycle, lane 0 first, and takes
at most one word per lane per cycle. For lanes that keep the receiver rules the
results do not depend on timing, because an echo can be late only when its own
lane has already passed its group. The late echoes of the drops case break
the receiver's rising group order on purpose. Each one follows its lane's
first word of a group at least two above its own and comes at least 64 words
after its lane passed its group.
Since a word of group ``h+2`` is taken only after group ``h`` has closed, every
such echo is late under any timing. ``test_model.py`` replays every case except
the two workloads with random gaps on both lanes and checks that the outcome is
the same.

A base group that no word named (a skipped group) is passed over by the model
as soon as every lane that is not done has passed it, and the base moves to
the lowest open group or the lowest group that such a lane has not passed. The
frames case depends on this whenever a lane has delivered the end-of-group
marker before the skip and not yet presented its next word.

1.3 Case files
~~~~~~~~~~~~~~

Every case file begins with a ``//`` line naming the generator and is read
with ``$readmemh``. Each case ``N`` has the four files below in
``tests/cases``.

.. table:: Files of a case

   ===================== ============================================================
   File                  Contents
   ===================== ============================================================
   ``N.cfg.hex``         32-bit words, listed below
   ``N.lane0.hex``       32-bit words of lane 0 in order, echoes and markers
   ``N.lane1.hex``       32-bit words of lane 1 in order
   ``N.result.hex``      64-bit expected result words, partition 0 to 3, each in the
                         order that the partition sends them (closing order of the
                         groups, then slot order), with ``pixel[3:2]`` filled in
   ===================== ============================================================

The counters of the configuration file are the values expected at the end of
the case when ``rst_n`` was asserted before it. The file holds the words
below.

.. table:: Configuration words

   ========= ================================================================
   Word      Contents
   ========= ================================================================
   0, 1      number of words of lane 0 and lane 1
   2         number of expected result words
   3 to 5    ``I_0``, ``I_1``, ``I_2`` as written to the ring (before the clamp)
   6         ``FLOOR``
   7         ``THRESHOLD``
   8         ``ALIAS_WIDTH``
   9         expected ``LATE_DROPS``
   10        expected ``FRAME_SLIPS``
   11 to 14  expected ``RANGE_DROPS`` of partitions 0 to 3
   15        number of echo words (train 0 to 2) on both lanes
   ========= ================================================================

Every case begins with an end-of-frame marker on both lanes, so that it can
be run from reset or from the idle state, except ``slip_post``, which must be
run from reset.

1.4 Cases
~~~~~~~~~

Settings are the defaults unless stated. The cases are listed below.

.. table:: Test cases

   ================= =============== ======================================================== ==============================
   Case              Lane words      Content                                                  Covers
   ================= =============== ======================================================== ==============================
   ``workload``      16,390 16,390   Four groups (100 to 103) of 2,048 echoes per partition   sustained rate, activity for
                                     with random slot, train and time, half of each group on  power, lane drift (R1), peak
                                     each lane, each lane in its own order. ``FLOOR`` 3 and   order with many peaks
                                     ``THRESHOLD`` 11 give three or more peaks in 97% of the
                                     quadrants.
   ``workload58``    16,390 16,390   The same with all intervals at 3,712, ``FLOOR`` 3 and    rate at 58 bins (R8)
                                     ``THRESHOLD`` 13.
   ``frames``        2,088 2,112     Frame 255 with groups 16379, 16380, 16382 and 16383,     group skip, restart at group 0
                                     then frame 0 with groups 0 to 2.                         (R2), frame number wrap
   ``targets``       24,229 24,156   Group 37 with a directed scene per pixel (section 1.5),  peak rule (R3, R4, C2), peak
                                     then groups 40 to 85 in steps of three. There every      order, floor compare, full
                                     (partition, ``slot[0]``, quadrant) meets three peaks of  and deep merge queues
                                     one quadrant in falling, mixed and tied order, and a
                                     bin one train short of ``FLOOR`` on every train. Each
                                     of these groups starts with a burst of 40 or 72
                                     identical echoes per train in one pixel of every
                                     partition, sent on both lanes while the previous group
                                     is read out, and a partner bin two quadrants away
                                     makes the burst's first train show in the second
                                     range. ``FLOOR`` 20.
   ``high_floor``    11,168 11,326   Group 70 with all intervals at 3,840, ``FLOOR`` 232 and  floor and threshold compares
                                     ``THRESHOLD`` 703. Slots 0 and 1 of every partition      at high settings
                                     hold a target one under ``FLOOR`` on each train and one
                                     a count under ``THRESHOLD``, so no pixel has a range.
   ``saturation``    1,634 1,560     Group 90 with intervals 3,841, 3,937 and 4,033. Slots 1  saturated flag from quadrant 3
                                     and 3 of every partition hold 128 echoes of one train at alone, quadrant 3 candidates
                                     each of two times 63 fine units apart. Their fourth      handed from one pair to the
                                     candidates meet in one bin of quadrant 3 (count 255),    next
                                     and the others split into two bins (128 each). Slot 0
                                     has peaks at 200 and 230, slot 2 one at 193.
   ``sparse``        1,417 260       Lane 1 has echoes in group 20 only and then the          closing on markers (C1)
                                     end-of-group markers of 21 and 22. Lane 0 has echoes in
                                     groups 20 to 22.
   ``idle_order``    1,089 1,013     Frame 5 starts with an echo of group 1 on lane 0, which  idle start (C3)
                                     sends no marker for group 0, and with group 0 on lane 1.
                                     Frame 6 starts in group 2 on lane 0 and with the marker
                                     of group 2 and then echoes of group 3 on lane 1.
   ``drops``         1,351 1,377     Groups 40 to 43. Out-of-range times on every train and   ``LATE_DROPS``,
                                     partition (at ``I_t``, at 4,095 and between), 270 on     ``RANGE_DROPS`` and their
                                     partition 3, and times of ``I_t - 1``. Six late echoes   saturation
                                     of group 40 on lane 0 and six of group 41 on lane 1,
                                     one with time 4,095.
   ``short``         248 272         Groups 2 and 3 with 64 echoes per partition, intervals   settings transfer, interval
                                     3,600 (clamped to 3,712), 3,800 and 4,095, ``FLOOR`` 1,  clamp (C5)
                                     ``THRESHOLD`` 3, ``ALIAS_WIDTH`` 1.
   ``short_default`` 248 272         The lanes of ``short`` with the default settings.        defaults after a reset (C5)
   ``slip_pre``      547 601         Frame 255 (groups 8 and 9). Lane 1 holds back its        traffic before the core reset
                                     end-of-frame marker.                                     (C4)
   ``slip_post``     1,221 1,187     Lane 1 starts with the held marker of frame 255. Both    frame slip, ``FRAME_SLIPS`` 1
                                     lanes then carry frame 0 (groups 10 and 11) and frame 1  (C4)
                                     (groups 12 and 13). Only frame 1 gives results.
   ``flag_slip``     517 259         Lane 0 carries frame 51 (group 60) and frame 52 (group   frame slip in the active
                                     61). Lane 1 carries frame 52 alone, so the frame         state, ``slipped``
                                     numbers differ in the active state and lane 0 discards
                                     its copy of frame 52.
   ``flag_range``    120 150         Group 62 with default settings, and out-of-range times   ``dropped`` of partitions 0
                                     in partitions 0 (3 echoes) and 2 (5 echoes) only.        and 2 alone
   ``group_order``   63 52           Frames 71 to 80, each of groups ``g``, ``g+1`` and       group order when a close
                                     ``g+2`` from ``g`` = 5894 in steps of four. Every        meets the other half waiting
                                     second frame has only the end-of-group markers, and      or being read out
                                     the others up to three echoes in ``g`` per partition.
   ================= =============== ======================================================== ==============================

In the frames, sparse, idle_order, drops and slip cases, each pixel has none,
one or two random targets of 8 to 12 echoes per train and up to four random
echoes. In ``short``, ``flag_slip`` and ``flag_range`` each pixel has one
target of four echoes per train and four random echoes.

1.5 Targets case
~~~~~~~~~~~~~~~~

A target at bin ``b`` has its echoes at fine range ``64*b + 32``, and a
straddling pair has them 8 units on either side of the bin edge. The expected
ranges were worked out by hand and are checked by ``test_model.py``. Each
pixel of group 37 holds the targets below.

.. table:: Scenes of the targets case (bin: echoes per train)

   ===== ============================================ =========== =========== =============================
   Pixel Targets                                      First       Second      Rule shown
   ===== ============================================ =========== =========== =============================
   0     60: 80, 100: 22                              60, 240     100, 66     aliases read before the peak
   1     100: 50, 160: 30                             100, 180    160, 140    real target 60 bins away kept
   2     40 to 43: 25, 40, 40, 25, 150: 20            41, 120     150, 60     alias of the road at 103
                                                                              dropped by rule 6
   3     edge of 81: 20 below, 35 above               81, 105     \-          stronger neighbour wins
   4     edge of 64: 25 below, 25 above               63, 75      \-          equal neighbours, lower bin
   5     120: 25, 121: 40, 40, 10                     120, 75     \-          neighbour under the floor
   6     edge of 128: 22 below, 30 above              128, 90     \-          neighbours across a quadrant
   7     none                                         \-          \-          empty pixel
   8     70: 300, 170: 30                             70, 765     170, 90     saturation, flag set
   9     10: 300 on train 0 only                      \-          \-          flag set without a range
   10    1: 60, 63: 25, 30: 26, 200: 23               1, 180      200, 69     two peaks per quadrant
   11    90: 30, 170: 30                              90, 90      170, 90     equal scores, lower bin
   12    200: 40                                      200, 120    \-          single target
   13    0: 30, 239: 25                               0, 90       239, 75     ends of the range
   14    190: 70, 30: 21                              190, 210    30, 63      aliases read before both
   15    50: 40, 111: 30, 220: 25                     50, 150     220, 75     real target 61 bins away
                                                                              dropped by rule 6
   ===== ============================================ =========== =========== =============================

Pixels 8 and 9 have the saturated flag set. In pixel 10 bin 63 also takes the
train-1 alias of the target at bin 1, and in pixel 15 bin 50 takes the train-1
alias of the target at bin 111.

2. Testbench
------------

2.1 Structure
~~~~~~~~~~~~~

The testbench ``tb/rar_tb.sv`` instantiates ``rar_top`` as ``dut`` and works
only through its ports. ``tb/rar_tb_ports.sv`` contains the protocol
assertions on those ports. Verilator builds both with ``--binary --timing``,
and every run starts from the project root with ``+test=NAME``. ``+period_ns``
sets the ``clk`` period (7.299 ns at sign-off), and ``ring_clk`` runs at 40
ns, with single stretched low phases in the ``bist`` run (section 2.4). The
parts of the testbench are listed below.

.. table:: Parts of the testbench

   ================= ==========================================================================
   Part              Function
   ================= ==========================================================================
   lane drivers      offer each lane's words of a case in order, in every cycle or with random
                     gaps and pauses of 20 to 300 cycles, and hold each word until it is taken
   result sink       drives ``result_ready`` high or at random with low stretches of 100 to
                     600 cycles, and compares every result word with the next expected word of
                     its partition (``pixel[3:2]``)
   ring driver       sends a batch of packets back to back on ``ring_in``
   ring monitor      pairs every byte taken at ``ring_in`` with the byte at ``ring_out`` and
                     hands the data bytes of reads back to the sender
   register shadow   the expected value of every settings register, back to its default at
                     each ring reset
   port assertions   the rules of table "Port checks", in ``rar_tb_ports``
   ================= ==========================================================================

Both resets fall 1 ns after time zero and are held for four ``ring_clk``
cycles. The falling edge makes every asynchronous reset act whatever the
starting state of a netlist, and no output is judged before then. Every error
prints a line beginning ``ERROR``, and the run stops with ``BENCH FAIL`` at the
end of the step that found it, or after eight errors. Every case has a limit
of 30,000 to 100,000 ``clk`` cycles, and a watchdog stops any run at 400,000.
``+result_trace`` prints every result word and ``+ring_trace`` every
ring byte.

2.2 Checks
~~~~~~~~~~

The checks below apply in every run.

.. table:: Port checks

   ==================== ==============================================================
   Port                 Check
   ==================== ==============================================================
   echo lanes           valid is held and data is stable until ready (testbench side)
   ``echo*_ready``      low while ``rst_n`` is low and up to the 259th rising edge of
                        ``clk`` after its release
   ``result_valid``     low while ``rst_n`` is low, held with stable data until
                        ``result_ready``
   ``result_data``      bits 45:39 zero, range and score zero when not valid, equal to
                        the next expected word of its partition, none before a lane
                        word other than an end-of-frame marker after ``rst_n``
   ``ring_out``         low during ``ring_rst_n``. Every byte taken at ``ring_in``
                        leaves exactly 11 cycles later and none other. A header leaves
                        with ``hop`` decreased by 5 modulo 8, and the data byte of a
                        write or of a packet for no node leaves unchanged.
   ==================== ==============================================================

A byte counts as taken from the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises. At the end of every case the testbench waits until both
lanes are empty and every expected result has come, then reads
``LATE_DROPS``, ``FRAME_SLIPS``, the four ``RANGE_DROPS`` and ``TRACKER``.
The counters must equal the sums of the expected counters of the cases run
since the last ``rst_n``, saturated at 255, and ``TRACKER`` must read idle
(active after ``slip_pre``). ``late_dropped`` and ``slipped`` must be set
exactly when the expected ``LATE_DROPS`` and ``FRAME_SLIPS`` are not zero. In
the same way, every ``STATUS`` that is compared whole must show ``dropped``
exactly when its partition's expected ``RANGE_DROPS`` is not zero. Before a
case, its settings are written to every partition over the ring, unless they
are already in place, and the ``pending`` bit of ``STATUS`` is polled low in
every partition.

2.3 Runs
~~~~~~~~

The first two runs and the directed runs take both lanes in every cycle with
``result_ready`` high. The runs and what each checks are listed below.

.. table:: Runs of the testbench

   ================== ========================= ===================================================================
   Run                Cases                     Checks
   ================== ========================= ===================================================================
   ``workload``       ``workload``              results and counters, the number of echoes taken, and
                                                ``FIGURE echo_rate_milli``, 1,000 times the echoes taken over the
                                                cycles from the first to the last, which fails below 1,600
   ``workload58``     ``workload58``            the same, with ``FIGURE echo_rate_58_milli``, which also fails
                                                below 1,600
   ``targets``        ``targets``,              results word for word
                      ``high_floor``,
                      ``saturation``
   ``frames``         ``frames``,               results word for word, each partition's in group order and
                      ``group_order``           slot order
   ``protocol``       ``sparse``,               results word for word, the second case from the idle state
                      ``idle_order``
   ``counter_flags``  ``flag_slip``,            ``TRACKER`` at hop 0 and ``STATUS`` at hops 1 to 4 after reset
                      ``flag_range``,           and after each case (table "Flag steps"), then after ``rst_n``
                      ``drops``                 with every counter zero again. Results, ``LATE_DROPS`` and
                                                ``RANGE_DROPS`` with saturation.
   ``backpressure``   ``short``, ``frames``,    random lane valids (50 to 90%) with pauses, and
                      ``sparse``, ``drops``     ``result_ready`` 20 to 70% with long low stretches
   ``bist``           ``short``                 A BIST when idle, during which ``STATUS`` shows ``bist_busy`` and
                                                never idle with it, after which it shows idle and ``bist_done``
                                                alone, and the traffic after it is correct. A start with a group
                                                open in every partition, with ``STATUS`` not idle before it and
                                                ``bist_refused`` alone after it, never busy, and the results
                                                unchanged. A second BIST clears ``bist_refused``. Four trials
                                                then send starts against running BISTs (section 2.4), and
                                                ``rst_n`` clears ``bist_done`` at the end.
   ``resets``         ``short``,                the steps of table "Reset steps"
                      ``short_default``
   ``ring_transfer``  ``short``,                ``ring_rst_n`` or ``rst_n`` cutting a settings transfer in 106
                      ``short_default``         trials, in three sweeps, and six start-command trials
                                                across a core reset (section 2.4)
   ``slip``           ``slip_pre``,             ``slip_pre`` with ``TRACKER`` active at its end, then ``rst_n``
                      ``slip_post``             alone, then ``slip_post`` with ``FRAME_SLIPS`` 1
   ``ring``           none                      every register of every node at its default, a write to every
                                                register of every node and the readback (read-only and unused
                                                registers unchanged, unused bits zero), packets for hops 5 to 7,
                                                the ``ID`` read at every hop, and batches of up to 96 packets back
                                                to back
   ================== ========================= ===================================================================

The sign-off allows twelve runs of the testbench, so the ``drops`` case runs
within ``counter_flags`` and has no run of its own. That run reads
``TRACKER`` and the ``STATUS`` of every partition after each of the steps
below, with every partition idle. Each step moves other counters, so every
flag is read clear while another is set. After ``rst_n`` the counters must
read zero as well.

.. table:: Flag steps

   ================================ ======= =========================
   Step                             TRACKER STATUS of hops 1 to 4
   ================================ ======= =========================
   both resets, settings sent       0x01    0x01 0x01 0x01 0x01
   ``flag_slip``                    0x12    0x01 0x01 0x01 0x01
   ``flag_range``                   0x12    0x41 0x01 0x41 0x01
   ``drops``                        0x1A    0x41 0x41 0x41 0x41
   ``rst_n``, settings sent again   0x01    0x01 0x01 0x01 0x01
   ================================ ======= =========================

Every reset is held for its minimum length of two rising edges of its own
clock. After ``rst_n`` the lanes offer the first words of the next case from
the cycle after its release and hold them until they are taken. The
``resets`` run takes the steps below in order.

.. table:: Reset steps

   ========================================== ======================================================================
   Step                                       Check
   ========================================== ======================================================================
   ``short`` after programming                results and counters
   ``rst_n`` in mid-traffic                   ``short`` again, with the settings sent again from the ring, and the
                                              settings readback unchanged
   ``ring_rst_n`` in mid-traffic              the traffic completes as ``short``, readback shows defaults, and a byte
                                              presented at the second edge after release is ignored (the byte
                                              after it passes as a lone header)
   ``ring_rst_n`` when idle                   a write presented at the third edge after release is taken
   ``rst_n`` during random traffic            ``short`` after it, with random lanes and ``result_ready``
   ``ring_rst_n`` during random traffic       the traffic completes as ``short``, readback shows defaults
   both resets during random traffic          ``short_default`` without programming, readback shows defaults
   ``rst_n`` alone with default settings      ``short_default``
   both resets, ``ring_rst_n`` released 100   no echo word taken before ``ring_rst_n`` rises, then
   ``ring_clk`` cycles after ``rst_n``        ``short_default``
   ========================================== ======================================================================

2.4 Transfer and start trials
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every trial of ``ring_transfer`` the core and the ring registers first
hold the settings of ``short``. One write of ``FLOOR`` to each partition then
starts a transfer, partition 3 first so that the four writes reach their
nodes together, and a reset is asserted at a set delay after the rising edge
that takes the first header. The settings are then read back, and the
``short`` lanes are run.

In the first sweep a ring reset before the write returns the ring registers
to their defaults, and the write carries the default ``FLOOR``, so the
transfer moves every setting to its default. ``ring_rst_n`` falls in each of
24 successive ``ring_clk`` cycles, from the one before the first header is
taken, and the readback must show defaults. Each partition must give the
results of ``short`` (the transfer was abandoned) or of ``short_default`` (it
completed) for the whole case, and each partition must show both across the
sweep.

In the second sweep the write repeats the ``FLOOR`` of ``short`` with
``short`` still in the ring registers, so the results of ``short`` are the
only outcome. ``ring_rst_n`` falls at eight points 5 ns apart in each of the
four cycles around the one in which the first sweep's transfers were taken,
because the hazard is a reset that lands a few nanoseconds before the core
captures. A core that loads the ring registers after their reset, or a
mixture of two sets of settings, fails one of the two sweeps.

The third sweep repeats the second with ``rst_n`` in place of
``ring_rst_n``, asserted in each ``clk`` cycle from three ``ring_clk`` cycles
before the one in which the first sweep's transfers were taken to six after.
The ring registers keep ``short``, so after the core has asked for the
settings again the results of ``short`` are the only outcome.

Six further trials send a start command and let ``rst_n`` fall in the last
``clk`` cycle before a chosen ``ring_clk`` edge, held for 40 edges. All four
partitions must end with the same ``STATUS``, one of 0x01, 0x11 or 0x05, and
both 0x01 and 0x11 must appear across the trials, so that a start carried
across the core reset is seen both taken and refused.

In each of the four trials of the ``bist`` run every partition runs one BIST,
started by its own write to ``CONTROL``, partition 3 first and about 24
``ring_clk`` cycles apart. A second start to every partition follows 300 to
1,500 ``clk`` cycles after the last first start, in the March, and
``STATUS`` must then read 0x12 (``bist_busy``, ``bist_refused``). A third
start then reaches each partition's core in the last cycle of its run (the
2,825th edge after its start, section 8 of the interface specification,
Memory and BIST) or one to three cycles before it. The four partitions take
these four places in turn, so each partition takes the last cycle once. At
the end every ``STATUS`` must read 0x15 (``idle``, ``bist_done``,
``bist_refused``), and a ``bist_done`` once read must not be lost.

A start reaches the core a fixed number of ``clk`` edges after the
``ring_clk`` edge that drives its header, but a whole number of ``ring_clk``
cycles after the first start reaches only some of the run's last cycles. The
testbench therefore stretches the low phase of ``ring_clk`` before each
write of these trials, so that the third write to a partition is driven
exactly 2,822 to 2,825 ``clk`` periods after its first. The first writes
start at 16 different phases of ``clk`` over the trials. A build of the
testbench with a trace of the start input of every ``rar_mbist`` showed each
third start taken in its planned cycle. A controller whose refused start
clears ``bist_done`` fails the first trial, where partition 0 reads 0x11.

The trials add about 0.4 s to the run (0.72 s against 0.32 s for
``rar_part``, ``signoff run ... --only lock,design,bench`` on the RTL of
``af91e78``). All twelve runs then take 12.8 s for ``rar_part`` and 14.7 s
for ``rar_top``.

2.5 Design review coverage
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fault of the design review is covered by the run below, which fails on a
design without the fix.

.. table:: Runs that cover the design review

   ====== ======================================== ==============================================================
   Fault  Run (case)                               Failure without the fix
   ====== ======================================== ==============================================================
   R1     ``workload``, ``backpressure``           the lanes drift apart by hundreds of words at group
                                                   boundaries, so a group closed under a stalled lane drops
                                                   echoes, and the counts and ``LATE_DROPS`` differ
   R2     ``frames``                               the second frame restarts at group 0 and the first skips a
                                                   group, so an age compare drops the new frame's echoes
   R3     ``targets`` (pixels 0 and 14)            the aliases of the strong target are read first, so a
                                                   picker without the floor loses the weak target
   R4     ``targets`` (pixel 1)                    a positional alias window drops the real target 60 bins away
   R5     ``bist``                                 a start with groups open is taken, and results change or are
                                                   lost
   R6     ``ring_transfer``, ``resets``            a reset in one of the 106 trials loads defaults or a mixture,
                                                   and after ``rst_n`` alone ``short`` fails without the resend
   R7     ``resets``                               the write at the third edge is lost, or the byte at the second
                                                   edge is taken
   R8     ``workload``, ``workload58``             a rate figure at the chosen depth below 1,600
   C1     ``protocol`` (``sparse``)                the run hangs, and the watchdog stops it
   C2     ``targets`` (pixel 2)                    the alias of the road at bin 103 displaces the target at 150
   C3     ``protocol`` (``idle_order``)            group 1 opens first and the echoes of group 0 are lost
   C4     ``slip``                                 the lanes stay a frame apart, and results and ``FRAME_SLIPS``
                                                   differ
   C5     ``resets`` (``short_default``)           the core loads a holding register never written, and
                                                   ``short_default`` fails after both resets or after ``rst_n``
   ====== ======================================== ==============================================================

R9 and R11 are layout checks. The assertion of R10 on ``A_BIST_EN`` sits in
the RTL, since the testbench does not look inside the design.

The workload runs measure one case each. The sustained rate over random
cases of six groups is measured outside sign-off by ``make rate-spec`` and
``make rate-58`` (datasheet, section 13). ``make rate-58`` fails at
``MERGE_DEPTH`` 5, and its miss is listed in ``signoff/pending``.

2.6 Surviving mutants
~~~~~~~~~~~~~~~~~~~~~

The mutant check of each level draws its own mutants, numbered per level.
None of the survivors can be caught by a check at the ports against the
interface specification. The mutants that no run catches are listed below
with the reason.

.. table:: Surviving mutants

   ========= ====== ===================================== ==========================================================
   Level     Mutant Change                                Reason
   ========= ====== ===================================== ==========================================================
   rar_top   108    ``functional_idle`` of ``u_part1``    The banks' ``pending`` flags are registered copies of their
                    ignores ``increment_pending``         write stage, so they stay set for one cycle after the last
                                                          clear write of a readout, when nothing is in flight. This
                                                          is the only cycle in which they alone hold the partition
                                                          out of idle, once after every readout that leaves it idle
                                                          (seen in every run). A start that reaches the core there
                                                          is taken one cycle earlier than by the design. The
                                                          partition is idle by section 8 of the interface
                                                          specification (Memory and BIST) in that cycle, and the
                                                          cycle in which a start reaches the core is not
                                                          specified. A start while an increment is
                                                          really in flight always finds a half open or waiting for
                                                          its readout, and its refusal is checked by ``bist``.
   rar_part  12     ``sram_address[6]`` of bank 1         Every functional access, the clear sweep included, uses
                    inverted at ``A_ADDR`` only           ``A_ADDR``, so the words of ``slot[1]`` 0 and 1 are swapped
                                                          in the same way at every access and the halves never mix.
                                                          March C- uses ``A_BIST_ADDR`` alone, writes every word
                                                          before it reads it and is followed by the clear sweep, so
                                                          no word written through one port is read through the
                                                          other.
   rar_part  13     ``out_valid`` of the ring node has    The register then loads ``byte_valid``, which is held at
                    no reset                              zero, at the first ``ring_clk`` edge of the reset. Its only
                                                          load, the next node's input register or the top's pin
                                                          register, is reset by the same pin at the same time, and a
                                                          ring reset lasts at least two edges (section 3 of the
                                                          interface specification).
   rar_part  23     ``word_taken && select_slot`` stuck   A pair that is handed off while the previous pair's second
                    at 0 in ``select_start`` of           word waits at the output starts its selection one cycle
                    ``rar_peak``                          later, after that word is taken. The results are the same
                                                          and leave one cycle later. The specification sets no cycle
                                                          for results, and one cycle per pair does not move the rate
                                                          figures.
   rar_part  27     ``base_qualify[2]`` inverted on its   The register is loaded at word 1 of a pair and used only
                    hold path                             when the pair closes. A readout issues its steps at a
                                                          fixed cadence, so the register holds for an even number of
                                                          cycles in between and the inverted hold path returns it to
                                                          the loaded value in every readout.
   rar_part  94     ``write_next`` stuck at 0 in          ``A_REN`` is raised with every write as well, so the read
                    ``sram_read`` of bank 1               register also loads in the cycle after a write. Every
                                                          increment and every BIST compare has used the register
                                                          before that load, and the write itself is unchanged in the
                                                          SRAM model.
   rar_part  99     ``element[1]`` inverted on the hold   The inverted input holds ``element`` in the states outside
                    input of the BIST state case          the March elements. ``element`` is decoded only in
                                                          ``MARCH`` and is set to zero on entry to it, so its value
                                                          elsewhere reaches no output.
   ========= ====== ===================================== ==========================================================

The saturation case catches two mutants that survived before it: the
saturated flag of quadrant 3 in one word slot (``slice_full`` of bank 3),
and the quadrant 3 candidates of slot 0 loaded in every cycle but the
hand-off, which then take the next pair's first insertion.

2.7 Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below were measured on the RTL of release 1.1. The bench and
coverage figures come from ``signoff run signoff/rar_part.toml -j 4 --only
lock,design,bench,coverage`` and the same command on ``signoff/rar_top.toml``,
and the mutant figures from ``--only mutants`` at each level. Run times are
Verilator's wall time for each run on a shared machine.

.. table:: Testbench results of release 1.1

   ============================== ======================= =======================
   Figure                         rar_part                rar_top
   ============================== ======================= =======================
   runs passed                    12 of 12                12 of 12
   simulation time of all runs    11.6 s                  10.9 s
   ``counter_flags`` run          0.27 s                  0.24 s
   line coverage                  99.4% (837 of 842)      99.4% (1,084 of 1,090)
   branch coverage                98.7% (308 of 312)      98.4% (432 of 439)
   mutants caught, all modules    26 of 30                30 of 30
   mutants caught, control logic  18 of 20                19 of 20
   ============================== ======================= =======================

The ``drops`` run that ``counter_flags`` replaces took 0.10 s with the
previous testbench on the same RTL, so the bench grew by about 0.15 s. The
surviving mutants are those of section 2.6. At the top, mutant 22 inverts a
bit of the ``slipped`` reduction and is caught. Gate simulation repeats every
run, ``counter_flags`` included, and was not run for these figures. In run
release-10 (``runs/release-10.rst``) it passed on both levels' synthesized
and final netlists, the final ones being release 1.0's with the metal-only
change, and the bench, coverage and mutant figures there equal those above.

The testbench was also built with the sign-off's Verilator options and
release 1.0's ``rar_part_regs.sv`` and ``rar_top_regs.sv`` in place of the new
ones. There ``counter_flags`` fails at the end of ``flag_slip``, where
``TRACKER`` reads 0x02 and 0x12 is expected.

2.8 Release 1.2
~~~~~~~~~~~~~~~

The 60 case files and the twelve runs are those of release 1.1, and the
case files are locked. On the RTL of release 1.2 (``440dda1``) every run
passes at both levels with the rates of release 1.1, 1,756 and 1,602 echoes
per 1,000 cycles. The figures below come from ``signoff run ... --only
lock,design,bench,coverage`` and ``--only mutants`` at each level on that RTL.

.. table:: Testbench results of release 1.2

   ============================== ======================= =======================
   Figure                         rar_part                rar_top
   ============================== ======================= =======================
   runs passed                    12 of 12                12 of 12
   simulation time of all runs    10.6 s                  11.7 s
   line coverage                  99.4%                   99.4%
   branch coverage                98.7%                   98.4%
   mutants caught, all modules    27 of 30                30 of 30
   mutants caught, control logic  18 of 20                19 of 20
   ============================== ======================= =======================

The survivors are mutants 13, 23, 27, 94 and 99 of the partition and 108 of
the top, as in section 2.6. Partition mutant 12 of section 2.6 is caught on
this RTL, which was not traced further. None of the survivors lies in a new
enable, so no bench change is proposed for them.

The bench cannot see a clock gate's enable that is wrong by a cycle in a bin
that no case uses (case P3 of the plan's review). ``make check-gating`` in
CI therefore proves each unit changed since release 1.1 against release 1.1's
RTL, whose files are committed under ``tests/gating/release-1.1``. The proofs
are PDR proofs by SymbiYosys, from reset and cycle by cycle. ``rar_readout``
(group order after a close meets a waiting half) and ``rar_mbist`` (a start
refused while a BIST runs keeps its result) changed in function after release
1.1, so they have no proof. The check fails when any other unit has changed.

.. table:: Proofs of the units changed since release 1.1

   ================== ============================================================== ==========
   Unit               Property                                                       Time
   ================== ============================================================== ==========
   ``rar_echo_steer`` every output and every register of the same name equal, with   779-1157 s
                      ``scan_mode`` low and each gated register rewritten as an
                      enable register on the gate's enable (64 gates, 2,160 bits);
                      the staged words, which now load only for a write, unpaired
   ``rar_sram``       every macro pin equal but the test port's strobes, which equal  under 1 s
                      release 1.1's in bist mode and are low outside it
   ``rar_top``        every output and cut pin equal, the new ``scan_mode`` pin of    under 1 s
                      ``u_echo_steer`` equal to the port
   ================== ============================================================== ==========

``make check-gating-bad`` plants two wrong enables in copies of the RTL: an
entry gate without its second-write term, which fails at step 11, and a test
strobe that ignores bist mode. Both fail, as they must. The proofs take two
assumptions. Registers without a reset start equal in both releases, since
PDR with free start values did not finish in 600 s, and ``scan_mode`` is low.
A gate whose test enable is tied low in place of ``scan_mode`` therefore
passes the proof, and the scan shift simulation of every chain covers it.
The units' own assertions are left out of the proofs.

The echo steering's proof took 131 s before the successor registers
(``head_successor``, ``skid_successor``) left the RTL at ``7b76fb7``, and
779 to 1,157 s after, because those registers of release 1.1 have no pair and
PDR must find their relation to the data registers. Lemmas stating that
relation saved little in two trials beside a routing run: 691 s with the
lemmas asserted in the proof, and 694 s with them assumed there and proved
apart. The same AIGER took over 3,900 s in a later CI run, since ABC's PDR
gives up on an output after a time limit and tries it again in a later
pass, so its run time follows the machine's load. Two PDR runs therefore
work side by side, the first to end deciding, and sby's time-out is
9,000 s, which keeps CI under its 180 minutes.

3. Unit testbench of the BIST controller
----------------------------------------

No SRAM fault can be made at the ports, so ``tb/rar_mbist_tb.sv`` tests
``rar_mbist`` alone. It drives ``bist_start`` and ``functional_idle`` and
answers every read of the March with the banks' compare flags four cycles
after its command, from a model of the words that the controller wrote. One
read can be made to return a word that is neither all zeros nor all ones.
The testbench runs the steps below in order, each from the end of the one
before.

.. table:: Steps of the BIST unit testbench

   =========================================== ==================================================================
   Step                                        Check
   =========================================== ==================================================================
   reset and the clear sweep                   ``idle`` rises within 300 cycles, with every flag low
   a run without a fault                       ``bist_busy`` high for 2,825 cycles, then ``bist_done`` alone
   a mismatch on the tenth read, then a start  ``bist_fail`` set after the mismatch and kept by the refused
   1,233 cycles into the run                   start, the run as long, and ``bist_done``, ``bist_fail`` and
                                               ``bist_refused`` at its end
   a start with ``functional_idle`` low        refused outside a run, the run's ``bist_done`` and ``bist_fail``
                                               cleared, ``bist_refused`` set, and no run
   starts at edges 2,823, 2,824 and 2,825 of   each refused, the run as long, ``bist_done`` and ``bist_refused``
   a run, one run each                         at its end, and no run after it
   a start at edge 2,826 of a run              taken, the flags cleared, and a second run of 2,825 cycles
   =========================================== ==================================================================

``make check-bist`` runs it under Icarus Verilog and passes only on a last
line ``MBIST PASS`` with exit status 0. ``make check-bist-bad`` runs it on a
copy of the controller patched by ``tests/cases/mbist_refused_clear.patch``,
in which a start refused during a run clears ``bist_done`` and ``bist_fail``.
There the testbench must end with ``MBIST FAIL`` and a non-zero status, with
``bist_fail`` lost after the start at cycle 1,233 and ``bist_done`` lost
after the start at edge 2,825. Both targets run in CI.
