T5: top with a wider spine, detailed routing stalled in one corner
==================================================================

Run T4 overflowed global routing 1,128 times at the north end of the spine,
where the rasterizer's inputs, the aligner, the slot ring and the broadcast meet.
T5 rebuilt the top from synthesis against the views of the signed-off partition
(P6) with two floorplan changes, judged first by global route on trial
databases of the same netlist:

=========================  ===========  ===========  ===================
trial, 5 rounds of rip-up  spine (um)   density      overflow
=========================  ===========  ===========  ===================
T4                         24.4         0.75         1,128 (831 on M6)
density alone              24.4         0.50         147
density and spine          30.4         0.50         31
=========================  ===========  ===========  ===================

At 0.75 the spine's north 100 um were 55 to 70% full while its south half held
almost nothing. At 0.5 the logic spreads down the spine to about y = 140 um.
Both changes went into T5 (``SPINE_WIDTH = 30``, ``PLACE_DENSITY = 0.5``), which
widens the die from 253.8 to 259.9 um. With the flow's own 30 rounds of rip-up
the trial's overflow cleared, and so did T5's, in its last rounds:

.. code-block:: text

   congestion-5.rpt 51, -10 48, -15 39, -20 32, -25 18 overflowing cells
   Total          5525913        560172           10.14%             0 /  0 /  0

The repair after global routing then ran without the incremental-route errors
of T4, and left setup at -52.2 ps on ``scan_out[31]``, a chain output of
``u_part3`` that crosses the die to the north edge.

Detailed routing
----------------

Detailed routing did not converge. The violations fell from 8,259 after the
first pass to 370 after the fifth and then stayed between 346 and 360 for three
more passes, at about four minutes a pass on 8 threads, and the run was
stopped. Every violation in the progress report of the fifth pass lies in one
corner, x 110 to 120 um and y 330 to 346.7 um, where the spine meets the north
channel beside ``u_part0``:

.. code-block:: text

   360 violations: Short 146, Lef58EolKeepOut 132, Lef58SpacingEndOfLine 34,
                   Metal Spacing 26, Lef58CutSpacingTable 19, Cut Short 3
   (110, 340) 338, (110, 330) 22
   nets: u_ring/net4311 34, u_ring/net4360 21, u_ring/_1875_ 17, ...,
         rast_prim_data[132] 13, rast_prim_data[46] 12, align_prim[8] 11

The north pins stood two M5 tracks apart, with the rasterizer's primitive port
and the scan ports all west of ``clk``. About 13 um of them lay over
``u_part0``, whose obstruction covers M1 to M5, so their wires came down into
the 8.6 um north channel and turned east into the spine at that corner, beside
the slot ring's logic. The fix (run T6) puts the north pins on every M5 track,
with the scan ports moved east of ``clk``, so that all of them lie over the
spine and each wire can leave its pin straight down its own track.

Not run on T5: the final report, GDS, sign-off, flat timing and the project's
checks.
