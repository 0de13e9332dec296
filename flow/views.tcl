# Hand-off view sessions of exu

source [file dirname [info script]]/config.tcl
set_thread_count $thread_count

set database_dir $::env(VIEWS_DB)
set view_dir $::env(VIEWS_OUT)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read the cells and the macro at one process corner (SS, TT or FF)
proc read_corner_libraries {process} {
  global platform_dir vt_tags cell_lib_patterns macro_lib
  foreach vt $vt_tags {
    foreach pattern $cell_lib_patterns {
      read_liberty $platform_dir/lib/NLDM/[format $pattern $vt $process]
    }
  }
  read_liberty $macro_lib
}

proc read_physical_libraries {} {
  global tech_lef vt_tags cell_lef_pattern macro_lef
  read_lef $tech_lef
  foreach vt $vt_tags {
    read_lef [format $cell_lef_pattern $vt]
  }
  read_lef $macro_lef
}
