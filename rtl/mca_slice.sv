// Multicast arbiter slice

module mca_slice
  import mca_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   mac_clk,
  input  logic                                   rst_n,
  input  logic                                   mac_rst_n,
  input  logic                                   scan_en,
  // Scan chains are stitched by the flow, so scan_in has no load in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]                             scan_out,
  input  logic                                   bc_valid,
  input  logic [SLOT_BITS-1:0]                   bc_slot,
  input  logic [PORTS_PER_SLICE-1:0]             bc_pending,
  input  logic [CODE_BITS-1:0]                   bc_code,
  input  logic [PORTS_PER_SLICE-1:0]             bc_port_en,
  input  logic [1:0]                             seg_sel,
  output logic [63:0]                            seg_done,
  output logic [2:0]                             ecc_corrected,
  output logic [2:0]                             ecc_uncorrectable,
  output logic [PORTS_PER_SLICE-1:0]             egr_valid,
  input  logic [PORTS_PER_SLICE-1:0]             egr_ready,
  output logic [PORTS_PER_SLICE*RECORD_BITS-1:0] egr_data,
  input  logic [PORTS_PER_SLICE-1:0]             crd_valid,
  input  logic [PORTS_PER_SLICE*7-1:0]           crd_data
);

  // Returns sampled in the first eight mac_clk cycles out of reset are dropped, so that the
  // clk side of the crossing is out of reset before the first write.
  localparam logic [3:0] CREDIT_WINDOW = 4'd9;

  assign scan_out = '0;

  // Synchronize each reset into both clocks
  logic core_reset;
  logic core_reset_mac;
  logic mac_reset;
  logic mac_reset_core;

  mca_reset_sync u_core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset         (core_reset)
  );

  mca_reset_sync u_core_reset_mac_sync (
    .clk           (mac_clk),
    .async_reset_n (rst_n),
    .reset         (core_reset_mac)
  );

  mca_reset_sync u_mac_reset_sync (
    .clk           (mac_clk),
    .async_reset_n (mac_rst_n),
    .reset         (mac_reset)
  );

  mca_reset_sync u_mac_reset_core_sync (
    .clk           (clk),
    .async_reset_n (mac_rst_n),
    .reset         (mac_reset_core)
  );

  // Clear the credit state on either reset
  logic credit_reset;
  logic crossing_reset;

  assign credit_reset = core_reset | mac_reset_core;
  assign crossing_reset = mac_reset | core_reset_mac;

  // Register the broadcast
  logic                       in_valid;
  logic [SLOT_BITS-1:0]       in_slot;
  logic [PORTS_PER_SLICE-1:0] in_pending;
  logic [PORTS_PER_SLICE-1:0] in_port_enable;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_valid <= 1'b0;
      in_pending <= '0;
      in_port_enable <= '1;
    end else begin
      in_valid <= bc_valid;
      in_pending <= bc_pending;
      in_port_enable <= bc_port_en;
    end
  end

  always_ff @(posedge clk) begin
    in_slot <= bc_slot;
  end

  // Keep the codeword until the next broadcast. The bypass reads it one cycle after the
  // write, which relies on the top sending at most one broadcast in two cycles.
  logic                 code_clock;
  logic [CODE_BITS-1:0] in_code;
  logic [2:0]           in_class;

  mca_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .reset       (core_reset),
    .gated_clk   (code_clock)
  );

  always_ff @(posedge code_clock) begin
    in_code <= bc_code;
  end

  assign in_class = in_code[CLASS_LSB +: 3];

  // Check that broadcasts are at least two cycles apart
  always_ff @(posedge clk) begin
    if (!core_reset)
      assert (!(bc_valid && in_valid));
  end

  // Register the credit returns in mac_clk
  logic [PORTS_PER_SLICE-1:0]   return_input_valid;
  logic [PORTS_PER_SLICE*7-1:0] return_input_data;

  always_ff @(posedge mac_clk) begin
    if (crossing_reset)
      return_input_valid <= '0;
    else
      return_input_valid <= crd_valid;
  end

  always_ff @(posedge mac_clk) begin
    return_input_data <= crd_data;
  end

  // Count the return window
  logic [3:0] window_count;
  logic       window_open;

  always_ff @(posedge mac_clk) begin
    if (crossing_reset)
      window_count <= '0;
    else if (!window_open)
      window_count <= window_count + 1'b1;
  end

  assign window_open = window_count == CREDIT_WINDOW;

  // Hold pending bits and classes
  logic                                      write;
  logic [PORTS_PER_SLICE-1:0]                write_pending;
  logic [PORTS_PER_SLICE-1:0]                bypass;
  logic [PORTS_PER_SLICE-1:0]                grant;
  logic [PORTS_PER_SLICE-1:0]                pick_valid;
  logic [PORTS_PER_SLICE-1:0][SLOT_BITS-1:0] pick_slot;
  logic [PORTS_PER_SLICE-1:0][2:0]           pick_class;
  logic [PORTS_PER_SLICE-1:0]                pick_ready;
  logic [PORTS_PER_SLICE-1:0][SLOTS-1:0]     pending;
  logic [PORTS_PER_SLICE-1:0][SLOTS-1:0]     pick_select;
  logic [SLOTS-1:0][2:0]                     slot_class;
  logic [SLOTS-1:0][CLASSES-1:0]             class_select;
  logic [GROUPS-1:0]                         split_group;
  logic [15:0]                               split_upper;
  logic [15:0][2:0]                          split_class;
  logic [GROUPS-1:0]                         order_after;
  logic [3:0]                                order_group;

  mca_slot_array u_slot_array (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .broadcast     (in_valid),
    .write         (write),
    .write_slot    (in_slot),
    .write_pending (write_pending),
    .write_class   (in_class),
    .port_enable   (in_port_enable),
    .pick_valid    (pick_valid),
    .pick_slot     (pick_slot),
    .pick_select   (pick_select),
    .grant         (grant),
    .pending       (pending),
    .slot_class    (slot_class),
    .class_select  (class_select),
    .split_group   (split_group),
    .split_upper   (split_upper),
    .split_class   (split_class),
    .order_after   (order_after),
    .order_group   (order_group)
  );

  // Build each port's credit, search and output queue
  logic [PORTS_PER_SLICE-1:0][CLASSES-1:0][CREDIT_BITS-1:0] credit_count;
  logic [PORTS_PER_SLICE-1:0][CLASSES-1:0]                  credit_nonzero;
  logic [PORTS_PER_SLICE-1:0]                               search_found;
  logic [PORTS_PER_SLICE-1:0][CLASSES-1:0]                  owed;
  logic [PORTS_PER_SLICE-1:0]                               return_owed;
  logic [PORTS_PER_SLICE-1:0]                               queue_free;
  logic [PORTS_PER_SLICE-1:0]                               return_valid;
  logic [PORTS_PER_SLICE-1:0][2:0]                          return_class;
  logic [PORTS_PER_SLICE-1:0][3:0]                          return_count;
  logic                                                     correct_valid;
  logic [PORTS_PER_SLICE-1:0]                               correct_mask;
  logic [RECORD_BITS-1:0]                                   correct_record;
  logic [PORTS_PER_SLICE-1:0]                               drop;
  logic [PORTS_PER_SLICE-1:0]                               restore;
  logic [2:0]                                               restore_class;

  for (genvar p = 0; p < PORTS_PER_SLICE; p++) begin : port
    mca_credit_fifo u_credit_fifo (
      .mac_clk       (mac_clk),
      .mac_reset     (crossing_reset),
      .scan_en       (scan_en),
      .write         (return_input_valid[p] & window_open),
      .write_data    (return_input_data[7*p +: 7]),
      .clk           (clk),
      .reset         (credit_reset),
      .restore       (restore[p]),
      .restore_class (restore_class),
      .return_valid  (return_valid[p]),
      .return_class  (return_class[p]),
      .return_count  (return_count[p])
    );

    mca_credit u_credit (
      .clk            (clk),
      .reset          (credit_reset),
      .return_valid   (return_valid[p]),
      .return_class   (return_class[p]),
      .return_count   (return_count[p]),
      .write          (write),
      .bypass         (bypass[p]),
      .write_class    (in_class),
      .grant          (grant[p]),
      .pick_class     (pick_class[p]),
      .owed           (owed[p]),
      .credit_count   (credit_count[p]),
      .credit_nonzero (credit_nonzero[p]),
      .return_owed    (return_owed[p])
    );

    mca_owed u_owed (
      .clk           (clk),
      .reset         (core_reset),
      .port_enable   (in_port_enable[p]),
      .write_pending (write_pending[p]),
      .write_class   (in_class),
      .grant         (grant[p]),
      .pick_class    (pick_class[p]),
      .owed          (owed[p])
    );

    mca_search u_search (
      .clk          (clk),
      .reset        (core_reset),
      .port_enable  (in_port_enable[p]),
      .pending      (pending[p]),
      .slot_class   (slot_class),
      .class_select (class_select),
      .credit_count (credit_count[p]),
      .split_group  (split_group),
      .split_upper  (split_upper),
      .split_class  (split_class),
      .order_after  (order_after),
      .order_group  (order_group),
      .grant        (grant[p]),
      .pick_valid   (pick_valid[p]),
      .pick_slot    (pick_slot[p]),
      .pick_class   (pick_class[p]),
      .pick_select  (pick_select[p]),
      .pick_ready   (pick_ready[p]),
      .search_found (search_found[p])
    );

    mca_out_queue u_out_queue (
      .clk         (clk),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .reserve     (grant[p] | bypass[p]),
      .drop        (drop[p]),
      .push        (correct_valid & correct_mask[p]),
      .push_record (correct_record),
      .egr_ready   (egr_ready[p]),
      .free        (queue_free[p]),
      .egr_valid   (egr_valid[p]),
      .egr_data    (egr_data[RECORD_BITS*p +: RECORD_BITS])
    );
  end

  // Check that every owed flag matches the pending bits of its class
  for (genvar p = 0; p < PORTS_PER_SLICE; p++) begin : owed_check
    for (genvar c = 0; c < CLASSES; c++) begin : class_check
      logic [SLOTS-1:0] class_pending;

      for (genvar s = 0; s < SLOTS; s++) begin : slot
        assign class_pending[s] = pending[p][s] & class_select[s][c];
      end

      always_ff @(posedge clk) begin
        if (!core_reset)
          assert (owed[p][c] == (|class_pending));
      end
    end
  end

  // Grant reads and bypass writes
  logic                 store_access;
  logic                 store_write;
  logic [SLOT_BITS-1:0] store_address;
  logic [CODE_BITS-1:0] store_read_data;

  mca_grant u_grant (
    .clk            (clk),
    .reset          (core_reset),
    .broadcast      (in_valid),
    .write_slot     (in_slot),
    .write_request  (in_pending),
    .write_class    (in_class),
    .port_enable    (in_port_enable),
    .pick_valid     (pick_valid),
    .pick_ready     (pick_ready),
    .pick_slot      (pick_slot),
    .search_found   (search_found),
    .return_owed    (return_owed),
    .credit_nonzero (credit_nonzero),
    .queue_free     (queue_free),
    .write          (write),
    .write_pending  (write_pending),
    .bypass         (bypass),
    .grant          (grant),
    .store_access   (store_access),
    .store_write    (store_write),
    .store_address  (store_address)
  );

  // Store the records
  mca_store u_store (
    .clk        (clk),
    .access     (store_access),
    .write      (store_write),
    .address    (store_address),
    .write_data (in_code),
    .read_data  (store_read_data)
  );

  // Read, correct and count errors
  mca_read_path u_read_path (
    .clk               (clk),
    .reset             (core_reset),
    .credit_reset      (credit_reset),
    .scan_en           (scan_en),
    .grant             (grant),
    .bypass            (bypass),
    .pick_class        (pick_class),
    .write_class       (in_class),
    .store_read_data   (store_read_data),
    .write_code        (in_code),
    .correct_valid     (correct_valid),
    .correct_mask      (correct_mask),
    .correct_record    (correct_record),
    .drop              (drop),
    .restore           (restore),
    .restore_class     (restore_class),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  // Report the selected segment
  mca_seg_report u_seg_report (
    .clk      (clk),
    .seg_sel  (seg_sel),
    .pending  (pending),
    .seg_done (seg_done)
  );

endmodule
