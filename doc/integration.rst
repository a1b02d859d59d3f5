Integration notes
=================

The beam-steering unit is delivered as one hardened block (``bsu``) for the antenna controller chip.
These notes give what the chip needs to place, connect, power and time it, and what the chip must
still check. The port behaviour is specified in the beam-steering unit interface. Every figure below
comes from the final layout of release 1.0 (run r1) and from its views, unless another run is named.

Outline and pins
----------------

The block is a rectangle of 1,840.80 x 1,232.28 um (2.268 mm2) with its origin at the south-west
corner. The core is 1,825.44 x 1,217.16 um and starts at (7.68, 7.56) um, a margin of 16 sites on the
west and east sides and two rows on the south and north sides. The north-east corner of the core, one
fifth of its width by one quarter of its height, is left free for the chip's process monitor. Snapped
to the sites and rows, the keep-out runs from x = 1,467.84 um and y = 922.32 um to the north-east
corner of the die (372.96 x 309.96 um, of which 365.28 x 302.40 um lie inside the core). The block
places no cell and routes no wire there. The layouts of the cells beside it reach up to 0.24 um past
its west edge (NWell, pSD) and 0.22 um past its south edge (Metal1 rails, Activ, Cont, pSD), and the
monitor must keep the kit's spacings to those shapes.

The abstract leaves the keep-out to the chip from x = 1,468.08 um and y = 922.54 um to the north-east
corner of the die, with no obstruction and no pin on any layer. Strips of 0.24 um along the keep-out's
west edge and 0.22 um along its south edge cover the cells' overhang and are obstructed on every layer
that the block owns. In that corner the chip may place the monitor and route to it on Metal1 to
TopMetal2, supply included, so a TopMetal2 strap can come down to it through TopVia2 and TopVia1. The
abstract does not carry the overhang on NWell, Activ and pSD, so the monitor must keep the kit's
spacings to those shapes itself. The chip must also accept the monitor's overlap with the block's
outline in its placement checks.

Every signal pin is a 0.20 x 0.72 um shape at the die edge, placed by the floorplan stage on these
sides:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
     - Span of the pin centres (um)
   * - north
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, AHB-Lite port, ``irq``
     - 103
     - Metal2
     - x = 555.36 to 1,446.24
   * - west, beside the engine
     - ``imu_*``, ``mp_*``
     - 131
     - Metal3
     - y = 922.74 to 1,047.06
   * - east, below the keep-out
     - ``wt_*``, facing the array-control block
     - 100
     - Metal3
     - y = 327.18 to 763.14
   * - south, east of row L0
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``mbist_*``
     - 28
     - Metal2
     - x = 1,439.52 to 1,832.16

The block routes its signals on Metal1 to Metal5. TopMetal1 carries the supply stripes, and TopMetal2
belongs to the chip, over the keep-out as well.

Power
-----

The supply pins ``VDD`` and ``VSS`` are vertical TopMetal1 stripes, 3.2 um wide at a pitch of 100.8 um
for each net. The ``VDD`` stripes are centred at x = 78.08 um plus multiples of 100.8 um and the
``VSS`` stripes at x = 27.68 um plus multiples of 100.8 um. They run from about y = 7 um to y = 1,225
um, except east of x = 1,467.84 um, where they stop at y = 920.68 um below the keep-out. The SRAM array
supply (``VDDARRAY!``) and the macros' ``VDD!`` and ``VSS!`` are tied to ``VDD`` and ``VSS`` inside the
block, so the block has one supply.

The chip feeds the stripes from horizontal TopMetal2 straps of its own. The block's static IR drop was
judged with the feed points where these straps cross the stripes, and nowhere else:

