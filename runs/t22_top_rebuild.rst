T22: the top rebuilt at commit 2502735 over P19
===============================================

Commit 3b23e15 takes the register-group gates out again, which leaves the
partition's RTL and flow exactly as they were for P19. T22 checks that the top
at the commit after it (2502735) still builds the database of T20: its flow ran
with ``make hpxl_top-bumps`` on 12 threads from an empty top folder, over a copy
of P19's partition results and views, followed by ``signoff run`` at the same
commit. Beside it, the partition was rebuilt at 3b23e15 from an empty folder on
8 threads, and stopped in detailed routing to free the cores for T22.

The partition rebuild gave P19's synthesized netlist and P19's floorplan,
placement and clock tree databases byte for byte. Its global route log,
repair figures and slack (+4.368 ps) equal P19's, while the database file
differs in 1,195 of its 58.6 million bytes; the cause was not traced.

The top's flow took 1 hour 27 minutes. Its clock tree database equals T20's,
its global route log differs only in the line that the sizing step now prints
(the number of nets over 55, 70, 85 and 100% of their limits: 1,690, 405, 110
and 20 on the final global routes), and its first detailed route went through
the same violation counts as T20's, pass by pass, to none. The final DEF is
T20's byte for byte.

Sign-off
--------

.. code-block:: text

   FAIL  levels       0 of 1 items passed
           fail hpxl_part: build/signoff/hpxl_part/report.json says FAIL
   FAIL  record       16 of 19 items passed
           fail power_mw: 216.5, recorded as 330.09 (within 6.6)
   SIGNOFF FAIL hpxl_top (not signed off): 28 passed; failed: levels, record

Every other check passed, the mutants among them, which T20's run could not
start. The figures are T20's: setup +27.664 ps, hold +2.215 ps, 216.5 mW,
3,216.4 um2 of standard cells. The two failures are those of T20 and have one
cause: ``runs/signoff.csv`` holds release 1.0's figures until a release run's
``--record`` writes new ones, and the partition's report, which the levels check
reads, fails on the same comparison.
