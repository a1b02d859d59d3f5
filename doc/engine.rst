Attitude engine
===============

The attitude engine (``bsu_attitude``) keeps the array's attitude, estimates
its error with a six-state error Kalman filter and turns the host's two lines
of sight into the pointing vectors of the weight lanes. All arithmetic runs on
one pipelined 24 x 24-bit multiply-accumulate with a 56-bit accumulator. A
sequencer runs four programs from a ROM under a fixed schedule: the inertial
program after every inertial increment, the propagation program after every
inertial program, and the measurement program, followed by the covariance
program, after every monopulse sample. Every program has a fixed length, so
the cycle at which the engine delivers a solution depends only on the arrival
cycles of its inputs.

The engine is modelled bit for bit and cycle for cycle by the reference model
in ``model/`` (section Reference model).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - core clock, 7.5 ns
   * - ``rst_n``
     - in
     - core reset, asserted asynchronously, released synchronously
   * - ``port_rst_n``
     - in
     - copy of the core reset that asserts on a clock edge; clears ``imu_ready``
   * - ``test_mode``
     - in
     - makes the engine's clock gates transparent
   * - ``imu_valid``, ``imu_ready``, ``imu_dq[95:0]``
     - in, out, in
     - inertial increment (w, x, y, z from the top, signed, 2^-22 scale);
       ``imu_ready`` is a register output
   * - ``mp_valid``, ``mp_err[31:0]``
     - in
     - monopulse sample, azimuth in bits 31:16, elevation in bits 15:0
   * - ``track_beam``
     - in
     - beam whose error ``mp_err`` carries, captured with each sample
   * - ``los[143:0]``
     - in
     - active lines of sight {b1z, b1y, b1x, b0z, b0y, b0x}
   * - ``par_dt``, ``par_q_att``, ``par_q_bias``, ``par_r_meas``, ``par_delay_scale``
     - in
     - filter parameters, 24 bits each
   * - ``sol_valid``
     - out
     - one-cycle pulse when a solution is committed
   * - ``sol_meas``
     - out
     - with ``sol_valid``, the solution comes from a measurement
   * - ``sol_vec[63:0]``
     - out
     - {v1, u1, v0, u0}, signed 16 bits each, held until the next solution
   * - ``mp_held_count[15:0]``
     - out
     - samples that entered the hold register while a measurement or
       covariance program ran or that replaced a waiting sample, saturating

The ``imu_*``, ``mp_*`` and ``track_beam`` inputs are captured in port
registers at the west pins. ``los`` and the parameters are latched in the
cycle in which a program starts, so a host write between programs takes
effect at the next program and a program never sees half of a new vector.

Number formats
--------------

A register in format Qn holds the value times 2^n as a signed integer of the
register's width. The covariance and its parameters share one format, so the
propagation multiplies every block by the same time step.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 40

   * - Quantity
     - Format
     - Unit
     - Range
   * - attitude q, increment ``imu_dq``
     - Q22
     - 1
     - [-2, 2)
   * - lines of sight ``los``, array-frame lines of sight t, rotation matrix
     - Q22
     - 1
     - [-2, 2)
   * - ``par_dt``
     - Q22
     - s
     - up to 2 s, 0.24 us steps
   * - covariance P (every element)
     - Q41
     - rad², rad²/s, rad²/s²
     - diagonal up to 3.8e-6 (1.95 mrad, 1.95 mrad/s)
   * - ``par_q_att``, ``par_q_bias``
     - Q41
     - rad²/s, rad²/s³
     - process noise densities
   * - ``par_r_meas``
     - Q41
     - rad²
     - measurement noise variance
   * - ``par_delay_scale``
     - Q7
     - delay units
     - [-65536, 65536)
   * - gyro bias b
     - Q28
     - rad/s
     - [-31, 31) mrad/s
   * - monopulse ``az``, ``el``
     - Q20 (16 bits)
     - rad
     - [-31, 31) mrad
   * - half attitude error d
     - Q22
     - rad
     - [-2, 2)
   * - attitude gains K1, K2 (states 0 to 2)
     - Q21
     - 1
     - [-4, 4)
   * - bias gains K1, K2 (states 3 to 5)
     - Q20
     - 1/s
     - [-8, 8)
   * - innovation covariances s1, s2
     - Q41
     - rad²
     - positive, up to 3.8e-6
   * - reciprocal mantissa and seed
     - Q22, Q21
     - 1
     - [0.5, 1), (1, 2]
   * - pointing vectors u, v
     - Q0 (16 bits)
     - delay units
     - lane inputs

