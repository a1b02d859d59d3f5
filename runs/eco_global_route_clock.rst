Launch clock of the release 1.1 global-route estimate
=====================================================

On the release 1.1 ECO layout the global-route setup WNS was +0.460 ns against +0.690 ns on the flow's
extraction (run e1), 230 ps apart against the 150 ps of the specification. The incremental global
route of the ECO stage put the launch clock of an unchanged attitude-engine path 0.23 ns later than
release 1.0's global route did. This record compares that launch clock stage by stage and gives the
cause. Release 1.1's layout was not changed for it.

Method
------

``flow/eco_clock_compare.tcl`` loads a database as ``flow/route.tcl`` does (both corners, the
functional constraints, propagated clocks), reads or makes its parasitics, and writes every stage of
the launch and capture clocks of the worst global-route path of ``build/eco/reports/route_repaired.txt``
(``u_attitude.u_sequencer.issue_b[2]`` to ``u_attitude.u_mac.operand_b[8]``): arrival, cell and wire
delay, slew, wire capacitance, the net's resistance in the SPEF and its fanout.
``flow/eco_clock_compare.py`` joins the cases. The cases were release 1.0's global route with its own
estimate read back (a), the ECO's with its own (b), both final layouts on the flow's extraction, and
the ECO's global-route database estimated again with and without the kit's extraction rules. Each
session took under 3 s on four threads.

Cause
-----

``flow/band_eco.tcl`` reads the per-layer values of ``setup/rc.tcl`` but never calls
``estimate_from_rules``, which ``flow/route.tcl`` and ``flow/eco.tcl`` do. Its global-route estimate
therefore prices every wire, clock and data alike, from the layer values, and the layout tool says so
in ``build/eco/eco.log``::

    [INFO EST-0322] Estimates go by set_wire_rc and set_layer_rc alone.

The incremental route and the ECO's edits are not the cause. The ten clock nets of the launch path
have the same loads and wires in both releases (none is among the 1,325 nets that the ECO changed),
but each carries 16% to 48% more wire capacitance and 1% to 41% more resistance in (b). The gap starts
at the ``clk`` port net (6.5 against 8.5 fF) and grows at every stage with wire, the largest steps
being the wire of ``clknet_0_clk`` (174.9 against 221.5 fF, +42 ps) and the slower slews behind it.

==============================================  ==============  ============  ==========
Estimate                                        Launch at CLK   Setup WNS     Source
==============================================  ==============  ============  ==========
release 1.0 global route, its own SPEF (a)      2.002 ns        +0.742 ns     route stage
ECO global route, its own SPEF (b)              2.232 ns        +0.465 ns     ECO stage
ECO global route, estimated without the rules   2.232 ns        +0.465 ns     this record
ECO global route, estimated with the rules      2.008 ns        +0.740 ns     this record
release 1.0 global route, without the rules     2.222 ns        +0.439 ns     this record
ECO final layout, flow's extraction             2.039 ns        +0.686 ns     this record
==============================================  ==============  ============  ==========

Estimated as the route stage does, the ECO's own global route gives +0.740 ns, 54 ps from the
extracted +0.686 ns and inside the target. Release 1.0's global route estimated without the rules
shows the same late clock, so the difference comes from the estimate alone. Of the 2,216 clock nets
that both global routes share, 1,989 differ by more than 10% in capacitance without the rules
(median ratio 1.18) and 173 with them, close to the 176 that differ between the two extracted
layouts. Removing every detailed wire before the estimate changed no clock net, so guides and
detailed wires are estimated alike.

The late launch clock did not cost the slack by itself, since the capture clock is 0.225 ns later for
the same reason. The 0.277 ns lost on the path is in the data wires, priced higher in the same way.

For the next ECO
----------------

A metal-only ECO on the release 1.2 layout through the same incremental route must call
``estimate_from_rules`` right after it reads ``setup/rc.tcl``, as the route stage does, and the stage
should fail when its log holds EST-0322. ``flow/band_eco.tcl`` keeps the gap, because release 1.1's
layout does not change for it. Its repairs (the buffers and delay cells that it added) were priced
without the rules, which sign-off found clean, and were not looked at further.

Not checked
-----------

- Only the slow corner was compared stage by stage. The fast corner was loaded for the hold figure
  only.
- Only the flow's extraction was used, so the 274 ps against sign-off's slack (run e2) was not
  reproduced.
- On the extracted layouts the ECO's launch clock is 18 ps later than release 1.0's, almost all on
  ``clknet_0_clk`` (166.0 against 185.5 fF), a net that the ECO did not route. It is probably coupling
  to new wires nearby and was not traced.
