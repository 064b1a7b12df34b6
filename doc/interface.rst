Hambledon-PXL interface
=======================

All ports are synchronous to ``clk`` unless stated, and every transfer on a
valid/ready link takes place in a cycle in which both are high. An offer may be
withdrawn before it is taken. Bit fields are given as [msb:lsb].

Top ports (hpxl_top)
--------------------

===================  =====  ======  ===================================================
port                 dir    width   meaning
===================  =====  ======  ===================================================
clk                  in     1       main clock, 889 ps
rst_n                in     1       clk domain reset, active low, asynchronous
apb_pclk             in     1       APB clock, 5 ns, asynchronous to clk
apb_presetn          in     1       APB domain reset, active low, asynchronous
rast_prim_valid      in     1       primitive offered
rast_prim_ready      out    1       primitive taken (from a register)
rast_prim_data       in     208     primitive, see below
rast_quad_valid      in     1       quad offered
rast_quad_ready      out    1       quad taken (from a register)
rast_quad_data       in     68      quad, see below
shN_wave_valid       out    1       beat valid on link N (N = 0 to 3)
shN_wave_hdr         out    1       beat is a header beat
shN_wave_last        out    1       last beat of a wave
shN_wave_data        out    192     beat
shN_retire           in     1       each cycle with retire high returns one wave credit
apb_psel             in     1       APB select (apb_pclk)
apb_penable          in     1       APB enable (apb_pclk)
apb_pwrite           in     1       APB write (apb_pclk)
apb_paddr            in     12      APB byte address (apb_pclk)
apb_pwdata           in     32      APB write data (apb_pclk)
apb_prdata           out    32      APB read data (apb_pclk)
apb_pready           out    1       APB ready (apb_pclk)
apb_pslverr          out    1       APB error (apb_pclk)
scan_en              in     1       scan shift enable
scan_in              in     40      chain inputs: 8 per partition, then 8 of the top
scan_out             out    40      chain outputs, in the same order
===================  =====  ======  ===================================================

Link N is served by partition ``u_partN``. The shader side of each link has no
ready: the block sends a beat only when the wave it belongs to holds a credit.

Primitive (rast_prim_data)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =====================================
bits       field
=========  =====================================
[31:0]     i_a (FP32), i = i_a x + i_b y + i_c
[63:32]    i_b
[95:64]    i_c
[127:96]   j_a
[159:128]  j_b
[191:160]  j_c
[207:192]  primitive ID
=========  =====================================

x and y are in pixels, with pixel (X, Y) covering [X, X+1) by [Y, Y+1).

Quad (rast_quad_data)
~~~~~~~~~~~~~~~~~~~~~

=========  =====================================================
bits       field
=========  =====================================================
[31:0]     coverage, bit 8p+s is sample s of pixel p
[47:32]    primitive ID
[55:48]    qx, in quads
[63:56]    qy, in quads
[65:64]    MSAA rate: 0 1x, 1 2x, 2 4x, 3 8x
[67:66]    frequency: 0 sample, 1 pixel centre, 2 centroid, 3 centre
=========  =====================================================

Wave link
~~~~~~~~~

A wave is its header beats (``wave_hdr`` high), one for each four quad entries,
followed by ``ceil(count / 3)`` sample beats. ``wave_last`` marks the wave's
final beat. Beats of one wave need not be in consecutive cycles. A wave starts
only with a credit. The partition holds 8 after reset, and each cycle with
``retire`` high returns one wave credit.

Header beat:

===========  ====================================================
bits         field
===========  ====================================================
[45:0]       entry 0
[91:46]      entry 1
[137:92]     entry 2
[183:138]    entry 3
[189:184]    samples in the wave, 1 to 32
[191:190]    entries in this beat, minus one
===========  ====================================================

Unused entries are zero. Entry (46 bits):

=========  ==============================================================
bits       field
=========  ==============================================================
[7:0]      qx
[15:8]     qy
[31:16]    primitive ID
[36:32]    rank, in the quad's sample order, of its first sample here
[42:37]    samples of this quad in this wave, 1 to 32
[44:43]    MSAA rate
[45]       pixel frequency (centre or centroid)
=========  ==============================================================

Entries follow the order of the quads in the wave, and the samples follow the
entries. A quad's sample order is ascending coverage bit at sample frequency and
ascending pixel at pixel frequency.

Sample beat: sample k in [63:0], k+1 in [127:64], k+2 in [191:128]. A sample is i
(FP32) in its bits 31:0 and j in 63:32. Unused samples of a short beat are zero.

Partition ports (hpxl_part)
---------------------------

The spine edge carries ``clk``, ``rst_n``, ``bc_*``, ``qd_*``, ``rel_*``,
``idle`` and ``scan_*``; the outer edge carries ``wave_*`` and ``retire``.

