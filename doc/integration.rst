.. ===========================================================================
.. integration.rst : pins, clocks, programming, supply, keep-outs and views
.. ===========================================================================

=========================================
Talavera-RAR range-ambiguity resolver
=========================================

Integration notes
=================

1. Block
--------

The resolver is delivered as one hard block, ``rar_top``, of 2089.44 um by
2419.20 um in IHP SG13G2. It contains four placed copies of the partition
``rar_part`` and 16 SRAMs. Its signals are routed on Metal2 to TopMetal2,
and its supply grid ends in horizontal TopMetal2 straps over the whole die.
The echo lanes enter on the west edge, the results leave on the east edge,
the register ring is on the north edge and the scan ports are on the south
edge. The ports are defined in section 2 of the interface specification
(Top-level ports).

The pins, taps, tap currents, power and drops in this document were read from
the top's final database of run release-7 (``eco/6_final.odb``, release 1.0)
and from that run's sign-off. The clock arrivals, keep-outs and densities were
read from run release-4, which had the same outline, and were not measured
again. Each figure names its run. Pin and tap placement is scripted in
``flow/scripts/top_pins.tcl`` and ``flow/scripts/top_taps.tcl``, so the
positions carry over to later runs of the same outline. Release 1.1 changed
only metal and via layers (section 12.1), so the pins, taps and keep-outs
of release 1.0 hold for it unchanged.

2. Pins
-------

Every signal pin is a box on the die edge, 0.72 um deep. The pins of the west
and east edges are on Metal3 at a pitch of 2.52 um, and those of the north and
south edges on Metal4 at 2.88 um, all centred on the spine or on the middle of
the width. The table below gives the centre of each single pin and, for a
bus, the centres of bit 0 and of its highest bit.

.. table:: Signal pins of rar_top

   ====================== ==================== ===== ====== ==================== ==================== ========== ================
   Port                   Interface            Edge  Layer  x (um)               y (um)               Pitch (um) Box, x by y (um)
   ====================== ==================== ===== ====== ==================== ==================== ========== ================
   ``echo1_valid``        echo lane 1          west  Metal3 0.360                1122.660             \-         0.720 x 0.200
   ``echo1_ready``        echo lane 1          west  Metal3 0.360                1125.180             \-         0.720 x 0.200
   ``echo1_data[31:0]``   echo lane 1          west  Metal3 0.360                1127.700 to 1205.820 2.520      0.720 x 0.200
   ``rst_n``              core clock and reset west  Metal3 0.360                1208.340             \-         0.720 x 0.200
   ``clk``                core clock and reset west  Metal3 0.360                1210.860             \-         0.720 x 0.200
   ``echo0_valid``        echo lane 0          west  Metal3 0.360                1213.380             \-         0.720 x 0.200
   ``echo0_ready``        echo lane 0          west  Metal3 0.360                1215.900             \-         0.720 x 0.200
   ``echo0_data[31:0]``   echo lane 0          west  Metal3 0.360                1218.420 to 1296.540 2.520      0.720 x 0.200
   ``ring_clk``           register ring        north Metal4 1017.600             2418.840             \-         0.200 x 0.720
   ``ring_rst_n``         register ring        north Metal4 1020.480             2418.840             \-         0.200 x 0.720
   ``ring_in_valid``      register ring        north Metal4 1023.360             2418.840             \-         0.200 x 0.720
   ``ring_in_data[7:0]``  register ring        north Metal4 1026.240 to 1046.400 2418.840             2.880      0.200 x 0.720
   ``ring_out_valid``     register ring        north Metal4 1049.280             2418.840             \-         0.200 x 0.720
   ``ring_out_data[7:0]`` register ring        north Metal4 1052.160 to 1072.320 2418.840             2.880      0.200 x 0.720
   ``result_valid``       results              east  Metal3 2089.080             1127.700             \-         0.720 x 0.200
   ``result_ready``       results              east  Metal3 2089.080             1130.220             \-         0.720 x 0.200
   ``result_data[63:0]``  results              east  Metal3 2089.080             1132.740 to 1291.500 2.520      0.720 x 0.200
   ``scan_en``            scan                 south Metal4 971.520              0.360                \-         0.200 x 0.720
   ``scan_mode``          scan                 south Metal4 974.400              0.360                \-         0.200 x 0.720
   ``scan_in[24:0]``      scan                 south Metal4 977.280 to 1046.400  0.360                2.880      0.200 x 0.720
   ``scan_out[24:0]``     scan                 south Metal4 1049.280 to 1118.400 0.360                2.880      0.200 x 0.720
   ====================== ==================== ===== ====== ==================== ==================== ========== ================

