Two-lane derivative: first full pass (runs d1 to d3)
===================================================

The two-lane derivative (Two-lane derivative) was taken from its RTL through scan, clock trees,
routing, an ECO stage, fill and GDS on its own outline, and signed off whole in both modes. Each
layout run is ``make bsu2-gds`` with eight threads in ``build/bsu2``, followed by ``signoff run
signoff/bsu2.toml`` and the project's checks (``make bsu2-figures bsu2-rc bsu2-skew bsu2-crossings
bsu2-read-paths bsu2-margins bsu2-utilization bsu2-check-placed bsu2-pin-order test-bsu2-pin-order
bsu2-bench bsu2-scan-check bsu2-x-check``). The layout picture is ``runs/bsu2_layout_small.png`` and
the placement density ``runs/bsu2_density.png`` (``make bsu2-picture``), the worst paths are in
``runs/bsu2_paths.txt``.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Changed
     - Gained, or found
   * - d1
     - First layout: row L1 flush with the keep-out, macro clocks 0.5 ns ahead.
     - The clock tree stage found no tap for the fourth macro: the root net held three macro buffers
       and its fanout limit, and every later tap was late. A tap may now be up to 0.15 ns later than
       the advance asks. The finish stage then stopped on the supply check (PSM-0069): the row below
       the keep-out east of row L1 had its top VSS rail in the keep-out's routing blockage, 75 cells
       cut off. That row is now removed. The detailed route then ended with one Metal5 short against
       VDD and 41 nets over the antenna ratio, and the new ECO stage's reroute of the shorted net left
       three Metal5 shorts at 1,311 to 1,415 um along the keep-out's south edge, where the nets from
       the east strip to the north band ran on Metal5 alone above the macro's top supply stripe.
   * - d2
     - Row L1 three rows (11.34 um) below the keep-out, so that its halo is a routing channel on
       Metal2 to Metal5. ECO stage on the routed database (``flow/eco.tcl``): the router's remaining
       violations routed again, extracted timing repair, antenna cures on the detailed routes.
     - Router and antenna check clean after the ECO stage; whole sign-off **SIGNOFF FAIL**, 27 passed,
       failed structure, frozen, mutants and record.
   * - d3
     - The four constant ``mbist_fail`` bits listed under ``[[allow]]`` with their reason, the frozen
       pin order and the mutant bar in ``signoff/pending``, figures recorded (``--record``).
     - **SIGNOFF OPEN**, 28 passed, open: mutants and frozen. Not signed off.

The first global route on the outline of run d1, after the row was removed, ended with 2 gcell edges
2 tracks over their adjusted capacity. On the outline of runs d2 and d3 it ended with 6 edges 6
tracks over, and with 18 edges 20 tracks over after repair, every one with free tracks. Row L1 is
crossed by 327 nets in the west channel, 784 in the gap, 399 on Metal5 over the macros and 825 in
the east strip (``make bsu2-crossings``).

Run d2 ended::

    FAIL  structure    6 of 7 items passed, 24 s
            fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": mbist_fail[2], mbist_fail[3], mbist_fail[6], mbist_fail[7]
    ERROR frozen       0 of 1 items passed, 93 s
            error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (RM_IHPSG13_1P_256x32_c2_bm_bist) for instance (gen_lane\[0\].u_lane.u_pos_ram.u_macro)
    FAIL  mutants      1 of 2 items passed, 523 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
            note: survivor 2 (all): bsu_lane.sv:175: gen_lane[0].u_lane.tag[54] stuck at 0 in 'token_valid || token_read || tag[WAIT1].read || tag[WAIT2].read', in the logic of gen_lane[0].u_lane.pipe_busy
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bsu2: run once with --record, and commit it
    SIGNOFF FAIL bsu2 (not signed off): 27 passed; failed: mutants, structure, frozen, record

Run d3 ended::

    PASS  structure    7 of 7 items passed, 29 s
    OPEN  frozen       0 of 1 items passed, 112 s
    OPEN  mutants      1 of 2 items passed, 582 s
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF OPEN bsu2 (not signed off): 28 passed; open: mutants, frozen; not applicable: rebuilt, levels, faults, record

Causes and next fixes
---------------------

The constant outputs are the flags of the absent macros, which the specification keeps at 0 so that
the port list stays release 1.1's. They are listed with that reason in ``signoff/bsu2_setup.toml``.

