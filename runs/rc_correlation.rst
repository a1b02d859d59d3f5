RC correlation at global route
==============================

The specification asks that the global-route estimate give a net capacitance
within 10% of sign-off's extraction for at least 90% of the nets over 100 um.
``flow/measure_rc.py`` compares ``build/bsu/route_global_slow.spef`` with
sign-off's typical-corner extraction
(``build/signoff/bsu/parasitics/typ_1p20V_25C.spef``) and takes the net
lengths from ``build/bsu/final/bsu_final.def``. This run made three attempts
to close the gap in the scratch folder ``build/rc``, on copies of these files
and of ``build/bsu/route_global.odb``. None reached the target, so the flow
is unchanged.

Starting point
--------------

On the copies the script gave::

    rc correlation: 53.6% of 7898 nets over 100 um within 10% (limit 90%), median ratio 1.003,
    0 not compared, extraction build/rc/extracted_typ.spef, FAIL

The estimate was made again from the copied database, with the set-up and
extraction rules of ``flow/route.tcl``, and gave 53.6% with a median ratio of
1.005. The database holds the design after antenna repair, which the flow's
SPEF precedes. This second estimate is the reference of attempt 2.

With a tolerance of 20% the flow's estimate reaches 83.9% of the same nets.

The script now also gives the total capacitance that the driver sees, the
wire and the load pins. Both files declare ``PIN_CAP NONE``, so the pin
capacitance of the slow-corner Liberty is added to both sides alike. On run
f03 (``build/snap_f03``, with sign-off's typical-corner extraction) it gives::

    rc correlation, total capacitance: 69.2% of 7969 nets over 100 um within 10%, median ratio 1.003,
    pins 24.2% of the total in the median, 0 nets with other pins in the estimate,
    0 with an output port and no port load, not the verdict
    rc correlation: 53.1% of 7969 nets over 100 um within 10% (limit 90%), median ratio 1.005,
    0 not compared, extraction build/snap_f03/signoff_parasitics/typ_1p20V_25C.spef, FAIL

On the copies the total reaches 69.5% (median ratio 1.002). The verdict stays
on the wire capacitance. The pin load is exact and the same on both sides, so
it tells nothing of the estimate and only shrinks its error by the pins'
share of the total.

Comparison check
----------------

The comparison was checked for anything counted on one side only, before the
estimate was changed:

- Both files declare ``PIN_CAP NONE``, so neither total holds pin capacitance.
- All 7,898 nets have the same pins in both files.
- The extracted total is the grounded capacitance plus every coupling
  capacitance at its full value (the sum over the total is 1.000 in the
  median). The estimate holds grounded capacitance and no coupling entries.
  Both therefore count coupling once, as a load to ground.
- The extraction rules hold no via capacitance, and the estimate has none.
- Both are nominal. The typical-corner extraction is not scaled (its slow
  file is, by 1.12), and the estimate's slow and fast files are identical.

No systematic difference was found, and the median ratio of 1.003 agrees.
Pin and via capacitance, counted as sign-off counts them, therefore had
nothing to correct and were not made an attempt.

Cause
-----

Per micron of routed wire, the extracted capacitance of these nets runs from
0.122 to 0.218 fF/um between the tenth and ninetieth percentiles. It follows
the share of coupling in the net (correlation 0.92), which runs from 5% to
62%. The estimate from the rules also varies from net to net (0.123 to
0.214 fF/um) and follows the extraction with a correlation of 0.77, but the
ratio of the two still spreads from 0.84 to 1.20:

=====================  ======  ============  ==========
Coupling share         Nets    Median ratio  Within 10%
=====================  ======  ============  ==========
under 20%              2,130   1.111         44.4%
20% to 35%             1,740   1.012         54.5%
35% to 50%             1,977   0.972         56.3%
50% and over           2,051   0.935         59.9%
=====================  ======  ============  ==========

The spread does not average out along a net. The 748 nets over 800 um spread
from 0.876 to 1.195, against 0.819 to 1.199 for those of 100 to 200 um.
Which neighbours run beside a net, and at what spacing, is settled by the
detailed route, and the global route does not decide it. Even the detailed
route's own wire length on each layer, fit per layer and per pin to the
extraction, gives only 30.3% within 10% (fit and counted on all 7,898 nets,
so not held out). The lengths are not the problem. The neighbours are.

Attempts
--------

Attempts 1 and 3 were fit on the nets of one half of the die and checked on
the nets of the other half. The halves are split at the median x of the
nets' route guides (3,949 nets each). Attempt 2 takes its values from the
kit's extraction rules and was fit on no data.

=========================================================  ==========  ==========  ==========  ======  ==============
Estimate                                                   Fit on      Checked on  Within 10%  Median  10th to 90th
=========================================================  ==========  ==========  ==========  ======  ==============
extraction rules (the flow, ``route_global_slow.spef``)    none        all nets    53.6%       1.003   0.840 to 1.203
1: guide length and track usage per layer                  west half   east half   43.9%       0.949   0.784 to 1.174
1: same                                                    east half   west half   50.6%       0.983   0.822 to 1.196
1: with crossings of the adjacent layers                   west half   east half   45.5%       0.944   0.780 to 1.156
1: same                                                    east half   west half   50.2%       1.002   0.838 to 1.233
2: per-layer values, crowding factors from the rules       none        all nets    23.1%       0.811   0.636 to 1.018
3: rules estimate, corrected for usage and parallel runs   west half   east half   50.7%
3: same                                                    east half   west half   52.5%
=========================================================  ==========  ==========  ==========  ======  ==============

Attempt 1 is a congestion-aware estimate of its own. The route guides were
written from the copied database with ``write_guides``. Each wire segment of
a net on Metal2 to Metal5 was given its length and the mean track usage of
the gcells that it crosses, which is the count of the other nets' segments
on that layer over the tracks of a 7.2 um gcell (15 on Metal2 and Metal4, 17
on Metal3 and Metal5). The capacitance of a net is the sum over its segments
of the length times a ground-and-fringe value plus a coupling value scaled by
the usage, both per layer, and a value per pin. The values were fit by least
squares on the relative error. The usage term lifts the held-out figure from
31.2% and 22.6% for length alone to 43.9% and 50.6%, still below the
estimate from the rules. The usage correlates 0.72 with the extracted
capacitance per micron but only -0.13 with the ratio of extraction to the
rules estimate, which already takes account of what the usage tells.

Attempt 2 uses the layout tool's own option for crowding (tools/README.rst,
section Global-route estimates), which prices a wire between a factor for a
lone wire and one for a crowded wire. It acts only on the per-layer values of
``flow/setup.tcl``, not on the rules. The factors were taken from each
layer's table over the layer below in the kit's extraction rules: an
isolated wire's ground capacitance, and two neighbours at minimum spacing
plus the ground capacitance at that spacing, each over the per-layer value.

