.. ----------------------------------------------------------------------------
.. record.rst  First routed block, GDS and whole sign-off run
.. ----------------------------------------------------------------------------

==========================
Run first-signoff
==========================

1 What was run
==============

The frozen RTL (commit b3c93de) was built from an empty build folder with
the flow of commit 58eeec2, at 14 threads with nothing else on the machine:
``make grt``, ``make route`` (detailed-router iterations 0 and 1), ``make
final ECO=0`` (the routed database goes to the final stage without the
timing ECO), ``make targets ECO=0`` and the whole sign-off run
(``signoff run signoff/sge.toml -j 8``), in both modes (``func`` and
``shift``) at SS, TT and FF.

Synthesis, placement, the tree and global routing gave the same results as
setting G of run first-route, to the reported digit (tree stage: setup
+6.97 ps, hold +3.77 ps, 4,339 hold buffers; global route: 0 overflow after
32 extra iterations, 1,470,174 um, setup -446.29 ps, hold -362.36 ps), so the
flow repeats exactly at a fixed thread count.

.. table:: Stage times (``make flow-times``, 14 threads)

   ==================================  ==========
   Stage                               Elapsed
   ==================================  ==========
   Synthesis                           2.8 min
   Floorplan and power grid            2.1 min
   Placement and scan stitch           8.6 min
   Clock tree and repair               3.3 min
   Global route                        27.5 min
   Detailed route, iterations 0 and 1  112 min
   Final reports and GDS               6 min
   ==================================  ==========

2 Detailed routing
==================

The router's end iteration is the last one it runs, so
``DETAILED_ROUTE_END_ITERATION = 1`` gives iterations 0 and 1. Both counts
equal those of run first-pass::

    [INFO DRT-0199]   Number of violations = 70411.
    [INFO DRT-0267] cpu time = 08:18:07, elapsed time = 00:42:29, memory = 39374.02 (MB), peak = 43331.07 (MB)
    [INFO DRT-0199]   Number of violations = 30388.
    [INFO DRT-0267] cpu time = 21:39:26, elapsed time = 01:52:10, memory = 41395.11 (MB), peak = 47785.99 (MB)

The second elapsed time counts from the start of routing. The router's
peak of 47.8 GB needed the 24 GB swap file again (up to 2 GB of it in use).

The violation report lists at most 10,000 records of one type, so it holds
26,377 of the 30,388 (end-of-line keep-out is cut off).
``scripts/congestion/drc_map.py`` puts them in 20 um squares::

    count per 20 um square, rows from the top, columns from x = 0
              0    20    40    60    80   100   120   140   160   180   200
     180      0     0     0     0     0     5     0     8    10     1     0
     160      0     1     0     1     9    56   580  1885  1421   176    34
     140      0     0     0    25     4   114   715  7075  4830   353    43
     120     18    21    51   109    64   141   279  1223  1094   818    43
     100     19    61    38    78    86    29   153   134    77   341    25
      80     30    39    63    41    24    38   118    97    61   301    27
      60     26    83    80    39   111    19    78    94    72   125    49
      40     33    48    17    54    67    94    23    55    79    22    31
      20      0     3     0    12     2    49    15   354  1188    32     8
       0      0     9     0     0     6    55    20    81    93    36    28

    in region x 105-220, y 95-184 um (25.2% of the die): 21709 (82.3%)

