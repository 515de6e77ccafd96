# Cluster settings

# Synthesis
set clock_period_ps 1111
set macros {fakeram7_256x32 bcg_lane}
set partitions {bcg_lane}
set flatten_modules {sram_* clock_gate reset_stage round_robin_arbiter}

# Lane views
# The lane comes in as its abstract and one timing view a corner, written from its own
# database by views.tcl.
set lane_view_dir [expr {[info exists ::env(LANE_VIEW_DIR)] ? $::env(LANE_VIEW_DIR) : "build/bcg_cluster/lane"}]
proc macro_lef {name} {
    if {$name eq "bcg_lane"} {
        return $::lane_view_dir/bcg_lane.lef
    }
    return $::lef_dir/$name.lef
}
proc macro_lib {name {corner SS}} {
    if {$name eq "bcg_lane"} {
        return $::lane_view_dir/bcg_lane_$corner.lib
    }
    return $::lib_dir/$name.lib
}

# Floorplan
# Two lane columns of 141.576 um with a 54.312 um spine between them, and two lane rows of
# 158.496 um with an 11.808 um channel. The lanes stand in the corners of the core on whole M5
# and M6 pitches, so the mirrored copies keep their pins on the cluster's tracks. The core keeps
# one row off the south and north die edges and two sites off the west and east ones, or the
# outer rails lose their vias and their ends become M1 and M2 supply pins. The core is a whole
# number of sites and rows, and the spine and channel are the nearest to the earlier 54.264
# and 11.872 um that this allows, the channel under 12 um.
set die_width 337.716
set die_height 329.400
set core_offset_x 0.108
set core_offset_y 0.270
set utilization_target 0.53
set tap_distance 25

# Gather banks stand against the lanes with a pin-access gap in front
# The two banks of a lane stand two M4 tracks apart, because the lowest pin of a fakeram sits
# 48 nm above its edge and its wire would lie inside the spacing of an abutted neighbour.
set bank_access_gap 4.0
set bank_stack_gap 0.096

# Follow-pin rails on M1 and M2, and the spacing that a bank edge keeps from them
set rail_width 0.018
set rail_spacing 0.018

# Power grid
# M5 and M6 straps take the lanes' M6 pitch. M7 joins the lanes' M6 supply pins and the
# spine's M6 straps to the M8 and M9 mesh. The column west of the first M5 strap is kept
# clear, because the strap's vias land on M4 beside the sideband and scan pins. The mesh
# runs at twice the M7 pitch, because at four times it the workload's drop reached 2.58%
# inside the lanes against the cluster's 2%.
set strap_pitch 5.376
set west_strap_keepout 1.0
set m5_strap_width 0.120
set m5_strap_spacing 0.072
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m7_strap_width 0.544
set m7_strap_spacing 0.160
set m7_strap_pitch 10.752
set mesh_width 1.600
set mesh_spacing 0.800
set mesh_pitch 10.752

# Pins
# The NoC row takes every second free M5 track of the spine's south edge. The sideband and
# scan pins take every second free M4 track of the west channel.
set south_pin_layer M5
set west_pin_layer M4
set pin_track_step 2
set pin_depth 0.192

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# Placement
set place_density 0.60
set scan_band 10.0
set scan_first_chain 16

# Repair margin on the slew limit, percent
# The lane broadcast nets cross the die, and with a margin of 20% one of them still routed 5%
# over the limit at the slow corner.
set slew_margin 30
