# -----------------------------------------------------------------------------
# eco_route.tcl  Detailed routing of the routing ECO
# -----------------------------------------------------------------------------
# Reads 5_4_eco.odb, which flow/eco.tcl wrote with the ECO's cells placed and
# the nets to route without wires but with guides, and writes
# 5_5_eco_route.odb. The nets to route are the signal nets with two or more
# pins and no wire.
#
# ECO_ROUTE_MODE = held: every routed net is held. Its wire is set aside,
# its shapes become special wiring, and the net is made special, so that the
# detailed router takes them as fixed and routes only the nets without
# wires. A held net farther than ECO_HELD_MARGIN_UM from every net to route
# is hidden from the router instead (special, without shapes). Afterwards
# each held net loses its special wiring and gets its own wire back, so its
# routing is exactly that of the routed block (the Makefile compares the
# wire signatures). The preferred access points that the routing stage
# stored are cleared first: with them, the router crashed while writing its
# own (runs/closure, section 14). The router runs to ECO_HELD_END_ITERATION.
# A violation left between a routed net and a held one releases the held
# net: the stage stops, leaving 5_5_eco_route.retry, and the Makefile runs
# the next attempt in a new session, which routes the released nets from
# their guides with the ECO's nets; up to ECO_HELD_ATTEMPTS attempts. A
# violation left on a routed net in the last attempt stops the stage, and
# those that name only held nets and cells are counted in the report (the
# sign-off's drc check reads the result).
#
# ECO_ROUTE_MODE = incremental: every other net keeps its regular wire, and
# the router, run to convergence, routes the nets without wires and may
# reroute any net where it mends a violation. The preferred access points
# that the routing stage stored are cleared first: with them stored, the
# router stopped twice with DRT-1231 on a pin that no change touched
# (runs/closure, sections 11 and 14), and with them cleared its own pin
# access finds a point for every cell pin of the block. DRT-1231 releases
# the net that it names, which the next attempt, in a new session, routes
# from its guides; up to ECO_ROUTE_ATTEMPTS attempts. Violations left when
# the router ends stop the stage.
#
# ECO_ROUTE_MODE = all: flow/eco.tcl took the wires off every signal net,
# and the router routes the whole block from its guides, as the routing
# stage did; DRT-1231 makes the net it names lose its wires, and the router
# starts again, up to ECO_ROUTE_ATTEMPTS times.
# The stage's own lines in order with the router's, in the log
fconfigure stdout -buffering line
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SGE_FLOW)/drc_report.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set block  [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_5_eco_route.rpt
# Attempt of mode held (the Makefile starts the next session while this one
# leaves the retry file), and the held nets that earlier attempts released
set attempt $::env(SGE_ECO_ROUTE_ATTEMPT)
set released_file $::env(REPORTS_DIR)/5_5_eco_route_released.txt
set retry_file $::env(REPORTS_DIR)/5_5_eco_route.retry
file delete -force $retry_file
if { $attempt == 1 } {
  file delete -force $report
  close [open $released_file w]
}
set mode $::env(ECO_ROUTE_MODE)
# Mode incremental: the nets of ECO_ROUTE_RELEASE_PINS are released from the
# first attempt on
if { $attempt == 1 && $mode eq "incremental" } {
  set handle [open $released_file a]
  foreach pin_name $::env(ECO_ROUTE_RELEASE_PINS) {
    # The database escapes the brackets of flattened instance names
    set iterm [$block findITerm $pin_name]
    if { $iterm eq "NULL" } {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
    }
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      puts "eco_route: release pin $pin_name: not in the block, skipped"
      set skipped [open $report a]
      puts $skipped "release pin $pin_name: not in the block, skipped"
      close $skipped
      continue
    }
    puts $handle [[$iterm getNet] getName]
    puts "eco_route: release pin $pin_name: net [[$iterm getNet] getName] released"
  }
  close $handle
}
set handle [open $released_file]
set release_names [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  if { $name ne "" } {
    dict set release_names $name 1
  }
}
close $handle
if { $mode ni {held incremental all} } {
  error "eco_route: ECO_ROUTE_MODE must be held, incremental or all, not $mode"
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
  if { [$net getWire] ne "NULL" && [dict exists $release_names [$net getName]] } {
    # Released by an earlier attempt: routed again from its guides
    odb::dbWire_destroy [$net getWire]
    lappend to_route $net
  } elseif { [$net getWire] ne "NULL" } {
    lappend routed $net
  } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend to_route $net
  }
}
report_lines $report [list "attempt: $attempt" "mode: $mode" "nets to route: [llength $to_route], of them released: [dict size $release_names]" "routed nets: [llength $routed]"]
if { [dict size $release_names] > 0 && $mode eq "all" } {
  error "eco_route: released nets in mode $mode"
}
if { [llength $to_route] == 0 } {
  error "eco_route: no net to route in 5_4_eco.odb"
}
if { $mode in {held incremental} && [llength $routed] == 0 } {
  error "eco_route: mode $mode, but no routed net to keep"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt -verbose 1]

