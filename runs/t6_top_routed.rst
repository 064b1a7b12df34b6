T6: top routed to GDS, first whole sign-off run
===============================================

T6 is T5's floorplan with the north pins on every M5 track and the scan ports
east of ``clk``, so that every north pin lies over the spine. It was built from
the floorplan against the views of the signed-off partition (P6) and is the
first top with a routed database, a GDS and a whole sign-off run
(``signoff run signoff/hpxl_top.toml --record``).

Routing
-------

Global routing cleared its overflow in 12 extra rounds of rip-up, and the
repair after it left setup at +0.07 ps and hold at +10.0 ps in the flow. The
detailed router took 31 minutes on 8 threads and ended with no violations:

.. code-block:: text

   violations by pass: 7222, 1246, 859, 75, 35, 34, 28, 12, 12, 0

Final stage
-----------

The first final report stopped on the tap check (22.9 ps at SS). Two faults
were behind it. The H-tree names 11 of its nets like the buffers that they
feed, and the netlist and SPEF cannot tell such a net from the instance, so
those nets had no parasitics in the flow's timing and in sign-off's, and
sign-off's yosys refused the netlist (``Cannot add cell `\htree_north'``).
``flow/common/net_names.tcl`` now renames them with the suffix ``_net`` before
extraction. With their wires counted the taps spread by 16.5 ps, and
``flow/hpxl_top/eco_taps.tcl`` balances them on the routed database by moving
groups of tree buffers to slower threshold voltages:

.. code-block:: text

   hpxl eco: tap spread 16.5 ps
   hpxl eco: tap group htree_north htree_south slower, spread 9.3 ps
   hpxl eco: tap group htree_u_part0 htree_u_part1 htree_u_part2 htree_u_part3 slower, spread 5.5 ps
   hpxl eco: setup pass 1, 121 endpoints under the setup target, 41 swaps
   hpxl eco: left max -31.8 ps scan_in[23] to u_part2/scan_in[7]

   tap        pin                           SS early   SS late  FF early   FF late
   spread                                        5.1       5.5       5.1       5.4

The timing ECO then moved 41 cells to faster voltages for setup. The top's GDS
merge also needed the register files' empty cells allowed, as the partition's
merge does.

Sign-off
--------

The second whole run, on the database with the renamed nets and the balanced
taps, passed every check but four: placement, size, grid, macros, routing,
drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, rtl,
structure, crossings, equiv, power, design, bench, coverage, mutants, levels
and goals. Open:

.. code-block:: text

   setup/func/SS: -0.028146 ns, scan_in[23] to u_part2/scan_in[7]; 1 of 8018 endpoints miss
   setup/shift/SS: -0.75563 ns, scan_in[32] to u_apb/empty_quads[3]$_SDFFE_PN0P_/SI
   output_setup/shift/SS: -0.26814 ns, u_apb/regs[31]$_SDFFE_PN0P_/QN to scan_out[32]
   slew/func/SS: 48 pins over; worst place4492/A 0.3857 ns (at most 0.32)
   drop/VDD: 8.5383 % (at most 2), 59.8 mV at u_part0 (61.08, 258.66)
   drop/VSS: 7.9233 % (at most 2), 55.5 mV at u_part1 (199.014, 258.66)
   gatesim: part_launch.sv:483: Assertion failed in hpxl_tb.dut.u_u_part1.u_launch, at time 0

The shift mode timed the APB chain's ports against ``clk``. The shift SDC's
search for that chain's ``scan_out`` went by the port's net name, which the
port buffer's net does not carry, so it now walks the database from the port to
the register that drives it. A run of slack, sdc, constrained and exceptions on
the same database (``--only``, own ``--out``) then passed shift at every corner
and left only the functional scan path:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.028146 ns (at least 0), scan_in[23] to u_part2/scan_in[7]
   PASS  constrained, exceptions, sdc

A third whole run with the corrected shift SDC, on the same database, ends:

.. code-block:: text

   SIGNOFF OPEN hpxl_top (not signed off): 25 passed; open: gatesim, ir, slack,
                electrical; not applicable: frozen, antenna, rebuilt, faults, record

The functional data paths meet setup and hold at every corner. What fails in
timing is the scan ports' functional budget on the longest scan wire, from the
north edge to the south-west partition. The drop, the slew and the gate-level
failure at time 0 were not traced.

The project's scripts on sign-off's database and parasitics of this run:

==========================================  =====================================
figure                                      T6
==========================================  =====================================
tap spread, SS and FF (clock report)        5.1 to 5.6 ps, 4.3 to 4.5 ps
insertion to every register, SS, late       447 to 510 ps (limit 595)
flat skew, top and partition registers      62.7 ps at SS, 66.1 ps at FF
top standard cells                          20,485, 2,738.8 um2
SLVT share, top                             3.15%
hold-buffer area, top                       5.18%
scan shift through the routed netlists      40 chains of 411 to 778 flops pass
flat setup at SS                            -60.7 ps, 10 scan paths to and from
                                            the south partitions
flat hold at SS                             +27.9 ps
flat hold at FF                             -13.0 ps on 262 paths from the
                                            rasterizer ports into top registers;
                                            none across a partition boundary
==========================================  =====================================

Sign-off's own top run passes hold at FF (+7.3 ps) on
the same rasterizer input paths that the flat script fails by 13 ps. The two
read the port budget each in their own way, and the difference was not traced.
