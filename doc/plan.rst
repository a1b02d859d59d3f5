Beam-steering unit specification
================================

The beam-steering unit (``bsu``) keeps the 1,024 elements of a flat-panel satcom array pointed
while the vehicle moves. It integrates incremental quaternions from the inertial interface into the
attitude, corrects the attitude with a six-state error Kalman filter driven by the modem's two-axis
monopulse error, rotates two host line-of-sight vectors into the array frame, and computes a
true-time delay, a phase and a gain for every element and both beams. It is one flat block in IHP
SG13G2 with eight single-port SRAM macros, closed at 133 MHz at the slow corner (1.08 V, 125 C).

The ports, registers and the behaviour seen at them are specified in the Beam-steering unit
interface. The attitude engine, its instruction set, programs, number formats and latency are
specified in the Attitude engine specification. This document covers the units, the clocking, the
timing budgets and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
   * - attitude engine
     - ``bsu_attitude``, ``bsu_mac``, ``bsu_regfile``, ``bsu_sequencer``, ``bsu_program_rom``
     - One pipelined 24x24 signed multiply-accumulate under a fixed microcoded schedule, running the
       inertial, propagation, measurement and covariance programs.
   * - weight lanes
     - ``bsu_lane`` (LANES copies), ``bsu_lane_mult``
     - Projection of each element's position onto the pointing vector, band-scaled phase, trims, wrap
       and saturation.
   * - frame sequencer
     - ``bsu_sweep``
     - Element and beam counters, frame start, abort and pending rules, regeneration timer, read slots.
   * - output packer
     - ``bsu_packer``
     - Word assembly, skid buffer, two-entry output stage at the east pins.
   * - control port
     - ``bsu_ahb``, ``bsu_cdc_fifo``, ``bsu_regs``, ``bsu_table_port``
     - AHB-Lite slave, request and response FIFOs across the clocks, core registers, table accesses in
       free memory slots.
   * - memory test
     - ``bsu_mbist`` and the compare in each SRAM wrapper
     - March C- over all eight macros through their BIST ports.
   * - wrappers
     - ``bsu_sram_256x32``, ``bsu_sram_256x64``, ``bsu_clock_gate``, ``bsu_sync``, ``bsu_reset_sync``
     - The kit's macros and cells, one module each.

Lane count
~~~~~~~~~~

``LANES`` sets most of the area and takes 2 or 4, since three lanes do not divide the four
256-element banks. At 4 lanes each lane serves 256 elements and a frame of 512 words leaves in 512
cycles (3.9 us). At 2 lanes each lane alternates two banks and a frame takes 1,024 cycles (7.7 us),
which is still inside the 20 us regeneration budget. The RTL elaborates for both values. The value
was to be the one whose cell count at first synthesis came nearest the estimate of about 32,000
standard cells. Two lanes give 30,468 cells and four give 38,519 (run s01), but only four lanes meet
the frame of 512 cycles that the locked limits hold, so ``LANES`` stays 4, and only that value is
verified and signed off. The planned size is therefore 38,414 synthesized cells at ``LANES`` = 4 (the
frozen netlist of run f01), not 32,000, and 38,360 after the reset change described under RTL freeze. The specification's ceiling on size is 64,000 cells, twice the
estimate, because synthesis settings alone move a cell count by half.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.5 ns (133.3 MHz)
     - attitude engine, lanes, sweep, packer, table port, core registers, memory test, the read sides
       of the request FIFO and the write side of the response FIFO
   * - ``hclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - AHB-Lite slave, fabric registers, interrupt, the other FIFO sides

In the scan shift mode (``shift``) both clocks run at 40 ns (25 MHz). The core reset ``rst_n`` is
asserted asynchronously and released through a two-stage synchronizer; ``test_mode`` bypasses it.
The fabric reset ``hresetn`` is the AHB-Lite bus reset, which the bus's reset controller releases
synchronously to ``hclk``, so the fabric domain takes it directly and its release is timed like any
``hclk`` input. This puts the slave out of reset on the same edge as the rest of the bus, so no
transfer can be presented while the slave is still in reset. The port handshake outputs (``imu_ready``, ``wt_valid``) and the weight
outputs are cleared by a second copy of the core reset that asserts on a clock edge, so they never
change between edges.

