# -----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed block: new and stronger cells, their guides
# -----------------------------------------------------------------------------
# Reads the routed database SGE_ECO_FROM after the swaps of flow/eco_vt.tcl,
# with the parasitics that flow/extract.tcl wrote from the routed database
# (SGE_ECO_SPEF), and mends what the swaps could not: it strengthens the
# clock buffers whose register clock pins see too much slew, slows the input
# buffers whose hold path is too short, strengthens the buffers that drive a
# net over its slew limit and buffers such a net whose driver is not a
# buffer, and puts a hold cell in front of each endpoint
# still under the hold margin (in effect under 0: see hold_endpoints in
# flow/eco_common.tcl). It legalizes the changed and new cells and
# takes the wires off every net whose pins changed or moved (or off every
# signal net, ECO_ROUTE_MODE = all). The global router gives those nets new
# guides, and the result is 5_4_eco.odb, which flow/eco_route.tcl routes.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SGE_FLOW)/eco_common.tcl
set from $::env(SGE_ECO_FROM)
load_routed

# The parasitics: SGE_ECO_SPEF, or those of SGE_ECO_FROM. The swaps that run
# before this ECO change no wire, so their result is read with the
# parasitics of the routed database that they started from.
if { [info exists ::env(SGE_ECO_SPEF)] && $::env(SGE_ECO_SPEF) ne "" } {
  set spef $::env(RESULTS_DIR)/$::env(SGE_ECO_SPEF).spef
} else {
  set spef $::env(RESULTS_DIR)/$from.spef
}
set report $::env(REPORTS_DIR)/5_4_eco.rpt
set block  [ord::get_db_block]
file delete -force $report

# -----------------------------------------------------------------------------
# Clock buffers
# -----------------------------------------------------------------------------
# The sign-off limit on clock slew is 60 ps at TT. In run closure, 10 register
# clock pins were over it (worst 74.2 ps), all on three leaf nets of the
# register tree, each driven by a BUFx12f: clkbuf_leaf_135 (6 sinks over
# 31 x 8 um), clkbuf_leaf_289 (17 sinks over 24 x 17 um, with a transpose
# macro's read clock at 92 ps) and clkbuf_leaf_123 (17 sinks over 14 x 8 um).
# The ECO loads the slow and fast corners only. At the slow corner, with the
# routed wires, those three nets read 85 to 104 ps at their worst sink, and
# the next leaf net 60 ps (52.5 ps at TT). Each BUFx12f whose net reaches
# a register clock pin with more than ECO_CLOCK_SLEW_PS at the
# slow corner becomes a BUFx24 (half the output resistance of a BUFx12f);
# the repair below then sees the new arrivals.
set clock_buffer BUFx24_ASAP7_75t_L

read_wires $spef
append_report $report [timing_summary "routed, before the ECO"]

remove_fillers

# What each net connects to, and where each instance stands, so that only
# nets whose pins changed or moved are rerouted.
proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set location [$inst getLocation]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                      [lindex $location 0] [lindex $location 1] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Only new and resized cells, and the cells beside a resized one, are
# legalized: every other placed cell is locked for the detailed placer, so
# that its wires stay (in the first ECO attempt, legalizing 1,281 hold buffers
# among free cells left 9,419 nets to route again). Cells within 2 um of a
# resized cell in its row stay free too.
proc legalize_changed { block masters } {
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName] } {
      set box [$inst getBBox]
      lappend resized [list [expr { [$box xMin] - 2000 }] [$box yMin] [expr { [$box xMax] + 2000 }] [$box yMax]]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name] } {
      continue
    }
    if { [dict get $masters $name] ne [[$inst getMaster] getName] } {
      continue
    }
    set box [$inst getBBox]
    set beside 0
    foreach area $resized {
      lassign $area x0 y0 x1 y1
      if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
        set beside 1
        break
      }
    }
    if { !$beside } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $resized] cells resized, [llength $locked] cells locked for the detailed placer"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set upsized {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match BUFx12f_* $master] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net eq "NULL" } {
    continue
  }
  lassign [clock_sink_slew $net] registers worst
  if { $registers > 0 && $worst > $::env(ECO_CLOCK_SLEW_PS) } {
    lappend upsized [format "%-40s %s -> %s  %3d sinks  %6.1f ps at the slow corner" [$inst getName] \
                       $master $clock_buffer [expr { [llength [$net getITerms]] - 1 }] $worst]
    $inst swapMaster [[ord::get_db] findMaster $clock_buffer]
  }
}
append_report $report [list "== clock buffers strengthened: [llength $upsized]" {*}$upsized]
puts "eco: [llength $upsized] clock buffers strengthened"

