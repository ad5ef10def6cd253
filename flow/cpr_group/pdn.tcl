source flow/cpr_group/settings.tcl
load_stage floorplan
set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps where the top has rows, sparse M7 over
# everything, and the M8 and M9 mesh that the bumps feed
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart and the deck wants 45, and its M8 to M9
# arrays break the GDS check, hence the explicit cut pitches
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions are fed from M7 onto their M6 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells cpr_subcarrier
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# the monitor SRAMs have M4 supply pins under the spine's M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M7 over the two east partitions stays free of top signals, for the
# output bus of the south-edge revision
set m7 [[[ord::get_db] getTech] findLayer M7]
foreach name [flow_setting RESERVED_M7] {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

save_stage pdn