The pin table and the tap table of section 8 are generated by
``scripts/pin_table.tcl`` from the top's final database (``PIN_DB``), with
the tap currents summed from the current files of sign-off's static IR
analysis (``PIN_IR``). Both tables are the output for run release-7. The pin
table is the same as that of run release-4.

3. Clocks and resets
--------------------

3.1 Clocks
~~~~~~~~~~

The two clocks of the block are asynchronous to each other, and no phase
relation between them is needed. They are listed below.

.. table:: Clocks at the pins

   ============ ============= ========== =======================================
   Pin          func, bist    shift      Domain
   ============ ============= ========== =======================================
   ``clk``      137 MHz       25 MHz     datapath, SRAMs and memory BIST
   ``ring_clk`` 25 MHz        25 MHz     register ring
   ============ ============= ========== =======================================

Every top port is registered next to its pin. The external delays are the
part of the period that the chip uses outside the block, counted from the mean
arrival of the clock at the block's port registers. The chip's clock tree is
therefore balanced to those registers, which lie one insertion delay behind
the clock pins. The external delays below apply in every mode.

.. table:: Port budgets

   ========================================= ============ ====================
   Ports                                     Clock        External delay
   ========================================= ============ ====================
   ``echo0_*``, ``echo1_*``                  ``clk``      3.3 ns in and out
   ``result_*``                              ``clk``      2.9 ns in and out
   ``ring_in_*``, ``ring_out_*``             ``ring_clk`` 20 ns in and out
   ``scan_in[*]``, ``scan_out[*]``           chain clock  half the period
   ========================================= ============ ====================

Scan chains 4, 9, 14, 19 and 24 shift on ``ring_clk`` and the others on
``clk``. ``scan_en`` and ``scan_mode`` must be held low in functional use.
Every port register lay within 0.030 ns of its clock's mean in run release-4.
The mean insertion delays to the port registers (227 of them on ``clk`` and
19 on ``ring_clk``) that sign-off measured in that run are listed below.

.. table:: Mean clock arrival at the port registers, run release-4

   ============ ================= ================= =================
   Clock        slow, 1.08 V      typical, 1.20 V   fast, 1.32 V
   ============ ================= ================= =================
   ``clk``      3.347 ns          2.103 ns          1.436 ns
   ``ring_clk`` 1.194 ns          0.750 ns          0.510 ns
   ============ ================= ================= =================

3.2 Resets
~~~~~~~~~~

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are asserted asynchronously and released through a synchronizer
inside the block, so no phase relation to the clocks is needed. The clock must
run while its reset is low. The lengths below are those of section 3 of the
interface specification (Clocks and resets), which also gives the effect of
each reset alone.

.. table:: Reset lengths

   =============== ============================== ===============================================
   Reset           Minimum low time               First access after release
   =============== ============================== ===============================================
   ``rst_n``       2 rising edges of ``clk``      ``echo*_ready`` rises after the clear sweep, at
                                                  the earliest 260 ``clk`` cycles after release
   ``ring_rst_n``  2 rising edges of ``ring_clk`` a ring byte is taken from the third rising edge
                                                  of ``ring_clk`` after release
   =============== ============================== ===============================================

The block is brought up as follows:

1. Apply the supply with both resets low, and start both clocks.
2. Hold each reset low for at least its minimum length with its clock
   running, then release it.
3. Send no ring byte before the third rising edge of ``ring_clk`` after
   ``ring_rst_n`` rises.
