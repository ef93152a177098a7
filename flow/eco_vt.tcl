# -----------------------------------------------------------------------------
# eco_vt.tcl  Timing ECO on the routed block by threshold-voltage swaps
# -----------------------------------------------------------------------------
# Reads the routed database with the parasitics that flow/extract.tcl wrote
# from it, and mends clock slew, slew and hold at the slow and fast corners by
# swapping cells between the R, L and SL flavors of the same cell. The flavors share one layout apart from the
# threshold-voltage implant, so no cell moves and no wire changes. It reads
# SGE_ECO_FROM (5_route, or the routing ECO's result) and writes SGE_ECO_TO.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SGE_FLOW)/eco_common.tcl
set from $::env(SGE_ECO_FROM)
set to   $::env(SGE_ECO_TO)
load_routed

set spef   $::env(RESULTS_DIR)/$from.spef
set report $::env(REPORTS_DIR)/${to}_vt.rpt
set block  [ord::get_db_block]
set db     [ord::get_db]
file delete -force $report

read_wires $spef
append_report $report [timing_summary "routed, before the ECO"]

# A swap in this session can leave the timing of its nets wrong: after 13
# swaps the session read setup -1,254 ps at the slow corner, and the saved
# database, read again with the same parasitics, -2.33 ps. The parasitics are
# therefore read again after every group of swaps, and each decision rests on
# timing read before its group.
proc refresh { spef } {
  read_wires $spef
}

# Flavor of a master name, and the same cell in another flavor ("" if none)
proc flavor { master } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix] } {
    return $suffix
  }
  return ""
}
proc in_flavor { master suffix } {
  set name [regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$suffix"]
  if { $name eq $master || [[ord::get_db] findMaster $name] eq "NULL" } {
    return ""
  }
  return $name
}
set slower [dict create SL L L R]
set faster [dict create R L L SL]
# The same cell in the next flavor of TABLE (slower or faster), "" if none
proc next_flavor { master table } {
  set suffix [flavor $master]
  if { ![dict exists $table $suffix] } {
    return ""
  }
  return [in_flavor $master [dict get $table $suffix]]
}

# Every swap is logged: instance, old master, new master, reason
set swaps {}
proc swap { inst master reason } {
  global swaps
  lappend swaps [format "%-56s %-26s -> %-26s %s" [$inst getName] [[$inst getMaster] getName] $master $reason]
  $inst swapMaster [[ord::get_db] findMaster $master]
}

proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

proc is_register { inst } {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} [[$inst getMaster] getName]]
}

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------
# The sign-off limit on clock slew is 60 ps at TT. In run closure, 10 register
# clock pins were over it (worst 74.2 ps), all on three leaf nets of the
# register tree, each driven by a BUFx12f in L: clkbuf_leaf_135 (6 sinks over
# 31 x 8 um), clkbuf_leaf_289 (17 sinks over 24 x 17 um, with a transpose
# macro's read clock at 92 ps) and clkbuf_leaf_123 (17 sinks over 14 x 8 um).
# The ECO loads the slow and fast corners only. At the slow corner, with the
# routed wires, those three nets read 85 to 104 ps at their worst sink, and
# the next leaf net 60 ps (52.5 ps at TT). Each clock buffer whose register
# clock pins read more than ECO_CLOCK_SLEW_PS at the slow corner, and the
# buffer that drives it, become SL.
proc driver_of { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  return ""
}

