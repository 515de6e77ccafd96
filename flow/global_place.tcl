# Global placement

source flow/load.tcl
read_db $build_dir/4_pins.odb
prepare_design
read_sdc constraints/$design.func.sdc
set block [ord::get_db_block]

# Place for timing and routing
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
source flow/scan_stitch.tcl

# Join new cells to the supply nets
global_connect

write_db $build_dir/5_global_place.odb
