Release 1.2: the 150 MHz grade (runs g1 to g5)
==============================================

Release 1.2 is a new layout of release 1.1's function with ``clk`` at 6.667 ns, on release 1.1's
outline and pins, with spare cells (section 150 MHz speed grade of the specification). Run g3 is
``make grade-gds grade-design`` followed by ``signoff run signoff/bsu150.toml --record`` and the
project's figures of the layout (``make grade-figures grade-spares grade-scan-check grade-x-check
grade-check-views``). The grade is laid out by the release flow in a make of its own
(``flow/grade150.mk``), in ``build/bsu150``, from release 1.1's patched sources, with its own
constraints, pins, margins, placement settings and repair. Setup and hold below are sign-off's where
sign-off is named, and the flow's stage records otherwise.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Changed
     - Gained, or found
   * - g1
     - First layout: release flow at 6.667 ns, spares after global placement with every input tied
       low, nominal wire estimate with the release margins.
     - Placement kept only +0.567 ns against the 0.85 ns margin, all of it on the macros' read paths
       (5.42 ns clock to output) under ideal clocks. With the tree's 0.40 ns macro advance given as
       clock latency at placement it kept +0.960 ns. The bands were placed at 66.7% and 66.8%, over
       65%. A check of the pins found 332 of 362 placed anew (review row G1). The worst end at
       global route was the enable of a register-file clock gate (+0.27 ns), behind weak drivers
       that setup repair, which does not take gating checks as ends, never sized.
   * - g1b
     - Global placement density 0.55 instead of 0.56.
     - Bands at 65.9% and 66.9%: no better, since the lanes' logic stays beside its macros. Not kept.
   * - g2
     - Pins copied from the release floorplan, spare flops clocked from ``clk``, sizing of the cells
       on the worst path into each gate under the margin and a repair by sizing alone ahead of the
       buffering repair, and a global-route estimate with the slow corner's 1.12 on the kit's
       capacitance, repaired to 0.45 ns.
     - Frozen pins, pin order and outline passed. Placement +0.968 ns, clock tree +0.870 ns, global
       route +0.35 ns, extracted (flow) +0.76 ns; sign-off setup +0.807 ns and hold +0.083 ns. The
       scaled estimate read the worst slack 0.41 ns below extraction, which misses the 150 ps
       correlation, so it was not kept.
   * - g3
     - The kit's nominal estimate again, repaired to an end-by-end margin of 0.70 ns.
     - Global route +0.70 ns against +0.699 ns at sign-off (1 ps), 2,860 um2 less repair than g2,
       and every stage over its margin.
   * - g6
     - Partial placement blockages during global placement, 90% over both logic bands and 85% over
       the gap of row L0 (section Band density, run g6).
     - Every region placed at 63.8% or less, sign-off setup +0.771 ns and hold +0.104 ns, but the
       ``clk`` skew rose to 0.373 ns against the bound of 0.33 ns, so it was not kept.

No gating end fell under its stage margin in g2 and g3 (``gating ends: 0 of 0 sizes kept`` in both
stage logs), so the gating step changed nothing there. ``make grade-gating-trial`` tries it on run
g3's clock tree database against a margin 0.5 ns above the worst gating slack. The first such trial
stopped in the step's lookup of the stronger cell, an error that runs g2 and g3 had never reached.
After the fix the trial kept 11 of 13 sizes and moved the worst gating slack from +1.064 to +1.067 ns,
since the worst gate's path is held by cells that have no stronger size, and the grade's layout
rebuilt from the fixed step is identical to run g4's. No RTL change was needed, since every stage
kept its margin.

The global-route estimate
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's twenty worst global-route paths read about 0.4 ns pessimistic against extraction, and
the run record of release 1.0 found that capacitance gives most of it. The paths were taken again end
by end on release 1.0's layout (``flow/estimate_bias.py`` and ``flow/estimate_bias.tcl``; ``make
grade-estimate-study`` gives the end-by-end tables). The
pessimism is a selection. The estimate errs net by net between 0.71 and 1.17 of the slow extraction
(10th to 90th percentile), following the coupling that global routes cannot see, and the paths that it
calls worst are those whose loads it overstates (median ratio 1.019 on their nets against 0.904 on all
others). The forced-path comparison also misses that another path to the same end becomes the worst.
End by end, the estimate is optimistic instead, by 0.21 to 0.28 ns on setup-critical ends, because
sign-off takes the slow corner's capacitance 12% above the kit's nominal rules and the estimate from
the rules is nominal at both corners.

