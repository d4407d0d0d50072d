`timescale 1ns / 1ps

module idle_power_tb;

  oncilla_tr_tb bench ();

  // ACTIVITY
  // A run given a window dumps the nets from its start and stops at its end.
  string file;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("activity=%s", file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns))
        $fatal(1, "+activity needs +from_ns and +to_ns");
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $finish;
    end
  end

endmodule
