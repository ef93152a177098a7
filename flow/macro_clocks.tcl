# -----------------------------------------------------------------------------
# macro_clocks.tcl  Macro clock pins joined to the register tree
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# Ungated leaf nets of the clk tree: driven by a tree buffer, no clock gate above
proc ungated_leaf { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return [expr { [[lindex [$net getBTerms] 0] getName] eq "clk" }]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]] } {
    continue
  }
  set flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [string match SDF* [[[$iterm getInst] getMaster] getName]] } {
      incr flops
    }
  }
  if { $flops > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [ungated_leaf $net] } {
    lappend leaves [list $net [[$driver getBBox] xMin] [[$driver getBBox] yMin]]
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 932 "no ungated leaf net of the clk tree found"
}

# Each pin takes the nearest leaf buffer's net
foreach iterm $::macro_clock_pins {
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 933 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$best getName], [expr { $best_distance / double([$block getDbUnitsPerMicron]) }] um from its driver"
}
