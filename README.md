# bsu: beam-steering unit

The beam-steering unit keeps the 1,024 elements of a flat-panel satcom antenna pointed while the
vehicle moves. It integrates inertial increments into an attitude quaternion, corrects it with a
six-state error Kalman filter driven by the modem's monopulse error, rotates two line-of-sight vectors
into the array frame, and streams a delay, phase and gain for every element and both beams: 512 words
of four 24-bit weights per frame. It is one flat IHP SG13G2 block with eight SRAM macros, closed at
133 MHz (7.5 ns) at the slow corner.

<img src="runs/release_layout_small.png" width="480" alt="routed layout">

*Routed layout of release 1.0: four macro rows with logic bands between them, the west channel and the
gap in each row, and the keep-out in the north-east corner.*

## The chip's corner in the abstracts

The abstract of every release and of the derivative leaves the process monitor's corner of the
keep-out to the chip, with no obstruction and no pin on any layer. Strips of 0.24 um along the
keep-out's west edge and 0.22 um along its south edge, where the cells beside it reach in, stay
obstructed (integration notes, section Outline and pins). Run v1 (run record Hand-off views: the
chip's corner and the level's own constraints) rebuilt the six layouts from the RTL with all twelve
checksums equal and wrote every level's views from them. The read-back now requires the corner open on
every layer and free of GDS shapes, and `make test-check-views test-bsu2-check-views` show it rejecting
an abstract obstructed there. The chip takes the new `bsu.lef` of its release, and every other view is
unchanged. A release's own commit still builds the closed abstract, so the chip takes the one built at
this commit or later. No sign-off configuration reads the abstract. `make signoff` from a clean
checkout of c3d484a (run v2, 156 minutes) ended as release 1.5's run p5 did: SIGNOFF PASS for the five
signed-off levels, the derivative OPEN on mutants alone, twelve checksums equal, and a non-zero exit on
the listed misses alone.

