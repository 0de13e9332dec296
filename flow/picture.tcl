# Picture of the exu layout

source [file dirname [info script]]/common.tcl
set picture_def [setting_from_env PICTURE_DEF $result_dir/placed.def]
set picture_file [setting_from_env PICTURE_FILE doc/layout.png]

read_physical_libraries
read_def $picture_def

# Leave the supply grid and its pins out of the picture, so that the cells,
# macros and signal pins show
picture_strip [ord::get_db_block]
save_image -width 760 $picture_file
puts "wrote $picture_file from $picture_def"