set clock_lines {}
set clock_nets {}
foreach inst [$block getInsts] {
  if { ![string match BUFx12f_* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net eq "NULL" } {
    continue
  }
  lassign [clock_sink_slew $net] registers worst
  if { $registers == 0 || $worst <= $::env(ECO_CLOCK_SLEW_PS) } {
    continue
  }
  lappend clock_nets [list $inst $net $worst]
}
foreach item $clock_nets {
  lassign $item inst net worst
  set upstream [driver_of [$inst findITerm A]]
  foreach buffer [list $inst $upstream] {
    if { $buffer eq "" } {
      continue
    }
    set master [[$buffer getMaster] getName]
    set target [in_flavor $master SL]
    if { $target ne "" } {
      swap $buffer $target "clock slew [format %.1f $worst] ps at [$inst getName]"
    }
  }
}
refresh $spef
foreach item $clock_nets {
  lassign $item inst net worst
  lassign [clock_sink_slew $net] registers after
  lappend clock_lines [format "%-40s %3d sinks  %6.1f ps -> %6.1f ps at the slow corner" [$inst getName] \
                         [expr { [llength [$net getITerms]] - 1 }] $worst $after]
}
append_report $report [list "== clock nets over ECO_CLOCK_SLEW_PS: [llength $clock_lines]" {*}$clock_lines]

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------
# The driver of each net with a pin over its slew limit at the slow corner
# takes the next faster flavor, up to SL, while the net still breaks it.
set slew_rounds 0
while { $slew_rounds < 3 } {
  set drivers {}
  foreach item [slew_violations] {
    lappend drivers [lindex $item 0]
  }
  set changed 0
  foreach inst [lsort -unique $drivers] {
    if { [is_register $inst] } {
      continue
    }
    set target [next_flavor [[$inst getMaster] getName] $faster]
    if { $target ne "" } {
      swap $inst $target "slew"
      incr changed
    }
  }
  incr slew_rounds
  if { $changed == 0 } {
    break
  }
  refresh $spef
}

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------
# For each endpoint under the hold margin (in effect under 0, since
# hold_endpoints in flow/eco_common.tcl lists only violated endpoints), the
# cells of its worst hold path,
# from the endpoint back to the launching register, take the next slower
# flavor, one cell an endpoint a round. (A first version walked back only
# through single-input cells and left 16 endpoints, at the gather records and
# the prepare queues, whose paths pass a cell with more inputs.)
set hold_margin [expr { $::env(HOLD_SLACK_MARGIN) }]

# Instances of the worst hold path into an endpoint pin, nearest first, up to
# and with the launching register
proc path_cells { endpoint } {
  set cells {}
  set pin [get_pins -quiet $endpoint]
  if { $pin eq "" } {
    return $cells
  }
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    return $cells
  }
  set seen [dict create]
  # The path lists its pins from the endpoint back to its startpoint
  foreach path_pin [[[lindex $ends 0] path] pins] {
    if { [get_property $path_pin is_port] || [get_property $path_pin direction] ne "output" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $path_pin]]
    if { $inst eq "NULL" || $inst eq "" || [dict exists $seen [$inst getName]] } {
      continue
    }
    dict set seen [$inst getName] 1
    lappend cells $inst
    if { [is_register $inst] } {
      break
    }
  }
  return $cells
}

set setup_guard $::env(ECO_VT_SETUP_GUARD_PS)
set hold_rounds 0
while { $hold_rounds < $::env(ECO_VT_HOLD_ROUNDS) } {
  set endpoints [hold_endpoints $hold_margin]
  puts "eco: round $hold_rounds, [llength $endpoints] endpoints under the hold margin"
  # One cell an endpoint, chosen on the timing read before the round: the
  # nearest cell of its path that has a slower flavor and whose output keeps
  # more than ECO_VT_SETUP_GUARD_PS of setup slack
  set chosen [dict create]
  foreach endpoint $endpoints {
    foreach inst [path_cells $endpoint] {
      set master [[$inst getMaster] getName]
      if { [string match {ICG*} $master] || [string match {fake*} $master] } {
        continue
      }
      set target [next_flavor $master $slower]
      set output [output_pin $inst]
      if { $target eq "" || $output eq "" || [get_property $output slack_max] <= $setup_guard } {
        continue
      }
      if { ![dict exists $chosen [$inst getName]] } {
        dict set chosen [$inst getName] [list $inst $target $endpoint]
      }
      break
    }
  }
  dict for {name item} $chosen {
    lassign $item inst target endpoint
    swap $inst $target "hold at $endpoint"
  }
  incr hold_rounds
  if { [dict size $chosen] == 0 } {
    break
  }
  refresh $spef
}
# -----------------------------------------------------------------------------
# Hold by the launching registers' clock leaf
# -----------------------------------------------------------------------------
# The endpoints that the rounds above leave have no cell left with a slower
# flavor: in run closure-vt, gather records fed by a register and one
# inverter, both already R. The leaf buffer that clocks the launching register
# can take the next slower flavor, which clocks every register on that leaf a
# little later: in run closure-vt, clkbuf_leaf_132_clk_regs from L to R took
# gen_record[2].record[47] from -3.04 to +0.19 ps and record[15] from -0.02 to
# +3.22 ps at the fast corner, while its 14 registers kept 913 ps of setup at
# their outputs. Such a swap moves the launch and the capture of every path at
# that leaf, so each leaf is tried alone on timing read again, and kept only
# if no endpoint falls under the hold margin that was not under it before, the
# endpoints under it become fewer, and the worst setup at the slow corner gets
# no worse.
proc worst_setup { } {
  return [expr { [sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 }]
}
proc launch_leaf { endpoint } {
  set pin [get_pins -quiet $endpoint]
  if { $pin eq "" } {
    return ""
  }
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    return ""
  }
  set start [get_property [lindex $ends 0] startpoint]
  if { [get_property $start is_port] } {
    return ""
  }
  set register [sta::sta_to_db_inst [get_cells -of_objects $start]]
  if { $register eq "NULL" || $register eq "" || ![is_register $register] } {
    return ""
  }
  foreach iterm [$register getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK" } {
      set driver [driver_of $iterm]
      if { $driver ne "" && [regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]] } {
        return $driver
      }
    }
  }
  return ""
}

