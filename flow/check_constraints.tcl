# -----------------------------------------------------------------------------
# check_constraints.tcl  Stop the flow on unmatched or missing constraints
# -----------------------------------------------------------------------------

# Unmatched names
proc check_sdc_names { sdc_file } {
  sta::redirect_string_begin
  set failed [catch { read_sdc $sdc_file } message]
  set said [sta::redirect_string_end]
  if { $failed } {
    utl::error FLW 901 "$sdc_file does not read: $message"
  }
  # Any warning while reading means a name, clock or cell that matches nothing.
  if { [regexp {WARNING|ERROR|not found} $said] } {
    puts $said
    utl::error FLW 902 "$sdc_file names objects that match nothing"
  }
  puts "check_sdc_names: $sdc_file reads without warnings"
}

# Unconstrained endpoints and missing delays
proc check_constrained { stage } {
  sta::redirect_string_begin
  set clean [check_setup -verbose]
  set said [sta::redirect_string_end]
  if { !$clean || [string trim $said] ne "" } {
    puts $said
    utl::error FLW 903 "check_setup after $stage is not clean"
  }
  puts "check_constrained: check_setup after $stage is clean"
}
