# -----------------------------------------------------------------------------
# macro_clocks.tcl  Macro clock pins joined to the register tree by own buffers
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

# Each macro gets a clock buffer of its own beside its clock pins, of the
# same cell as the nearest ungated leaf buffer and fed by that buffer's input
# net, so that the macro is clocked at the depth of the register leaves. Its
# pins used to join the nearest leaf net itself: in run closure-vt the macros,
# which have no registers within their halo, sat 25 to 40 um from that leaf
# buffer, and the leaf nets of the transposes and of banks 2 and 3 carried the
# slowest register clock pins of the block (86 to 103 ps at the slow corner
# after the tree, 70.3 ps at TT after routing, against the limit of 60).
set dbu [$block getDbUnitsPerMicron]
set by_instance [dict create]
foreach iterm $::macro_clock_pins {
  dict lappend by_instance [[$iterm getInst] getName] $iterm
}
set count 0
dict for {name iterms} $by_instance {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
  }
  set x [expr { $x / [llength $iterms] }]
  set y [expr { $y / [llength $iterms] }]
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
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_buffer [$iterm getInst]
    }
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  set master [$leaf_buffer getMaster]
  set buffer [odb::dbInst_create $block $master "macro_clkbuf_$count"]
  set net [odb::dbNet_create $block "macro_clknet_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  # At the pins' centre, on the macro's edge; the detailed placement that
  # follows the timing repair moves it to the nearest free site.
  $buffer setLocation [expr { int($x - [$master getWidth] / 2) }] [expr { int($y - [$master getHeight] / 2) }]
  $buffer setPlacementStatus PLACED
  utl::info FLW 933 "$name: [llength $iterms] clock pin(s) on [$buffer getName] ([$master getName]) fed by [$feed getName], the input of [$leaf_buffer getName] [expr { $best_distance / double($dbu) }] um away"
  incr count
}
global_connect
