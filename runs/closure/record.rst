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
16 of 16 chains and the three four-state reset scenarios; those two
simulations, it was found later, ran on the netlist of the default build
folder (an earlier run), not on this one, and were run again only on the
``ECO=vt`` netlist of section 4, where both pass. The whole sign-off run without the timing ECO passed 20 checks,
among them routing (0 shorts, 0 opens), drc, lvs, rtl (18,955 of 18,997
registers proved, 0 differences in 64 random runs), ir (VDD 2.03%, VSS
2.04%, estimates) and sdc. Setup is met at every corner (+13.2 ps at SS).
Open: hold -3.3 ps at TT (4 endpoints) and -12.7 ps at FF (319), 10 clock
pins over 60 ps at TT (worst 74.2 ps), 39 slew pins at scan-out buffers.

The routed slack of the paths that the requirements name as risks, read by
``make report-routed-paths`` on the final database without the ECO (slow
corner, extracted wires, ps):

.. table:: Routed slack of the read cycles and the accumulation loop

   ================================================  ========
   Path                                              Setup
   ================================================  ========
   Read cycle 1: bank address register to macro      +864.8
   Read cycle 2: macro access to slice capture       +751.8
   Read cycle 3: gather wire and 4:1 slice select    +669.9
   FP32 accumulation, lane register to register      +13.2
   ================================================  ========

The worst path of the block is the FP32 accumulation of lane 0
(``augend[25]`` to ``add/value[23]``); the three read cycles keep more than
half of the period.

4 Timing ECO
============

The ECO starts from the routed database of section 3. The flow reads it with
extracted wires at the slow and fast corners as setup -2.33 ps (TNS
-3.84 ps) and fast-corner hold -12.67 ps (TNS -1,052.89 ps, 1,453 endpoints
under the 5 ps margin), with 39 slew violations. Four attempts were made.

.. table:: Timing ECO attempts

   =====  ================================================  =================================================
   Try    What                                              Result
   =====  ================================================  =================================================
   A      Repair with new hold buffers, legalization of     Killed for lack of memory (exit 137) at 20% of
          all cells, routing in the same session            the router's first iteration, 9,419 nets to
          (``flow/eco.tcl`` of commit ``c63f520``)          route again, while a sign-off run shared the
                                                            machine
   B      Three slow leaf buffers to BUFx24, 1,307 hold     Legalization with the flow's one-site padding
          buffers, unchanged cells locked for the           left the widened buffers overlapping locked
          detailed placer                                   neighbours (DPL-0033) three times; without the
                                                            padding, 2,641 nets to route again
   C      B routed: in the same session, from the saved     The detailed router stood at 1,521,386
          repair in a new session, and with the guides of   violations at 30% of its first iteration, with
          the routed nets cleared                           45 GB, in all three; on the unchanged routed
                                                            database the same router stood at 399. Stopped;
                                                            the cause was not found
   D      Swaps between the R, L and SL flavors of the      Below; kept as ``ECO=vt``, not the default
          same cells, no cell moved and no wire changed
          (``flow/eco_vt.tcl``)
   =====  ================================================  =================================================

Try D (``make final ECO=vt`` on the routed database of section 3, flow of commit
``1e2ed1f``) swapped 221 cells
(``5_4_eco.rpt``):

- the three leaf buffers of the slow clock nets and the buffer that drives
  each, from L to SL. At the slow corner their worst sinks went from 104.0,
  94.3 and 85.1 ps to 98.7, 85.9 and 76.6 ps, 5 to 10% less, which is not
  enough for the 60 ps TT limit;
- four slew drivers to a faster flavor, among them the scan-out buffers of
  chains 3 and 4: 39 slew violations to 0;
- 211 cells to a slower flavor for hold in three rounds (143 scan flops
  SDFHx1 from L to R, 68 buffers from L to R): the endpoints under the 5 ps
  margin went from 271 to 39, then 16, and the fourth round found no cell
  with a slower flavor and 30 ps of setup slack on the remaining paths.
  Fast-corner hold went from -12.67 ps (TNS -1,052.89 ps) to -5.13 ps (TNS
  -38.84 ps); setup stayed at -2.33 ps in the flow.

The first version of the hold loop found cells by their timing names, which
the database escapes where they hold brackets, and so swapped only 3 of them.

The whole sign-off run on the swapped block (``build/signoff/eco``, 41 min
at ``-j 8``) ended SIGNOFF FAIL. Hold improved to -1.7 ps at TT (1 endpoint,
``scan_in[1]`` into a column register) and -7.2 ps at FF (18 endpoints);
electrical passed; the clock slew at TT improved to 5 pins over, worst
70.3 ps at ``u_prepare_p/d2_info[8]``. But three checks that the unswapped
block passes failed:

- routing: corner spacing on M2 to M6 (1,148 on M2, 7,349 on M3, 1,530 on
  M4), most along leaf clock nets of the column registers and the window;
- drc: V1.M2.EN.2 22,783 times, M3.S.6 1,595, M2.S.6 275, V1.S.3 3, and 21
  M2 wires of the database missing from the GDS;
- lvs: the same 21 missing wires.

The swapped flavors' LEF views differ from the L views only in their
threshold-voltage layers (SDFHx1 compared), and the routed database that the
ECO read is unchanged (same checksum as the one that passed). The cause was
not found in this run, so the swap ECO stays available as ``ECO=vt`` and
``make final`` keeps the routed database as it is (``ECO=0``).

In the ECO session, swaps left the timing of the swapped cells' nets wrong:
after 13 swaps the session read setup -1,254 ps at the slow corner, and the
saved database, read again with the same parasitics, -2.33 ps. The ECO
therefore reads the parasitics again after each group of swaps and decides
each group on the timing read before it.
