Release 1.3: metal-only ECO of the 150 MHz grade (runs h0a to h2)
===================================================================

Release 1.3 raises the ceiling of ``REGEN`` to 2,999 cycles on release 1.2's layout, with spare cells
and new metal alone (Release 1.3: regeneration ceiling). The stage ``flow/regen_eco.tcl`` starts from
release 1.2's final database (run g3's layout), and the release flow's finish stage writes the views.
Run h1 is ``make regen-gds regen-design`` followed by ``signoff run signoff/bsu150_regen.toml
--record`` and the project's figures (``make regen-figures regen-paths regen-masks regen-check-views
regen-scan-check regen-x-check``). Each layout run took about three minutes with eight threads.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Changed
     - Gained, or found
   * - h0a
     - First ECO: spares connected, wires of the changed nets destroyed, incremental global route on
       Metal2 to Metal4, and a plain detailed route.
     - The router also ripped up and rerouted 105 neighbours of the 51 changed nets, 46 of them with
       vias or wires on Via4 and Metal5, so the frozen layers failed and 141 nets were rerouted.
   * - h0b
     - Every other routed net made special for the detailed route, its wires copied as special wires
       and its own wires set aside, then restored.
     - Only the changed nets were rerouted, but three existing complements that the clamp took as
       inputs were wired on Metal5. Routed again below Metal5, they changed Via4 and Metal5.
   * - h1
     - Complements wired above Metal4 are made by spare inverters instead, the detailed route is held
       to Metal4 and cures antennas by metal alone, a net with wires above Metal4 stops the stage, and
       the clamp takes the fewest nearest clusters that hold enough spares.
     - Frozen held on every item, 54 nets rerouted, 0 cells added, removed, moved or resized.
       **SIGNOFF PASS**, 30 passed, figures recorded in ``runs/signoff.csv``.

Run h1 ended::

    PASS  equiv        6 of 6 items passed, 117 s
    PASS  slack        36 of 36 items passed, 171 s
    PASS  frozen       13 of 13 items passed, 246 s
    PASS  lvs          11 of 11 items passed, 624 s
    SIGNOFF PASS bsu150-regen: 30 passed; not applicable: rebuilt, levels, faults, record

Spares used
-----------

The clamp took 24 spares of the four clusters nearest the ``regen_period`` registers. ``x`` is the
written word and ``gt`` the word above 2,999.

.. list-table::
   :header-rows: 1

   * - Gate
     - Function
     - Spare
   * - ``nx2``, ``nx3``, ``nx9``
     - complements of bits 2, 3 and 9
     - ``spare_8_6_0``, ``spare_9_6_0``, ``spare_8_6_1``
   * - ``t1``, ``a``, ``nb``
     - ``~(x5 & x4)``, ``x5 & x4 & x3``, ``~(x6 | a)``
     - ``spare_9_6_2``, ``spare_9_6_5``, ``spare_9_6_4``
   * - ``t2``, ``t3``, ``c``
     - ``x9 & x8``, ``~(t2 & x7)``, ``~t3 & ~nb``
     - ``spare_8_6_4``, ``spare_8_6_2``, ``spare_8_6_5``
   * - ``d``, ``nx11``, ``gt``
     - ``~(x10 | c)``, ``~x11``, ``~(nx11 | d)``
     - ``spare_8_7_4``, ``spare_9_6_1``, ``spare_9_7_4``
   * - ``ngt``, ``nx0``
     - ``~gt``, ``~x0``
     - ``spare_9_7_1``, ``spare_8_7_0``
   * - ``v9``, ``v8``, ``v2``, ``v1``, ``v0``
     - ``~(~x & ngt)`` for bits 9, 8, 2, 1, 0
     - ``spare_8_6_3``, ``spare_9_6_3``, ``spare_8_7_2``, ``spare_9_7_2``, ``spare_8_7_3``
   * - ``v7``, ``v5``, ``v4``
     - ``x ? x : gt`` for bits 7, 5, 4
     - ``spare_9_6_6``, ``spare_8_6_6``, ``spare_8_7_6``
   * - ``v6``, ``v3``
     - ``gt ? ngt : x6``, ``~(~x3 | gt)``
     - ``spare_9_7_6``, ``spare_9_7_5``

The nets rerouted are the 24 outputs of the used spares, ten bits of the written word and two existing
complements that gained a load, the ten data nets of the old clamp that lost a register, and two tie
nets of each cluster. ``build/bsu150_regen/reports/regen_changes.txt`` lists every gate, net and
spare. These spares are left within 250 um of the ``regen_period`` registers (the integration notes,
section Release 1.3, name their clusters):

