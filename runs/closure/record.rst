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
                                                            cause in section 5
   D      Swaps between the R, L and SL flavors of the      Below; routing, drc and lvs failed, cause in
          same cells, no cell moved and no wire changed     section 5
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
ECO read is unchanged (same checksum as the one that passed). Section 5 gives
the cause.

In the ECO session, swaps left the timing of the swapped cells' nets wrong:
after 13 swaps the session read setup -1,254 ps at the slow corner, and the
saved database, read again with the same parasitics, -2.33 ps. The ECO
therefore reads the parasitics again after each group of swaps and decides
each group on the timing read before it.

5 Cause of the ECO failures
===========================

Both ECO scripts extracted the routed wires (``extract_parasitics``) in the
session that then saved the database. The extractor rewrites the wires of the
database that it reads. ``scripts/wire_signature.py`` writes, for each signal
net, its count of wire shapes, the length of its wire encoding, its routed
length and a digest of the encoding. On the routed database of section 3:

.. table:: Wire signatures of the routed database

   ================================================  ==========================  ===============================
   Database                                          Nets differing from routed  Routed length (database units)
   ================================================  ==========================  ===============================
   5_route.odb read and saved again                  0 of 122,918                798,627,945
   5_route.odb after ``extract_parasitics``, saved   122,918 of 122,918          797,306,105
   6_1_fill.odb of try D                             122,918 of 122,918          797,306,105
   ================================================  ==========================  ===============================

Every routed net's encoding changed and 76,827 nets came out shorter (for
example ``net16``: 14 shapes and 239 units before, 2 shapes and 234 after).
The wires of try D equal those of the extracted database, so its routing,
drc and lvs misses came from the extraction, not from the swaps; and the
router of try C started from the same rewritten wires, which explains its
1.5 million violations.

The fix: ``flow/extract.tcl`` writes the parasitics in a session that saves
no database, and the ECO scripts read them (``read_wires``). With
``ECO=vt``, the Makefile compares the wire signatures of the swaps' input and
result and stops on any difference; that comparison failed, as it should, on
the extracted database of the table above (first difference on line 1).

6 Timing ECO after the fix
==========================

With the extraction in a session of its own, three more ECO runs started
from the routed database of section 3.

.. table:: Timing ECO attempts after the fix

   =====  ================================================  =================================================
   Try    What                                              Result
   =====  ================================================  =================================================
   E      Try D again (``ECO=vt``, the hold loop walking    221 swaps; wire signature equal to the routed
          back through single-input cells only)             database's. Whole sign-off run
                                                            ``build/signoff/eco_vt2``: routing, drc and lvs
                                                            pass; electrical passes; hold -1.7 ps at TT
                                                            (1 endpoint), -7.2 ps at FF (18); 5 clock pins
                                                            over 60 ps (70.3 ps)
   F      Route ECO with the flow's repair, extraction      1,307 hold buffers, 2,641 nets to route again.
          moved out (``flow/eco.tcl`` before this           The router left 2,579 violations after its
          commit's changes)                                 first iteration (48.6 min, 44.6 GB at 8
                                                            threads) and 1,183 after its second (about
                                                            45 min), then stopped with DRT-1231 (a pin
                                                            without an access point) at 40% of the third,
                                                            on the D pin of a column register whose net it
                                                            had kept
   G      Route ECO reduced to the three slow clock         35 nets to route again. The router's first
          leaves (BUFx24) and eight input buffers whose     iteration stood at 1,004 violations at 90%
          hold path read under 10 ps at the fast corner     after 32.6 min (45.4 GB at 10 threads): each
          (HB2xp67), then the swaps                         iteration passes the whole block, however small
                                                            the change. Stopped, to free the machine for
                                                            the sign-off run of try H, since its remaining
                                                            iterations and sign-off would not end in the
                                                            same working session
   H      ``ECO=vt`` with the hold loop following the       Run closure-vt, below; the default of
          worst hold path through cells of any input        ``make final``
          count, up to 10 rounds
   =====  ================================================  =================================================

