150 MHz speed grade
===================

Release 1.2 is a speed grade of release 1.1 whose core clock ``clk`` runs at 150 MHz (6.667 ns), for
terminals whose array-control block takes the weight stream at that rate. Its function, registers
and programs are those of release 1.1, and its bench is release 1.1's with a correction of one trial
for the clock ratio (section Stage margins). It is a new layout from release 1.1's RTL on release
1.1's outline and pins, so that the chip takes it in place of release 1.1 without a floorplan change.
It is a new set of base layers and therefore carries spare cells, so that later fixes can be made in
the metal layers alone. Its sign-off level is ``bsu150``.

Clocks and budgets
------------------

In the constraints only the core period changes. The port budgets keep their release 1.0 values in
nanoseconds, because the neighbours' clock-to-output and setup times do not shrink with this block's
clock. The time left inside the block on a core port path is the period less the budget and the
0.2 ns setup uncertainty, as the specification counts it, and the register's setup time and the clock
tree's latency come out of that too.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - ``clk`` period
     - 7.5 ns
     - 6.667 ns
   * - ``hclk`` period, scan shift period (both clocks)
     - 20 ns, 40 ns
     - 20 ns, 40 ns
   * - Setup and hold uncertainty, on-chip variation
     - 0.2 ns, 50 ps, 5%
     - 0.2 ns, 50 ps, 5%
   * - ``imu_*`` and ``mp_*`` input delay (time left in the block)
     - 4.1 ns (3.2 ns)
     - 4.1 ns (2.367 ns)
   * - ``wt_ready`` input delay, ``wt_*`` output delay (time left)
     - 2.7 ns (4.6 ns)
     - 2.7 ns (3.767 ns)
   * - Test and memory-test ports on ``clk``, ``imu_ready`` (time left)
     - 2.7 ns (4.6 ns)
     - 2.7 ns (3.767 ns)
   * - AHB-Lite input and output delay on ``hclk``
     - 8 ns and 9 ns
     - 8 ns and 9 ns
   * - Bound on ``clk``/``hclk`` crossings and on ``rst_n`` (one core period)
     - 7.5 ns
     - 6.667 ns
   * - ``clk`` skew among registers, slow corner, extracted
     - 0.35 ns
     - 0.33 ns

The constraints are ``constraints/bsu150_func.sdc``, ``constraints/bsu150_shift.sdc`` and
``constraints/bsu150_common.sdc``. They differ from release 1.1's in the ``clk`` period, in the two
bounds of one core period and in the file that the mode files source. The crossing bound keeps the skew between the bits of a Gray pointer under
one sample of the faster clock, which is ``clk`` in both grades. The ``rst_n`` bound keeps the release
of the core reset synchronizer within one cycle of the pin, as before. The input delay of ``rst_n`` is referred to the mean
register clock, so the tree's latency (about 2 ns) comes out of the bound too, and about 1.7 ns remain
from the pin to the synchronizer on release 1.1's layout. Recovery and removal of the synchronized
core reset are timed at every ``clk`` register it clears, now against 6.667 ns, and the fabric
reset's checks at ``hclk`` do not change.

``imu_valid`` ends at the clock gate of the increment register rather than at a register. The gate's
clock pin is about 0.84 ns ahead of the mean register clock, so that path has about 1.3 ns inside the
block, not 2.367 ns. It takes about 0.5 ns.

The clock gates of the engine's register file and the lanes take their enables from ``clk`` registers.
The enable's setup check at the gate is a clock gating check against the next rising edge. It gets the
period less the gate's setup time (0.3 to 0.4 ns) and less the gate's clock advance, which is the
delay of the gate and its subtree, 0.7 to 0.85 ns, and so more than twice the skew bound. The layout
tool's setup repair does not take these checks as path ends, so the grade's flow first sizes up the
cells on the worst path into each gate that misses the stage margin, and keeps a size only where the
gate's slack improves and the worst slack does not fall. A general repair by sizing alone follows,
ahead of the repair that buffers, so that weak drivers such as those on the register file's read
paths are strengthened before their loads are split.

