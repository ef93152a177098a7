.. ----------------------------------------------------------------------------
.. record.rst  Run release-1.0: make signoff from an empty build
.. ----------------------------------------------------------------------------

==================
Run release-1.0
==================

1 What was run
==============

``make signoff NUM_CORES=12 SIGNOFF_JOBS=12`` on a clean checkout of commit
``b53e0f9``, with an empty build folder: every level from the RTL to the
GDS, the own target checks, the hand-off views and the whole sign-off run
(``build/signoff/full``). It started at 05:02 and ended at 08:46 (3 h 44
min). Against run closure-vt, the flow adds the macro clock buffers
(closure record, section 8), the scan inputs' hold margin in the flow's SDC
(section 7) and the swap ECO's trials of clock leaves (section 9).

.. table:: Elapsed time by stage (``make flow-times``)

   ==========================================  ===========
   Stage                                       Elapsed
   ==========================================  ===========
   Synthesis                                   2 min 44 s
   Floorplan, macros, taps, power grid         2 min 16 s
   Placement, scan stitch, resizing            9 min 23 s
   Clock tree and repair                       5 min 17 s
   Global route                                2 min 4 s
   Detailed route                              2 h 9 min 22 s (peak 45.4 GB)
   Extraction and swap ECO                     33 min
   Final report and GDS                        about 5 min
   Own target checks, views                    11 min
   Sign-off run                                23 min
   ==========================================  ===========

2 Clock tree and routing
========================

The tree step read the same figures as the judgement of the macro clock
buffers (closure record, section 8): 9,478 hold buffers, setup +12.29 ps at
the slow corner with placement parasitics. Global routing ended with 0
overflow after 2 extra iterations (1,014,867 um). The detailed router
converged to 0 violations after iteration 5::

    [INFO DRT-0199]   Number of violations = 38710.
    [INFO DRT-0199]   Number of violations = 5213.
    [INFO DRT-0199]   Number of violations = 3412.
    [INFO DRT-0199]   Number of violations = 153.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 0.

Run closure needed 8 iterations and 2 h 47 min for the same count.

3 Timing ECO
============

The swap ECO (``ECO=vt``) read the routed block with its extracted wires as
setup +6.95 ps at the slow corner and hold -15.70 ps at the fast corner (the
scan input behind ``scan_in[0]`` against the flow's margin of 20 ps), with
286 endpoints under the 5 ps hold margin and no clock net over
``ECO_CLOCK_SLEW_PS``. It made 338 swaps: 330 cells to a slower flavor for
hold (187 SDFHx1, 131 buffers, 12 others), 5 slew drivers to a faster flavor
and 3 clock leaves to R, among 9 leaves tried. The endpoints under the
margin went from 286 to 7 in the flow's view, the wires of the routed
database and the result are equal (``scripts/wire_signature.py``), and the
setup at the slow corner stayed at +6.95 ps.

4 Own target checks
===================

``make targets`` passed: SLVT share 14.88% of 122,512 cells (at most 28%),
utilization at the floorplan 56.73%, the floorplan checks, port-register
clock skew at most 17.1 ps at SS (the own check), the operand buffer bench,
the scan flush of 16 of 16 chains and the four-state reset simulation in 3
scenarios, both on the final netlist.

The routed slack of the paths that the requirements name as risks, read by
``flow/report_paths.tcl`` on the final database (slow corner, extracted
wires, ps):

.. table:: Routed slack of the read cycles and the accumulation loop

   ================================================  ========
   Path                                              Setup
   ================================================  ========
   Read cycle 1: bank address register to macro      +871.0
   Read cycle 2: macro access to slice capture       +759.5
   Read cycle 3: gather wire and 4:1 slice select    +671.6
   FP32 accumulation, lane register to register      +6.9
   ================================================  ========

5 Sign-off
==========

The whole sign-off run passed 25 checks, among them routing (0 opens, 0
shorts), drc, lvs, clocks, ir, power, rtl, sdc and goals. Its verdict line
(excerpt in ``runs/release/signoff_release.txt``)::

    SIGNOFF FAIL sge (not signed off): 25 passed; failed: clocks, electrical; open: slack, record

``clocks`` failed only on its pending row, under which nothing failed: clock
pin slew at TT is 48.7 ps at worst (0 of 18,799 pins over 60 ps; run
closure-vt 70.3 ps), and port-register skew at most 37.4 ps at SS (limit
58.8 ps). The row has been removed.

.. table:: Sign-off figures of run release-1.0

   ===============================  =====================================================
   Figure                           Value
   ===============================  =====================================================
   Setup, func                      SS +6.9 ps, TT +182.0 ps, FF +224.7 ps (outputs included)
   Hold                             SS +7.8 ps, TT +4.9 ps, FF -6.7 ps (7 of 38,692 endpoints)
   Clock pin slew at TT             48.7 ps at worst, 0 pins over 60 ps
   Signal slew at SS                2 pins over 320 ps (322.5 and 321.5 ps)
   IR drop at SS (estimate)         VDD 2.37% (14.9 mV), VSS 2.02% (12.7 mV)
   Power at SS (estimate)           96.43 mW on the sustained workload
   Cell area, utilization           16,818 um2, 59.8% of the core
   Wire length, vias                797,361 um, 1,269,095
   ===============================  =====================================================

Open:

- hold at FF: 7 endpoints, 23.7 ps in all. Four are scan shift paths
  between the window's gated value groups (worst
  ``gen_slot[4].gen_value[12].value[8]`` to
  ``gen_slot[5].gen_value[10].value[8]``, -6.7 ps), two are write data into
  operand banks 2 and 3 (``bank_write_data[17]`` to the macro, -3.8 ps),
  and one is ``scan_in[0]`` into ``u_ring/u_sync_core/stage[1]`` (-3.1 ps),
  which the flow read at +4.3 ps against a budget of 0. The cells of those
  paths are already R; the swap ECO's leaf trials did not mend them. They
  need a routed hold buffer.
- slew at SS: the SE pins of operand buffer B's slice clock gates of banks
  0 and 1 (322.5 and 321.5 ps against 320), on a 34-pin net driven by
  ``place13112`` (BUFx5), which the swap ECO made SL. The flow read 336 ps
  there before that swap and under the limit after it. It needs a stronger
  or split driver, with routing, or a slew margin in the flow's repair.
- record: written once the block signs off.

6 Views
=======

``make views`` wrote all 16 views from the final database (runs/views). The
release's views differ from those of closure-vt by a few picoseconds (runs/views, section 3).

7 Release sign-off
==================

With the pending rows updated to this run (commit ``0991aec``: the clocks
row removed, the slack row restated, a row for the two slew pins), ``signoff
run signoff/sge.toml --release -j 12 --out build/signoff/release`` on the same
results (about 28 min, beside a one-thread ECO trial) ended::

    SIGNOFF FAIL sge (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars an open row fails, so slack, electrical and record
fail on their rows; clocks passes.
