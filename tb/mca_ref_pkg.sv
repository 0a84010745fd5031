// Multicast arbiter reference model

package mca_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Interface sizes
  localparam int PORT_COUNT = 32;
  localparam int CLASS_COUNT = 8;
  localparam int SLOT_LIMIT = 256;
  localparam int RING_SLOTS = mca_pkg::SLOTS;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PORT_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_ECC_INJECT = 8'h08;
  localparam logic [7:0] ADDR_ECC_CORRECTED = 8'h0C;
  localparam logic [7:0] ADDR_ECC_UNCORRECTABLE = 8'h10;
  localparam logic [7:0] ADDR_PROTOCOL_ERRORS = 8'h14;
  localparam logic [7:0] ADDR_LIVE_SLOTS = 8'h18;
  localparam logic [7:0] ADDR_NEXT_SLOT = 8'h1C;

  localparam logic [31:0] ID_VALUE = 32'h4D43_4101;
  localparam logic [31:0] ECC_INJECT_MASK = 32'h0003_7F7F;
  localparam int COUNTER_MAX = 65535;

  // Configuration operations
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;

  // Free-slot kinds
  localparam logic [1:0] KIND_RELEASE = 2'b01;
  localparam logic [1:0] KIND_RESPONSE = 2'b10;

  // Idle-port latency of the interface
  localparam int IDLE_LATENCY = 7;
  localparam int LATENCY_BOUND = 12;
  localparam int IDLE_RETURN_BEFORE = 16;
  localparam int IDLE_RETURN_AFTER = 4;

  // Cycles by which an ECC counter may trail a copy that has left
  localparam int ECC_COUNT_LAG = 32;

  typedef enum int {ECC_NONE, ECC_SINGLE, ECC_DOUBLE} ecc_kind_t;

  // Descriptor and record fields
  function automatic logic [159:0] make_descriptor(int slot, logic [119:0] record, logic [31:0] bitmap);
    logic [159:0] descriptor;
    descriptor[159:152] = slot[7:0];
    descriptor[151:32] = record;
    descriptor[31:0] = bitmap;
    return descriptor;
  endfunction

  function automatic logic [119:0] config_record(logic [1:0] operation, logic [7:0] address,
                                                 logic [31:0] data, logic [119:0] filler);
    logic [119:0] record;
    record = filler;
    record[119:118] = operation;
    record[111:104] = address;
    record[31:0] = data;
    return record;
  endfunction

  function automatic int record_class(logic [119:0] record);
    return int'(record[119:117]);
  endfunction

  // One copy owed by one port
  class copy_entry;
    int port;
    int slot;
    longint serial;
    logic [119:0] record;
    int traffic_class;
    ecc_kind_t ecc;
    bit droppable;
    bit sent;
    longint accept_cycle;
    realtime accept_time;
    bit idle;
  endclass

  // Register read awaiting its response
  class read_request;
    logic [7:0] address;
    bit ranged;
    int low;
    int high;
    longint accept_cycle;
  endclass

  class mca_model;

    // Ring state
    int next_slot;
    bit live [SLOT_LIMIT];
    int live_count;
    longint serial;
    copy_entry slot_copies [SLOT_LIMIT][$];

    // Port state
    copy_entry owed [PORT_COUNT][CLASS_COUNT][$];
    int credit [PORT_COUNT][CLASS_COUNT];
    realtime last_return [PORT_COUNT];
    logic [119:0] recent [PORT_COUNT][$];

    // Registers
    logic [31:0] port_enable;
    logic [31:0] ecc_inject;
    int ecc_corrected;
    int ecc_uncorrectable;
    int protocol_errors;
    int ecc_single_owed;
    int ecc_double_owed;
    read_request reads [$];

    // Statistics
    real period_ns;
    bit verbose;
    bit mac_resetting;
    int errors;
    string first_error;
    longint copies [PORT_COUNT];
    longint releases;
    longint last_release_cycle;
    longint responses;
    longint accepted_data;
    longint accepted_config;
    longint dropped;
    int idle_samples;
    int idle_latency_max;
    longint single_cycles [$];
    longint double_cycles [$];

    function new(real period);
      period_ns = period;
      errors = 0;
      first_error = "";
      idle_samples = 0;
      idle_latency_max = 0;
      for (int p = 0; p < PORT_COUNT; p++)
        copies[p] = 0;
      releases = 0;
      responses = 0;
      accepted_data = 0;
      accepted_config = 0;
      dropped = 0;
      serial = 0;
      verbose = 1'b0;
      mac_resetting = 1'b0;
      reset();
    endfunction

    function void error(string message);
      errors++;
      if (errors == 1)
        first_error = message;
      $display("ERROR %t: %s", $realtime, message);
    endfunction

    // Core reset: ring, copies, credit and registers
    function void reset();
      next_slot = 0;
      live_count = 0;
      for (int s = 0; s < SLOT_LIMIT; s++) begin
        live[s] = 1'b0;
        slot_copies[s].delete();
      end
      for (int p = 0; p < PORT_COUNT; p++) begin
        for (int c = 0; c < CLASS_COUNT; c++) begin
          owed[p][c].delete();
          credit[p][c] = 0;
        end
        last_return[p] = -1.0e9;
        recent[p].delete();
      end
      port_enable = 32'hFFFF_FFFF;
      ecc_inject = 32'h0;
      ecc_corrected = 0;
      ecc_uncorrectable = 0;
      protocol_errors = 0;
      ecc_single_owed = 0;
      ecc_double_owed = 0;
      single_cycles.delete();
      double_cycles.delete();
      reads.delete();
    endfunction

    // MAC reset: the counters clear at a time the ports do not show
    function void mac_reset_start();
      mac_resetting = 1'b1;
    endfunction

    // MAC reset: only copies that may already hold a grant keep their credit
    function void mac_reset();
      int unsent;
      mac_resetting = 1'b0;
      for (int p = 0; p < PORT_COUNT; p++)
        for (int c = 0; c < CLASS_COUNT; c++) begin
          unsent = owed[p][c].size();
          if (credit[p][c] > unsent)
            credit[p][c] = unsent;
        end
    endfunction

    function bit read_pending();
      return reads.size() != 0;
    endfunction

    function int owed_count();
      int total;
      total = 0;
      for (int p = 0; p < PORT_COUNT; p++)
        for (int c = 0; c < CLASS_COUNT; c++)
          foreach (owed[p][c][i])
            if (!owed[p][c][i].droppable)
              total++;
      return total;
    endfunction

    function int port_owed(int p);
      int total;
      total = 0;
      for (int c = 0; c < CLASS_COUNT; c++)
        total += owed[p][c].size();
      return total;
    endfunction

    function bit quiet();
      return live_count == 0 && owed_count() == 0 && reads.size() == 0;
    endfunction

    // Drop what disabled ports may still hold
    function void forget_droppable();
      for (int p = 0; p < PORT_COUNT; p++)
        for (int c = 0; c < CLASS_COUNT; c++)
          for (int i = owed[p][c].size() - 1; i >= 0; i--)
            if (owed[p][c][i].droppable) begin
              retire(owed[p][c][i]);
              owed[p][c].delete(i);
            end
    endfunction

    function void retire(copy_entry entry);
      if (entry.ecc == ECC_SINGLE)
        ecc_single_owed--;
      else if (entry.ecc == ECC_DOUBLE)
        ecc_double_owed--;
    endfunction

    // Copies counted by a read, allowing for the counters' unstated update delay
    function int counted_before(longint cycles [$], longint limit);
      int total;
      total = 0;
      foreach (cycles[i])
        if (cycles[i] <= limit)
          total++;
      return total;
    endfunction

    function int saturate(int value);
      return value > COUNTER_MAX ? COUNTER_MAX : value;
    endfunction

    // Idle port at acceptance
    function bit port_idle(int p, int c, realtime now);
      if (mac_resetting)
        return 1'b0;
      if (now - last_return[p] < IDLE_RETURN_BEFORE * period_ns)
        return 1'b0;
      if (credit[p][c] < 1)
        return 1'b0;
      for (int k = 0; k < CLASS_COUNT; k++)
        foreach (owed[p][k][i])
          if (owed[p][k][i].droppable || credit[p][k] > 0)
            return 1'b0;
      return 1'b1;
    endfunction

    // Descriptor acceptance
    function void accept(logic [159:0] descriptor, longint cycle, realtime now);
      int slot;
      logic [119:0] record;
      logic [31:0] bitmap;
      slot = int'(descriptor[159:152]);
      record = descriptor[151:32];
      bitmap = descriptor[31:0];
      if (bitmap == 32'h0)
        configure(record, cycle);
      else if (slot != next_slot || live[slot]) begin
        protocol_errors++;
        dropped++;
      end
      else
        write_slot(slot, record, bitmap, cycle, now);
      update_live_reads();
    endfunction

    function void write_slot(int slot, logic [119:0] record, logic [31:0] bitmap, longint cycle, realtime now);
      logic [31:0] mask;
      ecc_kind_t ecc;
      copy_entry entry;
      int c;
      int flips;

      // Consume the injection
      flips = 0;
      if (ecc_inject[16])
        flips++;
      if (ecc_inject[17])
        flips++;
      if (flips == 2 && ecc_inject[6:0] == ecc_inject[14:8])
        flips = 0;
      ecc = flips == 1 ? ECC_SINGLE : flips == 2 ? ECC_DOUBLE : ECC_NONE;
      ecc_inject = 32'h0;

      // Make the slot live
      live[slot] = 1'b1;
      live_count++;
      next_slot = (slot + 1) % RING_SLOTS;
      serial++;
      accepted_data++;

      // Owe one copy per enabled destination
      mask = bitmap & port_enable;
      if (verbose)
        $display("TRACE cycle %0d: slot %0d accepted for ports %h, class %0d, ECC %s", cycle, slot, mask,
                 record_class(record), ecc.name());
      c = record_class(record);
      for (int p = 0; p < PORT_COUNT; p++)
        if (mask[p]) begin
          entry = new();
          entry.port = p;
          entry.slot = slot;
          entry.serial = serial;
          entry.record = record;
          entry.traffic_class = c;
          entry.ecc = ecc;
          entry.droppable = 1'b0;
          entry.sent = 1'b0;
          entry.accept_cycle = cycle;
          entry.accept_time = now;
          entry.idle = port_idle(p, c, now);
          owed[p][c].push_back(entry);
          slot_copies[slot].push_back(entry);
          if (ecc == ECC_SINGLE)
            ecc_single_owed++;
          else if (ecc == ECC_DOUBLE)
            ecc_double_owed++;
        end
    endfunction

    // Configuration packet
    function void configure(logic [119:0] record, longint cycle);
      logic [1:0] operation;
      logic [7:0] address;
      logic [31:0] data;
      read_request request;
      operation = record[119:118];
      address = record[111:104];
      data = record[31:0];
      accepted_config++;
      if (verbose)
        $display("TRACE cycle %0d: packet operation %b address 0x%02h data %h", cycle, operation, address, data);
      if (operation == OP_WRITE) begin
        case (address)
          ADDR_PORT_ENABLE: begin
            for (int p = 0; p < PORT_COUNT; p++)
              if (port_enable[p] && !data[p])
                for (int c = 0; c < CLASS_COUNT; c++)
                  foreach (owed[p][c][i])
                    owed[p][c][i].droppable = 1'b1;
            port_enable = data;
          end
          ADDR_ECC_INJECT:
            ecc_inject = data & ECC_INJECT_MASK;
          ADDR_ECC_CORRECTED: begin
            ecc_corrected = 0;
            single_cycles.delete();
          end
          ADDR_ECC_UNCORRECTABLE: begin
            ecc_uncorrectable = 0;
            double_cycles.delete();
          end
          ADDR_PROTOCOL_ERRORS:
            protocol_errors = 0;
          default: ;
        endcase
      end
      else if (operation == OP_READ) begin
        request = new();
        request.address = address;
        request.accept_cycle = cycle;
        request.ranged = 1'b0;
        request.low = 0;
        request.high = 0;
        case (address)
          ADDR_ID:
            request.low = int'(ID_VALUE);
          ADDR_PORT_ENABLE:
            request.low = int'(port_enable);
          ADDR_ECC_INJECT:
            request.low = int'(ecc_inject);
          ADDR_ECC_CORRECTED: begin
            request.ranged = 1'b1;
            request.low = saturate(counted_before(single_cycles, cycle - ECC_COUNT_LAG));
          end
          ADDR_ECC_UNCORRECTABLE: begin
            request.ranged = 1'b1;
            request.low = saturate(counted_before(double_cycles, cycle - ECC_COUNT_LAG));
          end
          ADDR_PROTOCOL_ERRORS:
            request.low = saturate(protocol_errors);
          ADDR_LIVE_SLOTS: begin
            request.ranged = 1'b1;
            request.low = live_count;
            request.high = live_count;

            // A release at the read's own acceptance edge may still be counted
            if (last_release_cycle == cycle)
              request.high++;
          end
          ADDR_NEXT_SLOT:
            request.low = next_slot;
          default:
            request.low = 0;
        endcase
        if (reads.size() != 0)
          error("read packet accepted while an earlier read response is outstanding");
        reads.push_back(request);
      end
      else
        protocol_errors++;
    endfunction

    function void update_live_reads();
      foreach (reads[i])
        if (reads[i].address == ADDR_LIVE_SLOTS) begin
          if (live_count < reads[i].low)
            reads[i].low = live_count;
          if (live_count > reads[i].high)
            reads[i].high = live_count;
        end
    endfunction

    // Read response on the free-slot interface
    function void response(logic [7:0] address, logic [31:0] data);
      read_request request;
      int high;
      responses++;
      if (reads.size() == 0) begin
        error($sformatf("read response for address 0x%02h with no read outstanding", address));
        return;
      end
      request = reads.pop_front();
      if (address != request.address) begin
        error($sformatf("read response carries address 0x%02h, read was for 0x%02h", address, request.address));
        return;
      end
      if (!request.ranged) begin
        if (data != request.low[31:0])
          error($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h", address, data, request.low[31:0]));
        return;
      end
      high = request.high;
      if (address == ADDR_ECC_CORRECTED)
        high = saturate(ecc_corrected + ecc_single_owed);
      else if (address == ADDR_ECC_UNCORRECTABLE)
        high = saturate(ecc_uncorrectable + ecc_double_owed);
      if (int'(data) < request.low || int'(data) > high)
        error($sformatf("read of 0x%02h accepted at cycle %0d returned %0d, expected %0d to %0d (last release at cycle %0d)",
                        address, request.accept_cycle, data, request.low, high, last_release_cycle));
    endfunction

    // Credit return taken by the block
    function void take_credit(int p, int c, int count, realtime now);
      last_return[p] = now;
      credit[p][c] += count;
      if (credit[p][c] > 63)
        error($sformatf("testbench MAC overfilled port %0d class %0d (%0d credits)", p, c, credit[p][c]));
      for (int k = 0; k < CLASS_COUNT; k++)
        for (int i = owed[p][k].size() - 1; i >= 0; i--) begin
          if (now - owed[p][k][i].accept_time > IDLE_RETURN_AFTER * period_ns)
            break;
          owed[p][k][i].idle = 1'b0;
        end
    endfunction

    // Copy on egr_data; returns its class, or -1
    function int copy(int p, logic [119:0] data, longint shown_cycle, longint cycle);
      int c;
      int match;
      int latency;
      copy_entry entry;

      // Match the oldest owed copy of the record's class
      c = record_class(data);
      match = -1;
      foreach (owed[p][c][i])
        if (owed[p][c][i].ecc != ECC_DOUBLE && owed[p][c][i].record == data) begin
          match = i;
          break;
        end

      // Otherwise an uncorrectable copy first in its class
      if (match < 0)
        for (int k = 0; k < CLASS_COUNT && match < 0; k++)
          foreach (owed[p][k][i]) begin
            if (owed[p][k][i].ecc == ECC_DOUBLE) begin
              c = k;
              match = i;
              break;
            end
            if (!owed[p][k][i].droppable)
              break;
          end

      if (match < 0) begin
        foreach (recent[p][i])
          if (recent[p][i] == data) begin
            error($sformatf("port %0d sent a second copy of record %h", p, data));
            return -1;
          end
        error($sformatf("port %0d sent a copy that it does not owe (class %0d, record %h)", p, c, data));
        return -1;
      end

      // Check class order
      entry = owed[p][c][match];
      for (int i = match - 1; i >= 0; i--)
        if (owed[p][c][i].droppable) begin
          retire(owed[p][c][i]);
          owed[p][c].delete(i);
          match--;
        end
        else
          error($sformatf("port %0d class %0d: copy of slot %0d (descriptor %0d) left before slot %0d (descriptor %0d)",
                          p, c, entry.slot, entry.serial, owed[p][c][i].slot, owed[p][c][i].serial));
      owed[p][c].delete(match);

      // Spend one credit
      if (credit[p][c] < 1)
        error($sformatf("port %0d sent slot %0d of class %0d without credit", p, entry.slot, c));
      else
        credit[p][c]--;

      // Count and time the copy
      if (verbose)
        $display("TRACE cycle %0d: port %0d sent slot %0d, shown from cycle %0d, ECC %s%s", cycle, p, entry.slot,
                 shown_cycle, entry.ecc.name(), entry.droppable ? ", after a disable" : "");
      entry.sent = 1'b1;
      copies[p]++;
      retire(entry);
      if (entry.ecc == ECC_SINGLE) begin
        ecc_corrected++;
        single_cycles.push_back(cycle);
      end
      else if (entry.ecc == ECC_DOUBLE) begin
        ecc_uncorrectable++;
        double_cycles.push_back(cycle);
      end
      recent[p].push_back(entry.record);
      if (recent[p].size() > 16)
        void'(recent[p].pop_front());
      if (entry.idle) begin
        latency = int'(shown_cycle - 1 - entry.accept_cycle);
        idle_samples++;
        if (latency > idle_latency_max)
          idle_latency_max = latency;
        if (latency != IDLE_LATENCY)
          error($sformatf("idle port %0d: slot %0d copy rose %0d cycles after acceptance, interface gives %0d",
                          p, entry.slot, latency, IDLE_LATENCY));
      end
      return c;
    endfunction

    // Slot release on the free-slot interface
    function void release_slot(int slot, longint cycle);
      copy_entry entry;
      int needed;
      releases++;
      last_release_cycle = cycle;
      if (slot >= RING_SLOTS || !live[slot]) begin
        error($sformatf("release of slot %0d, which is not live", slot));
        return;
      end
      foreach (slot_copies[slot][i]) begin
        entry = slot_copies[slot][i];
        if (!entry.sent && !entry.droppable) begin
          needed = 0;
          foreach (owed[entry.port][entry.traffic_class][k]) begin
            if (!owed[entry.port][entry.traffic_class][k].droppable)
              needed++;
            if (owed[entry.port][entry.traffic_class][k] == entry)
              break;
          end
          if (credit[entry.port][entry.traffic_class] < needed)
            error($sformatf("slot %0d released while port %0d still owes its copy (class %0d, %0d credits for %0d copies)",
                            slot, entry.port, entry.traffic_class, credit[entry.port][entry.traffic_class], needed));
        end
      end
      slot_copies[slot].delete();
      live[slot] = 1'b0;
      live_count--;
      update_live_reads();
    endfunction

  endclass

endpackage
