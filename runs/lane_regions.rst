Lanes beside the register file
==============================

The register file must stand as one contiguous region against the ACS lanes, with the lanes of half the groups on
each side. Synthesis flattened the lanes, so only their 51 registers each kept the lane's name, and placement put all
eight lanes east of the register file's region. On placed run 13 the targets check failed::

    targets: regfile_adjoins_lanes  FAIL  8 lanes, 8 east, 7 farther than 15.12 um

Synthesis now keeps ``acs_lane`` as a module where it stands, as it does the register file. Every input bit of a lane
is read, so the netlist holds the same 7,544 registers, in 66,182 cells (240 more), and each lane keeps about 480
named cells. The floorplan gives the lanes of ACS group 0 a region against the register file's west side and those of
group 1 a region against its east side, each as tall as the register file and sized at a density of 0.6. Both are
inclusive, so that the rotations and the step control, which feed both groups, can stand between the lanes. The
best-state registers that compare each group's four new metrics (``group_metric``, ``group_symbol``) join their
group's region. The floorplan check now also holds every lane cell to the region of its side.

Two trials decided the rest. Without the best-state registers in the lane regions, the group valid and
``step_tail`` reached the far group's comparison late (+0.031 ns on that path, against +0.33 ns with them). With the
lane regions exclusive too, one draw of global placement (seed 3) ended at -0.850 ns: setup repair puts buffers
inside the fenced regions, where they belong to no group, and detailed placement then moved 604 cells by more than
50 um to the outside, the register file's write-enable buffers among them. Before legalisation, every cell of no
group that stands in a region now joins that region's group.

=====================================  ======================  ======================
placed run (RTL 6f3ad57)               13, lanes flattened     14, lane regions
=====================================  ======================  ======================
lanes west / east of the region        0 / 8                   4 / 4
lanes farther than 15.12 um            7                       0
worst setup slack (ns)                 +0.221                  +0.334
total negative slack (ns)              0                       0
add-compare-select path (ns)           +0.531                  +0.530
synthesised cells                      65,942                  66,182
placed cells, area (um2)               70,879, 1,059,651       71,519, 1,066,163
global placement overflow              0.099                   0.096
equivalence of the placed netlist      48 s                    520 s
=====================================  ======================  ======================

The add-compare-select path is the register file's read register to a lane's new metric, such as
``u_acs_array.u_pm_regfile.read_data[38]`` to ``g_group[0].g_lane[0].u_lane.metric[6]``. Each group's read registers
now sit at the edge of the register file that faces its lanes. Over three draws of global placement (seeds 1 to 3)
the worst slack was +0.334 to +0.626 ns and the add-compare-select path +0.530 to +0.681 ns. Exclusive lane regions
gave +0.322 and +0.408 ns on seeds 1 and 3. The worst path of run 14 is a block-buffer read
(``u_frame_ctl.u_blk_ram1.u_macro/A_DOUT[34]``).

A third trial kept the lanes flattened and put only their registers into the two regions. It passed the targets
check and timed alike (+0.287 to +0.514 ns over three draws, add-compare-select +0.475 to +0.597 ns), but the logic
between each lane's read-port registers and its new metric, about 470 cells, then lay 104 to 132 um from the register
file on average, and only a quarter of it within 100 um. With the lanes kept, all of it lies within 100 um, at 41 to
47 um on average. The kept lanes were chosen.

The flow checks, the floorplan check (chains of 1,061 to 1,064 flops and 110 on the ring clock) and the equivalence
of the placed netlist with the RTL pass on run 14. The equivalence check is slower with the lanes kept: 231 to 520 s
on three placed netlists, against 23 to 48 s with the lanes flattened and 25 to 30 s on either synthesised netlist.
Its search spends the time on the traceback's reversal registers, which have no reset. Detailed placement still
moves some cells by up to 900 um, those that setup repair had moved out of their own region.
