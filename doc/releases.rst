Releases
========

Each release is built from its own commit, by ``git checkout COMMIT`` and then ``make signoff`` in an empty build
folder. The release records in ``runs/`` hold each release's runs and figures.

.. list-table::
   :header-rows: 1
   :widths: 8 10 60 22

   * - release
     - commit
     - what its ``make signoff`` builds
     - record
   * - 1.0
     - 02d6d4e
     - the flow's layout in ``build/flow/``, its sign-off, the hand-off set and the own checks. Its pins come from
       its own pin placer, and its flow, RTL and constraints are those of ``runs/release_1_0.rst``.
     - ``runs/release_1_0.rst``
   * - 1.1
     - 4c87997
     - the same for release 1.1, whose routed DEF and netlist have the sums in ``runs/release_1_1_start.sha256``
     - ``runs/release_1_1.rst``
   * - 1.2
     - 9b8c7e7
     - release 1.1's layout in ``build/flow/``, signed off by ``signoff/mlsd.toml``, then the ECO of
       ``eco/quality.patch`` in ``build/eco/``, signed off by ``signoff/mlsd_eco.toml``. The hand-off set and the own
       checks come from the ECO layout, whose DEF and GDS have the SHA-256 sums 4c682ef3... and 9f8f8843...
     - ``runs/release_1_2.rst``
   * - 1.3
     - 7e01015
     - the flow's layout at 6.25 ns in ``build/flow/``, its sign-off by ``signoff/mlsd.toml``, the hand-off set and
       the own checks; its DEF and GDS have the SHA-256 sums a97b4527... and 7c159c0f...
     - ``runs/release_1_3.rst``
   * - 1.4
     - c4c8442
     - the flow's layout at 6.25 ns with the clock trees of release 1.4 in ``build/flow/``, its sign-off by
       ``signoff/mlsd.toml``, the hand-off set and the own checks; its DEF and GDS have the SHA-256 sums 1d40ce31...
       and 75aa890e...
     - ``runs/release_1_4.rst``

There is no release 1.5 yet. Its memory self-test is on main from the commits after b1d226f. The first
implementation's layout missed the utilisation window in three attempts. The revised self-test's layout, which
``make signoff`` on main now builds with the mended pilot RAM slot rule and block scale, is signed off (run L1 of
``runs/slot_and_scale.rst``, Layout and sign-off). Release 1.5 follows when its testbench (``tb/release_1_5/``) takes
the locked testbench's place. Until then the released block is release 1.4, built from commit c4c8442, or from
b1d226f, which builds the same layout with the renewed integration notes (``runs/release_1_4.rst``, run M).

The GDS of releases 1.0 and 1.1 carries the date of its build in its header, and a rebuilt GDS differs from the
released one there alone. Their DEF and netlists are the same. The README of commit 9b8c7e7 still describes release
1.1, and release 1.2's record is ``runs/release_1_2.rst`` of the later commits. Release 1.2's ``make signoff`` took
about an hour on eight threads, most of it in its two sign-off runs; release 1.3's took 17 minutes and release 1.4's
21 minutes.

Releases 1.0 to 1.2 are clocked at 7.246 ns (138 MHz) and releases 1.3 and later at 6.25 ns (160 MHz). Releases 1.1 to
1.4 keep release 1.0's outline, pins, pin order and supply straps (``make footprint-check``), so each is a physical
drop-in for the one before it with new timing views. The self-test layout of release 1.5 keeps them too (run L1).

Changes at each release
-----------------------