# -----------------------------------------------------------------------------
# Input ports
# -----------------------------------------------------------------------------
# An input port's hold path is the port, its input buffer and a register pin,
# so the swaps that follow find no slower flavor on it (the buffer is already
# R). The port's reference is the register clock pin at the mean arrival,
# which the flow and the sign-off pick in sessions of their own: in run
# closure the flow read scan_in[1] into a column register at +3.4 ps at the
# fast corner, the sign-off -7.2 ps at FF. Each input buffer whose path reads
# less than ECO_PORT_HOLD_PS at the fast corner becomes ECO_PORT_HOLD_CELL,
# which is about 11 ps slower there.
set port_lines {}
set port_swaps {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match BUFx2_* [[$inst getMaster] getName]] } {
      continue
    }
    set output [get_pins -quiet "[$inst getName]/Y"]
    if { $output eq "" } {
      error "eco: no timing pin for [$inst getName]/Y"
    }
    set paths [find_timing_paths -path_delay min -through $output -corner fast]
    if { [llength $paths] == 0 } {
      continue
    }
    set slack [expr { [[lindex $paths 0] slack] * 1e12 }]
    if { $slack >= $::env(ECO_PORT_HOLD_PS) } {
      continue
    }
    set master [[$inst getMaster] getName]
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix
    set target "$::env(ECO_PORT_HOLD_CELL)_ASAP7_75t_$suffix"
    lappend port_lines [format "%-40s %s -> %s  hold %6.2f ps at the fast corner" [$inst getName] $master $target $slack]
    lappend port_swaps [list $inst $master]
    $inst swapMaster [[ord::get_db] findMaster $target]
  }
}

# The swaps above change no connection, so the parasitics are read again: a
# swap in a session can leave the timing of its nets wrong until then
# (flow/eco_vt.tcl). The hold cell drives less than the BUFx2: on release run
# 1.0's database, input330 became an HB2xp67 and its 20 loads in the ring
# interface read 359 ps at the slow corner, over the 320 ps limit. A slowed
# buffer whose net then breaks the slew limit at the slow corner, or whose
# output keeps less than ECO_VT_SETUP_GUARD_PS of setup slack there, goes
# back to its master.
read_wires $spef
set slew_pins [violating_pins {report_check_types -max_slew -violators -corner slow}]
set reverted 0
foreach item $port_swaps {
  lassign $item inst master
  set output [get_pins "[$inst getName]/Y"]
  set broken 0
  foreach net_pin [get_pins -of_objects [get_nets -of_objects $output]] {
    if { [get_full_name $net_pin] in $slew_pins } {
      set broken 1
    }
  }
  set setup [get_property $output slack_max]
  if { $broken || $setup < $::env(ECO_VT_SETUP_GUARD_PS) } {
    lappend port_lines [format "%-40s back to %s: %s, setup %.2f ps at its output" [$inst getName] $master \
                          [expr { $broken ? "its net over the slew limit" : "slew within the limit" }] $setup]
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr reverted
  }
}
if { $reverted > 0 } {
  read_wires $spef
}
append_report $report [list "== input buffers slowed for hold: [expr { [llength $port_swaps] - $reverted }] ($reverted put back)" {*}$port_lines]
puts "eco: [expr { [llength $port_swaps] - $reverted }] input buffers slowed for hold, $reverted put back"

