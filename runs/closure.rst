Closure of the global-route figures
===================================

This record follows the layout from run f03 (commit e7b3914) to the release flow. It covers the clock
skew, the core reset distribution, the global-route WNS correlation and the hold cells. Every run
below was made in the working build folder from the commits named, with the flow's thread counts.
Sign-off figures come from ``signoff run signoff/bsu.toml --only slack,electrical`` on the layout of
that row. Rows marked "flow" give the flow's own extraction (``bsu_final_slow.spef``) where sign-off
was not run. The RC correlation has records of its own (RC correlation at global route, and Spacing rule
for long nets).

.. list-table::
   :header-rows: 1

   * - Layout
     - Global-route WNS (ns)
     - Extracted WNS (ns)
     - Difference (ps)
     - clk skew, slow (ns)
     - Hold, fast (ns)
     - Design area (um2)
   * - f03 (e7b3914)
     - +0.070
     - +0.414
     - 344
     - 0.390
     - +0.058
     - 1,459,313
   * - c1: reset change, reset tree, electrical margins
     - +0.440
     - +0.570 (flow)
     - 130 (flow)
     - 0.608
     - +0.090 (flow)
     - 1,479,727
   * - c2 (88dba1c): leaf clusters within 80 um, last electrical repair, no drive-one buffers
     - +0.530
     - +0.818
     - 288
     - 0.269
     - +0.061
     - 1,480,794
   * - trial: slews to 0.5 ns
     - +0.920
     - +1.150 (flow)
     - 230 (flow)
     - 
     - +0.070 (flow)
     - 1,506,861
   * - c3 (924e56e): repair at global route to 0.80 ns
     - +1.320
     - +1.424
     - 104
     - 0.278
     - +0.060
     - 1,482,521
   * - c4 (883fd47): reset tree held, 0.15 ns of hold at global route
     - +0.740
     - +0.735
     - 5
     - 0.298
     - +0.093
     - 1,487,483

Clock skew
----------

The register skew of ``clk`` at slow grew from 0.225 ns in run f01 to 0.390 ns in run f03. The flow
of run f01 (commit ac070c6) was run again in a clean clone on the same netlist and gave 0.225 ns and
1.886 ns of insertion, as recorded, so the two layouts could be compared stage by stage. The skew was
taken over every register of ``clk`` from the mean of early and late arrival, on the placement
estimate after the clock tree stage, on the global-route estimate after its repair, and extracted:

========  ===========  ============  =========
Layout    Clock tree   Global route  Extracted
========  ===========  ============  =========
f01       0.145        0.197         0.225
f03       0.208        0.277         0.390
c1        0.182        0.549         0.608
c2        not taken    0.335         0.269
========  ===========  ============  =========

The tree builder, its settings and the root did not change between f01 and f03. Run f03 repaired
placement to 0.85 ns and the clock tree stage to 0.50 ns, which added cells and moved registers. The
latest registers of f03 were register-file words behind their clock gates (2.10 to 2.13 ns against
2.03 ns at the 99.9th percentile). The engine's register file lies across band 01 and band 23 (its
registers from y = 158 to 748 um between the tenth and ninetieth percentiles), while the
multiply-accumulate unit lies in the north band, so many gated branches and leaf clusters had
registers on both sides of a macro row. The tree builder's estimate crosses the macros in a straight
line and the routes go round them. On layout c1 the wire delay of the root net ``clk_root`` rose from
0.35 ns on the placement estimate to 0.60 ns on the global route at the same capacitance (1,340 ohm of
path resistance), and one regfile branch net from 0.00 to 0.10 ns. The reset tree and the electrical
margins of c1 filled the macro gaps further and the skew reached 0.61 ns, with 887 hold buffers at
global route.

Four changes were tried on c1's clock tree database:

===========================================================  ============  =========  ============
Change                                                       Global route  Extracted  Kept
===========================================================  ============  =========  ============
double width and spacing on every clock net                  0.602         0.617      no
buffers every 200 um along the tree (-distance_between ...)  not routed    not routed no, 3.9 ns insertion
tool's tree repair at global route, four rounds              0.524         0.608      no, no round kept
leaf clusters within 80 um                                   0.275         0.274      yes
===========================================================  ============  =========  ============

The tool's tree repair judged every round by its own skew figure, which counts the macros' early
clocks, and took each round back. Clusters of at most 80 um keep a leaf on one side of a macro row.
The bound of 0.35 ns is derived in the specification (section Clock trees) and held by the clock
figure script, which failed on a tree with one branch slowed by a delay cell.

Core reset
----------