``doc/integration.rst`` describes the self-test layout of release 1.5 and what changed from release 1.4. What changed
at release 1.4 and at the releases before it is kept here for a top that still carries one of them, with the figures
of each release's own release run.

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 recovers clock power and cell area. Its RTL, synthesis netlist, constraints, port budgets, function and
cycle behaviour are release 1.3's (commit 7e01015), and only the clock trees and what follows from them changed:
legalisation, hold repair, routing and the timing views. It is a physical drop-in: ``make footprint-check`` holds its
abstract's outline, 113 signal pins and supply shapes to release 1.0's. It is not a timing drop-in, and every view is
issued anew. The figures are those of release 1.4's release run (``runs/release_1_4.rst``) and, for release 1.3, of
its own (``runs/release_1_3.rst``); both corners are the sign-off corners (slow 1.08 V, 125 C; fast 1.32 V, -40 C).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (7e01015)
     - release 1.4
   * - ``clk`` mean insertion delay, slow / fast
     - 1.633 / 0.709 ns
     - 1.720 / 0.727 ns
   * - ``ring_clk`` mean insertion delay, slow / fast
     - 0.897 / 0.389 ns
     - 0.831 / 0.359 ns
   * - ``clk`` reference register of the views' constraints, slow / fast, without derates
     - ``u_combiner.start[50]``, 1.574 / 0.641 ns
     - ``u_frame_ctl.u_blk_ram1.read_data[42]``, 1.669 / 0.671 ns
   * - ``ring_clk`` reference register, slow / fast, without derates
     - ``u_cfg_sync.status_signal0[2]``, 0.886 / 0.378 ns
     - ``u_cfg_sync.status_noise1[1]``, 0.822 / 0.347 ns
   * - ``clk`` skew, port skew (sign-off, slow)
     - 0.255 ns, 0.080 ns
     - 0.276 ns, 0.120 ns
   * - port registers' mean arrival against all registers' mean, slow / fast (``make clock-groups`` on sign-off's
       extraction)
     - -0.041 / -0.039 ns
     - -0.013 / -0.034 ns
   * - clock tree buffers below and above the first-level buffers
     - 1,354: 1,053 ``sg13g2_buf_16``, 286 ``sg13g2_buf_8``, 15 ``sg13g2_buf_4``
     - 1,418: 4 ``sg13g2_buf_16``, 1,028 ``sg13g2_buf_8``, 368 ``sg13g2_buf_4``, 18 ``sg13g2_buf_2``
   * - memories' clocks ahead of their read registers, slow / fast
     - 0.232 to 0.443 / 0.113 to 0.195 ns
     - 0.270 to 0.378 / 0.117 to 0.173 ns
   * - worst setup slack, slow corner, at 6.25 ns / at 7.246 ns
     - +0.084 / +1.080 ns
     - +0.125 / +1.121 ns (run F)
   * - worst hold slack, fast / slow corner
     - +0.067 / +0.277 ns
     - +0.051 / +0.140 ns
   * - power on the sustained workload, typical corner; in the clock network
     - 47.7 mW; 12.1 mW
     - 44.6 mW; 9.1 mW
   * - standard-cell area, utilisation with the memories
     - 1,178,293 um2, 51.91%
     - 1,154,630 um2, 51.13%
   * - hold cells
     - 1,010
     - 1,068
   * - static drop
     - 0.075%
     - 0.059%

The insertion delay of ``clk`` rose by 0.087 ns at the slow corner, and that of ``ring_clk`` fell by 0.066 ns. Every
port budget counts from the mean clock arrival at the registers, and the views' constraints name the reference
register above, so a top that balances its tree against the views' ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs takes the change with the views. A top balanced by hand to release 1.3's figures must
move its ``clk`` balance 0.087 ns later at the slow corner (0.018 ns at the fast corner) and its ``ring_clk`` balance
0.066 ns earlier (0.030 ns).

Port slacks through the hand-off views, the block's budgets included, are the worst of each group in the functional
mode, in ns (``make views-check``, which from release 1.4 also holds every port to at least 0):

.. list-table::
   :header-rows: 1

   * - ports
     - release 1.3, setup slow / hold fast
     - release 1.4, setup slow / hold fast
   * - ``fe_*`` inputs
     - +0.085 / +0.108
     - +0.152 / +0.055
   * - ``fe_*`` outputs
     - +0.304 / +0.146
     - +0.213 / +0.149
   * - ``m_axis_tready``
     - +0.201 / +0.344
     - +0.248 / +0.319
   * - ``m_axis_*`` outputs
     - +1.659 / +0.067
     - +1.974 / +0.086
   * - ``ring_in_*``
     - +11.809 / +0.159
     - +11.777 / +0.164
   * - ``ring_out_*``
     - +12.408 / +0.171
     - +12.468 / +0.174

