# -----------------------------------------------------------------------------
# eco_hold.tcl  Hold cells on the routed ECO, the second round of the ECO
# -----------------------------------------------------------------------------
# Reads the routed result of the routing ECO after its swaps (SGE_ECO_FROM),
# with the parasitics that flow/extract.tcl wrote from it (SGE_ECO_SPEF), and
# puts a hold cell in front of each endpoint whose hold slack over the slow
# and fast corners reads under ECO_HOLD_MARGIN_PS. The new cells are
# legalized with every other cell locked, and the nets on their pins lose
# their wires and get new guides. The result is SGE_ECO_TO.odb, which the
# routing ECO's scripts (flow/eco_route.tcl, flow/eco_route_check.tcl) route
# as they route the first round.
#
# Why a second round: routing the first round's hold cells changes the wires
# of the nets that they are put on, and with them the hold of the other
# endpoints on those nets. In run handoff, u_prepare_q d3_bitmap[10] lost the
# pin of gen_queue[0].line[162] to a hold cell, and gen_queue[1].line[162] on
# the same net went from +0.18 to -0.59 ps at the fast corner;
# request_record[34] of u_gather_p took gen_record[2].record[34] from +0.39
# to -0.27 ps and gen_record[3].record[34] from +1.15 to +0.60 ps. The swaps
# after it found no slower flavor for the first two. The first round's plan
# and swaps take only the endpoints under 0, since hold_endpoints
# (flow/eco_common.tcl) lists only the violated lines of its report; this
# script reads the paths as objects and applies its margin.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SGE_FLOW)/eco_common.tcl
load_routed

set spef   $::env(RESULTS_DIR)/$::env(SGE_ECO_SPEF).spef
set to     $::env(SGE_ECO_TO)
set report $::env(REPORTS_DIR)/$to.rpt
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set margin $::env(ECO_HOLD_MARGIN_PS)
set target $::env(ECO_HOLD_TARGET_PS)
set setup_guard $::env(ECO_VT_SETUP_GUARD_PS)
file delete -force $report

read_wires $spef
append_report $report [timing_summary "routed, before the hold ECO"]

# Endpoint pins and ports whose worst hold slack over the loaded corners is
# under MARGIN (ps), worst first
proc hold_endpoints_under { margin } {
  set names {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set slack [expr { [$path_end slack] * 1e12 }]
    if { $slack < $margin } {
      set name [get_full_name [get_property $path_end endpoint]]
      if { $name ni $names } {
        lappend names $name
      }
    }
  }
  return $names
}

set endpoints [hold_endpoints_under $margin]
puts "eco_hold: [llength $endpoints] endpoints under $margin ps of hold"

# The kit's hold cells in R, with their delay at FF and at SS in ps: the first
# entries of their tables in the RVT Liberty (5 ps input slew, 0.36 fF load),
# as in flow/eco.tcl. The smallest cell that raises the endpoint to
# ECO_HOLD_TARGET_PS is taken, if the endpoint keeps ECO_VT_SETUP_GUARD_PS of
# setup after its slow delay.
set hold_cells {
  HB1xp67_ASAP7_75t_R 13.1 24.2
  HB2xp67_ASAP7_75t_R 19.8 37.6
  HB3xp67_ASAP7_75t_R 27.1 52.5
  HB4xp67_ASAP7_75t_R 35.2 68.8
}
set choices {}
set lines {}
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    lappend lines [format "%-64s a port, left" $name]
    continue
  }
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  set shortfall [expr { $target - $hold }]
  foreach {cell fast slow} $hold_cells {
    if { $fast >= $shortfall } {
      break
    }
  }
  if { $setup - $slow < $setup_guard } {
    lappend lines [format "%-64s hold %6.2f ps, setup %7.2f ps: %s would leave setup under the guard, left" \
                     $name $hold $setup $cell]
    continue
  }
  lappend choices [list $name $cell $hold $setup]
}

if { [llength $choices] == 0 } {
  # Nothing to place: the database is written as it was read
  append_report $report [list "== hold cells: 0 of [llength $endpoints] endpoints under $margin ps" {*}$lines \
                           "nets to route again: 0"]
  puts "eco_hold: no hold cells"
  orfs_write_db $::env(RESULTS_DIR)/$to.odb
  orfs_write_sdc $::env(RESULTS_DIR)/$to.sdc
} else {
  remove_fillers
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental

  # Each cell stands at its endpoint's cell, as in flow/eco.tcl; the detailed
  # placer below moves it to the nearest free sites.
  set index 0
  foreach item $choices {
    lassign $item name cell hold setup
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_last_hold_$index -net_name eco_last_hold_net_$index
    incr index
  }

  # Only the new cells move: every other placed cell is locked for the
  # detailed placer, and a locked cell that moved stops the script.
  set new_cells {}
  set locked {}
  foreach inst [$block getInsts] {
    if { ![dict exists $locations [$inst getName]] } {
      lappend new_cells $inst
      if { [$inst getPlacementStatus] ne "PLACED" } {
        $inst setPlacementStatus PLACED
      }
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if { [llength $new_cells] != [llength $choices] } {
    error "eco_hold: [llength $new_cells] new cells for [llength $choices] hold cells"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation] } {
      error "eco_hold: $name moved in the legalization"
    }
  }

  # The nets on the new cells' pins: each endpoint's old net, which lost the
  # endpoint's pin, and the new net between the cell and the endpoint
  set nets [dict create]
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  foreach item $choices {
    lassign $item name cell hold setup
    set pin [get_pins $name]
    lappend lines [format "%-64s %-20s hold %6.2f -> %6.2f ps, setup %7.2f -> %7.2f ps (new nets unextracted)" \
                     $name $cell $hold [get_property $pin slack_min] $setup [get_property $pin slack_max]]
  }
  append_report $report [list "== hold cells: [llength $choices] of [llength $endpoints] endpoints under $margin ps" \
                           {*}$lines "nets to route again: [dict size $nets]" "routing mode: $::env(ECO_ROUTE_MODE)"]
  puts "eco_hold: [llength $choices] hold cells, [dict size $nets] nets to route again"

  orfs_write_db $::env(RESULTS_DIR)/$to.odb
  orfs_write_sdc $::env(RESULTS_DIR)/$to.sdc
}
