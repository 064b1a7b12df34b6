Runs
====

Each row is one run of a level's flow at 889 ps. Up to detailed placement, slack
is setup at the SS corner with ideal clocks, 27 ps of uncertainty and the flow's
placement parasitics, and area is the design area that the flow reports (cells,
taps and macros). For a routed run, slack and hold are sign-off's (setup at SS,
hold at FF, extracted parasitics, 5% OCV), DRC counts the router's markers, and
area is sign-off's standard-cell area.

====  =========  ==================  =========  ==========  ====  ========  ===  ==========  ===========================
run   level      stage reached       WNS (ps)   TNS (ns)    hold  overflow  DRC  area (um2)  record
====  =========  ==================  =========  ==========  ====  ========  ===  ==========  ===========================
P0    hpxl_part  detailed placement  -260.3     -91.5                            9,439       ``p0_lane_multiplier.rst``
P1    hpxl_part  detailed placement  -26.7      -6.35                            not kept    ``p0_lane_multiplier.rst``
P2    hpxl_part  detailed placement  -51.0      -25.1                            not kept    ``p2_queue_enable.rst``
P3    hpxl_part  detailed placement  +9.2       0                                8,713       ``p3_partition_placed.rst``
T1    hpxl_top   detailed placement  -84.8      -8.38                            70,211      ``t1_top_stand_in.rst``
T2    hpxl_top   detailed placement  -92.5 (a)  -12.0 (a)                        70,091      ``t2_top_placed.rst``
T3    hpxl_top   detailed placement  -43.1 (a)  -1.02 (a)                        70,080      ``t3_top_placed.rst``
P4    hpxl_part  GDS, sign-off       -7.3       -0.034      -2.6  0         0    7,528       ``p4_partition_routed.rst``
P5    hpxl_part  GDS, sign-off       +1.8       0           -3.4  0         0    7,437       ``p5_partition_second_pass.rst``
T4    hpxl_top   clock tree; global  +1.2 (b)   0 (b)       met   1,128          not kept    ``t4_top_first_pass.rst``
                 route overflows
P6    hpxl_part  GDS, SIGNOFF PASS   +1.8       0           +3.7  0         0    7,437       ``p6_partition_hold_eco.rst``
T5    hpxl_top   detailed route,     -52.2 (c)  -0.066 (c)        0         346  not kept    ``t5_top_wider_spine.rst``
                 stopped
T6    hpxl_top   GDS, sign-off       -28.1 (d)  -0.028      met   0         0    2,739       ``t6_top_routed.rst``
P7    hpxl_part  GDS, SIGNOFF PASS   +1.8       0           +3.7  0         0    7,437       ``p7_partition_reset_assertions.rst``
T7    hpxl_top   global route fails  -34.2 (e)  not kept                         not kept    ``t7_top_dense_grid.rst``
T8a   hpxl_top   GDS, sign-off       met        0           met   0         0    not kept    ``t8_top_grid_trials.rst``
T8b   hpxl_top   GDS, sign-off       -1.3       not kept    +4.4  0         0    2,848       ``t8_top_grid_trials.rst``
T9    hpxl_top   final report, lost  +30.4 (f)  not kept    +4.4  0         0    not kept    ``t9_top_estimate.rst``
P8    hpxl_part  GDS, SIGNOFF PASS   +1.8       0           +3.7  0         0    7,437       (g)
T10a  hpxl_top   GDS, sign-off       +12.1      0           -0.1  0         0    2,982       ``t10_top_slew_eco.rst``
T10   hpxl_top   GDS, SIGNOFF PASS   +12.1      0           +2.5  0         0    2,982       ``t10_top_slew_eco.rst``
P9    hpxl_part  GDS, sign-off FAIL  +0.2       0           +7.4  0         0    not kept    ``p9_t11_budgets.rst``
P10   hpxl_part  detailed route,     +15.5 (h)  0 (h)             0         0    not kept    ``p9_t11_budgets.rst``
                 stopped in ECO
T11   hpxl_top   detailed route,     +2.1 (h)   0 (h)       met   0         1    not kept    ``p9_t11_budgets.rst``
                 stopped in ECO
P10s  hpxl_part  GDS, SIGNOFF PASS   +0.6       0           +5.7  0         0    7,391       ``p9_t11_budgets.rst``
T11c  hpxl_top   detailed route      +0.2 (i)   0 (i)       met   0         0    not kept    ``p11_t12_make_signoff.rst``
                 (clocks on M6, M7)
