P18 and T19: make signoff at 9b7e6e9, the run of record
=======================================================

P18 (partition) and T19 (top) are one ``make signoff`` started at commit
9b7e6e9 from an empty build folder at 05:48 (UTC), with the pinned thread
counts (8 for the partition's flow, 12 for the top's, sign-off at 3 and 11
jobs). Its flow inputs are those of 0c46aa5 and 2606fe2, the commits of P17
and T18; 2606fe2 removed the pending rows, and the commits after it changed
documents and records alone. The command ran for 4 hours 8 minutes. The
partition's views were written after 1 hour 36 minutes, the top's final
database after 3 hours 22 minutes, and the top's sign-off ended after 3 hours
41 minutes.

The command ended with ``make signoff: every step passed``. Both levels gave
SIGNOFF PASS, and every project check after sign-off passed. On the same
databases, ``signoff run --release`` at 9b7e6e9 gave SIGNOFF PASS at both
levels. Release 1.0 is this commit (README, section Releases).

Sign-off
--------

Both levels repeat P17 and T18 pass for pass: the same router passes, the
same slew and timing ECOs (the top's slew step again gave the two spine flops
the SLVT version of their cell), and sign-off figures equal to the last
digit. The ``--record`` runs left ``runs/signoff.csv`` unchanged.

.. code-block:: text

   hpxl eco: slew u_spine/_0929_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL, 103% -> 91% of its limit
   hpxl eco: slew u_spine/_0936_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL, 101% -> 88% of its limit
   hpxl eco: after slow setup 35.4 ps, hold 28.2 ps
   hpxl eco: after fast setup 199.2 ps, hold 1.3 ps
   SIGNOFF PASS hpxl_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hpxl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ==============  ==============  ==================
figure (sign-off)                  P18             T19             limit
=================================  ==============  ==============  ==================
setup slack, SS                    +0.646 ps       +30.851 ps      met
hold slack, FF                     +5.688 ps       +1.339 ps       met
shift setup slack, SS              +876.9 ps       +512.8 ps       met
static IR drop, worst rail         0.49%           1.74%           1% and 2%
port-register skew, SS             15.0 ps         15.0 ps         44.45 ps
worst clock slew, TT               21.0 ps         55.0 ps         60 ps
worst slew, SS                     269.5 of 320    24.7 of 29.4    per pin
power, TT                          80.27 mW        330.09 mW       none
standard-cell area                 7,391.3 um2     3,142.7 um2     none
placed cells                       55,881          23,663          none
mutants caught (all, control)      93.3%, 100%     96.7%, 95.0%    85%, 70%
coverage (lines, branches)         100%, 100%      100%, 99.0%     90%, 90%
router violations, DRC             0, 0            0, 0            0
=================================  ==============  ==============  ==================

The top's power includes each partition copy at the 80.27 mW of P18.

Release runs at 9b7e6e9
-----------------------

Both runs read the databases of P18 and T19 in place, in the checkout at
9b7e6e9, with ``--out`` folders of their own, and compared their figures with
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hpxl_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  electrical   13 of 13 items passed, 53 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hpxl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks
--------------------

The project's checks in the command printed what they printed for T18 over
P17, line for line: flat timing in both modes at SS and FF, the clock
reports, the cell shares, the H-tree tap report and the budget table.
The simulations after them passed as well:

.. code-block:: text

   flat_timing func slow: PASS
   flat_timing func fast: PASS
   flat_timing shift slow: PASS
   flat_timing shift fast: PASS
   XCHECK PASS: 21 control outputs known from idle inputs in reset to 365.345 ns
   SCAN PASS: 8 chains of 777 to 778 flops, 1034 shift cycles, 74 s to build and 0.1 s to simulate in verilator
   SCAN PASS: 40 chains of 411 to 778 flops, 1034 shift cycles, 125 s to build and 0.7 s to simulate in verilator
   make views: PASS, every view written and read back into build/views
   make signoff: every step passed

