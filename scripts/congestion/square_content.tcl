# -----------------------------------------------------------------------------
# square_content.tcl  Cell area by module in one square of the core
# -----------------------------------------------------------------------------
# Run as: READ_ODB=... SQUARE="150 135 170 155" \
#         openroad -no_init -no_splash -exit scripts/congestion/square_content.tcl
read_db $::env(READ_ODB)
lassign $::env(SQUARE) sx0 sy0 sx1 sy1
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
array set a {}
set tot 0
foreach inst [$block getInsts] {
  set m [$inst getMaster]; if {[$m isBlock]} continue
  set b [$inst getBBox]
  set x [expr {[$b xMin]/$dbu}]; set y [expr {[$b yMin]/$dbu}]
  if {$x < $sx0 || $x >= $sx1 || $y < $sy0 || $y >= $sy1} continue
  set n [$inst getName]
  regsub {\$.*} $n {} n
  if {![regexp {^(u_[a-z_]+(/gen_lane\\\[\d\\\]\.u_[a-z_]+|/u_[a-z_]+)?)} $n mod]} {set mod "top:[string range [$m getName] 0 5]"}
  set ar [expr {[$m getWidth]*[$m getHeight]/$dbu/$dbu}]
  if {![info exists a($mod)]} {set a($mod) 0}
  set a($mod) [expr {$a($mod)+$ar}]; set tot [expr {$tot+$ar}]
}
puts "total [format %.0f $tot] um2 in [expr {($sx1-$sx0)*($sy1-$sy0)}] um2"
foreach k [lsort [array names a]] { puts [format "%-50s %6.1f" $k $a($k)] }
exit