The attitude q rotates array coordinates into the frame of ``los``, so the
line of sight of beam b in the array frame is t = R(q)' ``los_b``, and
u = t_x ``par_delay_scale``, v = t_y ``par_delay_scale``.

Filter
------

The error state is x = (dθ, db): the attitude error in the array frame, with
the true attitude q ⊗ [1, dθ/2], and the gyro bias error. The inertial program
integrates q ← q ⊗ (dq - [0, b dt/2]) and keeps the norm of q at one with a Newton step.
The propagation program applies, over the step dt = ``par_dt``,

  P ← F P F' + Q,  F = [[I, -dt I], [0, I]],  Q = diag(q_att dt I, q_bias dt I).

A monopulse sample carries two small errors of the tracking beam's line of
sight t (the beam ``track_beam`` selects) in the array frame, z1 = az and
z2 = el, with

  h1 = (0, -t_z, t_y, 0, 0, 0),  h2 = (t_z, 0, -t_x, 0, 0, 0).

The measurement program applies them as two scalar updates. With r = ``par_r_meas``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Computation
   * - first axis
     - p1 = P h1', s1 = h1 p1 + r, K1 = p1 / s1
   * - second axis, before the update
     - p2 = P h2', c12 = h2 p1
   * - refresh with the first gain
     - p2 ← p2 - K1 c12, s2 = h2 p2 + r, K2 = p2 / s2
   * - innovations
     - v2 = z2 - (h2 K1) z1
   * - error state
     - x = K1 z1 + K2 v2
   * - correction
     - q ← q ⊗ [1, dθ/2], b ← b + db, q renormalized
   * - covariance program
     - P ← P - K1 (s1 K1)' - K2 (s2 K2)'

The refresh makes the second gain see the first update, which a common
covariance for both axes would not. The two lines of sight are then rotated
with the corrected attitude, so the measurement solution carries both the
correction and the pointing vectors. The covariance program uses s K in
place of P h', which equals it before rounding and saves twelve registers.

The propagation runs after every inertial program, so P is current when a
sample arrives. The per-step growth of P is far below one LSB at high
inertial rates, so the propagation and the attitude update of the inertial
program round with dither (section Instruction set). Their rounding error is
then unbiased, and P grows on average as it should during a long fade.

Reset values
------------

After ``rst_n`` the engine holds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Register
     - Value
     - Meaning
   * - attitude q
     - (0x400000, 0, 0, 0)
     - identity
   * - P attitude diagonal
     - 0x200000
     - 9.5e-7 rad² (0.98 mrad)
   * - P bias diagonal
     - 0x080000
     - 2.4e-7 rad²/s² (0.49 mrad/s)
   * - other elements of P, bias, t, every other register word
     - 0
     -
   * - ``sol_vec``, ``mp_held_count``, ``sol_valid``
     - 0
     -
   * - bank selects, exponent
     - 0
     -
   * - dither generator
     - 0x5EED1234
     -

Because t is zero until the first inertial program, a sample before it gives
h = 0 and no correction, and still produces a measurement solution.

Datapath
--------

The engine has one multiply-accumulate pipeline of five stages. An
instruction issues when its operands are read.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - R
     - register-file read of both operands through the read multiplexers, with
       the write-back bypass
   * - M1
     - two signed 24 x 12 partial products (a times the high and the low half
       of b); seed lookup index and exponent for ``rcp`` and ``rsq``
   * - M2
     - sum of the partial products into the 48-bit product; seed table read;
       the effective shift is fixed here
   * - A
     - 56-bit accumulate, acc ← (clear ? rounding : acc) ± product
   * - W
     - arithmetic right shift, saturation to 24 bits, register-file write
       and bypass

A result is written at the end of W, four cycles after its last instruction
issued, and a dependent instruction reads it from the register file five
cycles after that issue. The bypass forwards the W result to an instruction
issuing in the fourth cycle, so the dependent latency is four cycles.
Independent instructions issue every cycle. The assembler only places an
instruction where its operands are ready, so the pipeline has no interlock.

A chain of instructions that sums products into the accumulator issues in
consecutive cycles. The first one clears the accumulator to the rounding
value, the last one writes the result:

* round to nearest: rounding value 2^(s-1) for shift s, then the shift
  truncates;
