.. ===========================================================================
.. interface.rst : ports, words, registers and ordering rules
.. ===========================================================================

=========================================
Talavera-RAR range-ambiguity resolver
=========================================

Interface specification
=======================

1. Overview
-----------

The resolver takes echo timestamps from the lidar receiver on two lanes and
returns, for every pixel of every group, one result word with up to two
ranges. The top level ``rar_top`` holds the echo steering, the result merge
and the first node of the register ring. Four copies of the partition
``rar_part`` do the counting and the peak picking. All numbers in this
document are decimal unless written with a ``0x`` prefix.

2. Top-level ports
------------------

Every valid/ready pair transfers a word on a rising edge of ``clk`` at which
both are high. Every input and output of the top is registered next to its
pin. The ports of ``rar_top`` are listed below.

.. table:: Ports of rar_top
   :widths: 22 8 10 60

   ====================== ===== ========== =============================================
   Port                   Dir   Clock      Function
   ====================== ===== ========== =============================================
   ``clk``                in    \-         core clock, 137 MHz
   ``rst_n``              in    async      core reset, active low
   ``echo0_valid``        in    clk        lane 0 word valid
   ``echo0_ready``        out   clk        lane 0 word taken
   ``echo0_data[31:0]``   in    clk        lane 0 echo or marker word (section 4)
   ``echo1_valid``        in    clk        lane 1 word valid
   ``echo1_ready``        out   clk        lane 1 word taken
   ``echo1_data[31:0]``   in    clk        lane 1 echo or marker word
   ``result_valid``       out   clk        result word valid
   ``result_ready``       in    clk        result word taken
   ``result_data[63:0]``  out   clk        result word (section 6)
   ``ring_clk``           in    \-         register ring clock, 25 MHz
   ``ring_rst_n``         in    async      ring reset, active low
   ``ring_in_valid``      in    ring_clk   ring byte valid
   ``ring_in_data[7:0]``  in    ring_clk   ring byte (section 7)
   ``ring_out_valid``     out   ring_clk   ring byte valid
   ``ring_out_data[7:0]`` out   ring_clk   ring byte
   ``scan_en``            in    \-         scan shift enable
   ``scan_mode``          in    \-         test mode, with clock gates open and reset synchronizers
                                           bypassed
   ``scan_in[24:0]``      in    \-         scan chain inputs
   ``scan_out[24:0]``     out   \-         scan chain outputs, low in the RTL
   ====================== ===== ========== =============================================

Scan chain ``5*p + c`` of the top is chain ``c`` of partition ``p``
(``p`` = 0 to 3, ``c`` = 0 to 4). Chains 20 to 23 are the top's own ``clk``
chains and chain 24 is the top's own ``ring_clk`` chain. ``scan_en`` and
``scan_mode`` are held low in functional use.

The ports of ``rar_part`` have the same meaning as those of the top, with a
single echo lane. Every partition input is registered, and each valid/ready
input ends in a two-entry skid buffer, so every ready is a register output.
The ports of ``rar_part`` are listed below.

.. table:: Ports of rar_part
   :widths: 22 8 10 60

   ====================== ===== ========== =============================================
   Port                   Dir   Clock      Function
   ====================== ===== ========== =============================================
   ``clk``                in    \-         core clock
   ``rst_n``              in    async      core reset, active low
   ``echo_valid``         in    clk        echo word valid
   ``echo_ready``         out   clk        echo word taken
   ``echo_data[31:0]``    in    clk        echo or marker word (section 4.4)
   ``result_valid``       out   clk        result word valid
   ``result_ready``       in    clk        result word taken
   ``result_data[63:0]``  out   clk        result word, with ``pixel[3:2]`` zero until the top fills
                                           in the partition
   ``ring_clk``           in    \-         register ring clock
   ``ring_rst_n``         in    async      ring reset, active low
   ``ring_in_valid``      in    ring_clk   ring byte valid
   ``ring_in_data[7:0]``  in    ring_clk   ring byte
   ``ring_out_valid``     out   ring_clk   ring byte valid
   ``ring_out_data[7:0]`` out   ring_clk   ring byte
   ``scan_en``            in    \-         scan shift enable
   ``scan_mode``          in    \-         test mode
   ``scan_in[4:0]``       in    \-         scan chain inputs
   ``scan_out[4:0]``      out   \-         scan chain outputs
   ====================== ===== ========== =============================================