The only crossings are the two FIFOs (Gray-coded pointers through two-stage synchronizers, data words
held stable while the pointer moves), the resets, the memory-test done flag and the core-reset flag
seen by the fabric side. Each reset reaches the far side of the FIFOs through a synchronizer in the
far domain. The minimum reset length of 120 ns, given in the Beam-steering unit interface, covers two synchronizer stages
of the slower clock in each direction plus the flush of the far side.

Clock gates (``sg13g2_slgcp_1`` behind ``bsu_clock_gate``) stop each lane while it is stalled or has
no frame, the engine between programs, and each register-file and configuration word between writes.
``test_mode`` opens every gate through its test input.

Weight lanes and frames
-----------------------

At ``LANES`` = 4 lane k reads its position and trim words for element i once, on every other cycle,
and produces the beam 0 weight and then the beam 1 weight from them. The free cycle is given to the
table port. While a stall is in force the sweep issues no lane reads, and the table port may use
every slot. The read data of each macro is captured at the pins by a register on the free-running
clock, loaded only in the cycle after a lane read and held until the gated lane pipeline takes it, so
a table access during a stall never replaces a word that a stopped lane still needs.

Each lane multiply (x*u, y*v, f*s) is 16x16 signed and takes two pipeline stages, because one such
multiply takes about 6.8 ns here. The pointing vectors, the frame start and the table bus reach the
lanes through one register stage in each region, with the same depth to every lane.

The packer's last stage is a two-entry output register at the east pins whose load enable and select
follow the live ``wt_ready``. A registered copy of ``wt_ready`` goes back as the stall, is registered
once more in each region, and stops each lane through its clock gate. The skid buffer holds every
word in flight over that round trip.

Timing budgets
--------------

The period is 7.5 ns with 0.2 ns setup and 0.05 ns hold uncertainty and 5% derates early and late on
cells and nets. Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget and rule
   * - lane multiply, 16x16 (about 6.8 ns)
     - two stages in every lane multiply
   * - engine multiply-accumulate, 24x24
     - three stages, the accumulate alone in the last
   * - SRAM read
     - 5.2 to 5.5 ns clock-to-output at the slow corner, so the capture register is placed at the
       pins with no logic in front, leaving about 1.3 ns with balanced clocks
   * - SRAM inputs at the fast corner
     - hold of 0.2 to 0.4 ns on about 950 pins; the macro clock pins are clocked about 0.4 ns ahead of
       their registers, which clears this hold and adds the same to the read path
   * - ``imu_*``, ``mp_*`` inputs, 4.1 ns
     - port register at the west pins, 3.2 ns left
   * - ``wt_ready``, 2.7 ns
     - 4.6 ns left to drive the output stage's enables (about 200 flops); only a registered copy goes
       further
   * - ``wt_*`` outputs, 2.7 ns
     - driven from registers at the east pins
   * - AHB, 8 ns in and 9 ns out on 20 ns
     - ``hreadyout``, ``hresp`` and ``hrdata`` are register outputs
   * - broadcasts over 700 um
     - one register stage per region, same depth to every lane
   * - clock crossings
     - Gray pointers and flags bounded by ``set_max_delay`` of one core period (7.5 ns)

Latency
-------

Latency is counted from the monopulse sample at the port to the first word of the corrected frame at
the port, with ``wt_ready`` high. The bound is 320 core cycles. The engine's part of the worst case is
derived in the attitude engine specification, section Latency. The remainder is the vector broadcast,
the frame start and the lane pipeline, packer and output register.

Floorplan
---------

The outline is 1.5:1 (width to height) and follows from the 53% starting utilization. Utilization is
the standard-cell area of the placed netlist before the clock tree and repair, scan flops included,
over the core area less the macros and the keep-out. The chip's process monitor takes the north-east
corner, one fifth of the core width by one quarter of its height, with a placement blockage and a
routing blockage on every layer.

