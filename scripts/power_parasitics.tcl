set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach file [glob $lib_dir/asap7sc7p5t_${group}_{L,R,SL}VT_TT_nldm_*.lib*] {
    read_liberty $file
  }
}
foreach file [glob $lib_dir/fakeram_256x*.lib] {
  read_liberty $file
}
read_db $::env(DB)
source $platform/setRC.tcl

# extracted once routed, estimated from placement before
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF)
  puts "parasitics: extracted from routing"
} else {
  estimate_parasitics -placement -spef_file $::env(SPEF)
  puts "parasitics: estimated from placement"
}
