Beam-steering unit interface
============================

The beam-steering unit (``bsu``) is seen from outside through five interfaces: the inertial and
monopulse inputs on the west edge, the weight stream on the east edge, the AHB-Lite control port and
the interrupt on the north edge, and the test ports on the south edge. This document specifies what
is seen at those ports and in the host-visible registers, fully enough to verify the block from its
pins. The arithmetic of the attitude engine is specified in the Attitude engine specification, and the arithmetic of the lanes in section `Weight computation`_.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 133.3 MHz (7.5 ns). Every port except the AHB-Lite port and ``irq`` is synchronous to its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released inside through a two-stage synchronizer.
   * - ``hclk``
     - in
     - Fabric clock, 50 MHz (20 ns), asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - Fabric reset, active low, the AHB-Lite bus reset. Asserted asynchronously and released
       synchronously to ``hclk``, as the bus's reset controller provides.

Each reset must stay asserted for at least 120 ns (6 ``hclk`` cycles, 16 ``clk`` cycles) with both
clocks running. That length lets each reset reach the far side of both clock-crossing FIFOs and clear
them before it is released. The two resets may be asserted and released in any order and at any
time relative to each other.

A core reset (``rst_n`` alone) has this effect:

* Every core register returns to its reset value (section `Core registers`_). The attitude returns to
  the identity quaternion, the gyro bias and the covariance to the values of the attitude engine
  specification, and ``FRAME_EN`` is cleared, so no frame leaves until the host sets it again.
* ``imu_ready`` and ``wt_valid`` are low from the first rising ``clk`` edge after ``rst_n`` is asserted
  until the reset has been released. These outputs, and ``wt_data``, ``wt_first`` and ``wt_last``,
  change only on a rising ``clk`` edge, never at the asynchronous assertion itself.
* A frame in flight ends without ``wt_last``.
* Monopulse samples are ignored.
* The table contents are kept (the memories have no reset), but the host must treat them as unknown
  and reload them, because a write in flight may or may not have landed.
* A memory test in progress stops without raising ``mbist_done`` and leaves the tables unknown.
* The fabric side sees the core reset after its synchronizer. From then until it sees the release, an
  AHB access to the core space receives an ERROR response, ``IRQ_STATUS.CORE_RESET`` is set as
  section `Fabric registers`_ states, and any core access that was waiting for its response ends with
  ERROR. A response that the core produced before the reset is discarded.

A fabric reset (``hresetn`` alone) has this effect:

* The AHB-Lite slave and the fabric registers return to their reset values, ``irq`` is low and
  ``hreadyout`` is high.
* The slave is out of reset on the first rising ``hclk`` edge after ``hresetn`` is released, together
  with the rest of the bus, and takes a transfer presented on that edge. A core-space access then
  waits (``hreadyout`` low) until the clock-crossing FIFOs have been realigned, and is carried out.
* A request that was already written into the request FIFO may still be executed by the core; its
  response is discarded. The core keeps running on its last parameters and tables.
* ``IRQ_STATUS.MBIST_DONE`` is set again only by a rise of ``mbist_done`` that the fabric samples out
  of reset. A memory test that ends while ``hresetn`` is asserted, or in the few ``hclk`` cycles of the
  synchronizer before it, therefore leaves the flag clear, and ``STATUS`` bit 3 and ``mbist_done``
  still show the test.

No entry of either FIFO is ever taken twice or taken from a stale pointer. A reset on one side
first stops the far side from taking entries, on the far side's own clock, and only then are the
pointers realigned.

Inertial input
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``imu_valid``
     - in
     - An incremental quaternion is offered.
   * - ``imu_ready``
     - out
     - The unit takes the offered quaternion on this rising edge. Driven from a register.
   * - ``imu_dq[95:0]``
     - in
     - Incremental quaternion, components w (95:72), x (71:48), y (47:24), z (23:0), 24-bit signed with
       22 fraction bits (1.0 is 0x400000).

