.. ===========================================================================
.. datasheet.rst : architecture, floorplan, clocking, power and budgets
.. ===========================================================================

=========================================
Talavera-RAR range-ambiguity resolver
=========================================

Datasheet
=========

1. Function
-----------

The resolver turns echo timestamps from the lidar receiver into per-pixel
ranges. The laser fires three interleaved pulse trains at staggered repetition
rates, and each train alone folds range at about 64 m. Every echo is unfolded
into the four ranges that it can stand for and counted in a histogram of 256
one-meter bins for its pixel and train. A bin in which all three trains agree
is a target, and up to two targets per pixel are reported with their scores.

The block is built in IHP SG13G2 at 137 MHz on two levels. The partition
``rar_part`` is hardened once and placed four times under the top ``rar_top``.
Each partition owns a quarter of the pixels and holds four 256x64 single-port
SRAMs (``RM_IHPSG13_1P_256x64_c2_bm_bist``), so the block has 16. Their sizes
are given in section 15.

The partition's units are listed below in data-flow order.

.. table:: Units of the partition

   ==================== =================================================================
   Unit                 Function
   ==================== =================================================================
   ``rar_echo_in``      skid buffer, range check, open and close markers, half select
   ``rar_unfold``       four candidates per echo, in two pipeline stages
   router               one candidate per bank per cycle
   ``rar_merge_queue``  ``MERGE_DEPTH`` entries per bank, a candidate for a queued word
                        merges into its entry
   ``rar_bank``         SRAM wrapper, read-modify-write pipeline, clear and readout
                        accesses, BIST access
   ``rar_readout``      reads and clears the closed half of all four banks in step
   ``rar_coinc``        sums the three train counts of each bin read
   ``rar_peak``         keeps the strongest peaks of each slot and drops aliases
   ``rar_result_out``   one result word per pixel, skid buffer to the port
   ``rar_ring_node``    ring node and settings registers in ``ring_clk``
   ``rar_mbist``        March C- on the four SRAMs through their BIST ports
   ==================== =================================================================

The top holds ``rar_echo_steer``, which registers both lanes, tracks the
groups and sends each echo to the partition named by ``pixel[3:2]`` through a
16-entry FIFO per partition. ``rar_result_merge`` takes result words from the
four partitions round robin and drives the result port. The top's ring node is
the first on the ring, followed by ``u_part0`` to ``u_part3``.

SRAMs, clock gates (``sg13g2_slgcp_1``) and synchronizers appear only behind
the wrappers ``rar_sram``, ``rar_clock_gate`` and ``rar_sync``.

2. Formats
----------

The echo word, the marker words, the result word and the ring packets are
defined in sections 4, 6 and 7 of the interface specification (Echo lane
words, Result words, Register ring). Time is counted in 1/64 of a bin, and a
bin is 1 m of range, or 6.671 ns of round trip.

An interval ``I_t`` lies between 3,712 units (58 bins) and 4,095 units. The
time of an echo is below its interval, so the fourth candidate
``fine_3 = time + 3*I_t`` stays below ``4*I_t``, which is at most 16,380.
That is below 16,384 units (256 bins), so no candidate passes bin 255. A
score is the sum of three 8-bit counts, at most 765, and fits in 10 bits.

3. Bank mapping
---------------

3.1 Map
~~~~~~~

The half is ``g[0]`` of the echo's group. A candidate of pixel slot
``slot`` and train ``train`` at bin ``bin`` is counted at the place below.

.. table:: Place of a counter

   ============ =============================== ===================================
   Field        Value                           Size
   ============ =============================== ===================================
   bank         ``bin[7:6]``                    4 banks
   word         ``{half, slot[1], bin[5:0]}``   256 words per bank
   byte         ``{slot[0], train}``            8 bytes per word, 3 and 7 unused
   ============ =============================== ===================================

One word holds the three trains of two slots for one bin, so a single read
gives the scores of two pixels. The two halves never share a word, so a clear
of one half never touches a count of the other. Of the 8,192 counters
(4 banks of 256 words of 8 bytes), 6,144 are used.

3.2 Conflicts and bank load
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For an echo at time ``x`` (in bins, below ``I_t``), candidate ``k`` lies at
``x + k*I_t``. Because ``I_t`` is below 64 bins, candidate ``k`` falls in
bank ``k`` when ``x >= k*(64 - I_t)`` and in bank ``k-1`` otherwise. Two
candidates of one echo therefore share a bank exactly when
``x < 3*(64 - I_t)``. For times spread evenly over the interval, this happens
for a share ``3*(64 - I_t)/I_t`` of the echoes.