# -----------------------------------------------------------------------------
# Slew drivers
# -----------------------------------------------------------------------------
# In release run 1.0 the swaps left two SE pins of operand buffer B's slice
# clock gates over the 320 ps slew limit at SS (322.5 and 321.5 ps), on a
# 34-pin net driven by a BUFx5 that the swaps had already made SL, so no
# faster flavor was left. The buffer that drives a net still over its slew
# limit at the slow corner becomes the buffer of the same flavor with at
# least twice its drive, which at least halves its output resistance.
#
# In run reset-capture the net over the limit was the core reset, driven by
# the last flop of the reset synchronizer (an SDFHx1): three buffers of the
# reset tree beside it, two gates, and the scan input of a prepare-unit
# register 94 um away (along x and y), which read 330.7 ps at SS in the
# sign-off. The kit's SDFH sizes do not order by the edge at QN (at 23 fF,
# SS: 272 ps for x1, 277 ps for x2 and x4, 196 ps for x3), so a driver that
# is not a buffer keeps its cell, and a buffer of its flavor with the drive
# of ECO_SLEW_BUFFER, placed at the driver, takes over all the net's loads.
# It stays only if the worst setup slack through it at the slow corner keeps
# ECO_VT_SETUP_GUARD_PS, with its new nets unextracted.
set buffer_sizes {2 3 4 5 6f 8 10 12 16f 24}
proc stronger_buffer { master } {
  if { ![regexp {^BUFx(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> size suffix] } {
    return ""
  }
  foreach candidate $::buffer_sizes {
    regexp {^(\d+)} $candidate -> drive
    set name "BUFx${candidate}_ASAP7_75t_$suffix"
    if { $drive >= 2 * $size && [[ord::get_db] findMaster $name] ne "NULL" } {
      return $name
    }
  }
  return ""
}
set slew_lines {}
set resized [dict create]
set slew_buffers 0
foreach item [slew_violations] {
  lassign $item inst pin slew
  set driver [$inst getName]
  if { [dict exists $resized $driver] } {
    continue
  }
  set master [[$inst getMaster] getName]
  dict set resized $driver 1
  if { [regexp {^BUFx} $master] } {
    set target [stronger_buffer $master]
    if { $target eq "" } {
      lappend slew_lines [format "%-40s %s: no stronger buffer, %s at %.1f ps at the slow corner left" $driver $master $pin $slew]
      continue
    }
    lappend slew_lines [format "%-40s %s -> %s  %s at %.1f ps at the slow corner" $driver $master $target $pin $slew]
    $inst swapMaster [[ord::get_db] findMaster $target]
    continue
  }
  if { ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix] } {
    lappend slew_lines [format "%-40s %s: no flavor, %s at %.1f ps at the slow corner left" $driver $master $pin $slew]
    continue
  }
  set net [get_nets -of_objects [get_pins $pin]]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  set location [$inst getLocation]
  set x [expr { double([lindex $location 0]) / [$block getDbUnitsPerMicron] }]
  set y [expr { double([lindex $location 1]) / [$block getDbUnitsPerMicron] }]
  set buffer_cell "$::env(ECO_SLEW_BUFFER)_ASAP7_75t_$suffix"
  # With -net, insert_buffer appends a number to the names that it is given
  # and returns the new instance.
  set inserted [insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -location [list $x $y] \
                  -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers]
  incr slew_buffers
  set name [get_full_name $inserted]
  set buffer [$block findInst $name]
  if { $buffer eq "NULL" } {
    error "eco: insert_buffer left no buffer on [get_full_name $net]"
  }
  if { [$buffer getPlacementStatus] ne "PLACED" } {
    $buffer setPlacementStatus PLACED
  }
  set setup [get_property [get_pins $name/Y] slack_max]
  if { ![string is double -strict $setup] } {
    error "eco: no setup slack through $name/Y ($setup)"
  }
  if { $setup < $::env(ECO_VT_SETUP_GUARD_PS) } {
    remove_buffers $name
    if { [$block findInst $name] ne "NULL" } {
      error "eco: $name could not be removed"
    }
    lappend slew_lines [format "%-40s %s: %s would leave setup %.2f ps, under the guard; %s at %.1f ps at the slow corner left" \
                          $driver $master $buffer_cell $setup $pin $slew]
    continue
  }
  lappend slew_lines [format "%-40s %s: %s %s drives its %d loads, setup %.2f ps through it; %s at %.1f ps at the slow corner" \
                        $driver $master $buffer_cell $name $loads $setup $pin $slew]
}
append_report $report [list "== drivers of nets over the slew limit: [dict size $resized]" {*}$slew_lines]
puts "eco: [dict size $resized] drivers of nets over the slew limit"
read_wires $spef

# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------
# The swaps of flow/eco_vt.tcl, which ran on this database before, leave the
# endpoints whose hold path has no cell left with a slower flavor: in release
# run 1.0, 7 endpoints under 0 in the flow's view (-15.7 ps at worst at the
# fast corner, -6.7 ps at FF in the sign-off): four scan shift paths between
# the window's gated value groups, write data into two operand banks, and
# scan_in[0] into the ring synchronizer. Each endpoint still under the hold
# margin gets a hold cell in R in front of its pin: the smallest of the
# kit's HB cells whose delay at the fast corner raises it to
# ECO_HOLD_TARGET_PS, if the
# endpoint's setup slack at the slow corner keeps ECO_VT_SETUP_GUARD_PS after
# that cell's slow delay. The delays are the first entries of the cells'
# tables in the kit's RVT Liberty (5 ps input slew, 0.36 fF load), FF then
# SS, in ps; the cells stand placed at their endpoint's cell, and the
# detailed placer below legalizes them.
set hold_cells {
  HB1xp67_ASAP7_75t_R 13.1 24.2
  HB2xp67_ASAP7_75t_R 19.8 37.6
  HB3xp67_ASAP7_75t_R 27.1 52.5
  HB4xp67_ASAP7_75t_R 35.2 68.8
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_guard $::env(ECO_VT_SETUP_GUARD_PS)
set dbu [$block getDbUnitsPerMicron]
set hold_lines {}
set hold_buffers {}
set hold_pins [hold_endpoints $hold_margin]
foreach name $hold_pins {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    lappend hold_lines [format "%-64s a port, left" $name]
    continue
  }
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  set shortfall [expr { $::env(ECO_HOLD_TARGET_PS) - $hold }]
  set chosen ""
  foreach {cell fast slow} $hold_cells {
    set chosen [list $cell $fast $slow]
    if { $fast >= $shortfall } {
      break
    }
  }
  lassign $chosen cell fast slow
  if { $setup - $slow < $setup_guard } {
    lappend hold_lines [format "%-64s hold %6.2f ps, setup %7.2f ps: %s would leave setup under the guard, left" \
                          $name $hold $setup $cell]
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set location [$inst getLocation]
  set x [expr { double([lindex $location 0]) / $dbu }]
  set y [expr { double([lindex $location 1]) / $dbu }]
  set index [llength $hold_buffers]
  insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  lappend hold_buffers [list $name $cell $hold $setup]
}
foreach inst [$block getInsts] {
  if { [string match eco_hold_* [$inst getName]] && [$inst getPlacementStatus] ne "PLACED" } {
    $inst setPlacementStatus PLACED
  }
}
set hold_count [llength $hold_buffers]
foreach item $hold_buffers {
  lassign $item name cell hold setup
  set pin [get_pins $name]
  lappend hold_lines [format "%-64s %-20s hold %6.2f -> %6.2f ps, setup %7.2f -> %7.2f ps (new nets unextracted)" \
                        $name $cell $hold [get_property $pin slack_min] $setup [get_property $pin slack_max]]
}
append_report $report [list "== hold buffers: $hold_count of [llength $hold_pins] endpoints under the margin" {*}$hold_lines]
puts "eco: $hold_count hold buffers for [llength $hold_pins] endpoints under the margin"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Only the changed cells are legalized. The first versions of this ECO also
# ran the flow's repair (repair_design and repair_timing with the flow's hold
# margin): 1,307 hold buffers, 2,641 nets to route again, and a detailed
# router that took 48 minutes for its first iteration and 45 for its second
# (1,183 violations left), and then stopped with DRT-1231 on a register pin
# that no changed net touched. Hold in the flow is left to the swaps, which
# move nothing. The ECO places without the flow's one-site padding: with it,
# the detailed placer twice left a strengthened clock buffer overlapping a
# neighbour and once a neighbour without its padding (DPL-0033), though it
# reported every cell placed; the cells that stay locked keep the spacing
# they have.
legalize_changed $block $masters

# Nets whose pins changed, whose cells were resized, or whose cells moved lose
# their wires and are routed again.
set after [net_signatures $block]
set rerouted 0
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $pins } {
    continue
  }
  set net  [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# With ECO_ROUTE_MODE = all, every signal net loses its wires here and keeps
# its guide (the changed nets got new ones above), and flow/eco_route.tcl
# routes the whole block from the guides, as the routing stage did: in
# runs/closure, section 11, the router run again on the routed block of run
# release-1.0 with no change at all stood at 904 violations at 90% of its
# first iteration and then stopped with DRT-1231 on a pin that no net of the
# ECO touched. With ECO_ROUTE_MODE = held, only the changed nets are without
# wires, and flow/eco_route.tcl holds every other net as it is; with
# ECO_ROUTE_MODE = incremental, every other net keeps its wire and the router
# may reroute it where it mends a violation.
if { $::env(ECO_ROUTE_MODE) eq "all" } {
  set cleared 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco: $cleared nets lose their wires and are routed again from their guides"
} elseif { $::env(ECO_ROUTE_MODE) ni {held incremental} } {
  error "eco: ECO_ROUTE_MODE must be held, incremental or all, not $::env(ECO_ROUTE_MODE)"
}

append_report $report [list "nets to route again: $rerouted" "routing mode: $::env(ECO_ROUTE_MODE)"]

# The database with the ECO's cells and the new guides of the changed nets,
# which flow/eco_route.tcl routes in a session of its own. Before the
# extraction moved to a session of its own, this script extracted the wires
# here, which rewrote every routed wire, and the detailed router then stood
# at 1,521,386 violations at 30% of its first iteration, with 45 GB.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
