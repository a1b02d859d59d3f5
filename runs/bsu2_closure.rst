Two-lane derivative: closure (runs d4 to d15)
=============================================

The derivative's first full pass (run d3) met timing, DRC and LVS but left the ``clk`` skew at
0.461 ns against the bound of 0.35 ns, the macro clocks 0.85 to 0.99 ns ahead of their registers at
the slow corner, the port reset nine cells below its select and the frozen pin order unjudged. Each
layout run below is ``make bsu2-gds`` with eight threads in ``build/bsu2``, judged at the clock tree
stage and global route with ``make bsu2-branches`` and ``make bsu2-skew`` before the next. Runs
marked as trials ran the changed stage by hand on a copy of the build folder from the run named,
with the same inputs otherwise. Runs d13 and d14 are the whole ``signoff run signoff/bsu2.toml`` on
the layout of run d12, the second with ``--record``.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Changed
     - Gained, or found
   * - d4
     - Every clock gate of more than 80 registers split by its sinks' placement into copies of at most
       80 registers (both lane pipeline gates into eight, the engine's into six, and four more). The
       port reset's edge register and select placed at the tree's top buffer, the net between them
       held.
     - Skew 0.158 ns at the clock tree stage, 0.423 ns on the final layout. Port reset three cells
       deep. The late registers were free ones at the end of the tree's longest nets near the
       keep-out's south-west corner, which the tree's estimate crossed straight and the routes detour:
       each stage there read 20 to 60% slower once extracted. Setup +0.640 ns on the flow's
       extraction, on a MAC path with 0.18 ns of skew between two copies of the engine's gate.
   * - d5
     - ECO stage: the layout tool's tree repair evens the routed trees on extracted wires before the
       repair, judged by slack.
     - Skew 0.420 ns. The rounds kept resized leaf buffers for setup and left the register skew.
   * - d6
     - The tree repair judged by skew alone.
     - Right after it, 0.332 ns. On the final layout 0.414 ns, setup +0.60 ns.
   * - d7
     - The ECO legalizes only new and resized cells, every other cell locked.
     - 0.414 ns again. The router moves the clock wires beside every net that it routes again, and
       the long trunks took the skew back.
   * - d7 trial
     - From run d7's routed layout: the trees evened last, after the repair.
     - Skew 0.292 ns, setup +0.64 ns, hold +0.09 ns.
   * - d8
     - Only the two lane pipeline gates split (gates of up to 500 registers stay whole); the trees
       evened last.
     - Skew 0.271 ns at global route and 0.309 ns on the final layout, with the evening undone as no
       gain. Setup +0.44 ns: a weak slew buffer on a lane path that the ECO, which repaired setup only
       at ends that miss, left alone.
   * - d8 trials
     - From run d8's routed layout: ECO setup repair to 0.75 ns, with hold to 0.05 ns and to 0.12 ns.
     - Setup +0.75 ns, hold +0.08 and +0.10 ns, skew 0.322 and 0.337 ns.
   * - d9
     - ECO setup repair to 0.75 ns, hold to 0.10 ns, the trees evened last.
     - Setup +0.75 ns, skew 0.338 ns, but hold +0.06 ns on the final layout where the ECO's own report
       after the evening read +0.10 ns.
   * - d10, d11
     - The trees evened first, and the clock nets (d10), then their trunks alone (d11), held as
       special wiring while the ECO's changed nets are routed.
     - Both stopped in the detailed route: 23 and 12 pins of new cells under held clock wires had no
       access point (DRT-0073).
   * - d11 trials
     - From run d8's placement: the trees evened at global route; and the ECO with hold to 0.15 ns,
       evened last.
     - 0.396 ns at global route evening. With hold to 0.15 ns the evening found no gain, and the final
       layout had skew 0.309 ns, setup +0.68 ns and hold +0.15 ns.
   * - d12
     - No evening. The split copies put on the supply nets at placement (the floorplan check found 28
       loose supply pins). ECO repair to 0.75 ns setup and 0.10 ns hold.
     - Skew 0.150 ns at the clock tree stage, 0.271 ns at global route and 0.310 ns on the final
       layout. Setup +0.68 ns and hold +0.14 ns on the flow's extraction.
   * - d13
     - Whole sign-off of run d12's layout.
     - Every group passed but mutants (open, pending) and record (setup and power moved). Setup
       +0.675 ns, hold +0.122 ns.
   * - d14
     - The same with ``--record``, after the mutant's row took its proof.
     - **SIGNOFF OPEN**, 29 passed, open: mutants. Figures recorded in ``runs/signoff.csv``.
   * - d15
     - ``make signoff`` from a clean checkout of commit e59dcd5 with an empty build folder, 101 minutes.
     - All ten checksums equal. ``bsu``, ``bsu-band_eco``, ``bsu150`` and ``bsu150-regen`` **SIGNOFF
       PASS**; ``bsu2`` **SIGNOFF OPEN**, 30 passed with record, open: mutants. Skew 0.310 ns, strict
       antenna deck 0 items, views read back, invariant proof passed.

Causes
------

Each lane's pipeline gate clocked about 600 registers across a 600 by 850 um field. The tree builder
balanced the gate as one sink and built four buffer levels below it, which reached the registers 0.3
to 0.4 ns after the free branches. Split by placement, each copy drives at most 80 registers within a
small field, and its branch ends at the depth of the free ones. The engine's gate of 426 registers
was not late, and splitting it put the MAC's launch and capture registers under different copies
whose branches differ by 0.18 ns, so it stays whole.

The rest of the skew grows between the clock tree stage and the final layout, from 0.15 ns to about
0.3 ns, where long trunk nets detour round the macros and the keep-out. Evening the routed trees
helped only when nothing was routed after it, and then the hold that the repair had set was lost.
With the lane gates split the final skew meets the bound without it, and the hook was removed.

Repaired only at the ends that miss, the ECO left setup where placement put it, +0.44 to +0.72 ns
from run to run. It now repairs setup to 0.75 ns on its extraction, which reads within 0.01 ns of
sign-off's on this layout, and the read paths of the trim macros, which repair cannot shorten, bind
at +0.675 ns. Those paths had 0.15 ns more in run d3 because their capture registers were the late
lane registers. The macro clocks now lead by 0.67 to 0.88 ns at slow and 0.28 to 0.37 ns at fast,
against 0.5 ns in placement's estimate, and the lane 0 macros, farthest from the root's taps, get
the least.

Run d13 ended::

    PASS  frozen       2 of 2 items passed, 356 s
    OPEN  mutants      1 of 2 items passed, 594 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
    PASS  drc          3 of 3 items passed, 1385 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       15 of 17 items passed, 0 s
            fail power_mw: 24.321, recorded as 23.724 (within 0.474)
            fail setup_slack_ns: 0.67495, recorded as 0.83039 (within 0.15)
    SIGNOFF FAIL bsu2 (not signed off): 29 passed; failed: record; open: mutants

Run d14 ended::

    PASS  frozen       2 of 2 items passed, 184 s
    PASS  lvs          11 of 11 items passed, 519 s
    OPEN  mutants      1 of 2 items passed, 547 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
    PASS  drc          3 of 3 items passed, 1345 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN bsu2 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Run d15 ended::

    SIGNOFF PASS bsu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bsu-band_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bsu150: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bsu150-regen: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN bsu2 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
    build/bsu2/final/bsu_final.def: OK

The surviving mutant and its proof have a run record of their own (Two-lane derivative: the WAIT2
read term of the lane pipeline enable).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run d3
     - Run d12, sign-off runs d13 and d14
   * - setup, func, slow, sign-off
     - +0.830 ns
     - +0.675 ns
   * - hold, every mode and corner, sign-off
     - +0.109 ns
     - +0.122 ns
   * - ``clk`` skew, slow (bound 0.35 ns)
     - 0.461 ns
     - 0.310 ns (0.150 ns at the clock tree stage)
   * - ``clk`` insertion, slow
     - 1.798 ns
     - 1.697 ns
   * - cells from the port to a register
     - 8 to 9
     - 7 to 8
   * - macro clocks ahead of their registers, slow and fast
     - 0.875 to 0.983 ns, 0.365 to 0.407 ns
     - 0.671 to 0.882 ns, 0.281 to 0.373 ns
   * - port reset depth from the select
     - 9 cells
     - 3 cells
   * - power on the workload, typical corner
     - 23.7 mW
     - 24.3 mW
   * - IR drop (limit 3%), DRC, LVS
     - 0.11%, 0, clean
     - 0.106%, 0, clean
   * - strict antenna deck on the final GDS
     - not run
     - 0 items in 31 rules
   * - coverage, lines and branches; mutants, all and control
     - 99.3%, 98.8%; 83.3%, 100%
     - 99.3%, 98.8%; 83.3%, 100%
   * - global-route WNS correlation (150 ps), RC correlation (90%)
     - 20 ps, 53.4%
     - 75 ps, 54.1% (missed)

The views of run d12 were built and read back (``make bsu2-views bsu2-check-views``): the abstract is
1,648.32 by 1,103.76 um, its 362 signal pins lie on release 1.0's edges in release 1.0's order, and the
flat func setup on the slow view and parasitics is +0.679 ns. ``make test-bsu2-check-views`` showed the
read-back rejecting a lost pin, two swapped pins, a wider outline, wrong constant flags and release
1.0's outline numbers. The kit's antenna deck, made stricter so that a diode counts only on the
net's own area (``make bsu2-strict-antenna``), found nothing on the final GDS in 10 minutes.

Not checked: the placement margin of the flow (0.85 ns) is missed by 0.29 ns at placement, as in run
d3, and the global-route margin (0.80 ns) by 0.20 ns; both are the flow's own stage margins, met again
after the ECO's repair. Each layout run used one placement seed. Capture patterns are not generated.