.. list-table::
   :header-rows: 1

   * - Cell
     - Left in the four clusters used
     - Left within 250 um
   * - ``sg13g2_inv_2``
     - 2 (``spare_8_7_1``, ``spare_9_7_0``)
     - 12
   * - ``sg13g2_nand2_2``
     - 1 (``spare_9_7_3``)
     - 10
   * - ``sg13g2_nor2_2``
     - 1 (``spare_8_7_5``)
     - 9
   * - ``sg13g2_mux2_2``
     - 0
     - 4
   * - ``sg13g2_a21o_2``, ``sg13g2_buf_4``
     - 4 each
     - 7 each
   * - ``sg13g2_sdfrbpq_1``
     - 4
     - 8

Masks
-----

``make regen-masks`` on the final GDS of release 1.2 and of run h1 (19 s)::

    Metal1.drawing   8/0   shapes  6057203  6057217   30   44   74    0.000000
    Metal2.drawing  10/0   shapes  3058639  3058772  255  388  643  206.806575
    Via1.drawing    19/0   shapes  2370474  2370488   30   44   74    2.284750
    Via2.drawing    29/0   shapes  1214222  1214288   67  133  200    7.039500
    Metal3.drawing  30/0   shapes  1340790  1341028  154  392  546  660.358200
    Via3.drawing    49/0   shapes   648507   648570   12   75   87    3.140700
    Metal4.drawing  50/0   shapes   207163   207277   22  136  158  329.959000
    differing layers: 8/0 10/0 19/0 29/0 30/0 49/0 50/0
    geometry differs: 10/0 19/0 29/0 30/0 49/0 50/0
    mask diff: 7 layers differ

The columns are shapes before and after, removed, added, changed and the exclusive-or area in um2.
Six masks are new: Via1, Metal2, Via2, Metal3, Via3 and Metal4. Metal1's shapes differ where new Via1
cuts land inside the cells' own Metal1 pins, and its merged geometry does not change. Every other layer,
pins and texts included, has no difference. ``make test-mask-diff`` showed the script report a
Metal3 wire moved by 0.05 um as one shape removed and one added on 30/0 alone, and no difference on a
plain copy.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run g9)
     - Release 1.3 (run h1)
   * - Setup slack, func, slow
     - +0.699 ns
     - +0.656 ns
   * - Hold slack, func, fast
     - +0.077 ns
     - +0.077 ns
   * - Setup and hold slack, shift
     - +4.324 ns, +0.077 ns
     - +4.324 ns, +0.077 ns
   * - Setup slack into ``regen_period[9:0]``, slow
     - +2.961 ns
     - +2.525 ns
   * - Hold slack into ``regen_period[9:0]``, fast
     - +0.287 ns
     - +0.293 ns
   * - Static IR drop
     - 0.79% (9.46 mV)
     - 0.79% (9.46 mV)
   * - Power
     - 39.39 mW
     - 39.39 mW
   * - ``clk`` skew at slow (bound 0.33 ns)
     - 0.282 ns
     - 0.282 ns
   * - Wire length (Metal2, Metal3, Metal4, Metal5)
     - 3,704,176 um (754,384, 1,218,503, 754,275, 977,015)
     - 3,708,132 um (754,959, 1,220,572, 755,587, 977,015)
   * - Global-route WNS against sign-off (limit 150 ps)
     - 1 ps (run g3)
     - 6 ps (+0.650 against +0.656 ns)
   * - Nets over 100 um within 10% of extraction (target 90%)
     - 52.7% (run g3)
     - 53.5% of 8,310

The worst setup path is the same in both (``u_regs.frame_req`` to ``u_sweep.timer_count[11]``). No cell
on it changed, but it runs beside the changed area and took 43 ps from coupling to the new wires, most
of it at ``remap38901``, ``remap39620`` and the launch clock's ``clkbuf_leaf_61``
(``runs/regen150_paths.txt`` has both reports). The new clamp's worst path runs from
``request_wdata[5]`` through eight spares to ``regen_period[6]`` and keeps 2.525 ns.

The global-route estimate used the kit's extraction rules, and the ECO's global-route WNS came within
6 ps of sign-off's. Release 1.1's functional ECO, which estimated from the per-layer values, missed
this by 230 ps. The RC correlation misses its target as on every layout of the project and is listed
in ``signoff/pending`` beside the grade's.

