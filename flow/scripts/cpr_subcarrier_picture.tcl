read_db $::env(IN)
set wires [expr {[info exists ::env(WIRES)] && $::env(WIRES)}]

# the display settings and highlights need the GUI, which runs headless here.
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Nets/Signal" visible $::wires
    gui::set_display_controls "Nets/Clock" visible $::wires
    gui::set_display_controls "Misc/Scale bar" visible true

    # one colour a unit
    set group 0
    foreach unit {u_derotator u_interpolator u_delay_line u_correlator u_atan_x u_atan_y} {
        select -type Inst -name $unit/* -highlight $group
        incr group
    }
    gui::clear_selections
    gui::fit
    save_image -resolution 0.15 $::env(PICTURE)
} false
