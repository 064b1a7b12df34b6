Hambledon-PXL integration notes
===============================

The block ``hpxl_top`` is delivered as a hard macro, and a GPU places eight of
them, one for each raster engine. Each copy takes primitives and quads from its
rasterizer at the north edge and sends waves to four shader arrays over links
on its west and east edges. Its function, ports and registers are given in the
specification and the interface document.

Figures come from the top's run of record T19 and the partition's run P18, one
``make signoff`` from an empty build folder at commit 9b7e6e9 (release 1.0),
with sign-off's own extraction and 5% OCV unless a table says otherwise. Each
figure names its run, and it will move with the next run of record. Figures
that rest on the register files' typical-only views are estimates (see
`Estimates`_). Both levels passed sign-off in that run, and every project
check passed.

Outline
-------

=================================  ==============================================  ==============
item                               value                                           run
=================================  ==============================================  ==============
die                                259.902 x 346.680 um (90,102.8 um2)             T19 sign-off
core                               257.742 x 344.520 um, 1.08 um inside the die    T19 sign-off
signal layers                      M1 to M7 (routed wires on M2 to M7)             T19 sign-off
supply layers                      M1, M2 and M5 to M9; supply pins on M9 alone    T19 database
partition copies                   four ``hpxl_part``, 106.542 x 158.760 um each   P18, T19
standard cells                     23,663 at the top, 55,881 in each partition     T19, P18
register files                     28, seven in each partition                     P18
=================================  ==============================================  ==============

The arrangement inside the die (spine, partition copies, clock corridor and
grid) is described in the top level document.

Orientation
~~~~~~~~~~~

The block can be placed in four orientations. A quarter turn is not allowed,
because it would put the north pins and the M9 supply straps across their
layers' preferred direction.

===========  ===============  =============  =============  ================  ================
orientation  rasterizer edge  links 0 and 2  links 1 and 3  origin x (um)     origin y (um)
===========  ===============  =============  =============  ================  ================
R0           north            west           east           0 mod 0.048       0 mod 0.048
MX           south            west           east           0 mod 0.048       0 mod 0.048
MY           north            east           west           0.042 mod 0.048   0 mod 0.048
R180         south            east           west           0.042 mod 0.048   0 mod 0.048
===========  ===============  =============  =============  ================  ================

The origin is the lower left corner of the placed outline, in um. With these
origins every signal pin lands on the kit's M4 and M5 tracks (offset 0.012 um,
pitch 0.048 um). The die width is 5,414.625 track pitches, so a copy mirrored
in x needs the offset of 0.042 um. An origin x on a multiple of 0.432 um (R0
and MX) or 0.378 um plus such a multiple (MY and R180), with y on a multiple of
2.16 um, also meets the placement grid of 0.054 by 0.27 um. The partition
copies inside the top are placed on the same grid.

Keep-outs
~~~~~~~~~

The block draws on every layer from M1 to M9 over its core, so nothing of the
chip may be drawn over the die on those layers. Only the package's bumps lie
above it. Cells of the chip may abut the die edge: the block's cells and rails
stay 1.08 um inside it, and its pins reach the edge. Sign-off judged DRC on
the die alone, and on 182 of its 910 windows (T19), so spacing across the die
edge must be checked in the chip.

Pins
----

The block has 1,230 signal pins, every one at the die edge on a track, and 95
supply pins on M9. North pins are on M5 (0.024 by 0.240 um), and the shader
link pins on M4 (0.240 by 0.024 um). Positions are pin centres from the die's
lower left corner in R0, read from the abstract of T19, which is written from
its routed database.

North edge
~~~~~~~~~~

The north pins lie over the spine, on consecutive M5 tracks within a group,
with three or four free tracks between groups. ``clk`` is on the track nearest
the die centre (x = 129.951 um). Buses run in index order from west to east.