The outline was derived from the placed netlist. With 821,825 um2 of standard cells (scan flops in,
run p01), 53% needs 1,550,600 um2 of free core. The macros take 570,700 um2 and the keep-out one
twentieth of the core, so the core is (1,550,600 + 570,700) / 0.95 = 2,233,000 um2, which at 1.5:1 is
1,830 x 1,220 um. On the placement grid this gives a core of 1,825.44 x 1,217.16 um (53.39%) and a
keep-out of 365 x 304 um. The outline is frozen with the RTL.

Every macro is 118.78 um high with its pins on the bottom edge on Metal2, and blocks Metal1 to
Metal4. A lane's two macros sit side by side, the position memory (416.64 um) to the west and the
trim memory (784.48 um) to the east, 1,201.12 um together, so that the lane's data flows west to
east. The four lanes' macros cover 4 x 1,201.12 x 118.78 = 570,700 um2.

.. list-table::
   :header-rows: 1

   * - Region, south to north
     - Content
   * - row L0 at the south core edge, mirrored so its pins face north
     - lane 0 macros
   * - band 01, the full core width
     - lane 0 logic in its lower half, lane 1 in its upper half, each lane's trim, wrap and output
       stages east of its trim macro
   * - row L1, pins facing south, back to back with row L2
     - lane 1 macros
   * - row L2, mirrored, pins facing north
     - lane 2 macros
   * - band 23, the full core width
     - lanes 2 and 3, arranged as in band 01
   * - row L3, pins facing south, top edge below the keep-out
     - lane 3 macros
   * - north band, west of the keep-out
     - attitude engine (west, beside the inertial and monopulse pins), control port, FIFOs and
       registers (centre, under the AHB pins)
   * - east strip, beside the macro rows
     - packer and output stage at the east pins, memory test controller, the vertical table bus

The macro rows start 110 um east of the west core edge, and a gap of 100 um separates each row's
position and trim macros. The macros block Metal2 to Metal4 and Metal5 runs east to west, so a net
between two bands can only cross a macro row beside it or through that gap. The west channel carries
the pointing vectors and frame controls from the engine to the multipliers and the nets whose pins all
lie in the western half. With the 60 um channel of the first floorplan the global route overflowed by
3,561 tracks there (run record First clock tree and global route). Each region's placed density is held to
65% or less by the project's floorplan check.

Pins: the AHB-Lite port, ``irq`` and both clocks on the north edge; the inertial and monopulse inputs
on the west edge; the weight stream on the east edge below the keep-out; the scan and memory-test
ports on the south edge east of row L0.

Power grid
~~~~~~~~~~

The grid has Metal1 rails, horizontal Metal5 stripes over the macros that cross their vertical Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and vertical TopMetal1 stripes, which are the block's
supply pins. In the logic bands the TopMetal1 stripes reach the Metal1 rails through via stacks,
because Metal5 stripes there left the rails beside them unconnected in the grid generator. Nothing is drawn on TopMetal2, which belongs to the chip. Signals route on Metal1 to
Metal5. Static IR drop is judged with the chip's TopMetal2 straps as the feed points, assumed
horizontal at a 200 um pitch, and is held to 3% (36 mV) on each rail.

Clock trees
~~~~~~~~~~~