Run g2 corrected that bias in the estimate, and the design's worst slack then read 0.41 ns below
extraction, as the same scaling had done on release 1.0 (+0.312 against +0.735 ns). Run g3 keeps the
nominal estimate and corrects the margin, which had come from the forced paths. With the nominal
estimate, every end of release 1.0 that missed a target once extracted was caught by a margin of
0.685 ns (the 12 ends under 1.0 ns once extracted), so the grade repairs global routes to 0.70 ns
(release 0.80 ns).

Stage margins of run g3
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ns (slow)
     - Margin ns
     - Hold ns (fast)
     - Design area um2
   * - synthesis (its own estimate)
     - +0.07
     -
     -
     - 1,280,989
   * - placement (ideal clocks, macros 0.40 ns early)
     - +0.968
     - 0.85
     -
     - 1,494,255
   * - clock tree
     - +0.870
     - 0.50
     - +0.100
     - 1,531,268
   * - global route, before repair
     - -0.150
     -
     - +0.040
     - 1,531,268
   * - global route, repaired
     - +0.700
     - 0.70
     - +0.150
     - 1,545,597
   * - final, flow's extraction
     - +0.660
     -
     - +0.080
     - 1,545,602
   * - final, sign-off
     - +0.699
     -
     - +0.077
     -

Global route after repair left 43 gcells over capacity (release 1.0: 359), and detailed route ended
with no violation. The worst paths at sign-off are in ``grade150_paths.txt`` beside this record. The
worst setup end runs from ``u_regs.frame_req`` through the frame timer's reload to
``u_sweep.timer_count[11]`` (+0.699 ns). The worst hold end is the removal check of ``hresetn`` at
``u_ahb.irq_enable[0]`` (+0.077 ns), as in release 1.0.

.. image:: grade150_layout_small.png
   :width: 480

*Routed layout of run g3, on release 1.1's outline, macros and pins.*

.. image:: grade150_density.png
   :width: 480

*Placement density of run g3; the logic bands between the macro rows are the densest regions.*

Spare cells
-----------

.. image:: grade150_spares.png
   :width: 600

*The 119 spare clusters of run g3, marked.*

``make grade-spares`` on run g3::

    utilization: 54.83% (cells 844701 um2 over 1540716 um2 of core less macros and keep-out), target 53% within 0.45%, FAIL
    spares: 119 clusters, area 22887 um2 (1.49% of the free core), worst register distance 140.7 um at
      u_attitude.gen_pending\[1\].component\[9\]$_DFF_PP0_, mean 57.6 um, bound 150.0 um, 0 faults, pass
    starting utilization: 54.83% without spares, 56.32% with them

``make test-grade-spares`` runs the distance figure on release 1.1's layout, which has no spares, and
expects it to stop with ``holds no spare cluster``. It did.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r1 (release 1.0)
     - Run e1 (release 1.1)
     - Run g3 (release 1.2)
   * - ``clk`` period
     - 7.5 ns
     - 7.5 ns
     - 6.667 ns
   * - setup, func, slow, sign-off
     - +0.735 ns
     - +0.734 ns
     - +0.699 ns
   * - hold, every mode and corner, sign-off
     - +0.093 ns
     - +0.094 ns
     - +0.077 ns
   * - scan shift setup, slow, sign-off
     - +5.774 ns
     -
     - +4.324 ns
   * - clk skew among registers, slow (bound)
     - 0.298 ns (0.35)
     - 0.275 ns (0.35)
     - 0.282 ns (0.33), sign-off 0.284 ns
   * - hold cells, and on paths under 0.5 ns of setup slack
     - 1,116, none
     - 1,124, none
     - 1,542, none (least setup slack through one 0.811 ns)
   * - global-route WNS against sign-off's (limit 150 ps)
     - 5 ps
     - 274 ps (run e2)
     - 1 ps
   * - global-route RC correlation, wire (target 90%)
     - 57.6%
     - 54.1%
     - 52.7%
   * - synthesized cells, placed cells, cell area
     - 38,360, 48,563, 916,807 um2
     - 39,267, 49,379, 943,187 um2
     - 39,504, 52,309, 974,926 um2
   * - power on the workload, typical corner
     - 32.4 mW at 133 MHz
     - 34.5 mW at 133 MHz
     - 39.4 mW at 150 MHz (clock tree 10.4 mW)
   * - static IR drop, worst rail
     - 0.114%
     - 0.118%
     - 0.788% (VSS, 9.46 mV)
   * - longest scan chain
     - 1,126
     - 1,193
     - 1,164

