# Hand-off constraints

source flow/platform.tcl
set design $::env(DESIGN)
set build_dir $::env(OUT_DIR)
source flow/$design/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file $::env(SDC_FILE)
source $platform_dir/liberty_suppressions.tcl

# Read the timing views of this corner alone
# The budgets count from the register clock pin nearest the mean arrival, and both the pin and
# its arrival change with the corner, so each corner gets its own copy.
foreach flavour $flavours {
    foreach file [cell_libraries $corner $flavour] {
        read_liberty $file
    }
}
foreach file [cell_libraries $corner RVT] {
    if {[regexp {_(INVBUF|SEQ)_} $file]} {
        read_liberty $file
    }
}
foreach macro $macros {
    read_liberty [macro_lib $macro $corner]
}

# Read the finished level
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# Read the mode's constraints as sign-off does
# The project's constraints place the port budgets at the register clock pin nearest the
# mean arrival of the built tree, by a procedure of the sign-off command. The written copy
# names that pin, so it stands without the procedure.
if {$mode eq "func"} {
    set scan_held 1
}
set clock_tree_built 1
read_sdc constraints/$design.$mode.sdc

# Write the constraints as the session holds them
write_sdc -no_timestamp $sdc_file
puts "Hand-off constraints: wrote $sdc_file"
