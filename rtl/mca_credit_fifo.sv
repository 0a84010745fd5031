// Credit return crossing of one port

module mca_credit_fifo (
  input  logic       mac_clk,
  input  logic       mac_reset,
  input  logic       scan_en,
  input  logic       write,
  input  logic [6:0] write_data,
  input  logic       clk,
  input  logic       reset,
  input  logic       restore,
  input  logic [2:0] restore_class,
  output logic       return_valid,
  output logic [2:0] return_class,
  output logic [3:0] return_count
);

  // Advance a two-bit Gray pointer
  function automatic logic [1:0] gray_next(input logic [1:0] gray);
    gray_next = {gray[0], ~gray[1]};
  endfunction

  // Decode a Gray pointer
  function automatic logic [1:0] gray_index(input logic [1:0] gray);
    gray_index = {gray[1], gray[1] ^ gray[0]};
  endfunction

  // Advance the write pointer in mac_clk
  logic [1:0] write_pointer;

  always_ff @(posedge mac_clk) begin
    if (mac_reset)
      write_pointer <= '0;
    else if (write)
      write_pointer <= gray_next(write_pointer);
  end

  // Write the entries, each on its own clock gate
  logic [3:0][6:0] entry;

  for (genvar i = 0; i < 4; i++) begin : slot
    logic       entry_clock;
    logic [6:0] entry_data;

    mca_clock_gate u_gate (
      .clk         (mac_clk),
      .enable      (write && gray_index(write_pointer) == 2'(i)),
      .test_enable (scan_en),
      .reset       (mac_reset),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= write_data;
    end

    assign entry[i] = entry_data;
  end

  // Bring the write pointer into clk
  logic [1:0] write_seen;

  mca_sync #(
    .WIDTH (2)
  ) u_pointer_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (write_pointer),
    .sync_out (write_seen)
  );

  // Read one entry a cycle into the return register. A restored credit of one takes the
  // register first, and the entry waits a cycle.
  logic [1:0] read_pointer;
  logic       filled;
  logic       take_entry;

  assign filled = write_seen != read_pointer;
  assign take_entry = filled & ~restore;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      return_valid <= 1'b0;
    end else begin
      return_valid <= filled | restore;
      if (take_entry)
        read_pointer <= gray_next(read_pointer);
    end
  end

  always_ff @(posedge clk) begin
    if (restore)
      {return_class, return_count} <= {restore_class, 4'd1};
    else if (filled)
      {return_class, return_count} <= entry[gray_index(read_pointer)];
  end

  // Check that a write never fills all four entries, which would read as empty
  always_ff @(posedge mac_clk) begin
    if (!mac_reset && !reset && write)
      assert (gray_index(write_pointer) - gray_index(read_pointer) != 2'd3);
  end

endmodule
