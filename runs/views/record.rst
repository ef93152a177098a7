.. ----------------------------------------------------------------------------
.. record.rst  Hand-off views of the routed block
.. ----------------------------------------------------------------------------

==========================
Run views
==========================

1 What was run
==============

``make views`` was last run on the final database and GDS of run closure
after the default timing ECO by threshold-voltage swaps
(run closure-vt, section 6 of the closure record), with the ``func`` SDC of
the repository. That block passes routing, drc and lvs but is
not signed off: hold misses by up to 7.2 ps at FF on 10 endpoints (two
of them scan input ports), and 5 clock pins exceed 60 ps of slew at TT.
The target runs three sessions at a time, each on one thread; it took
7 min 19 s while a sign-off run shared the machine.

The first runs of the target, on the final database of run first-signoff,
took 7 min 27 s, 8 min 7 s and 8 min 8 s with the same results. The steps,
in the order in which they run:

.. table:: Steps of make views (first-signoff runs)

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

``flow/views/check.py`` passed all 16 files in every run. On a copy with an empty TT
Liberty, no shift SDC, a LEF without M9 shapes and a func SDC that sources
the sign-off's Tcl, it reported the five faults and exited 1. ``make views``
stopped with a missing database (``test -s``), and with a file that is not a
database, where the abstract and the extraction sessions failed and the last
lines of their logs were printed.

For the views of run first-signoff, the netlist, the SS SPEF and the
standalone func SDC, read in OpenSTA, gave the sign-off figures of that run
at SS (this read-back was not repeated on the closure views)::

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
worst path from or to the same port, in the session that wrote the view
(``build/views/reports/arcs.txt`` of the closure views). The figures in ps:

.. table:: View arcs against the block's paths (closure with the swap ECO)

   ======  ===========  ====================  =======  ===============  ================
   Corner  Arc          Port                  View     Block with SDC   Block without
                                                                        derates
   ======  ===========  ====================  =======  ===============  ================
   SS      Tile setup   ``tile_tvalid``       62.1     101.4            62.1
   SS      Tile hold    ``tile_tlast``        308.6    331.7            308.6
   SS      Result out   ``res_tdata[83]``     827.5    868.4            827.0
   SS      Ring setup   ``ring_in_data[17]``  337.7    366.8            337.7
   SS      Ring out     ``ring_out_valid``    378.0    395.5            376.7
   TT      Tile setup   ``tile_tvalid``       20.6     49.4             20.6
   TT      Tile hold    ``tile_tlast``        242.8    260.7            242.8
   TT      Result out   ``res_tdata[26]``     639.2    670.0            638.1
   TT      Ring setup   ``ring_in_data[17]``  228.3    249.1            228.3
   TT      Ring out     ``ring_out_valid``    269.8    282.3            268.8
   FF      Tile setup   ``tile_tvalid``       7.3      31.0             7.3
   FF      Tile hold    ``tile_tlast``        207.3    222.0            207.3
   FF      Result out   ``res_tdata[26]``     535.5    561.4            534.7
   FF      Ring setup   ``ring_in_data[17]``  170.0    186.2            170.0
   FF      Ring out     ``ring_out_valid``    210.7    220.5            210.0
   ======  ===========  ====================  =======  ===============  ================

As for first-signoff, each view equals the block without the SDC's 5%
derates, exactly on the checks and within 0.5 to 1.3 ps on the
clock-to-output arcs, which is the view's own pin capacitance on the 5 fF
load. ``write_timing_model`` leaves the derates out, so the views are 14.7 to
39.3 ps optimistic on the checks and 9.8 to 40.9 ps on the outputs. Each
view has its own corner's clock-to-output (``res_tdata[26]`` 535.5 ps at FF,
639.2 ps at TT).

With ideal clocks OpenSTA took the block's clock tree out of the
clock-to-output arcs (first-signoff: ``res_tvalid`` read 82.5 ps at SS
against 921.5 ps), so the comparison and the integration notes time the
views with propagated clocks.

4 Not done
==========

The views carry no derate, and no view for shift mode was written. The LEF
was not read by a chip flow nor compared with the GDS, the supply netlist was
not run through LVS, and the standalone SDCs were read back only at SS and
only for first-signoff. The views come from a block that is not signed off.
