# -----------------------------------------------------------------------------
# eco_route.tcl  Detailed routing of the routing ECO
# -----------------------------------------------------------------------------
# Reads 5_4_eco.odb, which flow/eco.tcl wrote with the ECO's cells placed and
# the nets to route without wires but with guides, and writes
# 5_5_eco_route.odb. The nets to route are the signal nets with two or more
# pins and no wire.
#
# ECO_ROUTE_MODE = held: every routed net is held. Its wire is set aside, a
# copy of it is attached to the net, and the net is made special, so that
# the detailed router takes its shapes as fixed and routes only the nets
# without wires. Afterwards each held net gets its own wire back, so its
# routing is exactly that of the routed block (the Makefile compares the
# wire signatures). Access points come from pin_access, run on the whole
# block before the nets are held (with held nets, the router's own pin
# access stops with DRT-0300). The router sees violations between held
# shapes that it cannot mend, so it runs one iteration, and more, up to
# ECO_HELD_END_ITERATION, only while violations name a routed net or a cell
# on one; such a violation left at the end stops the stage, and those that name only held nets and cells are counted
# in the report (the sign-off's drc check reads the result).
#
# ECO_ROUTE_MODE = all: flow/eco.tcl took the wires off every signal net,
# and the router routes the whole block from its guides, as the routing
# stage did; DRT-1231 makes the net it names lose its wires, and the router
# starts again, up to ECO_ROUTE_ATTEMPTS times.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SGE_FLOW)/drc_report.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set block  [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_5_eco_route.rpt
file delete -force $report
set mode $::env(ECO_ROUTE_MODE)
if { $mode ni {held all} } {
  error "eco_route: ECO_ROUTE_MODE must be held or all, not $mode"
}

proc report_lines { report lines } {
  set handle [open $report a]
  puts $handle [join $lines "\n"]
  close $handle
  foreach line $lines { puts "eco_route: $line" }
}

# Signal nets that need routing, and those that are routed
set to_route {}
set routed {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    lappend routed $net
  } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend to_route $net
  }
}
report_lines $report [list "mode: $mode" "nets to route: [llength $to_route]" "routed nets: [llength $routed]"]
if { [llength $to_route] == 0 } {
  error "eco_route: no net to route in 5_4_eco.odb"
}
if { $mode eq "held" && [llength $routed] == 0 } {
  error "eco_route: mode held, but no routed net to hold"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt -verbose 1]

# -----------------------------------------------------------------------------
# Routing the whole block from its guides
# -----------------------------------------------------------------------------
# The detailed router can stop with DRT-1231 (a pin without an access point)
# on a net whose wires it kept. That net then loses its wires too, and the
# router starts again, up to ECO_ROUTE_ATTEMPTS times.
proc route_with_retries { block route_args } {
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route {*}$route_args } message] } {
      return
    }
    # The error carries only the message's number; the pin is in the
    # router's line of this session's log.
    flush stdout
    after 2000
    set log ""
    if { [info exists ::env(SGE_ECO_LOG)] && [file exists $::env(SGE_ECO_LOG)] } {
      set handle [open $::env(SGE_ECO_LOG)]
      set log [read $handle]
      close $handle
    }
    set found [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if { $attempt >= $::env(ECO_ROUTE_ATTEMPTS) || ![string match "*DRT-1231*" $message] || [llength $found] == 0 } {
      error "eco_route: detailed routing failed: $message"
    }
    set name [lindex $found end]
    # The router names the pin as the database does, brackets escaped
    set split [string last "/" $name]
    set inst [$block findInst [string range $name 0 [expr { $split - 1 }]]]
    if { $inst eq "NULL" } {
      error "eco_route: detailed routing failed on $name, an instance that the database does not hold: $message"
    }
    set iterm [$inst findITerm [string range $name [expr { $split + 1 }] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "eco_route: detailed routing failed on $name, a pin without a net: $message"
    }
    set net [$iterm getNet]
    puts "eco_route: DRT-1231 at $name, net [$net getName] loses its wires, attempt [expr { $attempt + 1 }]"
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# -----------------------------------------------------------------------------
# Routing with every other net held
# -----------------------------------------------------------------------------
proc route_held { block routed to_route route_args report } {
  # Access points of every pin, while no net is special
  pin_access
  set originals {}
  foreach net $routed {
    set original [$net getWire]
    $original detach
    set copy [odb::dbWire_create $net]
    $copy append $original
    $net setSpecial
    $net clearGuides
    lappend originals $original
  }
  # Names of the routed nets and of their cells, as the router's report
  # gives them
  set names [dict create]
  foreach net $to_route {
    dict set names "net:[$net getName]" 1
    foreach iterm [$net getITerms] {
      dict set names "inst:[[$iterm getInst] getName]" 1
    }
  }
  # Each optimization iteration passes the whole block, so the router first
  # runs one; only if violations on the routed nets remain does it run
  # again, up to ECO_HELD_END_ITERATION iterations.
  set code 0
  set lines {}
  foreach end_iteration [list 1 $::env(ECO_HELD_END_ITERATION)] {
    set code [catch { detailed_route {*}$route_args -droute_end_iter $end_iteration -no_pin_access } message]
    if { $code } {
      break
    }
    lassign [split_violations [read_violations $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt] $names] ours held_only
    lappend lines "router run to iteration $end_iteration: violations naming only held nets and cells $held_only, naming a routed net or its cells [llength $ours]"
    if { [llength $ours] == 0 } {
      break
    }
  }
  # Every held net gets its own wire back, whatever the router did
  foreach net $routed original $originals {
    $net clearSpecial
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    $original attach $net
  }
  if { $code } {
    error "eco_route: detailed routing failed: $message"
  }
  report_lines $report [list {*}$lines {*}$ours]
  if { [llength $ours] > 0 } {
    error "eco_route: [llength $ours] violations on the routed nets"
  }
}

if { $mode eq "held" } {
  route_held $block $routed $to_route $route_args $report
} else {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
  route_with_retries $block $route_args
}

set unrouted {}
foreach net $to_route {
  if { [$net getWire] eq "NULL" } {
    lappend unrouted [$net getName]
  }
}
if { [llength $unrouted] > 0 } {
  error "eco_route: [llength $unrouted] nets left without wires: [lrange $unrouted 0 9]"
}

# The rerouted nets can break antenna rules: one round of diodes, then their
# nets are routed again (ASAP7 has no antenna rules, so no diode is expected)
if { [repair_antennas] } {
  if { $mode eq "held" } {
    error "eco_route: repair_antennas added diodes, which mode held does not route"
  }
  route_with_retries $block $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_route_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# No extraction here: it would rewrite the wires of the database saved
# below. The swaps that follow extract the result in a session of their own.
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_route.sdc