4. Program the settings (section 6.2) before the first frame.

After ``rst_n`` rises, each partition clears its banks and waits for its
settings, and ``echo0_ready`` and ``echo1_ready`` stay low until then. The
receiver may hold its valid signals high during that time.

4. Echo lanes
-------------

The receiver must follow the rules of section 4.3 of the interface
specification (Rules for the receiver). Note that they ask for more than a
plain stream of echoes, namely an end-of-group marker on each lane for every
group, even an empty one, and a leading end-of-frame marker after ``rst_n``.
A lane's ready can stay low for long stretches while a group waits to open,
during a clear sweep and during memory BIST.

5. Results
----------

Every pixel of every closed group gets exactly one result word on the result
port. Results of one partition come in group and slot order, and the order
between partitions is free. ``result_ready`` may be held low for any time.
Results then wait in the partitions, and counting continues until a readout
cannot start, after which the echo lanes stall. No result and no echo is lost
to back-pressure.

6. Register ring
----------------

6.1 Packets
~~~~~~~~~~~

A ring access is a packet of a header byte and a data byte on consecutive
cycles of ``ring_clk``, as section 7.1 of the interface specification (Packets)
defines. A read returns the register's value at ``ring_out`` in place of the
data byte. A byte taken at ``ring_in`` at a rising edge of ``ring_clk`` is
taken from ``ring_out`` by the next device at the 11th rising edge after it.
Some example packets are listed below.

.. table:: Example packets

   ======================================== ========== ======== ===============
   Access                                   Header     Data     Returned
   ======================================== ========== ======== ===============
   write ``FLOOR`` = 8 in ``u_part2``       0xB6       0x08     0x08
   write ``INTERVAL0_HI`` in ``u_part0``    0x91       0x0E     0x0E
   read ``STATUS`` of ``u_part3``           0x4B       any      ``STATUS``
   read ``LATE_DROPS`` of the top           0x00       any      ``LATE_DROPS``
   ======================================== ========== ======== ===============

6.2 Programming sequence
~~~~~~~~~~~~~~~~~~~~~~~~

The settings are the registers 0x0 to 0x9 of each partition, listed in section
7.2 of the interface specification (Partition registers). They are programmed
while no frame is running, as follows:

1. Write each settings register that differs from its default in each
   partition. Every write starts a transfer to the core, which always carries
   all settings registers of that partition.
2. Read ``STATUS`` of each partition until ``pending`` (bit 5) is low.
3. Start the frame on the echo lanes.

Note that after ``ring_rst_n`` alone the settings registers hold their defaults
while the core keeps the settings that it last received. The next write or BIST
start then sends every register of that partition, defaults included, to the
core. Software must therefore program every setting again after a ring reset.
After ``rst_n`` alone the block sends the settings again by itself, and no ring
access is needed. Section 7.4 of the interface specification (Settings
transfer) defines the transfer.

6.3 Drop and slip flags
~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1, a host can see whether any echo was dropped or any frame
slipped since ``rst_n`` by reading one register per node, without reading
and comparing the counters. The flags are listed below. Each is high while
its counter is not zero, is taken from the same synchronized count that a
read of the counter returns, and is cleared by ``rst_n`` with the counter.

.. table:: Drop and slip flags (release 1.1)

   ============== ======== ===== ================= =====================================
   Node           Register Bit   Flag              High while
   ============== ======== ===== ================= =====================================
   each partition 0xB      6     ``dropped``       ``RANGE_DROPS`` (0xC) is not zero
   top (hop 0)    0x2      3     ``late_dropped``  ``LATE_DROPS`` (0x0) is not zero
   top (hop 0)    0x2      4     ``slipped``       ``FRAME_SLIPS`` (0x1) is not zero
   ============== ======== ===== ================= =====================================

In release 1.0 these bits read as zero. Software that masks the other bits of
``STATUS`` and ``TRACKER`` sees no other difference.

7. Memory BIST
--------------

