P20 and T21: register-group clock gates, taken out again
========================================================

P20 is the partition of commit a77c98a, which adds 60 ``hpxl_cg`` gates to the
register groups that load in few cycles (commit edc6dfa: the queue's input,
entries and head, the scoreboard entries, the plane store's broadcast, entry,
next-quad and buffer registers, the expander's quad fields and header staging,
the launch unit's wave records and header beat entries). It was built by
``make signoff`` from an empty build folder as a candidate for release 1.1.
T21 is the top of the same command over P20's views. Neither is a release.

Outline
-------

Each gated register loses the multiplexer that held its value, so synthesis
gave 10% less cell area, and the outline, which the floorplan sizes from the
synthesized area at 53% utilization, shrank with it:

.. code-block:: text

   P19  outline: cells 6587.9 um2, scan factor 1.069, macros 1600.3 um2, taps about 84.9 um2
   P19  outline: core 104.382 x 156.600 um, die 106.542 x 158.760 um
   P20  outline: cells 5931.4 um2, scan factor 1.077, macros 1600.3 um2, taps about 81.6 um2
   P20  outline: core 100.062 x 150.120 um, die 102.222 x 152.280 um

P20's die of 15,566 um2 lies under the frozen outline of 16,745 to 17,085 um2,
and sign-off's goals check failed on it. At the frozen outline the same cells
would fill about 49% of the core, against the specification's 53% (the
floorplan check allows 1 point either way), so the gates cannot stand with both
targets. The top's die follows the partition's and fell to 251.262 x 333.720
um, and T21 stopped in global placement, where the spine's first band held
more than its area:

.. code-block:: text

   [INFO GPL-0014] Region name: spine_band0.
   [INFO GPL-0019] Utilization:                   103.725 %
   [ERROR GPL-0301] Utilization 103.725 % exceeds 100%.

The gates were taken out again (commit 3b23e15). The partition's RTL is then
exactly that of P19, and a rebuild at that commit from an empty folder gave
P19's synthesized netlist and P19's databases through the clock tree byte for
byte.

Sign-off of P20
---------------

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 54 pins over; worst u_launch/_9143_/B 0.361 ns (at most 0.32)
   FAIL  goals        1 of 2 items passed
           fail die_area_um2/min: 15566 (at least 16745)
   SIGNOFF FAIL hpxl_part (not signed off): 26 passed; failed: electrical, goals

The worst slews are on a net of the launch unit that ``u_launch/place7163``
(a BUFx24 after the routed slew step) drives to 117 gates. The routed slew step had left it at 93% of
its limit on its own extraction; the second route and sign-off's extraction
put it over. The flow also showed a second cause: ``scan_en`` is free in the
flow, so the functional mode times it into the 60 new gates' test pins, and
the timing repair at global route rebuilt its tree into a net that stood at
340 ps on the global routes and 343 ps as routed (limit 320 ps). Running the
slew repair again after that timing repair, tried on P20's global routes,
inserted two buffers and left no pin over its limit; it was not taken, since
the gates went out.

=================================  ==============  ==============  ===========
figure (sign-off)                  P19             P20             limit
=================================  ==============  ==============  ===========
setup slack, SS                    +0.539 ps       +0.768 ps       met
hold slack, FF                     +6.473 ps       +5.467 ps       met
die area                           16,914.6 um2    15,566 um2      16,745 to
                                                                   17,085 um2
standard-cell area                 7,399.8 um2     7,091.2 um2     none
power, TT                          51.92 mW        42.80 mW        72.2 mW
flops behind a clock gate          1,391 of        4,604 of        none
                                   6,225           6,213
=================================  ==============  ==============  ===========

Power by unit (``scripts/power_units.py`` on each sign-off run), in mW:

==========================  =======  =======
unit                        P19      P20
==========================  =======  =======
lane 0, lane 1              7.71     7.76
launch                      3.03     2.27
planes                      1.42     0.21
scoreboard                  0.57     0.22
queue                       2.06     0.31
expander                    1.70     1.58
register files              23.98    23.97
clock tree                  11.04    6.06
hold buffers                0.09     0.11
repair and port buffers     0.32     0.30
total                       51.92    42.80
==========================  =======  =======

The gates saved 9.12 mW, against the 5 to 7 mW estimated from the flops' clock
pins, mostly in the clock tree behind them (4.98 mW) and in the queue's and
plane store's flops. The hold buffers grew from 1,579 to 4,460 cells; that
growth was not traced.

The partition's flow took 2 hours 28 minutes, beside other runs: 22 minutes to
the global route, 55 minutes of detailed routing, then the slew step's second
route, 63 minutes.
