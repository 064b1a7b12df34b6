Hambledon-PXL specification
===========================

Hambledon-PXL is the MSAA pixel launcher of a raster engine. It takes primitives
and quads from the rasterizer, evaluates the barycentric planes i and j of each
primitive at every sample that a quad covers, and sends the results in waves of
up to 32 samples to four shader arrays. It runs at 1.125 GHz (889 ps) in ASAP7.
Eight copies serve a GPU, one per raster engine.

The block has two levels. The top ``hpxl_top`` holds the spine logic: plane
alignment, the plane-slot ring, quad steering, spine retiming, the APB register
file and reset synchronizers. The partition ``hpxl_part`` is hardened once and
placed four times (``u_part0`` NW, ``u_part1`` NE, ``u_part2`` SW, ``u_part3``
SE). Each partition serves one shader array. Ports and registers are specified in
the interface document, which also states every ordering outcome.

Normal operation
----------------

The rasterizer sends a primitive (six FP32 plane coefficients and a 16-bit ID),
then the quads that the primitive covers, then the next primitive. The top aligns
each primitive's planes to a fixed-point form (see `Arithmetic`_) and broadcasts
the 256-bit result to all four partitions, which store it in the plane slot
``ID mod 64``. Each quad is masked to its MSAA rate and steered to one partition
by screen-tile interleave. In the partition the quad waits in a 16-entry queue,
is checked against the scoreboard, reads its primitive's planes, and is expanded
into samples. ``LANES`` evaluation lanes compute i and j for one sample each per
cycle. The results are written to the launch banks, and the partition sends them
to its shader array in waves over a 192-bit link with credit flow control.

Sizing
------

``LANES`` is a constant in ``hpxl_pkg``. The planned value is 2, and 1 to 3 are
accepted. At 2 the block sustains eight samples per cycle: each of eight lanes
issues one sample per cycle. At 3 a wave forms in 11 cycles but needs 12 beats, so
the link limits a partition to about 2.7 samples per cycle, and the throughput
target applies only at 2.

``LANES`` stays at the planned 2, since one lane in each partition would give
at most four samples per cycle. Each partition then holds seven register
files: four ``fakeregfile_64x64`` for the plane store, one
``fakeregfile_128x64`` launch bank for each lane and one ``fakeregfile_32x46``
header table. The four partitions hold 28, the number that the block is
planned with. One lane would give 24.

The plan estimated about 24,000 cells for each partition and 16,000 at the top,
112,000 for the block. Synthesis keeps the hierarchy, so every unit keeps its
own modules in the netlist, and ``scripts/unit_cells.tcl`` counts the cells and
their Liberty area by unit from both synthesized netlists:

.. code-block:: text

   HPXL_PART_NETLIST=build/hpxl_part/results/asap7/hpxl_part/base/1_2_yosys.v \
   HPXL_TOP_NETLIST=build/hpxl_top/results/asap7/hpxl_top/base/1_2_yosys.v \
   yosys -q -c scripts/unit_cells.tcl

The tables give its figures for the netlists of runs P8 and T10. A unit's clock
gates, synchronizers and register file wrappers are counted with it, and the
register files themselves are listed apart. The rest is the reset
synchronizers and the cells of the level's own module.

==============  =================  ========  ==========  =======
partition unit  module             cells     area (um2)  area share
==============  =================  ========  ==========  =======
queue           ``part_inq``       7,361     938.8       14.3%
scoreboard      ``part_sb``        2,221     300.5       4.6%
planes          ``part_planes``    4,618     574.1       8.7%
expander        ``part_expand``    6,376     744.0       11.3%
lanes (2)       ``part_lane``      25,797    3,128.1     47.6%
launch          ``part_launch``    6,901     890.5       13.5%
rest                               17        2.0         0.0%
total                              53,291    6,578.1
register files  ``hpxl_rf_*``      7         1,550.1
==============  =================  ========  ==========  =======