The skew bound is the smaller of two figures. The specification takes 0.35 ns from the gap between the
placement and clock tree margins (0.85 and 0.50 ns), which the grade keeps, and that was under 5% of
7.5 ns. Held to 5% of 6.667 ns it is 0.33 ns, which the grade takes. Every register-to-register path
loses at most that much.

Stage margins
-------------

The grade keeps the release margins at placement (0.85 ns) and after the clock tree (0.50 ns). At
placement the clocks are ideal, but the clock tree stage brings each macro's clock pins about 0.40 ns
ahead of its registers. Without that advance the read paths from the macros (5.42 ns clock to
output, then a buffer and the register's setup) would keep 0.57 ns, below the margin, and repair
would spend area on paths that the tree gives back. The grade's placement therefore sets a clock
latency of -0.40 ns on the macros' clock pins.

At global route the release margin of 0.80 ns was the largest slack that the estimate took from one
of the twenty worst paths against extraction. That figure comes from a selection, since the paths
that the estimate calls worst are those whose loads it overstates, and the same paths forced on the
final layout miss that another path to the same end becomes the worst. End by end, the estimate is
optimistic instead, because sign-off takes the slow corner's capacitance 12% above the kit's nominal
rules while the estimate from the rules is nominal at both corners. Setup-critical ends of release
1.0 read 0.21 to 0.28 ns better at global route than once extracted. Scaling the estimate's
capacitance by 1.12 removes that bias end by end, but the worst ends, whose loads the estimate
overstates, then read 0.4 ns below extraction, and the global-route WNS no longer correlates (run
record Release 1.2). The grade therefore keeps the nominal estimate and takes its margin end by end
instead of from the forced paths. A margin of 0.685 ns caught every end of release 1.0 that missed
1.0 ns of slack once extracted, so the grade repairs global routes to 0.70 ns.

Scan shift runs at 40 ns in both grades. The chains are stitched again by location on the new
placement, so their lengths and the shift paths are new, and shift hold and the shift simulation are
checked again on the grade. Shift mode holds ``rst_n`` and ``hresetn`` released by case analysis.

The frame and tracking latency keep their limits in core cycles (512 cycles for a frame, 320 cycles from
a monopulse sample to the first corrected weight), which at 150 MHz are 3.41 us and 2.13 us. Both are
measured by the grade's bench with ``clk`` at 6.667 ns and ``hclk`` at 20 ns. The grade's bench is
release 1.1's (``tb/`` with ``eco/tb.patch``) with the frame-follow correction ``eco/tb_follow.patch``
applied after it. Both patches are locked, and the correction changes only the frame-follow trials
of the ``band_change`` run.

Release 1.1's bench is tied to its clock ratio. Its frame-follow trial issues a frame request a fixed
524 cycles ahead of a measurement solution, a lead that allows for the write's delay into the core
domain at 7.5 ns. At 6.667 ns the write can land up to three cycles later, the first frame's last
word then leaves one cycle before the solution arrives, and the pending request and the solution
start a single frame, as the interface specification requires for events that meet while no frame
is in flight. The trial expected a second frame to start and be aborted, and reports an error. This
happens on seeds 1, 2, 5, 8 and 10 of the first ten at 6.667 ns, and six of ten seeds at 7.5 ns are
one cycle from the same boundary.

The correction issues the request 640 cycles ahead, reads the first frame's real first word, and
holds ``wt_ready`` low inside that frame for exactly the cycles that end it where the trial intends,
2 and 4 cycles before the solution, at any ratio of ``hclk`` to ``clk``. The trial then checks that
end, that the frame ended with ``wt_last`` and that one frame was aborted, as well as the band
settings that the solution's frame uses. The grade is judged by that bench; releases 1.0 and 1.1
keep their own.

Every register field counted in core cycles keeps its count, so its time scales with the clock. The
regeneration period ``REGEN`` is stored as at most 2,666 cycles, which is 17.8 us at 150 MHz against
20 us at 133 MHz. A host that needs a 20 us period must use the frame request instead, or release 1.3,
whose ceiling is 2,999 cycles (Release 1.3: regeneration ceiling). The minimum
reset lengths in the interface specification are given in nanoseconds and hold as they are, since
each is longer than the cycles it must cover at either clock.

What stays the same for the chip
--------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 against release 1.1
   * - Outline, keep-out, pins, pin order, pin layers and shapes
     - equal (sign-off ``[frozen]`` against release 1.1's final layout)
   * - Abstract (LEF)
     - equal in size, pins, layers and obstructions; the antenna figures of each pin are new, since
       the router writes them from the new wiring, and are compared apart
   * - Supply pins and their feed points
     - equal, the same power grid script
   * - Macro placement and orientation
     - equal
   * - Netlist, SPEF, Liberty views, GDS, SDC views
     - new; the Liberty views carry the new arcs, and the SDC views the new period and the new
       instances that the resolved files name
   * - Scan chains
     - eight, on the same ports, stitched again by location; chain lengths differ

The pin placer would place the pins anew for another netlist, so the grade's floorplan copies every
signal pin, with its layer and shape, from the release floorplan. Sign-off's ``[frozen]`` table holds
the ports, pins, pin order and outline of the grade against release 1.1's final layout.

Spare cells
-----------

Spare cells stand in clusters on a grid of tiles over the core, 120 um wide and 30 rows (113.4 um)
high. Each tile that has room outside the macros, their halo of two rows and the keep-out gets one
cluster, as near the tile's centre as that room allows. The tiles are about half the height of a logic
band between two macro rows (219 um) and about the width of the west channel (110 um), so every band
and channel has clusters along it. Every register must lie within 150 um (Manhattan, from the
register's origin to the centre of the nearest cluster's cells as placed) of a cluster. A register in
a full tile is at most 117 um from its own tile's cluster. The rest of the bound covers clusters moved
off centre by a macro, tiles between the macro rows with no room for a cluster, and the spread of a
cluster's cells by legalization.

A cluster takes 192 um2, and the 119 clusters of the layout 1.5% of the core outside the macros and the keep-out.
Release 1.1's function already fills the frozen outline to a starting utilization of 54.8%, above the
53% from which the outline was set, and with the spares the two logic bands between the macro rows
are placed above the 65% that the specification holds each region to. Both are listed as misses of
the grade, with the figures of its run record, and routability is judged at global and detailed
route instead.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - Use
   * - ``sg13g2_inv_2``
     - 2
     - inversion, a polarity fix
   * - ``sg13g2_nand2_2``
     - 2
     - gating and decoding
   * - ``sg13g2_nor2_2``
     - 2
     - gating and decoding
   * - ``sg13g2_mux2_2``
     - 1
     - a select or a hold path
   * - ``sg13g2_a21o_2``
     - 1
     - AND-OR, a term added to an enable or a next-state equation
   * - ``sg13g2_buf_4``
     - 1
     - a long or heavy net, a hold fix
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a register, with scan and reset like the design's own
   * - ``sg13g2_tielo``
     - 3
     - the tied inputs, eight loads each

The spares are placed after global placement and scan stitching, at the start of the placement stage,
and legalized with the design. Every gate input and the flop's data, scan input, scan enable and reset
pins are tied low, with eight inputs or fewer on each tie cell. The flop's clock pin joins ``clk``,
so that the tree reaches it like any register and no register is left unclocked. The gates, tie cells
and tie nets are dont_touch, and the flops are left free for the clock tree builder. Spare flops are
not part of a scan chain. The placement and clock tree checks know them by the tied scan enable and
leave them out of the chain and enable counts. A later metal fix connects a spare's pins in place of
its tie. The integration notes list the spares of the final layout, and ``make grade-spares`` reports
the worst distance from a register to its nearest cluster against the 150 um bound, with the starting
utilization with and without the spares.
