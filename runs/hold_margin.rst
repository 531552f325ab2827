Hold margin at the fast corner
==============================

The fourth pass (5683e4e) passed sign-off with +0.026 ns of hold slack at the fast corner, and its record put that
figure on the core reset synchroniser's path into the register file. That was a misreading of the hold report, whose
first path is the worst of the asynchronous group: ``u_rst_sync_core.stage2`` reaches every register-file entry
with +0.460 ns of removal slack, and the reset tree is nowhere near the limit. The paths that set the figure were
the inputs' paths to their first flops:

=========================================================================  ========
path, fourth pass, sign-off, fast corner                                   slack
=========================================================================  ========
``scan_in[2]`` to ``u_frame_ctl.u_blk_ram0.read_data[46]`` (scan data)     +0.0257
``fe_sample[43]`` to ``u_fe_port.word_data[43]``                           +0.0322
``fe_sample[32]`` to ``u_fe_port.word_data[32]``                           +0.0364
``fe_sample[39]`` to ``u_fe_port.word_data[39]``                           +0.0432
``fe_sof`` to ``u_fe_port.word_sof``                                       +0.0484
=========================================================================  ========

Cause
-----

An input's delay counts from the clock arrival at one reference register, the one nearest the mean arrival at both
corners (``at_mean_arrival``). The first flop behind an input hangs on its own branch of the tree, and a flop that
is clocked later than the reference loses that much hold. Repair sees the tree on placement wires; routing then
moves the branches against each other. The worst input path of the closing flow shows the effect:

====================================================  ============  ============  ============
``scan_in[3]`` to ``u_bmu_corr.back_im[57]``, fast    after repair  routed, flow  sign-off
====================================================  ============  ============  ============
reference register's clock, ns                                      0.662         0.704
capture flop's clock (behind the correlator's gate)                 0.764         0.831
slack, ns                                             +0.134        +0.056        +0.022
====================================================  ============  ============  ============

That run repaired hold to 0.08 ns everywhere and to 0.13 ns at the 108 flops behind the inputs. In sign-off the
worst path between registers kept +0.063 ns, while this input path fell by 0.112 ns to +0.022 ns and set the block's
figure alone.

Fix
---

Hold repair now keeps 0.08 ns everywhere, and 0.15 ns more (0.23 ns) at the first flops behind the data inputs
(``fe_sample``, ``fe_valid``, ``fe_sof``, ``m_axis_tready``, ``ring_in_*``, ``scan_in``), in
``flow/backend_settings.tcl``. The memory inputs keep their extra 0.2 ns. The margins are enough because the largest
loss measured from repair to sign-off is 0.112 ns, on an input path, while the worst path between registers ended at
+0.063 ns from the 0.08 ns that repair aims at; both margins leave their paths above zero after such a loss, on top
of the 50 ps hold uncertainty that the constraints already carry.

==========================================  ==================  ==================  ==================
figure                                      fourth pass         0.08 ns, +0.05 ns   0.08 ns, +0.15 ns
                                            5683e4e             at inputs           at inputs
==========================================  ==================  ==================  ==================
hold buffers from post-tree repair          888                 979                 1,055
worst hold, sign-off, fast corner (ns)      +0.026              +0.022              +0.060
worst hold path                             ``scan_in[2]``      ``scan_in[3]``      between registers
worst setup, sign-off, slow corner (ns)     +0.335              +0.336              +0.361
==========================================  ==================  ==================  ==================

With the larger margin the five worst hold paths at the fast corner lie between registers, from +0.060 to +0.066 ns,
each on a different net (``u_acs_array.step_fields[3]`` to ``u_bmu_corr.front_fields[1]``, two register-file
entries, ``u_axis_out.symbol_position[0]`` to ``u_acs_array.rotated_value[13]``, and
``u_traceback.fill_count[0]`` to ``u_acs_array.rotated_inexact[13]``). The figures of the middle column come from the whole sign-off
run of commit aba6d81, those of the last from the closing run of efbefd5 (``closing_run.rst``).
