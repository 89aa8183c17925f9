// Activity dump around the bench
`timescale 1ps / 1ps

module power_top;

  pst_tb bench ();

  string  file_name;
  longint stop_ps;

  // Dump from the start and stop at a given time, since Verilator's SAIF
  // counts from time zero whenever it is opened; the window is the
  // difference of two such runs
  initial begin
    if ($value$plusargs("power_file=%s", file_name)) begin
      if (!$value$plusargs("power_stop_ps=%d", stop_ps) || stop_ps <= 0) begin
        $display("power: FAIL +power_file needs +power_stop_ps");
        $finish;
      end
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      #(stop_ps);
      $display("power: stopped at %0t ps", $time);
      $finish;
    end
  end

endmodule