Memory BIST tests all 16 SRAMs at the full clock rate, as section 8 of the
interface specification (Memory and BIST) defines. It is run between frames,
as follows:

1. Finish the frame, take every result word and send no echo until the run
   has ended.
2. Read ``STATUS`` of each partition until ``idle`` (bit 0) is high.
3. Write 0x01 to ``CONTROL`` (register 0xA) of each partition. The start
   command also carries the partition's settings to the core.
4. Read ``STATUS`` until ``pending`` is low, wait three more ``ring_clk``
   cycles, and then read it until ``bist_busy`` (bit 1) is low and either
   ``bist_done`` (bit 2) or ``bist_refused`` (bit 4) is high.
5. The SRAMs pass when ``bist_done`` is high and ``bist_fail`` (bit 3) is low.

The extra wait in step 4 is needed because bits 0 to 4 of ``STATUS`` lag the
core by up to three ``ring_clk`` cycles. A start refused because of traffic
changes nothing in the partition but its BIST flags and the settings that it
carries, as in step 3, and it can be repeated once the partition is idle. A
start refused while a BIST runs also loads its settings and sets
``bist_refused``, and the run goes on. That run's ``bist_done`` and
``bist_fail`` then report the whole run in step 5. After a run the banks are
cleared and the echo lanes resume without any other action.

8. Power
--------

``VDD`` and ``VSS`` enter at five TopMetal2 tap pairs, fixed by the chip
floorplan. Three pairs sit on the north edge at 25%, 50% and 75% of the width,
and two on the south edge at 33% and 67%. Each tap is a pin on the outermost
TopMetal2 strap of its net, and the block has no other supply pins. The taps
are listed below with the current that each delivered in the static analysis
of run release-7.

.. table:: Supply taps of rar_top

   ======= ===== ========= ======== ======== ================ ============
   Net     Edge  Layer     x (um)   y (um)   Box, x by y (um) Current (mA)
   ======= ===== ========= ======== ======== ================ ============
   ``VDD`` north TopMetal2 522.360  2351.800 20.000 x 16.000  52.4
   ``VDD`` north TopMetal2 1044.720 2351.800 20.000 x 16.000  47.3
   ``VDD`` north TopMetal2 1567.080 2351.800 20.000 x 16.000  53.2
   ``VDD`` south TopMetal2 696.480  71.800   20.000 x 16.000  67.0
   ``VDD`` south TopMetal2 1392.960 71.800   20.000 x 16.000  65.8
   ``VSS`` north TopMetal2 522.360  2321.800 20.000 x 16.000  62.0
   ``VSS`` north TopMetal2 1044.720 2321.800 20.000 x 16.000  55.7
   ``VSS`` north TopMetal2 1567.080 2321.800 20.000 x 16.000  59.6
   ``VSS`` south TopMetal2 696.480  41.800   20.000 x 16.000  53.0
   ``VSS`` south TopMetal2 1392.960 41.800   20.000 x 16.000  55.5
   ======= ===== ========= ======== ======== ================ ============

Sign-off's power analysis of run release-7 gave 342.8 mW over the peak
workload's window, in which both lanes are valid every cycle while every
partition reads out and clears a closed half. That is 285.7 mA per rail at
1.2 V. The tap currents were summed from the current files of sign-off's
static IR analysis (``VDD.current.csv`` and ``VSS.current.csv``), as the
current in every grid resistor that leaves a tap's box, and each rail's sum
is the same 285.7 mA. The currents are static averages over the window, with
the taps as ideal sources, and no peak or transient current was analysed.