Bank 0 takes candidate 0 always and candidate 1 for a share
``(64 - I_t)/I_t``. Banks 1 and 2 work out the same way, so banks 0 to 2 each
carry ``64/I_t`` candidates per echo on average, and bank 3 carries the rest,
``4 - 192/I_t``. The figures for single intervals are given below.

.. table:: Conflict share and bank load by interval

   ============= ================ ==================== ================
   ``I_t`` (bin) Conflict share   Load of banks 0 to 2 Load of bank 3
   ============= ================ ==================== ================
   58            31.0%            1.103                0.690
   60            20.0%            1.067                0.800
   61.5          12.2%            1.041                0.878
   63             4.8%            1.016                0.952
   ============= ================ ==================== ================

The router writes at most one candidate into each bank's queue per cycle. The
unfolder takes an echo in every cycle in which the queues of its candidates'
banks have room, and an echo with two candidates in one bank takes two cycles.

4. Read-modify-write schedule
-----------------------------

A bank completes one read-modify-write every two cycles. Two accesses A and B
interleave as read A, read B, write A, write B, as the edges below show.

.. table:: Read-modify-write edges

   ====== ====================================== ==================================
   Edge   SRAM                                   Bank logic
   ====== ====================================== ==================================
   1      read A registered                      \-
   2      read B registered                      ``A_DOUT`` of A into read register
   3      write A (``A_DIN`` from increment)     ``A_DOUT`` of B into read register
   4      write B                                \-
   ====== ====================================== ==================================

The saturating increment drives ``A_DIN`` straight from the read register, so
no register sits between the increment and the write. Read B samples the
array before write A, so when A and B address one word the data of B is stale.
The increment then takes the bytes of A's write in flight instead of the read
register (forwarding). The next read after B comes at edge 5, after both
writes, so a single forwarding source is enough. An entry can carry an
increment of more than one per byte after merges, and every count saturates
at 255.

Clear and readout accesses (a read, then a write of zero) use the same
pipeline. Readout has priority and runs in step in all four banks.

5. Groups and frames
--------------------

Sixteen pixels form a group and are accumulated together, four in each
partition. A partition has eight pixel slots in two halves, and group ``g``
counts into half ``g[0]``. The two lanes are not in step, so up to two groups
are open at once, one in each half. The tracker in the top and its states are
specified in section 5 of the interface specification (Groups), and the
receiver's duties in section 4.3 (Rules for the receiver).

Every lane sends an end-of-group marker for each group of a frame, also for a
group in which it had no echo, and the lanes never wait for each other at the
receiver. A group therefore closes once both lanes have passed it, whatever
the other lane's traffic. From idle the tracker waits for a word on each lane
and opens the lower group first. End-of-frame markers carry a frame number, so
after ``rst_n`` the tracker discards words until both lanes show the same
frame, and a lane that is a frame behind is brought back into step and counted
in ``FRAME_SLIPS``.

A closed half is read out once no increment for it is queued or in a bank
pipeline. The readout reads and clears the 128 words of the half in every
bank, four banks in parallel, which is 256 accesses per bank per group. An
open marker for a half waits until that half has been read out.

6. Peak picking
---------------

``rar_coinc`` adds the three train bytes of each slot in a word as it is read,
so every word read gives the scores of two pixels for one bin. The scores are
formed in four slices (``rar_coinc_slice``), one beside each bank's read
register, and each slice compares against its own copy of ``FLOOR`` and
``THRESHOLD``. The copies follow the settings one cycle late, which is
within the settings rule of the interface specification, section 7.4
(Settings transfer). The picker
applies the peak rule of the interface specification, section 6.1 (Peak
rule). Readout interleaves the four quadrants of 64 bins, so the upward
aliases of a peak can be read before the peak itself. The picker therefore
keeps two peaks of each quadrant until the readout of the pixel ends, and
chooses the first and second ranges from those eight.

The train floor removes the aliases of a single train, which carry one
train's counts only. The alias rule removes a candidate whose distance from
the first range matches a multiple of every train's interval within
``ALIAS_WIDTH``, which is how the aliases of a wide target meet in one bin.

7. Clocking
-----------

7.1 Clocks and modes
~~~~~~~~~~~~~~~~~~~~

The block has two clocks, ``clk`` at 137 MHz and ``ring_clk`` at 25 MHz,
asynchronous to each other in every mode. The setup uncertainty is 3% of
each period, and the hold uncertainty is 50 ps in every mode. The modes are
listed below.

