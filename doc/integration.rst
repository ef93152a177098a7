.. ----------------------------------------------------------------------------
.. integration.rst  Fushun-SGE integration notes for the chip
.. ----------------------------------------------------------------------------

==========================================
Fushun-SGE integration notes
==========================================

1 Design
========

The block ``sge`` is a hard macro of 219.456 x 183.600 um on ASAP7. It is
hardened flat with eight ``fakeram_256x64`` operand banks and two
``fakeregfile_64x64`` transpose macros inside, runs on a core clock ``clk`` of
850 MHz and a register ring clock ``ring_clk`` of 100 MHz, and takes its
supply from VDD and VSS straps on M9. The ports, formats and registers are
defined in the interface specification, and the design in the block
specification. These notes give what the chip needs to place, supply, clock,
time and test the block.

The views are made by ``make views`` from the final database of the flow.
Every figure below that is taken from the views or from the block's sign-off
comes from run hold-round, the routed block of ``make signoff`` from an
empty build through both rounds of the routing ECO (``ECO=route``)
(runs/hold-round, runs/views). That block is signed off: its whole sign-off
run passed every check. The outline has been fixed since RTL freeze.

The views are listed in the table below.

.. table:: Views

   ===============================  ===========================================================
   File                             Contents
   ===============================  ===========================================================
   ``gds/sge.gds``                  Layout with the macro layouts merged
   ``lef/sge.lef``                  Abstract with outline, pins, obstructions and supply pins
   ``lib/sge_SS.lib`` (TT, FF)      Timing model in ``func``, one corner each
   ``verilog/sge.v``                Netlist without supply pins, fill, decap or tap cells
   ``verilog/sge_supply.v``         Netlist with supply pins and every cell, for LVS
   ``spef/sge_SS.spef`` (TT, FF)    Extracted parasitics, one per corner
   ``sdc/sge_func.sdc`` (shift)     Constraints of each mode, standing alone
   ===============================  ===========================================================

The corners are those of the views' Liberty headers, SS at 0.63 V and 100 C,
TT at 0.70 V and 25 C and FF at 0.77 V and 0 C. ASAP7 has one set of
extraction rules, so the three SPEF files hold the same parasitics. The SDC
files state times in ps and loads in fF.

2 Outline and pins
==================

2.1 Outline and layers
----------------------

The die has its origin at the lower left corner, and the core lies 2.16 um
inside each edge. Signals are routed on M2 to M7, and M8 and M9 carry only the
power grid. The abstract obstructs M1 to M7 over the whole outline, so no
chip wiring crosses the block on those layers. The block's M8 straps are part
of its supply pins in the abstract (section 3.1), which keeps other nets off
them. The Liberty views give an area of 22,715.1 um2, which is not the
outline's 40,292.2 um2, so a floorplan takes the outline from the LEF.

2.2 Pin map
-----------

Every signal pin lies on the die edge. The pins are listed by side and layer
in the table below, read from the pin map of the views
(``build/views/reports/pins.txt``) of run hold-round. The extent is the
range of pin centres along the edge, in y on the west and east sides and in
x on the south side.
The north side has no pin.

.. table:: Pins by side and layer

   ======  =====  ====================================================  =====  ==================
   Side    Layer  Ports                                                 Pins   Extent (um)
   ======  =====  ====================================================  =====  ==================
   West    M4     ``tile_tdata`` (180), ``tile_tvalid``,                183    61.740 to 113.004
                  ``tile_tlast``, ``tile_tready``
   West    M6     ``tile_tdata`` (76)                                   76     59.024 to 103.696
   West    M6     ``desc_data`` (9)                                     9      121.744 to 126.608
   West    M4     ``desc_data`` (55), ``desc_valid``, ``desc_ready``    57     127.308 to 137.388
   West    M4     ``clk``, ``rst_n``                                    2      135.852, 137.196
   East    M4     ``res_tdata`` (164), ``res_tuser`` (19),              186    83.916 to 158.892
                  ``res_tvalid``, ``res_tlast``, ``res_tready``
   East    M6     ``res_tdata`` (92), ``res_tuser`` (2)                 94     88.848 to 143.248
   South   M5     ``scan_en``, ``scan_in`` (16)                         17     99.180 to 100.716
   South   M5     ``scan_out`` (3)                                      3      122.700 to 172.716
   South   M7     ``test_mode``                                         1      159.248
   South   M7     ``ring_clk``, ``ring_in_data`` (19),                  36     206.736 to 216.848
                  ``ring_out_data`` (12), ``scan_out`` (4)
   South   M5     ``ring_rst_n``, ``ring_in_data`` (13),                45     214.380 to 218.604
                  ``ring_out_data`` (20), ``ring_in_valid``,
                  ``ring_out_valid``, ``scan_out`` (9)
   ======  =====  ====================================================  =====  ==================