The frozen check reads its start layout with the derivative's macro views alone, so release 1.0's
final DEF, whose pin order it must compare, stops it on the 256-word macros. That is a limit of the
check, listed as a ``tool:`` row. ``make bsu2-pin-order`` stands in: every signal pin of release 1.0
is on the same edge of the derivative in the same order (103 north, 131 west, 100 east, 28 south), and
``make test-bsu2-pin-order`` shows it rejecting two swapped pins.

The mutant bar misses by one. Four survivors are release 1.0's. The fifth removes ``tag[WAIT2].read``
from the lane pipeline's clock enable, which no run reaches because a valid token always follows the
read that opens a frame. The next fix is a bench run that reaches it, if one exists; the RTL is not
changed for it.

The clk skew among registers is 0.461 ns on the flow's extraction against the project's bound of
0.35 ns (0.448 ns by sign-off, whose clock group has no skew bound and passes). The tree is 8 to 9
cells deep, and the spread lies between the gated and the free branches, which the tree builder
balances coarsely. The next fix is the tree's own skew bound on the gated branches and a check of the
macro buffers' taps, judged at the clock tree stage.

Repair put six buffers on the root net of the new port reset tree, which is not held, so every port
register lies 9 cells below the select. The next fix holds that net as the tree's other nets are held.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.2 (run g9)
     - Derivative (run d3)
   * - setup, func, slow, sign-off
     - +0.699 ns at 6.667 ns
     - +0.830 ns at 7.5 ns
   * - hold, every mode and corner, sign-off
     - +0.077 ns
     - +0.109 ns
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - IR drop (limit 3%)
     - 0.79%
     - 0.11%
   * - power on the workload, typical corner
     - 39.4 mW
     - 23.7 mW
   * - frame, worst tracking latency (1,024 and 320 cycles)
     - 512, 201 cycles
     - 1,023, 201 cycles (205 in the bench's worst run)
   * - cells at synthesis, registers
     -
     - 30,049, 6,650
   * - die, core, standard-cell area
     - 1,840.80 x 1,232.28 um
     - 1,648.32 x 1,103.76 um, 1,819,349 um2; 1,777,706 um2; 745,896 um2
   * - coverage, lines and branches; mutants, all and control
     - 99.3%, 98.8%; 86.7%, 100%
     - 99.3%, 98.8%; 83.3% (missed), 100%
   * - clk insertion and skew, slow, sign-off
     - 1.95 ns, 0.28 ns
     - 1.78 ns, 0.45 ns
   * - global-route WNS correlation (150 ps)
     - 1 ps
     - 20 ps (0.850 ns at global route, 0.830 ns signed off)
   * - global-route RC correlation (90%)
     - 52.7% (missed)
     - 53.4% (missed)
   * - spares, worst register distance (150 um)
     - 140.7 um
     - 128.1 um, 113 clusters
   * - hold cells
     -
     - 1,134, none on a path with under 0.5 ns of setup slack

Setup margin of each stage, slow corner, on the flow's own timing (``make bsu2-margins``). Placement
is timed here with ideal clocks and without the macro clock advance, so the macro reads bind at
+0.04 ns; the placement stage itself timed them with the advance at +0.556 ns. Either is within 5% of
the period of being met.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS ns
     - Hold ns
     - Area um2
   * - synthesis, no wires, ideal clocks
     - +0.350
     - -0.310
     - 1,014,742
   * - placement, ideal clocks
     - +0.040
     - -0.230
     - 1,165,127
   * - clock tree, after repair
     - +0.800
     - +0.100
     - 1,192,459
   * - global route, before repair
     - -0.370
     - -0.050
     - 1,192,459
   * - global route, after repair
     - +0.850
     - +0.150
     - 1,204,316
   * - detailed route, extracted by the flow
     - +0.720
     - +0.110
     - 1,205,541

The macro clock pins arrive 0.85 to 0.99 ns ahead of their capture registers at the slow corner on
the final layout (0.37 to 0.41 ns at the fast corner), and every read path keeps 0.89 to 1.08 ns of
setup slack there (``runs/bsu2_paths.txt``). The worst setup path runs in lane 0's multiplier.

Checks that passed: scan shift through every chain of the final netlist (909, 909, 909, 908, 909,
909, 908 and 289 flops, both simulators), the four-state check of the derivative's sources, the
derivative's own bench (10 of 10), the floorplan check on the stitched and the repaired design, and
the starting utilization of 53.31%. Not run on the derivative: hand-off views and their read-back,
the stricter antenna deck, and capture patterns.
