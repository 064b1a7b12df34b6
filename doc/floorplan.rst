Floorplan
=========

Hambledon-PXL is built as one partition, ``hpxl_part``, hardened once and placed
four times around the top's spine. This document gives the partition's outline,
macro and pin placement, power grid, scan and clock plan, its port budgets, and
the top-level arrangement that they serve. The flow scripts compute every size
below from the synthesized netlist, so the figures quoted are those of the
current netlist and move with it.

Partition outline
-----------------

The partition is drawn in its R0 frame with the spine edge east and the outer
edge west. Its core is 1.5 times taller than wide and is sized for 53%
utilization, counting standard cells, tap cells and macros over the core area.

The cell area is taken from the synthesized netlist and scaled by the scan swap,
because every flop outside the synchronizers becomes a scan flop after the
floorplan. The scan factor is computed from the netlist itself: each
``DFFHQNx1`` to ``x3`` is replaced by the ``SDFHx1`` to ``x3`` of the same drive,
and the area difference is added. Tap cells are estimated as two end caps and one
tap every 50 um in each row, since the taps of neighbouring rows are staggered
25 um apart. The core is then::

  core area = (cell area x scan factor + macro area + tap area) / 0.53
  width     = sqrt(core area / 1.5),   height = 1.5 x width

The die adds a margin of four rows (1.08 um) on every side. The top mirrors
the south copies about the x axis, and their M4 pins stay on the tracks only
when the partition's height is an odd multiple of four rows (1.08 um plus a
multiple of 2.16 um). The core height is therefore rounded to such a multiple,
and the width to the placement site (0.054 um) at the aspect of 1.5. The
rounding moves utilization by at most 0.8 points.

=================================  ===================
item                               current netlist
=================================  ===================
cell area as synthesized           6,569 um2
scan factor                        1.069
macro area (7 register files)      1,600 um2
tap area, estimated                85 um2 (73 um2 as inserted)
core                               104.4 x 156.6 um (580 rows)
die                                106.5 x 158.8 um (588 rows)
=================================  ===================

The netlist holds about 53,000 cells and 6,200 flops, more than twice the plan's
estimate of 24,000 cells, so the outline is larger than the plan's 84 x 126 um.
Repair adds buffers and larger cells during placement. Those come on top of the
53% and are reported apart by the floorplan check.

Macros
------

The seven register files are found by their master names. All their pins are on
one edge (the left one in R0), on M4, and they block M1 to M4. M5 passes over
them north to south.

==================  ===================  =====  ===========  ===================================
macro               master               count  orientation  place
==================  ===================  =====  ===========  ===================================
plane store         fakeregfile_64x64    4      R0           two stacks of two at the spine edge,
                                                             one at the north corner, one at the
                                                             south corner, pins facing west
launch banks        fakeregfile_128x64   LANES  MY           a column at the outer edge, pins
                                                             facing east
header table        fakeregfile_32x46    1      MY           below the launch banks, same column
==================  ===================  =====  ===========  ===================================

Each plane store stack stands flush with the east edge of the core and with its
north or south edge, and its two macros are 10 um apart. The middle of the spine
edge stays free for the input pins, the queue and the scoreboard. The broadcast
reaches the west macro of a stack directly and the east one through the channel
between them, whose 208 pins need about 7.5 um of M3 tracks.

The launch column is centred on the outer edge with 10 um between its macros.
The wave pins sit in these channels, about 98 to a channel, at two M4 tracks
apart (9.4 um). Channels are therefore 10 um, inside the 12 um limit and wide
enough for what crosses them. Aligning the macros' pins to the tracks moves each
macro of the column to the nearest suitable row, which puts its channels between
9 and 11 um. A gap of 24 um or more between macros is open core and no channel.

Every macro lies on the placement grid, and its lower edge is chosen so that its
M4 pins fall on M4 tracks. The placement halo is 1.08 um on each side: tap
insertion cuts the rows there, so no standard cell can sit in it.

Pins
----

All signal pins are on M4, on the east and west edges, and are found by their
name prefix.

=============  ===================================================================
edge           pins, in order
=============  ===================================================================
spine (east)   ``clk`` at the middle of the edge. North of it ``rst_n``,
               ``scan_en`` and the ``qd_`` pins, then the upper half of ``bc_``.
               South of it the ``rel_`` pins, ``idle``, ``scan_in`` and
               ``scan_out``, then the lower half of ``bc_``. All of them lie
               between the two plane store stacks, at up to four M4 tracks apart.
outer (west)   the ``wave_`` pins and ``retire``, shared between the channels of
               the launch column
=============  ===================================================================

The top places the south partitions flipped about the x axis, so their bit order
along the spine edge is reversed. The spine broadcasts every bit to every
partition, so this costs nothing.

Power grid
----------

