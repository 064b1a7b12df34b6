Top level
---------

The top ``hpxl_top`` places the four partition copies around a north-south
spine that holds the top's logic. Each copy turns its spine edge toward
the spine, and the south pair is the north pair flipped, so the four clock pins
mirror about the die centre. The rasterizer, APB, scan, ``clk`` and ``rst_n``
pins are on the north edge, and each shader link leaves beside its partition.
Signals use M1 to M7, and M8 and M9 carry supply only.

Partition copies
~~~~~~~~~~~~~~~~

The copies are found as the instances of ``hpxl_part`` and placed by name.

==========  =========  ===========  ===============  ==============
instance    quadrant   orientation  spine edge       outer edge
==========  =========  ===========  ===============  ==============
u_part0     NW         R0           east             west
u_part1     NE         MY           west             east
u_part2     SW         MX           east             west
u_part3     SE         R180         west             east
==========  =========  ===========  ===============  ==============

Every copy is fixed on the row and site grid with its M4 pins on the M4
tracks. A mirrored copy meets both grids only when the partition height is an
odd multiple of four rows (1.08 um plus a multiple of 2.16 um), because MX
reflects the pin tracks about the partition's height. The partition outline
must keep to that height, or the top floorplan stops with a placement grid
error.

Die size
~~~~~~~~

The die is derived from the partition abstract, the spine width and the
channels. With a partition of width W and height H,

* die width = 2 x edge channel + 2 x W + spine,
* die height = 2 x edge channel + 2 x H + middle channel.

Partition origins lie on a grid that is common to the rows and the pin tracks:
0.432 um in x (8 sites, 9 M5 tracks) and 2.16 um in y (8 rows, 45 M4 tracks).
The edge channels are rounded to the nearest step of that grid, the spine grows
to the next step and the middle channel shrinks to the step below, so that it
stays within the 12 um limit. The core is inset by four rows (1.08 um) from the
die edge, and the rows stop 1.08 um short of each partition.

The table gives the figures for the planned partition outline and for the
routed partition of record P6.

=====================  ===========  ===================  ===================
item                   plan         planned partition    routed partition
=====================  ===========  ===================  ===================
partition                           84.024 x 126.360     106.542 x 158.760
spine width            about 24 um  30.024               30.402
edge channel, x        8 um         8.208                8.208
edge channel, y        8 um         8.640                8.640
middle channel         at most 12   11.880               11.880
die                    210 x 280    214.488 x 281.880    259.902 x 346.680
core                                212.328 x 279.720    257.742 x 344.520
=====================  ===========  ===================  ===================

All figures are in um. The spine is 30 um wide (``SPINE_WIDTH``), not the plan's
24 um. At 24 um and a placement density of 0.75, global routing overflowed 1,128
times at the spine's north end, where the rasterizer's inputs, the aligner and
the slot ring meet (record T4). A trial global route of the same netlist at
24 um and a density of 0.5 left 147 overflows after five rounds of rip-up, and
at 30 um 31, which the flow's 30 rounds cleared (record T5).

The routed partition's height of 588 rows is an odd multiple of four, so all
four copies land on the rows and the M4 tracks, and the four clock pins lie
15.297 um either side of the die centre in x and 85.296 um either side of it
in y.

Pins
~~~~

Pins are found by name and placed on tracks, at the die edge, before
placement. Nothing moves them afterwards.

=============================  =============  =====  ==============================================
ports                          edge           layer  placement
=============================  =============  =====  ==============================================
clk                            north          M5     track nearest the die centre
rst_n, rast_quad_*, apb_*,     north          M5     eastward from clk, in that order
scan_*
rast_prim_*                    north          M5     westward from clk
shN_*, N = 0 and 2             west           M4     level with the u_partN pin of the same name
shN_*, N = 1 and 3             east           M4     level with the u_partN pin of the same name
=============================  =============  =====  ==============================================

North pins take every M5 track, with four free tracks between groups and each
bus in index order, so that all of them lie over the spine and each wire can
leave its pin straight down its own track. With the pins two tracks apart and the
scan ports west of ``clk``, about 13 um of pins lay over ``u_part0``, and
detailed routing stalled at 346 violations where their wires turned into the
spine (record T5). A shader link pin on the same M4 track as its partition pin
gives a straight wire across the edge channel, where its port buffer sits.

