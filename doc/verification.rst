Hambledon-PXL verification
==========================

The block is verified by one self-checking testbench at the top level, written
from the specification and the interface document. It drives every port of
``hpxl_top`` and judges only what appears at the ports. The partition is tested
where it stands. Its sign-off level runs the same bench with ``dut.u_part0`` as
the instance of interest, and all four copies are exercised.

The bench runs under Verilator with timing. Each run is selected by a plusarg
(``+test=NAME``, with ``+seed=N`` for the random runs), ends with ``BENCH PASS``
as its last line or with ``BENCH FAIL``, and has a watchdog of 60,000 cycles.
``clk`` is driven at the period given by ``+period_ns`` and ``apb_pclk`` at 5 ns
from an unrelated phase, so the two clocks drift against each other.

Reference model
---------------

The package ``hpxl_model_pkg`` holds the reference model as static functions of
the class ``hpxl_model``. It aligns a primitive's planes, expands a quad into its
samples from a sample table, and evaluates i and j in FP32 exactly as the
arithmetic section of the specification states: flushed subnormals, truncated
alignment, an exact fixed-point sum, and rounding to nearest even with overflow
to infinity and underflow to a signed zero. It also gives the rate mask, the
partition of a quad at each tile size and the reset values of the registers.

Before the RTL existed the model was compared with double-precision arithmetic on
500,000 cases in which no bit is lost in alignment, and its alignment with scaled
coefficients, with no difference.

Testbench
---------

==========================  ==========================================================
unit                        role
==========================  ==========================================================
``hpxl_tb``                 clocks, resets, the design as ``dut``, the runs, figures
``hpxl_tb_rast``            rasterizer, primitives and quads with random valid gaps
``hpxl_tb_traffic``         the stimulus of each run, as a list of primitives and quads
``hpxl_tb_apb``             APB master, and the check of ``apb_pready`` in reset
``hpxl_tb_shader``          shader end of one link (four copies), retire and credits
``hpxl_tb_board``           monitor of the rasterizer and wave ports
``hpxl_tb_scoreboard``      expected samples, wave framing, ordering, figures
``hpxl_tb_quad``            one quad taken by the block, with its expected samples
==========================  ==========================================================

The shader model returns one ``retire`` pulse for each wave, a programmable
number of cycles after its last beat, one pulse a cycle at most. A run can
withhold the pulses of any link and release them later. The shader model is
reset with ``rst_n``, because the link's credits and framing are one reset unit.

The rasterizer driver presents a primitive only after every earlier quad has
been taken, and a quad only after its primitive, except where a run offers a
primitive and its first quad in the same cycle. The ``protocol`` run also offers
some primitives while the last quad of the one before still waits at the port,
which the rasterizer must not do, to check that the block holds such a primitive
back.

Checks in every run
-------------------

Every quad that the block takes is judged as the top must judge it. A quad whose
ID is neither the newest primitive nor the next one is expected to be dropped and
counted in ``ERR_QUADS``, and a quad with no coverage at its rate is expected to
be dropped and counted in ``EMPTY_QUADS``. Every other quad is expected, sample by
sample, at the link of its partition.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - check
     - rule
   * - every sample value equals the model, bit for bit, for i and j
     - Arithmetic; Sample selection
   * - every expected sample arrives exactly once, on the link of the quad's partition
     - Quad steering and tile size
   * - same-pixel samples arrive in primitive order, over all links together
     - Scoreboard and issue; R3, R9
   * - no two quads of one wave share a pixel, and no wave holds more than 16 quads
     - Scoreboard and issue; Header table
   * - no primitive is taken while a quad of the newest primitive waits at the port
     - Primitive flow and the slot ring
   * - header beats come first, one for each four entries, with unused entries zero and the same sample count in each
     - Wave link
   * - entry fields: position, ID, rate and pixel frequency of a quad taken, a first rank that continues the quad's earlier part, a count within the quad
     - Wave link
   * - ``ceil(count / 3)`` sample beats, only the last one short, unused samples zero, ``wave_last`` on the last beat only
     - Wave link
   * - a quad is split only by a wave of 32 samples, and its rest opens the link's next wave
     - Wave close and launch
   * - with forced launch, a wave holds exactly one whole quad
     - Wave close and launch
   * - no wave holds quads taken before a commit together with quads taken after it
     - Wave close and launch; Ordering outcomes
   * - no link has more than 8 waves without a retire
     - Wave close and launch
   * - no rasterizer transfer while ``rst_n`` is asserted or in the two cycles after it, and no wave beat after the first clock edge at which it is asserted
     - Resets
   * - ``apb_pready`` low while ``apb_presetn`` is asserted
     - Resets; R14
   * - no unknown value on an output out of reset
     - Resets