P11   hpxl_part  GDS, SIGNOFF PASS   +0.6       0           +5.7  0         0    7,391       ``p11_t12_make_signoff.rst``
T12   hpxl_top   detailed route,     +0.4 (i)   0 (i)       met   0         1    not kept    ``p11_t12_make_signoff.rst``
                 stopped
P15   hpxl_part  GDS, SIGNOFF PASS   +0.6       0           +5.7  0         0    7,391       ``p15_t16_make_signoff.rst``
T16   hpxl_top   GDS, sign-off FAIL  +30.9      0           +1.3  0         0    3,143       ``p15_t16_make_signoff.rst``
P16   hpxl_part  GDS, SIGNOFF PASS   +0.6       0           +5.7  0         0    7,391       ``p16_partition_rebuild.rst``
T17   hpxl_top   global route,       +0.4 (i)   0 (i)       met   0              not kept    ``p16_partition_rebuild.rst``
                 stopped
P17   hpxl_part  GDS, SIGNOFF PASS   +0.6       0           +5.7  0         0    7,391       ``p17_t18_make_signoff.rst``
T18   hpxl_top   GDS, sign-off FAIL  +30.9      0           +1.3  0         0    3,143       ``p17_t18_make_signoff.rst``
                 (j)
P18   hpxl_part  GDS, SIGNOFF PASS   +0.6       0           +5.7  0         0    7,391       ``p18_t19_make_signoff.rst``
T19   hpxl_top   GDS, SIGNOFF PASS   +30.9      0           +1.3  0         0    3,143       ``p18_t19_make_signoff.rst``
P19   hpxl_part  GDS, sign-off (k)   +0.5       0           +6.5  0         0    7,400       ``p19_t20_port_gates.rst``
T20   hpxl_top   GDS, sign-off (k)   +27.7      0           +2.2  0         0    3,216       ``p19_t20_port_gates.rst``
P20   hpxl_part  GDS, sign-off FAIL  +0.8       0           +5.5  0         0    7,091       ``p20_register_gates.rst``
T21   hpxl_top   global placement                                                not kept    ``p20_register_gates.rst``
                 fails
T22   hpxl_top   GDS, sign-off (k)   +27.7      0           +2.2  0         0    3,216       ``t22_top_rebuild.rst``
P21   hpxl_part  GDS, SIGNOFF PASS   +0.5       0           +6.5  0         0    7,400       ``p21_t23_make_signoff.rst``
T23   hpxl_top   GDS, sign-off (l)   +20.8      0           -1.0  0         0    3,242       ``p21_t23_make_signoff.rst``
T24   hpxl_top   GDS, SIGNOFF PASS   +20.8      0           +8.0  0         0    3,242       ``t24_top_hold_eco.rst``
                 (m)
====  =========  ==================  =========  ==========  ====  ========  ===  ==========  ===========================

(a) Read with ``scan_en`` held at 0, as sign-off's functional mode does. The
flow's own figure is about -222 ps on ``scan_en`` into the partition's view, which
record T2 explains.

(b) The flow's figures after repair on the built tree, with placement
parasitics. The top has no routed database.

(c) The flow's figures after repair at global route, with global-route
parasitics. Detailed routing was stopped with 346 violations left.

(d) On one scan path in the functional mode, from ``scan_in[23]`` to
``u_part2``. Every functional data path meets setup.

(e) The flow's figure after repair at global route, with global-route
parasitics. Incremental global routing after that repair failed on congestion.

(f) The flow's own extraction before the timing ECO. The run was lost before
its final report and sign-off.

(g) P7's flow and RTL rebuilt from a clean checkout on another machine. Its
sign-off run gave exactly P7's figures, and the timing ECO made the same 17
swaps.

(h) The flow's figures after repair on the built tree, with placement
parasitics. The run was stopped in its slew ECO, before the final report.

(i) The flow's figures after repair at global route, with global-route
parasitics. The run has no final report.

(j) Every sign-off group passed. The verdict failed on a pending row for a
miss that T18 no longer has. ``signoff run --release`` at commit 2606fe2, which
removes that row, gave SIGNOFF PASS on the same database.

(k) Every sign-off check passed except the comparison with release 1.0's
recorded figures, which this change moves (power above all), and at the top
the partition's verdict for that reason. T20's mutant run could not be started
by the tool and passed when run apart; T22's passed in the run.

(l) Sign-off failed on one hold path at FF (-0.989 ps) and on a crossing entry
whose source name matched nothing.

(m) T23's routed database through the final stage again (fill, timing ECO,
final report, GDS) with the top's hold ECO of commit e8e2fbe; ``make
signoff`` at e8e2fbe passed every step, with P21's partition.
