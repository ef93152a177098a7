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