# -----------------------------------------------------------------------------
# Routing the whole block from its guides
# -----------------------------------------------------------------------------
# The pin that the router's DRT-1231 names in this session's log, as
# {pin net}, or {} if the log names none. The error carries only the
# message's number; the pin is in the router's line of the log.
proc drt_1231_net { block } {
  flush stdout
  after 2000
  set log ""
  if { [info exists ::env(SGE_ECO_LOG)] && [file exists $::env(SGE_ECO_LOG)] } {
    set handle [open $::env(SGE_ECO_LOG)]
    set log [read $handle]
    close $handle
  }
  set found [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if { [llength $found] == 0 } {
    return {}
  }
  set name [lindex $found end]
  # The router names the pin as the database does, brackets escaped
  set split [string last "/" $name]
  set inst [$block findInst [string range $name 0 [expr { $split - 1 }]]]
  if { $inst eq "NULL" } {
    error "eco_route: DRT-1231 on $name, an instance that the database does not hold"
  }
  set iterm [$inst findITerm [string range $name [expr { $split + 1 }] end]]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "eco_route: DRT-1231 on $name, a pin without a net"
  }
  return [list $name [$iterm getNet]]
}

# The detailed router can stop with DRT-1231 (a pin without an access point)
# on a net whose wires it kept. That net then loses its wires too, and the
# router starts again, up to ECO_ROUTE_ATTEMPTS times.
proc route_with_retries { block route_args } {
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route {*}$route_args } message] } {
      return
    }
    set found [drt_1231_net $block]
    if { $attempt >= $::env(ECO_ROUTE_ATTEMPTS) || ![string match "*DRT-1231*" $message] || $found eq {} } {
      error "eco_route: detailed routing failed: $message"
    }
    lassign $found name net
    puts "eco_route: DRT-1231 at $name, net [$net getName] loses its wires, attempt [expr { $attempt + 1 }]"
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# -----------------------------------------------------------------------------
# Routing with every other net held
# -----------------------------------------------------------------------------
# Bounding box {x0 y0 x1 y1} of a net's pins and guides, or {} if it has
# neither
proc net_box { net } {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  if { [llength $boxes] == 0 } {
    return {}
  }
  set box [lindex $boxes 0]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  foreach box $boxes {
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Metal rectangles {layer x0 y0 x1 y1} of a wire: its segments, and the
# metal boxes of its vias
proc wire_rects { wire } {
  set rects {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $item] } {
      set shape [$item cget -shape]
      if { [$shape isVia] } {
        set point [$item cget -point]
        set x [$point getX]
        set y [$point getY]
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if { [$layer getType] eq "ROUTING" } {
            lappend rects [list [$layer getName] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
                             [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
          }
        }
      } else {
        lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $rects
}

# Bins of BIN database units that a rectangle, widened by GROW, covers
proc rect_bins { x0 y0 x1 y1 grow bin } {
  set bins {}
  for { set i [expr { ($x0 - $grow) / $bin }] } { $i <= ($x1 + $grow) / $bin } { incr i } {
    for { set j [expr { ($y0 - $grow) / $bin }] } { $j <= ($y1 + $grow) / $bin } { incr j } {
      lappend bins "$i,$j"
    }
  }
  return $bins
}

# Corner-to-corner pairs: a rectangle of RECTS (routed nets) and one of the
# held shapes in BINS on the same layer that lie diagonal to each other,
# closer than LIMIT database units. The router does not report these
# against held shapes (runs/closure, section 14), and the kit's deck does
# (M2.S.6, M3.S.6 and the like: corner-to-corner spacing of 20 nm).
proc corner_pairs { rects bins limit bin } {
  set pairs {}
  foreach rect $rects {
    lassign $rect net layer x0 y0 x1 y1
    foreach key [rect_bins $x0 $y0 $x1 $y1 $limit $bin] {
      if { ![dict exists $bins $key] } {
        continue
      }
      foreach other [dict get $bins $key] {
        lassign $other held held_layer hx0 hy0 hx1 hy1
        if { $held_layer ne $layer } {
          continue
        }
        set dx [expr { max($hx0 - $x1, $x0 - $hx1) }]
        set dy [expr { max($hy0 - $y1, $y0 - $hy1) }]
        if { $dx > 0 && $dy > 0 && $dx * $dx + $dy * $dy < $limit * $limit } {
          lappend pairs [list $net $held $layer [expr { max($x0, $hx0) }] [expr { max($y0, $hy0) }]]
        }
      }
    }
  }
  return [lsort -unique $pairs]
}

# A held net's wire as special wiring: one rectangle for each segment and
# one via for each via of its wire. The router reads special wiring as fixed
# shapes; a net made special that keeps its regular wire is routed again
# from that wire like any other (runs/closure, section 14).
proc hold_as_special { net wire } {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $item] } {
      set shape [$item cget -shape]
      if { [$shape isVia] } {
        set point [$item cget -point]
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
}

proc route_held { block routed to_route route_args report } {
  # The window: each net to route's pins and guides, widened by
  # ECO_HELD_MARGIN_UM on every side. A held net whose pins and guides lie
  # outside every window is hidden from the router (its wire set aside, no
  # special wiring), since the router passes the whole block in each
  # iteration and checks every held shape it is given; the routed nets stay
  # within their guides and the router's reach around them, well inside the
  # margin.
  set margin [expr { round($::env(ECO_HELD_MARGIN_UM) * [$block getDbUnitsPerMicron]) }]
  set windows {}
  foreach net $to_route {
    set box [net_box $net]
    if { $box eq {} } {
      error "eco_route: net to route [$net getName] has no pin and no guide"
    }
    lassign $box x0 y0 x1 y1
    lappend windows [list [expr { $x0 - $margin }] [expr { $y0 - $margin }] [expr { $x1 + $margin }] [expr { $y1 + $margin }]]
  }
  # Bins of 2 um that the guides of the nets to route cover, widened by 1 um:
  # held shapes there are kept for the corner check after routing
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr { 2 * $dbu }]
  set corner [expr { round($::env(ECO_HELD_CORNER_UM) * $dbu) }]
  set guide_bins [dict create]
  foreach net $to_route {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach key [rect_bins [$box xMin] [$box yMin] [$box xMax] [$box yMax] $dbu $bin] {
        dict set guide_bins $key 1
      }
    }
  }
  set held_bins [dict create]
  set originals {}
  set held [dict create]
  set hidden 0
  foreach net $routed {
    set box [net_box $net]
    set near [expr { $box eq {} }]
    if { !$near } {
      lassign $box x0 y0 x1 y1
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if { $x0 <= $wx1 && $x1 >= $wx0 && $y0 <= $wy1 && $y1 >= $wy0 } {
          set near 1
          break
        }
      }
    }
    set original [$net getWire]
    if { $near } {
      hold_as_special $net $original
      dict set held "net:[$net getName]" 1
      foreach rect [wire_rects $original] {
        lassign $rect layer x0 y0 x1 y1
        set keys [rect_bins $x0 $y0 $x1 $y1 0 $bin]
        foreach key $keys {
          if { [dict exists $guide_bins $key] } {
            foreach key $keys {
              dict lappend held_bins $key [list "net:[$net getName]" {*}$rect]
            }
            break
          }
        }
      }
    } else {
      incr hidden
    }
    $original detach
    $net setSpecial
    $net clearGuides
    lappend originals $original
  }
  # The routing stage's preferred access points: with them stored, the
  # router crashed in writing its own (dbITerm::setAccessPoint) on a block
  # with special signal nets
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  report_lines $report [list "held nets within $::env(ECO_HELD_MARGIN_UM) um of a net to route: [expr { [llength $routed] - $hidden }], hidden from the router: $hidden"]
  # Names of the routed nets and of their cells, as the router's report
  # gives them
  set names [dict create]
  foreach net $to_route {
    dict set names "net:[$net getName]" 1
    foreach iterm [$net getITerms] {
      dict set names "inst:[[$iterm getInst] getName]" 1
    }
  }
  # The router runs to ECO_HELD_END_ITERATION. A violation between a routed
  # net and a held one that is left at the end releases the held net: the
  # next attempt, in a session of its own (the router reads the database
  # only once a session), routes it from its guides with the ECO's nets, and
  # it keeps its new wire. On the routed block, three shorts on M2 between
  # new wires and held ones stayed after four iterations.
  set code [catch { detailed_route {*}$route_args -droute_end_iter $::env(ECO_HELD_END_ITERATION) } message]
  set ours {}
  set lines {}
  if { !$code } {
    lassign [split_violations [read_violations $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt] $names] ours held_only
    lappend lines "router run to iteration $::env(ECO_HELD_END_ITERATION): violations naming only held nets and cells $held_only, naming a routed net or its cells [llength $ours]"
    # Corner-to-corner spacing between the new wires and held shapes
    set rects {}
    foreach net $to_route {
      if { [$net getWire] ne "NULL" } {
        foreach rect [wire_rects [$net getWire]] {
          lappend rects [list "net:[$net getName]" {*}$rect]
        }
      }
    }
    set pairs [corner_pairs $rects $held_bins $corner $bin]
    lappend lines "corner check: [llength $rects] new rectangles, [llength $pairs] held shapes diagonal and closer than $::env(ECO_HELD_CORNER_UM) um"
    foreach pair $pairs {
      lassign $pair net other layer x y
      lappend ours [format "Corner spacing (flow check) on %s: %s %s at (%.3f, %.3f)" $layer $net $other \
                      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    }
  }
  # Every held net gets its own wire back, whatever the router did
  foreach net $routed original $originals {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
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
  if { [llength $ours] == 0 } {
    return
  }
  set release {}
  foreach line $ours {
    foreach source [regexp -all -inline {net:\S+} $line] {
      if { [dict exists $held $source] && $source ni $release } {
        lappend release $source
      }
    }
  }
  if { [llength $release] > 0 && $::env(SGE_ECO_ROUTE_ATTEMPT) < $::env(ECO_HELD_ATTEMPTS) } {
    set handle [open $::env(REPORTS_DIR)/5_5_eco_route_released.txt a]
    foreach source $release {
      puts $handle [string range $source 4 end]
    }
    close $handle
    report_lines $report [list "released for the next attempt: [join $release " "]"]
    close [open $::env(REPORTS_DIR)/5_5_eco_route.retry w]
  }
  error "eco_route: [llength $ours] violations on the routed nets"
}

# -----------------------------------------------------------------------------
# Routing with every other net kept as it is
# -----------------------------------------------------------------------------
proc route_incremental { block route_args report } {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  # Non-default rules off: run again on the routed gcd, the router left M1
  # spacing violations at the clock net that keeps the clock tree's rule
  # until its iteration 3, and none with the rule taken off (runs/closure,
  # section 16). The wires keep their widths and vias.
  set ndr_nets 0
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] ne "NULL" } {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  report_lines $report [list "non-default rules taken off: $ndr_nets nets"]
  set last $::env(ECO_ROUTE_END_ITERATION)
  if { [catch { detailed_route {*}$route_args -droute_end_iter $last } message] } {
    set found {}
    if { [string match "*DRT-1231*" $message] } {
      set found [drt_1231_net $block]
    }
    if { $found eq {} || $::env(SGE_ECO_ROUTE_ATTEMPT) >= $::env(ECO_ROUTE_ATTEMPTS) } {
      error "eco_route: detailed routing failed: $message"
    }
    lassign $found name net
    set handle [open $::env(REPORTS_DIR)/5_5_eco_route_released.txt a]
    puts $handle [$net getName]
    close $handle
    report_lines $report [list "DRT-1231 at $name: net [$net getName] released for the next attempt"]
    close [open $::env(REPORTS_DIR)/5_5_eco_route.retry w]
    error "eco_route: detailed routing stopped with DRT-1231 at $name"
  }
  set left [read_violations $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt]
  report_lines $report [list "router run to convergence (at most iteration $last): violations left [llength $left]" {*}$left]
  if { [llength $left] > 0 } {
    error "eco_route: [llength $left] violations left by the router"
  }
}

if { $mode eq "held" } {
  if { [catch { route_held $block $routed $to_route $route_args $report } message] } {
    puts $::errorInfo
    error $message
  }
} elseif { $mode eq "incremental" } {
  if { [catch { route_incremental $block $route_args $report } message] } {
    puts $::errorInfo
    error $message
  }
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
  if { $mode ne "all" } {
    error "eco_route: repair_antennas added diodes, which mode $mode does not route"
  }
  route_with_retries $block $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_route_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# No extraction here: it would rewrite the wires of the database saved
# below. The swaps that follow extract the result in a session of their own.
# The routed nets, for flow/eco_route_check.tcl
set handle [open $::env(REPORTS_DIR)/5_5_eco_route_nets.txt w]
foreach net $to_route {
  puts $handle [$net getName]
}
close $handle
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_route.sdc
