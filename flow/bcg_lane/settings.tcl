# Lane settings

# Synthesis
set clock_period_ps 1111
set macros {fakeram_256x64}
set flatten_modules {sram_* clock_gate}

# Floorplan
# The outline is (SRAM area + growth x synthesized cell area + taps) / 0.53, which the floorplan
# stage prints. The growth is the routed standard-cell area over the synthesized cell area,
# measured on the lane with scan ordered by clock leaf: 6,038 um2 over 5,393 um2 at global
# route, which adds no cells to routing. The outline is drawn so that the routed lane reads
# 53%: the rule asks for 22,208 um2, and the drawn 22,439 um2 leaves room for the rows and
# sites that the core loses to whole pitches. The width is an odd multiple of half the M5
# pitch and the height an odd multiple of half the M6 pitch, so that the pin tracks map onto
# themselves under MX and MY.
set cell_growth 1.12
set die_width 141.576
set die_height 158.496
set utilization_target 0.53

# Lift the rows one row off the die edge, or the outer rails lose their vias to M5 at the
# boundary. Keep them two sites off the side edges, or their ends become M1 and M2 supply pins.
set core_offset_y 0.270
set core_offset_x 0.108

# Vector SRAM columns along the west edge, pins facing east
set sram_columns {3 3 2}
set sram_orientation MY
set sram_access_gap 4.0

# Stack the SRAMs two M4 tracks apart
# The lowest pin of a fakeram sits 48 nm above its bottom edge, so abutted SRAMs leave the
# wire on that pin inside the spacing of the SRAM below.
set sram_stack_gap 0.096

# Taps at the kit's well-tie distance
set tap_distance 25

# Power grid
# Both strap pitches are whole tracks (56 on M5, 84 on M6), so every strap pair blocks the
# same tracks and the pin windows between them repeat. The cell rails carry the current to the
# nearest M5 strap, and at 46 ohm/um they set most of the drop, so M5 runs at half the M6 pitch.
set m5_strap_pitch 2.688
set m6_strap_pitch 5.376
set m5_strap_width 0.120
set m5_strap_spacing 0.072
set m6_strap_width 0.288
set m6_strap_spacing 0.096

# Pins
# Data and control ports sit on M6 on the east edge and the scan and reset ports on M5 on the
# north edge, both counted from the north-east corner. Pins take every second free track.
set east_pin_layer M6
set north_pin_layer M5
set pin_track_step 2
set pin_depth 0.192
set corner_keepout 2.0

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set routing_adjustment 0.25

# Placement
set max_fanout 16
set place_density 0.60
set scan_band 10.0
