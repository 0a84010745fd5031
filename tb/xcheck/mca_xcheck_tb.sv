// Four-state reset check of mca_top

module mca_xcheck_tb;

  localparam int RESET_MAC_CYCLES = 8;
  localparam int IDLE_CYCLES = 8;
  localparam logic [119:0] RECORD = 120'h12_3456_789a_bcde_f013_579b_df02_468a;

  logic           clk = 1'b0;
  logic           mac_clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           mac_rst_n = 1'b0;
  logic           scan_en = 1'b0;
  logic [42:0]    scan_in = '0;
  logic [42:0]    scan_out;
  logic           desc_valid = 1'b0;
  logic           desc_ready;
  logic [159:0]   desc_data = '0;
  logic           free_valid;
  logic           free_ready = 1'b1;
  logic [47:0]    free_data;
  logic [31:0]    egr_valid;
  logic [31:0]    egr_ready = '1;
  logic [3839:0]  egr_data;
  logic [31:0]    crd_valid = '0;
  logic [223:0]   crd_data = '0;

  // Clocks of mode func, mac_clk offset so that the edges never meet
  always #625 clk = ~clk;

  initial begin
    #137;
    forever #800 mac_clk = ~mac_clk;
  end

  mca_top dut (
    .clk        (clk),
    .mac_clk    (mac_clk),
    .rst_n      (rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .free_valid (free_valid),
    .free_ready (free_ready),
    .free_data  (free_data),
    .egr_valid  (egr_valid),
    .egr_ready  (egr_ready),
    .egr_data   (egr_data),
    .crd_valid  (crd_valid),
    .crd_data   (crd_data)
  );

  int clk_cycles = 0;

  always @(posedge clk)
    clk_cycles++;

  int errors = 0;
  int bits_checked = 0;
  int unknown_bits = 0;
  bit report = 1'b1;
  bit at_start = 1'b0;

  // Count the unknown bits of one group and name the first few
  task automatic check_bits(input string name, input logic [8191:0] value, input int width);
    int unknown;
    unknown = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        if (unknown < 4 && !at_start)
          $display("ERROR %0t %s bit %0d is %b", $time, name, i, value[i]);
        unknown++;
      end
    end
    bits_checked += width;
    unknown_bits += unknown;
    if (report)
      $display("xcheck: %-40s %5d bits, %0d unknown", name, width, unknown);
    if (unknown > 0 && !at_start)
      errors++;
  endtask

  // Check one slice's pending bits, credit counters and handshake state
  `define STATE_BITS(slice, name) \
    check_bits({name, " pending"}, slice.pending, $bits(slice.pending)); \
    check_bits({name, " credit_count"}, slice.credit_count, $bits(slice.credit_count));

  `define CHECK_SLICE(slice, name) \
    `STATE_BITS(slice, name) \
    check_bits({name, " valid state"}, \
      {slice.in_valid, slice.pick_valid, slice.correct_valid, slice.return_input_valid, \
       slice.return_valid, slice.window_open}, 15);

  task automatic check_all(input string when);
    int errors_before;
    errors_before = errors;
    bits_checked = 0;
    unknown_bits = 0;
    if (report)
      $display("xcheck: checking every bit %s", when);
    check_bits("desc_ready", desc_ready, 1);
    check_bits("free_valid", free_valid, 1);
    check_bits("egr_valid", egr_valid, 32);
    check_bits("scan_out", scan_out, 43);
    check_bits("top valid state",
      {dut.ingress_valid, dut.west_valid, dut.column_valid, dut.pick_valid, dut.returned_valid}, 8);
    `CHECK_SLICE(dut.u_slice_0, "u_slice_0")
    `CHECK_SLICE(dut.u_slice_1, "u_slice_1")
    `CHECK_SLICE(dut.u_slice_2, "u_slice_2")
    `CHECK_SLICE(dut.u_slice_3, "u_slice_3")
    `CHECK_SLICE(dut.u_slice_4, "u_slice_4")
    `CHECK_SLICE(dut.u_slice_5, "u_slice_5")
    `CHECK_SLICE(dut.u_slice_6, "u_slice_6")
    `CHECK_SLICE(dut.u_slice_7, "u_slice_7")
    $display("xcheck: %s, %0d bits checked, %0s", when, bits_checked, errors == errors_before ? "all known" : "UNKNOWN BITS");
  endtask

  // Count the copies that leave each port
  int copies [32];
  int total_copies;
  int wrong_copies = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 32; p++) begin
      if (egr_valid[p] === 1'b1 && egr_ready[p] === 1'b1) begin
        copies[p]++;
        if (egr_data[120*p +: 120] !== RECORD)
          wrong_copies++;
      end
    end
  end

  // Count the slot releases
  int releases = 0;
  logic [47:0] release_data;

  always @(posedge clk) begin
    if (free_valid === 1'b1 && free_ready === 1'b1) begin
      releases++;
      release_data = free_data;
    end
  end

  initial begin
    $display("xcheck: both resets low from time 0");

    // Check that the state starts unknown, so that nothing in the design hides X
    #1;
    bits_checked = 0;
    unknown_bits = 0;
    report = 1'b0;
    at_start = 1'b1;
    `STATE_BITS(dut.u_slice_0, "u_slice_0")
    `STATE_BITS(dut.u_slice_1, "u_slice_1")
    `STATE_BITS(dut.u_slice_2, "u_slice_2")
    `STATE_BITS(dut.u_slice_3, "u_slice_3")
    `STATE_BITS(dut.u_slice_4, "u_slice_4")
    `STATE_BITS(dut.u_slice_5, "u_slice_5")
    `STATE_BITS(dut.u_slice_6, "u_slice_6")
    `STATE_BITS(dut.u_slice_7, "u_slice_7")
    $display("xcheck: at time 1, %0d of %0d pending and credit bits unknown", unknown_bits, bits_checked);
    if (unknown_bits != bits_checked) begin
      $display("ERROR pending or credit state starts known");
      errors++;
    end
    at_start = 1'b0;

    // Hold both resets over eight mac_clk cycles
    repeat (RESET_MAC_CYCLES) @(posedge mac_clk);
    @(negedge clk);
    check_all("in reset");

    // Release the MAC reset, then the core reset
    @(negedge mac_clk);
    mac_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: resets released after %0d clk cycles", clk_cycles);

    // Check every idle cycle
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      check_all("idle cycle");
    end
    report = 1'b1;
    check_all("after reset and idle cycles");
    report = 1'b0;

    // Return one class-0 credit on every port after the credit window
    repeat (14) @(negedge mac_clk);
    crd_valid = '1;
    crd_data = {32{7'h01}};
    @(negedge mac_clk);
    crd_valid = '0;
    crd_data = '0;
    repeat (10) @(negedge clk);

    // Send one descriptor to every port
    desc_valid = 1'b1;
    desc_data = {8'd0, RECORD, 32'hffff_ffff};
    do
      @(posedge clk);
    while (desc_ready !== 1'b1);
    @(negedge clk);
    desc_valid = 1'b0;
    desc_data = '0;
    repeat (40) @(negedge clk);

    // Check that the copies and the release came through
    total_copies = 0;
    for (int p = 0; p < 32; p++) begin
      total_copies += copies[p];
      if (copies[p] != 1) begin
        $display("ERROR port %0d sent %0d copies", p, copies[p]);
        errors++;
      end
    end
    if (wrong_copies != 0) begin
      $display("ERROR %0d copies carry a wrong record", wrong_copies);
      errors++;
    end
    if (releases != 1 || release_data !== {2'b01, 38'd0, 8'd0}) begin
      $display("ERROR %0d releases, last %h", releases, release_data);
      errors++;
    end
    $display("xcheck: one descriptor gave %0d copies and %0d release", total_copies, releases);
    check_all("after one descriptor");

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000;
    $display("ERROR watchdog");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
