// Credit FIFO comparison

module credit_fifo_miter #(
  parameter PORT = 0
) (
  input wire         clk,
  input wire         mac_clk,
  input wire         core_assert,
  input wire         core_release,
  input wire         mac_assert,
  input wire         mac_release,
  input wire [3:0]   crd_offer,
  input wire [27:0]  crd_word,
  input wire [3:0]   restore_offer,
  input wire [2:0]   restore_class_next,
  input wire         bc_valid,
  input wire [7:0]   bc_slot,
  input wire [3:0]   bc_pending,
  input wire [127:0] bc_code,
  input wire [3:0]   bc_port_en,
  input wire [1:0]   seg_sel,
  input wire [3:0]   egr_ready
);

  // Find the clock edges of this step
  reg clk_past = 1'b1;
  reg mac_past = 1'b1;
  wire clk_rise = clk && !clk_past;
  wire mac_rise = mac_clk && !mac_past;

  always @($global_clock) begin
    clk_past <= clk;
    mac_past <= mac_clk;
  end

  // Allow clocks of 800 and 625 MHz in any phase. Between two mac_clk rises clk
  // rises once or twice, and between two clk rises mac_clk rises at most once.
  reg [1:0] clk_rises = 2'd1;
  reg [1:0] mac_rises = 2'd0;

  always @($global_clock) begin
    if (mac_rise)
      clk_rises <= 2'd0;
    else if (clk_rise && clk_rises != 2'd3)
      clk_rises <= clk_rises + 2'd1;
    if (clk_rise)
      mac_rises <= 2'd0;
    else if (mac_rise && mac_rises != 2'd3)
      mac_rises <= mac_rises + 2'd1;
  end

  always @* begin
    if (mac_rise)
      assume (clk_rises + clk_rise >= 1 && clk_rises + clk_rise <= 2);
    if (clk_rise)
      assume (mac_rises + mac_rise <= 1);
  end

  // Drive both reset pins from power-up. Each pin may rise only after its
  // shortest low time: 4 clk cycles for rst_n and 4 mac_clk cycles for mac_rst_n,
  // counted in the edges of both clocks that such a time always holds.
  reg       rst_n = 1'b0;
  reg       mac_rst_n = 1'b0;
  reg       rst_n_past = 1'b0;
  reg       mac_rst_n_past = 1'b0;
  reg [2:0] core_low_clk = 3'd0;
  reg [2:0] core_low_mac = 3'd0;
  reg [2:0] mac_low_clk = 3'd0;
  reg [2:0] mac_low_mac = 3'd0;
  reg       armed = 1'b0;

  wire core_long = core_low_clk >= 3'd4 && core_low_mac >= 3'd3;
  wire mac_long = mac_low_clk >= 3'd5 && mac_low_mac >= 3'd4;

  always @($global_clock) begin
    rst_n_past <= rst_n;
    mac_rst_n_past <= mac_rst_n;

    if (rst_n) begin
      core_low_clk <= 3'd0;
      core_low_mac <= 3'd0;
      if (core_assert)
        rst_n <= 1'b0;
    end else begin
      if (clk_rise && !rst_n_past && core_low_clk != 3'd7)
        core_low_clk <= core_low_clk + 3'd1;
      if (mac_rise && !rst_n_past && core_low_mac != 3'd7)
        core_low_mac <= core_low_mac + 3'd1;
      if (core_long) begin
        armed <= 1'b1;
        if (core_release)
          rst_n <= 1'b1;
      end
    end

    if (mac_rst_n) begin
      mac_low_clk <= 3'd0;
      mac_low_mac <= 3'd0;
      if (mac_assert)
        mac_rst_n <= 1'b0;
    end else begin
      if (clk_rise && !mac_rst_n_past && mac_low_clk != 3'd7)
        mac_low_clk <= mac_low_clk + 3'd1;
      if (mac_rise && !mac_rst_n_past && mac_low_mac != 3'd7)
        mac_low_mac <= mac_low_mac + 3'd1;
      if (mac_long && mac_release)
        mac_rst_n <= 1'b1;
    end
  end

  // Register the returns on mac_clk as the top's port strip does, at most one
  // a port in two mac_clk cycles
  reg [3:0]  crd_valid;
  reg [27:0] crd_data;

  always @(posedge mac_clk) begin
    crd_valid <= crd_offer & ~crd_valid;
    crd_data <= crd_word;
  end

  // Register the restores on clk as the read path does, at most two a port in
  // any four clk cycles. A port holds at most two output queue entries, and the
  // restore of a dropped copy frees its entry, so that entry's next restore
  // comes at least four cycles later.
  reg [3:0] restore = 4'd0;
  reg [2:0] restore_class;
  reg [3:0] restore_1 = 4'd0;
  reg [3:0] restore_2 = 4'd0;
  integer   p;

  always @(posedge clk) begin
    for (p = 0; p < 4; p = p + 1)
      restore[p] <= restore_offer[p] && restore[p] + restore_1[p] + restore_2[p] < 2;
    restore_1 <= restore;
    restore_2 <= restore_1;
    restore_class <= restore_class_next;
  end

  // Run the design and the copy on the same inputs
  wire        design_credit_reset;
  wire [3:0]  design_valid;
  wire [11:0] design_class;
  wire [15:0] design_count;
  wire        copy_credit_reset;
  wire [3:0]  copy_valid;
  wire [11:0] copy_class;
  wire [15:0] copy_count;

  credit_design design (
    .clk           (clk),
    .mac_clk       (mac_clk),
    .rst_n         (rst_n),
    .mac_rst_n     (mac_rst_n),
    .scan_en       (1'b0),
    .scan_in       (5'd0),
    .bc_valid      (bc_valid),
    .bc_slot       (bc_slot),
    .bc_pending    (bc_pending),
    .bc_code       (bc_code),
    .bc_port_en    (bc_port_en),
    .seg_sel       (seg_sel),
    .egr_ready     (egr_ready),
    .crd_valid     (crd_valid),
    .crd_data      (crd_data),
    .restore       (restore),
    .restore_class (restore_class),
    .credit_reset  (design_credit_reset),
    .return_valid  (design_valid),
    .return_class  (design_class),
    .return_count  (design_count)
  );

  credit_copy copy (
    .clk           (clk),
    .mac_clk       (mac_clk),
    .rst_n         (rst_n),
    .mac_rst_n     (mac_rst_n),
    .scan_en       (1'b0),
    .scan_in       (5'd0),
    .bc_valid      (bc_valid),
    .bc_slot       (bc_slot),
    .bc_pending    (bc_pending),
    .bc_code       (bc_code),
    .bc_port_en    (bc_port_en),
    .seg_sel       (seg_sel),
    .egr_ready     (egr_ready),
    .crd_valid     (crd_valid),
    .crd_data      (crd_data),
    .restore       (restore),
    .restore_class (restore_class),
    .credit_reset  (copy_credit_reset),
    .return_valid  (copy_valid),
    .return_class  (copy_class),
    .return_count  (copy_count)
  );

  // Compare the port's returns wherever the class counters take them, which is
  // outside the credit reset and after the first reset. A word read at the last
  // edge before that reset is dropped by it, and the class and count are read
  // only with the valid bit.
  always @* begin
    if (armed && !design_credit_reset) begin
      assert (design_valid[PORT] == copy_valid[PORT]);
      if (design_valid[PORT])
        assert ({design_class[3*PORT +: 3], design_count[4*PORT +: 4]} == {copy_class[3*PORT +: 3], copy_count[4*PORT +: 4]});
    end
  end

endmodule
