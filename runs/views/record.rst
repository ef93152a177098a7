.. ----------------------------------------------------------------------------
.. record.rst  Hand-off views of the routed block
.. ----------------------------------------------------------------------------

==========================
Run views
==========================

1 What was run
==============

``make views`` was run on the final database and GDS of run hold-round:
the routed block of run reset-capture (``make signoff`` from an empty build
at commit ``4e0876a``) through both rounds of the routing ECO
(``ECO=route``) at commit ``587cb56`` (runs/hold-round). The folder was a
clone at that commit, whose ``flow/views`` scripts and ``views`` target
equal those of the current commit. The whole sign-off run of that block
ended::

    SIGNOFF PASS sge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The target ran three sessions at a time (``VIEW_JOBS=3``), each on one
thread, and took 6 min 21 s while the sign-off run shared the machine. The
times at which each group of views was complete, counted from the start and
read from the modification times of the files, are given in the table below.

.. table:: Steps of make views (run hold-round)

   ==========================================================  ==============
   Step                                                        Complete at
   ==========================================================  ==============
   Abstract, netlists, pin map, GDS copy                       0 min 14 s
   Extraction at SS, TT and FF                                 1 min 0 s
   Standalone SDC of shift, three corners loaded               4 min 18 s
   Standalone SDC of func, three corners loaded                4 min 56 s
   Timing model at SS, TT and FF, one corner a session         6 min 1 s
   Arc comparison in sta, and the check of every view          6 min 21 s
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
signal pins (327 west, 280 east and 102 south), the same map as that of run
reset-capture's views. The three SPEF files differ only in their date line,
because ASAP7 has one set of extraction rules. The Liberty views give an
area of 22,715.1 um2.

The standalone SDCs fix each port reference by name, as the register whose
clock arrival lies nearest the mean at all three corners. The references and
the mean arrivals that the SDC sessions read are listed in the table below
(``build/views/reports/references_func.txt`` and
``references_shift.txt``).

.. table:: Port references of the standalone SDCs (mean clock arrival in ps)

   =====  ============  ===========================================================================  =====  =====  =====
   Mode   Clock         Reference register                                                           SS     TT     FF
   =====  ============  ===========================================================================  =====  =====  =====
   func   ``clk``       ``u_intersect/gen_lane[3].u_column/gen_buffer[1].gen_value[1].value[13]``    410.7  310.0  254.8
   func   ``ring_clk``  ``u_ring/snapshot[33]``                                                      184.7  130.3  101.0
   shift  ``clk``       ``u_opbuf_a/gen_bank[0].bank_write_data[62]``                                406.4  306.3  251.0
   shift  ``ring_clk``  ``u_ring/ring_out_data[0]``                                                  186.9  134.1  105.2
   =====  ============  ===========================================================================  =====  =====  =====

The func means equal the port-register means of the sign-off run of
hold-round to the digit, and the sign-off gives the same means in shift.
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

.. table:: View arcs against the block's paths (run hold-round)

   ======  ===========  ====================  =======  ===============  ================
   Corner  Arc          Port                  View     Block with SDC   Block without
                                                                        derates
   ======  ===========  ====================  =======  ===============  ================
   SS      Tile setup   ``tile_tvalid``       66.8     105.6            66.8
   SS      Tile hold    ``tile_tdata[118]``   287.1    311.2            287.1
   SS      Result out   ``res_tdata[30]``     838.5    879.9            838.0
   SS      Ring setup   ``ring_in_data[16]``  282.6    308.9            282.6
   SS      Ring out     ``ring_out_valid``    288.3    301.1            286.8
   TT      Tile setup   ``tile_tvalid``       28.9     56.8             28.9
   TT      Tile hold    ``tile_tdata[118]``   231.0    249.0            231.0
   TT      Result out   ``res_tdata[178]``    648.2    677.8            645.6
   TT      Ring setup   ``ring_in_data[16]``  190.7    209.6            190.7
   TT      Ring out     ``ring_out_valid``    207.7    216.9            206.6
   FF      Tile setup   ``tile_tvalid``       21.6     45.0             21.6
   FF      Tile hold    ``tile_tdata[103]``   200.4    215.0            200.4
   FF      Result out   ``res_tdata[178]``    543.0    568.2            541.1
   FF      Ring setup   ``ring_in_data[17]``  140.3    154.8            140.3
   FF      Ring out     ``ring_out_valid``    162.8    170.0            161.9
   ======  ===========  ====================  =======  ===============  ================

