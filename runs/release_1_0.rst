Release 1.0
===========

Release 1.0 is commit a6fb0f5. Run r1 was ``make signoff`` in a clean clone of that commit, with an
empty build folder, on 2026-12-23: synthesis, every layout stage to GDS, the hand-off views and the
flow defaults, the whole sign-off run, then the project's figures, the path comparison, the view
read-back, the scan shift check and the four-state reset check. It took 28 minutes, of which the kit's DRC
deck took 24 (1,411 s). The same target had run on commit 309343f (the same design and flow, older
defaults generator and documents) with the same figures to the last digit.

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS bsu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run with ``runs/signoff.csv``, which the recording run on the same
layout (commit 82b1c69) had written. The final DEF of run r1 is byte for byte the one of the working
build, from which the pictures ``release_layout.png`` (routed layout) and ``release_density.png``
(placement density) were drawn.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f03
     - Run r1
   * - setup slack, func, slow, extracted (ns)
     - +0.414
     - +0.735
   * - hold slack, fast (ns)
     - +0.058
     - +0.093
   * - shift setup and hold (ns)
     - +5.697, +0.058
     - +5.774, +0.093
   * - global-route WNS against extracted WNS (ps)
     - 344
     - 5 (+0.740 against +0.735 ns)
   * - RC correlation, wire and total capacitance
     - 53.1%, 69.2%
     - 57.6%, 72.2%
   * - clk insertion and skew, slow (ns)
     - 1.892, 0.390
     - 1.927, 0.298
   * - port skew (ns)
     - 0.094
     - 0.083
   * - static IR drop
     - 0.120% (1.44 mV)
     - 0.114% (1.37 mV)
   * - power, workload at typical (mW)
     - 31.5
     - 32.4
   * - synthesized cells, placed cells
     - 38,414, 46,259
     - 38,360, 48,563
   * - design area (um2)
     - 1,459,313
     - 1,487,483
   * - hold cells
     - 398
     - 1,116
   * - worst tracking latency, frame (cycles)
     - 201, 512
     - 201, 512
   * - coverage, lines and branches
     - 99.3%, 98.8%
     - 99.3%, 98.8%
   * - mutants, all and control
     - 86.7%, 100%
     - 86.7%, 100%

Project figures
---------------

From the figure targets of the same run::

    clock tree: clk insertion 1.927 ns, skew 0.298 ns at slow (0.827 and 0.165 at fast), macros 0.347
      to 0.451 ns ahead of their registers at fast (0.865 to 1.054 at slow); hclk insertion 0.538 ns,
      skew 0.012 ns at slow
    clock skew: clk 0.298 ns at slow, bound 0.350 ns, pass
    utilization: 53.20% (cells 819653 um2 over 1540716 um2 of core less macros and keep-out),
      target 53% within 0.45%, pass
    rc correlation, total capacitance: 72.2% of 8118 nets over 100 um within 10%, median ratio 0.985,
      not the verdict
    rc correlation: 57.6% of 8118 nets over 100 um within 10% (limit 90%), median ratio 0.979, FAIL
    global-route wns: 0.740 ns at global route, 0.735 ns extracted, difference 5 ps (limit 150 ps), pass
    hold cells: 1116, worst setup slack through a hold cell 1.523 ns at slow, 0 under 0.5 ns
    scan check: PASS (eight chains, both simulators)
    x check: PASS
    check views: 364 pins, 3 corners, 2 modes and the GDS agree

The per-stage record (``make margins``)::

    stage                                      WNS ns    TNS ns  hold ns   area um2  to final ns
    synthesis, no wires, ideal clocks           1.600      0.00   -0.310    1266417       -0.910
    placement, ideal clocks                     1.160      0.00   -0.230    1441536       -0.470
    clock tree, after repair                    1.280      0.00    0.100    1474378       -0.590
    global route, before repair                -0.510     -1.05    0.060    1474378        1.200
    global route, after repair                  0.740      0.00    0.150    1487483       -0.050
    detailed route, extracted                   0.690      0.00    0.090    1487483        0.000

``make signoff`` ends with an error, because the RC figure fails against its target. That item stands
in ``signoff/pending``, and the design is not signed off at it.

Worst paths
-----------

The worst setup end at the slow corner (sign-off's ``setup.rpt``, group ``clk``) is again a read of the
engine's register file into the multiply-accumulate operands, +0.735 ns::

    u_attitude.u_sequencer.issue_b[0]$_DFF_PP0_/CLK                      2.0118
    u_attitude.u_sequencer.issue_b[0]$_DFF_PP0_/Q (sdfrbpq_1)  0.3630    2.3748
    fanout23608/X (buf_2)                                      0.2219    2.5967
    _50769_/Y (nand3_1)                                        0.2383    2.8350
    rebuffer30869/X (buf_2), 111 fF                            0.4309    3.2660
    _51013_/X (or2_1), 102 fF                                  0.7159    3.9818
    ...
    u_attitude.u_mac.operand_b[16]$_DFF_P_/D                             8.2194   data arrival
    library setup time                                        -0.3386    8.9544   data required

Recovery checks come first in that report. The worst is an output register of the packer on the
edge-aligned reset copy, through the mux and fifteen slew-repair buffers, with 2.41 ns of slack (run
record Closure of the global-route figures, section Core reset). The worst hold end at the fast corner
between registers has +0.093 ns, and the removal check of ``u_ahb.hrdata[4]`` from ``hresetn``
+0.151 ns. The twenty worst paths at global route and their extracted timing are in
``build/bsu/reports/compare_paths.txt`` of the run, with this summary::

    compare paths: 20 of 20 paths matched exactly, worst slack 0.712 ns at global route and 1.118 ns
      extracted; capacitance dominates (+1.899 of +2.415 ns over 20 paths)

Not checked
-----------

- The kit's density rules and fill (the drc check's note: density was not checked). These are left to
  the chip after fill.
- The macros' insides, which are the kit's black boxes in DRC, LVS and equivalence.
- The rtl check rests 380 of 26,401 compare points (the lane phase multipliers' partial products) on
  20,000 random cycles.
- No project fault is listed for the faults check.
