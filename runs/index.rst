Runs
====

Each row is one run that decided something. Setup is at the slow corner and hold at the fast
corner. Where a sign-off run exists, its figures are given, and otherwise those of the flow's own
stage record. Design area counts cells and macros. The records beside this file give the paths,
causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Design area um2
   * - s01 (first synthesis)
     - synthesis
     - -4.57 (estimate)
     -
     -
     -
     -
     - 1,263,036
   * - p01 (first placement)
     - placement
     - +1.05
     - 0
     - -0.63 (ideal clocks)
     -
     -
     - 1,420,171
   * - first route
     - global route, failed
     - +0.98
     - 0
     - +0.10
     - 3,561
     - not run
     - 1,452,999
   * - channel trial
     - GDS, sign-off checks
     - +0.365
     - 0
     - +0.066
     - 0
     - 0
     - 1,457,954
   * - f01 (first whole sign-off)
     - whole sign-off, FAIL on configuration
     - +0.106
     - 0
     - +0.038
     - 0
     - 0
     - 1,455,704
   * - f02 (same layout, configuration fixed)
     - whole sign-off, PASS
     - +0.106
     - 0
     - +0.038
     - 0
     - 0
     - 1,455,704
   * - f03 (stages repaired to the margin table)
     - whole sign-off, PASS
     - +0.414
     - 0
     - +0.058
     - 0
     - 0
     - 1,459,313
   * - c2 (closure: reset tree, electrical margins, bounded clock clusters)
     - sign-off slack only
     - +0.818
     - 0
     - +0.061
     - 0
     - 0 (router)
     - 1,480,794
   * - c3 (closure: repair at global route to 0.80 ns)
     - sign-off slack only
     - +1.424
     - 0
     - +0.060
     - 0
     - 0 (router)
     - 1,482,521
   * - c4 (closure: reset tree held, 0.15 ns of hold at global route)
     - sign-off slack and electrical only
     - +0.735
     - 0
     - +0.093
     - 0
     - 0 (router)
     - 1,487,483
   * - r1 (release 1.0, run record Release 1.0)
     - whole sign-off from a clean checkout, PASS
     - +0.735
     - 0
     - +0.093
     - 0
     - 0
     - 1,487,483
   * - e1 (Release 1.1: band ECO on the release 1.0 layout)
     - ECO, routed, sign-off PASS; run e2 from a clean checkout, PASS for both configurations
     - +0.734
     - 0.00
     - +0.094
     - 0
     - 0
     - 1,513,863
   * - g1 (Release 1.2: the 150 MHz grade)
     - global route, then detailed route; pins placed anew
     - +0.27 (global route)
     - 0
     - +0.13 (global route)
     -
     - 0 (router)
     -
   * - g2 (Release 1.2)
     - routed, sign-off slack, clocks, frozen and electrical only
     - +0.807
     - 0
     - +0.083
     - 0
     - 0 (router)
     - 1,548,471
   * - g3 (Release 1.2)
     - whole sign-off: FAIL on the bench's band_change run at 6.667 ns, then listed as open
     - +0.699
     - 0
     - +0.077
     - 0
     - 0
     - 1,545,602
   * - g4 (Release 1.2: make signoff from a clean checkout)
     - whole sign-off of the three configurations: PASS, PASS, OPEN (bsu150)
     - +0.699
     - 0
     - +0.077
     - 0
     - 0
     - 1,545,602
   * - g5 (Release 1.2: make signoff on a new machine)
     - whole sign-off of the three configurations: PASS, PASS, OPEN (bsu150); the grade's function
       groups with the proposed bench change: PASS
     - +0.699
     - 0
     - +0.077
     - 0
     - 0
     - 1,545,602
   * - g6 (Release 1.2, trial: band density caps, not kept)
     - whole sign-off of ``bsu150``: OPEN on the bench; own clk skew 0.373 ns over its bound
     - +0.771
     - 0
     - +0.104
     - 0
     - 0
     - 1,551,613
   * - g7 (Release 1.2: make signoff from a clean checkout of ee2a8be)
     - whole sign-off of the three configurations: PASS, PASS, OPEN (bsu150), lock not applicable
       in the clone; final DEFs equal to run g5's
     - +0.699
     - 0
     - +0.077
     - 0
     - 0
     - 1,545,602
   * - g8 (Release 1.2: the grade's bench with the frame-follow correction)
     - whole sign-off of ``bsu150`` in the working copy: every group passed, the bench groups failing
       only on their pending rows, which were then removed
     - +0.699
     - 0
     - +0.077
     - 0
     - 0
     - 1,545,602
   * - g9 (Release 1.2 signed off: make signoff from a clean checkout of f8ccad6)
     - whole sign-off of the three configurations: PASS, PASS, PASS; netlists and final DEFs equal
       to the recorded checksums
     - +0.699
     - 0
     - +0.077
     - 0
     - 0
     - 1,545,602
   * - h0a (Release 1.3: metal-only ECO of the 150 MHz grade)
     - first ECO layout: the router rerouted 105 neighbours of the changed nets, 46 on Metal5
     - +0.67
     - 0
     - +0.08
     - 0
     - 0
     - 1,545,602
   * - h1 (Release 1.3: metal-only ECO of the 150 MHz grade)
     - whole sign-off of ``bsu150-regen``: PASS, frozen held, 54 nets rerouted, figures recorded
     - +0.656
     - 0
     - +0.077
     - 0
     - 0
     - 1,545,602
   * - h2 (Release 1.3 signed off: make signoff from a clean checkout of 8dc9c23)
     - whole sign-off of the four configurations: PASS, PASS, PASS, PASS; netlists and final DEFs
       equal to the recorded checksums
     - +0.656
     - 0
     - +0.077
     - 0
     - 0
     - 1,545,602
   * - d1 (Two-lane derivative: first full pass)
     - first layout of the derivative, row L1 flush with the keep-out: detailed route with one short
       and 41 antenna nets, ECO reroute with three shorts under the keep-out
     -
     -
     -
     - 2 edges, 2 tracks
     - 3
     -
   * - d2 (Two-lane derivative: first full pass)
     - row L1 three rows below the keep-out, ECO stage; whole sign-off of ``bsu2``: FAIL (structure,
       frozen, mutants, record)
     - +0.830
     - 0
     - +0.109
     - 6 edges, 6 tracks
     - 0
     - 1,205,541
   * - d3 (Two-lane derivative: first full pass)
     - whole sign-off of ``bsu2`` with the allowed constant outputs, pending rows and ``--record``:
       OPEN (mutants, frozen as a tool limit)
     - +0.830
     - 0
     - +0.109
     - 6 edges, 6 tracks
     - 0
     - 1,205,541
   * - d4 (Two-lane derivative: closure)
     - every clock gate over 80 registers split by placement, port reset root held; final layout,
       skew 0.423 ns
     - +0.640 (flow)
     - 0
     - +0.110 (flow)
     -
     - 0
     - 1,207,959
   * - d5 to d7 (Two-lane derivative: closure)
     - routed trees evened in the ECO stage, by slack, by skew, with locked legalization; skew 0.420,
       0.414 and 0.414 ns
     - +0.600 to +0.680 (flow)
     - 0
     - +0.090 to +0.100 (flow)
     -
     - 0
     - 1,203,538 to 1,203,550
   * - d8 (Two-lane derivative: closure)
     - only the lane pipeline gates split; skew 0.309 ns
     - +0.440 (flow)
     - 0
     - +0.110 (flow)
     - 5 edges, 7 tracks
     - 0
     - 1,211,668
   * - d9 (Two-lane derivative: closure)
     - ECO repair to 0.75 ns setup and 0.10 ns hold, trees evened last; skew 0.338 ns
     - +0.750 (flow)
     - 0
     - +0.060 (flow)
     - 5 edges, 7 tracks
     - 0
     - 1,207,900
   * - d10, d11 (Two-lane derivative: closure)
     - clock nets, then clock trunks, held during the ECO's route
     - stopped in detailed route (DRT-0073)
     -
     -
     - 5 edges, 7 tracks
     -
     -
   * - d12 (Two-lane derivative: closure)
     - ECO repair to 0.75 ns setup and 0.10 ns hold without evening; skew 0.310 ns
     - +0.680 (flow)
     - 0
     - +0.140 (flow)
     - 5 edges, 7 tracks
     - 0
     - 1,213,697
   * - d13 (Two-lane derivative: closure)
     - whole sign-off of ``bsu2`` on run d12: FAIL on record (setup and power moved), mutants open
     - +0.675
     - 0
     - +0.122
     - 5 edges, 7 tracks
     - 0
     - 1,213,697
   * - d14 (Two-lane derivative: closure)
     - whole sign-off of ``bsu2`` with ``--record``: OPEN (mutants)
     - +0.675
     - 0
     - +0.122
     - 5 edges, 7 tracks
     - 0
     - 1,213,697
   * - d15 (Two-lane derivative: closure)
     - release 1.4: ``make signoff`` from a clean checkout of e59dcd5, four levels PASS, ``bsu2`` OPEN
       (mutants), ten checksums equal
     - +0.675
     - 0
     - +0.122
     - 5 edges, 7 tracks
     - 0
     - 1,213,697
   * - p0 (Power recovery: closure)
     - release 1.1's function in the level's flow, no power patch; final 35.28 mW
     -
     -
     -
     -
     -
     -
   * - t1 (Power recovery: closure)
     - p0's placement, sink clusters on the twofold buffer; clock tree stage only
     -
     -
     -
     -
     -
     -
   * - p1 (Power recovery: closure)
     - first version of ``eco/lp.patch``; final 21.66 mW, skew 0.284 ns
     - +1.17 (flow, extracted)
     -
     -
     -
     -
     -
   * - t2 (Power recovery: closure)
     - p1's routed database, ECO stage with sizing down; 21.64 mW
     - +0.75 (flow, extracted)
     -
     -
     -
     -
     -
   * - p2 (Power recovery: closure)
     - the frozen patch in ``build/lp``, whole sign-off: FAIL on the record alone, skew 0.400 ns
     - +0.627
     - 0
     - +0.133
     -
     - 0
     -
   * - t4 (Power recovery: closure)
     - p2's placement, tree skew limit 0.10 ns; skew 0.329 ns
     -
     -
     -
     -
     -
     -
   * - p3 (Power recovery: closure)
     - skew limit 0.10 ns, macro advance 0.45 ns; final layout, skew 0.326 ns
     - +0.380 (flow)
     - 0
     - +0.140 (flow)
     - 80 edges, 142 tracks
     - 0
     - 1,524,223
   * - p4 (Power recovery: closure)
     - whole sign-off of ``bsu-lp`` with ``--record``: PASS, 21.63 mW
     - +0.412
     - 0
     - +0.136
     - 80 edges, 142 tracks
     - 0
     - 1,524,223
   * - p5 (Power recovery: closure)
     - release 1.5: ``make signoff`` from a clean checkout of 2f3cea5, five levels PASS, ``bsu2`` OPEN
       (mutants), twelve checksums equal
     - +0.412
     - 0
     - +0.136
     - 80 edges, 142 tracks
     - 0
     - 1,524,223
   * - t5 (Power recovery: closure)
     - copy of p5's build, ``hclk`` gates split into copies of at most 8 sinks; hclk insertion
       0.705 ns, clk skew 0.366 ns over its bound; not kept
     - +0.720 (flow)
     - 0
     - +0.140 (flow)
     - 100 edges, 170 tracks
     - 0
     - 1,522,349
   * - v1 (Hand-off views: the chip's corner and the level's own constraints)
     - the six layouts rebuilt from the RTL (twelve checksums equal), the views of every level written
       with the chip's corner open and read back
     - unchanged
     -
     - unchanged
     -
     -
     - unchanged
   * - v2 (Hand-off views: the chip's corner and the level's own constraints)
     - ``make signoff`` from a clean checkout of c3d484a, five levels PASS, ``bsu2`` OPEN (mutants),
       twelve checksums equal, every level's views read back with the corner open
     - unchanged
     -
     - unchanged
     -
     -
     - unchanged

The first route stopped at global route, and its timing is the clock tree stage's, on estimates.
The channel trial ran on a trial floorplan, which the committed floorplan then took over. The DRC
column of the sign-off runs is the kit's deck within sign-off (``drc_violations``) together with the
router's check, both zero.

The runs p0, t1, p1, t2 and t4 ran in scratch folders that were not kept, and their rows give only the
figures that their record holds. The overflow of runs p3 and p4 counts the global route's gcell edges
over their adjusted capacity after repair (70 edges and 121 tracks before it); detailed routing ended
with no violation.