==============  =================  ========  ==========  =======
top unit        module             cells     area (um2)  area share
==============  =================  ========  ==========  =======
align           ``hpxl_align``     4,404     512.0       24.2%
ring            ``hpxl_ring``      3,070     391.7       18.5%
steer           ``hpxl_steer``     3,119     380.2       18.0%
spine           ``hpxl_spine``     2,921     433.6       20.5%
APB             ``hpxl_apb``       3,206     392.6       18.6%
rest                               19        2.5         0.1%
total                              16,739    2,112.5
==============  =================  ========  ==========  =======

Each lane takes about 12,900 cells, because it evaluates i and j in parallel
with exact products of the 37-bit mantissas and the 13-bit sample positions
over five pipeline stages. The two lanes hold nearly half of the partition,
and the partition is more than twice the plan's estimate.

The corrected estimate of each level is given below. Placed cells are
standard cells in the routed database without taps, fillers and decaps, as
sign-off counts them. Sign-off's size check counts logic cells without buffers
and ties.

======================  =======  ===========  ===========  =======  ==========
level                   plan     synthesized  logic cells  placed   run
======================  =======  ===========  ===========  =======  ==========
partition               24,000   53,291       48,471       56,585   P8
top, own logic          16,000   16,739       14,880       22,019   T10
block, four partitions  112,000  229,903      208,764      248,359  P8 and T10
======================  =======  ===========  ===========  =======  ==========

Standard-cell area as routed is 7,437 um2 in the partition (P8) and 2,982 um2
at the top (T10), against 6,578 um2 and 2,113 um2 as synthesized.

Primitive flow and the slot ring
--------------------------------

Plane slots form a ring of 64 and slot = ID mod 64. Primitive IDs arrive in
sequence. The first primitive after a reset of the clk domain may carry any ID.
The top keeps, for each partition, a busy bit for each slot. A primitive
is accepted only when its slot is free in all four partitions, every partition
queue has a credit for the close marker of the previous primitive, and the
alignment pipeline can take it.

Accepting primitive P+1 closes P. The top then sends a close marker for P down
every partition's quad stream, behind P's quads. The rasterizer must not present
P+1 until the last quad of P has been taken (a quad that is presented but still
waiting does not count). The quads of a primitive are judged
against the newest accepted primitive:

* ID equal to the newest: the quad is steered.
* ID equal to the newest plus one: the quad waits in the input register, with
  ``rast_quad_ready`` low, until that primitive is accepted. This covers a
  rasterizer that presents P+1 and its first quad in the same cycle.
* any other ID, or no primitive accepted since reset: see below.

While no primitive has been accepted since reset, a quad waits. Once one has, a
quad with any other ID is a protocol error: it is dropped and counted in
``ERR_QUADS``. A quad of a wrong ID counts in ``ERR_QUADS`` alone, whatever its
coverage. A quad is judged when it is taken, against the newest primitive
taken before it, and a primitive taken in the same cycle counts after the quad.
A primitive is not taken while a quad of the newest primitive waits at the port.

In the partition the close marker passes the scoreboard without taking an entry,
waits at the plane read until the slot's broadcast has been written (like a
quad), then clears the slot's written bit and returns the slot to the top on
``rel_valid`` and ``rel_slot``. Only then is the slot free in that partition.
Because the broadcast and the quad stream have different latencies, a marker that
did not wait could free a slot before its late write, and primitive P+64 would
read stale planes.

An open primitive holds a close marker's worth of queue space in every partition,
so in practice about 20 slots are in use at most. The full-ring stall remains as a
guard.

Quad steering and tile size
---------------------------

The steer clears every coverage bit above the quad's MSAA rate (bit ``8p+s`` with
``s >= 2**rate``). A quad left with no coverage is dropped and counted in
``EMPTY_QUADS``, because it would hold a scoreboard entry that no wave frees.

