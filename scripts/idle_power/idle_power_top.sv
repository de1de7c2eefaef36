`timescale 1ns/1ps

// The bench writes no files, so this top adds the activity dump around it. The dump always starts at
// time zero, because Verilator counts a SAIF opened later as if every net had been low until then.
module idle_power_top;

  tuatara_npe_tb bench ();

  real end_ns;
  string file;
  bit dumping = 1'b0;

  initial begin
    if ($value$plusargs("dump_end_ns=%f", end_ns) && $value$plusargs("dump_file=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      dumping = 1'b1;
      #(end_ns);
      $finish;
    end
  end

  final begin
    if (dumping)
      $display("DUMP closed at %0.1f ns", $realtime);
  end

endmodule
