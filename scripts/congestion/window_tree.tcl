# -----------------------------------------------------------------------------
# window_tree.tcl  Trial: the window's value-gate trees rebuilt by script
# -----------------------------------------------------------------------------
# Not part of the flow. Run in the flow's environment on a tree-stage database,
# for example:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk ... run \
#        RUN_SCRIPT=$PWD/scripts/congestion/window_tree.tcl RUN_LOG_NAME_STEM=window_tree
# For each of the window's 128 value gates it removes the two leaf drivers
# that the tree builder placed, makes the root a BUFx12f without the
# double-spacing rule, and drives each quarter of the value's 16 registers
# (split at the median x, then at each half's median y) from a BUFx12f at the
# quarter's centre. It writes 4_cts_tree.odb beside 4_cts.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_L]
set root_master [$db findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
proc center {inst} { set b [$inst getBBox]; return [list [expr {([$b xMin]+[$b xMax])/2}] [expr {([$b yMin]+[$b yMax])/2}]] }
set rebuilt 0; set removed 0; set added 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  if {![string match "u_intersect/u_window/gen_slot*gen_value*u_value_gate*" [$gate getName]]} continue
  set gnet [[$gate findITerm GCLK] getNet]
  set roots {}
  foreach it [$gnet getITerms] { if {[$it isInputSignal]} { lappend roots [$it getInst] } }
  if {[llength $roots] != 1} { puts "skip [$gate getName]: [llength $roots] loads"; continue }
  set root [lindex $roots 0]
  set rnet [[$root findITerm Y] getNet]
  set sinks {}
  set leaves {}
  foreach it [$rnet getITerms] {
    if {![$it isInputSignal]} continue
    set leaf [$it getInst]
    if {![string match "BUF*" [[$leaf getMaster] getName]]} { lappend sinks $it; continue }
    lappend leaves $leaf
    foreach it2 [[[$leaf findITerm Y] getNet] getITerms] { if {[$it2 isInputSignal]} { lappend sinks $it2 } }
  }
  # take the old leaves away
  foreach leaf $leaves {
    set lnet [[$leaf findITerm Y] getNet]
    foreach it [$lnet getITerms] { $it disconnect }
    odb::dbNet_destroy $lnet
    [$leaf findITerm A] disconnect
    odb::dbInst_destroy $leaf
    incr removed
  }
  foreach it $sinks { if {[$it getNet] ne "NULL"} { $it disconnect } }
  # quadrants: split by x at the median, then each half by y at its median
  set pts {}
  foreach it $sinks { lassign [center [$it getInst]] x y; lappend pts [list $x $y $it] }
  set pts [lsort -integer -index 0 $pts]
  set half [expr {[llength $pts] / 2}]
  set groups {}
  foreach part [list [lrange $pts 0 [expr {$half-1}]] [lrange $pts $half end]] {
    set part [lsort -integer -index 1 $part]
    set h [expr {[llength $part] / 2}]
    lappend groups [lrange $part 0 [expr {$h-1}]] [lrange $part $h end]
  }
  $root swapMaster $root_master
  # the root net now spans the window: no double-spacing rule on it
  $rnet setNonDefaultRule NULL
  set k 0
  foreach group $groups {
    if {[llength $group] == 0} continue
    set sx 0; set sy 0
    foreach p $group { incr sx [lindex $p 0]; incr sy [lindex $p 1] }
    set cx [expr {$sx / [llength $group]}]; set cy [expr {$sy / [llength $group]}]
    set name "[$root getName]_q$k"
    set leaf [odb::dbInst_create $block $leaf_master $name]
    $leaf setLocation $cx $cy
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $rnet
    set lnet [odb::dbNet_create $block "${name}_net"]
    $lnet setSigType CLOCK
    [$leaf findITerm Y] connect $lnet
    foreach p $group { [lindex $p 2] connect $lnet }
    incr k; incr added
  }
  incr rebuilt
}
puts "window trees rebuilt: $rebuilt, leaf buffers removed $removed, added $added"
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_cts_tree.odb