===========  =====  ======  ========================================================
port         dir    width   meaning
===========  =====  ======  ========================================================
clk          in     1       main clock
rst_n        in     1       reset, active low; synchronized inside
bc_valid     in     1       broadcast of one aligned primitive
bc_data      in     256     plane i [119:0], plane j [239:120], primitive ID [255:240]
qd_valid     in     1       one queue entry; sent only against a credit
qd_data      in     70      entry, kind in [69:68]
qd_credit    out    1       one queue entry freed
rel_valid    out    1       a plane slot released
rel_slot     out    6       the slot released
idle         out    1       no entry, scoreboard entry or unsent sample in the partition
wave_valid   out    1       beat valid
wave_hdr     out    1       header beat
wave_last    out    1       last beat of a wave
wave_data    out    192     beat
retire       in     1       one wave credit returned
scan_en      in     1       scan shift enable
scan_in      in     8       chain inputs
scan_out     out    8       chain outputs
===========  =====  ======  ========================================================

Queue entry kinds: 0 quad (bits [67:0] as at the top, coverage already masked to
the rate), 1 close marker (primitive ID in [47:32]), 2 configuration (index in
[39:32], value in [31:0]). Configuration indices 0 to 3 carry ``SAMPLE0`` to
``SAMPLE3``, and index 4 carries ``LAUNCH``.

Registers
---------

APB 2.0 slave on ``apb_pclk``, no wait states, word addresses. An access to an
unmapped address, a write to a read-only register and a write to ``COMMIT`` while
a commit is busy are answered with ``apb_pslverr`` high and change nothing; their
read data are zero.

=======  ===========  ====  =======  ================================================
offset   name         acc   reset    fields
=======  ===========  ====  =======  ================================================
0x000    CTRL         rw    0x2      [0] FORCE: forced launch; [2:1] TILE: tile size
                                     2**TILE quads
0x004    LAUNCH_IDLE  rw    0x8      [7:0] IDLE: cycles without a new sample before
                                     an open wave closes; 0 acts as 1
0x008    COMMIT       rw    0x0      write with [0] set: start a commit; read: [0]
                                     busy
0x00C    ERR_QUADS    ro    0x0      [15:0] quads dropped for a protocol error,
                                     saturating, at the last commit, or at the copy
                                     after a reset of the clk domain, which clears
                                     them
0x010    EMPTY_QUADS  ro    0x0      [15:0] quads dropped with no coverage at their
                                     rate, saturating, at the last commit, or at the
                                     copy after a reset of the clk domain, which
                                     clears them
0x020    SAMPLE0      rw    table    entries 0 to 3, entry k in byte k: [3:0] x,
                                     [7:4] y, signed, 1/16 pixel
0x024    SAMPLE1      rw    table    entries 4 to 7
0x028    SAMPLE2      rw    table    entries 8 to 11
0x02C    SAMPLE3      rw    table    entries 12 to 14
=======  ===========  ====  =======  ================================================

Bits outside the fields read zero and ignore writes.

The reset table is the customary one: 1x (0, 0); 2x (4, 4), (-4, -4); 4x
(-2, -6), (6, -2), (-6, 2), (2, 6); 8x (1, -3), (-1, 3), (5, 1), (-3, -5),
(-5, 5), (-7, -1), (3, 7), (7, -7). As register values: SAMPLE0 0xAECC4400,
SAMPLE1 0xD1622AE6, SAMPLE2 0x5BBD153F, SAMPLE3 0x009773F9.

The configuration entry ``LAUNCH`` carries ``FORCE`` in bit 0 and ``IDLE`` in
bits 15:8.

``COMMIT`` reads busy from the write that starts a commit until its acknowledge
has returned, and also from at most four ``apb_pclk`` cycles after ``rst_n`` is
asserted until the copy that follows the reset has been applied. Software reads
``COMMIT`` until busy is clear before it writes it. A quad taken after
``COMMIT`` reads busy clear uses the new table, launch settings and tile size,
unless the APB domain was reset during the commit. One taken between the
``COMMIT`` write and that read may use either. A reset of the APB domain ends
the busy of a commit. An access whose address bits [1:0] are not zero is
unmapped.

Ordering outcomes
-----------------

Where requests meet on one resource, the outcome is as follows.

==================================  ====================================================
meeting                             outcome
==================================  ====================================================
plane slot: broadcast P+64 and      cannot meet: P+64 is accepted only after every
quads of P                          partition has released the slot, which its close
                                    marker does after P's last quad read it
plane slot: broadcast and quad of   the quad waits at the plane read until the slot is
the same primitive                  written
close marker and the broadcast of   the marker waits until the slot is written, then
its primitive                       clears it
two quads on one pixel              the later one waits at issue until the wave with the
                                    earlier one's last sample has left, so the shader
                                    sees their samples in primitive order
quad and a configuration entry      the entry applies after every earlier quad has left
                                    the expander and before every later quad issues
two commits                         a second commit while one is busy is refused with
                                    pslverr
commit and tile size                the new size applies once every partition is idle
                                    and every credit has returned
launch bank row, write and read     a row is read only in a cycle after the one that
                                    wrote it; it is reused only after its wave's rows
                                    were returned
header entry, write and read        as for bank rows
retire and a wave launch in one     both count; the credit count is never below zero
cycle                               or above 8
primitive and quad of the next      the quad waits until the primitive is accepted
primitive in one cycle
APB access and commit acknowledge   the access sees the registers as before or after
in one cycle                        the acknowledge, whole
==================================  ====================================================

The order of waves between different partitions is free, and so is the order of
samples of different pixels within one partition, apart from the order within a
wave given above.
