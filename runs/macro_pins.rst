Hold on the memory inputs
=========================

Every memory input (address, data, enables) is launched from a flop beside its memory, and hold repair adds delay in
front of the pins, with 0.1 ns more margin there than elsewhere. ``make macro-pins`` times every input pin of the five
memories on the routed layout, one corner a session, with the functional constraints (5% derates, 50 ps hold
uncertainty, propagated clocks) and the wires that the views extract with the platform's nominal rules.

On the routed layout of commit 4c14fd1 (the second routed layout of the first full pass):

=================================  ======  ====  ===========  ==========
memory                             corner  pins  setup (ns)   hold (ns)
=================================  ======  ====  ===========  ==========
``u_frame_ctl.u_blk_ram0``         slow      59        5.168       0.370
``u_frame_ctl.u_blk_ram1``         slow      59        5.233       0.264
``u_frame_ctl.u_pilot_ram``        slow      73        5.231       0.330
``u_traceback.u_dec_ram0``         slow      75        5.280       0.285
``u_traceback.u_dec_ram1``         slow      75        5.256       0.128
``u_frame_ctl.u_blk_ram0``         fast      59        6.254       0.150
``u_frame_ctl.u_blk_ram1``         fast      59        6.282       0.094
``u_frame_ctl.u_pilot_ram``        fast      73        6.257       0.110
``u_traceback.u_dec_ram0``         fast      75        6.277       0.100
``u_traceback.u_dec_ram1``         fast      75        6.236       0.055
=================================  ======  ====  ===========  ==========

Every input meets hold at both corners, the worst by 55 ps at the fast corner on a decision memory. Sign-off times the
same paths with its own extraction at maximum and minimum RC; its hold figure for the whole block is in the sign-off
records. These figures rest on nominal RC and are estimates of sign-off's.
