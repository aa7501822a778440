.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

=========================================
Talavera-RAR range-ambiguity resolver
=========================================

Design review
=============

1. First reading
----------------

Before any design work the plan was checked against the requirements by
working concrete cases through it. The cases covered ordinary operation,
limits, errors, mode changes and the budgets. Runs are the testbench runs of
the verification document, with their case files in parentheses, or sign-off
runs. The faults found are listed below with the fix now in the plan and the
run that covers each.

.. table:: Faults of the first reading

   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | Case                   | Failing case                             | Severity | Fix                                      | Covered by             |
   +========================+==========================================+==========+==========================================+========================+
   | R1 Lanes drift apart   | Partition 1's FIFO is full while lane 1  | serious  | Groups are tracked per lane. Group g+1   | workload (lanes drift  |
   | and a group closes     | holds its last echo of group 5. Lane 0   |          | opens when either lane shows it, g       | apart), backpressure   |
   | under a stalled lane   | opens group 6, and the late echo is      |          | closes when both lanes have passed it,   |                        |
   |                        | dropped when it is taken.                |          | and at most two groups are open.         |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | R2 Frame end and       | A frame ends at group 8191 and the next  | serious  | End-of-frame markers on both lanes make  | frames                 |
   | group-number restart   | starts at group 0, so every echo of the  |          | the tracker idle, any group opens from   |                        |
   | stop the block         | new frame looks old.                     |          | idle, and the half is taken from         |                        |
   |                        |                                          |          | ``g[0]``.                                |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | R3 A streaming         | Readout interleaves quadrants, so the    | serious  | A bin qualifies only when every train's  | targets                |
   | keep-two picker loses  | aliases (bins 120 to 249) of a strong    |          | count reaches ``FLOOR``, so an alias of  |                        |
   | the second target      | peak at bin 60 evict a weaker target at  |          | one train never qualifies.               |                        |
   |                        | bin 100 before the peak is read.         |          |                                          |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | R4 A positional alias  | A window of one bin around each alias    | serious  | Aliases are removed by the floor. The    | targets                |
   | rule deletes real      | position of a peak at bin 100 covers 8%  |          | later alias rule drops a candidate only  |                        |
   | targets                | of the range and drops a real target at  |          | when its distance matches every train's  |                        |
   |                        | bin 160.                                 |          | interval.                                |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | R5 Memory BIST started | BIST starts while group g-1 is half read | serious  | BIST starts only when the partition is   | bist                   |
   | in mid-traffic breaks  | out and g is open. Pixels lose their     |          | idle, as ``STATUS`` shows. A start at    |                        |
   | the result rules       | results or get partial ones, and queued  |          | any other time is refused and flagged.   |                        |
   |                        | increments land in cleared banks.        |          |                                          |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | R6 A ring reset alone  | ``ring_rst_n`` is asserted during a      | serious  | Settings cross by a four-phase transfer  | ring_transfer, resets  |
   | corrupts the core's    | transfer of ``I_1``, and the core loads  |          | from a holding register that             |                        |
   | settings               | the default or a mixture. After          |          | ``ring_rst_n`` does not clear, and the   |                        |
   |                        | ``rst_n`` alone nothing sends the        |          | ring side sends every setting again      |                        |
   |                        | settings again.                          |          | after ``rst_n``.                         |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | R7 The first ring word | A ring byte sent in the first            | minor    | The specification states the first edge  | resets                 |
   | after reset is lost    | ``ring_clk`` cycle after ``ring_rst_n``  |          | at which a ring byte is taken.           |                        |
   |                        | rises is dropped without notice.         |          |                                          |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | R8 A shallow merge     | At ``MERGE_DEPTH`` 4 with every interval | minor    | Intervals are clamped to 58 bins or      | workload at the chosen |
   | queue misses the rate  | at 56 bins, queue models gave 1.57 to    |          | more, and the depth is chosen only among | depth, workload58      |
   | at short intervals     | 1.66 echoes per cycle.                   |          | depths that sustain 1.6 at 58 bins.      |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | R9 SRAM input hold     | A scan flop and one delay cell give 0.93 | minor    | Constant inputs are tied, BIST data      | the partition's        |
   | needs two delay cells  | ns against 1.02 to 1.21 ns of hold at    |          | comes from a shared pattern net, and     | signoff timing, hold   |
   |                        | the slow corner. Padding every SRAM pin  |          | every driven net gets two delay cells    | at both corners        |
   |                        | would take about 2,200 cells.            |          | (about 600) in bank channels sized for   |                        |
   |                        |                                          |          | them.                                    |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | R10 In bist mode the   | ``A_DOUT`` is timed from ``A_CLK`` only, | minor    | Both SRAM clock pins hang on one gated   | the partition's        |
   | SRAM read is timed     | so a lag of a separately gated           |          | net per SRAM, and ``A_BIST_EN`` changes  | bist-mode timing, and  |
   | from the wrong pin     | ``A_BIST_CLK`` comes off the read margin |          | only while that gate is off.             | an SRAM assertion on   |
   |                        | unseen.                                  |          |                                          | ``A_BIST_EN``          |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | R11 The top's IR share | With stock TopMetal1 straps of 2.2 um    | minor    | The partition's TopMetal1 straps take at | an early top IR run,   |
   | rests on the           | per 75.6 um, the north row drops about   |          | least 8% of the width for each rail,     | then the top's signoff |
   | partition's straps     | 16 mV against the top's 12 mV.           |          | sized from the top's share.              | IR                     |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+

