# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# -----------------------------------------------------------------------------
set block    [ord::get_db_block]
set database [ord::get_db]

# Chains per clock
set chain_count(clk)      15
set chain_count(ring_clk) 1
set first_chain(clk)      0
set first_chain(ring_clk) 15

# Serpentine bands, eight rows high
set band_height [expr { 8 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

# Clock port behind a flop's clock pin, through clock gates and buffers
proc clock_source { net } {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [string match ICG* [$master getName]] } {
      return [clock_source [[[$iterm getInst] findITerm CLK] getNet]]
    }
    if { [string match BUF* [$master getName]] || [string match INV* [$master getName]] } {
      return [clock_source [[[$iterm getInst] findITerm A] getNet]]
    }
    utl::error FLW 920 "clock net [$net getName] is driven by [[$iterm getInst] getName], not a port or clock gate"
  }
  utl::error FLW 921 "clock net [$net getName] has no driver"
}

# Clock gate in front of a flop, or the clock port's name for an ungated flop
proc clock_gate { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { [string match ICG* [[$driver getMaster] getName]] } {
        return [$driver getName]
      }
      return [clock_gate [[$driver findITerm A] getNet]]
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Scan flops by clock and clock gate, and synchronizer pairs
set flops(clk)      {}
set flops(ring_clk) {}
array unset follower
array unset members
array unset groups
foreach instance [$block getInsts] {
  if { ![string match SDF* [[$instance getMaster] getName]] } {
    continue
  }
  set name [$instance getName]
  set clock [clock_source [[$instance findITerm CLK] getNet]]
  if { ![info exists chain_count($clock)] } {
    utl::error FLW 922 "scan flop $name is clocked by $clock, which has no chains"
  }

  # A synchronizer's second stage follows its first stage directly, so that no chain ends on a first stage
  # and the first stage still feeds one flip-flop only.
  if { [regexp {^(.*/u_sync_\w+)/q([\\\[$].*)$} $name -> prefix bit] } {
    continue
  }
  if { [regexp {^(.*/u_sync_\w+)/stage([\\\[$].*)$} $name -> prefix bit] } {
    set second [$block findInst "${prefix}/q${bit}"]
    if { $second eq "NULL" } {
      utl::error FLW 923 "synchronizer stage $name has no second stage ${prefix}/q${bit}"
    }
    set follower($name) $second
  }

  # Gated and ungated flops of a unit form separate groups, because the tree
  # puts gated registers about 70 ps ahead of the ungated ones and a shift
  # path between the two then misses hold. The gates of one unit stay in one
  # group: a window value gate's 16 registers lie across its slot's select
  # trees, so chains kept to one gate hopped 21.5 um a flop there.
  set gate [clock_gate [[$instance findITerm CLK] getNet]]
  set kind [expr { $gate eq $clock ? "free" : "gated" }]
  set unit [join [lrange [split $name /] 0 end-1] /]
  if { [llength [split $name /]] > 2 } {
    set unit [join [lrange [split $name /] 0 1] /]
  }
  set box [$instance getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend members($clock,$unit:$kind) [list $x $y $instance]
}

# Serpentine order of a list of {x y item}
proc serpentine { entries band_height } {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y item
    set band [expr { int($y) / $band_height }]
    lappend keyed [list $band [expr { $band % 2 ? -int($x) : int($x) }] $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Groups in serpentine order of their centres, each group in serpentine order
foreach group [array names members] {
  set clock [lindex [split $group ,] 0]
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $members($group) {
    set sum_x [expr { $sum_x + [lindex $entry 0] }]
    set sum_y [expr { $sum_y + [lindex $entry 1] }]
  }
  set count [llength $members($group)]
  lappend groups($clock) [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $group]
}
foreach clock {clk ring_clk} {
  foreach group [serpentine $groups($clock) $band_height] {
    lappend flops($clock) {*}[serpentine $members($group) $band_height]
  }
}

# Port net, behind the buffer that buffer_ports put after an input or a new one
proc input_net { block database port location } {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [string match BUF* [$master getName]] } {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }

  # An unread scan input has no port buffer, so one is added at the chain's first flop.
  set name   scan_buffer_[string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [$database findMaster BUFx2_ASAP7_75t_R] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set chain_net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $chain_net
  return $chain_net
}

# Output port: a tie drives it, perhaps through the buffer that buffer_ports added
proc output_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 925 "net [$net getName] has no driver"
}

proc connect_output { block database port chain_net location } {
  set net        [[$block findBTerm $port] getNet]
  set driver_pin [output_driver $net]
  set driver     [$driver_pin getInst]
  if { [string match BUF* [[$driver getMaster] getName]] } {
    set buffer  $driver
    set tie_net [[$buffer findITerm A] getNet]
    set tie     [[output_driver $tie_net] getInst]
    [$buffer findITerm A] disconnect
  } else {
    set tie     $driver
    set tie_net $net
    $driver_pin disconnect
    # A bracket in an instance name is lost on the SPEF round trip (STA-1648),
    # which left the port nets without parasitics, so the index takes an underscore.
    set name   scan_buffer_[string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [$database findMaster BUFx2_ASAP7_75t_R] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
  }
  [$buffer findITerm A] connect $chain_net
  if { ![string match TIE* [[$tie getMaster] getName]] } {
    utl::error FLW 926 "$port is driven by [$tie getName], not a tie cell"
  }

  # The tie goes once it drives nothing.
  if { $tie_net ne $net && [llength [$tie_net getITerms]] == 1 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  } elseif { $tie_net eq $net } {
    odb::dbInst_destroy $tie
  }
}

# Chains
set chain_report {}
foreach clock {clk ring_clk} {
  set ordered {}
  foreach instance $flops($clock) {
    lappend ordered $instance
    if { [info exists follower([$instance getName])] } {
      lappend ordered $follower([$instance getName])
    }
  }

  # Equal lengths; a cut never falls between a synchronizer's two stages
  set total [llength $ordered]
  set count $chain_count($clock)
  set start 0
  for { set chain 0 } { $chain < $count } { incr chain } {
    set end [expr { ($chain + 1) * $total / $count }]
    if { $end < $total && [info exists follower([[lindex $ordered [expr { $end - 1 }]] getName])] } {
      incr end
    }
    set chain_flops [lrange $ordered $start [expr { $end - 1 }]]
    set start $end
    set index [expr { $first_chain($clock) + $chain }]

    set previous_net [input_net $block $database "scan_in\[$index\]" [[lindex $chain_flops 0] getLocation]]
    set names {}
    foreach instance $chain_flops {
      set si [$instance findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$instance findITerm QN] getNet]
      lappend names [$instance getName]
    }
    set last [lindex $chain_flops end]
    connect_output $block $database "scan_out\[$index\]" $previous_net [$last getLocation]

    utl::info FLW 924 "scan chain $index on $clock: [llength $chain_flops] flops"
    lappend chain_report [list $index $clock [llength $chain_flops] $names]
  }
}

# Chain list for the scan flush simulation
set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file "{\"generator\": \"flow/scan_stitch.tcl\", \"chains\": \["
set separator ""
foreach chain $chain_report {
  lassign $chain index clock length names
  set quoted {}
  foreach name $names {
    lappend quoted "\"[string map {\\ \\\\ \" \\\"} $name]\""
  }
  puts -nonewline $file "$separator  {\"index\": $index, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"length\": $length,\n   \"flops\": \[[join $quoted ", "]\]}"
  set separator ",\n"
}
puts $file "\n\]}"
close $file