Chains 0 to 3 of a partition are ``clk`` chains and chain 4 is its
``ring_clk`` chain.

3. Clocks and resets
--------------------

``clk`` and ``ring_clk`` are asynchronous to each other. ``rst_n`` resets the
``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are asserted
asynchronously and released through a two-stage reset synchronizer in each
domain of each level. The minimum length of each reset and the first access
after its release are given below.

.. table:: Reset lengths and first accesses

   =============== ===================================== ==================================================
   Reset           Minimum low time                      First access after the reset is released
   =============== ===================================== ==================================================
   ``rst_n``       2 rising edges of ``clk``             ``echo*_ready`` rises after the clear sweep
                                                         (section 8), at the earliest 260 ``clk`` cycles
                                                         after ``rst_n`` rises
   ``ring_rst_n``  2 rising edges of ``ring_clk``        a ring byte is taken from the third rising edge of
                                                         ``ring_clk`` after ``ring_rst_n`` rises
   =============== ===================================== ==================================================

A reset is released when its pin has been high across a rising edge of its
clock. The edges are counted from the first rising edge at which the pin is
high. A ring byte presented at the first or second such edge is ignored.

The effect of each reset alone is listed below.

.. table:: What each reset does on its own

   =============== ================================================================================
   Reset           Effect
   =============== ================================================================================
   ``rst_n``       Clears every ``clk`` register. The group tracker goes to the resynchronizing
                   state (section 5.3), FIFOs, queues and pending results are emptied, drop
                   counters go to zero, and the core's copy of the settings returns to the
                   defaults and is marked stale. The ring side then sends the ring registers' values
                   again. Every bank is cleared. ``echo*_ready`` stays low until the clear sweep
                   has ended and the settings have arrived. The settings registers keep their values.
   ``ring_rst_n``  Returns the settings registers to their defaults and empties the ring
                   pipeline. ``RANGE_DROPS``, ``LATE_DROPS`` and ``FRAME_SLIPS`` keep their counts.
                   The ``clk`` domain keeps running on the settings that it last received, so
                   after a ring reset alone the readback shows defaults that the core does not
                   use until the next settings transfer. A transfer in flight is completed or
                   abandoned whole, so the core never loads a mixture.
   both            Defaults everywhere, as at power-up.
   =============== ================================================================================

4. Echo lane words
------------------

4.1 Echo word
~~~~~~~~~~~~~

An echo word has ``train`` 0 to 2 and the fields below.

.. table:: Echo word

   ========= ================= =====================================================
   Bits      Field             Meaning
   ========= ================= =====================================================
   31:18     ``group``         pixel[17:4], group of 16 pixels
   17:16     ``partition``     pixel[3:2], partition that owns the pixel
   15:14     ``slot``          pixel[1:0], slot within the partition
   13:12     ``train``         pulse train 0, 1 or 2
   11:0      ``time``          time within the pulse interval, 1/64 bin units
   ========= ================= =====================================================

An echo whose ``time`` is not below its train's interval ``I_t`` is dropped
by the partition and counted in its ``RANGE_DROPS`` register.

4.2 Marker words
~~~~~~~~~~~~~~~~

A word with ``train`` 3 is a marker, with the fields below.

.. table:: Marker word on an echo lane

   ========= ================= =====================================================
   Bits      Field             Meaning
   ========= ================= =====================================================
   31:18     ``group``         the group that ended (end of group), or 0 (end of frame)
   17:14     \-                zero
   13:12     ``train``         3
   11        ``kind``          0 end of group, 1 end of frame
   10:8      \-                zero
   7:0       ``frame``         frame number modulo 256 (end of frame), or 0 (end of group)
   ========= ================= =====================================================

Bits shown as zero are ignored by the block.

4.3 Rules for the receiver
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is a rising sequence of one or more group numbers, which need not be
consecutive, so a group number can be skipped. The receiver must keep these
rules on each lane:

1. Echoes of a frame are sent in rising group order.
2. After the last echo of each group of the frame, an end-of-group marker with
   that group number is sent, also when the lane had no echo in the group. A
   skipped group number gets no marker and no result.
