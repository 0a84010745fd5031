// Multicast arbiter top

module mca_top
  import mca_pkg::*;
(
  input  logic          clk,
  input  logic          mac_clk,
  input  logic          rst_n,
  input  logic          mac_rst_n,
  input  logic          scan_en,
  // Chains 40 to 42 run through the top's own flops, which are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [42:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [42:0]   scan_out,
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [159:0]  desc_data,
  output logic          free_valid,
  input  logic          free_ready,
  output logic [47:0]   free_data,
  output logic [31:0]   egr_valid,
  input  logic [31:0]   egr_ready,
  output logic [3839:0] egr_data,
  input  logic [31:0]   crd_valid,
  input  logic [223:0]  crd_data
);

  logic                         reset;

  logic                         response_pending_next;
  logic                         ingress_valid;
  logic                         ingress_config;
  logic [SLOT_BITS-1:0]         ingress_slot;
  logic [RECORD_BITS-1:0]       ingress_record;
  logic [PORTS-1:0]             ingress_bitmap;

  logic [PORTS-1:0]             port_enable;
  logic [6:0]                   inject_first;
  logic [6:0]                   inject_second;
  logic                         inject_first_enable;
  logic                         inject_second_enable;
  logic                         response_load;
  logic [7:0]                   response_address;
  logic [31:0]                  response_data;

  logic [SLOT_BITS-1:0]         next_slot;
  logic                         next_slot_live;
  logic                         drop;
  logic                         west_valid;
  logic [SLOT_BITS-1:0]         west_slot;
  logic [CODE_BITS-1:0]         west_code;
  logic [PORTS-1:0]             west_pending;
  logic [PORTS-1:0]             west_port_en;

  logic [3:0]                   column_valid;
  logic [3:0][SLOT_BITS-1:0]    column_slot;
  logic [3:0][CODE_BITS-1:0]    column_code;
  logic [3:0][1:0]              column_select;
  logic [3:0][63:0]             column_report;
  logic [3:0][5:0]              column_corrected;
  logic [3:0][5:0]              column_uncorrectable;

  logic [SLICES-1:0][3:0]       slice_pending;
  logic [SLICES-1:0][3:0]       slice_port_en;
  logic [SLICES-1:0][63:0]      seg_done;
  logic [SLICES-1:0][2:0]       ecc_corrected;
  logic [SLICES-1:0][2:0]       ecc_uncorrectable;

  logic [1:0]                   segment_select;
  logic                         output_idle;
  logic                         pick_taken;
  logic                         pick_valid;
  logic [SLOT_BITS-1:0]         pick_slot;
  logic                         returned_valid;
  logic [SLOT_BITS-1:0]         returned_slot;
  logic [SLOT_BITS:0]           live_count;

  logic [PORTS-1:0]             credit_valid;
  logic [PORTS*7-1:0]           credit_data;

  // Synchronize the core reset
  mca_reset_sync u_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset         (reset)
  );

  // Accept descriptors
  mca_ingress u_ingress (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .desc_valid            (desc_valid),
    .desc_ready            (desc_ready),
    .desc_data             (desc_data),
    .response_pending_next (response_pending_next),
    .ingress_valid         (ingress_valid),
    .ingress_config        (ingress_config),
    .ingress_slot          (ingress_slot),
    .ingress_record        (ingress_record),
    .ingress_bitmap        (ingress_bitmap)
  );

  // Decode configuration packets
  mca_config u_config (
    .clk                  (clk),
    .reset                (reset),
    .ingress_valid        (ingress_valid),
    .ingress_config       (ingress_config),
    .operation            (ingress_record[119:118]),
    .address              (ingress_record[111:104]),
    .write_data           (ingress_record[31:0]),
    .drop                 (drop),
    .west_valid           (west_valid),
    .column_corrected     (column_corrected[0]),
    .column_uncorrectable (column_uncorrectable[0]),
    .live_count           (live_count),
    .next_slot            (next_slot),
    .port_enable          (port_enable),
    .inject_first         (inject_first),
    .inject_second        (inject_second),
    .inject_first_enable  (inject_first_enable),
    .inject_second_enable (inject_second_enable),
    .response_load        (response_load),
    .response_address     (response_address),
    .response_data        (response_data)
  );

  // Check ring order, encode and load the west broadcast register
  mca_broadcast u_broadcast (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .ingress_valid        (ingress_valid),
    .ingress_config       (ingress_config),
    .ingress_slot         (ingress_slot),
    .ingress_record       (ingress_record),
    .ingress_bitmap       (ingress_bitmap),
    .next_slot_live       (next_slot_live),
    .port_enable          (port_enable),
    .inject_first         (inject_first),
    .inject_second        (inject_second),
    .inject_first_enable  (inject_first_enable),
    .inject_second_enable (inject_second_enable),
    .next_slot            (next_slot),
    .drop                 (drop),
    .west_valid           (west_valid),
    .west_slot            (west_slot),
    .west_code            (west_code),
    .west_pending         (west_pending),
    .west_port_en         (west_port_en)
  );

  // Register the broadcast once per spine column, west to east
  mca_spine_column u_column_0 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .west_valid          (west_valid),
    .west_slot           (west_slot),
    .west_code           (west_code),
    .west_north_pending  (west_pending[3:0]),
    .west_south_pending  (west_pending[19:16]),
    .west_north_port_en  (west_port_en[3:0]),
    .west_south_port_en  (west_port_en[19:16]),
    .select_in           (column_select[1]),
    .report_in           (column_report[1]),
    .corrected_in        (column_corrected[1]),
    .uncorrectable_in    (column_uncorrectable[1]),
    .north_seg_done      (seg_done[0]),
    .south_seg_done      (seg_done[4]),
    .north_corrected     (ecc_corrected[0]),
    .south_corrected     (ecc_corrected[4]),
    .north_uncorrectable (ecc_uncorrectable[0]),
    .south_uncorrectable (ecc_uncorrectable[4]),
    .bc_valid            (column_valid[0]),
    .bc_slot             (column_slot[0]),
    .bc_code             (column_code[0]),
    .north_pending       (slice_pending[0]),
    .south_pending       (slice_pending[4]),
    .north_port_en       (slice_port_en[0]),
    .south_port_en       (slice_port_en[4]),
    .select              (column_select[0]),
    .report              (column_report[0]),
    .corrected           (column_corrected[0]),
    .uncorrectable       (column_uncorrectable[0])
  );

  mca_spine_column u_column_1 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .west_valid          (west_valid),
    .west_slot           (west_slot),
    .west_code           (west_code),
    .west_north_pending  (west_pending[7:4]),
    .west_south_pending  (west_pending[23:20]),
    .west_north_port_en  (west_port_en[7:4]),
    .west_south_port_en  (west_port_en[23:20]),
    .select_in           (column_select[2]),
    .report_in           (column_report[2]),
    .corrected_in        (column_corrected[2]),
    .uncorrectable_in    (column_uncorrectable[2]),
    .north_seg_done      (seg_done[1]),
    .south_seg_done      (seg_done[5]),
    .north_corrected     (ecc_corrected[1]),
    .south_corrected     (ecc_corrected[5]),
    .north_uncorrectable (ecc_uncorrectable[1]),
    .south_uncorrectable (ecc_uncorrectable[5]),
    .bc_valid            (column_valid[1]),
    .bc_slot             (column_slot[1]),
    .bc_code             (column_code[1]),
    .north_pending       (slice_pending[1]),
    .south_pending       (slice_pending[5]),
    .north_port_en       (slice_port_en[1]),
    .south_port_en       (slice_port_en[5]),
    .select              (column_select[1]),
    .report              (column_report[1]),
    .corrected           (column_corrected[1]),
    .uncorrectable       (column_uncorrectable[1])
  );

  mca_spine_column u_column_2 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .west_valid          (west_valid),
    .west_slot           (west_slot),
    .west_code           (west_code),
    .west_north_pending  (west_pending[11:8]),
    .west_south_pending  (west_pending[27:24]),
    .west_north_port_en  (west_port_en[11:8]),
    .west_south_port_en  (west_port_en[27:24]),
    .select_in           (column_select[3]),
    .report_in           (column_report[3]),
    .corrected_in        (column_corrected[3]),
    .uncorrectable_in    (column_uncorrectable[3]),
    .north_seg_done      (seg_done[2]),
    .south_seg_done      (seg_done[6]),
    .north_corrected     (ecc_corrected[2]),
    .south_corrected     (ecc_corrected[6]),
    .north_uncorrectable (ecc_uncorrectable[2]),
    .south_uncorrectable (ecc_uncorrectable[6]),
    .bc_valid            (column_valid[2]),
    .bc_slot             (column_slot[2]),
    .bc_code             (column_code[2]),
    .north_pending       (slice_pending[2]),
    .south_pending       (slice_pending[6]),
    .north_port_en       (slice_port_en[2]),
    .south_port_en       (slice_port_en[6]),
    .select              (column_select[2]),
    .report              (column_report[2]),
    .corrected           (column_corrected[2]),
    .uncorrectable       (column_uncorrectable[2])
  );

  mca_spine_column u_column_3 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .west_valid          (west_valid),
    .west_slot           (west_slot),
    .west_code           (west_code),
    .west_north_pending  (west_pending[15:12]),
    .west_south_pending  (west_pending[31:28]),
    .west_north_port_en  (west_port_en[15:12]),
    .west_south_port_en  (west_port_en[31:28]),
    .select_in           (segment_select),
    .report_in           ('1),
    .corrected_in        ('0),
    .uncorrectable_in    ('0),
    .north_seg_done      (seg_done[3]),
    .south_seg_done      (seg_done[7]),
    .north_corrected     (ecc_corrected[3]),
    .south_corrected     (ecc_corrected[7]),
    .north_uncorrectable (ecc_uncorrectable[3]),
    .south_uncorrectable (ecc_uncorrectable[7]),
    .bc_valid            (column_valid[3]),
    .bc_slot             (column_slot[3]),
    .bc_code             (column_code[3]),
    .north_pending       (slice_pending[3]),
    .south_pending       (slice_pending[7]),
    .north_port_en       (slice_port_en[3]),
    .south_port_en       (slice_port_en[7]),
    .select              (column_select[3]),
    .report              (column_report[3]),
    .corrected           (column_corrected[3]),
    .uncorrectable       (column_uncorrectable[3])
  );

  // Release slots that every slice reports done
  mca_release u_release (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .west_valid     (west_valid),
    .west_slot      (west_slot),
    .next_slot      (next_slot),
    .next_slot_live (next_slot_live),
    .segment_select (segment_select),
    .column_report  (column_report[0]),
    .output_idle    (output_idle),
    .pick_taken     (pick_taken),
    .pick_valid     (pick_valid),
    .pick_slot      (pick_slot),
    .returned_valid (returned_valid),
    .returned_slot  (returned_slot),
    .live_count     (live_count)
  );

  // Return slots and read responses
  mca_free_return u_free_return (
    .clk                   (clk),
    .reset                 (reset),
    .free_valid            (free_valid),
    .free_ready            (free_ready),
    .free_data             (free_data),
    .pick_valid            (pick_valid),
    .pick_slot             (pick_slot),
    .pick_taken            (pick_taken),
    .output_idle           (output_idle),
    .response_load         (response_load),
    .response_address      (response_address),
    .response_data         (response_data),
    .response_pending_next (response_pending_next),
    .returned_valid        (returned_valid),
    .returned_slot         (returned_slot)
  );

  // Register the credit returns at the port strips
  mca_credit_input u_credit_input_0 (
    .mac_clk      (mac_clk),
    .crd_valid    (crd_valid[3:0]),
    .crd_data     (crd_data[27:0]),
    .return_valid (credit_valid[3:0]),
    .return_data  (credit_data[27:0])
  );

  mca_credit_input u_credit_input_1 (
    .mac_clk      (mac_clk),
    .crd_valid    (crd_valid[7:4]),
    .crd_data     (crd_data[55:28]),
    .return_valid (credit_valid[7:4]),
    .return_data  (credit_data[55:28])
  );

  mca_credit_input u_credit_input_2 (
    .mac_clk      (mac_clk),
    .crd_valid    (crd_valid[11:8]),
    .crd_data     (crd_data[83:56]),
    .return_valid (credit_valid[11:8]),
    .return_data  (credit_data[83:56])
  );

  mca_credit_input u_credit_input_3 (
    .mac_clk      (mac_clk),
    .crd_valid    (crd_valid[15:12]),
    .crd_data     (crd_data[111:84]),
    .return_valid (credit_valid[15:12]),
    .return_data  (credit_data[111:84])
  );

  mca_credit_input u_credit_input_4 (
    .mac_clk      (mac_clk),
    .crd_valid    (crd_valid[19:16]),
    .crd_data     (crd_data[139:112]),
    .return_valid (credit_valid[19:16]),
    .return_data  (credit_data[139:112])
  );

  mca_credit_input u_credit_input_5 (
    .mac_clk      (mac_clk),
    .crd_valid    (crd_valid[23:20]),
    .crd_data     (crd_data[167:140]),
    .return_valid (credit_valid[23:20]),
    .return_data  (credit_data[167:140])
  );

  mca_credit_input u_credit_input_6 (
    .mac_clk      (mac_clk),
    .crd_valid    (crd_valid[27:24]),
    .crd_data     (crd_data[195:168]),
    .return_valid (credit_valid[27:24]),
    .return_data  (credit_data[195:168])
  );

  mca_credit_input u_credit_input_7 (
    .mac_clk      (mac_clk),
    .crd_valid    (crd_valid[31:28]),
    .crd_data     (crd_data[223:196]),
    .return_valid (credit_valid[31:28]),
    .return_data  (credit_data[223:196])
  );

  // Place the slices, north row 0 to 3 and south row 4 to 7
  mca_slice u_slice_0 (
    .clk               (clk),
    .mac_clk           (mac_clk),
    .rst_n             (rst_n),
    .mac_rst_n         (mac_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4:0]),
    .scan_out          (scan_out[4:0]),
    .bc_valid          (column_valid[0]),
    .bc_slot           (column_slot[0]),
    .bc_pending        (slice_pending[0]),
    .bc_code           (column_code[0]),
    .bc_port_en        (slice_port_en[0]),
    .seg_sel           (column_select[0]),
    .seg_done          (seg_done[0]),
    .ecc_corrected     (ecc_corrected[0]),
    .ecc_uncorrectable (ecc_uncorrectable[0]),
    .egr_valid         (egr_valid[3:0]),
    .egr_ready         (egr_ready[3:0]),
    .egr_data          (egr_data[479:0]),
    .crd_valid         (credit_valid[3:0]),
    .crd_data          (credit_data[27:0])
  );

  mca_slice u_slice_1 (
    .clk               (clk),
    .mac_clk           (mac_clk),
    .rst_n             (rst_n),
    .mac_rst_n         (mac_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:5]),
    .scan_out          (scan_out[9:5]),
    .bc_valid          (column_valid[1]),
    .bc_slot           (column_slot[1]),
    .bc_pending        (slice_pending[1]),
    .bc_code           (column_code[1]),
    .bc_port_en        (slice_port_en[1]),
    .seg_sel           (column_select[1]),
    .seg_done          (seg_done[1]),
    .ecc_corrected     (ecc_corrected[1]),
    .ecc_uncorrectable (ecc_uncorrectable[1]),
    .egr_valid         (egr_valid[7:4]),
    .egr_ready         (egr_ready[7:4]),
    .egr_data          (egr_data[959:480]),
    .crd_valid         (credit_valid[7:4]),
    .crd_data          (credit_data[55:28])
  );

  mca_slice u_slice_2 (
    .clk               (clk),
    .mac_clk           (mac_clk),
    .rst_n             (rst_n),
    .mac_rst_n         (mac_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[14:10]),
    .scan_out          (scan_out[14:10]),
    .bc_valid          (column_valid[2]),
    .bc_slot           (column_slot[2]),
    .bc_pending        (slice_pending[2]),
    .bc_code           (column_code[2]),
    .bc_port_en        (slice_port_en[2]),
    .seg_sel           (column_select[2]),
    .seg_done          (seg_done[2]),
    .ecc_corrected     (ecc_corrected[2]),
    .ecc_uncorrectable (ecc_uncorrectable[2]),
    .egr_valid         (egr_valid[11:8]),
    .egr_ready         (egr_ready[11:8]),
    .egr_data          (egr_data[1439:960]),
    .crd_valid         (credit_valid[11:8]),
    .crd_data          (credit_data[83:56])
  );

  mca_slice u_slice_3 (
    .clk               (clk),
    .mac_clk           (mac_clk),
    .rst_n             (rst_n),
    .mac_rst_n         (mac_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:15]),
    .scan_out          (scan_out[19:15]),
    .bc_valid          (column_valid[3]),
    .bc_slot           (column_slot[3]),
    .bc_pending        (slice_pending[3]),
    .bc_code           (column_code[3]),
    .bc_port_en        (slice_port_en[3]),
    .seg_sel           (column_select[3]),
    .seg_done          (seg_done[3]),
    .ecc_corrected     (ecc_corrected[3]),
    .ecc_uncorrectable (ecc_uncorrectable[3]),
    .egr_valid         (egr_valid[15:12]),
    .egr_ready         (egr_ready[15:12]),
    .egr_data          (egr_data[1919:1440]),
    .crd_valid         (credit_valid[15:12]),
    .crd_data          (credit_data[111:84])
  );

  mca_slice u_slice_4 (
    .clk               (clk),
    .mac_clk           (mac_clk),
    .rst_n             (rst_n),
    .mac_rst_n         (mac_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[24:20]),
    .scan_out          (scan_out[24:20]),
    .bc_valid          (column_valid[0]),
    .bc_slot           (column_slot[0]),
    .bc_pending        (slice_pending[4]),
    .bc_code           (column_code[0]),
    .bc_port_en        (slice_port_en[4]),
    .seg_sel           (column_select[0]),
    .seg_done          (seg_done[4]),
    .ecc_corrected     (ecc_corrected[4]),
    .ecc_uncorrectable (ecc_uncorrectable[4]),
    .egr_valid         (egr_valid[19:16]),
    .egr_ready         (egr_ready[19:16]),
    .egr_data          (egr_data[2399:1920]),
    .crd_valid         (credit_valid[19:16]),
    .crd_data          (credit_data[139:112])
  );

  mca_slice u_slice_5 (
    .clk               (clk),
    .mac_clk           (mac_clk),
    .rst_n             (rst_n),
    .mac_rst_n         (mac_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[29:25]),
    .scan_out          (scan_out[29:25]),
    .bc_valid          (column_valid[1]),
    .bc_slot           (column_slot[1]),
    .bc_pending        (slice_pending[5]),
    .bc_code           (column_code[1]),
    .bc_port_en        (slice_port_en[5]),
    .seg_sel           (column_select[1]),
    .seg_done          (seg_done[5]),
    .ecc_corrected     (ecc_corrected[5]),
    .ecc_uncorrectable (ecc_uncorrectable[5]),
    .egr_valid         (egr_valid[23:20]),
    .egr_ready         (egr_ready[23:20]),
    .egr_data          (egr_data[2879:2400]),
    .crd_valid         (credit_valid[23:20]),
    .crd_data          (credit_data[167:140])
  );

  mca_slice u_slice_6 (
    .clk               (clk),
    .mac_clk           (mac_clk),
    .rst_n             (rst_n),
    .mac_rst_n         (mac_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[34:30]),
    .scan_out          (scan_out[34:30]),
    .bc_valid          (column_valid[2]),
    .bc_slot           (column_slot[2]),
    .bc_pending        (slice_pending[6]),
    .bc_code           (column_code[2]),
    .bc_port_en        (slice_port_en[6]),
    .seg_sel           (column_select[2]),
    .seg_done          (seg_done[6]),
    .ecc_corrected     (ecc_corrected[6]),
    .ecc_uncorrectable (ecc_uncorrectable[6]),
    .egr_valid         (egr_valid[27:24]),
    .egr_ready         (egr_ready[27:24]),
    .egr_data          (egr_data[3359:2880]),
    .crd_valid         (credit_valid[27:24]),
    .crd_data          (credit_data[195:168])
  );

  mca_slice u_slice_7 (
    .clk               (clk),
    .mac_clk           (mac_clk),
    .rst_n             (rst_n),
    .mac_rst_n         (mac_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[39:35]),
    .scan_out          (scan_out[39:35]),
    .bc_valid          (column_valid[3]),
    .bc_slot           (column_slot[3]),
    .bc_pending        (slice_pending[7]),
    .bc_code           (column_code[3]),
    .bc_port_en        (slice_port_en[7]),
    .seg_sel           (column_select[3]),
    .seg_done          (seg_done[7]),
    .ecc_corrected     (ecc_corrected[7]),
    .ecc_uncorrectable (ecc_uncorrectable[7]),
    .egr_valid         (egr_valid[31:28]),
    .egr_ready         (egr_ready[31:28]),
    .egr_data          (egr_data[3839:3360]),
    .crd_valid         (credit_valid[31:28]),
    .crd_data          (credit_data[223:196])
  );

  // Leave the top's own chains to the scan flow
  assign scan_out[42:40] = 3'b000;

endmodule