The west side holds 327 pins, the east side 280 and the south side 102. A pin
is 0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5, 0.069 x 0.032 um on M6 and
0.032 x 0.069 um on M7, with its long side across the edge. The exact place
of every pin is in the LEF.

3 Power
=======

3.1 Supply pins
---------------

The supply pins are the block's M9 straps, which run upright from y = 2.151
to 181.449 um. The M8 straps below them run across the core and are included
in the same pins. The straps are listed in the table below.

.. table:: Supply straps

   ====  =====  ======  ==========  ==================  ============
   Net   Layer  Straps  Width (um)  First centre (um)   Pitch (um)
   ====  =====  ======  ==========  ==================  ============
   VDD   M9     39      1.6         x = 6.86            5.4
   VSS   M9     40      1.6         x = 4.16            5.4
   VDD   M8     33      1.6         y = 7.652           5.4
   VSS   M8     33      1.6         y = 4.952           5.4
   ====  =====  ======  ==========  ==================  ============

3.2 Grid at the pins
--------------------

The block's IR analysis feeds each rail from bumps every 43.2 um in both
directions. The VDD bumps lie on a grid through the die centre (x = 109.73,
y = 91.8 um), and the VSS bumps are offset by half a pitch in x and y. Each
bump is a 16 um pad over three M9 straps of its rail, modelled as 15 feed
points, five 4 um apart along each strap. The feed points are generated
from the floorplan by ``scripts/power_sources.py`` (``make power-sources``)
and are held in the sign-off configuration. The bumps are listed in the table
below, and the chip's bump map must put a bump of the right rail over each.

.. table:: Bumps over the block

   ====  =====  ==========================================  ===========================  ===========
   Net   Bumps  Centres in x (um)                           Centres in y (um)            Feed points
   ====  =====  ==========================================  ===========================  ===========
   VDD   15     23.33, 66.53, 109.73, 152.93, 196.13        48.6, 91.8, 135.0            225
   VSS   16     44.93, 88.13, 131.33, 174.53                27.0, 70.2, 113.4, 156.6     240
   ====  =====  ==========================================  ===========================  ===========

3.3 IR drop
-----------

The static drop limit is 3% per rail at SS, 18.9 mV at 0.63 V, from the bumps
to the cells, and the block takes all of it. The drop of the chip's own grid
and package up to the bumps is not part of it and comes on top. In run
hold-round the block dropped 2.52% (15.9 mV) on VDD and 2.00%
(12.6 mV) on VSS with the sustained workload's activity and the stated macro power, so
it takes about 84% of the limit on VDD and two thirds on VSS. These drop
figures are estimates, because the macro power is a stated figure.

3.4 Power
---------

In run hold-round the block drew 96.41 mW at SS on the
sustained workload.
The power and IR analysis counts each ``fakeram_256x64`` at 7.42 mW and each
``fakeregfile_64x64`` at 7.71 mW, 74.8 mW for the ten macros (specification,
section 9.2). All of these figures are estimates, because the macros have only
abstract, typical views.

4 Clocks and port timing
========================

4.1 Clocks
----------

The clocks of each mode are listed in the table below. Both are asynchronous
to each other, and each has one tree from its pin.

