.. ----------------------------------------------------------------------------
.. record.rst  Trial placement of the full block
.. ----------------------------------------------------------------------------

==========================
Run trial-place
==========================

1 What was run
==============

The full RTL at four lanes was synthesized, floorplanned, given its power grid,
swapped to scan flip-flops and placed through detailed placement with timing
repair, using ``make place`` (ORFS with the project's hooks, 8 threads). The
RTL is that of commit 1bda8be, and the flow files are those committed with
this record. The database was read again with ``scripts/placed_timing.tcl``
and ``scripts/vt_share.py``, and ``signoff run signoff/sge.toml --early`` was
run on the global placement. Clock tree, routing and scan stitching were not
run.

2 Results
=========

The figures of the run are given in the table below.

.. table:: Trial placement figures

   ====================================  ==========================================
   Item                                  Value
   ====================================  ==========================================
   Synthesized cells                     109,368
   Standard cell area after synthesis    13,960 um2, plus 1,387 um2 for scan
   Flip-flops                            19,024
   Macro area                            6,086 um2
   Core                                  214.5 x 178.7 um (1.20:1)
   Die                                   218.8 x 183.1 um
   Utilization at the floorplan          55.9% (cells, scan growth and macros)
   Setup WNS, TNS at SS                  0.000 ns, 0.000 ns (worst slack +3.4 ps)
   Clock ``clk`` minimum period          1.1726 ns
   Accumulation loop (lane)              +108 ps
   Operand read, three cycles            +930, +854, +702 ps
   SLVT share                            13.7% of 107,073 logic cells
   Early sign-off                        lock, placement (taps), exceptions,
                                         constrained, sdc: PASS
   ====================================  ==========================================

The worst path is the ``desc_ready`` output. It runs from the STATUS
flip-flops through the halt and queue logic of the scheduler to the port,
547.6 ps against the 551 ps that the 590 ps output budget leaves. Every
register-to-register path has more than 95 ps of slack. The lines of the
report are in ``worst_path.txt`` and ``paths_by_group.txt``::

   desc_ready (output)                   551.0  547.6    3.4 (MET)
   gen_lane[1].u_lane/add/value[27]$_SDFF_PP0_/D  1113.0 1004.7  108.3 (MET)
   u_sched/queue[134]$_DFFE_PP_/D        1117.5 1021.9   95.6 (MET)

3 Diagnosis and next steps
==========================

The first synthesis gives 109,368 cells, more than twice the planned 48,000.
The intersection unit holds about 61,700 of them, because its gather engines
and row preparation unpack every row and column by element index. The
specification, section 6.3, corrects the planned size. The layout picture
shows the buffer rows along the north and south edges with their two
channels, the transpose macros in the centre and the lower placement density
held over the intersection unit.

``desc_ready`` is formed by logic after the STATUS and queue flip-flops, so it
leaves almost no margin once the clock tree adds its skew. It should come
from a flip-flop of its own, which the next RTL change will do. Hold was not
judged, because the clocks are ideal before the tree; the fakeram inputs
show -12 ps at FF before repair.

What was not checked: routing and congestion, the clock tree, hold, IR drop,
scan chains, and the fast corner beyond the flow's own report.