A transfer happens on each rising ``clk`` edge with ``imu_valid`` and ``imu_ready`` both high. The
source holds ``imu_dq`` stable while ``imu_valid`` is high and ``imu_ready`` low. Whether it keeps
``imu_valid`` high until the transfer is free, since an offer withdrawn before an edge with
``imu_ready`` high is never taken. The unit holds one taken quaternion until the inertial program has
used it, and keeps ``imu_ready`` low meanwhile.
The nominal rate is 20 kHz (one sample every 6,666 cycles); a faster source is throttled by
``imu_ready``.

Monopulse input
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``mp_valid``
     - in
     - A monopulse error sample is present on this rising edge. There is no ready.
   * - ``mp_err[31:0]``
     - in
     - Azimuth error (31:16) and elevation error (15:0) of the tracking beam, 16-bit signed.

The sample belongs to the beam that ``CTRL.TRACK_BEAM`` names on the edge where it is taken. A sample
starts the measurement program, which has priority over the other programs (attitude engine
specification, section Scheduling). A sample that arrives while the measurement or covariance program
runs is held (one deep, the newest kept) and counted in ``MP_HELD``, and it starts the next
measurement program.

The latency from a sample at the port to the first word of the corrected frame at the east port, with
``wt_ready`` high, is at most 320 cycles for every sample that arrives at least the minimum sample
spacing after the previous one. The minimum spacing and what closer samples do are given in the
attitude engine specification, section Sample spacing, and the worst-case latency in its section
Latency. The two-lane derivative's frame of 1,024 cycles raises the minimum spacing from 768 to 1,280
cycles (9.6 us), as its specification (Two-lane derivative, section Monopulse sample spacing) states
with the outcome for closer samples.

Weight stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``wt_valid``
     - out
     - A weight word is offered. Driven from a register.
   * - ``wt_ready``
     - in
     - The sink takes the offered word on this rising edge.
   * - ``wt_data[95:0]``
     - out
     - Four 24-bit weights. Driven from registers.
   * - ``wt_first``
     - out
     - The word is the first of a frame.
   * - ``wt_last``
     - out
     - The word is the last of a complete frame.

A word transfers on each rising ``clk`` edge with ``wt_valid`` and ``wt_ready`` both high. While
``wt_valid`` is high and ``wt_ready`` low, ``wt_valid``, ``wt_data``, ``wt_first`` and ``wt_last`` hold.
A core reset is the one exception, since it drops ``wt_valid`` (section `Clocks and resets`_).
``wt_valid`` never depends combinationally on ``wt_ready``. Every word of a frame is delivered exactly
once and in order, whatever the pattern of ``wt_ready``, so a stall of any length or a ready that
toggles every cycle loses or repeats no word.

A frame is both beams for all 1,024 elements in 512 words. Word 2i carries beam 0 and word 2i+1 beam 1
for elements i, 256+i, 512+i and 768+i, in bits 23:0, 47:24, 71:48 and 95:72. With ``wt_ready`` held
high, the 512 words of a frame leave on 512 consecutive cycles in releases 1.0 to 1.3, and on every
other cycle, over 1,024 cycles, in the two-lane derivative. The array-control block applies a frame
only when the word with ``wt_last`` arrives.

Frames
------

A frame starts only while ``CTRL.FRAME_EN`` is set, on one of these events:

* a pointing solution from the measurement program,
* a pointing solution from the inertial program,
* the regeneration timer, which requests a frame ``REGEN`` cycles after the start of the previous one
  (``REGEN`` = 0 turns it off),
* a host write of 1 to ``FRAME_REQ``.

Each frame uses the pointing solution that is current when the frame starts, for all of its words.
A measurement solution aborts a frame in flight at the next word, unless that frame was itself started
by a measurement solution. The aborted frame ends without ``wt_last``, words of it that are already
in the lanes' pipeline are still sent, and the new frame starts with ``wt_first``. A measurement
solution that arrives during a frame started by an earlier measurement solution waits, and its frame
starts when the current one has ended with ``wt_last``. Every other event that arrives while a frame
is in flight is kept as one pending request, and the next frame starts when the current one ends.
With ``wt_ready`` held high, a frame that follows another at once sends its first word 512 cycles
after the first word of the frame before (1,024 cycles in the two-lane derivative). Events that meet
while no frame is in flight give one frame.

