Release 1.3: regeneration ceiling
=================================

Release 1.3 is a metal-only change of release 1.2, the 150 MHz grade. It raises the ceiling of the
regeneration period ``REGEN`` from 2,666 to 2,999 core cycles. At 6.667 ns, 2,999 cycles are
19.994 us, the longest whole count within the 20 us regeneration budget, as 2,666 cycles are at
7.5 ns. Release 1.2's ceiling gave 17.8 us, so a host that sets the period in time could not reach
the budget without the frame request. Every other behaviour of release 1.2 stays as it is, and so do
its base layers. The change is built from the spare cells that release 1.2 carries and from new
wires on Metal2 to Metal4. Its sign-off level is ``bsu150-regen``.

The ceiling counts the timer's period, from one frame start to the next, while the array-control
block takes every word. A ``wt_ready`` stall inside a frame or an abort by a measurement solution moves
the frame's last word later, and no ceiling can hold the interval between two applied frames to 20 us
then. The host allows for those as in release 1.2. At 150 MHz exactly, 3,000 cycles would be 20.000
us, so 2,999 leaves the budget 333 ppm of clock tolerance.

Function
--------

A write to ``REGEN`` stores bits 11:0 of the write data, or 2,999 where that value is above 2,999.
Bits 31:12 are ignored, as before, so a write of 4,096 stores 0 and turns the timer off. Software that
wants the longest period writes 2,999 or 4,095, and can tell release 1.3 from release 1.2 by writing
4,095 and reading back 2,999 rather than 2,666, since ``ID`` is unchanged.
The regeneration timer is unchanged. It requests a frame ``REGEN`` cycles after the start of the
previous one and restarts at every frame start and at each of its own requests, and ``REGEN`` = 0
turns it off.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x08
     - ``REGEN``
     - RW
     - Bits 11:0, regeneration period in core cycles. A value above the ceiling is stored as the
       ceiling, which is 2,666 in releases 1.0 to 1.2 and 2,999 in release 1.3.

.. list-table::
   :header-rows: 1

   * - Write data, bits 11:0
     - Stored and read back, release 1.2
     - Stored and read back, release 1.3
   * - 0 to 2,666
     - the value
     - the value
   * - 2,667 to 2,999 (2,800, say)
     - 2,666
     - the value
   * - 3,000 to 4,095
     - 2,666
     - 2,999

The RTL change is one constant of the register file (``eco/regen.patch`` on ``rtl/bsu_regs.sv``),
and the bench change (``eco/tb_regen.patch``) applies after the grade's two bench patches. It sets the
register model's ceiling to 2,999, reads back writes of 2,667, 4,095, 2,800, 2,999, 2,666, 3,000,
2,998 and 3,008 in the register run, and in the ``cases`` run times three intervals between frames of
the timer alone with ``REGEN`` written as 3,000. Each interval must be exactly 2,999 cycles. The first
frame must come within 2,999 cycles of ``FRAME_EN`` and the start allowance of the existing
regeneration check, which release 1.2 meets as well. ``make regen-bench`` runs both at 6.667 ns on
release 1.3's sources, and ``make regen-bench-old`` passes only while the same bench fails on release
1.2's RTL at the read-backs above 2,666 and the three intervals, and at nothing else.

The new clamp
-------------

In release 1.2 the clamp is a compare against 2,666 whose result selects, bit by bit, the written
value or the constant. Synthesis merged the compare and the selects of bits 0 to 9 into one cone of
19 cells ahead of the ``regen_period`` registers. Bit 11 is the written bit itself for either
ceiling, and bit 10 is ``x10 & ~x11`` for either ceiling, since each ceiling has bit 11 set and bit 10
clear. Both keep their cells. The registers of bits 0 to 9 take their data from a new cone, with
``x`` the written word and ``gt`` the word above 2,999:

* ``gt = x11 & (x10 | x9 & x8 & x7 & (x6 | x5 & x4 & x3))``,
* bits 9, 8, 7, 5, 4, 2, 1 and 0 (set in 2,999) are ``x | gt``,
* bits 6 and 3 (clear in 2,999) are ``x & ~gt``.

It is mapped by hand to the cell kinds of a spare cluster as 24 gates, eight deep at most: seven
two-input NANDs, seven two-input NORs, six inverters and four multiplexers. Bits 9, 8, 2, 1 and 0 are
NANDs of the bit's complement and ``~gt``. Bits 7, 5 and 4 are multiplexers that give ``x | gt`` as
``x ? x : gt`` with the bit on the select, and bit 6 is a multiplexer that gives ``gt ? ~gt : x6``. Bit 3
is a NOR of its complement and ``gt``. ``gt`` drives six inputs and ``~gt`` six. The spare inverters make
``~gt``, ``~x11`` and the complements of bits 0, 2, 3 and 9. The design already has inverters on bits
1, 2, 3, 8 and 9, and those of bits 1 and 8 are used. Those of bits 2, 3 and 9 are wired on Metal5,
which the change keeps. Formal equivalence of the final netlist with the new RTL as synthesized proves
the mapping, and the register run's values reach every term of ``gt`` (4,095 the ``x10`` term, 3,008 the
``x6`` term and 3,000 the ``x5 & x4 & x3`` term).