With tile size ``2**T`` quads (T = ``CTRL.TILE``, 0 to 3, default 1), the tile of
a quad is ``tx = qx >> T``, ``ty = qy >> T`` and the partition is
``n = 2 * (ty[0] ^ tx[1]) + (tx[0] ^ ty[1])``. Four tiles in a row or in a column
then reach all four partitions.

A new tile size is applied only when every partition reports ``idle``, every
queue credit has returned to the top (four counters at 16), and the top's own
input, steer and spine stages hold no quad or marker. ``rast_quad_ready`` is low
from the commit until the size is applied. A pixel that changed partition while
an earlier quad on it was still queued or in flight would otherwise escape both
scoreboards. ``idle`` and ``qd_credit`` are registered in the same partition
stage and pass the same number of spine stages, so a returned credit never
arrives together with a stale ``idle``.

Queue credits
-------------

Each partition queue holds 16 entries (quads, close markers and configuration
entries). The top's credit counters reset to zero, and each partition sends 16
``qd_credit`` pulses once out of reset, one a cycle, so that no partition is sent
an entry while it is in reset. Afterwards the partition returns one pulse for each
entry that it pops.

The partition pipeline
----------------------

Units in pipeline order: ``part_inq`` (input register and queue),
``part_sb`` (scoreboard and issue), ``part_planes`` (plane store and written
mask), ``part_expand`` (sample selection), ``part_lane`` (one per lane) and
``part_launch`` (banks, header table, wave assembly and the link).

Scoreboard and issue
~~~~~~~~~~~~~~~~~~~~

The scoreboard holds 16 entries, each a quad position (qx, qy) and a 4-bit pixel
mask (the pixels with at least one covered sample). The quad at the head of the
queue issues unless one of these holds:

* its position equals an entry's and the pixel masks intersect (overlap);
* the scoreboard is full;
* the launch banks lack room for its samples (see `Bank rows`_);
* the plane read and expander cannot take another quad.

Lookup and stall resolve in one cycle, and an entry written in a cycle is seen by
the quad that looks up in the next. An entry is freed when the wave that holds the
quad's last sample has been launched (its last beat sent). Waves leave in order,
so every earlier sample of the quad has left too, and same-pixel samples reach the
shader in primitive order.

A close marker issues without an entry. A configuration entry issues only when
every earlier quad has left the expander, and its value is applied in the cycle
that it issues. It also closes the open wave once every earlier sample is in it.

Plane read
~~~~~~~~~~

The plane store is four ``fakeregfile_64x64`` (one 64-bit quarter of the 256-bit
slot each). A broadcast is written in the cycle after it arrives and sets the
slot's bit in the 64-bit written mask. A quad or marker at the plane read waits
until its slot's bit is set. The read takes two cycles: address register, SRAM,
then output register. No slot is written while a quad of the same slot can read
it, because the ring reuses a slot only after every partition released it.

Sample selection
~~~~~~~~~~~~~~~~

The sample table holds 15 positions, each a signed 4-bit x and y offset from the
pixel centre in 1/16 pixel. Rate r (``2**r`` samples) uses entries
``2**r - 1`` to ``2**(r+1) - 2``, so sample s of a pixel uses entry
``2**r - 1 + s``. Frequency selects the samples of a quad:

* sample: every covered sample, in ascending coverage-bit order (pixel 0 sample 0
  first);
* pixel centre: one sample at offset (0, 0) for each pixel with any covered
  sample, in pixel order;
* centroid: for each pixel with any covered sample, the centre if all its
  ``2**r`` samples are covered, else its lowest covered sample's table position.

Frequency code 3 is taken as pixel centre. The expander emits up to ``LANES``
samples a cycle with no bubble between quads: sample k of a cycle goes to lane k,
and a cycle may hold the end of one quad and the start of the next. A wave's last
sample ends the expander's cycle, so that no bank is written twice in one cycle
when a wave closes in mid-row. The expander starts at most one quad part a cycle,
because the header table takes one entry a cycle.