The two squares at x 140 to 180 um and y 140 to 160 um hold 11,905, 45% of
the listed violations. The nets and cells named in them belong to the four
pickers (4,140 to 4,767 each), the window (4,470) and the window's clock root
nets (2,315 for ``clknet_0`` of the window's value gates). A second cluster of
1,542 lies over the columns (x 140 to 180 um, y 20 to 40 um).

3 Global route read by net class
================================

``scripts/congestion/guide_classes.tcl`` sums the global-route guides of
setting G whose centres lie at x 140 to 180 um and y 120 to 180 um, by the
module that drives each net and the number of modules it reaches:

.. table:: Guide length over the window, by driver (5_1_grt.odb)

   ===============================================  ======  =========  =====
   Driver                                           Nets    Guide (um) Share
   ===============================================  ======  =========  =====
   Four pickers, nets inside each picker            5,522   142,633    52.6%
   Window, nets inside the window                   1,804   46,346     17.1%
   Window, nets to all four pickers                 1,948   35,306     13.0%
   Clock nets                                       588     31,144     11.5%
   Top level and gathers                            345     14,321     5.3%
   ===============================================  ======  =========  =====

The 270,912 um of guides in these 2,400 um2 are 88% of the raw M2 to M7
track length there (the guides count whole global cells, so this is an upper
figure). More than half of it is wiring inside the pickers, whose cells the
placer puts over the window next to the values they select from (each picker
has 380 um2 of cells, the window 1,007 um2), so the four pickers and the
window share the same tracks. The clock nets are a ninth of it, which agrees
with run first-pass: rebuilding the window's clock trees did not ease global
routing.

4 Sign-off
==========

The first whole run ended with SIGNOFF FAIL, on bookkeeping and on three
faults of the project's own. One probe run (``--only``) and a second whole
run followed:

* Seven checks passed whose pending rows still stood (antenna, placement,
  structure, grid, macros, corners, gatesim): the rows were removed.
* ``power`` and ``ir`` stopped, because the extracted parasitics named the
  scan-out buffers with escaped brackets that the netlist's names do not
  match (``instance scan_out\[0\]_scan_buffer:Y not found``); for the same
  reason 32 port nets had no parasitics. ``flow/scan_stitch.tcl`` now names
  them ``scan_buffer_scan_out_N``, and this run's final database was renamed
  once by ``rename_scan_buffers.tcl`` in this folder (16 instances, no other
  change), since the flow was not run again.
* ``rtl`` found 16 registers of the RTL without a partner, and 4 lane tag
  registers that they feed whose next states differ. The low two bits of a
  picker's column number are its lane index, so the context, select and
  issue tag bits that hold a 1 are constants that synthesis removes, while
  the RTL's unreset copies start at random. Listing the 16 under
  ``[[retimed]]`` was refused (``nothing behind [[retimed]] changed in the
  random cycles``), since they never change. The item stays open, and the
  RTL is to store only the row group.
* ``sdc`` wants port budgets for the scan ports in ``func``, whose SDC gives
  them zero delays against the core clock. A budget of zero in
  ``signoff/sge.toml`` was refused (``max above 0``), so the item stays open
  until the func SDC gives the scan ports a budget of their own.

The recorded run (the second whole run, on the renamed database) ended::

    signoff 1.6d: sge (block, asap7)
    SIGNOFF OPEN sge (not signed off): 19 passed; open: rtl, routing, ir, drc, lvs, slack, clocks, electrical, sdc, record; not applicable: frozen, antenna, rebuilt, levels, faults

Its check lines, with the first failing item of each open check::

    PASS  placement    4 of 4 items passed, 54 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 175 s
    PASS  crossings    8 of 8 items passed, 178 s
    PASS  grid         7 of 7 items passed, 360 s
    OPEN  lvs          6 of 7 items passed, 429 s
            fail shorts: 770 shorts: VDD to VSS to clknet_0_u_intersect/gen_lane[0].u_column/...
    PASS  parasitics   3 of 3 items passed, 540 s
    OPEN  electrical   0 of 13 items passed, 540 s
            fail slew/func/SS: 4816 pins over; worst u_intersect/u_window/gen_slot[2].gen_value[7].value[5]$_DFF_P_/SI 2.068 ns (at most 0.32)
    OPEN  slack        30 of 42 items passed, 542 s
    PASS  corners      11 of 11 items passed, 542 s
    PASS  macros       11 of 11 items passed, 813 s
    OPEN  rtl          5 of 6 items passed, 858 s
    PASS  power        4 of 4 items passed, 888 s
    PASS  gatesim      20 of 20 items passed, 1040 s
    OPEN  ir           0 of 2 items passed, 1298 s
            fail drop/VDD: 8.5649 % (at most 3), 54 mV at u_opbuf_b/gen_bank[0].u_bank/u_macro (10.52, 23.328)
    OPEN  drc          3 of 14 items passed, 1366 s
            fail rule/M4.S.2: 498 of 'Min. horizontal spacing between M4 : 40nm' at (165.09, 162.73) in sge ...
    OPEN  clocks       14 of 16 items passed, 1579 s
            fail slew/func/TT: 1142.8 ps (at most 60), u_intersect/u_window/gen_slot[1].gen_value[12].value[10]$_DFF_P_/CLK; 925 of 18799 pins over
    OPEN  sdc          19 of 21 items passed, 1579 s
    OPEN  routing      4 of 41 items passed, 1954 s
            fail shorts: 4737 shorts: clknet_leaf_2_u_opbuf_a/gen_entry[0].entry_clk to net14693 on M2 at 3.969 132.345 um ...
    figures: ... cell_area_um2=16476 wire_length_um=1.2162e+06 power_mw=96.779 period_ns=1.176 setup_slack_ns=-0.67494 hold_slack_ns=-0.34709 ...

Lock, size, bench, design, coverage, mutants, exceptions, constrained and
goals passed too. The whole run took 33 minutes at 8 jobs, most of it in the
routing check.

The timing below is the run's slack check on the routed block without the
timing ECO, with the extracted parasitics and 5% OCV. Worst slack in ps,
with the failing endpoints and their total in brackets:

.. table:: Routed slack by mode and corner

   =====  ======  ========================  ========================  ===========
   Mode   Corner  Setup                     Hold                      Pulse width
   =====  ======  ========================  ========================  ===========
   func   SS      -674.9 (489, -90.3 ns)    -342.9 (72, -7.27 ns)     -587.7
   func   TT      -349.0 (45, -4.78 ns)     -344.2 (107, -9.30 ns)    -572.8
   func   FF      -158.4 (9, -0.58 ns)      -338.2 (671, -13.92 ns)   -568.3
   shift  SS      +696.3                    -345.9 (71, -7.10 ns)     +3,824.3
   shift  TT      +837.9                    -347.1 (108, -9.24 ns)    +3,839.2
   shift  FF      +916.6                    -340.0 (671, -13.80 ns)   +3,843.9
   =====  ======  ========================  ========================  ===========

The setup misses are picker paths from ``select_pick`` to ``issue_p``. The
worst hold miss is a shift path between two bits of one window value (slot
5, value 9), and the pulse-width misses are 37 window register clock pins on
gated leaf nets, whose slew reaches 1,142.8 ps at TT. Output setup and
hold, recovery and minimum period pass in every mode and corner.

The other misses:

* routing: the router's 30,388 violations, read by the check as 4,737
  shorts and the spacing, end-of-line and cut rules per layer; no net is
  open.
* drc: 11 rules of the deck fail in the 84 windows that the command drew,
  nearly all at x 160 to 167 um and y 146 to 163 um over the window; 53,001
  further markers lie in rules that stock blocks also break.
* lvs: 770 shorts, the same routing faults seen in the GDS.
* ir: static drop at SS with the sustained workload's activity and the
  stated macro power, 8.56% (54 mV) on VDD and 6.28% (39.6 mV) on VSS, worst
  at bank 0 of operand buffer B, against a 3% limit. These figures are
  estimates, since the macro power is a stated figure. The worst VDD drop
  per 20 um square (from the check's ``ir/VDD.voltage.csv``) is 8 to 15 mV
  over the east half of the die and 30 to 54 mV over the west third, where
  the eight banks draw 40 mW of the 96.8 mW through their M4 pins and the
  operand buffers' logic sits between them; standard cells there drop up to
  48 mV (at x 31.6 um, y 4.1 um). The feed points follow the same bump
  pattern across the die, so the likely cause is the current of the west third on a
  grid that reaches the banks only through M5 straps, not a missing bump.
* electrical: 4,816 pins over the slew limit and 384 over the capacitance
  limit at SS, most of them window register pins, and 7 ``scan_in`` ports
  that reach their first scan flop with no buffer.
* rtl, sdc: as described above.
* record: no signed-off figures, so no row in ``runs/signoff.csv``.

Power at SS on the sustained workload (``test=workload``, seed 1, every pin
annotated) is 96.78 mW, an estimate for the same reason.

5 Targets
=========

``make targets ECO=0`` on the final database:

.. table:: Own target checks

   =====================================  =========================  =======
   Target                                 Measured                   Result
   =====================================  =========================  =======
   SLVT share (at most 28%)               13.62% of 114,079 cells    pass
   Starting utilization (56 +- 1%)        55.84%                     pass
   Read latency (at most 3 cycles)        3 (min = max)              pass
   Scan flush, 16 chains                  16 of 16, 1,560 shifts     pass
   Four-state reset, three scenarios      no unknown control output  pass
   IR feed points                         equal to the committed     pass
   =====================================  =========================  =======

Clock arrival at the port registers (SS, extracted, ``scripts/port_clocks.tcl``)::

    group  registers    min_ps   mean_ps    max_ps   skew_ps
    tile         286     405.3     413.6     421.2      15.9
    desc         150     411.3     415.7     420.2       8.9
    res            7     420.2     432.0     435.7      15.5
    ring          42     187.5     188.2     189.1       1.5

6 Layout picture
================

``layout.png`` shows the final database with its wiring, drawn by
``scripts/layout_picture.tcl`` with ``PICTURE_ROUTING=1`` and reduced to 600
pixels and 64 colours by ImageMagick (``convert -resize 600x -colors 64``).

7 Timing ECO trial
==================

After the recorded run, the timing ECO of the committed flow
(``flow/eco.tcl``, the stage that ``make final ECO=1`` runs) was started on
this run's routed database in a separate build folder at 6 threads. Its
timing of the routed block before any change equals the sign-off run's::

    == routed, before the ECO
    slow   setup WNS   -674.94 ps  TNS    -90342.49 ps  hold WNS   -345.94 ps  TNS     -7676.85 ps
    fast   setup WNS   -158.44 ps  TNS      -576.97 ps  hold WNS   -339.95 ps  TNS    -16113.25 ps

Its repair, with the parasitics of the changed nets estimated again::

    [INFO RSZ-0034] Found 1111 slew violations.
    [INFO RSZ-0038] Inserted 127 buffers in 1111 nets.
        final |       0 |     425 |        0 |     11 |   119 |    +0.0% |    0.920 |   -28026.3 |        0.0 |      0 | ...
    [INFO RSZ-0046] Found 1228 endpoints with hold violations.
        final |      58 |       7 |            0 |    +0.5% | -222.513 | -3958.067 | u_intersect/u_window/gen_slot[5].gen_value[5].value[0]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    eco: 11857 nets to route again

So setup repair reached +0.9 ps from the 397 endpoints that remained after
the slew repair, and hold repair left -222.5 ps (TNS -3.96 ns) at window
registers, whose clock pins sit on the gated leaf nets with the large slew.
The detailed routing of the 11,857 changed nets had not ended when this
record was written, so the ECO has no routed figures and is not judged here.

8 What was not run
==================

The end of the timing ECO (its detailed routing, section 7) and the
detailed router's later iterations. The scan stitch's later change, a buffer behind every scan input
that has none, is not in this run.
The sign-off's DRC ran on 84 of the die's 418 windows, which the command
draws itself. The flow's own final report (``6_report``) read its SPEF with
the same bracket warnings for the scan-out buffers. No fix of the window's
congestion was tried in this run.
