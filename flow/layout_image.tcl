set corners {SS}
source flow/setup.tcl
read_db $build_dir/3_place.odb

# Supply nets are hidden, so that cells, macros, channels and pins show.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} runs/placed.png
