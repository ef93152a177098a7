.. ----------------------------------------------------------------------------
.. record.rst  Run reset-capture: layout of the mended ring node
.. ----------------------------------------------------------------------------

===================
Run reset-capture
===================

1 What was run
==============

The first layout of the RTL whose ring node and reset gating commits
``e96d5dd`` and ``604be15`` changed (interface specification, sections 7.3
and 8). A first build, ``make signoff ECO=route NUM_CORES=12
SIGNOFF_JOBS=4`` from an empty build at commit ``604be15``, was lost with its
machine during the swaps. ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12`` was
then started from an empty build at commit ``4e0876a``, whose RTL,
constraints and flow equal those of ``604be15``. It repeated the first build
to the reported digit through the global route, the router's counts and the
swaps' view of the routed block (sections 2 to 4).

Once the block was routed, its build folder was copied into a clone of the
same commit and taken through ``ECO=vt`` (the threshold-voltage swaps
alone), the final stage, ``make targets ECO=vt`` and the whole sign-off run
(``signoff run signoff/sge.toml -j 12 --record --out build/signoff/full``,
started by hand once the final stage had ended, beside the targets). The
routing ECO (``ECO=route``, the default of ``make final``) ran in the first
folder through the swaps (``5_4_swaps.odb``) and was stopped when its plan
began, to leave the memory to the sign-off run, so this record has no figure
of it.

2 Synthesis to global route
===========================

Elapsed times of the second build's stages (``make flow-times``) are listed
below; the first build's were within a minute of them.

.. table:: Elapsed time by stage (second build, 12 threads)

   ==========================================  ===============
   Stage                                       Elapsed
   ==========================================  ===============
   Synthesis                                   4 min 49 s
   Floorplan, macros, taps, power grid         4 min 18 s
   Placement, scan stitch, resizing            15 min 29 s
   Clock tree and repair                       8 min 0 s
   Global route                                2 min 50 s
   Detailed route                              3 h 36 min 56 s (peak 45.1 GB)
   Threshold-voltage swaps                     about 75 min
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

The router converged to 0 violations after iteration 6 in both builds, in
3 h 24 min (first) and 3 h 37 min (second, of which about 20 min beside a
CI run) at 12 threads, with a peak of 46.5 and 45.1 GB (``5_2_route.log``)::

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
(``6_1_fill_vt.rpt``, equal in both builds)::

    == routed, before the ECO
    slow   setup WNS     15.29 ps  TNS         0.00 ps  hold WNS     -1.63 ps  TNS        -1.68 ps
    fast   setup WNS    265.95 ps  TNS         0.00 ps  hold WNS    -14.36 ps  TNS     -2012.98 ps
    max slew violations 3  max capacitance violations 0

Setup at the slow corner is 8.3 ps better than release-1.0's routed block
(+6.95 ps), and hold at the fast corner is of the same order (-15.70 ps
there).

5 Timing ECO by swaps
=====================

``flow/eco_vt.tcl`` found no clock net over ``ECO_CLOCK_SLEW_PS``. Its hold
rounds took the endpoints under the 5 ps margin from 538 to 106 and 55, and
its 20 clock-leaf trials (``ECO_VT_LEAF_TRIALS``) kept 14 leaf buffers in R
and reverted 6, which took them to 29. It made 430 swaps, and the wires of
the routed database and its result are equal (``scripts/wire_signature.py``).
Its view after the swaps::

    == after the swaps
    slow   setup WNS     15.29 ps  TNS         0.00 ps  hold WNS      5.35 ps  TNS         0.00 ps
    fast   setup WNS    265.95 ps  TNS         0.00 ps  hold WNS    -13.25 ps  TNS       -74.21 ps
    max slew violations 3  max capacitance violations 0
    eco: 430 swaps, 29 hold endpoints under 0

The 29 hold endpoints at the fast corner are data inputs of the gather
records and the prepare queues of the intersection unit (17), scan inputs
(6), write data of operand banks 2 and 3 (4) and the read tag of operand
buffer B (2). The swaps left them, and mending them needs routed hold cells,
which the routing ECO adds.

