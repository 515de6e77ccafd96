# Floorplan

source flow/load.tcl

# Read the netlist
read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
foreach macro $macros {
    read_lef [macro_lef $macro]
}
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc constraints/$design.func.sdc

# Outline and rows
# The core keeps whole sites and rows.
set core_width [expr {floor(($die_width - 2 * $core_offset_x) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_offset_y) / $row_height + 1e-6) * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_offset_x $core_offset_y [expr {$core_offset_x + $core_width}] \
        [expr {$core_offset_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
prepare_design

# Size check against the plan
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Floorplan: macros %.0f um2, synthesized cells %.0f um2, outline %.3f x %.3f um" \
    $macro_area $cell_area $die_width $die_height]

# Macros and keep-outs
source flow/$design/macros.tcl

# Taps
set tap_cell TAPCELL_ASAP7_75t_$main_suffix
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 0 -halo_width_y 0
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set master [$inst getMaster]
        set tap_area [expr {$tap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
if {[info exists cell_growth]} {
    set needed [expr {($macro_area + $cell_growth * $cell_area + $tap_area) / $utilization_target}]
    puts [format "Floorplan: taps %.0f um2, outline needed %.0f um2, outline drawn %.0f um2" \
        $tap_area $needed [expr {$die_width * $die_height}]]
    odb::dbDoubleProperty_create $block outline_needed_um2 $needed
}

# Scan flops
source flow/scan_swap.tcl

write_db $build_dir/2_floorplan.odb