The power figures are sign-off's, at the typical corner with the workload's activity, and estimates,
since the macros enter through their Liberty tables. The grade draws 14% more than release 1.1 for
12.5% more clock. Its worst IR drop sits on the VSS rails of the two bottom rows in the gap of macro
row L0 (x = 600 to 630 um), where the grade places the memory test's start synchronizer and address
register beside the south test pins. It is within the 3% limit, and the cause of the higher figure
against release 1.1 was not looked into further.

The sign-off run of run g3 ended::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    FAIL  bench        15 of 16 items passed
    SIGNOFF FAIL bsu150 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim

The bench's ``band_change`` run and the groups that repeat it (coverage, mutants, gate-level
simulation) stand in ``signoff/pending`` since that run, so the same result now ends SIGNOFF OPEN.

The bench at 6.667 ns
---------------------

Sign-off runs the bench with the first clock's period. At 6.667 ns the ``band_change`` run fails on
seeds 1, 2 and 5. Its second frame-follow trial issues ``FRAME_REQ`` 524 cycles before the commit of a
measurement solution, a lead set for the write delay at 7.5 ns. At 6.667 ns, ``hclk`` is almost exactly
three core cycles, the write lands 13 cycles after its issue instead of 10, and the first frame's last
word leaves one cycle before the solution arrives. The pending request and the solution then meet
while no frame is in flight and start one frame, as the interface specification requires, where the
trial expects a second frame to start and be aborted. The trial then waits for the next trial's frame,
and the next trial runs late and waits for a frame that nothing requests. The design was traced cycle
by cycle through both trials: it held the request, started one frame with the new solution, ended
every frame with ``wt_last`` and never stopped with a frame open. The same trial fails at 7.5 ns when
its request is moved two or three cycles later, and six of ten seeds at 7.5 ns were one cycle from it,
so the release bench is exposed too. The bench is locked, so the run stays as it is.
``make band-load-check-150-ratio`` runs every bench run at 6.667 ns and passes only while exactly
those three runs fail with that message and the bank load check passes in all fifteen.

The bank load check
-------------------

``tb/bsu_band_load_check.sv`` is bound into the design beside the locked bench. It checks that the
band registers take each landed write in the next cycle, that the bank of the new frame's parity holds
in cycle s + 2 the settings landed up to the start cycle s, and that a bank changes only at the end of
cycle s + 1 of a start of its own parity. ``make band-load-check`` runs it with every bench run that
starts frames and ``band_change`` on seeds 1 to 5 (4,184 bank loads, 1,692 of them changing a known
value, writes landing in s 25 times and in s + 1 17 times). ``make band-load-check-bad`` applies
``tests/band_load/late_odd_bank.patch``, an odd bank loading one cycle late, and expects the check to
fail. It failed in all fifteen runs, naming the odd bank, while the bench itself printed BENCH PASS.
On release 1.2's sources it passes as on release 1.1's (``make band-load-check-150``).

Release 1.0 and 1.1 unchanged
-----------------------------

The flow scripts now take a grade's settings from the environment and read the same files as before
when none is given. Run g4 is ``make signoff`` from a clean checkout of commit 07c682e (39 minutes).
It rebuilt releases 1.0 and 1.1 with the changed scripts, and both final DEFs are identical to those
of run e2, whose DEFs equal runs r1 and e1. The grade's final DEF is identical to run g3's. The three
sign-off runs ended::

    SIGNOFF PASS bsu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bsu-band_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN bsu150 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

The project's checks after them passed but for the RC correlation of all three layouts and the
global-route WNS correlation of release 1.1, which stand in ``signoff/pending``, so ``make signoff``
ended with an error after running everything.

Run g5 on a new machine
-----------------------