set leaf_lines {}
set tried [dict create]
set leaf_trials 0
while { $leaf_trials < $::env(ECO_VT_LEAF_TRIALS) } {
  set before [hold_endpoints $hold_margin]
  set candidate ""
  foreach endpoint $before {
    set leaf [launch_leaf $endpoint]
    if { $leaf eq "" || [dict exists $tried [$leaf getName]] } {
      continue
    }
    set master [[$leaf getMaster] getName]
    set target [next_flavor $master $slower]
    if { $target ne "" } {
      set candidate [list $leaf $master $target $endpoint]
      break
    }
  }
  if { $candidate eq "" } {
    break
  }
  lassign $candidate leaf master target endpoint
  dict set tried [$leaf getName] 1
  incr leaf_trials
  set setup_before [worst_setup]
  $leaf swapMaster [$db findMaster $target]
  refresh $spef
  set after [hold_endpoints $hold_margin]
  set setup_after [worst_setup]
  set new {}
  foreach pin $after {
    if { $pin ni $before } {
      lappend new $pin
    }
  }
  if { [llength $new] == 0 && [llength $after] < [llength $before] && $setup_after >= $setup_before - 0.01 } {
    lappend swaps [format "%-56s %-26s -> %-26s %s" [$leaf getName] $master $target "hold at $endpoint, launching leaf"]
    lappend leaf_lines [format "kept     %-40s %s -> %s: endpoints under the margin %d -> %d, slow setup %.2f -> %.2f ps" \
                          [$leaf getName] $master $target [llength $before] [llength $after] $setup_before $setup_after]
  } else {
    $leaf swapMaster [$db findMaster $master]
    refresh $spef
    lappend leaf_lines [format "reverted %-40s %s -> %s: endpoints under the margin %d -> %d (%d new), slow setup %.2f -> %.2f ps" \
                          [$leaf getName] $master $target [llength $before] [llength $after] [llength $new] $setup_before $setup_after]
  }
  puts "eco: [lindex $leaf_lines end]"
}
append_report $report [list "== launching leaves tried: [llength $leaf_lines]" {*}$leaf_lines]

set left [hold_endpoints 0]

append_report $report [concat [list "== swaps: [llength $swaps]"] $swaps]
append_report $report [timing_summary "after the swaps"]
append_report $report [list "hold endpoints under 0 in the flow: [llength $left]" {*}[lrange $left 0 49]]
puts "eco: [llength $swaps] swaps, [llength $left] hold endpoints under 0"

orfs_write_db $::env(RESULTS_DIR)/$to.odb
orfs_write_sdc $::env(RESULTS_DIR)/$to.sdc
