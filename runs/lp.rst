Power recovery: closure
=======================

The power recovery level ``bsu-lp`` was laid out four times (p0 to p3), trial stages were run three
times before the release (t1, t2, t4), and one trial layout after it (t5). The layouts p0 and p1 and
the trials ran in scratch folders with the committed scripts of their time (t5 with
``runs/lp_hclk_split.patch``); p2 and p3 are ``make lp-final`` in ``build/lp``, and run p5 rebuilt
p3 from a clean checkout. Power is sign-off's power group on the workload at the
typical corner, split by ``flow/power_groups.py``; placed figures are the project's estimate of
``flow/power_estimate.tcl`` with the activity that sign-off simulated on the placed netlist, without a
clock tree.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - What changed
     - Outcome
   * - p0
     - release 1.1's RTL in the level's flow, gates at their sinks, no power patch
     - placed 26.25 mW, final 35.28 mW (release 1.1 itself 34.46 mW; the 119 spare registers on
       ``clk`` take about 0.6 mW)
   * - t1
     - p0's placement, sink clusters driven by ``sg13g2_buf_2``
     - clock buffers 5.66 mW against 6.52 mW at the clock tree stage, skew 0.151 against 0.187 ns; kept
   * - p1
     - first version of ``eco/lp.patch`` (a gate for each buffer and FIFO entry)
     - placed 15.77 mW, final 21.66 mW, skew 0.284 ns; the patch's first mutant draw caught 25 of 30
   * - t2
     - p1's routed database, ECO stage with the cells that setup repair enlarged sized down
     - 780 of 839 sized down, 21.64 mW against 21.66 mW, extracted setup 0.75 against 1.17 ns; kept,
       as the plan asks
   * - p2
     - the patch as frozen, in ``build/lp``
     - whole sign-off SIGNOFF FAIL on the record alone (30 passed), 21.59 mW, setup +0.627 ns, hold
       +0.133 ns, but clk skew 0.400 ns over the bound of 0.35 ns and the macros 0.324 ns ahead at fast
   * - t4
     - p2's placement, tree skew limit 0.10 ns
     - skew 0.329 ns, macros 0.344 to 0.463 ns ahead at fast
   * - p3
     - skew limit 0.10 ns and macro advance 0.45 ns (``flow/settings_lp.tcl``)
     - skew 0.326 ns, macros 0.392 to 0.479 ns ahead at fast, insertion 1.996 ns; the final layout
   * - t5
     - a copy of p5's build, the ``hclk`` gates split into copies of at most 8 sinks
     - ``hclk`` insertion 0.705 ns against 1.016 ns, but ``clk`` skew 0.366 ns over the bound; not kept

Power by group
--------------

Register groups as in release 1.1's table (``runs/power_release_1_1.txt``). Each group's power holds its
registers, the clock cells and logic that serve it alone and, for the lanes, the macros; the clock
cells whose sinks span several groups stand in their own row.

.. list-table:: Power on the workload, mW
   :header-rows: 1

   * - Group
     - p0 placed
     - p3 placed
     - Release 1.1
     - p0 final
     - p2 final
     - p3 final
   * - region stage
     - 5.72
     - 0.45
     - 7.43
     - 6.69
     - 0.60
     - 0.62
   * - lane pipelines with the macros
     - 12.50
     - 11.47
     - 14.44
     - 14.47
     - 13.19
     - 13.29
   * - packer
     - 3.27
     - 1.58
     - 3.84
     - 3.81
     - 1.72
     - 1.73
   * - FIFOs, table port, sweep, memory test, AHB slave
     - 3.14
     - 1.00
     - 3.84
     - 3.72
     - 1.21
     - 1.25
   * - register file, attitude, registers
     - 0.88
     - 0.88
     - 1.26
     - 1.22
     - 1.07
     - 1.06
   * - shared clock tree
     - 0
     - 0
     - 3.53
     - 4.21
     - 2.43
     - 2.32
   * - total
     - 26.25
     - 16.13
     - 34.46
     - 35.28
     - 21.59
     - 21.63

