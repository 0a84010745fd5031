// Multicast arbiter testbench

`timescale 1ns/1ps

module mca_tb;

  import mca_ref_pkg::*;

  localparam real MAC_PERIOD_NS = 1.6;

  // Return window, counted in mac_clk edges after the later reset rise. A return at the
  // unsure edge may be taken or not, so the MAC model never sends one there.
  localparam int MAC_LAST_IGNORED = 9;
  localparam int MAC_UNSURE_EDGE = 10;
  localparam int MAC_FIRST_TAKEN = 11;

  // Clk cycles from a sweep's mac_clk anchor to its return, which comes 20 mac_clk cycles later
  localparam int RETURN_CYCLES = 25;

  // Steps of the short return sweep in every class. The write meets the hold-off at step 3, and
  // two steps either side cover a crossing that settles a cycle earlier or later.
  localparam int OWED_SWEEP_FIRST = 1;
  localparam int OWED_SWEEP_LAST = 5;

  // Classes of the drop cases. A flip of codeword bit 117 turns the drop class into the flipped one.
  localparam int DROP_CLASS = 5;
  localparam int SIDE_CLASS = 6;
  localparam int FLIPPED_CLASS = 4;

  // Flips of data bits 30 and 70
  localparam logic [31:0] DOUBLE_FLIPS = 32'h0003_461E;

  // Egress ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;

  // MAC return modes
  localparam int MAC_EAGER = 0;
  localparam int MAC_HOLD = 1;

  // Buffer manager item kinds
  localparam int ITEM_DATA = 0;
  localparam int ITEM_CONFIG = 1;
  localparam int ITEM_RAW = 2;

  typedef struct {
    int kind;
    logic [119:0] record;
    logic [31:0] bitmap;
    logic [159:0] raw;
    int gap;
    int phase;
    longint offer_cycle;
  } bm_item_t;

  typedef struct {
    realtime due;
    int traffic_class;
  } drain_t;

  // Clocks and resets
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic mac_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mac_rst_n = 1'b0;

  // Design ports
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [159:0] desc_data = '0;
  logic free_valid;
  logic free_ready = 1'b0;
  logic [47:0] free_data;
  logic [31:0] egr_valid;
  logic [31:0] egr_ready = '0;
  logic [3839:0] egr_data;
  logic [31:0] crd_valid;
  logic [223:0] crd_data;
  logic [42:0] scan_out;

  // Credit sources
  logic [31:0] mac_valid = '0;
  logic [223:0] mac_data = '0;
  logic [31:0] early_valid = '0;
  logic [223:0] early_data = '0;

  assign crd_valid = mac_valid | early_valid;
  assign crd_data = mac_data | early_data;

  mca_top dut (
    .clk        (clk),
    .mac_clk    (mac_clk),
    .rst_n      (rst_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (1'b0),
    .scan_in    (43'h0),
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

  // Run settings
  string test_name = "workload";
  int seed = 1;
  mca_model model;
  longint cycle = 0;
  int max_errors = 5;
  bit finished = 1'b0;
  bit report_first_copy = 1'b0;
  bit first_copy_printed = 1'b0;

  // Random source
  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // Edge numbers in messages
  function automatic string ordinal(int number);
    if (number % 100 >= 11 && number % 100 <= 13)
      return $sformatf("%0dth", number);
    case (number % 10)
      1: return $sformatf("%0dst", number);
      2: return $sformatf("%0dnd", number);
      3: return $sformatf("%0drd", number);
      default: return $sformatf("%0dth", number);
    endcase
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Offset mac_clk so that its edges never meet those of clk
  initial begin
    #0.37;
    forever #(MAC_PERIOD_NS / 2.0) mac_clk = ~mac_clk;
  end

  // Buffer manager

  bm_item_t items [$];
  bit bm_offering = 1'b0;
  bm_item_t bm_current;
  logic [159:0] bm_current_data = '0;
  int bm_gap = 0;
  bit stream_active = 1'b0;
  logic [31:0] stream_bitmap = '1;
  int stream_class = -1;
  longint record_serial = 0;
  int free_ready_percent = 100;

  function automatic logic [119:0] make_record(int traffic_class);
    logic [119:0] record;
    record_serial++;
    record[31:0] = record_serial[31:0];
    for (int i = 32; i < 117; i += 32)
      record[i +: 32] = next_random();
    record[119:117] = traffic_class[2:0];
    return record;
  endfunction

  function automatic void push_data(logic [31:0] bitmap, int traffic_class, int gap, int phase);
    bm_item_t item;
    item.kind = ITEM_DATA;
    item.record = make_record(traffic_class < 0 ? random_below(CLASS_COUNT) : traffic_class);
    item.bitmap = bitmap;
    item.raw = '0;
    item.gap = gap;
    item.phase = phase;
    item.offer_cycle = -1;
    items.push_back(item);
  endfunction

  function automatic void push_config(logic [1:0] operation, logic [7:0] address, logic [31:0] data);
    bm_item_t item;
    logic [119:0] filler;
    for (int i = 0; i < 120; i += 32)
      filler[i +: 32] = next_random();
    item.kind = ITEM_CONFIG;
    item.record = config_record(operation, address, data, filler);
    item.bitmap = '0;
    item.raw = make_descriptor(random_below(256), item.record, 32'h0);
    item.gap = 0;
    item.phase = -1;
    item.offer_cycle = -1;
    items.push_back(item);
  endfunction

  function automatic void push_raw(int slot, logic [31:0] bitmap, int traffic_class);
    bm_item_t item;
    item.kind = ITEM_RAW;
    item.record = make_record(traffic_class);
    item.bitmap = bitmap;
    item.raw = make_descriptor(slot, item.record, bitmap);
    item.gap = 0;
    item.phase = -1;
    item.offer_cycle = -1;
    items.push_back(item);
  endfunction

  function automatic bit bm_can_offer(bm_item_t item);
    if (item.phase >= 0 && (cycle % 8) != longint'(item.phase))
      return 1'b0;
    if (item.offer_cycle >= 0 && cycle < item.offer_cycle)
      return 1'b0;
    if (item.kind == ITEM_DATA)
      return !model.live[model.next_slot];
    return 1'b1;
  endfunction

  function automatic logic [159:0] bm_descriptor(bm_item_t item);
    if (item.kind == ITEM_DATA)
      return make_descriptor(model.next_slot, item.record, item.bitmap);
    return item.raw;
  endfunction

  // Egress sinks and MAC state

  int ready_mode [PORT_COUNT];
  int ready_percent [PORT_COUNT];
  int mac_mode [PORT_COUNT];
  int mac_capacity [PORT_COUNT][CLASS_COUNT];
  int mac_occupancy [PORT_COUNT][CLASS_COUNT];
  int mac_unadvertised [PORT_COUNT][CLASS_COUNT];
  int mac_outstanding [PORT_COUNT][CLASS_COUNT];
  real mac_drain_ns [PORT_COUNT];
  int mac_skip_percent = 0;
  int mac_zero_percent = 0;
  int mac_next_class [PORT_COUNT];
  drain_t mac_drains [PORT_COUNT][$];
  bit mac_restate = 1'b1;
  int window_edges = 0;
  longint returns_taken = 0;
  longint returns_ignored = 0;
  int taken_at_first_edge = 0;
  longint copies_mark = 0;

  initial begin
    for (int p = 0; p < PORT_COUNT; p++) begin
      ready_mode[p] = READY_ALWAYS;
      ready_percent[p] = 100;
      mac_mode[p] = MAC_EAGER;
      mac_drain_ns[p] = 10.0;
      mac_next_class[p] = 0;
      for (int c = 0; c < CLASS_COUNT; c++) begin
        mac_capacity[p][c] = 16;
        mac_occupancy[p][c] = 0;
        mac_unadvertised[p][c] = 0;
        mac_outstanding[p][c] = 0;
      end
    end
  end

  function automatic void mac_receive(int p, int c);
    mac_occupancy[p][c]++;
    if (mac_outstanding[p][c] > 0)
      mac_outstanding[p][c]--;
    else
      mac_unadvertised[p][c]--;
    mac_drains[p].push_back('{due: $realtime + mac_drain_ns[p], traffic_class: c});
  endfunction

  function automatic void set_capacity(int p, int c, int capacity);
    mac_unadvertised[p][c] += capacity - mac_capacity[p][c];
    mac_capacity[p][c] = capacity;
  endfunction

  function automatic void set_capacity_all(int capacity);
    for (int p = 0; p < PORT_COUNT; p++)
      for (int c = 0; c < CLASS_COUNT; c++)
        set_capacity(p, c, capacity);
  endfunction

  // Core-side monitor and drivers

  int reset_low_edges = 0;
  int reset_high_edges = 0;
  bit powered = 1'b0;
  bit accepted_last = 1'b0;
  longint shown_since [PORT_COUNT];
  bit egress_waiting [PORT_COUNT];
  logic [119:0] egress_held [PORT_COUNT];
  bit free_waiting = 1'b0;
  logic [47:0] free_held = '0;
  longint copies_in_window [PORT_COUNT];
  bit window_open = 1'b0;
  longint first_accept_after_reset = -1;
  longint response_count = 0;
  logic [31:0] last_response_data = '0;
  realtime last_accept_time = 0.0;
  longint accept_count = 0;
  longint last_accept_cycle = 0;

  always @(posedge clk) begin : core_side
    bit quiet_zone;
    bit settle_zone;
    bit expect_ready;
    bit handshake;
    int traffic_class;
    logic [119:0] word;

    cycle++;

    // Track the core reset at the pin
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end
    else begin
      reset_low_edges = 0;
      if (reset_high_edges < 1000000)
        reset_high_edges++;
    end
    quiet_zone = (!rst_n && reset_low_edges >= 4) || (rst_n && reset_high_edges == 1);
    settle_zone = rst_n && (reset_high_edges == 2 || reset_high_edges == 3);
    expect_ready = !accepted_last && !model.read_pending();
    handshake = desc_valid && desc_ready;

    if (powered) begin

      // Outputs while the block is in reset
      if (quiet_zone && (desc_ready || free_valid || egr_valid != '0))
        model.error($sformatf("core reset asserted: desc_ready=%b free_valid=%b egr_valid=%h",
                              desc_ready, free_valid, egr_valid));

      // Egress copies
      for (int p = 0; p < PORT_COUNT; p++) begin
        word = egr_data[120 * p +: 120];
        if (!quiet_zone && rst_n && egress_waiting[p] && (!egr_valid[p] || word != egress_held[p]))
          model.error($sformatf("port %0d changed egr_valid or egr_data before its transfer", p));
        if (egr_valid[p] && !quiet_zone) begin
          if (!(egress_waiting[p]))
            shown_since[p] = cycle;
          if (model.port_owed(p) == 0 && model.dropped_lately(p))
            model.error($sformatf("port %0d raised egr_valid after its copy of slot %0d was dropped with an uncorrectable error",
                                  p, model.recent_dropped[p][$]));
          else if (model.port_owed(p) == 0)
            model.error($sformatf("port %0d raised egr_valid while it owes no copy", p));
          else if (egr_ready[p]) begin
            traffic_class = model.copy(p, word, shown_since[p], cycle);
            if (traffic_class >= 0)
              mac_receive(p, traffic_class);
            if (window_open)
              copies_in_window[p]++;
          end
        end
        egress_waiting[p] = egr_valid[p] && !egr_ready[p] && !quiet_zone;
        egress_held[p] = word;
      end

      // Free-slot interface
      if (!quiet_zone && rst_n && free_waiting && (!free_valid || free_data != free_held))
        model.error("free_valid or free_data changed before its transfer");
      if (free_valid && !quiet_zone) begin
        if (free_data[45:40] != 6'h0 || (free_data[47:46] == KIND_RELEASE && free_data[39:8] != '0))
          model.error($sformatf("free_data %h has a non-zero reserved field", free_data));
        if (free_data[47:46] != KIND_RELEASE && free_data[47:46] != KIND_RESPONSE)
          model.error($sformatf("free_data %h has kind %b", free_data, free_data[47:46]));
        if (free_data[47:46] == KIND_RELEASE && model.live_count == 0)
          model.error($sformatf("free_valid with release of slot %0d while no slot is live", free_data[7:0]));
        if (free_data[47:46] == KIND_RESPONSE && !model.read_pending())
          model.error("free_valid with a read response while no read is outstanding");
        if (free_ready) begin
          if (free_data[47:46] == KIND_RELEASE)
            model.release_slot(int'(free_data[7:0]), cycle);
          else if (free_data[47:46] == KIND_RESPONSE) begin
            model.response(free_data[39:32], free_data[31:0]);
            last_response_data = free_data[31:0];
            response_count++;
          end
        end
      end
      free_waiting = free_valid && !free_ready && !quiet_zone;
      free_held = free_data;

      // Descriptor ingress
      if (!quiet_zone && !(rst_n == 1'b0 && reset_low_edges >= 1)) begin
        if (desc_ready != expect_ready && !(settle_zone && !desc_ready))
          model.error($sformatf("desc_ready is %b in a cycle where the interface gives %b", desc_ready, expect_ready));
      end
      if (handshake && !quiet_zone) begin
        if (rst_n && first_accept_after_reset < 0)
          first_accept_after_reset = reset_high_edges;
        model.egress_shown = egr_valid;
        model.accept(desc_data, cycle, $realtime);
        last_accept_time = $realtime;
        last_accept_cycle = cycle;
        accept_count++;
      end
      accepted_last = handshake && !quiet_zone;
    end

    // Reset the model once the block is surely in reset
    if (!rst_n && reset_low_edges == 3) begin
      model.reset();
      powered = 1'b1;
      accepted_last = 1'b0;
      first_accept_after_reset = -1;
      free_waiting = 1'b0;
      for (int p = 0; p < PORT_COUNT; p++)
        egress_waiting[p] = 1'b0;
      handshake = 1'b0;
    end

    // Drive the buffer manager
    if (handshake) begin
      bm_offering = 1'b0;
      if (items.size() != 0)
        void'(items.pop_front());
      bm_gap = 0;
    end
    if (!bm_offering && items.size() == 0 && stream_active)
      push_data(stream_bitmap, stream_class, 0, -1);
    if (!bm_offering && items.size() != 0 && powered) begin
      if (bm_gap < items[0].gap)
        bm_gap++;
      else if (bm_can_offer(items[0])) begin
        bm_offering = 1'b1;
        bm_current = items[0];
        bm_current_data = bm_descriptor(items[0]);
      end
    end

    // Restart the held descriptor at slot 0 after a core reset
    if (!rst_n && reset_low_edges == 3 && bm_offering)
      bm_current_data = bm_descriptor(bm_current);
    desc_valid <= bm_offering;
    desc_data <= bm_current_data;

    // Drive the sinks
    for (int p = 0; p < PORT_COUNT; p++)
      case (ready_mode[p])
        READY_ALWAYS: egr_ready[p] <= 1'b1;
        READY_NEVER: egr_ready[p] <= 1'b0;
        default: egr_ready[p] <= random_below(100) < ready_percent[p];
      endcase
    free_ready <= random_below(100) < free_ready_percent;

    if (model.errors >= max_errors && !finished)
      finish_fail("too many errors");
  end

  // MAC side: credit returns on mac_clk

  always @(posedge mac_clk) begin : mac_side
    int traffic_class;
    int count;
    int chosen;
    logic [31:0] next_valid;
    logic [223:0] next_data;

    if (!rst_n || !mac_rst_n) begin
      window_edges = 0;
      mac_restate = 1'b1;
    end
    else if (window_edges < 1000000)
      window_edges++;

    // Take or ignore the returns sampled at this edge
    for (int p = 0; p < PORT_COUNT; p++)
      if (crd_valid[p]) begin
        traffic_class = int'(crd_data[7 * p + 4 +: 3]);
        count = int'(crd_data[7 * p +: 4]);
        if (window_edges >= MAC_FIRST_TAKEN && powered) begin
          model.take_credit(p, traffic_class, count, $realtime);
          returns_taken++;
          if (window_edges == MAC_FIRST_TAKEN)
            taken_at_first_edge++;
        end
        else begin
          returns_ignored++;
          if (window_edges == MAC_UNSURE_EDGE)
            model.error($sformatf("testbench sent a credit return at the %s mac_clk edge after a reset",
                                  ordinal(MAC_UNSURE_EDGE)));
        end
      end

    // Drain copies held in the MAC
    for (int p = 0; p < PORT_COUNT; p++)
      while (mac_drains[p].size() != 0 && mac_drains[p][0].due <= $realtime) begin
        traffic_class = mac_drains[p][0].traffic_class;
        void'(mac_drains[p].pop_front());
        mac_occupancy[p][traffic_class]--;
        mac_unadvertised[p][traffic_class]++;
      end

    // Restate the whole free space once the window has passed
    if (mac_restate && window_edges == MAC_UNSURE_EDGE) begin
      mac_restate = 1'b0;
      for (int p = 0; p < PORT_COUNT; p++)
        for (int c = 0; c < CLASS_COUNT; c++) begin
          mac_outstanding[p][c] = 0;
          mac_unadvertised[p][c] = mac_capacity[p][c] - mac_occupancy[p][c];
        end
    end

    // Choose the returns for the next edge
    next_valid = '0;
    next_data = '0;
    if (window_edges >= MAC_UNSURE_EDGE && !mac_restate && powered)
      for (int p = 0; p < PORT_COUNT; p++) begin
        if (mac_valid[p] || mac_mode[p] != MAC_EAGER)
          continue;
        if (mac_skip_percent > 0 && random_below(100) < mac_skip_percent)
          continue;
        chosen = -1;
        for (int k = 0; k < CLASS_COUNT && chosen < 0; k++)
          if (mac_unadvertised[p][(mac_next_class[p] + k) % CLASS_COUNT] > 0)
            chosen = (mac_next_class[p] + k) % CLASS_COUNT;
        if (chosen < 0) begin
          if (mac_zero_percent > 0 && random_below(100) < mac_zero_percent) begin
            chosen = random_below(CLASS_COUNT);
            next_valid[p] = 1'b1;
            next_data[7 * p +: 7] = {chosen[2:0], 4'd0};
          end
          continue;
        end
        count = mac_unadvertised[p][chosen] > 15 ? 15 : mac_unadvertised[p][chosen];
        mac_unadvertised[p][chosen] -= count;
        mac_outstanding[p][chosen] += count;
        mac_next_class[p] = (chosen + 1) % CLASS_COUNT;
        next_valid[p] = 1'b1;
        next_data[7 * p +: 7] = {chosen[2:0], count[3:0]};
      end
    mac_valid <= next_valid;
    mac_data <= next_data;
  end

  // Port assertions

  logic core_reset_zone;
  assign core_reset_zone = !rst_n || reset_high_edges < 4 || !powered;

  a_one_in_two: assert property (@(posedge clk) disable iff (core_reset_zone)
    desc_valid && desc_ready |=> !desc_ready);

  a_free_hold: assert property (@(posedge clk) disable iff (core_reset_zone)
    free_valid && !free_ready |=> free_valid && $stable(free_data));

  a_free_kind: assert property (@(posedge clk) disable iff (core_reset_zone)
    free_valid |-> free_data[47:46] == KIND_RELEASE || free_data[47:46] == KIND_RESPONSE);

  for (genvar p = 0; p < PORT_COUNT; p++) begin : g_port
    a_egress_hold: assert property (@(posedge clk) disable iff (core_reset_zone)
      egr_valid[p] && !egr_ready[p] |=> egr_valid[p] && $stable(egr_data[120 * p +: 120]));
  end

  // Test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_items(int limit);
    int waited;
    waited = 0;
    while ((items.size() != 0 || bm_offering) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      model.error($sformatf("buffer manager still holds %0d descriptors after %0d cycles", items.size(), limit));
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while ((items.size() != 0 || bm_offering || !model.quiet()) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      model.error($sformatf("not quiet after %0d cycles: %0d copies owed, %0d slots live, %0d reads outstanding",
                            limit, model.owed_count(), model.live_count, model.reads.size()));
  endtask

  task automatic wait_until_live(int count, int limit);
    int waited;
    waited = 0;
    while (model.live_count != count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      model.error($sformatf("%0d slots live after %0d cycles, expected %0d", model.live_count, limit, count));
  endtask

  task automatic send_data(logic [31:0] bitmap, int traffic_class = -1, int gap = 0, int phase = -1);
    push_data(bitmap, traffic_class, gap, phase);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    push_config(OP_WRITE, address, data);
  endtask

  task automatic read_register(logic [7:0] address);
    push_config(OP_READ, address, 32'h0);
  endtask

  // Read and wait for the response, which the model checks
  task automatic check_register(logic [7:0] address);
    longint responses_before;
    int waited;
    responses_before = response_count;
    read_register(address);
    waited = 0;
    while (response_count == responses_before && waited < 6000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 6000)
      model.error($sformatf("no read response for address 0x%02h after %0d cycles", address, waited));
  endtask

  task automatic check_all_registers();
    check_register(ADDR_ID);
    check_register(ADDR_PORT_ENABLE);
    check_register(ADDR_ECC_INJECT);
    check_register(ADDR_ECC_CORRECTED);
    check_register(ADDR_ECC_UNCORRECTABLE);
    check_register(ADDR_PROTOCOL_ERRORS);
    check_register(ADDR_LIVE_SLOTS);
    check_register(ADDR_NEXT_SLOT);
  endtask

  task automatic expect_value(string what, int value, int expected);
    if (value != expected)
      model.error($sformatf("%s is %0d, expected %0d", what, value, expected));
  endtask

  task automatic all_ready();
    for (int p = 0; p < PORT_COUNT; p++)
      ready_mode[p] = READY_ALWAYS;
    free_ready_percent = 100;
  endtask

  task automatic all_eager();
    for (int p = 0; p < PORT_COUNT; p++)
      mac_mode[p] = MAC_EAGER;
    mac_skip_percent = 0;
    mac_zero_percent = 0;
  endtask

  task automatic all_hold();
    for (int p = 0; p < PORT_COUNT; p++)
      mac_mode[p] = MAC_HOLD;
  endtask

  task automatic set_drain(real drain_ns);
    for (int p = 0; p < PORT_COUNT; p++)
      mac_drain_ns[p] = drain_ns;
  endtask

  // Start returns to every port, which the block must ignore
  task automatic early_start();
    for (int p = 0; p < PORT_COUNT; p++)
      early_data[7 * p +: 7] = {p[2:0], 4'd15};
    early_valid = '1;
  endtask

  // Keep the returns up in the first five mac_clk cycles after a reset ends
  task automatic early_returns();
    repeat (4) @(posedge mac_clk);
    #(MAC_PERIOD_NS / 4.0);

    // Continue at every other edge up to the last one that is always ignored
    for (int edge_index = 5; edge_index <= MAC_LAST_IGNORED; edge_index++) begin
      early_valid = (MAC_LAST_IGNORED - edge_index) % 2 == 0 ? '1 : '0;
      @(posedge mac_clk);
      #(MAC_PERIOD_NS / 4.0);
    end
    early_valid = '0;
    early_data = '0;
  endtask

  // One return to every port at the last ignored edge after a reset, and one in another class at the first taken edge
  task automatic window_edge_returns(int ignored_class, int taken_class);
    repeat (MAC_LAST_IGNORED - 1) @(posedge mac_clk);
    #(MAC_PERIOD_NS / 4.0);
    for (int p = 0; p < PORT_COUNT; p++)
      early_data[7 * p +: 7] = {ignored_class[2:0], 4'd1};
    early_valid = '1;
    @(posedge mac_clk);
    #(MAC_PERIOD_NS / 4.0);
    early_valid = '0;
    repeat (MAC_FIRST_TAKEN - MAC_LAST_IGNORED - 1) @(posedge mac_clk);
    #(MAC_PERIOD_NS / 4.0);
    for (int p = 0; p < PORT_COUNT; p++)
      early_data[7 * p +: 7] = {taken_class[2:0], 4'd1};
    early_valid = '1;
    @(posedge mac_clk);
    #(MAC_PERIOD_NS / 4.0);
    early_valid = '0;
    early_data = '0;
  endtask

  // Core reset pulse, started between clock edges. Early returns start two
  // cycles before the rise, so that at least one mac_clk edge in reset takes them.
  task automatic core_reset(int low_cycles, bit early);
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    $display("[%t] %s: rst_n low for %0d cycles", $realtime, test_name, low_cycles);
    repeat (low_cycles - 2) @(negedge clk);
    if (early)
      early_start();
    repeat (2) @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    if (early)
      early_returns();
  endtask

  // MAC reset pulse
  task automatic mac_reset(int low_cycles, bit early);
    @(negedge mac_clk);
    model.mac_reset_start();
    mac_rst_n = 1'b0;
    $display("[%t] %s: mac_rst_n low for %0d mac_clk cycles", $realtime, test_name, low_cycles);
    repeat (low_cycles - 1) @(negedge mac_clk);
    if (early)
      early_start();
    @(negedge mac_clk);
    model.mac_reset();
    mac_rst_n = 1'b1;
    if (early)
      early_returns();
  endtask

  // One descriptor in each class of window_edge_returns, of which only the second may leave
  task automatic check_window_edges(int ignored_class, int taken_class);
    wait_cycles(60);
    for (int p = 0; p < PORT_COUNT; p++) begin
      expect_value($sformatf("class-%0d credit of port %0d after the %s edge", ignored_class, p,
                             ordinal(MAC_LAST_IGNORED)), model.credit[p][ignored_class], 0);
      expect_value($sformatf("class-%0d credit of port %0d after the %s edge", taken_class, p,
                             ordinal(MAC_FIRST_TAKEN)), model.credit[p][taken_class], 1);
    end
    send_data('1, ignored_class);
    send_data('1, taken_class);
    wait_items(200);
    wait_cycles(100);
    expect_owed_all(ignored_class, 1, $sformatf("after its return at the %s edge", ordinal(MAC_LAST_IGNORED)));
    expect_owed_all(taken_class, 0, $sformatf("after its return at the %s edge", ordinal(MAC_FIRST_TAKEN)));
    all_eager();
    wait_quiet(4000);
  endtask

  // End of run

  // Latency figure of the run that aims at it
  task automatic print_first_copy();
    if (!report_first_copy || first_copy_printed)
      return;
    first_copy_printed = 1'b1;
    $display("FIGURE first_copy_cycles %0d", model.idle_latency_max);
  endtask

  task automatic finish_fail(string reason);
    if (finished)
      return;
    finished = 1'b1;
    print_first_copy();
    $display("%s: %0d errors, first: %s", test_name, model.errors, model.first_error);
    $display("BENCH FAIL %s: %s", test_name, model.errors != 0 ? model.first_error : reason);
    $finish;
  endtask

  task automatic finish_run();
    $display("[%t] %s: draining", $realtime, test_name);
    stream_active = 1'b0;
    all_ready();
    all_eager();
    for (int p = 0; p < PORT_COUNT; p++)
      for (int c = 0; c < CLASS_COUNT; c++)
        if (mac_capacity[p][c] < 4)
          set_capacity(p, c, 4);
    wait_quiet(20000);
    wait_cycles(50);
    model.forget_droppable();
    check_register(ADDR_LIVE_SLOTS);
    check_register(ADDR_NEXT_SLOT);
    wait_quiet(2000);
    wait_cycles(40);
    $display("%s: %0d data descriptors, %0d configuration packets, %0d dropped, %0d releases, %0d responses",
             test_name, model.accepted_data, model.accepted_config, model.dropped, model.releases, model.responses);
    $display("%s: %0d copies, %0d idle-port samples (longest %0d cycles), %0d settled (longest %0d), %0d credit returns taken, %0d ignored",
             test_name, total_copies(), model.idle_samples, model.idle_latency_max, model.settled_samples,
             model.settled_latency_max, returns_taken, returns_ignored);
    print_first_copy();
    if (model.errors != 0) begin
      finish_fail("");
      return;
    end
    $display("FIGURE cycles %0d", cycle);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic longint total_copies();
    longint total;
    total = 0;
    for (int p = 0; p < PORT_COUNT; p++)
      total += model.copies[p];
    return total;
  endfunction

  // Runs

  // Spend a port's credit of one class and stop its returns
  task automatic starve(int p, int c);
    int rounds;
    set_capacity(p, c, 0);
    rounds = 0;
    while (model.credit[p][c] > 0 && rounds < 8) begin
      for (int i = model.credit[p][c]; i > 0; i--)
        send_data(32'h1 << p, c);
      wait_quiet(4000);
      wait_cycles(30);
      rounds++;
    end
    expect_value($sformatf("credit of port %0d class %0d after starving it", p, c), model.credit[p][c], 0);
  endtask

  // Fill the ring with copies to other ports until ring order reaches a slot
  task automatic advance_ring_to(int slot, logic [31:0] bitmap);
    wait_items(4000);
    while (model.next_slot != slot) begin
      send_data(bitmap);
      wait_items(4000);
    end
  endtask

  function automatic logic [31:0] rotating_bitmap(int i);
    return 32'h1111_1111 << (i % 4);
  endfunction

  function automatic logic [31:0] random_bitmap();
    logic [31:0] bitmap;
    case (random_below(4))
      0: bitmap = 32'h1 << random_below(32);
      1: bitmap = next_random() & next_random();
      2: bitmap = next_random();
      default: bitmap = '1;
    endcase
    return bitmap == 0 ? 32'h1 : bitmap;
  endfunction

  // Sustained all-port multicast
  task automatic run_workload();
    longint start_cycle;
    longint cycles;
    longint slice_copies [8];
    longint lowest;
    int figure;

    set_capacity_all(63);
    set_drain(8.0);
    all_ready();
    all_eager();
    wait_cycles(60);

    $display("[%t] workload: every descriptor to all 32 ports", $realtime);
    stream_bitmap = '1;
    stream_class = -1;
    stream_active = 1'b1;
    wait_until_live(RING_SLOTS, 6000);
    $display("[%t] workload: ring full at cycle %0d", $realtime, cycle);
    check_register(ADDR_LIVE_SLOTS);

    for (int p = 0; p < PORT_COUNT; p++)
      copies_in_window[p] = 0;
    start_cycle = cycle;
    window_open = 1'b1;
    for (int step = 1; step <= 4; step++) begin
      wait_cycles(5000);
      $display("[%t] workload: %0d cycles counted, %0d copies", $realtime, cycle - start_cycle, total_copies());
    end
    window_open = 1'b0;
    cycles = cycle - start_cycle;
    stream_active = 1'b0;

    // Count copies per slice
    lowest = -1;
    for (int k = 0; k < 8; k++) begin
      slice_copies[k] = 0;
      for (int j = 0; j < 4; j++)
        slice_copies[k] += copies_in_window[4 * k + j];
      $display("workload: slice %0d sent %0d copies in %0d cycles", k, slice_copies[k], cycles);
      if (lowest < 0 || slice_copies[k] < lowest)
        lowest = slice_copies[k];
    end
    figure = int'((lowest * 1000 + cycles / 2) / cycles);
    $display("FIGURE copies_per_kcycle %0d", figure);
    if (figure < 800)
      model.error($sformatf("lowest slice gave %0d copies per 1000 cycles, the interface gives 800", figure));
  endtask

  // Idle-port samples of one phase
  task automatic count_samples(string phase, int first, int minimum);
    $display("[%t] latency: %0d idle-port samples %s, longest so far %0d cycles", $realtime,
             model.settled_samples - first, phase, model.settled_latency_max);
    if (model.settled_samples - first < minimum)
      model.error($sformatf("%0d settled-port samples %s, expected at least %0d", model.settled_samples - first, phase,
                            minimum));
  endtask

  // Acceptance to first copy on idle ports
  task automatic run_latency();
    int sizes [6];
    int samples_before;

    set_capacity_all(40);
    set_drain(10.0);
    wait_cycles(100);

    // Class 0 starved on the first port of every slice
    $display("[%t] latency: class 0 starved on ports 4k, class 1 arrives while ports 4k+1 to 4k+3 are backlogged",
             $realtime);
    for (int k = 0; k < 8; k++)
      set_capacity(4 * k, 0, 0);
    for (int i = 0; i < 40; i++)
      send_data(32'h1111_1111, 0);
    wait_quiet(3000);
    wait_cycles(40);
    for (int k = 0; k < 8; k++)
      expect_value($sformatf("class 0 credit of port %0d", 4 * k), model.credit[4 * k][0], 0);
    for (int i = 0; i < 3; i++)
      send_data('1, 0);
    for (int k = 0; k < 8; k++)
      mac_mode[4 * k] = MAC_HOLD;
    wait_items(200);
    wait_cycles(40);
    samples_before = model.settled_samples;
    for (int i = 0; i < 60; i++) begin
      send_data(32'hEEEE_EEEE, 2 + random_below(6));
      if (i == 20 || i == 40)
        send_data('1, 1);
    end
    wait_items(3000);
    wait_cycles(100);
    count_samples("with class 0 starved", samples_before, 16);
    for (int k = 0; k < 8; k++) begin
      set_capacity(4 * k, 0, 40);
      mac_mode[4 * k] = MAC_EAGER;
    end
    wait_quiet(4000);
    wait_cycles(60);

    // One all-port descriptor into an idle block
    $display("[%t] latency: one all-port descriptor into an idle block", $realtime);
    samples_before = model.settled_samples;
    for (int i = 0; i < 4; i++) begin
      send_data('1, 2 * i + 1);
      wait_quiet(500);
      wait_cycles(40);
    end
    count_samples("from an idle block", samples_before, 4 * PORT_COUNT);

    // First port of each slice idle, the other three saturated
    $display("[%t] latency: ports 4k idle while ports 4k+1 to 4k+3 are saturated", $realtime);
    for (int k = 0; k < 8; k++)
      mac_mode[4 * k] = MAC_HOLD;
    samples_before = model.settled_samples;
    for (int i = 0; i < 100; i++) begin
      send_data(32'hEEEE_EEEE);
      if (i % 10 == 5)
        send_data(32'h1111_1111);
    end
    wait_items(4000);
    wait_cycles(20);
    count_samples("beside saturated ports", samples_before, 80);
    all_eager();
    wait_quiet(4000);
    wait_cycles(60);

    // Back-to-back bursts, with returns held until each burst has drained
    sizes = '{2, 3, 8, 32, 128, 256};
    foreach (sizes[n]) begin
      if (sizes[n] > RING_SLOTS)
        sizes[n] = RING_SLOTS;
      $display("[%t] latency: burst of %0d all-port descriptors, then %0d rotating ones", $realtime, sizes[n],
               sizes[n]);
      all_hold();
      samples_before = model.settled_samples;
      for (int i = 0; i < sizes[n]; i++)
        send_data('1, i % CLASS_COUNT);
      wait_quiet(6000);
      count_samples("in the all-port burst", samples_before, PORT_COUNT);
      all_eager();
      wait_cycles(90);
      all_hold();
      samples_before = model.settled_samples;
      for (int i = 0; i < sizes[n]; i++)
        send_data(rotating_bitmap(i), (i / 4) % CLASS_COUNT);
      wait_quiet(6000);
      count_samples("in the rotating burst", samples_before, 8 * sizes[n]);
      all_eager();
      wait_cycles(90);
    end

    if (model.settled_samples < 500)
      model.error($sformatf("only %0d settled-port samples", model.settled_samples));
    if (model.settled_latency_max > LATENCY_BOUND)
      model.error($sformatf("first copy on a settled port after %0d cycles, bound is %0d", model.settled_latency_max,
                            LATENCY_BOUND));
  endtask

  // Returns just before acceptance on an idle port beside busy ones

  // Every trial takes one window of 32 clk cycles (25 mac_clk cycles), after which the clocks
  // repeat their phase, so every trial sees the same phase of mac_clk to clk.
  localparam int WINDOW_CYCLES = 32;
  localparam int WINDOW_MAC_EDGES = 25;

  // Acceptances in a window, in clk edges after its anchor edge. The trial's return is taken
  // just after edge 26, so the copy's acceptance at edge 26 + k has it k cycles before.
  localparam int OWED_AT = 7;
  localparam int INJECT_AT = 11;
  localparam int DROPPED_AT = 14;
  localparam int RETURN_AT = 26;

  // mac_clk edges of the returns in a window
  localparam int PAY_EDGE = 0;
  localparam int TOP_UP_EDGE = 2;
  localparam int RETURN_EDGE = 20;

  // Trial kinds
  localparam int TRIAL_DROPPED = 0;
  localparam int TRIAL_FREE = 1;
  localparam int TRIAL_OWING = 2;

  // Class that port 0 owes without credit in the owing trials
  localparam int BLOCKED_CLASS = 0;

  // Copies waiting at ports 1 to 3 below which a busy descriptor goes to all three
  localparam int BUSY_BACKLOG = 24;

  // Owing trials after which port 0's blocked copy is paid and owed again, so that its
  // slot never holds up the ring
  localparam int OWED_REFRESH = 8;

  // Item kinds of a window
  localparam int WINDOW_BUSY = 0;
  localparam int WINDOW_OWED = 1;
  localparam int WINDOW_INJECT = 2;
  localparam int WINDOW_DROPPED = 3;
  localparam int WINDOW_COPY = 4;

  typedef struct {
    int kind;
    int return_class;
    int return_count;
    int offset;
    int copy_class;
    bit top_up;
    bit pay;
    bit owe;
    bit expect_idle;
  } trial_t;

  typedef struct {
    longint accept_cycle;
    int kind;
  } window_item_t;

  trial_t trials [$];
  longint window_anchor;
  realtime window_time;
  longint busy_next;

  function automatic string trial_kind_name(int kind);
    case (kind)
      TRIAL_DROPPED: return "after a dropped copy";
      TRIAL_FREE: return "owing nothing";
      default: return $sformatf("owing class %0d without credit", BLOCKED_CLASS);
    endcase
  endfunction

  // Plan the trials. Port 0 gets exactly the credit that each copy needs: a count-1 return
  // is spent by the next trial's copy, and otherwise a top-up return comes early in the window.
  function automatic void plan_trials();
    int kinds [3];
    int carry;
    int owing;
    bit reowe;
    trial_t trial;
    kinds = '{TRIAL_DROPPED, TRIAL_FREE, TRIAL_OWING};
    carry = -1;
    owing = 0;
    reowe = 1'b1;
    trials.delete();
    foreach (kinds[n])
      for (int count = 0; count <= 1; count++)
        for (int k = 0; k < CLASS_COUNT; k++)
          for (int offset = 1; offset <= 4; offset++) begin
            trial.kind = kinds[n];
            trial.return_class = k;
            trial.return_count = count;
            trial.offset = offset;
            trial.top_up = carry < 0;
            trial.copy_class = carry >= 0 ? carry : (k + offset - 1) % CLASS_COUNT;
            if (trial.kind == TRIAL_OWING && trial.copy_class == BLOCKED_CLASS)
              trial.copy_class = (BLOCKED_CLASS + 1) % CLASS_COUNT;
            trial.pay = trial.kind == TRIAL_OWING && !reowe && owing % OWED_REFRESH == OWED_REFRESH - 1;
            trial.owe = trial.kind == TRIAL_OWING && (reowe || trial.pay);
            trial.expect_idle = !(trial.kind == TRIAL_OWING && k == BLOCKED_CLASS && count == 1);

            // The blocked class spends its return on the copy that port 0 owes
            if (trial.kind == TRIAL_OWING) begin
              reowe = k == BLOCKED_CLASS && count == 1;
              owing++;
            end
            carry = count == 1 && trial.expect_idle ? k : -1;
            trials.push_back(trial);
          end
  endfunction

  // Busy descriptor for ports 1 to 3, to fewer of them once enough copies wait
  function automatic logic [31:0] busy_bitmap();
    int backlog;
    logic [31:0] pairs [3];
    backlog = 0;
    for (int p = 1; p < 4; p++)
      backlog += model.port_owed(p);
    if (backlog < BUSY_BACKLOG)
      return 32'hE;
    pairs = '{32'h6, 32'hA, 32'hC};
    return pairs[random_below(3)];
  endfunction

  function automatic bit window_taken(longint at, window_item_t reserved [$], longint anchor, bit dropped);
    foreach (reserved[i])
      if (at > reserved[i].accept_cycle - 2 && at < reserved[i].accept_cycle + 2)
        return 1'b1;
    return dropped && at > anchor + INJECT_AT && at < anchor + DROPPED_AT;
  endfunction

  // Queue one window's descriptors, each offered in the cycle before its acceptance. Busy ones
  // come every 3 or 4 cycles and keep off the trial's own, and the injection is followed by
  // the uncorrectable descriptor, since it applies to the next data descriptor accepted.
  task automatic push_window(int w);
    longint anchor;
    longint at;
    trial_t trial;
    window_item_t reserved [$];
    window_item_t planned [$];
    trial = trials[w];
    anchor = window_anchor + w * WINDOW_CYCLES;
    if (trial.owe)
      reserved.push_back('{accept_cycle: anchor + OWED_AT, kind: WINDOW_OWED});
    if (trial.kind == TRIAL_DROPPED) begin
      reserved.push_back('{accept_cycle: anchor + INJECT_AT, kind: WINDOW_INJECT});
      reserved.push_back('{accept_cycle: anchor + DROPPED_AT, kind: WINDOW_DROPPED});
    end
    reserved.push_back('{accept_cycle: anchor + RETURN_AT + trial.offset, kind: WINDOW_COPY});

    // Fit the busy descriptors around them
    planned = reserved;
    while (busy_next < anchor + WINDOW_CYCLES) begin
      at = busy_next;
      while (window_taken(at, reserved, anchor, trial.kind == TRIAL_DROPPED))
        at++;
      if (at >= anchor + WINDOW_CYCLES) begin
        busy_next = at;
        break;
      end
      planned.push_back('{accept_cycle: at, kind: WINDOW_BUSY});
      busy_next = at + 3 + random_below(2);
    end
    planned.sort() with (item.accept_cycle);

    foreach (planned[i]) begin
      case (planned[i].kind)
        WINDOW_BUSY: push_data(busy_bitmap(), random_below(CLASS_COUNT), 0, -1);
        WINDOW_OWED: push_data(32'h1, BLOCKED_CLASS, 0, -1);
        WINDOW_INJECT: push_config(OP_WRITE, ADDR_ECC_INJECT, DOUBLE_FLIPS);
        WINDOW_DROPPED: push_data(32'h1, trial.copy_class, 0, -1);
        default: push_data(32'h1, trial.copy_class, 0, -1);
      endcase
      items[items.size() - 1].offer_cycle = planned[i].accept_cycle - 1;
    end
  endtask

  // One return to port 0 at a mac_clk edge of the windows
  task automatic window_return(longint edge_index, int c, int count);
    realtime edge_time;
    edge_time = window_time + edge_index * MAC_PERIOD_NS;
    if (edge_time - MAC_PERIOD_NS / 2.0 < $realtime) begin
      model.error($sformatf("return at %t planned too late", edge_time));
      return;
    end
    #(edge_time - MAC_PERIOD_NS / 2.0 - $realtime);
    early_data[6:0] = {c[2:0], count[3:0]};
    early_valid[0] = 1'b1;
    @(posedge mac_clk);
    #(MAC_PERIOD_NS / 4.0);
    early_valid[0] = 1'b0;
    early_data[6:0] = 7'h0;
  endtask

  task automatic wait_for_cycle(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // Count the ports among 1 to 3 that hold copies waiting with credit
  function automatic int busy_ports();
    int busy;
    busy = 0;
    for (int p = 1; p < 4; p++)
      for (int c = 0; c < CLASS_COUNT; c++)
        if (model.owed[p][c].size() != 0 && model.credit[p][c] > 0) begin
          busy++;
          break;
        end
    return busy;
  endfunction

  // Check where the window's descriptors and returns came, and how the model saw port 0
  task automatic check_window(int w, ref int busy_total, ref int all_busy, ref int idle_trials);
    longint anchor;
    longint accept_at;
    realtime return_time;
    trial_t trial;
    copy_entry entry;
    int c;
    int busy;
    trial = trials[w];
    anchor = window_anchor + w * WINDOW_CYCLES;
    c = trial.copy_class;

    if (trial.kind == TRIAL_DROPPED) begin
      wait_for_cycle(anchor + DROPPED_AT + 1);
      entry = model.owed[0][c].size() != 0 ? model.owed[0][c][$] : null;
      if (entry == null || entry.accept_cycle != anchor + DROPPED_AT || entry.ecc != ECC_DOUBLE)
        model.error($sformatf("trial %0d: uncorrectable descriptor not accepted at cycle %0d", w,
                              anchor + DROPPED_AT));
      else if (!entry.idle)
        model.error($sformatf("trial %0d: port 0 was not idle for the uncorrectable descriptor", w));
    end

    accept_at = anchor + RETURN_AT + trial.offset;
    wait_for_cycle(accept_at + 1);
    busy = busy_ports();
    busy_total += busy;
    if (busy == 3)
      all_busy++;
    entry = model.owed[0][c].size() != 0 ? model.owed[0][c][$] : null;
    if (entry == null || entry.accept_cycle != accept_at) begin
      model.error($sformatf("trial %0d: class-%0d descriptor for port 0 not accepted at cycle %0d", w, c, accept_at));
      return;
    end
    return_time = window_time + (w * WINDOW_MAC_EDGES + RETURN_EDGE) * MAC_PERIOD_NS;
    if (model.last_return[0] < return_time - 0.01 || model.last_return[0] > return_time + 0.01)
      model.error($sformatf("trial %0d: port 0 took its return at %t, intended %t", w, model.last_return[0],
                            return_time));
    if (entry.idle != trial.expect_idle)
      model.error($sformatf("trial %0d: port 0 %s for slot %0d, which the trial expects %s", w,
                            entry.idle ? "idle" : "not idle", entry.slot, trial.expect_idle ? "idle" : "not idle"));
    if (entry.idle)
      idle_trials++;
  endtask

  task automatic run_idle_return();
    int busy_total;
    int all_busy;
    int idle_trials;
    int samples_before;
    int owed_blocked;
    report_first_copy = 1'b1;

    // Port 0 takes only the trials' returns, ports 1 to 3 keep their MAC returning
    mac_mode[0] = MAC_HOLD;
    for (int p = 1; p < 4; p++)
      for (int c = 0; c < CLASS_COUNT; c++)
        set_capacity(p, c, 40);
    set_drain(8.0);
    wait_cycles(60);
    for (int c = 0; c < CLASS_COUNT; c++)
      expect_value($sformatf("class-%0d credit of port 0 at the start", c), model.credit[0][c], 0);

    plan_trials();
    $display("[%t] idle_return: %0d trials on port 0 while ports 1 to 3 are busy", $realtime, trials.size());

    // Fix the clock phase, then build a backlog on ports 1 to 3 ahead of the first window
    align_mac_phase(0.4);
    window_anchor = cycle + 2 * WINDOW_CYCLES;
    window_time = $realtime + 2 * WINDOW_MAC_EDGES * MAC_PERIOD_NS;
    for (int i = 0; i < 10; i++) begin
      push_data(32'hE, random_below(CLASS_COUNT), 0, -1);
      items[items.size() - 1].offer_cycle = window_anchor - 40 + 2 * i;
    end
    busy_next = window_anchor + 1;

    busy_total = 0;
    all_busy = 0;
    idle_trials = 0;
    samples_before = model.idle_samples;
    fork
      foreach (trials[w]) begin
        wait_for_cycle(window_anchor + w * WINDOW_CYCLES - 20);
        push_window(w);
      end

      foreach (trials[w]) begin
        if (trials[w].pay)
          window_return(w * WINDOW_MAC_EDGES + PAY_EDGE, BLOCKED_CLASS, 1);
        if (trials[w].top_up)
          window_return(w * WINDOW_MAC_EDGES + TOP_UP_EDGE, trials[w].copy_class, 1);
        window_return(w * WINDOW_MAC_EDGES + RETURN_EDGE, trials[w].return_class, trials[w].return_count);
      end

      foreach (trials[w]) begin
        if (w == 0 || trials[w].kind != trials[w - 1].kind || trials[w].return_count != trials[w - 1].return_count)
          $display("[%t] idle_return: port 0 %s, returns of count %0d in every class 1 to 4 cycles before acceptance",
                   $realtime, trial_kind_name(trials[w].kind), trials[w].return_count);
        check_window(w, busy_total, all_busy, idle_trials);
        if (w == trials.size() - 1 || trials[w + 1].kind != trials[w].kind ||
            trials[w + 1].return_count != trials[w].return_count)
          $display("[%t] idle_return: %0d of %0d trials idle, %0d idle-port samples, longest %0d cycles", $realtime,
                   idle_trials, w + 1, model.idle_samples - samples_before, model.idle_latency_max);
      end
    join

    // Pay the copy that port 0 still owes
    wait_items(400);
    wait_cycles(60);
    owed_blocked = model.owed[0][BLOCKED_CLASS].size();
    if (owed_blocked != 0)
      pulse_credit(0, BLOCKED_CLASS, owed_blocked);
    wait_quiet(2000);

    $display("idle_return: ports 1 to 3 busy at the trial acceptances: %0.1f of 3 on average, all three in %0d of %0d trials",
             real'(busy_total) / trials.size(), all_busy, trials.size());
    expect_value("trials with port 0 idle", idle_trials, trials.size() - 4);
    if (all_busy < trials.size() / 2)
      model.error($sformatf("ports 1 to 3 all busy in only %0d of %0d trials", all_busy, trials.size()));
  endtask

  // Wrapped ring with the oldest slot in the middle of its group
  task automatic wrapped_ring(int oldest, int p, int c);
    int offsets [8];
    int slot;
    int owed_slots;
    bit owes;

    offsets = '{1, 5, 60, RING_SLOTS / 2, RING_SLOTS - 100, RING_SLOTS - 7, RING_SLOTS - 5, RING_SLOTS - 1};
    $display("[%t] order: ring wrapped with slot %0d oldest, port %0d owes class %0d on both sides of it",
             $realtime, oldest, p, c);
    advance_ring_to((oldest + 1) % RING_SLOTS, 32'h1 << (p + 1));
    wait_quiet(4000);
    owed_slots = 0;
    for (int i = 1; i < RING_SLOTS; i++) begin
      slot = (oldest + i) % RING_SLOTS;
      owes = 1'b0;
      foreach (offsets[k])
        if (offsets[k] == i)
          owes = 1'b1;
      if (owes) begin
        send_data(32'h1 << p, c);
        owed_slots++;
      end
      else if (i % 9 == 0)
        send_data(32'h3 << p, (c + 1) % CLASS_COUNT);
      else
        send_data(32'h1 << (p + 1));
    end
    wait_items(6000);
    expect_value("next slot after the wrapped lap", model.next_slot, oldest);
    wait_cycles(200);
    expect_value($sformatf("copies port %0d owes in class %0d", p, c), model.owed[p][c].size(), owed_slots);
    set_capacity(p, c, 1);
    wait_quiet(6000);
    starve(p, c);
  endtask

  // Send one return to each port of a bitmap at the next mac_clk edge, bypassing the MAC model
  task automatic pulse_credits(logic [31:0] ports, int c, int count);
    @(negedge mac_clk);
    for (int p = 0; p < PORT_COUNT; p++)
      if (ports[p])
        early_data[7 * p +: 7] = {c[2:0], count[3:0]};
    early_valid = early_valid | ports;
    @(posedge mac_clk);
    #(MAC_PERIOD_NS / 4.0);
    early_valid = early_valid & ~ports;
    for (int p = 0; p < PORT_COUNT; p++)
      if (ports[p])
        early_data[7 * p +: 7] = 7'h0;
  endtask

  task automatic pulse_credit(int p, int c, int count);
    pulse_credits(32'h1 << p, c, count);
  endtask

  // Spend the credit of one class on every port and stop its returns
  task automatic starve_all(int c);
    int rounds;
    int most;
    logic [31:0] bitmap;
    for (int p = 0; p < PORT_COUNT; p++)
      set_capacity(p, c, 0);
    rounds = 0;
    do begin
      most = 0;
      for (int p = 0; p < PORT_COUNT; p++)
        if (model.credit[p][c] > most)
          most = model.credit[p][c];
      for (int i = 0; i < most; i++) begin
        bitmap = '0;
        for (int p = 0; p < PORT_COUNT; p++)
          bitmap[p] = model.credit[p][c] > i;
        send_data(bitmap, c);
      end
      wait_quiet(4000);
      wait_cycles(30);
      rounds++;
    end while (most > 0 && rounds < 8);
    for (int p = 0; p < PORT_COUNT; p++)
      expect_value($sformatf("credit of port %0d class %0d after starving it", p, c), model.credit[p][c], 0);
  endtask

  // Time of the last clk edge, to find a fixed phase of mac_clk
  realtime clk_rise_time = 0.0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  // Wait for a mac_clk edge at one fixed phase to clk. At 1.25 and 1.6 ns the clocks repeat their
  // phases every 40 ns, so a sweep that starts here steps the acceptance exactly one clk cycle a trial.
  task automatic align_mac_phase(real fraction = 0.3);
    real phase;
    int edges;
    edges = 0;
    do begin
      @(posedge mac_clk);
      edges++;
      phase = $realtime - clk_rise_time - fraction * period_ns;
    end while ((phase < 0.0 || phase >= 0.05) && edges < 200);
  endtask

  // One return to every port of a bitmap at one mac_clk edge, one clk cycle step of the acceptance
  task automatic credit_at_write(logic [31:0] ports, int c, bit owe_older, int count, int delta);
    realtime return_time;
    realtime push_time;
    wait_items(1000);
    if (owe_older) begin
      send_data(ports, c);
      wait_items(400);
    end
    wait_cycles(40);
    while (model.live[model.next_slot])
      wait_cycles(1);
    for (int p = 0; p < PORT_COUNT; p++)
      if (ports[p])
        expect_value($sformatf("credit of port %0d class %0d before the write", p, c), model.credit[p][c], 0);

    // Return at the 20th mac_clk edge after the anchor, acceptance about delta cycles after it
    align_mac_phase();
    return_time = $realtime + 20 * MAC_PERIOD_NS;
    fork
      begin
        wait_cycles(RETURN_CYCLES + delta);
        push_time = $realtime;
        send_data(ports, c);
      end
      begin
        repeat (19) @(posedge mac_clk);
        pulse_credits(ports, c, count);
      end
    join
    wait_items(400);

    // Check that the return and the acceptance came where the sweep intends
    if (last_accept_time - push_time > 1.6 * period_ns)
      model.error($sformatf("descriptor at step %0d accepted %0.2f ns after its offer", delta,
                            last_accept_time - push_time));
    for (int p = 0; p < PORT_COUNT; p++)
      if (ports[p] && (model.last_return[p] < return_time - 0.1 || model.last_return[p] > return_time + 0.1))
        model.error($sformatf("port %0d took the return of step %0d at %t, intended %t", p, delta, model.last_return[p],
                              return_time));
    wait_cycles(60);
    for (int p = 0; p < PORT_COUNT; p++)
      if (ports[p])
        expect_value($sformatf("copies owed by port %0d at step %0d", p, delta), model.owed[p][c].size(),
                     owe_older ? 1 : 0);

    // Drain what is left with exact credit
    if (owe_older)
      pulse_credits(ports, c, 1);
    else
      send_data(ports, c);
    wait_quiet(2000);
    for (int p = 0; p < PORT_COUNT; p++)
      if (ports[p])
        expect_value($sformatf("credit of port %0d class %0d after step %0d", p, c, delta), model.credit[p][c], 0);
  endtask

  // Check the copies of one class that every port still owes
  task automatic expect_owed_all(int c, int count, string step);
    for (int p = 0; p < PORT_COUNT; p++)
      expect_value($sformatf("class-%0d copies owed by port %0d %s", c, p, step), model.owed[p][c].size(), count);
  endtask

  // Fill port 0's output queue with two class-2 copies while egr_ready[0] is low
  task automatic fill_queue();
    ready_mode[0] = READY_NEVER;
    send_data(32'h1, 2);
    send_data(32'h1, 2);
    wait_items(400);
    wait_cycles(40);
    expect_value("class-2 copies waiting at port 0", model.owed[0][2].size(), 2);
  endtask

  // Give port 0 class-2 credit again after a MAC reset
  task automatic restore_queue_credit();
    mac_mode[0] = MAC_EAGER;
    wait_cycles(100);
    mac_mode[0] = MAC_HOLD;
    wait_cycles(10);
  endtask

  // Copy order, single credits and blocked classes
  task automatic run_order();
    set_capacity_all(16);
    set_drain(5.0);
    wait_cycles(100);

    // One credit and one copy for slot 9
    $display("[%t] order: port 0 with one class-3 credit owes slot 9", $realtime);
    starve(0, 3);
    advance_ring_to(9, 32'h10);
    set_capacity(0, 3, 1);
    wait_cycles(60);
    send_data(32'h1, 3);
    wait_cycles(120);
    expect_value("copies owed by port 0 after one credit", model.port_owed(0), 0);
    send_data(32'h1, 3);
    send_data(32'h1, 3);
    wait_quiet(2000);

    // Single credits per class on a busy slice
    $display("[%t] order: ports 0 to 3 with one credit per class, ring wraps", $realtime);
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < CLASS_COUNT; c++)
        set_capacity(p, c, 1);
    for (int i = 0; i < RING_SLOTS + 60; i++)
      send_data(32'h1 << random_below(4) | (random_below(2) ? 32'hF : 32'h0));
    wait_quiet(20000);
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < CLASS_COUNT; c++)
        set_capacity(p, c, 16);

    // Class 0 out of credit while class 1 flows
    $display("[%t] order: port 8 owes A and B in class 0 with one credit, then C in class 1", $realtime);
    starve(8, 0);
    set_capacity(8, 0, 1);
    wait_cycles(60);
    mac_mode[8] = MAC_HOLD;
    send_data(32'h100, 0);
    send_data(32'h100, 0);
    send_data(32'h100, 1);
    wait_items(200);
    wait_cycles(100);
    expect_value("class 1 copies still owed by port 8", model.owed[8][1].size(), 0);
    expect_value("class 0 copies still owed by port 8", model.owed[8][0].size(), 1);
    send_data(32'h100, 1);
    wait_items(200);
    wait_cycles(60);
    expect_value("class 1 copies still owed by port 8", model.owed[8][1].size(), 0);
    mac_mode[8] = MAC_EAGER;
    wait_quiet(2000);
    set_capacity(8, 0, 16);

    // Wrapped ring
    starve(20, 4);
    wrapped_ring(40, 20, 4);
    wrapped_ring(RING_SLOTS / 2 + 8, 20, 4);
    set_capacity(20, 4, 16);

    // Credit return swept around a write behind an owed slot, on every port at once. The
    // sweep ends a few cycles after the count of the return reaches its class counter.
    $display("[%t] order: every port owes class-2 slot X, Y accepted from 16 cycles before one credit to 13 after",
             $realtime);
    starve_all(2);
    all_hold();
    for (int delta = -16; delta <= 13; delta++)
      credit_at_write('1, 2, 1'b1, 1, delta);

    // Repeat the steps near the hold-off in every other class, so that each port's owed flag
    // of every class meets a return at the edge before the write
    $display("[%t] order: every port owes slot X in each other class, Y accepted %0d to %0d cycles after one credit",
             $realtime, OWED_SWEEP_FIRST, OWED_SWEEP_LAST);
    all_eager();
    for (int c = 0; c < CLASS_COUNT; c++)
      if (c != 2)
        starve_all(c);
    all_hold();
    for (int c = 0; c < CLASS_COUNT; c++)
      if (c != 2) begin
        $display("[%t] order: class-%0d sweep on every port", $realtime, c);
        for (int delta = OWED_SWEEP_FIRST; delta <= OWED_SWEEP_LAST; delta++)
          credit_at_write('1, c, 1'b1, 1, delta);
      end
    for (int p = 0; p < PORT_COUNT; p++)
      for (int c = 3; c < CLASS_COUNT; c++)
        set_capacity(p, c, 16);

    // Two credits around the write of a single slot
    $display("[%t] order: every port without class-0 credit, one slot accepted from 4 cycles before two credits to 9 after",
             $realtime);
    all_eager();
    starve_all(0);
    all_hold();
    for (int delta = -4; delta <= 9; delta++)
      credit_at_write('1, 0, 1'b0, 2, delta);

    // Class 1 behind two class-0 slots without credit, searched and then bypassed
    $display("[%t] order: every port owes class-0 slots A and B without credit, class-1 slot C gets one credit",
             $realtime);
    starve_all(1);
    send_data('1, 0);
    send_data('1, 0);
    send_data('1, 1);
    wait_items(200);
    wait_cycles(60);
    pulse_credits('1, 1, 1);
    wait_cycles(150);
    expect_owed_all(1, 0, "after one class-1 credit");
    expect_owed_all(0, 2, "after one class-1 credit");
    $display("[%t] order: every port still owes A and B, class-1 slot D arrives with credit", $realtime);
    pulse_credits('1, 1, 1);
    wait_cycles(30);
    send_data('1, 1);
    wait_items(200);
    wait_cycles(100);
    expect_owed_all(1, 0, "after slot D");
    expect_owed_all(0, 2, "after slot D");
    pulse_credits('1, 0, 2);
    wait_quiet(2000);

    // Every slot owed in class 1 behind older ones, drained one credit at a time
    $display("[%t] order: every port owes class 1 on every slot, single credits at varied phases", $realtime);
    for (int i = 0; i < RING_SLOTS * 3 / 2; i++)
      send_data('1, 1);
    wait_until_live(RING_SLOTS, 2000);
    for (int i = 0; i < RING_SLOTS * 3 / 2; i++) begin
      pulse_credits('1, 1, 1);
      wait_cycles(12 + random_below(6));
    end
    wait_quiet(2000);
    for (int p = 0; p < PORT_COUNT; p++)
      expect_value($sformatf("class-1 credit of port %0d after the drain", p), model.credit[p][1], 0);

    all_eager();
    for (int p = 0; p < PORT_COUNT; p++) begin
      set_capacity(p, 0, 16);
      set_capacity(p, 1, 16);
      set_capacity(p, 2, 16);
    end

    // Owed slots on both sides of a group boundary
    $display("[%t] order: port 0 owes class-1 slots 15 and 16 with slot 17 oldest", $realtime);
    mac_mode[0] = MAC_EAGER;
    starve(0, 1);
    mac_mode[0] = MAC_HOLD;
    advance_ring_to(15, 32'h2);
    wait_quiet(4000);
    send_data(32'h1, 1);
    send_data(32'h1, 1);
    wait_items(400);
    wait_cycles(100);
    expect_value("next slot with slots 15 and 16 owed", model.next_slot, 17);
    expect_value("class-1 copies owed by port 0", model.owed[0][1].size(), 2);
    pulse_credit(0, 1, 2);
    wait_quiet(2000);

    // Held pick dropped at a MAC reset
    $display("[%t] order: port 0 holds a class-0 pick across a MAC reset, then class-1 credit only", $realtime);
    restore_queue_credit();
    fill_queue();
    send_data(32'h1, 0);
    send_data(32'h1, 1);
    wait_items(400);
    wait_cycles(40);
    pulse_credit(0, 0, 1);
    wait_cycles(40);
    mac_reset(6, 1'b0);

    // The full output queue kept the pick from a grant, so its class has no credit
    model.credit[0][0] = 0;
    wait_cycles(40);
    ready_mode[0] = READY_ALWAYS;
    pulse_credit(0, 1, 1);
    wait_cycles(150);
    expect_value("class-1 copies owed by port 0 after the reset", model.owed[0][1].size(), 0);
    expect_value("class-0 copies owed by port 0 without credit", model.owed[0][0].size(), 1);
    pulse_credit(0, 0, 1);
    wait_quiet(2000);

    // First credit after a MAC reset
    $display("[%t] order: port 0 holds pick A ahead of B in class 0, credit at the 1st and %s edge after a MAC reset",
             $realtime, ordinal(MAC_FIRST_TAKEN));
    restore_queue_credit();
    fill_queue();
    send_data(32'h1, 0);
    send_data(32'h1, 0);
    wait_items(400);
    wait_cycles(40);
    pulse_credit(0, 0, 2);
    wait_cycles(40);
    mac_reset(6, 1'b0);
    model.credit[0][0] = 0;
    ready_mode[0] = READY_ALWAYS;
    early_data[6:0] = {3'd0, 4'd2};
    early_valid[0] = 1'b1;
    @(posedge mac_clk);
    #(MAC_PERIOD_NS / 4.0);
    early_valid[0] = 1'b0;
    repeat (MAC_FIRST_TAKEN - 2) @(posedge mac_clk);
    #(MAC_PERIOD_NS / 4.0);
    early_valid[0] = 1'b1;
    @(posedge mac_clk);
    #(MAC_PERIOD_NS / 4.0);
    early_valid[0] = 1'b0;
    early_data[6:0] = 7'h0;
    wait_quiet(2000);
    expect_value("class-0 credit of port 0 after A and B", model.credit[0][0], 0);

    mac_mode[0] = MAC_EAGER;
    mac_mode[5] = MAC_EAGER;
    set_capacity(0, 0, 16);
    set_capacity(0, 1, 16);
    set_capacity(5, 2, 16);
  endtask

  // East-column slot held by a copy without credit
  task automatic run_release();
    set_capacity_all(16);
    set_drain(5.0);
    wait_cycles(100);
    starve(12, 5);
    starve(28, 5);

    $display("[%t] release: ring lap to reuse every slot", $realtime);
    for (int i = 0; i < RING_SLOTS; i++)
      send_data(32'h1 << random_below(12));
    wait_quiet(6000);

    $display("[%t] release: port 12 and 28 copies without credit at eight acceptance phases", $realtime);
    for (int r = 0; r < 8; r++) begin
      send_data(32'h1 << 12, 5, 0, r);
      for (int i = 0; i < 3; i++)
        send_data(32'h1 << random_below(4));
    end
    for (int r = 0; r < 4; r++) begin
      send_data(32'h1 << 28, 5, 0, r);
      send_data(32'h1 << (16 + random_below(4)));
    end
    wait_items(2000);
    wait_cycles(300);
    expect_value("live slots held by ports 12 and 28", model.live_count, 12);
    check_register(ADDR_LIVE_SLOTS);

    $display("[%t] release: one credit at a time", $realtime);
    set_capacity(12, 5, 1);
    set_capacity(28, 5, 1);
    wait_quiet(4000);

    // Second lap over slots that held east-column copies
    $display("[%t] release: east-column copies without credit on reused slots", $realtime);
    starve(12, 5);
    for (int r = 0; r < 8; r++) begin
      send_data(32'h1 << 12, 5, r, r);
      send_data(32'h1 << random_below(8));
    end
    wait_items(2000);
    wait_cycles(200);
    set_capacity(12, 5, 2);
    wait_quiet(4000);
    set_capacity(12, 5, 16);
    set_capacity(28, 5, 16);

    // Reuse the slot of each port's last search pick
    check_slot_reuse();
  endtask

  // Slot reused at a port whose last copy left through its search. The port keeps one credit of
  // the old class and has none of the new one, so the copy of the reused slot must wait for a
  // return of its own class.
  task automatic reuse_slot(logic [31:0] ports, logic [31:0] others, int old_class, int new_class);
    int slot;
    int fill_class;
    logic [31:0] bitmap;

    // Owe one slot of the old class without credit
    wait_quiet(2000);
    slot = model.next_slot;
    $display("[%t] release: ports %h owe slot %0d in class %0d without credit", $realtime, ports, slot,
             old_class);
    send_data(ports, old_class);
    wait_items(400);
    wait_cycles(40);
    for (int p = 0; p < PORT_COUNT; p++)
      if (ports[p])
        expect_value($sformatf("class-%0d copies owed by port %0d before its credit", old_class, p),
                     model.owed[p][old_class].size(), 1);

    // Send it on one of two credits, so that one credit of the old class stays
    pulse_credits(ports, old_class, 2);
    wait_cycles(60);
    for (int p = 0; p < PORT_COUNT; p++)
      if (ports[p]) begin
        expect_value($sformatf("class-%0d copies owed by port %0d after two credits", old_class, p),
                     model.owed[p][old_class].size(), 0);
        expect_value($sformatf("class-%0d credit of port %0d after its copy", old_class, p),
                     model.credit[p][old_class], 1);
      end

    // Lap the ring with copies to the other ports only
    $display("[%t] release: ring lap back to slot %0d with copies to ports %h only", $realtime, slot, others);
    for (int i = 1; i < RING_SLOTS; i++) begin
      do
        fill_class = random_below(CLASS_COUNT);
      while (fill_class == old_class || fill_class == new_class);
      bitmap = others & next_random();
      send_data(bitmap == '0 ? others : bitmap, fill_class);
    end
    wait_items(6000);
    expect_value("next slot after the lap", model.next_slot, slot);

    // Reuse the slot in the new class, which has no credit
    $display("[%t] release: slot %0d reused for ports %h in class %0d without credit", $realtime, slot, ports,
             new_class);
    send_data(ports, new_class);
    wait_items(400);
    wait_cycles(100);
    for (int p = 0; p < PORT_COUNT; p++)
      if (ports[p]) begin
        expect_value($sformatf("class-%0d copies owed by port %0d before its credit", new_class, p),
                     model.owed[p][new_class].size(), 1);
        if (model.owed[p][new_class].size() == 1)
          expect_value($sformatf("slot of the class-%0d copy owed by port %0d", new_class, p),
                       model.owed[p][new_class][0].slot, slot);
        expect_value($sformatf("class-%0d credit of port %0d with the reused slot owed", old_class, p),
                     model.credit[p][old_class], 1);
      end

    // Release the copy with one credit of its own class
    pulse_credits(ports, new_class, 1);
    wait_quiet(2000);
    for (int p = 0; p < PORT_COUNT; p++)
      if (ports[p]) begin
        expect_value($sformatf("class-%0d credit of port %0d at the end", old_class, p),
                     model.credit[p][old_class], 1);
        expect_value($sformatf("class-%0d credit of port %0d at the end", new_class, p),
                     model.credit[p][new_class], 0);
      end
  endtask

  // Reused slots on every port, two ports of each slice at a time
  task automatic check_slot_reuse();
    $display("[%t] release: every port without class-2 and class-5 credit", $realtime);
    starve_all(2);
    starve_all(5);
    reuse_slot(32'h3333_3333, 32'hCCCC_CCCC, 2, 5);
    reuse_slot(32'hCCCC_CCCC, 32'h3333_3333, 2, 5);

    for (int p = 0; p < PORT_COUNT; p++) begin
      set_capacity(p, 2, 16);
      set_capacity(p, 5, 16);
    end
  endtask

  // Descriptor held through reset is taken by the 4th edge after rst_n rises
  task automatic check_first_access();
    if (first_accept_after_reset < 2 || first_accept_after_reset > 4)
      model.error($sformatf("first descriptor after reset accepted at edge %0d after rst_n rose",
                            first_accept_after_reset));
    else
      $display("[%t] %s: first descriptor accepted at edge %0d after rst_n rose", $realtime, test_name,
               first_accept_after_reset);
  endtask

  // Core reset alone
  task automatic run_reset_core();
    set_capacity_all(16);
    set_drain(10.0);
    wait_cycles(100);

    // Registers away from their reset values
    write_register(ADDR_PORT_ENABLE, 32'h7FFF_FFFE);
    push_raw(200, '1, 0);
    push_config(2'b11, ADDR_ID, 32'h0);
    write_register(ADDR_ECC_INJECT, 32'h0001_0005);
    check_register(ADDR_PROTOCOL_ERRORS);

    // Burst with desc_valid held high through the reset
    $display("[%t] reset_core: rst_n falls in a burst of all-port descriptors", $realtime);
    stream_bitmap = '1;
    stream_class = -1;
    stream_active = 1'b1;
    wait_cycles(150);
    write_register(ADDR_ECC_INJECT, 32'h0001_0007);
    wait_cycles(7);
    taken_at_first_edge = 0;
    core_reset(8, 1'b1);
    wait_cycles(8);
    check_first_access();
    wait_cycles(400);
    stream_active = 1'b0;
    wait_quiet(6000);
    if (taken_at_first_edge == 0)
      model.error($sformatf("no credit return was taken at the %s mac_clk edge after the core reset",
                            ordinal(MAC_FIRST_TAKEN)));
    check_all_registers();

    // Read response and copies waiting at reset
    $display("[%t] reset_core: reset with a read response and copies waiting", $realtime);
    free_ready_percent = 0;
    for (int p = 0; p < 8; p++)
      ready_mode[p] = READY_NEVER;
    for (int i = 0; i < 4; i++)
      send_data('1);
    read_register(ADDR_NEXT_SLOT);
    wait_items(200);
    wait_cycles(60);
    fork
      core_reset(6, 1'b0);
      begin
        wait_cycles(2);
        send_data(32'h0000_0F0F);
        send_data(32'h0000_0F0F);
        all_ready();
      end
    join
    wait_cycles(8);
    check_first_access();
    wait_quiet(4000);
    check_all_registers();

    // Credit held before the reset is gone after it
    $display("[%t] reset_core: idle block holding credit, MAC restates late", $realtime);
    wait_cycles(100);
    all_hold();
    core_reset(5, 1'b1);
    wait_cycles(100);
    copies_mark = total_copies();
    for (int i = 0; i < 3; i++)
      send_data('1);
    wait_items(200);
    wait_cycles(150);
    expect_value("copies sent before any credit after reset", int'(total_copies() - copies_mark), 0);
    all_eager();
    wait_quiet(4000);

    // Last ignored and first taken edge of the window
    $display("[%t] reset_core: class-3 returns at the %s mac_clk edge after the rise, class-5 returns at the %s",
             $realtime, ordinal(MAC_LAST_IGNORED), ordinal(MAC_FIRST_TAKEN));
    wait_cycles(100);
    all_hold();
    core_reset(5, 1'b0);
    window_edge_returns(3, 5);
    check_window_edges(3, 5);

    in_flight_reset(1'b0, 1);
    in_flight_reset(1'b0, 2);
    in_flight_reset(1'b0, 3);
    in_flight_reset(1'b0, 4);
    drops_across_resets(1'b0);
  endtask

  // MAC reset alone
  task automatic run_reset_mac();
    set_capacity_all(8);
    set_drain(20.0);
    wait_cycles(100);

    write_register(ADDR_PORT_ENABLE, 32'h7FFF_FFFF);
    push_raw(201, '1, 0);
    check_register(ADDR_PROTOCOL_ERRORS);

    $display("[%t] reset_mac: mac_rst_n falls in all-port traffic", $realtime);
    stream_bitmap = '1;
    stream_class = -1;
    stream_active = 1'b1;
    wait_cycles(200);
    taken_at_first_edge = 0;
    mac_reset(6, 1'b1);
    wait_cycles(500);
    stream_active = 1'b0;
    wait_quiet(8000);
    if (taken_at_first_edge == 0)
      model.error($sformatf("no credit return was taken at the %s mac_clk edge after the MAC reset",
                            ordinal(MAC_FIRST_TAKEN)));
    check_all_registers();
    write_register(ADDR_PORT_ENABLE, 32'hFFFF_FFFF);

    $display("[%t] reset_mac: idle block holding credit, MAC restates late", $realtime);
    wait_cycles(100);
    all_hold();
    mac_reset(5, 1'b0);
    wait_cycles(100);
    copies_mark = total_copies();
    for (int i = 0; i < 3; i++)
      send_data('1);
    wait_items(200);
    wait_cycles(150);
    expect_value("copies sent before any credit after the MAC reset", int'(total_copies() - copies_mark), 0);
    all_eager();
    wait_quiet(4000);

    // Last ignored and first taken edge of the window
    $display("[%t] reset_mac: class-6 returns at the %s mac_clk edge after the rise, class-2 returns at the %s",
             $realtime, ordinal(MAC_LAST_IGNORED), ordinal(MAC_FIRST_TAKEN));
    wait_cycles(100);
    all_hold();
    mac_reset(5, 1'b0);
    window_edge_returns(6, 2);
    check_window_edges(6, 2);

    $display("[%t] reset_mac: descriptors while mac_rst_n is low", $realtime);
    stream_active = 1'b1;
    mac_reset(20, 1'b1);
    stream_active = 1'b0;
    wait_quiet(8000);

    in_flight_reset(1'b1, 1);
    in_flight_reset(1'b1, 2);
    in_flight_reset(1'b1, 3);
    in_flight_reset(1'b1, 4);
    drops_across_resets(1'b1);
  endtask

  // Returns in flight at the shortest reset

  // The last return meets the reset in the top's credit register or in the slice's crossing, and
  // the trials send one to four, so that the reset finds the crossing's write pointer at every
  // position. No copy may leave afterwards until the MAC returns credit again.
  task automatic in_flight_reset(bit mac, int returns);
    string reset_name;
    bit seen;
    reset_name = mac ? "MAC" : "core";
    $display("[%t] %s: %0d class-%0d returns to every port up to the last mac_clk edge before the shortest %s reset",
             $realtime, test_name, returns, returns, reset_name);
    wait_cycles(100);
    all_hold();
    wait_cycles(100);

    // Returns at every other edge, then the reset at the falling edge after the last one. The
    // data lines keep their value while crd_valid is low, which the interface allows.
    for (int p = 0; p < PORT_COUNT; p++)
      early_data[7 * p +: 7] = {returns[2:0], 4'd7};
    for (int k = returns; k > 0; k--) begin
      @(negedge mac_clk);
      early_valid = '1;
      @(posedge mac_clk);
      #(MAC_PERIOD_NS / 4.0);
      early_valid = '0;
      if (k > 1)
        @(posedge mac_clk);
    end
    if (mac)
      mac_reset(4, 1'b0);
    else begin
      @(negedge mac_clk);
      rst_n = 1'b0;
      $display("[%t] %s: rst_n low for 4 cycles", $realtime, test_name);
      #(4 * period_ns);
      rst_n = 1'b1;
    end

    // Hold every copy at its port, so that a grant stays visible
    for (int p = 0; p < PORT_COUNT; p++)
      ready_mode[p] = READY_NEVER;
    wait_cycles(40);
    early_data = '0;
    for (int c = 0; c < CLASS_COUNT; c++)
      send_data('1, c);
    wait_items(200);
    seen = 1'b0;
    for (int i = 0; i < 100 && !seen; i++) begin
      @(negedge clk);
      for (int p = 0; p < PORT_COUNT && !seen; p++)
        if (egr_valid[p]) begin
          model.error($sformatf("port %0d raised egr_valid without new credit after returns in flight at the %s reset",
                                p, reset_name));
          seen = 1'b1;
        end
    end

    // Give credit and let the copies go
    all_eager();
    all_ready();
    wait_quiet(4000);
  endtask

  // Wait until the ECC counters must hold every copy sent
  task automatic settle_counters();
    wait_quiet(3000);
    wait_cycles(ECC_COUNT_LAG + 8);
  endtask

  // One ECC injection and its counts
  task automatic ecc_case(string name, logic [31:0] inject, logic [31:0] bitmap, int corrected, int uncorrectable);
    $display("[%t] ecc: %s", $realtime, name);
    write_register(ADDR_ECC_INJECT, inject);
    check_register(ADDR_ECC_INJECT);
    send_data(bitmap);
    settle_counters();
    check_register(ADDR_ECC_INJECT);
    check_register(ADDR_ECC_CORRECTED);
    check_register(ADDR_ECC_UNCORRECTABLE);
    expect_value({name, ": corrected copies"}, model.ecc_corrected, corrected);
    expect_value({name, ": uncorrectable copies"}, model.ecc_uncorrectable, uncorrectable);
    write_register(ADDR_ECC_CORRECTED, next_random());
    write_register(ADDR_ECC_UNCORRECTABLE, next_random());
    check_register(ADDR_ECC_CORRECTED);
    check_register(ADDR_ECC_UNCORRECTABLE);
  endtask

  function automatic logic [31:0] flip_first(int bit_index);
    return 32'h0001_0000 | bit_index;
  endfunction

  function automatic logic [31:0] flip_second(int bit_index);
    return 32'h0002_0000 | (bit_index << 8);
  endfunction

  task automatic run_ecc();
    set_capacity_all(16);
    set_drain(10.0);
    wait_cycles(100);

    ecc_case("data bit 50", flip_first(50), '1, 32, 0);
    ecc_case("check bit 123 by the second field", flip_second(123), 32'h0F0F_0001, 9, 0);
    ecc_case("parity bit 127", flip_first(127), '1, 32, 0);
    ecc_case("data bit 0", flip_second(0), 32'h8000_0001, 2, 0);
    ecc_case("data bits 10 and 90", flip_first(10) | flip_second(90), '1, 0, 32);
    ecc_case("check bit 121 and parity bit 127", flip_first(121) | flip_second(127), 32'hFFFF_0000, 0, 16);
    ecc_case("data bit 3 and check bit 125", flip_first(3) | flip_second(125), 32'h0000_0101, 0, 2);

    // Single flips of every codeword bit, each on its own descriptor to every port
    $display("[%t] ecc: single flips of each of the 128 codeword bits", $realtime);
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      write_register(ADDR_ECC_INJECT, bit_index % 2 == 0 ? flip_first(bit_index) : flip_second(bit_index));
      send_data('1);
    end
    settle_counters();
    check_register(ADDR_ECC_CORRECTED);
    check_register(ADDR_ECC_UNCORRECTABLE);
    expect_value("corrected copies of the single flips", model.ecc_corrected, 128 * PORT_COUNT);
    write_register(ADDR_ECC_CORRECTED, 32'h0);

    // Injection written just before and just after data descriptors
    $display("[%t] ecc: injection between back-to-back data descriptors", $realtime);
    send_data(32'h0000_000F);
    write_register(ADDR_ECC_INJECT, flip_first(60));
    send_data(32'h0000_0F00);
    send_data(32'h00F0_0000);
    settle_counters();
    check_register(ADDR_ECC_CORRECTED);
    expect_value("corrected copies of the descriptor after the write", model.ecc_corrected, 4);
    write_register(ADDR_ECC_CORRECTED, 32'h0);
    write_register(ADDR_ECC_INJECT, flip_first(61) | flip_second(62));
    send_data(32'h1111_1111);
    send_data(32'h2222_2222);
    settle_counters();
    check_register(ADDR_ECC_UNCORRECTABLE);
    expect_value("uncorrectable copies of the descriptor after the write", model.ecc_uncorrectable, 8);
    write_register(ADDR_ECC_UNCORRECTABLE, 32'h0);

    // Dropped descriptors and packets leave the injection pending
    $display("[%t] ecc: injection survives a dropped descriptor and a read", $realtime);
    write_register(ADDR_ECC_INJECT, flip_first(77));
    push_raw((model.next_slot + 3) % RING_SLOTS, '1, 0);
    check_register(ADDR_ECC_INJECT);
    send_data(32'h0000_FFFF);
    settle_counters();
    check_register(ADDR_ECC_INJECT);
    check_register(ADDR_ECC_CORRECTED);
    expect_value("corrected copies after a dropped descriptor", model.ecc_corrected, 16);

    // Disabled ports send no copy and count nothing
    $display("[%t] ecc: injection with ports disabled", $realtime);
    write_register(ADDR_PORT_ENABLE, 32'h0000_00FF);
    ecc_case("data bit 99 with 8 ports enabled", flip_first(99), '1, 24, 0);
    write_register(ADDR_PORT_ENABLE, 32'h0000_0000);
    write_register(ADDR_ECC_INJECT, flip_first(20) | flip_second(30));
    send_data('1);
    settle_counters();
    write_register(ADDR_PORT_ENABLE, '1);
    check_register(ADDR_ECC_INJECT);
    send_data('1);
    settle_counters();
    check_register(ADDR_ECC_CORRECTED);
    check_register(ADDR_ECC_UNCORRECTABLE);
    expect_value("uncorrectable copies after a masked descriptor", model.ecc_uncorrectable, 0);
  endtask

  // Uncorrectable copies

  // Wait for the next acceptance after a count of them
  task automatic wait_accept(longint count_before);
    int waited;
    waited = 0;
    while (accept_count == count_before && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 1000)
      model.error($sformatf("no acceptance after %0d cycles", waited));
  endtask

  // Hold the item last queued until a number of cycles after the acceptance before it
  task automatic hold_last_item(int gap);
    items[items.size() - 1].gap = gap;
  endtask

  task automatic expect_accept_after(string what, longint first, int cycles);
    if (last_accept_cycle - first != cycles)
      model.error($sformatf("%s accepted %0d cycles after the uncorrectable descriptor, intended %0d", what,
                            last_accept_cycle - first, cycles));
  endtask

  task automatic expect_credit_all(int c, int credits, string step);
    for (int p = 0; p < PORT_COUNT; p++)
      expect_value($sformatf("class-%0d credit of port %0d %s", c, p, step), model.credit[p][c], credits);
  endtask

  // One return to every port at one mac_clk edge, each with its own class and count, then a
  // free edge so that the next return keeps the MAC's rule of one in two cycles
  task automatic pulse_each(int classes [PORT_COUNT], int counts [PORT_COUNT]);
    logic [31:0] ports;
    ports = '0;
    @(negedge mac_clk);
    for (int p = 0; p < PORT_COUNT; p++)
      if (counts[p] > 0) begin
        ports[p] = 1'b1;
        early_data[7 * p +: 7] = {classes[p][2:0], counts[p][3:0]};
      end
    early_valid = early_valid | ports;
    @(posedge mac_clk);
    #(MAC_PERIOD_NS / 4.0);
    early_valid = early_valid & ~ports;
    for (int p = 0; p < PORT_COUNT; p++)
      if (ports[p])
        early_data[7 * p +: 7] = 7'h0;
    @(posedge mac_clk);
  endtask

  // Return exactly what every port owes in one class, plus a number of credits to keep
  task automatic pay_owed(int c, int keep);
    int classes [PORT_COUNT];
    int counts [PORT_COUNT];
    for (int p = 0; p < PORT_COUNT; p++) begin
      classes[p] = c;
      counts[p] = model.owed[p][c].size() + keep;
    end
    pulse_each(classes, counts);
  endtask

  // Uncorrectable descriptor to 32 idle ports that hold one credit of its class
  task automatic drop_to_idle_ports();
    longint count_before;
    longint responses_before;
    longint drop_cycle;
    int waited;
    $display("[%t] drop: uncorrectable descriptor to 32 idle ports with one class-%0d credit each", $realtime,
             DROP_CLASS);
    pulse_credits('1, DROP_CLASS, 1);
    wait_cycles(40);
    expect_credit_all(DROP_CLASS, 1, "before the uncorrectable descriptor");
    write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
    wait_items(200);
    wait_cycles(30);

    // The drops come at the 7th edge after the acceptance, so a read accepted 16 cycles later counts all 32
    count_before = accept_count;
    responses_before = response_count;
    send_data('1, DROP_CLASS);
    read_register(ADDR_ECC_UNCORRECTABLE);
    hold_last_item(IDLE_LATENCY + 16 - 1);
    wait_accept(count_before);
    drop_cycle = last_accept_cycle;
    for (int p = 0; p < PORT_COUNT; p++)
      if (!model.owed[p][DROP_CLASS][$].settled)
        model.error($sformatf("port %0d was not settled for the uncorrectable descriptor", p));
    waited = 0;
    while (response_count == responses_before && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 400)
      model.error("no response to the ECC_UNCORRECTABLE read after 400 cycles");
    expect_accept_after("ECC_UNCORRECTABLE read", drop_cycle, IDLE_LATENCY + 16);
    expect_value("ECC_UNCORRECTABLE 16 cycles after the drops", int'(last_response_data), PORT_COUNT);

    // The restored credit sends one more copy of the class, and only one
    wait_cycles(20);
    send_data('1, DROP_CLASS);
    send_data('1, DROP_CLASS);
    wait_items(200);
    wait_cycles(120);
    expect_owed_all(DROP_CLASS, 1, "after the drop and two more descriptors");
    wait_cycles(ECC_COUNT_LAG);
    check_register(ADDR_ECC_UNCORRECTABLE);
    expect_value("uncorrectable copies dropped at idle ports", model.ecc_uncorrectable, PORT_COUNT);
    write_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
    pay_owed(DROP_CLASS, 0);
    wait_quiet(2000);
    expect_credit_all(DROP_CLASS, 0, "after the idle-port drops");
  endtask

  // Uncorrectable descriptor that waits in the store for credit, ahead of two more of its class
  task automatic drop_from_store();
    $display("[%t] drop: uncorrectable descriptor and two more of class %0d wait for credit, then one credit",
             $realtime, DROP_CLASS);
    write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
    send_data('1, DROP_CLASS);
    send_data('1, DROP_CLASS);
    send_data('1, DROP_CLASS);
    wait_items(200);
    wait_cycles(60);
    expect_owed_all(DROP_CLASS, 3, "without credit");
    pulse_credits('1, DROP_CLASS, 1);
    wait_cycles(150);
    expect_owed_all(DROP_CLASS, 1, "after one credit");
    pay_owed(DROP_CLASS, 0);
    wait_quiet(2000);
    wait_cycles(ECC_COUNT_LAG + 8);
    check_register(ADDR_ECC_UNCORRECTABLE);
    expect_value("uncorrectable copies dropped from the store", model.ecc_uncorrectable, PORT_COUNT);
    write_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
    expect_credit_all(DROP_CLASS, 0, "after the drops from the store");
  endtask

  // Back-to-back drops on a port alone in its slice, while returns come at the highest rate
  // that the MAC may send. Each restore delays a return, so the returns queue in the crossing.
  task automatic drop_burst();
    logic [31:0] ports;
    int classes [PORT_COUNT];
    int counts [PORT_COUNT];
    ports = 32'h0002_0001;
    $display("[%t] drop: ports 0 and 17 owe 24 uncorrectable class-%0d copies, then 15 credits and 40 class-%0d returns",
             $realtime, DROP_CLASS, SIDE_CLASS);
    for (int i = 0; i < 24; i++) begin
      write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
      send_data(ports, DROP_CLASS);
    end
    wait_items(1000);
    wait_cycles(40);
    expect_value("class-5 copies owed by port 0 without credit", model.owed[0][DROP_CLASS].size(), 24);

    // One return at every other mac_clk edge
    for (int p = 0; p < PORT_COUNT; p++) begin
      classes[p] = DROP_CLASS;
      counts[p] = ports[p] ? 15 : 0;
    end
    pulse_each(classes, counts);
    for (int p = 0; p < PORT_COUNT; p++) begin
      classes[p] = SIDE_CLASS;
      counts[p] = ports[p] ? 1 : 0;
    end
    for (int i = 0; i < 40; i++)
      pulse_each(classes, counts);
    wait_cycles(100);

    // Every drop restored and every return counted
    for (int i = 0; i < 16; i++)
      send_data(ports, DROP_CLASS);
    for (int i = 0; i < 41; i++)
      send_data(ports, SIDE_CLASS);
    wait_items(1000);
    wait_cycles(200);
    for (int p = 0; p < PORT_COUNT; p++)
      if (ports[p]) begin
        expect_value($sformatf("class-%0d copies owed by port %0d after the burst", DROP_CLASS, p),
                     model.owed[p][DROP_CLASS].size(), 1);
        expect_value($sformatf("class-%0d copies owed by port %0d after the burst", SIDE_CLASS, p),
                     model.owed[p][SIDE_CLASS].size(), 1);
      end
    pay_owed(DROP_CLASS, 0);
    pay_owed(SIDE_CLASS, 0);
    wait_quiet(2000);
    wait_cycles(ECC_COUNT_LAG + 8);
    check_register(ADDR_ECC_UNCORRECTABLE);
    expect_value("uncorrectable copies of the burst", model.ecc_uncorrectable, 48);
    write_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
    expect_credit_all(DROP_CLASS, 0, "after the burst");
    expect_credit_all(SIDE_CLASS, 0, "after the burst");
  endtask

  // A flipped class bit moves the copy, its credit and its restore to the stored class
  task automatic flipped_class(string name, logic [31:0] inject);
    $display("[%t] drop: %s of a class-%0d descriptor, one class-%0d credit and none in class %0d", $realtime, name,
             DROP_CLASS, FLIPPED_CLASS, DROP_CLASS);
    pulse_credits('1, FLIPPED_CLASS, 1);
    wait_cycles(30);
    write_register(ADDR_ECC_INJECT, inject);
    send_data('1, DROP_CLASS);
    send_data('1, FLIPPED_CLASS);
    send_data('1, DROP_CLASS);
    wait_items(200);
    wait_cycles(150);
    expect_owed_all(FLIPPED_CLASS, inject[17] ? 0 : 1, {"after the ", name});
    expect_owed_all(DROP_CLASS, 1, {"after the ", name});
    pay_owed(FLIPPED_CLASS, 0);
    pay_owed(DROP_CLASS, 0);
    wait_quiet(2000);
    expect_credit_all(FLIPPED_CLASS, 0, {"after the ", name});
    expect_credit_all(DROP_CLASS, 0, {"after the ", name});
    write_register(ADDR_ECC_CORRECTED, 32'h0);
    write_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
  endtask

  // Restore against a credit return, in the drop class on even ports and in another class on odd ones
  task automatic drop_meets_return(int delta);
    realtime return_time;
    realtime push_time;
    int classes [PORT_COUNT];
    int counts [PORT_COUNT];
    expect_credit_all(DROP_CLASS, 1, $sformatf("before step %0d", delta));
    expect_credit_all(SIDE_CLASS, 0, $sformatf("before step %0d", delta));
    write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
    wait_items(200);
    wait_cycles(20);
    for (int p = 0; p < PORT_COUNT; p++) begin
      classes[p] = p % 2 == 0 ? DROP_CLASS : SIDE_CLASS;
      counts[p] = 1;
    end

    // Return at the 20th mac_clk edge after the anchor, acceptance about delta cycles after it
    align_mac_phase();
    return_time = $realtime + 20 * MAC_PERIOD_NS;
    fork
      begin
        wait_cycles(RETURN_CYCLES + delta);
        push_time = $realtime;
        send_data('1, DROP_CLASS);
      end
      begin
        repeat (19) @(posedge mac_clk);
        pulse_each(classes, counts);
      end
    join
    wait_items(400);
    if (last_accept_time - push_time > 1.6 * period_ns)
      model.error($sformatf("descriptor at step %0d accepted %0.2f ns after its offer", delta,
                            last_accept_time - push_time));
    for (int p = 0; p < PORT_COUNT; p++)
      if (model.last_return[p] < return_time - 0.1 || model.last_return[p] > return_time + 0.1)
        model.error($sformatf("port %0d took the return of step %0d at %t, intended %t", p, delta, model.last_return[p],
                              return_time));

    // Both credits count: two copies of the drop class on even ports, one of each class on odd ports
    wait_cycles(60);
    for (int i = 0; i < 3; i++)
      send_data('1, DROP_CLASS);
    for (int i = 0; i < 2; i++)
      send_data('1, SIDE_CLASS);
    wait_items(400);
    wait_cycles(150);
    for (int p = 0; p < PORT_COUNT; p++) begin
      expect_value($sformatf("class-%0d copies owed by port %0d at step %0d", DROP_CLASS, p, delta),
                   model.owed[p][DROP_CLASS].size(), p % 2 == 0 ? 1 : 2);
      expect_value($sformatf("class-%0d copies owed by port %0d at step %0d", SIDE_CLASS, p, delta),
                   model.owed[p][SIDE_CLASS].size(), p % 2 == 0 ? 2 : 1);
    end

    // Pay what is owed and keep one credit of the drop class
    pay_owed(DROP_CLASS, 1);
    pay_owed(SIDE_CLASS, 0);
    wait_quiet(2000);
  endtask

  // Restore against a grant of the same class: two credits on even ports, one on odd ports
  task automatic drop_meets_grant(int gap);
    longint count_before;
    longint drop_cycle;
    int classes [PORT_COUNT];
    int counts [PORT_COUNT];
    expect_credit_all(DROP_CLASS, 1, $sformatf("before gap %0d", gap));
    for (int p = 0; p < PORT_COUNT; p++) begin
      classes[p] = DROP_CLASS;
      counts[p] = p % 2 == 0 ? 1 : 0;
    end
    pulse_each(classes, counts);
    wait_cycles(30);
    write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
    wait_items(200);
    wait_cycles(20);
    count_before = accept_count;
    send_data('1, DROP_CLASS);
    send_data('1, DROP_CLASS, gap);
    wait_accept(count_before);
    drop_cycle = last_accept_cycle;
    wait_items(200);
    expect_accept_after("descriptor behind it", drop_cycle, gap + 1);

    // One credit is left on even ports and none on odd ports
    wait_cycles(60);
    send_data('1, DROP_CLASS);
    send_data('1, DROP_CLASS);
    wait_items(400);
    wait_cycles(150);
    for (int p = 0; p < PORT_COUNT; p++)
      expect_value($sformatf("class-%0d copies owed by port %0d with gap %0d", DROP_CLASS, p, gap),
                   model.owed[p][DROP_CLASS].size(), p % 2 == 0 ? 1 : 2);
    pay_owed(DROP_CLASS, 1);
    wait_quiet(2000);
  endtask

  // Uncorrectable descriptor A on the write bypass with the port's only credit, then B and N of
  // its class, accepted older and newer cycles after A. A's restore lets B leave, and N must
  // wait behind B for a return. At the newer offset whose write lands on the edge after the
  // restore, only the bypass hold-off keeps N behind B.
  task automatic restore_before_bypass(int older, int newer);
    longint count_before;
    longint drop_cycle;
    logic [119:0] older_record;
    logic [119:0] newer_record;
    logic [119:0] word;
    int older_slot;
    int newer_slot;
    int sent [PORT_COUNT];
    bit older_left [PORT_COUNT];
    bit overtaken [PORT_COUNT];
    bit done;
    string step;
    step = $sformatf("at offsets %0d and %0d", older, newer);
    expect_credit_all(DROP_CLASS, 1, {"before ", step});
    write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
    wait_items(200);
    wait_cycles(20);
    for (int p = 0; p < PORT_COUNT; p++) begin
      sent[p] = 0;
      older_left[p] = 1'b0;
      overtaken[p] = 1'b0;
    end
    older_slot = -1;
    newer_slot = -1;
    done = 1'b0;

    count_before = accept_count;
    send_data('1, DROP_CLASS);
    send_data('1, DROP_CLASS, older - 1);
    older_record = items[items.size() - 1].record;
    send_data('1, DROP_CLASS, newer - older - 1);
    newer_record = items[items.size() - 1].record;
    fork
      begin
        wait_accept(count_before);
        drop_cycle = last_accept_cycle;
        for (int p = 0; p < PORT_COUNT; p++)
          if (!model.owed[p][DROP_CLASS][$].settled)
            model.error($sformatf("port %0d was not settled for the uncorrectable descriptor %s", p, step));
        wait_accept(count_before + 1);
        expect_accept_after("second descriptor", drop_cycle, older);
        older_slot = model.owed[0][DROP_CLASS][$].slot;
        wait_accept(count_before + 2);
        expect_accept_after("third descriptor", drop_cycle, newer);
        newer_slot = model.owed[0][DROP_CLASS][$].slot;

        // Expect B on the restored credit and N waiting without one
        wait_cycles(150);
        for (int p = 0; p < PORT_COUNT; p++) begin
          expect_value($sformatf("copies sent by port %0d %s", p, step), sent[p], 1);
          expect_value($sformatf("class-%0d copies owed by port %0d %s", DROP_CLASS, p, step),
                       model.owed[p][DROP_CLASS].size(), 1);
        end
        expect_credit_all(DROP_CLASS, 0, step);

        // Send N with one return and keep one credit for the next step
        pay_owed(DROP_CLASS, 1);
        wait_quiet(2000);
        for (int p = 0; p < PORT_COUNT; p++)
          expect_value($sformatf("copies sent by port %0d after the return %s", p, step), sent[p], 2);
        done = 1'b1;
      end

      // Watch the ports at the falling edge, so that a copy of N that overtakes B is reported
      // when it is offered, ahead of the scoreboard's check at its transfer
      while (!done) begin
        @(negedge clk);
        for (int p = 0; p < PORT_COUNT; p++) begin
          word = egr_data[120 * p +: 120];
          if (egr_valid[p] && word == newer_record && !older_left[p] && !overtaken[p]) begin
            overtaken[p] = 1'b1;
            model.error($sformatf("port %0d offered slot %0d ahead of older slot %0d of class %0d %s", p, newer_slot,
                                  older_slot, DROP_CLASS, step));
          end
          if (egr_valid[p] && egr_ready[p]) begin
            sent[p]++;
            if (word == older_record)
              older_left[p] = 1'b1;
          end
        end
      end
    join
  endtask

  // Odd ports disabled a few cycles after an uncorrectable descriptor, then enabled again
  task automatic drop_with_disable(int gap);
    longint count_before;
    longint drop_cycle;
    expect_credit_all(DROP_CLASS, 1, $sformatf("before disable gap %0d", gap));
    write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
    wait_items(200);
    wait_cycles(20);
    count_before = accept_count;
    send_data('1, DROP_CLASS);
    write_register(ADDR_PORT_ENABLE, 32'h5555_5555);
    hold_last_item(gap);
    write_register(ADDR_PORT_ENABLE, 32'hFFFF_FFFF);
    wait_accept(count_before);
    drop_cycle = last_accept_cycle;
    wait_accept(count_before + 1);
    expect_accept_after("PORT_ENABLE write", drop_cycle, gap + 1);
    wait_items(200);

    // Granted or not, the copy leaves the port its one credit
    wait_cycles(60);
    send_data('1, DROP_CLASS);
    send_data('1, DROP_CLASS);
    wait_items(400);
    wait_cycles(150);
    model.forget_droppable();
    expect_owed_all(DROP_CLASS, 1, $sformatf("after the disable at gap %0d", gap));
    pay_owed(DROP_CLASS, 1);
    wait_quiet(2000);
    wait_cycles(ECC_COUNT_LAG + 8);
    check_register(ADDR_ECC_UNCORRECTABLE);
    write_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
  endtask

  // Drop while every port holds a class-0 copy that egr_ready keeps waiting, with egr_ready
  // rising from 4 to 11 cycles after the uncorrectable descriptor's acceptance
  task automatic drop_behind_held_copy(int delay);
    longint count_before;
    expect_credit_all(DROP_CLASS, 1, $sformatf("before ready delay %0d", delay));
    for (int p = 0; p < PORT_COUNT; p++)
      ready_mode[p] = READY_NEVER;
    send_data('1, 0);
    wait_items(200);
    wait_cycles(20);
    write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
    wait_items(200);
    wait_cycles(20);
    count_before = accept_count;
    send_data('1, DROP_CLASS);
    send_data('1, DROP_CLASS);
    wait_accept(count_before);
    wait_cycles(3 + delay);
    all_ready();
    wait_items(200);
    wait_cycles(120);
    expect_owed_all(0, 0, $sformatf("with ready delay %0d", delay));
    expect_owed_all(DROP_CLASS, 0, $sformatf("with ready delay %0d", delay));
    pulse_credits('1, DROP_CLASS, 1);
    wait_quiet(2000);
  endtask

  task automatic run_drop();
    int samples_before;
    set_capacity_all(16);
    set_drain(5.0);
    wait_cycles(100);
    check_register(ADDR_ID);

    // Take the MAC out of the classes under test and hold every other return
    starve_all(DROP_CLASS);
    starve_all(SIDE_CLASS);
    starve_all(FLIPPED_CLASS);
    all_hold();
    wait_cycles(40);

    drop_to_idle_ports();
    drop_from_store();
    drop_burst();
    flipped_class("double flip of bits 117 and 40", 32'h0003_2875);
    flipped_class("single flip of bit 117", flip_first(117));

    $display("[%t] drop: every port with one class-%0d credit, uncorrectable descriptor accepted from 10 cycles before a return to 6 after",
             $realtime, DROP_CLASS);
    pulse_credits('1, DROP_CLASS, 1);
    wait_cycles(30);
    for (int delta = -10; delta <= 6; delta++)
      drop_meets_return(delta);

    $display("[%t] drop: a second class-%0d descriptor accepted 2 to 13 cycles after the uncorrectable one",
             $realtime, DROP_CLASS);
    for (int gap = 1; gap <= 12; gap++)
      drop_meets_grant(gap);

    $display("[%t] drop: one class-%0d credit, an uncorrectable descriptor on the write bypass, and two more of its class 2 to 4 and 4 to 8 cycles after it",
             $realtime, DROP_CLASS);
    for (int older = 2; older <= 4; older++)
      for (int newer = older + 2; newer <= 8; newer++)
        restore_before_bypass(older, newer);

    $display("[%t] drop: odd ports disabled 2 to 10 cycles after an uncorrectable descriptor", $realtime);
    for (int gap = 1; gap <= 9; gap++)
      drop_with_disable(gap);
    model.forget_droppable();

    $display("[%t] drop: every port holds a class-0 copy, egr_ready rises 4 to 11 cycles after an uncorrectable descriptor",
             $realtime);
    for (int delay = 0; delay < 8; delay++)
      drop_behind_held_copy(delay);

    // Idle-port latency after the drops, which must have freed their output queue entries
    $display("[%t] drop: one all-port descriptor of each of classes 0 to 3 into the idle block", $realtime);
    wait_cycles(60);
    samples_before = model.settled_samples;
    for (int c = 0; c < 4; c++) begin
      send_data('1, c);
      wait_quiet(500);
      wait_cycles(40);
    end
    if (model.settled_samples - samples_before < 4 * PORT_COUNT)
      model.error($sformatf("%0d settled-port samples after the drops, expected %0d", model.settled_samples - samples_before,
                            4 * PORT_COUNT));
  endtask

  // Uncorrectable copy in flight at a reset of one domain. After the reset the MAC states
  // some credits, and exactly that many copies of the class may leave.
  task automatic drop_across_reset(bit mac, int offset, int credits);
    longint count_before;
    string reset_name;
    reset_name = mac ? "MAC" : "core";
    $display("[%t] %s: uncorrectable descriptor, %s reset %0d cycles after its acceptance, then %0d class-%0d credits",
             $realtime, test_name, reset_name, offset, credits, DROP_CLASS);
    pulse_credits('1, DROP_CLASS, 1);
    wait_cycles(40);
    expect_credit_all(DROP_CLASS, 1, "before the uncorrectable descriptor");
    write_register(ADDR_ECC_INJECT, DOUBLE_FLIPS);
    wait_items(200);
    wait_cycles(20);
    count_before = accept_count;
    send_data('1, DROP_CLASS);
    wait_accept(count_before);
    repeat (offset) @(negedge clk);
    if (mac)
      mac_reset(4, 1'b0);
    else begin
      #(period_ns * 0.2);
      rst_n = 1'b0;
      $display("[%t] %s: rst_n low for 6 cycles", $realtime, test_name);
      repeat (6) @(negedge clk);
      #(period_ns * 0.2);
      rst_n = 1'b1;
    end

    // Credit window, then the MAC states its space
    wait_cycles(40);
    pulse_credits('1, DROP_CLASS, credits);
    wait_cycles(30);
    for (int i = 0; i <= credits; i++)
      send_data('1, DROP_CLASS);
    wait_items(400);
    wait_cycles(150);
    expect_owed_all(DROP_CLASS, 1, $sformatf("after %0d credits", credits));
    wait_cycles(ECC_COUNT_LAG);
    check_register(ADDR_ECC_UNCORRECTABLE);
    expect_value($sformatf("uncorrectable copies counted across the %s reset", reset_name), model.ecc_uncorrectable,
                 mac ? PORT_COUNT : 0);
    write_register(ADDR_ECC_UNCORRECTABLE, 32'h0);
    pay_owed(DROP_CLASS, 0);
    wait_quiet(2000);
    expect_credit_all(DROP_CLASS, 0, $sformatf("after the %s reset", reset_name));
  endtask

  task automatic drops_across_resets(bit mac);
    int offsets [8];
    offsets = mac ? '{0, 1, 2, 3, 4, 5, 6, 8} : '{1, 2, 3, 4, 5, 6, 7, 9};
    all_eager();
    starve_all(DROP_CLASS);
    all_hold();
    foreach (offsets[i])
      drop_across_reset(mac, offsets[i], 1 + i % 2);
    all_eager();
  endtask

  // Registers and configuration packets
  task automatic run_registers();
    int held;
    set_capacity_all(16);
    set_drain(10.0);
    wait_cycles(100);

    $display("[%t] registers: reset values and unused addresses", $realtime);
    check_all_registers();
    check_register(8'h20);
    check_register(8'h05);
    check_register(8'hFC);

    $display("[%t] registers: writes, read-only registers and reserved operations", $realtime);
    write_register(ADDR_PORT_ENABLE, 32'hA5A5_5A5A);
    check_register(ADDR_PORT_ENABLE);
    write_register(ADDR_PORT_ENABLE, 32'hFFFF_FFFF);
    write_register(ADDR_ECC_INJECT, 32'hFFFF_FFFF);
    check_register(ADDR_ECC_INJECT);
    write_register(ADDR_ECC_INJECT, 32'h0000_0000);
    check_register(ADDR_ECC_INJECT);
    write_register(ADDR_ID, 32'h1234_5678);
    write_register(ADDR_LIVE_SLOTS, 32'h0000_0055);
    write_register(ADDR_NEXT_SLOT, 32'h0000_0033);
    write_register(8'h24, 32'hFFFF_FFFF);
    check_all_registers();
    push_config(2'b00, ADDR_PORT_ENABLE, 32'h0);
    push_config(2'b11, ADDR_PORT_ENABLE, 32'h0);
    check_register(ADDR_PORT_ENABLE);
    check_register(ADDR_PROTOCOL_ERRORS);
    expect_value("protocol errors after two reserved operations", model.protocol_errors, 2);
    write_register(ADDR_PROTOCOL_ERRORS, 32'h0);
    check_register(ADDR_PROTOCOL_ERRORS);

    // Slots held by a port without credit
    $display("[%t] registers: live slots held by port 3, then port 3 disabled", $realtime);
    starve(3, 6);
    for (int i = 0; i < 5; i++)
      send_data(32'h0000_0018, 6);
    wait_items(200);
    wait_cycles(60);
    check_register(ADDR_LIVE_SLOTS);
    check_register(ADDR_NEXT_SLOT);
    expect_value("live slots held by port 3", model.live_count, 5);
    write_register(ADDR_PORT_ENABLE, 32'hFFFF_FFF7);
    wait_until_live(0, 400);
    check_register(ADDR_LIVE_SLOTS);
    set_capacity(3, 6, 16);
    wait_cycles(100);
    write_register(ADDR_PORT_ENABLE, 32'hFFFF_FFFF);
    for (int i = 0; i < 3; i++)
      send_data(32'h0000_0008, 6);
    wait_quiet(2000);

    // Disable a port that has copies in flight
    $display("[%t] registers: port 5 disabled and enabled again in traffic", $realtime);
    ready_mode[5] = READY_RANDOM;
    ready_percent[5] = 30;
    for (int i = 0; i < 30; i++) begin
      send_data(32'h0000_00F0);
      if (i == 10)
        write_register(ADDR_PORT_ENABLE, 32'hFFFF_FFDF);
      if (i == 20)
        write_register(ADDR_PORT_ENABLE, 32'hFFFF_FFFF);
    end
    ready_mode[5] = READY_ALWAYS;
    wait_quiet(3000);
    wait_cycles(50);
    model.forget_droppable();

    // Masked bitmap of zero
    $display("[%t] registers: data descriptor with every destination disabled", $realtime);
    write_register(ADDR_PORT_ENABLE, 32'h0000_FFFF);
    send_data(32'hFFFF_0000);
    send_data(32'h0001_0001);
    wait_quiet(1000);
    write_register(ADDR_PORT_ENABLE, 32'hFFFF_FFFF);
    check_register(ADDR_NEXT_SLOT);

    // Configuration packets among data descriptors
    $display("[%t] registers: configuration packets among data descriptors", $realtime);
    for (int i = 0; i < 150; i++)
      case (random_below(8))
        0: write_register(ADDR_PORT_ENABLE, random_below(3) == 0 ? next_random() : 32'hFFFF_FFFF);
        1: read_register(random_below(2) ? ADDR_PORT_ENABLE : ADDR_NEXT_SLOT);
        2: read_register(ADDR_LIVE_SLOTS);
        default: send_data(random_bitmap());
      endcase
    write_register(ADDR_PORT_ENABLE, 32'hFFFF_FFFF);
    wait_quiet(6000);
    wait_cycles(50);
    model.forget_droppable();

    // Packets while the next slot in ring order is still live
    $display("[%t] registers: packets while the next slot in ring order is live", $realtime);
    starve(3, 6);
    held = model.next_slot;
    send_data(32'h0000_0008, 6);
    for (int i = 1; i < RING_SLOTS; i++)
      send_data(32'h1 << random_below(3));
    wait_items(6000);
    wait_cycles(100);
    expect_value("next slot", model.next_slot, held);
    expect_value("live slots", model.live_count, 1);
    check_register(ADDR_NEXT_SLOT);
    check_register(ADDR_LIVE_SLOTS);
    write_register(ADDR_PORT_ENABLE, 32'hFFFF_FFFF);
    check_register(ADDR_ID);
    send_data(32'h0000_0001);
    wait_cycles(50);
    expect_value("descriptors waiting for the held slot", items.size() + bm_offering, 1);
    set_capacity(3, 6, 16);
    wait_quiet(2000);
  endtask

  // Random back-pressure on both outputs
  task automatic run_backpressure();
    int stopped;
    set_capacity_all(16);
    for (int p = 0; p < PORT_COUNT; p++) begin
      ready_mode[p] = READY_RANDOM;
      ready_percent[p] = 20 + random_below(81);
      mac_drain_ns[p] = 5.0 + random_below(75);
      for (int c = 0; c < CLASS_COUNT; c++)
        set_capacity(p, c, 2 + random_below(19));
    end
    free_ready_percent = 40;
    mac_skip_percent = 30;
    mac_zero_percent = 5;
    wait_cycles(100);

    $display("[%t] backpressure: random traffic with random egr_ready and free_ready", $realtime);
    for (int block = 0; block < 6; block++) begin
      for (int i = 0; i < 100; i++) begin
        if (random_below(20) == 0)
          read_register(random_below(2) ? ADDR_LIVE_SLOTS : ADDR_NEXT_SLOT);
        send_data(random_bitmap());
      end

      // Stop one port for a while
      stopped = random_below(32);
      ready_mode[stopped] = READY_NEVER;
      wait_cycles(150);
      ready_mode[stopped] = READY_RANDOM;
      wait_items(8000);
      $display("[%t] backpressure: %0d descriptors, %0d copies", $realtime, model.accepted_data, total_copies());
    end
    wait_quiet(10000);
  endtask

  // Protocol errors and random mixed traffic
  task automatic run_protocol();
    int held;
    int errors;
    set_capacity_all(16);
    set_drain(10.0);
    wait_cycles(100);

    $display("[%t] protocol: descriptors out of ring order", $realtime);
    send_data('1);
    wait_items(100);
    push_raw((model.next_slot + 1) % RING_SLOTS, '1, 0);
    push_raw((model.next_slot + 7) % RING_SLOTS, 32'h0000_0001, 1);
    push_raw(RING_SLOTS < 256 ? 255 : (model.next_slot + 200) % RING_SLOTS, 32'h8000_0000, 2);
    check_register(ADDR_PROTOCOL_ERRORS);
    check_register(ADDR_NEXT_SLOT);
    wait_quiet(1000);
    expect_value("protocol errors", model.protocol_errors, 3);

    $display("[%t] protocol: descriptors for a live slot", $realtime);
    starve(9, 2);
    held = model.next_slot;
    send_data(32'h0000_0200, 2);
    wait_items(100);
    push_raw(held, '1, 3);
    for (int i = 1; i < RING_SLOTS; i++)
      send_data(32'h1 << random_below(8));
    wait_items(6000);
    expect_value("next slot", model.next_slot, held);
    push_raw(held, 32'h0000_0001, 3);
    push_config(2'b11, ADDR_ID, 32'h0);
    check_register(ADDR_PROTOCOL_ERRORS);
    check_register(ADDR_NEXT_SLOT);
    expect_value("protocol errors", model.protocol_errors, 6);
    set_capacity(9, 2, 16);
    wait_quiet(2000);
    send_data('1);
    wait_quiet(1000);

    $display("[%t] protocol: random mixed traffic, seed %0d", $realtime, seed);
    for (int p = 0; p < PORT_COUNT; p++) begin
      ready_mode[p] = READY_RANDOM;
      ready_percent[p] = 50 + random_below(51);
    end
    free_ready_percent = 70;
    mac_skip_percent = 20;
    for (int i = 0; i < 500; i++)
      case (random_below(40))
        0, 1, 2: push_raw(random_below(256), random_bitmap(), random_below(8));
        3, 4: push_config(random_below(2) ? 2'b00 : 2'b11, random_below(256), next_random());
        5, 6: read_register(random_below(9) * 4);
        7: write_register(ADDR_PORT_ENABLE, random_below(2) ? ~(32'h1 << random_below(32)) : 32'hFFFF_FFFF);
        8: write_register(ADDR_ECC_INJECT, flip_first(random_below(117)));
        default: send_data(random_bitmap());
      endcase
    write_register(ADDR_PORT_ENABLE, 32'hFFFF_FFFF);
    all_ready();
    wait_quiet(10000);
    wait_cycles(50);
    model.forget_droppable();
    check_register(ADDR_PROTOCOL_ERRORS);
    check_register(ADDR_ECC_CORRECTED);
  endtask

  initial begin
    int watchdog_cycles;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    rng_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;
    $timeformat(-9, 1, " ns", 0);
    model = new(period_ns);
    model.verbose = $test$plusargs("verbose");
    $display("%s: seed %0d, clk %0.3f ns, mac_clk %0.3f ns, %0d slots", test_name, seed, period_ns, MAC_PERIOD_NS,
             RING_SLOTS);

    watchdog_cycles = test_name == "workload" ? 60000 : 40000;
    fork
      begin
        repeat (watchdog_cycles) @(posedge clk);
        if (!finished) begin
          $display("%s: watchdog after %0d cycles", test_name, watchdog_cycles);
          finish_fail("watchdog expired");
        end
      end
    join_none

    // Reset both domains from power-up. The design's own assertions stay off
    // until the reset synchronizers have passed the reset on, because every
    // register starts at an arbitrary value in a gate-level run.
    $assertoff;
    rst_n = 1'b0;
    mac_rst_n = 1'b0;
    repeat (8) @(negedge mac_clk);
    $asserton;
    mac_rst_n = 1'b1;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_cycles(4);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "idle_return": run_idle_return();
      "order": run_order();
      "release": run_release();
      "reset_core": run_reset_core();
      "reset_mac": run_reset_mac();
      "ecc": run_ecc();
      "drop": run_drop();
      "registers": run_registers();
      "backpressure": run_backpressure();
      "protocol": run_protocol();
      default: finish_fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
