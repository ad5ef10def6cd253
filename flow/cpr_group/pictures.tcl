source flow/cpr_group/settings.tcl
source flow/cpr_group/picture.tcl
read_db $build_dir/groute.odb
set block [ord::get_db_block]
set scale 0.25

write_png runs/cpr_group_placed.png [draw_layout $block]
write_png runs/cpr_group_congestion.png [draw_congestion $block]
