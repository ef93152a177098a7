.. ----------------------------------------------------------------------------
.. record.rst  First clock tree and global route of the full block
.. ----------------------------------------------------------------------------

==========================
Run trial-route
==========================

1 What was run
==============

The RTL of commit ffde50a was taken through scan stitching, the clock tree and
global routing with ``make grt`` (8 threads), with the flow files of commit
8fbfa69 and the hold margin and stitch order of section 3. Global routing was
stopped in its extra iterations because the overflow did not fall. Detailed
routing was not run.

2 Clock tree and hold
=====================

The first tree build with a hold margin of 20 ps found 19,504 hold
violations, nearly all on shift paths (scan flop QN to the next SI pin). The
SI pin's hold time at FF is about -3 ps and clock to QN about 25 ps, so a
shift path between two flops of one leaf meets hold. The misses came from the
tree itself: a clock gate's registers were clocked about 70 ps ahead of the
ungated registers (gate subtree 228 ps, ungated leaf 300 ps at FF on the worst
path), and the stitch by location alone ran chains back and forth between the
two. That build was stopped. With a 5 ps margin, repair inserted 12,183 hold
buffers and still left 1,627 endpoints, the worst at -42.6 ps. The stitch now keeps the flops of one clock gate together
and the margin is 5 ps on top of the 8 ps uncertainty.

.. table:: Hold repair at the clock tree (FF, placement parasitics)

   ====================================  ============  ==============  ============
   Stitch and margin                     Violations    Hold buffers    Worst after
   ====================================  ============  ==============  ============
   By location, 20 ps                    19,504        stopped         not run
   By location, 5 ps                     11,693        12,183          -42.6 ps
   By clock gate, then location, 5 ps    2,307         3,820           -0.6 ps
   ====================================  ============  ==============  ============

After the tree, setup at SS had a worst slack of +5.5 ps and TNS 0.

3 Global route
==============

Global routing of that tree found 121,669 overflow in 5,305 global cells
(4,909 of them horizontal) after 20 extra iterations. The overflow is summed
below in 20 um squares, with y upwards. All other squares have none except
three near (140, 120) with 54 together. It lies in the north-east and
south-east corners of the core.

.. table:: Overflow by 20 um square, lower left corner given (congestion report of extra iteration 20)

   ========  ========  ========  ========  ========
   y \ x     140       160       180       200
   ========  ========  ========  ========  ========
   180       615       483       199       0
   160       13,759    26,366    2,522     0
   140       3,052     54,105    2,548     0
   120       10        26        18        0
   20        0         752       11,408    0
   0         0         0         5,798     0
   ========  ========  ========  ========  ========

The cells there are the intersection unit's window and its four match
pickers (the 128:1 value selects), packed to 60 to 84% of the area while the
centre of the core was at about 33%. The placement had a density guide of 50%
over a square at the centre sized for the intersection unit alone, and a
target density of 0.64. The transpose macros and other logic share that
square, so the unit did not fit in it and spilled into the corners, where the
target density let it pack. The picture of the placed tree (``layout.png``)
shows the lighter square at the centre and the dense corners.

4 Changes for the next run
==========================

* The density guide over the centre is removed. The bank channel guides stay.
* The placement target density goes from 0.64 to 0.58, close to the average
  of about 0.51 (standard cells over the free core area after the tree), so
  that the selects spread over the whole core.
* Global routing keeps 25% of M2 and M3 for pin access and 15% of M4 to M7.

The next run (0.58, no centre guide) still overflowed by 91,850 at the fifth
extra iteration, again around the window. Global routing of its stages alone
found none after global placement, none after ten extra iterations after
detailed placement (with the chains stitched), and a slow decline after the
tree. The platform holds clock nets to M4 and above, so each of the 19,000
clock pins takes an M4 segment. With clock nets on M2 to M7 the same tree gave
7,873 overflow at the fifth extra iteration and 2,307 at the tenth.

5 Global route with clock nets on M2 to M7
==========================================

The run of commit f04558d (RTL of commit b3c93de) routed globally without
overflow after 30 minutes and 30 extra iterations. Usage was 51% on M2, 52% on
M3, 37% on M4, 29% on M5, 22% on M6 and 11% on M7, and the wirelength
1,371 mm. The flow's repair on global-route parasitics then took 33 minutes:
repair_design added about 2,000 buffers, and repair_timing met setup
(+0.2 ps) but left the hold of window shift paths at -125 ps. After the last
incremental route the worst slacks were -49.6 ps (setup) and -95.8 ps (hold),
with the window's gated registers clocked at 770 ps against 437 ps at the
match pickers they feed (355 ps of setup skew). The tree was balanced on M5's
resistance, and the routed gate subtrees in the crowded window area came out
far slower. The run stopped in its own report hook, which read a congestion
file that a route without overflow does not write, so the database was not
saved. The hook no longer reads it, the repair after global routing is
skipped, and timing is to be repaired on the routed block.

6 Global route without repair
=============================

The run of commit 75b566d skipped the repair after global routing. Global
routing again ended without overflow after 30 extra iterations (29 minutes).
Read on its database with global-route parasitics at SS and FF
(``report_checks``), the worst setup slack is -299.0 ps and the worst hold
slack -102.7 ps. Neither comes from the tree's balance:

* Setup: a gather result bit (``u_gather_p``, an ``AO21x1`` in SLVT) drives
  48.8 fF into the window registers with a 547 ps slew, which the flow's
  repair of slew and capacitance after global routing would have buffered.
* Hold: a window leaf net (``value_clk`` of ``gen_slot[2].gen_value[13]``,
  16 registers, 68 fF) reaches one register with 192 ps of wire delay and a
  576 ps slew, so its neighbour on the chain, on the same leaf, misses hold
  by 102.7 ps. The 16 registers behind one window clock gate hold the bits
  of one value, and the placement spreads those bits over the pickers' bit
  slices, so each gate's subtree spans a large part of the window.

The clock pin slew limit of 60 ps at the typical corner (sign-off ``clocks``)
cannot hold with such leaf nets. Detailed routing of this database found
104,211 violations after its first iteration (67 minutes at 12 threads and
44 GB) and was stopped in the second, since the remaining 19 iterations could
not end within the working time. No GDS was written.

The same tree read with placement parasitics and M3's resistance on every
clock net has a worst clock pin slew of 52.5 ps at SS, and 76.3 ps with a sink
cluster diameter of 20 um and 12 sinks (``clock_tree_synthesis`` on the placed
database, 2,417 and 2,623 tree buffers). The long leaf wires therefore come
from detours in global routing, which needed 30 extra iterations to clear the
window area, and not from the tree's clustering.

7 Next changes
==============

* A lower density over the window and the pickers, sized for them and their
  neighbours, so that global routing clears the window without long detours.
* Clock nets routed ahead of the signals, and the clock pin slews read at
  global route before detailed routing starts.
* The repair after global routing kept, with the flow's hold margin.
* The scan enable timed at the shift clock in the flow SDC, since the flow
  times it against the ring clock's crossing bound of one core period
  (-116.5 ps on ``u_ring`` scan enables), which no mode of sign-off has.

8 Not checked
=============

Detailed routing, extraction and the sign-off checks were not run on this
placement.