Pixel p of a quad (0 top left, 1 top right, 2 bottom left, 3 bottom right) lies at
``X = 2*qx + p[0]``, ``Y = 2*qy + p[1]``. A sample at offset (dx, dy) has the
13-bit fixed-point position ``xs = 16*X + 8 + dx``, ``ys = 16*Y + 8 + dy``.

Arithmetic
~~~~~~~~~~

Alignment, at the top, for each plane (a, b, c) with FP32 fields sign ``s``,
exponent ``e`` and fraction ``f``:

#. A coefficient with ``e = 0`` is zero (subnormals are flushed). One with
   ``e = 255`` makes the plane's NaN flag set.
#. Its magnitude is ``m = {1, f}`` (24 bits), or 0 when ``e = 0``. Its effective
   exponent ``x`` is ``e``, or 0 when ``e = 0``.
#. The shared exponent is ``E = max(x_a, x_b, x_c)``.
#. Each aligned mantissa is ``(m << 12) >> (E - x)``, the shifted-out bits
   dropped, negated when ``s = 1``: a 37-bit two's-complement number.

The aligned plane is 120 bits: ``M_a`` [36:0], ``M_b`` [73:37], ``M_c`` [110:74],
``E`` [118:111] and the NaN flag [119]. A NaN flag is also set for an infinite
coefficient.

Evaluation, in each lane, for one plane at (xs, ys):

#. ``S = M_a * xs + M_b * ys + M_c * 16``, exact, as a 52-bit signed number. The
   value is ``S * 2**(E - 166)``.
#. With the NaN flag set the result is 0x7FC00000. With ``S = 0`` it is
   0x00000000.
#. Otherwise let ``L`` be the position of the leading one of ``|S|``. The biased
   exponent is ``R = L + E - 39``. The magnitude is rounded to 24 significant
   bits, to nearest with ties to even; a carry out of the rounding adds one to
   ``R``.
#. ``R >= 255`` gives an infinity of the sign of S. ``R <= 0`` gives a zero of
   the sign of S. Otherwise the result is ``{sign, R[7:0], fraction[22:0]}``.

The lane is fully pipelined over five cycles and evaluates i and j together.

Bank rows
~~~~~~~~~

Each lane has a launch bank, one ``fakeregfile_128x64`` holding one sample a word
(i in bits 31:0, j in 63:32). A partition fills one wave at a time across all
banks: sample n of a wave goes to bank ``n mod LANES``, row
``base + floor(n / LANES)``, where ``base`` is the first row after the previous
wave. Every wave starts in a new row, and rows are used as a ring.

Room is counted in rows. At issue a quad of S samples reserves
``ceil(S / LANES) + 1`` rows of the 128. A wave returns, once its last beat has
been read, the rows reserved by every quad whose last sample it holds. A quad
whose samples span two waves therefore holds its rows until the second one
leaves. The extra row covers a quad that starts in the middle of a row. Counting
samples instead would let a run of waves that each start in a new row overwrite
unsent words.

Header table
~~~~~~~~~~~~

Each part of a quad that lies in one wave has a 46-bit header entry in the
``fakeregfile_32x46``, used as a ring of 32. A quad spans at most two waves and at
most 16 quads are issued and not yet launched, so 32 entries are always enough.

Wave close and launch
~~~~~~~~~~~~~~~~~~~~~

A wave closes when any of these holds:

#. it holds 32 samples;
#. forced launch is set, and a quad's last sample has entered the wave;
#. every issued sample is in the wave, and the head of the queue is stalled by
   an overlap with a quad in the open wave, a full scoreboard or a lack of bank
   rows (the entry or rows would otherwise never be returned);
#. every issued sample is in the wave, and no sample has entered it for
   ``LAUNCH.IDLE`` cycles;
#. a configuration entry issues, once every earlier sample is in the wave.