Clock corridor
~~~~~~~~~~~~~~

The clock tree runs from the ``clk`` pin down the middle of the spine on M7 and
branches on M6 to the four partition clock pins and to the top's own tap at the
die centre. A corridor 4 um wide (``CLOCK_CORRIDOR``) is kept free of supply
straps for it:

* on M7, a column centred on the die centre, over the full height;
* on M6, a row across the spine centred on each partition clock pin row, and
  one centred on the die centre.

The grid is built with obstructions over the corridor, which are removed
afterwards, so that only the clock can use it.

H-tree
~~~~~~

The H-tree carries ``clk`` from its pin at the north edge to five taps: the
clock pins of the four partitions (``u_part0/clk`` to ``u_part3/clk``) and the
root of the top's own tree. It is built by ``flow/hpxl_top/htree.tcl`` before
clock tree synthesis, and every position comes from the die, the rows and the
partition clock pins, found by query. The table gives the stages in order from
the pin, with the cells of record T19.

===============  ================================  ==================================================  ===================
stage            instances                         drives                                              cell (T19)
===============  ================================  ==================================================  ===================
root             ``htree_root``                    ``htree_trunk_segment_1``                           BUFx24_ASAP7_75t_SL
trunk repeaters  ``htree_trunk_1``, ``_2``         ``htree_trunk_segment_2``, ``htree_trunk``          BUFx24_ASAP7_75t_SL
centre           ``htree_centre``                  ``htree_spine``                                     BUFx24_ASAP7_75t_SL
north row        ``htree_north``                   ``htree_north_row``                                 BUFx4_ASAP7_75t_L
south row        ``htree_south``                   ``htree_south_row``                                 BUFx4_ASAP7_75t_R
north leaves     ``htree_u_part0``, ``_1``         ``htree_u_part0_clk``, ``_1_clk``                   BUFx8_ASAP7_75t_L
south leaves     ``htree_u_part2``, ``_3``         ``htree_u_part2_clk``, ``_3_clk``                   BUFx8_ASAP7_75t_SL
top chain        ``htree_top_1`` to ``_4``         ``htree_top_chain_1`` to ``_3``, ``htree_top_tap``  BUFx4_ASAP7_75t_SL
===============  ================================  ==================================================  ===================

The root stands below the ``clk`` pin in the top row of the core, and the trunk
runs down the die's centre line to the die centre in equal segments of at most
60 um (``HTREE_SEGMENT``), 57.2 to 57.5 um on T19. The centre buffer drives the
spine net to the two row buffers, 85.1 um north and 85.3 um south of it, and
each row buffer drives the two leaves of its row. A leaf stands at the end of
the row's segment in the spine, beside the clock pin that it drives. The top's
chain hangs below the centre buffer in place of the spine wire and buffers of
the partition branches, and its last net, ``htree_top_tap``, ends at the top's
tap. Every cell and net of the tree is fixed and marked dont_touch.

Each stage is sized, leaves first, to the smallest SLVT buffer whose loads see
at most 30 ps of slew at SS (``HTREE_SLEW``) on placement estimates, which keeps
the H-tree's delay low for the shared insertion budget. On T20 the leaves and
the row buffers met it (23.4 to 26.8 ps). The trunk stages and the centre took
the largest size in ``HTREE_BUFFERS`` and stayed above it, at 37.5 to 38.4 ps on
the trunk and 63.6 ps on the spine. The length of the top's chain (one to five
buffers) and then the size of each of its buffers are chosen for the least
spread of the five tap arrivals at SS and FF. On T20 four BUFx4 buffers gave
2.9 ps. ``clock_tree_synthesis -clk_nets`` then builds only below the top's
tap, the APB clock and the clock gates' outputs.

