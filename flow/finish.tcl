# Finish

source flow/backend.tcl

# The routed database: the detailed route's, or the routed hold repair's where a level has one
set routed_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "9_detail_route.odb"}]
read_stage $routed_db
set block [ord::get_db_block]

# Fill every free site
# Decap cells carry M1 shapes that can break spacing to wires already routed, so only plain
# fillers go in after routing.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the final database, DEF and netlist
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_cells [concat $fill_cells TAPCELL_ASAP7_75t_$main_suffix]
write_verilog -remove_cells $physical_cells $build_dir/final.v

# Timing on the extracted wires
# The SPEF is handed off with the netlist.
extract_routed $build_dir/final.spef
set clock_tree_built 1
read_sdc constraints/$design.func.sdc
report_stage final
report_design_area

# Count cells by Vt flavour
set flavour_count {}
set total 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [lsearch -exact $physical_cells $name] >= 0} continue
    if {[regexp {_ASAP7_75t_(\w+)$} $name -> flavour]} {
        dict incr flavour_count $flavour
        incr total
    }
}
dict for {flavour count} $flavour_count {
    puts [format "Finish: Vt %s %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

# Write a technology file for the stream
# KLayout finds the LEF files relative to the DEF's folder, so a run-time copy of the kit's
# technology file is written next to the DEF with the paths of this level.
set lef_files [concat $tech_lef $cell_lefs]
foreach macro $macros {
    lappend lef_files [macro_lef $macro]
}
set layout_tech $build_dir/klayout.lyt
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $flow_home/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $layout_tech \
    --lef-files {*}$lef_files --reference-dir $build_dir

# Stream the layout merged with the cells' and macros' own
# The fakerams ship no layout, so their cells may stay empty.
set gds_files [concat [glob $platform_dir/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds] $macro_gds]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/final.def \
    -rd in_files=$gds_files -rd seal_file= -rd out_file=$build_dir/final.gds \
    -rd tech_file=$layout_tech -rd layer_map= \
    -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr
puts "Finish: wrote $build_dir/final.gds"