Run g5 is ``make signoff`` on a machine that held none of the earlier build folders (commit deae70f,
46 minutes). All three layouts were built again from the committed files, and the three sign-off runs
ended as in run g4. Every figure that ``runs/signoff.csv`` records for the three configurations (15
each, setup and hold slack, power and wire length among them) came out equal. The final DEFs of run g4
were not kept, so their checksums, taken from run g5, are now committed in ``runs/final_defs.sha256``
and ``make check-final-defs`` compares a rebuild with them. After the tied-low helper of the clock tree,
floorplan and spare scripts moved into the flow's common set-up, all three layouts were rebuilt and
matched those checksums.

Run g7 is ``make signoff`` from a clean checkout of commit ee2a8be (45 minutes), with the grade's
function groups under the bench change side by side with the three sign-off runs. It ended as run
g5, with SIGNOFF PASS for ``bsu`` (29 passed) and ``bsu-band_eco`` (30 passed) and SIGNOFF OPEN for
``bsu150`` (26 passed, open on bench, coverage, mutants and gate-level simulation). The clone had no
locked limits beside it, so the lock check was not applicable there, and ``signoff lock`` passed in
the working copy instead. All three final DEFs matched ``runs/final_defs.sha256``, and the project's
checks failed only on the misses in ``signoff/pending`` (the RC correlation of the three layouts,
release 1.1's global-route WNS correlation and the grade's starting utilization).

Bench change
------------

Over seeds 1 to 10 the locked bench's ``band_change`` run fails at 6.667 ns on seeds 1, 2, 5, 8 and 10.
``tests/band_change/lead.patch`` changes only the frame-follow trials (44 lines added, 5 removed). The
request goes out 640 cycles ahead of the solution, and a stall inside the first frame, sized from that
frame's observed first word, ends the frame 2 and 4 cycles before the solution. The trial then checks
that end, the frame's ``wt_last`` and the single abort. ``make band-change-lead`` ran seeds 1 to 10 at
both periods, and all 20 passed with the ends at 2 and 4 cycles after stalls of 111 to 115 cycles.
``make band-change-lead-bad`` sets the end 2 cycles after the solution, where the solution aborts the
first frame. All 20 runs failed on the end check, which the old abort count alone would have passed.

``make grade-bench-proposal`` runs sign-off's function groups on the grade's configuration with the
change (``signoff/bsu150_bench.toml``, the same netlists and layout)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  gatesim      24 of 24 items passed, 173 s
    PASS  mutants      2 of 2 items passed, 286 s
    SIGNOFF PARTIAL bsu150-bench (not signed off): 5 passed; not run: lock, size, equiv, ...

Coverage was 99.3% of lines and 98.8% of branches, and 86.7% of all and 100% of control mutants were
caught, the figures of release 1.1 at 7.5 ns. The frame took 512 cycles and the tracking latency at
most 201. With the rest of run g5's sign-off of ``bsu150`` this would make the grade pass, but only
the locked bench judged it then. The change was later locked, unchanged, as ``eco/tb_follow.patch``
(section Run g8).

Run g8: the grade's bench with the frame-follow correction
-----------------------------------------------------------

The frame-follow correction is locked as ``eco/tb_follow.patch``, equal to the former
``tests/band_change/lead.patch``, which was removed. Make now builds the grade's sources in
``build/bsu150/src`` from release 1.1's (``tb/`` with ``eco/tb.patch``, RTL with ``eco/rtl.patch``)
and applies the correction to their ``tb/``. ``signoff/bsu150.toml`` judges the result, and the
separate configuration of the proposal and its make target were removed. The grade's RTL folder is
equal to release 1.1's, and the content-checked synthesis stage of the grade was not redone: the
synthesized netlists and final DEFs of all three configurations equal those of runs g5 and g7
(``make check-final-defs``, which now checks the synthesized netlists too).

