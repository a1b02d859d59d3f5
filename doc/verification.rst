Verification
============

The top-level testbench ``bsu_tb`` checks the beam-steering unit from its ports alone, as the specification of
its interface (Beam-steering unit interface) describes them. It instantiates ``bsu`` once, with its default
parameters, drives both clocks, both resets, the AHB-Lite port, the inertial and monopulse inputs and
the memory test start, and takes the weight stream. Every weight word that leaves the unit is compared
bit for bit with a model of the lane arithmetic, and the pointing vectors that the words carry are
compared bit for bit with the solutions of the engine's reference model. The bench prints ``BENCH PASS``
as its last line when every check of the run has passed, and reports each failed check with ``$error``.

The bench is written in SystemVerilog for Verilator (``--binary --timing``) and runs unchanged in the
four-state simulator of ``tools/``. It uses no DPI, writes no files, reaches into no instance of the
design and overrides no parameter. It reads the engine schedules in ``tb/data``.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``tb/bsu_tb.sv``
     - module ``bsu_tb``: clocks, resets, port monitors, AHB-Lite master, host accesses, weight sink
       and scoreboard, inertial and monopulse sources, schedule player, bring-up
   * - ``tb/bsu_tb_runs.svh``
     - the runs, included by ``bsu_tb.sv``
   * - ``tb/bsu_tb_pkg.sv``
     - address map, register masks, the lane arithmetic of one weight, the random generator
   * - ``tb/gen_engine_data.py``
     - writes ``tb/data/*.hex`` from the engine's reference model
   * - ``tb/data/*.hex``
     - engine schedules and expected solutions, one file for each run that drives the engine
       (generated, not edited)
   * - ``tb/run_bench.sh``
     - builds the bench and runs every run, in Verilator and in the simulator

A run that does not pass yet is listed in ``signoff/pending``, the project's one list of open items,
under the key ``bsu:bench:run/NAME``.

Structure
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk`` runs at ``+period_ns`` (7.5 ns unless given) and ``hclk`` at 20 ns, with a phase between the
two that the seed chooses. Every reset that the bench applies lasts at least the specification's
minimum of 120 ns, and longer where a run looks at the unit during the reset.

``rst_n`` is asserted and released at any time, asynchronously to both clocks. The process that drives
it records the time of the assertion in the same step, and a reset asserted in the same time step as a
``clk`` edge counts from the next edge.

``hresetn`` is driven as the bus's reset controller drives it. It is asserted at any time and released
6 ns after a rising ``hclk`` edge, the offset of every AHB input, at the first such point after the
minimum length. The AHB master releases it together with the first address phase (section AHB-Lite
master and host accesses). Where a run sweeps the release across the phases of ``clk``, the release
waits for one more ``hclk`` edge and the low half of that cycle is stretched by 0 to 7.5 ns, so that
the release lands at the phase that the run asks for. The stretched cycle lies inside the reset, and
the phase between the clocks stays shifted afterwards, as it would with two drifting clocks.

At power-on both resets are asserted before the first edge of either clock. ``rst_n`` is released after
120 ns and ``hresetn`` on the next ``hclk`` edge, and both are then pulsed once more. The second pulse
gives the registers behind the core reset synchronizer a falling reset edge, which a two-state
simulator that starts every register at zero needs to load the reset values of registers on gated
clocks.

The inputs of the core side change at a random point between 15% and 85% of the ``clk`` period after
an edge, and the AHB inputs 6 ns after an ``hclk`` edge. Outputs are sampled on the rising edge. A
combinational path from an input to an output therefore shows as an output change between edges. Each
process of the bench draws from its own random stream, so the order in which a simulator runs the
processes does not change what a run draws.

Port monitors
~~~~~~~~~~~~~

These checks are active in every run once the power-on reset has acted:

* ``wt_valid``, ``wt_data``, ``wt_first``, ``wt_last`` and ``imu_ready`` change only on a rising ``clk``
  edge, and ``hreadyout``, ``hresp``, ``hrdata`` and ``irq`` only on a rising ``hclk`` edge or at the
  assertion of ``hresetn``.
* ``wt_valid`` and ``imu_ready`` are low from the first ``clk`` edge after ``rst_n`` is asserted until its
  release, also at power-on.
* No control output is unknown, and neither is a weight word while ``wt_valid`` is high.
* While ``wt_valid`` is high and ``wt_ready`` low, ``wt_valid``, ``wt_data``, ``wt_first`` and ``wt_last``
  hold.
* Outside its own data phases the AHB slave keeps ``hreadyout`` high and ``hresp`` low, which covers the
  zero-wait OKAY of IDLE and BUSY transfers. An ERROR response takes exactly two cycles.
* After a core reset no weight word leaves until the host writes ``FRAME_EN``. After a memory test no
  word leaves, 64 cycles after the start, until the host writes ``FRAME_EN``.

AHB-Lite master and host accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The master is pipelined: the address phase of the next transfer overlaps the data phase of the current
one. It drives random values on ``hburst``, ``hprot`` and ``hmastlock``, random addresses with IDLE
between transfers, and can issue IDLE and BUSY transfers with ``hsel`` high and transfers to another
slave (``hsel`` low) whose data phase that slave stretches with wait states, so that ``hready`` is low
while the unit is not selected. It can cancel the next transfer in the first cycle of an ERROR.

At the assertion of ``hresetn`` every transfer in flight or waiting in the master's queue ends as lost.
Transfers queued while the reset is asserted wait for the release, and the first of them is driven
with it, so the slave samples that address phase on the first rising ``hclk`` edge after the release.
The runs check that it is carried out: a fabric register with its one wait state, the core space after
wait states with the right data. A zero-wait OKAY to such an access is a failure.

Runs reach the registers and tables through one host process, which records every write in the
bench's view of the core registers and the tables. A table word is known, unknown, or one of two
values. A write that ended in ERROR or in a fabric reset, or that landed while frames were running,
leaves the old or the new word. The next read settles it. A frame may use either word of a pair, and a
write that landed during frames is taken as settled once two more frames have started, because the
frame in flight at the write and the one after it may already have read the element.

Weight sink and scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sink drives ``wt_ready`` high, low, at random with a given probability, toggling every cycle, or in
long stalls of 12 to 111 cycles each followed by a restart that toggles ready. The scoreboard takes every
transferred word, follows ``wt_first`` and ``wt_last``, counts frames that end with and without
``wt_last``, and checks:

* ``wt_last`` comes only on word 511, no word comes outside a frame, and no frame is longer than 512
  words.
* No frame starts while the host has ``FRAME_EN`` clear. A frame that started before the clearing write
  landed is allowed for 64 cycles.
* Every word of every frame is right: each 24-bit weight is compared with the lane arithmetic of the
  interface specification (section Weight computation), with the table words that the host wrote and
  the band settings in force.

A run can write ``SCALE_TX``, ``SCALE_RX`` or ``CTRL.BEAM_BAND`` inside a frame. Each word of the frames
that can see the change must then match either the old settings or the new ones, and once a word has
used the new settings every later word must too. With ``wt_ready`` high, a word that leaves more than
30 cycles after the write was answered (the 26-cycle frame start budget plus the margin of 4) must use
the new settings, and the frame in flight at the write must take them before its end. A word that
matches neither is reported, with a note when it has the trim half of one band and the scale of the
other. A frame that starts during the change must use one set of settings for its first two words.

A frame's pointing vectors are found from its first two words (section Expected pointing). The
figure ``frame_cycles`` is the largest number of cycles from the transfer of ``wt_first`` to the
transfer of ``wt_last``, inclusive, over the frames in which ``wt_ready`` stayed high.

Sources
~~~~~~~

The inertial source offers each increment at its scheduled cycle and holds it until the transfer. The
next one may follow in the next cycle. The monopulse source drives ``mp_valid`` for exactly the one edge
of the schedule. A core reset ends the schedule, and a run starts the next epoch (section Expected
pointing) once it has set the unit up again.

Expected pointing
-----------------

The engine is covered through the frames. ``tb/gen_engine_data.py`` builds, for each run that drives
the engine, one or more epochs. An epoch starts with the engine in its reset state: its parameters and
lines of sight, the increments and samples with their cycles, the writes of ``CTRL.TRACK_BEAM`` 300
cycles ahead of a sample for the other beam, and the solutions that the reference model
(``model/engine.py``, ``run_schedule``) gives for that schedule, each with its commit cycle. The bench
writes the parameters, takes a reference cycle and plays the events at exactly their cycles from it,
so the unit's engine sees the same schedule as the model. The files are regenerated with::

   python3 tb/gen_engine_data.py

Each line of a schedule file is one 128-bit word in hexadecimal, and lines starting with ``//`` are
comments. Bits 127:124 give the kind of the line, bits 123:120 its flags, bits 119:96 a cycle from the
epoch's reference cycle, and bits 95:0 its value.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Kind
     - Line
     - Content
   * - 1
     - epoch
     - starts an epoch, with its length in cycles in bits 23:0, the model's ``MP_HELD`` count at its end
       in bits 47:32 and the cycle of a ``LOS_COMMIT`` write, if any, in bits 119:96
   * - 2
     - register write
     - address in bits 111:96 and value in bits 31:0, written before the reference cycle
   * - 3
     - increment
     - ``imu_dq`` offered from the cycle on
   * - 4
     - monopulse sample
     - ``mp_err`` in bits 31:0, taken at the cycle. Flag 0 is the tracking beam and flag 1 marks a
       counted sample, whose measurement solution has the index in bits 47:32 within the epoch.
   * - 5
     - solution
     - {v1, u1, v0, u0} in bits 63:0, committed at the cycle. Flag 0 marks a measurement and flag 1 a
       solution with the new lines of sight.
   * - 6
     - tracking beam
     - ``CTRL.TRACK_BEAM`` written at the cycle, from bit 0
   * - 7
     - host write
     - address in bits 47:32 and value in bits 31:0, written at the cycle
   * - 15
     - end
     - ends the file

The files must be regenerated whenever the model or its programs change. A stale file shows as frames
that match no expected solution.

After a core reset the expected list holds only the reset vector (zero), and an epoch adds its
solutions to it. A frame's first two words (both beams of elements 0, 256, 512 and 768) select the
solutions that they match, and every further word must match one of them. A frame may not use a
solution committed after its first word, nor one older than the newest solution that it can use. The
probe elements make the pointing bits visible: element 0 has x = 1, element 256 x = 512, element 512
y = 1 and element 768 y = 512, all enabled and with zero trims. With a band scale of -32768, and u and
v of magnitude below 16384 (the generator keeps ``DELAY_SCALE`` below 16384 delay units), each bit of u
and v changes one of these four weights, and the bench also decodes the vectors from them for its
messages.

Each unstalled frame must use the newest solution committed before it started. The bench measures
the start delay, the smallest gap between a commit and the first word of a frame that uses it, and
caps it at the 26 cycles that the attitude engine specification budgets for the vector broadcast,
frame start, lane pipeline and output register (section Latency). A frame whose solution was replaced
by a commit more than the start delay plus 4 cycles before its first word fails.

A monopulse sample that follows the previous one by at least the minimum spacing of 768 cycles
(attitude engine specification, section Sample spacing) is counted. Its corrected frame is the first
frame that uses its measurement solution. The latency is the number of cycles from the edge that
samples ``mp_valid`` to the transfer of the corrected frame's ``wt_first`` with ``wt_ready`` high, and
must not exceed 320. The corrected frame must end with ``wt_last``, and every counted sample must have
one. The figure ``track_latency_cycles`` is the run's largest latency.

At the end of each epoch that no core reset has cut short, ``MP_HELD`` must read the sum of the held
counts of the epochs since the last core reset.

When the lines of sight change during an epoch, the generator gives both solutions for each program,
with the old and with the new vectors. No frame may use a new one before the ``LOS_COMMIT`` write is
issued, and none may use an old one after a frame has used a new one.

Runs
----

Each run is named by its plusargs. The random choices of a run (AHB timing, ready patterns, table
contents, reset offsets) follow ``+seed``, and the engine schedule follows its data file, so a run
repeats exactly in both simulators.

.. list-table::
   :header-rows: 1
   :widths: 17 45 13 25

   * - Run
     - Checks
     - Covers
     - A failure shows as
   * - ``+test=workload``
     - All 3,072 table words are loaded. Frames are regenerated every 512 cycles, with increments at
       20 kHz, two counted samples per increment, and host reads of ``STATUS``, ``FRAME_COUNT`` and table
       words during the frames. ``FRAME_COUNT`` and ``ABORT_COUNT`` are compared with the bench's counts.
       The run prints both figures and gives the activity for power.
     - throughput, latency
     - a word or pointing mismatch, ``latency N cycles``, ``FRAME_COUNT advanced by``
   * - ``+test=stalls +seed=1``, ``+seed=2``
     - Ready is random at 50% and 90%, toggles every cycle, stalls for long, and mixes these, while the
       host reads and writes table words and requests frames and samples abort frames. A frame request
       with ``FRAME_EN`` clear gives no frame, and three requests, two of them during a frame, give two
       frames. The run fails if its longest stall is under 40 cycles.
     - R1, R9, S3
     - ``weight word changed while stalled``, a word mismatch, ``did not stall as it should``
   * - ``+test=latency_inertial``
     - Each trial, 781 cycles long, offers an increment and a sample at one offset, and the offsets run
       from 3 cycles before the inertial program starts to its commit (104 trials). Every corrected frame
       ends with ``wt_last``, and every solution, the rerun of an abandoned inertial program included, is
       bit-exact with the model. Only solutions start frames here, so each frame must use a newer
       solution than the frame before it.
     - R10, R11, R2, latency
     - ``latency N cycles``, ``the corrected frame ... ended without wt_last``, a pointing mismatch,
       ``uses no solution newer than the previous frame's``
   * - ``+test=latency_propagation``
     - The same for the offsets from the inertial commit to 6 cycles after the propagation program
       ends (55 trials).
     - R10, latency
     - as above
   * - ``+test=core_reset +seed=1``
     - Three core resets inside a frame are asserted and released at an offset inside the clock
       cycle, with a sample and an offered increment during the reset and a table write in flight.
       The third one falls on a port that has been stalled for 12 cycles, with the lanes stopped.
       ``FSTATUS``, ``IRQ_STATUS`` and ``irq`` show the reset, a core access during it receives ERROR, an
       access in the first cycle after the release is checked, every core register is at its reset
       value, and no word leaves until ``FRAME_EN`` although ``REGEN`` is set and a solution arrives. In
       six streams of 48 table writes with a core reset at a random point, every word answered OKAY
       reads back and every word answered ERROR reads old or new. Frames and a counted sample from the
       reset engine follow.
     - R3, R4, R12, S4
     - ``core port output changed``, ``wt_valid after a core reset``, ``table word ... reads``
   * - ``+test=fabric_reset +seed=1``
     - Twelve fabric resets fall on a table write, at an offset inside the ``hclk`` cycle, and are
       released at twelve phases of ``clk``. The access in flight is lost. The access presented with the
       release (a table read, an ``ID`` read or an ``IRQ_ENABLE`` write) is carried out, the fabric
       registers are at their reset values, and the core keeps its registers and its frames.
     - S4
     - ``the access on the first edge after a fabric reset ...``, ``... on the first edge after a fabric
       reset gave``, ``read of ... gave``
   * - ``+test=reset_sweep +seed=1``
     - In 180 trials a core reset, a fabric reset, or both with up to 40 ns between them, are asserted
       in steps across one core-space access (a table write, a ``FRAME_REQ`` write or a table read) from
       its address phase to its response. ``rst_n`` is released after the minimum length, and
       ``hresetn`` one ``hclk`` cycle later than it could be, at 30 phases of ``clk`` in turn. A table
       read is presented with the release of a fabric reset, or in the cycle after the release of a core
       reset alone. It returns its own word after wait states, and only with a core reset involved may it
       receive ERROR. No ``FRAME_REQ`` gives two frames, and every word touched reads back right after
       its trial and again at the end. The run fails unless the releases of ``hresetn`` fall in every
       0.5 ns of the ``clk`` period and in every ``hclk`` cycle between the first and the last one seen
       after the access.
     - R4, S4, reset length
     - ``stale response?``, ``the access on the first edge after ...``, ``gave 2 frames``, ``table word
       ... reads``, ``no fabric reset released ...``
   * - ``+test=mbist +seed=1``
     - The memory test runs from reset, then starts inside a frame with a second start during the test,
       and then during a stream of 96 table writes. The frame in flight ends without ``wt_last``, table
       accesses during the test receive ERROR, ``STATUS`` and ``CTRL`` can be read, the duration is that
       of the undisturbed test, and ``mbist_fail`` is zero. ``STATUS``, ``CTRL``, ``IRQ_STATUS`` and
       ``irq`` show the end, sampled table words are zero, no word leaves until ``FRAME_EN``, and a core
       reset clears ``mbist_done``. ``ABORT_COUNT`` reads zero after the test from reset, and
       ``FRAME_COUNT`` and ``ABORT_COUNT`` match the bench's counts across the test inside a frame. Two
       more starts meet a stall that reaches the lanes just after the frame in flight is aborted, one at
       each phase of the lane read tokens, with elements 52 to 66 of every lane loaded. The words of the
       aborted frame that leave after the stall are checked.
     - R3, R5
     - ``STATUS ... after the memory test``, ``wt_valid after a memory test``, ``memory test took``,
       ``read of 0x0150 gave``, ``ABORT_COUNT advanced by``, a word mismatch
   * - ``+test=cases +seed=1``
     - With twelve samples 450 cycles apart no frame is aborted. A handover to beam 1 is followed by two
       counted samples, bit-exact with the model. With the regeneration timer alone the first frame
       starts within ``REGEN`` cycles of ``FRAME_EN``, the next ones every ``REGEN`` cycles, and one
       ``REGEN`` cycles after a frame that a ``FRAME_REQ`` started. With ``REGEN`` at 300, below the
       length of a frame, six frames in a row each start in the cycle after the previous one's
       ``wt_last``, 512 cycles apart. With ``wt_ready`` high, ``SCALE_TX``,
       ``SCALE_RX`` and then ``CTRL.BEAM_BAND`` are written at word 60 of a frame, and each takes effect
       word by word from some word of that frame on (section Weight sink and scoreboard). Elements 32
       to 55 of every lane are loaded and enabled for this, so that every weight of the words where a
       change takes effect shows it. Four samples during the measurement and covariance programs give
       the model's ``MP_HELD`` of 3. After a core reset 40 increments follow each other while the six
       line-of-sight words are rewritten one by one and committed. Every frame uses the old or the new
       vectors, and some frame uses the new ones.
     - S1, S2, S5, band change
     - ``frames ended without wt_last``, a pointing mismatch, ``regeneration frames ... apart``,
       ``frames ... apart with REGEN 300``,
       ``matches neither the old nor the new band settings``, ``did not take effect inside the frame``,
       ``read of 0x014c gave``
   * - ``+test=ahb +seed=1``
     - The fabric registers have their reset values and one wait state. Bytes, halfwords, doublewords
       and misaligned words in every region and unmapped addresses receive ERROR and leave the target
       unchanged. Every core register reads back, with the ``REGEN`` limit, write-only and read-only
       registers and unassigned offsets. IDLE and BUSY transfers, a burst with BUSY cycles, transfers
       to another slave with wait states, and a pipelined mix with and without cancelling after an
       ERROR are answered right. ``irq`` follows ``MBIST_DONE`` and ``CORE_RESET`` with their enables and
       RW1C clearing, and is low after a fabric reset.
     - AHB port
     - ``answered ERROR``, ``wait states``, ``read of ... gave``

The memory test at the start of each run other than ``ahb`` clears the tables, so the bench knows every
table word from there on. The runs then load the probe elements and a random set of elements in each
lane, and the workload loads all of them.

Running
-------

``tb/run_bench.sh`` reads the design files, the bench files and the runs from ``design.json``, builds the
bench with Verilator in ``build/tb/bench/verilator`` and runs every run with ``+period_ns=7.5`` added, as
sign-off does. It first regenerates the engine schedules into its build folder and fails if they differ
from ``tb/data``. It prints one line for each run, with its time, and fails when a run fails or when the
Verilator runs take more than 40 s together.

::

   tb/run_bench.sh                       Verilator, then the simulator given by $SIMULATE
   tb/run_bench.sh verilator             Verilator only
   tb/run_bench.sh COMMAND [ARGUMENTS]   the simulator alone, started as COMMAND ARGUMENTS
   BENCH_RUNS="+test=stalls +seed=3" tb/run_bench.sh verilator

The simulator's command is the one in ``tools/tools.mk``. The script gives it the file list with
``-f``, the include folder with ``-Itb`` and ``--top bsu_tb``. One run by hand in Verilator::

   verilator --binary --timing -Wno-fatal -Itb --top-module bsu_tb -Mdir build/tb/bench/verilator \
       -o bsu_tb -f build/tb/bench/files.f
   build/tb/bench/verilator/bsu_tb +test=stalls +seed=1 +period_ns=7.5

``build/tb/bench/files.f`` is written by the script: ``-DFUNCTIONAL``, the kit's SRAM models, the files of
``design.json`` and the bench files.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Plusarg
     - Effect
   * - ``+test=NAME``
     - the run
   * - ``+seed=N``
     - the random choices of the run (default 1)
   * - ``+period_ns=P``
     - the ``clk`` period
   * - ``+data=DIR``
     - the folder of the engine schedules (default ``tb/data``)
   * - ``+trace``
     - prints AHB transfers, frames, increments, samples and resets

The simulator can also start the design from random register values instead of unknown ones, which
tests the power-on reset from an arbitrary state a second way. The runs need no change for it.

Release 1.1 bench
-----------------

Release 1.1 takes ``SCALE_TX``, ``SCALE_RX`` and ``CTRL.BEAM_BAND`` once for each frame, at its start
(Band settings at frame start). The released bench checks the release 1.0 rule, so the bench for
release 1.1 is kept as ``eco/tb.patch`` against ``tb/`` and ``design.json``, which stay locked. The patch
replaces the band settings check of the scoreboard, changes what the ``cases`` run expects of its three
writes at word 60, and adds the run ``+test=band_change +seed=1`` with its schedule
``tb/data/band_change.hex``. The reference model gives both rules in ``model/lanes.py``, which
``model/test_lanes.py`` checks. The bench is built from a copy of the repository, which needs ``model/`` for
the check of the engine schedules. ``SIMULATE`` holds the simulator's command, as the make variable
``BENCH_SIMULATE`` in ``tools/tools.mk`` gives it::

   mkdir SCRATCH && cp -r rtl tb constraints design.json model eco SCRATCH/
   cd SCRATCH && patch -p1 < eco/tb.patch && patch -p1 < eco/rtl.patch
   BENCH_BUILD=SCRATCH/build SIMULATE="$BENCH_SIMULATE" tb/run_bench.sh

Band settings check
~~~~~~~~~~~~~~~~~~~

Every write to one of the three registers that changes the host's view of them gives a new version of the
band settings, recorded with the cycle in which the host issued the write and the cycle in which it saw
the OKAY. A core reset gives a version with the reset values. Each frame must explain all of its words
with one version, and the versions that it may use follow from its start cycle s, which the ports show
only through the first word.

With ``wt_ready`` high, the first word is transferred 14 cycles after s (13 after the token register).
A stall can only delay it, and a stall reaches the sequencer and the lanes through two registers. The
bench therefore takes s as at most 14 cycles before the first word, and as exactly 14 cycles before it
when ``wt_ready`` has been high in the 16 cycles before the first word. A frame may use a version
whose write was issued before that latest start, and must use at least the newest version whose OKAY
came by the exact start, when that start is known. It may not go back to an older version than the frame
before it. Between these bounds the frame may use any version, but only one.

For a frame whose start is known, the window therefore covers exactly the writes in flight at its start,
from the issue to the OKAY. In the runs a write lands 8 to 11 cycles after it is issued and is answered 13
cycles after it lands, so the window is about 23 cycles wide and the landing cycle lies inside it. A
frame that starts in a stall is bounded only by the issue of the write and by the frame before.

A word that no allowed version explains is reported with the version that does explain it:

* a later write (``uses the band settings of a write issued at cycle ..., after the frame started``),
* an older version than the frame must use (``uses band settings older than those answered at ...``),
* another allowed version than the frame's earlier words (``uses other band settings than the words
  before it``).

A word that no version explains fails as a word mismatch, with a note when it has the trim half of one
version and the scale of the next. The words of an aborted frame that leave after the abort belong to that
frame, and the word with ``wt_first`` starts the next one, so both abort rules follow from the same check.

In ``cases``, each of the three writes at word 60 must leave the frame in flight on its own settings and
be used by the next frame. Two bounds that the scoreboard cannot see are checked by the runs themselves.
A write answered while the frame in flight still has more than 16 words to send (the lanes and the output
register hold no more) is used by the next frame, whatever the stalls. A write answered before the commit
of a measurement solution is used by the frame that the solution starts.

The ``band_change`` run
~~~~~~~~~~~~~~~~~~~~~~~

The run loads the probe elements, two random elements and elements 1 to 8, 40 to 60 and 248 to 255 of
every lane, so that the words around each frame start and around each abort show every change. Each
write flips the band of beam 0 or of beam 1 or writes a new ``SCALE_TX`` or ``SCALE_RX``, in turn. The
engine schedule has one increment and 14 monopulse samples, 1,000 cycles apart and 1,400 cycles for the
last two.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Part
     - Stimulus
     - Checked by the run
   * - measurement aborts, 12 trials
     - A ``FRAME_REQ`` starts a frame about 110 words before the commit of a measurement solution, which
       aborts it. The band write is issued 70, 40 and then 11 down to 2 cycles before the commit. The
       trials cycle through ``wt_ready`` high, 20 cycles low from 4 cycles before the commit, 2 to 24
       cycles low from 4 before to 2 after the commit, and ready at random (50%) from the request to 80
       cycles after the commit.
     - one frame ends without ``wt_last``, and a write answered before the commit is used by the
       corrected frame
   * - frame that follows a frame, 2 trials
     - A frame ends a few cycles before the commit, a pending request starts the next one, and the
       solution aborts it at once. The corrected frame has the first frame's parity and starts while
       that frame's last words are past the element stage. ``wt_ready`` toggles from the cycle before the
       commit for 31 cycles, so that the cycle after each start is stalled. Both scales are first set to
       -32768, and the trials move ``SCALE_TX`` and then ``SCALE_RX`` to 32767 inside the first frame.
     - one frame ends without ``wt_last``, and the corrected frame uses the write
   * - writes inside frames, 8
     - One write at word 60 to 99 of each frame, with ``REGEN`` at 300, with ``wt_ready`` high for four
       writes and then at random (50%), toggling, in long stalls and mixed.
     - the frame in flight keeps its settings, and the next frame uses the write
   * - frame start sweep, 24 trials
     - With ``REGEN`` at 513 the write is issued 27 down to 21 cycles before the next frame's first word,
       three frames for each offset. The frames are one cycle longer than the pattern of ``hclk`` edges,
       which moves the write's landing cycle by one relative to the start from frame to frame. Three more
       trials stall for 1 to 20 cycles near the start.
     - the counts of next frames with the old and the new settings are printed
   * - memory test abort
     - A write at word 45 to 60, then a memory test start with ``wt_ready`` low for about 20 cycles from
       two cycles later, a second write while the test runs, and a reload of elements 1 to 8.
     - the frame in flight ends without ``wt_last``, and the first frame after ``FRAME_EN`` uses the second
       write

The run takes about 68,000 cycles and 3.4 s in Verilator. A copy of the bench that also printed the start
cycle and the landing cycle from inside the design, used only to plan the stimulus, showed on seed 1 that
the sweep lands writes from 4 cycles before to 4 cycles after the start, in the start cycle twice and
in the cycle after it four times, and that the abort trials land writes in the start cycle three times
and after it three times.

Results
~~~~~~~

The runs below were made with ``eco/rtl.patch`` as added by commit 37d2768. Both simulators give the
same result in every run. On the release 1.0 RTL the runs stop at the first failing word in Verilator,
while the simulator reports every one.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - Bench and RTL
     - Verilator
     - Simulator
     - Failing runs
   * - released bench, release 1.0
     - 11 of 11
     - 11 of 11
     -
   * - patched bench, release 1.0
     - 10 of 12
     - 10 of 12
     - ``band_change`` (47 errors), ``cases`` (6 errors)
   * - patched bench, release 1.1
     - 12 of 12
     - 12 of 12
     -

The first errors on the release 1.0 RTL:

.. code-block:: none

   band_change: cycle 14512: frame 2 word 80 uses the band settings of a write issued at cycle 14462,
       after the frame started, with its first word at cycle 14432: BEAM_BAND 11 SCALE_TX -32768
       SCALE_RX 25056, the frame's own BEAM_BAND 10 SCALE_TX -32768 SCALE_RX 25056
   cases: cycle 35218: frame 33 word 78 uses the band settings of a write issued at cycle 35200, after
       the frame started, with its first word at cycle 35140: BEAM_BAND 10 SCALE_TX -28796 SCALE_RX
       -32768, the frame's own BEAM_BAND 10 SCALE_TX -32768 SCALE_RX -32768
   cases: cycle 36352: SCALE_TX took effect inside frame 33, which was in flight at the write

On release 1.1, ``band_change`` also passes with seeds 2 to 5 and ``cases`` with seed 2. The Verilator
runs took 31.6 s together against the budget of 40 s, with ``band_change`` at 3.4 s, where the released
bench took 25.2 s on the same machine. About 3 s of the difference comes from the other runs, in part
because every call site of a host access adds a trigger that Verilator evaluates in every time step,
and the patch takes these from 264 to 288.

Three altered copies of the release 1.1 RTL were run with ``band_change`` on seeds 1 to 3 and with
``cases``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Result
   * - one bank, reloaded at every frame start
     - ``band_change`` fails on every seed (the aborted frame's late words take the new settings),
       ``cases`` passes
   * - scale selected at the phase stage from the word's bank instead of carried
     - ``band_change`` fails when the toggling stall holds the first frame's last words during the reload
       of their bank, on seeds 1 and 3 and not on seed 2
   * - both banks loaded in cycle s + 2
     - every run passes

Limits
~~~~~~

* The landing cycle of a write is known only to within the window above, so a frame that starts while a
  write is in flight may use either version. The bench cannot tell a bank that loads a cycle early or
  late from the right one, as the third altered copy shows. The bank load check below sees it.
* A frame that starts during a stall has no lower bound from its first word. The run's own checks
  cover the writes answered well inside a frame or before a commit.
* A frame aborted after its first word has no second word, so that word is not compared, as in
  release 1.0.
* A ``CTRL`` write that clears ``FRAME_EN`` and changes the band, with the one frame that may still start
  in its landing cycle, and a write that lands in the cycle in which a memory test clears ``FRAME_EN``,
  are not driven.
* A band write lost in a fabric reset may still land. The bench allows frames to use it and never
  requires them to, but no run drives it, and the host's view of the registers is not read back after
  it.

Bank load check
~~~~~~~~~~~~~~~

The landing cycle is seen from inside the design by ``tb/bsu_band_load_check.sv``, which is bound into
``bsu`` beside the locked bench and reads the core register port, the sweep's frame start and token
register and each lane's two banks. A write lands in cycle w when the register port writes
``CTRL`` bits 3:2, ``SCALE_TX`` or ``SCALE_RX`` in that cycle. The check requires:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cycle
     - Rule
   * - every cycle out of reset
     - the band registers hold the settings of the writes landed up to the cycle before
   * - s + 1
     - the token register holds a valid first token whose parity differs from the previous frame's
   * - s + 2
     - all four lanes' banks of the new frame's parity hold the settings of the writes landed up to
       cycle s
   * - any other cycle
     - a bank changes only at the end of cycle s + 1 of a start of its own parity

A start with a core reset in cycle s + 1 is counted apart. The check prints the starts, the loads
checked, the loads that changed a known value and the writes that landed in s and in s + 1, and fails
if it checked none. ``tests/band_load/run.sh`` runs it with every bench run that starts frames and
``band_change`` on seeds 1 to 5, and fails unless some load changed a bank and some write landed in s
and in s + 1.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Result (run g3)
   * - ``make band-load-check`` (release 1.1)
     - passes: 4,184 loads, 1,692 changing a known value, writes landing in s 25 times and in
       s + 1 17 times, all in odd frames; 11 s
   * - ``make band-load-check-bad`` (odd bank loading one cycle late)
     - the check fails in all 15 runs and names the odd bank; the bench prints BENCH PASS in the same
       simulations
   * - ``make band-load-check-150`` (release 1.2)
     - passes as on release 1.1
   * - ``make band-load-check-150-ratio`` (release 1.2, core clock 6.667 ns)
     - the check passes in all 15 runs; the bench fails ``band_change`` on seeds 1, 2 and 5 (below)

The bench lands a write in the start cycle only in odd frames, so an even bank that loads the values
held in cycle s - 1 instead of s passes the check. An error of the load cycle is caught for both
parities, because ``band_change`` changes the even bank at every load.

Release 1.2 bench
~~~~~~~~~~~~~~~~~

At the 150 MHz grade's clock the second frame-follow trial of release 1.1's ``band_change`` run
issues its frame request for the write delay at 7.5 ns. With ``hclk`` at almost exactly three core
cycles the write lands 13 cycles after its issue instead of 10, the first frame's last word leaves one
cycle before the measurement solution, and the pending request and the solution start one frame, as
the interface specification requires for events that meet while no frame is in flight. The trial
expects a second frame to start and be aborted, reports the abort as missing, and the next trial then
runs late. The design was traced cycle by cycle through both trials and kept every rule. Over seeds 1
to 10 the trial fails at 6.667 ns on seeds 1, 2, 5, 8 and 10, and six of ten seeds at 7.5 ns were one
cycle from the same boundary, so release 1.1's bench is tied to its clock ratio.

The grade's bench is release 1.1's with the frame-follow correction ``eco/tb_follow.patch`` applied
after ``eco/tb.patch``; both are locked, and make builds the result into the grade's sources in
``build/bsu150/src``. The correction places the end of the first frame by a stall instead of by the
request's lead. The request goes out 640 cycles ahead of the solution, and once the frame's first
word is seen ``wt_ready`` is held low from its sixteenth word for exactly the cycles that end it 2
cycles (first trial) and 4 cycles (second trial) before the solution, as the original lead of 524
cycles meant to. A lead derived from an observed write delay would not serve, because that delay moves
with the phase of ``hclk`` from one write to the next. The trial then requires the frame's end to fall
1 to 6 cycles before the solution, the frame to end with ``wt_last``, and exactly one frame to be
aborted, and it keeps the check of the band settings that the solution's frame uses. Sign-off
(``bsu150``) runs the whole bench so built at 6.667 ns, with coverage, mutants and gate-level
simulation; releases 1.0 and 1.1 keep their own benches.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Result
   * - ``make band-change-lead`` (release 1.1's sources with the correction, seeds 1 to 10 at 6.667
       and 7.5 ns, the simulator)
     - all 20 pass, the first frame ending 2 and 4 cycles before the solution after stalls of 111 to
       115 cycles; without the correction seeds 1, 2, 5, 8 and 10 fail at 6.667 ns
   * - ``make band-change-lead-bad`` (``tests/band_change/end_after_commit.patch`` on top of the
       correction, ending the frame 2 cycles after the solution)
     - all 20 runs fail on the trial's end check, where the original abort count alone would have
       passed them, since the solution then aborts the first frame instead of the second
   * - ``make band-load-check-150-ratio`` (release 1.1's bench on the grade's RTL at 6.667 ns)
     - passes only while ``band_change`` fails on seeds 1, 2 and 5 with the missing abort, and the
       bank load check passes in all 15 runs
   * - sign-off of ``bsu150`` (the grade's bench, whole, at 6.667 ns)
     - see the run record of release 1.2, section Run g8

The end check counts the frame's words still to send at the solution and relies on the bench's
pipeline depth of 14 cycles from frame start to first word, so a change of that depth makes it fail,
not pass. The window of 1 to 6 cycles was chosen from the runs. An end 1 cycle after the solution merges
the two frames and 2 cycles after aborts the first, and where a longer lead stops serving the trial
was not measured. In the project's own simulator only ``band_change`` was run with the correction;
the whole bench with it runs in sign-off.

Release 1.3 bench
~~~~~~~~~~~~~~~~~

Release 1.3 changes only the ceiling of ``REGEN`` (Release 1.3: regeneration ceiling). Its bench is the
grade's with ``eco/tb_regen.patch`` applied after the grade's two patches, built by make into
``build/bsu150_regen/src``. The register model takes 2,999 as the ceiling. The register run reads
back writes of 2,667, 4,095, 2,800, 2,999, 2,666, 3,000, 2,998 and 3,008, which take the new compare
through its ``x10``, ``x6`` and ``x5 & x4 & x3`` terms, and its random write. The ``cases`` run writes
3,000 and requires three intervals of exactly 2,999 cycles between frames of the timer alone, after a
first frame within the existing start allowance, which release 1.2 meets as well. Sign-off
(``bsu150-regen``) runs the whole bench so built at 6.667 ns, with coverage, mutants and gate-level
simulation of the ECO netlist.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Result
   * - ``make regen-bench`` (register and ``cases`` runs on release 1.3's sources at 6.667 ns)
     - both pass, with intervals of 2,999, 2,999 and 2,999 cycles
   * - ``make regen-bench-old`` (the same runs on release 1.2's RTL)
     - passes only while the register run fails on its read-backs above 2,666 (eight, each read as
       2,666) and the ``cases`` run on three intervals of 2,666 cycles, and on nothing else
   * - sign-off of ``bsu150-regen``
     - see the run record of release 1.3

The bench checks cycles, not time, and passes at 7.5 ns as well, where 2,999 cycles are 22.5 us. A
value between the ceilings is checked by read-back, not by frame timing.

Two-lane derivative bench
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's bench is the grade's with ``eco/tb_lanes2.patch`` applied after the grade's two
patches and ``eco/lanes2.patch``, built by make into ``build/bsu2/src`` (Two-lane derivative). The
bench cannot name the design's parameters, since sign-off refuses hierarchical references and
``bind``, so it measures them. The first memory test after power-on takes 10 operations a word, which
gives the macro depth (5,145 cycles for 512 words). The lane count is 1,024 elements over the depth, the
frame is 512 words times four over the lane count, and the minimum sample spacing is the frame plus 255,
rounded up to a multiple of 256 (1,280 cycles at two lanes, 768 at four). The same bench passes at four
lanes on release 1.1's RTL, which shows that it follows the design.

Every check of the grade's bench is kept. The schedules of ``tb/data`` carry the spacing that each epoch
was made for in bits 63:48 of its epoch line, and the bench fails when that spacing differs from the
derived one. The schedules for frames of 1,024 cycles are in ``tb/data/frame_1024``, generated by
``tb/gen_engine_data.py``. The band-change trials are spaced 1,512 and 2,424 cycles apart, the latency
trials are 1,293 cycles long, and regeneration and follow-on timings come from the frame length.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Expected figure
   * - frame with ``wt_ready`` high (every run)
     - 1,023 cycles from ``wt_first`` to ``wt_last`` inclusive (512 at four lanes)
   * - first word after a commit
     - more than 15 cycles (14 at four lanes)
   * - ``latency_inertial``, second epoch, samples exactly 1,280 cycles apart
     - 12 counted samples, each behind an increment at another engine phase, all within 320 cycles
   * - ``latency_propagation``, second epoch, four samples 768 cycles apart
     - 199, 455, 711 and 967 cycles: no frame is aborted, and each latency after the first exceeds 320
       and is 1,024 less 768 more than the one before
   * - ``mbist``
     - ``mbist_fail`` and ``STATUS`` bits 15:8 as the derivative's map gives them
   * - band settings bank loads (``tb/bsu_band_load_check.sv``)
     - every bank load of both lanes at every frame start of ``band_change``

``tests/lanes2/run.sh`` (``make bsu2-bench``) runs the spacing runs and judges their printed latencies,
runs the memory test with each macro held wrong by the fault model ``tb/bsu_mbist_fault.sv`` (which
sign-off's bench may not hold), and runs ``band_change`` with the band load check. Each of its checks
was seen to fail on a bad input: the bench forced to four lanes on the derivative, an RTL copy that lets
a measurement abort a measurement frame, a fault without the fault model, and
``tests/band_load/late_odd_bank.patch`` on the derivative. The model's checks at two lanes are
``model/test_lanes2.py``, which fails at one, three and four lanes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Result (run d2)
   * - ``make bsu2-bench``
     - 10 of 10 checks pass; latencies at 1,280 cycles 199 to 205, at 768 cycles 199, 455, 711, 967
   * - sign-off of ``bsu2``, groups bench, coverage and gatesim
     - pass; frame 1,023 cycles, worst latency 201 cycles; line and branch coverage as the product's
   * - sign-off of ``bsu2``, group mutants
     - 25 of 30 caught against 26 (signoff/pending); 20 of 20 in the control logic

Four survivors are release 1.0's. The fifth takes ``tag[WAIT2].read`` out of the lane pipeline's clock
enable in ``bsu_lane.sv``. The term decides the enable only when WAIT2 holds the read that opens a
frame while WAIT1 and the lane input are empty, and the sweep always sends a valid token right after
that read. Whenever ``tag[WAIT2].read`` is 1, ``tag[WAIT2].valid``, ``tag[WAIT1].valid`` or
``tag[WAIT1].read`` is 1, which ``tests/mutant_wait2/invariant.sh`` proves on the whole RTL from reset
(``make bsu2-wait2-invariant``), and the weaker claim ``tag[WAIT2].valid`` alone is refuted
(``make bsu2-wait2-invariant-bad``). No bench input tells the mutant apart: stalls, table accesses and
memory-test aborts at every reachable offset around the opening read, and the frame's last token, pass
on the design and the mutant alike, and the invariant cannot be a bench assertion without hierarchical
references. The mutant stays a listed miss (run record Two-lane derivative: the WAIT2 read term of the
lane pipeline enable). The bench's run time is about 49 s in the second simulator against a
budget of 60 s a run.

Power recovery
~~~~~~~~~~~~~~

The power recovery level runs the grade's bench unchanged on release 1.1's RTL with ``eco/lp.patch``
(``make lp-ci``, ``make lp-function``). Every output is the same in every cycle as for release 1.1, so
each check of the bench stands as it is. Coverage is 99.3% of lines and 98.7% of branches, the one new
uncovered arm being the hold arm of ``hrdata``'s load conditions in ``bsu_ahb.sv``, reached only in test
mode. Sign-off's draw catches 27 of 30 mutants and 20 of 20 in control logic, after one mutant proved
equivalent and one set aside for a RAM's idle pins. Two survivors drop terms of the memory-test fail
gate's enable, which only a memory that fails its test can show, as for release 1.0's survivors in
``bsu_mbist.sv``, and the third is release 1.0's solution-enable term of ``bsu_mac.sv``.

Internal registers hold other values than release 1.1's in cycles in which nothing reads them, so the
patched RTL is compared with release 1.1's by the equivalence checker from reset
(``tools/lp_equivalence.sh``). The first run found the idle macros' address pins different, and with
those pins masked alike in both designs it gave no answer within its budget, a listed miss (run record
Power recovery: closure).

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 more in the control logic, and the
runs must catch 26 and 14 of them. A mutant that survives is answered by a test that catches it, or by
an argument from the RTL and the program ROM that it cannot change an output in functional operation
(``test_mode`` low). The check was run with its default draw and with ``--seed`` 1, 2 and 3, each a
different draw, which run in 6 to 8 minutes on three cores. Mutants that a proof showed equivalent or
that the rule sets aside are not counted.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Draw
     - All, before
     - All, now
     - Control, before
     - Control, now
   * - default
     - 26 of 30
     - 26 of 30
     - 20 of 20
     - 20 of 20
   * - ``--seed 1``
     - 25 of 30 (1)
     - 26 of 30
     - 18 of 20 (1)
     - 18 of 20
   * - ``--seed 2``
     - 26 of 30
     - 26 of 30
     - 18 of 20
     - 19 of 20
   * - ``--seed 3``
     - 29 of 30
     - 29 of 30
     - 15 of 20
     - 17 of 20

(1) With the new checks of the core reset, memory test and ``cases`` runs already in place, but not
the check of solution frames in the latency runs.

The line numbers below refer to the RTL of commit bfb6e81. The reset change of commit bec94f0 (the
specification, section RTL freeze) moved lines in ``bsu_mac.sv``, ``bsu_attitude.sv`` and
``bsu_table_port.sv``, and the seed 1 survivor at ``bsu_attitude.sv:50`` (the increment register never
reset) can no longer be drawn, because that register has no reset now. The default draw was run again
on the changed RTL and kept the same four survivors (26 of 30 and 20 of 20, the accumulate survivor now
at line 263). The seeded draws were run again on the changed RTL as well, and each drew partly other
mutants, since the sites moved:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 42

   * - Draw
     - All
     - Control
     - Survivors
   * - ``--seed 1``
     - 27 of 30
     - 18 of 20
     - ``bsu_packer.sv:129``, ``bsu_mbist.sv:88`` (``bist_clear``), ``bsu_cdc_fifo.sv:82``,
       ``bsu_mbist.sv:189``, ``bsu_cdc_fifo.sv:120``
   * - ``--seed 2``
     - 27 of 30
     - 19 of 20
     - ``bsu_attitude.sv:327``, the inverted bit 1 of the response FIFO's far pointer in its full test,
       ``bsu_mac.sv:261``, ``bsu_table_port.sv:73``
   * - ``--seed 3``
     - 29 of 30
     - 17 of 20
     - ``bsu_sequencer.sv:102``, ``bsu_sweep.sv:226``, ``bsu_mbist.sv:88`` (``bist_ren``),
       ``bsu_cdc_fifo.sv:89``

Each survivor is one of those argued below at its old line, except that the full test of the response
FIFO now loses the inverted bit 1 of the far pointer instead of bit 1 itself. The flag is then false
with one entry at one of the four pointer positions, and missed at some positions with four entries.
The argument for bit 1 below covers both cases, because the slave keeps at most one response in the
FIFO.

Survivors caught by a new check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Draw
     - Mutant
     - Check that catches it
   * - 1
     - ``bsu_sequencer.sv:229``, ``COMMIT_PROPAGATION`` read as 0 in ``solution_commit``, so a
       propagation commit also gives a solution event
     - ``latency_inertial`` and ``latency_propagation``: with ``REGEN`` 0 and no ``FRAME_REQ`` only
       solutions start frames, so each frame must use a newer solution than the frame before it. The
       extra frame after each propagation program reuses the inertial solution.
   * - 2
     - ``bsu_sweep.sv:216``, ``shadow_parity`` never shifts, so a start waits for the shadow to drain
       after every frame of parity 1
     - ``cases``: with ``REGEN`` at 300, frames follow each other every 512 cycles. The mutant gives
       517 after every other frame. The interface specification starts a pending frame when the
       current one ends, which the bench takes as the next cycle.
   * - 3
     - ``bsu_sweep.sv:108``, ``active`` stuck at 1 in ``test_abort``, so every cycle of a memory test
       with no frame in flight counts as an abort
     - ``mbist``: ``ABORT_COUNT`` reads zero after the test from reset (the mutant gives 0xA15), and
       it follows the bench's count across the test inside a frame.
   * - 3
     - ``bsu_sweep.sv:216``, ``shadow_valid`` never shifts, so the memory test may begin while a lane
       read waits in a stalled region stage
     - ``mbist``: a start that meets a stall. In one of the two trials the stalled read executes after
       the macros have entered BIST, its capture register keeps the element before, and a word of the
       aborted frame that leaves after the stall is wrong (element 59 in word 118).

The core reset run also asserts one reset on a stalled port. It catches no mutant of these draws, but
it makes the stall register that the first survivor of the default draw concerns high at the
assertion, which no run did before.

Survivors that change no output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The instruction register of the engine loads the ROM word at ``pc`` on every engine edge, also when it
issues nothing, and only the commit words 91, 140 and 309 among the ``nop`` words are issued. Words 87
to 90 and 305 to 308 write the four components of the pointing solution (``u0`` to ``v1``) and are the
only words whose destination is at 0x60 or above. The arguments below use these facts, which hold for
the current ``model/programs.asm``, and each must be checked again when the programs change.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Draw
     - Mutant
     - Why no output changes
   * - default
     - ``bsu.sv:401``, ``gen_lane[1].stall`` is never reset
     - The flop still loads the packer's stall on every edge, and the packer's flop is reset. The two
       differ only from the assertion of the core reset to the next ``clk`` edge. In that window the
       region's valid flag, the lane tags and the output valid are held clear, so the stall can only keep
       the region's data registers for one edge, and they are loaded again before the release. This
       also holds with ``test_mode`` high, where the reset is not synchronized.
   * - default
     - ``bsu_clock_gate.sv:8``, clock of the gate of register-file word 80 inverted
     - The word loads on the falling edge of the cycle in which it is written instead of the next rising
       edge, with the same data, because ``write_data`` comes from registers on the rising edge. Its only
       reader is the operand register, on the rising edge, which takes ``write_data`` through the
       write-back bypass when it reads the word being written. With ``test_mode`` high every gate is
       open and the word would follow ``write_data`` half a cycle early.
   * - default
     - ``bsu_mac.sv:105``, ``solution_enable`` without ``valid4``, ``write`` and the ``op`` test
     - The solution flag is set only with ``op`` other than ``nop``, and every word with the flag also
       writes, so the mutant differs only when a stale flag reaches write-back with ``valid4`` low. The
       register rests on a solution word without issuing it only in the cycle in which a monopulse
       sample abandons the inertial program at ``pc`` 87 to 90. That bubble writes one pending
       component, and the measurement program that the sample starts writes all four (305 to 308)
       before its commit (309). The ``latency_inertial`` run abandons the program at each of these
       cycles.
   * - default
     - ``bsu_mac.sv:262``, ``accumulate`` without the ``op`` test
     - The accumulator then also takes the seed product when a commit word is in the accumulate stage.
       The write-back in that cycle belongs to the word before, a ``nop`` never writes, and the next
       issued word is the first of a program (0, 92 or 141) or word 310, all of which clear the
       accumulator. With ``test_mode`` high the open gates would load ``write_data`` into every word.
   * - 1
     - ``bsu_packer.sv:129``, the port word loaded whenever the port may load
     - ``wt_data``, ``wt_first`` and ``wt_last`` then change only while ``wt_valid`` is low, where the
       interface specification gives them no meaning.
   * - 1
     - ``bsu_attitude.sv:50``, the increment register is never reset
     - Only the inertial program reads it, and that program starts only after a transfer has loaded
       the register since the reset.
   * - 1
     - ``bsu_cdc_fifo.sv:82``, the response FIFO does not drop in the first cycle after its reader
       closed
     - A response pushed in that cycle waits one cycle and is then dropped, as it would have been. The
       request FIFO realigns through the same reset, so no further request reaches the core meanwhile.
   * - 1
     - ``bsu_cdc_fifo.sv:120``, the response FIFO's reader takes entries before its own side has
       reopened
     - The core side pushes a response only while it sees the reader open, so every response to a new
       access arrives after the reader has reopened. What the mutant takes earlier is a response that
       the flush would have dropped, and the slave pops and drops it.
   * - 2
     - ``bsu_attitude.sv:328``, the gate of ``u0`` enabled by ``solution_index`` alone
     - Between the write of ``u0`` (87, 305) and the commit (91, 309) write-back holds only words 88
       to 90 or 306 to 308, issued back to back, whose index is not 0. The commit word itself loads the
       component on the commit edge, where the solution register takes the old value, and every
       program writes ``u0`` again before its commit.
   * - 2
     - ``bsu_sram_256x32.sv:94``, ``expect_delay`` of lane 3 is never reset
     - It is used only with ``check_delay``, which is reset and cannot set a fail flag before
       ``expect_delay`` has been shifted twice after the release.
   * - 2
     - ``bsu_cdc_fifo.sv``, bit 1 of the far pointer dropped from the full test of the response FIFO
     - The flag is then wrong only with one or three responses outstanding (false full) or with four
       (no full). The slave has one core access outstanding and pops each response as soon as it is
       valid, and its next request is pushed after that pop, whose pointer reaches the core side
       before the request does.
   * - 2
     - ``bsu_mac.sv:258``, bit 5 of ``round_mask`` stuck at 1
     - The mask is used only for dithered rounding, and every dithered word has a shift of 22 and no
       solution flag, so bit 5 is set anyway.
   * - 2
     - ``bsu_table_port.sv:73``, ``request_wdata`` loaded in every cycle
     - The register is read only in the decode state, the cycle after the pop, and it holds the popped
       entry then in both cases.
   * - 3
     - ``bsu_sequencer.sv:102``, ``fetch`` ignores the stall counter
     - The word after each stall word (41, 44, 213, 260, 262) is then also issued once in every stall
       cycle. Word 41 only clears the accumulator from constants. The copies of the others write their
       destination before the last copy does, and each reader of that destination is issued after the
       last copy and takes its result through the bypass. An inertial program abandoned in its stall
       leaves a copy's result only in the scratch register of ``qx``, which every program writes before
       it reads.
   * - 3
     - ``bsu_sweep.sv:226``, ``read_done`` dropped from ``sweep_idle``
     - The memory test then begins one cycle earlier. The clear and enable states still leave idle
       cycles between the last lane read and the change of the macros' BIST enable, which the assertion
       in each SRAM wrapper checks in every run, and the read's capture register loads before the change.
   * - 3
     - ``bsu_mbist.sv:88``, ``bist_ren`` stuck at 1
     - A BIST write then also reads through, which loads the capture register, but each compare uses
       the capture of its own read, taken one edge earlier. The written data do not change.
   * - 3
     - ``bsu_cdc_fifo.sv:89``, the response FIFO's writer never closes
     - A core reset then leaves the FIFO open. The slave's own copy of the core reset crosses on the same
       two ``hclk`` edges as the open flag would, and the slave ends a waiting access on it before it
       looks at ``rsp_valid``. A response left in the FIFO is popped and dropped at once, long before the
       slave can issue a core access after the release.

None of these arguments is a formal proof on release 1.0. On the two-lane derivative, whose RTL holds
the same lines, the arguments for ``bsu.sv:401`` and ``bsu_mac.sv:105`` are proved from reset, the one
for ``bsu_mac.sv:262`` gave no answer within 1,200 s, and the clock-edge mutant was not tried (run
record Two-lane derivative: proofs on release 1.0's surviving mutants). For the engine survivors of the default draw they were
also compared with the engine's pipeline in simulation: in the ``latency_inertial`` run the stale
solution flag reached write-back four times, each time rewritten before the commit, and every issued
commit word was followed by a word that clears the accumulator.

Two survivors of ``--seed 1`` need a memory that fails its test, which the behavioural SRAM never
does: ``bsu_mbist.sv:88`` (``bist_clear`` inverted, so the fail flags are cleared in every cycle) and
``bsu_mbist.sv:189`` (``mbist_fail`` loaded in every cycle of the release wait instead of the last).

Not checked
-----------

* Scan: ``test_mode`` and ``scan_en`` stay low, ``scan_in`` is zero and ``scan_out`` is not looked at.
  Several surviving mutants of the engine would change its results with ``test_mode`` high (section
  Mutants).
* The memory test with a faulty memory: the behavioural SRAM never fails, so only clear fail flags are
  checked.
* Band settings changed inside a frame are checked in one run, written at word 60 with ``wt_ready``
  high. During a stall a change must still be made word by word, but no word is required to use the
  new settings by a deadline. A frame that starts while a change is taking effect must use one set of
  settings for both of its first two words.
* Whether both beams of one element use the same table word when a write lands during the frame. Each
  weight is accepted with the old or the new word on its own.
* The exact cycle at which a table write becomes visible to frames. Old and new words are both
  accepted until two more frames have started.
* A frame that starts within the start delay plus 4 cycles after a commit may use the previous
  solution unnoticed, unless it is a corrected frame, whose solution is required.
* With a band scale other than -32768 (the receive band of the workload and both bands of the stall,
  core reset and memory-test runs) fewer bits of the pointing vectors reach the weights, although every
  weight is still compared.
* ``MP_HELD`` is compared with the model only at the end of an epoch, and only the ``cases`` run has
  held samples. ``imu_ready`` is not compared cycle by cycle with the model and shows only through the
  solutions.
* ``wt_data``, ``wt_first`` and ``wt_last`` while ``wt_valid`` is low.
* The response to the unassigned fabric offsets 0x10 to 0xFC, which the specification does not give,
  and the response to a write to ``ID``, whose value must stay.
* ``FSTATUS.BUSY`` is never seen high, because the single master cannot read it while a core access is
  outstanding.
* Timing of the SRAM models (they are compiled functional) and resets shorter than the minimum.
* Clock frequency drift between the two clocks, except as the stretched ``hclk`` cycle inside a fabric
  reset whose release a run steers.
* A fabric reset released at exactly the minimum length. The release waits for an ``hclk`` edge, so a
  fabric reset lasts 120 to 146 ns, and up to 174 ns where the release is steered to a phase of ``clk``.
* The latency is measured for one increment phase in the latency runs and for the samples of the
  workload. Samples held during the covariance program are outside the bound and are not timed.
