# -----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed block
# -----------------------------------------------------------------------------
# Reads the routed database, extracts its wires, repairs slew, capacitance,
# setup and hold at the slow and fast corners with the extracted parasitics,
# reroutes only the nets whose pins changed or moved, and writes the database
# that the final reports and the GDS start from (6_1_fill.odb).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(SGE_SDC)

set spef   $::env(RESULTS_DIR)/5_4_eco.spef
set report $::env(REPORTS_DIR)/5_4_eco.rpt
set block  [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics of the routed wires, read for each corner
# -----------------------------------------------------------------------------
proc extract_wires { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

proc timing_summary { title } {
  set lines [list "== $title"]
  foreach name [sta::scenes] {
    set corner [sta::find_scene $name]
    lappend lines [format "%-6s setup WNS %9.2f ps  TNS %12.2f ps  hold WNS %9.2f ps  TNS %12.2f ps" $name \
                     [expr { [sta::worst_slack_scene $corner max] * 1e12 }] \
                     [expr { [sta::total_negative_slack_scene_cmd $corner max] * 1e12 }] \
                     [expr { [sta::worst_slack_scene $corner min] * 1e12 }] \
                     [expr { [sta::total_negative_slack_scene_cmd $corner min] * 1e12 }]]
  }
  lappend lines "max slew violations [sta::max_slew_violation_count]  max capacitance violations [sta::max_capacitance_violation_count]"
  foreach line $lines { puts $line }
  return $lines
}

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

extract_wires $spef
set summary [timing_summary "routed, before the ECO"]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
remove_fillers
set before [net_signatures $block]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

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

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
detailed_route {*}$route_args

# The rerouted nets can break antenna rules again: one round of diodes, then
# their nets are routed again.
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
extract_wires $spef
lappend summary {*}[timing_summary "routed, after the ECO"]
lappend summary "nets routed again: $rerouted"
set handle [open $report w]
puts $handle [join $summary "\n"]
close $handle

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
