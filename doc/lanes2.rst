Two-lane derivative
===================

The two-lane derivative (``bsu2``, release 1.4) is release 1.1's function with ``LANES`` = 2 at
133 MHz, for terminals that accept a frame in 7.7 us in exchange for a smaller die. It keeps release
1.1's port list, register map, output word layout, resets, clocks, modes and port budgets, so the chip
wires it as it wires release 1.1. Its memories are four 512-word macros in place of eight 256-word
ones, and it has an outline of its own. Its sources are release 1.1's with ``eco/lanes2.patch``, and
its bench is the 150 MHz grade's (release 1.1's with the frame-follow correction) with
``eco/tb_lanes2.patch``. Both patches are applied by make to a copy in ``build/bsu2/src``. Its sign-off
level is ``bsu2`` (``signoff/bsu2.toml``).

Lanes and memories
------------------

Each lane owns one position macro and one trim macro. The half of a lane's elements is bit 8 of the
macro address, and the element within the half is bits 7:0.

.. list-table::
   :header-rows: 1

   * - Macro
     - Wrapper
     - Size (um)
     - Area (um2)
     - Contents
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``bsu_sram_512x32``
     - 416.64 x 191.34
     - 79,720
     - position and flags of the lane's 512 elements
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``bsu_sram_512x64``
     - 784.48 x 191.34
     - 150,103
     - transmit and receive trims of the lane's 512 elements

Lane 0 serves elements 0 to 511 and fills slots 0 and 1 of each output word, lane 1 serves elements
512 to 1,023 and fills slots 2 and 3. The output word stays as in release 1.1: word 2e + b carries beam
b of elements e, 256 + e, 512 + e and 768 + e in slots 0 to 3. A lane reads one half of its elements
on each read, the halves alternating, and each read gives both beams. A lane therefore reads once every
other cycle, and the free cycle goes to the table port as before. The packer completes a word from two
lane pushes, so the 512 words of a frame leave on every other cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Derivative
   * - Frame with ``wt_ready`` high
     - 512 cycles (3.84 us)
     - 1,024 cycles (7.68 us)
   * - Frame figure, ``wt_first`` to ``wt_last`` transfer inclusive
     - 512
     - 1,023
   * - Frame start to the first word, from idle
     - 14 cycles
     - 16 cycles
   * - Frame start to the first word, frame that follows another at once
     - 14 cycles
     - 15 cycles
   * - Regeneration ceiling
     - 2,666 cycles
     - 2,666 cycles
   * - Memory test
     - eight macros of 256 words
     - four macros of 512 words, 5,144 cycles (38.6 us)

A frame that follows another at once starts in the cycle after the frame before has issued its last
word. The last read of a frame already fetches the first half of element 0, so such a frame sends its
first word one cycle sooner after its start than from idle, and its first word leaves 1,024 cycles
after that of the frame before. The regeneration timer requests a frame ``REGEN`` cycles after each
start. With ``REGEN`` at 1,024 or below, timer frames follow each other at once, 1,024 cycles apart,
and from 1,026 on they start from idle, ``REGEN`` cycles apart. With ``REGEN`` = 1,025, timer frames
start from idle and at once in turn, so their first words lie 1,024 and 1,026 cycles apart in turn.
An abort by a measurement solution costs one empty slot, because every word boundary follows a read.

Table port
----------

The host's view of the tables is unchanged. A table address 0x4000 + g x 0x400 + i x 4 (position) or
0x8000 + g x 0x800 + i x 8 (trim) names element 256g + i as in release 1.1. Group g belongs to lane g / 2,
and its half is g mod 2, which becomes bit 8 of the macro address. A table access takes the free read
cycle of its lane.

Memory test
-----------

March C- runs on the four macros in parallel over addresses 0 to 511, with every macro idle for one
cycle on each side of each change of its ``A_BIST_EN``. The wrappers assert that idle cycle. The
output ``mbist_fail`` keeps eight bits, and ``STATUS`` bits 15:8 follow it.

.. list-table::
   :header-rows: 1

   * - ``mbist_fail`` bit
     - Macro
   * - 0, 1
     - position memory of lane 0, lane 1
   * - 2, 3
     - none, reads 0
   * - 4, 5
     - trim memory of lane 0, lane 1
   * - 6, 7
     - none, reads 0

