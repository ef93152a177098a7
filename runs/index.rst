.. ----------------------------------------------------------------------------
.. index.rst  Fushun-SGE run table
.. ----------------------------------------------------------------------------

===================
Fushun-SGE runs
===================

Each run that decided something has a record in its own folder. The table
below gives the stage that each run reached and its main figures. Timing is
setup at SS (0.63 V, 100 C) with 5% OCV and 35 ps uncertainty. Before the
clock tree the clocks are ideal and the parasitics are estimated from
placement, so these figures are estimates. The trial-route rows give the figures with
global-route parasitics, after the flow's repair at global route (first row)
and without it (second row, whose detailed routing was stopped after its
first iteration with the router violations shown).

.. table:: Runs

   ===============  ==============  =========  =========  ==========  ========  ==========  ===============
   Run              Stage reached   WNS (ns)   TNS (ns)   Hold (ns)   Overflow  Violations  Cell area (um2)
   ===============  ==============  =========  =========  ==========  ========  ==========  ===============
   trial-place      detailed place  0.000      0.000      not judged  not run   n/a         13,960 (synth)
   trial-route      global route    -0.050     -0.050     -0.096      0         n/a         16,641 (tree)
   trial-route      detailed route  -0.299     -41.1      -0.103      0         104,211     16,641 (tree)
   first-route      detailed route  -0.244     -17.8      -0.064      0         41,403 (a)  not kept
   first-route      global route    0.007 (b)  0.000 (b)  0.004 (b)   64        n/a         16,464 (tree)
   first-route      detailed route  -0.446     -50.0      -0.362      0         70,411 (c)  16,464 (tree)
   first-pass       detailed route  -0.446     -50.0      -0.362      0         29,448 (d)  16,464 (tree)
   first-signoff    final, GDS      -0.675     -90.3      -0.347      0         30,388 (e)  16,476 (final)
   select-trees     global route    -0.076     -4.10      -0.014      0         n/a         16,876 (tree)
   closure          global route    -0.023     -0.17      -0.017      0         n/a         16,842 (grt)
   closure          final, GDS      +0.013     0.000      -0.0127     0         0 (f)       not read
   closure          ECO by swaps    +0.013     0.000      -0.0072     0         (g)         not read
   closure-vt       ECO by swaps    +0.013     0.000      -0.0072     0         0 (h)       16,842
   release-1.0      ECO by swaps    +0.007     0.000      -0.0067     0         0 (i)       16,818
   eco-route        routing ECO     +0.007     0.000      0.0000      0         21 (j)      16,819
   eco-incremental  routing ECO     +0.007     0.000      0.0000      0         0 (k)       not kept
   reset-capture    ECO by swaps    +0.022     0.000      -0.0046     0         0 (l)       16,745
   handoff          routing ECO     +0.019     0.000      -0.0006     0         0 (m)       16,747
   hold-round       second ECO      +0.019     0.000      +0.0002     0         0 (n)       16,754
   ===============  ==============  =========  =========  ==========  ========  ==========  ===============

In the first-route rows, (a) is the count at 70% of the first detailed-routing
iteration, which was stopped, and the timing beside it is at global route
without repair (setting A of the record). (b) is timing after the tree with
placement parasitics of the even placement (settings C to G), and the
overflow is that of setting D (GRT-0116); settings E and F left 3 and 1.
(c) is the count after the first detailed-routing iteration of setting G,
whose timing beside it is at global route without repair; its second
iteration was stopped at 60% with 49,437.
(d) is the count after iteration 2 of the detailed router on the same global
route (setting G), whose timing beside it is again at global route without
repair; iteration 3 was stopped at 30% with 26,045, so there is no routed
database.
(e) is the count after iterations 0 and 1 of the detailed router on a new
build of setting G. Its timing is that of the whole sign-off run on the
routed block without the timing ECO (setup at SS in func, hold the worst of
both modes at SS, TT and FF).

The select-trees row is trial S3 of that record, at global route without
repair. The closure rows are the new picker netlist with the new power grid;
(f) is the router's count at its end, after iteration 8; the timing beside
it is that of the whole sign-off run without the timing ECO (setup at SS in
func, hold the worst of both modes and corners, at FF). (g) is the timing
ECO by threshold-voltage swaps (``ECO=vt``) on that database: its sign-off
run failed routing (corner spacing on M2 to M6), drc and lvs, which the
unswapped block passes, because the ECO session had extracted the wires,
which rewrote them (closure record, section 5). (h) is the same ECO with the
extraction in a session of its own and the hold loop following the worst
path (run closure-vt, closure record, section 6): routing, drc, lvs and
electrical pass, hold misses at 10 endpoints at FF (7.2 ps at most) and
clock slew at 5 pins; the cell area is the sign-off's figure.
(i) is ``make signoff`` from an empty build at commit ``b53e0f9`` (run
release-1.0), with the macro clock buffers and the clock-leaf trials of the
swap ECO: the router converged after iteration 5, and the whole sign-off run
passed routing, drc and lvs and met every clock item (48.7 ps of clock pin
slew at worst);
hold misses at 7 endpoints at FF (6.7 ps at most) and slew at 2 pins at SS
(322.5 ps at most); the cell area is the sign-off's figure.
(j) is the routing ECO (``ECO=route``, commit ``aed27c7``) on the routed
block of a rebuild of the same RTL and stages: hold cells, slower input
buffers and a stronger slew driver, routed with every other net held, then
the swaps. The whole sign-off run met setup, hold (0.0 ps at FF) and slew
(317.1 ps at SS), but its routing check found 21 markers and the deck two,
all between the ECO's wires and held nets, which the router had not
reported (run eco-route).
(k) is the routing ECO in mode incremental with the non-default rules taken
off and the scan enable net of the DRT-1231 pin released (run
eco-incremental, closure record, section 16), on the routed block of the
same rebuild: the router converged after iteration 3, and the whole
sign-off run passed routing, drc and lvs and met setup, hold (0.0 ps at FF)
and slew (318.9 ps at SS); slack and electrical failed only on their stale
pending rows. The build folder was not kept.
(l) is the first layout of the RTL with the mended ring node and reset
gating (``make signoff`` from an empty build at commit ``4e0876a``, whose
RTL and flow equal those of ``604be15``, run reset-capture): the router
converged after iteration 6, and the threshold-voltage swaps (``ECO=vt``)
followed. The timing beside it is that of the
whole sign-off run (setup at SS in func, hold at FF): it passed routing, drc,
lvs and clocks, and left hold at FF (24 endpoints, 4.6 ps at most) and slew
at SS (3 pins, 330.7 ps at most) open.
(m) is the routing ECO (``ECO=route``) of commit ``bb4af94`` on the swapped
block of run reset-capture, with the hold cells, the buffer behind the core
reset's flop and the check that only reports in mode incremental (run
handoff). The router ended at 0 violations, and the whole sign-off run passed
routing, drc, lvs, clocks and slew; hold at FF missed at 2 endpoints (0.59 ps
at most), and electrical failed only on its stale pending row.
(n) is the second round of the routing ECO (commit ``587cb56``) on the
routed ECO of run handoff: a hold cell at each of the 122 endpoints under
1 ps, routed in mode incremental, then the swaps (run hold-round). The
router ended at 0 violations, and the whole sign-off run passed every
check: ``SIGNOFF PASS sge: 28 passed``, hold at FF +0.19 ps.