The tree builder clusters registers under leaf buffers only in a tree of 200
sinks or more. Each APB clock gate drives 131 to 163 registers, so its tree is
a plain H-tree over their spread, with its leaf buffers at the H-tree's branch
points. The APB registers have no timing pressure and spread over about 56 by
173 um, into the channels beside the partitions, and a branch point that falls
on a partition has its buffer legalized into the spine, up to 70 um from its
registers. That leaf wire set T19's worst clock slew (55.0 ps at TT, on
``clknet_4_14__leaf_u_apb/transfer_clk``). After the tree is built, the
registers of each gate are therefore grouped again by position into as many
groups as the tree has leaves, each leaf buffer drives one group from its
centre, and every other buffer of the gate's tree moves to the centre of its
loads (``flow/hpxl_top/gated_leaves.tcl``). On the clock tree of T19's flow
this took the widest leaf of the transfer register's tree from 74 to 15 um
(half-perimeter) and the worst leaf slew at TT on estimates from 59.6 to
20.1 ps.

After the tree is built, delay buffers go one at a time between the top's tap
and the root of its own tree until the mean insertion of the top's registers
below the tap is nearest to the partition's, read from the clock tree path arcs
of the partition's slow view at the slew of its clk pin. On T20 one buffer
took the top's insertion from 221.5 ps to 239.6 ps against the partition's
234.8 ps at SS, so the top's tap is that buffer's input, ahead of
``htree_top_root``, the root buffer of the top's tree.

Tap balance on the routed wires
"""""""""""""""""""""""""""""""

The tap chain is chosen on estimated wires. On the routed database the
partition branches, whose delay is mostly wire, and the top's chain, whose
delay is mostly cell, move apart, so the final stage balances the taps once
more (``flow/hpxl_top/eco_taps.tcl``). Groups of the tree's buffers (the four
leaves, the two leaves of one row, the two row buffers, one row buffer, each
buffer of the top's chain) take the next slower threshold voltage, one group
at a time, while that narrows the widest spread at SS and FF. On T20 the spread
went from 20.3 ps to 4.3 ps. Both row buffers moved from SLVT to LVT and the
south one on to RVT.

Layers
""""""

Estimates treat the tree's wires as M6 (``set_wire_rc -clock``). The global
router holds every clock net that drives no register to M6 and M7
(``set_routing_layers -clock M6-M7`` in ``flow/hpxl_top/route_pre.tcl``). That
takes the trunk, the spine, the rows and the top's chain, and the upper levels
of the top's own trees. The leaf nets from the four leaf buffers to the
partitions' ``clk`` pins end on the partitions' M4 and M5 pins and drive
registers inside them, so they keep the signal range. Up to T11 clock nets
took M4 to M7, because held to M6 and M7 in T4 the roots of the APB clock
gates' trees overflowed about 180 times over. T10 then had only 139.6 of the
tree's 414.0 um on M6 and M7, with the trunk and spine on M5 and the rows on
M4. On T11's clock tree, the rule routed globally without overflow, and
detailed routing put the tree on these layers (record P11 and T12, clock
layers trial), as it did on T19:

=====  =========  ==========  =========
layer  T10 (um)   trial (um)  T19 (um)
=====  =========  ==========  =========
M2     3.12       3.79        3.51
M3     3.62       3.10        2.70
M4     59.85      4.39        5.89
M5     207.81     1.09        2.39
M6     6.05       59.65       78.02
M7     133.50     339.65      339.66
=====  =========  ==========  =========

What is left below M6 is pin access at the buffers and the leaf nets' ends.

Tap report
""""""""""

``scripts/htree_report.tcl`` follows the tree from the ``clk`` pin through its
buffers to the five taps. It lists the buffers with their cells and locations,
the routed length of each net by layer, and the clock arrival at each tap from
the ``clk`` pin at each corner. Length on any layer other than M6 and M7 is
flagged. The report fails when a tap is missing or is not reached through the
tree's buffers, when a load on the tree is neither a buffer nor a tap, when the
five arrivals spread by more than 15 ps (``HTREE_TAP_SPREAD``) early or late,
when some nets of the tree are routed and others are not, or when a figure
cannot be read. It is run in three places:

* at the end of ``htree.tcl``, on placement estimates at SS and FF, into
  ``4_htree.rpt``, where a failure stops the clock tree stage;
* by ``make htree-report-slow`` and ``htree-report-fast``, on the final
  database with sign-off's extracted parasitics, one corner per session;
* by ``make htree-report-fault``, on a copy of the final database in which the
  leaf of ``u_part0`` is a hold buffer (HB1xp67), where it must fail on the
  spread.

The figures of T19 come from the second of these.

=========  ================  ========  ========  ========  ========
tap        pin               SS early  SS late   FF early  FF late
=========  ================  ========  ========  ========  ========
u_part0    u_part0/clk       207.0     233.8     139.8     157.7
u_part1    u_part1/clk       207.0     233.8     139.9     157.8
u_part2    u_part2/clk       205.5     232.5     137.5     155.2
u_part3    u_part3/clk       205.6     232.5     137.6     155.3
top        htree_top_root/A  206.5     233.7     140.9     159.0
spread                       1.4       1.4       3.4       3.8
=========  ================  ========  ========  ========  ========

All arrivals are in ps. The clock tree stage's own tap check, after the delay
buffers, writes ``4_htree_taps.rpt``, and the final report's writes
``6_htree_taps.rpt``.

Net names
"""""""""

