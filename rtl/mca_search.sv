// Oldest-first search of one port

module mca_search
  import mca_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                port_enable,
  input  logic [SLOTS-1:0]                    pending,
  input  logic [SLOTS-1:0][2:0]               slot_class,
  input  logic [SLOTS-1:0][CLASSES-1:0]       class_select,
  input  logic [CLASSES-1:0][CREDIT_BITS-1:0] credit_count,
  input  logic [GROUPS-1:0]                   split_group,
  input  logic [15:0]                         split_upper,
  input  logic [15:0][2:0]                    split_class,
  input  logic [GROUPS-1:0]                   order_after,
  input  logic [3:0]                          order_group,
  input  logic                                grant,
  output logic                                pick_valid,
  output logic [SLOT_BITS-1:0]                pick_slot,
  output logic [2:0]                          pick_class,
  output logic [SLOTS-1:0]                    pick_select,
  output logic                                pick_ready,
  output logic                                search_found
);

  localparam int PARTS = GROUPS + 1;

  // Lowest set bit of a vector, as a one-hot vector
  function automatic logic [15:0] first_set(input logic [15:0] vector);
    logic [15:0] below;
    for (int i = 0; i < 16; i++)
      below[i] = |(vector & ((16'd1 << i) - 16'd1));
    first_set = vector & ~below;
  endfunction

  // Position of the bit in a one-hot vector
  function automatic logic [3:0] encode(input logic [15:0] onehot);
    encode = '0;
    for (int i = 0; i < 16; i++)
      if (onehot[i])
        encode = encode | i[3:0];
  endfunction

  // Open each class with credit net of the held pick
  logic [CLASSES-1:0] credit_nonzero;
  logic [CLASSES-1:0] class_open;

  for (genvar c = 0; c < CLASSES; c++) begin : class_credit
    logic held;

    assign held = pick_valid && pick_class == 3'(c);
    assign credit_nonzero[c] = |credit_count[c];
    assign class_open[c] = port_enable & (held ? |credit_count[c][CREDIT_BITS-1:1] : credit_nonzero[c]);
  end

  // Decode the held pick
  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      pick_select[s] = pick_valid && pick_slot == s[SLOT_BITS-1:0];
  end

  // Mark eligible slots, the held pick excluded
  logic [SLOTS-1:0] eligible;

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      eligible[s] = pending[s] & (|(class_select[s] & class_open)) & ~pick_select[s];
  end

  // Form the parts: each group, then the oldest slot's group from the oldest slot up
  logic [PARTS-1:0][15:0] part_vector;

  always_comb begin
    part_vector[GROUPS] = '0;
    for (int g = 0; g < GROUPS; g++) begin
      part_vector[g] = eligible[g*16 +: 16];
      if (split_group[g])
        part_vector[GROUPS] = part_vector[GROUPS] | eligible[g*16 +: 16];
    end
    part_vector[GROUPS] = part_vector[GROUPS] & split_upper;
  end

  // Summarize each part by its first eligible slot
  logic [PARTS-1:0][15:0][2:0] part_classes;
  logic [PARTS-1:0][15:0]      part_first;
  logic [PARTS-1:0]            part_hit;
  logic [PARTS-1:0][3:0]       part_offset;
  logic [PARTS-1:0][2:0]       part_class;

  for (genvar g = 0; g < GROUPS; g++) begin : group_class
    assign part_classes[g] = slot_class[g*16 +: 16];
  end

  assign part_classes[GROUPS] = split_class;

  for (genvar k = 0; k < PARTS; k++) begin : part
    assign part_first[k] = first_set(part_vector[k]);
    assign part_hit[k] = |part_vector[k];
    assign part_offset[k] = encode(part_first[k]);

    always_comb begin
      part_class[k] = '0;
      for (int i = 0; i < 16; i++)
        if (part_first[k][i])
          part_class[k] = part_class[k] | part_classes[k][i];
    end
  end

  // Register stage 1
  logic [PARTS-1:0]       stage_valid;
  logic [PARTS-1:0][3:0]  stage_offset;
  logic [PARTS-1:0][2:0]  stage_class;

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= part_hit;
  end

  always_ff @(posedge clk) begin
    stage_offset <= part_offset;
    stage_class <= part_class;
  end

  assign search_found = |stage_valid;

  // Take the first valid part in age order. The oldest slot's group counts first from the
  // oldest slot up, then the later groups in ring order, and last that group again, which by
  // then holds only the slots below the oldest slot.
  logic [15:0]          group_valid;
  logic [15:0]          group_later;
  logic [15:0]          group_first;
  logic                 result_valid;
  logic [SLOT_BITS-1:0] result_slot;
  logic [2:0]           result_class;

  always_comb begin
    group_valid = 16'(stage_valid[GROUPS-1:0]);
    group_later = group_valid & 16'(order_after);
    if (|group_later)
      group_first = first_set(group_later);
    else
      group_first = first_set(group_valid);
    result_valid = |stage_valid;
    if (stage_valid[GROUPS]) begin
      result_slot = {order_group, stage_offset[GROUPS]};
      result_class = stage_class[GROUPS];
    end else begin
      result_slot = {encode(group_first), 4'd0};
      result_class = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_first[g]) begin
          result_slot[3:0] = result_slot[3:0] | stage_offset[g];
          result_class = result_class | stage_class[g];
        end
      end
    end
  end

  // Check the held pick
  logic pick_pending;
  logic pick_credit;

  assign pick_pending = pending[pick_slot];
  assign pick_credit = credit_nonzero[pick_class];
  assign pick_ready = pick_valid & pick_pending & pick_credit & port_enable;

  // Keep a ready pick until its grant, drop one that is not ready
  logic keep;
  logic load;

  assign keep = pick_ready & ~grant;
  assign load = result_valid & port_enable & ~keep & ~(pick_valid && result_slot == pick_slot);

  // Load or keep the pick
  always_ff @(posedge clk) begin
    if (reset)
      pick_valid <= 1'b0;
    else
      pick_valid <= keep | load;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pick_slot <= result_slot;
      pick_class <= result_class;
    end
  end

  // Check that every grant finds its pending bit set
  always_ff @(posedge clk)
    if (!reset && grant)
      assert (pick_valid && pending[pick_slot]);

  // Check that a pick without credit is never kept
  always_ff @(posedge clk)
    if (!reset && pick_valid && !pick_credit)
      assert (!keep);

endmodule
