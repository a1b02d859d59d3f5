Hand-off views: the chip's corner and the level's own constraints
=================================================================

The requirements leave the north-east corner of the block to the chip's process monitor, with no
cells and no block routing. ``flow/lef_abstract.py`` closed Metal1 to Metal5 over the outline and then
added the keep-out to the obstruction of every layer that the block owns, TopMetal1 and the cut layers
included, and the read-back required exactly that. A chip router could reach no pin of the monitor on
Metal1 to TopMetal1, and a TopMetal2 strap could not come down, because TopVia2 would land on
obstructed TopMetal1. Every level took its abstract from the same script.

The abstract now leaves the keep-out open on every layer except strips of 0.24 um along its west
edge and 0.22 um along its south edge. The cells beside it reach that far into it (NWell and pSD from
the west, Metal1 rails, Activ, Cont and pSD from the south), and the strips stay obstructed on every
layer that the block owns. The layout tool's written abstract holds the layout's own blockage of the
keep-out on every layer (the placement blockage on Metal1 and the routing blockage up to TopMetal2), so
it cannot tell a drawn shape from a blockage there. The script therefore takes the corner out of every
layer, and the read-back of the GDS shows that nothing is drawn in it. The read-back now misses on an
obstruction or a pin in the corner on any layer, on Metal1 to Metal5 open anywhere else but at a pin,
and on any GDS shape in the corner. Before, the GDS was searched only from 0.5 um inside the keep-out.

The constraint check ``flow/check_constraints.tcl`` took ``constraints/bsu_MODE.sdc`` unless a test
named another file, so ``make bsu2-flow-ci`` checked release 1.0's SDC against the derivative's
netlist. It now takes ``constraints/LEVEL_MODE.sdc`` from the level's ``SDC_NAME``, as every other stage
does.

Run v1
------

The six layouts were rebuilt from the RTL in an empty build folder, and ``make check-final-defs``
found all twelve checksums of ``runs/final_defs.sha256`` equal. The views of every level were then
written by ``make views bsu2-views lp-views`` and read back by ``make check-views bsu2-check-views
lp-check-views``, which passed, with the comparisons of the abstracts between releases (release 1.1
equal to release 1.0 after the header, release 1.3 equal to release 1.2, releases 1.2 and 1.5 equal to
release 1.1 but for the antenna lines, the derivative in release 1.0's pin order). ``make
test-check-views test-bsu2-check-views`` passed, each rejecting an abstract with the corner obstructed
on Metal3::

    keep-out (1467.84,922.32;1840.8,1232.28), open to the chip (1468.08,922.54;1840.8,1232.28)
    lef abstract: build/bsu/views/bsu.lef, 402 pin shapes, obstructions on Cont, Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
    MISS bsu.lef: obstruction on Metal3 in the chip's corner, at (1468.08,922.54;1840.8,1232.28)

The old and new scripts were also crossed on release 1.0's views. The old read-back passed the old
abstract. The new read-back rejected it on all twelve owned layers (``obstruction on Cont in the
chip's corner`` to ``obstruction on TopMetal1 in the chip's corner``), and the old read-back rejected
the new abstract with 17 misses (``the keep-out is not blocked on Via1`` and the rest).

The flat timing of the read-back is that of the views, which the new abstract does not touch:

==================  =============  ==============  ==================  ===================
Level               func setup,    func hold,      shift setup, slow   clock-to-output
                    slow (ns)      fast (ns)       and hold, fast      slow/typ/fast (ns)
==================  =============  ==============  ==================  ===================
release 1.0         +0.686         +0.094          +5.754, +0.094      2.471, 1.561, 1.047
release 1.1         +0.686         +0.094          +5.754, +0.094      2.501, 1.581, 1.061
release 1.2         +0.665         +0.078          +4.324, +0.078      2.511, 1.598, 1.074
release 1.3         +0.635         +0.077          +4.323, +0.077      2.511, 1.598, 1.074
derivative          +0.679         +0.113          +5.666, +0.113      2.605, 1.639, 1.096
release 1.5         +0.383         +0.133          +5.508, +0.133      2.618, 1.658, 1.112
==================  =============  ==============  ==================  ===================

Release 1.0's figures equal those that the integration notes give for run r1.

For the constraint check, ``make test-level-constraints`` (part of ``make bsu2-flow-ci``) copies the
constraints into a scratch folder, adds a query for the port ``wt_strobe`` to the level's own
functional SDC and runs the check there. With the old script the check passed, and the test stopped
with ``the constraint check passed bsu2_func.sdc with a stale port name``. With the new one::

    Error: check_constraints.tcl, 55 constraints of func: queries match nothing: get_ports wt_strobe (bsu2_func.sdc)
    the constraint check reads bsu2_func.sdc and rejects its stale port name

``make bsu2-flow-ci`` then passed, with ``constraints_bsu2_func.txt`` and ``constraints_bsu2_shift.txt``
reporting no unmatched query and a clean timing set-up.

No sign-off configuration reads the abstract (each reads the synthesized netlist, the final DEF and
the GDS, and the derivative's frozen check reads release 1.0's final DEF).

Run v2
------

``make signoff`` ran from a clean checkout of c3d484a with an empty build folder in 156 minutes. Every
sign-off run ended as in run p5: SIGNOFF PASS for ``bsu`` (30), ``bsu-band_eco``, ``bsu150``,
``bsu150-regen`` and ``bsu-lp`` (31 each), and ``bsu2`` OPEN on mutants alone. The twelve checksums
were equal, every level's views were read back with the corner open, both read-back tests rejected the
obstructed corner, and the strict antenna deck found nothing on the derivative's and the power recovery
level's GDS. The make ended non-zero on the listed misses alone (the RC correlation of every layout,
the release 1.1 ECO's global-route WNS correlation, ``bsu2-survivor-accumulate`` and
``lp-rtl-equivalence``, no answer after 1,221 s). The lines are in ``runs/views_corner_signoff.txt``.

Not changed and not checked
---------------------------

``flow/global_place.tcl`` also reads ``constraints/bsu_func.sdc`` for every level, and so does the
study script ``flow/estimate_bias.tcl``. The derivative's and the power recovery level's sets equal
release 1.0's in content, but the 150 MHz grade's timing-driven global placement was weighted at
7.5 ns rather than 6.667 ns (its ``global_place.log`` reads ``constraints/bsu_func.sdc``); every later
stage and sign-off used the grade's own SDC. Mending it would move the cells of the grade and of
release 1.3, which is a metal-only change of the grade's layout, so it is left as it is.

No chip placement or route into the corner was tried with the new abstract.
