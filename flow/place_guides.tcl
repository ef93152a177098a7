# -----------------------------------------------------------------------------
# place_guides.tcl  Density guides for the bank channels
# -----------------------------------------------------------------------------
# The macro placer counts these guides as full blockages, so they are made
# after it, from the placed macros.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_right  [expr { [$core xMax] / double($dbu) }]
set core_top    [expr { [$core yMax] / double($dbu) }]
set middle      [expr { ($core_bottom + $core_top) / 2 }]

# Bank channels: the gap between the two banks whose pins face each other
set channels {}
foreach buffer {u_opbuf_a u_opbuf_b} {
  set banks {}
  foreach instance [$block getInsts] {
    if { [[$instance getMaster] getName] eq "fakeram_256x64" && [string match ${buffer}/* [$instance getName]] } {
      set box [$instance getBBox]
      lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set banks [lsort -integer -index 0 $banks]
  foreach {west east} {0 1 2 3} {
    set left  [lindex $banks $west]
    set right [lindex $banks $east]
    lappend channels [list [expr { [lindex $left 2] / double($dbu) }] [expr { [lindex $left 1] / double($dbu) }] \
                           [expr { [lindex $right 0] / double($dbu) }] [expr { [lindex $right 3] / double($dbu) }]]
  }
}

# Each bank channel keeps at most half of its area for other logic, so the
# bank address and slice capture registers find room beside the macro pins.
foreach box $channels {
  create_blockage -region $box -max_density 50
}
