if {![info exists ::env(FLOW_CORNERS)]} {
    set ::env(FLOW_CORNERS) SS
}
source flow/setup.tcl
set image_db [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$build_dir/3_place.odb"}]
set image_file [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "runs/placed.png"}]
read_db $image_db

# Supply nets are hidden, so that cells, macros, routing and pins show.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image_file