====================================================  =====  ====================
pins, west to east                                    count  x (um)
====================================================  =====  ====================
``rast_prim_data[0]`` to ``[207]``,                   210    119.724 to 129.756
``rast_prim_ready``, ``rast_prim_valid``
``clk``                                               1      129.948
``rst_n``                                             1      130.140
``rast_quad_data[0]`` to ``[67]``,                     70     130.380 to 133.692
``rast_quad_ready``, ``rast_quad_valid``
``apb_*`` in name order, from ``apb_paddr[0]``        83     133.932 to 137.868
to ``apb_pwrite``
``scan_en``, ``scan_in[0]`` to ``[39]``,              81     138.108 to 141.948
``scan_out[0]`` to ``[39]``
====================================================  =====  ====================

Shader links
~~~~~~~~~~~~

Link N leaves beside ``u_partN``, on the west edge for links 0 and 2 and on the
east edge for links 1 and 3. Each link has 196 pins in two groups, level with
the partition's own wave pins in the channels between its launch banks. The
east links have exactly the y positions of the west links beside them. The
south links mirror the north ones, so their bit order runs the other way.

=====  ==================  =====================================================  =============
link   y (um)              pins, south to north                                   pitch (um)
=====  ==================  =====================================================  =============
0, 1   226.380 to 231.036  ``wave_data[97]`` to ``[191]``, ``wave_hdr``,          0.048
                           ``wave_last``, ``wave_valid``
0, 1   266.988 to 276.300  ``retire``, ``wave_data[0]`` to ``[96]``               0.096
2, 3   70.380 to 79.692    ``wave_data[96]`` to ``[0]``, ``retire``               0.096
2, 3   115.644 to 120.300  ``wave_valid``, ``wave_last``, ``wave_hdr``,           0.048
                           ``wave_data[191]`` to ``[97]``
=====  ==================  =====================================================  =============

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are M9 straps 1.7 um wide that run the height of the core
(y = 1.071 to 345.609 um). Each net repeats every 5.4 um, and the two nets
alternate 2.7 um apart. The first strap from the west is ``VSS`` at x = 2.23 to
3.93 um, and there are 48 ``VSS`` and 47 ``VDD`` straps (T19 abstract).

Clocks
------

``clk`` (889 ps) enters at the north edge and drives an H-tree down the spine
to one tap for each partition and one for the top's own tree. ``apb_pclk``
(5 ns) is asynchronous to ``clk`` and clocks the APB slave and register file
alone. Every port budget counts from the mean clock arrival at the block's own
port registers, so for chip-level balancing the ``clk`` and ``apb_pclk`` pins
should be taken as sinks with the mean insertion below.

=================================================  ==============  ==============  ====================
figure                                             SS              FF              source
=================================================  ==============  ==============  ====================
``clk`` insertion, mean at port registers          429.1 ps        289.9 ps        T19 sign-off
``clk`` insertion, all registers, late             423.2 to 486.4  282.6 to 327.2  T19 clock report
``clk`` insertion, top registers, early            371.6 to 417.4  249.4 to 287.0  T19 clock report
skew, flat over both levels (limit 100 ps)         63.2 ps         44.6 ps         T19 clock report
skew at the port registers (limit 44.45 ps)        15.0 ps         12.6 ps         T19 sign-off
H-tree tap spread, late (limit 15 ps)              1.4 ps          3.8 ps          T19 clock report
``apb_pclk`` insertion, mean at port registers     208.4 ps        131.1 ps        T19 sign-off
``apb_pclk`` skew at the port registers            33.4 ps         23.4 ps         T19 sign-off
=================================================  ==============  ==============  ====================

At TT the mean insertion is 338.8 ps for ``clk`` and 158.6 ps for ``apb_pclk``.
The worst clock slew at a register at TT is 55.0 ps. The partition's own tree
adds 212.9 to 252.6 ps (late, SS) behind each partition clock pin (P18 clock
report), and the four partition clock pins see 232.5 to 233.8 ps from ``clk``
(late, SS, T19). The block was closed with 27 ps of setup and 10 ps of hold
uncertainty on both clocks.