The same reading found the following items sound: the unfold widths, the
conflict share and bank load, the word and byte map, the read-read-write-write
schedule with one forwarding source, the score and result widths, the SRAM
read budget, the partition and top outlines, the pin counts on the edges, the
corridor track counts, the clock fanout limit, the top port budgets and the IR
split.

2. Second reading
-----------------

The specification carries the fix of each case. A second reading of the plan
found the five cases below.

.. table:: Faults of the second reading

   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | Case                   | Failing case                             | Severity | Fix                                      | Covered by             |
   +========================+==========================================+==========+==========================================+========================+
   | C1 A lane with no      | Lane 1's last echo is in group g, and    | serious  | Each lane sends an end-of-group marker   | protocol (sparse)      |
   | echoes in later groups | lane 0 has echoes in g, g+1 and g+2.     |          | for every group, and the lanes never     |                        |
   | hangs the block        | Lane 0 waits at g+2 for g to close, and  |          | wait for each other at the receiver.     |                        |
   |                        | lane 1's end-of-frame marker comes only  |          | Groups close on those markers.           |                        |
   |                        | after lane 0's last echo.                |          |                                          |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | C2 The train floor     | A road fills bins 40 to 43 with 25, 40,  | serious  | Two peaks per quadrant are kept to the   | targets                |
   | passes aliases of      | 40 and 25 counts per train. Its aliases  |          | end of readout, and a candidate at a     |                        |
   | targets deeper than    | of all three trains meet at bin 103 with |          | multiple of every train's interval from  |                        |
   | about 3 m              | a score of 90, pass a floor of 20 and    |          | the first range, within ``ALIAS_WIDTH``, |                        |
   |                        | displace a real target at bin 150 that   |          | is dropped (rule 6 of the peak rule).    |                        |
   |                        | scores 60.                               |          |                                          |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | C3 The first echo      | Lane 0's first echo, in group 1, comes a | serious  | From idle the tracker waits for a word   | protocol (idle_order)  |
   | after idle can open    | cycle before lane 1's first echo, in     |          | on both lanes and opens the lower group  |                        |
   | the wrong group        | group 0. Group 1 opens, and group 0 is   |          | first.                                   |                        |
   |                        | then neither open nor closed.            |          |                                          |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | C4 A core reset        | ``rst_n`` is pulsed after lane 0's       | serious  | End-of-frame markers carry a frame       | slip (slip_pre,        |
   | between the two        | end-of-frame marker of frame N is taken  |          | number. After ``rst_n`` each lane        | slip_post)             |
   | end-of-frame markers   | and before lane 1's. From then on echoes |          | discards words up to its first marker, a |                        |
   | leaves the lanes one   | of different frames are summed, and      |          | lane that is behind skips to its next    |                        |
   | frame apart            | nothing flags it.                        |          | one, and ``FRAME_SLIPS`` counts the      |                        |
   |                        |                                          |          | slip.                                    |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | C5 Resending settings  | ``FLOOR`` is left at its default, so its | serious  | The holding register is loaded from      | resets (short,         |
   | after a core reset can | holding register keeps a power-up value. |          | every settings register, defaults        | short_default),        |
   | load values that were  | After ``rst_n`` alone the core loads     |          | included, before each request, and is    | ring_transfer          |
   | never written          | that value while readback shows the      |          | held until the handshake has ended, also |                        |
   |                        | default.                                 |          | across a ring reset.                     |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+

