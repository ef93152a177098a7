# -----------------------------------------------------------------------------
# guide_classes.tcl  Global-route guide length in a region, by the nets' driver
# -----------------------------------------------------------------------------
# Run as: READ_ODB=build/flow/results/asap7/sge/base/5_1_grt.odb \
#         REGION="140 120 180 180" \
#         openroad -no_init -no_splash -exit scripts/congestion/guide_classes.tcl
# Each guide box counts with its longer side if its centre lies in REGION
# (x0 y0 x1 y1 in um). A net's class is the module of its driving cell (the
# first two levels of the instance name, with indices folded), "clock" for
# clock nets, and "port" for nets driven by a block port. The sinks' modules
# are counted too, so that nets which leave their own module show.
read_db $::env(READ_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign $::env(REGION) rx0 ry0 rx1 ry1
if {$rx1 <= $rx0 || $ry1 <= $ry0} { puts "guide_classes: empty region $::env(REGION)"; exit 1 }

proc module_of {name} {
  set parts [split $name "/"]
  if {[llength $parts] < 2} { return "(top)" }
  regsub -all {\[[0-9]+\]} [lindex $parts 0] {[*]} a
  if {[llength $parts] < 3} { return $a }
  regsub -all {\[[0-9]+\]} [lindex $parts 1] {[*]} b
  return "$a/$b"
}

array set len {}; array set nets {}; array set spread {}
set total 0.0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set inside 0.0
  foreach g [$net getGuides] {
    set b [$g getBox]
    set cx [expr {([$b xMin]+[$b xMax])/2/$dbu}]; set cy [expr {([$b yMin]+[$b yMax])/2/$dbu}]
    if {$cx < $rx0 || $cx >= $rx1 || $cy < $ry0 || $cy >= $ry1} continue
    set w [expr {([$b xMax]-[$b xMin])/$dbu}]; set h [expr {([$b yMax]-[$b yMin])/$dbu}]
    set inside [expr {$inside + ($w > $h ? $w : $h)}]
  }
  if {$inside == 0.0} continue
  set class ""
  set sinks {}
  foreach it [$net getITerms] {
    set m [module_of [[$it getInst] getName]]
    if {[$it isOutputSignal]} { set class $m } else { dict set sinks $m 1 }
  }
  if {$class eq ""} { set class "port" }
  if {[$net getSigType] eq "CLOCK"} { set class "clock" }
  set n [dict size $sinks]
  set key "$class|[expr {$n > 4 ? {5+} : $n}]"
  if {![info exists len($key)]} { set len($key) 0.0; set nets($key) 0 }
  set len($key) [expr {$len($key) + $inside}]
  incr nets($key)
  set total [expr {$total + $inside}]
}
if {$total == 0.0} { puts "guide_classes: no guides in the region"; exit 1 }
puts [format "guide length in x %s-%s, y %s-%s um: %.0f um" $rx0 $rx1 $ry0 $ry1 $total]
puts [format "%-44s %6s %8s %10s %6s" "driver module" "sinkmods" "nets" "um" "share"]
set rows {}
foreach key [array names len] { lappend rows [list $key $len($key)] }
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row key l
  lassign [split $key "|"] class n
  puts [format "%-44s %6s %8d %10.0f %5.1f%%" $class $n $nets($key) $l [expr {100*$l/$total}]]
}
exit
