# -----------------------------------------------------------------------------
# port_clocks.tcl  Clock insertion and skew at the port registers
# -----------------------------------------------------------------------------
# openroad -no_init -exit scripts/port_clocks.tcl with PORT_ODB, PORT_REPORT,
# and PORT_SPEF for a routed database (else placement parasitics).
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach library [glob $platform/asap7sc7p5t_*_${flavour}_SS_*.lib*] {
    read_liberty $library
  }
}
read_liberty $platform/fakeram_256x64.lib
read_liberty $platform/fakeregfile_64x64.lib
read_db $::env(PORT_ODB)

# A database without a built tree has no insertion delay to report
set tree_buffers [llength [get_cells -quiet clkbuf_*]]
if { $tree_buffers == 0 } {
  puts "port_clocks: $::env(PORT_ODB) has no clock tree"
  exit 1
}

set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc
if { [info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne "" } {
  read_spef $::env(PORT_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# Port groups by interface
set groups {
  tile     {tile_tdata[*] tile_tvalid tile_tlast}  {tile_tready}
  desc     {desc_data[*] desc_valid}               {desc_ready}
  res      {res_tready}                            {res_tdata[*] res_tuser[*] res_tvalid res_tlast}
  ring     {ring_in_data[*] ring_in_valid}         {ring_out_data[*] ring_out_valid}
}

set report [open $::env(PORT_REPORT) w]
puts $report [format "%-6s %-9s %9s %9s %9s %9s" group registers min_ps mean_ps max_ps skew_ps]
set failed 0
foreach {group inputs outputs} $groups {
  array unset delay

  # Capturing registers of the inputs
  foreach path_end [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1] {
    if { [$path_end is_check] && ![$path_end is_gated_clock] } {
      set delay([get_full_name [[$path_end pin] instance]]) [$path_end target_clk_delay]
    }
  }

  # Launching registers of the outputs, whose clock arrival is read at their own D input
  set launch_pins {}
  foreach path_end [find_timing_paths -to [get_ports $outputs] -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if { [get_property $pin is_register_clock] } {
        lappend launch_pins [get_pins -of_objects [$pin instance] -filter "name==D"]
      }
    }
  }
  if { [llength $launch_pins] > 0 } {
    foreach path_end [find_timing_paths -to $launch_pins -group_path_count 100000 -endpoint_path_count 1] {
      set delay([get_full_name [[$path_end pin] instance]]) [$path_end target_clk_delay]
    }
  }

  set values {}
  foreach name [array names delay] {
    lappend values [expr { $delay($name) * 1e12 }]
  }
  if { [llength $values] == 0 } {
    puts $report [format "%-6s %-9s" $group "none"]
    set failed 1
    continue
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr { $total + $value }]
  }
  set low  [lindex $sorted 0]
  set high [lindex $sorted end]
  puts $report [format "%-6s %9d %9.1f %9.1f %9.1f %9.1f" $group [llength $values] $low \
    [expr { $total / [llength $values] }] $high [expr { $high - $low }]]
  if { $high <= 0.0 } {
    set failed 1
  }
}
close $report

set file [open $::env(PORT_REPORT)]
puts [read $file]
close $file
if { $failed } {
  puts "port_clocks: a port group has no register or no clock insertion"
  exit 1
}
