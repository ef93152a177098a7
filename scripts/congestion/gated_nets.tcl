# -----------------------------------------------------------------------------
# gated_nets.tcl  Driver and sinks of the clock nets of one window value
# -----------------------------------------------------------------------------
# Run as: READ_ODB=build/flow/results/asap7/sge/base/4_cts.odb \
#         openroad -no_init -no_splash -exit scripts/congestion/gated_nets.tcl
read_db $::env(READ_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc loc {i} { set b [$i getBBox]; return [format "(%.1f, %.1f)" [expr {[$b xMin]/$::dbu}] [expr {[$b yMin]/$::dbu}]] }
foreach pat {*gen_slot??1??.gen_value??12??*value_clk* *gen_slot??4??.gen_value??3??*value_clk*} {
foreach net [$block getNets] {
  if {![string match $pat [$net getName]]} continue
  set drv ""; set sinks {}
  foreach it [$net getITerms] { if {[$it isOutputSignal]} {set drv "[[$it getInst] getName] [[[$it getInst] getMaster] getName] [loc [$it getInst]]"} else { lappend sinks "[[[$it getInst] getMaster] getName] [loc [$it getInst]]" } }
  puts "NET [$net getName]\n  drv $drv\n  sinks [llength $sinks]: [lrange $sinks 0 11]"
}
}
exit
