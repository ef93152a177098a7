.. ----------------------------------------------------------------------------
.. record.rst  Run eco-route: the routing ECO on the routed block
.. ----------------------------------------------------------------------------

================
Run eco-route
================

1 What was run
==============

``make signoff ECO=route NUM_CORES=12 SIGNOFF_JOBS=12`` at commit
``aed27c7``, on the build folder that held the routed block of the rebuild
from an empty build at commit ``c497823`` (RTL and stages up to the routed
block unchanged since release 1.0's commit ``b53e0f9``). The keyed stages
ran from the routing ECO's plan on: the plan (``flow/eco.tcl``, 12 min),
the held routing (``flow/eco_route.tcl``, two attempts, 25 min), the swaps
on its result (``flow/eco_vt.tcl``), the final report and GDS, the own
target checks, the hand-off views and the whole sign-off run (42 min). The
routing ECO itself is described in the closure record, sections 12 to 14;
``signoff_eco-route.txt`` holds the sign-off run's status lines.

2 Routing ECO
=============

The plan was the same as on release 1.0's swapped block (closure record,
section 12): 6 hold cells, 7 input buffers to HB2xp67 (``input330`` put
back), ``place13112`` from BUFx5_SL to BUFx10_SL, 30 nets to route. The held
routing's report (``5_5_eco_route.rpt``)::

    attempt: 1
    nets to route: 30, of them released: 0
    held nets within 10 um of a net to route: 67252, hidden from the router: 55299
    router run to iteration 4: violations naming only held nets and cells 0, naming a routed net or its cells 1
    Short on M2: net:u_intersect/gen_lane\[3\].u_picker/net12406 net:u_intersect/u_window/_2169_
    released for the next attempt: net:u_intersect/gen_lane\[3\].u_picker/net12406
    attempt: 2
    nets to route: 31, of them released: 1
    held nets within 10 um of a net to route: 72580, hidden from the router: 49970
    router run to iteration 4: violations naming only held nets and cells 0, naming a routed net or its cells 0

    held_wires: PASS, 122550 held nets unchanged, 30 nets routed, 1 released nets routed again

The flow's view of the result, before and after the swaps that follow
(``6_1_fill_eco_vt.log``)::

    == routed, before the ECO
    slow   setup WNS      6.96 ps  TNS         0.00 ps  hold WNS      7.80 ps  TNS         0.00 ps
    fast   setup WNS    233.30 ps  TNS         0.00 ps  hold WNS     -0.03 ps  TNS        -0.03 ps
    max slew violations 1  max capacitance violations 0
    eco: round 0, 1 endpoints under the hold margin
    eco: round 1, 0 endpoints under the hold margin
    == after the swaps
    slow   setup WNS      6.96 ps  TNS         0.00 ps  hold WNS      7.80 ps  TNS         0.00 ps
    fast   setup WNS    233.30 ps  TNS         0.00 ps  hold WNS      0.00 ps  TNS         0.00 ps
    max slew violations 0  max capacitance violations 0

3 Sign-off
==========

``SIGNOFF FAIL sge (not signed off): 24 passed; failed: routing, drc,
slack, electrical; open: record``. Slack and electrical failed only on
their pending rows, since nothing failed under them any longer. The rows
were removed in commit ``2c9db51`` and put back for the default build
(``ECO=vt``) once the routing ECO's releases failed to converge (closure
record, section 15).

.. table:: Timing and electrical figures against run release-1.0 (sign-off run)

   ===============================  ====================  ====================
   Figure                           release-1.0           eco-route
   ===============================  ====================  ====================
   Setup, SS (func)                 +6.9 ps               +7.0 ps
   Hold, SS / TT                    +4.9 ps (TT)          +7.8 / +4.9 ps
   Hold, FF                         -6.7 ps, 7 endpoints  0.0 ps, met
   Slew at SS, worst pin            322.5 ps, 2 over 320  317.1 ps, met
   Cell area                        16,818 um2            16,819 um2
   Power (workload, estimate)       not read              96.4 mW
   ===============================  ====================  ====================

The worst hold paths at FF end at operand bank 3's write data
(``u_opbuf_a/gen_bank[3].bank_write_data[42]`` into its macro), the transpose
macro's meta data and a gather record, each at 0.0 ps; the worst slew pin
is the SE pin of operand buffer B's slice clock gate of bank 0 (317.1 ps).
Paths that touch the macros are estimates, since their timing views are
typical only.

Routing and drc failed on the ECO's wires. The routing check found 21
markers (``signoff_eco-route.txt``), every one between a wire that the ECO
routed and a held net: corner spacing on M2 and M3 along ``net13111``
(``place13112``'s 34 loads), ``net13113``, ``net19329`` (a hold cell's
output) and the released ``net12406``, and spacing and end-of-line
violations on M5 between ``net12406`` and ``net12344`` and between
``net11967`` and ``_0985_`` of operand buffer A. The deck found two of
the corners (``M2.S.6`` at 159.36, 95.48 um and ``M3.S.6`` at 146.47,
49.27 um) in the 84 of 418 windows that it ran on. The router had reported
none of them: it reads held nets as special wiring and reported shorts
against it, but no spacing rule (closure record, section 14).

4 Fix
=====

Commit ``8589823`` adds a corner check of the new wires against held shapes
in the routing session, and commit ``2c9db51`` the router's own check of
the result in a session of its own (``flow/eco_route_check.tcl``,
``drt::check_drc`` over each routed net's pins and guides), which releases
the other net of each violation for the next attempt. On this run's final
database the check found the same 17 distinct violations (10 min 29 s at 12
threads) and released 11 nets. The run that repeats the routing ECO with
both checks is recorded in the closure record, section 15.

5 Layout picture
================

``layout.png`` shows the final database with its wiring, drawn by
``scripts/layout_picture.tcl`` with ``PICTURE_ROUTING=1`` and reduced to 600
pixels and 64 colours by ImageMagick (``convert -resize 600x -colors 64``).
