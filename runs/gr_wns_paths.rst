Worst paths at global route against extraction
==============================================

The specification asks that the setup WNS of the beam-steering unit at global
route agree with the WNS on extracted parasitics within 150 ps. In run f03
the two were 0.070 ns and 0.414 ns, 344 ps apart, and both had the same
worst path, from ``u_attitude.u_sequencer.issue_b[4]`` to
``u_attitude.u_mac.operand_b[22]``. This record times the twenty worst setup
paths of the global route again on the final layout, stage by stage, and
splits the slack difference of each into capacitance, resistance and slope.
The f03 databases in ``build/snap_f03`` were used, and nothing in the flow
was changed.

Compared figures
----------------

The global-route WNS is the first line of ``route_repaired.txt``. It is
timed after setup and hold repair on global routes and the incremental global
route that follows it, on the repaired netlist, with the estimate from the
kit's extraction rules. After it come antenna repair with a detailed
placement, detailed route and fill. The final layout holds no antenna diode,
so the netlist is the same, and the ECO stage did not run in f03 (``ECO`` is
0 and the snapshot holds no ECO database or report). The extracted WNS is
sign-off's own figure for func mode at the slow corner, on its extraction of
the final layout with the via resistances that sign-off sets, capacitance
scaled by 1.12 and a 5% late derate on cells and nets from the SDC.

===============================================================  =========  ======================
Timing                                                           WNS ns     Source
===============================================================  =========  ======================
route stage, after repair on global routes                       0.070      ``route_repaired.txt``
``route_global.odb`` with the route stage's SPEF                 0.072      this comparison
``route_global.odb`` estimated again with the route settings     0.001      this comparison
final layout, flow's own extraction (``bsu_final_slow.spef``)    0.329      this comparison
final layout, sign-off's extraction (``slow_1p08V_125C.spef``)   0.414      this comparison
sign-off run f03, ``setup_slack_func_slow_1p08V_125C_ns``        0.414      ``report.json``
===============================================================  =========  ======================

The sign-off figure is reproduced within 1 ps once the final database is
timed as sign-off times it. The route stage's figure is reproduced to
2 ps by reading its own SPEF (``route_global_slow.spef``) on the saved
database. A fresh estimate on that database, with ``setup/rc.tcl`` and the
extraction rules as ``flow/route.tcl`` sets them, gives 69 ps less on the
worst path. It agrees with the route stage's SPEF within 0.2% over all nets,
but the wire capacitance of the two long nets of the worst path comes out
3.7% and 1.5% higher. The saved database was written after antenna repair
and a detailed placement.

Method
------

``flow/compare_paths.tcl`` runs once for each side. The global side loads the
database as the route stage does, estimates the parasitics, takes the worst
path to each of the twenty worst endpoints at the slow corner and writes
their pins and transitions. The final side times the same pins and
transitions (``-rise_through`` and ``-fall_through`` on every pin) on
``bsu_final.odb``, and falls back to the two ends only where a pin is gone.
Both sides report each path with input pins, each net and the delay
calculation of each arc. ``flow/compare_paths.py`` joins them, reads the
resistance from the driver to the load on the path from the SPEF files and
looks the cell delays up in the slow Liberty tables, at the timer's own
effective capacitance and input slew.

The cell delay change of each stage is split in three steps. Capacitance is
the change from the total net capacitance alone, at the global-route input
slew and shielding. Resistance is the change of the wire delay plus the
change of shielding (effective over total capacitance). Slope is the change
from the input slew, taken last at the extracted load. Clock covers the launch and
capture latencies with reconvergence pessimism. The parts add up to each
path's slack difference within 3 ps, or the script fails. The Liberty lookup
must also give the timer's own table value within 2 ps and 1% on every arc.

Worst paths
-----------

All twenty paths matched exactly (same pins, cells and transitions). The
rule's table (``reports/compare_paths.txt``, global side estimated again)
begins::

    path   match cells slack gr slack ex    diff     cap     res   slope   clock   setup    rest  flow ex  endpoint
    ---------------------------------------------------------------------------------------------------------------
       1 through  same    0.001    0.414  +0.413  +0.332  +0.024  +0.064  -0.002  -0.004  -0.002    0.329  u_attitude.u_mac.operand_b[22]$_DFF_PP0_
       2 through  same    0.377    0.663  +0.286  +0.222  +0.017  +0.064  -0.017  -0.001  +0.001    0.612  u_table_port.rsp_data[9]$_DFFE_PP0P_
       3 through  same    0.432    0.770  +0.337  +0.260  +0.041  +0.051  -0.017  +0.002  -0.000    0.754  u_table_port.rsp_data[15]$_DFFE_PP0P_
       4 through  same    0.533    0.735  +0.203  +0.137  +0.031  +0.055  -0.020  +0.000  -0.001    0.702  u_table_port.rsp_data[5]$_DFFE_PP0P_
       5 through  same    0.591    1.024  +0.433  +0.293  +0.032  +0.110  -0.001  -0.001  -0.001    0.999  u_table_port.rsp_data[0]$_DFFE_PP0P_
     sum                                  +2.975  +2.267  +0.271  +0.570  -0.144  +0.012  -0.000

