Design review
=============

The plan of the beam-steering unit was reviewed before design work by reading it against the
requirements and working concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, clock and power plans, and the design's own hazards. Each fault
that could be shown with a failing case is listed below with its fix and the test or run that covers
it. Findings R1 to R12 come from the first review of the plan, S1 to S5 from a second reading of
the plan and the requirements, and C1 from the first global route, which changed the floorplan.
Findings E1 to E9 come from the review of the release 1.1 change (Band settings at frame start)
against the requirements, made before the ECO was written by a reviewer who had no part in the
change, and E10 from the design of its structure. Findings G1 to G17 come from the review of the
150 MHz speed grade (section 150 MHz speed grade of the specification and its constraints) against
the requirements, made before the grade's layout by a reviewer who had no part in them, partly on a
trial placement of the grade. Findings H1 to H8 come from the review of the release 1.3 change
(Release 1.3: regeneration ceiling) against the requirements, made by a reviewer who had no part in
the change, on its plan and on the first ECO layout that passed sign-off (run h1). Findings D1 to D5
come from the review of the two-lane derivative's plan (Two-lane derivative) against the requirements,
made before its RTL by a reviewer who had no part in the plan. Findings D6 to D10 come from a reading
of the derivative's first full pass (run d3) against its specification and its sign-off report.
Findings P1 to P5 come from the review of the power recovery plan (Power recovery) against the
requirements, made before its RTL by a reviewer who had no part in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``wt_ready`` used only registered, the sink drops ready while word 2i+1 is offered and the
       output register already loads 2i+2, so a word is lost or repeated and every later weight moves
       a slot. A ready that toggles every cycle loses a word per low cycle.
     - serious
     - The live ``wt_ready`` drives a two-entry output stage at the east pins. Only a registered copy
       stalls the lanes, through their clock gates, and the skid buffer is sized from the counted
       round trip.
     - bench runs with random, toggling and long ``wt_ready`` stalls, every word checked; placed and
       signed-off timing of ``wt_ready`` to the output stage
   * - R2
     - Kalman gains from a stale covariance. The second axis used P from before the first update, and
       P was propagated only after the measurement that needed it.
     - serious
     - A propagation program follows each inertial program, so P is current when a sample arrives.
       The measurement program refreshes P h2' and h2 P h2' with the first gain before the second axis.
     - the reference model's filter test against a double-precision filter on correlated axes and
       after a long fade; the bench compares the engine bit-exact with the model
   * - R3
     - A core reset alone, or a memory test, is followed by full frames from cleared data, and a zero
       attitude never recovers.
     - serious
     - ``FRAME_EN`` is cleared by ``rst_n`` and by a memory test and set only by the host after it has
       reloaded the tables. The attitude resets to the identity.
     - bench runs: core reset alone in mid-frame, memory test during frames; no word leaves until the
       host enables frames, and pointing then follows the vehicle
   * - R4
     - Posted table writes answered OKAY are erased by a core reset that the fabric side sees 40 to
       60 ns late, so the tables hold a silent mix of old and new words.
     - serious
     - Writes to the core space are not posted. OKAY is given only after the core has acknowledged,
       and ERROR if the core reset arrives first.
     - bench run: table writes streaming while ``rst_n`` pulses at each phase of a transfer; every
       write that received OKAY reads back
   * - R5
     - Memory test entry and exit issue a functional access in the cycle next to an ``A_BIST_EN``
       change, which the macro's datasheet forbids and its behavioural model does not show.
     - serious
     - The test starts by request and acknowledge, aborts the frame, drains, and holds every macro
       idle for one cycle on each side of each ``A_BIST_EN`` change.
     - assertion in each SRAM wrapper, active in every bench run; bench run starting the memory test
       during a frame and during table writes
   * - R6
     - Lanes confined to two bands west of an east region give bands at 73 to 88% density while the
       east region is at 10%.
     - serious
     - Both bands run the full core width, lane tails sit east of the trim macros, and the floorplan
       check holds every region to 65% or less.
     - floorplan check in CI on the placed design; placement density map in the first placement record
   * - R7
     - SRAM input hold at the fast corner: 0.2 to 0.4 ns of hold against about 0.13 ns of
       clock-to-output gives about -0.32 ns on about 950 pins.
     - minor
     - The macro clock pins are clocked about 0.4 ns early, which also widens the read path.
     - fast-corner hold in the first routed sign-off run; macro clock arrival against the registers in
       the clock-tree record
   * - R8
     - A register file of 48 words is smaller than the filter's state plus the measurement program's
       live set (at least 55 words).
     - minor
     - The register file is sized from the schedule's largest live set.
     - the live-set table of the attitude engine specification; cell count per unit at first synthesis
   * - R9
     - The skid buffer estimate did not cover the words in flight over the stall round trip.
     - minor
     - A registered stall in each region, lanes stopped by their clock gates, and a skid buffer sized
       from the counted round trip.
     - the R1 bench runs with the longest stall and the worst restart pattern
   * - R10
     - The inertial rerun after a measurement produced a new solution that aborted the corrected frame
       before its ``wt_last``.
     - minor
     - Only a measurement solution aborts a frame. Other solutions start the next frame when the
       current one ends.
     - bench latency runs check that the corrected frame ends with ``wt_last``
   * - R11
     - Abandoning an inertial program inside its commit applied the increment twice or left a
       half-written quaternion.
     - minor
     - Scratch registers and a one-cycle commit, and a program is abandoned only before its commit.
     - bench run sweeping the monopulse arrival over every cycle of an inertial program, compared with
       the model
   * - R12
     - Asynchronous reset assertion moved ``wt_valid``, ``wt_data`` and ``imu_ready`` between clock
       edges.
     - minor
     - Port handshake and data outputs are cleared by a copy of the reset that asserts on a clock edge.
     - bench run asserting ``rst_n`` at an offset inside the cycle, checking that the outputs change
       only after an edge
   * - S1
     - Monopulse samples at a spacing that the engine can serve (about 450 cycles) abort every frame,
       since the next measurement solution arrives before the 512-word corrected frame ends. No frame
       ends with ``wt_last``, so the array never applies new weights, while each sample still meets the
       latency bound.
     - serious
     - A measurement solution no longer aborts a frame that a measurement solution started; it waits
       for that frame to end. The minimum sample spacing for the latency bound is longer than one
       unstalled frame plus the measurement and covariance programs.
     - bench run with samples every 450 cycles, every corrected frame ending with ``wt_last``
   * - S2
     - A line-of-sight vector written one component at a time can be rotated while half written,
       pointing a beam at neither satellite for a whole regeneration period.
     - serious
     - The components are written to shadow registers and made active together by ``LOS_COMMIT``. Each
       program takes the vectors at its start.
     - bench run changing a vector component by component while inertial programs run; every frame
       uses the old or the new vector
   * - S3
     - A table read during a stall replaces the macro output word that a stopped lane still has to
       capture, so both beams get wrong weights for one element in a frame that ends normally.
     - serious
     - The capture register at the macro pins runs on the free clock, loads only in the cycle after a
       lane read and holds until the lane takes it. No lane read is issued while stalled.
     - bench run with host table reads during ``wt_ready`` stalls, every weight checked
   * - S4
     - A reset of one clock domain moves its FIFO pointer by several Gray bits at once, and the far
       side, seeing the pointer before the reset, executes a stale entry or returns a stale OKAY.
     - serious
     - On either reset the far side is first stopped from taking entries on its own clock, and only
       then are the pointers realigned. The minimum reset length includes this sequence.
     - bench run resetting each domain alone with the request FIFO empty and with entries in it; no
       write executed twice and no stale OKAY
   * - S5
     - The monopulse error carries no beam number, so after a handover to beam 1 the filter corrects
       beam 1's elevation error about the wrong axis and the beam drifts sideways.
     - serious
     - ``CTRL.TRACK_BEAM`` names the tracking beam. It is captured with each monopulse sample, and the
       measurement program uses that beam's line of sight.
     - bench run after a handover, compared bit-exact with the model
   * - C1
     - With a 60 um west channel and each row's two macros abutted, every net between two bands must
       cross a macro row through the west channel or round its east end. 646 such nets have all their
       pins in the western half, and the channel's 225 vertical tracks overflowed by 3,561 at global
       route.
     - serious
     - The west channel is 110 um wide and a 100 um gap separates each row's position and trim macros.
       The floorplan check counts the gaps as regions of their own.
     - global route with no overflow on every layout run; floorplan check in CI
   * - F1
     - In the first whole sign-off run (f01) the synchronized core reset reached the multiply-accumulate
       operands through a chain of 33 buffers that slew repair built, and their recovery check was the
       worst setup end (7.89 ns against about 8.0 ns). The reset went to the engine's datapath
       registers, which never need it.
     - minor
     - The wide data registers that are used only after a qualifier that is reset has loaded them lost
       their reset (724 flops, table in the Beam-steering unit specification, section RTL freeze). The
       placement stage moves the synchronizer to the centre of its loads and builds the net as a tree
       by place, eight loads a net, which later repairs leave as built.
     - every bench run in both simulators, compared with the model, and the engine unit check;
       the four-state reset check; recovery slack of the reset tree (4.30 ns, run record Closure of
       the global-route figures) and the whole sign-off run
   * - F2
     - The register skew of ``clk`` at slow grew from 0.225 ns (run f01) to 0.390 ns (run f03), over 5%
       of the period.
     - minor
     - Leaf clusters of the tree span 80 um at most, so that no leaf reaches across a macro row. The
       skew bound of 0.35 ns is derived from the margin table, and the clock figure fails above it.
     - clock figure on every layout (0.298 ns on layout c4) and its slowed-branch bad input
   * - F3
     - Hold at fast stood at +0.058 ns in run f03, and the number and place of the hold buffers were not
       recorded.
     - minor
     - The hold figure lists every hold cell with the input it delays and fails on one in a path with
       under 0.5 ns of setup slack. Global routes keep 0.15 ns of hold, since the SRAM BIST inputs
       read up to 0.08 ns worse once extracted.
     - hold figure on every layout and its bad input (a delay cell on the worst setup path)
   * - F4
     - The kit's density rules were not run in DRC, and nothing said so outside the run records.
     - minor
     - The README and the integration notes state that fill and density are checked at chip level
       after fill and were not checked on the block.
     - none on the block; the chip's DRC after fill
   * - E1
     - After a split abort the new frame starts only once no word of its parity is at the element
       stage or before it, up to four advances after the abort, not one. A write that lands two cycles
       after the abort was then used by the new frame, where the draft rule gave it to the next one.
     - serious
     - Cycle s is the cycle in which the frame actually starts, whatever delayed it, and the Aborted
       frames section gives the condition and its bound.
     - bench run band_change (band writes across measurement aborts, every word checked against the
       settings of its own frame)
   * - E2
     - Cycle s and the landing cycle of a write are inside the block, so a testbench at the pins could
       not check the rule as drafted.
     - minor
     - The specification gives the offset from s to ``wt_first`` and the rule as checked at the ports:
       a frame that starts after the OKAY uses the new settings, one whose first word left before the
       write was issued the old ones, and every frame one set.
     - bench run band_change and the band check of the patched bench in every run
   * - E3
     - A ``CTRL`` write that sets ``FRAME_EN`` and a new band lands in the cycle in which a memory test
       clears ``FRAME_EN``: the band changes, ``FRAME_EN`` stays clear, and the write is answered OKAY.
       A write that clears ``FRAME_EN`` can still be followed by one frame in its landing cycle.
     - minor
     - The specification gives the cycle rule for ``FRAME_EN`` and ``BEAM_BAND`` and the outcome of the
       collision with the memory test.
     - none; the collision is not driven by any bench run
   * - E4
     - A band write that is in the request FIFO when the fabric reset comes may still land, with no
       answer to the host, which the draft contradicted.
     - minor
     - The specification says that the write lands or is dropped and that the host reads the settings
       back after the reset.
     - none; the fabric reset run does not write band settings
   * - E5
     - The placement argument used the starting utilization (53%). The routed layout fills 59.5% of the
       core, and the bands of lanes 0 to 2 hold 68 and 69.5% of their sites.
     - minor
     - The specification gives the routed figures and where the new cells go. The ECO places each new
       cell in the nearest fill within 40 rows, and the 65% region limit of the placement is not applied
       to it.
     - ECO layout run (run record Release 1.1): placement, routing, DRC and frozen placement in the
       sign-off run
   * - E6
     - The estimate's area was net of the removed cells, and it left out the tie cells of the new
       flip-flops, which the kit's scan flops need, and the scan-enable buffers.
     - minor
     - The estimate counts ties and buffers: 745 cells added, about 26,000 um2.
     - goal cells_added (at most twice the estimate) in the ECO's sign-off configuration
   * - E7
     - A frame requested by a ``FRAME_REQ`` write after the band write uses the new settings only while
       ``FRAME_EN`` is set and no memory test runs.
     - nit
     - The specification states the condition.
     - none new; dropping of requests while ``FRAME_EN`` is clear is a release 1.0 rule
   * - E8
     - A bank on the lane's gated pipeline clock would miss its one-cycle load while the pipeline is
       stalled, and the frame would run on stale settings.
     - serious
     - The banks are clocked by the free-running ``clk``, and only the carried scale and parity by the
       pipeline clock. The specification gives the reason.
     - the ECO's clock assignment by domain; the bench was not shown to fail on a bank moved to the
       pipeline clock. The bench passes a bank that loads one cycle late, and the bank load check
       (``make band-load-check``, a bench assertion of its own) fails on it
       (``make band-load-check-bad``)
   * - E9
     - The new band-bit path at the element stage and the hold at the new flip-flops were not timed at
       review.
     - minor
     - Timed on the ECO layout.
     - sign-off slack of the ECO layout and the worst paths from, to and through the new cells (run
       record Release 1.1)
   * - E10
     - A bank may be loaded again while words of its parity are one or two stages past the element
       stage and held by a stall (a frame ends, the next starts and is aborted at once). A scale read
       from the bank at the phase stage would then come from the wrong frame.
     - serious
     - Band and scale are both selected at the element stage, and the scale is carried with the word
       (32 flip-flops a lane).
     - bench run band_change (aborts under stalls)
   * - G1
     - The floorplan stage places the pins anew for the grade's netlist, and 332 of 362 pins moved
       against release 1.1, with the order changed on every edge, so the chip would need a new
       floorplan.
     - serious
     - The grade's floorplan copies every signal pin, with layer and shape, from the release floorplan
       after the pin placer.
     - sign-off group frozen of ``bsu150`` (ports, pins, pin order, outline against release 1.1's final
       layout)
   * - G2
     - The abstract cannot equal release 1.1's after its first line, because each pin's antenna figures
       come from the new wiring.
     - minor
     - The specification calls the antenna figures new, and the comparison of the abstracts leaves them
       out and lists them.
     - comparison of the grade's abstract with release 1.1's in ``make check-views`` (run record 150 MHz
       speed grade)
   * - G3
     - The spare flops are ``sg13g2_sdfrbpq_1`` and count as scan flops, so the placement check fails
       the chains and the scan enable tree, and the clock tree stage stops on the enable tree.
     - serious
     - Both checks know a spare flop by its tied scan enable and leave it out of the chain and enable
       counts, and the placement check requires every input of it but the clock to be tied low.
     - ``check-placed`` and the clock tree stage of the grade (8,431 of 8,431 flops in chains and on the
       enable tree, every spare flop tied)
   * - G4
     - With their clock pins tied low the spare flops are unclocked registers, which the timing set-up
       check reports.
     - serious
     - The spare flop's clock pin joins ``clk`` before the clock tree, so the tree reaches it like any
       register.
     - sign-off groups clocks and sdc of ``bsu150``; ``make grade-spares`` fails a spare flop whose
       clock is not on a clock net
   * - G5
     - Each cluster takes 192 um2, 1.5% of each logic band between the macro rows, and with release
       1.1's function the two bands are placed above 65%.
     - serious
     - No fix on the frozen outline was kept. The miss is listed with its figures, and routability is
       judged at global and detailed route. Partial placement blockages over the bands met 65% in a
       trial layout (run g6) but raised the ``clk`` skew over its bound.
     - ``check-placed`` of the grade, which must fail on exactly the two band densities; signoff/pending
   * - G6
     - At placement the clocks are ideal, so the macros' read paths (5.42 ns to the output) keep 0.57
       ns, below the 0.85 ns placement margin, and repair spends area on them.
     - minor
     - The grade's placement gives the macro clock pins the tree's advance of 0.40 ns as clock latency.
       The specification gives the grade's margins and their derivation.
     - placement margin of the grade's stage record (run record 150 MHz speed grade)
   * - G7
     - The time left in the block was counted without the 0.2 ns uncertainty, unlike the specification,
       and ``imu_valid`` ends at a clock gate whose clock is 0.84 ns early, so it has about 1.3 ns, not
       2.567 ns.
     - ambiguity
     - The table counts the uncertainty, and the text gives the ``imu_valid`` and ``rst_n`` cases.
     - sign-off group slack of ``bsu150`` (port paths in func mode)
   * - G8
     - A clock gate's clock arrives 0.7 to 0.85 ns early, more than twice the skew bound, and its enable
       check is the worst end at global route in a trial.
     - minor
     - The specification states the gating check's budget. The grade sizes the cells on the worst path
       into each gate under the stage margin before the general repair, since setup repair does not take
       gating checks as ends.
     - the grade's clock tree and route stage logs (gating ends sized) and sign-off group slack
   * - G9
     - ``REGEN`` stores at most 2,666 cycles, which is 17.8 us at 150 MHz, not 20 us.
     - ambiguity
     - The specification states the grade's ceiling in time. The RTL is not changed for it.
     - none new; the bench's register runs check the stored value in cycles
   * - G10
     - The bench runs at a core period of 7.5 ns unless told, so it would check the grade at release
       1.1's ratio of fabric to core clock.
     - minor
     - The grade's design file gives ``clk`` 6.667 ns, so sign-off runs the bench at the grade's ratio.
       At that period release 1.1's bench fails its ``band_change`` run on seeds 1, 2, 5, 8 and 10 of
       the first ten, because one trial times its frame request for the write delay at 7.5 ns and
       then expects an abort that the interface rules do not call for; six of ten seeds at 7.5 ns sit
       one cycle from the same boundary, so that bench is tied to its clock ratio. The design was
       traced cycle by cycle through the failing trials and does what the specification requires,
       with no hang. The grade is judged by release 1.1's bench with the locked frame-follow
       correction (``eco/tb_follow.patch``), which places the first frame's end by a stall at any
       clock ratio and checks that end. Release 1.1's bench at 6.667 ns is held as it fails by a
       target of its own.
     - sign-off groups bench, coverage, mutants and gatesim of ``bsu150`` (run g8);
       ``make band-change-lead`` and ``make band-change-lead-bad`` (the correction on ten seeds at
       both periods, and its end check on a bad end); ``make band-load-check-150-ratio`` (release
       1.1's bench at 6.667 ns, failing only as described, with the bank load check passing in all 15)
   * - G11
     - The chains are stitched again on the new placement, so the shift paths and their hold are new.
     - minor
     - The specification says so.
     - ``make grade-scan-check``; sign-off hold in shift mode
   * - G12
     - The SDC views change (period, sourced file, the instances of the resolved files).
     - nit
     - The specification lists them among the new views.
     - none new
   * - G13
     - No make target reported the spare distance.
     - minor
     - ``make grade-spares`` reports it against the 150 um bound and ``make test-grade-spares`` shows it
       fail on a layout without spares.
     - ``make grade-spares``, ``make test-grade-spares``
   * - G14
     - The 150 um bound holds, but two tiles between the macro rows have room only in a strip narrower
       than a cluster, and legalization spreads a cluster's cells.
     - nit
     - The bound's derivation names both, and the distance is measured to the centre of the cells as
       placed.
     - ``make grade-spares``
   * - G15
     - The reason given for leaving the spare flops free was wrong while their clocks were tied, the tie
       cells were placed two sites apart though four sites wide, and a cluster's first row overran its
       footprint.
     - nit
     - Clock pins on ``clk`` (G4), tie cells placed edge to edge, and the footprint counts the tie cells
       and breaks rows before a cell that would overrun.
     - the grade's placement log and ``check-placed``
   * - G16
     - The fabric reset reaches the core side through the FIFO open flags, which the constraints call
       bounded, but with the timer's defaults the asynchronous clear arcs are not timed.
     - nit
     - The path ends in a synchronizer as a single bit, and the crossings check covers it. The grade's
       constraints say so. The release constraints are locked and keep their comment.
     - sign-off group crossings of ``bsu150``
   * - G17
     - The skew bound had two derivations, the margin gap of the specification (0.35 ns) and 5% of the
       period (0.33 ns).
     - nit
     - The grade takes the smaller and says so.
     - ``make grade-figures`` (clock skew against 0.33 ns)
   * - H1
     - The 20 us budget was stated without saying where it is counted. Failing case: ``REGEN`` written
       as 3,000, a timer frame at T and a measurement solution at T+400 that aborts it put the next
       ``wt_last`` 3,399 cycles (22.7 us) after the previous one, and a ``wt_ready`` stall adds its
       length. At exactly 150 MHz, 3,000 cycles would be 20.000 us.
     - ambiguity
     - The specification counts the ceiling from frame start to frame start with the sink taking every
       word, says that aborts and stalls lengthen the interval between applied frames for any
       ceiling, and gives the 333 ppm of clock tolerance that 2,999 cycles leave.
     - ``make regen-bench`` (intervals of exactly 2,999 cycles between timer frames)
   * - H2
     - Software could not tell release 1.3 from 1.2, since ``ID`` is unchanged, and the clamp acts on
       bits 11:0 only. Failing case: a host that writes 4,096 to get the longest period stores 0 and
       turns the timer off.
     - ambiguity
     - The specification and the integration notes tell software to write at most 4,095 and to detect
       release 1.3 by writing 4,095 and reading back 2,999.
     - ``make regen-bench`` (read-back of 4,095 as 2,999); none new for the wrap, which release 1.2
       has as well
   * - H3
     - The plan called the changed paths uncritical, but the block's worst setup path
       (``u_regs.frame_req`` to ``u_sweep.timer_count[11]``) runs beside the change and lost 43 ps to
       coupling, and rerouting the written-word nets changes their paths to unchanged loads. Failing
       case: none at sign-off, but the plan's reasoning would not have caught a loss there.
     - minor
     - The change is judged by sign-off of the whole block in both modes at every corner, with a table
       of figures against release 1.2.
     - sign-off groups slack and electrical of ``bsu150-regen`` (runs h1 and h2); ``make regen-paths``
   * - H4
     - Fanout and load were checked for ``gt`` alone. Failing case: ``request_wdata[7]`` has 8 loads
       after the change, at the library's limit, and ``request_wdata[5]`` goes from 0.065 to 0.115 pF
       and from 0.42 to 0.73 ns of slew at the slow corner.
     - minor
     - The run record tables fanout, load and slew of every rerouted net before and after, and the
       specification says that ``request_wdata[7]`` can take no further load. The mapping keeps the
       muxes, since an AND-OR with both inputs on the bit loads the bit as much and ``gt`` more.
     - ``make regen-paths``; sign-off group electrical of ``bsu150-regen``
   * - H5
     - The mask list counted shapes. Failing case: Metal1 shows 30 shapes removed and 44 added with an
       exclusive-or area of 0, so the chip would have ordered a Metal1 mask with no change.
     - minor
     - The mask script prints the layers whose merged geometry differs, and the run record, the
       integration notes and the frozen reason give six new masks, Via1 to Metal4.
     - ``make regen-masks``; ``make test-mask-diff``
   * - H6
     - Scan was not mentioned. The chains are unchanged, but 19 cells of the old clamp no longer reach a
       register. Failing case: a release 1.2 capture pattern that loads a written word of 2,667 to
       4,095 into ``regen_period`` miscompares on release 1.3.
     - ambiguity
     - The specification and the integration notes state that the chains are unchanged and that
       capture patterns must be generated again from release 1.3's netlist, with the 19 cells'
       faults untestable.
     - ``make regen-scan-check`` (shift through every chain of the ECO netlist)
   * - H7
     - The bench paragraph said that the first frame must come within 2,999 cycles, while the check
       allows the start budget on top and release 1.2 passes it. The directed values never took the
       ``x6`` term of the new compare. Failing case: a write of 3,008 was covered only by the formal
       proof.
     - minor
     - The paragraph says what each check can and cannot catch, and the register run reads back 2,998
       and 3,008 as well.
     - ``make regen-bench`` and ``make regen-bench-old``; sign-off groups bench and gatesim of
       ``bsu150-regen`` (run h2)
   * - H8
     - The plan's mapping text and figures did not match the netlist (the fourth multiplexer makes bit 6,
       the spare inverters make six signals, the cone is eight cells deep and the clusters lie 94 to
       147 um away).
     - nit
     - The plan describes the cone as built.
     - none new; ``build/bsu150_regen/reports/regen_changes.txt`` lists every gate
   * - D1
     - With samples at the released minimum spacing of 768 cycles, a sample's frame runs 1,024 cycles
       and the next measurement solution may not abort it, so the next first word leaves about 468
       cycles after its sample and the latency grows by 256 cycles a sample. The inherited latency
       trials and ``band_change`` break the bound for the same reason.
     - serious
     - The derivative's minimum sample spacing is 1,280 cycles (9.6 us), stated in its specification
       with the outcome for closer samples, and in the interface and the integration notes. The bench
       derives its sample spacing and trial lengths from the measured frame length.
     - ``make bsu2-bench``: 12 samples 1,280 cycles apart within 199 to 205 cycles, four samples 768
       cycles apart at 199, 455, 711 and 967 cycles; sign-off goal of 320 cycles on ``bsu2`` (run d2,
       201 cycles)
   * - D2
     - A 1,600 um core with a 400 um east strip leaves no west channel and no gap in a row of 1,201 um
       of macros, so the pointing vectors would detour about 2,200 um, and the engine and control port
       exceed the smaller north band at 65%.
     - serious
     - Release 1.0's row spacing is kept (110 um west channel, 100 um gap), row L1 reaches under the
       keep-out, the east strip takes the rest, and the placer puts the engine's overflow in band 01.
       The first layout (run d1) added a routing channel of three rows between row L1 and the keep-out.
     - First global route of the outline before freeze (run d1) and on the frozen outline (run d2,
       18 gcell edges 20 tracks over after repair, row L1 crossed by 327 nets in the west channel, 784
       in the gap, 399 over the macros and 825 in the east strip, ``make bsu2-crossings``); floorplan
       check on region density, every region at most 61.4% after repair (``make bsu2-check-placed``)
   * - D3
     - The cell area was scaled from release 1.0's early estimate, 0.62 mm2, where the first synthesis
       at two lanes gives about 0.65 mm2 placed.
     - minor
     - The outline was set from the first synthesis (30,053 cells) and the stitched area (655,254 um2).
     - ``make bsu2-utilization``: 53.31% against 53% within 0.50%
   * - D4
     - The first word of a frame waits two cycles, not one, for the second half of its elements.
     - minor
     - Stated as two cycles: 16 cycles from frame start to the first word, against 14 at four lanes.
     - the bench's start-delay check and the latency runs of ``make bsu2-bench``
   * - D5
     - Four 512-word macros differ from the eight 256-word macros that the requirements name.
     - minor
     - None needed: the derivative is its own level with its own specification, which names its
       macros, and the product keeps its memories.
     - floorplan check of ``bsu2``: four lane macros of the named kinds (``make bsu2-check-floorplan``)
   * - D6
     - The frozen pin order stood as a tool limit, because sign-off read release 1.0's final DEF with the
       derivative's 512-word macro views alone (ODB-0092). The layout tool's own database of release
       1.0 was not tried, and sign-off's OpenROAD refuses it too (schema 0.139 against 0.129).
     - minor
     - Release 1.0's final layout is written as a database by sign-off's OpenROAD with its own 256-word
       macro views (``flow/frozen_start.tcl``, ``make bsu2-frozen-start``), and the frozen check starts
       from it. The tool row is gone, and ``make bsu2-pin-order`` stays as the project's own check.
     - sign-off group frozen of ``bsu2``: ports and pin order, 2 of 2 (run d13)
   * - D7
     - Sign-off caught 25 of 30 mutants against 26. The fifth survivor holds ``tag[WAIT2].read`` at 0
       in lane 0's pipeline clock enable, and it was called unreachable without a proof.
     - minor
     - None in the design, whose RTL is frozen. The term changes the enable only when WAIT2 holds the
       read that opens a frame while WAIT1 and the lane input are empty, and the sweep always sends a
       valid token right after that read. Whenever ``tag[WAIT2].read`` is 1, ``tag[WAIT2].valid``,
       ``tag[WAIT1].valid`` or ``tag[WAIT1].read`` is 1, so the term is redundant. Stalls, table
       accesses and memory-test aborts at every reachable offset around the opening read, and the
       frame's last token, pass on the design and the mutant alike. The row in ``signoff/pending``
       keeps the miss with this reason.
     - ``make bsu2-wait2-invariant`` (the invariant proved on the whole RTL from reset) and
       ``make bsu2-wait2-invariant-bad`` (a weaker claim refuted); the equivalence checker gave no
       answer on the mutant (``make bsu2-wait2-proof``, a listed miss); run record Two-lane
       derivative: the WAIT2 read term of the lane pipeline enable
   * - D8
     - The ``clk`` skew was 0.461 ns against the bound of 0.35 ns, and the macro clocks led their
       registers by 0.85 to 0.99 ns at the slow corner against the 0.5 ns of the plan. Each lane's
       pipeline gate clocked about 600 registers across a 600 by 850 um field, and its branch reached
       them four buffer levels below the gate, 0.3 to 0.4 ns after the free branches.
     - serious
     - Each lane's pipeline gate is split by its sinks' placement into eight copies of at most 80
       registers, each placed at its group (``flow/place2.tcl``). Gates of up to 500 registers stay
       whole, because split as well the engine's gate left 0.18 ns of skew between the MAC's registers
       (runs d4 and d7). The ECO stage repairs setup to 0.75 ns on extracted timing and legalizes only the new
       and resized cells. Skew 0.150 ns at the clock tree stage and 0.310 ns on the final layout,
       insertion 1.697 ns against 1.798 ns, 7 to 8 cells deep against 8 to 9. The macro clocks lead by
       0.67 to 0.88 ns at slow and 0.28 to 0.37 ns at fast, so the trim macros' read paths now bind setup.
     - ``make bsu2-branches`` (skew, insertion and depth by branch at the clock tree stage and on the
       final layout), ``make bsu2-skew``, ``make bsu2-read-paths`` (run d12)
   * - D9
     - Repair put six buffers on the unheld root net of the port reset tree, so every port register lay
       nine cells below its select.
     - minor
     - The edge register and its select are placed at the tree's top buffer, and the root net is held
       like the rest of the tree (``flow/place2.tcl``). The port registers lie three cells below the
       select. Worst recovery 5.449 ns at slow, worst removal 0.407 ns at fast.
     - ``make bsu2-figures`` (``flow/measure_trees.tcl`` and ``flow/measure_resets.tcl``, run d12)
   * - D10
     - Global-route net capacitance lay within 10% of sign-off's extraction for 53.4% of the long nets,
       against 90%.
     - minor
     - None: the spread follows the coupling that only the detailed route decides, as on release 1.0,
       where three attempts missed the bar. The figure of the final run stays in ``signoff/pending``.
     - ``make bsu2-rc`` (run d13)
   * - P1
     - The goal of 29.3 mW against the plan's estimate: the plan took a held register at 1.7 uW, so
       gating its 2,062 enable registers could save 3.5 mW at most, and its estimate of 5 to 8 mW left
       29.5 mW at the low end. Release 1.1's own report gives about 5 uW to every register on a free
       clock, whether it toggles or not (5.05 uW for each pointing-vector bit, loaded once a frame).
     - serious
     - The breakdown is taken from release 1.1's report by register group and clock
       (``flow/power_groups.py``), and each change is judged from that table, first on the placed
       netlist. The gating of the lane stages by their tags assumed a token in every other cycle, but
       a token comes in every cycle of a frame and a read in every other one, so only the element
       stage, which loads on reads, is gated. The 41 gates of ``eco/lp.patch`` took the placed estimate
       from 26.25 to 16.13 mW (runs p0 and p3) and the workload from 35.28 to 21.59 mW at sign-off on
       release 1.1's function and the patch in this flow (runs p0 and p2).
     - ``make power-groups-1-1``, ``make lp-power-placed`` and ``make lp-power-final`` (tables in
       ``runs/``); the goal on ``power_mw`` in sign-off
   * - P2
     - Release 1.1's function started at 54.83% on this outline in the grade, against 53% within
       0.45%, and its logic bands at 66.7% and 66.4% against 65%.
     - serious
     - The enable multiplexers that the gates replace take back area: 36,439 cells at synthesis against
       39,267, and a starting utilization of 53.18% without the spare clusters, which take 1.49% of the
       free core. The
       bands still place at 66.6% and 67.2% (run p3), a row of ``signoff/pending`` with the grade's
       reasoning.
     - ``make lp-utilization`` and ``make lp-check-placed``
   * - P3
     - The chip cannot take the level with nothing else changed: release 1.1's integration notes ask it
       to balance to 1.927 ns (slow) and 0.827 ns (fast) of ``clk`` insertion, gates at their sinks
       moved the insertion by 0.23 ns in release 1.4, and the abstract's antenna figures change with
       any new layout.
     - serious
     - The chip takes new timing views, abstract and GDS and balances to the level's insertion,
       1.996 ns at slow and 0.854 ns at fast (run p3), 0.069 ns and 0.027 ns later than release 1.1's
       notes, and 1.016 ns and 0.423 ns of ``hclk`` insertion, 0.478 ns and 0.196 ns later than
       release 1.1's final layout (run p5), since the tree balances the ungated ``hclk`` registers to
       the three new gates. Split into copies of at most 8 sinks (trial t5), the gates took ``hclk``
       to 0.705 ns, but the new placement took ``clk`` skew over its bound; not kept.
       The abstract equals release 1.1's but for the antenna lines.
     - ``make lp-figures`` (insertion by corner), ``make lp-check-views`` (the abstract against
       release 1.1's, pins and order)
   * - P4
     - Sizing down by setup slack alone can undo slew and capacitance repair (the 15-buffer edge-reset
       chain, the 33-buffer ``operand_b`` chain) and ignores clock-gating checks, which the flow's
       setup repair does not count.
     - minor
     - Only cells that setup repair enlarged are sized down, no further than their synthesized size,
       and only where every path through them, gating checks included, keeps the stage's margin
       (``flow/downsize.tcl``). Electrical and hold repair run after. In run p3 it sized down 321 of
       440 such cells.
     - sign-off's slack (gating included), slew, capacitance and fanout checks
   * - P5
     - Release 1.1's chains are 1,126 to 1,193 registers after the ECO's appended registers, and a new
       stitch by location balances them, which a check against release 1.1's lengths would fail.
     - minor
     - Seven balanced ``clk`` chains of 1,163 or 1,164 registers and the ``hclk`` chain of 289, 8,431
       in all as in release 1.1 (run p3).
     - ``make lp-scan-check`` (shift through every chain of the final netlist) and the chain lengths of
       ``make lp-check-placed``
