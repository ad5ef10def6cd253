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

# A routed database is read with the extraction that the flow wrote for it,
# so that power and timing see the same wires.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    puts "$::env(DB) is routed: give its extracted SPEF"
    exit 1
  }
}
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "parasitics: estimated from placement"
