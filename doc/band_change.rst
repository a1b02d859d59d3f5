Band settings at frame start
============================

Release 1.1 of the beam-steering unit takes ``SCALE_TX``, ``SCALE_RX`` and ``CTRL.BEAM_BAND`` once for
each frame, when the frame starts, in the way that it already takes the pointing solution. A terminal
can then retune a beam's band while it tracks, without clearing ``FRAME_EN``. The change is made as a
functional ECO on the routed database of release 1.0, so that the pins, the outline and every placed
cell of release 1.0 stay where they are.

Rule
----

.. list-table::
   :header-rows: 1

   * - Release
     - Band settings used by a word
   * - 1.0
     - Those held when the word is computed. ``CTRL.BEAM_BAND`` is read when the word reaches its
       element stage and the band scale two pipeline advances later, so a write takes effect inside a
       frame in flight, and for a few words the trim half and the scale can come from different
       settings.
   * - 1.1
     - Those of the word's own frame, taken when the frame starts. Every word of a frame uses the same
       ``CTRL.BEAM_BAND``, ``SCALE_TX`` and ``SCALE_RX``.

Register read-back, reset values, table loads and every other rule of the interface specification are
the same in both releases.

Timing of a write
-----------------

A frame starts in the core cycle in which the sequencer decides to start it, whatever delayed that
decision. Call it cycle s. The frame's first word is in the sequencer's token register in cycle s + 1,
and with ``wt_ready`` held high it appears with ``wt_first`` at the port 13 cycles after that. A register write lands in the cycle at whose end the register takes its new value. The frame
takes the band settings that the registers hold in cycle s + 1, so a write that lands in cycle s or
earlier is used by that frame, and a write that lands in cycle s + 1 or later is used from the next
frame start on. ``hreadyout`` returns only after the write has landed, so a frame that starts after
the OKAY of the write uses the new value. In particular a frame requested by a write to ``FRAME_REQ`` that follows the band
write on the AHB port uses the new settings, provided that ``FRAME_EN`` is set and no memory test runs,
since the request is dropped otherwise.

A write to ``CTRL`` that lands in cycle w changes ``BEAM_BAND`` for frames that start in cycle w or
later, and ``FRAME_EN`` gates frame starts from cycle w + 1 on. A write that sets ``FRAME_EN`` and a new
band together therefore starts its first frame with the new band, and a write that clears
``FRAME_EN`` can still be followed by one frame that starts in cycle w with the new band. When the
write lands in the cycle in which a memory test clears ``FRAME_EN``, the clear wins for ``FRAME_EN``
and the write's band is kept.

The cycles s and w are inside the block. A testbench that sees only the ports knows the landing
cycle of a write only to within the clock-crossing FIFO's uncertainty, so at the ports the rule is
checked as follows: a frame whose first word leaves before the write was issued uses the old
settings, a frame that starts after the OKAY uses the new ones, and every word of any frame uses one
set.

Aborted frames
--------------

The words of an aborted frame that are already in the lanes' pipeline are still sent, as in release
1.0, and each of them keeps the settings of the aborted frame. The first word of the new frame, which
carries ``wt_first``, and every later word of it use the settings taken at the new frame's start, by
the rule above. This holds for both kinds of abort:

* A measurement solution that aborts a frame starts the new frame in the same cycle, or, when the
  abort falls on a cycle that has just issued a lane read, at a later advance. Either way the new
  frame starts only once no word of its own parity is at the lanes' element stage or before it, which
  without a stall takes up to four advances after the abort. The cycle in which the new frame
  actually starts is its cycle s.
* A memory test aborts the frame in flight and clears ``FRAME_EN``. No frame starts until the host sets
  ``FRAME_EN`` again, and that frame takes the settings of its own start.

A write that lands between the abort and the start of the new frame is therefore used by the new
frame. A stall of the weight stream never changes the settings of a word, because the settings go
with the frame and a frame starts only in a cycle in which the pipeline advances.

Resets
------

