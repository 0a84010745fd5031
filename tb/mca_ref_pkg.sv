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

  localparam logic [31:0] ID_VALUE = 32'h4D43_4112;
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
  localparam real IDLE_CREDIT_NS = 12.0;

  // Settled port: no return in these windows around acceptance
  localparam int IDLE_RETURN_BEFORE = 16;
  localparam int IDLE_RETURN_AFTER = 4;

  // Cycles by which an ECC counter may trail a copy that has left
  localparam int ECC_COUNT_LAG = 32;

  // A dropped copy is seen only when the model retires it, at its slot's release or when a
  // younger copy of its class leaves. The drop came earlier, but a release may come a few
  // cycles before it, so both idle conditions wait this much longer after the retirement.
  localparam int DROP_RETIRE_MARGIN = 8;

  // Recent returns kept for the idle-port credit
  localparam real RETURN_HISTORY_NS = 20.0;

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
    bit dropped;
    bit granted_early;
    longint accept_cycle;
    realtime accept_time;
    bit idle;
    bit settled;
    longint drop_cycle;
  endclass

  // Credit return as taken at crd_valid
  typedef struct {
    realtime time_taken;
    int traffic_class;
    int count;
  } credit_return_t;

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
    realtime last_drop [PORT_COUNT];
    credit_return_t recent_returns [PORT_COUNT][$];
    longint drop_settled [PORT_COUNT];
    logic [PORT_COUNT-1:0] egress_shown;
    logic [119:0] recent [PORT_COUNT][$];
    int recent_dropped [PORT_COUNT][$];

    // Registers
    logic [31:0] port_enable;
    logic [31:0] ecc_inject;
    int ecc_corrected;
    int ecc_uncorrectable;
    int protocol_errors;
    int ecc_single_owed;
    int ecc_double_owed;
    int ecc_double_unsure;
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
    int settled_samples;
    int settled_latency_max;
    longint single_cycles [$];
    longint double_cycles [$];

    function new(real period);
      period_ns = period;
      errors = 0;
      first_error = "";
      idle_samples = 0;
      idle_latency_max = 0;
      settled_samples = 0;
      settled_latency_max = 0;
      egress_shown = '0;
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
        last_drop[p] = -1.0e9;
        recent_returns[p].delete();
        drop_settled[p] = -1;
        recent[p].delete();
        recent_dropped[p].delete();
      end
      port_enable = 32'hFFFF_FFFF;
      ecc_inject = 32'h0;
      ecc_corrected = 0;
      ecc_uncorrectable = 0;
      protocol_errors = 0;
      ecc_single_owed = 0;
      ecc_double_owed = 0;
      ecc_double_unsure = 0;
      single_cycles.delete();
      double_cycles.delete();
      reads.delete();
    endfunction

    // MAC reset: the counters clear at a time the ports do not show
    function void mac_reset_start();
      mac_resetting = 1'b1;
    endfunction

    // MAC reset: only copies that may already hold a grant keep their credit. An
    // uncorrectable copy is dropped, so it keeps none, and its grant may have used credit
    // from before the reset.
    function void mac_reset();
      int unsent;
      mac_resetting = 1'b0;
      for (int p = 0; p < PORT_COUNT; p++)
        for (int c = 0; c < CLASS_COUNT; c++) begin
          unsent = 0;
          foreach (owed[p][c][i])
            if (owed[p][c][i].ecc != ECC_DOUBLE)
              unsent++;
            else
              owed[p][c][i].granted_early = 1'b1;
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

    // A disabled port's uncorrectable copy may have been granted and counted, or not
    function void retire(copy_entry entry);
      if (entry.ecc == ECC_SINGLE)
        ecc_single_owed--;
      else if (entry.ecc == ECC_DOUBLE) begin
        ecc_double_owed--;
        if (entry.droppable && !entry.dropped)
          ecc_double_unsure++;
      end
    endfunction

    // Uncorrectable copy known to be granted, and so dropped
    function void drop(copy_entry entry, longint cycle);
      int c;
      c = entry.traffic_class;
      foreach (owed[entry.port][c][i])
        if (owed[entry.port][c][i] == entry) begin
          owed[entry.port][c].delete(i);
          break;
        end
      entry.dropped = 1'b1;
      retire(entry);
      ecc_uncorrectable++;
      double_cycles.push_back(cycle);
      last_drop[entry.port] = $realtime;

      // A copy dropped on an idle port went at its known edge. Any other drop came before its
      // retirement, or a few cycles after a release.
      if (entry.drop_cycle >= 0) begin
        if (entry.drop_cycle > drop_settled[entry.port])
          drop_settled[entry.port] = entry.drop_cycle;
      end
      else if (cycle + DROP_RETIRE_MARGIN > drop_settled[entry.port])
        drop_settled[entry.port] = cycle + DROP_RETIRE_MARGIN;
      recent_dropped[entry.port].push_back(entry.slot);
      if (recent_dropped[entry.port].size() > 4)
        void'(recent_dropped[entry.port].pop_front());
      if (verbose)
        $display("TRACE cycle %0d: port %0d dropped slot %0d (uncorrectable)", cycle, entry.port, entry.slot);
    endfunction

    // Port whose last uncorrectable copy was retired in the last few cycles
    function bit dropped_lately(int p);
      return $realtime - last_drop[p] < 64 * period_ns;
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

    // Settled port at acceptance, the narrower class with the exact latency check
    function bit port_settled(int p, int c, realtime now);
      if (mac_resetting)
        return 1'b0;
      if (now - last_return[p] < IDLE_RETURN_BEFORE * period_ns)
        return 1'b0;
      if (now - last_drop[p] < (IDLE_RETURN_BEFORE + DROP_RETIRE_MARGIN) * period_ns)
        return 1'b0;
      if (credit[p][c] < 1)
        return 1'b0;
      for (int k = 0; k < CLASS_COUNT; k++)
        foreach (owed[p][k][i])
          if (owed[p][k][i].droppable || credit[p][k] > 0)
            return 1'b0;
      return 1'b1;
    endfunction

    // Credit of a class from returns taken at least IDLE_CREDIT_NS before now
    function int settled_credit(int p, int c, realtime now);
      int total;
      total = credit[p][c];
      foreach (recent_returns[p][i])
        if (recent_returns[p][i].traffic_class == c && now - recent_returns[p][i].time_taken < IDLE_CREDIT_NS)
          total -= recent_returns[p][i].count;
      return total;
    endfunction

    // Idle port at acceptance, as the interface defines it. Credit here counts every return
    // taken so far, and a copy dropped on an idle port counts as gone from its known edge on.
    function bit port_idle(int p, int c, realtime now, longint cycle);
      copy_entry entry;
      if (mac_resetting || egress_shown[p])
        return 1'b0;
      if (cycle <= drop_settled[p])
        return 1'b0;
      for (int k = 0; k < CLASS_COUNT; k++)
        foreach (owed[p][k][i]) begin
          entry = owed[p][k][i];
          if (entry.droppable)
            return 1'b0;
          if (entry.drop_cycle >= 0 && entry.drop_cycle < cycle)
            continue;
          if (entry.drop_cycle >= 0 || credit[p][k] > 0)
            return 1'b0;
        end
      return settled_credit(p, c, now) >= 1;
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
      logic [127:0] stored;
      ecc_kind_t ecc;
      copy_entry entry;
      int c;
      int flips;

      // Consume the injection. The class comes from the codeword as stored, flips included.
      flips = 0;
      stored = {8'h0, record};
      if (ecc_inject[16]) begin
        flips++;
        stored[ecc_inject[6:0]] = ~stored[ecc_inject[6:0]];
      end
      if (ecc_inject[17]) begin
        flips++;
        stored[ecc_inject[14:8]] = ~stored[ecc_inject[14:8]];
      end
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
      c = int'(stored[119:117]);
      if (verbose)
        $display("TRACE cycle %0d: slot %0d accepted for ports %h, class %0d, ECC %s", cycle, slot, mask, c,
                 ecc.name());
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
          entry.dropped = 1'b0;
          entry.granted_early = 1'b0;
          entry.accept_cycle = cycle;
          entry.accept_time = now;
          entry.settled = port_settled(p, c, now);
          entry.idle = port_idle(p, c, now, cycle);
          entry.drop_cycle = entry.idle && ecc == ECC_DOUBLE ? cycle + IDLE_LATENCY : -1;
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
            ecc_double_unsure = 0;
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
        high = saturate(ecc_uncorrectable + ecc_double_owed + ecc_double_unsure);
      if (int'(data) < request.low || int'(data) > high)
        error($sformatf("read of 0x%02h accepted at cycle %0d returned %0d, expected %0d to %0d (last release at cycle %0d)",
                        address, request.accept_cycle, data, request.low, high, last_release_cycle));
    endfunction

    // Credit return taken by the block
    function void take_credit(int p, int c, int count, realtime now);
      last_return[p] = now;
      credit[p][c] += count;
      recent_returns[p].push_back('{time_taken: now, traffic_class: c, count: count});
      while (now - recent_returns[p][0].time_taken > RETURN_HISTORY_NS)
        void'(recent_returns[p].pop_front());
      if (credit[p][c] > 63)
        error($sformatf("testbench MAC overfilled port %0d class %0d (%0d credits)", p, c, credit[p][c]));
      for (int k = 0; k < CLASS_COUNT; k++)
        for (int i = owed[p][k].size() - 1; i >= 0; i--) begin
          if (now - owed[p][k][i].accept_time > IDLE_RETURN_AFTER * period_ns)
            break;
          owed[p][k][i].settled = 1'b0;
        end
    endfunction

    // Copy on egr_data; returns the record's class, or -1
    function int copy(int p, logic [119:0] data, longint shown_cycle, longint cycle);
      int c;
      int match;
      int latency;
      copy_entry entry;
      copy_entry older;

      // Match the owed copy of the record. It sits in the queue of its stored class, which
      // differs from the record's class after a corrected flip of a class bit.
      c = record_class(data);
      match = -1;
      for (int n = 0; n < CLASS_COUNT && match < 0; n++) begin
        c = (record_class(data) + n) % CLASS_COUNT;
        foreach (owed[p][c][i])
          if (owed[p][c][i].ecc != ECC_DOUBLE && owed[p][c][i].record == data) begin
            match = i;
            break;
          end
      end

      if (match < 0) begin
        foreach (recent[p][i])
          if (recent[p][i] == data) begin
            error($sformatf("port %0d sent a second copy of record %h", p, data));
            return -1;
          end
        for (int k = 0; k < CLASS_COUNT; k++)
          foreach (owed[p][k][i])
            if (owed[p][k][i].ecc == ECC_DOUBLE) begin
              error($sformatf("port %0d sent record %h while its copy of slot %0d has an uncorrectable error",
                              p, data, owed[p][k][i].slot));
              return -1;
            end
        if (recent_dropped[p].size() != 0) begin
          error($sformatf("port %0d sent record %h after its copy of slot %0d was dropped with an uncorrectable error",
                          p, data, recent_dropped[p][$]));
          return -1;
        end
        error($sformatf("port %0d sent a copy that it does not owe (class %0d, record %h)", p, record_class(data),
                        data));
        return -1;
      end

      // Check class order. An older uncorrectable copy of the class was granted first, and dropped.
      entry = owed[p][c][match];
      for (int i = match - 1; i >= 0; i--) begin
        older = owed[p][c][i];
        if (older.droppable) begin
          retire(older);
          owed[p][c].delete(i);
          match--;
        end
        else if (older.ecc == ECC_DOUBLE) begin
          drop(older, cycle);
          match--;
        end
        else
          error($sformatf("port %0d class %0d: copy of slot %0d (descriptor %0d) left before slot %0d (descriptor %0d)",
                          p, c, entry.slot, entry.serial, older.slot, older.serial));
      end
      owed[p][c].delete(match);

      // Spend one credit of the class that the grant charged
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
      recent[p].push_back(entry.record);
      if (recent[p].size() > 16)
        void'(recent[p].pop_front());
      latency = int'(shown_cycle - 1 - entry.accept_cycle);
      if (entry.idle) begin
        idle_samples++;
        if (latency > idle_latency_max)
          idle_latency_max = latency;
        if (latency > LATENCY_BOUND)
          error($sformatf("idle port %0d: slot %0d copy accepted at cycle %0d rose %0d cycles after acceptance, bound is %0d",
                          p, entry.slot, entry.accept_cycle, latency, LATENCY_BOUND));
      end
      if (entry.settled) begin
        settled_samples++;
        if (latency > settled_latency_max)
          settled_latency_max = latency;
        if (latency != IDLE_LATENCY)
          error($sformatf("settled port %0d: slot %0d copy rose %0d cycles after acceptance, interface gives %0d",
                          p, entry.slot, latency, IDLE_LATENCY));
      end
      return record_class(data);
    endfunction

    // Slot release on the free-slot interface
    function void release_slot(int slot, longint cycle);
      copy_entry entry;
      copy_entry older;
      int needed;
      releases++;
      last_release_cycle = cycle;
      if (slot >= RING_SLOTS || !live[slot]) begin
        error($sformatf("release of slot %0d, which is not live", slot));
        return;
      end

      // Uncorrectable copies hold no credit of the model, so they count only for themselves
      foreach (slot_copies[slot][i]) begin
        entry = slot_copies[slot][i];
        if (!entry.sent && !entry.dropped && !entry.droppable) begin
          needed = 0;
          foreach (owed[entry.port][entry.traffic_class][k]) begin
            older = owed[entry.port][entry.traffic_class][k];
            if (older == entry) begin
              needed++;
              break;
            end
            if (!older.droppable && older.ecc != ECC_DOUBLE)
              needed++;
          end
          if (credit[entry.port][entry.traffic_class] < needed && !entry.granted_early)
            error($sformatf("slot %0d released while port %0d still owes its copy (class %0d, %0d credits for %0d copies)",
                            slot, entry.port, entry.traffic_class, credit[entry.port][entry.traffic_class], needed));

          // A released uncorrectable copy has been granted, so it was dropped
          if (entry.ecc == ECC_DOUBLE)
            drop(entry, cycle);
        end
      end
      slot_copies[slot].delete();
      live[slot] = 1'b0;
      live_count--;
      update_live_reads();
    endfunction

  endclass

endpackage
