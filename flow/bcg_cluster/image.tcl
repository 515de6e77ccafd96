# Cluster layout picture

set build_dir $::env(OUT_DIR)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "6_place"}]
read_db $build_dir/$stage.odb
file mkdir $build_dir/images

# Draw cells, macros, pins and signal wires without the supply grid and fill
set image $build_dir/images/$stage.png
save_image -resolution 0.25 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {{Instances/Physical/Fill cell} false} $image
puts "Image: wrote $image"
