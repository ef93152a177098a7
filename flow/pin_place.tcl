# -----------------------------------------------------------------------------
# pin_place.tcl  Pin sides by interface, from the placed bank rows
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Bank rows as placed
set north_row_bottom [expr { [$die yMax] / double($dbu) }]
set south_row_top    0.0
set south_row_east   0.0
foreach instance [$block getInsts] {
  if { [[$instance getMaster] getName] ne "fakeram_256x64" } {
    continue
  }
  set box [$instance getBBox]
  if { [string match u_opbuf_a* [$instance getName]] } {
    set north_row_bottom [expr { min($north_row_bottom, [$box yMin] / double($dbu)) }]
  } else {
    set south_row_top  [expr { max($south_row_top, [$box yMax] / double($dbu)) }]
    set south_row_east [expr { max($south_row_east, [$box xMax] / double($dbu)) }]
  }
}

# Ports by name pattern
proc ports_matching { block patterns } {
  set names {}
  foreach port [$block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$port getName]] } {
        lappend names [$port getName]
        break
      }
    }
  }
  return $names
}

# Pins keep 2 um from the macro rows, so the first routing tracks past the
# corner stay free.
set clearance 2.0
set west_low  [expr { $south_row_top + $clearance }]
set west_high [expr { $north_row_bottom - $clearance }]
set die_right [expr { [$die xMax] / double($dbu) }]
set die_top   [expr { [$die yMax] / double($dbu) }]
set south_low [expr { $south_row_east + $clearance }]

#                      ports                                              side
set_io_pin_constraint -pin_names [ports_matching $block {clk rst_n tile_* desc_*}] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [ports_matching $block {res_*}]                   -region right:0-$die_top
set_io_pin_constraint -pin_names [ports_matching $block {ring_* test_mode scan_*}] -region bottom:$south_low-$die_right

utl::info FLW 960 [format "pins: west %.1f to %.1f um, south from %.1f um" $west_low $west_high $south_low]