The band settings of the frames in flight are not reset. A core reset clears the registers and ends
every frame, so the first frame after it takes the reset values (band 0 for both beams, both scales
0) unless the host writes them first. A fabric reset leaves the core registers and the frames alone. A band write
that is already in the request FIFO when the fabric reset comes either lands or is dropped, without
an answer to the host. If it lands, the rule above applies from its landing cycle. The host reads
``SCALE_TX``, ``SCALE_RX`` and ``CTRL`` back after the reset to learn which.

Structure
---------

Each lane keeps two banks of band settings, selected by the word's frame parity, as it keeps the two
banks of the pointing vector. A frame start loads the bank of the new frame's parity from the registers
in cycle s + 1, when the lanes load the pointing vector. The other bank keeps the settings of the frame
before, for its words that are still in the pipeline. The banks are clocked by the free-running
``clk`` because the load lasts one cycle, and the lane's pipeline clock stops during a stall. The
carried scale and parity are clocked by the pipeline clock, so that they stay with their word.

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - ``region_beam_band``, ``region_scale_tx``, ``region_scale_rx``
     - The even bank. These are the lane's copies of the registers in release 1.0, which loaded every
       cycle. They now load only at an even frame start, and keep their names and cells.
   * - ``region_beam_band_odd``, ``region_scale_tx_odd``, ``region_scale_rx_odd``
     - The odd bank, new.
   * - ``tag[2].parity``
     - The frame parity carried one stage further, to the element stage.
   * - ``mult_a_scale``, ``mult_b_scale``
     - The band scale of the word, selected at the element stage from the word's bank and band and
       carried with the word to the phase multiplier. They replace ``mult_a_band`` and
       ``mult_b_band``, which carried the band bit there.

The band bit and the scale are both selected at the element stage because a bank may be loaded again
while words of its parity are deeper in the pipeline. That happens when a frame ends, the next frame
starts and is aborted at once by a measurement solution: the frame after it has the first frame's
parity, and it can start while the first frame's last words are one or two stages past the element
stage and held there by a stall. The sequencer starts a frame only when no word of the older parity is
at the element stage or before it, so a selection made there is always from the word's own bank.

Estimate
--------

The estimate counts the cells of the change in the four lanes before any buffering, from the structure
above and the kit's cells.

.. list-table::
   :header-rows: 1

   * - Cells, each lane
     - Count
     - Kind
   * - odd bank
     - 34
     - scan flip-flop
   * - carried scale
     - 32
     - scan flip-flop
   * - element-stage parity
     - 1
     - scan flip-flop with reset
   * - bank load selects, both banks
     - 68
     - 2-input multiplexer
   * - scale select
     - 16
     - 4-input multiplexer
   * - band bit select
     - 2
     - 2-input multiplexer
   * - bank load enables
     - 2
     - 2-input gate
   * - total
     - 155
     -

The four lanes add 620 cells, 268 of them flip-flops. The kit's scan flip-flops all have a reset
pin, so the 264 new flip-flops without a reset take it from tie cells, about one for eight, and the
load enables, the parity selects, the scan enables and hold at the new flip-flops need buffers. With
about 35 tie cells and 90 buffers the estimate is 745 cells added, about 26,000 um2 of cell area.
The carried band bits and the scale selects at the phase stage are no longer used, and each lane loses
2 flip-flops and about 32 gates, about 136 cells and 1,700 um2 for the four lanes. The new flip-flops
join the existing scan chains of ``clk``, so no port changes.

The routed layout of release 1.0 fills 59.5% of the core. Lanes 0 and 1 compute in the band between
the SRAM rows 0 and 1, which holds 68% of its sites, and the other lanes in the band above it (69.5%)
and in the north band (56%). The new cells go to free sites as close to their loads as the rows
allow, and a lane's cells that do not fit in its band go to the next band, which costs wire but no
cycle, since the element stage has more than 2 ns of setup slack. The 65% limit for placed regions
applies to the placement of release 1.0 and is not applied to the ECO, which moves no placed cell.

A smaller structure would carry the parity to the phase stage and extend the sequencer's shadow by
two stages, so that no bank is reloaded while a word of its parity is still ahead of that stage. It
saves about 116 flip-flops, but it delays frame starts after an abort and so changes a rule of
release 1.0, and it was not taken.