* dither: rounding value = the low s bits of a 32-bit generator, which then
  steps 16 times (Galois form, taps 0x80200003);
* saturation: a result outside 24 bits is replaced by 0x7FFFFF or 0x800000;
* pointing vectors: the rounding position is s + 8 and bits 23:8 of the
  result are the 16-bit u or v.

Instruction set
---------------

An instruction is 38 bits wide. Every instruction of a chain carries the
same destination, shift and flags.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Field
     - Bits
     - Meaning
   * - ``op``
     - 37:36
     - 0 ``nop``, 1 ``mac``, 2 ``rcp``, 3 ``rsq``
   * - ``a``
     - 35:29
     - operand A address; for ``nop`` the number of extra stall cycles
   * - ``b``
     - 28:22
     - operand B address
   * - ``d``
     - 21:15
     - destination address
   * - ``s``
     - 14:9
     - right shift of the result
   * - ``clr``
     - 8
     - first instruction of a chain
   * - ``neg``
     - 7
     - subtract the product
   * - ``wr``
     - 6
     - last instruction of a chain, writes the result
   * - ``exp``
     - 5
     - subtract the reciprocal exponent E from the shift
   * - ``dith``
     - 4
     - round with dither
   * - ``beam``
     - 3
     - operand A address bit 3 is replaced by the captured ``track_beam``
   * - ``commit``
     - 2:1
     - 0 none, 1 inertial, 2 propagation, 3 measurement
   * - ``end``
     - 0
     - last instruction of a program

