.. ----------------------------------------------------------------------------
.. record.rst  Run power-grid: static IR drop
.. ----------------------------------------------------------------------------

===============================
Run power-grid: static IR drop
===============================

The sign-off command's IR check on the routed block of run first-signoff read
at SS, with the sustained workload's power (96.78 mW, an estimate, since the
SRAM views are typical-only and abstract)::

    Net              : VDD
    Worstcase IR drop: 5.40e-02 V
    Percentage drop  : 8.56 %

and 6.28% (39.6 mV) on VSS, against a limit of 3% (18.9 mV) per rail. The
worst point was the supply pins of bank 0 of operand buffer B. This record
gives the cause, the new grid (commit ``08d2cf8``, derived in the
specification, section 9) and its estimates before routing.

1 Cause
=======

``scripts/ir_placed.tcl`` estimates the static drop of a placed database from
an instance power table and the bump feed points of
``signoff/power_sources.toml``. It was run on the placed database of run
first-signoff with the instance power of that run's sign-off power analysis.
Making one group of layers ideal at a time located the resistance:

.. table:: Worst VDD drop of the first grid with layers made ideal (placed estimate)

   ==========================  ===========
   Layers made ideal           VDD (mV)
   ==========================  ===========
   None                        49.3
   M4, M5 and V4               31.5
   M8, M9 and their vias       31.1
   V5 to V7                    16.2
   ==========================  ===========

The check's current map agrees. A bank's current left its M4 pins through the
macro grid's M5 straps, then through the core grid's two-cut M5-M6 vias,
where one via array carried up to 1.2 mA, and along M6 and M7 at a 10.8 um
pitch into an M8 and M9 mesh at 21.6 um, where each bump pad touched only one
strap of its rail.

2 Fix
=====

The macro grid adds M6 and M7 straps at 5.4 um over each macro and its halo,
joined down to M5 and up to M8, so each bank drains through 48 M5-M6 via
arrays a rail instead of 24. M8 and M9, which carry no signals, run at 5.4 um,
so each bump pad covers three straps of its rail (225 VDD and 240 VSS feed
points in place of 75 and 80). M2 to M4 and the core grid's M5 to M7 are
unchanged, so the congested east half loses no signal track. The bump pattern
is unchanged.

.. table:: Worst static drop per rail

   ==========================================  ===========  ===========
   Analysis                                    VDD (mV)     VSS (mV)
   ==========================================  ===========  ===========
   Limit (3%)                                  18.9         18.9
   First grid, sign-off check, routed          54.0         39.6
   First grid, placed estimate                 49.3         35.8
   New grid, placed estimate                   8.7          10.5
   ==========================================  ===========  ===========

On the first grid the check read 7.8% (VDD) and 8.5% (VSS) above the placed
estimate. The estimate of the new grid ran on the first-signoff placement with
its grid rebuilt, so it lacks the closure netlist's changes. The flow's pdn
stage and ``flow/check_supply.tcl`` pass on the new grid.

3 Not checked here
==================

The deck's spacing rules on the new via arrays (V5 two-cut arrays and V6
arrays over the macros, more full V7 and V8 arrays, and three part-height V7
arrays at M7 strap ends) are seen only by the DRC of a routed block. The
sign-off figure of the new grid comes from the closure run (runs/closure).