.. table:: Modes

   ====== ========== ============== ================== ================= ===================================
   Mode   ``clk``    ``ring_clk``   Setup uncertainty  ``scan_mode``,    Use
                                    (clk, ring_clk)    ``scan_en``
   ====== ========== ============== ================== ================= ===================================
   func   7.299 ns   40 ns          0.219, 1.2 ns      0, 0              normal operation
   shift  40 ns      40 ns          1.2, 1.2 ns        1, 1              scan shift in both domains
   bist   7.299 ns   40 ns          0.219, 1.2 ns      0, 0              SRAMs at speed through BIST ports
   ====== ========== ============== ================== ================= ===================================

Setup is closed at the slow corner (1.08 V, 125 C) and hold at the slow and
fast (1.32 V, -40 C) corners, with OCV derates of 5% early and late. The
SRAM's fast library is characterized at -55 C and is used for that corner.

7.2 Clock structure
~~~~~~~~~~~~~~~~~~~

The top's ``clk`` tree starts at the centre of the spine and drives the four
partition clock pins, which sit at the middle of each port edge, and the
spine's registers. It is balanced against the insertion delay that the
partitions' timing views give. Clock nets keep to the PDK's fanout limit of
eight. ``ring_clk`` has a small tree of its own in each level.

The trees are built of ``sg13g2_buf_4`` at the leaves and ``sg13g2_buf_8``
above them (from release 1.2).

Clock gates sit on each bank's pipeline registers and on each merge queue,
and at the top on each stored entry of the four partition FIFOs and on each
FIFO's staging registers (from release 1.2). Both SRAM clock pins
(``A_CLK`` and ``A_BIST_CLK``) of one SRAM hang on one gated net, which is
enabled for a functional or a BIST access. The Liberty times ``A_DOUT`` from
``A_CLK`` only, so a separate BIST clock could lag without any check seeing
it. The test port's strobes are active only while ``A_BIST_EN`` is high, and
``A_BIST_EN`` changes only in a cycle in which that gate is off.

7.3 Crossings
~~~~~~~~~~~~~

Every crossing between the two clocks uses one of the schemes below.

.. table:: Clock crossings

   ============================== ================== ==============================================
   Signal                         Direction          Scheme
   ============================== ================== ==============================================
   settings and BIST start        ``ring_clk`` to    four-phase request and acknowledge, two-stage
                                  ``clk``            synchronizers, holding register stable
   ``STATUS`` bits 0 to 4         ``clk`` to         two-stage synchronizers on levels
                                  ``ring_clk``
   drop and slip counters, and    ``clk`` to         Gray-coded counters, the flags taken from the
   their flags (release 1.1)      ``ring_clk``       synchronized counts
   resets                         asynchronous       two-stage reset synchronizer per domain
   ============================== ================== ==============================================

8. Resets
---------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each is asserted asynchronously and released through a two-stage
reset synchronizer in each domain of each level, so a partition never depends
on the top's synchronizer. The minimum lengths, the first access after each
reset and the effect of each reset alone are given in section 3 of the
interface specification (Clocks and resets).

Those rules rest on two decisions of the design. The holding register of the
settings transfer is loaded from every settings register, defaults included,
before each request, and ``ring_rst_n`` does not clear it. A ring reset in any
cycle of a transfer therefore leaves the core with whole settings, and a core
reset alone loads exactly what ring readback shows. After ``rst_n`` alone the
tracker resynchronizes on the frame numbers, because an end-of-frame marker
taken before the reset would otherwise leave the lanes one frame apart for
good.

9. Scan
-------

Scan is full. Every flip-flop is a mux-D scan flop, each chain holds one clock
domain and at most about 1,000 flops, and no chain ends on the first stage of
a synchronizer. ``scan_mode`` makes the clock gates transparent and bypasses
the reset synchronizers. Both clocks shift at 25 MHz. Scan ports are declared
in the RTL with their outputs tied low, and the flow stitches the chains by
location. At the top the chains are put back in order of clock arrival
after the clock tree is built, latest first, so that shift needs few hold
cells. The chains of each level are listed below.

.. table:: Scan chains

   ========= ================== =================== ====================================
   Level     ``clk`` chains     ``ring_clk`` chains Ports
   ========= ================== =================== ====================================
   partition 0 to 3             4                   ``scan_in[4:0]``, ``scan_out[4:0]``
   top       20 to 23           24                  ``scan_in[24:0]``, ``scan_out[24:0]``
   ========= ================== =================== ====================================

Chain ``5*p + c`` of the top is chain ``c`` of partition ``p``.

10. Memory BIST
---------------

