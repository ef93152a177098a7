# -----------------------------------------------------------------------------
# macro_place.tcl  Bank rows and transpose macros
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top    [expr { [$core yMax] / double($dbu) }]

# Macro corners sit on the 48 nm pitch of M4 and M5, so the pins of mirrored copies stay on track.
proc on_track { value direction } {
  set steps [expr { $value / 0.048 }]
  set steps [expr { $direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6) }]
  return [format %.3f [expr { $steps * 0.048 }]]
}

# One instance of a master whose name, without escapes, matches the pattern
proc find_macro { block master_name pattern } {
  set found {}
  foreach instance [$block getInsts] {
    set name [string map {\\ {}} [$instance getName]]
    if { [[$instance getMaster] getName] eq $master_name && [regexp $pattern $name] } {
      lappend found $instance
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 920 "[llength $found] instances of $master_name match $pattern, expected one"
  }
  return [lindex $found 0]
}

# -----------------------------------------------------------------------------
# Bank rows
# -----------------------------------------------------------------------------
# Buffer A runs along the north core edge and buffer B along the south, both
# from the west edge. Pins are on the left edge in R0, so S0 (MY) and S1 (R0)
# face one channel and S2 (MY) and S3 (R0) the other, while S1 and S2 stand
# back to back.
set bank_master  fakeram_256x64
set bank         [find_macro $block $bank_master {u_opbuf_a\W.*gen_bank\[0\]}]
set bank_width   [expr { [[$bank getMaster] getWidth] / double($dbu) }]
set bank_height  [expr { [[$bank getMaster] getHeight] / double($dbu) }]
set channel      [on_track 14.0 up]

set row_top      [on_track [expr { $core_top - $bank_height }] down]
set row_bottom   [on_track $core_bottom up]

foreach {buffer y} [list u_opbuf_a $row_top u_opbuf_b $row_bottom] {
  set x [on_track $core_left up]
  foreach slice {0 1 2 3} orientation {MY R0 MY R0} gap [list $channel 0 $channel 0] {
    set bank [find_macro $block $bank_master "${buffer}\\W.*gen_bank\\\[$slice\\\]"]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
    set x [on_track [expr { $x + $bank_width }] up]
    if { $gap > 0 } {
      set x [on_track [expr { $x + $gap }] up]
    }
  }
}
set rows_east $x

# -----------------------------------------------------------------------------
# Transpose macros
# -----------------------------------------------------------------------------
# Both stand east of the bank rows about the core's mid-height, pins (R0,
# west edge) towards the transpose unit and the intersection unit.
set meta_master  fakeregfile_64x64
set meta         [find_macro $block $meta_master {gen_meta\[0\]}]
set meta_height  [expr { [[$meta getMaster] getHeight] / double($dbu) }]
set meta_gap     [on_track 5.0 up]
set meta_x       [on_track [expr { $rows_east + $channel / 2 }] up]
set middle       [expr { ($core_bottom + $core_top) / 2 }]

set meta_y0      [on_track [expr { $middle + $meta_gap / 2 }] up]
set meta_y1      [on_track [expr { $middle - $meta_gap / 2 - $meta_height }] down]
place_macro -macro_name [[find_macro $block $meta_master {gen_meta\[0\]}] getName] -location [list $meta_x $meta_y0] -orientation R0
place_macro -macro_name [[find_macro $block $meta_master {gen_meta\[1\]}] getName] -location [list $meta_x $meta_y1] -orientation R0
