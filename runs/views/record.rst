.. ----------------------------------------------------------------------------
.. record.rst  Hand-off views of the first-signoff block
.. ----------------------------------------------------------------------------

==========================
Run views
==========================

1 What was run
==============

``make views`` was run on the final database of run first-signoff
(``6_final.odb`` after the rename of its scan-out buffers) and on that run's
GDS, with the ``func`` SDC of commit d27fc6a, whose scan ports take half of
their clock's period. The target runs three sessions at a time, each on one
thread. That block is not signed off. Its detailed routing left 30,388
violations, and it misses setup by 674.9 ps at SS and hold by up to 347.1 ps,
so the views serve integration trials only.

The whole target took 7 min 27 s in its last run, and 8 min 7 s and 8 min 8 s
in two earlier runs with the same results. The steps of the last run are
listed in the table below, in the order in which they run.

.. table:: Steps of make views

   ==========================================================  ======================
   Step                                                        Elapsed
   ==========================================================  ======================
   Extraction at SS, TT and FF, abstract, netlists, GDS copy   1.5 min, in parallel
   Standalone SDC of func and shift, three corners loaded      4.5 min (func), 4 (shift)
   Timing model at SS, TT and FF, one corner a session         1.5 min, in parallel
   Arc comparison in sta, and the check of every view          under 10 s
   ==========================================================  ======================

2 Views
=======

``write_abstract_lef -bloat_occupied_layers`` obstructed every occupied layer
over the whole block, the implant layers and M8 and M9 included, and its M9
obstruction covered the supply pins. ``flow/views/abstract.tcl`` cuts the
obstructions back to M1 to M7 and adds the block's M8 straps (9 per net) to
the M9 supply pins (10 straps per net, 1.6 um wide at a 21.6 um pitch). The
three SPEF files differ only in their date line, because ASAP7 has one set of
extraction rules.

``flow/views/check.py`` passed all 16 files. On a copy with an empty TT
Liberty, no shift SDC, a LEF without M9 shapes and a func SDC that sources
the sign-off's Tcl, it reported the five faults and exited 1. ``make views``
stopped with a missing database (``test -s``), and with a file that is not a
database, where the abstract and the extraction sessions failed and the last
lines of their logs were printed.

The netlist, the SS SPEF and the standalone func SDC, read in OpenSTA, give
the sign-off figures of run first-signoff at SS::

    worst slack max -674.94
    worst slack min -342.89
    tns max -90306.55

The same check with the shift SDC gave hold -27.13 ps against the sign-off's
-345.9 ps. The worst shift path of the sign-off (into slot 5, value 9 of the
window) has no path at all there, because OpenSTA passes no edge through a
clock gate whose SE is held at 1, so the window registers are not timed in
shift.

3 Liberty views against the block
=================================

Each view was timed in sta as one instance with propagated clocks, zero
external delays and 5 fF on each output, and compared with the block's own
worst path from or to the same port, in the session that wrote the view. The
figures in ps are given in the table below.

.. table:: View arcs against the block's paths

   ======  ===========  ====================  =======  ===============  ================
   Corner  Arc          Port                  View     Block with SDC   Block without
                                                                        derates
   ======  ===========  ====================  =======  ===============  ================
   SS      Tile setup   ``tile_tvalid``       -7.8     31.3             -7.8
   SS      Tile hold    ``tile_tdata[122]``   324.7    350.9            324.7
   SS      Result out   ``res_tvalid``        921.5    965.0            919.1
   SS      Ring setup   ``ring_in_data[20]``  263.5    290.2            263.5
   SS      Ring out     ``ring_out_valid``    363.4    380.6            362.5
   TT      Tile setup   ``tile_tvalid``       -23.8    4.5              -23.8
   TT      Tile hold    ``tile_tdata[122]``   262.2    281.9            262.2
   TT      Result out   ``res_tuser[14]``     722.1    757.0            720.9
   TT      Ring setup   ``ring_in_data[20]``  179.2    198.5            179.2
   TT      Ring out     ``ring_out_valid``    257.3    269.5            256.7
   FF      Tile setup   ``tile_tvalid``       -28.9    -5.7             -28.9
   FF      Tile hold    ``tile_tdata[122]``   228.7    244.8            228.7
   FF      Result out   ``res_tuser[14]``     614.9    644.8            614.1
   FF      Ring setup   ``ring_in_data[17]``  133.8    148.9            133.8
   FF      Ring out     ``ring_out_valid``    200.9    210.5            200.4
   ======  ===========  ====================  =======  ===============  ================

Each view equals the block without the SDC's 5% derates, exactly on the
checks and within 0.5 to 2.4 ps on the clock-to-output arcs. That much is the
view's own pin capacitance (1.08 fF at ``res_tvalid``) on the 5 fF load at
about 2.2 ps per fF. ``write_timing_model`` leaves the derates out, so the
views are 15.1 to 39.1 ps optimistic on the checks and 9.6 to 43.5 ps on
the outputs. The FF view gives 614.9 ps from the clock to ``res_tuser[14]``
against 921.5 ps at SS for ``res_tvalid``, so each view has its own corner's
clock-to-output.

With ideal clocks OpenSTA took the block's clock tree (the clock pin's clock
tree path arcs, 839.0 ps at most at SS) out of the clock-to-output arcs:
``res_tvalid`` read 82.5 ps at SS. The comparison and the integration notes
therefore time the views with propagated clocks.

4 Not done
==========

The views carry no derate, and no view for shift mode was written. The LEF
was not read by a chip flow nor compared with the GDS, the supply netlist was
not run through LVS, and the standalone SDCs were read back only at SS. The
GDS is the flow's own, written before the scan-out buffers were renamed in
the database, which changed no shape.