Run closure-vt (try H, ``build/final_route``) ran the flow of commit
``864cfa4`` without the scan input margin of section 7, which came later.
Since the swaps read the flow SDC, they were run again with that margin
(``build/final``): they found 274, 34 and 11 endpoints under the margin
(3 more scan input paths) and made the same 227 swaps, and the wire
signatures of both results are equal, so the figures below hold for the
flow of ``864cfa4``. The first run took 2 minutes for the extraction, 10 for
the swaps and 8 for the final stage with the GDS. It swapped 227 cells (``6_1_fill_vt.rpt``): the three slow
clock leaves and their drivers to SL, as in try D; four slew drivers to a
faster flavor; and 217 cells to a slower flavor for hold in three rounds
(149 SDFHx1, 34 BUFx3, 32 BUFx2 and 2 BUFx5, all from L to R). The endpoints
under the flow's 5 ps hold margin went from 271 to 31 and 8; on the last 8
the loop found no cell with a slower flavor and 30 ps of setup slack. The
wire signatures of the routed database and of the result are equal.

The whole sign-off run on it (``signoff run signoff/sge.toml -D
results=build/final_route/results/asap7/sge/base -j 12 --out
build/signoff/eco_vt3``) passed routing, drc, lvs, electrical, ir, power and
the other checks; it missed hold and clock slew:

- hold at FF: 10 of 38,692 endpoints miss, by 21.7 ps in all. The worst are
  the scan inputs ``scan_in[1]`` (-7.2 ps) and ``scan_in[0]`` (-4.4 ps),
  each the port, its input buffer (already R) and a register; then three
  gather records (-3.0, -2.2 and -1.6 ps). At TT only ``scan_in[1]``
  misses (-1.7 ps). The flow read ``scan_in[1]`` at +3.4 ps at the fast
  corner: its reference register, at the mean clock arrival, is 10.6 ps
  later than the sign-off's (246.9 against 236.3 ps);
- clock slew at TT: 5 pins over 60 ps, worst 70.3 ps at
  ``u_prepare_p/d2_info[8]``, on the leaves whose SL buffers are not strong
  enough.

The scan flush (16 of 16 chains) and the four-state reset simulation (3
scenarios) pass on its final netlist (``make scan-flush reset-x`` with
``NETLIST`` set to it), and ``make views`` wrote all 16 views from it
(runs/views).

The two input-port misses need a slower cell than any flavor of their
buffer; HB2xp67, of the same width as BUFx2, would give about 11 ps at FF,
but its output pin lacks the part of BUFx2's pin where the routed via of
``scan_buffer_scan_in_1`` lands (x 0.153 um against a pin from 0.202 um),
so it needs routing (try G). For the next full run, the flow's SDC lets
the scan inputs change 20 ps before the reference edge, so that the flow's
hold repair leaves that margin (section 7).

7 Scan input hold margin in the flow
====================================

The flow's SDC (``constraints/flow.sdc``) now lets the scan inputs change
20 ps before the reference edge (``set_input_delay -min -20``), so that the
flow's hold repair leaves room for the offset between its reference register
and the sign-off's (10.6 ps at ``scan_in[1]`` in run closure-vt). The
sign-off's ``func`` SDC keeps the budget of 0. The change was judged at the
clock tree: ``make cts`` in a fresh build folder (``build/sdc_cts``, 4
threads) gave the same placement and tree as run closure up to the repair,
whose hold step then found 7,260 endpoints (closure 7,257) and inserted
9,838 hold buffers (closure 9,831). With placement parasitics at the fast
corner, against the -20 ps input, the scan inputs read:

.. table:: Scan input hold slack at the fast corner after the tree (ps)

   ==============  ======================  =============================
   Port            Slack against -20 ps    Cells between port and register
   ==============  ======================  =============================
   ``scan_in[0]``  -7.0                    4 (two hold buffers)
   ``scan_in[1]``  +16.5                   3 (two hold buffers)
   ``scan_in[2]``  +12.4                   2
   others          +11.1 to +97.2          1 to 4
   ==============  ======================  =============================

So every scan input keeps at least 13 ps against the sign-off's budget of 0
after the tree, where run closure had +3.4 ps at ``scan_in[1]``. The change
takes effect in the next full run; the routed block of this record was not
rebuilt with it.