``clk`` and ``hclk`` enter on the north edge. The core tree is built from a buffer near the die
centre, with leaf clusters of at most eight sinks (the kit's fanout limit), the macro clock pins about
0.4 ns early, and the skew among registers bounded. The ``hclk`` tree stays in the north band.

A leaf cluster spans 80 um at most. Without that bound a cluster could take in registers on both
sides of a macro row, and its wires then detour around the macros, which the tree builder's estimate
crosses in a straight line. The register file of the engine is spread over band 01, band 23 and the
north band, so most of its gated branches met that case. On the netlist with the reset change below,
unbounded clusters gave an extracted ``clk`` skew of 0.61 ns, and bounded clusters 0.27 ns (run record
Closure of the global-route figures).

The skew among the registers of ``clk`` must stay within 0.35 ns at the slow corner on the extracted
layout, which is under 5% of the period. Every register-to-register path loses at most the skew
between its two ends, and the margin table below leaves the clock tree 0.35 ns between the placement
margin (0.85 ns, ideal clocks) and the clock tree stage's margin (0.50 ns). Registers behind clock
gates count. The macro clock pins run early on purpose and are reported apart, as their advance over
the registers that drive and take their data. ``flow/measure_clock.tcl`` fails above the bound.

Core reset
~~~~~~~~~~

The synchronized core reset (the test-mode select after ``u_core_reset``) reaches about 2,850 register
and gate pins. At placement its synthesis buffers are taken out, the synchronizer's two registers and
select go to the centre of the loads, and the net is rebuilt as a tree by place: the loads are split
by halving the longer side of their box into groups of eight, each group gets a buffer at its centre,
and the buffers are grouped again in the same way up to the root (``flow/reset_tree.tcl``, about 400
buffers in three levels). In run f01, slew repair alone had strung 33 buffers across the die from the
synchronizer to the engine's operand registers, and that recovery check was the worst setup end.

RTL freeze
----------

The RTL is frozen at commit de0b73c, after the first whole sign-off run (run f01) called for no RTL
change. The outline that the 53% starting utilization gives on the frozen netlist is a die of
1,840.80 x 1,232.28 um (2,268,381 um2) with a core of 1,825.44 x 1,217.16 um and a keep-out of
365 x 304 um in the north-east corner of the core. The floorplan script takes these figures as they
stand, and no longer derives the outline from the netlist, so later synthesis or repair changes do
not move the die. The utilization figure then reports the starting utilization on this outline, which
must lie within one row of the core (6,900 um2, 0.45% of the free core) of 53%. Later RTL changes need a reason from a report, a
review or a failing test.

RTL change after freeze: datapath registers without reset. The worst setup end of the first whole
sign-off run (run f01, section Figures) was a recovery check of the core reset: the synchronized reset
from ``u_core_reset`` reached the multiply-accumulate operands (``u_attitude.u_mac.operand_a`` and
``operand_b``) through a chain of 33 buffers that slew repair built, and arrived at 7.89 ns against a
required time near 8.0 ns. The layout flow takes its own part of the fix. In the RTL, the wide data
registers of the core domain whose value is never used before a qualifier that is reset has loaded
them now have no reset: 724 flops, which takes the synthesized load of the core reset from 3,553 to
2,829 register pins. Their function is otherwise unchanged, and so are the reference model and the
programs. Every valid bit, control field, state machine, counter, pointer, flag, core register,
register-file word and output register keeps its reset. So do the registers in the table of reset values
of the attitude engine specification, the shifts and instruction fields of the engine,
the pending and committed solution, which feed ``wt_data``, the table port's response word, which
feeds ``hrdata``, and its table address. The ``hclk`` domain, the FIFOs, the synchronizers and the
memory test are unchanged. The lane pipelines, the packer's buffer, the sweep's vector and the region
stages had no reset before.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Register group
     - Bits
     - Guarding qualifier
   * - ``u_mac.operand_a``, ``operand_b``
     - 48
     - ``valid1`` to ``valid3``: an operand reaches the accumulator only as a product with ``valid3`` set
   * - ``u_mac.partial_high``, ``partial_low``
     - 73
     - ``valid2`` and ``valid3``: they are summed into ``product``, which is taken only with ``valid3``
   * - ``u_mac.seed_index``, ``seed_exponent``, ``seed_invalid``
     - 11
     - ``valid2``: they go into ``product``, taken only with ``valid3``, and load ``exponent`` only with
       ``valid2`` and ``op`` = ``rcp``
   * - ``u_mac.product``
     - 48
     - ``valid3``: ``accumulate`` is ``valid3`` with ``op`` other than ``nop``
   * - ``u_mac.accumulator``
     - 56
     - ``accumulate`` and ``control3.clear``: it loads only with ``accumulate``, the first word of every
       chain replaces it by the rounding value, and it is written back only with ``valid4``
   * - ``u_attitude.increment`` (``imu_dq`` port register)
     - 96
     - ``increment_pending``: set by the transfer that loads it; only the inertial program reads it, and
       that program starts only with ``increment_pending``
   * - ``u_attitude.sample_error`` (``mp_err`` port register)
     - 32
     - ``sample_valid``: the hold register takes it only with ``sample_valid``
   * - ``u_attitude.hold_error``
     - 32
     - ``hold_valid``: set by the ``sample_valid`` that loads it; read only at ``measurement_start``,
       which needs ``hold_valid``
   * - ``u_attitude.azimuth``, ``elevation``
     - 32
     - ``measurement_start`` (sequencer state): loaded at the start of every measurement program, the
       only reader of 0x6B and 0x6C
   * - ``u_attitude.parameters`` (latched ``los`` and parameters)
     - 264
     - ``program_start`` (sequencer state): loaded at the start of every program, and only program words
       read 0x60 to 0x6A
   * - ``u_table_port.table_wdata``
     - 32
     - ``table_start``: set on the edge that loads it; a lane writes a macro only after ``table_start``
       and with ``table_write``

Setup margins by stage
----------------------

Each stage of the flow repairs setup to a margin above zero, so that the slack it shows survives the
later stages and the sign-off extraction. The margins come from run f01, where each stage's slow-corner
WNS stood this far above sign-off's extracted +0.106 ns, rounded up to 0.05 ns. They are set in
``flow/margins.tcl``, and each stage prints whether it kept its margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS in run f01 (ns)
     - Margin (ns)
   * - synthesis, no wires, ideal clocks
     - +1.600
     - 1.50
   * - placement, ideal clocks
     - +0.930
     - 0.85
   * - clock tree, after repair
     - +0.580
     - 0.50
   * - global route, after repair
     - -0.010
     - 0.80

At global route the margin is not taken from run f01. It is the largest slack that the global-route
estimate took from one of its twenty worst paths against the extraction (0.75 ns, rounded up), on the
layout with the electrical margins below. Repair to it reaches every path that the estimate may call
worst, and strengthens the weak drivers on them, whose delay the spread of the estimate moves most. With
the earlier 0.05 ns, repair did nothing at global route, and its WNS stood 288 ps under sign-off's.

Electrical margins
~~~~~~~~~~~~~~~~~~

From placement on, electrical repair keeps each slew to 40% of the library's 2.5 ns limit (1.0 ns)
and each load to half of the cell's limit (0.15 pF for a drive of one), and buffers of drive one are
kept out of repair. A last electrical repair follows each stage's setup repair, which adds buffers of
its own. A weak cell near the library's limits turns the spread of the wire estimate into delay: in run
f03 an ``a22oi_1`` into 0.17 pF at a 2.17 ns slew read 0.34 ns worse at global route than once
extracted. The defaults for later blocks carry only the per-stage setup margins.

Global-route figures
--------------------

Two figures judge the global-route estimate against sign-off's extraction of the final layout. Both are
measured by the project's own scripts, since sign-off does not.

The WNS correlation compares two setup WNS figures of the functional mode at the slow corner, with
propagated clocks and the 5% derates of the SDC. The global-route WNS is the first line of the route
stage's record ``route_repaired``: it is timed after setup and hold repair on the global routes and the
incremental global route that follows, on the netlist that this repair leaves, with the estimate from
the kit's extraction rules. The extracted WNS is sign-off's setup slack of the functional mode at the
slow corner (``setup_slack_func_slow_1p08V_125C_ns``), on sign-off's own extraction of the final
layout. In between come antenna repair, the detailed route and fill. The post-route ECO stage runs only
with ``ECO = 1`` and did not run in the release flow, so both figures are taken on the same cells.
The two must agree within 150 ps (``flow/measure_wns.py``).

The RC correlation compares each net's capacitance in the global-route estimate
(``route_global_slow.spef``, nominal) with sign-off's typical-corner extraction, over the nets whose
routed length exceeds 100 um. At least 90% of them must lie within 10% (``flow/measure_rc.py``). The
target is judged on the wire capacitance. Both files declare no pin capacitance, and the pins of a net
load it exactly alike on both sides, so adding them only shrinks the estimate's error by their share
(24% of the total in the median on run f03): a wire error of 13% would pass as 10%. The script also
prints the figure for the total capacitance that the driver sees (wire and pins from the slow
Liberty), which is the one that bears on delay.