Verilog keeps instances and nets in one namespace, so no net of the tree takes
the name of a buffer. Up to T10 the tree named eleven of its nets like its
buffers, and the final stage renamed them with the suffix ``_net``
(``flow/common/net_names.tcl``, record T6). T10's database holds those names
(``htree_trunk_1_net``, ``htree_north_net``, ``htree_u_part0_net`` and the
like). ``net_names.tcl`` still renames any net that shares a name with an
instance, but the tree no longer gives it one.

Power grid
~~~~~~~~~~

Pitch is the distance from one VDD strap to the next, and a VSS strap runs
beside each VDD strap. The core grid covers the spine and the channels. Over
each partition, and 1.08 um around it, a grid of its own replaces the core
grid's M6 and M7 with denser straps, because the four partitions draw 97% of
the top's current (80.2 mW each against 330 mW for the block, record T6) and
it must reach M8 within a few microns of the partition's M5 supply pins.

=====  ===========  ========  ========  ==================================================
layer  direction    width     pitch     use
=====  ===========  ========  ========  ==================================================
M1     horizontal   0.018 um  0.54 um   cell rails, following the rows
M2     horizontal   0.018 um  0.54 um   cell rails, following the rows
M5     vertical     0.12 um   5.4 um    spine and channels, clear of the partitions
M6     horizontal   0.288 um  5.4 um    spine and channels
M6     horizontal   0.288 um  2.7 um    over the partitions, joined to their M5 supply pins
M7     vertical     0.544 um  10.8 um   spine and channels
M7     vertical     0.544 um  1.8 um    over the partitions
M8     horizontal   1.7 um    5.4 um    supply only
M9     vertical     1.7 um    5.4 um    supply only, and the top's supply pins
=====  ===========  ========  ========  ==================================================

Straps of 1 um and wider need 1 um of spacing on M8 and M9, and neither layer
may be wider than 2 um. Runs T8 and T9 were built with M9 straps of 4.4 um at
10.8 um, which broke that width. Vias between M6 and M7 use a cut pitch of 0.078 um, and those
between M8 and M9 one of 0.114 um, because the default via arrays break the
cut spacing rules on those layers. Every supply pin is checked on its net, and
each net is checked for connection, when the grid has been built.

The core grid's M5 pair nearest the spine's west edge straddles that edge, so
the partitions' halo cuts it to stubs 6 to 10 um long in the north, middle and
south channels, each with a column of vias down to the rails. Cells are kept
out from under these stubs by placement blockages 0.54 um wider on each side.
Up to T19 the first detailed route ended after 30 passes with one M3 spacing
marker against the VSS stub at the spine's north-west mouth, where four of the
top tree's BUFx12 leaf buffers sat under it.

The partitions' grid stops 5 um short of each partition's spine edge, because
the spine's routing spills over those edges. With its straps up to the edge,
global routing overflowed at the north end of the spine and did not converge
after repair (record T7).

The static drop share of the top is 2%. The drop analysis joins each
partition's current to the middle of each of its full-height M5 supply pins, so
the partitions' M6 grid is offset to put one VDD and VSS pair across that row,
which is also the row of the partition clock pins. The clock corridor's M6
keep-out there reaches 2 um into each partition, so that pair stops short of
the clock pin. The offset follows from the partition height, the halo and the
floorplan, and must be checked again if any of them changes. On T6's grid the
drop was 8.5% on VDD: about half of it in M8, M9 and the feed from the bumps,
a quarter in M6 and M7, and the rest along the partition pins between their
middle row and the nearest M6 strap.

