# -----------------------------------------------------------------------------
# drc_report.tcl  The detailed router's violation report, read
# -----------------------------------------------------------------------------
# Sourced by flow/eco_route.tcl; tests/test_drc_report.py runs it on good and
# broken reports.

# Violations of the router's report, each as {type layer sources}
proc read_violations { path } {
  if { ![file exists $path] } {
    error "eco_route: the router wrote no report $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set violations {}
  set current {}
  foreach line [split $text "\n"] {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set current [list [string trim $type]]
    } elseif { [regexp {^\s*srcs: (.*)$} $line -> sources] } {
      # Names keep their escapes, so the line is split at white space
      lappend current [regexp -all -inline {\S+} $sources]
    } elseif { [regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer] } {
      if { [llength $current] != 2 } {
        error "eco_route: line of $path out of order: $line"
      }
      lappend violations [list [lindex $current 0] $layer [lindex $current 1]]
      set current {}
    } elseif { [string trim $line] ne "" } {
      error "eco_route: unparsed line of $path: $line"
    }
  }
  if { $current ne {} } {
    error "eco_route: $path ends inside a violation"
  }
  return $violations
}

# The violations that name one of NAMES (a dict whose keys are the report's
# source names, such as net:NAME and inst:NAME), as lines, and the count of
# the others
proc split_violations { violations names } {
  set ours {}
  set others 0
  foreach violation $violations {
    lassign $violation type layer sources
    set mine 0
    foreach source $sources {
      if { [dict exists $names $source] } {
        set mine 1
      }
    }
    if { $mine } {
      lappend ours "$type on $layer: [join $sources " "]"
    } else {
      incr others
    }
  }
  return [list $ours $others]
}