8 Macro clock buffers
=====================

The slow register clock pins of run closure-vt had one cause: the flow takes
the twelve macro clock pins off the clock before the tree and joins each of
them, after the tree, to the nearest ungated leaf net of the register tree
(``flow/macro_clocks.tcl``). The three leaf nets that carried the slowest
pins each had a macro on them; with placement parasitics at the slow corner
after the tree (``build/sdc_cts``), they read:

.. table:: Slowest register and macro clock pins after the tree, before the change (ps)

   ============================  =====  ==============================================
   Leaf net                      Slew   Sinks
   ============================  =====  ==============================================
   ``clknet_leaf_289_clk_regs``  103.1  transpose 1 (two clock pins), 16 prepare registers
   ``clknet_leaf_135_clk_regs``  86.0   transpose 0 (two clock pins), 4 registers,
                                        among them ``u_prepare_p/d2_info[8]``
   ``clknet_leaf_123_clk_regs``  81.3   banks 2 and 3 of operand buffer A, 14 registers
   next, without a macro         55.0   ``clknet_leaf_116_clk_regs``, 20 registers
   ============================  =====  ==============================================

``u_prepare_p/d2_info[8]`` is the pin that read 70.3 ps at TT in the
sign-off of run closure-vt. Each macro now gets a clock buffer of its own, of
the same cell as the nearest ungated leaf buffer (BUFx12f), fed by that leaf
buffer's input net, so that the macro keeps the depth of the register
leaves, and placed at its clock pins; the detailed placement after the
timing repair legalizes it. The change was judged at the tree: ``make cts``'s
step from the same placement (``build/exp_mclk`` against ``build/sdc_cts``,
3 threads), read with placement parasitics at the slow corner:

.. table:: Clock tree with the macro clock buffers, same placement

   ===============================================  =============  ==============
   Figure                                           Before         After
   ===============================================  =============  ==============
   Worst register or macro clock pin, slow corner   103.1 ps       53.8 ps
   Hold endpoints found by the repair               7,260          7,193
   Hold buffers inserted                            9,838          9,478
   Setup after the repair, slow corner              +12.38 ps      +12.29 ps
   Hold after the repair, fast corner               +2.68 ps       +2.68 ps
   ===============================================  =============  ==============

The worst clock pin after the change is a window clock gate's input (53.8
ps); the slower nets left at the slow corner feed tree buffers only, not the
register and macro clock pins that the sign-off's clock slew check counts
(18,799 in run closure-vt). The change takes effect in the release run
(``make signoff`` from a clean checkout), which routes the block again.

9 Hold by the launching leaf
============================

After the cell swaps of run closure-vt, the flow read 8 endpoints under 0
at the fast corner whose hold paths had no cell left with a slower flavor.
Read on that database with its extracted wires, the three worst gather
records are each fed by a register and one inverter, both already R:

.. table:: Hold paths left after the cell swaps (fast corner, flow's view)

   ==========================================  ======  ===========================================
   Endpoint                                    Slack   Path
   ==========================================  ======  ===========================================
   ``gen_record[2].record[47]`` D              -3.04   ``request_record[47]`` (R), hold buffer (R),
                                                       INVx1 (R); launched from
                                                       ``clkbuf_leaf_132_clk_regs`` (L)
   ``gen_record[0].record[75]`` D              -1.16   ``request_mask[1]`` (R), INVx1 (R); from
                                                       ``clkbuf_leaf_140_clk_regs`` (L)
   ``gen_record[2].record[15]`` D              -0.02   ``request_record[15]`` (R), INVx1 (R); from
                                                       ``clkbuf_leaf_132_clk_regs`` (L)
   ==========================================  ======  ===========================================

Their setup slack is over 900 ps, but a slower cell would need new routing.
The leaf buffer that clocks the launching register can instead take a
slower flavor, which clocks every register on that leaf later and so moves
the launch and the capture of every path there. ``clkbuf_leaf_132_clk_regs``
from L to R, tried alone, took ``record[47]`` to +0.19 ps and ``record[15]``
to +3.22 ps, while the leaf's 14 registers kept 913 ps of setup at their
outputs and 12.7 ps of hold at their D pins before the swap.

``flow/eco_vt.tcl`` now ends with such trials (up to ``ECO_VT_LEAF_TRIALS``
= 20): for an endpoint still under the hold margin, the launching register's
leaf buffer takes the next slower flavor, the wires are read again, and the
swap is kept only if no endpoint falls under the margin that was not under
it, fewer endpoints remain under it, and the worst setup at the slow corner
gets no worse. Run on the closure-vt database (``build/exp_leaf``, 2
threads, 9 min, 8.1 GB), it kept three leaves:

.. table:: Leaf trials on the closure-vt database (flow's view)

   ===============================================================  ==================  =========
   Leaf buffer, L to R                                              Endpoints under     Slow
                                                                    the 5 ps margin     setup
   ===============================================================  ==================  =========
   ``clkbuf_leaf_140_clk_regs``                                     11 to 10            -2.33 ps
   ``clkbuf_leaf_132_clk_regs``                                     10 to 4             -2.33 ps
   ``clkbuf_1_0__f_u_intersect/u_window/gen_slot[4]...value_clk``   4 to 3              -2.33 ps
   ===============================================================  ==================  =========

The three endpoints left are the scan inputs, whose launch is a port; the
flow's SDC margin of section 7 serves them. The slow setup of -2.33 ps is
the flow's view of the accumulation path, which the sign-off reads at +13.2
ps. No sign-off run was made on this trial database; the release run takes
the step in its ECO.

10 Capture leaves, tried on the release database
================================================

A variant of the leaf trials of section 9 also tried the capturing
register's leaf buffer in the next faster flavor, and kept a swap when no
endpoint newly fell under the margin, none under it got worse and their
total shortfall under the margin shrank. It was run on the routed database
of run release-1.0 (``build/exp_leaf2``, one thread beside the release's
sign-off run, 1 h 10 min for 20 trials). It kept 6 leaves (3 capturing, 3
launching) where the landed version keeps 3, and ended with the same 7
endpoints under 0 in the flow's view, a fast-corner hold TNS of -30.42 ps
against -36.25 ps, and 2 slew violations at the slow corner against 0. The
misses are 3 to 7 ps, and a flavor step of a clock leaf moved an
arrival by about 1.5 to 3.5 ps in these trials, so no single swap mends one. The variant was
not landed, and no sign-off run was made on its result.

11 Router probe without a change
================================

To find whether the routing ECO's long router passes and its DRT-1231 stops
come from the ECO's changes, the routed database of run release-1.0 was
read in a session of its own and given the ECO's routing steps with no
change at all: ``remove_fillers``, ``global_route -start_incremental`` and
``-end_incremental``, then ``detailed_route -verbose 1 -droute_end_iter 1``
(``build/exp_leaf2``, 12 threads). The router counted 0 violations at 20%
of its first iteration, 362 at 30%, 904 at 80% and 90%, and then stopped
after about 29 minutes with::

    [ERROR DRT-1231] Pin u_intersect/u_window/gen_slot\[5\].gen_value\[2\].value\[5\]$_DFF_P_/SE does not have access point

So a routed database that the routing stage left at 0 violations shows
violations and a pin without an access point as soon as the router runs on
it again in a new session, whatever the ECO changes; the cause lies in
those steps or in how the router reads the routed database, not in the
ECO's cells. Which of the steps brings it (the filler removal, the
incremental global route, or the router's own pin access on a routed
database) was not yet separated.

12 Routing ECO at the endpoints
===============================

Sections 6 and 10 leave hold at FF to the 7 endpoints whose path cells are
already R, and slew at SS to the net of ``place13112``. Both need cells that
the swaps cannot give, and so routing. ``ECO=route`` now runs three steps:
the swaps of ``flow/eco_vt.tcl`` on the routed block (``5_4_swaps``), then
``flow/eco.tcl`` on their result with the routed block's parasitics, then
the swaps again on the extracted result of the ECO's routing
(``6_1_fill``). ``flow/eco.tcl`` does, in order:

- strengthens a clock buffer whose register clock pins read over
  ``ECO_CLOCK_SLEW_PS`` at the slow corner;
- makes each input buffer whose hold path reads under ``ECO_PORT_HOLD_PS``
  at the fast corner an ``HB2xp67``, and puts back any whose net then
  breaks the slow corner's slew limit or the setup guard;
- gives the buffer that drives a net over the slew limit at the slow corner
  the same flavor with at least twice the drive;
- puts the smallest of ``HB1xp67_R`` to ``HB4xp67_R`` that brings the
  endpoint to ``ECO_HOLD_TARGET_PS`` (12 ps: the flow's hold margin and
  7 ps for routing the block again) in front of each endpoint still under
  the margin, where the setup slack at the endpoint keeps
  ``ECO_VT_SETUP_GUARD_PS``. The kit's RVT Liberty gives these cells 13.1,
  19.8, 27.1 and 35.2 ps at FF (24.2, 37.6, 52.5 and 68.8 ps at SS);
- legalizes only the new and resized cells, gives the changed nets new
  guides by incremental global routing and, with ``ECO_ROUTE_ALL_NETS = 1``,
  removes the wires of every signal net, so that the detailed router
  routes the whole block from its guides as the routing stage did
  (section 11: the router run again on a routed block stops).

Plan on the swapped database of run release-1.0 (``SGE_ECO_PLAN_ONLY = 1``,
``build/exp_heco``, which stops after writing ``5_4_eco.odb``). The flow's
view before the ECO: setup +6.95 ps at the slow corner, hold -15.70 ps at
the fast corner (TNS -36.25 ps), 2 slew violations.

.. table:: Changes of the routing ECO's plan

   ===================================  =================================================
   Change                               Cells and figures
   ===================================  =================================================
   Clock buffers                        none over 70 ps
   Input buffers to HB2xp67             7 (``input342``, ``input347``, ``hold17854``,
                                        ``hold17884``, ``hold22848`` at -15.70 ps,
                                        ``hold19330``, ``scan_buffer_scan_in_6``);
                                        ``input330`` put back, since its net of 20
                                        loads then read 359 ps
   Slew driver                          ``place13112`` BUFx5_SL to BUFx10_SL
   Hold cells                           6: four window SI endpoints (HB2, -2.49 to
                                        +18.03, -6.73 to +13.72, -3.31 to +18.32,
                                        -3.79 to +16.78 ps), ``wd_in[17]`` of bank 2
                                        (HB2, -3.76 to +28.00 ps), ``wd_in[58]`` of
                                        bank 3 (HB1, -0.47 to +21.57 ps); setup at
                                        these endpoints stays over 790 ps
   Cells resized, cells locked          8, 122,735
   Nets with changed pins               28
   Nets routed again from guides        122,551
   ===================================  =================================================

The figures after the hold cells come from the flow's view before routing,
with the new cells' nets not extracted.

13 Routing the ECO's nets with every other net held
===================================================

Section 14 shows that in this mode the router never saw the held copies:
it routed every net again, and the result kept the set-aside wires. The
text below describes the mode as it was first written.

Section 11 shows that the detailed router, run again on a routed block,
reports violations and stops with DRT-1231 whatever the change, and the
rebuild of the routing stage on the build machine of this record took
59 min for the first iteration alone (29 min in run release-1.0 on the
earlier machine). Routing the whole block again for six hold cells
(``ECO_ROUTE_MODE = all``) costs a second routing stage.

``flow/eco_route.tcl`` therefore has a second mode, ``held``, the default.
It computes the access points of every pin with ``pin_access`` while no net
is special, then sets aside the wire of every routed net, attaches a copy of
it, and makes the net special without guides, so that the router takes its
shapes as fixed. ``detailed_route -no_pin_access`` then routes only the nets
without wires, the ECO's changed nets. Afterwards each held net gets its own
wire back. Two steps were found necessary on the way:

- without ``-no_pin_access`` the router stopped at its end with
  ``[ERROR DRT-0300] Preferred access point is not found``, before writing
  any wire, since it finds no access point for the pins of special nets;
- the router rewrote the wires of the two clock nets with a non-default
  rule even though they were special (2 and 10 more entries in their
  encoding), so the copy is what the router sees and the set-aside wire is
  what the result keeps.

The router cannot mend a violation between held shapes, and each of its
first iterations passes the whole block, so it runs one iteration, and runs
again up to ``ECO_HELD_END_ITERATION`` (4) only while a violation in its
report (``flow/drc_report.tcl``) names a routed net or a cell on one; such
a violation left at the end stops the stage. ``scripts/held_wires.py``
compares the wire signatures of every held net before and after. Both
checks are seen to fail on broken inputs in ``make test``.

Probe on the flow scripts' example design ``gcd`` (ASAP7, routed by the
stock flow, 442 signal nets): one BUFx2 put in front of one sink of a
four-pin net, legalized with every other cell locked, and the two changed
nets given guides by incremental global routing. The stage routed the 2
nets in about one minute at 2 threads, with one router iteration; the held-wire check passed (430 held
nets unchanged); the router's own check (``drt::check_drc_cmd`` over the
die) found the same 5 markers on the routed block before the change and on
the result, all on nets away from the change (these 5 are not in the stock
flow's final router count of 0, which is the effect of section 11). The
router counted 4 markers between held clock-net shapes on M1 in each of
its iterations.

14 Held nets as special wiring, on the routed block
===================================================

The first run of section 13's mode on the routed block (``make signoff
ECO=route``, 12 threads, at commit ``b8b7a6a``) took 55 min and 42 GB for
the router's first iteration, as long as the routing stage's own first
iteration (59 min), and then stopped:

.. code-block:: text

   Completing 90% with 1069 violations.
   elapsed time = 00:55:05, memory = 41609.05 (MB).
   [ERROR DRT-1231] Pin u_intersect/u_window/gen_slot\[5\].gen_value\[2\].value\[5\]$_DFF_P_/SE does not have access point

The pin's net (``net13828``, a scan enable) was a held net, so the router
was routing held nets. The cause: ``pin_access`` loads the design into the
router, and ``detailed_route -no_pin_access`` in the same session works on
that copy; the log shows ``Reading design`` once. The router therefore saw
every net as it was before the stage made them special, with its wire.
On ``gcd``, with every held net hidden (special, with no wire at all), the
router still reported ``Total wire length = 761 um`` and 2,987 vias, the
routed design's totals (758 um, 2,982), where the two changed nets alone
have 5 um. The result of section 13's probe still held the routed block's
wires, because each held net got its set-aside wire back; the rewritten
clock nets of section 13 were the router's own routes.

``flow/eco_route.tcl`` now holds a net by writing its wire's shapes as
special wiring (``dbSWire``: one rectangle for each segment, one via for
each via, read with ``dbWirePathItr``), setting its regular wire aside and
making it special without guides (a special net with guides stops the
router with DRT-0218). The router runs its own pin access. With the routing
stage's preferred access points still stored, it crashed as it wrote its
own (``odb::dbITerm::setAccessPoint`` in ``io::Writer::updateDbAccessPoints``;
with ``pin_access`` run after the nets were made special, a double free in
the same step), so the stage clears them first
(``dbITerm::clearPrefAccessPoints``). A held net farther than
``ECO_HELD_MARGIN_UM`` (10 um) from the pins and guides of every net to
route is hidden: special, without shapes. A violation left between a new
wire and a held net releases the held net. Since the router reads the
database only once a session, the stage then stops and leaves
``5_5_eco_route.retry``. The Makefile starts the next attempt in a new
session, which routes the released nets from their guides along with the
ECO's nets, up to ``ECO_ROUTE_ATTEMPTS`` (3) attempts. ``scripts/held_wires.py``
takes the released list (each released net must be routed before and after,
and may change). Its new cases are seen to fail in ``make test``.