3. After the end-of-group marker of the frame's last group, an end-of-frame
   marker is sent with the frame number. Frame numbers rise by one per frame,
   modulo 256.
4. The lanes are independent, and the receiver never holds back a word on one
   lane until the other lane has moved.
5. After ``rst_n`` the block discards each lane's words up to and including the
   first end-of-frame marker (section 5.3). A receiver that starts after reset
   therefore sends an end-of-frame marker on both lanes first, numbered one
   below its first frame.

Echoes of one pixel may come on either lane.

4.4 Partition lane words
~~~~~~~~~~~~~~~~~~~~~~~~

The top forwards echo words unchanged to the owning partition and inserts
open and close markers. These have ``train`` 3 and the group number in bits
31:18, and all other bits are zero except bits 11:10, which are coded as
below.

.. table:: Marker word on a partition's echo port

   ========= ==================================================
   Bit 11:10 Meaning
   ========= ==================================================
   00        open ``group``, so that later echoes count into half group[0]
   01        close ``group``, so that half group[0] is read out and reported
   ========= ==================================================

A partition acts on an open marker only when the half that it names has been
read out. The marker and the word after it can wait in its input buffer, and
``echo_ready`` stays low until then.

5. Groups
---------

5.1 Counting
~~~~~~~~~~~~

A partition has eight pixel slots in two halves of four. Echoes of group
``g`` count into half ``g[0]``. Each echo is unfolded into four candidates,
``fine_k = time + k*I_t`` for ``k`` = 0 to 3, with bin ``bin_k = fine_k[13:6]``.
Every candidate adds one to the count of (slot, train, bin) in its half. Counts
are 8 bits and saturate at 255. The order of increments is free, since the
result does not depend on it.

5.2 Tracking
~~~~~~~~~~~~

The top tracks groups with the lanes' words. A lane *has passed* group ``h``
when it has presented or delivered a word of a higher group, delivered the
end-of-group marker of ``h`` or a higher group, or delivered an end-of-frame
marker. In the active state the tracker keeps a base group ``b``, the lowest
group that is not closed, and at most two open groups, ``b`` and ``b+1``. A
lane's word of group ``h`` is handled as below in the active state.

.. table:: Handling of a lane's word of group h in the active state

   ===================================== ============================================================
   Case                                  Outcome
   ===================================== ============================================================
   ``h < b``, echo                       dropped and counted in ``LATE_DROPS``
   ``h < b``, end of group               taken, no effect
   ``h = b`` or ``b+1``, group open      an echo is sent to its partition, and an end-of-group
                                         marker is taken
   ``h = b`` or ``b+1``, not yet open    group ``h`` is opened (open marker to every partition),
                                         then the word is handled as above
   ``h >= b+2``                          the lane waits
   end of frame                          taken, the lane is done for the frame
   ===================================== ============================================================

Group ``b`` closes when every lane that is not done has passed it. If it was
open, a close marker then goes to every partition after every echo of ``b``.
If no word named it, it was never opened and nothing is sent, so a skipped
group number is passed over. The base then moves to ``b+1`` if that group is
open, else to the lowest group that a lane that is not done has not passed.
Group numbers are compared as unsigned 14-bit numbers, and the tracker works
out ``b+1`` and ``b+2`` without wrapping at 16,383. When both lanes are done
and no group is open, the tracker checks the two frame numbers (section 5.3).

A lane also waits while the FIFO of the partition that its echo goes to is full,
and while a marker that must go to all four partitions cannot be written.
Each partition FIFO holds 16 words and takes two words in a cycle, lane 0
first, so a partition sees the echoes in the order in which they were taken.

5.3 Idle and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker has the three states below.

.. table:: Tracker states

   ================ ============================================================================
   State            Behaviour
   ================ ============================================================================
   resynchronizing  After ``rst_n``. Each lane's words are taken and discarded up to and
                    including its first end-of-frame marker. When both lanes have shown one,
                    their frame numbers are compared. If equal, the tracker goes idle. If not,
                    the lane that is behind (by modulo-256 distance of 1 to 127) discards up to
                    its next end-of-frame marker and the numbers are compared again, and
                    ``FRAME_SLIPS`` counts one.
   idle             Waits until both lanes present a word. It then sets ``b`` to the lower of
                    the two group numbers and becomes active, so the lower group opens first.
                    An end-of-frame marker presented in this state is taken and ignored.
   active           Section 5.2. When both lanes have delivered their end-of-frame markers
                    and every group is closed, equal frame numbers return it to idle. Unequal
                    ones count a slip, and the lane that is behind discards up to its next
                    end-of-frame marker, as in the resynchronizing state.
   ================ ============================================================================

