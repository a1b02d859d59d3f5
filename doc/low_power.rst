Power recovery
==============

Release 1.5 (``bsu-lp``) is release 1.1's function with less power on the workload. Its ports, pins,
pin order, outline, clocks, modes, port budgets, register map and output words are release 1.1's,
and every output is the same in every cycle, so the chip wires it in place of release 1.1. Its
sources are release 1.1's with ``eco/lp.patch``, which puts register groups that hold their value in
most cycles behind clock gates, and its bench is the grade's, unchanged. The layout is new, on release
1.1's floorplan, macro rows, grid and pin positions, with the grade's spare clusters. The level's
sign-off configuration is ``signoff/bsu_lp.toml`` with the locked limits of release 1.0 and a goal of
at most 29.3 mW on the workload, and its build folder is ``build/lp``.

Where the power goes
--------------------

A register on a running clock takes about 5 uW at 133 MHz, whether its data toggle or not, and one
behind a shut gate almost nothing. In release 1.1, 29 of its 34.5 mW went to registers and clock
buffers. ``flow/power_groups.py`` splits sign-off's per-instance power report by class and by
register group, tracing each register's clock pin to its gate or to the clock port, and each logic
cell to the unit that its output reaches first (``make power-groups-1-1``, ``runs/power_release_1_1.txt``).

.. list-table:: Release 1.1 on the workload, typical corner
   :header-rows: 1

   * - Group
     - Registers
     - Register power
     - Clock
   * - Region stage of the four lanes (vector and band banks, token, table and memory-test copies)
     - 1,082
     - 5.61 mW
     - free
   * - Lane pipelines
     - 2,921
     - 7.80 mW
     - lane gates, open through a frame
   * - Packer (buffer, spare word, port word)
     - 500
     - 2.93 mW
     - free
   * - FIFOs, table port, sweep, memory test, AHB slave
     - 760
     - 3.01 mW
     - free
   * - Register file, attitude state, registers
     - 3,164
     - 0.54 mW
     - gates, mostly shut
   * - Clock buffers (2,187, of which 1,504 at the last level)
     -
     - 9.10 mW
     -

Clock gates
-----------

A group of at least eight registers gets a gate where its enable is low in most cycles. Every gate
is the project's wrapper ``bsu_clock_gate`` with its test enable on ``test_mode``, so scan reaches
every register. Synthesis is not asked to infer gates, because the gates that it infers tie the test
input low. No flop is added or removed (8,431 as in release 1.1), and register names are unchanged.

.. list-table:: Gates of ``eco/lp.patch``
   :header-rows: 1
   :widths: 30 10 30 30

   * - Gate
     - Registers
     - Enable
     - Low because
   * - ``gen_lane[k].u_even_bank_gate``, ``u_odd_bank_gate``
     - 98 each, four lanes
     - ``vector_load`` with the bank's parity
     - the vectors and band settings load once a frame
   * - ``gen_lane[k].u_token_gate``
     - 14, four lanes
     - ``token_valid && !stall``
     - tokens arrive only during frames
   * - ``gen_lane[k].u_table_gate``
     - 44, four lanes
     - ``table_start[k]``
     - the table copies are read only while the lane's own access is pending
   * - ``gen_lane[k].u_bist_gate``
     - 10, four lanes
     - ``bist_men``
     - the memory-test copies matter only during a test
   * - ``u_lane.u_element_gate`` (below the lane gate)
     - 73, four lanes
     - ``tag[WAIT2].valid && tag[WAIT2].read``
     - the element stage loads on read slots, every other open cycle
   * - ``u_lane.u_out_weight_gate``
     - 24, four lanes
     - ``tag[WEIGHT].valid && !stall``
     - the packer takes the weight only with ``out_valid``
   * - ``u_packer.u_buffer_gate``, ``u_spare_gate``, ``u_port_word_gate``
     - 294, 98, 98
     - ``push``, ``pop``, ``spare_valid || pop``
     - words move only during frames
   * - ``u_sweep.u_vector_gate``
     - 64
     - ``start``
     - loaded once a frame
   * - ``u_table_port.u_request_gate``, ``u_table_gate``, ``u_response_gate``
     - 49, 46, 33
     - ``req_pop``, ``table_load``, ``response_load``
     - loaded once an access
   * - ``u_mbist.u_march_gate``, ``u_fail_gate``
     - 22, 8
     - ``march_step``, end of the test
     - memory test only
   * - ``u_ahb.u_access_gate``, ``u_read_gate`` (``hclk``)
     - 15, 32
     - ``access_load``, ``read_load``
     - loaded once a transfer
   * - ``u_req_fifo.u_entry_gate`` (``hclk``), ``u_rsp_fifo.u_entry_gate``
     - 188, 132
     - ``wr_take``
     - loaded once a push