The abstract (LEF) is release 1.3's but for the pins' antenna figures, which follow the new routing inside the block;
``make footprint-check`` compares outline, pins and supply shapes and allows those.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is a speed grade. Its core clock is 6.25 ns (160 MHz) and its function, ports, registers and cycle
behaviour are release 1.2's, so the block's ceiling rises from 13.8 to 16 Msymbol/s. The quality registers are now
part of the RTL, and the layout is a new implementation from synthesis, not an engineering change of release 1.2's.
It is a physical drop-in: ``make footprint-check`` holds its abstract's outline, 113 signal pins and supply shapes to
release 1.0's, and the abstract equals release 1.2's but for the pins' antenna figures, which follow the new
routing inside the block (every input keeps its diode beside its first gate, ``doc/integration.rst``, Antenna
protection). It is not a timing drop-in, and every view is issued anew.

The port budgets are unchanged in nanoseconds, so a top that keeps 138 MHz can take release 1.3 as it stands. The same
layout timed at 7.246 ns keeps +1.080 ns of setup, against release 1.2's +0.015 ns. At 6.25 ns the west edge leaves
the block 1.54 ns in each direction.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (9b8c7e7)
     - release 1.3
   * - ``clk`` period
     - 7.246 ns (138 MHz)
     - 6.25 ns (160 MHz)
   * - worst setup slack, slow corner, at 6.25 ns / at 7.246 ns
     - not timed / +0.015 ns
     - +0.084 / +1.080 ns
   * - worst hold slack, fast / slow corner
     - +0.053 / +0.258 ns
     - +0.067 / +0.277 ns
   * - ``clk`` mean insertion delay, slow / fast
     - 1.820 / 0.765 ns
     - 1.633 / 0.709 ns
   * - ``ring_clk`` mean insertion delay, slow / fast
     - 0.788 / 0.329 ns
     - 0.897 / 0.389 ns
   * - ``clk`` reference register
     - ``u_acs_array.g_group[0].g_lane[3].u_lane.branch_metric[1][8]``, 1.765 / 0.707 ns
     - ``u_combiner.start[50]``, 1.574 / 0.641 ns
   * - ``ring_clk`` reference register
     - ``u_ring_node.bank_control[5]``, 0.784 / 0.322 ns
     - ``u_cfg_sync.status_signal0[2]``, 0.886 / 0.378 ns
   * - ``clk`` skew, port skew
     - 0.296 ns, 0.075 ns
     - 0.255 ns, 0.080 ns
   * - designed clock offsets
     - none
     - the five memories' clocks, 0.28 to 0.45 ns ahead of their read registers at the slow corner
       (``doc/integration.rst``, Clocks)
   * - power on the sustained workload, typical corner
     - 41.9 mW
     - 47.7 mW
   * - power in the workload's steady-state window (frames 2 to 8)
     - 54.6 mW
     - 63.4 mW
   * - clock gates, scan flops, chains
     - 133, 7,710, chains of 1,080 and 150 flops
     - 136, 7,732, chains of 1,082 to 1,084 and 150 flops
   * - static drop
     - 0.045%
     - 0.075%

The west port's inputs, for example, may now arrive up to 4.71 + 1.653 = 6.363 ns after the clock edge at the block's
``clk`` pin at the slow corner, where release 1.2 allowed 6.563 ns, because the tree's insertion delay fell. Port
slacks through the hand-off views, the block's budgets included, are the worst of each group in the functional mode,
in ns:

