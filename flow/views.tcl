# Hand-off view sessions of exu

source [file dirname [info script]]/config.tcl
set_thread_count $thread_count

set database_dir $::env(VIEWS_DB)
set view_dir $::env(VIEWS_OUT)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read the cells and the macro at one process corner (SS, TT or FF), into
# the timing corner of that name when the session has several
proc read_corner_libraries {process {corner ""}} {
  global platform_dir vt_tags cell_lib_patterns macro_lib
  set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt $vt_tags {
    foreach pattern $cell_lib_patterns {
      read_liberty {*}$options $platform_dir/lib/NLDM/[format $pattern $vt $process]
    }
  }
  read_liberty {*}$options $macro_lib
}

proc read_physical_libraries {} {
  global tech_lef vt_tags cell_lef_pattern macro_lef
  read_lef $tech_lef
  foreach vt $vt_tags {
    read_lef [format $cell_lef_pattern $vt]
  }
  read_lef $macro_lef
}