By class, release 1.1 spent 19.91 mW in registers, 9.10 mW in clock buffers, 0.25 mW in clock gates,
3.88 mW in logic and 1.32 mW in the macros. The p3 final layout spends 10.88 mW in registers (2.36 mW
of them on the free ``clk``), 5.45 mW in clock buffers, 0.36 mW in clock gates, 3.80 mW in logic and
1.14 mW in the macros. The full tables are ``runs/power_lp_placed.txt`` and
``runs/power_lp_final.txt``.

The region stage's banks load once a frame, and behind their gates the stage fell from 5.6 to 0.4 mW
of register power. The lane pipelines barely moved: within a frame a token comes in every cycle, and
only the element stage and the output weight could be gated. They now hold 61% of the block's power,
almost all of it in registers behind the lane gates, which stay open through a frame.

Clock tree and skew
-------------------

With the tree builder's skew limit at 0.15 ns, the tree of run p2 came out at 0.192 ns at the clock
tree stage (CTS-0911: no room left for balancing) and the final layout read 0.400 ns from the bank
gates of lanes 0, 1 and 3, ten cells deep, to the early free branch. The macros' lead at the fast
corner fell to 0.324 ns, because the gated branches now set the mean arrival of the registers that the
advance is measured from. At a limit of 0.10 ns (trial t4) the tree came out at 0.154 ns and the final
layout at 0.329 ns. Run p3 takes that limit and aims the macros at 0.45 ns.

.. list-table::
   :header-rows: 1

   * - Figure (``make lp-figures``)
     - Release 1.1
     - p2
     - p3
   * - ``clk`` insertion, slow (fast)
     - 1.963 ns (0.842 ns)
     - 2.048 ns (0.880 ns)
     - 1.996 ns (0.854 ns)
   * - ``clk`` skew at slow
     - 0.275 ns
     - 0.400 ns
     - 0.326 ns
   * - macro lead at fast
     - 0.348 to 0.453 ns
     - 0.324 to 0.407 ns
     - 0.392 to 0.479 ns
   * - ``hclk`` insertion, slow (fast)
     - 0.538 ns (0.227 ns)
     - 0.888 ns
     - 1.016 ns (0.423 ns)