.. list-table::
   :header-rows: 1

   * - Rail
     - Straps (y above the die's south edge)
     - Feed points
   * - ``VDD``
     - 50 um, then every 200 um (50 to 1,050 um)
     - 104
   * - ``VSS``
     - 150 um, then every 200 um (150 to 1,150 um)
     - 104

Three further ``VSS`` segments of TopMetal1 stand at x = 560.24 um in the gaps of the macro rows,
which the grid generator added to reach the rails between the two macros of each row. They run from
y = 6.93 to 136.71 um in row L0, 332.01 to 597.87 um across rows L1 and L2, and 793.17 to 930.51 um
in row L3. The straps above cross only the middle one. The cells in the gaps of rows L0 and L3 therefore draw their ``VSS``
current along the Metal1 rails of the rows beside the macros, which gives the block's worst drop.
A chip strap or tab that reaches these two segments is recommended. With one feed point added on
each, release 1.2's layout (run g5) read 2.11 mV on ``VSS`` instead of 9.46 mV, which leaves the chip
33.89 mV on that rail.

The feed points are generated from the final layout into ``signoff/power_sources.toml`` by
``flow/power_sources.py``. A chip grid with its straps elsewhere or at a wider pitch must be
re-judged by running that script with the chip's pitch and first strap heights and the block's
sign-off IR check again.

The specification holds the static IR drop to 3% (36 mV) of the 1.2 V supply on each rail. Counted
from the chip's supply to the block's cells, that budget is shared. The chip's share, from its supply
to the TopMetal2 straps at the feed points, is 36 mV less the block's drop from the feed points to
its cells, which differs by release and rail. Where a run gives only the worst rail, its figure sets
the share of both rails.

.. list-table::
   :header-rows: 1

   * - Release
     - Rail
     - Block's drop
     - Run
     - Chip's share
   * - 1.0
     - both, from the worst
     - 1.37 mV (0.114%)
     - r1
     - 34.63 mV
   * - 1.1
     - both, from the worst
     - 1.42 mV (0.118%)
     - e1
     - 34.58 mV
   * - 1.2
     - ``VDD``
     - 1.52 mV
     - g5
     - 34.48 mV
   * - 1.2
     - ``VSS``
     - 9.46 mV (0.788%)
     - g5
     - 26.54 mV
   * - 1.3
     - both, from the worst (``VSS``)
     - 9.46 mV (0.79%)
     - h1
     - 26.54 mV
   * - two-lane derivative
     - both, from the worst
     - 1.27 mV (0.106%)
     - d13
     - 34.73 mV
   * - 1.5
     - both, from the worst
     - 1.50 mV (0.125%)
     - p4
     - 34.50 mV

The block's figures are estimates, because the macros enter the analysis as their abstracts and the
drop inside them is not part of it. The block's power on the workload at the typical corner was
32.4 mW in run r1. That figure is an estimate too, since the macros' part of it comes from the kit's
Liberty power tables.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
     - Mean insertion and register skew, slow (fast)
   * - ``clk``
     - core clock, 7.5 ns (133.3 MHz)
     - 1.927 ns and 0.298 ns (0.827 ns and 0.165 ns)
   * - ``hclk``
     - AHB-Lite clock, 20 ns (50 MHz), asynchronous to ``clk``
     - 0.538 ns and 0.012 ns (0.227 ns and 0.010 ns)
   * - ``rst_n``
     - core reset, active low, synchronized inside
     -
   * - ``hresetn``
     - AHB-Lite bus reset, active low, released synchronously to ``hclk`` by the bus's reset controller
     -

The insertion figures are those of ``make measure-clock`` on the final layout of run r1. The macro
clock pins are clocked 0.347 to 0.451 ns ahead of their registers at the fast corner. The timing views
carry the block's own clock trees, so the chip must time with propagated clocks and balance its own
tree to the block's insertion. An input launched at the block's clock pin therefore needs hold time
there. The read-back of the views gives 1.128 ns at slow, 0.725 ns at typical and 0.505 ns at fast for
``wt_ready`` with no external delay.

Each reset must stay asserted for at least 120 ns (6 ``hclk`` cycles, 16 ``clk`` cycles) with both
clocks running. After power-up the two resets may be asserted and released in any order. At power-up
both must be asserted together for that length before either is released, because the pointers and
flags of the clock-crossing FIFOs have no reset of their own and are cleared by that first common
reset.

Port budgets and drivers
------------------------

The block was closed with every input driven by a ``sg13g2_buf_2`` (pin ``X``) of the slow library and
every output loaded with 20 fF. The input and output delays below count from the mean clock arrival at
the block's registers, not from the clock pin. The sign-off SDC procedures find the register whose
latency lies nearest that mean, and the resolved SDC files of the views name it as the reference pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max (ns)
     - Output delay, max (ns)
   * - ``imu_valid``, ``imu_dq``, ``mp_valid``, ``mp_err``
     - ``clk``
     - 4.1
     -
   * - ``imu_ready``
     - ``clk``
     -
     - 2.7
   * - ``wt_ready``
     - ``clk``
     - 2.7
     -
   * - ``wt_valid``, ``wt_data``, ``wt_first``, ``wt_last``
     - ``clk``
     -
     - 2.7
   * - AHB-Lite inputs (``hsel`` to ``hready``)
     - ``hclk``
     - 8.0
     -
   * - ``hreadyout``, ``hrdata``, ``hresp``, ``irq``
     - ``hclk``
     -
     - 9.0
   * - ``test_mode``, ``scan_en``, ``scan_in[6:0]``, ``mbist_start``, ``rst_n``
     - ``clk``
     - 2.7
     -
   * - ``scan_out[6:0]``, ``mbist_done``, ``mbist_fail``
     - ``clk``
     -
     - 2.7
   * - ``scan_in[7]``, ``hresetn``
     - ``hclk``
     - 2.7
     -
   * - ``scan_out[7]``
     - ``hclk``
     -
     - 2.7

Every minimum delay is 0 ns. ``rst_n`` is also bounded by a maximum delay of one core period (7.5 ns)
and has no hold check, because its release goes through the synchronizer. The crossings between
``clk`` and ``hclk`` are bounded by a maximum delay of 7.5 ns without clock latency and have no hold
check. In the shift mode both clocks run at 40 ns and every port has 12 ns in and out. Cell and net
delays were derated by 5% early and late. The chip must not drive an input with a weaker cell nor
load an output beyond 20 fF without a new timing run of the block.

Test and memory test
--------------------

``test_mode`` must be tied low in functional operation. With it high, the reset synchronizer of
``rst_n`` is bypassed and every clock gate is open. Eight scan chains run from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``. Shift is timed at 40 ns
on both clocks with ``test_mode`` and ``scan_en`` high and both resets held released. Capture was not
timed as a mode of its own.

The memory test runs at the core clock in functional mode. A rising edge on ``mbist_start`` starts
March C- on all eight macros, and ``mbist_done`` and ``mbist_fail[7:0]`` give the result, one flag for
each macro. The chip needs only ``mbist_start``, ``clk`` and the released resets. The interrupt also
needs ``hclk``, because ``IRQ_STATUS.MBIST_DONE`` is set when the fabric sees ``mbist_done`` rise on
``hclk``. A test that starts and ends while ``hclk`` is stopped may therefore leave it clear, and
``STATUS`` bit 3 and ``mbist_done`` report such a test. The host can also poll the test through the
AHB-Lite port, as the interface specifies.

Views
-----

``make views`` writes the hand-off into ``build/bsu/views`` from the final layout, and ``make
check-views`` reads it back. Each timing view is written in a session of its own, with only that
corner's libraries and parasitics loaded, because with several corners loaded a view can take another
corner's clock-to-output and hide hold misses at the chip. The timing views are written from the
functional SDC without its ``set_driving_cell`` lines, so that no driver delay enters the arcs and the
chip's own drivers are timed against the block's pin capacitance.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner
   * - ``bsu.lef``
     - abstract, closed by ``flow/lef_abstract.py`` from the layout tool's own
     -
   * - ``bsu_slow.lib``
     - timing model, area 2,268,381.02 um2, leakage 57.903 uW
     - slow, 1.08 V, 125 C, parasitics ``bsu_slow.spef``
   * - ``bsu_typ.lib``
     - timing model, leakage 12.431 uW
     - typical, 1.20 V, 25 C, parasitics ``bsu_typ.spef``
   * - ``bsu_fast.lib``
     - timing model, leakage 27.667 uW
     - fast, 1.32 V, -40 C for the cells and -55 C for the macros, parasitics ``bsu_fast.spef``
   * - ``bsu.v``, ``bsu_pg.v``
     - final netlist without fill cells, and the same with ``VDD`` and ``VSS`` ports and every supply
       pin connected
     -
   * - ``bsu_slow.spef``, ``bsu_typ.spef``, ``bsu_fast.spef``
     - extracted parasitics
     - one each
   * - ``bsu_func.sdc``, ``bsu_shift.sdc``, ``bsu_common.sdc``
     - the block's constraints by mode, as closed
     -
   * - ``bsu_func_resolved.sdc``, ``bsu_shift_resolved.sdc``
     - the same, written out by the layout tool from the final layout
     -
   * - ``bsu.gds``
     - layout, merged with the kit's cell and SRAM layouts
     -

The area of each Liberty view is the block's outline. The layout tool writes the area of the cells
inside instead and no leakage, so both are set from the layout and from the power report of the same
corner. The leakage counts every macro from the kit's Liberty views.

The abstract closes Metal1 to Metal5 over the whole outline, except an opening at each signal pin as
deep as the pin and one routing pitch to each side of it, and except the chip's corner of the keep-out
(section Outline and pins). The 0.24 um and 0.22 um strips of the keep-out are obstructed on Cont,
Via1 to Via4, TopVia1, TopMetal1 and Metal1 to Metal5. On TopMetal1 the abstract also keeps the
obstructions that the layout tool wrote beside the supply stripes, less the stripes themselves and the
chip's corner. Nothing of the abstract lies on TopVia2 or TopMetal2. Each signal pin carries the
antenna areas that the layout tool wrote for it.

The mode SDC files source ``bsu_common.sdc``, which the views contain, and the sign-off SDC procedures
(``/opt/signoff/sdc.tcl``), which they do not. The resolved files need neither. Their reference pins
are register clock pins inside the block (for example ``u_req_fifo.entry[3][8]$_DFFE_PP_/CLK`` for the
``hclk`` ports), which a flat chip run must prefix with the block's instance path.

The slow and fast parasitics are the nominal extraction with the capacitance scaled by 1.12 and 0.88
through the ``*C_UNIT`` line (``1.12 PF`` and ``0.88 PF``). Resistance is nominal at every corner. A
reader of these files must honour a unit that is not a power of ten. Every macro has slow, typical
and fast Liberty views in the kit or the flow platform, so no timing figure rests on a typical-only
model. The kit has no fast macro view at -40 C, and the fast views therefore join cells at -40 C with
macros at -55 C.

Read-back
---------

``make check-views`` fails on any miss, and ``make test-check-views`` shows that it rejects an abstract
that has lost the pin ``wt_last`` and one that obstructs the chip's corner on Metal3. On the views that
run v1 wrote from the layout of run r1 it gave these results.

.. list-table::
   :header-rows: 1

   * - View
     - Covered
     - Not covered
   * - ``bsu.lef``
     - * read by the layout tool
       * outline against the floorplan's core, margins and keep-out
       * the chip's corner of the keep-out free of obstructions and pins on every layer
       * each signal pin on its floorplan edge and layer
       * supply pins on TopMetal1 alone
       * Metal1 to Metal5 closed but at the pins and the chip's corner
       * nothing on TopVia2 or TopMetal2
       * pins against each Liberty view and both netlists, by name and direction
     - * pin access by a chip router
       * the antenna areas
       * a chip placement with the monitor in the keep-out
   * - ``bsu_*.lib``
     - * read and linked under a wrapper netlist at each corner
       * area equal to the outline, leakage present
       * supply and temperature of the corner
       * paths from ``clk`` through the block to ``wt_valid`` and from ``wt_ready`` into it, timed at
         each corner and falling from slow to fast (clock-to-output 2.471, 1.561 and 1.047 ns)
     - * every other arc against flat timing
       * the minimum period and pulse width checks
       * path exceptions with ``-to`` or ``-through``, which the layout tool leaves out of the models,
         so that a model can be tighter than the block
   * - ``bsu.v``, ``bsu_pg.v``
     - * ports against the abstract and the Liberty views
       * every cell of ``bsu_pg.v`` on the supplies
       * ``bsu.v`` linked and timed flat with the kit's libraries
     - * simulation and equivalence of these copies (sign-off proved the final netlist equal to the RTL
         in run r1)
       * LVS
   * - ``bsu_*.spef``
     - * read onto ``bsu.v`` at each corner
       * every driver annotated except three drivers whose nets have no load
     - * the values against the sign-off extraction
   * - SDC
     - * the files that the mode SDC files source from the project are present
       * each resolved file read onto ``bsu.v`` at each corner with setup and hold met (func setup
         +0.686 ns at slow and hold +0.094 ns at fast, within 5 ps of the flow's final stage record,
         and shift +5.754 ns and +0.094 ns)
     - * the mode files with the sign-off SDC procedures at chip level
   * - ``bsu.gds``
     - * read into KLayout, with the top cell ``bsu`` alone and its box equal to the abstract's size
       * both macros present as the kit's layouts, as many as the netlist has
       * no shape on TopVia2 or TopMetal2
       * no shape on any layer in the chip's corner of the keep-out
     - * DRC and LVS, which the sign-off of run r1 ran on this GDS with the macros as the kit's black
         boxes
       * density, which was not run

The flat setup of +0.686 ns differs from sign-off's +0.735 ns (run r1), which comes from sign-off's
own extraction.

Release 1.1
-----------

Release 1.1 takes the band settings once per frame, at its start (Band settings at frame start). It
is built as a functional ECO on the routed layout of release 1.0, so the outline, the pins, their
order and every placed cell of release 1.0 stay where they are, and the new cells sit in fill sites
near their loads. ``make views`` builds the views of both releases, the ECO's in ``build/eco/views``,
and ``make check-views`` reads both back and compares the ECO's abstract with release 1.0's line by
line after the header.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1 against release 1.0
     - The chip
   * - ``bsu.lef``
     - identical, pins, obstructions and the keep-out included
     - keeps it
   * - pins, pin order, outline, power feed and straps
     - unchanged (the frozen check of the ECO's sign-off, and the same supply network)
     - keeps its floorplan, power connections and feed points
   * - ``bsu.v``, ``bsu_pg.v``
     - new netlist, 973 cells added and 157 removed (run e1)
     - takes it again for LVS, chip timing and simulation
   * - ``bsu_slow.spef``, ``bsu_typ.spef``, ``bsu_fast.spef``
     - new, the rerouted nets changed
     - takes them again for flat timing
   * - ``bsu_slow.lib``, ``bsu_typ.lib``, ``bsu_fast.lib``
     - new arcs and area, the same pins
     - takes them again and times every port again
   * - ``bsu.gds``
     - new
     - takes it again and runs DRC, LVS and fill again over the block
   * - SDC
     - unchanged
     - keeps them

The host sees one change: a write to ``SCALE_TX``, ``SCALE_RX`` or ``CTRL.BEAM_BAND`` while frames run
takes effect at the next frame start instead of inside the frame in flight, so the host no longer
clears ``FRAME_EN`` to retune. Register read-back, reset values and table loads are unchanged.

Release 1.2
-----------

Release 1.2 is the 150 MHz grade of release 1.1 (150 MHz speed grade): the same function and
registers with ``clk`` at 6.667 ns, laid out anew on release 1.1's outline and pins, with spare
cells. ``make views`` builds its views in ``build/bsu150/views``, and ``make check-views`` reads them
back and compares its abstract with release 1.1's after the header, leaving out the antenna lines.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2 against release 1.1
     - The chip
   * - ``bsu.lef``
     - identical but for the antenna figures of each pin (2,260 lines against 2,034), which the router
       writes from the new wiring
     - keeps the outline, pins and obstructions, and runs its antenna check on the edge nets again
   * - pins, pin order, outline, power feed and straps
     - unchanged (the frozen check of the grade's sign-off, and the same grid script and feed points)
     - keeps its floorplan, power connections and feed points
   * - ``bsu.v``, ``bsu_pg.v``, SPEF, GDS
     - new layout, 52,309 placed cells with the spares (run g3)
     - takes them again for LVS, DRC, fill, chip timing and simulation
   * - ``bsu_slow.lib``, ``bsu_typ.lib``, ``bsu_fast.lib``
     - new arcs, the same pins and area; clock to ``wt_valid`` 2.511 ns late at slow (run g3)
     - times every port again at the grade's clock
   * - SDC
     - ``clk`` at 6.667 ns and the crossing and ``rst_n`` bounds at one core period, written under the
       release names ``bsu_func.sdc``, ``bsu_shift.sdc`` and ``bsu_common.sdc``
     - takes them again

The port budgets keep their release values in nanoseconds. Only the time left inside the block
changes (section 150 MHz speed grade).

The grade carries 119 spare clusters, one in each tile of 120 um by 30 rows that has room, as near
the tile's centre as the macros allow. Each holds two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, two
``sg13g2_nor2_2``, one ``sg13g2_mux2_2``, one ``sg13g2_a21o_2``, one ``sg13g2_buf_4``, one
``sg13g2_sdfrbpq_1`` and three ``sg13g2_tielo``. Gate inputs and the flop's data, scan and reset pins
are tied low, and the flop's clock is on the ``clk`` tree. Cells are named ``spare_ROW_COLUMN_N``
(``N`` 0 to 9 in the order above, ties ``tie0`` to ``tie2``), and no register is more than 140.7 um
from a cluster's centre (bound 150 um, run g3).

.. include:: spares150.rst

Release 1.3
-----------

Release 1.3 is a metal-only change of release 1.2 (Release 1.3: regeneration ceiling). The ceiling of
``REGEN`` rises from 2,666 to 2,999 core cycles, 19.994 us at 6.667 ns, counted from one frame start to
the next. Every cell, fill cell included, keeps its master, place and orientation, and the clamp is
built from 24 spare cells by new wires on Metal2 to Metal4. ``make views`` builds its views in
``build/bsu150_regen/views``, and ``make check-views`` reads them back and compares its abstract with
release 1.2's.

.. list-table::
   :header-rows: 1

   * - GDS layer
     - Shapes removed and added
     - Merged geometry
     - Mask
   * - Metal1 (8/0)
     - 30 and 44
     - unchanged
     - kept
   * - Via1 (19/0)
     - 30 and 44
     - changed
     - new
   * - Metal2 (10/0)
     - 255 and 388
     - changed
     - new
   * - Via2 (29/0)
     - 67 and 133
     - changed
     - new
   * - Metal3 (30/0)
     - 154 and 392
     - changed
     - new
   * - Via3 (49/0)
     - 12 and 75
     - changed
     - new
   * - Metal4 (50/0)
     - 22 and 136
     - changed
     - new
   * - every other layer, Via4 to TopMetal2 and the base layers included
     - none
     - unchanged
     - kept

The Metal1 shapes that differ are the landing pads of Via1 cuts inside the cells' own Metal1 pins,
so the Metal1 mask does not change. The counts come from ``make regen-masks`` on the layouts of run h1.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3 against release 1.2
     - The chip
   * - ``bsu.lef``
     - identical after the header line, antenna figures included
     - keeps its floorplan and the block's abstract
   * - ``bsu.v``, ``bsu_pg.v``, SPEF, GDS
     - the same cells, 24 spares connected, 54 nets routed anew
     - takes them again for LVS, DRC, chip timing and simulation
   * - ``bsu_slow.lib``, ``bsu_typ.lib``, ``bsu_fast.lib``
     - the same pins and area; values within 47 ps of release 1.2's, the largest being the ``clk``
       minimum period at slow (6.002 to 6.032 ns)
     - times every port again
   * - SDC
     - unchanged
     - keeps them

Software sees one change. A write to ``REGEN`` of 3,000 to 4,095 stores 2,999, and one of 2,667 to
2,999 stores the value. The clamp acts on bits 11:0 of the write, so software must write at most
4,095: a write of 4,096 stores 0 and turns the timer off, as in every release. ``ID`` is unchanged,
and software tells release 1.3 from release 1.2 by writing 4,095 to ``REGEN`` and reading back 2,999
instead of 2,666.

The scan chains, their order, links and enables are those of release 1.2. The 19 cells of release
1.2's clamp stay in place with their inputs connected but no longer reach a register, so their faults
are untestable and capture patterns must be generated again from release 1.3's netlist.

The spares of release 1.2 stay available for later fixes but for the 24 used here. Between them, the
four clusters nearest ``u_regs`` keep two inverters, one NAND and one NOR, and each keeps its AND-OR,
buffer and flop, but none keeps its multiplexer. Within 250 um of the ``regen_period`` registers, these
remain (run h1):

.. list-table::
   :header-rows: 1

   * - Cell
     - Left
     - Clusters
   * - ``sg13g2_inv_2``
     - 12
     - 8_5 (2), 8_7, 8_8 (2), 9_7, 9_8 (2), 10_6 (2), 10_7 (2)
   * - ``sg13g2_nand2_2``
     - 10
     - 8_5 (2), 8_8 (2), 9_7, 9_8, 10_6 (2), 10_7 (2)
   * - ``sg13g2_nor2_2``
     - 9
     - 8_5 (2), 8_7, 8_8 (2), 9_5, 10_6 (2), 10_7
   * - ``sg13g2_mux2_2``
     - 4
     - 8_5, 8_8, 9_5, 10_6
   * - ``sg13g2_a21o_2``
     - 7
     - 8_5, 8_6, 8_7, 8_8, 9_6, 9_7, 10_6
   * - ``sg13g2_buf_4``
     - 7
     - 8_5, 8_6, 8_7, 8_8, 9_6, 9_7, 10_6
   * - ``sg13g2_sdfrbpq_1``
     - 8
     - 8_5, 8_6, 8_7, 8_8, 9_6, 9_7, 10_6, 10_7

``request_wdata[7]`` has eight loads after the change, the library's limit, so a later fix can add
no load to it without a buffer.

Two-lane derivative
-------------------

The two-lane derivative ``bsu2`` (Two-lane derivative, release 1.4) is a block of its own, with release
1.1's ports, registers, clocks, resets, modes and port budgets on a smaller outline. Every mask of it
is new, and the chip takes all of its views in place of release 1.1's. The figures below come from
the derivative's final layout of run d12 and its sign-off run d13 unless another run is named.

Outline and pins
~~~~~~~~~~~~~~~~

The block is 1,648.32 x 1,103.76 um (1.819 mm2) with its origin at the south-west corner. The core is
1,632.96 x 1,088.64 um and starts at (7.68, 7.56) um. The process-monitor keep-out runs from
x = 1,313.76 um and y = 824.04 um to the north-east corner of the die. As in release 1.0, the abstract
leaves it to the chip, here from x = 1,314.00 um and y = 824.26 um, and obstructs the strips along its
west and south edges. Each pin has release 1.0's edge, layer and shape,
and along each edge the pins keep release 1.0's order at other positions:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
     - Span of the pin centres (um)
   * - north
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, AHB-Lite port, ``irq``
     - 103
     - Metal2
     - x = 497.76 to 1,293.60
   * - west
     - ``imu_*``, ``mp_*``
     - 131
     - Metal3
     - y = 824.46 to 967.26
   * - east, below the keep-out
     - ``wt_*``
     - 100
     - Metal3
     - y = 317.10 to 782.46
   * - south, east of row L0
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``mbist_*``
     - 28
     - Metal2
     - x = 1,439.52 to 1,640.16

The pin order against release 1.0 is judged by sign-off's frozen check from release 1.0's final layout
and by ``make bsu2-check-views`` on the abstract.

Power
~~~~~

The grid is release 1.0's: ``VDD`` and ``VSS`` on vertical TopMetal1 stripes 3.2 um wide at a pitch of
100.8 um for each net, ``VDD`` centred at x = 78.08 um and ``VSS`` at x = 27.68 um plus multiples of
100.8 um. They run from about y = 7 um to y = 1,097 um, except east of x = 1,313.76 um, where they
stop at y = 822.40 um below the keep-out. The static IR drop was judged with feed
points where the chip's TopMetal2 straps cross the stripes, ``VDD`` straps at y = 50 um and every
200 um, ``VSS`` straps at y = 150 um and every 200 um (90 ``VDD`` and 83 ``VSS`` feed points,
``signoff/bsu2_power_sources.toml``). The block's drop from those points was 0.106% (1.27 mV), and its
power on the workload at the typical corner 24.3 mW, of which 7.3 mW is the clock tree. A chip grid
with other straps must be judged again as in release 1.0.

Clocks, resets and the macro clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Mean insertion and register skew, slow (fast)
   * - ``clk``, 7.5 ns
     - 1.697 ns and 0.310 ns (0.737 ns and 0.171 ns)
   * - ``hclk``, 20 ns, asynchronous to ``clk``
     - 0.525 ns and 0.013 ns

The figures are those of ``make bsu2-skew``. Each macro's clock pins lead its registers by 0.67 to
0.88 ns at the slow corner and 0.28 to 0.37 ns at the fast corner, which the views carry. The resets
and their rules are release 1.0's: each asserted for at least 120 ns with both clocks running, and
both together at power-up. The port registers' reset is a registered copy of the core reset, three
cells below its select, with a worst recovery slack of 5.45 ns and removal slack of 0.41 ns.

The port budgets, drivers and loads are release 1.0's, stated in this document's section Port budgets
and drivers. The chip must time the block with propagated clocks against the insertion above, not
release 1.1's.

Test, memory test and sample spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan is release 1.0's: eight chains from ``scan_in[n]`` to ``scan_out[n]``, chains 0 to 6 on ``clk``
(908 or 909 flops each) and chain 7 on ``hclk`` (289 flops), shifted at 40 ns with ``test_mode`` and
``scan_en`` high. Capture patterns must be generated from the derivative's netlist.

A rising edge on ``mbist_start`` runs March C- over the four macros. With the lanes and the table
port idle, ``mbist_done`` rises 5,144 cycles (38.6 us) after the ``clk`` edge that launches the start.
``mbist_fail`` bits 0 and 1 flag the position memories of lanes 0 and 1 and bits 4 and 5 their trim
memories. Bits 2, 3, 6 and 7 have no macro and read 0, so that the port and ``STATUS``
keep release 1.1's layout of the flags. They are tied to 0 in the netlist, so their outputs have no
timing arc in the views, and the chip must not time them.

A frame takes 1,024 cycles with ``wt_ready`` high. The chip must keep monopulse samples at least 1,280
cycles (9.6 us) apart for the tracking latency bound of 320 cycles. What closer samples do is stated
in the specification, chapter Two-lane derivative, section Monopulse sample spacing.

Views
~~~~~

``make bsu2-views`` writes the same set of views as release 1.0 into ``build/bsu2/views`` (``bsu.lef``,
``bsu_slow.lib``, ``bsu_typ.lib``, ``bsu_fast.lib``, ``bsu.v``, ``bsu_pg.v``, SPEF by corner, SDC by
mode and resolved, ``bsu.gds``), each timing view in a session of its own. ``make bsu2-check-views``
reads them back as in release 1.0, with the derivative's macros and outline, and also checks that the
abstract's size is the frozen outline, that its signal pins lie on release 1.0's edges in release
1.0's order, and that only the four tied ``mbist_fail`` bits lack timing arcs. On the views of run d12
the read-back gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - Late clock-to-output
     - ``wt_ready`` hold
     - Flat func setup and hold
   * - slow
     - 2.605 ns
     - 1.132 ns
     - +0.679 ns, +0.331 ns
   * - typical
     - 1.639 ns
     - 0.723 ns
     - +2.150 ns, +0.197 ns
   * - fast
     - 1.096 ns
     - 0.494 ns
     - +2.555 ns, +0.113 ns

The chip must check for the derivative what it checks for release 1.0 below, over every new mask.

What the chip must check
------------------------

The chip must check these, because the block's sign-off did not:

* Fill and density. The block has filler cells in its rows but no metal or active fill, and the kit's
  density rules were not run on it. Fill and density are to be checked at chip level after fill, over
  the block and the keep-out alike.
* The insides of the macros, which were the kit's black boxes in the block's DRC and LVS.
* Static IR drop with the chip's own grid, against the chip's share for the release and rail in
  section Power, and again for the block if the straps differ from the feed points.
* Hold and setup at every port with the chip's clock tree, on the views or flat with the netlist and
  parasitics, and the crossings of the chip's own paths into ``clk`` and ``hclk``.
* Antenna rules on the nets that cross the block's edge, with the block's pin antenna areas.
* Spacing between the process monitor and the block's shapes at the edges of the keep-out.

Release 1.5
-----------

Release 1.5 (``bsu-lp``, Power recovery) is release 1.1's function with clock gates on its register
groups, laid out anew on release 1.1's outline, pins, macro rows and grid, with the grade's spare
clusters. The ports, pins, pin order, outline, clocks, modes, port budgets, register map and output
words are release 1.1's, and every output is the same in every cycle. ``make lp-views`` builds its
views in ``build/lp/views``, and ``make lp-check-views`` reads them back, compares the abstract with
release 1.1's after the header, leaving out the antenna lines, and checks the pin order along each
edge. The figures come from the final layout of run p3 and its sign-off run p4.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.5 against release 1.1
     - The chip
   * - ``bsu.lef``
     - identical but for the antenna figures of each pin (2,173 lines against 2,034, 1,463 differing),
       which the router writes from the new wiring
     - keeps the outline, pins and obstructions, and runs its antenna check on the edge nets again
   * - pins, pin order, outline, power feed and straps
     - unchanged (the frozen check of the level's sign-off, and the same grid script and feed points)
     - keeps its floorplan, power connections and feed points
   * - ``bsu.v``, ``bsu_pg.v``, SPEF, GDS
     - new layout, every mask new, with 119 spare clusters
     - takes them again for LVS, DRC, fill, chip timing and simulation
   * - ``bsu_slow.lib``, ``bsu_typ.lib``, ``bsu_fast.lib``
     - new arcs, the same pins; latest clock to output 2.618, 1.658 and 1.112 ns at slow, typical and
       fast
     - times every port again and balances its clock to the new insertion
   * - SDC
     - release 1.1's
     - keeps them

.. list-table:: Clock insertion and skew (``make lp-figures``)
   :header-rows: 1

   * - Port
     - Release 1.1, slow (fast)
     - Release 1.5, slow (fast)
   * - ``clk`` mean insertion, as in release 1.1's notes (release 1.0's layout)
     - 1.927 ns (0.827 ns)
     - 1.996 ns (0.854 ns)
   * - ``clk`` mean insertion, release 1.1's final layout (``make eco-figures``)
     - 1.963 ns (0.842 ns)
     - 1.996 ns (0.854 ns)
   * - ``clk`` register skew
     - 0.275 ns (0.156 ns)
     - 0.326 ns (0.251 ns)
   * - ``hclk`` mean insertion
     - 0.538 ns (0.227 ns)
     - 1.016 ns (0.423 ns)

Both columns were measured in the release 1.5 run p5 by the same script on each final layout. The
chip's ``clk`` tree must arrive 0.069 ns earlier at slow and 0.027 ns earlier at fast than the
release 1.1 notes ask, to keep the same balance, and its ``hclk`` tree 0.478 ns earlier at slow and
0.196 ns earlier at fast. The ``hclk`` tree's three levels of buffers became six and seven: the tree builder hangs the three ``hclk`` gates
(``sg13g2_slgcp_1``, the kit's only gate with a test input, of single drive) at levels 3 to 5 with
buffers below them, and balances the 54 ungated ``hclk`` registers to their depth. The macros' clock pins lead their registers by 0.392 to 0.479 ns
at the fast corner, as the views carry.

The power on the workload at the typical corner is 21.63 mW, against 34.46 mW for release 1.1, by
group in ``runs/power_lp_final.txt``. With frames stopped, the project's own figure from the bench's
bus run (every register written and read back and table words checked, no frame, ``make
lp-power-idle``) is 11.90 mW, of which 4.47 mW in the macros, 3.81 mW in clock buffers and 3.09 mW in
registers, 2.40 mW of them on the free ``clk``. The static IR drop from the same feed
points as release 1.1 is 0.125% (1.50 mV), against 0.118% for release 1.1.

The scan chains are stitched anew by location: seven ``clk`` chains of 1,163 or 1,164 registers and
the ``hclk`` chain of 289, 8,431 in all as in release 1.1, so capture patterns must be made again.
Every new clock gate opens with ``test_mode``.