In the scan shift mode both clocks run at 10 ns (100 MHz).

Resets
------

``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the APB domain. Both
are active low and asynchronous, and each passes its own two-stage
synchronizer at the top. The partitions synchronize ``rst_n`` again. Each
reset must be held for at least 8 cycles of its own clock, with the clock
running.

The two resets can be asserted and released in either order. After ``rst_n``
is released the ``clk`` domain asks the APB domain for a fresh copy of the
committed configuration, and ``rast_prim_ready`` and ``rast_quad_ready`` rise
only once every partition has returned its queue credits and the copy has been
applied. The APB domain sends that copy only while ``apb_pclk`` runs with
``apb_presetn`` released. A copy already sent when ``apb_presetn`` is asserted
may still be applied. Otherwise it is sent, with the defaults, once the APB
reset is released. What a reset of one domain alone does is given in the
specification (section Resets).

The first accesses after a reset behave as follows.

=====================  ==============================================================
port                   first access after its reset
=====================  ==============================================================
rasterizer             a transfer takes place only in a cycle with ready high, and
                       ready is low in reset and until the configuration copy has
                       been applied, so a primitive or quad may be offered at any time
shader links           no beat leaves in reset, each link starts with 8 wave credits,
                       and ``retire`` is ignored in reset, so the shader end of every
                       link must be reset together with ``rst_n``
APB                    ``apb_pready`` is low while the synchronized reset is asserted,
                       so an access in the first cycle after ``apb_presetn`` rises
                       waits, and software reads ``COMMIT`` until busy is clear before
                       it writes it
=====================  ==============================================================

The bench runs ``clkreset`` and ``apbreset`` apply each reset alone in
mid-traffic with an access in the first cycle after it, and ``apbreset`` also
starts with ``apb_pclk`` stopped and ``rst_n`` released first. Both pass at the
top on the RTL and on the synthesized and final netlists (T23 and T24
sign-off).

Power
-----

Supply grid
~~~~~~~~~~~

=====  ==========  ========  ========  ==================================================
layer  direction   width     pitch     use
=====  ==========  ========  ========  ==================================================
M8     horizontal  1.7 um    5.4 um    over the whole core, VDD and VSS 1.0 um apart
M9     vertical    1.7 um    5.4 um    over the whole core, VDD and VSS 1.0 um apart; the
                                       block's supply pins
=====  ==========  ========  ========  ==================================================

The grid below M8 is given in the top level document (section Power grid).

Feed points
~~~~~~~~~~~

Sign-off's drop analysis feeds the grid from the package's bumps. They sit on a
square grid at a 50 um pitch, centred on the die, with 16 um pads, VDD and VSS
alternating. The die takes 5 columns and 6 rows, with bump centres at
x = 29.951 + 50i um and y = 48.340 + 50j um, VDD where i + j is even. A bump's
via array feeds every M9 strap of its net under its pad, at points 1.6 um apart
over the pad's height. That gives 450 VDD and 420 VSS feed points: three straps
under each pad, and two under the three VSS bumps over the spine.
``make hpxl_top-bumps`` writes these points into ``signoff/hpxl_top.bumps.toml``
with ``scripts/bumps.tcl``, and the file in the repository is identical to the
one written from the routed database of T19. A chip that feeds the block from
fewer or other points must analyse the drop again.

Current and drop
~~~~~~~~~~~~~~~~

The block draws 330.1 mW at TT (0.7 V) on the bench's sustained workload, about
472 mA on each rail (T19 sign-off). The four partitions take 80.27 mW each
(P18 sign-off), and the top's own logic the remaining 9.0 mW. Activity comes
from a run without cell delays, so glitch power is left out. Of each
partition's power, 52.1 mW are the register files' (an estimate).

The static drop limit of 3% per rail is shared between the levels, 1% for the
partition and 2% for the top, because their drops add. The analysis takes the
supplies as ideal at the feed points, so the package's drop is not included.

