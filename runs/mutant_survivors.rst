Two-lane derivative: proofs on release 1.0's surviving mutants
===============================================================

Sign-off's mutant check on ``bsu2`` (run d2) leaves four survivors that come from release 1.0 and are
argued only in ``doc/verification.rst`` (survivors that change no output, default draw). Two of them
are now proved on the whole ``bsu`` RTL of ``build/bsu2/src`` by ``tests/mutant_survivors/shadow.sh``,
in the setting of the WAIT2 proof (``runs/mutant_wait2.rst``). The proof of the third gave no answer
within its bound, and the fourth, a clock-edge mutant, was not attempted.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Name
     - Mutant as sign-off reports it
     - Argument in ``doc/verification.rst``
   * - ``stall``
     - ``bsu.sv:401``, ``gen_lane[1].stall`` is never reset
     - the flop differs only from the core reset's assertion to the next ``clk`` edge, while the
       region holds no token
   * - ``accumulate``
     - ``bsu_mac.sv:262``, ``control3.op != OP_NOP`` stuck at 1 in ``accumulate``
     - a commit word adds the seed product, and the next issued word clears the accumulator
   * - ``solution``
     - ``bsu_mac.sv:105``, ``valid4 && control4.write && (control4.op != OP_NOP)`` stuck at 1 in
       ``solution_enable``
     - a stale solution flag writes one pending component, which is written again before the commit
   * - (not run)
     - ``bsu_clock_gate.sv:8``, clock of the gate of register-file word 80 inverted
     - the word loads the same data half a cycle early, and its reader takes the bypass in that half

The accumulate term sits at line 262 in both release 1.0's and the derivative's ``bsu_mac.sv``, as
release 1.0's sign-off report gives it.

Method
------

The design runs unchanged, and beside it sits a copy of exactly the registers that the mutant changes,
driven by the mutant's logic from the design's signals. ``mutant_agrees`` is 1 while those copies hold
the design's values. The claim, an immediate assertion, is that they agree in every cycle in which the
design reads the registers. If that holds, the mutant's registers never hand a different value to the
rest of the design, so by induction over the cycles the mutant and the design produce the same outputs
from any sequence of inputs.

For the two engine survivors the copy is reduced to flags that say whether a register of the mutant may
differ. A flag is set where only the mutant loads, and cleared where both load the same value (a
clearing word for the accumulator, a design write for a pending component). The datapath and its
multipliers thus drop out of the proof, which keeps it within reach of ``abc pdr``.

The model is the WAIT2 proof's model. Every register starts at zero, every input is free (both clocks,
both resets and the macros' read data included), the clock gate's bench model is used, multiclock is
on and the design's own assertions are taken out of the copy. One assumption is added, that
``test_mode`` stays low. In test mode every clock gate is open, so the register file loads
``write_data`` on every edge and the arguments for the engine survivors do not hold, as the document
already notes. Each proof also has a wrong claim that asks the copies to agree where the design does not
read them. Its refutation shows that the mutant does act in the proof's model and that the assumption
leaves the engine and the lanes running.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Name
     - Claim, at every step
     - Wrong claim, must be refuted
   * - ``stall``
     - with ``core_rst_n`` high, the copies of lane 1's ``stall``, ``region_valid``, ``region_read``
       and token fields equal the design's, and in reset neither copy offers a token
     - ``mutant_stall == stall``
   * - ``accumulate``
     - whenever ``write_enable`` or ``solution_enable`` is 1, the mutant's accumulator and dither
       register are not marked as different
     - the same at every step
   * - ``solution``
     - whenever ``solution_commit`` is 1, no pending component of the mutant is marked as different
     - the same at every step

Results
-------

Each run was bounded to 1,200 s on one core, with at most three runs side by side.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Name
     - Claim
     - Wrong claim
   * - ``stall``
     - PASS, proved in frame 7, 19 s and 20 s (two runs)
     - FAIL as it should, in frame 72 and 71, 55 s and 56 s (two runs)
   * - ``accumulate``
     - no answer after 1,200 s, the engine had reached frame 76 in its eleventh pass
     - FAIL as it should, in frame 209, 8 s and 11 s (two runs)
   * - ``solution``
     - PASS, proved in frame 2 (converged), 313 s and 490 s (two runs)
     - FAIL as it should, in frame 203 and 205, 9 s and 16 s (two runs)
   * - word 80 gate
     - not run
     -