Run g8 is ``signoff run signoff/bsu150.toml`` in the working copy on those files, the locked limits
beside it, with the four rows of the bench and the groups that repeat it still in
``signoff/pending``::

    FAIL  bench        16 of 17 items passed, 118 s
    FAIL  gatesim      24 of 25 items passed, 313 s
            fail pending/*: nothing fails under the pending row bsu150:gatesim: remove the row
    FAIL  coverage     3 of 4 items passed, 325 s
            fail pending/*: nothing fails under the pending row bsu150:coverage: remove the row
    FAIL  mutants      2 of 3 items passed, 465 s
            fail pending/*: nothing fails under the pending row bsu150:mutants: remove the row
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL bsu150 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; ...

Each of the four groups failed only on its pending row, since nothing under it failed any more, and
every other group passed with the figures of run g5. The bench passed all twelve runs at 6.667 ns
(``band_change`` seed 1 included), coverage was 99.3% of lines (1,462 of 1,472) and 98.8% of
branches (844 of 854), 26 of 30 mutants (86.7%) and all 20 control mutants were caught, and both the
synthesized and the final netlists passed every run from four starting states. The frame took 512
cycles and the tracking latency 198 to 201. The recorded figures did not move, so
``runs/signoff.csv`` stays as it is. The four rows were then taken out of ``signoff/pending``.

Release 1.1's bench at 6.667 ns is still run, unchanged, by ``make band-load-check-150-ratio``, which
passed in the same working copy: ``band_change`` failed on seeds 1, 2 and 5 with the missing abort,
and the bank load check passed in all 15 runs. ``make band-change-lead`` (the correction on release
1.1's sources, seeds 1 to 10 at 6.667 and 7.5 ns) passed all 20 runs, and
``make band-change-lead-bad`` (``tests/band_change/end_after_commit.patch`` on top of the correction)
failed all 20 on the end check, as intended.

Run g9: release 1.2 signed off
------------------------------

Run g9 is ``make signoff`` from a clean checkout of commit f8ccad6 (38 minutes), with the locked
limits beside the clone. All three layouts were built again from the committed files, the three
sign-off runs went side by side, and they ended::

    SIGNOFF PASS bsu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bsu-band_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bsu150: 31 passed; not applicable: rebuilt, levels, faults

The function groups of ``bsu150``, with the grade's bench at 6.667 ns::

    PASS  bench        16 of 16 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 265 s
    PASS  gatesim      24 of 24 items passed, 657 s
    PASS  mutants      2 of 2 items passed, 945 s
    PASS  record       17 of 17 items passed, 0 s

Setup slack was +0.699 ns and hold slack +0.077 ns, power 39.4 mW, coverage 99.3% of lines and
98.8% of branches, 86.7% of all and 100% of control mutants caught, frame 512 cycles and tracking
latency 198 to 201 cycles, all as in run g8. Every recorded figure of the three configurations equals
``runs/signoff.csv``, so it was not renewed. ``make check-final-defs`` found the three synthesized
netlists and the three final DEFs equal to ``runs/final_defs.sha256``. The project's checks after the
sign-off runs failed only on the misses that ``signoff/pending`` lists: the RC correlation of the
three layouts, release 1.1's global-route WNS correlation, the grade's starting utilization and its
band densities (the last two printed and held as expected by their targets). ``make band-change-lead``
passed all 20 runs, ``make band-change-lead-bad`` failed all 20 on the end check, and
``make band-load-check-150-ratio`` passed, with release 1.1's bench failing ``band_change`` at
6.667 ns on seeds 1, 2 and 5 only.

IR drop in the macro gaps
-------------------------

The grade's worst drop, 9.46 mV on ``VSS``, covers the whole gap of macro row L0 (x = 538 to 631 um)
almost evenly, from the bottom row to the top of the macros. The same gap reads 1.08 to 1.37 mV in
releases 1.0 and 1.1. The gap's rails reach a TopMetal1 ``VSS`` segment at x = 560.24 um that the grid
generator added between the macros (y = 6.93 to 136.71 um), and no ``VSS`` strap of the assumed chip
grid crosses it. The gap's current therefore leaves along the Metal1 rails of the rows above the
macros to the stripes at x = 531.68 and 632.48 um. The grade places the memory test's start
synchronizer, its address register and leaf clock buffers there, so it draws more than the releases
did. Row L3's gap has the same kind of segment (y = 793.17 to 930.51 um). The ``VDD`` stripe at
x = 582.08 um runs the full height, and ``VDD`` read 1.52 mV.

A sign-off IR run on a scratch configuration, with one feed point added on each unfed segment
(x = 560.24 um at y = 70 and 860 um), read 2.11 mV (0.18%) on ``VSS``. The layout is kept, since
the drop is within the limit, and the integration notes ask the chip to reach these segments.

Band density, run g6
--------------------

The grade's two logic bands are placed at 66.7% and 66.4% while the channels, gaps and strips beside
them stay between 38% and 61% (run g5). Run g6 tried to move about three points of the bands' cells
there. The layout tool's partial placement blockages (a maximum density in percent) act on global
placement, but its legalizer counts them as full blockages and stops (DPL-0038), so the trial removed
them after global placement. Each row below is the grade's placement with the floorplan check after
repair. The first trials, at 58% and 60%, stopped in the legalizer before that removal existed. The
rows marked with a star weighted global placement with the grade's constraints instead of release
1.0's. That change alone, without blockages, ended at +0.59 ns in the flow's extraction against
+0.66 ns for run g5, so it was not kept.

.. list-table::
   :header-rows: 1

   * - Bands
     - Gap L0
     - Band 01
     - Band 23
     - Gap L0
     - Highest other region
   * - none (run g5)
     - none
     - 66.7%
     - 66.4%
     - 64.1%
     - 60.9%
   * - 90% *
     - none
     - 62.8%
     - 63.7%
     - 68.9%
     - 62.2%
   * - 93% *
     - none
     - 64.3%
     - 64.5%
     - 66.4%
     - 61.8%
   * - 95% *
     - none
     - 64.5%
     - 65.3%
     - 65.4%
     - 62.2%
   * - 93% *
     - 85%
     - 63.9%
     - 64.8%
     - 56.9%
     - 61.2%
   * - 90% *
     - 85%
     - 63.6%
     - 63.6%
     - 58.5%
     - 62.6%
   * - 90% (run g6)
     - 85%
     - 63.5%
     - 63.8%
     - 60.0%
     - 62.8%

The gap of row L0 took the most of what left the bands, so it got a cap of its own. Run g6 was
laid out to the end and signed off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run g5
     - Run g6
   * - setup, hold, sign-off
     - +0.699 ns, +0.077 ns
     - +0.771 ns, +0.104 ns
   * - global route before and after repair, final in the flow's extraction
     - -0.150, +0.700, +0.660 ns
     - -0.370, +0.690, +0.690 ns
   * - gcells over capacity after global-route repair
     - 43
     - 154 (at most 4 tracks, vertical, beside rows L1 to L3)
   * - ``clk`` skew among registers, slow (bound 0.33 ns)
     - 0.282 ns
     - 0.373 ns
   * - clock tree power, total power on the workload
     - 10.4 mW, 39.4 mW
     - 12.7 mW, 41.7 mW
   * - IR drop, worst rail
     - 9.46 mV
     - 8.52 mV

Sign-off ended as for run g5, SIGNOFF OPEN on the bench alone, with DRC, LVS and every timing group
passing. The skew misses the bound of the specification. The latest registers are the attitude
engine's multiply-accumulate operands behind their clock gate (2.06 to 2.08 ns at slow), mostly in the west
of band 23, and the earliest are lane 3's region registers in the middle of the same band (1.70 ns).
The operands' lateness helps the engine's worst read path, which is why setup improved, but the
bound holds every register path, and the grade's tree is not built to give skew on purpose. The band
limit is the project's floorplan rule, and the skew bound is a target of the grade, so run g5's
layout is kept and the band densities stay listed as missed. The flow files of run g6 were not
committed. A run that caps the bands will need the clock tree to balance the gated engine branch
against the lanes as well.

Run g6's placement also showed a weakness of the floorplan check. Placement repair put a delay cell
(``sg13g2_dlygate4sd1_1``) as a slew buffer on a scan net, and the check's chain walk, which followed
only buffers and inverters, reported chain 1 as 1,011 flops long. The walk now also follows the delay
cells, and the same database then passed with 1,163 flops in chain 1.

Unmet and unchecked
-------------------

- The bench's ``band_change`` run at 6.667 ns, and with it coverage, mutants and gate-level
  simulation of the grade (``signoff/pending``). They pass with the proposed trial change, which the
  locked bench does not hold.
- Starting utilization 54.83% (56.32% with the spares) against 53%, and the bands at 66.7% and 66.4%
  against 65% (``signoff/pending``).
- The RC correlation, as on both releases.
- The review's trial placement and run g1 placed the pins anew; no layout with the copied pins was
  judged against the old ones beyond the frozen check.
- The even bank is not shown to take a write landing in its start cycle, because the bench lands such
  writes only in odd frames.
- Only one placement seed was used for each run.