The constraint check reads each level's own SDC (`bsu2_func.sdc` and `bsu2_shift.sdc` in `make
bsu2-flow-ci`), and `make test-level-constraints`, part of that target, shows it failing on a stale port
name in the level's own file. The timing-driven global placement (`flow/global_place.tcl`) still reads
release 1.0's functional SDC for every level. That file equals the derivative's and the power recovery
level's in content, but the 150 MHz grade was placed against 7.5 ns instead of its 6.667 ns. Mending
it would move the cells of releases 1.2 and 1.3, so it is listed and not changed. No chip placement or
route into the corner was tried with the new abstract.

## Release 1.5: power recovery

Release 1.5 (`bsu-lp`, specification chapter Power recovery) is release 1.1's function at lower
power, a block that the chip wires in place of release 1.1: the same ports, pins, pin order, outline,
clocks, modes, port budgets, register map and output words, and the same output in every cycle. Its
sources are release 1.1's with `eco/lp.patch`, which puts 2,523 of the 8,431 registers behind 41 new
clock gates, each the project's `bsu_clock_gate` opened by `test_mode`; its bench is the grade's,
unchanged. The layout is new, on release 1.1's floorplan, macro rows, grid and pin positions, with
the grade's spare clusters, gates placed at their sinks and a tree built with the twofold buffer at
its leaves (`flow/lp.mk`, `flow/settings_lp.tcl`, `flow/place_lp.tcl`, in `build/lp`). Its sign-off
level is `bsu-lp` (`signoff/bsu_lp.toml`), which freezes ports, pins, pin order and outline against
release 1.1's final layout. Every mask is new, and the chip takes the level's own views (integration
notes, section Release 1.5).

<img src="runs/lp_layout_small.png" width="480" alt="routed layout of the power recovery level">

*Routed layout of the power recovery level (run p3), on release 1.1's outline and macro rows.*

**Release 1.5** is commit 2f3cea5. `make signoff` from a clean checkout of it, with an empty build
folder and the locked limits beside the clone (run p5, 169 minutes on 15 cores, the levels signed off
two at a time), built all six layouts and gave **SIGNOFF PASS** for `bsu` (30 passed),
`bsu-band_eco` (31), `bsu150` (31), `bsu150-regen` (31) and `bsu-lp` (31, lock and record
included), and **SIGNOFF OPEN** for `bsu2` (30 passed, record included), open only on mutants as
listed. All twelve synthesized netlists and final DEFs equal `runs/final_defs.sha256`, and every
figure of this section was reproduced: the recorded sign-off figures within the record check, the
power tables to the digit, clk skew 0.326 ns, the macros' lead, the scan chains and their shift,
the four-state check, the views' read-back against release 1.1's abstract and pin order, and the
strict antenna deck (0 items on both `bsu2` and `bsu-lp`). The make ends with an error only from the
project's listed misses: the RC correlation on every layout, the release 1.1 ECO's global-route WNS
correlation, the `bsu2` survivor proof that gave no answer in 1,200 s, and the equivalence of this
level's RTL with release 1.1's, which again gave no answer (1,228 s; its bad copy was refuted in 228
s). Group lines of each sign-off log are in `runs/release_1_5_signoff.txt`. Releases 1.0 to 1.3 stay
signed off, and the derivative stays open on its mutant bar. Later commits change documents only.

**Sign-off.** On the final layout (run p3), the whole `signoff run signoff/bsu_lp.toml --record` gave
**SIGNOFF PASS**, 30 passed (run p4, figures in `runs/signoff.csv`): 21.63 mW on the workload against
the goal of at most 29.3 mW and release 1.1's 34.46 mW. The level spends 0.322 ns of release 1.1's
setup slack and gains 0.042 ns of hold slack for 12.84 mW (37%) less power.

| Figure | Release 1.1 (runs e1 and e2) | Release 1.5 (runs p3 and p4) |
|---|---|---|
| power on the workload, typical corner (goal 29.3 mW) | 34.46 mW | 21.63 mW |
| region stage of the four lanes | 7.43 mW | 0.62 mW |
| lane pipelines with the macros | 14.44 mW | 13.29 mW |
| packer | 3.84 mW | 1.73 mW |
| FIFOs, table port, sweep, memory test, AHB slave | 3.84 mW | 1.25 mW |
| register file, attitude state, registers | 1.26 mW | 1.06 mW |
| clock cells shared by several groups | 3.53 mW | 2.32 mW |
| by class: registers, clock buffers, clock gates, logic, macros | 19.91, 9.10, 0.25, 3.88, 1.32 mW | 10.88, 5.45, 0.36, 3.80, 1.14 mW |
| setup, func, slow, sign-off (at least +0.30 ns) | +0.734 ns | +0.412 ns |
| hold, every mode and corner, sign-off (at least +0.05 ns) | +0.094 ns | +0.136 ns |
| clk skew, slow (bound 0.35 ns) | 0.275 ns | 0.326 ns |
| clk mean insertion, slow (fast) | 1.963 ns (0.842 ns); 1.927 ns (0.827 ns) in its notes | 1.996 ns (0.854 ns) |
| hclk mean insertion, slow (fast) | 0.538 ns (0.227 ns) | 1.016 ns (0.423 ns) |
| macros' clock lead at fast | 0.35 to 0.45 ns | 0.392 to 0.479 ns |
| IR drop (limit 3%) | 0.118% | 0.125% |
| cells at synthesis | 39,267 | 36,439 |
| starting utilization (53% within 0.45%) | 53.20% | 53.18% |
| logic band densities 01, 23 (at most 65%) | 64.7% at most | 66.6%, 67.2% (missed) |
| registers on scan chains | 8,431 | 8,431 (seven clk chains of 1,163 or 1,164, hclk 289) |
| DRC, LVS, strict antenna deck | 0, clean, not run | 0, clean, 0 items (run p5) |

Power by group is sign-off's per-instance power report split by `flow/power_groups.py` (`make
power-groups-1-1 lp-power-final`, tables in `runs/power_release_1_1.txt` and `runs/power_lp_final.txt`;
run record Power recovery: closure). The region stage's banks load once a frame and now sit behind
their gates; the lane pipelines, which take a token in every cycle of a frame, hold 61% of the
remaining power. With frames stopped, the project's own figure from the bench's bus run is 11.90 mW
(`make lp-power-idle`), not a sign-off figure. The chip's `clk` tree must arrive 0.069 ns earlier at
slow and 0.027 ns earlier at fast than release 1.1's notes ask, and its `hclk` tree 0.478 ns and
0.196 ns earlier (integration notes, section Release 1.5).

Open on the power recovery level (`signoff/pending`):

- The equivalence of the patched RTL with release 1.1's: with the idle macro pins masked alike, the
  checker gave no answer in 1,355 s in run p4's time and 1,228 s in run p5 (`make
  lp-rtl-equivalence`, exit 2; its bad copy is found in 296 s and 228 s). Unmasked, it finds the idle macros' address pins different, which the held table copies
  drive while a macro ignores them.
- The logic band densities, 66.6% and 67.2% against 65%, as on the grade: release 1.1's function and
  the spare clusters on the outline frozen for release 1.0.
- The global-route RC correlation, 53.4% against 90%, as on every layout of the project.

The mutant draw catches 27 of 30. Two survivors are terms of the memory-test fail gate's enable, which
only a failing memory can show, and the third is release 1.0's solution-enable term, proved on the
derivative's RTL (run record Two-lane derivative: proofs on release 1.0's surviving mutants). The strict antenna deck's
input path in `flow/bsu2.mk` changed after release 1.4's commit e59dcd5 (78cae09) from a relative to
an absolute path. Both forms read the same layout: the deck run on the kit's cell library with either
form wrote identical reports, and run d15 ran the deck from a clean checkout of e59dcd5 itself.

## Release 1.4: two-lane derivative

The two-lane derivative `bsu2` (specification chapter Two-lane derivative) is release 1.1's function with
two lanes at 133 MHz, on four 512-word macros (`RM_IHPSG13_1P_512x32_c2_bm_bist` and
`RM_IHPSG13_1P_512x64_c2_bm_bist`, one of each per lane) and an outline of its own. Its ports,
registers, output words, clocks, modes, port budgets and pin order are release 1.1's. A frame takes
1,024 cycles, and monopulse samples must be at least 1,280 cycles (9.6 us) apart for the 320-cycle
latency bound. Its sources are release 1.1's with `eco/lanes2.patch`, its bench the grade's with
`eco/tb_lanes2.patch`, its constraints `constraints/bsu2_*.sdc`, its flow `flow/bsu2.mk` in
`build/bsu2`, and its sign-off level `bsu2` (`signoff/bsu2.toml`). Every mask is new, and the chip
takes the derivative's own views (integration notes, section Two-lane derivative).

<img src="runs/bsu2_layout_small.png" width="480" alt="routed layout of the derivative">

*Routed layout of the derivative (run d12): rows L0 and L1 with the engine and lanes between them, the
north band west of the keep-out and the east strip beside the rows.*

**Release 1.4** is commit e59dcd5. `make signoff` from a clean checkout of it, with an empty build
folder and the locked limits beside the clone (run d15, 101 minutes), built all five layouts and gave
**SIGNOFF PASS** for `bsu` (30 passed), `bsu-band_eco` (31), `bsu150` (31) and `bsu150-regen` (31),
and **SIGNOFF OPEN** for `bsu2` (30 passed, record included), open only on mutants. All ten synthesized
netlists and final DEFs equal `runs/final_defs.sha256`, and every figure above was reproduced: the
derivative's recorded figures within the record check, clk skew 0.310 ns, the branch table, reset
slacks, the views' read-back and the strict antenna deck (0 items). The make ends with an error only
from the project's listed misses (RC correlation on every layout, the grade's starting utilization
and band densities, the release 1.1 ECO's global-route WNS correlation). Releases 1.0 to 1.3 stay
signed off; the derivative is released **open** on its mutant bar, with the reason below. Later
commits change documents and the strict deck's input path only.

**Sign-off.** On the final layout (run d12), the whole `signoff run signoff/bsu2.toml` in both modes
gave **SIGNOFF OPEN**, 29 passed, open only on mutants, a row of `signoff/pending` with its figure and
reason (run d14, figures recorded in `runs/signoff.csv`). The derivative is therefore **not signed
off**, and no check is open for any other reason: setup +0.675 ns and hold +0.122 ns, DRC 0, LVS
clean, IR drop 0.106%, the frozen ports and pin order against release 1.0, bench, coverage, gate-level
simulation and equivalence all pass. Releases 1.0 to 1.3 are unchanged, and `runs/final_defs.sha256`
holds the ten synthesized netlists and final DEFs of the five layouts.

| Figure | Release 1.1 (runs e1 and e2) | Derivative (runs d12 to d14) |
|---|---|---|
| frame, worst tracking latency (bound 320 cycles) | 512, 198 cycles | 1,023, 201 cycles (205 in the bench's worst run) |
| setup, func, slow, sign-off | +0.734 ns | +0.675 ns |
| hold, every mode and corner, sign-off | +0.094 ns | +0.122 ns |
| IR drop (limit 3%) | 0.118% (sign-off's ir group on release 1.1's layout, beside run d14) | 0.106% |
| power on the workload, typical corner | 34.5 mW | 24.3 mW |
| die area | 2.268 mm2 | 1.819 mm2 (1,648.32 x 1,103.76 um) |
| cells at synthesis | 39,267 | 30,049 |
| clk skew, slow (bound 0.35 ns) | 0.275 ns | 0.310 ns |
| DRC, LVS, strict antenna deck | 0, clean, not run | 0, clean, 0 items |

The RTL is frozen at `eco/lanes2.patch` since the first full pass (run d2), with the outline at 53.31%
starting utilization. Closure (run record Two-lane derivative: closure) split each lane's pipeline
clock gate into eight copies placed at their registers, which took the clk skew from 0.461 to 0.310 ns
and the insertion from 1.80 to 1.70 ns, held the port reset's root net (three cells deep, not nine),
and made the ECO stage repair setup to 0.75 ns on extracted timing. Setup fell from +0.830 to +0.675
ns, because the trim macros' read paths, which repair cannot shorten, lost the 0.15 ns that their late
capture registers gave them. Sign-off's frozen check judges the pin order from release 1.0's final
layout written as a database with its own macro views (`make bsu2-frozen-start`); the `tool:` row is
gone. The hand-off views are built and read back (`make bsu2-views bsu2-check-views`), with the
abstract on the frozen outline and release 1.0's pin order. The strict copy of the kit's antenna deck
finds nothing on the final GDS (`make bsu2-strict-antenna`).

Open on the derivative (`signoff/pending`):

- Mutants, 25 of 30 caught against 26. The fifth survivor removes a term of a lane's pipeline clock
  enable that an invariant makes redundant, proved on the whole RTL from reset (`make
  bsu2-wait2-invariant`); no bench input reaches it, and the equivalence checker gave no answer on it
  (run record Two-lane derivative: the WAIT2 read term of the lane pipeline enable).
- The global-route RC correlation, 54.1% against 90%, as on every layout of the project.

## Release 1.3

Release 1.3 is a metal-only change of release 1.2 (Release 1.3: regeneration ceiling): the ceiling of
the regeneration period `REGEN` rises from 2,666 to 2,999 core cycles, 19.994 us at 6.667 ns, the
longest whole count within the 20 us regeneration budget. Writes of 3,000 to 4,095 store 2,999, and
every other behaviour is release 1.2's. The base layers are release 1.2's: no cell is added, removed,
moved or resized, the fill stays, and the new clamp is built from 24 spare cells of the four clusters
nearest `u_regs` by new wires on Metal2 to Metal4. The RTL and bench changes are `eco/regen.patch` and
`eco/tb_regen.patch` on the grade's sources, and the layout change is a stage of its own
(`flow/regen_eco.tcl`, `flow/regen150.mk`, in `build/bsu150_regen`) on release 1.2's final database,
signed off as `bsu150-regen`.

Release 1.3 is commit 8dc9c23. `make signoff` from a clean checkout of it, with an empty build
folder and the locked limits beside the clone (run h2, 73 minutes, the four sign-off runs two at a
time), gave **SIGNOFF PASS** for `bsu` (30 passed), `bsu-band_eco` (31), `bsu150` (31) and
`bsu150-regen` (31, lock, goals and record included), so **release 1.3 is signed off**. `[frozen]`
held ports, pins, pin order, outline, placement, base layers, clock tree and the layers Via4 to
TopMetal2 against release 1.2's final layout, with 0 cells added, removed, moved or resized and 54
nets rerouted (goal 54). The four synthesized netlists and final DEFs equal `runs/final_defs.sha256`
(`make check-final-defs`), the ECO's as built in run h1, and `runs/signoff.csv` holds the level's
figures from run h1 (`--record`), which run h2 matched.

The chip takes again six masks, those whose geometry changes; every other layer, Via4 to TopMetal2
and the base layers included, is unchanged (`make regen-masks`, run h1):

| Layer | Shapes removed, added | Mask |
|---|---|---|
| Via1 | 30, 44 | new |
| Metal2 | 255, 388 | new |
| Via2 | 67, 133 | new |
| Metal3 | 154, 392 | new |
| Via3 | 12, 75 | new |
| Metal4 | 22, 136 | new |
| Metal1 | 30, 44 (Via1 landing pads inside the cells' pins, merged geometry unchanged) | kept |

| Figure | Release 1.2 (run g9) | Release 1.3 (run h2) |
|---|---|---|
| `REGEN` ceiling | 2,666 cycles (17.8 us) | 2,999 cycles (19.994 us) |
| setup, func, slow, sign-off | +0.699 ns | +0.656 ns |
| hold, every mode and corner, sign-off | +0.077 ns | +0.077 ns |
| setup into the changed `regen_period` bits, slow | +2.961 ns | +2.525 ns |
| DRC, LVS, IR drop (limit 3%) | 0, clean, 0.79% | 0, clean, 0.79% |
| power on the workload, typical corner | 39.4 mW | 39.4 mW |
| coverage, lines and branches; mutants, all and control | 99.3%, 98.8%; 86.7%, 100% | 99.3%, 98.8%; 86.7%, 100% |
| clk skew, slow (bound 0.33 ns) | 0.282 ns | 0.282 ns |
| cells added, removed, moved, resized (goal 0 each) | | 0, 0, 0, 0 |
| nets rerouted (goal 54, from the plan) | | 54 |
| global-route WNS correlation (150 ps) | 1 ps | 6 ps |
| global-route RC correlation (90%) | 52.7% (missed) | 53.5% (missed) |

The worst setup path is release 1.2's and runs beside the change, where coupling to the new wires
took 43 ps of it. The abstract equals release 1.2's after its header line, antenna figures included,
and the SDC views are unchanged. The netlist, parasitics, Liberty views and GDS are new. Software
writes at most 4,095, since the clamp acts on bits 11:0, and tells release 1.3 from 1.2 by writing
4,095 and reading back 2,999. The scan chains are release 1.2's, but 19 cells of the old clamp no
longer reach a register, so capture patterns are generated again (integration notes, section Release
1.3, which also lists the spares left near `u_regs`). The new bench fails on release 1.2's RTL at
exactly the new ceiling checks (`make regen-bench-old`). Open: the RC correlation, as on every layout
of the project (`signoff/pending`). Run record: Release 1.3.

## Release 1.2

Release 1.2 is a 150 MHz grade of release 1.1 (150 MHz speed grade): the same function and
registers with `clk` at 6.667 ns, for terminals whose array-control block takes the weight stream at
150 MHz. It is a new layout from release 1.1's RTL on release 1.1's outline and pins, so the chip
takes it in place of release 1.1 without a floorplan change, and it carries 119 spare clusters for
later metal-only fixes. The port budgets keep their values in nanoseconds. The grade is built by the
release flow in a make of its own (`flow/grade150.mk`, in `build/bsu150`) and signed off as
`bsu150`.

Release 1.2 is commit f8ccad6. `make signoff` from a clean checkout of it (run g9, 38 minutes, the
three layouts built two at a time and the three sign-off runs side by side) gave **SIGNOFF PASS** for
`bsu` (30 passed), `bsu-band_eco` (31 passed) and `bsu150` (31 passed, lock and record included), so
**release 1.2 is signed off** at 6.667 ns. The synthesized netlists and final DEFs of all three
equal the recorded checksums (`make check-final-defs`), the grade's those of run g3's layout.

Release 1.2 is signed off with its own bench: release 1.1's bench (`tb/` with `eco/tb.patch`) and
the locked frame-follow correction `eco/tb_follow.patch` applied after it, built by make into the
grade's sources. Release 1.1's bench is tied to its clock ratio: one trial of its `band_change` run
times a frame request for the write delay at 7.5 ns, fails at 6.667 ns on seeds 1, 2, 5, 8 and 10 of
the first ten, and six of ten seeds at 7.5 ns sit one cycle from the same boundary. The correction
places that trial's first frame end by a `wt_ready` stall at any clock ratio and checks the end. The
grade's RTL, netlists and layout are those of run g3. Sign-off of `bsu150` with the corrected
bench passed bench (all twelve runs at 6.667 ns), coverage, mutants and gate-level simulation, in
the working copy (run g8) and from the clean checkout (run g9), and every other group as before (run
record Release 1.2, sections Run g8 and Run g9).

| Figure | Release 1.1 (run e1) | Release 1.2 (run g3 layout, sign-off run g9) |
|---|---|---|
| `clk` period | 7.5 ns | 6.667 ns |
| setup, func, slow, sign-off | +0.734 ns | +0.699 ns |
| hold, every mode and corner, sign-off | +0.094 ns | +0.077 ns |
| DRC, LVS, IR drop (limit 3%) | 0, clean, 0.12% | 0, clean, 0.79% |
| coverage, lines and branches (90%), at the release's `clk` | 99.3%, 98.8% | 99.3%, 98.8% |
| mutants caught, all and control (85%, 70%), at the release's `clk` | 86.7%, 100% | 86.7%, 100% |
| clk skew, slow (bound) | 0.275 ns (0.35) | 0.282 ns (0.33) |
| hold cells, none under 0.5 ns of setup slack | 1,124 | 1,542 |
| global-route WNS correlation (150 ps) | 274 ps (missed) | 1 ps |
| global-route RC correlation (90%) | 54.1% (missed) | 52.7% (missed) |
| starting utilization (53%) | | 54.83%, 56.32% with spares (missed) |
| placed density of the logic bands (65%) | | 66.7% and 66.4% (missed) |
| spare clusters, worst register distance (bound) | | 119, 140.7 um (150 um) |
| power on the workload, typical corner | 34.5 mW at 133 MHz | 39.4 mW at 150 MHz |
| frame, tracking latency, worst run (512, 320 cycles) | 512, 201 | 512, 201 |

The chip takes the netlist, parasitics, Liberty views, SDC views and GDS again; the abstract is
unchanged but for each pin's antenna figures, and the pins, outline and power feed are unchanged
(integration notes, section Release 1.2). The project's own scripts passed on the grade except the
RC correlation, and the starting utilization and the band densities miss their targets on the frozen
outline (`signoff/pending`). A bank load check of the band settings, bound beside the bench, sees a
bank that loads one cycle late, which the bench passes (`make band-load-check`,
`make band-load-check-bad`). `make band-load-check-150-ratio` runs release 1.1's bench unchanged at
6.667 ns and passes only while it fails as recorded.

A trial layout that capped the bands' density during global placement (run g6) placed every region
at 63.8% or less and signed off with +0.771 ns of setup, but raised the `clk` skew to 0.373 ns
against its bound of 0.33 ns, so the grade keeps run g3's layout (run record Release 1.2, section
Band density).

Earlier runs of the grade: `make signoff` from a clean checkout of commit 07c682e (run g4), on a new
machine (run g5) and from a clean checkout of commit ee2a8be (run g7) gave SIGNOFF PASS for `bsu` and
`bsu-band_eco` and SIGNOFF OPEN for `bsu150`, open only on the bench groups that release 1.1's bench
failed at 6.667 ns, with the same figures and final DEFs. The checksums of the synthesized netlists
and final DEFs are kept in `runs/final_defs.sha256`, and `make check-final-defs` compares a rebuild
with them.

## Release 1.1

Release 1.1 takes `SCALE_TX`, `SCALE_RX` and `CTRL.BEAM_BAND` once per frame, when the frame starts,
as it takes the pointing solution (Band settings at frame start). For the host this is the one
change: a band write while frames run takes effect at the next frame start, so the host no longer
clears `FRAME_EN` to retune a beam. Register read-back, reset values and table loads are as in release
1.0. The change is a functional ECO on the routed layout of release 1.0: `eco/rtl.patch` and
`eco/tb.patch` are applied by make to a copy in `build/eco/src`, and `flow/band_eco.tcl` edits the
release's final database. Release 1.0 stays buildable from the locked `rtl/`, `tb/` and `constraints/`
and the flow scripts, and `make` rebuilds its final DEF unchanged.

Release 1.1 is commit c1067a4. `make signoff` from a clean checkout of it (run e2, 50 minutes) built
and signed off release 1.0 and then the ECO: **SIGNOFF PASS** for `bsu` (30 passed) and
**SIGNOFF PASS** for `bsu-band_eco` (31 passed, the record check against run e1 included). Both
final DEFs are identical to the in-tree builds, release 1.0's to run r1's. The project's own scripts
passed on both layouts except the RC correlation (both) and the ECO's global-route WNS correlation,
which stand in `signoff/pending`.

| Figure | Release 1.0 (run r1) | Release 1.1 (run e1) |
|---|---|---|
| setup, func, slow, sign-off | +0.735 ns | +0.734 ns |
| hold, every mode and corner, sign-off | +0.093 ns | +0.094 ns |
| clk skew, slow (bound 0.35 ns) | 0.298 ns | 0.275 ns |
| hold cells, none under 0.5 ns of setup slack | 1,116 | 1,124 |
| cells added, removed, moved (frozen check) | | 973 (at most 1,490), 157, 0 |
| nets rerouted | | 2,210 |
| longest scan chain | 1,126 | 1,193 |
| global-route WNS correlation (150 ps) | 5 ps | 274 ps against sign-off in run e2 (missed, `signoff/pending`) |
| global-route RC correlation (90%) | 57.6% (missed) | 54.1% (missed) |

The chip takes the netlist, parasitics, Liberty and GDS again; the abstract, pins, outline and power
feed are unchanged (integration notes, section Release 1.1). The bench cannot see the landing cycle
of a write and passes a bank that loads one cycle late (the bank load check of release 1.2 sees it),
and the collision of a `CTRL` write with the
memory test's clear of `FRAME_EN` and a band write lost in a fabric reset are not driven (design
review rows E3, E4, E8).

## Release 1.0

Release 1.0 is commit a6fb0f5. `make signoff` from a clean checkout of that commit (run r1, run record
Release 1.0) rebuilt every stage from the RTL to GDS, the views and the defaults, and
`signoff run signoff/bsu.toml` gave **SIGNOFF PASS** (30 checks passed; frozen, rebuilt, levels and
faults not applicable). The project's own scripts of the layout passed, except the global-route RC
correlation, which stands in `signoff/pending`. **The design is not signed off at that target**: 57.6%
of the nets over 100 um have a global-route capacitance within 10% of the extraction, against 90%.

| Target (specification) | Limit | Measured in run r1 |
|---|---|---|
| setup, func, slow corner, extracted, 5% OCV | >= 0 | +0.735 ns |
| hold, every mode, fast corner | >= 0 | +0.093 ns |
| scan shift (40 ns), setup and hold | >= 0 | +5.774 ns, +0.093 ns |
| DRC (kit deck), LVS, router, antennas | clean | 0, 11 of 11, 0, 0 |
| static IR drop per rail | <= 3% (36 mV) | 0.114% (1.37 mV) |
| die area, frozen at RTL freeze | 2,268,380 to 2,268,382 um2 | 2,268,381 um2 (1,840.80 x 1,232.28 um) |
| starting utilization on that outline | 53%, within one row (0.45%) | 53.20% |
| placed density of every region, after repair | <= 65% | 64.7% (band 23, `make check-placed` on the same layout) |
| frame of 512 words, unstalled | <= 512 cycles | 512 |
| monopulse sample to first corrected word | <= 320 cycles | 201 (worst run) |
| coverage, lines and branches | >= 90% | 99.3%, 98.8% |
| mutants caught, all and control | >= 85%, >= 70% | 86.7%, 100% |
| clk skew among registers, slow, extracted | <= 0.35 ns | 0.298 ns (insertion 1.927 ns) |
| global-route WNS against extracted WNS | within 150 ps | +0.740 ns against +0.735 ns, 5 ps |
| global-route RC correlation, wire capacitance | 90% of nets over 100 um within 10% | 57.6% (missed) |
| the same for total capacitance (wire and pins), not the verdict | | 72.2% |
| hold cells on setup-critical paths (under 0.5 ns) | none | none of 1,116 |
| cells | about 32,000 planned, at most 64,000 | 38,360 synthesized, 48,563 placed |

The planned size was an estimate of about 32,000 standard cells. The count at `LANES` = 4 is 38,414
synthesized cells at RTL freeze and 38,360 after the reset change that followed it. `LANES` stays 4,
because two lanes (30,468 cells) would need 1,024 cycles a frame, and the locked limits hold the frame
to 512 cycles (run record Run s01: first synthesis and the lane count). The corrected planned size is
therefore about 38,400 cells.

Power on the workload at the typical corner is 32.4 mW, an estimate, since the macros enter through
their Liberty power tables. The run records are in `runs/`, with their table in the run index. The path
from run f03 to this layout, with the attempts behind each change, is in the run record Closure of the
global-route figures.

### Closed, open and not checked

Closed since run f03:

- The outline is frozen, and the floorplan takes it as given.
- The core reset is a tree by place from a synchronizer at the centre of its loads, and 724 datapath
  registers lost a reset that they did not need.
- The clock skew has a bound of 0.35 ns, derived in the specification and held by the clock figure.
- Hold cells are counted and checked against setup-critical paths.
- The global-route WNS correlation is met.
- The hand-off views are read back, and the defaults for later blocks are built.

Open: the global-route RC correlation (`signoff/pending`). Four attempts, three on the estimate and one
on the routing, missed it. The spread follows the neighbours that only the detailed route decides (run
records RC correlation at global route and Spacing rule for long nets). `make signoff` therefore ends
with an error from the RC figure after everything else has run.

Known weaknesses:

- The edge-aligned copy of the core reset still reaches the 101 port registers through up to fifteen
  slew-repair buffers (recovery slack 2.41 ns). A tree for it moved the placement and cost the
  global-route margin, so it was not kept.
- Setup repair does not take clock gating checks as ends. The release 1.2 flow sizes the cells on the
  worst path into each gate under the stage margin first. No gate fell under it in run g3, and the
  step was tried only against a forced margin (`make grade-gating-trial`).
- The SRAM wrappers `bsu_sram_256x32` and `bsu_sram_256x64` repeat about 100 lines.
- Release 1.1's bench is tied to its clock ratio: a frame-follow trial of `band_change` places a
  frame's end by a fixed request lead, which fails at 6.667 ns on five of ten seeds and sits one cycle
  from the same boundary on six of ten seeds at 7.5 ns. The grade is judged by that bench with the
  locked correction `eco/tb_follow.patch`; releases 1.0 and 1.1 keep their benches as signed off.
  The correction's end window of 1 to 6 cycles was chosen from runs.
- Release 1.3 holds every other net of the layout as special wiring while the router works, since the
  router otherwise rerouted 105 neighbours of the changed nets; the method depends on the router
  treating special nets as fixed metal, which the frozen check confirmed on this layout only.
  `request_wdata[7]` is at the library's fanout limit of eight after the change, and the four
  clusters nearest `u_regs` have no multiplexer left.
- The derivative's macro clocks come from the ungated tree's earliest taps on the root net, so the
  lane 0 macros, farthest from the root, lead their registers by 0.28 ns at the fast corner against
  the 0.5 ns that placement assumes, and their read paths bind setup at +0.675 ns. The flow's own
  placement margin (0.85 ns) is missed by 0.29 ns, and its global-route margin (0.80 ns) by 0.20 ns,
  before the ECO's repair on extracted timing. Each layout ran with one placement seed.
- The equivalence checker gives no answer on the derivative's surviving mutant, nor on an observable
  one, within about 18 minutes (`make bsu2-wait2-proof bsu2-wait2-proof-bad`, listed misses outside
  `make signoff`); the invariant proof stands for it, with the clock gate's bench model and the
  macros' read data left free.
- The power recovery level spends 0.322 ns of release 1.1's setup slack; its worst path ends on a
  register behind the table port's new response gate, clocked 0.39 ns early. Its `clk` skew of 0.326
  ns lies 24 ps inside the bound, and the tree arrives 0.069 ns later at slow than release 1.1's
  notes give. The `hclk` tree arrives 0.478 ns later at slow (1.016 against 0.538 ns), six and seven
  cells deep against three, since the tree builder balances the ungated `hclk` registers to the three
  new gates. A trial that split those gates into copies of at most 8 sinks (t5) brought `hclk` to
  0.705 ns but moved the `clk` tree over its skew bound, and was not kept.
  Sizing down the cells that setup repair enlarged saved 0.015 mW on run p1's layout. The lane stages
  other than the element stage are not gated, since their tags are valid through each frame. The two
  surviving mutants in the memory-test fail gate's enable need a failing memory, which neither the
  bench nor the behavioural macros give. The frames-stopped power is the project's own figure.

Not checked on the block:

- Fill and the kit's density rules. The block carries filler cells but no metal or active fill, and
  sign-off's DRC notes that density was not checked. Fill and density are checked at chip level after
  fill, as the integration notes state.
- The macros' insides, which are the kit's black boxes in DRC, LVS and equivalence.
- 380 of 26,401 compare points of the rtl check (the lane phase multipliers' partial products), which
  rest on 20,000 random cycles instead of a proof.
- No project fault is listed for the faults check.
- Capture patterns. The project generates none, and release 1.3 leaves the 19 cells of release 1.2's
  clamp without a register to reach, so their faults are untestable.

## Tools

The project needs the machine's synthesis, layout, simulation and equivalence tools (named, with their
versions and the step each runs, only in `tools/`), the `signoff` command, which is the project's
sign-off, Verilator, OpenROAD (pictures), KLayout, Python 3 with NumPy and the KLayout module, Tcl,
and the IHP SG13G2 kit under `$PDK_ROOT` with the flow platform under `$FLOW_HOME`. Only `SIGNOFF
PASS` from `signoff run signoff/bsu.toml` (release 1.0), `signoff run signoff/bsu_band_eco.toml`
(release 1.1), `signoff run signoff/bsu150.toml` (release 1.2) and `signoff run
signoff/bsu150_regen.toml` (release 1.3) and `signoff run signoff/bsu_lp.toml` (release 1.5) counts
as signed off, and, once it passes, from `signoff run signoff/bsu2.toml` (the two-lane derivative). Where the sign-off command cannot judge an item, a row of
`signoff/pending` beginning with `tool:` says so and names the project's own check that stands in.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: every check that continuous integration runs |
| `make model-test` | reference model and filter checks |
| `make unit-tests` | unit benches |
| `make bench` | the top-level testbench in both simulators |
| `make synth floorplan place` | the flow to the placed design, in `build/bsu/` |
| `make gds` | every stage to the final layout and its GDS |
| `make views check-views test-check-views` | the hand-off views, each read back, and the read-back's bad inputs (a lost pin, the chip's corner obstructed) |
| `make defaults` | cell lists, layer RC, tracks and stage margins for the blocks that follow |
| `make figures compare-paths` | the project's own figures of the layout |
| `make signoff` | every stage to GDS, views, defaults, the whole sign-off runs and the project's checks, for release 1.0, the release 1.1 ECO, the release 1.2 grade, its release 1.3 ECO, the two-lane derivative and the power recovery level |
| `make band-eco eco-finish eco-gds` | the release 1.1 ECO on the release 1.0 layout, in `build/eco/` |
| `make eco-figures eco-scan-check eco-x-check eco-paths` | the project's checks and worst paths of the ECO layout |
| `make eco-clock-compare` | the ECO's worst global-route launch clock, stage by stage, against release 1.0's |
| `make grade-gds grade-design` | the release 1.2 grade to its GDS and sign-off design file, in `build/bsu150/` |
| `make grade-figures grade-spares test-grade-spares grade-gating-trial grade-scan-check grade-x-check` | the project's checks of the grade, the spare distance and its bad case, the gating-end sizing on a forced margin |
| `make band-load-check band-load-check-bad band-load-check-150 band-load-check-150-ratio` | the bank load check on release 1.1, on a late odd bank, on release 1.2, and at the grade's clock ratio |
| `make band-change-lead band-change-lead-bad` | the grade's frame-follow correction (`eco/tb_follow.patch`) in `band_change` on release 1.1's sources, ten seeds at both clocks, and its end check on a frame that ends after the solution |
| `make regen-gds regen-design regen-synth` | the release 1.3 ECO on the grade's final layout to its GDS, its sign-off design file and the new RTL synthesized, in `build/bsu150_regen/` |
| `make regen-figures regen-paths regen-masks regen-scan-check regen-x-check regen-picture` | the project's checks of the ECO layout, its paths and nets before and after, and the mask list against release 1.2 |
| `make regen-bench regen-bench-old test-regen-eco test-mask-diff` | the new ceiling in the bench, the same bench failing on release 1.2's RTL, the ECO stage stopping on a net wired on Metal5, and the mask list on a moved shape |
| `make check-final-defs` | the six layouts' synthesized netlists and final DEFs against the recorded checksums |
| `make bsu2-gds bsu2-design` | the two-lane derivative to its GDS and sign-off design file, in `build/bsu2/` |
| `make bsu2-flow-ci bsu2-check-placed bsu2-utilization` | the derivative's floorplan and constraint checks on its own SDC with a stale-name copy rejected, equivalence and early sign-off; density after repair; starting utilization |
| `make bsu2-figures bsu2-rc bsu2-skew bsu2-crossings bsu2-read-paths bsu2-margins` | the derivative's figures: hold cells, clock and reset trees, spares, global-route WNS and RC correlation, clock skew, crossings of row L1, macro read paths by stage, stage margins |
| `make bsu2-bench bsu2-scan-check bsu2-x-check bsu2-pin-order test-bsu2-pin-order bsu2-picture` | the derivative's own bench runs, scan shift, four-state check, release 1.0's pin order and its bad case, layout picture |
| `make bsu2-views bsu2-check-views test-bsu2-check-views` | the derivative's hand-off views, read back on its outline and release 1.0's pin order, and the read-back's bad inputs |
| `make bsu2-branches bsu2-paths bsu2-strict-antenna test-antenna-report` | clock arrival, depth and skew by branch at the clock tree stage and on the final layout; worst paths for the run record; the strict antenna deck on the final GDS and its report reader's bad inputs |
| `make bsu2-frozen-start` | release 1.0's final layout as a database with its own macro views, the start of the derivative's frozen check |
| `make bsu2-wait2-invariant bsu2-wait2-invariant-bad bsu2-wait2-proof bsu2-wait2-proof-bad` | the invariant that makes the derivative's surviving mutant redundant, a refuted weaker claim, and the equivalence checker's attempts on the mutant, which give no answer (listed misses) |
| `make lp-gds lp-design lp-synth` | the power recovery level to its GDS and sign-off design file, in `build/lp/` |
| `make lp-flow-ci lp-check-placed lp-utilization lp-early` | the level's floorplan, constraints, equivalence of the netlist, placed densities (fails on the two listed bands alone), starting utilization, early sign-off |
| `make lp-figures lp-branches lp-rc lp-margins lp-paths lp-picture` | the level's figures: hold cells, clock and reset trees, insertion, skew and macro lead, spares, global-route WNS and RC correlation, stage margins, worst paths, layout picture |
| `make lp-scan-check lp-x-check lp-views lp-check-views lp-strict-antenna` | scan shift and the four-state check on the final netlist, hand-off views read back against release 1.1's abstract and pin order, the strict antenna deck |
| `make power-groups-1-1 lp-power-placed lp-power-final lp-power-idle test-power-groups` | power by class and register group for release 1.1, the level's placed and final layouts and its frames-stopped run, and the table's bad input |
| `make lp-rtl-equivalence lp-rtl-equivalence-bad` | the patched RTL against release 1.1's with idle macro pins masked (no answer, a listed miss) and a bad copy that it refutes |
| `make bsu2-survivor-proofs bsu2-survivor-proofs-bad` | proofs on release 1.0's surviving mutants in the derivative and their refuted wrong claims |

`build/` may be a link to a larger disk. A stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `eco/` | the release 1.1 RTL and bench changes and the grade's frame-follow correction of the bench (locked), the release 1.3 RTL and bench changes, the two-lane derivative's and the power recovery level's clock gates, as patches on the released sources |
| `tests/lanes2/` | the runner of the two-lane derivative's own bench runs |
| `tests/regen/` | the runner and make rules of the release 1.3 bench and of its failure on release 1.2's RTL |
| `tests/mask_diff/` | the mask list's test on a moved shape |
| `tests/power_groups/` | make rules of the power table and its runs on release 1.1 |
| `tests/mutant_survivors/` | proofs on release 1.0's surviving mutants in the derivative |
| `tests/band_load/` | the bank load check's runner, make rules and its bad RTL patch |
| `tests/band_change/` | the runner and make rules of the frame-follow correction's `band_change` trials, and its bad end |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), band change (`band_change.rst`), 150 MHz grade (`speed_grade.rst`), release 1.3 (`regen_eco.rst`), two-lane derivative (`lanes2.rst`), power recovery (`low_power.rst`), attitude engine (`engine.rst`), integration notes, flow defaults, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file; `bsu.sv` is the top |
| `model/` | bit-exact reference model of the engine and the lanes, program assembler, filter test |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit benches and the inputs of the project's own checks (`tests/cases/`) |
| `constraints/` | SDC for the functional and scan-shift modes, `bsu150_*.sdc` for the 150 MHz grade, `bsu2_*.sdc` for the two-lane derivative |
| `flow/` | technology set-up, floorplan, grid, scan, placement and later stages, each a Tcl stage, with the figure scripts and the views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run records, pictures and worst paths |