The partition uses M1 to M5. Cell rails run on M1 and M2 at the row pitch. M5
straps 0.12 um wide, VDD and VSS 0.072 um apart, repeat every 2.7 um across the
whole core. They pass over the register files and connect their M4 supply
stripes, and they are the partition's supply pins, which the top joins from M6.
The static drop allowed in the partition is 1% of the supply.

The strap pitch is set by the register files rather than the cells. Their M4
stripes are only 6 to 8 um long, so at a pitch of 5.4 um each stripe met one or
two straps, and the header table dropped 1.27% in the first routed pass (record
P4) while no cell dropped more than 0.67%.

Routing layers
--------------

Signals route on M2 to M5 and the clock on M4 and M5. Nothing is drawn above M5.

Scan
----

After the floorplan, every flop is swapped for the scan flop of the same drive.
The ASAP7 scan flop has only an inverted output, so the chains invert at each
stage. Flops inside ``hpxl_sync`` and ``hpxl_rst`` are left out of the chains and
keep their plain flops: the reset synchronizer's flops have an asynchronous reset,
which no scan flop offers, and a synchronizer's first stage must take its foreign
signal alone, so neither may carry a scan input. The partition has no
``hpxl_sync`` at present.

After global placement the scan flops are stitched into eight chains on
``scan_in[7:0]`` and ``scan_out[7:0]``. Each chain takes a horizontal band of
flops, the top band going to the highest pin pair, and runs west through the
band's upper half and back east through its lower half, so both ends lie near the
spine edge. A port buffer stands at each scan pin. With about 6,200 scan flops each
chain holds about 777, within the limit of 1,000. The chain order is written to
``scan_chains.txt`` beside the placed database for the shift simulation.

Clock plan
----------

``clk`` enters at the middle of the spine edge. The partition's own tree is built
at clock tree synthesis from SLVT buffers to a clock slew of 45 ps, and the top
matches its own registers to the insertion that the partition's timing views give.
The insertion from the top's ``clk`` pin is the H-tree's delay plus this tree's,
and the two share the limit of 595 ps, so the tree is kept short rather than at
the plan's figure of about 400 ps. The LVT tree of the first routed pass took
255 to 331 ps at SS (record P4).

