# -----------------------------------------------------------------------------
# cell_density.tcl  Cell area and signal pins per 10 um square
# -----------------------------------------------------------------------------
# Run as: READ_ODB=build/flow/results/asap7/sge/base/4_cts.odb \
#         openroad -no_init -no_splash -exit scripts/congestion/cell_density.tcl
read_db $::env(READ_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin 10.0
array set area {}; array set win {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} continue
  if {[string match "*FILL*" [$m getName]] || [string match "TAP*" [$m getName]]} continue
  set b [$inst getBBox]
  set x [expr {int([$b xMin]/($dbu*$bin))}]; set y [expr {int([$b yMin]/($dbu*$bin))}]
  set a [expr {[$m getWidth]*[$m getHeight]/double($dbu*$dbu)}]
  set k "$x,$y"
  if {![info exists area($k)]} {set area($k) 0; set win($k) 0}
  set area($k) [expr {$area($k)+$a}]
  set n [$inst getName]
  if {[string match "u_intersect/u_window/*" $n] || [string match "u_intersect/gen_lane*u_picker/*" $n]} { set win($k) [expr {$win($k)+$a}] }
}
puts "density (%) per 10 um bin, rows from top; W = window+picker share"
for {set y 17} {$y >= 0} {incr y -1} {
  set line [format "%3d " [expr {$y*10}]]
  for {set x 0} {$x < 22} {incr x} { set k "$x,$y"; if {[info exists area($k)]} { append line [format "%3d" [expr {int(100*$area($k)/($bin*$bin))}]] } else { append line "  ." } }
  puts $line
}
puts "window+picker share (%)"
for {set y 17} {$y >= 0} {incr y -1} {
  set line [format "%3d " [expr {$y*10}]]
  for {set x 0} {$x < 22} {incr x} { set k "$x,$y"; if {[info exists area($k)]} { append line [format "%3d" [expr {int(100*$win($k)/($bin*$bin))}]] } else { append line "  ." } }
  puts $line
}
array set pins {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} continue
  set b [$inst getBBox]
  set k "[expr {int([$b xMin]/($dbu*$bin))}],[expr {int([$b yMin]/($dbu*$bin))}]"
  set c 0
  foreach it [$inst getITerms] { if {[$it getNet] ne "NULL" && ![[$it getNet] isSpecial]} {incr c} }
  if {![info exists pins($k)]} {set pins($k) 0}
  set pins($k) [expr {$pins($k)+$c}]
}
puts "signal pins per um2 x10 per 10 um bin"
for {set y 17} {$y >= 0} {incr y -1} {
  set line [format "%3d " [expr {$y*10}]]
  for {set x 0} {$x < 22} {incr x} { set k "$x,$y"; if {[info exists pins($k)]} { append line [format "%4d" [expr {int(10*$pins($k)/($bin*$bin))}]] } else { append line "   ." } }
  puts $line
}
exit
