Flow defaults for later blocks
==============================

The flow set-up of the beam-steering unit (``bsu``) is the default set-up of the IHP SG13G2 blocks
that follow it. ``make defaults`` writes it as plain text files into ``build/bsu/defaults``. The
files are made at build time from the outputs of ``flow/setup.tcl`` (``build/bsu/setup/cells.tcl``,
``rc.tcl`` and ``tracks.tcl``, which that script derives from the kit) and from ``flow/margins.tcl``,
by ``flow/defaults.tcl``. The rule depends on these files and on the kit's LEF, Liberty, track file,
exclusion list and extraction rules through the flow's content stamps, and runs again whenever one of
them changes.

Every file begins with a line that names its generator and its sources. Further lines that begin
with ``#`` are comments, and every other line is one cell or one row of a whitespace table.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - File
     - Content
     - Derived from
   * - ``dont_use.cells``
     - cells that no step may place, which are the kit's exclusions and the three-state drivers
     - ``pnr_exclude.cells``, slow Liberty
   * - ``synth_dont_use.cells``
     - the don't-use cells, and also the scan flops, latches and delay cells, which only later steps
       may add
     - slow Liberty
   * - ``clock.cells``
     - the clock root buffer (``root``) and the clock-tree buffers (``buffer``), weakest first
     - slow Liberty
   * - ``hold.cells``
     - the delay cells that hold repair may use
     - slow Liberty
   * - ``fill.cells``
     - filler cells, decap cells left out
     - slow Liberty
   * - ``tap.cells``
     - no cell, with a comment that says so
     - cell LEF
   * - ``antenna.cells``
     - the antenna diode
     - cell LEF
   * - ``tie.cells``
     - the tie-high (``high``) and tie-low (``low``) cells
     - slow Liberty
   * - ``rc.txt``
     - per routing layer (Metal1 to Metal5), resistance in ohm/um and capacitance in fF/um, and per via
       (Via1 to Via4) the resistance of one cut in ohm
     - technology LEF, extraction rules
   * - ``tracks.txt``
     - routing track offset and pitch in x and y for each layer, in um
     - ``tracks.info``
   * - ``margins.txt``
     - setup margin in ns of each stage (synthesis, placement, clock tree, global route), and the
       electrical margins of repair from placement on (percent of each slew and load limit kept in
       hand) with the cells kept out of repair
     - ``flow/margins.tcl``

Derivation
----------

Cells are sorted by their function in the slow Liberty. A buffer has one input and the same function
at its output, and the buffers named as delay cells (``dlygate``) are the delay cells. The
clock-tree buffers are the buffers of drive 2 and up that are not on the don't-use list, and the root
buffer is the strongest of them. Hold repair runs with only the don't-use list barred, so it may use
every delay cell that is not on that list, and the plain buffers as well. Synthesis never places a
delay cell.

IHP SG13G2 has no well-tap cell. Every standard cell, the fill cells included, carries n-well and
substrate contacts under its supply rails. In the kit's cell layouts each of the 84 cells has
contacted n+ diffusion in the n-well and contacted p+ diffusion outside it. The cell LEF has no cell
of class CORE WELLTAP, and no tap cells are placed. ``tap.cells`` therefore names no cell, and its
comment says so.

Resistance per micron is the technology LEF's sheet resistance over the layer's minimum width, and a
via's resistance is the LEF value of one cut. Capacitance per micron is taken from the extraction
rules' table of each layer over the layer below. It is the coupling to one neighbour at minimum
spacing plus the fringe of an isolated wire, which is the mean of a wire with half of its neighbouring
tracks in use. The flow's wire estimate for signal nets is the mean of Metal2 to Metal5 in this table,
and that for clock nets the mean of Metal4 and Metal5.

The defaults only remove cells or tighten limits, so the kit's DRC, LVS and extraction decks apply
unchanged. ``flow/defaults.tcl`` checks this before it writes anything and stops with a list of the
failures otherwise, leaving no defaults folder. It checks that:

