# -----------------------------------------------------------------------------
# rename_scan_buffers.tcl  Scan-out buffer names without brackets
# -----------------------------------------------------------------------------
# Run once on this run's final database, which was stitched before
# flow/scan_stitch.tcl named these buffers without brackets:
#   RENAME_ODB=build/flow/results/asap7/sge/base/6_final.odb \
#   openroad -no_init -no_splash -exit runs/first-signoff/rename_scan_buffers.tcl
read_db $::env(RENAME_ODB)
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^scan_out\[([0-9]+)\]_scan_buffer$} $name -> index]} continue
  if {![$inst rename scan_buffer_scan_out_$index]} {
    puts "rename_scan_buffers: $name could not be renamed"
    exit 1
  }
  incr renamed
}

if {$renamed != 16} {
  puts "rename_scan_buffers: $renamed buffers renamed, 16 expected"
  exit 1
}
puts "rename_scan_buffers: $renamed buffers renamed"
write_db $::env(RENAME_ODB)