``rcp`` takes a positive operand a, finds E = 22 - (position of its leading
one) and the mantissa m = a·2^E in [2^22, 2^23), and writes the seed
``RCP[m[21:17]]`` ≈ 1/m (Q21) while it sets E. A zero or negative operand
gives the largest seed and E = 0. The program then forms the mantissa
m' = a·2^(E-1) in Q22 (a ``mac`` with ``exp``) and refines the seed with two
Newton steps y ← y (2 - m' y), each of two dependent instructions. With
s in Q41, 1/s = y·2^(E-3) for y in Q21, which the gains apply through their
shift 23 - E (Q21 gains) or 24 - E (Q20 gains).

``rsq`` takes n in Q22 and writes the seed ``RSQ[k - 8]`` ≈ n^-1/2 (Q22) for
k = round(16 n) clamped to 8 to 32. The bins are centred on k/16, so
n near 1 gets the seed 1.0 exactly. One Newton step y ← y (3 - n y²)/2 then
leaves an error of 1.5 (n - 1)² for n near 1.

.. list-table:: Seed tables
   :header-rows: 1
   :widths: 20 40 40

   * - Table
     - Entry i
     - Range
   * - ``RCP``
     - round(2^21 / (0.5 + (i + 0.5)/64)), i = 0 to 31
     - 0x3F03F0 (i = 0) to 0x204081 (i = 31)
   * - ``RSQ``
     - round(2^22 / sqrt((i + 8)/16)), i = 0 to 24
     - 0x5A827A (n = 0.5) to 0x2D413D (n = 2), 0x400000 at n = 1

Operand addresses:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Address
     - Operand
   * - 0x00 to 0x14
     - P, current bank (upper triangle row by row, P00 at 0x00, P55 at 0x14)
   * - 0x20 to 0x34
     - P, scratch bank; temporaries of the inertial and measurement programs
   * - 0x15 to 0x17
     - bias b
   * - 0x18, 0x19
     - general words for temporaries
   * - 0x40 to 0x46, 0x4C to 0x4E
     - qw, qx, qy, qz, t0x, t0y, t0z, t1x, t1y, t1z, current bank
   * - 0x50 to 0x56, 0x5C to 0x5E
     - the same, scratch bank
   * - 0x60 to 0x6A
     - latched ``los`` (b0x to b1z), ``par_dt``, ``par_q_att``, ``par_q_bias``,
       ``par_r_meas``, ``par_delay_scale``
   * - 0x6B, 0x6C
     - latched az and el, sign-extended
   * - 0x6D to 0x70
     - ``imu_dq`` port register, w to z
   * - 0x71 to 0x7F
     - constant table
   * - destination 0x60 to 0x63
     - u0, v0, u1, v1 of the pending solution

The bank select of P inverts address bit 5 in the P region, and the attitude
bank select inverts bit 4 in 0x40 to 0x5F. Both are applied when an
instruction is fetched.

Register file
-------------

The register file has 67 words of 24 bits, each a row of flops with its own
clock gate. The size follows from the largest live set, which the assembler
reports per cycle (section Programs):

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Content
     - Words
     - Why
   * - P, two banks
     - 42
     - the propagation writes a whole new P and commits in one cycle
   * - q, t0, t1, two banks
     - 20
     - the inertial and measurement programs commit them in one cycle
   * - bias
     - 3
     - written only by the measurement program, which is never abandoned
   * - general words
     - 2
     - the measurement program's peak of 23 temporaries less the 21 words of
       the scratch P bank

The two banks of P cannot be shared with anything else, but the scratch bank
is free whenever the propagation program is not running, so it holds the
temporaries of the other programs.

Programs
--------

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Program
     - Issue cycles
     - Commit
     - Writes
   * - inertial
     - 95
     - cycle 94, ``sol_valid``
     - q, t0, t1, u, v (scratch bank)
   * - propagation
     - 49
     - cycle 48
     - P (scratch bank)
   * - measurement
     - 175
     - cycle 174, ``sol_valid`` and ``sol_meas``
     - q, t0, t1, u, v (scratch bank), bias in place
   * - covariance
     - 75
     - none
     - P in place

The covariance program follows the measurement program in the same ROM run,
so the two issue for 250 cycles together. A program end is followed by four
drain cycles before the next program can start, so that its last write and
its commit have landed before the next program fetches with the new bank
selects. The assembler generates the program listing from ``model/programs.asm``,
with every program and the temporaries live in each cycle.

Scheduling
----------

The sequencer fetches one instruction from the ROM per cycle, and an
instruction issues in the cycle after its fetch. It starts a program when
it is idle and the previous program has drained, in this order of priority:

#. measurement, when a sample is held;
#. propagation, when an inertial program has committed since the last
   propagation;
#. inertial, when an increment is held.

The propagation goes ahead of the next inertial program, so every inertial
step is propagated exactly once. A program that follows one that ran to its
end fetches its first instruction six cycles after the last fetch of that
program.

Port events are timed from the edge that transfers an increment or samples
``mp_valid``, edge 0, and a fetch after edge n takes the cycle that follows
edge n. A sample moves from the port register to a one-deep hold register at
edge 1. An idle engine fetches the first instruction of the inertial program
after edge 1 and that of the measurement program after edge 2. These cycles
decide which programs are abandoned and so which dither values each chain
draws, and with them every bit of the solutions.

An inertial or propagation program whose commit would be fetched after edge
1 of a sample is abandoned: its fetch stops, the instructions already issued
finish into scratch words, and the measurement program fetches its first
instruction after edge 2, as from idle. Nothing is committed, and the
abandoned program runs again later from the held increment or the current P.
A program that has fetched its commit by edge 1 finishes and drains first,
and the measurement program then fetches its first instruction after edge 6
at the latest.

The measurement and covariance programs are never abandoned. A sample that
arrives while they run waits in the hold register until the covariance
program has drained, and a later sample replaces it, so the newest is kept.
A sample that arrives in the drain of any program also waits for the drain
to end, and a second sample in that time replaces it in the same way.
``mp_held_count`` counts every sample that enters the hold register while
the measurement or covariance program runs, from the edge that starts the
measurement program until the covariance program has fetched its last
instruction, and every sample that replaces a waiting one. A sample that
only waits for a drain is not counted. A held sample starts the next
measurement program after the drain.

``imu_ready`` falls with the edge that transfers an increment and rises with
the edge that ends the commit fetch of the inertial program that uses it.
The increment stays in the port register meanwhile, so an abandoned inertial
program reruns from it.

On a commit, the scratch bank becomes the current bank. An inertial or
measurement commit also loads ``sol_vec`` from the pending u and v, and
pulses ``sol_valid`` with ``sol_meas`` low or high.

Latency
-------

Latency is counted from the edge that samples ``mp_valid`` at the port to
the edge that raises ``sol_valid``. The model measures it for a sample at
every offset within an inertial and a propagation program (the
``latency_sweep`` of ``model/schedule_check.py``):

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - Segment
     - Budget
     - Worst
     - Note
   * - port register and hold
     - 2
     - 2
     - decision in the second cycle
   * - abandon, or wait for a program past its commit to drain
     - 6
     - 6
     - first measurement issue after edge 3, or after edge 7 behind a drain
   * - measurement update of the error state, two axes
     - 110
     - 86
     - d written 86 cycles after the first issue
   * - attitude correction and renormalization
     - 50
     - 48
     - new q written at cycle 134
   * - rotation of both lines of sight, scaling
     - 65
     - 44
     - commit written at cycle 178
   * - engine total
     - 233
     - 186
     - best case 182
   * - vector broadcast, abort and frame start
     - 6
     -
     - outside the engine
   * - lane pipeline, packer and output register
     - 20
     -
     - outside the engine
   * - total to the first weight word
     - 259
     - 212
     - bound 320

The worst case is a sample that arrives just after an inertial or
propagation program has fetched its commit.

Sample spacing
--------------

The latency bound holds when consecutive monopulse samples are at least
768 cycles (5.8 us) apart. A measurement and covariance run occupies the
engine for 255 cycles including its drain, and the corrected frame it starts
needs 512 cycles to complete before the next measurement solution may abort
a frame, so the spacing is 512 + 255 rounded up. The model checks this
spacing with the inertial increments at every phase.

A closer sample is held and counted only if it arrives while the
measurement or covariance program runs (section Scheduling). A measurement
solution never aborts a frame that a measurement solution started, so one
that commits while the previous measurement's frame is still being issued
waits until that frame has issued its last word. Its own frame then follows
at once, behind the previous ``wt_last``, and the bound does not cover it.
Samples less than about one frame (512 cycles) apart therefore wait, and in
a run of them each latency exceeds the one before by the amount that the
spacing falls short of the frame.

Reference model
---------------

``model/`` holds the reference model, its assembler and its checks, with the
API in ``model/README.rst``. ``engine.run_schedule(events, cycles)`` takes
port events in core cycles (``Parameters``, ``ImuOffer`` and
``MonopulseSample``) and returns the committed solutions with their
``sol_valid`` cycle, ``sol_meas`` and the four 16-bit components, the
increment transfers and the changes of ``imu_ready`` and ``mp_held_count``.
Cycle numbers count rising edges from a reference edge, cycle 0, at which the
engine is out of reset, idle and in its reset state. An input event at cycle
n is sampled by edge n, and an output event at cycle n appears just after
edge n.

Verification
------------

``model/test_filter.py`` holds the fixed-point engine against the
double-precision filter of ``model/filter_ref.py`` with the same formulation,
fed with the same increments and samples:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Tolerance
   * - attitude difference
     - 3 urad + 0.8 urad per square root of inertial programs
   * - bias difference
     - 5 urad/s
   * - covariance difference
     - 2 % of sqrt(P_ii P_jj)
   * - attitude correction of a sample
     - 2 % of the reference correction, at least 100 urad

The attitude words round once per inertial program, so the two estimates
drift apart as a random walk of about one LSB (0.24 urad) per program until
the samples pull them together. The checks run on a covariance with
correlated axes (correlation 0.9 between the first two attitude errors) and
on 0.6 s of tracking, a 1 s fade at 2 kHz and 0.2 s of tracking. A third
check builds the program without the refresh between the axes and requires
the comparison to fail.

``tests/engine/tb_engine.sv`` runs the RTL against vectors that
``model/gen_vectors.py`` writes into ``tests/cases/engine``: one line per
cycle in which an input or an expected output changes. The testbench drives
the inputs before each edge and compares ``imu_ready``, ``sol_valid`` and
``mp_held_count`` in every cycle, and ``sol_meas`` and ``sol_vec`` in every
cycle with ``sol_valid``. The ``directed`` case places samples in idle time,
inside the inertial program, at and just after its commit fetch, inside the
propagation program, and during a measurement (held, then replaced), and
changes the parameters in the middle of a program. The ``random`` case mixes
increments, samples and parameter changes at random. ``tests/engine/run.sh``
builds the testbench in Verilator, runs both cases and requires a copy of the
directed case with one corrupted expected word to fail.

Limits
------

* Every element of P saturates at 3.8e-6 in its unit. During a fade the
  attitude diagonal grows by about P_bias T², so from the reset covariance it
  reaches the limit after about 3.4 s without samples, and from a converged
  covariance after far longer. A saturated diagonal can leave P indefinite
  until the next samples shrink it.
* The attitude words round once per inertial program, about one LSB
  (0.24 urad) of random walk per program, which the samples remove.
* ``rsq`` assumes a squared norm of q in [0.5, 2). An attitude outside that range is pulled
  towards unit norm over several measurements.

Program listing
---------------

.. include:: engine_programs.rst
