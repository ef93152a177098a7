.. ----------------------------------------------------------------------------
.. record.rst  Run hold-round: the second round of the routing ECO
.. ----------------------------------------------------------------------------

===================
Run hold-round
===================

1 What was run
==============

Run handoff had left hold at FF 0.59 ps short at 2 endpoints after the
routing ECO (runs/handoff). Commit ``587cb56`` adds a second round to
``ECO=route``, and ``make final NUM_CORES=12`` ran it in the folder of run
handoff, a clone with that commit, whose keys restarted the flow after the
first round's routing (``5_5_eco_route.odb``, kept). The stages, their
results and their times at 12 threads are listed in the table below.

.. table:: Stages of the second round (run hold-round)

   ====================================  ==========================  =========
   Stage                                 Result                      Time
   ====================================  ==========================  =========
   Extraction and swaps of round one     ``5_6_swaps.odb``           12 min
   Hold cells (``flow/eco_hold.tcl``)    ``5_6_eco.odb``             3 min
   Routing, its check, wire comparison   ``5_7_eco_route.odb``       40 min
   Extraction and the last swaps         ``6_1_fill.odb``            12 min
   Final reports and GDS                 ``6_final.*``               7 min
   ====================================  ==========================  =========

The times are read from the modification times of the results; the whole
``make final`` took 74 min. With the folder's checkout at commit
``aa467b3``, whose flow differs from ``587cb56`` only in comment lines,
``make final`` found every stage key unchanged and rebuilt nothing.
``make targets``, ``make views`` and the whole sign-off run followed on the
final database (sections 5 and 6).

2 Why the first round missed
============================

Two sessions of the flow's scripts read both endpoints in the first
round's view (the swapped block ``5_4_swaps.odb`` with the parasitics of
the routed block, as the plan read it) and in the view after its routing
(``6_1_fill.odb`` of run handoff with the parasitics of the routed ECO).
The figures at the fast corner are given in the table below (ps).

.. table:: Hold of the endpoints on two nets, before and after the first round's routing

   ============================================  ======================  ====================  ==================
   Endpoint                                      Net                     Plan's view           After its routing
   ============================================  ======================  ====================  ==================
   ``u_prepare_q gen_queue[0].line[162]/D``      ``d3_bitmap[10]``       -1.52 (hold cell)     +19.92
   ``u_prepare_q gen_queue[1].line[162]/D``      ``d3_bitmap[10]``       +0.18                 -0.59
   ``u_gather_p gen_record[1].record[34]/D``     ``request_record[34]``  -3.91 (hold cell)     +18.88
   ``u_gather_p gen_record[2].record[34]/D``     ``request_record[34]``  +0.39                 -0.27
   ``u_gather_p gen_record[3].record[34]/D``     ``request_record[34]``  +1.15                 +0.60
   ``u_gather_p gen_record[0].record[34]/D``     ``request_record[34]``  +14.64                +13.98
   ============================================  ======================  ====================  ==================

Each net lost the pin of one endpoint to a hold cell, and routing it again
took 0.55 to 0.77 ps of hold from the other endpoints close to 0. The plan
was to put a hold cell in front of every endpoint under the flow's hold
margin (``HOLD_SLACK_MARGIN``, 5 ps), which would have covered both. A third
session printed the list that the plan's procedure ``hold_endpoints``
(``flow/eco_common.tcl``) gives on the same view: the same 29 endpoints for a
margin of 0 and of 5 ps, while 1,479 endpoints read under 5 ps. The
procedure parses ``report_checks -format end``, whose lines for met
endpoints end in ``(MET)`` after the slack, and takes only the violated
lines. The first round's plan and swaps therefore aim at 0.

The counts of endpoints under a margin, read as timing paths, are given in
the table below.

.. table:: Endpoints under a hold margin, over the slow and fast corners

   ==================================  =====  =====  =====  =====  =====  =====  =====  =====
   View                                0      1 ps   2 ps   3 ps   4 ps   5 ps   8 ps   12 ps
   ==================================  =====  =====  =====  =====  =====  =====  =====  =====
   Routed block (``5_route``)          538    675    837    1,066  1,422  1,906  4,457  8,218
   After the first swaps               29     154    330    579    948    1,479  4,198  8,038
   ==================================  =====  =====  =====  =====  =====  =====  =====  =====

After the present swaps 1,479 endpoints read under 5 ps, and a first
version of the routing ECO with 1,307 hold buffers did not converge
(``flow/eco.tcl``). Mending ``hold_endpoints`` changes the first round's
inputs and so its result (a probe of it is in section 7). Commit
``587cb56`` leaves the first round as it is, states in the comments what its
procedure does, and adds a second round with a margin of 1 ps
(``ECO_HOLD_MARGIN_PS``), above the 0.77 ps seen.

3 Second round
==============

``flow/eco_hold.tcl`` read the swapped result of the first round's routing
(``5_6_swaps.odb``, the same swaps as run handoff's ``6_1_fill.odb``:
1 swap, 2 endpoints under 0). It took the endpoints under 1 ps from the
timing paths as objects and put a hold cell in front of each, with every
other cell locked for the detailed placer (``5_6_eco.rpt``)::

    == hold cells: 122 of 122 endpoints under 1 ps
    nets to route again: 239

