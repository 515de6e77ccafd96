# Cluster layout picture

set build_dir $::env(OUT_DIR)
read_db $build_dir/6_place.odb
file mkdir $build_dir/images

# Draw cells, macros and pins without the supply grid
set image $build_dir/images/place.png
save_image -resolution 0.25 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $image
puts "Image: wrote $image"
