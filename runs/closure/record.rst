.. ----------------------------------------------------------------------------
.. record.rst  Run closure: the new picker netlist through routing
.. ----------------------------------------------------------------------------

==========================================
Run closure: new netlist through routing
==========================================

Run closure builds the RTL of commit ``8d50505`` (row select modules and the
row-group tag) with the flow and power grid of commit ``c63f520`` from an
empty build folder (``make grt``, then ``make route``; ``FLOW_BUILD`` of its
own), at 8 threads up to global route and 12 in detailed routing.

1 Up to global route
====================

The synthesis has 113,592 cells and 20,311.5 um2 (the frozen netlist 109,708
and 19,965.7 um2). The floorplan keeps the frozen outline (core 215.136 x
179.280 um), which this netlist fills to 56.58% at the floorplan. The tree
added 9,831 hold buffers.

.. table:: Run closure before detailed routing

   =====================================  ===================  ==================
   Figure                                 closure              first-signoff
   =====================================  ===================  ==================
   Setup after the tree, slow (ps)        +12.38               +6.97
   Hold after the tree, fast (ps)         +2.68                +3.77
   Global route extra iterations          1                    32
   Global route overflow                  0                    0
   Guide length (um)                      1,015,056            1,470,174
   Highest 20 um square (%)               33.5                 58.0
   Setup at global route (ps)             -22.69               -446.29
   Hold at global route (ps)              -16.52               -362.36
   Cells after global route               123,121              not kept
   Utilization after global route (%)     59.4                 not kept
   =====================================  ===================  ==================

Setup and hold at global route are the flow's figures without repair. The
guide share of every 20 um square stays under the acceptance figure of 43%
(run select-trees)::

              0   20   40   60   80  100  120  140  160  180  200
      180     0    0    2    1    0    1    1    1    1    1    0
      160     1    6    6    5    3   17   16   16   10   13    6
      140     2   13    5   11    5   19   16   21   15   14    9
      120    11   25   20   23   16   20   24   33   23   19   11
      100    11   22   20   23   19   14   23   33   24   16    9
       80    14   18   17   15   23   17   18   23   19   17   10
       60    16   17   23   13   23   14   18   12   13   10    9
       40    18   17   19   20   20   17   19   18   16   10    9
       20     2   13    6   14    6   18   21   19   17    7    9
        0     0    3    4    6    3   14   15   16   20    8    7

Clock pin slew at the slowest corner of the flow, with estimated parasitics:
96.8 ps after the tree (34 of 19,201 register clock pins over 60 ps) and
99.8 ps at global route (52 over). The pins over 60 ps hang on three leaf
buffers of the register tree (18, 19 and 8 sinks) at the two prepare units.
The limit of 60 ps applies at TT, which this run has not yet measured.

2 Detailed routing
==================

The router now runs to convergence. Its violations after each iteration::

    [INFO DRT-0199]   Number of violations = 38725.     iteration 0, 26.5 min
    [INFO DRT-0199]   Number of violations = 5351.      iteration 1, 40.5 min
    [INFO DRT-0199]   Number of violations = 3482.      iteration 2, 29.6 min
    [INFO DRT-0199]   Number of violations = 275.       iteration 3, 24.4 min
    [INFO DRT-0199]   Number of violations = 45.        iteration 4, 12.0 min
    [INFO DRT-0199]   Number of violations = 6.         iteration 5, 13.6 min
    [INFO DRT-0199]   Number of violations = 4.         iteration 6, 3.4 min
    [INFO DRT-0199]   Number of violations = 4.         iteration 7, 2.5 min

Run first-signoff had 70,411 after iteration 0 and 30,388 after iteration 1.
The router peaked at 45.5 GB. Its later iterations run on about one thread
for 2.5 to 13.6 minutes each, and it had not ended (iteration 8 at 90%) when this record was
written, so there is no routed database yet, and the timing ECO, the final
stage, the own target checks and the sign-off run of this netlist have not
run.

3 Routed block and sign-off
===========================

The router ended with 0 violations after iteration 8 (2 h 47 min at 12
threads, 46.6 GB). ``make targets ECO=0`` passed: SLVT 14.84%, utilization
at the floorplan 56.73%, port-register clock skew at most 16.6 ps, scan flush
16 of 16 chains and the three four-state reset scenarios on the final
netlist. The whole sign-off run without the timing ECO passed 20 checks,
among them routing (0 shorts, 0 opens), drc, lvs, rtl (18,955 of 18,997
registers proved, 0 differences in 64 random runs), ir (VDD 2.03%, VSS
2.04%, estimates) and sdc. Setup is met at every corner (+13.2 ps at SS).
Open: hold -3.3 ps at TT (4 endpoints) and -12.7 ps at FF (319), 10 clock
pins over 60 ps at TT (worst 74.2 ps), 39 slew pins at scan-out buffers.

The timing ECO on a copy of the routed database read setup -2.33 ps and
hold -12.67 ps in the flow, repaired them to +0.24 ps and +5.0 ps with 1,281
hold buffers, and was killed for lack of memory (exit 137) in its routing of
9,419 nets while the sign-off run shared the machine.