======  ===============  ===========  ============
Layer   Per-layer value  Lone wire    Crowded wire
======  ===============  ===========  ============
Metal2  0.1758 fF/um     0.334        1.434
Metal3  0.1659 fF/um     0.293        1.521
Metal4  0.1656 fF/um     0.285        1.533
Metal5  0.1646 fF/um     0.283        1.535
======  ===============  ===========  ============

The correlation of the ratio with the coupling share fell from -0.52 to
-0.19, but the median fell to 0.811 and the spread widened. Centered, it
would run from 0.78 to 1.26, wider than the rules estimate. Two probes only
checked that the option acts. The per-layer values with both factors at 1
gave 28.9%, and with factors of 0.7 and 1.4 on every layer 46.4%. Neither
was fit.

Attempt 3 corrects the rules estimate of each net by a factor fit on the
logarithm of the ratio. The terms are the track usage of attempt 1, the
length of a net's route that runs beside another net in the same gcells on
the same layer for at least five gcells (36 um), the number of such
partners, the share of the longest of them, and the logarithm of the length.
It reached 56.0% and 50.7% on the halves that it was fit on, and 50.7% and
52.5% on the others. No term correlates with the ratio by more than 0.16 in
magnitude.

Result
------

The target is missed. The best estimate remains the flow's own, from the
extraction rules, at 53.6%. None of the three attempts was wired into the
flow, and the verdict of ``flow/measure_rc.py`` and its bad-input test are
unchanged. The spread comes from the neighbours that the detailed route
gives each net, and the global route holds no information that predicts it
on this design.

Scripts
-------

The scratch scripts of ``build/rc`` were rewritten as the four scripts
below, which import the SPEF and DEF parsing of ``flow/measure_rc.py``. The
Python scripts take their files as arguments. The layout script takes them
from the environment, as the flow's other layout scripts do, and its
``BUILD_DIR`` gives only the set-up, which is the same in ``build/bsu`` and
in the snapshot.