Sign-off feeds the top's grid from the package's bumps: a square grid at a 50
um pitch centred on the die, VDD and VSS alternating. A bump's via array covers
its 16 um pad, so it feeds every M9 strap of its net under the pad, at points
1.6 um apart. ``make hpxl_top-bumps`` writes these feed points into
``signoff/hpxl_top.bumps.toml`` from the routed database.

Placement
~~~~~~~~~

The top's cells are placed at a density of 0.5, and timing is judged at SS and
FF. At 0.75 the north 100 um of the spine were 55 to 70% full while its south
half held almost nothing, and global routing overflowed there (record T4). At
0.5 the logic spreads down the spine to about 140 um from the south edge.

The retiming stages of ``u_spine`` are spread along the spine by placement
regions. Each of its registers is found by tracing from the partition pins
through logic alone: a register that reaches a partition pin directly is one
stage from it, the register before it two stages, and so on, and registers
behind partition outputs are counted the same way. Stage k of n counted from a
partition pin aims at k/(n+1) of the way from that pin to the north edge, and a
register that serves several partitions, such as a broadcast stage, aims at
the mean of its aims. The registers that take rasterizer inputs directly aim
at the north edge.

Registers with nearby aims share a band across the spine, sized for their area
at the placement density and at least eight rows tall. Bands less than eight
rows apart are merged, because thin regions leave the global placer unstable.
With the routed partition there are seven bands (placement log of record T5).
The broadcast's last stage is band 2, its first stage shares band 4 with the
north quad streams' last stage, and band 6 holds the rasterizer input
registers.

=====  =========  ===================
band   registers  y (um)
=====  =========  ===================
0      144        167.40 to 171.45
1      16         173.88 to 176.04
2      257        227.61 to 234.63
3      160        256.23 to 260.55
4      417        284.58 to 295.65
5      160        317.25 to 321.57
6      388        335.34 to 345.60
=====  =========  ===================

Only these registers are bound to regions. A region that covered the whole
spine would keep every cell added later, such as repair buffers, out of the
spine, and the legalizer could not place them, so the rest of the top's logic
is placed freely. Buffers added later join no band.

Scan and port budgets
~~~~~~~~~~~~~~~~~~~~~

The top's flops form 8 chains of their own, and each partition copy's 8
chains run through ports of the top, so the top has 40 pairs of scan ports,
all on the north edge. The flow buffers a port only where it meets logic, and
not where it meets a partition pin, so the scan stitch places a buffer at each
partition chain's port itself. Without it the outside driver of ``scan_in[23]``
saw 251 um of wire to ``u_part2`` (record T6).

The functional mode's port budgets for the rasterizer, the shader links and APB
are the specification's. The test ports' are the top's own.

==================  ==========  ==========  ==============================================
ports               max (ps)    min (ps)    reason
==================  ==========  ==========  ==============================================
``scan_en``         445 in      0 in        half a cycle
``scan_in``         200 in      0 in        the partitions take ``scan_in`` 400 ps after
                                            the clock, and the top's longest scan wire,
                                            from the north edge to a south partition,
                                            takes about 150 ps at SS
``scan_out``        445 out     0 out       half a cycle
==================  ==========  ==========  ==============================================

The APB chain's ports are timed against ``apb_pclk``, at 445 ps each way, and
in the shift mode every port has 1 ns each way.

Repair and routing
~~~~~~~~~~~~~~~~~~

The global router derates M2 to M5 by 0.15 and M6 and M7 by 0.05, against the
platform's 0.25 on every layer, because the north end of the spine carries the
rasterizer's 276 inputs, the aligner and the 256-bit broadcast side by side.

Repair at placement and global route works to 30% under the slew limit
(``SLEW_MARGIN``). On T6 the routed slews of the spine's broadcast came out up
to 1.7 times the global-route estimate, from coupling between its parallel
wires on M7, and 48 pins went over the limit. Global route also splits nets of
more than 32 loads, since a select net of 115 loads in the ring routed at 338
ps against an estimate of 216 ps, from the resistance of its M2 and M3 tree.
Repair after global route uses the platform's signal-layer capacitance scaled
by 1.5, because extraction of T6 put 1.5 to 1.8 times that figure on the top's
routed wires.

