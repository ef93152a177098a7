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
run release-1.0. The run had not finished when this record was written: it
was in the detailed router's iteration 6. No timing ECO, final database,
target check or sign-off run exists for it yet.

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

The router's counts at the end of each iteration (12 threads, peak
41.3 GB so far)::

    [INFO DRT-0199]   Number of violations = 37464.
    [INFO DRT-0199]   Number of violations = 4942.
    [INFO DRT-0199]   Number of violations = 3584.
    [INFO DRT-0199]   Number of violations = 326.
    [INFO DRT-0199]   Number of violations = 123.
    [INFO DRT-0199]   Number of violations = 65.

Iterations 0 to 5 took about 3 h of wall time (read from the session's
clock: the router started at 19:11 and ended iteration 5 at about 22:10).
Release-1.0's router on the same stages of the earlier RTL left 153, 17
and 0 after iterations 3 to 5, so this one converges more slowly in its
last iterations; its iteration 6 was running when this record was written.