==============================  ==========================================  ======================================
Script                          Scratch scripts it replaces                 Gives
==============================  ==========================================  ======================================
``flow/rc_study_estimate.tcl``  ``session.tcl``, ``base.tcl``, ``opt.tcl``  estimate and route guides of a database
``flow/rc_study_spread.py``     ``an1.py`` to ``an3.py``, ``look.py``,      comparison check, cause, spread of an
                                ``pins.py``, ``quick.py``                   estimate
``flow/rc_study_guides.py``     ``feat.py``, ``own.py``                     attempt 1
``flow/rc_study_parallel.py``   ``parallel.py``, ``reg3.py``, ``reg.py``    attempt 3
==============================  ==========================================  ======================================

On the copies they were run in ``build/rcstudy_work/f01`` as follows, and
on run f03 with the snapshot's database, SPEF, DEF and extraction in
``build/rcstudy_work/f03``::

    RC_DB=build/rc/route_global.odb RC_SPEF=build/rcstudy_work/f01/rules.spef \
      RC_GUIDES=build/rcstudy_work/f01/guides.txt RC_CROWDING=none \
      BUILD_DIR=build/snap_f03/bsu FLOW_THREADS=4 \
      LAYOUT -exit -no_init -threads 4 -log rules.log flow/rc_study_estimate.tcl
    $PYTHON_EXE flow/measure_rc.py --estimate ESTIMATE \
      --extracted build/rc/extracted_typ.spef --def build/rc/final.def
    $PYTHON_EXE flow/rc_study_spread.py --estimate ESTIMATE \
      --extracted build/rc/extracted_typ.spef --def build/rc/final.def
    $PYTHON_EXE flow/rc_study_guides.py --guides build/rcstudy_work/f01/guides.txt \
      --estimate build/rcstudy_work/f01/rules_slow.spef \
      --extracted build/rc/extracted_typ.spef --def build/rc/final.def

``LAYOUT`` is the layout tool of the tools' make include. It writes the
estimate once for each corner (``rules_slow.spef`` and ``rules_fast.spef``,
which are the same). ``RC_CROWDING=rules`` gives attempt 2, and ``"1 1"`` or
``"0.7 1.4"`` its two probes. ``flow/rc_study_parallel.py`` takes the
arguments of ``flow/rc_study_guides.py``. ESTIMATE is the flow's
``route_global_slow.spef`` or one written by the layout script.

The crowding factors are set through a procedure ``set_layer_crowding LAYER
LONE CROWDED`` of the layout hooks, because the option behind it belongs to
one tool (Tools, section Global-route estimates), and the script stops with
an error without it. The runs below used the same procedure defined outside
the repository, before it was added to the hooks. Every estimate that the layout script wrote
from the copied database is byte for byte the file of the same attempt in
``build/rc``.

