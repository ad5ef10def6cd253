read_db $::env(DB)
set block [ord::get_db_block]

# physical-only cells have no function
set removed {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {([string match TAPCELL_* $name] || [string match FILLER* $name] || [string match DECAP* $name])
      && $name ni $removed} {
    lappend removed $name
  }
}
write_verilog -remove_cells $removed $::env(NETLIST)

# Cell models come from the Liberty functions of all three flavours. The
# kit's behavioural models are RVT only, and their UDP flops race in
# Verilator, where a chain of them can pass a bit through two flops on one
# edge. Yosys leaves out the clock gate, whose model is in tb/models.
if {[info exists ::env(CELLS)]} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_{L,R,SL}VT_TT_nldm_*.lib*]]
  }
  exec yosys -q -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $::env(CELLS)"
}
