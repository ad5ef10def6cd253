module power_tb;

  // the workload and an idle group run side by side, each with its own dut
  cpr_group_tb workload ();

  idle_power_tb idle ();

  power_window window ();

endmodule