.. list-table::
   :header-rows: 1

   * - ports
     - release 1.2, setup slow / hold fast
     - release 1.3, setup slow / hold fast
   * - ``fe_*`` inputs
     - +0.921 / +0.192
     - +0.085 / +0.108
   * - ``fe_*`` outputs
     - +1.222 / +0.091
     - +0.304 / +0.146
   * - ``m_axis_tready``
     - +0.667 / +0.327
     - +0.201 / +0.344
   * - ``m_axis_*`` outputs
     - +2.972 / +0.071
     - +1.659 / +0.067
   * - ``ring_in_*``
     - +11.431 / +0.225
     - +11.809 / +0.159
   * - ``ring_out_*``
     - +12.669 / +0.125
     - +12.408 / +0.171

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds the antenna quality registers QFRAME, SIGNAL0, SIGNAL1, NOISE0 and NOISE1 at 0x18 to 0x1C
(*gorizia-mlsd interface*, Registers) and changes nothing else at the ports. Its layout is an engineering change of
release 1.1's (commit 4c87997): 46 cells were removed and 3,672 added, among them 163 flops and 4 clock gates, and no
cell of release 1.1 moved (sign-off's ``[frozen]`` check against release 1.1's routed DEF, ``runs/release_1_2.rst``).
It is a physical drop-in: ``make footprint-check`` holds its abstract's outline, pins and supply shapes to release
1.0's, which release 1.1 has too, and its obstructions are the same. It is not a timing drop-in. The new clock gates
and flops load the clock tree, so the Liberty views, the constraints, the netlists and the SPEF are issued anew, and
the top must time the block again with them. The figures that moved:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (4c87997)
     - release 1.2 (9b8c7e7)
   * - registers at 0x18 to 0x1C
     - unused, read 0
     - QFRAME, SIGNAL0, SIGNAL1, NOISE0, NOISE1 (*gorizia-mlsd interface*, Registers)
   * - ``clk`` mean insertion delay, slow / fast
     - 1.785 / 0.751 ns
     - 1.820 / 0.765 ns
   * - ``ring_clk`` mean insertion delay, slow / fast
     - 0.787 / 0.331 ns
     - 0.788 / 0.329 ns
   * - ``clk`` reference register
     - ``u_combiner.angle_best[13]``, 1.737 / 0.694 ns
     - ``u_acs_array.g_group[0].g_lane[3].u_lane.branch_metric[1][8]``, 1.765 / 0.707 ns
   * - ``ring_clk`` reference register
     - ``u_ring_node.scratch[1]``, 0.779 / 0.321 ns
     - ``u_ring_node.bank_control[5]``, 0.784 / 0.322 ns
   * - ``clk`` skew, port skew
     - 0.206 ns, 0.070 ns
     - 0.296 ns, 0.075 ns
   * - power on the sustained workload, typical corner
     - 41.5 mW
     - 41.9 mW
   * - power in the workload's steady-state window
     - 54.1 mW
     - 54.6 mW
   * - clock gates, scan flops, chains
     - 129, 7,547, chains of 1,062 to 1,064 and 110 flops
     - 133, 7,710, chains of 1,080 and 150 flops
   * - static drop
     - 0.043%
     - 0.045%

The reference registers' arrivals are given without derates, slow / fast; with the derates they are 1.676 to 1.853 ns
and 0.672 to 0.743 ns for ``clk``, and 0.745 to 0.823 ns and 0.306 to 0.339 ns for ``ring_clk``
(``doc/integration.rst``, Port timing). The west port's front-end inputs, for example, may now arrive up to 4.71 +
1.853 = 6.563 ns after the clock edge at the block's ``clk`` pin, against 6.534 ns in release 1.1. The abstract equals
release 1.1's but for the antenna ratios of eleven input pins (ten ``fe_sample`` bits and ``scan_in[4]``), whose wires
inside the block the ECO's router rerouted: they moved by under 1%, for example ``ANTENNAMAXSIDEAREACAR`` on Metal3 of
``fe_sample[23]`` from 199.0 to 200.3, both with the pin's diode beside its gate (``doc/integration.rst``, Antenna
protection).

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 has the function, ports, outline, pins and supply straps of release 1.0 (commit 02d6d4e), and draws less
power through register clock gating (*gorizia-mlsd specification*, Power). It is a physical drop-in: its abstract's
outline, pins and supply shapes equal release 1.0's, which ``make footprint-check`` holds on every sign-off run, and
its obstructions are the same. Only the pins' antenna figures differ, because they follow the block's own wires to its
pins (``doc/integration.rst``, Antenna protection). It is not a timing drop-in. The clock tree was rebuilt below 129
clock gates in place of 80, so the Liberty views, the constraints, the netlists and the SPEF are issued anew, and the
top must time the block again with them. The figures that moved:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (02d6d4e)
     - release 1.1 (4c87997)
   * - ``clk`` mean insertion delay, slow / fast
     - 1.732 / 0.739 ns
     - 1.785 / 0.751 ns
   * - ``ring_clk`` mean insertion delay, slow / fast
     - 0.495 / 0.207 ns
     - 0.787 / 0.331 ns
   * - ``clk`` reference register's arrival, slow / fast
     - 1.689 / 0.684 ns
     - 1.737 / 0.694 ns
   * - ``ring_clk`` reference register's arrival, slow / fast
     - 0.498 / 0.202 ns
     - 0.779 / 0.321 ns
   * - ``clk`` skew, port skew
     - 0.270 ns, 0.074 ns
     - 0.206 ns, 0.070 ns
   * - power on the sustained workload, typical corner
     - 59.1 mW
     - 41.5 mW
   * - power in the workload's steady-state window
     - 71.7 mW
     - 54.1 mW
   * - clock gates, scan flops
     - 80, 7,544
     - 129, 7,547
   * - Liberty views
     - without derates
     - with the block's derates, which the top must not apply again (``doc/integration.rst``, Hand-off set)