.. table:: Clocks

   ============  =====  ========  ==================  ================
   Clock         Mode   Period    Setup uncertainty   Hold uncertainty
   ============  =====  ========  ==================  ================
   ``clk``       func   1.176 ns  35 ps               8 ps
   ``ring_clk``  func   10 ns     35 ps               8 ps
   ``clk``       shift  10 ns     35 ps               8 ps
   ``ring_clk``  shift  10 ns     35 ps               8 ps
   ============  =====  ========  ==================  ================

The block's tree from each clock pin to its registers is part of the timing
model, whose clock pins carry the least and the largest insertion delay to
the block's registers as clock tree path arcs. The figures of the
hold-round views are given in the table below, rising edge first.

.. table:: Clock insertion inside the block (ps, rise and fall)

   ============  ======  ================  ================
   Clock         Corner  Least             Largest
   ============  ======  ================  ================
   ``clk``       SS      315.5, 325.0      416.5, 437.0
   ``clk``       TT      243.4, 251.4      323.0, 340.6
   ``clk``       FF      203.2, 210.3      273.9, 289.4
   ``ring_clk``  SS      120.8, 120.9      141.5, 151.8
   ``ring_clk``  TT      88.0, 87.6        103.8, 108.6
   ``ring_clk``  FF      70.0, 69.6        84.9, 86.4
   ============  ======  ================  ================

On rising edges the ``clk`` tree spreads 101.0 ps from least to largest at
SS, 79.6 ps at TT and 70.7 ps at FF, and the ``ring_clk`` tree 20.7, 15.8
and 14.9 ps.

4.2 Port reference
------------------

Every port delay in the block's SDC counts from the mean clock arrival at
the registers of the port's clock, not from the clock pin. In the committed
SDC the reference is found when the constraints are read, as the register
whose arrival lies nearest that mean at every corner. The standalone SDC
views fix it by name. The reference registers of the hold-round views are
listed in the table below (``build/views/reports/references_func.txt`` and
``references_shift.txt``).

.. table:: Port references

   =====  ============  =================================================================================
   Mode   Clock         Reference register
   =====  ============  =================================================================================
   func   ``clk``       ``u_intersect/gen_lane[3].u_column/gen_buffer[1].gen_value[1].value[13]$_DFF_P_``
   func   ``ring_clk``  ``u_ring/snapshot[33]$_SDFF_PP0_``
   shift  ``clk``       ``u_opbuf_a/gen_bank[0].bank_write_data[62]$_DFF_P_``
   shift  ``ring_clk``  ``u_ring/ring_out_data[0]$_DFF_P_``
   =====  ============  =================================================================================

The reference is chosen again in each session, from that session's clock
arrivals, so it can differ between the views and the sign-off. The sign-off of
run hold-round picks one at each corner, ``u_intersect/u_prepare_p``
``gen_queue[1].line[113]`` for ``clk`` at SS, and on the worst setup path at
SS (``desc_data[60]`` to ``u_sched/count[2]/D``) the standalone func SDC
gives 0.56 ps more setup than the sign-off (section 4.4). In the whole
sign-off run of hold-round, in both modes, the registers of ``clk`` had a
mean clock arrival of 410.7 ps at SS, 310.0 ps at TT and 254.8 ps at FF, and
those of ``ring_clk`` 184.7, 130.3 and 101.0 ps. The 1,586 port registers of
``clk`` lay within 45.5 ps of that mean and the 44 of ``ring_clk`` within
5.1 ps, at every corner. The standalone func SDC was written with the same
means. The shift SDC session read means about 4 ps lower for ``clk`` and 2
to 4 ps higher for ``ring_clk`` (runs/views).

4.3 Port budgets
----------------

An input budget is the part of the period that the chip may use outside the
block, from the clock edge at the reference to the data at the pin. The
block's path from the pin to its register must fit in the rest of the period
less the setup uncertainty. An output budget is the part that the block
leaves to the chip between its data at the pin and the next edge at the
reference. Every minimum delay is 0, so hold must be met with no delay
outside the block. The budgets in ``func`` are listed in the table below.