A beat that the checks cannot place, a quad that never completes and a run that
does not drain within its limit all fail the run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 72 14

   * - run
     - stimulus and checks
     - covers
   * - ``workload``
     - 8 primitives, each a 16 by 16 quad block at full 4x coverage and sample frequency, walked in groups of 2x2 tiles, the groups, the tiles of a group and the quads of a tile each in raster order, with each wave retired 32 cycles after its last beat. Prints ``samples_per_kcycle`` from the first to the last sample beat, and ``cycles``. Gives the activity for power.
     - R1, R2
   * - ``latency``
     - Forced launch committed over APB, then 96 quads one at a time over all four partitions and every rate, a third of them offered 16 cycles after their primitive was sent and the rest right behind it. Prints ``quad_latency_cycles``, the largest number of cycles from a quad taken to the beat with its first sample.
     - R11
   * - ``modes``
     - Register reset values, refused accesses (unmapped, read-only, COMMIT while busy), every rate and frequency with partial, single and out-of-rate coverage, centroid with partly covered pixels, special coefficients, three sample tables, empty quads, and ``ERR_QUADS`` and ``EMPTY_QUADS`` read after a commit.
     - R6
   * - ``overlap``
     - 48 primitives on one 4x4-quad area with random coverage, modes and gaps, and retire delays that differ by link; half of them with forced launch. IDs start at 0x03F0, so that the newest ID and the next one differ in bit 10 once.
     - R9
   * - ``rowwalk``
     - Primitives 64 quads (32 tiles) wide, walked row by row. Prints ``rowwalk_samples_per_kcycle``.
     - R2
   * - ``tilesize``
     - Five commits of a new tile size (2, 0, 3, 1, 2) and a new table while overlapping quads stream in and one link has its credits withheld, so that quads wait in the top's registers when the commit lands. Quads taken before the commit must keep the old table.
     - R3, S2
   * - ``withhold``
     - Forced launch with credits withheld: 16 8x quads with 31 and 1 samples in turn, full 8x quads, and on every link 64 quads of one sample, which fill the scoreboard long before the banks or the header table. Then all links held at once without forced launch, with full quads and with quads of 30 and 23 samples that split over waves. Each held link must hold exactly 8 waves, and nothing is lost after the release. Last, without forced launch and with ``IDLE`` at 255, 40 quads of one sample on every link, where the largest wave of each link must hold exactly 16 quads, closed by the full scoreboard. IDs start at 0x7FF6 and cross bit 15. Then, still with ``IDLE`` at 255, four rounds on link 0. A steady stream of quads, one large quad and a few of 1 to 3 samples per wave, must give only waves of 32 samples but the last. The small quads meet near the end of each wave, so that the expander packs the end of one and the start of the next in one cycle there, and the stream is sparse enough that the scoreboard never fills. Six quads 40 cycles apart must share one wave. A chain of 20 quads on one pixel, each of a new primitive, must give one wave per quad, each leaving within 128 cycles of the later of the quad behind it being taken and the wave before leaving. Last, with the link's credits withheld, a quad waits behind a closed wave that cannot leave, and must join the open wave of the quad before it.
     - R5, S1
   * - ``clkreset``
     - ``rst_n`` alone in mid-traffic twice, asserted inside a wave on link 0, with ``retire`` pulses while it is held, a primitive and its quad offered in reset and in the first cycle after it, and an APB read; then 12 8x quads a link with credits withheld, where a counted stray pulse would let a ninth wave out. Then a committed table, four positions of the next one written without a commit, and a reset, after which the quads must use the committed table.
     - R7, S3
   * - ``apbreset``
     - Starts with both resets asserted and ``apb_pclk`` stopped, traffic offered from the first cycle, ``rst_n`` released first and the APB domain held stopped and in reset for 2,000 cycles; ``rast_prim_ready`` and ``rast_quad_ready`` must stay low until ``apb_presetn`` is released with ``apb_pclk`` running, and the quads must use the reset configuration. Then a commit of a new tile size, table, idle count and forced launch, a clk reset whose copy is asked for, and ``apb_presetn`` asserted with ``apb_pclk`` stopped before ``rst_n`` is released; the same checks follow, with the reset configuration. Then ``apb_presetn`` alone 0, 1 and 2 ``apb_pclk`` cycles after a COMMIT, and in mid-traffic, with an access in the first cycle after each. The registers return to their reset values, and the clk domain keeps its copy (the committed one or the one in flight, never the defaults). A clk reset then loads the defaults, and a commit after both resets works.
     - R14
   * - ``protocol``
     - 500 primitives, a third offered together with their first quad and some without quads, wrapping the 64-slot ring seven times and the 16-bit ID once, with quads of wrong IDs (some one bit away from the newest ID or the next one, bits 10 and 15 among them), and ``ERR_QUADS`` read after a commit. Before and after them, on every link, 48 full 8x quads behind withheld credits and then the next primitive, offered while the last of them waits at the port. The run fails if no primitive was offered that way.
     - R4, R8
   * - ``random``
     - A seeded mix of the traffic above, with random retire delays, withheld credits, gaps, and commits of table, forced launch and idle count in mid-traffic.
     - R9
   * - ``mixed``
     - The same with a second seed, and tile-size commits in mid-traffic.
     - R3