The four-state reset simulation passed on the RTL and on the synthesized
netlists. ``make views`` wrote 58 files, and its manifest names P18 and T19
with commit 9b7e6e9. ``make pictures`` on the routed databases gave the
committed layout pictures byte for byte. Six of the views were compared with
T18's (both abstracts, the top's SS and the partition's FF Liberty views, the
top's netlist and its SS SPEF), and they are equal but for the SPEF's date
line.

==============================================  ================  ================
flat timing (T19 over P18)                      SS                FF
==============================================  ================  ================
functional setup, worst                         +2.8 ps           not run
functional hold, worst                          +27.1 ps          +1.3 ps
shift setup, worst                              +512.8 ps         not run
shift hold, worst                               +27.1 ps          +1.3 ps
failing boundary paths                          0                 0
electrical violations                           0                 not run
H-tree tap spread, early and late (limit 15)    1.4, 1.4 ps       3.4, 3.8 ps
flat skew, top and partition registers          63.2 ps           44.6 ps
late insertion from ``clk``                     423.2 to 486.4    282.6 to 327.2
==============================================  ================  ================

SLVT cells are 4.81% of the top's cell area and 3.25% of the partition's,
and hold buffers 4.01% and 2.82%.

Each project check on a bad input
---------------------------------

After the command, ``make target-faults`` ran on the databases and views of
P18 and T19 in 5 minutes, at commit d739a37, whose only change to the scripts
is a stronger fault case for flat timing's electrical check. Every check failed
on its bad input for the expected reason, and the target passed:

.. code-block:: text

   flat_timing slow: FAIL (parasitics incomplete)
   flat_timing func slow: FAIL (setup at slow, hold at slow, electrical)
   part_input_slews: FAIL (parasitics incomplete: 1122 loaded drivers unannotated, 0 partially)
   flat_timing shift fast: FAIL (scan_en not at 1, unclocked or unconstrained endpoints)
   clock_report hpxl_part slow: FAIL (skew)
   cell_share hpxl_part: FAIL (SLVT share)
   budgets slow: FAIL (no path through u_part0/retire)
   htree_report slow: FAIL (tap spread, early, tap spread, late)
   views_layout hpxl_part: FAIL (macro hpxl_part is (107.542, 158.76) um in the LEF and (106.542, 158.76) um in the GDS)
   views_readback hpxl_part FF: FAIL (parasitics incomplete)
     verilog/hpxl_part.v is empty

The electrical fault case had cut only the top's BUFx24 buffers to BUFx2. On
T18 and T19, whose broadcast drivers are split and smaller, that put two
partition inputs over their slews but no pin over the kit's 320 ps, so the
target failed on its check for a slew line (seen first on T18's databases).
The case now cuts every buffer from BUFx6f up, which puts 40 pins over the
limit (worst 354.8 ps at ``wire6454/Y``) and 187 partition inputs over their
own slews.

Noticed
-------

The worst clock slew at TT, 55.0 ps against the limit of 60, is on
``u_apb/transfer[127]``. Its clock is the leaf net
``clknet_4_14__leaf_u_apb/transfer_clk`` behind the clock gate of the APB
transfer register. One BUFx12 (SLVT) drives its seven clock pins, and the
origins of driver and flops lie within 52 by 34 um. The worst clock slew was
29.4 ps in T10. The leaf's spread was read from the databases of T18 and T19
alone, and the change was not traced through the runs in between.

Flat timing's line "1372 fanout violations listed, 1372 partition drivers
over the top's fanout limit left out" counts partition drivers that the top's
fanout limit of 32 reaches in flat timing. All 1372 are left to the
partition's sign-off, and none is a violation of the check.

Not done
--------

Flat setup at FF was not run, since setup is judged at SS. Fault coverage of
the scan chains was not measured. The register files' figures remain
estimates on their typical-only view.