Probe on ``gcd`` (same change as section 13, 2 threads): the router routed
5 um, the two changed nets, in 3 s with 0 violations (held_wires: 430 held
nets unchanged). ``drt::check_drc_cmd`` over the die gave a report identical
to the routed block's (5 markers). With ``net85`` released by hand, the
second attempt routed 3 nets (9 um) with 0 violations, and held_wires
passed with 429 held nets unchanged and 1 released.

.. table:: Routing ECO on the routed block (run eco-route, commit ``aed27c7``, 12 threads)

   =======  ============  ================  ========  ===========  ==========================================
   Attempt  Nets routed   Held / hidden     Router    Peak memory  Violations left
   =======  ============  ================  ========  ===========  ==========================================
   1        30            67,252 / 55,299   8 min 46  15.9 GB      1: short on M2, ``_2169_`` (new wire, a
                                                                   window register's QN to its hold cell)
                                                                   against held ``gen_lane[3].u_picker/net12406``
   2        31 (1         72,580 / 49,970   9 min 09  17.6 GB      0
            released)
   =======  ============  ================  ========  ===========  ==========================================

The router counted no violation between held shapes in either attempt.
held_wires: ``PASS, 122550 held nets unchanged, 30 nets routed, 1 released
nets routed again``. The stage took 25 min from the plan's end to the
checked result, against 5 h 25 min for routing the block again.


15 Checks of the new wires against held nets
============================================

The whole sign-off run of run eco-route (runs/eco-route) met setup, hold
and slew, but its routing check found 21 markers and the deck 2, every one
between a wire that the routing ECO routed and a held net: corner spacing
on M2 and M3 (``net13111`` and ``net13113`` of the slew fix, the hold cell
net ``net19329``, the released ``net12406``), and spacing and end-of-line
violations on M5 (``net12406`` against ``net12344``, ``net11967`` against
``_0985_``). The router, which reads held nets as special wiring, had
reported a short against a held shape in attempt 1 but none of these.

Two checks now follow the router in mode held:

- in the routing session, each new wire's metal rectangles (segments and
  the metal boxes of its vias) are compared with the held shapes near the
  guides of the nets to route; a pair on one layer that lies diagonal and
  closer than ``ECO_HELD_CORNER_UM`` (20 nm, the deck's corner-to-corner
  spacing on M2 and M3) counts as a violation. On ``gcd`` it finds no pair
  at 20 nm, and 145 pairs at 0.2 um, where it releases 25 nets and asks for
  another attempt;