All 122 are HB1xp67 in R: 32 at write-data pins of operand buffer A's
banks and 5 of operand buffer B's, 4 at the transpose macros, 48 at scan
inputs, and the rest at data pins of the intersection unit and the packer.
The least setup left at an endpoint, with the new nets unextracted, was
303.0 ps. The placer moved the cells 17.9 um at most.

The routing ran in the flow variant ``eco_hold`` with the first round's
scripts, in mode incremental, with the release pin of ``ECO_ROUTE_RELEASE_PINS``.
It needed one attempt. The router counted 674, 12, 1 and 0 violations
after its iterations (17 min, 40.6 GB at peak), and its check took 21 min. The check reported one
marker on the routed nets and went on, as mode incremental does::

    eco_route_check: Corner Spacing on M3: net:result_value\[90\] net:u_packer/_1239_

``scripts/held_wires.py`` passed: 121,570 routed nets unchanged, 0 rerouted
by the router, 239 nets routed and 1 released net routed again.

The last swaps read the result (``6_1_fill_vt.rpt``)::

    == routed, before the ECO
    slow   setup WNS     15.07 ps  TNS         0.00 ps  hold WNS      9.33 ps  TNS         0.00 ps
    fast   setup WNS    265.83 ps  TNS         0.00 ps  hold WNS     -6.66 ps  TNS       -14.76 ps
    max slew violations 1  max capacitance violations 0
    ...
    == after the swaps
    slow   setup WNS     15.07 ps  TNS         0.00 ps  hold WNS      9.33 ps  TNS         0.00 ps
    fast   setup WNS    265.83 ps  TNS         0.00 ps  hold WNS      0.19 ps  TNS         0.00 ps
    max slew violations 0  max capacitance violations 0
    hold endpoints under 0 in the flow: 0

The routing left 7 endpoints under 0 at the fast corner, write-data pins
of operand buffer A's banks 2 and 3 (``wd_in[17]``, ``[23]``, ``[34]`` and
``[36]`` of bank 2, ``[25]`` and ``[31]`` of bank 3) and ``wdata_in[37]``
of transpose macro 1. Only ``wd_in[36]`` of bank 2 had got a hold cell in
this round, and why the others lost hold was not traced. The one slew
violation was the net of the hold cell in front of ``wd_in[43]`` of bank 2.
The swaps made 9 changes: that hold cell to L (slew), five write-data
registers and two buffers to R, and two clock leaves
(``clkbuf_leaf_109_clk_regs`` and ``clkbuf_leaf_110_clk_regs``) to R.

A cell in front of a macro pin stands at the macro's location, its lower
left corner, before it is legalized, as in the first round, since the ECO
places each cell at its endpoint's instance. A session over the final
database measured the distance from each ECO hold cell (both rounds, 148)
to its load pin: up to 53.4 um, and the twelve longest, 44.5 to 53.4 um,
all at write-data pins of operand buffer A's banks 0 and 2, whose pins lie
on the macro's left edge above that corner. An HB1 then drives a long wire,
and the one slew violation above was on such a net (``wd_in[43]`` of bank 2,
50.3 um). Placing such a cell at its pin was not tried.

4 Targets and sign-off
======================

``make targets NUM_CORES=3`` passed beside the sign-off run: SLVT share
14.92% of 121,781 cells, the floorplan checks, port-register skew at most
15.1 ps at SS (own check), read latency 3 cycles in ``make opbuf``, the
scan flush of 16 of 16 chains and the four-state reset simulation in 3
scenarios on the final netlist. The pending row for hold at FF was taken
out of ``signoff/pending`` before the run, since the flow's view, which had
equalled the sign-off's FF hold in run handoff, read every endpoint met.
``signoff run signoff/sge.toml -j 8 --record --out build/signoff/full``
took about 24 min and ended::

    SIGNOFF PASS sge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures against run handoff are given in the table below.

.. table:: Sign-off figures, one and two rounds of the routing ECO

   ===========================  =====================================  ======================================
   Figure                       handoff (one round)                    hold-round (two rounds)
   ===========================  =====================================  ======================================
   Setup, func, SS / TT / FF    +18.9 / +186.7 / +269.7 ps             +18.8 / +185.8 / +269.4 ps
   Hold, SS / TT                +9.2 / +5.0 ps                         +9.3 / +5.1 ps
   Hold, FF                     -0.59 ps, 2 endpoints, 0.86 ps in all  +0.19 ps, met
   Signal slew at SS            317.0 ps, 0 pins over                  317.1 ps, 0 pins over
   Clock pin slew at TT         53.8 ps                                54.0 ps
   Port-register skew at SS     45.4 ps                                45.5 ps
   IR drop VDD / VSS (est.)     2.52% / 2.00%                          2.52% / 2.00%
   Power at SS (estimate)       96.41 mW                               96.41 mW
   Cell area                    16,747 um2                             16,754 um2
   Wire length                  789,108 um                             790,241 um
   ===========================  =====================================  ======================================

