# -----------------------------------------------------------------------------
# guide_usage.tcl  Global-route guide length per 10 um square over M2 to M7
# -----------------------------------------------------------------------------
# Run as: READ_ODB=build/flow/results/asap7/sge/base/5_1_grt.odb \
#         openroad -no_init -no_splash -exit scripts/congestion/guide_usage.tcl
# Each guide box longer than 1.2 um counts in the square of its centre,
# against the raw track capacity of M2 to M7 (no reserve, blockage or grid).
read_db $::env(READ_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bin 10.0
array set u {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach g [$net getGuides] {
    set b [$g getBox]
    set w [expr {([$b xMax]-[$b xMin])/$dbu}]; set h [expr {([$b yMax]-[$b yMin])/$dbu}]
    set L [expr {$w > $h ? $w : $h}]
    if {$L < 1.2} continue
    set k "[expr {int(([$b xMin]+[$b xMax])/2/$dbu/$bin)}],[expr {int(([$b yMin]+[$b yMax])/2/$dbu/$bin)}]"
    if {![info exists u($k)]} {set u($k) 0}
    set u($k) [expr {$u($k)+$L}]
  }
}
# capacity of M2..M7 per 10 um bin in um of wire: 10 um / pitch * 10 um
set cap [expr {10.0*10.0*(2/0.036 + 2/0.048 + 2/0.064)}]
puts "guide length per 10 um bin over M2-M7 capacity (%), rows from top"
for {set y 17} {$y >= 0} {incr y -1} {
  set line [format "%3d " [expr {$y*10}]]
  for {set x 0} {$x < 22} {incr x} { set k "$x,$y"; if {[info exists u($k)]} { append line [format "%4d" [expr {int(100*$u($k)/$cap)}]] } else { append line "   ." } }
  puts $line
}
exit