Clearing ``FRAME_EN`` lets a frame in flight run on to its end with ``wt_last``. A pending request is
dropped, and so is every event that arrives while ``FRAME_EN`` is clear.

The regeneration timer restarts at every frame start and at each of its own requests, so with
``REGEN`` set a frame starts at most ``REGEN`` cycles after ``FRAME_EN`` is set, even when no other
event arrives. Its count advances in every cycle while ``REGEN`` is not 0. A write to ``REGEN``
applies at once: the timer requests a frame when its count since the last frame start or its own
last request reaches the new value, and at once if the count has already passed it.

A frame reads each element's table words when its lane reaches that element. A table write to an
element and a frame's read of the same element are ordered by the cycle in which each reaches the
memory: the frame uses the new word if the write landed first, and the old word otherwise. A frame can
therefore mix old and new words across elements while a table is being loaded. The host avoids this
by loading tables with ``FRAME_EN`` clear.

The band settings (``SCALE_TX``, ``SCALE_RX`` and ``CTRL.BEAM_BAND``) follow one of two rules:

.. list-table::
   :header-rows: 1

   * - Release
     - Rule
   * - 1.0
     - Each word uses the settings held when it is computed, so a change takes effect inside a frame in
       flight. The host changes them with ``FRAME_EN`` clear.
   * - 1.1
     - Each frame takes the settings held one cycle after its start, and every word of it uses them,
       including the words of an aborted frame that are sent after the abort. A write that lands in
       the cycle of a frame start or earlier is used by that frame, and a later one from the next
       frame start. A frame that starts after the OKAY of the write uses the new settings.

The Band settings at frame start document gives the cycle-level timing of the release 1.1 rule for
writes in the cycle of a frame start and during an abort.

Weight computation
------------------

Each element has a position word and a trim word, and each beam b has a pointing vector (u_b, v_b),
16-bit signed, from the attitude engine, and a band scale s_b, which is ``SCALE_TX`` or ``SCALE_RX``
as ``CTRL.BEAM_BAND[b]`` selects (0 transmit, 1 receive). The trim half used is that of the same band.

.. list-table::
   :header-rows: 1

   * - Table word
     - Bits
     - Field
   * - position
     - 11:0
     - x, signed
   * - position
     - 23:12
     - y, signed
   * - position
     - 24
     - enable
   * - position
     - 31:25
     - reserved, stored and read back
   * - trim, each half (transmit 31:0, receive 63:32)
     - 9:0
     - phase trim, unsigned
   * - trim, each half
     - 17:10
     - delay trim, signed
   * - trim, each half
     - 23:18
     - gain
   * - trim, each half
     - 31:24
     - reserved, stored and read back

The weight is computed with exact products and arithmetic right shifts:

.. code-block:: none

   p      = x*u + y*v
   delay  = clamp((p >>> 12) + delay_trim + 128, 0, 255)
   f      = clamp(p >>> 8, -32768, 32767)
   phase  = (((f * s) >>> 16) + phase_trim) mod 1024
   gain   = enable ? gain_trim : 0
   weight = {gain[5:0], delay[7:0], phase[9:0]}

AHB-Lite control port
---------------------

The port is an AHB-Lite slave on ``hclk`` with the standard signals ``hsel``, ``haddr[15:0]``,
``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``,
``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hrdata[31:0]`` and ``hresp``. ``hburst``, ``hprot`` and
``hmastlock`` are accepted and ignored. ``hreadyout``, ``hresp`` and ``hrdata`` are register outputs.

Only 32-bit accesses to word-aligned addresses are supported. Any other size or alignment, and any
address outside the regions below, receives the two-cycle ERROR response. IDLE and BUSY transfers
receive a zero-wait OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Region
     - Access
   * - 0x0000 to 0x00FF
     - fabric registers
     - answered in the fabric domain with one wait state
   * - 0x0100 to 0x01FF
     - core registers
     - through the request FIFO, not posted
   * - 0x4000 to 0x4FFF
     - position tables, 0x4000 + lane x 0x400 + element x 4
     - through the request FIFO, not posted
   * - 0x8000 to 0x9FFF
     - trim tables, 0x8000 + lane x 0x800 + element x 8, +0 for the transmit half and +4 for the receive half
     - through the request FIFO, not posted