Each partition's ``rar_mbist`` runs March C- on its four SRAMs at once
through their BIST ports, writing all-zero and all-one words, at the full
clock rate. March C- makes ten accesses per word, so a run takes 2,560
accesses per SRAM before the clear sweep. The read data is compared after the
bank's own read register, so ``A_DOUT`` meets no logic before a flop in either
mode, and a mismatch sets a sticky fail flag.

A run is started over the ring and only when the partition is idle (no open
group, readout finished, queues empty). A start at any other time is refused
and flagged, and no count or result is lost. ``echo_ready`` is low while BIST
runs, and the run ends with the clear sweep with the partition idle. The
register bits are in section 7.2 of the interface specification (Partition
registers), and the procedure is in the integration notes.

11. Floorplan
-------------

11.1 Partition
~~~~~~~~~~~~~~

The partition is a rectangle of 1004.64 um by 1065.96 um (aspect 1.06),
taller than wide, with a core of 984.48 um by 1043.28 um at a starting
utilization of 55.82%. The regions are listed below.

.. table:: Regions of the partition

   ================ ============================== ==================================================
   Region           Place                          Contents
   ================ ============================== ==================================================
   SRAM stack       along the top short edge       SRAM3 lowest to SRAM0 at the edge, all R0, pins
                                                   (Metal2, bottom edge) facing the logic
   bank channels    below SRAM0, SRAM1 and SRAM2   merge queue, bank datapath, coincidence slice and
                                                   SRAM input delay cells of that bank
   side corridors   west and east of the stack,    nets between the channels and the main band,
                    100 um each                    buffers
   main band        below the stack                echo input, unfolder, readout, coincidence, peak
                                                   picker, result output, ring node, MBIST, bank 3
                                                   datapath at its top
   port edge        bottom short edge              every signal port, echo at the west end, results
                                                   at the east end, ``clk`` in the middle
   ================ ============================== ==================================================

The width follows from the stack. An SRAM is 784.48 um wide, and two side
corridors, which include the SRAM halos, and a narrow margin bring the
partition to its width. The corridors are 100 um wide, because global
routing overflowed at the planned width of about 60 um. The four SRAMs stack
to 475 um, and the rest of the height holds the bank channels and the main
band. The core of
1.027 mm\ :sup:`2` loses 0.373 mm\ :sup:`2` to the SRAMs, so at 56% it takes
at most about 0.37 mm\ :sup:`2` of standard cells before the halos are
subtracted. Starting utilization is the synthesized
standard-cell area over the core area less the SRAMs and their halos, and the
flow sets the height from the first synthesis with the width held.

The SRAM strips block Metal1 to Metal4, so no net crosses the stack below
Metal5, and the peak picker's compare tree, the decap and the spare cells all
crowd the main band beside it. Each bank's read register sits in its
channel next to the ``A_DOUT`` pins (section 14).

11.2 Top
~~~~~~~~

The top is a rectangle of 2089.44 um by 2419.20 um (core 2049.12 um by
2373.84 um). The partitions stand in two rows around a horizontal spine of
241.92 um that holds the top's own logic. The placement is listed below.

.. table:: Partitions in the top

   ============ ============ ============= ======================
   Instance     Place        Orientation   Port edge faces
   ============ ============ ============= ======================
   ``u_part0``  north-west   R0            down, to the spine
   ``u_part1``  north-east   R0            down, to the spine
   ``u_part2``  south-west   MX            up, to the spine
   ``u_part3``  south-east   MX            up, to the spine
   ============ ============ ============= ======================

Two partitions and a channel of 39.84 um give the width, and two rows and the
spine give the height, with a margin of about 20 um on every side. The
channels between the partitions of a row are plain routing channels.

The echo lanes enter at the west end of the spine, and each partition's FIFO
lies under that partition's echo pins with its own copy of the staged writes
(``rar_fifo_stage``), so that the wire from the tracker across the spine has a
cycle of its own. The result merge leads to the east edge. The ring enters and leaves through the north channel, and the scan ports
sit on the south edge. The five VDD and VSS tap pairs are fixed by the chip
floorplan on TopMetal2, at 25%, 50% and 75% of the width on the north edge
and at 33% and 67% on the south edge.

12. Power
---------

12.1 Grid
~~~~~~~~~

The grid of each level is listed below.

.. table:: Power grid

   ========= ============ ============ ===================================================
   Level     Layer        Direction    Role
   ========= ============ ============ ===================================================
   partition Metal1       horizontal   standard-cell rails
   partition Metal5       horizontal   straps over the SRAMs and their keep-outs,
                                       crossing every SRAM's Metal4 supply pins
   partition TopMetal1    vertical     straps that are the partition's supply pins
   top       TopMetal2    horizontal   straps over the whole die, fed from the taps
   top       TopMetal1    vertical     straps in the margins, channels and spine, and
                                       over each partition exactly on its own straps
   ========= ============ ============ ===================================================