3. Closure
----------

Each case changed the design or its flow, and D1 changed the RTL after its
freeze. The cases below were found in closing the layout of the frozen RTL.

.. table:: Faults found in closure

   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | Case                   | Failing case                             | Severity | Fix                                      | Covered by             |
   +========================+==========================================+==========+==========================================+========================+
   | D1 The top's group     | Run release-4 read -0.129 ns at the slow | serious  | The group compares are split into 5-bit  | all bench runs at both |
   | tracker misses setup   | corner from head_valid[0] through 27     |          | slices, each word carries its group plus | levels, the top's      |
   |                        | logic levels of the tracker to           |          | one, and each FIFO works out its count   | setup in run release-5 |
   |                        | frame_number[13].                        |          | for zero, one and two writes ahead. A    |                        |
   |                        |                                          |          | close no longer costs a settling cycle.  |                        |
   |                        |                                          |          | The worst path of the module alone fell  |                        |
   |                        |                                          |          | to 13 levels.                            |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | D2 The partition is    | The top drives each pair of partition    | minor    | The partition's constraints read the     | flat timing in run     |
   | timed with a clock     | clock pins from one buffer, at 0.20 ns   |          | loads that the routed top presents at    | release-5              |
   | sharper than the top   | (fast) to 0.34 ns (slow), where the      |          | its clock pins and outputs               |                        |
   | delivers               | partition assumed 0.124 ns. Inside       |          | (boundary.sdc, generated from the top's  |                        |
   |                        | u_part0 flat timing read hold 9 ps below |          | database).                               |                        |
   |                        | the partition's own.                     |          |                                          |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | D3 The ECO frees the   | The ECO's fallback legalization freed    | minor    | The fallback frees only the cells that   | the top's placement    |
   | partitions             | every LOCKED cell near a new one, the    |          | the ECO locked itself.                   | check in run release-5 |
   |                        | partitions too. u_part2, placed MX and   |          |                                          |                        |
   |                        | left PLACED, then failed the legalizer's |          |                                          |                        |
   |                        | padding check.                           |          |                                          |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | D4 The ECO clears      | The ECO cleared decap beside new cells,  | minor    | After its last legalization each ECO     | the decap target in    |
   | decap below the target | leaving 48.8% of the partition's free    |          | round fills the free sites with decap up | run release-5          |
   |                        | sites and 46.5% of the top's in run      |          | to the level's share again, before its   |                        |
   |                        | release-4.                               |          | detailed routing. The top's share is     |                        |
   |                        |                                          |          | 55%.                                     |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | D5 The SRAM layout is  | The top's GDS took the SRAM cell from    | minor    | The top merges the SRAM cell from the    | the top's DRC and LVS  |
   | merged twice into the  | the PDK and from the partition's GDS, so |          | partition's GDS alone.                   | in run release-5       |
   | top                    | 126 of its 133 cells held every shape    |          |                                          |                        |
   |                        | twice.                                   |          |                                          |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | D6 Every tied pin has  | The flow's tie repair gave each tied pin | minor    | After global placement the ties within a | equivalence and the    |
   | its own tie cell       | a cell of its own, 2,370 at the top and  |          | 30 um bin share one cell, up to eight    | cell table in run      |
   |                        | 648 in the partition, mostly on the      |          | pins each.                               | release-5              |
   |                        | reset pins of flops without a reset.     |          |                                          |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | D7 The partition's     | Run release-5 read hold -0.059 ns on 29  | serious  | The ECO repairs setup with the slow      | the partition's hold   |
   | hold repair misses its | short scan paths at the fast corner. The |          | corner's boundary loads and hold with    | in run release-6       |
   | clock pin's load       | flow's sessions hold both corners, so    |          | the fast corner's, each read again       |                        |
   |                        | the repair took the slow corner's zero   |          | before its repair.                       |                        |
   |                        | load at the clock pin for the late edge. |          |                                          |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+
   | D8 The ECO's sizing    | The top's last endpoint read +0.067 ns   | serious  | The design round buffers long nets of    | the top's setup in run |
   | round and sign-off     | in the sizing round and -0.041 ns at     |          | weak drivers on every path under 0.25 ns | release-7              |
   | disagree on the top's  | sign-off, through an o21ai_1 into 335 um |          | of slack. After a failed legalization    |                        |
   | echo path              | of wire. A failed legalization also left |          | every cell goes back in place, and the   |                        |
   |                        | cells up to 240 um away, and sign-off    |          | decap within 20 um of each new or        |                        |
   |                        | read -0.301 ns (trials top-eco6 and      |          | resized cell is cleared, to be refilled  |                        |
   |                        | top-eco7, runs/release-6.rst).           |          | after.                                   |                        |
   +------------------------+------------------------------------------+----------+------------------------------------------+------------------------+