The 41 gates hold 2,523 registers. Synchronizer flops, FIFO pointers and their Gray copies and flags,
and the reset path stay on their clocks, so the crossing check and the crossing rules stand as in
release 1.1. A register with a synchronous clear has the clear in its enable. The packer's
``wt_ready`` arrives about 4 ns into the cycle, too late for a gate's setup check, so it stays in the
port word's data enable and out of its gate's enable.

The entries of the packer's buffer and of the two FIFOs load behind one gate per array, on every
push. With a gate for each entry, as first written, each entry would load on one push in three or
four, but synthesis for the mutant proofs then kept each array as a memory with a write clock per
entry, which sign-off's prover cannot model, so that no surviving mutant could be tried for
equivalence (first draw, 25 of 30).

The lane stages stay on the lane clock, except the element stage. Within a frame a token arrives in
every cycle and a read in every other one. In sign-off's activity of the workload (run p1) the valid
bit of each stage's tag changes about 5,500 times a second and is high 29% of the time, as the frames
are, while the read bit changes 39 million times a second. A gate on a stage's tag would therefore
stay open through the frame. The element stage loads only on read slots and is gated on its existing
enable.

Function checks
---------------

The grade's bench passes on the patched RTL unchanged, in both simulators. Coverage is 99.3% of lines
and 98.7% of branches. Sign-off's mutant draw catches 27 of 30 and 20 of 20 in control logic, with one
mutant proved equivalent and one set aside (a RAM's idle pins). The three survivors are two terms of
the memory-test fail gate's enable, which only a memory that fails its test can show (the behavioural
SRAM never does, as for release 1.0's ``bsu_mbist.sv`` survivors), and release 1.0's solution-enable
term of ``bsu_mac.sv``, proved on the two-lane derivative's RTL (run record Two-lane derivative: proofs
on release 1.0's surviving mutants).

Internal register contents differ from release 1.1 in cycles in which nothing reads them. The
equivalence checker compares the patched RTL with release 1.1's from reset with ``test_mode`` and
``scan_en`` low (``make lp-rtl-equivalence``). Unmasked, it found a difference at an idle macro's
address pin: the table copies that address an idle macro keep their last value, where release 1.1
reloads them every cycle. A macro ignores these pins while its enable is low, so the runner masks the
address, data and write pins of both designs alike while each port is idle.

Layout
------

The floorplan, macro rows, power grid and pin positions are release 1.1's, the signal pins copied
from its floorplan, and sign-off holds ports, pins, pin order and outline against release 1.1's final
layout. The spare clusters are the grade's (``flow/spares.tcl``). The flow is the grade's, run with
``flow/settings_lp.tcl`` and ``flow/place_lp.tcl``:

* Each clock gate is placed at the centre of its sinks after global placement, the gates that drive
  other gates after those they drive, so that the branch below a gate is short and stops with it.
* The macros' clock pins are aimed 0.45 ns ahead of their registers. Aimed at 0.40 ns as in release
  1.1, they came out 0.324 ns ahead at the fast corner (run p2), because the gated branches now set the
  registers' mean arrival.
* The tree builder's skew limit is 0.10 ns. At 0.15 ns it left no room for balancing, and the final
  layout read 0.400 ns of ``clk`` skew (run p2).
* The sink clusters are driven by the twofold buffer. On release 1.1's function the tree builder had
  driven 648 of its lowest cells with the fourfold buffer, and the clock buffers took 5.66 mW against
  6.52 mW at the clock tree stage with the twofold one (runs p0 and t1).
* Setup repair counts the clock gates' enables as ends (``flow/repair150.tcl``).
* The ECO stage sizes down the cells that setup repair enlarged, each to the smallest size of its kind
  down to the synthesized one at which every path through it keeps the stage's setup margin of
  0.75 ns, clock-gating checks included (``flow/downsize.tcl``). Electrical and hold repair follow.

Power at placement is an estimate of the project: sign-off's power group stops at extraction on a
placed layout, once it has simulated the workload on the placed netlist, and
``flow/power_estimate.tcl`` takes that activity with placement parasitics (``make
lp-power-placed``). It has no clock tree.

Targets and figures
-------------------

Each figure comes from the final layout of run p3 (``make lp-final`` in ``build/lp``) and its whole
sign-off run p4 (``signoff run signoff/bsu_lp.toml --record``), as recorded in ``runs/signoff.csv``,
except where a make target is named. The run record Power recovery: closure holds the runs before it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Limit
     - Release 1.1
     - Release 1.5
   * - power on the workload, typical corner
     - at most 29.3 mW
     - 34.46 mW
     - 21.63 mW
   * - setup, func, slow corner with OCV and 0.2 ns uncertainty
     - at least +0.30 ns
     - +0.734 ns
     - +0.412 ns
   * - hold, every mode and corner
     - at least +0.05 ns
     - +0.094 ns
     - +0.136 ns
   * - ``clk`` skew at slow (``make lp-figures``)
     - at most 0.35 ns
     - 0.275 ns
     - 0.326 ns
   * - macros' clock lead at fast (``make lp-figures``)
     - at least release 1.1's
     - 0.35 to 0.45 ns
     - 0.392 to 0.479 ns
   * - ``clk`` mean insertion, slow (fast) (``make lp-figures``)
     - near release 1.1's
     - 1.963 ns (0.842 ns); 1.927 ns (0.827 ns) in its notes
     - 1.996 ns (0.854 ns)
   * - ``hclk`` mean insertion, slow (fast) (``make lp-figures``)
     - near release 1.1's
     - 0.538 ns (0.227 ns)
     - 1.016 ns (0.423 ns), not kept
   * - static IR drop
     - at most 3%
     - 0.118%
     - 0.125%
   * - DRC, LVS, antennas; strict antenna deck (``make lp-strict-antenna``)
     - 0, clean, clean; not run
     - 0, clean, clean; 0 items in 31 rules (run p5)
     - 0, clean, clean
   * - frame, worst tracking latency (bench)
     - 512, at most 320 cycles
     - 512, 198 cycles
     - 512, 198 cycles
   * - cells at synthesis
     - at most 64,000
     - 39,267
     - 36,439
   * - starting utilization (``make lp-utilization``)
     - 53% within 0.45%
     - 53.20% (release 1.0's placement)
     - 53.18%
   * - logic band densities 01 and 23 (``make lp-check-placed``)
     - at most 65%
     - 64.7% at most (release 1.0's placement)
     - 66.6% and 67.2% (missed, listed)
   * - global-route WNS against extraction (``make lp-figures``)
     - within 150 ps
     - 274 ps (missed, listed)
     - 28 ps against sign-off's slack (run p5), 60 ps against the flow's extraction
   * - global-route net capacitance within 10% (``make lp-rc``)
     - 90% of nets over 100 um
     - 54.1% (missed, listed)
     - 53.4% (missed, listed)
   * - scan: registers on chains (``make lp-scan-check``)
     - every register
     - 8,431
     - 8,431: seven ``clk`` chains of 1,163 or 1,164 and the ``hclk`` chain of 289

Against release 1.1 the level spends 0.322 ns of setup slack and gains 0.042 ns of hold slack, for
12.84 mW (37%) less power. The worst setup path runs from the table port's state register to
``rsp_data[28]``, and its capture register, behind the new response gate, is clocked 0.39 ns before
its launch register (``runs/lp_paths.txt``). The ``clk`` tree reaches its registers 0.033 ns later at
slow and 0.012 ns later at fast than on release 1.1's final layout, and 0.069 ns and 0.027 ns later
than release 1.1's integration notes, to which the chip's tree is balanced (release 1.1's figures
measured in run p5). The ``hclk`` tree reaches its registers 0.478 ns later at slow and 0.196 ns
later at fast: its three levels of buffers became six and seven: the tree builder hangs the three ``hclk`` gates
(``sg13g2_slgcp_1``, the kit's only gate with a test input, of single drive) at levels 3 to 5 with
buffers below them, and balances the 54 ungated ``hclk`` registers to their depth. The chip balances to the new figures (integration notes,
Release 1.5). A trial that split the ``hclk`` gates into copies of at most 8 sinks brought ``hclk``
to 0.705 ns at slow, but moved the ``clk`` tree over its skew bound, and was not kept (trial t5).

The listed misses stand in ``signoff/pending``: the band densities and the RC correlation, as on the
grade and release 1.0, and the equivalence of the patched RTL with release 1.1's, which the checker
left undecided. The mutant draw's three survivors are answered above.
