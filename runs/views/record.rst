.. ----------------------------------------------------------------------------
.. record.rst  Hand-off views of the routed block
.. ----------------------------------------------------------------------------

==========================
Run views
==========================

1 What was run
==============

``make views`` was last run as a step of ``make signoff`` in run
release-1.0, on its final database and GDS, with the ``func`` SDC of the
repository (commit ``b53e0f9``). That block passes routing, drc and lvs and
meets every clock item, but is not signed off: hold misses by up to 6.7 ps
at FF on 7 endpoints, and 2 pins exceed the 320 ps slew limit at SS by up
to 2.5 ps (runs/release). The target runs three sessions at a time, each on
one thread; there it took about 6 minutes. The views of run closure-vt were
made the same way, in 7 min 19 s while a sign-off run shared the machine.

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
obstructions back to M1 to M7 and adds the block's M8 straps (33 per net) to
the M9 supply pins (39 VDD and 40 VSS straps, 1.6 um wide at a 5.4 um
pitch). The three SPEF files differ only in their date line, because ASAP7
has one set of extraction rules.

``flow/views/check.py`` passed all 16 files in every run. On a copy with an empty TT
Liberty, no shift SDC, a LEF without M9 shapes and a func SDC that sources
the sign-off's Tcl, it reported the five faults and exited 1. ``make views``
stopped with a missing database (``test -s``), and with a file that is not a
database, where the abstract and the extraction sessions failed and the last
lines of their logs were printed.

For the views of run first-signoff, the netlist, the SS SPEF and the
standalone func SDC, read in OpenSTA, gave the sign-off figures of that run
at SS (this read-back was not repeated on the closure-vt and release views)::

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
(``build/views/reports/arcs.txt`` of run release-1.0). The figures in ps:

.. table:: View arcs against the block's paths (run release-1.0)

   ======  ===========  ====================  =======  ===============  ================
   Corner  Arc          Port                  View     Block with SDC   Block without
                                                                        derates
   ======  ===========  ====================  =======  ===============  ================
   SS      Tile setup   ``tile_tvalid``       60.4     99.7             60.4
   SS      Tile hold    ``tile_tdata[118]``   275.6    301.8            275.6
   SS      Result out   ``res_tdata[26]``     830.9    870.3            828.9
   SS      Ring setup   ``ring_in_data[17]``  334.8    363.7            334.8
   SS      Ring out     ``ring_out_valid``    379.0    396.7            377.8
   TT      Tile setup   ``tile_tvalid``       11.1     39.7             11.1
   TT      Tile hold    ``tile_tdata[118]``   225.5    245.0            225.5
   TT      Result out   ``res_tdata[26]``     641.4    672.0            640.0
   TT      Ring setup   ``ring_in_data[17]``  225.4    246.0            225.4
   TT      Ring out     ``ring_out_valid``    270.2    282.8            269.3
   FF      Tile setup   ``tile_tvalid``       -3.9     19.4             -3.9
   FF      Tile hold    ``tile_tdata[118]``   198.8    214.5            198.8
   FF      Result out   ``res_tdata[26]``     537.1    563.0            536.2
   FF      Ring setup   ``ring_in_data[17]``  166.7    182.7            166.7
   FF      Ring out     ``ring_out_valid``    211.0    220.8            210.3
   ======  ===========  ====================  =======  ===============  ================

The closure-vt views gave tile setup 62.1 ps and ring setup 337.7 ps at SS;
their worst tile hold and result ports were ``tile_tlast`` (308.6 ps) and
``res_tdata[83]`` (827.5 ps).

As for first-signoff and closure-vt, each view equals the block without
the SDC's 5% derates, exactly on the checks and within 0.7 to 2.0 ps on the
clock-to-output arcs, which is the view's own pin capacitance on the 5 fF
load. ``write_timing_model`` leaves the derates out, so the views are 15.7 to
39.3 ps optimistic on the checks and 9.8 to 39.4 ps on the outputs. Each
view has its own corner's clock-to-output (``res_tdata[26]`` 537.1 ps at FF,
641.4 ps at TT).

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