In run f01 slew repair strung 33 buffers from the core reset synchronizer to the engine's operand
registers, and that recovery check was the worst setup end. Two changes answer it. The RTL takes the
reset off 724 datapath registers that need none (specification, section RTL freeze), which brings the
register load of the core reset from 3,553 to 2,829 pins. The placement stage moves the synchronizer to
the centre of its 2,846 loads, at (460.5, 571.0) um, and builds a tree by place with eight loads a net.
On c2 the tree stood, but repair had resized its buffers down and buffered its nets again, so that the
worst reset path ran through fifteen buffers (recovery slack 2.68 ns). From c4 on the tree ends in one
``buf_16`` at the synchronizer and is held as built: four levels, 408 buffers, and the worst path
``reset_stage2`` to ``u_attitude.gen_pending[2].component[9]`` arrives at 4.45 ns with 4.30 ns of
recovery slack, on the flow's extraction::

    u_core_reset.reset_stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)      0.35    2.31
    load_slew37842/X (sg13g2_buf_2)                              0.16    2.47
    _30741_/X (sg13g2_mux2_1)                                    0.34    2.81
    core_reset_buffer_40721094/X (sg13g2_buf_16)                 0.31    3.12
    core_reset_buffer_40621093/X (sg13g2_buf_8)                  0.40    3.53
    core_reset_buffer_39921086/X (sg13g2_buf_8)                  0.30    3.83
    core_reset_buffer_34921036/X (sg13g2_buf_4)                  0.55    4.38
    ...component[9]$_DFF_PP0_/RESET_B                             0.07    4.45   slack 4.30

The edge-aligned copy of the reset (``u_core_reset.edge_reset_n``, 101 loads in the output stage at the
east pins) still reaches the port registers through slew-repair buffers, fifteen in a row on the worst path, with
2.41 ns of recovery slack at sign-off. The same tree was tried for it (16 buffers in three levels). It
moved the placement enough that hold repair at global route took 0.33 ns of setup from a clock gate's
enable in the register file, which setup repair does not take as an end, and the global-route WNS stood
0.23 ns short of its margin (+0.57 ns against +0.75 ns on the flow's extraction). A last electrical and
setup repair after hold repair did not mend it, so the tree for the copy was not kept.

Global-route WNS
----------------

The figure is defined in the specification (section Global-route figures). Run f03 missed it by
344 ps. The path comparison (run record Worst paths at global route against extraction) found that
79% of the difference on the twenty worst paths came from net capacitance, through weak drivers whose
delay moves most with the estimate's spread, and from the slow edges that they pass on. Three
attempts were made.

1. Weak drivers (c2). Electrical repair from placement on keeps slews to 1.0 ns and loads to half of
   each cell's limit, a last electrical repair follows each setup repair, and buffers of drive one
   stay out of repair. No cell of drive one drives more than 0.15 pF at global route. Sign-off's WNS
   rose to +0.818 ns, but repair at global route did nothing against its 0.05 ns margin and left
   +0.530 ns, 288 ps apart. The worst paths at global route were now table-port reads and engine
   operand paths whose nets the estimate overstated by 20 to 60% (an ``a22oi_1`` into 41 fF that
   extracts at 26 fF). Among thousands of paths near the worst, the ones that the estimate overstates
   come out worst, so a spread that is unbiased over all nets (median ratio 0.97 to 0.99 in every
   length class) is pessimistic on the worst paths.
2. Sharper slews (trial). Slews held to 0.5 ns raised both figures (+0.92 ns at global route, +1.15 ns
   on the flow's extraction), left them 230 ps apart and cost 1.7% of area. Not kept.
3. Repair at global route to 0.80 ns (c3). The margin is the largest difference that the estimate
   showed on one of its twenty worst paths of c2 (0.75 ns), rounded up, so that repair reaches every
   path that the estimate may call worst and strengthens its weak drivers. Global route +1.320 ns
   against +1.424 ns, 104 ps, for 0.1% of area. With the hold margin of c4, hold repair at global
   route took setup back to +0.740 ns (0.06 ns short of the margin) against +0.735 ns extracted.

The engine kept compact in a region was judged and not tried. The register file's registers alone
take 104,000 um2, the engine about twice that with its read multiplexers and multipliers, and the
north band (444,000 um2 of rows) already holds 229,000 um2 at 53.9% density against the 65% that
each region is held to.

Hold cells
----------

``make measure-hold`` lists every hold buffer and every buffer that hold repair turned into a delay
cell, with the input that it delays, and fails if one sits on a path with under 0.5 ns of setup slack
at slow.

========  =====  ==========  ==========  ===========  ===========  =====  =======================
Layout    Cells  Scan input  Data input  Macro input  Output port  Logic  Least setup slack (ns)
========  =====  ==========  ==========  ===========  ===========  =====  =======================
f03       398    114         168         23           54           39     1.505
c2        369    181         154         32           0            2      1.725
c4        1116   635         324         50           96           11     1.523
========  =====  ==========  ==========  ===========  ===========  =====  =======================

Once the reset tree was held as built, the worst hold end at fast was a BIST address input of lane 1's
position macro, +0.017 ns at sign-off against the 0.1 ns that repair had kept on global routes. From c4 on, global routes keep
0.15 ns of hold, which tripled the hold cells, mostly ahead of scan inputs, where shift paths between
neighbouring registers are short. No hold cell sits on a path with less than 1.5 ns of setup slack.

Not checked
-----------

- The c1 and trial rows were not signed off; their extracted figures are the flow's own.
- Skew and hold were judged in the functional mode; shift mode was left to sign-off.
- Only one placement seed and one netlist per row were used.
- Setup repair does not take clock gating checks as ends, so a gating check can hold the global-route
  WNS below the repair margin, as on the trial of the port reset tree.