.. list-table::
   :header-rows: 1

   * - Figure in this record
     - Script, estimate
     - Copies (f01), now
     - Snapshot of f03
   * - starting point, 53.6% of 7,898 nets, median ratio 1.003
     - ``measure_rc.py``, the flow's
     - made again, same
     - 53.1% of 7,969, 1.005
   * - starting point, re-made estimate, 53.6%, median ratio 1.005
     - ``rc_study_estimate.tcl`` (``none``), ``measure_rc.py``
     - made again, same (file identical to ``base_slow.spef``)
     - 53.2%, 1.007
   * - 83.9% within 20%
     - ``measure_rc.py --tolerance 20``, the flow's
     - made again, same
     - 83.9%
   * - ``PIN_CAP NONE`` in both files, the same pins on all 7,898 nets,
       ground plus coupling over the total 1.000
     - ``rc_study_spread.py``, the flow's
     - made again, same
     - same, on 7,969 nets
   * - no via capacitance in the extraction rules
     - none, read from the rules
     - cannot be made by a script; the rules file holds no via entry
     -
   * - typical extraction not scaled, slow by 1.12; the estimate's slow and
       fast files identical
     - none, checked by hand
     - not made again, because the copies hold the typical extraction only;
       the estimate's files are identical
     - slow 1.12 and fast 0.88 times typical on every net; the estimate's
       files are identical
   * - extracted 0.122 to 0.218 fF/um, correlation 0.92 with the coupling
       share of 5% to 62%
     - ``rc_study_spread.py``, re-made
     - made again, same
     - 0.122 to 0.217, 0.92, 5.4% to 61.6%
   * - estimate 0.123 to 0.214 fF/um, correlation 0.77, ratio 0.84 to 1.20
     - ``rc_study_spread.py``, re-made
     - made again, same (the flow's gives 0.123 to 0.213 and 0.76)
     - 0.123 to 0.213, 0.77, 0.841 to 1.204
   * - table of coupling share
     - ``rc_study_spread.py``, re-made
     - made again, same (the flow's gives 44.6%, 55.5%, 55.8%, 59.1%)
     - 42.6%, 55.0%, 56.6%, 59.6% within 10%, medians 1.115, 1.014,
       0.970, 0.939
   * - 748 nets over 800 um from 0.876 to 1.195, 100 to 200 um from 0.819
       to 1.199
     - ``rc_study_spread.py``, re-made
     - made again, same
     - 732 nets from 0.887 to 1.215, 0.821 to 1.196
   * - routed lengths fit on all nets, 30.3%
     - ``rc_study_spread.py``
     - made again, same
     - 30.4%
   * - halves of 3,949 nets; rules row of the attempts table, 53.6%, 1.003,
       0.840 to 1.203
     - ``rc_study_guides.py``; ``rc_study_spread.py``, the flow's
     - made again, same
     - 3,984 and 3,985; 53.1%, 1.005, 0.840 to 1.204
   * - attempt 1, 43.9% and 50.6%; with crossings 45.5% and 50.2%; medians
       and spreads of the table
     - ``rc_study_guides.py``, re-made
     - made again, same
     - 43.7% and 51.8%; 44.1% and 51.1%
   * - attempt 1, length alone 31.2% and 22.6%; 15 and 17 tracks; usage
       correlation 0.72 and -0.13
     - ``rc_study_guides.py``, re-made
     - made again, same
     - 31.3% and 22.2%; same tracks; 0.72 and -0.12
   * - attempt 2, 23.1%, 0.811, 0.636 to 1.018; correlation -0.52 to
       -0.19; factor table
     - ``rc_study_estimate.tcl`` (``rules``), ``rc_study_spread.py``
     - made again, same (file identical to ``crowd_rules_slow.spef``)
     - 23.3%, 0.811, 0.637 to 1.011; -0.52 to -0.18; same factors
   * - attempt 2 probes, 28.9% and 46.4%
     - ``rc_study_estimate.tcl`` (``"1 1"``, ``"0.7 1.4"``),
       ``rc_study_spread.py``
     - made again, same (files identical to ``nofit_11_slow.spef`` and
       ``nofit_wide_slow.spef``)
     - 29.5% and 45.8%
   * - attempt 3, 56.0% and 50.7% fit, 50.7% and 52.5% checked; no term
       over 0.16
     - ``rc_study_parallel.py``, re-made
     - made again, same (largest term 0.154)
     - 56.0% and 50.1% fit, 50.0% and 53.7% checked; largest term 0.139

The centered spread of attempt 2 (0.78 to 1.26) is its spread over its
median. On the copies the rules estimate itself gives 51.3% on the east half
and 56.0% on the west, so attempts 1 and 3 also stay below it half by half.

Some scratch files, and parts of others, were not kept. ``an3.py`` stops
with an undefined name after its correlations, and ``help.tcl`` and
``h2.tcl`` only print the tool's help. ``reg.py`` also fit a correction with per-layer terms (52.2% and
55.1% checked), which this record does not give. The SPEF files
``crowd_11``, ``crowd_wide``, ``fit_11`` and ``fit_wide`` are identical to
the rules estimate, because their factors were set while the rules were in
force. ``model_openroad`` and ``crowd_rules_centers``, the two other estimate
modes of the tool notes, give 26.3% each with ``rc_study_spread.py``, and the
commands that made them were not kept.

Failed or not checked
---------------------

- All three attempts stayed below the starting figure on the same
  comparison.
- Only this design and its one global route were used. The halves of the die
  are not independent designs.
- The estimate before repair at global route, and the slow and fast files of
  sign-off's extraction, were not compared.
- The scripts of the attempts are not part of the flow. Section Scripts
  gives their kept versions.
