Two-lane derivative: the WAIT2 read term of the lane pipeline enable
====================================================================

Sign-off's mutant check on ``bsu2`` (run d2) leaves five survivors. Four are release 1.0's. The fifth
holds ``tag[WAIT2].read`` at 0 in the clock enable of lane 0's gated pipeline (``bsu_lane.sv`` line
175)::

    note: survivor 2 (all): bsu_lane.sv:175: gen_lane[0].u_lane.tag[54] stuck at 0 in 'token_valid ||
    token_read || tag[WAIT1].read || tag[WAIT2].read', in the logic of gen_lane[0].u_lane.pipe_busy

Cause
-----

The term changes the enable in a cycle exactly when ``tag[WAIT2]`` holds a read without a token
(``read`` 1, ``valid`` 0), ``tag[WAIT1]`` and the lane input are empty slots, and no stage holds a
valid token. It changes the gated clock only if ``stall`` and ``test_mode`` are also low. The only
read without a token is slot 0, which opens a frame, so the lane input would have to
show an empty slot at the advance right after that slot.

The sweep never sends one. A start that is not a follow-on sets ``count`` to 1 with ``token_read``
set and ``token_valid`` clear. At the next advance neither abort can be taken, since both need
``at_boundary`` and so a valid token, and no start can be taken while ``token_read`` is set without a
follow-on. Token 0 is therefore sent with ``valid`` set. The region stage and the sweep advance on
copies of the same registered stall, and the core reset clears the sweep, the region stage and the
tags together. The lane thus holds this invariant from reset:

    whenever ``tag[WAIT2].read`` is 1, ``tag[WAIT2].valid``, ``tag[WAIT1].valid`` or ``tag[WAIT1].read``
    is 1.

The last term covers ``test_mode``, under which the pipeline shifts through a stall and copies the
opening slot into several stages. Each of the three terms is already in the enable, so the
``tag[WAIT2].read`` term is redundant in ``bsu`` and the mutant changes no output. The lane alone does
show it: a read-only slot followed by an empty slot leaves the read in WAIT2 until the next token,
which loads the element registers later but with the same capture data, so the valid words agree and
only the outputs of empty slots (``out_weight``, ``out_bank``) differ. The packer reads those only
with ``out_valid``.

Checks
------

The invariant is proved on the whole ``bsu`` RTL by ``tests/mutant_wait2/invariant.sh``, with every
register starting at zero, every input free (both clocks and both resets included) and the macros'
read data free. The design's own assertions are taken out of that copy. The claim
``tag[WAIT2].valid`` alone is refuted, so opening slots do reach WAIT2 in the proof's model. The
targets ``bsu2-wait2-invariant`` and ``bsu2-wait2-invariant-bad`` of
``tests/mutant_wait2/mutant_wait2.mk`` run both, and ended::

    summary: engine_0 (abc pdr) returned PASS
    wait2 invariant proof: PASS, whenever tag[WAIT2].read is 1, tag[WAIT2].valid || tag[WAIT1].valid || tag[WAIT1].read

    summary: engine_0 (abc pdr) returned FAIL
    wait2 invariant proof: FAIL the claim is not proved, see build/mutant_wait2/invariant_bad/sby.log
    the invariant proof refutes the claim tag[WAIT2].valid

The equivalence checker was also asked to prove the mutant netlist equal to the design from reset
(``tools/mutant_equivalence.sh``). It gave no proof under any claim tried (table below), and it found
no difference either for a mutant without ``token_read``, which is observable, so on this design the
check decides nothing and both of its targets stay as misses. The relation
between the registers that it searches for would have to hold the invariant above, which spans the
sweep, the region stage and the lane. The one-way claim proves the design's own netlist in 30 s.

No bench run tells the mutant apart. The invariant cannot be written as a bench assertion, because
the tags, the region stage and the sweep token are internal and sign-off forbids hierarchical
references in the bench, and no port shows a read without a token.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Design
     - Mutant (lane 0)
   * - the 12 bench runs of ``design.json``, four-state
     - all pass, 0 cycles where the term decides, up to 129 read-only slots in WAIT2 per run
     - all pass, same counts
   * - ``wt_ready`` stalls of 1 to 4 cycles at -10 to +10 cycles from the expected opening read, 168 trials
     - pass, stall seen at every offset from -3 to +6 but 0
     - pass
   * - host table reads and writes at -90 to +20 cycles from 1,931 opening reads (4 runs)
     - pass, table access at -3, -2, -1, +1, +3 and +5
     - pass (2 of the runs, 964 opening reads)
   * - memory test starts at -12 to +12 cycles from the expected opening read, 25 trials
     - pass, aborts at +2, +4 and +6
     - pass
   * - lane alone beside its mutant, 203,072 cycles of tokens in the sweep's order
     - enable never differs
     -
   * - lane alone beside its mutant, a read-only slot sometimes followed by an empty slot
     - enable differs in 42 cycles, valid words never, empty-slot outputs in 221
     -
   * - ``invariant.sh``
     - PASS, proved at depth 9 and 10 (lanes 0 and 1) in 16 s
     -
   * - ``invariant.sh`` with the claim ``tag[WAIT2].valid``
     - FAIL as it should, a trace of 46 steps
     -
   * - ``tools/mutant_equivalence.sh``, the mutant acting as the design from reset
     - the design's own netlist is proved in 30 s
     - no answer after 1,057 s (``make bsu2-wait2-proof``)
   * - ``tools/mutant_equivalence.sh token_read``, which loses the read that opens a frame
     -
     - no answer after 1,075 s, no difference found (``make bsu2-wait2-proof-bad`` fails)

Offsets count from the lane's read that opens a frame. A stall at offset 0 cannot occur, since the
read waits for it, and a table access cannot be taken at 0, +2, +4 or +6, where the frame's own
reads have priority. A measurement abort is always taken on a read token and falls at -2 or -3,
which every latency run shows.

Equivalence attempts, on the whole ``bsu`` with the slow corner's cells and the macros compared at
their pins. The first two dropped the term in both lanes, the others in lane 0 alone as sign-off does.

.. list-table::
   :header-rows: 1

   * - Claim
     - Result
   * - both designs alike after a reset, RTL against the mutant netlist
     - a difference at a BIST address pin of lane 0's trim macro, which the enable does not reach in
       the RTL, with an incomplete witness in which the unreset registers power up apart and
       ``test_mode`` rises in the eighth step. The design against its own netlist gives no answer
       under this claim, because the two clocks need not tick in step at first.
   * - both designs alike after a reset, design netlist against mutant netlist
     - no answer after 842 s, no relation found for the pipeline gate
   * - the mutant acts as the design from any power-up
     - no answer, no relation found between the registers without a named reset
   * - the same, reset held for 3 cycles
     - no answer after 1,242 s
   * - the same, with unreset registers chosen after the reset
     - no answer after 1,091 s

Not checked
-----------

The invariant proof and the simulations use the clock gate's bench model and the kit's functional
memory models, and the proof takes the macros' read data as free. The bench runs above went through
the four-state simulator only, not Verilator, and the runs with offsets used a copy of the bench that
reads the sweep and the lanes by hierarchical names, which is not kept. A measurement abort of a
frame right after its opening read was not placed. Sign-off still counts the mutant as a survivor,
since its own proof gave no answer, so the ``bsu2:mutants`` row stays open. The equivalence targets
take about 18 minutes each and end without an answer, so they stand as listed misses outside
``make signoff`` and continuous integration, which run the invariant proof and its refuted claim.