With the route stage's own SPEF on the global side, which gives the 344 ps
of the specification check, the same table begins::

       1 through  same    0.072    0.414  +0.342  +0.278  +0.018  +0.051  -0.002  -0.003  -0.000    0.329  u_attitude.u_mac.operand_b[22]$_DFF_PP0_
       2 through  same    0.451    0.663  +0.213  +0.174  +0.013  +0.046  -0.020  -0.001  +0.000    0.612  u_table_port.rsp_data[9]$_DFFE_PP0P_
     sum                                  +2.344  +1.849  +0.242  +0.416  -0.171  +0.011  -0.003

and the worst path's stages are (capacitance in fF, global route then
extracted, delays in ns)::

    stage driver                       cell             fo net                          wire fF     pins fF      total fF  R path ohm R total ohm    slew in ns      delay ns   flow  change     cap     res   slope
        3 remap34793/X                 sg13g2_or3_1      4 net32398                178.1  177.0  13.7  13.7  191.9  190.7   901   801  1171  1052  0.112  0.111  1.065  1.052  1.051  -0.012  -0.005  -0.007  -0.000
        4 rebuffer32395/Y              sg13g2_inv_2      5 net32395                 13.0   11.1  13.9  13.9   26.5   24.6   131    90   371   270  1.219  1.209  0.360  0.343  0.347  -0.018  -0.016  +0.001  -0.001
        5 _56522_/Y                    sg13g2_a22oi_1    1 _26401_                 165.4  154.7   2.8   2.8  168.2  157.4   852   838   852   838  0.286  0.270  1.843  1.727  1.743  -0.116  -0.100  -0.009  -0.008
        6 _56524_/Y                    sg13g2_nand3_1    1 _26403_                  15.3   11.8   2.8   2.8   18.0   14.4   187   107   187   107  2.177  2.041  0.808  0.692  0.704  -0.117  -0.097  +0.001  -0.021
        7 _57319_/Y                    sg13g2_a21oi_1    1 _27198_                   0.9    0.8   2.9   2.9    3.8    3.7    81    82    81    82  0.642  0.542  0.257  0.237  0.244  -0.020  -0.002  +0.000  -0.018

Cause
-----

The gap comes from capacitance. On the worst path, with the route stage's
estimate, it gives 278 of the 342 ps, slope 51 ps, resistance 18 ps and the
clock and setup time together -5 ps. Over the twenty paths capacitance gives
1.85 of 2.34 ns (79%), slope 0.42 ns, resistance 0.24 ns and the clock
-0.17 ns. The estimate errs both ways. Six of the twenty paths lose slack
at extraction in the rule's table (paths 7, 8, 14 and 18 to 20, down to
-0.32 ns on path 14), and path 11 as well with the route stage's SPEF. On
these, weak cells drive 40 to 150 fF nets that the estimate puts 9 to 18 fF
low. For example, an ``sg13g2_nand4_1`` on path 7 drives 76.5 fF estimated
and 94.3 fF extracted, which costs 0.21 ns. Resistance plays a small part. The
driver-to-load resistance of the estimate is as high as or higher than the
extracted one on the long nets of the worst path (901 against 801 ohm and
852 against 838 ohm), and sign-off's via resistance of 20 ohm per cut on
Via1 to Via4 is the value of the estimate too. Slope follows the
capacitance, since a faster edge from an overstated load speeds the next
stage.

