# -----------------------------------------------------------------------------
# guide_detours.tcl  Nets whose global-route guides run far past their bounding box
# -----------------------------------------------------------------------------
# Run as: READ_ODB=build/flow/results/asap7/sge/base/5_1_grt.odb \
#         openroad -no_init -no_splash -exit scripts/congestion/guide_detours.tcl
# Guide length is the sum of each guide box's longer side, over all layers, so
# it is an upper estimate of the routed length.
read_db $::env(READ_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set rows {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set guides [$net getGuides]
  if {[llength $guides] == 0} continue
  set glen 0.0
  foreach g $guides {
    set b [$g getBox]
    set w [expr {[$b xMax]-[$b xMin]}]; set h [expr {[$b yMax]-[$b yMin]}]
    set glen [expr {$glen + ($w > $h ? $w : $h)}]
  }
  set xs {}; set ys {}
  foreach it [$net getITerms] { set i [$it getInst]; set b [$i getBBox]; lappend xs [expr {([$b xMin]+[$b xMax])/2}]; lappend ys [expr {([$b yMin]+[$b yMax])/2}] }
  foreach bt [$net getBTerms] { set b [$bt getBBox]; lappend xs [$b xMin]; lappend ys [$b yMin] }
  if {[llength $xs] < 2} continue
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  set hp [expr {([lindex $xs end]-[lindex $xs 0]) + ([lindex $ys end]-[lindex $ys 0])}]
  lappend rows [list [$net getName] [expr {$glen/$dbu}] [expr {$hp/$dbu}] [llength [$net getITerms]] [$net getSigType]]
}
set total_g 0; set total_h 0
foreach r $rows { set total_g [expr {$total_g+[lindex $r 1]}]; set total_h [expr {$total_h+[lindex $r 2]}] }
puts [format "nets %d guide length %.0f um hpwl %.0f um" [llength $rows] $total_g $total_h]
puts "longest excess (guide - hpwl):"
foreach r [lrange [lsort -real -decreasing -command {apply {{a b} {expr {([lindex $a 1]-[lindex $a 2]) < ([lindex $b 1]-[lindex $b 2]) ? -1 : 1}}}} $rows] 0 40] {
  puts [format "%-90s guide %7.1f hpwl %7.1f pins %3d %s" {*}$r]
}
puts "clock nets with excess > 20 um:"
foreach r $rows { if {[lindex $r 4] eq "CLOCK" && [lindex $r 1]-[lindex $r 2] > 20} { puts [format "%-90s guide %7.1f hpwl %7.1f pins %3d %s" {*}$r] } }
set n50 0; set n100 0
foreach r $rows { set e [expr {[lindex $r 1]-[lindex $r 2]}]; if {$e > 50} {incr n50}; if {$e > 100} {incr n100} }
puts "nets with excess > 50 um: $n50, > 100 um: $n100"
