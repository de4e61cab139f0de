`timescale 1ns/1ps

module idle_power_top;

  efov_tb bench ();

  real from_ns;
  real to_ns;
  string file;

  // one window of the run is dumped, and the run ends with the window
  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)
        && $value$plusargs("window_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("idle_power: dumped %.1f to %.1f ns into %0s", from_ns, to_ns, file);
      $finish;
    end
  end

endmodule
