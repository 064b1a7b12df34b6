P6: partition hold ECO, signed off
==================================

Run P5 missed hold at FF by 3.4 ps on one broadcast input. P6 is P5's routed
database with a hold ECO in the final stage, and its whole sign-off run
(``signoff run signoff/hpxl_part.toml --record``) ends in SIGNOFF PASS.

Cause
-----

The flow repaired hold with a 10 ps margin at the clock tree and again at
global route, on estimated parasitics. On the routed wires the path below came
out at -1.2 ps in the flow's own extraction and at -3.4 ps in sign-off's. Where
the 11 to 13 ps went between the estimate and the routed wires was not traced.

.. code-block:: text

   Startpoint: bc_data[141] (input port clocked by clk)
   Endpoint: u_planes/write_data[141]$_DFFE_PP_
                             -0.0200    0.1143 v input external delay
       0.0129    0.1281 v hold13034/Y (BUFx2_ASAP7_75t_R)
       0.0163    0.1444 v input489/Y (BUFx2_ASAP7_75t_L)
       0.0248    0.1692 v u_planes/_4884_/Y (AO21x1_ASAP7_75t_L)
                                       -0.0034   slack (VIOLATED)

Fix
---

``flow/common/eco_hold.tcl`` runs between fill and the final report. It
extracts the routed wires, finds every endpoint whose hold slack is under 8 ps,
and on each worst path swaps the cell with the most setup slack to the next
slower threshold voltage, undoing any swap that leaves less than 5 ps of setup
at the cell. The three voltages of an ASAP7 cell share one footprint and pin
layout, so no wire or placement changes. The swaps are written as commands and
applied by the final report (``eco_apply.tcl``).

The first version applied the swaps in the same session as the extraction. Its
database lost five M2 shapes from the GDS (sign-off's lvs: "5 wires, vias or
pins of the database are missing from the GDS"), because extraction reorders
the routed wires and the database was written after it. Sign-off's lvs passed
on P5's own GDS, so the choice of swaps moved to a session of its own.

.. code-block:: text

   hpxl eco: before fast setup 109.3 ps, hold -1.2 ps
   hpxl eco: pass 1, 19 endpoints under the hold margin, 13 swaps
   hpxl eco: pass 2, 10 endpoints under the hold margin, 4 swaps
   hpxl eco: pass 3, 8 endpoints under the hold margin, 0 swaps
   hpxl eco: 17 cells swapped, 0 swaps undone for setup
   hpxl eco: after fast setup 109.3 ps, hold 4.5 ps

The flow's extraction put the miss at -1.2 ps, where sign-off found -3.4 ps,
which is why the margin is 8 ps. Eight endpoints stay under 8 ps in the flow,
because every cell on their paths is already at the slowest voltage or short of
setup.

Result
------

.. code-block:: text

   PASS  slack  (setup +1.753 ps at SS, hold +3.697 ps at FF)
   SIGNOFF PASS hpxl_part: 27 passed; not applicable: frozen, antenna, rebuilt,
                levels, goals, faults, record

=========================  ====================  ====================
figure                     P5                    P6
=========================  ====================  ====================
setup WNS, SS              +1.8 ps               +1.8 ps
hold WNS, FF               -3.4 ps (1 path)      +3.7 ps
power at the workload      80.2 mW               80.2 mW
cell area                  7,436.8 um2           7,436.8 um2
insertion delay, SS        219 to 265 ps         219 to 265 ps
skew, SS and FF            46 ps                 46.0 ps and 34.8 ps
SLVT share                 2.79%                 2.79%
hold-buffer area           3.53%                 3.53%
scan shift                 8 chains pass         8 chains of 777 to 778 pass
=========================  ====================  ====================

Insertion, skew, SLVT share and hold-buffer area come from ``make clock-report``
and ``make cell-share`` on sign-off's database of this run, and scan shift from
``make scan-shift-part`` on its routed netlist. Register-file paths and power rest
on their typical-only views and are estimates.
