.. ----------------------------------------------------------------------------
.. record.rst  First pass through detailed routing, the GDS and the sign-off
.. ----------------------------------------------------------------------------

==========================
Run first-pass
==========================

1 What was run
==============

The global-routed database of setting G of run first-route (frozen RTL of
commit b3c93de, flow of commit 63c7ccc) was routed in detail with the flow
of commit 44967d6, which sets the detailed router's end iteration to 5
(``make route``, 14 threads, in ``build/flow``). The end iteration is the
last one the router runs, so that setting means six iterations, 0 to 5, and
not five as this record first said. The
global route was not run again: the flow changes after 63c7ccc touch only
detailed routing and the ECO. The routed database was to go to the final
stage without the timing ECO (``make final ECO=0``), followed by ``make
targets`` and the whole sign-off run. The routing was stopped in iteration 3
of its six (section 2), so none of these ran.

While the routing ran, the global route of setting G was read net by net,
and one placement change (setting H) was taken to global route in a
separate build folder at one thread.

The machine has 47 GB of memory, and in run first-route the router had
reached 45 GB in iteration 1. A 24 GB swap file was added to the machine
during iteration 0; the router peaked at 47.8 GB, with up to 3 GB of swap in
use.

2 Detailed routing
==================

.. table:: Detailed-routing iterations (14 threads)

   =========  ==========  ============  ===========  =====================
   Iteration  Violations  Elapsed       Peak memory  Note
   =========  ==========  ============  ===========  =====================
   0          70,411      51.6 min      42.8 GB      (a)
   1          30,388      95.2 min      47.8 GB      setting H ran beside it at one thread
   2          29,448      101.9 min     47.8 GB
   3          26,045 (b)  39.4 min (b)  47.8 GB      stopped
   =========  ==========  ============  ===========  =====================

The router numbers its iterations from 0. Peak memory is the process's peak
up to the end of the iteration. (a) The same count as at 10 threads in run
first-route. (b) At 30% of iteration 3, where the routing was stopped.

The router's own lines after iteration 1::

    [INFO DRT-0199]   Number of violations = 30388.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    938      0    849      0    107      0     65      0
    EOL                  0   1305      0    631      0    698      0    292      0     66      0     13
    Metal Spacing       14   1352      0   2464      0    827      0    364      0     90      0     16
    Recheck             16    489      0    325      0     42      0      4      0      1      0      0
    Short                0   1828    141   1459     38   1256     45    441      7    162      5     23
    eolKeepOut           0   5904      0   2380      0   3876      0   1468      0    344      0     39
    [INFO DRT-0267] cpu time = 18:20:37, elapsed time = 01:35:12, memory = 41625.43 (MB), peak = 47767.94 (MB)

(the corner-spacing row, with 4 violations, is left out here). Iteration 1
more than halved the count of iteration 0, and iteration 2 changed it
little (29,448). Iteration 3 reached 30% after 39.4 minutes with 26,045.
At that rate iterations 3 to 5 would have ended after the working time, and
the routed database is written only at the end of the last iteration, so the
routing was stopped. There is no routed database from this run.

3 Global route of setting G, read net by net
============================================

Timing at global route without repair (``estimate_parasitics
-global_routing`` after reading the flow SDC again, SS for setup, FF for
hold; ``report_checks`` in an OpenROAD session on ``5_1_grt.odb``):

* Setup, -446.3 ps: from ``gen_lane[1].u_picker/select_pick[12]`` to
  ``gen_lane[1].u_picker/issue_p[3]``. A BUFx5 inside the picker drives
  89.5 fF over 11 pins, and the step from its output through one AO22x1
  (0.8 fF load) takes 699 ps, most of it wire.
* Hold, -362.4 ps: a scan shift path between two bits of window value
  slot 1, value 12. The capture flop's clock pin, on a leaf net of that
  value's clock gate (8 pins, 91 fF), sees 1,187.5 ps of slew and 395 ps of
  wire delay.
* ring_clk setup +47.5 ps and hold +5.9 ps.

The scripts in ``scripts/congestion`` read the databases for the figures
below and in sections 4 and 5. Guide length over M2 to M7 per 10 um square,
against the raw track capacity (``guide_usage.tcl``), was 45% to 66% over x 100 to 200 um and y 100 to 180 um (the intersection
unit) and 10% to 30% over the lanes. 4,869 nets had guides more than 50 um
longer than their bounding box's half perimeter (``guide_detours.tcl``), 2,139 more than 100 um; a
picker net of 13 pins with an 82.6 um half perimeter had 836.8 um of guides.
Counted against twice the half perimeter, 712 such nets lie in the window,
465 in the four pickers and 724 among the buffers of the top level.

4 Setting H: a density guide over the intersection unit
=======================================================

Setting H added a partial placement blockage over x 105 um to the core's
right edge and y 95 um to its top edge, with at most 80% of the area for
cells, to spread the intersection unit over more tracks. It was taken from
the floorplan to global route in a separate build folder at one thread,
while the routing of setting G ran. Results:

* cell area in 10 um squares (``cell_density.tcl``) of the guided region fell to 32% to 45%, except
  a knot at x 150 to 170 um and y 130 to 150 um that still held 65% to 87%,
  and the squares at x 140 to 170 um and y 0 to 40 um rose to 75% to 90%;
* after the tree, setup +22.2 ps and hold +4.7 ps (placement parasitics);
* global routing kept 594, 95, 47 and 49 congestion markers after 10, 20,
  30 and 40 extra iterations, where setting G had 219, 26 and 3 after 10, 20
  and 30, all of them in and around the knot. It was stopped.

So the guide alone does not help: the knot stays and sets the congestion.

5 The knot: the window's gated clock nets
=========================================

In setting G after the tree, the 20 x 20 um square at x 150 to 170 um and
y 135 to 155 um (the knot) holds 326 um2 of cells (``square_content.tcl``): 116.1 um2 of window
registers and gates, 109.0 um2 of the four pickers and 92.7 um2 of BUFx24
clock buffers, about 210 of them (in setting H: 300 um2, with 78.7 um2 of
BUFx24). Each of the window's 128 values (8
slots of 16 values) has a clock gate (ICGx1) for its 16 bits, and
each slot has a row gate. The tree builder gives each of these 136 gated
nets a BUFx24 root beside the gate, with the double-spacing rule on the net
from the root to its leaves, and two BUFx24 leaf drivers. The gates and
their buffers sit together in and near the knot, but the 16 bits of a value
lie over the whole window, about 50 x 55 um, apparently each with its bit
slice of the pickers. For example, the gate of slot 1, value 12 stands at
(163.5, 155.0) um, its leaf drivers at (161.1, 139.6) and (159.3, 164.7) um,
and its two leaf nets reach flops (``gated_nets.tcl``) from x 136 to 184 um and y 125 to 180 um.
So about 272 leaf nets start in and near the knot and cross the window. The
design has 1,652 BUFx24 and 807 BUFx12f clock buffers in all (counted by
instance name and master in an OpenROAD session on ``4_cts.odb``, as were the
136 root-to-leaf nets with the rule) (722 um2, 4.4%
of the cell area, for the BUFx24 alone). The markers of setting H all lie
in and around the knot, so these nets were the first suspect for the
window's congestion (but see below). They are the nets of the clock detours at
global route (a leaf net with 9 pins and a 71 um half perimeter had 641 um
of guides) and of the -362.4 ps hold miss of setting G.

The tree builder's log gives a one-level tree of three buffers for each
gated net of 16 registers (272 such nets in the design, the window's among
them). Such a tree starts from the middle of its registers' spread, and
every window value spreads over the whole window, so the root and both leaf
drivers of every value land near the middle of the window. A run of the tree
stage with ``-sink_clustering_size 8 -sink_clustering_max_diameter 20`` added
to the tree's arguments, on the same placement in a separate build folder,
again built three buffers for each of the 272 nets and left the knot as it
was (326 um2, 93.2 um2 of BUFx24); its global route was stopped.

The trees were then rebuilt by script on setting G's tree-stage database
(``scripts/congestion/window_tree.tcl``): for each value gate, a BUFx12f
root and four BUFx12f leaf drivers, each at the centre of a quarter of the
value's registers. The knot fell from 326 to 272 um2 of cells. With the
double-spacing rule left on the root nets, which now cross the window,
global routing kept 5,822 congestion markers after 40 extra iterations, and
was stopped. With the rule taken off them it kept 258, 35 and 1 after 10, 20
and 30 and ended without overflow after 44 (58 minutes at 7 threads; setting
G: 219, 26, 3, none after 32), with 1,491,199 um of wire (setting G:
1,470,174). Timing at global route without repair: setup -485.6 ps, TNS
-58.3 ns, hold -335.0 ps (setting G, by the same report: -446.3 ps, -50.2 ns, -362.4 ps). So
the clock trees are not what fills the window's tracks, and rebuilding them
gains nothing at global route; the window's data nets are the likelier
cause.

Not yet tried: keeping each value's bits together; a smaller root buffer for gated nets; or no double-spacing
rule on the window's root-to-leaf nets.

6 Layout picture
================

Setting G's placement after the tree is the one in the picture of run
first-route (``runs/first-route/layout.png``); the knot is the round, solidly
filled area in its upper right quarter. No new picture was drawn, since there
is no routed database.

7 What was not run
==================

The last three iterations of detailed routing, the timing ECO, the final reports, the GDS,
``make targets`` and the whole sign-off run in both modes. Of the sign-off
checks, only ``gatesim`` ran in this pass, on the netlist of the tree stage
(``signoff run signoff/sge.toml --only gatesim -D stage=4_cts``): 20 of 21
items passed in 1,095 s, and the 21st failed only because a pending row
(no final netlist) no longer had anything to cover. Setting H was not taken
past global route, and of the fixes of the knot only the clustering
arguments and the scripted trees above were tried.
