// Pending bits and classes of the slots

module mca_slot_array
  import mca_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,
  input  logic                                      broadcast,
  input  logic                                      write,
  input  logic [SLOT_BITS-1:0]                      write_slot,
  input  logic [PORTS_PER_SLICE-1:0]                write_pending,
  input  logic [2:0]                                write_class,
  input  logic [PORTS_PER_SLICE-1:0]                port_enable,
  input  logic [PORTS_PER_SLICE-1:0]                pick_valid,
  input  logic [PORTS_PER_SLICE-1:0][SLOT_BITS-1:0] pick_slot,
  input  logic [PORTS_PER_SLICE-1:0][SLOTS-1:0]     pick_select,
  input  logic [PORTS_PER_SLICE-1:0]                grant,
  output logic [PORTS_PER_SLICE-1:0][SLOTS-1:0]     pending,
  output logic [SLOTS-1:0][2:0]                     slot_class,
  output logic [SLOTS-1:0][CLASSES-1:0]             class_select,
  output logic [GROUPS-1:0]                         split_group,
  output logic [15:0]                               split_upper,
  output logic [15:0][2:0]                          split_class,
  output logic [GROUPS-1:0]                         order_after,
  output logic [3:0]                                order_group
);

  // Find the oldest slot after this broadcast
  logic [SLOT_BITS-1:0] next_oldest;
  logic [GROUPS-1:0]    next_group;
  logic [GROUPS-1:0]    next_after;
  logic [15:0]          next_upper;

  always_comb begin
    if (write_slot == SLOT_BITS'(SLOTS - 1))
      next_oldest = '0;
    else
      next_oldest = write_slot + 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      next_group[g] = next_oldest[7:4] == 4'(g);
      next_after[g] = next_oldest[7:4] < 4'(g);
    end
    for (int i = 0; i < 16; i++)
      next_upper[i] = next_oldest[3:0] <= 4'(i);
  end

  // Move the ring position at every broadcast. The after vector marks the groups that
  // follow the oldest slot's group.
  logic [GROUPS-1:0] oldest_after;
  logic [3:0]        oldest_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      split_group <= GROUPS'(1);
      split_upper <= '1;
      oldest_after <= ~GROUPS'(1);
      oldest_group <= '0;
    end else if (broadcast) begin
      split_group <= next_group;
      split_upper <= next_upper;
      oldest_after <= next_after;
      oldest_group <= next_oldest[7:4];
    end
  end

  // Delay the ring position to stage 2 of the searches
  always_ff @(posedge clk) begin
    if (reset) begin
      order_after <= ~GROUPS'(1);
      order_group <= '0;
    end else begin
      order_after <= oldest_after;
      order_group <= oldest_group;
    end
  end

  // Decode the class of each slot
  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      class_select[s] = CLASSES'(1) << slot_class[s];
  end

  // Select the classes of the oldest slot's group
  always_comb begin
    split_class = '0;
    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < 16; i++)
        if (split_group[g])
          split_class[i] = split_class[i] | slot_class[16 * g + i];
  end

  // Take the group of each held pick
  logic [PORTS_PER_SLICE-1:0][3:0] pick_group;

  for (genvar p = 0; p < PORTS_PER_SLICE; p++) begin : pick
    assign pick_group[p] = pick_slot[p][7:4];
  end

  // Gate the clock of each group of 16 slots
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic             group_write;
    logic             group_pick;
    logic             group_enable;
    logic             group_clock;
    logic [15:0][2:0] group_class;

    // Open for a write, a held pick or a port disable
    always_comb begin
      group_write = write & (write_slot[7:4] == 4'(g));
      group_pick = 1'b0;
      for (int p = 0; p < PORTS_PER_SLICE; p++)
        group_pick = group_pick | (pick_valid[p] & (pick_group[p] == 4'(g)));
      group_enable = group_write | group_pick | ~&port_enable;
    end

    mca_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (group_clock)
    );

    // Set at the write, clear at the grant or the port disable
    for (genvar p = 0; p < PORTS_PER_SLICE; p++) begin : port
      logic [15:0] port_pending;

      always_ff @(posedge group_clock) begin
        if (reset || !port_enable[p]) begin
          port_pending <= '0;
        end else begin
          for (int i = 0; i < 16; i++) begin
            if (group_write && write_slot[3:0] == 4'(i))
              port_pending[i] <= write_pending[p];
            else if (grant[p] && pick_select[p][16 * g + i])
              port_pending[i] <= 1'b0;
          end
        end
      end

      assign pending[p][16*g +: 16] = port_pending;
    end

    // Write the class
    always_ff @(posedge group_clock) begin
      for (int i = 0; i < 16; i++)
        if (group_write && write_slot[3:0] == 4'(i))
          group_class[i] <= write_class;
    end

    assign slot_class[16*g +: 16] = group_class;
  end

endmodule