6. Result words
---------------

Every pixel of every closed group gets exactly one result word. Within a
partition, results come in group order and slot order. The top takes
partitions round robin, so the order between partitions is free. The result
word has the fields below.

.. table:: Result word

   ========= ================= =======================================================
   Bits      Field             Meaning
   ========= ================= =======================================================
   63:46     ``pixel``         pixel number {group, partition, slot}
   45:39     \-                zero
   38        ``saturated``     a count of this pixel reached 255 in this group
   37        ``valid1``        second range present
   36:29     ``range1``        second range, bin (zero when not valid)
   28:19     ``score1``        second score (zero when not valid)
   18        ``valid0``        first range present
   17:10     ``range0``        first range, bin (zero when not valid)
   9:0       ``score0``        first score (zero when not valid)
   ========= ================= =======================================================

6.1 Peak rule
~~~~~~~~~~~~~

For one pixel of a closed group, with counts ``c_t(b)`` for trains ``t`` = 0 to
2 and bins ``b`` = 0 to 255:

1. The score is ``s(b) = c_0(b) + c_1(b) + c_2(b)``.
2. Bin ``b`` qualifies when every ``c_t(b)`` is at least ``FLOOR`` and
   ``s(b)`` is at least ``THRESHOLD``. Bins outside 0 to 255 do not qualify.
3. A qualifying bin ``b`` is a peak unless bin ``b-1`` qualifies with
   ``s(b-1) >= s(b)``, or bin ``b+1`` qualifies with ``s(b+1) > s(b)``. A target
   that straddles a bin edge therefore gives one peak, at the stronger bin, or
   the lower one when both are equal.
4. In each quadrant of 64 bins, the two peaks with the highest scores are kept
   as candidates. Equal scores are ordered by the lower bin first.
5. The first range is the candidate with the highest score, with the lower bin
   first on equal scores.
6. Candidate ``c`` is an alias of the first range ``p`` when, for some ``m`` of
   1, 2 or 3, every train ``t`` satisfies
   ``| 64*|c - p| - m*I_t | <= 64*ALIAS_WIDTH``.
7. The second range is the candidate with the highest score, other than the
   first, that is not an alias of the first, with the lower bin first on equal
   scores.

The floor drops the aliases of a single train, since an alias carries the
counts of one train only. Rule 6 drops the aliases of a target that is wide
enough for the trains' aliases to meet in one bin. With intervals of 60, 61.5
and 63 bins and ``ALIAS_WIDTH`` 2, rule 6 drops only candidates 61 or 62 bins
from the first range.

7. Register ring
----------------

7.1 Packets
~~~~~~~~~~~

The ring carries packets of two bytes, a header and a data byte, on
consecutive cycles of ``ring_clk``. A cycle with ``ring_in_valid`` low ends a
packet, and the next valid byte is a header. Packets may follow each other
with no gap. The header byte has the fields below.

.. table:: Ring header byte

   ========= ========= ====================================================
   Bits      Field     Meaning
   ========= ========= ====================================================
   7         ``write`` 1 write, 0 read
   6:4       ``hop``   node address, counted from the first node
   3:0       ``reg``   register address in the node
   ========= ========= ====================================================

The nodes are, in ring order, the top (hop 0) and ``u_part0`` to
``u_part3`` (hops 1 to 4). Each node forwards every byte, and forwards the
header with ``hop`` decreased by one, modulo 8. The node that receives
``hop`` 0 is addressed. A write there loads the data byte into the register
and forwards the data byte unchanged. A read forwards the register's value in
place of the data byte. A write to a read-only or unused register has no
effect, and a read of an unused register gives 0. A packet with ``hop`` 5 to 7
addresses no node. A byte taken at ``ring_in`` at a rising edge of
``ring_clk`` is taken from ``ring_out`` by the next device at the 11th rising
edge after it, or at the 2nd through ``rar_part`` alone.