6 Own target checks
===================

``make targets ECO=vt`` passed: SLVT share 14.94% of 121,632 cells (at most
28%), utilization at the floorplan 56.63%, the floorplan checks,
port-register clock skew at most 15.1 ps at SS (the own check: tile 14.1,
desc 15.1, res 11.4, ring 2.1 ps), the operand buffer bench, the IR feed
points equal to the committed copy, the scan flush of 16 of 16 chains
(18,797 scan cells) and the four-state reset simulation in 3 scenarios, both
on the final netlist. ``flow/report_paths.tcl`` (the read cycles and the
accumulation loop) was not run on this database.

The supply straps of the routed database were read by a script that lists
each net's M8 and M9 shapes: VDD has 33 M8 straps (y = 7.652 to 180.452 um
centres, x = 3.752 to 212.86 um) and 39 M9 straps (x = 6.86 to 212.06 um
centres), VSS 33 on M8 (y = 4.952 to 177.752 um, x = 2.888 to 215.56 um) and
40 on M9 (x = 4.16 to 214.76 um), all 1.6 um wide at a 5.4 um pitch, and
every M9 strap runs from y = 2.151 to 181.449 um. These are the figures of
the integration notes, section 3.1. The feed points that the IR analysis
used are those of ``scripts/power_sources.py`` (``make power-sources`` found
them equal), on the three M9 straps nearest each bump centre of section 3.2.

7 Sign-off
==========

The whole sign-off run (about 30 min, beside the targets) passed 25 checks,
among them routing (0 opens, 0 shorts, 0 nets above M7), drc, lvs, clocks,
ir, power, gatesim, rtl, crossings, sdc and goals. Lock had no lock folder
beside the clone and was run again in the checkout (``--only lock``: 2 of 2
passed). Its verdict line (excerpt in ``signoff_reset-capture.txt`` in this
folder)::

    SIGNOFF OPEN sge (not signed off): 25 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the run's 17 main figures to ``runs/signoff.csv``
(``--record``), against which later runs are compared.

.. table:: Sign-off figures of run reset-capture

   ===============================  =====================================================
   Figure                           Value
   ===============================  =====================================================
   Setup, func                      SS +21.9 ps, TT +187.5 ps, FF +269.7 ps
   Hold                             SS +9.2 ps, TT +5.0 ps, FF -4.6 ps (24 of 38,695 endpoints, 45.3 ps in all)
   Clock pin slew at TT             53.8 ps at worst, 0 of 18,801 pins over 60 ps
   Port-register skew at SS         45.4 ps at most (limit 58.8 ps)
   Signal slew at SS                3 pins over 320 ps (330.7 and 322.8 ps at worst)
   IR drop at SS (estimate)         VDD 2.52% (15.9 mV), VSS 2.00% (12.6 mV)
   Power at SS (estimate)           96.41 mW on the sustained workload
   Cell area                        16,745 um2
   Wire length, vias                788,995 um, 1,263,106
   Synthesized cells                113,277
   ===============================  =====================================================

Open, each a row of ``signoff/pending``:

- hold at FF: 24 endpoints, worst ``u_gather_p`` ``request_record[46]`` to
  ``gen_record[1].record[46]`` (-4.6 ps), the same in func and shift. These
  are among the 29 that the swaps left (section 5); they need the routing
  ECO's hold cells.
- slew at SS: 3 pins, worst a scan input in ``u_prepare_p``
  (``gen_bitmap_slot[1].gen_quarter[1].lines[9]``, 330.7 ps) and
  ``u_loader/_5442_/A`` (322.8 ps). They need a stronger or split driver,
  with routing.
- The routing ECO (``ECO=route``) of this routed block: its swaps
  (``5_4_swaps.odb``) finished in the checkout's build folder, and its plan, routing and
  second swaps have not run. ``make views`` has not run on this database.

8 Picture
=========

``layout.png`` is the final block (``6_final.odb`` after ``ECO=vt``), drawn
by ``scripts/layout_picture.tcl`` with ``PICTURE_ROUTING=1`` and reduced to
600 pixels and 64 colours with ImageMagick's ``convert``.