The SRAMs account for 157.9 mW of the power (39.5 mW in each partition, from
the partition's sign-off of the same run). That share, and so the power and
every tap current, rests on the power tables of the PDK's SRAM Liberty, which
is a model only. These figures are therefore estimates to that extent.

Up to release 1.1 that share was counted twice. The test port's strobes were
tied to the functional ones, and the Liberty charges an access on each clock
pin whose strobes are active, so every functional access was charged on
``A_CLK`` and again on ``A_BIST_CLK``. From release 1.2 the test port's
strobes are active only in bist mode. The analysis then charges 19.9 mW to a
partition's four SRAMs (trial run release-11), where it charged 39.5 mW.
The SRAMs perform the same accesses as before, so this is a correction of
the figures above and of the tap currents and drops that follow from them,
not a saving. Counted from the accesses of the workload's window at the
Liberty's energy per read and per write, the four SRAMs of a partition draw
28.1 mW (datasheet, section 18.3). The tap currents and drops of release
1.2 follow from its release run.

The block's limit for static drop is 1.6% per rail at the workload's power,
with the taps taken as ideal sources, so any drop in the chip grid up to the
taps adds to it. Section 12.2 of the datasheet (IR budget) derives the limit
and its share between the levels. The drops measured in run release-7 are
below.

.. table:: Static drop at the workload's power, run release-7

   ====================== ============ ============ ==================
   Level                  VDD          VSS          Share of the limit
   ====================== ============ ============ ==================
   ``rar_top``            0.76%        0.73%        1.0%
   ``rar_part``           0.17%        0.17%        0.6%
   ====================== ============ ============ ==================

At 1.25 times the workload's power, with each partition's own drop added,
the worst drops of run release-7 stay under the 2% limit per rail. They are
given below and drawn from the taps in the maps that follow (``make
ir-map``, with the taps in black and the worst node ringed).

.. table:: Worst static drop at 1.25 times the workload's power, run release-7

   ====== ============================== ========= ========= =========
   Rail   Worst node of rar_top (um)     rar_top   rar_part  Together
   ====== ============================== ========= ========= =========
   VDD    clock leaf (124.56, 1244.13)   11.44 mV  2.59 mV   1.17%
   VSS    filler (2045.52, 1277.64)      11.02 mV  2.62 mV   1.14%
   ====== ============================== ========= ========= =========

.. image:: ../runs/rar_top_ir_VDD.png
   :alt: VDD drop of rar_top, run release-7

.. image:: ../runs/rar_top_ir_VSS.png
   :alt: VSS drop of rar_top, run release-7

9. Keep-outs and blockages
--------------------------

The block's abstract is written with every metal layer that the block uses
obstructed over the whole outline (``write_abstract_lef
-bloat_occupied_layers`` in ``flow/scripts/handoff_layout.tcl``). Written from
the database of run release-4, it obstructs Metal1 to TopMetal2 from (0, 0)
to (2089.44, 2419.20) um. The chip must therefore route nothing over the
block on any metal layer, and it reaches the block only at its pins and taps.

The block's TopMetal2 carries its own horizontal supply straps, 16 um wide at
a pair pitch of 60 um, 39 of each net (``flow/scripts/top_pdn.tcl``). In run
release-4 the ``VDD`` straps span x = 68.54 to 2032.22 um and the ``VSS``
straps x = 30.74 to 1994.42 um. The outermost straps are ``VSS`` at y = 33.8
to 49.8 um on the south side and ``VDD`` at y = 2343.8 to 2359.8 um on the
north side, so every strap lies at least 30.7 um inside the outline. The
block keeps its own TopMetal2 signal wires 5 um from these straps with a 3 um
obstruction along each long edge, 156 in all, because the PDK's recommended
rule TM2.bR asks for 5 um beside lines over 5 um wide and the router's
technology file gives only 2 um (``flow/scripts/top_taps.tcl``).

Note that every tap lies inside the obstructed outline, at least 33.8 um
from its edge, and that the inner tap of each pair lies behind the other
net's outermost strap. The ``VSS`` taps of the north edge lie behind the
``VDD`` strap, and the ``VDD`` taps of the south edge behind the ``VSS``
strap, so no TopMetal2 wire from outside the outline can reach them. The
chip floorplan must provide the connection to every tap.

The block asks for no halo around its outline. Its core starts 20.16 um inside
the west and east edges and 22.68 um inside the north and south edges
(``flow/scripts/top_outline.tcl``), and no standard cell is placed in that
band.

10. Timing models
-----------------

10.1 Corners
~~~~~~~~~~~~

The hand-off gives one Liberty timing model of the block for each corner,
written from the routed top with the corner's own extraction
(``flow/scripts/handoff_corner.tcl``). The chip uses each model at its own
corner only. Sign-off of the block checked setup and hold at all three
corners. The libraries under each model are listed below.

.. table:: Timing models and the libraries they rest on

   ===================== ============== ===================== ===================== ===============
   Model                 Corner         Standard-cell view    SRAM view             Capacitance
   ===================== ============== ===================== ===================== ===============
   ``rar_top_slow.lib``  1.08 V, 125 C  ``slow_1p08V_125C``   ``slow_1p08V_125C``   1.12 x nominal
   ``rar_top_typ.lib``   1.20 V, 25 C   ``typ_1p20V_25C``     ``typ_1p20V_25C``     1.00 x nominal
   ``rar_top_fast.lib``  1.32 V, -40 C  ``fast_1p32V_m40C``   ``fast_1p32V_m55C``   0.88 x nominal
   ===================== ============== ===================== ===================== ===============

The PDK gives the SRAM's fast view at -55 C only, so the fast model joins
standard cells at -40 C with SRAMs at -55 C. The flow reads run-time copies
of the SRAM Liberty in which the ``max_capacitance`` of ``A_DOUT``, written as
6.4e-14 pF in the PDK, is corrected to 0.064 pF.

10.2 Derate and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each model is written under the constraints of
``constraints/rar_top/views.sdc``, which are the functional clocks and port
budgets of section 3.1 with the on-chip variation of sign-off, a derate of
0.95 early and 1.05 late on cell and net delays. The clock uncertainty is
0.219 ns for setup on ``clk``, 1.2 ns for setup on ``ring_clk`` and 0.05 ns
for hold on both. ``scan_en`` and ``scan_mode`` are left free, so every model
holds the shift arcs together with the functional ones, and the chip's mode
constraints select them.

The models are written without a driving cell on any input, the clock ports
included, because the model would count the driver's delay into every arc.
The chip's own drivers and slews are therefore applied by the chip's
analysis. Sign-off of the block itself assumed an ``sg13g2_buf_4`` driver and
a 10 fF load at every port (``signoff/rar_top.toml``).

10.3 Estimates
~~~~~~~~~~~~~~

Every SRAM lies inside a partition behind registers, so no arc of the block's
models passes through an SRAM. The block's own closure at 137 MHz does rest on
the PDK's SRAM Liberty, which the PDK gives as a model without further
characterization. The SRAM read and hold margins of section 14 of the
datasheet (SRAM timing budget) and every slack of the partition are therefore
estimates.

In run release-7 (release 1.0) the block met setup with 0.058 ns at the slow
corner and hold with 0.079 ns at the fast corner, and both levels gave
``SIGNOFF PASS``. The models written by ``make handoff`` from that run are the
signed-off views.

11. Antenna and density
-----------------------

11.1 Antenna
~~~~~~~~~~~~

The hand-off abstracts carry ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on
each signal pin, so the chip's antenna check can judge the wire that it
brings to a pin. The areas are the sums over the cells that the pin's net
reaches inside the block, taken from the cell abstracts that the flow reads.
The partition's pins get theirs in ``flow/scripts/part_antennas.tcl``, the
gate area for inputs and the diffusion area of drivers and diodes. The top's
pins get theirs in ``flow/scripts/handoff_layout.tcl``, which also reads the
partition's annotated abstract. No metal area inside the block is given.

The abstracts of run release-4 carried no antenna areas, because these
scripts came later. In run release-7 the partition's abstract carried them,
and the top's antenna check passed with the nets into the partitions'
inputs included.

11.2 Density
~~~~~~~~~~~~

The PDK's density rules are judged on the top's filled GDS. The top's metal
fill covers TopMetal2 over the partitions, which belongs to the top's grid,
and the partition's own fill leaves TopMetal2 out. The partition's layout
alone therefore fails the TopMetal2 minimum density (TM2.c), and only the
top's GDS is the block's layout. The densities of the top's filled GDS in
run release-4 are below, and every density rule passed. They were not
measured again, and the top's DRC of run release-7 passed.

.. table:: Density of the filled top, run release-4

   =========== ========= ===================
   Layer       Density   Rule
   =========== ========= ===================
   Activ       42.07%    35% to 55%
   GatPoly     17.22%    at least 15%
   Metal1      40.64%    35% to 60%
   Metal2      38.07%    35% to 60%
   Metal3      43.00%    35% to 60%
   Metal4      43.88%    35% to 60%
   Metal5      44.81%    35% to 60%
   TopMetal1   48.82%    25% to 70%
   TopMetal2   51.64%    25% to 70%
   =========== ========= ===================

11.3 Known DRC markers
~~~~~~~~~~~~~~~~~~~~~~

A chip-level DRC will report ``metal1_pin_Offgrid`` inside every SRAM, 1,024
markers in each and 16,384 in the block. They come from the PDK's own SRAM
cell, whose bit-line driver ``RM_IHPSG13_1P_BLDRV`` holds a Metal1 pin box
(``VDD!``) at x = 0.001 to 0.601 um, 1 nm off the 5 nm grid, placed 256 times
in each SRAM. Every SRAM and partition is placed on the grid, and the run
record top-offgrid-1 traces the markers to that cell. The PDK's extra rules
were not run on the top in release-4.

12. Hand-off views
------------------

``make handoff`` builds the views from the final routed databases and lists
every file with its source database and commit in
``build/handoff/MANIFEST.csv``. The views of the partition go into
``build/handoff/rar_part/``. The same views of the top go into
``build/handoff/rar_top/`` and are listed below.

.. table:: Hand-off views of rar_top

   ============================ ================ =============================================
   File                         View             Content
   ============================ ================ =============================================
   ``rar_top.gds``              layout           filled GDS with all four partitions
   ``rar_top.lef``              abstract         outline, pins with antenna areas, obstructions
   ``rar_top_slow.lib``         timing model     slow corner, 1.08 V, 125 C
   ``rar_top_typ.lib``          timing model     typical corner, 1.20 V, 25 C
   ``rar_top_fast.lib``         timing model     fast corner, 1.32 V, -40 C
   ``rar_top.v``                netlist          without physical-only cells
   ``rar_top_supplies.v``       netlist          with supply pins and every cell
   ``rar_top_slow.spef``        parasitics       1.12 times nominal capacitance
   ``rar_top_typ.spef``         parasitics       nominal capacitance
   ``rar_top_fast.spef``        parasitics       0.88 times nominal capacitance
   ``rar_top_func.sdc``         constraints      func mode
   ``rar_top_shift.sdc``        constraints      shift mode
   ``rar_top_bist.sdc``         constraints      bist mode
   ============================ ================ =============================================

The mode constraints name the register of each clock's mean arrival as the
reference of the port delays, so they hold only for this layout. ``make
ir-map`` draws the static drop of each rail from the last sign-off run, at
1.25 times the workload's power.

12.1 Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes only the metal and via layers of both levels, so the
outline, pins, abstract, supply taps and keep-outs of release 1.0 still
hold. The register change is described in section 6.3. The views of the
partition compare with release 1.0's as listed below.

.. table:: Partition views, release 1.1 against release 1.0

   ============================ ==================================================================
   View                         Change
   ============================ ==================================================================
   ``rar_part.lef``             unchanged
   ``rar_part.sdc``             unchanged
   ``rar_part.v``               10 spare cells joined to the read logic of ``STATUS``
   ``rar_part_*.lib``           re-extracted; functional arcs within 1.7 ps (``ring_out_data``),
                                the held test inputs ``scan_mode`` and ``scan_en`` within 16 ps
   ``rar_part_*.spef``          re-extracted, with the new nets
   ``rar_part.gds``             Metal1 to Metal5, their vias and their fill
   ============================ ==================================================================

The top's netlist, parasitics, timing models and GDS change in the same way,
with 19 spare cells joined to the read logic of ``TRACKER``.