Apart from the first, a close falls between quads. Rule 2 uses the forced-launch
setting in force when the quad was expanded, so a wave opened with forced launch
holds exactly one quad part and its header beat may leave before its samples. A closed wave launches when a
wave credit is available. The partition holds 8 credits after reset and gains one
for each cycle with ``retire`` high. ``retire`` is ignored in reset.

A wave is sent as its header beats, one for each four quad entries, then its
sample beats of three samples. Only the last sample beat can be short, and the
header gives the count. All banks are read in the same cycle into a staging
register that packs the beats. Without forced launch a wave is read only after it
has closed. With forced launch a bank word may be read from the cycle after it was
written, and each beat leaves as soon as it has three samples or the quad's last
one.

Configuration
-------------

Software writes the APB registers and then ``COMMIT``. The commit copies the
register file into committed holding registers in the APB domain, and sends them
to the clk domain by a four-phase request and acknowledge over ``hpxl_sync``
synchronizers. The data are held while the request is up. The clk side takes a
request only while the APB domain is out of reset, which it learns from the APB
domain's synchronized reset passed through one more ``hpxl_sync``, because the
request flop keeps its power-up value while ``apb_pclk`` is stopped. The clk
side sends the sample table and launch settings down every partition's quad
stream as configuration entries, so each takes effect between two quads, in
order. The tile size is applied at the top, as described above. The acknowledge
also carries the clk domain's counters back to ``ERR_QUADS`` and
``EMPTY_QUADS``.

Resets
------

``rst_n`` resets the clk domain, and ``apb_presetn`` the APB domain. Each goes
through its own synchronizer in ``hpxl_rst``, and each partition synchronizes
``rst_n`` again itself. Every flop but the reset synchronizers uses a synchronous
reset, because no ASAP7 scan flop has an asynchronous one. Pipeline data registers
that a valid bit qualifies have no reset. Each reset must be held for at least
8 cycles of its own clock, because the clk path passes two synchronizer stages at
the top and two in each partition before the logic acts on it.

A reset of the clk domain alone:

* empties every queue, scoreboard, bank and the ring, and sets the top's credit
  counters to zero and each partition's wave credits to 8;
* holds ``rast_prim_ready`` and ``rast_quad_ready`` low until the partitions have
  returned their queue credits and a fresh copy of the configuration has been
  applied. The top asks the APB domain for that copy, which sends the committed
  holding registers, not the register file, so that a half-written table is never
  used;
* ignores ``retire``. The credits and beat framing of each wave link are one reset
  unit: the shader's end of every link must be reset together with ``rst_n``.

A reset of the APB domain alone returns the register file and the committed
holding registers to their defaults. A commit in progress is either completed with
the values committed before the reset or abandoned; no mixture is applied. The
clk domain keeps its last copy. ``apb_pready`` stays low while the APB domain's
synchronized reset is asserted.

Clocks and test
---------------

``clk`` (889 ps) clocks everything but the APB slave and register file, which run
on ``apb_pclk`` (5 ns, asynchronous to ``clk``). Clock gates (``hpxl_cg``, an ICG
with test enable tied to ``scan_en``) stop the lane pipelines when no sample is in
them and the configuration registers between updates. Each register file port
has a clock gate of its own behind the register file's wrapper (``hpxl_rf_cg``),
enabled by that port's enable, so that a port is clocked only in the cycles that
write or read it; ``scan_en`` holds these gates open too. A port that is not
enabled holds its data, as the register file does on a clock edge with its
enable low, so the gates change no value that the design reads (section Power
gives their reason). Scan mode shifts both clocks
at 10 ns. Chains are separate per clock domain, at most 1,000 flops each; each
partition has eight chains and the top eight of its own.

Power
-----