A quad taken while a commit is in flight (from the COMMIT write until its busy
bit reads zero) may be steered by either tile size and expanded from either
table, and each choice is tracked separately. A quad taken before the COMMIT
write must use the old values, and one taken after the busy bit has cleared
the new ones. After a reset of the APB domain in mid-commit the bench accepts
either the committed copy or the one in flight, because the specification
allows both.

Interpretations
---------------

Where the specification leaves a choice, the bench takes the following reading.

* The read data of a refused access are zero for writes as well as reads.
* ``rst_n`` takes effect at the first clock edge at which it is low, so no wave
  beat follows that edge.
* A quad waits at the port from the cycle after it was first offered without
  being taken. A primitive taken in the cycle in which the waiting quad is taken
  is allowed, because it counts after the quad.

Not tested
----------

* Scan shift and ``scan_out``, which have their own simulation (Gate-level
  checks).
* Cycle-exact wave closing by ``LAUNCH.IDLE`` and by a stalled head quad. The
  bench checks that such waves close, so that every run drains. The
  ``withhold`` run also checks which quads share a wave when the close rule
  decides it, and bounds the time to a close by an overlap well below the idle
  count of 255.
* The latency and throughput goals, which the bench prints as figures and
  sign-off judges.
* Four-state behaviour. Verilator has two states, so an X from an SRAM model
  shows only as a wrong value. The four-state reset simulation is separate.
* The cycle in which ``rast_quad_ready`` falls after a tile-size commit. Only
  its effect, the order of same-pixel samples, is checked.
