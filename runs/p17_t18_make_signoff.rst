P17 and T18: make signoff with the top's slew step
===================================================

P17 (partition) and T18 (top) are one ``make signoff`` started at commit
0c46aa5 from an empty build folder at 00:34 (UTC), with the pinned thread
counts (8 for the partition's flow, 12 for the top's, sign-off at 3 and 11
jobs). Against 1a9ac6b, the commit of P15 and T16, it adds the timing ECO's
slew step at the top (``flow/hpxl_top/eco_slew.tcl``) and the flat check of
partition inputs against the partition's own input slews. The command ran for
4 hours 24 minutes. The partition's views were written after 1 hour 29
minutes, the top's final database after 3 hours 29 minutes, and its sign-off
ended after 3 hours 54 minutes.

The command ended with ``make signoff: failed: hpxl_top``. The top's sign-off
passed every group, but its verdict was FAIL on the pending list, whose row
for the top's electrical group named a miss that T18 no longer has. Commit
2606fe2 removes both pending rows and changes nothing else. On T18's and
P17's databases, ``signoff run --release`` at that commit gave SIGNOFF PASS
at both levels.

P17
---

P17 repeats P15 and P16 pass for pass: six passes of the first route, the
same slew ECO and eight passes of its route, and the same 32 swaps of the
timing ECO. Sign-off gave P15's figures:

.. code-block:: text

   figures: ... die_area_um2=16915 core_area_um2=16346 cell_area_um2=7391.3 wire_length_um=3.093e+05 power_mw=80.266 period_ns=0.889 setup_slack_ns=0.000646 hold_slack_ns=0.005688 ...
   SIGNOFF PASS hpxl_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

T18
---

T18 repeats T16 up to its timing ECO. The first detailed route gave the same
violation counts, pass for pass, and stopped after 30 passes with one marker.
The slew ECO's route again ended clean in its 23rd pass. The timing ECO then
found the two nets that T16 left over the slew limit and gave each flop
driver the SLVT version of its cell:

.. code-block:: text

   hpxl eco: slew repair, 2 nets with a pin over its slew limit
   hpxl eco: slew u_spine/_0929_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL, 103% -> 91% of its limit
   hpxl eco: slew u_spine/_0936_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL, 101% -> 88% of its limit
   hpxl eco: slew repair, 2 drivers swapped, 0 nets left over a limit
   hpxl eco: 86 swaps, 0 undone for the other check, 3 for slew
   hpxl eco: after slow setup 35.4 ps, hold 28.2 ps
   hpxl eco: after fast setup 199.2 ps, hold 1.3 ps
   hpxl eco: 0 pins over the slew limit

These are the nets behind T16's misses, ``u_spine/_2121_/A`` and
``u_spine/_2128_/A``. The swaps left the sign-off figures where T16 had them,
to the last digit, and the electrical group now passes:

.. code-block:: text

   PASS  electrical   13 of 14 items passed, 86 s
           fail pending/*: nothing fails under the pending row hpxl_top:electrical: remove the row
   figures: ... die_area_um2=90103 core_area_um2=88797 cell_area_um2=3142.7 wire_length_um=3.2298e+05 power_mw=330.09 period_ns=0.889 setup_slack_ns=0.030851 hold_slack_ns=0.001339 ...
   SIGNOFF FAIL hpxl_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The worst slew that sign-off reads on the top is now at a partition pin,
24.7 ps against the 29.4 ps of the partition view's limit on
``u_part1/bc_data[141]`` at SS.

Release runs at 2606fe2
-----------------------

Both runs read the databases of P17 and T18 in place, with ``--out`` folders
of their own, and compared their figures with ``runs/signoff.csv``, which the
``--record`` runs of the command had left unchanged:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hpxl_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  electrical   13 of 13 items passed, 82 s
   SIGNOFF PASS hpxl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks
--------------------

Every check after sign-off passed in the command: the target checks, the
budget table, the reset simulations on RTL and gates, scan shift through every
chain of both levels, and ``make views`` (every view written and read back).
Flat timing now passes its electrical part, with no partition input over the
slews that P17's own timing gives its cell inputs:

.. code-block:: text

   electrical: 0 slew, 0 capacitance and 1372 fanout violations listed, 1372 partition drivers over the top's fanout limit left out
   partition inputs over a slew of 40 ps, 60 ps, 80 ps, 100 ps, 150 ps, 200 ps, 300 ps: 187, 16, 0, 0, 0, 0, 0
   electrical violations: 0
   flat_timing func slow: PASS

==============================================  ================  ================
flat timing (T18 over P17)                      SS                FF
==============================================  ================  ================
functional setup, worst                         +2.8 ps           not run
functional hold, worst                          +27.1 ps          +1.3 ps
shift setup, worst                              +512.8 ps         not run
shift hold, worst                               +27.1 ps          +1.3 ps
failing boundary paths                          0                 0
H-tree tap spread, early and late (limit 15)    1.4, 1.4 ps       3.4, 3.8 ps
flat skew, top and partition registers          63.2 ps           44.6 ps
late insertion from ``clk``                     423.2 to 486.4    282.6 to 327.2
==============================================  ================  ================

The cell shares are those of T16 but for the two flops: SLVT cells are 4.81%
of the top's cell area (4.79% in T16) and 3.25% of the partition's, and hold
buffers 4.01% and 2.82% of cell area.

Figures
-------

==========================  ==============  ==============  ==============
figure                      T16             T18             limit
==========================  ==============  ==============  ==============
top pins over the slew      2 (330.0 ps)    0               320 ps at SS
limit
flat electrical             77 violations   0               0
violations at SS
top setup, sign-off         +30.9 ps        +30.9 ps        met
top hold, sign-off          +1.3 ps         +1.3 ps         met
SLVT share of top cell      4.79%           4.81%           32%
area
==========================  ==============  ==============  ==============

Not done
--------

No ``make signoff`` has yet ended with SIGNOFF PASS at both levels as one
command from an empty build folder. The flow's inputs at 2606fe2 are those of
0c46aa5, but that command has not been run at 2606fe2, so no release is
tagged. Fault coverage of the scan chains was not measured, and the register
files' figures remain estimates on their typical-only view.