Sign-off measures power on the final netlist of each level with its extracted
parasitics, at the typical corner, with the activity of the bench's workload run
(4,215 cycles of ``clk`` at 889 ps, reset and drain included). The register
files' views are the kit's, which give typical figures only, so every register
file figure is an estimate. Sign-off adds to each register file the power that
the Targets give it for the drop analysis (1.2 mW for a 64x64, 1.6 mW for a
128x64, 0.8 mW for a 32x46), 8.8 mW in each partition, and the top counts each
partition at the power of the partition's own run. ``make power-units-LEVEL``
sums sign-off's power by instance into the units below, ``make activity``
counts, in the workload run of the RTL, the cycles in which each register file
port is enabled and each clock gate is open, and ``make gated-flops-LEVEL``
counts the flops behind each clock gate of a routed database.

Where the partition's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 (run P18; the units from its database as rebuilt at commit
42bffc7, whose sign-off gave P18's figures to the last digit), and the
partition with its register file ports gated (run P19), in mW:

=============================================  =======  =======
sign-off group                                 P18      P19
=============================================  =======  =======
register files, the kit's view                 43.31    14.94
register files, the Targets' figures           8.80     8.80
clock network                                  11.15    11.17
sequential                                     9.58     9.58
combinational                                  7.44     7.44
total (leakage 1.00 of it)                     80.27    51.92
=============================================  =======  =======

================================  =======  =======  ==========================
unit                              P18      P19      flops, share behind a gate
================================  =======  =======  ==========================
lane 0, lane 1                    7.75     7.71     636 each, 99.2%
launch, without register files    3.02     3.03     1,283, none
planes, without register files    1.42     1.42     972, none
scoreboard                        0.56     0.57     378, none
queue                             2.06     2.06     1,360, none
expander                          1.69     1.70     958, 13.5%
register files, launch banks      15.73    15.45
register files, header table      6.99     1.68
register files, plane store       29.54    6.85
clock tree                        11.14    11.04
port, repair and hold buffers     0.36     0.41
total                             80.27    51.92    6,225, 22.3%
================================  =======  =======  ==========================

The register file rows include the Targets' figures and the wrappers' input
buffers and, in P19, their clock gates. The kit's register-file view charges
1.345 pJ on each rising and each falling edge of ``wclk`` and of ``rclk``,
whatever the enables do: 3.03 mW for each clock pin at 1.125 GHz, 6.19 mW for
each register file with its data pins, the same for a plane store that is
written eight times in the workload as for a launch bank written in almost
every cycle.

Register file ports in the workload (``make activity``, the same in all four
partitions):

=======================  ==========================  ============  ==========
register file            port                        enabled       share
=======================  ==========================  ============  ==========
plane store (4)          write (one per primitive)   8 cycles      0.2%
plane store (4)          read (one per quad)         512 cycles    12.1%
header table             write and read, per quad    512 cycles    12.1%
launch bank (2)          write and read, per sample  4,096 cycles  97.2%
=======================  ==========================  ============  ==========

Clock gates in the workload: the two lane gates are open in 97.3% of cycles,
the expander's five configuration gates in 1.0%. In P18, 1,391 of the
partition's 6,225 flops are behind a gate (22.3%); no register file clock pin
is.

