# These procs take the views and corners from flow/kit.tcl, which must be
# sourced first.

proc measure_input {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

proc require_files {label paths} {
  foreach path $paths {
    if {![file exists $path]} { error "$label: $path is missing" }
  }
}

# layout views and a database, without timing
proc read_layout {label database} {
  require_files $label [list $database]
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs { read_lef $lef }
  read_db $database
  return [ord::get_db_block]
}

# parasitics of both corners, from a file name with %s for the corner
proc read_corner_parasitics {parasitics} {
  foreach corner {slow fast} { read_spef -corner $corner [format $parasitics $corner] }
}

# both corners' views, a database with its clock trees, and its parasitics
proc read_timed_layout {label database parasitics} {
  require_files $label [list $database [format $parasitics slow] [format $parasitics fast]]
  read_corner_views
  read_timed_database $database
  read_corner_parasitics $parasitics
  return [ord::get_db_block]
}