=========  ======  ========  ========  ===========================
level      share   VDD       VSS       run
=========  ======  ========  ========  ===========================
partition  1%      0.494%    0.478%    P18 sign-off
top        2%      1.578%    1.739%    T19 sign-off
sum        3%      2.072%    2.216%
=========  ======  ========  ========  ===========================

The partition's worst drop is at the clock buffer ``clkbuf_regfile_6`` (VDD)
and at its header table (VSS), and the top's at ``u_part1`` (VDD) and
``u_part2`` (VSS).

Port budgets and latency
------------------------

The block was closed with the budgets below, counted from the mean clock
arrival at its port registers (see `Clocks`_). A maximum input delay is the
time the chip may take from its clock edge to the block's pin, and a maximum
output delay the time it needs from the pin to its own register. Every minimum
delay is zero: an input may change at the clock edge, and an output changes no
earlier than it, both counted as above. Every input, clock pins included, is
driven by a ``BUFx4_ASAP7_75t_L``, and every output drives 4 fF.

===============================================  ==========  ==========  ==========
ports, functional mode                           clock       input (ps)  output (ps)
===============================================  ==========  ==========  ==========
``rast_*`` inputs                                ``clk``     355
``rast_prim_ready``, ``rast_quad_ready``         ``clk``                 445
``sh*_retire``                                   ``clk``     445
``sh*_wave_*``                                   ``clk``                 445
``apb_*`` but the clock and reset                apb_pclk    2,000       2,000
``scan_en``                                      ``clk``     445
``scan_in``, ``scan_out`` but bit 32             ``clk``     200         445
``scan_in[32]``, ``scan_out[32]``                apb_pclk    445         445
===============================================  ==========  ==========  ==========

In the scan shift mode every port has 1 ns each way. ``rst_n`` and
``apb_presetn`` enter only their synchronizers and are bounded to one period of
their clock (889 ps and 5 ns) without a hold check. The ``scan_in`` budget is
tighter than the others because the partitions take their scan inputs 400 ps
after the clock and the top's longest scan wire takes about 150 ps at SS.

The worst port paths of T19 at sign-off are setup +30.9 ps at SS from
``rast_prim_data[193]``, output setup +47.0 ps at SS to ``rast_quad_ready`` and
output hold +39.1 ps at FF to ``apb_prdata[26]``. The slew limit is 320 ps at
SS, and no pin is over it. The top's sign-off times each partition copy by its
Liberty view, and flat timing across both levels gives setup +2.8 ps at SS and
hold +27.1 ps at SS and +1.3 ps at FF (T19 flat timing).

================================================  ==================  ==============
latency, quad taken at the north edge to its      cycles of ``clk``   source
first sample beat, forced launch, no contention
================================================  ==================  ==============
measured                                          20 (limit 24)       T19 bench
pipeline table of the specification               19 to 21
================================================  ==================  ==============

The bench's sustained workload gives 7,980 samples per 1,000 cycles against a
goal of 7,800 (T19 sign-off).

Scan
----