Where the top's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top counts each partition copy at its own run's power, so four partitions
are 97% of it. Release 1.0 (run T19; the units from its database as rebuilt at
commit 42bffc7, whose sign-off power is T19's 330.09 mW) and the top over P19
(run T20), in mW:

=============================================  =======  =======
sign-off group                                 T19      T20
=============================================  =======  =======
four partitions at their own runs' power       321.06   207.66
clock network (the top's own)                  4.70     4.51
sequential                                     3.80     3.80
combinational                                  0.52     0.52
total (leakage 0.05 and 0.06 of it)            330.09   216.50
=============================================  =======  =======

==========================  =======  =======  ================================
unit                        T19      T20      flops behind a gate
==========================  =======  =======  ================================
spine                       1.65     1.64
ring                        0.85     0.85
steer                       0.77     0.77
align                       0.66     0.66
APB                         0.03     0.03     556 of the top's 3,337 flops,
                                              behind four gates open in 0.1%
                                              to 1.0% of the workload's cycles
H-tree buffers              0.21     0.22
clock tree below the taps   4.50     4.30
port, repair, hold buffers  0.37     0.37
==========================  =======  =======  ================================

The top's own cells take 8.8 mW, 4% of its power; the clock tree below the taps
is half of that, and the spine's retiming registers, which move the broadcast
and the quad streams in every cycle, the largest unit.

Measures
~~~~~~~~

Each register file port is clocked only in the cycles that access it
(section Clocks and test). From the rates above and 3.03 mW for each clock
pin, the saving is 22.7 mW in the plane store, 5.3 mW in the header table
and 0.3 mW in the launch banks, 28.4 mW in all; P19 measured 28.35 mW less
than P18 (80.27 to 51.92 mW, 35%), with the function, the period and the
bench's throughput unchanged. As every register file figure, this rests on the
kit's typical-only view and is an estimate.

At the top, T20 gives 216.50 mW against T19's 330.09 (34% less): four times
the partition's saving, and 0.2 mW less in the top's own cells.

After P19 the largest groups left are the launch banks, the clock tree (11.0
mW) and the flops of the queue, launch, planes and scoreboard, none of which is
behind a gate although their registers load under enables, most of them in a
tenth of the cycles or fewer. Gating 3,210 of those flops behind 60 gates was
built once (run P20): it took the partition from 51.92 to 42.80 mW, 4.98 mW of
it in the clock tree, but removed the multiplexer that held each gated
register's value, so the synthesized cells shrank by 10% and the outline sized
at 53% utilization fell under the frozen outline of 16,745 to 17,085 um2. At
the frozen outline the utilization would be about 49%, so the measure was taken
out again.

Gating the top's registers was not taken, since the top's cells together take
4% of its power. Gating the lanes further would save nothing in the workload,
because their gates are open in 97% of cycles, and the launch banks are
accessed in 97% of cycles.

Pipeline and latency
--------------------

The quad latency is counted in ``clk`` edges from the one that takes the quad to
the one at which its first sample beat is valid, with forced launch and no
contention. It equals the number of registers that the quad passes from the
top's input register to the link's output register. At ``LANES`` = 2 they are:

========================================================  ==========
stage                                                     cycles
========================================================  ==========
top input register, steer and credit check                2
wait for a primitive offered in the same cycle            0 to 1
spine retiming to a partition                             2
partition input register and queue                        2
scoreboard and issue                                      1
plane read (SRAM, output register) and sample selection   2
lane input register                                       1
lane                                                      5
bank write, read in the next cycle                        2
second bank row, for a quad of more than two samples      0 to 1
staging register, then the link's output register         2
total                                                     19 to 21
========================================================  ==========

A quad taken after its primitive therefore reaches its first sample beat in 19
cycles with one or two samples and in 20 with more, because a sample beat waits
for three samples or the quad's last one. A quad offered in the same cycle as its
primitive waits in the top's input register until the primitive is accepted, and
takes 20 or 21. The broadcast is written to the plane store before the first
quad of its primitive reaches the plane read, so the written-mask wait adds no
cycle. The bench's latency run, which offers every quad at least one cycle after
its primitive, measured 20. The limit is 24 cycles from a quad accepted at the
north edge to its first sample beat at a partition output, with forced launch and
no contention.

Throughput: at ``LANES`` = 2 a wave of 32 samples forms in 16 cycles and needs 12
or 13 beats, so the link is busy about 12 cycles in 16 at full 4x coverage. The
workload that measures it draws primitives that each cover a block of 16 by 16
quads at full 4x coverage and sample frequency, walks each block in groups of
2x2 tiles, the groups, the tiles of a group and the quads of a tile each in raster
order, and moves to a new block for each primitive. The shader retires each wave
32 cycles after its last beat.
