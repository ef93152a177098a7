.. ----------------------------------------------------------------------------
.. record.rst  Placement density, power grid pitch and global-route reserves
.. ----------------------------------------------------------------------------

==========================
Run first-route
==========================

1 What was run
==============

The frozen RTL (commit b3c93de) was taken from synthesis to global routing
with ``make grt`` and ``make route`` at 12 threads (10 threads for settings E
and G), in ``build/flow``, with seven successive settings. Each was judged at
global route or in the first detailed-routing iterations, and stopped when it
did not converge. No detailed routing was completed, so there
is no routed database, no GDS and no whole sign-off run from this run.

.. table:: Settings and results

   ===  =========================================  ==================  =========================================
   No.  Settings                                   Stage reached       Result
   ===  =========================================  ==================  =========================================
   A    padding, M5/M6 at 10.8 um, routability     detailed route,     0 overflow; 41,403 violations at 70% of
        placement, reserve M2 25%, M3 25%          iteration 0 (70%)   the first iteration, stopped
   B    as A, reserve M2 60%, M3 45%               global route        5,194 congestion markers after 10 extra
                                                                       iterations, stopped
   C    as B, routability placement off            global route        4,770 overflow after 20 extra iterations,
                                                                       stopped
   D    as C, reserve M2 45%, M3 35%               global route        64 overflow after four rounds of 30
                                                                       extra iterations (GRT-0116), 87.5 min
   E    as C, reserve M2 35%, M3 30%               global route        3 overflow after 30 extra iterations
                                                                       (GRT-0116), 18 minutes
   F    as C, reserve M2 40%, M3 30%               global route        1 overflow after 30 extra iterations
                                                                       (GRT-0116)
   G    as F, 100 extra iterations allowed         detailed route,     0 overflow after 32 extra iterations;
                                                   iteration 1 (60%)   70,411 violations after iteration 0,
                                                                       49,437 at 60% of iteration 1, stopped
   ===  =========================================  ==================  =========================================

Setting A is commit de9cc68. Settings B to E differ in
``flow/pre_global_route.tcl`` (reserves) and ``flow/config.mk``
(``GPL_ROUTABILITY_DRIVEN``, ``GLOBAL_ROUTE_ARGS``). Setting E is commit
6e7a86b. Setting F ran from the database of the tree of setting C in a
separate build folder at 2 threads, with a copy of
``flow/pre_global_route.tcl`` that differs only in the M2 reserve. Setting G
is the flow of the commit that adds these rows.

2 Setting A: padding and power grid pitch
=========================================

Three changes came from run trial-route, whose first detailed-routing
iteration left 104,211 violations, 73% of them on M2 and M3:

* one site of padding on each side of every cell, with a target density of
  0.62 counting the padding;
* M5 and M6 straps at 10.8 um in place of 5.4 um, halving the M2-to-M5 via
  stacks on M3 and M4 (that iteration had 3,521 V3 and V4 cut-spacing
  violations);
* in the flow SDC, scan_en and test_mode bounded by one core period from the
  port with latency counted (the trial had a flow-only miss of 116.5 ps at
  the ring_clk scan flops).

Figures (SS for setup, FF for hold):

.. table:: Setting A

   ==========================================  ========================================
   Item                                        Value
   ==========================================  ========================================
   Worst slack after placement (ideal clocks)  +4.9 ps
   After the tree, placement parasitics        setup +0.1 ps, hold +4.4 ps
   Hold repair at the tree                     2,681 endpoints, 4,207 hold buffers
   Global route                                0 overflow, 13 minutes (39 in the trial)
   Usage after the reserves                    M2 53.9%, M3 52.9%, M4 34.4%, M5 24.6%,
                                               M6 20.3%, M7 9.7%; 1,353,727 um
   Timing at global route                      setup -243.7 ps (TNS -17.8 ns),
                                               hold -64.1 ps
   Slew and capacitance at global route        2,235 slew and 45 capacitance violations
   Detailed routing, iteration 0               21,357 violations at 30% (5.5 min),
                                               41,403 at 70% (25 min), 33 GB
   ==========================================  ========================================

The trial reached 47,942 violations at 60% of the same iteration (20.8
minutes), so padding and the strap pitch gained about 15%, not enough to end
the routing in the working time. The routing was stopped.