Release 1.1's column is ``make eco-figures`` on its final layout and p3's ``make lp-figures``, both in
the release run p5 (``reports/clock_tree.txt`` of each build); release 1.1's integration notes give
1.927 ns (0.827 ns), measured on release 1.0's layout. The ``hclk`` tree's three levels of buffers became six and seven: the tree builder hangs the three ``hclk`` gates
(``sg13g2_slgcp_1``, the kit's only gate with a test input, of single drive) at levels 3 to 5 with
buffers below them, and balances the 54 ungated ``hclk`` registers to their depth.

Trial t5, after the release run, took a copy of run p5's build and split the ``hclk`` gates at
placement into copies of at most 8 sinks (``runs/lp_hclk_split.patch``, not part of the flow): 2,
4 and 24 copies of the access, read and request FIFO gates. ``hclk`` then reached its registers
four cells deep, at 0.705 ns at slow and 0.303 ns at fast, against 1.016 and 0.423 ns in run p3 and
0.538 and 0.227 ns in release 1.1; the tree builder still put a buffer under each copy (23
sixteenfold and 28 twofold), which is the level that release 1.1 did not have. The changed placement
also moved the ``clk`` tree, to 2.169 ns of insertion and 0.366 ns of skew at slow, over the bound
of 0.35 ns, with the flow's final setup at +0.720 ns. The trial was not kept, and release 1.5 keeps
run p3's ``hclk`` insertion; the next layout would take the split with the ``clk`` tree built
again to its bound.

Sizing down
-----------

``flow/downsize.tcl`` sized down 780 of the 839 cells that setup repair had enlarged in trial t2, and
321 of 440 in run p3. On p1's layout it saved 0.015 mW, since the cells are small and their loads do
not change, and it took the extracted setup slack down to the stage margin of 0.75 ns. It stays,
because it costs no target.

Mutants
-------

The first version of the patch gave each entry of the packer's buffer and of the FIFOs a gate of its
own. Synthesis for sign-off's mutant proofs then kept those arrays as memories with a write clock per
entry, which the prover cannot model, so no survivor was tried for equivalence, and the draw caught
25 of 30. The arrays were written behind one gate each, and the draw caught 27 of 30 and 20 of 20, with
two survivors in the memory-test fail gate's enable and release 1.0's solution-enable term. A version
that wrote the fail gate's enable as a term that the state machine shares also caught those two; it
was not kept, since the design is not changed for a mutant.

Equivalence with release 1.1
----------------------------

Unmasked, the checker found a difference at ``A_ADDR[3]`` of a lane's position macro in 21 s: the
table copies that address an idle macro keep their last value in ``bsu-lp``. With the macros'
address, data and write pins masked alike in both designs while each port is idle, it gave no answer
in 1,355 s of an 1,800 s budget::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1345 s; no-proof no relation between the registers was found

The proof is a listed miss. The same masked run on a copy whose local register reads invert bit 0
found the difference at ``hrdata[0]`` in 296 s (``make lp-rtl-equivalence-bad``), so the mask leaves
the block's outputs compared.

Sign-off
--------

The whole ``signoff run signoff/bsu_lp.toml --record`` on p3's final layout (run p4) gave **SIGNOFF
PASS**, 30 passed, with its figures written to ``runs/signoff.csv``. The worst paths are in
``runs/lp_paths.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs e1, e2)
     - p2 sign-off
     - p4 sign-off
   * - power on the workload, typical corner (goal 29.3 mW)
     - 34.46 mW
     - 21.59 mW
     - 21.63 mW
   * - setup, func, slow
     - +0.734 ns
     - +0.627 ns
     - +0.412 ns
   * - hold, every mode and corner
     - +0.094 ns
     - +0.133 ns
     - +0.136 ns
   * - IR drop (limit 3%)
     - 0.118%
     -
     - 0.125%
   * - cells at synthesis
     - 39,267
     - 36,439
     - 36,439
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean

The worst setup path runs from the table port's state register through the response multiplexer of
the four lanes' table data to ``rsp_data[28]``, about 5.7 ns of wire-loaded logic, and its capture
register, behind the new response gate, is clocked 0.39 ns before its launch register. Setup is
0.215 ns below run p2's, whose tree was built at the wider skew limit. Against release 1.1 the
level spends 0.322 ns of setup slack and gains 0.042 ns of hold slack for 12.84 mW (37%) less power.

Release run
-----------

Run p5 is ``make signoff`` from a clean checkout of commit 2f3cea5 with an empty build folder, in
169 minutes. It rebuilt p3's layout byte for byte (both checksums of ``runs/final_defs.sha256``) and
gave **SIGNOFF PASS** for ``bsu-lp`` with 31 passed, lock and record included, beside the five
earlier levels (group lines in ``runs/release_1_5_signoff.txt``). The power tables of
``runs/power_release_1_1.txt``, ``runs/power_lp_placed.txt``, ``runs/power_lp_final.txt`` and
``runs/power_lp_idle.txt`` were written again with the same content. The strict antenna deck found
0 items in 31 rules on the level's GDS, the views read back, the scan chains shifted and the
four-state check passed. The global-route WNS lay 28 ps from sign-off's slack. The equivalence
with release 1.1's RTL again gave no answer, after 1,228 s, and its bad copy was refuted in 228 s.

Not checked
-----------

* The lane stages other than the element stage are not gated; the plan's estimate of 2 mW from them
  rested on a token in every other cycle.
* Power with frames stopped is the project's own figure from the bench's bus run (``make
  lp-power-idle``), not a sign-off figure.
* The equivalence of the patched RTL with release 1.1's is undecided.
* One placement seed, as for the other layouts.