The partitions cover 96% of the top's width, so their TopMetal1 straps are
also the top's vertical mesh. They are sized from the top's share of the
drop, not from the partition's own. Each rail takes 12 um at a pair pitch of
75.6 um (16% of the width), and the top's TopMetal2 straps are 16 um at a
pair pitch of 60 um. The top lays its own TopMetal1 exactly on the partition
straps, so the mesh in the analysis is the metal on the die.

At the workload's power with the taps as the only sources, nearly all of the
top's drop lies between the taps and the spine, in the vertical TopMetal1
over the partitions and in the TopMetal2 next to each tap. The grid of 6.1 um
and 10 um straps dropped 1.29%. The table below gives the same routed top
with its grid rebuilt (run ``top-ir-grid-1``).

.. table:: Top drop by strap width

   ====================== ===================== ============ ============
   TopMetal1 (partition)  TopMetal2 (top)       VDD          VSS
   ====================== ===================== ============ ============
   6.1 um                 10 um                 1.28%        1.29%
   6.1 um                 20 um                 1.06%        1.06%
   9 um                   20 um                 0.60%        0.77%
   12 um                  16 um                 0.54%        0.74%
   12 um                  20 um                 0.49%        0.70%
   ====================== ===================== ============ ============

12.2 IR budget
~~~~~~~~~~~~~~

The limit is a static drop of 2% per rail at 1.25 times the peak workload's
power. Static drop scales with current, so at the workload's own power the
limit is 2%/1.25 = 1.6%. The drops of the two levels add, and the share is
0.6% in the partition and 1.0% in the top. At 1.2 V these are 7.2 mV and
12 mV.

The block's power at the peak workload is estimated at 220 mW, of which about
125 mW is the 16 SRAMs at about 57 pJ per access in every cycle. That is about
180 mA per rail, or about 36 mA per tap. The estimate is replaced by the power
of the workload run's activity on the routed design.

12.3 Decap and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

Decap fills at least half of the free site area at each level and is inserted
before detailed routing. At a starting utilization of 56%, the partition's
rows are then at least 78% full. Spare-cell clusters total 2% of the cell
area, and every standard cell lies within 150 um of one. On a square grid of
clusters this allows a pitch of up to 212 um.

13. Throughput
--------------

Outside a readout, a partition takes at least one echo every two cycles when
its four candidates land in different banks, and up to one a cycle while its
merge queues have room. Over a group, the busiest bank spends two cycles on the
read-modify-write of each of its candidates and 256 cycles on the readout, so
it is busy for about ``2*G*L + 256`` cycles per group. ``G`` is the number
of echoes per partition per group and ``L`` the bank's mean load, ``64/I_t``
averaged over the trains. At 512 echoes per pixel, four pixels give ``G`` = 2,048. The
bounds are given below.

.. table:: Throughput bound of the busiest bank

   ========================= ======= ================= ================= ==============
   Intervals (bins)          ``L``   Cycles per group  Partition rate    Block rate
   ========================= ======= ================= ================= ==============
   60, 61.5, 63              1.041   4,520             0.45              1.81
   58, 58, 58                1.103   4,776             0.43              1.72
   ========================= ======= ================= ================= ==============

Rates are echoes per cycle. The bound counts one read-modify-write for every
candidate and ignores queue stalls and the uneven spread of pixels between
partitions. Merges in the queues save read-modify-writes, so a measured rate
can lie above the bound, as section 15 shows for depth 16 (1.908 against
1.81). The rate at the specification's intervals is measured by the workload
run (``FIGURE echo_rate_milli``), and the rate at 58 bins by the workload58
run (``FIGURE echo_rate_58_milli``). Both runs fail below 1.6 echoes per
cycle. Each is one case of four groups with exactly 2,048 echoes per
partition in every group, half on each lane.

A sustained workload lowers the rate. ``make rate-spec`` and ``make rate-58``
run the top's testbench on six consecutive groups of 8,192 echoes, with
pixel, train, lane and time drawn at random for every echo, both lanes valid
in every cycle and ``result_ready`` high, and take the rate with the
testbench's formula. At ``MERGE_DEPTH`` 5 the results over eight seeds are
listed below.

.. table:: Sustained rate at MERGE_DEPTH 5, eight seeds (commit 2f9fe40)

   ========================= ================ ============ ============
   Intervals (bins)          Make target      Rate, least  Rate, most
   ========================= ================ ============ ============
   60, 61.5, 63              ``rate-spec``    1.704        1.729
   58, 58, 58                ``rate-58``      1.568        1.596
   ========================= ================ ============ ============