Each view equals the block without the SDC's 5% derates, exactly on the checks
and within 0.5 to 2.6 ps on the clock-to-output arcs. That remainder is about
what the view's own output pin capacitance adds to the 5 fF load. At SS it is
0.22 fF at ``res_tdata[30]`` and 0.65 fF at ``ring_out_valid``, on tables
that rise about 2.7 ps per fF in run reset-capture's views, which gives 0.6
and 1.7 ps against the 0.5 and 1.5 ps found. ``write_timing_model`` leaves
the derates out, so against the block with its SDC the views are 14.5 to
38.8 ps optimistic on the checks and 7.2 to 41.4 ps on the outputs, the most
at SS. Each view has its own corner's clock-to-output (``res_tdata[178]``
648.2 ps at TT and 543.0 ps at FF).

The comparison times the views with propagated clocks, because with ideal
clocks OpenSTA takes the block's clock tree out of every clock-to-output
arc. Timed alone in sta, the SS view gives ``res_tdata[30]`` 422.0 ps with
ideal clocks and 838.5 ps with propagated ones, 416.5 ps apart, which is the
largest rising insertion of the ``clk`` tree.

4 Read-back of the standalone views
===================================

The netlist, the corner's SPEF and each standalone SDC were read in OpenSTA
3.1.0 (``sta -no_init -exit``, one thread), with the kit's Liberty files of
``build/views/kit.txt`` for the corner (the WC list at SS, the TC list at
TT and the BC list at FF) and the two macro libraries of
``ADDITIONAL_LIBS``, which the netlist needs to link. Each session ran::

    read_liberty ...                       ;# kit list of the corner and ADDITIONAL_LIBS
    read_verilog build/views/verilog/sge.v
    link_design sge
    read_spef build/views/spef/sge_SS.spef  ;# the corner's SPEF
    read_sdc build/views/sdc/sge_func.sdc   ;# sge_shift.sdc for shift
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_tns -min
    report_checks -path_delay min -format end -group_path_count 10
    report_checks -path_delay max -format end -group_path_count 5

Five sessions ran (func at SS, TT and FF, shift at SS and FF), each in under
two minutes, and a sixth reported the single path named below. The results are compared with the whole sign-off run of
hold-round in the table below (ps).

.. table:: Read-back against the sign-off (run hold-round)

   ======  =====  ======  =========================  =========================
   Mode    Check  Corner  Read-back                  Sign-off
   ======  =====  ======  =========================  =========================
   func    Setup  SS      +19.33, TNS 0              +18.77
   func    Hold   SS      +9.33                      +9.33
   func    Setup  TT      +185.68, TNS 0             +185.77
   func    Hold   TT      +5.09                      +5.09
   func    Setup  FF      +270.11, TNS 0             +269.41
   func    Hold   FF      +0.19                      +0.19
   shift   Setup  SS      +701.20                    +719.66
   shift   Hold   SS      +17.54                     +9.33
   shift   Setup  FF      +891.33                    +911.46
   shift   Hold   FF      +0.19                      +0.19
   ======  =====  ======  =========================  =========================

In func the hold figures agree exactly at every corner, on the same
endpoints: ``descriptor_base[65]/SI`` of ``u_intersect/u_prepare_p`` at SS
and TT, and the write-data pin ``wd_in[2]`` of operand bank 0 at FF. Setup
agrees within 0.7 ps. The difference lies in the reference of the input
delay: the standalone SDC counts from the func reference of section 2,
while the sign-off picks a reference of its own at each corner
(``u_intersect/u_prepare_p`` ``gen_queue[1].line[113]`` at SS). The worst
setup path at SS is the sign-off's, ``desc_data[60]`` to
``u_sched/count[2]/D``.

In shift the read-back gives the sign-off's hold at FF, but +17.54 ps at SS
against +9.33 ps. The sign-off's worst shift hold path at SS ends at
``descriptor_base[65]/SI`` of ``u_intersect/u_prepare_p``, to which a
further shift session at SS found no path at all (``report_checks -to``
that pin with ``-unconstrained``: no paths found). In run reset-capture's
views the read-back in shift missed 20 of 24 hold misses behind the clock
gates, whose clock OpenSTA does not pass while their SE is held at 1 (the kit's ICG
Liberty gives the gate's clock arcs a ``when`` condition on ENA and SE, and
the sign-off reads copies of the sequential libraries with that condition
removed, which is the likely cause). A chip that times the block in shift
from these views with the kit's libraries misses such paths. The shift
setup differences (18.5 ps at SS, 20.1 ps at FF) were not traced.

5 Not done
==========

The views carry no derate, and no view for shift mode was written. The LEF was
not read by a chip flow nor compared with the GDS, and the supply netlist was
not run through LVS. The read-back covered setup and hold at SS, TT and FF in
func and at SS and FF in shift; which shift paths it misses in this run's
views was not listed.