7.2 Partition registers
~~~~~~~~~~~~~~~~~~~~~~~

Intervals and thresholds are split into a low and a high byte, and the core
clamps an interval below 3,712 to 3,712 (58 bins). Every partition has the
registers below.

.. table:: Partition registers (hops 1 to 4)

   ======= ==================== ====== ============= ==============================================
   reg     Name                 Access Default       Bits
   ======= ==================== ====== ============= ==============================================
   0x0     ``INTERVAL0_LO``     rw     0x00          ``I_0[7:0]``
   0x1     ``INTERVAL0_HI``     rw     0x0F          ``I_0[11:8]`` in bits 3:0 (I_0 = 3,840, 60 bins)
   0x2     ``INTERVAL1_LO``     rw     0x60          ``I_1[7:0]``
   0x3     ``INTERVAL1_HI``     rw     0x0F          ``I_1[11:8]`` (I_1 = 3,936, 61.5 bins)
   0x4     ``INTERVAL2_LO``     rw     0xC0          ``I_2[7:0]``
   0x5     ``INTERVAL2_HI``     rw     0x0F          ``I_2[11:8]`` (I_2 = 4,032, 63 bins)
   0x6     ``FLOOR``            rw     0x04          train floor, 8 bits
   0x7     ``THRESHOLD_LO``     rw     0x18          ``THRESHOLD[7:0]`` (default 24)
   0x8     ``THRESHOLD_HI``     rw     0x00          ``THRESHOLD[9:8]`` in bits 1:0
   0x9     ``ALIAS_WIDTH``      rw     0x02          alias window in bins, bits 1:0
   0xA     ``CONTROL``          w      \-            bit 0 starts memory BIST, reads as 0
   0xB     ``STATUS``           r      \-            see below
   0xC     ``RANGE_DROPS``      r      0             echoes dropped for time not below ``I_t``,
                                                     saturating at 255
   0xF     ``ID``               r      0x50          partition node
   ======= ==================== ====== ============= ==============================================

Unused bits of a register read as zero. The bits of ``STATUS`` are listed
below.

.. table:: STATUS bits

   ===== ================= =====================================================================
   Bit   Name              Meaning
   ===== ================= =====================================================================
   0     ``idle``          no open group, readout finished, queues empty, no sweep or BIST
   1     ``bist_busy``     memory BIST running
   2     ``bist_done``     the last BIST has ended
   3     ``bist_fail``     the last BIST found a mismatch
   4     ``bist_refused``  the last start was refused because the partition was not idle
   5     ``pending``       a settings transfer or a BIST start has not yet been acknowledged
   6     ``dropped``       ``RANGE_DROPS`` is not zero
   7     \-                zero
   ===== ================= =====================================================================

Bits 0 to 4 are sampled from the ``clk`` domain through synchronizers, so
they lag the core by up to three ``ring_clk`` cycles. Each bit is synchronized
on its own, so a read near a change can show old and new bits together, for
example ``idle`` with ``bist_busy`` just after a start. Bit 6 is taken from the
same synchronized count that a read of ``RANGE_DROPS`` returns, so it lags as
that read does, and ``rst_n`` clears it with the counter. ``bist_done``,
``bist_fail`` and ``bist_refused`` are cleared by ``rst_n`` and by the next
start command, except that a start refused while a BIST runs leaves that run's
``bist_done`` and ``bist_fail``.

7.3 Top registers
~~~~~~~~~~~~~~~~~

The top's node has the registers below.

.. table:: Top registers (hop 0)

   ======= ==================== ====== ======= ==================================================
   reg     Name                 Access Default Bits
   ======= ==================== ====== ======= ==================================================
   0x0     ``LATE_DROPS``       r      0       echoes of closed groups dropped, saturating at 255
   0x1     ``FRAME_SLIPS``      r      0       frame-number mismatches, saturating at 255
   0x2     ``TRACKER``          r      \-      see below
   0xF     ``ID``               r      0x52    top node
   ======= ==================== ====== ======= ==================================================

The counters are kept in the ``clk`` domain, cleared by ``rst_n``, and read
through Gray-coded synchronizers.