4. Power recovery
-----------------

Release 1.2 lowers the energy of each level's standard cells in the peak
workload's window to 85% of release 1.1's. The levers below were weighed
against the breakdown of release 1.1 from sign-off's power analysis in run
release-10 (final netlists, extracted parasitics, the window's activity),
read from its table of instance power. In the partition the standard cells
draw 37.07 mW. Clock tree buffers take 20.0 mW of it and the 3,232 registers
14.3 mW. The top's own cells draw 36.59 mW, of which the tree takes 16.8 mW
and the registers 15.8 mW, 15.2 mW of those in the 2,665 registers of
``u_echo_steer``. Combinational logic takes 1.8 mW in the partition and
3.8 mW at the top.

The tree builder chose ``sg13g2_buf_16`` for every tree buffer, 898 in the
partition and 562 at the top, because the buffer list was left open and it
takes the strongest. Their internal power alone is 13.3 and 10.7 mW. A leaf
buffer drives at most eight clock pins, about 30 fF with its wire.

The estimates of lever E1 come from the tree of release 1.0's placed
partition, built again by the flow's tree step with the new settings and
compared with release 1.0's own tree step under one vectorless analysis
(typical corner, placement parasitics). Power at a stage before routing
lacks the repair buffers and hold padding, so each lever is judged against
release 1.1's figure at the same stage.

.. list-table:: Levers weighed for release 1.2
   :header-rows: 1
   :widths: 14 30 14 16 14 12

   * - Lever
     - Breakdown and change
     - Estimated saving
     - Cost
     - Test
     - Decision
   * - E1 Clock tree buffers
     - Tree of ``sg13g2_buf_16`` throughout. The sinks' clusters get
       ``sg13g2_buf_4``, the root and trunk ``sg13g2_buf_8``, and the
       flow's own leaf and split buffers ``sg13g2_buf_4`` and
       ``sg13g2_buf_8``.
     - Tree 18.3 to 9.3 mW at the tree step in the partition, about
       10 mW (1,360 nJ) in sign-off terms, and about 8 mW at the top
     - Longer insertion delay. No setup miss and one hold endpoint before
       repair, against 48 with release 1.0's tree.
     - Sign-off's clock slew, timing and power
     - Taken
   * - E2 Top FIFO entries
     - 1,800 entry registers of the four partition FIFOs draw 9.3 mW. Each
       is reloaded through a hold multiplexer every cycle and written in
       about 3% of cycles. One clock gate per entry (60 gates).
     - About 9 mW in the registers and part of the tree below the gates
     - 60 ``sg13g2_slgcp_1``, less the 1,800 hold multiplexers
     - ``make check-gating`` against release 1.1's RTL, all bench runs,
       scan shift simulation
     - Taken
   * - E3 Top staging registers
     - The 360 registers that stage the lanes' words for each FIFO load
       every cycle (2.6 mW). A FIFO reads them only in the cycle after a
       write to it, so they load only then, behind one gate per FIFO.
     - About 1.5 mW
     - Four gates. The staged words are no longer equal to release 1.1's
       between writes, so the proof is made at the outputs of
       ``rar_echo_steer``.
     - As E2
     - Taken
   * - E4 Partition registers that are idle or static
     - Settings (222 registers, 0.61 mW), BIST (35, 0.21 mW), readout (56,
       0.34 mW), peak picker (935, 5.0 mW), bank pipelines (808, 3.9 mW,
       already behind three gates per bank)
     - Below 1.2 mW for settings, BIST and readout. The peak picker's idle
       share in the window was not measured.
     - An RTL change in the partition, whose mutants stand at the bar of 26
       of 30
     - As E2
     - Not taken. E1 alone brings the partition to about 3,700 nJ, 14%
       under its goal.
   * - E5 SRAM accesses and inputs
     - Each SRAM's clock gate is open in 94% of the window's cycles
       (GATE duty 0.94). SRAM energy counts toward no standard-cell goal.
     - Input toggles while disabled are counted by ``make power-table``
     - None
     - ``make power-table``
     - Not taken
   * - E6 Data gating of wide datapaths
     - Combinational logic is 1.8 mW in the partition and 3.8 mW at the top
       in all.
     - A fraction of those
     - Gates in the compare tree and sums, on paths with little slack
     - As E2
     - Not taken
   * - E7 Result merge
     - ``u_result_merge`` has 71 registers drawing 0.38 mW.
     - Below 0.4 mW
     - An RTL change at the top's output
     - As E2
     - Not taken
   * - E8 Flow power recovery and fanout buffers
     - Placement's fanout buffers (``place*``) draw 0.35 mW in the
       partition and 1.8 mW at the top. Combinational power is small.
     - Below 1 mW at each level
     - More repair iterations on a closed design
     - Sign-off's timing and power
     - Not taken

The SRAM correction of case P1 is not a lever. The test port's strobes are
gated with ``A_BIST_EN`` in ``rar_sram``, and each strobe net gets its own
hold padding from the flow's padding step, which pads every driven SRAM input
net.

Every new clock gate is a ``rar_clock_gate`` whose test enable is
``scan_mode``, as for the existing gates (case P5), so that in capture its
registers are clocked like every other register.

The new gates and their test pins are listed below. No gate was added in the
partition.

.. table:: Clock gates added in release 1.2

   ================================================ ===== ============= ==========================
   Instance                                         Count Enable        Test enable
   ================================================ ===== ============= ==========================
   ``u_echo_steer/g_fifo[p].g_entry[e].u_gate``     60    entry write   ``scan_mode``
   ``u_echo_steer/g_fifo[p].u_stage_gate``          4     FIFO write    ``scan_mode``
   ================================================ ===== ============= ==========================

The builds of release 1.2 found the faults below in the flow. F13 and F16
are open; the others were fixed before the next build. Runs release-11
and release-12 are recorded in ``runs/release-11.rst``, release-13 and
trial-13 in ``runs/release-13.rst``, trial-14 and release-14 in
``runs/release-14.rst``, and release-15 to release-18 in
``runs/release-15.rst`` to ``runs/release-18.rst``.

.. list-table:: Faults found in the trial builds of release 1.2
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Failing case
     - Fix
   * - F1 Placement's repair stops on the SRAM hold chains
     - The bist enable also drives the test port's new strobe gates, so
       timing-driven placement buffered it and stopped on a dont_touch
       hold cell among its loads (RSZ-3006).
     - A net that feeds the hold chains of several SRAMs feeds each chain
       through a pair of inverters, which repair may buffer. Keeping the
       nets themselves from repair stopped the resizer elsewhere (RSZ-3017,
       ODB-0373).
   * - F2 Legalization fails at the top's global route
     - The spine is 86% full after the tree, and after the repair at global
       route two FIFO registers at its west end found no room (DPL-0036).
     - The top skips the repair at global route and is repaired on the
       routed database by the repair rounds.
   * - F3 A hold buffer breaks an input's setup
     - The second repair round put a delay cell on the partition's
       ``echo_valid`` input for hold, and sign-off read setup at -0.059 ns
       on its path, which the round had judged without the new wires.
     - A third round sizes again on an extraction with the hold buffers.
   * - F4 A resized register leaves its clock leaf
     - The design round upsized ``u_readout/step[6]``, and the legalizer
       put it 454 um from its place, at the end of a clock leaf whose slew
       then read 246 ps at the typical corner (limit 150 ps).
     - A legalization that moves any cell more than 30 um counts as failed
       and is repeated with the neighbours freed.
   * - F5 The top's spine is full at its west end
     - The FIFOs of ``u_part0`` and ``u_part2`` both lie at the spine's
       west end, below the partitions' echo pins. Timing-driven placement
       kept its virtual repairs and raised its target density from 0.80 to
       up to 0.89, so the westmost 50 um of the spine held 100% cells, and
       legalization failed there after the repair at global route
       (release-11) and in the tree step (trial-13). Without timing-driven
       placement the tree passed, but setup read -0.51 ns at global route.
     - Timing-driven placement discards its virtual repairs
       (``GPL_KEEP_OVERFLOW`` 0) and keeps its net weights. In trial-14 the
       target density stayed at 0.80, no 50 um bin of the spine held over
       85% cells after placement, and the tree step passed.
   * - F6 Hold at the partition's fast corner
     - With the smaller tree buffers a gated branch is clocked 0.28 ns ahead
       of the register tree, and sign-off read hold +0.024 ns after rounds
       that repaired to 0.05 ns (trial-13).
     - The rounds repair hold to 0.08 ns.
   * - F7 Chains of setup-repair buffers at the top
     - The tree step's setup repair strung 52 single-load ``rebuffer``
       cells into six chains of 4 to 14 ``sg13g2_buf_1``. Twelve of them
       took 2.2 ns of a lane input's path, and the first repair round read
       -0.92 ns (release-14).
     - The tree step removes every chain of three or more after its repair
       (FLW-0720).
   * - F8 Fill over a repair round's decap
     - The top's third round placed fill on 146 of its own decap cells
       (DPL-0033), since the detailed placer's site grid dated from before
       that decap (release-14).
     - After the rounds the top's recipe removes fill that overlaps a cell
       and fills the gaps again in a fresh session (FLW-0721).
   * - F9 The top's lane inputs miss setup
     - Sign-off read -0.310 ns on 17 lane inputs into the echo steering's
       group tracker (release-14). Their budget counts from the mean
       clock arrival of the top's registers, and sign-off derates the
       launch and capture clock paths of a port path 5% apart, which costs
       a register near the mean about 0.4 ns of a 4.3 ns tree. The tracker's
       registers sat 0.09 ns before the mean, and the repair rounds size
       cells only.
     - After the tree, a port register with under 0.25 ns of setup slack
       and 0.8 ns or more on its own paths is clocked later through a delay
       stage on its leaf net (``flow/scripts/useful_skew.tcl``, FLW-0722),
       up to 0.35 ns after the mean by the tree step's estimate. In
       release-15 the tracker's capture clocks came 0.4 to 0.5 ns later,
       and the lane inputs still missed after the repair rounds (F13).
       With ``7b76fb7`` and the closing ECO (F17) they meet: the worst lane
       input reads +0.056 ns in release-18.
   * - F10 Useful skew past the port registers' limit
     - The tree step's placement parasitics put the lane registers up to
       0.18 ns earlier against the mean than the routed layout's
       extraction, so six port registers read 0.53 ns after the mean on
       the routed top of ``705c3b3``, where sign-off allows 0.5 ns.
     - After the third repair round, on its extraction, each stage ahead of
       a register over 0.45 ns takes the shorter delay cell of the same
       footprint and its nets are routed again
       (``flow/scripts/skew_trim.tcl``, FLW-0724).
   * - F11 Hold of the lane inputs in flat timing
     - Flat timing measures the lane inputs from a partition register that
       the tree clocks 0.2 ns before the top's mean at the fast corner, and
       read hold -0.003 ns on four lane inputs into ``skid_data``
       (release-14), which the top's own timing passed.
     - The flow's SDC repairs the lane and result inputs for hold 0.2 ns
       beyond their budget (``input_hold_margin``); sign-off's modes keep
       0. In release-15 flat hold read +0.076 ns at the fast corner.
   * - F12 An antenna fault that the repair rounds leave
     - The first round buffered the net of partition output
       ``part_result_data[164]``, and its new buffer's input kept a Metal3
       ratio of 366 (limit 200) through three passes of
       ``repair_antennas``, which found no room in rows that held only
       ``sg13g2_fill_1`` and ``sg13g2_fill_2`` (release-15 build).
     - After the refill, each gate pin still over a rule gets an
       ``sg13g2_antennanp`` in place of the nearest run of fill or decap
       near its net, and the net is routed again
       (``flow/scripts/antenna_fix.tcl``, FLW-0726).
   * - F13 The repair rounds undo the lane inputs' timing (open)
     - The tracker's successor increment ran from the lane inputs, and its
       carry chain took 3.39 ns after the input buffer. Each timing round
       sized that logic, and when its legalization failed it freed every
       cell within 20 um and then 60 um of all the round's changed cells,
       so the path's cells moved by up to 38 um. Sign-off read -0.681 ns
       (release-15). In release-16 the second round's legalization failed
       on 4 resized hold cells, freed 14,314 cells for them, moved cells up
       to 314 um in its last, unchecked attempt, and the incremental global
       route stopped on congestion (GRT-0232).
     - The successor is formed from the head register (``7b76fb7``), and a
       failed legalization clears decap before it frees any cell
       (``af91e78``). With F14's fix every round of release-17 routed, but
       each still freed 5,613 to 8,114 cells, and the lane inputs went from
       -0.04 ns on the routed base to -0.30 ns after the third round (own
       STA). Open: a round must place or undo each failing cell on its own
       and free only the neighbours of the cells that failed.
   * - F14 Hold cells on the top's scan inputs fill the spine
     - The chains are stitched by location before the tree exists. With
       the useful-skew stages and gated FIFO entries, 374 of 2,763 shift
       hops captured more than 0.05 ns after they launched at the fast
       corner, and the tree step put 555 of its 722 hold cells on scan
       inputs (release-16).
     - After the tree each top chain is stitched again in order of clock
       arrival, latest first (``flow/scripts/scan_order.tcl``, FLW-0734).
       In release-17 the tree step inserted 395 hold cells, 267 of them on
       scan inputs.
   * - F15 Hold cells on lane paths that miss setup
     - The flow repairs the lane inputs for hold 0.2 ns beyond their
       budget (F11), and a round reads its new hold cells' nets without
       parasitics. After release-17's third round, 11 endpoints that missed
       setup (down to -0.299 ns, own STA) carried ``sg13g2_dlygate4sd3_1``
       cells of up to 1.4 ns with hold to spare.
     - A last step swaps each such cell for the fastest of
       ``sg13g2_buf_4``, ``sg13g2_dlygate4sd1_1`` and
       ``sg13g2_dlygate4sd2_1`` that keeps hold at 0.08 ns through it
       (``flow/scripts/hold_trim.tcl``, FLW-0742). It met 10 of the 11.
   * - F16 Metal5 estimate (open)
     - The platform's estimate counts Metal5 at 0.086 fF/um. The rounds'
       extraction read about 0.24 fF/um on the top's long Metal5 nets, so a
       FIFO read net of 580 um read 58 fF at global route and 145 fF once
       routed, and the routed base missed setup by 1.02 ns where global
       route had read -0.13 ns (release-17).
     - Open. The first repair round buffers such nets on the routed
       database. An estimate fitted to the extraction would let the tree
       step's repair see them.
   * - F17 The top's last misses after the trims
     - Release-17 read setup -0.106 ns on five endpoints and a slew miss on
       one net, each with a local cause: the echo and scan input buffers
       stood 650 to 920 um from their ports, so the port drove the whole
       wire; ``at_base[1:0]`` were clocked 0.45 ns before the mean; the
       first round had left single buffers repeating the one before them
       on three scan inputs; ``part_result_data[182]`` ran 1,720 um from a
       partition pin with no buffer; and flat timing missed hold on three
       scan inputs, which the flow repaired without the lane inputs' 0.2 ns
       margin (F11).
     - A closing ECO in two passes after the hold trim mends each where it
       lies (``flow/scripts/close_eco.tcl``, FLW-0752 to FLW-0767): a
       buffer at each partition output over 80% of the slew limit, input
       buffers moved beside their ports with their port nets' diodes,
       useful-skew stages for port registers, repeated buffers removed,
       sizing where a free span lies within 20 um, and hold repair of the
       scan inputs with 0.2 ns beyond budget. Every other cell stays
       locked. In release-18 sign-off read setup +0.056 ns and
       hold +0.067 ns at the top, no slew miss (worst 2.135 ns against
       2.507 ns), and flat timing passed in every mode and corner.
