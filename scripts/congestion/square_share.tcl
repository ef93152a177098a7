# -----------------------------------------------------------------------------
# square_share.tcl  Global-route guide share per 20 um square
# -----------------------------------------------------------------------------
# Run as: READ_ODB=.../5_1_grt.odb openroad -no_init -no_splash -exit \
#         scripts/congestion/square_share.tcl
# Each guide box longer than 1.2 um counts with its longer side in the square
# of its centre, against the raw track length of M2 to M7 in that square (no
# reserve, blockage or grid), so the share is an upper figure. The squares
# follow the drc_map.py grid: columns from x = 0, rows from y = 0.
read_db $::env(READ_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bin 20.0
set die [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / $dbu / $bin))}]
set rows [expr {int(ceil([$die yMax] / $dbu / $bin))}]

array set length {}
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set w [expr {([$box xMax] - [$box xMin]) / $dbu}]
    set h [expr {([$box yMax] - [$box yMin]) / $dbu}]
    set long [expr {$w > $h ? $w : $h}]
    if {$long < 1.2} continue
    set key "[expr {int(([$box xMin] + [$box xMax]) / 2 / $dbu / $bin)}],[expr {int(([$box yMin] + [$box yMax]) / 2 / $dbu / $bin)}]"
    if {![info exists length($key)]} { set length($key) 0.0 }
    set length($key) [expr {$length($key) + $long}]
    incr guides
  }
}
if {$guides == 0} { puts "square_share: no global-route guides in $::env(READ_ODB)"; exit 1 }

# Raw track length of M2 to M7 in one square
set capacity [expr {$bin * $bin * (2 / 0.036 + 2 / 0.048 + 2 / 0.064)}]

puts "guide share per 20 um square over M2-M7 (%), rows from the top"
set header "      "
for {set x 0} {$x < $columns} {incr x} { append header [format "%5d" [expr {int($x * $bin)}]] }
puts $header
set top 0.0
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
  set line [format "%5d " [expr {int($y * $bin)}]]
  for {set x 0} {$x < $columns} {incr x} {
    set share 0.0
    if {[info exists length($x,$y)]} { set share [expr {100.0 * $length($x,$y) / $capacity}] }
    if {$share > $top} { set top $share }
    append line [format "%5.0f" $share]
  }
  puts $line
}
puts [format "highest square %.1f%%" $top]
foreach key [lsort [array names length]] {
  lassign [split $key ,] x y
  puts [format "square %d %d %.2f" [expr {int($x * $bin)}] [expr {int($y * $bin)}] [expr {100.0 * $length($key) / $capacity}]]
}
exit
