# -----------------------------------------------------------------------------
# eco_route_check.tcl  The detailed router's check of the routing ECO's result
# -----------------------------------------------------------------------------
# Reads 5_5_eco_route.odb in a session of its own, with every net a regular
# one again, and runs the router's DRC check (drt::check_drc) over each
# routed net's pins and guides, widened by 1 um. In mode held, the router
# reported shorts against held shapes but no spacing, end-of-line or
# corner-spacing violation (runs/closure, section 14), so there a violation
# that names a routed net stops the stage, and the other nets that it names
# are released for the next attempt (5_5_eco_route_released.txt,
# 5_5_eco_route.retry) while ECO_HELD_ATTEMPTS allows.
# In mode incremental the router checks every wire itself, and the
# violations found here are only reported: in run handoff this check found a
# corner spacing on M2 that the router had ended at 0 and that the
# sign-off's routing and drc checks passed on the same routed block.
# Violations that name only other nets and cells were on the routed block
# before the ECO and are counted in the report.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SGE_FLOW)/drc_report.tcl
fconfigure stdout -buffering line
load_design 5_5_eco_route.odb 5_5_eco_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/5_5_eco_route.rpt
set retry_file $::env(REPORTS_DIR)/5_5_eco_route.retry
file delete -force $retry_file

proc report_lines { report lines } {
  set handle [open $report a]
  puts $handle [join $lines "\n"]
  close $handle
  foreach line $lines { puts "eco_route_check: $line" }
}

# The routed nets, and the report's names of them and of their cells
set handle [open $::env(REPORTS_DIR)/5_5_eco_route_nets.txt]
set routed {}
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "eco_route_check: routed net $name is not in 5_5_eco_route.odb"
  }
  lappend routed $net
}
close $handle
if { [llength $routed] == 0 } {
  error "eco_route_check: no routed net listed"
}
# Only the nets count: on the routed block read again, the check also marks
# cells' own shapes against wires that the routing stage left at 0
# violations (runs/closure, section 11)
set names [dict create]
foreach net $routed {
  dict set names "net:[$net getName]" 1
}

# One check a routed net, over its pins and guides widened by 1 um
set ours {}
set others 0
set seen [dict create]
foreach net $routed {
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
  foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
  foreach guide [$net getGuides] { lappend boxes [$guide getBox] }
  if { [llength $boxes] == 0 } {
    error "eco_route_check: routed net [$net getName] has no pin and no guide"
  }
  set x0 [[lindex $boxes 0] xMin]; set y0 [[lindex $boxes 0] yMin]
  set x1 [[lindex $boxes 0] xMax]; set y1 [[lindex $boxes 0] yMax]
  foreach box $boxes {
    set x0 [expr { min($x0, [$box xMin]) }]; set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]; set y1 [expr { max($y1, [$box yMax]) }]
  }
  set file $::env(REPORTS_DIR)/5_5_eco_route_check.rpt
  file delete -force $file
  drt::check_drc -box [list [expr { $x0 - $dbu }] [expr { $y0 - $dbu }] [expr { $x1 + $dbu }] [expr { $y1 + $dbu }]] \
    -output_file $file
  lassign [split_violations [read_violations $file] $names] found held_only
  foreach line $found {
    # Boxes overlap, so a violation can be found twice
    if { ![dict exists $seen $line] } {
      dict set seen $line 1
      lappend ours $line
    }
  }
  incr others $held_only
}
report_lines $report [list "check over [llength $routed] routed nets: violations naming a routed net [llength $ours], naming only other nets and cells $others (counted again where boxes overlap)" {*}$ours]
if { [llength $ours] == 0 } {
  exit 0
}
set release {}
foreach line $ours {
  foreach source [regexp -all -inline {net:\S+} $line] {
    if { ![dict exists $names $source] && $source ni $release } {
      lappend release $source
    }
  }
}
if { $::env(ECO_ROUTE_MODE) eq "incremental" } {
  report_lines $report [list "mode incremental: [llength $ours] violations on the routed nets reported, not judged here"]
  exit 0
}
if { [llength $release] > 0 && $::env(SGE_ECO_ROUTE_ATTEMPT) < $::env(ECO_HELD_ATTEMPTS) && $::env(ECO_ROUTE_MODE) eq "held" } {
  set handle [open $::env(REPORTS_DIR)/5_5_eco_route_released.txt a]
  foreach source $release {
    puts $handle [string range $source 4 end]
  }
  close $handle
  report_lines $report [list "released for the next attempt: [join $release " "]"]
  close [open $retry_file w]
}
error "eco_route_check: [llength $ours] violations on the routed nets"