.. table:: Port budgets in func

   ============================================  ============  ==========  ==========
   Ports                                         Clock         Input       Output
   ============================================  ============  ==========  ==========
   ``tile_*``                                    ``clk``       530 ps      530 ps
   ``desc_*``                                    ``clk``       590 ps      590 ps
   ``res_*``                                     ``clk``       470 ps      470 ps
   ``ring_in_*``, ``ring_out_*``                 ``ring_clk``  5.0 ns      5.0 ns
   ``scan_in``, ``scan_out`` of chains 0 to 14   ``clk``       588 ps      588 ps
   ``scan_in[15]``, ``scan_out[15]``             ``ring_clk``  5.0 ns      5.0 ns
   ============================================  ============  ==========  ==========

The scan ports are static in functional use and are held to half of their
clock's period. ``rst_n``, ``ring_rst_n``, ``test_mode`` and ``scan_en`` have
no budget. In ``shift`` every port has 5.0 ns in and out. Each port is driven
by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF in both modes.

4.4 Timing model
----------------

The chip is timed with the Liberty views, one file for each corner, each
holding the cell ``sge`` in a library of its own (``sge_SS``, ``sge_TT``,
``sge_FF``). Each view was written in a session with its corner alone loaded,
so the fast view has the fast clock-to-output. An input has a setup and a hold
arc against ``clk`` or ``ring_clk``, whose values are scalars. An output has a
clock-to-output arc, tabled over its load from 1.44 to 92.16 fF. Each arc
includes the block's wiring and its clock tree from the pin. The two resets
have a setup arc only, and the 26 descriptor bits that no field names have
none. The views hold ``test_mode`` and ``scan_en`` at 0, so these two ports
have no arc, and shift is timed from the netlist, the SPEF and the shift SDC.
The netlist, the SPEF and the standalone ``func`` SDC of the hold-round
views, read in OpenSTA with the kit's Liberty, give the sign-off's hold
exactly (+9.33 ps at SS, +5.09 ps at TT, +0.19 ps at FF on the same path)
and setup within 0.7 ps (+19.33 against +18.77 ps at SS, because of the port
reference of section 4.2), so they serve a flat run of the chip as well.
With the shift SDC the read-back gives the sign-off's hold at FF, but +17.54
ps at SS against the sign-off's +9.33 ps, because OpenSTA passes no clock
through the kit's clock gates while their SE is held at 1, and the paths
behind them go unchecked (runs/views). Shift timing from the views is
therefore incomplete, and shift rests on the block's own sign-off.

Three rules apply when the views are used.

* Time them with propagated clocks. With ideal clocks, OpenSTA takes the
  block's tree (the clock tree path arcs of section 4.1) out of every
  clock-to-output arc, which gives 422.0 ps in place of 838.5 ps for
  ``res_tdata[30]`` at SS.
* The views were written from the ``func`` SDC without its driving cells,
  because the timing model counts the clock pin's driving cell into every arc.
  The chip's own driver at each pin is therefore timed by the chip, and the
  check arcs assume a sharp edge at the pin.
* The views carry no on-chip variation. ``write_timing_model`` leaves out the
  SDC's 5% derates, so each view equals the block's own timing without them,
  and the block's sign-off timing with them is tighter (table below).

A few arcs of each view were compared with the block's own timing of the
same paths (the worst port of each interface, the corner's SPEF and the
``func`` SDC), on the views of run hold-round (runs/views). The figures in
ps are given in the table below, with the block timed once with the SDC's
derates and once without them.

