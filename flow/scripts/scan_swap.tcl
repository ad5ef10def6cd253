source flow/scripts/open_stage.tcl

# scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# every DFFHQN becomes the SDFH of the same drive and threshold. odb cannot
# swap masters with different pins, so the flop is rebuilt under its own name.
set db [ord::get_db]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        if {[regexp {^DFF} $master]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
}
global_connect

set report [open $::env(REPORTS)/scan_swap.txt w]
puts $report "swapped $swapped flops to SDFH"
puts $report "left without scan: [llength $kept]"
foreach name $kept {
    puts $report "  $name"
}
close $report
if {[llength $kept]} {
    error "flops without a scan twin: [lrange $kept 0 9]"
}

write_db $::env(OUT)
