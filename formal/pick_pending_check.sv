// Held pick and its pending bit

module pick_pending_check #(
  parameter PORT = 0
) (
  input wire         core_assert,
  input wire         core_release,
  input wire         bc_offer,
  input wire [7:0]   bc_slot_next,
  input wire [3:0]   bc_pending_next,
  input wire [127:0] bc_code_next,
  input wire [3:0]   bc_port_en_next,
  input wire [1:0]   seg_sel,
  input wire [3:0]   egr_ready
);

  // Run clk on every step
  reg clk = 1'b0;
  reg clk_past = 1'b0;
  wire clk_rise = clk && !clk_past;

  always @($global_clock) begin
    clk <= !clk;
    clk_past <= clk;
  end

  // Hold rst_n low for at least 4 clk cycles from power-up and at every reset
  reg       rst_n = 1'b0;
  reg       rst_n_past = 1'b0;
  reg [2:0] core_low = 3'd0;
  reg       armed = 1'b0;

  always @($global_clock) begin
    rst_n_past <= rst_n;
    if (rst_n) begin
      core_low <= 3'd0;
      if (core_assert)
        rst_n <= 1'b0;
    end else begin
      if (clk_rise && !rst_n_past && core_low != 3'd7)
        core_low <= core_low + 3'd1;
      if (core_low >= 3'd4) begin
        armed <= 1'b1;
        if (core_release)
          rst_n <= 1'b1;
      end
    end
  end

  // Broadcast from a column register as the top does, at most one in two cycles
  reg         bc_valid = 1'b0;
  reg [7:0]   bc_slot;
  reg [3:0]   bc_pending;
  reg [127:0] bc_code;
  reg [3:0]   bc_port_en;

  always @(posedge clk) begin
    bc_valid <= bc_offer & ~bc_valid;
    bc_slot <= bc_slot_next;
    bc_pending <= bc_pending_next & bc_port_en_next;
    bc_code <= bc_code_next;
    bc_port_en <= bc_port_en_next;
  end

  // Run the slice with the compared wires brought out
  wire [3:0]       pick_valid;
  wire [31:0]      pick_slot;
  wire [4*192-1:0] pending;
  wire [11:0]      split_group;
  wire [15:0]      split_upper;
  wire [11:0]      order_after;
  wire [3:0]       order_group;
  wire [11:0]      oldest_after;
  wire [3:0]       oldest_group;

  pick_design design (
    .clk         (clk),
    .mac_clk     (1'b0),
    .rst_n       (rst_n),
    .mac_rst_n   (1'b1),
    .scan_en     (1'b0),
    .scan_in     (5'd0),
    .bc_valid    (bc_valid),
    .bc_slot     (bc_slot),
    .bc_pending  (bc_pending),
    .bc_code     (bc_code),
    .bc_port_en  (bc_port_en),
    .seg_sel     (seg_sel),
    .egr_ready   (egr_ready),
    .crd_valid   (4'd0),
    .crd_data    (28'd0),
    .pick_valid  (pick_valid),
    .pick_slot   (pick_slot),
    .pending     (pending),
    .split_group (split_group),
    .split_upper (split_upper),
    .order_after (order_after),
    .order_group (order_group),
    .\u_slot_array.oldest_after (oldest_after),
    .\u_slot_array.oldest_group (oldest_group)
  );

  // Find the pending bits of the broadcast slot and of the held pick
  wire [7:0] held_slot = pick_slot[8*PORT +: 8];
  reg        owed;
  reg        held_pending;
  integer    s;

  always @* begin
    owed = 1'b0;
    held_pending = 1'b0;
    for (s = 0; s < 192; s = s + 1) begin
      if (bc_slot == s)
        owed = pending[s] | pending[192 + s] | pending[384 + s] | pending[576 + s];
      if (held_slot == s)
        held_pending = pending[192*PORT + s];
    end
  end

  // Broadcast only a slot of the ring that no port owes. The top returns a
  // slot only once no port of any slice owes it.
  always @* begin
    if (bc_valid) begin
      assume (bc_slot < 8'd192);
      if (|bc_pending)
        assume (!owed);
    end
  end

  // Check that the ring position registers agree with each other, which the
  // induction needs to rule out states that no reset leads to
  integer g;

  always @* begin
    if (armed) begin
      assert (oldest_group < 4'd12);
      assert (split_group == 12'd1 << oldest_group);
      assert (split_upper[15]);
      for (g = 0; g < 12; g = g + 1) begin
        assert (oldest_after[g] == (oldest_group < g));
        assert (order_after[g] == (order_group < g));
      end
      for (g = 0; g < 15; g = g + 1)
        assert (!split_upper[g] || split_upper[g + 1]);
    end
  end

  // Check that a held pick always has its pending bit set
  always @* begin
    if (armed && pick_valid[PORT])
      assert (held_pending);
  end

endmodule
