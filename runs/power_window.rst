Steady-state power window
=========================

The sign-off power check averages the whole ``workload`` run, 128,606 ns. That run also holds the reset, the ring
set-up before the first word, the fill before the first block is detected, and the drain and the ring and reset
checks after the last word. Most registers hold their values in those parts, so they lower the average, and more so
for a design whose clocks are gated. ``signoff/mlsd_window.toml`` includes ``signoff/mlsd.toml`` and adds only
a window in ``[power]``, so that the activity is counted over the steady state alone. ``make power-window`` runs the
power check with it on the current build, into ``build/signoff/mlsd_window``.

Window
------

The window is six whole frames of the workload, from the cycle in which the testbench drives frame 2's ``fe_sof``
to the cycle in which it drives frame 8's:

=====================  ==============  ==============
edge                   cycle           time (ns)
=====================  ==============  ==============
from (frame 2)         4,608           33,389.568
to (frame 8)           13,728          99,473.088
=====================  ==============  ==============

The testbench drives its inputs at the falling edge that ends cycle ``n``, at ``n`` x 7.246 ns. Both edges follow
from the case and from one printed line. ``tests/cases/workload/stimulus.txt`` holds nine words with ``fe_sof`` set,
304 words apart (eight whole frames and the pilot block of a ninth), and every word after the first follows four
idle cycles, so words are five cycles apart and a frame takes 1,520 cycles. The testbench prints::

    stimulus done at cycle 13963

which is the cycle of the last word, word 47 of frame 8. Frame 8's ``fe_sof`` is therefore in cycle
13,963 - 47 x 5 = 13,728, and frame 2's in cycle 13,728 - 6 x 1,520 = 4,608.

Block ``k`` is detected once frame ``k+1``'s estimate is done. Until frame 2 starts, frames 0 and 1 are only
written and estimated and block 0's detection has just begun, which is the fill. From frame 2 on, every frame period
holds one frame's input and estimate, one block's detection and one block's output. Frame 8 brings only its pilot
block, and blocks 6 and 7 are then finished without input, which is the drain. A monitor of ``fe_sof``, ``det_start``
and ``m_axis_tlast`` beside the testbench on the RTL (not part of the project) agreed: ``det_start`` came 333 cycles
and each block's last byte 326 cycles after every ``fe_sof`` from frame 2 on, so the window holds six block starts
and six whole output blocks, one of each per frame.

The locked testbench and case fix these cycles whatever the design, so the window is the same for every release. A
change to the ``workload`` case or to the testbench moves it, and it must then be derived again.

Release 1.0
-----------

Both runs were made on a clean checkout of 02d6d4e with the layout of its release run (``build/flow``), by
``signoff run signoff/mlsd.toml --only power -j 4`` and the same with ``signoff/mlsd_window.toml``. The whole run
gives release 1.0's recorded 59.133 mW again, and ``make power-window`` on the same checkout (with ``-o route``, so
that the copied layout stood) gave the window's 71.746 mW again. The window's report reads::

    PASS  power        4 of 4 items passed, 541 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 33389.6 to 99473.1 ns of the run's 128606
    figures: power_mw=71.746

Typical corner (``typ_1p20V_25C``), mode ``func``, 100% of the 267,110 pins annotated in both runs:

==========================  ==============  ==============
figure                      whole run       window
==========================  ==============  ==============
interval (ns)               128,605.672     66,083.52
power (mW)                  59.133          71.746
clock network (mW)          16.572          18.431
sequential (mW)             27.298          31.355
combinational (mW)          10.228          14.835
memories (mW)               5.036           7.124
leakage (mW)                0.018           0.018
energy (nJ)                 7,604.9         4,741.2
==========================  ==============  ==============

The steady state draws 21% more than the whole-run average. Release 1.1 must stay at least 15% below release 1.0
over this window, at most 60.98 mW.

Release 1.1
-----------

The same configuration ran on the layout of run A of ``release_1_1.rst`` (commit 515153d, the layout of release 1.1,
commit 4c87997), with ``signoff run signoff/mlsd_window.toml --only power -j 4`` in an output folder of its own:

==========================  ==============  ==============  ==============
figure                      release 1.0     release 1.1     change
                            window          window
==========================  ==============  ==============  ==============
power (mW)                  71.746          54.123          -24.6%
clock network (mW)          18.431          12.394          -32.8%
sequential (mW)             31.355          20.292          -35.3%
combinational (mW)          14.835          14.559          -1.9%
memories (mW)               7.124           6.878           -3.5%
==========================  ==============  ==============  ==============

Release 1.1 draws 24.6% less than release 1.0 over the window, against the 15% asked, and 29.9% less over the whole
run (41.477 against 59.133 mW). The gated design gains less in the window because the window holds the busiest
frames, in which the gates open most.

Release 1.3
-----------

The window follows frames and not nanoseconds. At 6.25 ns the testbench's set-up before the first word, which waits
on ``ring_clk``, takes more cycles, and the ``workload`` run printed::

    stimulus done at cycle 14140

so frame 8's ``fe_sof`` is in cycle 14,140 - 47 x 5 = 13,905 and frame 2's in cycle 13,905 - 6 x 1,520 = 4,785, which
is 29,906.25 to 86,906.25 ns at 6.25 ns a cycle. ``signoff/mlsd_window.toml`` gives that window now. The same run
at 7.246 ns still prints cycle 13963, the window above. Both releases are therefore measured over frames 2 to 8, each
at its own period.

Release 1.3's layout (the flow of commit d511530, GDS 7c159c0f...) was measured with
``signoff run signoff/mlsd_window.toml --only power -j 4``; release 1.2's figure is that of its release record:

==========================  ==============  ==============
figure                      release 1.2     release 1.3
                            at 7.246 ns     at 6.25 ns
==========================  ==============  ==============
power (mW)                  54.59           63.379
clock network (mW)                          14.447
sequential (mW)                             23.585
combinational (mW)                          17.372
memories (mW)                               7.974
==========================  ==============  ==============

The window's six frames last 57,000 ns at 6.25 ns against 66,083.5 ns at 7.246 ns, so the energy over the same
frames is 3.613 uJ in release 1.3 against 3.608 uJ in release 1.2, 0.1% more. Release 1.2's parts over the window
were not recorded.

Release 1.4
-----------

Release 1.4's layout (the flow of commit 4447d55, the same GDS as its release commit c4c8442's build, 75aa890e...)
was measured with ``make power-window`` over the same frames and window (run G of ``release_1_4.rst``):

==========================  ==============  ==============
figure                      release 1.3     release 1.4
==========================  ==============  ==============
power (mW)                  63.379          59.409
clock network (mW)          14.447          10.535
sequential (mW)             23.585          23.561
combinational (mW)          17.372          17.339
memories (mW)               7.974           7.974
energy, frames 2-8 (uJ)     3.613           3.386
==========================  ==============  ==============

Over the window the clock network draws 27.1% less than release 1.3's, and the block 6.3% less.

Not checked
-----------

Glitch power is left out of both figures, since the activity comes from a simulation without cell delays. The
static drop was not run at the window's 71.7 mW, and the sign-off drop check still uses the whole run's power.