- ``flow/eco_route_check.tcl`` reads the result in a session of its own,
  where every net is a regular one again, and runs the router's DRC check
  (``drt::check_drc``) over each routed net's pins and guides widened by
  1 um. A violation that names a routed net counts; only nets count, since
  on a routed block read again the check also marks cells' own shapes
  (section 11). Run on run eco-route's final database with that run's routed
  and released nets, it found the 17 distinct violations behind the
  sign-off's 21 markers in 10 min 29 s at 12 threads, 692 others that name
  no routed net, and released 11 nets.

Either check releases the held nets that its violations name, and the
Makefile starts another attempt, up to ``ECO_HELD_ATTEMPTS`` (5).

.. table:: Routing ECO with the corner check (``make signoff ECO=route`` at commit ``2c9db51``, 12 threads, on run eco-route's build folder)

   =======  ==================  ==========  ===========  ==========================
   Attempt  Nets routed         Router      Peak memory  Pairs of the corner check
            (released)
   =======  ==================  ==========  ===========  ==========================
   1        30 (0)              8 min 49    16.4 GB      16, and 1 short reported
                                                         by the router
   2        44 (14)             10 min 03   20.2 GB      44
   3        82 (52)             15 min 23   23.0 GB      140
   4        192 (162)           stopped
   =======  ==================  ==========  ===========  ==========================

Releasing does not converge: each released net, routed again among held
shapes, lies diagonal to further held shapes, since the router keeps no
corner spacing to special wiring. The run was stopped in attempt 4; the
router's check in a session of its own (``flow/eco_route_check.tcl``) was
not reached, since the corner check stopped every attempt first. The
routing ECO therefore has no result that passes routing and drc. Two causes
are left to separate before the next run, each on ``gcd`` first: whether
the router keeps spacing rules to special wiring of a signal net at all
(a held shape placed at a spacing violation from a net to route), and
whether holding only the shapes far from the changed nets, with every net
within a few microns of them routed again as a regular net, keeps the
sign-off's routing check clean at the border.


16 Incremental routing of the ECO's nets
========================================

Section 15 leaves mode held without a result that passes routing and drc:
the router reads a held net's special wiring as a fixed shape, keeps no
corner, spacing or end-of-line rule to it, and each net released for
another attempt meets further held shapes. ``ECO_ROUTE_MODE = incremental``
(commit ``a18fee9``, now the mode of ``ECO=route``) gives the router the
block as the routing stage left it: every net keeps its regular wire, the
ECO's changed nets have none, and the router, run to convergence
(``ECO_ROUTE_END_ITERATION``), routes them with every rule between all
wires and may reroute any net where it mends a violation. Its own count at
the end must be 0, and ``flow/eco_route_check.tcl`` then checks the routed
nets in a session of its own as before. ``scripts/held_wires.py
--rerouting-allowed`` counts the nets that the router changed, and still
fails on a net that is routed before and unrouted after, or missing (new
cases in ``make test``).

DRT-1231, which stopped the router on this block in sections 11 and 14,
releases the net that it names: the stage leaves the retry file, and the
next attempt, in a new session, routes that net from its guides as well,
up to ``ECO_ROUTE_ATTEMPTS`` (3). The stage also clears the preferred
access points that the routing stage stored. A probe on the plan's
database (``5_4_eco.odb``; stored points cleared, then the router's
``pin_access`` alone, 30 s at 12 threads) found a preferred access point
for every standard-cell pin of every signal net; the 1,528 pins without one
were all macro pins (1,112 on the operand banks, 416 on the transpose
macros), for which the router stores none.

Run ``make signoff ECO=route NUM_CORES=12 SIGNOFF_JOBS=4`` at commit
``a18fee9``, on the build folder of run eco-route (routed block of the
rebuild at commit ``c497823``). The plan ran again, since the mode is one of
its keyed settings, and gave the plan of section 12 unchanged (6 hold
cells, 7 input buffers to HB2xp67 with ``input330`` put back,
``place13112`` to BUFx10_SL, 28 nets with changed pins, 15 min).

.. table:: Routing ECO, mode incremental (commit ``a18fee9``, 12 threads)

   =======  ==============  =====================================================
   Attempt  Nets routed     Router
            (released)
   =======  ==============  =====================================================
   1        30 (0)          iteration 0 stopped after 71 min, at 90% with 992
                            violations: ``[ERROR DRT-1231] Pin
                            u_intersect/u_window/gen_slot\[5\].gen_value\[2\].value\[5\]$_DFF_P_/SE
                            does not have access point``, the pin of sections 11
                            and 14; ``net13828`` released
   2        31 (1)          iteration 0: 1,180 violations in 78 min 40 s, peak
                            43.1 GB (15 h 11 min of processor time)
   =======  ==============  =====================================================

So the stored access points were not the cause of DRT-1231: with them
cleared, and a preferred point found for the pin by the router's own pin
access, iteration 0 stopped at the same pin. With the scan enable net
``net13828`` routed from its guides, iteration 0 passed the whole block.
Its violations, by type and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
    CutSpcTbl            0      0      0      0      8      0      1      0      2
    EOL                  0      0      0      1      0      3      0      0      0
    Metal Spacing      235    829      0      4      0      2      0      0      0
    Recheck              0      8      0      7      0      4      0      0      0
    Short                0      8      1     16      0     17      0     10      0
    eolKeepOut           0      6      0      3      0     15      0      0      0

Their number is that of section 11, where the router ran on the routed
block with no change at all (904 at 90% of iteration 0), so they come from
the router's first pass over a routed block, not from the ECO's 31 nets.
Iteration 1 (68 min, peak 45.0 GB) mended every type but metal spacing on
M1 and M2, which it left almost unchanged::

    [INFO DRT-0199]   Number of violations = 1065.
    Viol/Layer          M1     M2     M3     M4
    Metal Spacing      235    827      1      0
    Short                0      1      0      1

The routing stage's iteration 1 on the same guides mended 86% of its
violations (section 2), this one 10%. The run went on into iteration 2
when this section was written; whether the M1 and M2 spacing violations
can be mended by the router, or lie between shapes that it does not
reroute, was not yet found. The router's report of their places is
written only at its end. No routed result of mode incremental exists yet,
and no sign-off run has been made on one.
