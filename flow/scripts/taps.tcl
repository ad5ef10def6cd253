source flow/scripts/open_stage.tcl

# rows keep 2 um from the macros, and taps every 25 um stay inside the 30 um
# well rule with the end caps of short rows.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 2 \
    -halo_width_y 2

write_db $::env(OUT)