The block has 40 scan chains, with ports ``scan_in[39:0]`` and
``scan_out[39:0]`` on the north edge. Each chain stays in one clock domain.
``scan_en`` selects the scan inputs and also enables every clock gate (the
gates' test enable), and it must be held low in the functional mode. Both
clocks shift at 10 ns.

=============  ======================  ==========  =================  ===========
ports          chains                  clock       flops each         run
=============  ======================  ==========  =================  ===========
0 to 7         ``u_part0``             ``clk``     777 to 778         P18
8 to 15        ``u_part1``             ``clk``     777 to 778         P18
16 to 23       ``u_part2``             ``clk``     777 to 778         P18
24 to 31       ``u_part3``             ``clk``     777 to 778         P18
32             top, APB registers      apb_pclk    426                T19
33 to 39       top                     ``clk``     411 to 415         T19
=============  ======================  ==========  =================  ===========

The ASAP7 scan flop has only an inverted output, so every chain inverts at each
stage. The flops of the synchronizers and reset synchronizers are on no chain.
The order of each chain is written to ``scan_chains.txt`` beside the placed
database of each level. A shift simulation through all 40 chains passed on the
routed netlists of T19 and P18 (``make scan-shift-top``). No test patterns are
delivered, and fault coverage was not measured.

Views
-----

``make views`` gathers the hand-off views of both levels into ``build/views``
and reads each one back. KLayout reads each GDS with its abstract and netlist
(``scripts/views_layout.py``). OpenSTA links each level's netlist with its
Liberty view and SPEF, one corner at a time, with the netlist that has supply
pins at TT and the plain one at SS and FF (``scripts/views_readback.tcl``).
The Liberty views' pin limits are checked against the abstracts
(``flow/common/view_limits.py``), and ``manifest.csv`` lists every view with
its source, run and check, and fails on a view that is missing or empty.
``make views-fault`` damages one view of each kind, and each read-back must
then fail.

The target ran at the end of the ``make signoff`` of T19 and P18 and passed.
Every view was written. KLayout read both GDS files with their abstracts,
OpenSTA read back each level's netlist, Liberty view and SPEF at SS, TT and FF,
and every signal pin of the six Liberty views has its limits. The partition's
read-back at TT warned that the register files' cells have no ``VDD`` or
``VSS`` pin for the supply netlist's connections, and passed. The manifest
lists 58 files, each with the run that made it (P18 or T19) and commit
9b7e6e9. ``make views-fault`` then ran on these views, and each read-back
failed on its damaged view for the damage's reason. The last column gives what
that run and the sign-off runs show of each view.

==============================================  ===============  ================================================
view (under ``build/views``)                    read back with   state at T19 and P18
==============================================  ===============  ================================================
``gds/hpxl_top.gds``, ``gds/hpxl_part.gds``     KLayout          built; sign-off found no shape of the database
                                                                 missing and ran its DRC and LVS trace on them
``lef/hpxl_top.lef``                            KLayout          built; same size as the GDS cell, supply pins
                                                                 on M9
``lef/hpxl_part.lef``                           KLayout          built (P18); the abstract the top was built
                                                                 with (T19 sign-off)
``lib/hpxl_top_SS.lib``, ``_TT``, ``_FF``       OpenSTA          built, pin limits on every pin
``lib/hpxl_part_SS.lib``, ``_TT``, ``_FF``      OpenSTA          built (P18), pin limits on every pin
``verilog/LEVEL.v``, ``verilog/LEVEL.pg.v``     OpenSTA          sign-off's export of the routed databases,
                                                                 proved equal to synthesis (T19, P18)
``spef/LEVEL_SS.spef``, ``_TT``, ``_FF``        OpenSTA          sign-off's extraction, every loaded net
                                                                 annotated (T19, P18); read by flat timing
``sdc/LEVEL.func.sdc``, ``.shift.sdc``                           read by sign-off at three corners (T19, P18)
``sdc/hpxl_part.budget.sdc``                                     the partition's functional SDC, read by its
                                                                 sign-off (P18)
``reports/``                                                     flat timing of both modes, clock reports and
                                                                 H-tree tap reports (T19 over P18), all passed
``manifest.csv``                                                 built, 58 files; names P18 and T19 as runs
==============================================  ===============  ================================================

The partition budgets are given in the floorplan document (section Partition
budgets).

Estimates
---------

The kit's register files come with a typical view alone. Timing at SS and FF
uses it with a derate of 10% in place of 5%, so every path into or out of a
register file is an estimate. So is their power, 52.1 mW of each partition's
80.27 mW (P18), and with it the drop at both levels. Of that, 43.3 mW come from
their Liberty, and 8.8 mW are added by the partition's sign-off configuration
(1.2 mW for each 64x64, 1.6 mW for each 128x64 and 0.8 mW for the 32x46).
The kit has no layout for the register files either, so the GDS holds empty
cells in their place, and the chip's GDS must provide them.

ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells'
pins and extracted no device, and the partitions are traced to their pins
without being checked inside.
