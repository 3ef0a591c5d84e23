`timescale 1ns / 1ps

module gate_bench;

  bsu_tb bench ();

  // a stuck bit in one macro model, as the bench plants it
  initial begin
    int value;
    if ($value$plusargs("stuck_macro=%d", value))
      bsu_fault_pkg::stuck_macro = value;
    if ($value$plusargs("stuck_bit=%d", value))
      bsu_fault_pkg::stuck_bit = value;
    if ($value$plusargs("stuck_value=%d", value))
      bsu_fault_pkg::stuck_value = value[0];
  end

  // the workload's activity: part of its measurement window, after which the run stops
  initial begin
    string dump;
    int cycles;
    longint start;
    if ($value$plusargs("dump=%s", dump)) begin
      cycles = 500;
      void'($value$plusargs("cycles=%d", cycles));
      wait (bench.window_end != 0);
      wait (bench.cycle >= bench.window_start);
      start = bench.cycle;
      $dumpfile(dump);
      $dumpvars(0, gate_bench.bench.dut);
      wait (bench.cycle >= start + cycles);
      $display("workload window: cycles %0d to %0d, %0d errors so far", start, bench.cycle, bench.sb.errors);
      if (bench.sb.errors == 0)
        $display("GATE DONE workload");
      $finish;
    end
  end

endmodule