The stall pair, the solution pair and the accumulate wrong claim were run through their make targets,
the accumulate claim and the first runs of the others by calling the script directly. For example::

    make -o build/bsu2/src/applied -f Makefile -f tests/mutant_survivors/mutant_survivors.mk \
        bsu2-survivor-stall bsu2-survivor-stall-bad

    summary: engine_0 (abc pdr) returned PASS
    survivor proof: 20 s
    Property proved
    survivor proof: PASS, with the stall mutant beside the design, mutant_agrees
    summary: engine_0 (abc pdr) returned FAIL
    survivor proof: 56 s
    asserted in frame 71
    the stall proof refutes the claim mutant_stall == stall

``-o build/bsu2/src/applied`` keeps make from rebuilding the patched sources, whose stamp is older than
release 1.1's. The fragment is not included by the ``Makefile``, so the file is named on the command
line. The traces of refuted claims are not written (``vcd off``), because the solver's replay of a
trace of 210 steps on the whole design took longer than the proof. A counterexample in frame N is a
trace of N + 1 steps. The depth comes from the engine's
log. For a refuted claim the tool may end with ``DONE (ERROR, rc=16)`` when it fails to convert the
trace, as in the WAIT2 run, and the targets therefore check ``returned FAIL``.

What the results mean
---------------------

``stall``
   The flop of lane 1 without its reset is proved harmless in functional mode. Outside reset the lane
   sees the same stall and tokens as in the design. In reset the copies differ only while the region
   offers no token, and the lane's tags are then held clear, so ``pipe_busy`` is low in both and the
   lane reads neither ``stall`` nor the token fields (``read_now`` is low, the pipeline gate is shut
   and ``out_valid`` is held). That last step is read from ``bsu_lane.sv`` and is not part of the
   proof. The document's remark that the argument also holds with ``test_mode`` high was not checked,
   since the reset is then not synchronized and the claim as written can fail after a reset pulse
   without a clock edge.

``accumulate``
   Not proved. The refuted claim shows that a commit word does reach the accumulate stage and leaves
   the mutant's accumulator different, so the mutant acts in the model. Whether the
   difference is ever read was not decided, because the engine did not find the invariant that ties
   the flag to the sequencer (the next issued word after a commit word is one of 0, 92, 141 or 310,
   all of which clear the accumulator). The row stays an argument and
   ``make ... bsu2-survivor-accumulate`` stands as a listed miss. A longer bound or a claim split into
   that sequencer invariant and the flag may settle it.

``solution``
   The mutant's extra loads of a pending component are proved to be overwritten by the design's own
   write of that component before every commit, in functional mode. The refuted claim shows that the
   stale flag does load a component that the design does not. No trace was written, so it was not
   seen whether that load comes from the abandon of the inertial program at ``pc`` 87 to 90, which the
   document names as the only case.

Not checked
-----------

The accumulate claim was run once, with the bound above, and not through its make target. The mutant
of the gate of register-file word 80 was not attempted. The word of the mutant holds the
value of ``write_data`` from the falling edge to the next rising edge, so a proof must relate a data
register to the output of the accumulator's shifter across half a cycle. Clause-based PDR cannot express
that relation, and k-induction cannot bound the steps in which neither clock moves. A proof would need a
miter with a data invariant or an equivalence checker that handles both clock edges. The row stays an
argument.

All proofs hold ``test_mode`` low, use the clock gate's bench model and take the macros' read data as
free, and every register starts at zero, so the mutant's unreset registers power up equal to the
design's. The copies follow sign-off's mutant descriptions, and the netlist mutants themselves were not
read into the proof. Sign-off still counts all four as survivors, so the ``bsu2:mutants`` row stays open.
The targets are not part of ``make signoff`` or continuous integration.