The split buffers of that repair are the smallest buffer, placed at the
driver, and the scan enable's share of them reached 392 ps as routed (T8a).
Even on the scaled estimate, 43 of them stood over 85% of the limit on the
routed wires of T16 to T19, and resizing them on the routed database cost a
second detailed route of the whole top. The routing stage therefore sizes
drivers once more on its final global routes, after the stock repair and
before detailed routing (``flow/hpxl_top/grt_resize.tcl``). The driver of
every net with a pin over 55% of its limit (``HPXL_GRT_RESIZE_MARGIN``) takes
the smallest stronger size of the same cell and threshold voltage that brings
the net under that ceiling, a buffer already at its largest size has the
farther half of its loads moved to a new buffer of its cell, and only the
nets of the changed cells are routed globally again. A partition pin's limit is
the ``max_transition`` of the partition's slow view. Flops and partition
outputs are left as they are and listed.

The ceiling was checked against the routed wires of the 1.0 rebuild. There
the routed slew came out at a median of 0.85 times the global-route estimate
and at most 1.33 times (nets of the aligner), the repair at global route had
left 41 of the 42 nets over 85% as routed over 75% on the estimate, and the
last one stood at 68% there. The routed database is then checked before the
final report. ``flow/common/eco_resize.tcl`` extracts the routed wires and
gives the driver of every net still over 85% of the slew limit
(``HPXL_ECO_RESIZE_MARGIN``) the smallest stronger size that brings the net
under that ceiling. Only when it changes a cell, or when
detailed routing left a marker, does ``flow/common/eco_route.tcl`` apply the
sizes to the database as it was routed, legalize the resized cells with every
other cell locked, and route the whole level again from new guides. Routing
only the nets of the resized cells, with the other wires kept, stopped on a
pin without an access point (DRT-1231) on a trial.

The final report's timing ECO swaps threshold voltages on the routed database
as in the partition, after the H-tree's tap balance, through the top's own
script (``flow/hpxl_top/eco_swap.tcl``), which runs the partition's swaps with
the top's steps. A hold path whose gates are all at the slowest voltage, such
as a scan chain link from one flop's QN straight to the next flop's SI, gets
its launching flop slowed ahead of the gate swaps
(``flow/hpxl_top/eco_hold_flops.tcl``), and so does every hold path that the
gate swaps leave under the 8 ps margin, after them; the flop's output keeps
the setup margin. In T23 the one gate of a path, an inverter, could not be
slowed, and the path missed hold at FF by 0.989 ps.

The slew ECO leaves a net whose driver is a flop as it is, since the scan
flops have no stronger size that the flow may use, and its own route lays the
resized nets anew. In T16 two spine pins fed by ``bc_data_stage`` flops
(SDFHx1, two loads) ended at 330.0 and 321.9 ps against 320 ps, reported by the
timing ECO after its swaps. The timing ECO now has a slew step
(``flow/hpxl_top/eco_slew.tcl``) after the flops' hold swaps: the driver of
each net with a pin over its limit on the final wires, a flop included, takes
the next faster threshold voltage of the same cell, which keeps the footprint
and the routed wires. A partition pin's limit is the ``max_transition`` of the
partition's slow view. The swap stays only where it lowers the net's worst
slew and leaves hold at the driver's output at the 8 ps margin; a net left over
is listed in the ECO's log. A swap that follows stays when the worst slew at
the cell pins of its nets is no worse than before, or under 90% of the
cells' own limit (``flow/hpxl_top/eco_slew_guard.tcl``); on nets that reach a
partition pin, under 90% of the least slew limit in the design, a partition
input's at FF (18.6 ps in T23). Up to T23 that least limit applied to every
net, so that a hold swap stayed only on nets under 16.7 ps, and T23's ECO
undid four. On T19 the step took the drivers of the
spine nets ``_0929_`` and ``_0936_`` (SDFHx1) from LVT to SLVT, which brought
them from 103% and 101% to 91% and 88% of their limits, and left no pin over
its limit.
