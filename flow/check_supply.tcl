# -----------------------------------------------------------------------------
# check_supply.tcl  Stop the flow on an unconnected supply pin
# -----------------------------------------------------------------------------
source $::env(SGE_FLOW)/layer_rc.tcl

set block    [ord::get_db_block]
set problems 0

# Every supply pin on a net of its kind
foreach instance [$block getInsts] {
  foreach pin [$instance getITerms] {
    set kind [$pin getSigType]
    if { $kind ne "POWER" && $kind ne "GROUND" } {
      continue
    }
    set net [$pin getNet]
    if { $net eq "NULL" || [$net getSigType] ne $kind } {
      puts "check_supply: [$instance getName]/[[$pin getMTerm] getName] is not on a $kind net"
      incr problems
    }
  }
}

# Every supply net one connected grid with block pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" || [llength [$net getBTerms]] == 0 } {
    puts "check_supply: $net_name has no block pin"
    incr problems
    continue
  }
  if { [catch { check_power_grid -net $net_name } message] } {
    puts "check_supply: $net_name grid: $message"
    incr problems
  }
}

if { $problems > 0 } {
  utl::error FLW 940 "$problems supply problem(s) after the power grid"
}
utl::info FLW 941 "check_supply: every supply pin is connected and both grids are whole"
