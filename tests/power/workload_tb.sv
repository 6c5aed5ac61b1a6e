`timescale 1ns/1ps

module workload_tb;

  dpc_tb bench ();

  string dump_file = "workload.vcd";

  // the bench's workload window opens on the first DOT response, so the dump opens there; the
  // bench gives the window's end only after the run, and the dump is cut there afterwards
  initial begin
    void'($value$plusargs("dump=%s", dump_file));
    wait (bench.dot_responses > 0);
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
    $display("workload: dump opened at %0.3f ns", $realtime);
  end

endmodule
