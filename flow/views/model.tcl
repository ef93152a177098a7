# -----------------------------------------------------------------------------
# model.tcl  Liberty timing model of the block at one corner
# -----------------------------------------------------------------------------
# One corner a session: with several loaded, write_timing_model gives every
# view the slow corner's clock-to-output.
source [file dirname [info script]]/session.tcl
set corner $::env(VIEW_CORNER)

read_corner_liberty $corner
read_db $::env(VIEW_ODB)
read_spef $::env(VIEWS)/spef/sge_$corner.spef
read_sdc $::env(VIEWS)/lib/sge_func_model.sdc

write_timing_model -library_name sge_$corner -cell_name sge $::env(VIEWS)/lib/sge_$corner.lib

# Block timing of the compared arcs
# The worst port of each interface, timed with the SDC as read and again
# without its derates.
set arcs {
  tile_setup  setup   clk       from {tile_tdata[*] tile_tvalid tile_tlast}
  tile_hold   hold    clk       from {tile_tdata[*] tile_tvalid tile_tlast}
  res_output  output  clk       to   {res_tdata[*] res_tuser[*] res_tvalid res_tlast}
  ring_setup  setup   ring_clk  from {ring_in_data[*] ring_in_valid}
  ring_output output  ring_clk  to   {ring_out_data[*] ring_out_valid}
}

proc worst_path { kind direction ports } {
  set delay [expr { $kind eq "hold" ? "min" : "max" }]
  set path_end [lindex [find_timing_paths -$direction [get_ports $ports] -path_delay $delay] 0]
  if { $path_end eq "" } {
    error "model: no $delay path $direction $ports"
  }
  return $path_end
}

set ports {}
set derated {}
foreach {name kind clock direction group} $arcs {
  set path_end [worst_path $kind $direction $group]
  set point [get_property $path_end [expr { $direction eq "from" ? "startpoint" : "endpoint" }]]
  set port [get_full_name $point]
  lappend ports $port
  lappend derated [arc_value $kind $path_end]
}

unset_timing_derate
set report [open $::env(VIEWS)/reports/arcs_block_$corner.txt w]
foreach {name kind clock direction group} $arcs port $ports value $derated {
  set path_end [worst_path $kind $direction $port]
  puts $report [format "%-12s %-7s %-9s %-18s %10.1f %10.1f" $name $kind $clock $port $value [arc_value $kind $path_end]]
}
close $report
