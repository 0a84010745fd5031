// Workload activity dump

module mca_activity;

  int cycles = 2000;
  string file_name = "workload.vcd";

  // Dump a window of the sustained phase, then end the run. Verilator ignores
  // $dumpoff and the scope of $dumpvars, so the run stops at the end of the
  // window to keep the file to the window alone.
  initial begin
    void'($value$plusargs("activity_cycles=%d", cycles));
    void'($value$plusargs("activity_file=%s", file_name));
    wait (mca_tb.window_open);
    $display("[%t] activity: ring full, dumping %0d cycles to %s", $realtime, cycles, file_name);
    $dumpfile(file_name);
    $dumpvars(0, mca_tb.dut);
    repeat (cycles) @(posedge mca_tb.clk);
    $display("[%t] activity: window closed at cycle %0d, %0d model errors", $realtime, mca_tb.cycle,
             mca_tb.model.errors);
    if (mca_tb.model.errors != 0)
      $display("BENCH FAIL %s: %s", mca_tb.test_name, mca_tb.model.first_error);
    $finish;
  end

endmodule

bind mca_tb mca_activity u_activity ();