Monopulse sample spacing
------------------------

Latency is counted as in release 1.0, from the monopulse sample to the first word of the frame that
the measurement solution starts, and must be at most 320 cycles. A measurement solution does not abort
a frame that a measurement solution started, so the bound holds only while the corrected frame of one
sample has ended before the next solution commits. With the frame of 1,024 cycles and the 255 cycles
of the measurement program, samples must be at least 1,280 cycles (9.6 us) apart, against 768 cycles
for release 1.1.

Closer samples follow the rule of the attitude engine specification, section Sample spacing, as at
four lanes, and the bound does not cover a solution that waits. At two lanes, samples less than about
one frame (1,024 cycles) apart wait, and in a run of them each latency exceeds the one before by the
amount that the spacing falls short of 1,024 cycles; samples from about 1,024 to 1,280 cycles apart do
not wait. The chip must keep the samples 1,280 cycles apart. The bench derives the
spacing of its counted samples and the trial lengths of its latency and band-change runs from the frame
length, keeps one run at exactly 1,280 cycles and checks the outcome of a run below it (Verification
plan, section Two-lane derivative).

Timing
------

The 512-word macros read about 1.25 ns slower than the 256-word ones (6.38 to 6.56 ns at the slow
corner, 6.89 ns with the 5% late derate). The read data goes straight into a register at the macro's
pin edge, as in release 1.0, and no multicycle path is used, because a table read in the free cycle
changes the macro output. With balanced clocks the read path would keep about 0.3 ns after the 0.2 ns
uncertainty and the register's setup time. The clock tree stage therefore gives each macro a clock
buffer of its own on an early tap of the ``clk`` tree, which brings its clock pins ahead of the
registers that take or drive its data. Placement times the read paths with the macro clocks set 0.5 ns
early. The same advance clears the macros' input hold at the fast corner and takes it from the register
to macro input paths, whose address had over 5.5 ns to spare. The derivative cannot be a 150 MHz grade
with these macros, because the derated read alone exceeds 6.667 ns.

The constraints are ``constraints/bsu2_func.sdc``, ``constraints/bsu2_shift.sdc`` and
``constraints/bsu2_common.sdc``: release 1.0's clocks, port budgets, crossing bound and exceptions,
which hold for the derivative unchanged. They hold no exception inside one clock.

Floorplan
---------

The outline is 1.5:1 with the process-monitor keep-out in the north-east corner (one fifth of the core
width by one quarter of its height), and the pins lie on release 1.0's sides in release 1.0's order
along each side. The pin placer puts the pins on the smaller outline, and its slots on each side are
then given to the pins in the order of release 1.0's floorplan.

.. list-table::
   :header-rows: 1

   * - Region, south to north
     - Content
   * - row L0 at the south core edge, mirrored so its pins face north
     - lane 0 macros, position west and trim east
   * - band 01, the full core width
     - lane logic, attitude engine's register file and the engine's overflow beside the west channel
   * - row L1, pins facing south, top edge three rows below the keep-out
     - lane 1 macros
   * - north band, west of the keep-out
     - attitude engine, control port, FIFOs and registers under the AHB pins
   * - east strip beside the rows
     - packer and output stage at the east pins below the keep-out, memory test, table bus

The rows keep release 1.0's spacing: they start 110 um east of the west core edge, with a gap of
100 um between the position and trim macros, so a row is 1,411 um long and row L1 reaches under the
keep-out. Nets between the north band and band 01 cross row L1 in the west channel, in the gap, on
Metal5 over the macros or in the east strip. Row L1 stands three rows (11.34 um) below the keep-out, so
that its halo forms a routing channel on Metal2 to Metal5 along the keep-out's south edge. With the row
flush with the keep-out, the nets from the east strip to the north band ran on Metal5 alone between the
keep-out and the macro's top supply stripe, and the router left shorts there (run d1). The row
directly below the keep-out east of row L1 is removed, because its top rail lies in the keep-out's
routing blockage, where no via stack reaches it.
Spare clusters stand on a grid of 120 by 113.4 um, so that every register has one within 150 um. The
supply grid, clock structure and IR-drop method are release 1.0's.

