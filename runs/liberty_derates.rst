Derates in the Liberty views
============================

Release 1.0 wrote each Liberty view from constraints without the 5% derates, and its integration notes left the
derates to the top. A top's derates reach the model's delay arcs but not its setup and hold checks, so the wrapper of
the views check read input slacks up to 0.160 ns better than the block's own derated figures. Release 1.1 makes the
views safe on their own: they carry the block's derates, and the top applies none to the block's model.

Cause
-----

The router's timer was tried on the release 1.0 database (commit 02d6d4e, final layout and SPEF of the release run)
with the derates of ``flow/sdc/environment.sdc`` set in the session that writes the model. Compared table by table
with the view written without them, every setup, hold, minimum pulse width and minimum period table had grown (at
``m_axis_tready``, slow corner, smallest slews, setup from 0.316 to 0.466 ns and hold from 0.660 to 0.768 ns). The 78
clock-to-output groups of each view and the clock tree paths were equal to the last digit, and they stayed so with
the derates set on every library cell and net, or on every instance, in place of the design. The timer therefore
folds the derates into the checks but not into the arcs. Through such a view, a wrapper without derates agreed with
the block on inputs within 7.1 ps, but read outputs up to 0.106 ns better than the block at the slow corner
(``fe_tent_symbol[1]``), which a top must not see.

Fix
---

``flow/views.tcl`` keeps the derates when it copies the constraints for each view and, after writing, scales the
delay tables of the clock-to-output arcs by 1.05 (late groups) and 0.95 (early groups, those with an ``sdf_cond``).
This is a generated change to the written file, exact because cells and wires share one factor on each side. The
script stops if the factors differ or a derate names objects. Slews and the clock tree paths are left as timed. Each
of the four sessions logs ``views: scaled 39 late and 39 early arcs``.

The views check (``scripts/views/``) now times the wrapper with the hand-off constraints' derates on its own input
drivers and the block's instance at 1.0, with the budgets converted by the reference registers' derated arrivals.
Its slacks come within 2.3 ps of the block's derated own on inputs, but on outputs the block takes a credit that the
views cannot carry. Its timer removes the derates' pessimism on the clock path that the launching register shares
with the reference register, which stands for the neighbour's register on the top's own tree::

    Endpoint: scan_out[3] (output port clocked by clk)
       0.0593    8.6899   clock reconvergence pessimism
                 4.1101   slack (MET)

The block's figures are therefore also taken with that removal turned off (``sta_crpr_enabled``), and the check
holds the wrapper to those within 10 ps. The figures with the credit are printed beside them for information. The
fault run gained a fifth broken view, ``m_axis_tvalid``'s late clock-to-output arc in ``mlsd_shift_slow.lib`` with
its derate taken off, on which the check fails by 0.114 ns.

Results
-------

Before: the views check of release 1.0 (scripts of commit 1db5d94) on the release 1.0 hand-off set, whose wrapper
derates everything, the model included. After: ``make views``, ``make views-check`` and ``make views-check-fault``
with the scripts of commit e469c2e on the same layout, repeated with d795b1a, whose views name the scaling in a comment,
with the same figures. Worst slack in ns, the same port on all three sides:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - port
     - block, derated
     - wrapper, before
     - wrapper, after
   * - func, slow
     - input setup
     - ``fe_sample[39]``
     - 0.929
     - 1.052
     - 0.931
   * - func, slow
     - input hold
     - ``scan_in[0]``
     - 0.468
     - 0.566
     - 0.466
   * - func, slow
     - output setup
     - ``fe_tent_symbol[1]``
     - 0.896
     - 0.857
     - 0.857
   * - func, slow
     - output hold
     - ``m_axis_tdata[3]``
     - 0.344
     - 0.308
     - 0.308
   * - func, fast
     - input setup
     - ``fe_sample[39]``
     - 1.759
     - 1.808
     - 1.760
   * - func, fast
     - input hold
     - ``scan_in[4]``
     - 0.117
     - 0.157
     - 0.116
   * - func, fast
     - output setup
     - ``fe_tent_symbol[1]``
     - 1.794
     - 1.779
     - 1.779
   * - func, fast
     - output hold
     - ``m_axis_tdata[3]``
     - 0.105
     - 0.091
     - 0.091
   * - shift, slow
     - input setup
     - ``m_axis_tready``
     - 27.536
     - 27.696
     - 27.538
   * - shift, slow
     - input hold
     - ``scan_in[0]``
     - 0.468
     - 0.566
     - 0.466
   * - shift, slow
     - output setup
     - ``scan_out[7]``
     - 28.285
     - 28.257
     - 28.257
   * - shift, slow
     - output hold
     - ``m_axis_tdata[3]``
     - 0.344
     - 0.308
     - 0.308
   * - shift, fast
     - input setup
     - ``m_axis_tready``
     - 28.903
     - 28.967
     - 28.904
   * - shift, fast
     - input hold
     - ``scan_in[4]``
     - 0.117
     - 0.157
     - 0.116
   * - shift, fast
     - output setup
     - ``scan_out[7]``
     - 29.223
     - 29.210
     - 29.210
   * - shift, fast
     - output hold
     - ``m_axis_tdata[3]``
     - 0.105
     - 0.091
     - 0.091

Port by port, the largest differences from the block's derated own fell from +0.160 ns (input setup,
``m_axis_tready``) and +0.120 ns (input hold, ``scan_in[3]``) at the slow corner to 3.5 ps at most. Output slacks
through the views stay lower than the block's by the credit above, at most 0.062 ns at the slow corner and 0.025 ns
at the fast corner (``scan_out[3]``), as they were before. The check's lines for the slow functional case::

    views: ports func_slow              PASS  within 10 ps: 107 ports; input hold worst -0.0023 ns at ring_in_data[7] (0.7693 vs 0.7670); input setup worst +0.0021 ns at ring_in_data[7] (12.3137 vs 12.3158); output hold worst +0.0025 ns at ring_out_data[5] (0.4440 vs 0.4465); output setup worst -0.0035 ns at ring_out_data[1] (12.7405 vs 12.7369)
    views: ports func_slow with_crpr    INFO  107 ports; input hold worst -0.0023 ns at ring_in_data[7] (0.7693 vs 0.7670); input setup worst +0.0021 ns at ring_in_data[7] (12.3137 vs 12.3158); output hold worst -0.0574 ns at scan_out[3] (0.5243 vs 0.4669); output setup worst -0.0620 ns at scan_out[3] (4.1101 vs 4.0482)

The new check fails on the release 1.0 views (``VIEWS FAIL (4 items)``), with inputs up to 0.160 ns and outputs up to
0.141 ns better through the wrapper than the block's figures without the credit. In a trial of the check whose
wrapper set no derate at all, its input drivers included, the new views stayed within 7.1 ps (input setup,
``ring_in_frame``), the drivers' own derate being the difference.

Not checked
-----------

The views were rewritten and checked on the release 1.0 layout only, and no whole ``make signoff`` was run, so the
hand-off manifest was not written again. Only the router's timer has read the views, and the wrapper has no wires or
clock tree of its own. The scaling depends on the writer marking the early groups with an ``sdf_cond``. The script
stops where the early and late groups do not pair up, and the views check catches a 5% error on one arc, but a
writer that swapped the two groups would only be seen by the check. The block's own sign-off takes the credit above
on its output budgets, up to 0.059 ns on ``scan_out[3]``. Every output budget still passes without it, the worst
being output hold at 0.090 ns at the fast corner (``m_axis_tdata[3]``).
