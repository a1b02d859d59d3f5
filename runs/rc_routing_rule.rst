Spacing rule for long nets
==========================

The global-route estimate of the beam-steering unit misses the target of
the specification, which asks for 90% of the nets over 100 um within 10% of
extracted capacitance. The RC correlation record (RC correlation at global
route, section Cause) traced the spread to coupling, which only the detailed
route settles. This run tried to make that coupling predictable on the
routing side. Long signal nets were given a non-default rule with double
spacing on Metal2 to Metal5, so that the detailed route could place no
neighbour at minimum spacing beside them, and the estimate would price them
as double-spaced wires. The rule was not kept, because the detailed router
gave up its spacing on nearly every net that held it.

Idea
----

In the kit's extraction rules a wire couples to a neighbour only below
0.42 um of spacing. From 0.42 um on, each side of a wire adds a fringe
capacitance that falls slowly with the distance to its neighbour. A wire
under the rule sees its nearest neighbour two tracks away, 0.76 um on the
vertical layers (0.48 um pitch) and 0.64 um on the horizontal ones
(0.42 um pitch). Its capacitance then lies within about 20% of one value
whatever the neighbours are, where a wire at minimum spacing spans a factor
of 2.3 (Metal2 over Metal1: 0.118 fF/um alone, 0.270 fF/um between two
neighbours at minimum spacing).

The other candidate, global-route layer adjustments that leave the detailed
router room, was not tried. It changes where the crowding falls but not
which neighbours a net gets, so it cannot narrow the spread that the
correlation record found.

Rule and estimate
-----------------

``flow/long_net_rule.tcl`` creates the rule ``long_net`` with double
spacing on the layers in ``long_net_layers`` and the default width and
spacing on the others. It gives the rule to every signal net whose pins span
more than ``long_net_length`` in half-perimeter and that holds no rule yet.
The trial route stage sets both variables and sources the file ahead of
the first global route, and again after repair, so that the nets made by
buffering take the rule before their routes are updated.