* ``LANES`` values other than 2.
* A quad that is both of a wrong ID and empty at its rate. Wrong-ID quads in
  the ``protocol`` run always have full coverage, so the rule that such a quad
  counts in ``ERR_QUADS`` alone is not exercised.

Mutants
-------

Three of the mutants that sign-off draws change logic that no input reaches,
so no test can catch them.

* The row count of a quad that the expander finishes in the same cycle as the
  quad before it. Such a quad fills only the lanes left over in that cycle, so
  it has fewer samples than ``LANES``, always reserves two rows, and the upper
  bits of its row count are zero.
* The sample count of the header beats, loaded from the wave's record in the
  launch unit when its header starts. Loading it in every cycle changes
  nothing, because a record is reused only by the wave 16 later, which cannot
  close while the first is still being sent. Each closed wave holds the last
  sample of at least one quad, and the scoreboard holds 16 quads at most.
* The number of samples that the expander gives a quad started in the lanes
  left over in a cycle. It is the smaller of the lanes left (0 to 2) and the
  quad's samples for one cycle (1 or 2). Inverting the low bit of the lanes left
  changes that minimum only for a quad with no sample, and the top drops every
  such quad.

One more changes only the cycle in which a wave closes, which the
specification leaves free. It counts a close marker waiting at the plane read as
an issued quad. The marker waits there only until its slot's broadcast has been
written, so a close by rule 3, 4 or 5 comes a cycle or two later, with the same
quads in the wave.

One more inverts the clock of a register file port's clock gate. The port then
writes or reads on the falling edge, half a cycle after its enable, address and
data were set on the rising edge, and its read data are in place before the
rising edge that captures them. A read and a write of one word in the same
cycle would differ, but the design makes none: the register file model returns
unknown data for it, and assertions in the launch unit exclude it for the banks
and the header table. In a simulation without delays the port therefore gives
the same values as on the rising edge, and only the layout's timing tells the
two apart.

Gate-level checks
-----------------

Two simulations of the project's own cover what the bench cannot.

The four-state reset simulation (``make reset-xcheck``) runs in Icarus around
``hpxl_top``. Every input is unknown at time zero except the clocks and resets.
Both resets are held with ``apb_pclk`` stopped while the other inputs go idle.
``rst_n`` is released first, and both rasterizer ready outputs must stay exactly
0 for the 2,000 ``clk`` cycles before ``apb_pclk`` starts and the 10 after,
until ``apb_presetn`` is released. Both resets are then asserted again in
mid-idle and released apart, and each is asserted alone. From the time the inputs are idle,
each of the 21 control outputs (valids, readies, ``wave_last``, ``wave_hdr``,
``apb_pready``, ``apb_pslverr`` and ``scan_out``) must be 0 or 1 on every
falling edge of either clock. The check runs on the RTL in CI and on the
synthesized netlists of both levels (``make reset-xcheck-gates``), with cell
models written at run time from the kit's Liberty. Its fault case removes the
reset of the steer's start-up flags, and the check must then report
``rast_quad_ready`` as unknown. On the RTL, Icarus takes an unknown ``if``
condition as false, so a lost reset ahead of such a condition can pass there and
is found only on the netlists.

The scan shift simulation (``make scan-shift-part``, ``make scan-shift-top``)
holds ``scan_en`` high, shifts a random pattern into every ``scan_in`` and
requires it at the matching ``scan_out`` after exactly the chain's length,
inverted for a chain of odd length, because each scan flop drives its successor
from QN. It reads the chain lists that the flow writes and runs under Verilator.
Its fault case swaps the scan inputs of two chains and ties one low, and exactly
those three chains must fail.

Running
-------

The bench is run by sign-off at both levels, with the plusargs listed in each
level's design description::

    signoff run signoff/hpxl_top.toml --only design,bench
    signoff run signoff/hpxl_part.toml --only design,bench

Coverage and mutants use the same runs. A single run can be repeated from the
command line that sign-off leaves beside its log.
