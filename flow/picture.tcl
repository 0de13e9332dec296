# Picture of the exu layout

source [file dirname [info script]]/common.tcl
set picture_def [setting_from_env PICTURE_DEF $result_dir/placed.def]
set picture_file [setting_from_env PICTURE_FILE doc/layout.png]

read_physical_libraries
read_def $picture_def

# Leave the supply grid and its pins out of the picture, so that the cells,
# macros and signal pins show
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
save_image -width 760 $picture_file
puts "wrote $picture_file from $picture_def"