The requirement's 1.6 echoes per cycle at the specification's intervals is
met. With all three intervals at 58 bins the sustained rate misses 1.6, and
the miss is listed in ``signoff/pending`` (section 15).

14. SRAM timing budget
----------------------

14.1 Read path
~~~~~~~~~~~~~~

The SRAM's clock-to-output is 5.15 to 5.45 ns at the slow corner. With the
setup uncertainty of 0.219 ns and the 5% late derate, the worst case leaves
7.299 - 0.219 - 1.05*5.45 = 1.36 ns for the wire and the setup of the read
register. Each bank's read register therefore sits within about 100 um of its
``A_DOUT`` pins, and ``A_DOUT`` meets no logic before it.

14.2 Input hold
~~~~~~~~~~~~~~~

The SRAM's input hold requirement is 0.92 to 1.11 ns at the slow corner (up
to 1.38 ns on ``A_ADDR`` at the edge of its table) and 0.37 to 0.64 ns at the
fast corner. With uncertainty and derate, 1.02 to 1.21 ns must be covered at
the slow corner. A scan flop (0.35 ns) and one ``sg13g2_dlygate4sd3_1``
(0.63 ns) give 0.93 ns after the early derate, which is short. Two delay
cells give about 1.53 ns. The inputs of each SRAM are driven as below.

.. table:: SRAM inputs

   ================ ===== =========================== ==============================================
   Group            Nets  Drive                       Pins
   ================ ===== =========================== ==============================================
   functional       59    bank logic, padded          ``A_ADDR``, ``A_MEN``, ``A_REN``, ``A_WEN``,
                                                      ``A_DIN`` bytes 0 to 2 and 4 to 6
   BIST             12    MBIST, padded               ``A_BIST_ADDR``, ``A_BIST_MEN``,
                                                      ``A_BIST_REN``, ``A_BIST_WEN``, ``A_BIST_EN``
   BIST pattern     1     one shared net, padded      ``A_BIST_DIN``
   constant         \-    tied                        ``A_DIN`` bytes 3 and 7, ``A_BM``,
                                                      ``A_BIST_BM``, ``A_DLY``
   ================ ===== =========================== ==============================================

That is about 72 padded nets per SRAM and two delay cells each, or about 600
delay cells in a partition. The bank channels are sized for them.

15. Sizes
---------

The cell counts below are estimates, which the first synthesis replaces.

.. table:: Sizes

   ========= ================== ======== =====================
   Level     Cells (estimate)   SRAMs    Placed
   ========= ================== ======== =====================
   partition 17,000             4        four times
   top       12,000 of its own  \-       once
   block     80,000             16       \-
   ========= ================== ======== =====================

The merge queue depth ``MERGE_DEPTH`` moves the partition's size most. It was
planned at 8 and may be set from 4 to 16. The depth chosen is the one that
brings the partition nearest 17,000 cells among the depths at which the
workload sustains 1.6 echoes per cycle with all three intervals at 58 bins.
The trial synthesis of each depth (flow synthesis, ABC buffers removed) and
the testbench's 58-bin workload gave the figures below, which the sizing
record of the run log keeps with their run.

.. table:: Partition size and 58-bin rate by merge queue depth

   ===== ======== ======= ==================== =============================
   Depth Cells    Flops   Rate at 58 bins      Rate, specification intervals
   ===== ======== ======= ==================== =============================
   4     16,786   2,970   1.574                1.732
   5     17,374   3,086   1.602                1.753
   6     18,825   3,194   1.626                1.771
   7     18,686   3,302   1.638                1.789
   8     19,204   3,414   1.649                1.802
   10    21,490   3,638   1.699                1.831
   12    21,513   3,854   1.727                1.871
   16    24,058   4,290   1.807                1.908
   ===== ======== ======= ==================== =============================

The rates in the table come from the single case of the workload58 run. On
that case depth 4 misses 1.6 echoes per cycle at 58 bins, so ``MERGE_DEPTH``
was set to 5, the nearest to 17,000 cells of the depths that passed.

The sustained workload of section 13 gives less. At 58 bins, depth 5 gives
1.568 to 1.596 over eight seeds, and depths 6 and 8 give 1.580 to 1.613 and
1.613 to 1.652 over four seeds each (``make rate-58 RATE_DEPTHS="6 8"
RATE_SEEDS=1-4``, on the bench of commit 7975ad7). Depth 8 is the smallest
depth measured that sustains 1.6 at 58 bins. It needs about 19,200 cells,
some 10% more than depth 5, which the partition's outline (die area at most
1,071,000 um2) cannot hold at the required starting utilization of 56%.
``MERGE_DEPTH`` therefore stays at 5. It sustains 1.704 to 1.729 at the
specification's intervals, and the 58-bin figure is a listed miss.