Here lane k holds elements 256k to 256k+255 and the element number is taken within the lane. The
two-lane derivative keeps these addresses: the field named lane is then a group of 256 elements, and
group g lies in lane g / 2.

Core-space accesses are carried out one at a time and in order. ``hreadyout`` stays low until the core
has answered. An OKAY to a write means that the write has landed in the register or the memory, and
a read returns the value after every earlier write. A core-space access receives ERROR when the core
is in reset or a memory test runs, as section `Clocks and resets`_ and section `Memory test`_ say.
A table write from a master that presents the next transfer at once takes eight ``hclk`` cycles
(160 ns) with ``clk`` at 7.5 ns. The request is pushed one ``hclk`` cycle after its address is taken.
The core needs nine ``clk`` cycles (67.5 ns) to synchronize the request, decode it, write the macro and
push the response, which the fabric's synchronizer takes on the fourth ``hclk`` edge after the push,
and three more ``hclk`` cycles end the transfer. At 6.667 ns the core's part ends by the third edge,
so a write takes seven cycles (140 ns). A table load of 3,072 words therefore takes about 0.49 ms, or
0.43 ms in releases 1.2 and 1.3.

Fabric registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x42535501
     - Block identifier and version.
   * - 0x04
     - ``FSTATUS``
     - RO
     - see text
     - Bit 0 ``CORE_RESET``: the core is in reset as seen from the fabric side. It follows the core
       through a fabric reset, so after a fabric reset alone it reads the core's real state.
   * - 0x08
     - ``IRQ_STATUS``
     - RW1C
     - 0x0
     - Bit 0 ``CORE_RESET``: a core reset has begun after the fabric had seen the core running
       since the fabric's own reset. Neither power-up nor a core reset that is already asserted when
       ``hresetn`` is released sets it. Bit 1 ``MBIST_DONE``: the fabric has seen ``mbist_done`` rise
       on ``hclk``. A test that starts and ends while ``hclk`` is stopped may leave it clear, and
       ``STATUS`` bit 3 and ``mbist_done`` report such a test. A bit that is set in the cycle in which
       a write of 1 clears it stays set.
   * - 0x0C
     - ``IRQ_ENABLE``
     - RW
     - 0x0
     - Enables for the bits of ``IRQ_STATUS``.

A write to ``ID`` or ``FSTATUS`` is ignored. Offsets 0x10 to 0xFC hold no register, so a write there
is ignored and a read returns 0. Each of these accesses receives OKAY after the region's one wait
state.

``irq`` is a level output on ``hclk``, high while any enabled ``IRQ_STATUS`` bit is set.

Core registers
~~~~~~~~~~~~~~

