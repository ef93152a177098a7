# -----------------------------------------------------------------------------
# ir_placed.tcl  Static IR drop estimate of a placed block
# -----------------------------------------------------------------------------
# Run as: PLACED_ODB=... INSTANCE_POWER=... [POWER_SOURCES=toml] [IR_OUTPUT=dir] \
#   openroad -exit -no_init -no_splash scripts/ir_placed.tcl
set project [file dirname [file dirname [file normalize [info script]]]]
set sources_file [expr { [info exists ::env(POWER_SOURCES)] ? $::env(POWER_SOURCES) : "$project/signoff/power_sources.toml" }]
set limits_file  $project/signoff/sge.limits.toml
set power_file   $::env(INSTANCE_POWER)
set output       [expr { [info exists ::env(IR_OUTPUT)] ? $::env(IR_OUTPUT) : "." }]
set supply       0.63
set limit_pct    3.0
# Each feed point is a square as wide as the M9 straps
set feed_size    1.6

foreach required [list $::env(PLACED_ODB) $power_file $sources_file $limits_file] {
  if { ![file readable $required] } {
    utl::error FLW 980 "ir_placed: cannot read $required"
  }
}
file mkdir $output

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# M8 and M9 take the extraction rules' resistance as a sheet value on the layer.
# flow/layer_rc.tcl is not sourced, because the solver then treats both layers
# as almost ideal and gave 31.2 mV instead of 53.1 mV on VDD (run first-signoff).
set tech [ord::get_db_tech]
foreach {layer_name ohms_per_um} {M8 8.4 M9 8.9} {
  set layer [$tech findLayer $layer_name]
  $layer setResistance [expr { $ohms_per_um * [$layer getWidth] / double([$tech getDbUnitsPerMicron]) }]
}

# -----------------------------------------------------------------------------
# Instance power
# -----------------------------------------------------------------------------
set by_name [dict create]
foreach instance [$block getInsts] {
  dict set by_name [string map {\\ {}} [$instance getName]] $instance
}

set handle [open $power_file]
set header [split [gets $handle] \t]
set name_column  [lsearch $header instance]
set total_column [lsearch $header total_w]
if { $name_column < 0 || $total_column < 0 } {
  utl::error FLW 981 "ir_placed: $power_file has no instance and total_w columns"
}
set table   [dict create]
set listed  0.0
set applied 0.0
set missing 0
while { [gets $handle line] >= 0 } {
  set fields [split $line \t]
  set name   [lindex $fields $name_column]
  set watts  [lindex $fields $total_column]
  set listed [expr { $listed + $watts }]
  dict set table $name $watts
  if { ![dict exists $by_name $name] } {
    incr missing
    continue
  }
  set_pdnsim_inst_power -inst [[dict get $by_name $name] getName] -power $watts
  set applied [expr { $applied + $watts }]
}
close $handle
if { $applied == 0.0 } {
  utl::error FLW 982 "ir_placed: no instance of $power_file is placed"
}

# Each macro adds the limits' figure for its array to its own table entry,
# because the macro views are typical-only and abstract.
set macro_watts [dict create]
set handle [open $limits_file]
foreach line [split [read $handle] \n] {
  if { [regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts] } {
    dict set macro_watts $master [expr { $milliwatts * 1e-3 }]
  }
}
close $handle
set macro_total 0.0
set added       0.0
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if { ![dict exists $macro_watts $master] } {
    continue
  }
  set name [string map {\\ {}} [$instance getName]]
  if { ![dict exists $table $name] } {
    utl::error FLW 983 "ir_placed: macro $name is not in $power_file"
  }
  set watts [expr { [dict get $macro_watts $master] + [dict get $table $name] }]
  set_pdnsim_inst_power -inst [$instance getName] -power $watts
  set added       [expr { $added + [dict get $macro_watts $master] }]
  set macro_total [expr { $macro_total + $watts }]
}
if { $macro_total == 0.0 } {
  utl::error FLW 984 "ir_placed: no macro power found in $limits_file"
}
puts [format "ir_placed: %.2f mW applied of %.2f mW (%d listed instances not placed), macros %.2f mW" \
  [expr { ($applied + $added) * 1e3 }] [expr { ($listed + $added) * 1e3 }] $missing [expr { $macro_total * 1e3 }]]

# -----------------------------------------------------------------------------
# Feed points and analysis per rail
# -----------------------------------------------------------------------------
set handle [open $sources_file]
set sources_text [read $handle]
close $handle

set failed 0
foreach {rail volts} [list VDD $supply VSS 0.0] {
  if { ![regexp -line "^sources\\.$rail\\s*=\\s*(.*)\$" $sources_text -> points] } {
    utl::error FLW 985 "ir_placed: no $rail feed points in $sources_file"
  }
  set points [regexp -all -inline {\[\s*"M9"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $points]
  if { [llength $points] == 0 } {
    utl::error FLW 986 "ir_placed: no M9 feed point for $rail"
  }

  # The solver feeds a net from every pin box, so the M9 pins become plain
  # straps and the feed points become the only pin boxes.
  set net   [$block findNet $rail]
  set wire  [odb::dbSWire_create $net ROUTED]
  set ports [$net getBTerms]
  foreach port $ports {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin   [odb::dbBPin_create [lindex $ports 0]]
  set layer [$tech findLayer M9]
  set scale [$block getDbUnitsPerMicron]
  set half  [expr { $feed_size / 2 }]
  foreach {- x y} $points {
    odb::dbBox_create $pin $layer {*}[lmap value [list [expr { $x - $half }] [expr { $y - $half }] \
      [expr { $x + $half }] [expr { $y + $half }]] { expr { round($value * $scale) } }]
  }
  $pin setPlacementStatus FIRM

  set_pdnsim_net_voltage -net $rail -voltage $volts
  analyze_power_grid -net $rail -voltage_file $output/$rail.voltage.csv

  # Worst terminal from the solver's voltage file
  set handle [open $output/$rail.voltage.csv]
  gets $handle
  set worst -1.0
  while { [gets $handle line] >= 0 } {
    lassign [split $line ,] instance - - x y voltage
    set drop [expr { abs($voltage - $volts) }]
    if { $drop > $worst } {
      set worst $drop
      set where "$instance ($x, $y)"
    }
  }
  close $handle
  set pct [expr { 100.0 * $worst / $supply }]
  puts [format "ir_placed: %s worst drop %.1f mV (%.2f%%) at %s" $rail [expr { $worst * 1e3 }] $pct $where]
  if { $pct > $limit_pct } {
    incr failed
  }
}

if { $failed > 0 } {
  utl::error FLW 987 "ir_placed: $failed rail(s) over the $limit_pct% limit"
}