.. table:: TRACKER bits

   ===== =================== ===================================================================
   Bit   Name                Meaning
   ===== =================== ===================================================================
   0     ``resynchronizing`` the group tracker is resynchronizing (section 5.3)
   1     ``idle``            the group tracker is idle
   2     ``active``          the group tracker is active
   3     ``late_dropped``    ``LATE_DROPS`` is not zero
   4     ``slipped``         ``FRAME_SLIPS`` is not zero
   7:5   \-                  zero
   ===== =================== ===================================================================

Bits 0 to 2 are synchronized one by one and lag the tracker by up to three
``ring_clk`` cycles, so a read during a change of state can show no state bit
or two. Bits 3 and 4 are taken from the same synchronized counts that reads of
``LATE_DROPS`` and ``FRAME_SLIPS`` return, so they lag as those reads do,
and ``rst_n`` clears them with the counters.

7.4 Settings transfer
~~~~~~~~~~~~~~~~~~~~~

Registers 0x0 to 0x9 of a partition are its settings. They cross into the
``clk`` domain by a four-phase request and acknowledge:

1. A transfer is started by a write to a settings register, by a start command,
   or by the core asking for settings after ``rst_n``.
2. Before raising the request, the ring side loads its holding register from
   all settings registers, defaults included, together with the start command.
   The holding register is not cleared by ``ring_rst_n`` and is not loaded
   again until the request and the acknowledge have both been seen low.
3. The ``clk`` side loads its copy of every setting from the holding register
   when it sees the request, and raises the acknowledge.
4. The request falls, then the acknowledge. A write during a transfer starts
   one more transfer after it.

After ``ring_rst_n`` the ring side starts no transfer until its acknowledge
synchronizer has settled, three ``ring_clk`` cycles after the reset is
released. New settings apply to echoes unfolded and groups read out after the
acknowledge. Settings should be changed only while no frame is running. The
results of groups open at a change are not defined.

8. Memory and BIST
------------------

After ``rst_n``, and at the end of every memory BIST, a partition writes zero
to all 256 words of its four banks (the clear sweep) and holds ``echo_ready``
low until it ends.

A start command (``CONTROL`` bit 0) reaches the core through the settings
transfer. If the partition is idle, memory BIST runs March C- on all four
SRAMs at once through their BIST ports, with all-zero and all-one words,
and ends with the clear sweep. ``echo_ready`` is low while it runs. The run,
clear sweep included, lasts for the 2,825 rising edges of ``clk`` that follow
the one at which its start reaches the core. ``bist_busy`` is high for that
time.

If the partition is not idle, the start is refused and ``bist_refused`` is
set. A start that reaches the core at any edge of a run, its last edge
included, is refused in this way. The run goes on, and its ``bist_done`` and
``bist_fail`` report the whole run. A start refused outside a run, while
traffic keeps the partition from being idle, also clears ``bist_done`` and
``bist_fail`` (section 7.2). In both cases the settings that the start carries
are loaded as in any transfer (section 7.4), and nothing else changes. The
result is read in ``STATUS``.

9. Where requests meet
----------------------

The outcome wherever two requests meet on one word, port or transfer is given
below.

.. table:: Outcomes of requests that meet on one resource

   ====================================== ==============================================================
   Case                                   Outcome
   ====================================== ==============================================================
   two candidates for one word            merged in the bank's queue or forwarded from the write in
                                          flight, and both increments count
   both lanes to one partition            both words are written in one cycle, lane 0 first
   readout against accumulation           different halves, so never the same word. An open marker
                                          for a half waits until that half is read out.
   markers against echoes                 a close marker follows every echo of its group in every
                                          partition, and an open marker precedes every echo of its
                                          group
   echo of a closed group                 dropped and counted in ``LATE_DROPS``
   BIST start against traffic             refused unless the partition is idle, and nothing is lost
   BIST start against a running BIST      refused, and the run goes on with its result kept
   ring reset against a transfer          the transfer completes or is abandoned whole, so the core
                                          never loads a mixture
   core reset against a transfer          the core loads the holding register when it leaves reset
   write during a transfer                a further transfer follows
   result back-pressure                   results wait in the partitions, and accumulation continues
                                          until a readout cannot start
   ====================================== ==============================================================
