P19 and T20: register file ports gated, the top routed once
============================================================

P19 is the partition of commit 05dfc31, whose register file wrappers gate
each port's clock from the port's enable (specification, sections Clocks and
test, and Power). T20 is the top over P19's views at commit 861121c, whose top
flow sizes drivers on the global routes before detailed routing, keeps cells
from under the M5 supply stubs at the spine's west edge, and groups the
registers of each clock gate's tree again under their leaf buffers. Both are
flow runs from ``make hpxl_part-views`` and ``make hpxl_top-bumps`` at the
pinned thread counts (8 and 12), each followed by ``signoff run`` at the same
commit, and neither is a release run: the RTL, flow and records of this
change are judged on them before one ``make signoff`` makes release 1.1.

Beside them, the 1.0 partition was rebuilt at commit 42bffc7 from an empty
folder. Its sign-off gave P18's figures to the last digit (setup +0.646 ps,
hold +5.688 ps, 80.266 mW, SIGNOFF PASS with 29 passed), and its database
gave the power by unit of release 1.0 in the specification.

The partition's flow took 1 hour 57 minutes and the top's 1 hour 28 minutes,
each beside other runs on the same cores. The top's first detailed route took
44 minutes and ended with no violation; the slew step after it found no pin
over 85% of its limit, so the routed database stood and the top was routed
once. The step on the global routes had resized 1,504 drivers and left 3 pins
over their limits on the global-route estimate.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL hpxl_part (not signed off): 28 passed; failed: record
           fail power_mw: 51.915, recorded as 80.266 (within 1.61)
   SIGNOFF FAIL hpxl_top (not signed off): 27 passed; failed: mutants, levels, record
           error run: the bench did not start: prlimit: failed to execute
             .../mutants/bench0/test=tilesize.sh: Text file busy
           fail hpxl_part: build/signoff/hpxl_part/report.json says FAIL
           fail cell_area_um2: 3216.4, recorded as 3142.7 (within 62.9)
           fail power_mw: 216.5, recorded as 330.09 (within 6.6)
           fail wire_length_um: 3.2963e+05, recorded as 3.2298e+05 (within 6.46e+03)

Every other check passed at both levels. The record check compares the
figures with ``runs/signoff.csv``, which holds release 1.0's; they move by
design here, and the release run's ``--record`` writes them. The top's levels
check fails on the partition's report for that reason alone. The top's
mutant run stopped when a bench script could not be started while it was
still being written ("Text file busy"), which is no verdict on the design;
``signoff run signoff/hpxl_top.toml --only mutants`` run apart at the same
commit passed (96.7% of all mutants and 95.0% in control logic caught, the two
survivors of T19).

=================================  ==============  ==============  ==================
figure (sign-off)                  P19             T20             limit
=================================  ==============  ==============  ==================
setup slack, SS                    +0.539 ps       +27.664 ps      met
hold slack, FF                     +6.473 ps       +2.215 ps       met
static IR drop, worst rail         0.24%           1.13%           1% and 2%
port-register skew, SS             17.6 ps         17.9 ps         44.45 ps
worst clock slew, TT               25.1 ps         35.7 ps         60 ps
power, TT                          51.92 mW        216.50 mW       72.2, 297.1 mW
standard-cell area                 7,399.8 um2     3,216.4 um2     none
placed cells                       55,922          23,912          none
mutants caught (all, control)      90.0%, 100%     96.7%, 95.0%    85%, 70%
coverage (lines, branches)         100%, 100%      100%, 99.0%     90%, 90%
=================================  ==============  ==============  ==================

