.. ----------------------------------------------------------------------------
.. record.rst  Hand-off views of the routed block
.. ----------------------------------------------------------------------------

==========================
Run views
==========================

1 What was run
==============

``make views`` was run on the final database and GDS of run
reset-capture, ``make signoff`` from an empty build at commit ``4e0876a``,
routed to 0 violations and taken through the threshold-voltage swaps
(``ECO=vt``) as its timing ECO (runs/reset-capture). The folder was a clone
at ``4e0876a``, whose ``flow/views`` scripts and ``views`` target equal
those of the current commit. The whole sign-off run of that block ended::

    SIGNOFF OPEN sge (not signed off): 25 passed; open: slack, electrical

The target ran three sessions at a time (``VIEW_JOBS=3``), each on one thread,
and took 10 min 18 s while a detailed-routing run shared the machine. The
times at which each group of views was complete, counted from the start and
read from the modification times of the files, are given in the table below.

.. table:: Steps of make views (run reset-capture)

   ==========================================================  ==============
   Step                                                        Complete at
   ==========================================================  ==============
   Abstract, netlists, pin map, GDS copy                       0 min 19 s
   Extraction at SS, TT and FF                                 1 min 32 s
   Standalone SDC of shift, three corners loaded               7 min 2 s
   Standalone SDC of func, three corners loaded                7 min 51 s
   Timing model at SS, TT and FF, one corner a session         9 min 45 s
   Arc comparison in sta, and the check of every view          10 min 18 s
   ==========================================================  ==============

``flow/views/check.py`` printed::

    views: 16 files in build/views, all present and in shape

2 Views
=======

``flow/views/abstract.tcl`` cuts the obstructions of
``write_abstract_lef -bloat_occupied_layers`` back to M1 to M7 and adds the
block's M8 straps to the M9 supply pins. The pin map
(``build/views/reports/pins.txt``) lists 33 M8 and 39 M9 straps of VDD and
33 M8 and 40 M9 straps of VSS, 1.6 um wide at a 5.4 um pitch, and 709
signal pins (327 west, 280 east and 102 south). The three SPEF files differ
only in their date line, because ASAP7 has one set of extraction rules. The
Liberty views give an area of 22,706.0 um2.

The standalone SDCs fix each port reference by name, as the register whose
clock arrival lies nearest the mean at all three corners. The references and
the mean arrivals that the SDC sessions read are listed in the table below
(``build/views/reports/references_func.txt`` and
``references_shift.txt``).

.. table:: Port references of the standalone SDCs (mean clock arrival in ps)

   =====  ============  ===========================================================================  =====  =====  =====
   Mode   Clock         Reference register                                                           SS     TT     FF
   =====  ============  ===========================================================================  =====  =====  =====
   func   ``clk``       ``u_intersect/gen_lane[3].u_column/gen_buffer[1].gen_value[1].value[13]``    410.8  310.1  254.9
   func   ``ring_clk``  ``u_ring/snapshot[33]``                                                      185.0  130.5  101.1
   shift  ``clk``       ``u_opbuf_a/gen_bank[0].bank_write_data[30]``                                406.5  306.3  251.0
   shift  ``ring_clk``  ``u_ring/ring_out_data[1]``                                                  187.1  134.3  105.2
   =====  ============  ===========================================================================  =====  =====  =====

The func means equal the port-register means of the sign-off run of
reset-capture to the digit, and the sign-off gives the same means in shift.
The views' shift means are about 4 ps lower for ``clk`` and 2 to 4 ps higher
for ``ring_clk``, most likely because in the shift session the clock does not
reach the registers behind clock gates (section 4).

3 Liberty views against the block
=================================

Each view was timed in sta as one instance with propagated clocks, zero
external delays and 5 fF on each output, and compared with the block's own
worst path from or to the same port in the session that wrote the view. The
figures in ps from ``build/views/reports/arcs.txt`` are given in the table
below.

.. table:: View arcs against the block's paths (run reset-capture)

   ======  ===========  ====================  =======  ===============  ================
   Corner  Arc          Port                  View     Block with SDC   Block without
                                                                        derates
   ======  ===========  ====================  =======  ===============  ================
   SS      Tile setup   ``tile_tvalid``       66.9     105.7            66.9
   SS      Tile hold    ``tile_tdata[134]``   291.7    315.9            291.7
   SS      Result out   ``res_tvalid``        863.6    906.3            863.1
   SS      Ring setup   ``ring_in_data[16]``  282.7    309.0            282.7
   SS      Ring out     ``ring_out_valid``    288.0    300.8            286.5
   TT      Tile setup   ``tile_tvalid``       29.0     56.9             29.0
   TT      Tile hold    ``tile_tdata[134]``   235.3    253.3            235.3
   TT      Result out   ``res_tdata[178]``    648.1    677.8            645.5
   TT      Ring setup   ``ring_in_data[16]``  190.8    209.7            190.8
   TT      Ring out     ``ring_out_valid``    207.5    216.7            206.4
   FF      Tile setup   ``tile_tvalid``       21.7     45.0             21.7
   FF      Tile hold    ``tile_tdata[134]``   204.0    218.6            204.0
   FF      Result out   ``res_tdata[178]``    543.0    568.2            541.1
   FF      Ring setup   ``ring_in_data[17]``  140.4    154.8            140.4
   FF      Ring out     ``ring_out_valid``    162.7    169.9            161.8
   ======  ===========  ====================  =======  ===============  ================