The worst hold path at FF is ``u_opbuf_a/gen_bank[0].bank_write_data[2]``
to the write-data pin ``wd_in[2]`` of bank 0, at +0.19 ps, in func and
shift; the worst setup path at SS is ``desc_data[60]`` to
``u_sched/count[2]/D``, as before. Routing (0 violations, 0 opens, 0
shorts over 121,837 signal nets), drc and lvs pass, so the sign-off does not
see the corner spacing that the flow's check reported (section 3), as in
run handoff. ``record`` wrote the run's figures to ``runs/signoff.csv``.

5 Views
=======

``make views`` ran on the final database (6 min 21 s, 16 files, every view
passed ``flow/views/check.py``); runs/views describes them. Read back in
OpenSTA 3.1.0 as in runs/views, section 4 (netlist, the corner's SPEF and
the standalone SDC, one thread), they give the sign-off's hold exactly in
func at SS (+9.33 ps), TT (+5.09 ps) and FF (+0.19 ps, the same path), and
setup within 0.7 ps (SS +19.33 against +18.77 ps, TT +185.68 against
+185.77, FF +270.11 against +269.41). With the shift SDC the read-back gives
hold at FF +0.19 ps, as the sign-off, and at SS +17.54 ps against +9.33 ps,
because the sign-off's worst shift path at SS lies behind a clock gate that
OpenSTA passes no clock through while its SE is held at 1 (runs/views).

``signoff run signoff/sge.toml --release -j 8 --out build/signoff/release``
ran afterwards on the same results, in the clone brought to commit
``6bbfd4a``, whose changes after ``587cb56`` are comment lines of the flow
and documents, beside the local CI run. It took about 37 min and ended::

    SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compared the run's figures with ``runs/signoff.csv``
(19 of 19 items passed). The status lines of both runs are in
``signoff_full.txt`` and ``signoff_release.txt`` in this folder. This is
release 1.1.

``make report-routed-paths NUM_CORES=4`` (``flow/report_paths.tcl``) ran
on the final database: the three operand read cycles have 875.4, 777.8 and
692.8 ps of setup slack at the slow corner (bank address register to macro,
macro to slice capture register, slice capture register to gather
register).

6 Layout
========

``layout.png`` in this folder is the final block, drawn by
``scripts/layout_picture.tcl`` with ``PICTURE_ROUTING=1`` and reduced to
600 pixels and 64 colours (ImageMagick).

7 Probe: the first round with its margin
========================================

A copy of the build folder, in a clone of commit ``a295a92`` whose
``hold_endpoints`` reads the timing paths as objects (the query of
``flow/eco_hold.tcl``, uncommitted), ran ``make final NUM_CORES=12``, which
restarted at the first swaps with the flow's 5 ps margin. The swaps
(``5_4_swaps_vt.rpt``) took the endpoints under 5 ps from 1,906 to 258 in
four rounds and to 229 with the clock-leaf trials (20 tried, about 3 min
each), in 1,797 swaps against 430 before, and left 46 endpoints under 0
(29 before) with the fast corner's worst hold at -13.25 ps as before. The
plan then put 227 hold cells and left 444 nets to route (against 26 cells
and 109 nets). The extraction, the swaps and the plan took 70 min. The router, in mode
incremental, converged on those nets (572, 9, 5 and 0 violations, 17.5 min,
41.8 GB at peak), its check reported one marker on a routed net and went on,
and ``scripts/held_wires.py`` passed (120,612 nets unchanged, 832 rerouted by
the router). The swaps after it read the routed result as::

    == routed, before the ECO
    slow   setup WNS     15.18 ps  TNS         0.00 ps  hold WNS     13.11 ps  TNS         0.00 ps
    fast   setup WNS    265.90 ps  TNS         0.00 ps  hold WNS      1.13 ps  TNS         0.00 ps
    max slew violations 3  max capacitance violations 0

so in the flow's view the first round with its margin left no endpoint
under 0 at the fast corner (29 under 5 ps), against 2 at -0.59 ps in run
handoff, but 3 pins over the slew limit, which were not traced. Those swaps,
the second round and the sign-off had not ended when this record was
written.

8 Not done
==========

The signed-off block was built in stages over three runs: routing in run
reset-capture (``make signoff`` from an empty build at commit ``4e0876a``),
the first round of the ECO in run handoff (commit ``bb4af94``) and the rest
here (commit ``587cb56``). Each restart was decided by the stage keys, which
equal those of the current commit, but ``make signoff`` from an empty build
has not run with this flow in one go. The first round's hold procedure was
not mended in the flow (sections 2 and 7), and the hold cells at macro pins
were not moved to their pins (section 3). Why the routing left the 7
write-data endpoints under 0 and why the flow's check reads a corner spacing that
the sign-off does not were not traced. Hold at FF is met by 0.19 ps; the
block keeps no hold margin of its own beyond the 8 ps uncertainty.
