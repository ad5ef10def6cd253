# Yosys, after elaboration (ORFS SYNTH_CANONICALIZE_TCL).
#
# The input stage loads its four active registers and datapath_active with
# the same value, and synthesis would merge them into one register, which
# then drives the active pins of all four partitions and the datapath gate
# from one place. Each is mapped to single-bit flops here and kept, so that
# the placement stage can stand each beside the pin it drives.
foreach {wire bits} {active 4 datapath_active 1} {
  set registers [list cpr_input_stage*/w:$wire {%ci1:+[Q]} {cpr_input_stage*/t:$dff} %i]
  if {[llength [tee -q -s result.string select -list {*}$registers]] != 1} {
    error "cpr_input_stage has no single register on $wire"
  }
  techmap {*}$registers
  set flops [list cpr_input_stage*/w:$wire {%ci1:+[Q]} {cpr_input_stage*/t:$_DFF_P_} %i]
  if {[llength [tee -q -s result.string select -list {*}$flops]] != $bits} {
    error "the register on $wire did not map to $bits flops"
  }
  setattr -set keep 1 {*}$flops
}
