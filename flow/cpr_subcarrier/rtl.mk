CPR_SUBCARRIER_RTL = \
  cpr_pkg.sv \
  cpr_sine_table_pkg.sv \
  cpr_clock_gate.sv \
  cpr_sram_256x128.sv \
  cpr_pilot_correlator.sv \
  cpr_atan.sv \
  cpr_delay_line.sv \
  cpr_sincos.sv \
  cpr_interpolator.sv \
  cpr_derotator.sv \
  cpr_subcarrier.sv