.. table:: Liberty arcs against the block's paths (run hold-round)

   ======  =====================  =====================  =======  ============  ==============
   Corner  Arc                    Port                   View     Block         Block without
                                                                                derates
   ======  =====================  =====================  =======  ============  ==============
   SS      Tile setup             ``tile_tvalid``        66.8     105.6         66.8
   SS      Tile hold              ``tile_tdata[118]``    287.1    311.2         287.1
   SS      Result clock to out    ``res_tdata[30]``      838.5    879.9         838.0
   SS      Ring setup             ``ring_in_data[16]``   282.6    308.9         282.6
   SS      Ring clock to out      ``ring_out_valid``     288.3    301.1         286.8
   FF      Tile setup             ``tile_tvalid``        21.6     45.0          21.6
   FF      Tile hold              ``tile_tdata[103]``    200.4    215.0         200.4
   FF      Result clock to out    ``res_tdata[178]``     543.0    568.2         541.1
   ======  =====================  =====================  =======  ============  ==============

Scaled by 1.05, the view's clock-to-output arcs come within 3 ps of the
derated block at every corner (880.4 against 879.9 ps at ``res_tdata[30]``
at SS), so a late derate of 5% on the instance's delay arcs covers them.
Setup and hold checks can't be derated that way. At SS the derated block
needs 38.8 ps more setup and 24.1 ps more hold at the tile ports than the
view gives, and 26.3 ps more setup at the ring ports, so the chip keeps that much margin on
these ports until the views carry the derate.

5 Resets
========

Both resets are active low, asserted asynchronously and released through a
synchronizer inside the block, so the chip may release them at any time
relative to the clocks. Both clocks must run for the whole minimum low time.
The resets are independent and can overlap in any way. What each does alone
is listed in the table below.

.. table:: Resets

   ==============  =========================  =========================================  ===============================
   Reset           Minimum low time           Clears                                     Keeps
   ==============  =========================  =========================================  ===============================
   ``rst_n``       4 ``ring_clk`` cycles      Descriptor queue, loader, transpose unit,  Operand buffer contents except
                   (40 ns, 34 ``clk``         lanes, result path, counters, STATUS,      the words of a LOAD in flight,
                   cycles)                    the core's copy of CONFIG                  ring registers
   ``ring_rst_n``  2 ``ring_clk`` cycles      Sets CONFIG to 0x0001, clears the          The core's captured
                   (20 ns, 17 ``clk``         snapshot registers, SNAP_STATUS and the    configuration and the core
                   cycles)                    ring stage, ends a capture or snapshot
   ==============  =========================  =========================================  ===============================

During a core reset ``tile_tready``, ``desc_ready`` and ``res_tvalid`` are 0
from the instant of assertion, and descriptors, tiles and results in flight
are lost. The inputs are not gated, so a transfer that the block takes at the
first two ``clk`` edges after the assertion is not shown at the port, and
the reset clears it. The first transfer can be taken at E5, the fifth rising
edge of ``clk`` counted from the first at which ``rst_n`` is sampled high.
``desc_ready`` then stays 0 until a capture that takes CONFIG as it stands at
E4 or later has landed in the core, at most 8 ``ring_clk`` cycles plus 9
``clk`` cycles after E4 once the ring is out of reset. During a ring reset
``ring_out_valid`` is 0. A packet taken at the first two ``ring_clk`` edges
after the assertion is still served, later packets up to R4 are lost, and
the first packet is taken at R5, counted on ``ring_clk`` like E5. The tile
source, the descriptor source and the result sink must share ``rst_n`` with
the block, so that each stream starts again at a tile, descriptor and product
boundary. The cycle-exact rules are in the interface specification,
section 8.

6 Scan test
===========

6.1 Modes
---------

In functional use ``test_mode`` and ``scan_en`` are 0. In scan shift both are
1 and both clocks run at 10 ns. The clock gates pass the clock while either is
1. Only these two modes are constrained. In OpenSTA a clock gate whose SE is
held at 1 passes no clock edge, so the shift SDC read there leaves the
registers behind the clock gates untimed (runs/views), while the block's
sign-off times them. A capture cycle with ``test_mode`` at 1 and ``scan_en``
at 0 is not timed by the block's sign-off modes. Every flip-flop except the
two asynchronously reset stages of each reset synchronizer is on a chain, so
a capture cycle can drive each domain's synchronous reset. No chain crosses a
clock domain and none ends on the first stage of a synchronizer.

6.2 Chains
----------

