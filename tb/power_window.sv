module power_window;
  timeunit 1ns;
  timeprecision 1ps;

  // Activity is dumped from time zero and the run ends at +saif_end_ns. Two
  // such dumps are subtracted to give the activity inside a window.
  initial begin
    string file;
    real end_ns;
    if ($value$plusargs("saif=%s", file)) begin
      if (!$value$plusargs("saif_end_ns=%f", end_ns)) $fatal(1, "+saif needs +saif_end_ns");
      $dumpfile(file);
      $dumpvars;
      #(end_ns);
      $dumpflush;
      $finish;
    end
  end
endmodule
