Release 1.1: band ECO on the release 1.0 layout (run e1)
========================================================

Run e1 is ``make band-eco eco-finish eco-gds`` at the commit that records it, on the final database of
release 1.0 (run r1, whose final DEF ``make`` rebuilds unchanged from the released ``rtl/``, ``tb/``,
``constraints/`` and flow scripts), followed by ``signoff run signoff/bsu_band_eco.toml --record``
and the project's figures of the ECO layout. The change and its estimate are in the Band settings at
frame start document. The stage is ``flow/band_eco.tcl``. It finds every object by query, takes
fill out only where a new cell goes, clocks each new flop from the existing tree and reroutes only
the nets whose pins changed or moved. Setup, hold and the stage's own figures below come from the
flow's extraction unless sign-off is named.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's frozen check unless noted)
     - Run e1
     - Target
   * - cells added
     - 973 (268 flops, 280 2-input and 64 4-input selects, 36 ties, 275 buffers, 41 inverters,
       8 gates, 1 delay cell)
     - at most 1,490, twice the estimate of 745
   * - cells removed
     - 157 (the band bits carried to the phase stage, and the selects and buffers behind them)
     - listed under ``frozen.except``
   * - cells moved, cells resized
     - 0, 0
     - 0 moved
   * - fill cells taken out (stage record)
     - 2,916
     -
   * - nets rerouted
     - 2,210 (the stage's own count of nets whose pins changed or moved: 1,325)
     - recorded
   * - clock-tree changes
     - 268 new sinks, 8 removed, and new leaf buffers beside full leaves
     - listed under ``frozen.except``

The chains of ``clk`` take each lane's 67 new flops after a flop of the lane's even bank on the
shortest chain through it. The scan shift passes through every chain of the ECO netlist in both
simulators (``make eco-scan-check``).

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 (hclk)
   * - release 1.0
     - 1,126
     - 1,126
     - 1,126
     - 1,126
     - 1,126
     - 1,126
     - 1,126
     - 289
   * - run e1
     - 1,126
     - 1,191
     - 1,189
     - 1,193
     - 1,126
     - 1,191
     - 1,126
     - 289

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r1 (release 1.0)
     - Run e1 (release 1.1)
   * - setup, func, slow, sign-off
     - +0.735 ns
     - +0.734 ns
   * - hold, every mode and corner, sign-off
     - +0.093 ns
     - +0.094 ns
   * - clk skew among registers, slow (bound 0.35 ns)
     - 0.298 ns
     - 0.275 ns
   * - hold cells, and on paths under 0.5 ns of setup slack
     - 1,116, none
     - 1,124, none (least setup slack through one 1.435 ns)
   * - global-route WNS against extracted WNS (limit 150 ps)
     - 5 ps
     - 230 ps (+0.460 at the incremental global route against +0.690)
   * - global-route RC correlation, wire (target 90%)
     - 57.6%
     - 54.1% (on the flow's extraction)
   * - registers, synthesized cells of the RTL
     - 8,171, 38,360
     - 8,431, 39,275

The sign-off run of run e1 ended:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS bsu-band_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record check was not applicable in that run, because the run wrote the ECO's first row of
``runs/signoff.csv``. Run e2, ``make signoff`` from a clean checkout of commit c1067a4 (50 minutes),
rebuilt release 1.0 and the ECO and gave SIGNOFF PASS for ``bsu`` (30 passed) and for
``bsu-band_eco`` (31 passed, record included). Its final DEFs are identical to the in-tree builds. In
run e2 the ECO's global-route WNS figure, taken against sign-off's slack, was 274 ps.

Worst paths through the new cells, on the flow's extraction (``make eco-paths``, copied to
``eco_1_1_paths.txt`` beside this record):

.. code-block:: text

   max at slow, from new flops: gen_lane[0].u_lane.tag[2][0] to gen_lane[0].u_lane.mult_a_scale[9]   1.089 slack (MET)
   max at slow, to new flops:   u_core_reset.reset_stage2 to gen_lane[1].u_lane.tag[2][0] (recovery)  4.703 slack (MET)
   min at fast, from new flops: gen_lane[0].region_scale_tx_odd[1] to ..._rx_odd[1] (scan)          0.134 slack (MET)
   min at fast, through new cells: u_regs.beam_band[1] to gen_lane[3].region_beam_band_odd[1]      0.234 slack (MET)

.. image:: eco_changed_area.png
   :width: 600

*Lanes 0 and 1 between the trim memories and the east strip, with the new cells marked. The element
stage is full, so part of each lane's new cells sits in the next free rows.*

Cause and fix
-------------

The first layouts clocked each new flop at the place that the script aimed for. The element stage
had no free sites left, so legalization moved some flops up to 150 um from their leaf: clock slew
204 ps at typical against 150, and skew 0.598 ns. The flops are now clocked after they are placed, a
leaf of the release takes a new sink only within 40 um and while it drives six or fewer, and
otherwise a copy of the neighbouring leaf buffer on the same parent net takes it. Leaves added
higher in the tree arrived 0.35 ns early (skew 0.540 ns), so only the reset tree may branch further
up. An earlier layout also lost the hold of five release paths in lanes 2 and 3, because the new
sinks shifted their leaves. The stage now times the routed wires and puts a delay cell ahead of each
end under 0.05 ns of hold, where setup has a nanosecond to spare.

Unmet and unchecked
-------------------

- The global-route WNS correlation misses on the ECO layout. On the unchanged path from
  ``u_attitude.u_sequencer.issue_b[2]`` to ``u_attitude.u_mac.operand_b[8]`` the incremental global
  route puts the launch clock 0.23 ns later than the release's global route did, while the
  extracted paths agree. It stands in ``signoff/pending``. The cause was found later (run record
  Launch clock of the release 1.1 global-route estimate): the ECO stage estimates without the kit's
  extraction rules.
- The RC correlation misses as on release 1.0.
- The bench cannot see the landing cycle of a write, and it passes a bank that loads one cycle late.
  The bank load check added with release 1.2 (``make band-load-check``) sees it.
