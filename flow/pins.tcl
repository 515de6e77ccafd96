# Pin placement

source flow/load.tcl
read_db $build_dir/3_pdn.odb
prepare_design
set block [ord::get_db_block]

source flow/$design/pins.tcl

write_db $build_dir/4_pins.odb