The outline was set from the first synthesis, 30,053 cells (6,650 registers) against the planned
30,468, and its area after scan and the synthesis buffers, 655,254 um2 of standard cells on the stitched
design. The starting utilization measured by ``make bsu2-utilization`` (``flow/measure_utilization.tcl``)
is 53.31% against 53% within 0.50%.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 1,648.32 x 1,103.76 um, 1,819,349 um2
   * - Core
     - 1,632.96 x 1,088.64 um (3,402 sites by 288 rows), 1,777,706 um2
   * - Keep-out
     - 326.88 x 272.16 um from the north-east core corner, on every layer
   * - Rows L0 and L1
     - bottom edges at 7.56 and 621.36 um, 110 um from the west core edge
   * - Macros
     - 459,646 um2
   * - Standard cells at the start (stitched)
     - 655,254 um2, 53.31% of the core less macros and keep-out

The first global route of this outline (run d2) ended with 6 gcell edges 6 tracks over their adjusted
capacity, and with 18 edges 20 tracks over after repair, every one with free tracks. Row L1 is crossed
by 327 nets in the west channel, 784 in the gap, 399 on Metal5 over the macros and 825 in the east
strip (``make bsu2-crossings``). After repair every region of the floorplan check is at most 61.4%
dense (band 01), against 65%.

Clock and reset trees
---------------------

The ``clk`` tree is built as release 1.0's, with leaf clusters of eight sinks at most. Each lane's
pipeline gate clocks about 600 registers spread over a 600 by 850 um field, and the tree builder
reached them four buffer levels below the gate, 0.3 to 0.4 ns after the free branches (run d3). The
placement stage therefore splits each of the two gates by the placement of its sinks, halving the
longer side of their field down to groups of at most 80 registers, and places a copy of the gate, on
the same clock, enable and test enable, at the centre of each group. Each lane has eight such gates.
The other gates, the engine's of 426 registers included, stay whole, because they reached their
registers with the rest of the tree, and the engine's gate, split as well, left 0.18 ns of skew
between the MAC's registers.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner (run d12)
     - Clock tree stage
     - Final layout
     - Run d3, final
   * - ``clk`` insertion, mean over the registers
     - 1.601 ns
     - 1.697 ns
     - 1.798 ns
   * - ``clk`` skew among the registers
     - 0.150 ns
     - 0.310 ns
     - 0.461 ns
   * - lane pipeline registers, earliest to latest
     - 1.552 to 1.636 ns
     - 1.642 to 1.901 ns
     - 1.704 to 2.145 ns
   * - cells from the port to a register
     - 8
     - 7 to 8
     - 8 to 9

The figures come from ``make bsu2-branches``, which reports every gate of 40 registers or more with
its copies, and ``make bsu2-skew``, which holds the skew to the 0.35 ns of the margin table. Each
macro has a clock buffer of its own on a tap of the ungated tree. The clock tree stage picks the tap
and the buffer's place whose arrival at the macro's clock pins comes nearest to 0.5 ns ahead of its
registers at the fast corner, from taps that arrive at most 0.15 ns later than that asks. The earliest
taps lie on the root net at the die's centre, and the buffer's wire to a macro adds to them, so the
lane 0 macros, farthest from the root, get the least. On the final layout the macros lead their
registers by 0.28 to 0.37 ns at the fast corner and by 0.67 to 0.88 ns at the slow corner, against
0.5 ns at both corners in placement's estimate. With the lane registers no longer late, the read paths of the trim macros bind
setup (``make bsu2-read-paths``).

The core reset gets a tree of four levels from its synchronizer, as in release 1.0. The registered copy
that clears the port registers of the engine and the packer (101 loads at both ends of the die) gets a
tree of three levels. Its edge register and test-mode select stand at the tree's top buffer, and the
net between them is held with the rest of the tree, so that repair does not buffer it again. Every
port register lies three cells below the select, where run d3 had nine. The worst recovery slack of
the port reset is 5.449 ns at the slow corner and its worst removal slack 0.407 ns at the fast corner
(``make bsu2-figures``, run d12).

RTL freeze
----------

The derivative's RTL is frozen at ``eco/lanes2.patch`` as of its first full layout pass (run d2). The
outline above is frozen with it, at a starting utilization of 53.31%, and its die area of
1,819,349 um2 is a goal of the sign-off configuration. Later changes to the derivative are made on this
RTL and outline.
