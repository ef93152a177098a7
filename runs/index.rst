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
placement, so these figures are estimates. The trial-route figures are those after the
flow's repair at global route, with global-route parasitics.

.. table:: Runs

   ===========  =================  ==========  =======  ============  ========  =====  ===============
   Run          Stage reached      WNS (ns)    TNS      Hold (ns)     Overflow  DRC    Cell area (um2)
   ===========  =================  ==========  =======  ============  ========  =====  ===============
   trial-place  detailed place     0.000       0.000    not judged    not run   n/a    13,960 (synth)
   trial-route  global route       -0.050      -0.050   -0.096        0         n/a    16,641 (tree)
   ===========  =================  ==========  =======  ============  ========  =====  ===============
