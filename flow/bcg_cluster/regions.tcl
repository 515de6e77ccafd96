# Cluster placement guidance

# Keep the lane channels for the sideband and scan wiring
# The placer would otherwise spill crossbar cells into them, far from the banks and lane pins
# they serve, and the global router then cuts across the lane corners. A strip at the west edge
# stays open for the reset register and the sideband. The blockages are soft, so repair can
# still buffer the long channel wires.
set west_strip 10.0
create_blockage -soft -region [list $west_strip $channel_south $spine_west $channel_north]
create_blockage -soft -region [list $spine_east $channel_south $die_width $channel_north]
puts [format "Floorplan: channels blocked for cells from x %.3f to %.3f and from %.3f to %.3f" \
    $west_strip $spine_west $spine_east $die_width]
