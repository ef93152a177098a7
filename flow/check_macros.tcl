# -----------------------------------------------------------------------------
# check_macros.tcl  Stop the flow on an illegal macro placement
# -----------------------------------------------------------------------------
set block    [ord::get_db_block]
set core     [$block getCoreArea]
set grid     [[[ord::get_db] getTech] getManufacturingGrid]
set problems {}
set macros   {}

foreach instance [$block getInsts] {
  if { ![[$instance getMaster] isBlock] } {
    continue
  }
  lappend macros $instance
  set name [$instance getName]
  set box  [$instance getBBox]
  if { [$instance getPlacementStatus] ne "FIRM" && [$instance getPlacementStatus] ne "LOCKED" } {
    lappend problems "$name is [$instance getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "$name lies outside the core"
  }
  foreach coordinate [list [$box xMin] [$box yMin]] {
    if { $coordinate % $grid != 0 } {
      lappend problems "$name is off the manufacturing grid"
    }
  }
}

# Overlaps
foreach first $macros {
  foreach second $macros {
    if { [$first getId] >= [$second getId] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}

if { [llength $macros] == 0 } {
  lappend problems "no macro found"
}
if { [llength $problems] > 0 } {
  foreach problem $problems {
    puts "check_macros: $problem"
  }
  utl::error FLW 930 "[llength $problems] illegal macro placement(s)"
}
utl::info FLW 931 "check_macros: [llength $macros] macros fixed, inside the core, on grid and apart"
