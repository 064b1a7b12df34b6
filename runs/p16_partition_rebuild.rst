P16: the partition rebuilt by make signoff, and the checks of the slew fixes
============================================================================

P16 is the partition of one ``make signoff`` started at commit af0ab64 from an
empty build folder at 19:48 (UTC), with the pinned thread counts (8 for the
partition's flow, 12 for the top's, sign-off at 3 and 11 jobs). Commit af0ab64
changes only the top's final report stage (the timing ECO's slew step), the
flat-timing scripts and the Makefile against 1a9ac6b, the commit of P15 and
T16, so P16 is built from P15's inputs. For its first 37 minutes another
build of the partition ran beside it at the lowest priority; that build was
then stopped. The command was stopped in the top's flow (T17) after its
global route (no overflow; setup +0.4 ps and hold met on global-route
parasitics after repair, as in T16), because the rest of it could not finish
in the time left: P16 reached its views 3 hours 21 minutes into the command, against 1
hour 21 minutes for P15 on the machine of that run. Each detailed-route pass
of the partition ran 15 to 20 minutes while the violations were in the
thousands.

P16
---

The first route went from 18,600 violations after its first pass to 3,761,
3,225, 162 and 8, and ended at none after six passes. The slew ECO did what it
did in P15: two nets of 88 and 76 loads split to new BUFx24 buffers and one
driver resized, then every net routed again, to none after eight passes
(18,738, 3,613, 3,321, 197, 4, 1, 1, 0). The timing ECO made 32 swaps, as in
P15, and ends on P15's figures. Sign-off at 3 jobs beside the top's flow gave
SIGNOFF PASS with P15's figures, the same 17 that ``--record`` wrote to
``runs/signoff.csv`` at P15:

.. code-block:: text

   figures: ... die_area_um2=16915 core_area_um2=16346 cell_area_um2=7391.3 wire_length_um=3.093e+05 power_mw=80.266 period_ns=0.889 setup_slack_ns=0.000646 hold_slack_ns=0.005688 ...
   SIGNOFF PASS hpxl_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow's ECO log:

.. code-block:: text

   hpxl resize: 2 nets split
   hpxl resize: 1 drivers resized, 1 left over the ceiling
   hpxl eco: 32 swaps, 0 undone for the other check, 0 for slew
   hpxl eco: after slow setup 0.6 ps, hold 27.1 ps
   hpxl eco: after fast setup 91.3 ps, hold 5.7 ps
   hpxl eco: 0 pins over the slew limit

Partition input slews
---------------------

``scripts/part_input_slews.tcl`` times P16 alone, from its routed netlist and
SPEF with its functional constraints (BUFx4 at each input, given a 320 ps edge
for setup), and writes for each data input the slew at the pin and at the
worst cell input behind it. The first version stopped at its first port,
because OpenSTA takes no port in ``get_nets -of_objects``; commit 7454e2c takes
the port's net by name. Run on P16's flow results:

.. code-block:: text

   inputs: 339, of which 339 reach their cell inputs slower than their pin; 0 drive nothing; the largest step from pin to cell input 31.4 ps

   input          cell inputs   pin (view max_transition)
   bc_data[133]   103.10 ps     71.71 ps
   bc_data[18]     79.97         57.26
   bc_data[34]     85.23         63.93
   bc_data[32]     73.66         52.43

Forty-nine inputs have more than 5 ps between pin and cell input. The pin
figures equal the ``max_transition`` of P16's slow view (71.7 ps for
``bc_data[133]``). Flat timing held the cell inputs to the pin figure until
this change, so ``bc_data[133]``, driven exactly as the partition was timed,
would have failed it by 31.4 ps. On a copy of P16's SPEF with 1,122 nets left
out the script fails:

.. code-block:: text

   part_input_slews: FAIL (parasitics incomplete: 1122 loaded drivers unannotated, 0 partially)

Flat timing with the new limits has not run: it needs a routed top.

The slew step of the top's timing ECO
-------------------------------------

``flow/hpxl_top/eco_slew.tcl`` has not run on a routed top. Its mechanics were
run on P16's clock-tree database with placement parasitics
(``tests/cases/eco_slew_harness.tcl``, which loads the ECO's own procedures
from ``flow/common/eco_swap.tcl``), with the limit set low (120 ps) so that
many nets are over it:

.. code-block:: text

   hpxl eco: slew repair, 1266 nets with a pin over its slew limit
   hpxl eco: slew u_expand/_00144_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL, 102% -> 87% of its limit
   hpxl eco: slew net g_lane[0].u_lane/_00614_ left over its limit: its driver SDFHx1_ASAP7_75t_L stays at 112% of its limit (SDFHx1_ASAP7_75t_SL leaves hold at its output at 0.9 ps)
   hpxl eco: slew repair, 1221 drivers swapped, 694 nets left over a limit

Thirty-eight of the nets left over were stopped by the hold margin, the rest
reached the fastest voltage still over the limit. These figures show
that the step runs and stops where it should; they are not results of the
design, since the parasitics are estimates and the limit is not the design's.
In the kit's SS tables an SDFHx1 output edge at 23 fF is 272.0 ps at LVT and
234.9 ps at SLVT, 14% less, while T16's two flop-driven pins (330.0 and 321.9
ps) are 3.1% and 0.6% over the limit; whether hold at the flops' outputs
allows the swap is known only once the step runs on the routed top.