The placed cells of each level in run release-7 are listed by class below,
from ``make cell-table`` on the final databases, with decap and fill cells
counted apart.

.. table:: Placed cells by class, run release-7

   ============================== ============ ============
   Class                          Partition    Top
   ============================== ============ ============
   function, flip-flops           3,151        2,828
   function, logic                13,740       13,830
   scan chain buffers             10           30
   clock tree                     811          568
   SRAM hold padding              488          0
   hold repair                    184          2
   port buffers                   109          166
   setup and electrical repair    2,164        3,169
   spare cells and their ties     510          550
   tie cells                      169          503
   antenna diodes                 80           595
   placed, without decap and fill 21,416       22,241
   synthesized                    17,499       18,728
   decap                          8,854        1,934
   fill                           13,288       6,732
   ============================== ============ ============

Scan adds no cells of its own beyond the chain buffers, since every flop is
replaced by its scan twin. The repair class includes the buffers for the
fanout limit of eight on enables, resets and the test controls (606 of them
in the partition's placement), and the buffers of the two ECO rounds. The
top's antenna diodes stand beside the partitions' signal pins. Tie cells are
shared by the pins within 30 um, up to eight each (release-4 had one cell
per pin, 2,370 at the top and 648 in the partition). Over the block, four
partitions and the top place 107,905 cells against the estimate of 80,000.
The top's own synthesized cells (18,728 against 12,000) and the repair,
clock and padding cells of every level make up the difference.

16. Results at release 1.0
--------------------------

Release 1.0 is commit ``7ba6e53``. Its ``make signoff`` (run release-7,
from an empty build) signed off both levels with nothing pending, and every
own check passed. The main figures of that run are listed below.

.. table:: Results of run release-7

   ================================= ==================== ====================
   Figure                            rar_part             rar_top
   ================================= ==================== ====================
   setup slack, slow corner          +0.284 ns            +0.058 ns
   hold slack, fast corner           +0.033 ns            +0.079 ns
   clock-pin slew                    93.2 ps              37.8 ps
   power in the workload's window    76.56 mW             342.8 mW (block)
   static drop, worst rail           0.175%               0.76%
   decap share of free sites         60.0%                53.7%
   spare cells, share of cell area   2.09%                2.23%
   die area                          1,070,906 um2        5,054,773 um2
   placed cells                      21,416               22,241
   ================================= ==================== ====================

Sign-off ran every check of both levels, ``--release`` included, and the
project's own checks ran four-state simulation, scan shift simulation, flat
timing in every mode and corner, and the targets above. Not run were a
stricter copy of the PDK's antenna deck on the top's GDS, any transient or
dynamic drop analysis, and any timing of the SRAMs beyond the PDK's Liberty
model, so the SRAM figures of section 14 remain estimates.

17. Release 1.1
---------------

Release 1.1 adds the drop and slip flags of the interface specification,
sections 7.2 and 7.3 (``STATUS`` bit 6 of each partition, ``TRACKER`` bits 3
and 4 of the top). It was made as a metal-only change on release 1.0's final
layouts, so the floorplan, cells, clock trees and power grid of sections 9
to 15 hold unchanged.

Each flag is an OR of its counter's synchronized Gray bits, gated by the
register address and the ring node's read condition, and joined to the old
read bit by an OR in front of the node's output register. The logic was
mapped onto spare cells of the clusters nearest to it, as listed below.

.. table:: Spare cells used by release 1.1

   ========== ================ ========================================== ===================
   Level      Clusters         Cells                                      Spare share (1.0)
   ========== ================ ========================================== ===================
   rar_part   8, 14            4 NOR2, 2 NAND3, 2 INV, 1 AND2, 1 OR2      2.07% (2.09%)
   rar_top    0, 1, 3, 21      8 NOR2, 7 OR2, 2 NAND3, 2 INV              2.19% (2.23%)
   ========== ================ ========================================== ===================

The results of release 1.1 (run release-10) are listed below, with release
1.0's for comparison.

.. table:: Results of run release-10 (release 1.1) against release 1.0

   ================================= ==================== ====================
   Figure                            rar_part             rar_top
   ================================= ==================== ====================
   setup slack, slow corner          +0.284 ns (+0.284)   +0.056 ns (+0.058)
   hold slack, fast corner           +0.033 ns (+0.033)   +0.079 ns (+0.079)
   clock-pin slew                    93.2 ps (93.2)       37.4 ps (37.8)
   power in the workload's window    76.57 mW (76.56)     342.9 mW (342.8)
   static drop, worst rail           0.175% (0.175%)      0.76% (0.76%)
   decap share of free sites         60.0% (60.0%)           53.7% (53.7%)
   spare cells, share of cell area   2.07% (2.09%)           2.19% (2.23%)
   cells added, removed or moved     0                    0
   nets rerouted (sign-off's count)  27                   45
   ================================= ==================== ====================

The top's setup slack fell by 1.7 ps on the same path as in release 1.0,
whose long net in the echo steering gained 0.3 fF of coupling from the new
wires and fill around it. No layer below Metal1 changed. The partition's
change alters Metal1 to Metal5 and Via1 to Via4, and the top's also alters
TopVia1, TopMetal1, TopVia2 and TopMetal2, so a block of release 1.1 needs
these thirteen masks anew.

18. Power recovery (release 1.2)
--------------------------------

Release 1.2 lowers the energy of the standard cells in the peak workload's
window, from its first echo to its last (136,178 ns), at the same function,
rates, outline, pins and taps. The goals are at most 4,290 nJ in the
partition and 4,235 nJ in the top's own cells, 85% of release 1.1's, with
setup slack of at least +0.05 ns at the slow corner at both levels.

18.1 Breakdown of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-table`` splits sign-off's power analysis of each level by group,
unit, register, clock gate and SRAM pin. Its tables of release 1.1 (run
release-10) are committed under ``runs/power-1.1``, and their main groups are
listed below.

.. table:: Power of release 1.1 in the workload's window (run release-10)

   ====================================== ============ ============
   Group                                  rar_part     rar_top
   ====================================== ============ ============
   clock tree buffers and inverters       20.84 mW     17.01 mW
   clock gates                            0.19 mW      none
   register clock pins                    12.33 mW     14.24 mW
   register internals and outputs         1.94 mW      1.55 mW
   combinational logic                    1.05 mW      1.55 mW
   repair and port buffers, hold padding  0.73 mW      2.24 mW
   standard cells                         37.09 mW     36.59 mW
   standard cells, energy                 5,050 nJ     4,982 nJ
   ====================================== ============ ============

The tree builder had taken ``sg13g2_buf_16`` for every tree buffer, whose
internal power alone was 13.3 mW in the partition and 10.7 mW at the top.
At the top, the 1,800 registers of the four FIFOs' stored entries drew
9.3 mW, each reloaded through a hold multiplexer in every cycle while it is
written in about 3% of them, and the 360 registers that stage the lanes'
words for the FIFOs drew 2.6 mW.

18.2 Changes
~~~~~~~~~~~~

Three changes were made, chosen from the breakdown as section 4 of the
design review describes.

* The clock trees of both levels are built of ``sg13g2_buf_4`` at the leaves
  and ``sg13g2_buf_8`` above them.
* Each stored FIFO entry at the top is clocked through its own clock gate,
  enabled in the cycle that writes it (60 gates).
* Each FIFO's staging registers load only in the cycle after a write to that
  FIFO, behind one gate per FIFO (4 gates).

Every new gate is an ``sg13g2_slgcp_1`` with ``scan_mode`` on its test
enable, like the gates of section 7.2.

18.3 SRAM power
~~~~~~~~~~~~~~~

Both ports of each SRAM are clocked from one gated net. Up to release 1.1
the test port's strobes were tied to the functional ones, and the SRAM's
Liberty charges an access on every clock pin whose strobes are active
without reading ``A_BIST_EN``. Each functional access was therefore charged
twice: 19.56 mW on ``A_CLK`` and 19.56 mW on ``A_BIST_CLK`` of each
partition's four SRAMs in run release-10. From release 1.2 the test port's
strobes are active only in bist mode, and the analysis charges
``A_CLK`` alone (19.92 mW for the four SRAMs of a partition in the trial run
release-11). This corrects the analysis. The SRAMs perform the same accesses
as before, so it is not a saving, and the energy goals leave the SRAMs out.

The breakdown also counts the accesses in the window. Banks 0 to 2 read in
47.0% of cycles and write in another 47.0%, and bank 3 reads and writes in
40.3% of cycles each. At the Liberty's 49.6 pJ
per read and 63.4 pJ per write this is 28.1 mW for a partition's four SRAMs.
The analysis reads less than that, because it weighs each strobe condition
of the Liberty's tables as if the strobes were independent, so the SRAM
figure remains an estimate.