Bits of the written word that gain loads come near the library's fanout limit of eight:
``request_wdata[7]`` has eight loads after the change, so a later change can add none there without a
buffer. The run record gives the fanout, load and slew of every net that gains a load.

.. list-table::
   :header-rows: 1

   * - Cell kind
     - In the four clusters
     - Used
     - Left there
   * - ``sg13g2_inv_2``
     - 8
     - 6
     - 2
   * - ``sg13g2_nand2_2``
     - 8
     - 7
     - 1
   * - ``sg13g2_nor2_2``
     - 8
     - 7
     - 1
   * - ``sg13g2_mux2_2``
     - 4
     - 4
     - 0
   * - ``sg13g2_a21o_2``, ``sg13g2_buf_4``, ``sg13g2_sdfrbpq_1``
     - 4 each
     - 0
     - 4 each

The gates come from the clusters nearest the ``regen_period`` registers, the fewest that hold enough
spares of each kind. These are ``spare_8_6``, ``spare_8_7``, ``spare_9_6`` and ``spare_9_7``, whose
cells lie 94 to 147 um (Manhattan) from the registers' centre on average. Within them each gate takes the free spare nearest the mean of its inputs' drivers, its
register where it has one, and the registers' centre. The run record lists the cell that each gate
took and the spares left near ``u_regs``.

The old cone stays where it is, and its gates keep their inputs. Its 19 cells no longer reach a
register, since the gates of bits 6 and 5 feed only the old cone besides their registers. Their faults
become unobservable, so capture patterns are generated again from release 1.3's netlist. The scan
chains, their links and enables are unchanged. No cell is added, removed, moved or resized, and the
fill stays in place. The used spares' inputs leave their tie nets and stay dont_touch.

Layout change
-------------

The change is a stage of its own (``flow/regen_eco.tcl``, ``make regen-eco``) on release 1.2's final
database, followed by the release flow's finish stage. It runs with eight threads.

1. The global route is opened for incremental work, with the estimate from the kit's extraction rules.
   Release 1.1's functional ECO estimated its wires from the per-layer values instead, which put an
   unchanged launch clock 0.23 ns late and missed the global-route correlation.
2. The spares are connected and the data pins of bits 0 to 9 move to the new cone.
3. Every net whose pins changed loses its wires. A net that had wires above Metal4 stops the stage.
4. The incremental global route closes on Metal2 to Metal4, and its estimate gives the stage's
   global-route timing.
5. Every other routed net is made special for the detailed route, with its wires copied as special
   wires and its own wires set aside. The router then routes only the changed nets, on Metal4 and
   below, and treats the rest as fixed metal. Without this it ripped up and rerouted 105 neighbours,
   46 of them on Metal5, in a trial. The other nets get their own wires back afterwards.
6. An antenna violation is cured by metal alone, since no diode can be added, and one that is left
   stops the stage, as does any cell that was added, moved or resized.

The nets whose wires change are exactly those whose pins change, 54 in all:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - Outputs of the 24 used spares
     - 24
   * - Bits of the written word and existing complements that gain a load
     - 12
   * - Data nets of the old cone that lose the load of a ``regen_period`` register
     - 10
   * - Tie nets that lose the inputs of used spares (two of each cluster)
     - 8

Sign-off holds the change with ``[frozen]`` against release 1.2's final layout: ports, pins, pin order,
outline, placement, base layers and clock tree, and the wires, vias and fill of Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2. It has goals of zero cells added, removed, moved and resized and of at
most 54 nets rerouted. Equivalence compares the final netlist with the new RTL as synthesized by the
grade's script, and the design file names the new RTL and the new bench at 6.667 ns.

Timing
------

The new cone lies on paths from the write-data registers of the table port to the ``regen_period``
registers, with wires of 100 to 200 um between clusters. Release 1.2 has 2.96 ns of setup slack on
these paths at the slow corner. The written-word nets and the two complements that gain a load are
routed anew as a whole, so their paths to unchanged loads change too, and the new wires couple into
their neighbours. The block's worst setup path (``u_regs.frame_req`` to ``u_sweep.timer_count[11]``)
runs beside the change. The change is therefore judged by sign-off of the whole block, in both modes
at every corner, against release 1.2's figures. The constraints are release 1.2's
(``constraints/bsu150_*.sdc``), unchanged, and no exception is added.

Masks
-----

The chip takes again only the masks whose geometry the change alters. ``flow/mask_diff.py`` compares
release 1.2's final GDS with release 1.3's layer by layer, counts the shapes that were removed and
added on each, and gives the area of the exclusive or of the merged geometry. A layer whose shapes
differ but whose exclusive or is empty keeps its mask: the Metal1 pads of new Via1 cuts lie inside the
cells' own Metal1 pins. The run record and the integration notes list the layers with their counts.