Each view equals the block without the SDC's 5% derates, exactly on the checks
and within 0.5 to 2.6 ps on the clock-to-output arcs. That remainder is about
what the view's own output pin capacitance adds to the 5 fF load. At SS it is
0.20 fF at ``res_tvalid`` and 0.65 fF at ``ring_out_valid``, on tables that
rise about 2.7 ps per fF, which gives 0.5 and 1.7 ps against the 0.5 and 1.5
ps found. ``write_timing_model`` leaves the derates out, so against the block
with its SDC the views are 14.4 to 38.8 ps optimistic on the checks and 7.2 to
42.7 ps on the outputs, the most at SS. Each view has its own corner's
clock-to-output (``res_tdata[178]`` 648.1 ps at TT and 543.0 ps at FF).

The comparison times the views with propagated clocks, because with ideal
clocks OpenSTA takes the block's clock tree out of every clock-to-output
arc. Timed alone in sta, the SS view gives ``res_tvalid`` 447.2 ps with ideal
clocks and 863.6 ps with propagated ones, 416.3 ps apart, which is the
largest rising insertion of the ``clk`` tree.

4 Read-back of the standalone views
===================================

The netlist, the corner's SPEF and each standalone SDC were read in OpenSTA
3.1.0 (``sta -no_init -exit``, one thread), with the kit's Liberty files of
``build/views/kit.txt`` for the corner (the WC list at SS and the BC list at
FF) and the two macro libraries of ``ADDITIONAL_LIBS``, which the netlist
needs to link. Each session ran::

    read_liberty ...                       ;# kit list of the corner and ADDITIONAL_LIBS
    read_verilog build/views/verilog/sge.v
    link_design sge
    read_spef build/views/spef/sge_SS.spef  ;# sge_FF.spef at FF
    read_sdc build/views/sdc/sge_func.sdc   ;# sge_shift.sdc for shift
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_tns -min
    report_checks -path_delay min -format end -group_path_count 30

Each session took 82 to 84 s. Two further sessions of the same kind
reported the single paths named below (``report_checks -to`` and
``-unconstrained``). The results are compared with the whole
sign-off run of reset-capture in the table below (ps).

.. table:: Read-back against the sign-off (run reset-capture)

   ======  =====  ======  ======================================  ======================================
   Mode    Check  Corner  Read-back                               Sign-off
   ======  =====  ======  ======================================  ======================================
   func    Setup  SS      +19.63, TNS 0                           +21.89
   func    Hold   SS      +9.19                                   +9.19
   func    Setup  FF      +270.27, TNS 0                          +269.72
   func    Hold   FF      -4.63 at 24 endpoints, TNS -45.27       -4.63 at 24 endpoints, -45.27 in all
   shift   Setup  FF      +891.32                                 +885.96
   shift   Hold   FF      -3.92 at 4 endpoints, TNS -6.15         -4.63 at 24 endpoints, -45.26 in all
   ======  =====  ======  ======================================  ======================================

In func the hold figures agree exactly. The worst hold path at FF is the
sign-off's, ``u_intersect/u_gather_p`` ``request_record[46]`` to
``gen_record[1].record[46]/D``, and the five worst endpoints of the
sign-off's report follow in the same order with the same slacks. The 24
endpoints are gather records and prepare queue lines of the intersection
unit, write data of operand banks 2 and 3, a scan input of operand buffer A
and the read tags of operand buffer B.

Setup at SS is 2.26 ps worse than the sign-off on the same path,
``desc_data[60]`` to ``u_sched/count[2]/D``. Every delay of the data path
and of the capture clock agrees, and the difference lies in the reference of
the input delay. The standalone SDC counts from the func reference of section
2, whose clock arrives at 442.54 ps with the late derate, while the sign-off
picks a reference of its own at each corner (``u_transpose/read_macro`` at
SS, at 440.3 ps). The 0.55 ps at FF setup was not traced. It is probably the
same effect, because the sign-off's reference at FF is yet another register
(``u_packer/gen_lane[2].u_half/gen_half[1].gen_row[0].value[23]``).

In shift the read-back finds 4 of the 24 hold misses, the write data of
operand banks 2 and 3 (``wd_in[26]`` of bank 3 at -3.92 ps). The other 20
are not checked. Their worst, ``gen_record[1].record[46]``, sits behind the
clock gate ``u_gather_p/gen_record[1].u_gate``, and its D pin has only an
unconstrained path in the shift session. The kit's ICG Liberty gives the
gate's clock arcs a ``when`` condition on ENA and SE, and the sign-off reads
copies of the sequential libraries with that condition removed, which is
the likely cause. A chip that times the block in shift from these views with
the kit's libraries misses these paths. The 5.4 ps at shift setup was not
traced.

5 Not done
==========

The views carry no derate, and no view for shift mode was written. The LEF was
not read by a chip flow nor compared with the GDS, and the supply netlist was
not run through LVS. The read-back covered setup and hold at SS and FF in func
and at FF in shift, and nothing at TT. The views come from a block that is not
signed off. Its hold misses by 4.6 ps at FF at 24 endpoints, and 3 pins of the
core reset net exceed the slew limit at SS (Fushun-SGE integration notes,
section 9).
