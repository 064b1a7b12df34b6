P21 and T23: make signoff at 5106bb1, candidate for release 1.1
================================================================

P21 (partition) and T23 (top) are one build folder started empty at 16:36
(UTC). The partition's flow ran first with ``make hpxl_part-views`` at commit
4e0fa11 on 8 threads, and took 3 hours 21 minutes beside other work on the
same cores (1 hour 17 minutes of it in the first detailed route, 40 minutes in
the second route after the slew step). ``make signoff`` at commit 5106bb1
followed in the same folder at 19:57. The partition's inputs at 5106bb1 equal
those at 4e0fa11 file for file (the commits between change the top's
``hpxl_apb``, the benches, the documents and the top's sign-off
configuration), so the command found the partition's stages current by their
content hashes, and went on with the partition's sign-off beside the top's
flow (12 threads).

T23 is the first top layout with the repaired APB reset crossing (commit
d438e75): the clk side takes a configuration request only once the APB
domain's synchronized reset, passed through a new ``hpxl_sync``, shows the APB
domain out of reset. The top's flow took about 2 hours 15 minutes; its detailed
route ran beside the partition's release run.

Partition
---------

P21 repeats P19: the same slack after global routing (+4.368 ps) and the same
sign-off figures to the last digit.

.. code-block:: text

   figures: ... cell_area_um2=7399.8 ... power_mw=51.915 period_ns=0.889 setup_slack_ns=0.000539 hold_slack_ns=0.006473
   SIGNOFF PASS hpxl_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/hpxl_part.toml --release`` on the same database at
5106bb1, with its own ``--out`` folder, compared the figures with the record
that the first run had written:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hpxl_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The top's sign-off ended with ``SIGNOFF FAIL hpxl_top (not signed off): 27
passed; failed: crossings, slack``. Every other check passed, DRC, LVS, the
bench, gate-level runs and mutants among them, with setup +20.791 ps at SS,
216.44 mW (T20: 216.5), 3,242.2 um2 of standard cells and 16,681 synthesized
cells. The two failures:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 92 s
           fail hold/func/FF: -0.000989 ns (at least 0), u_align/id[0][23]$_DFF_P_/QN to u_spine/bc_data_stage[247]$_DFF_P_/D; 1 of 8016 endpoints miss, by 0.000989 ns in all
           fail hold/shift/FF: -0.000989 ns (at least 0), u_align/id[0][23]$_DFF_P_/QN to u_spine/bc_data_stage[247]$_DFF_P_/D; 1 of 8016 endpoints miss, by 0.000989 ns in all
   FAIL  crossings    7 of 9 items passed, 94 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_rst_apb.rst_n (apb_pclk) to u_apb.u_sync_apb_reset.stage (clk).
           fail synchroniser/u_rst_apb/q: u_rst_apb/q: matches no crossing that an earlier entry has not taken

The crossing entry for the new synchronizer named its source ``u_rst_apb/q``,
the flop's name in the RTL, while sign-off reads the synthesized flop as
``u_rst_apb/rst_n``. Commit a1f625c names it so, and ``signoff run --only
crossings`` on T23's database with that entry passed 9 of 9.

The hold miss is one path at FF, from an alignment ID flop to a spine
broadcast stage, 0.989 ps under zero. The flow's own timing ECO saw it
before and after its swaps at the same figure:

.. code-block:: text

   hpxl eco: before fast setup 150.2 ps, hold -1.0 ps
   hpxl eco: 26 flops launch hold paths without a gate to slow down, 25 swapped
   hpxl eco: hold pass 4, 4 endpoints under the hold margin, 0 swaps
   hpxl eco: 75 swaps, 0 undone for the other check, 4 for slew
   hpxl eco: after fast setup 142.0 ps, hold -1.0 ps
   hpxl eco: left min -1.0 ps u_align/id[0][23]$_DFF_P_/QN to u_spine/bc_data_stage[247]$_DFF_P_/D

Sign-off's FF hold report (functional mode) shows the cause. The data path
is the launching flop's QN and one inverter (``u_align/_5535_``, INVx1 at LVT)
straight into the stage's D, 39.3 ps in all. The two flops hang on different
leaves of the top's register tree: the launching flop's clock arrives at
283.2 ps through ``clkbuf_leaf_81_clk_top_regs`` (21.5 ps), the capturing
flop's at 336.2 ps through ``clkbuf_leaf_89_clk_top_regs``, whose 14 loads give
it 39.3 ps. Less 28.1 ps of common-path pessimism removal, 10 ps of
uncertainty and 5.5 ps of hold time, the path misses by 0.989 ps. The launching
flop is not among the flops that the ECO finds without a gate to slow down,
because the inverter counts as one; the ECO's hold passes ended with four
endpoints under the margin and no swap left, and four swaps were undone
because they raised a slew over the ceiling. Whether the inverter's swap was
one of them was not traced. T20 and
T22, over the same partition without the new synchronizer, closed hold at
+2.2 ps. The new synchronizer moves the top's placement, and with it the
H-tree taps: the tap spread before the tap ECO was 18.2 ps (4.8 ps after it).

Not done
--------

The top's ``--release`` run was not made, because its sign-off failed, so
release 1.1 is not made. The project's checks after the top's sign-off
(flat timing, clock and tap reports, cell shares, budgets, simulations,
views) were still running when this record was written, and their results are
not in it. ``runs/signoff.csv`` as the partition's and top's ``--record`` runs
rewrote it in that checkout was not committed.