Each register file port is clocked through a clock gate of its own (an
ICGx8DC, sized for the port's 25 fF clock pin), which drives that pin alone.
The gates' clock pins are taken off the net before the tree is built, because
the tree builder would otherwise put the register files on a macro tree of
their own, clocked well before the flops. Afterwards both gates of each
register file are fed from the net that feeds the nearest leaf buffer, so that
the gates stand at the level of the leaf buffers and the register file is
clocked at the level of the flops around it. Only leaves that reach ``clk``
through buffers alone are used, because a leaf behind a lane's clock gate
stops while the lane is idle. In P19 the gates stood 1.3 to 5.7 um from their
clock pins. Hung on a leaf directly, a register file's two clock pins broke
the clock slew limit in the first pass (P4); until P18 a clock buffer beside
each register file drove both.

Timing repair
-------------

Setup is repaired with a margin of 15 ps and hold with one of 10 ps, at the
clock tree once the SDC has been read again on the built tree, and at global
route. The routed database then goes through a timing ECO of threshold-voltage
swaps alone (``flow/common/eco_swap.tcl``), between fill and the final report.
On extracted parasitics, a cell on a failing setup path takes the next faster
voltage, and a cell on a path under 8 ps of hold the next slower one. ASAP7
draws the three voltages of a cell with one footprint and the same pins, so the
routing stays as it is. A swap is undone when it leaves setup under 5 ps or hold
under 8 ps at the cell, or when it takes a slew within 10% of its limit or
raises one already over that. The hold margin is 8 ps, because sign-off's
extraction put the one hold miss of record P5 2.2 ps below the flow's.

The swaps are chosen in an OpenROAD session of their own and applied as
commands by the final report, since a database written after extraction in the
same session lost five M2 shapes from its GDS (record P6). The top uses the same
stage with the same margins, after a balance of the H-tree's taps that the top
level document describes.

Partition budgets
-----------------

Budgets are given from the mean clock arrival at the partition's registers,
and were rebuilt from flat timing of both levels once both were routed
(``scripts/budgets.tcl``, ``make budgets``). That script times the flat design
at SS for the latest arrival and the largest slew at each partition pin, and
at FF for the earliest arrival, each against the mean clock arrival at the
registers of the same copy. For outputs it gives the external delay that the
top leaves (at SS, the period less the required time at the pin) and the
earliest hold requirement (at FF), and the load on the pin.

Each budget is the worst figure over the four copies, moved outward by 5% of
itself and by 15 ps, then rounded outward to 10 ps. The 15 ps is the H-tree's
tap spread limit, by which a rebuilt top may move every boundary path of one
copy, and the 5% covers a rebuilt path's own delay. Loads are the largest over
the copies, plus 10% and 2 fF, rounded up to 5 fF.

=================  =====================  ==================  ========================
ports              flat timing, T10 on    budget before       budget now
                   P8 (max / min, load)   (max / min, load)   (max / min, load)
=================  =====================  ==================  ========================
``bc_*`` in        434.3 / 36.6 ps        400 / -20 ps        480 / 10 ps
``qd_valid``,      288.3 / 51.9 ps        400 / -20 ps        320 / 30 ps
``qd_data`` in
``retire`` in      523.2 / 7.9 ps         490 / 0 ps          570 / -10 ps
``scan_in`` in     491.9 / 34.0 ps        400 / 0 ps          540 / 10 ps
``scan_en`` in     not a path at the top  400 / 0 ps          400 / 0 ps
``qd_credit`` out  132.2 / -2.1 ps,       400 / 0 ps, 4 fF    160 / -20 ps, 10 fF
                   3.3 fF
``rel_*`` out      167.7 / -38.4 ps,      400 / 0 ps, 4 fF    200 / -60 ps, 30 fF
                   22.8 fF
``idle`` out       154.2 / -2.8 ps,       400 / 0 ps, 4 fF    180 / -20 ps, 10 fF
                   2.8 fF
``scan_out`` out   617.0 / 34.5 ps,       400 / 0 ps, 4 fF    670 / 10 ps, 20 fF
                   12.0 fF
``wave_*`` out     469.5 / 5.0 ps,        490 / 0 ps, 4 fF    510 / -20 ps, 15 fF
                   7.9 fF
``rst_n`` in       asynchronous           889 bound           889 bound
=================  =====================  ==================  ========================

The old budgets held ``bc_*`` at 400 ps while the south copies received it at
434 ps, and ``retire`` at 490 ps against 523 ps. Flat timing passed on them
because those inputs had slack inside the partition. The minimum on ``bc_*``
and ``qd_*`` still pads the partition's own inputs for the clock that the two
trees do not share, now for what the top delivers rather than for an estimate
of it. ``scan_en`` is held by case analysis in the functional mode and is
excepted from setup at the top, so it keeps the plain budget. In the shift
mode every port keeps 1 ns at the 10 ns period.

Every input is driven by BUFx4 (the top's port buffer, as the sign-off
configuration requires). For setup the buffer is given an input edge at the
cells' slew limit of 320 ps, which makes its output edge at the partition pin
29 to 49 ps at SS, and for hold it keeps its fastest edge. The partition's
timing views carry that edge as each input's ``max_transition`` and each
output's load as its ``max_capacitance``, so that the top's repair holds its
nets to what the partition was timed with. In run T10 the broadcast reached
the south copies with edges of up to 438 ps (``bc_data[219]``, one BUFx6f
driving all four copies over 70 fF of wire), which no check of either level
saw, since the views then carried no limit on their inputs.

Flat timing holds every partition input to that edge. OpenSTA takes no slew
on a hierarchical pin, so the edge is read at the first cell inputs behind
the pin, past the partition's own wire. Held to the pin's ``max_transition``,
those cell inputs would fail even behind a perfect driver: on P16 the
partition's own timing, with the BUFx4 at each input, puts the cell inputs
behind ``bc_data[133]`` at 103.1 ps behind a pin edge of 71.7 ps, and the cell
inputs of 49 of its 339 data inputs more than 5 ps above the pin's edge
(``scripts/part_input_slews.tcl``, on P16's routed netlist and SPEF). Flat
timing therefore holds each input's cell inputs to the slew that the
partition's own timing gives those same cell inputs; the wire between pin and
cell inputs is the same in both, so an input within it sees at most the edge
that the partition was timed with. By the earlier comparison T16 over P15 had
75 inputs up to 5.8 ps over, the worst ``bc_data[133]`` at 77.5 ps, which the
present one puts 25.6 ps under its 103.1 ps on P16, a partition whose timing
ECO ends on P15's figures. On T19 over P18, flat timing at SS found no
partition input over these slews, and no other slew or capacitance violation
(record P18 and T19).

Top floorplan
-------------

The top places ``u_part0`` R0 (north-west), ``u_part1`` MY (north-east),
``u_part2`` MX (south-west) and ``u_part3`` R180 (south-east) around a
north-south spine 30 um wide that holds all top logic, so that the four
clock pins mirror about the die centre. An 8 um channel between each partition
and the die edge holds the shader links' port buffers, and the north and south
pairs are at most 12 um apart. From the routed partition's 106.5 x 158.8 um the
top die is then about 2 x 106.5 + 30 + 2 x 8 = 259 um wide and
2 x 158.8 + 12 + 2 x 8 = 346 um tall, against the plan's estimate of
210 x 280 um. The spine is wider than the plan's 24 um because its north end
did not route at that width. The top level document gives its pins, grid and clock tree.