Nine of the thirteen cells on the worst path have drive strength 1. Two of
them drive long nets at global route: ``remap34793`` (``sg13g2_or3_1``, 191.9 fF, four
inverters) and ``_56522_`` (``sg13g2_a22oi_1``, 168.2 fF, one load). The
others drive 4 to 18 fF. The estimate overstates the a22oi net by 10.8 fF
(6.9% of the extracted 157.4 fF), which costs 116 ps on that stage, 100 ps of
it from capacitance. Its 2.0 to 2.2 ns output edge makes the next
``sg13g2_nand3_1`` steep in load (about 25 ps per fF at that slew), so the 3.6 fF that the estimate adds to
that short net (18.0 against 14.4 fF) costs another 117 ps. The or3 net is
estimated within 0.7% and costs 12 ps (45 ps with the fresh estimate, which
puts it 4% high). The worst-path gap is therefore mostly the delay of the
``sg13g2_a22oi_1`` into its 0.17 pF net and of the stage that takes its
slow edge: 233 of 342 ps (68%). The two weak drivers into 0.15 to 0.2 pF
nets alone give 128 ps (37%).

Weak drivers
------------

On the twenty paths, 22 stages have a cell of drive strength 1 driving more
than 0.1 pF at global route (estimated again), among them ``sg13g2_a22oi_1``
six times, ``sg13g2_buf_1`` five times and ``sg13g2_nand2_1`` and
``sg13g2_inv_1`` three times each.
In the whole design at global route (estimated again, total capacitance,
pins included), 819 nets over 0.1 pF are driven by a cell whose name ends in
``_1``:

=====================  =====  =========  ==========
Driver cell            Nets   Median pF  Largest pF
=====================  =====  =========  ==========
sg13g2_sdfrbpq_1       346    0.129      0.230
sg13g2_buf_1           260    0.155      0.279
sg13g2_inv_1           74     0.137      0.225
sg13g2_a22oi_1         44     0.113      0.171
sg13g2_nand2_1         42     0.117      0.214
sg13g2_or2_1           15     0.131      0.207
sg13g2_and4_1          12     0.164      0.204
sg13g2_nand3_1         6      0.113      0.121
sg13g2_and2_1          5      0.137      0.219
sg13g2_nand2b_1        3      0.162      0.191
sg13g2_nand4_1         3      0.106      0.107
sg13g2_a21oi_1         2      0.122      0.143
sg13g2_and3_1          2      0.126      0.142
sg13g2_or4_1           2      0.168      0.195
sg13g2_a21o_1          1      0.174      0.174
sg13g2_nor2_1          1      0.137      0.137
sg13g2_or3_1           1      0.199      0.199
=====================  =====  =========  ==========

Every one of these is within the 0.3 pF limit that the library gives these
cells, so the electrical repair leaves them.

Running
-------

The ``compare-paths`` rule runs the script three times (global side, final
side on sign-off's slow extraction when it exists and on the flow's own
otherwise, final side on ``bsu_final_slow.spef``) and writes
``reports/compare_paths.txt``. For this record it was run from a scratch
makefile that includes the rule, with ``BUILD_DIR`` on a folder linked to
``build/snap_f03/bsu`` and ``SIGNOFF_SLOW_SPEF`` on
``build/snap_f03/signoff_parasitics/slow_1p08V_125C.spef``. Each side takes
a few seconds. The route-stage variant sets ``PATHS_SIDE=final``,
``PATHS_DB`` to ``route_global.odb`` and ``PATHS_SPEF`` to
``route_global_slow.spef``, and passes that report as the global-route side.

The script fails on a missing or empty input, a SPEF without nets, a path
driver without parasitics, a path not found on the final side, a report line
it cannot read, a table lookup that differs from the timer, and parts that
do not add up. ``test-compare-paths`` keeps the bad case runnable: it cuts
the extraction after 100 nets, a file that the SPEF reader takes without an
error, and expects the final side to stop with ``has no parasitics in``. It
did, on ``u_attitude.u_sequencer.issue_b[4]$_DFF_PP0_/Q``. An empty SPEF
stops at the input check, one cut inside a net stops in the reader, and a
report line changed by hand stops the joining script (exit 2).

Failed or not checked
---------------------

- The fresh estimate on ``route_global.odb`` does not reproduce the route
  stage's estimate, so two tables are given. Why antenna repair changes the
  estimate of the worst path's nets was not traced.
- The split depends on its order (capacitance first, slope last) and uses
  the Liberty tables at the timer's effective capacitance.
- Wire resistance and capacitance by layer, and via counts, were not
  compared, only the totals and the driver-to-load resistance.
- Four leaf clock buffers (``clkbuf_leaf_157``, ``_51``, ``_69`` and
  ``_92``) have no parasitics in sign-off's extraction. They are on no
  compared path but may touch the clock latencies.
- Hold, the fast corner and the shift mode were not compared.