The worst setup path at global route ends at the window's value registers:
``u_intersect/u_gather_p/_16780_`` (AO21x1, SLVT) drives eight value
registers across the window's slots, 52.5 fF, with 588 ps of slew and 308 ps
of wire delay. The worst hold path is a shift path between two window
registers on different gate subtrees (clock arrival 296 ps at the launch and
450 ps at the capture, FF). Most of the slew violations are SI and D pins of
window registers. Global routing puts these nets on M2 and M3, whose
resistance the placement estimate does not see.

3 Setting B: reserves of 60% and 45%
====================================

Moving long wires off M2 and M3 was tried first with reserves of 60% on M2
and 45% on M3. Global routing kept 7,037 congestion markers after 5 extra
iterations and 5,194 after 10; the first markers of the report lie over the
window and the pickers (x 147 to 160 um, y 144 to 166 um). It was stopped.

4 Placement density
===================

Cell area in 10 um squares of that placement (after the tree) reached 75% to
88% over the window and the pickers, though the target was 0.64 counting the
padding. The placer's log shows why::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-0101]    Iter: 1248, overflow: 0.194, keep resizer changes at: 1, HPWL: 565151696

The routability mode went back to a snapshot taken at a density overflow of
0.19, before the cells had spread to the target; run trial-route has the same
lines (overflow 0.193). With ``GPL_ROUTABILITY_DRIVEN = 0`` the placer ran to
its target (431 iterations), the densest 10 um square holds 61%, and the
worst slack after placement is +48.4 ps. After the tree: setup +7.0 ps, hold
+3.8 ps, 2,574 endpoints repaired with 4,339 hold buffers.

5 Settings C and D: global-route reserves on the even placement
===============================================================

.. table:: Global routing on the even placement

   ==============  ==============================================  ======================================
   Reserve M2/M3   Extra iterations                                Overflow
   ==============  ==============================================  ======================================
   60% / 45%       first round: 5, 10, 15, 20, then stopped        28,464; 10,048; 6,158; 4,770
   45% / 35%       four rounds of 30, 87.5 minutes (GRT-0116)      64 at the end (M4 30, M6 24, M2 6,
                                                                   M3 1, M5 1, M7 2)
   ==============  ==============================================  ======================================

The overflow of both lies over the window and the pickers, between x 140 and
180 um and y 120 and 180 um, most of it horizontal. The window's slot values
feed all four pickers, so the area needs its horizontal tracks. Between its
rounds the router took the non-default rule off three of the window's clock
nets (GRT-0273). With 45% and 35%, usage at the end was M2 57.3%, M3 61.5%,
M4 49.0%, M5 37.6%, M6 24.7%, M7 12.7% (1,518,955 um), and global routing
stopped with::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With 35% on M2 and 30% on M3 (setting E) and 40% and 30% (setting F), the
first round of 30 extra iterations ended with 3 and 1 overflow, on M4 and M6
and on M6, both stopping with GRT-0116. Usage at the end of setting F: M2
55.6%, M3 58.2%, M4 45.1%, M5 32.6%, M6 24.9%, M7 12.9% (1,469,311 um).
Setting G keeps the reserves of F and allows 100 extra iterations.

6 Setting G: global route without overflow and the first detailed iterations
============================================================================

Global routing ended without overflow after 32 extra iterations (27.6
minutes): usage M2 55.6% of what the reserve left, M3 57.4%, M4 43.4%, M5
32.2%, M6 25.0%, M7 12.9%, 1,470,174 um. Timing at global route without
repair (SS setup, FF hold): setup -446.3 ps, TNS -50.0 ns, hold -362.4 ps.
These paths were not read before the routing was stopped.

Detailed routing at 10 threads ended iteration 0 after 65.8 minutes with
70,411 violations (trial-route: 104,211 after 71 minutes at 12 threads),
35,951 of them on M2 (17,343 end-of-line keep-out) and 16,633 on M3::

    [INFO DRT-0199]   Number of violations = 70411.
    [INFO DRT-0267] cpu time = 10:35:45, elapsed time = 01:05:46, memory = 38379.86 (MB), peak = 41107.39 (MB)

Iteration 1 reached 49,437 violations at 60% after 49.8 minutes, with 45 GB of
the machine's 47 GB in use. The routing was stopped there, since the other
18 iterations could not end in the working time and the memory was nearly
exhausted. The reserves and the even placement cut the first iteration's
violations by a third, but M2 pin access still dominates them.

7 Layout picture
================

``layout.png`` shows the placement of setting C after the tree
(``scripts/layout_picture.tcl`` on ``4_cts.odb``).

8 What was not run
==================

Detailed routing to the end, the timing ECO (``flow/eco.tcl``), the final
reports, the GDS, ``make targets`` and the whole sign-off run.