The reference registers themselves changed (``doc/integration.rst``, Port timing). A top that balanced its tree
against release 1.0's insertion delay or converted its budgets with release 1.0's reference arrivals must do both
again with the figures of release 1.1. The west port's front-end inputs, for example, may now arrive up to 4.71 +
1.824 = 6.534 ns after the clock edge at the block's ``clk`` pin, against 4.71 + 1.774 = 6.484 ns in release 1.0.

Reference registers of earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each release's hand-off constraints count the port delays from a reference register of their own
(``doc/integration.rst``, Port timing), given here without derates and, in parentheses, with the derates of 5%. In
release 1.4 the reference registers were ``u_frame_ctl.u_blk_ram1.read_data[42]`` at 1.669 ns (1.585 to 1.752 ns) slow
and 0.671 ns (0.637 to 0.704 ns) fast, and ``u_cfg_sync.status_noise1[1]`` at 0.822 ns (0.781 to 0.864 ns) and 0.347
ns (0.330 to 0.365 ns), so that ``fe_sample`` could arrive up to 4.71 + 1.752 = 6.462 ns after the clock edge at the
block's ``clk`` pin at the slow corner. In release 1.3 they were ``u_combiner.start[50]`` at 1.574 ns (1.496 to 1.653
ns) slow and 0.641 ns (0.609 to 0.673 ns) fast, and ``u_cfg_sync.status_signal0[2]`` at 0.886 ns (0.842 to 0.930 ns)
and 0.378 ns (0.359 to 0.397 ns). In release 1.2 they were
``u_acs_array.g_group[0].g_lane[3].u_lane.branch_metric[1][8]`` at 1.765 ns (1.676 to 1.853 ns) slow and 0.707 ns
(0.672 to 0.743 ns) fast, and ``u_ring_node.bank_control[5]`` at 0.784 ns (0.745 to 0.823 ns) and 0.322 ns (0.306 to
0.339 ns). In release 1.1 they were ``u_combiner.angle_best[13]`` at 1.737 ns (1.650 to 1.824 ns) slow and 0.694 ns
(0.660 to 0.729 ns) fast, and ``u_ring_node.scratch[1]`` at 0.779 ns (0.740 to 0.818 ns) and 0.321 ns (0.305 to 0.337
ns). In release 1.0 they were ``u_acs_array.u_pm_regfile.g_entry[33].value[7]`` at 1.689 ns (1.605 to 1.774 ns) slow
and 0.684 ns (0.650 to 0.718 ns) fast, and ``u_cfg_sync.status_alone[7]`` at 0.498 ns (0.473 to 0.523 ns) and 0.202 ns
(0.192 to 0.212 ns). From release 1.1 the ring's status copies stand behind a gate on ``ring_clk``, and the tree of
``ring_clk`` grew deeper to balance its two gated banks.


Views of release 1.0
~~~~~~~~~~~~~~~~~~~~

The views of release 1.0 (commit 02d6d4e) carry no derates. Through them, input slacks read up to 0.160 ns better
than the block's own whether or not the top derates the model, and output slacks up to 0.103 ns better where it does
not (``runs/liberty_derates.rst``). From release 1.1 the views carry the block's derates (``doc/integration.rst``,
Hand-off set).
