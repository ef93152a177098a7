.. ----------------------------------------------------------------------------
.. record.rst  Run reset-capture: layout of the mended ring node
.. ----------------------------------------------------------------------------

===================
Run reset-capture
===================

1 What was run
==============

``make signoff ECO=route NUM_CORES=12 SIGNOFF_JOBS=4`` from an empty build
at commit ``604be15``, the first layout of the RTL whose ring node and reset
gating commits ``e96d5dd`` and ``604be15`` changed (interface specification,
sections 7.3 and 8). Every stage before the routing ECO is unchanged from
run release-1.0. The run had not finished when this record was written: the
routed block was complete and the threshold-voltage swaps were running on
it. A second copy of the routed block was taken through ``ECO=vt`` in a
clone of the same commit, for a first sign-off run; it too was in the swaps.
No final database, target check or sign-off run exists for this RTL yet.

2 Synthesis to global route
===========================

Elapsed times of the stages (``make flow-times``) are listed below.

.. table:: Elapsed time by stage

   ==========================================  ===============
   Stage                                       Elapsed
   ==========================================  ===============
   Synthesis                                   3 min 59 s
   Floorplan, macros, taps, power grid         3 min 9 s
   Placement, scan stitch, resizing            11 min 58 s
   Clock tree and repair                       6 min 18 s
   Global route                                2 min 17 s
   ==========================================  ===============

Global routing ended with 0 overflow after 1 extra iteration (1,004,705 um,
M2 53.3% and M3 48.7% of their tracks). The flow's view after global route,
with global-route parasitics and before any routed repair, read setup
-16.49 ps (TNS -69.61 ps) and hold -23.61 ps. Release-1.0 read setup and hold
of the same order there and met setup after routing (+6.9 ps at SS). The
placed block of the same commit, built by CI, passed the floorplan and scan
checks (utilization 56.63% at the floorplan, SLVT 15.9% after placement),
the scan flush of all 16 chains and the four-state reset simulation.

3 Detailed routing
==================

The router converged to 0 violations after iteration 6, in 3 h 24 min at
12 threads with a peak of 46.5 GB (``5_2_route.log``)::

    [INFO DRT-0199]   Number of violations = 37464.
    [INFO DRT-0199]   Number of violations = 4942.
    [INFO DRT-0199]   Number of violations = 3584.
    [INFO DRT-0199]   Number of violations = 326.
    [INFO DRT-0199]   Number of violations = 123.
    [INFO DRT-0199]   Number of violations = 65.
    [INFO DRT-0199]   Number of violations = 0.

Release-1.0's router on the same stages of the earlier RTL left 153, 17 and
0 after iterations 3 to 5 (2 h 9 min), so this one needed one more
iteration.

4 Routed timing
===============

The swaps' first view of the routed block with its extracted wires
(``5_4_swaps_eco_vt.log``)::

    == routed, before the ECO
    slow   setup WNS     15.29 ps  TNS         0.00 ps  hold WNS     -1.63 ps  TNS        -1.68 ps
    fast   setup WNS    265.95 ps  TNS         0.00 ps  hold WNS    -14.36 ps  TNS     -2012.98 ps
    max slew violations 3  max capacitance violations 0
    eco: round 0, 538 endpoints under the hold margin
    eco: round 1, 106 endpoints under the hold margin
    eco: round 2, 55 endpoints under the hold margin

Setup at the slow corner is 8.3 ps better than release-1.0's routed block
(+6.95 ps), and hold at the fast corner is of the same order (-15.70 ps
there). The swaps then tried the clock leaves and had reached about 40
endpoints under the hold margin when this record was written; the endpoints
that they leave are the routing ECO's work (``ECO=route``, the default).

5 Picture
=========

``layout.png`` is the routed block (``5_route.odb``), drawn by
``scripts/layout_picture.tcl`` with ``PICTURE_ROUTING=1`` and reduced to
600 pixels and 64 colours with ImageMagick's ``convert``.