Nets that gained a load
-----------------------

From ``make regen-paths``, with sign-off's extraction at the slow corner. The complements are the
outputs of existing inverters on bits 1 and 8.

.. list-table::
   :header-rows: 1

   * - Net
     - Loads before, after
     - Load pF before, after
     - Slew ns before, after
   * - ``request_wdata[0]``
     - 6, 7
     - 0.047, 0.061
     - 0.308, 0.396
   * - ``request_wdata[2]``
     - 3, 4
     - 0.020, 0.039
     - 0.149, 0.258
   * - ``request_wdata[3]``
     - 3, 4
     - 0.014, 0.024
     - 0.116, 0.167
   * - ``request_wdata[4]``
     - 4, 7
     - 0.038, 0.086
     - 0.256, 0.551
   * - ``request_wdata[5]``
     - 4, 7
     - 0.065, 0.115
     - 0.421, 0.728
   * - ``request_wdata[6]``
     - 5, 7
     - 0.036, 0.083
     - 0.242, 0.529
   * - ``request_wdata[7]``
     - 5, 8
     - 0.032, 0.065
     - 0.219, 0.419
   * - ``request_wdata[9]``
     - 1, 2
     - 0.003, 0.030
     - 0.054, 0.203
   * - ``request_wdata[10]``
     - 5, 6
     - 0.046, 0.078
     - 0.300, 0.497
   * - ``request_wdata[11]``
     - 6, 7
     - 0.052, 0.071
     - 0.339, 0.458
   * - complement of bit 1
     - 2, 3
     - 0.011, 0.039
     - 0.105, 0.257
   * - complement of bit 8
     - 3, 5
     - 0.041, 0.084
     - 0.261, 0.530

Every net keeps the library's and the constraints' limits (sign-off group electrical). The old clamp's
ten data nets keep their drivers and lose their register loads.

Checks of the stage and the bench
---------------------------------

``make test-regen-eco`` added a Metal5 wire to ``request_wdata[0]`` in a copy of release 1.2's final
database, and the stage stopped with "has wires above Metal4 and would change those masks".
``make regen-bench`` passed (read-backs and three intervals of 2,999 cycles), and ``make
regen-bench-old`` passed because the same runs on release 1.2's RTL failed exactly on eight read-backs
(seven directed values and the register run's random write, each read as 2,666) and the three
intervals of 2,666 cycles. ``make regen-scan-check`` shifted through all eight chains of
the ECO netlist with the grade's chain record, ``make regen-x-check`` passed, and ``make
regen-check-views`` read every view back and found the abstract equal to release 1.2's after its
header line.

Not checked: capture patterns, which the project does not generate, and the 19 cells of the old clamp,
whose faults are untestable now. The bench reaches the new compare's terms through the register run's
values, and the formal equivalence of sign-off covers the rest.

Run h2: release 1.3 signed off
------------------------------

Run h2 is ``make signoff`` from a clean checkout of commit 8dc9c23 with an empty build folder and the
locked limits beside the clone (73 minutes). All four layouts were built again from the committed
files, and the four sign-off runs went two at a time. A first attempt with all four side by side was
stopped during their routing checks with under 3 GB of memory free, and the make target was changed
to pairs. The runs ended::

    SIGNOFF PASS bsu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bsu150: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bsu-band_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bsu150-regen: 31 passed; not applicable: rebuilt, levels, faults

The function and layout groups of ``bsu150-regen``, with the bench that reads back 2,998 and 3,008::

    PASS  bench        16 of 16 items passed, 143 s
    PASS  frozen       13 of 13 items passed, 312 s
    PASS  coverage     3 of 3 items passed, 314 s
    PASS  gatesim      24 of 24 items passed, 456 s
    PASS  mutants      2 of 2 items passed, 680 s
    PASS  drc          3 of 3 items passed, 1786 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

Coverage was 99.3% of lines and 98.8% of branches, 86.7% of all and 100% of control mutants were
caught, and setup, hold, power and IR drop equal run h1's. ``make check-final-defs`` found the four
synthesized netlists and the four final DEFs equal to ``runs/final_defs.sha256``. The project's checks
after the sign-off runs gave the figures of run h1 (global-route WNS within 6 ps, clock skew 0.282 ns,
the mask list, the stage's stop on a Metal5 wire, both bench targets, scan shift and the four-state
check), and failed only on the misses that ``signoff/pending`` lists: the RC correlation of the four
layouts, release 1.1's global-route WNS correlation, and the grade's starting utilization and band
densities.

