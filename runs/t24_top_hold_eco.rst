T24: the top's final stage again, with the hold ECO of e8e2fbe
===============================================================

T24 is T23's routed top (``5_route.odb`` of commit 5106bb1, with the repaired
APB reset crossing of commit d438e75) taken through the flow's final stage
again at commit e8e2fbe: fill, the timing ECO, the final report and the GDS.
``make signoff`` ran at e8e2fbe in T23's build folder from 23:42 (UTC). The
stages up to the slew ECO, the partition's stages and its views were found
current by their content hashes, since e8e2fbe changes only the top's final
stage (``flow/hpxl_top/eco_swap.tcl``, ``eco_slew_guard.tcl``,
``eco_hold_flops.tcl``, and the final report's section of ``config.mk``). The
final stage took 8 minutes on 12 threads. The partition's database is P21's;
its sign-off was run again beside the top's final stage.

Cause and change
----------------

T23 missed hold at FF by 0.989 ps on one path, ``u_align/id[0][23]`` QN,
one inverter (``u_align/_5535_``, INVx1 at LVT), ``u_spine/bc_data_stage[247]``
D, with the capturing flop's leaf 53 ps later than the launching flop's (record
P21 and T23). An ECO session on T23's ``6_1_fill.odb`` with the swaps T23 had
chosen showed why the ECO left it:

- Swapping the inverter to RVT gives the path +0.7 ps at FF and takes the
  inverter's output slew from 29.1 to 33.2 ps, against the cells' 320 ps. The
  ECO's slew test (``flow/common/eco_swap.tcl``) compares with 90% of
  ``sta::max_slew_check_limit``, which is the limit at the pin of least slew
  slack in the whole design: 18.6 ps at T23's top, a partition input whose
  limit the partition's fast view sets. With a ceiling of 16.7 ps the swap was
  undone, as were three other hold swaps.
- The launching flop was not slowed, because the ECO's flop step takes only
  paths with no gate to slow down, and the inverter counted as one.

Commit e8e2fbe adds, for the top alone:

- ``flow/hpxl_top/eco_slew_guard.tcl``, the ECO's first step: a swap that
  the common rule refuses stays when its nets reach no partition pin and the
  worst slew at their cell pins is under 90% of the cells' 320 ps. Nets that
  reach a partition pin keep the common rule.
- ``flow/hpxl_top/eco_swap.tcl``, the top's ECO script: the common swaps with
  the top's steps, then the launching flop of every hold path still under the
  8 ps margin takes the next slower threshold voltage where its output keeps
  the 5 ps setup margin (``eco_hold_flops.tcl``, now a procedure run both
  before the gate swaps, as before, and after them).

The partition's flow and ECO are unchanged.

The ECO's log (``6_eco_swap.log``) of T24:

.. code-block:: text

   hpxl eco: before fast setup 150.2 ps, hold -1.0 ps
   hpxl eco: slew guard, cells' ceiling 288.0 ps, common ceiling 16.7 ps
   hpxl eco: 26 flops launch hold paths (gateless), 26 swapped
   hpxl eco: hold pass 4, 1 endpoints under the hold margin, 0 swaps
   hpxl eco: 79 swaps, 0 undone for the other check, 0 for slew
   hpxl eco: after fast setup 142.0 ps, hold 0.7 ps
   hpxl eco: 1 flops launch hold paths (left), 1 swapped
   hpxl eco: after the flops slow setup 20.8 ps, hold 24.1 ps
   hpxl eco: after the flops fast setup 142.0 ps, hold 8.0 ps

Sign-off
--------

The partition, P21's database at e8e2fbe:

.. code-block:: text

   figures: ... cell_area_um2=7399.8 ... power_mw=51.915 period_ns=0.889 setup_slack_ns=0.000539 hold_slack_ns=0.006473
   SIGNOFF PASS hpxl_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top, T24:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 88 s
   PASS  crossings    9 of 9 items passed, 92 s
   PASS  drc          3 of 3 items passed, 2289 s
   figures: ... synth_cells=16681 ... cell_area_um2=3242.2 wire_length_um=3.2546e+05 power_mw=216.44 period_ns=0.889 setup_slack_ns=0.020791 hold_slack_ns=0.007955 timed_endpoints=17760 exceptions=18 excepted_endpoints=684 max_delays_ns=5.889
   SIGNOFF PASS hpxl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS (+20.791 ps), power (216.44 mW) and cell area (3,242.2 um2) are
T23's: the six swaps more than T23's (four gates and two flops, each to a
slower voltage) don't move them at the digits shown. Hold at FF went from -0.989 to +7.955 ps.

Project checks
--------------

The checks that ``make signoff`` runs after sign-off, on T24 and P21:

.. code-block:: text

   func slow setup: worst 2.5 ps, total 0.0 ps, failing endpoints 0
   func slow hold: worst 24.1 ps, total 0.0 ps, failing endpoints 0
   func fast setup: worst 141.9 ps, total 0.0 ps, failing endpoints 0
   func fast hold: worst 6.5 ps, total 0.0 ps, failing endpoints 0
   shift slow setup: worst 532.6 ps, total 0.0 ps, failing endpoints 0
   shift slow hold: worst 24.1 ps, total 0.0 ps, failing endpoints 0
   shift fast setup: worst 689.9 ps, total 0.0 ps, failing endpoints 0
   shift fast hold: worst 6.5 ps, total 0.0 ps, failing endpoints 0
   electrical violations: 0
   flat, top and partition registers: late insertion 447.9 to 511.8 ps, skew 63.9 ps      (SS)
   flat, top and partition registers: late insertion 290.5 to 338.3 ps, skew 47.8 ps      (FF)
   tap spread, late: 4.5 ps (SS), 4.8 ps (FF)
   SLVT cells 895 of 24074, 3.72% (4.42% of cell area); limit 32%                           (top)
   hold buffers 1842, 134.3 um2, 4.14% of cell area; limit under 8%                         (top)
   budgets slow: PASS
   budgets fast: PASS
   XCHECK PASS: 21 control outputs known from idle inputs in reset to 2315.335 ns

The worst paths (``make worst-paths``, functional mode):

.. code-block:: text

   hpxl_top slow setup 1: +20.8 ps  u_ring/close_id[0] QN -> u_steer/qd_data[143] D
   hpxl_top fast hold 1:   +8.0 ps  u_align/id[0][23] QN -> u_spine/bc_data_stage[247] D
                                    (launching flop now SDFHx1 at RVT, 37.9 ps clock-to-QN)
   flat slow setup 1:      +2.5 ps  u_part3/u_expand/lane_y[4] QN -> u_part3/g_lane[0].u_lane/g_plane[0].save_carry[28] D
   flat fast hold 1:       +6.5 ps  u_part3/u_expand/header_data[42] QN -> header register file's wdata_in[42]

The top's worst setup path is T23's: the slot ring's close ID into the
steering stage, whose launching flop is clocked 75 ps after the capturing
one. Its worst hold path is the one that T23 missed; the capturing flop's
leaf is still 53 ps later than the launching flop's, and the slower flop and
inverter make up for it. Flat setup at SS is the partition's lane coordinate
fan-out (78.5 ps of net delay to one placement buffer), and flat hold at FF
the partition's own write-data path into a register file, both inside the
partition, whose database is P21's.
Flat hold at FF (+6.5 ps) is the partition's own worst path (P21 +6.473 ps);
the worst boundary hold path at FF runs out of ``u_part1`` into the spine's
release stage at +11.7 ps.

.. code-block:: text

   SCAN PASS: 8 chains of 777 to 778 flops, 1034 shift cycles, ...            (partition)
   SCAN PASS: 40 chains of 411 to 778 flops, 1034 shift cycles, ...           (top)
   make views: PASS, every view written and read back into build/views
   make signoff: every step passed

The command ended at 02:04, 1 hour 22 minutes after it began. The layout
pictures under ``runs/pictures`` were made from P21's and T24's databases by
``make pictures`` at e8e2fbe.

Release run
-----------

``signoff run signoff/hpxl_top.toml --release`` on T24's database at e8e2fbe,
with its own ``--out`` folder, compared the figures with the record that the
``make signoff`` above had written into the build's checkout:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hpxl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's release run was not repeated at e8e2fbe; P21's, at 5106bb1
on the same database, passed (record P21 and T23).

Not done
--------

Release 1.1 is not made: the release asks for one ``make signoff`` from an
empty build folder at the release commit, and this build folder held the
partition's stages of commit 4e0fa11 and the top's of 5106bb1.
``runs/signoff.csv``, which both ``--record`` runs rewrote in the build's
checkout, was not committed, so it still holds release 1.0's figures.
