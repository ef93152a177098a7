# -----------------------------------------------------------------------------
# pre_cts.tcl  Clock wire model and macro clock pins before the tree
# -----------------------------------------------------------------------------
# The tree's trunks run on M4 to M7, so it is estimated with M5's resistance
# (19 ohm/um) in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# The tree builder puts every macro on a macro tree of its own, balanced
# coarsely against the registers, so the macros' clock pins are taken off the
# clock before the tree is built and joined to the register tree after it.
set ::macro_clock_pins {}
foreach instance [[ord::get_db_block] getInsts] {
  if { ![[$instance getMaster] isBlock] } {
    continue
  }
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getName] eq "clk" } {
      lappend ::macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
if { [llength $::macro_clock_pins] != 12 } {
  utl::error FLW 930 "expected 12 macro clock pins on clk, found [llength $::macro_clock_pins]"
}
utl::info FLW 931 "[llength $::macro_clock_pins] macro clock pins taken off clk for the tree"

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# The placer leaves each clock gate beside its enable logic, on average 27 um
# from the centre of its registers, and the tree builder starts the gated tree
# at the gate. So every gate moves to the centre of its registers' box first.
set block [ord::get_db_block]
set moved_gates 0
foreach instance [$block getInsts] {
  if { ![string match ICG* [[$instance getMaster] getName]] } {
    continue
  }
  set gated [[$instance findITerm GCLK] getNet]
  if { $gated eq "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set master [$instance getMaster]
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2 }]
  $instance setLocation [expr { int($x) }] [expr { int($y) }]
  incr moved_gates
}
utl::info FLW 932 "$moved_gates clock gates moved to the centre of their registers"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
