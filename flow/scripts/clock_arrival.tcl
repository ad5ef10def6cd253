# the search runs only for a slack query, so one comes first
proc clock_arrival {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    return [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]
}

proc feeders {bank} {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $bank] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
    set clock_pins {}
    foreach inst [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
        if {$clock_pin ne ""} {
            lappend clock_pins [get_full_name $clock_pin]
        }
    }
    return $clock_pins
}

proc earliest {pins corner} {
    return [tcl::mathfunc::min {*}[lmap pin $pins {clock_arrival $pin $corner}]]
}
