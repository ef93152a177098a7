.. ----------------------------------------------------------------------------
.. record.rst  Run select-trees: congestion over the intersection unit
.. ----------------------------------------------------------------------------

==============================================
Run select-trees: the window's select trees
==============================================

Run first-signoff left 30,388 detailed-routing violations, 82% of them over
the window and the four pickers, and its global route needed 32 extra
iterations to reach zero overflow. This record traces the congestion to the
netlist of the pickers' P selects, and gives the three trial runs that fixed
it, each judged at global route. The trials ran from the picker RTL of commit
``8d50505`` (with an elaboration check since widened) and the flow of commit
``3c4abeb`` as they were built up, at 8 threads.

1 Acceptance figure
===================

``scripts/congestion/square_share.tcl`` gives the global-route guide length
of each 20 um square as a share of the raw M2 to M7 track length there, on
the grid of ``scripts/congestion/drc_map.py``. In run first-signoff the
squares that the router left with at most 50 violations after its iterations
0 and 1 reach 43.1% at most, and every square above 50% kept 77 to 7,075
violations::

    share  violations  square (x, y um)
     43.1        43    (200, 120)
     43.4       141    (100, 120)
     50.3       153    (120, 100)
     55.9       134    (140, 100)
     56.9      7075    (140, 140)
     58.0      1885    (140, 160)

A placement is accepted when every square stays at or below 43% with zero
overflow inside the global router's stock 30 extra iterations.

2 Cause
=======

The placed netlist of run first-signoff was read through the pickers' select
cells. Each picker's P select was one AND-OR of 128 terms a bit, and
synthesis paired the terms arbitrarily: the AO22 leaf cells of picker 1 join,
for example, (slot 4, element 2) with (slot 3, element 3) and (slot 5,
element 6) with (slot 0, element 15). So each slot's 256 value registers were
placed over the whole window, the middle 80% of every slot's registers
spanning x 132 to 185 um and y 126 to 178 um, and no placement constraint
could make the four trees local. A padding or density attempt on those cells
alone was therefore not run.

3 Fix
=====

The select of one row (16 elements of 16 bits) became a module of its own,
``sge_intersect_select``, instanced in each picker for each window slot and
each column register, so that each tree reduces within its row and the picker
joins 8 (or 2) results. Function, registers and cycles are unchanged; the
bench runs give the same cycle figures. Reading each trial at global route
showed two more causes in the densest squares, which the flow now fixes:

* The tree builder treats every clock gate's output as a root, and the BUFx24
  root buffer put 402 of them beside the gates, about 300 in the two squares
  at the window's centre. The roots are now BUFx12f, and every clock gate is
  moved to the centre of its registers before the tree (``flow/pre_cts.tcl``).
* The scan stitch kept each clock gate's registers in one chain segment. A
  window value gate's 16 registers lie across its slot's 16 bit trees, so
  those chains hopped 21.5 um a flop on average (1,544 of 2,305 hops over
  10 um), and their nets held 28% of the guides in the two densest squares.
  The stitch now groups a unit's flops only by gated or free clock.

4 Results
=========

The trials are compared with run first-signoff at global route in the table
below. Setup and hold are the flow's figures at global route without repair,
at the slow and fast corners.

.. table:: Global route of the trials

   ======================  =============  =========  =========  =========  ======
   Figure                  first-signoff  S1         S2         S3         Limit
   ======================  =============  =========  =========  =========  ======
   Change                  none           row        S1, gates  S2, scan
                                          selects    and roots  groups
   Highest square (%)      58.0           52.4       52.0       36.2       43
   Second square (%)       57.9           48.4       48.8       34.5       43
   Extra iterations        32             4          3          1          30
   Guide length (um)       1,470,174      1,083,034  1,078,430  1,017,805
   Global route stage (s)  1,650          166        159        116
   Setup (ps)              -446.3         -89.4      -93.3      -76.2
   Hold (ps)               -362.4         -29.0      -19.7      -14.1
   Hold buffers at tree    4,339          3,869      3,855      10,275
   ======================  =============  =========  =========  =========  ======

Trial S3 meets the figure. Its cost is the hold buffers that the mixed scan
groups need on shift paths between gated registers of one unit: the standard
cell area after the tree rose from 16,409 to 16,876 um2, which puts the
utilization of the core (cells and macros) at 59.5% after the tree. The worst
setup paths at global route of S2 are the lanes' accumulation loop (-49.5 ps)
and the flow SDC's scan enable to the ring registers (-87.3 ps, a constraint
of the flow only); no picker path is among them (first-signoff: -674.9 ps on
a picker path after routing).

The placement pictures (cells coloured by unit, ``scripts/placement_picture.py``)
are ``placement-first-signoff.png`` and ``placement.png`` (S3). Red is the
window, orange the pickers' row selects, yellow the rest of the pickers,
purple the column registers, pink the rest of the intersection unit, green
the lanes, cyan the packer and the blues the operand buffers.

Clock pin slew after the tree, at the slowest corner, with placement
parasitics (TT, where the limit of 60 ps applies, is lower)::

    first-signoff  worst 80.7 ps, 41 of 19,201 pins over 60 ps
    S3             worst 81.5 ps, 21 of 19,201 pins over 60 ps

The 1,142.8 ps of run first-signoff were seen only after routing, over the
congested window.

5 Not checked
=============

The trials were not routed in detail; the closure run routes the same flow
from a new synthesis. The hold buffers of S3 were not traced path by path.
