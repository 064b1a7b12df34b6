P11 and T12: the one-command run, and the H-tree on M6 and M7
=============================================================

P11 (partition) and T12 (top) are one ``make signoff`` started at commit
4a765a1 from an empty build folder, with the pinned thread counts (8 for the
partition's flow, 12 for the top's, sign-off at 3 and 11 jobs). The command
builds the partition to GDS and its views, runs the partition's sign-off beside
the top's flow, then the top's sign-off, the project's own checks and the
hand-off views.

Clock layers
------------

Up to T11 the H-tree ran largely on M5 and M4 (``htree_layers`` in the pending
list), because clock nets were given M4 to M7. Before the run, the top's global
and detailed route were run again on T11's clock-tree database, from a
worktree at 4 and 6 threads, with clock nets that drive no register held to M6
and M7 (``set_routing_layers -clock M6-M7``). Held there in T4, the roots of the
APB clock gates' trees had overflowed. On T11's tree the global router needed
extra rounds but ended without overflow, repair after global route needed far
fewer hold buffers, and detailed routing ended clean:

==============================================  ==============  ==============
figure (T11's clock-tree database)              clocks M4-M7    clocks M6-M7
==============================================  ==============  ==============
global route overflow                           0               0
setup after repair at global route              +0.22 ps        +0.16 ps
hold endpoints found, hold buffers inserted     268, 147        116, 8
detailed route violations, passes 0 to 5        9,871 to 223    9,370 to 229
detailed route, end                             0 violations    0 violations
H-tree wire on M6 and M7                        139.6 of 414.0  399.3 of 411.7
                                                um (T10)        um
==============================================  ==============  ==============

The rule went into ``flow/hpxl_top/route_pre.tcl`` (commit 4a765a1), and the
run was started again on it from an empty folder.

P11
---

P11 repeats the trial P10s in one run, with the same figures. Its slew ECO on
the routed wires found 47 pins over 85% of their limits on the two scan-enable
nets behind BUFx24 drivers, split both nets, resized one driver, and routed
again to no violation in 8 passes. The timing ECO made 32 threshold-voltage
swaps (3 for setup at SS, 29 for hold at FF):

.. code-block:: text

   hpxl resize: net net10333 split, 44 of 88 loads to a new BUFx24_ASAP7_75t_L
   hpxl resize: net net10320 split, 38 of 76 loads to a new BUFx24_ASAP7_75t_L
   hpxl resize: 1 drivers resized, 1 left over the ceiling
   hpxl eco: 32 swaps, 0 undone for the other check, 0 for slew

Its sign-off, run by the command at 3 jobs beside the top's flow, passed with
the locked limits in place:

.. code-block:: text

   figures: ... die_area_um2=16915 core_area_um2=16346 cell_area_um2=7391.3 wire_length_um=3.093e+05 power_mw=80.266 period_ns=0.889 setup_slack_ns=0.000646 hold_slack_ns=0.005688 ...
   SIGNOFF PASS hpxl_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

T12
---

The top started on P11's views 1 hour 25 minutes into the run. On placement
estimates the H-tree's taps spread by 3.4 ps late at SS, and repair on the
built tree ended at setup +0.1 ps and hold +10.0 ps at the flow's margins
(T11: +2.1 ps). Global routing, with the tree's nets on M6
and M7, ended without overflow. Repair after it found 879 slew violations,
and left setup +0.4 ps with 108 hold buffers (T11: 933, +0.2 ps and 147):

.. code-block:: text

   [INFO RSZ-0034] Found 879 slew violations.
   [INFO RSZ-0038] Inserted 1329 buffers in 970 nets.
   [INFO RSZ-0032] Inserted 108 hold buffers.
   Total          4751838        549235           11.56%             0 /  0 /  0

The detailed router came down as in T10 and T11, and then held one marker from
its 22nd pass on:

.. code-block:: text

   9499 2285 2112 393 251 193 187 147 143 143 85 15 14 5 5 4 2 2 2 2 1 1 ... 1
   violation type: Metal Spacing
           srcs: net:u_ring/_1856_ net:VSS
           bbox = (114.8250, 343.4230) - (114.8400, 343.4240) on Layer M3

The marker lies 3 um below the north edge at the west side of the spine, where
four BUFx12 leaf buffers of the top's register tree sit under a short M5
supply strap and its vias down to the rails. T11's route again after its slew
ECO stuck at one marker in the same place (a VDD short at 114.93, 343.69 on
M3), so the spot is more likely set by the placement than by chance. With one
marker left, the router's later passes grew from seconds to over half an hour
each: the 49th pass ran 35 minutes and reached 80%. The run was stopped there,
2 hours 8 minutes after the top had started, because its slew ECO, its final
report and its sign-off could not end within the session. The partition's
sign-off had already passed.

Fixes that followed
-------------------

* The top's first detailed route now stops after 30 passes
  (``DETAILED_ROUTE_END_ITERATION`` in the top's configuration, commit
  8670c04). It only gives the slew ECO its parasitics, and the ECO routes every
  net again.
* The slew ECO stage routes again when markers remain after the first route,
  even with nothing to resize (commit 8670c04).
* The ECO's own route stops after 30 passes. Markers left then stay in the
  database for sign-off to judge, and the stage no longer stops on them.

A retry was tried as well, and dropped. Two forms were run on T11's clean
routed database, from a worktree at 12 threads, with a marker written by hand
at T11's place. The first removed the wires of every net on a cell within
1.5 um of the marker, 199 nets, and routed again: 832 markers after the first
pass and 17 after the tenth, where there had been one. The second removed only
the named net and, with the fillers taken out as the ECO does, the router's
first pass found 79 spacing markers on M1 and M2 where the database had been
clean:

.. code-block:: text

   hpxl resize: 1 route markers after try 0, on nets: VDD u_ring/net10559
   hpxl resize: try 1, wires of 199 nets removed
   832 344 325 ... 31 17

   hpxl resize: try 1, wires of 1 nets removed
   Viol/Layer          M1     M2     M3
   Metal Spacing       24     54      1

The cause of those markers was not found. The run's own commit carried the
first retry (the named nets, then an error after three tries, commit bcb3834).
It was widened during T12's first route (commits 41a1254 and d8bd406) and
removed after these trials. P11's ECO route ended clean on its first call, so
no retry ran there, and T12 never reached its ECO stage.

The cluster of clock buffers under the strap is left as it is. A placement
blockage under the short M5 straps, or padding on the leaf buffers, would
remove the cause, and needs a run of its own.

Figures
-------

============================================  ==============  ==============  ==============
figure                                        T11 (on P8)     T11c            T12 (on P11)
============================================  ==============  ==============  ==============
clock nets above the registers                M4 to M7        M6 and M7       M6 and M7
setup after the tree, SS (flow)               +2.1 ps         as T11          +0.1 ps
slew repair at global route                   933 nets        as T11          879 nets
hold buffers at global route                  147             8               108
setup after repair at global route            +0.22 ps        +0.16 ps        +0.40 ps
global route overflow                         0               0               0
detailed route                                0 in 22 passes  0               1 from pass 22
H-tree on M6 and M7 (routed)                  not measured    399.3 of        not routed to
                                                              411.7 um        the end
sign-off                                      not run         not run         not run
============================================  ==============  ==============  ==============

Not run
-------

The top's slew ECO, final report, GDS and sign-off, flat timing in both modes,
the clock and tap reports on routed wires, the cell shares, the top's scan
shift and gate-level reset runs, the budget table and the views were not run on
T12. ``make signoff`` has therefore not yet passed as one command. The
partition's part of it passed.
