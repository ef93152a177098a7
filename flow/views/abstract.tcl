# -----------------------------------------------------------------------------
# abstract.tcl  Abstract LEF, netlists and pin map of the block
# -----------------------------------------------------------------------------
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr { double([$die xMax]) / $scale }]
set height [expr { double([$die yMax]) / $scale }]

# Abstract
# write_abstract_lef obstructs every occupied layer over the whole block, the
# implant layers and M8 and M9 too, and an M9 obstruction covers the supply
# pins. The obstructions are cut back to the signal layers M1 to M7, and the
# block's own M8 straps go into the supply pins so that the top neither
# routes over them nor loses them.
set written $::env(VIEWS)/lef/sge.written
write_abstract_lef -bloat_occupied_layers $written
set file [open $written]
set lef [read $file]
close $file
file delete $written

if { ![regexp -indices {\n  OBS\n.*?\n  END\n} $lef section] } {
  error "abstract: write_abstract_lef wrote no OBS section"
}
set obstructions "\n  OBS\n"
set kept 0
foreach {- layer rects} [regexp -all -inline {    LAYER (\w+) ;\n((?:     RECT [^\n]*\n)+)} [string range $lef {*}$section]] {
  if { $layer in {M1 M2 M3 M4 M5 M6 M7} } {
    append obstructions "    LAYER $layer ;\n$rects"
    incr kept
  }
}
if { $kept != 7 } {
  error "abstract: $kept of the layers M1 to M7 obstructed"
}
append obstructions "  END\n"
set lef [string replace $lef {*}$section $obstructions]

proc layer_boxes { block net_name layer_name } {
  set scale [$block getDbUnitsPerMicron]
  set boxes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne $layer_name } {
        continue
      }
      lappend boxes [list [expr { double([$box xMin]) / $scale }] [expr { double([$box yMin]) / $scale }] \
                          [expr { double([$box xMax]) / $scale }] [expr { double([$box yMax]) / $scale }]]
    }
  }
  return $boxes
}

foreach net {VDD VSS} {
  set straps [layer_boxes $block $net M8]
  if { ![llength $straps] } {
    error "abstract: $net has no M8 strap"
  }
  set rects "      LAYER M8 ;\n"
  foreach box $straps {
    append rects [format "        RECT  %.3f %.3f %.3f %.3f ;\n" {*}$box]
  }
  if { ![regexp -indices "\n  PIN $net\n.*?\n    END\n  END $net\n" $lef pin] } {
    error "abstract: write_abstract_lef wrote no pin $net"
  }
  set port_end [expr { [lindex $pin 1] - [string length "    END\n  END $net\n"] + 1 }]
  set lef [string range $lef 0 [expr { $port_end - 1 }]]$rects[string range $lef $port_end end]
}

set file [open $::env(VIEWS)/lef/sge.lef w]
puts -nonewline $file $lef
close $file

# Netlists
# Fill, decap and tap cells have no signal pin. The logical netlist leaves
# them out like the flow's own, and the netlist with supply pins keeps them
# for LVS.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { !$signals } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS)/verilog/sge.v
write_verilog -include_pwr_gnd $::env(VIEWS)/verilog/sge_supply.v

# Pin map by side and layer
proc side_of { box width height scale } {
  set x_min [expr { double([$box xMin]) / $scale }]
  set y_min [expr { double([$box yMin]) / $scale }]
  set x_max [expr { double([$box xMax]) / $scale }]
  set y_max [expr { double([$box yMax]) / $scale }]
  if { $x_min <= 0.0 } { return [list west [expr { ($y_min + $y_max) / 2 }]] }
  if { $x_max >= $width } { return [list east [expr { ($y_min + $y_max) / 2 }]] }
  if { $y_min <= 0.0 } { return [list south [expr { ($x_min + $x_max) / 2 }]] }
  if { $y_max >= $height } { return [list north [expr { ($x_min + $x_max) / 2 }]] }
  return [list inside 0]
}

array unset groups
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} port
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [side_of $box $width $height $scale] side place
      lappend groups($side,[[$box getTechLayer] getName],$port,[$bterm getIoType]) $place
    }
  }
}

set report [open $::env(VIEWS)/reports/pins.txt w]
puts $report [format "die %.3f x %.3f um" $width $height]
puts $report [format "%-6s %-6s %-16s %-7s %6s %10s %10s" side layer port dir pins from_um to_um]
foreach key [lsort [array names groups]] {
  lassign [split $key ,] side layer port direction
  set places [lsort -real $groups($key)]
  puts $report [format "%-6s %-6s %-16s %-7s %6d %10.3f %10.3f" $side $layer $port [string tolower $direction] \
                    [llength $places] [lindex $places 0] [lindex $places end]]
}

# Supply straps
puts $report [format "%-6s %-6s %6s %9s %9s %12s" net layer straps width_um first_um pitch_um]
foreach net {VDD VSS} {
  foreach layer {M8 M9} {
    set centres {}
    set widths {}
    foreach box [layer_boxes $block $net $layer] {
      lassign $box x_min y_min x_max y_max
      if { $layer eq "M9" } {
        lappend centres [expr { ($x_min + $x_max) / 2 }]
        lappend widths [expr { $x_max - $x_min }]
      } else {
        lappend centres [expr { ($y_min + $y_max) / 2 }]
        lappend widths [expr { $y_max - $y_min }]
      }
    }
    set centres [lsort -real -unique $centres]
    set pitch [expr { [llength $centres] > 1 ? [lindex $centres 1] - [lindex $centres 0] : 0 }]
    puts $report [format "%-6s %-6s %6d %9.3f %9.3f %12.3f" $net $layer [llength $centres] \
                      [tcl::mathfunc::max {*}$widths] [lindex $centres 0] $pitch]
  }
}
close $report

# Wrapper of one instance for timing the Liberty views
array unset buses
set order {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set index ""
  if { ![regexp {^(.*)\[(\d+)\]$} $name -> port index] } {
    set port $name
  }
  if { ![info exists buses($port)] } {
    lappend order $port
    set buses($port) [list [string tolower [$bterm getIoType]] {}]
  }
  if { $index ne "" } {
    lset buses($port) 1 [concat [lindex $buses($port) 1] $index]
  }
}
set order [lsort $order]
set file [open $::env(VIEWS)/reports/wrapper.v w]
puts $file "// Generated by flow/views/abstract.tcl: one sge for timing its Liberty views"
puts $file "module sge_wrapper ([join $order {, }]);"
set connections {}
foreach port $order {
  lassign $buses($port) direction indices
  if { [llength $indices] } {
    puts $file "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $port;"
  } else {
    puts $file "  $direction $port;"
  }
  lappend connections ".$port\($port\)"
}
puts $file "  sge u_sge ([join $connections {, }]);"
puts $file "endmodule"
close $file