Against P18 and T19: the partition's power falls by 28.35 mW (35%), as the
access rates of the ports gave (28.4 mW estimated), and the top's by 113.59 mW
(34%). The worst clock slew at the top, 55.0 ps in T19 on the leaf of the APB
transfer register's gate, is now 35.7 ps on a leaf of the align unit; the
regrouped gate trees account for the change. The worst partition paths are of
the same kind as in P18: from the expander's coordinate registers to a lane's
multiplier (``u_expand/lane_y[4]`` to ``g_lane[0].u_lane/g_plane[0].save_carry[28]``).
The top's worst setup path runs from ``u_ring/align_prim[187]`` to
``u_align/g_plane[1].shift[0][23]``, and its worst hold path at FF is a scan
link from ``scan_in[37]`` into the spine.

The partition's mutant draw changed with the new module: 27 of 30 caught.
Two survivors are the unreachable cases listed in the verification notes, and
the third inverts a port gate's clock, which a simulation without delays
cannot tell from the rising edge (verification notes, section Mutants).

Power by unit is in the specification, section Power, from
``make power-units-hpxl_part`` and ``make power-units-hpxl_top`` on these
sign-off runs.

Project checks
--------------

``make -k -j 4 target-checks`` on these databases passed: flat timing in both
modes at SS and FF, now with setup judged at FF too, the clock and tap
reports, the cell shares, and the new worst-path reports.

.. code-block:: text

   func slow setup: worst 2.7 ps, total 0.0 ps, failing endpoints 0
   func slow hold: worst 15.8 ps, total 0.0 ps, failing endpoints 0
   func fast setup: worst 211.0 ps, total 0.0 ps, failing endpoints 0
   func fast hold: worst 0.4 ps, total 0.0 ps, failing endpoints 0
   shift fast setup: worst 670.1 ps, total 0.0 ps, failing endpoints 0
   shift fast hold: worst 2.2 ps, total 0.0 ps, failing endpoints 0
   electrical: the fanout limit of 32, which the top's flow sets on the whole design, is reported on 1328 partition drivers; they are left out because the partition is signed off with its own limits, and 0 fanout violations remain

Worst paths (``make worst-paths``, functional mode; setup at SS, hold at FF;
slack in ps):

=========  =====  ===============================================  ================================================
level      slack  endpoint                                         cause
=========  =====  ===============================================  ================================================
partition  +0.5   ``g_lane[0].u_lane/g_plane[0].save_carry[28]``   the expander's coordinate ``lane_y[4]`` fans out
           +2.6   ``g_lane[0].u_lane/g_plane[0].save_carry[18]``   to a lane's multiplier through a fanout buffer
           +2.9   ``g_lane[0].u_lane/g_plane[0].save_sum[27]``     (78.5 ps of net delay); all three start there
top        +27.7  ``u_align/g_plane[1].shift[0][23]``              the ring's aligned primitive into the align
                                                                   shifter, 94.5 ps in the launch flop
           +28.5  ``u_steer/skid_data[47]``                        ``rast_quad_valid`` at its 355 ps input budget
           +30.1  ``u_align/bc_plane[0][100]``                     the align unit's own stage
flat       +2.7   ``u_part3``, ``u_part1``, ``u_part2``:           the partition's worst path in three copies,
                  ``g_lane[0].u_lane/g_plane[0].save_carry[28]``   2.2 ps better than alone
partition  +6.5   ``u_launch/u_hdr/u_mem/wdata_in[42]``, ``[41]``  header data into the header table's write pins,
hold, FF                                                           the register file's hold need at its gated clock
           +7.1   ``u_inq/head_data[43]`` (SI)                     a scan link between neighbouring flops
top        +2.2   ``u_spine/qd_data_stage[204]`` (SI)              ``scan_in[37]`` at its minimum input budget
hold, FF                                                           into the spine's first scan flop
           +3.3   ``u_spine/qd_data_stage[213]``, ``[212]``        the steer's output register into the spine's
           +4.3                                                    first retiming stage, a short path at FF
flat       +0.4   ``u_spine/qd_data_stage[204]`` (SI), then the    as at the top alone, with flat parasitics and
hold, FF          two spine stages above                           the partitions' own trees
=========  =====  ===============================================  ================================================