- every cell of every list is in the slow, typical and fast Liberty of the standard cells and in the
  cell LEF
- the don't-use list holds each of the kit's exclusions, and the synthesis list holds the don't-use
  list
- no clock, fill, tap, antenna or tie cell is on the don't-use list, the root buffer is one of the
  clock buffers, and at least one delay cell is left for hold repair
- every tap cell named is of class CORE WELLTAP, and the list is empty only while the LEF has none
- each layer's resistance and capacitance and each via's resistance agree with the kit's LEF and
  extraction rules to 1 part in 10,000, and no layer or via is missing or added
- the tracks are those of the kit's track file
- every stage has a margin of 0 ns or more, and no margin is given for a stage that the defaults do
  not know
- each electrical margin is a percentage from 0 to under 100, and every cell kept out of repair is in
  the kit

A line of ``rc.tcl`` or ``tracks.tcl`` that the generator does not understand is a failure.
``make test-defaults`` runs the generator on an unchanged copy of the set-up, which must pass, and
then on 29 bad inputs made by ``tests/cases/bad_defaults.tcl``, each of which must fail with the
message expected of it and write nothing. Most are copies of the set-up with one edit, such as a clock
buffer that the kit lacks, a kit exclusion dropped, a changed Metal3 capacitance, a changed Metal2
pitch or a negative placement margin. Four give the generator a platform in which one view is edited
(a tap cell in the cell LEF, a Liberty without cells, a layer without sheet resistance and a missing
Metal5), and one gives it a set-up that was never built.

Calibration
-----------

The RC table is the extraction rules' nominal model and was fit on no run. In the run record RC
correlation at global route, the global-route estimate made from the same rules was compared with the
sign-off extraction of the run f01 layout. It came within 10% for 53.6% of the 7,898 nets over
100 um, against a target of 90%, with a median ratio of 1.003. None of the three attempts to do
better beat the rules, and the table was left as the kit gives it. On the run f03 layout the same
comparison gave 53.1% of 7,969 nets, with a median ratio of 1.005 (run record Run f03: whole sign-off
of the margin-repaired layout). On this design the spread comes from the neighbours that the detailed
route gives each net, which the global route cannot foresee.

The setup margins were set from the first whole sign-off run, run f01 (run record Run f01: first whole
sign-off). Each is the slow-corner setup slack that the stage showed above sign-off's extracted
+0.106 ns, rounded up to 0.05 ns (Beam-steering unit specification, section Setup margins by
stage). At global route the margin is 0.80 ns instead: the largest slack that the global-route
estimate took from one of its twenty worst paths against extraction, rounded up, so that repair there
strengthens the weak drivers of every path that the estimate may call worst (run record Closure of the
global-route figures). The electrical margins (slews to 40% of the library limit, loads to half of
each cell's limit, no buffer of drive one in repair) come from the same record. Release 1.0 repaired
every stage to these margins and signed off with +0.735 ns of setup slack and +0.093 ns of hold slack.
The margins were measured on this block alone.

Use in a later block
--------------------

A later block reads the folder into its own set-up, in place of the kit's defaults, and keeps the
kit's decks. The don't-use list goes to every layout step and the synthesis list to synthesis. The
clock cells go to the clock-tree builder, the fill cells to filler placement, the antenna diode to
antenna repair and the tie cells to tie insertion. The hold cells must stay off the block's don't-use
list during hold repair. The rows of ``rc.txt`` become the layout tool's per-layer and per-via RC,
converted to its units, and the rows of ``tracks.txt`` its routing tracks. Each stage repairs setup to
its margin in ``margins.txt`` and reports whether it kept it, as ``flow/margins.tcl`` does here. A block
that needs a further cell barred adds it to a copy of the lists, which keeps the kit's decks
valid, but a block that needs a cell of ``dont_use.cells`` must derive its own set-up from the kit.
