// Store access, grant and write bypass

module mca_grant
  import mca_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      broadcast,
  input  logic [SLOT_BITS-1:0]                      write_slot,
  input  logic [PORTS_PER_SLICE-1:0]                write_request,
  input  logic [2:0]                                write_class,
  input  logic [PORTS_PER_SLICE-1:0]                port_enable,
  input  logic [PORTS_PER_SLICE-1:0]                pick_valid,
  input  logic [PORTS_PER_SLICE-1:0]                pick_ready,
  input  logic [PORTS_PER_SLICE-1:0][SLOT_BITS-1:0] pick_slot,
  input  logic [PORTS_PER_SLICE-1:0]                search_found,
  input  logic [PORTS_PER_SLICE-1:0]                return_owed,
  input  logic [PORTS_PER_SLICE-1:0][CLASSES-1:0]   credit_nonzero,
  input  logic [PORTS_PER_SLICE-1:0]                queue_free,
  output logic                                      write,
  output logic [PORTS_PER_SLICE-1:0]                write_pending,
  output logic [PORTS_PER_SLICE-1:0]                bypass,
  output logic [PORTS_PER_SLICE-1:0]                grant,
  output logic                                      store_access,
  output logic                                      store_write,
  output logic [SLOT_BITS-1:0]                      store_address
);

  // Write the store for a broadcast with a pending bit
  assign write = broadcast & (|write_request);

  // Idle ports take their copy from the write. A port that holds no pick owes a slot of a
  // class with credit exactly when its last stage 1 found one, except that a credit return
  // added at this edge is not in that search yet, so a return to an owed class blocks the
  // bypass.
  logic [PORTS_PER_SLICE-1:0] idle;

  for (genvar p = 0; p < PORTS_PER_SLICE; p++) begin : port
    assign idle[p] = port_enable[p] & ~pick_valid[p] & ~search_found[p] & ~return_owed[p] & queue_free[p];
    assign bypass[p] = broadcast & write_request[p] & idle[p] & credit_nonzero[p][write_class];
    assign write_pending[p] = broadcast & write_request[p] & port_enable[p] & ~bypass[p];
  end

  // Request reads in cycles without a write
  logic [PORTS_PER_SLICE-1:0] request;

  assign request = pick_ready & queue_free & {PORTS_PER_SLICE{~write}};

  // Grant round robin, starting after the last granted port
  logic [PORTS_PER_SLICE-1:0] after_last;
  logic [PORTS_PER_SLICE-1:0] request_after;

  assign request_after = request & after_last;

  always_comb begin
    grant = '0;
    for (int p = PORTS_PER_SLICE - 1; p >= 0; p--)
      if (request[p])
        grant = PORTS_PER_SLICE'(1) << p;
    if (|request_after) begin
      grant = '0;
      for (int p = PORTS_PER_SLICE - 1; p >= 0; p--)
        if (request_after[p])
          grant = PORTS_PER_SLICE'(1) << p;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '0;
    end else if (|request) begin
      for (int p = 0; p < PORTS_PER_SLICE; p++)
        after_last[p] <= |(grant & ((PORTS_PER_SLICE'(1) << p) - 1'b1));
    end
  end

  // Address the store for the write, else for the granted read
  always_comb begin
    store_address = '0;
    if (write)
      store_address = write_slot;
    for (int p = 0; p < PORTS_PER_SLICE; p++)
      if (grant[p])
        store_address = store_address | pick_slot[p];
  end

  assign store_access = write | (|request);
  assign store_write = write;

  // Check that at most one port is granted, never with a write or a bypass
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((grant & (grant - 1'b1)) == '0);
      assert (!(write && (|grant)));
      assert ((grant & bypass) == '0);
    end
  end

endmodule
