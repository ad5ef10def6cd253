# kit Liberty of one corner (SS, TT or FF) in every threshold voltage
proc kit_libs {lib_dir corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set name $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib
      if {[file exists $name.gz]} {
        set name $name.gz
      }
      lappend files $name
    }
  }
  return $files
}