Chain c runs from ``scan_in[c]`` to ``scan_out[c]``. Every scan flip-flop has
only an inverted output, so a chain of odd length returns the shifted data
inverted. The chains of the final database of run hold-round are listed
in the table below, read from ``scan_chains.json``, which the scan stitch
writes beside the layout (``flow/scan_stitch.tcl``).

.. table:: Scan chains

   =================  ============  ==========  ================
   Chains             Clock         Flops each  Data at scan_out
   =================  ============  ==========  ================
   0                  ``clk``       1,240       As shifted in
   1 to 14            ``clk``       1,241       Inverted
   15                 ``ring_clk``  183         Inverted
   =================  ============  ==========  ================

The 16 chains hold 18,797 flip-flops. A full load of the longest chain takes
1,241 shift cycles, 12.41 us at 10 ns.

7 Register ring
===============

The block is one node of the SoC register ring. It passes every packet from
``ring_in`` to ``ring_out`` one ``ring_clk`` cycle after it arrives. It serves
an unserved packet whose hop count is 0 and decrements the hop count of any
other unserved packet. The ring has no back-pressure. The packet format and every register field
are in the interface specification, section 7. The registers are listed in
the table below.

.. table:: Ring registers

   ============  ======================  ======  ===================================================
   Address       Name                    Access  Use
   ============  ======================  ======  ===================================================
   0x00          ID                      RO      Reads 0x5347
   0x01          CONFIG                  RW      ENABLE and HALT_ON_ERROR, 0x0001 after a ring reset
   0x02          COMMAND                 WO      Starts a snapshot, with or without CLEAR
   0x03          SNAP_STATUS             RO      Snapshot and capture busy flags
   0x04          STATUS                  snap    Sticky error bits of the core
   0x05          ACTIVE_CONFIG           snap    Configuration in use by the core
   0x08 to 0x0F  PRODUCTS, TILES,        snap    32-bit counters of the core, low half at the
                 DROPPED, FORMAT_ERRORS          even address
   ============  ======================  ======  ===================================================

A write to CONFIG is in use in the core no later than 8 ``ring_clk`` cycles
plus 9 ``clk`` cycles after the packet is served, and a snapshot lands in the
snapshot registers within the same time. Either one that a core reset meets
completes within the same time after E4.

8 Memories and the build check
==============================

The macros inside the block are eight ``fakeram_256x64`` and two
``fakeregfile_64x64`` of the installed ASAP7 platform. Their Liberty views
hold one typical corner, so the block's timing derates them by 10% each way
at every corner, and their power figures (section 3.4) are stated figures.

The current memory release withdraws ``fakeram7_256x256``, which an earlier
bank map used. The build stops when it is instanced: ``make kit-check`` runs
``scripts/kit_setup.py check`` on the RTL, the synthesis stage runs it on the
RTL and again on the synthesized netlist, and the macro set-up refuses to
list the withdrawn macro. The same command can be run on the chip's own RTL
files.

9 Open items
============

The block is signed off. The views come from run hold-round, whose whole
sign-off run passed every check in func and shift: setup at SS +18.8 ps,
TT +185.8 ps and FF +269.4 ps, hold at SS +9.3 ps, TT +5.1 ps and FF
+0.19 ps, signal slew 317.1 ps at worst at SS, clock pin slew 54.0 ps at
worst at TT, port-register skew 45.5 ps at SS, routing, DRC, LVS, IR drop
(section 3.3) and power. What the chip should still allow for is listed
below.

* Hold at FF is met by 0.19 ps, at the write data of operand bank 0
  (``u_opbuf_a/gen_bank[0].bank_write_data[2]`` to the macro's
  ``wd_in[2]``), with no margin inside the block beyond the 8 ps hold
  uncertainty. A scan input driven from a register whose clock arrives later
  than the block's mean clock arrival has that much less hold margin.
* The views carry no on-chip variation and no shift-mode model
  (section 4.4), and the macros' timing and power rest on abstract,
  typical-only views, so every figure that touches them is an estimate.