Offsets are from 0x0100. Every core register is cleared by ``rst_n``. A read of a write-only register
returns 0. A write to a read-only register, or an access to an unassigned offset, is ignored and
answered OKAY (reads return 0).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x00
     - ``CTRL``
     - RW
     - Bit 0 ``FRAME_EN``, cleared also by a memory test. Bit 1 ``TRACK_BEAM``, the beam that the
       monopulse error belongs to. Bits 3:2 ``BEAM_BAND``, the band of beams 0 and 1.
   * - 0x04
     - ``FRAME_REQ``
     - WO
     - Writing 1 to bit 0 requests a frame.
   * - 0x08
     - ``REGEN``
     - RW
     - Bits 11:0, regeneration period in core cycles. A value above the ceiling is stored as the
       ceiling: 2,666 (20 us at 7.5 ns) in releases 1.0 to 1.2, 2,999 (19.994 us at 6.667 ns) in release 1.3.
   * - 0x0C
     - ``SCALE_TX``
     - RW
     - Bits 15:0, transmit band scale, signed.
   * - 0x10
     - ``SCALE_RX``
     - RW
     - Bits 15:0, receive band scale, signed.
   * - 0x14
     - ``DELAY_SCALE``
     - RW
     - Bits 23:0, scale from direction cosine to the lanes' pointing units (attitude engine specification).
   * - 0x18
     - ``DT``
     - RW
     - Bits 23:0, inertial step (attitude engine specification).
   * - 0x1C
     - ``Q_ATT``
     - RW
     - Bits 23:0, attitude process noise per step.
   * - 0x20
     - ``Q_BIAS``
     - RW
     - Bits 23:0, bias process noise per step.
   * - 0x24
     - ``R_MEAS``
     - RW
     - Bits 23:0, monopulse measurement noise.
   * - 0x28 to 0x3C
     - ``LOS0_X``, ``LOS0_Y``, ``LOS0_Z``, ``LOS1_X``, ``LOS1_Y``, ``LOS1_Z``
     - RW
     - Bits 23:0, line-of-sight vectors of beams 0 and 1 in the navigation frame, 22 fraction bits.
       These are shadow registers and reads return the shadow value.
   * - 0x40
     - ``LOS_COMMIT``
     - WO
     - Any write copies all six shadow words into the active vectors in one cycle.
   * - 0x44
     - ``STATUS``
     - RO
     - Bit 0 ``FRAME_EN``. Bit 1 frame in flight, set from a frame's start until its word with
       ``wt_last`` is taken. An aborted frame holds it only until the abort, although its last words
       may still leave a stalled port after that. Bit 2 memory test running. Bit 3 memory test done.
       Bits 15:8 memory test fail flags, one for each macro.
   * - 0x48
     - ``FRAME_COUNT``
     - RO
     - Frames that ended with ``wt_last``, modulo 2^32.
   * - 0x4C
     - ``MP_HELD``
     - RO
     - Bits 15:0, monopulse samples that entered the hold register while a measurement or covariance
       program ran or that replaced a waiting sample, saturating (attitude engine specification,
       section Scheduling).
   * - 0x50
     - ``ABORT_COUNT``
     - RO
     - Frames that ended without ``wt_last``, modulo 2^32.

The attitude engine takes the active line-of-sight vectors and the parameters at the start of each of
its programs, so a program never sees a vector that is half written. A new vector takes effect with
``LOS_COMMIT``.

Memory test
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``mbist_start``
     - in
     - A rising edge starts the memory test.
   * - ``mbist_done``
     - out
     - High from the end of a test until the next start or a core reset.
   * - ``mbist_fail[7:0]``
     - out
     - One flag for each macro, valid while ``mbist_done`` is high. In releases 1.0 to 1.3 bits 0 to 3
       are the position memories of lanes 0 to 3 and bits 4 to 7 the trim memories. In the two-lane
       derivative bits 0 and 1 are the position memories of lanes 0 and 1, bits 4 and 5 their trim
       memories, and bits 2, 3, 6 and 7 read 0.

A start aborts the frame in flight (no ``wt_last``) and clears ``FRAME_EN``. A frame whose last word
has already been issued to the lanes is not aborted and ends with ``wt_last``. Table accesses from the
host receive ERROR from the start until the test ends. Register accesses are carried out as usual, so
``STATUS`` can be polled. Once the lanes and the table port are idle, every
macro is held idle for one cycle on each side of each change of its BIST enable, and March C- runs on
all eight macros in parallel (the four macros of 512 words in the two-lane derivative). The test leaves every table word zero, and the host must reload the
tables before it sets ``FRAME_EN`` again. A start during a running test is ignored.

With the lanes and the table port idle, ``mbist_done`` rises on the 2,584th ``clk`` edge after the
edge that launches the rise of ``mbist_start``. The synchronizer, the request to the lanes and the
idle cycles around the rise of the BIST enable take 7 cycles, the ten passes of March C- over 256
words 2,560, and the drain of the last compares and the fall of the enable 17. That is 19.4 us at
7.5 ns and 17.2 us at 6.667 ns. In the two-lane derivative the passes over 512 words make it 5,144
cycles (38.6 us).

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - Low in functional operation. High bypasses the reset synchronizers and opens the clock gates'
       test input.
   * - ``scan_en``
     - in
     - Scan shift enable.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Eight scan chains. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``.

In functional operation ``test_mode`` and ``scan_en`` are held low and ``scan_out`` carries no
function.