The per-layer values below come from each layer's table over the layer
below in ``IHP_rcx_patterns.rules``, in the way ``flow/setup.tcl`` derives
the values in ``build/.../setup/rc.tcl``. The set-up value is a wire with
one neighbour at minimum spacing and the other side empty. The value under
the rule is a wire with one neighbour at the nearest spacing that the rule
allows and the other side empty, that is the fringe at that spacing plus
the fringe of an isolated wire. The range runs from a lone wire to one with
neighbours on both sides at that spacing. The model (coupling plus fringe,
each taken per side at that side's spacing) was checked by extracting a
test layout of straight 100 um Metal2 and Metal3 wires at set spacings
with the flow's extraction, which reproduced the sums to within 1%.

======  ============  ========  ============  ==============  =====
Layer   Set-up value  Spacing   Value, rule   Range, rule     Ratio
======  ============  ========  ============  ==============  =====
Metal2  0.1758 fF/um  0.76 um   0.1263 fF/um  0.118 to 0.135  0.718
Metal3  0.1658 fF/um  0.64 um   0.1185 fF/um  0.097 to 0.140  0.715
Metal4  0.1656 fF/um  0.76 um   0.1129 fF/um  0.094 to 0.131  0.682
Metal5  0.1646 fF/um  0.64 um   0.1171 fF/um  0.093 to 0.141  0.711
======  ============  ========  ============  ==============  =====

The spacing is the edge spacing to the nearest track that the rule leaves
free, and the ratio is the value under the rule over the set-up value.

The layout tool's help does not say whether its estimate follows a net's
rule, so this was measured. The estimate is taken from the extraction rules
(``estimate_from_rules``), and with the rules in force the per-layer values
do not enter it (Tools, section Global-route estimates). On one and
the same global route of ``cts.odb``, giving the rule to the 5,987 nets over
100 um lowered their estimate by a median ratio of 0.750 (0.556 to 0.983
over all of them) and left every other net unchanged. That agrees with the ratios in the
table, so the estimate follows the rule through the extraction rules, and
no per-layer value had to be changed.

Runs
----

Both variants and the baseline ran from ``build/snap_f03/bsu/cts.odb`` (run
f03's clock tree stage) with 4 threads. The baseline ran once beside each
variant and gave the same figures both times, in 53 s and 36 s of route.
The rule over 400 um ran beside the baseline, and the complete run of the
rule over 100 um overlapped only the last five minutes of it. The baseline is the route stage as it stood during these runs, which
``runs/rc_routing_base.patch`` makes from ``flow/route.tcl`` and
``flow/margins.tcl`` of commit 227c1d4 (``patch -p1``). The trial stage is
``runs/rc_routing_rule.patch`` on the same commit, and differs from the
baseline only in the lines that source the rule. The extraction is the flow's own (``flow/finish.tcl`` with the
kit's rules, the same rules as sign-off's) in each build folder, not
sign-off's. The correlation is ``flow/measure_rc.py`` with
``--estimate .../route_global_slow.spef --extracted .../final/bsu_final.spef
--def .../final/bsu_final.def``.

The first form took the specification's own length of 100 um. Its detailed
route began with 379,000 violations, and 88% of a sample of 19,535 in the
router's report involve a net with the rule, the largest groups being shorts between
two ruled nets on Metal4 and Metal5. The one adjustment raised the
threshold to 400 um, which keeps the ruled wire under a quarter of the
route and nearly halves it on Metal5 (see Cost). Over 200 um the ruled wire
on Metal5 would still have been 644 mm of the 716 mm over 100 um, so that
threshold was only global-routed, not routed in detail.

==============================  ==================  ====================  ==================
Figure                          Baseline            Rule over 100 um      Rule over 400 um
==============================  ==================  ====================  ==================
build folder, under ``build``   ``ndr_base/bsu``    ``ndr_work/bsu/``     ``ndr_work/bsu``
                                                    ``form100/run``
nets given the rule             none                5,987 and 26          1,331 and 71
global route overflow           421 edges by 484    127 edges by 146      46 edges by 55
                                tracks              tracks                tracks
overflow after repair           389 edges by 460    3 edges beyond        49 edges by 57
                                tracks              their free tracks     tracks
setup WNS after repair          +0.02 ns            +0.28 ns              -0.89 ns
detailed route violations       0                   0                     0
antenna violations              0                   0                     0
ruled wire kept at the rule     none                192 of 2,373 mm       52 of 1,209 mm
extracted setup WNS             +0.48 ns            -0.33 ns              -0.67 ns
extracted hold WNS              +0.05 ns            +0.05 ns              +0.07 ns
within 10%, wire capacitance    55.1% of 8,405      33.6% of 8,192        45.6% of 8,198
median ratio                    0.971               0.861                 0.972
within 10%, with pin loads      69.5%               45.2%                 59.0%
route and finish run time       36 s and 5 s        972 s and 3 s         751 s and 5 s
==============================  ==================  ====================  ==================

The nets given the rule are those of the first global route and those that
repair made. The overflow counts gcell edges over the adjusted capacity and
the tracks by which they exceed it. The ruled wire kept at the rule is the
routed length of the nets that hold the rule less the length that the final
DEF writes at the default rule. The line with pin loads is the script's
second figure, which adds the Liberty pin capacitance to both sides and is
not the verdict. An earlier baseline run on the route stage as it stood
before the repair margins were added to it is not used.

The figure lines of the rule over 400 um::

    stage route_repaired setup_wns_ns -0.890 setup_tns_ns -1.57 hold_wns_ns 0.070 hold_tns_ns 0.00 area_um2 1472418
    stage final setup_wns_ns -0.670 setup_tns_ns -1.02 hold_wns_ns 0.070 hold_tns_ns 0.00 area_um2 1472429
    rc correlation: 45.6% of 8198 nets over 100 um within 10% (limit 90%), median ratio 0.972, 0 not compared,
    extraction build/ndr_work/bsu/final/bsu_final.spef, FAIL

Cause
-----

The rule did not reach the layout. The global router gave up the rule on at
least 1,000 nets in each variant (the log reports no more than 1,000), and
so planned too few tracks for the rest. The detailed router then began with
379,000 violations over 100 um and 195,000 over 400 um, against 4,700 in
the baseline, and the count rose in the next pass. After three and four
iterations it gave up the spacing of 5,855 and 1,804 nets and routed again
at the default rule, which then closed without violations. The final DEFs
still name the rule on 7,020 and 2,021 nets, but 92% and 96% of their wire
is written at the default rule.

The estimate, in contrast, priced every net with the rule as double-spaced,
also where the global router had dropped it. On the nets over 100 um of
routed length:

================  ======  ===========  ===========  ======  ==========
Run and nets      Nets    Estimate     Extraction   Median  Within 10%
================  ======  ===========  ===========  ======  ==========
100 um, ruled     6,479   0.136 fF/um  0.172 fF/um  0.813   27.8%
100 um, others    1,713   0.156 fF/um  0.152 fF/um  1.036   55.6%
400 um, ruled     1,848   0.131 fF/um  0.183 fF/um  0.735   12.2%
400 um, others    6,350   0.169 fF/um  0.166 fF/um  1.012   55.3%
================  ======  ===========  ===========  ======  ==========

The capacitance per micron is the median of each net's total over its routed
length, and the median is that of the ratio of estimate to extraction. The
extraction of the ruled nets runs from 0.11 to 0.21 fF/um between the tenth
and ninetieth percentiles, as wide as that of the other nets, so they were
routed at minimum spacing. With the rule over 100 um, setup repair worked to
an estimate that was too low on most long nets, and the extraction found
0.33 ns short where the estimate had shown 0.28 ns in hand. With the rule
over 400 um the repair did not close even on its own estimate. Its worst
path has a 0.20 pF net on a small driver with a slew of 2.6 ns, which
repair would have mended, so that net was most likely routed anew in the
update of the routes after repair, which moved nets around the crowding
that the 71 new ruled nets caused. This was not traced further.

Cost
----

The rule keeps the next track free on each side of a wire, so it costs one
to two more tracks per unit of ruled wire. The baseline route carries
3,595 mm of wire, 939 mm of it on Metal5, and the nets above each threshold
carry:

=========  =====  ===========  ==============  ========================
Threshold  Nets   Routed wire  Wire on Metal5  Nets over 100 um covered
=========  =====  ===========  ==============  ========================
100 um     5,987  1,788 mm     716 mm          5,465 of 8,405
200 um     3,100  1,374 mm     644 mm          2,742 of 8,405
400 um     1,331  809 mm       401 mm          1,168 of 8,405
=========  =====  ===========  ==============  ========================

The threshold is taken on the half-perimeter after placement, and the wire
and the coverage on the baseline's routed DEF. The raw track length of the
die is about 4.7 m on each of Metal2 and Metal4 and 5.4 m on each of Metal3
and Metal5, before the macros and the power grid take their share. The
rule over 100 um would therefore add 1.8 to 3.6 m to a route of 3.6 m, and
raise the use of Metal5 from 17% of its raw tracks to between 31% and 44%,
where the baseline already has gcells over capacity. Even that rule covers
only two thirds of the nets that the figure counts, because many nets with
more pins are longer than their span.

Verdict
-------

Not kept. ``flow/route.tcl`` does not source the rule, and
``flow/long_net_rule.tcl`` with the two patches stays as the record of the
trial. The target
needs the rule on nearly all of the 8,405 nets over 100 um, which carry more
than half of the wire, and on this die the detailed router cannot keep the
spacing of even the 1,402 nets over 400 um. Where it gives the spacing up,
an estimate that follows the rule is worse than one that ignores it. A rule
of this kind can only help where a few long nets need it and the die has
the tracks, and then it mends the estimate of those nets alone.

Failed or not checked
---------------------

- The first form (over 100 um) was stopped once after six minutes of
  detailed route with 781,000 violations and rising, then run again to its
  end in ``build/ndr_work/bsu/form100/run`` from the trial stage
  with the threshold at 100 um. Its figures come
  from that second run.
- The threshold of 400 um was the one adjustment. Global routes with the
  rule over 200 um and 400 um ran before it, and lost the rule on at least
  1,000 nets each. No detailed route ran over 200 um.
- The extracted capacitance of nets that keep the double spacing was not
  measured, since the router kept the rule on only 4% to 8% of the ruled
  wire. The values of the first table rest on the rules and the test layout
  alone.
- ``flow/route.tcl`` has changed since these runs (a further electrical
  repair, a don't-use list for repair and a clock skew line among others).
  The patches hold the stage as it was run, and the rule was not tried on
  the newer stage.
- Sign-off's extraction was not run on any of these layouts, and clock nets
  were left out of the rule.
- Only run f03's clock tree database was used, with one router seed.
