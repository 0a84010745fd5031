Multicast arbiter interface
===========================

The multicast arbiter (``mca_top``) takes descriptors from the buffer manager, keeps one protected copy of each record in every slice that owes a copy, and issues one copy to each destination port as that port's class credit allows. This page gives what you see at the ports and in the registers of release 1.2, in enough detail to verify the block from. The internal pipeline is described in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``clk``
     - Core clock, 800 MHz. Every interface except credit return is on ``clk``.
   * - ``mac_clk``
     - Egress MAC clock, 625 MHz, asynchronous to ``clk``. Only credit return is on ``mac_clk``. It may stop and restart while neither reset is asserted. A return taken before it stops reaches its counter after two more ``mac_clk`` edges.
   * - ``rst_n``
     - Core reset, active low, asynchronous at the pin. It is synchronized inside the block, so ``clk`` and ``mac_clk`` must both run while it is low, for at least 4 cycles of the slower clock.
   * - ``mac_rst_n``
     - MAC reset, active low, asynchronous at the pin. ``mac_clk`` and ``clk`` must both run while it is low, for at least 4 cycles of the slower clock.
   * - ``scan_en``, ``scan_in[42:0]``, ``scan_out[42:0]``
     - Scan shift. ``scan_en`` must be 0 in functional operation. Chains ``5k`` to ``5k+3`` run through slice ``k`` on ``clk`` and chain ``5k+4`` on ``mac_clk``. Chains 40 and 41 run through the top on ``clk``, and chain 42 through the top on ``mac_clk``.

Ports
-----

Every transfer on a valid/ready interface completes at a rising edge of ``clk`` at which both valid and ready are high. A sender must hold valid and data until the transfer completes.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Direction
     - Edge
   * - Descriptor ingress
     - ``desc_valid``, ``desc_ready``, ``desc_data[159:0]``
     - in, out, in
     - west
   * - Free-slot return
     - ``free_valid``, ``free_ready``, ``free_data[47:0]``
     - out, in, out
     - west
   * - Egress copy
     - ``egr_valid[31:0]``, ``egr_ready[31:0]``, ``egr_data[3839:0]``
     - out, in, out
     - ports 0 to 15 north, 16 to 31 south
   * - Credit return
     - ``crd_valid[31:0]``, ``crd_data[223:0]``
     - in
     - with its port

Port ``p`` uses ``egr_valid[p]``, ``egr_ready[p]``, ``egr_data[120p+119:120p]``, ``crd_valid[p]`` and ``crd_data[7p+6:7p]``.

Descriptor fields
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``desc_data``
     - Field
   * - 159:152
     - Slot index
   * - 151:32
     - Record, 120 bits
   * - 31:0
     - Destination bitmap, bit ``p`` for port ``p``

A descriptor with a non-zero bitmap is a data descriptor. A descriptor with an all-zero bitmap is a configuration packet. The arbiter interprets one field of the record, the traffic class, and passes the rest through unchanged.

.. list-table::
   :header-rows: 1

   * - Bits of the record
     - Field
   * - 119:117
     - Traffic class, 0 to 7
   * - 116:104
     - Length
   * - 103:72
     - Buffer pointer
   * - 71:0
     - Egress header fields

Configuration packets use the record as follows. Their slot index is ignored, and so are the other bits of the record.

.. list-table::
   :header-rows: 1

   * - Bits of the record
     - Field
   * - 119:118
     - Operation: 01 write, 10 read, 00 and 11 reserved
   * - 111:104
     - Register address
   * - 31:0
     - Write data

Free-slot fields
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``free_data``
     - Slot release (kind 01)
     - Read response (kind 10)
   * - 47:46
     - 01
     - 10
   * - 45:40
     - 0
     - 0
   * - 39:32
     - 0
     - Register address
   * - 31:8
     - 0
     - Read data, bits 31 to 8
   * - 7:0
     - Slot index
     - Read data, bits 7 to 0

Credit return fields
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``crd_data[7p+6:7p]``
     - Field
   * - 6:4
     - Traffic class
   * - 3:0
     - Credit count, 0 to 15

A credit return is taken at every rising edge of ``mac_clk`` at which ``crd_valid[p]`` is high, outside the reset window below. The MAC must send at most one return for a port in any two consecutive ``mac_clk`` cycles, and must never hold more than 63 unreturned credits of one class for one port (each class counter is 6 bits). A count of 0 is allowed and has no effect.

A return is registered twice on ``mac_clk``, once by the top and once by the slice that serves the port, so it is written into the slice's credit FIFO at the second ``mac_clk`` edge after the edge that takes it. Its count is added to the class counter at the 4th ``clk`` edge after that write, or at the 5th when the crossing into ``clk`` needs one more cycle to settle. That is about 7 to 9.5 ns after the return was taken. A credit restore of the same port (see Uncorrectable copies) takes the port's return register first, and each one delays the return by one more ``clk`` edge. A port has at most two restores in a row, so a return is delayed by at most two edges.

Normal operation
----------------

Ring of slots
~~~~~~~~~~~~~

The block has ``SLOTS`` slots (192 in this build), numbered 0 to ``SLOTS-1``. The buffer manager allocates them strictly in ring order. After a core reset every slot is free and the next slot in ring order is 0. A slot is live from the acceptance of its descriptor until the block returns it on the free-slot interface.

The buffer manager must offer a data descriptor only for the slot that ring order expects next, and only once that slot has been returned. The block checks both rules at acceptance. A data descriptor whose slot index is not the expected one, or names a live slot, is accepted and dropped, and counts as a protocol error. It neither uses nor advances the ring.

``desc_ready`` does not depend on slot state. It is high in every cycle except these:

- while the core reset is asserted inside the block,
- in the cycle after a descriptor was accepted (the block accepts at most one descriptor in two cycles),
- while a read response waits on the free-slot interface.

Data descriptors
~~~~~~~~~~~~~~~~

A data descriptor accepted for the expected slot makes the slot live and advances the ring. Its bitmap is masked by ``PORT_ENABLE`` at acceptance. Each enabled destination port then owes exactly one copy of the record. A port receives it on ``egr_data`` as the same 120 bits that arrived in ``desc_data[151:32]``, corrected if a single bit of the stored codeword is wrong. A copy whose codeword has an uncorrectable error is never sent (see Uncorrectable copies). A descriptor whose masked bitmap is zero still makes its slot live and advances the ring. It sends no copy, and its slot is returned as soon as the release logic sees it done.

A port sends a copy only while it has credit for the copy's class. Each copy uses one credit of its class at that port. The class is read from the codeword as the slice stored it, which differs from the descriptor's class only when ``ECC_INJECT`` flips a class bit. Copies of one class leave a port in the order in which their descriptors were accepted. Copies of different classes at one port may leave in any order, and a class without credit never holds up another class. Ports are independent of each other. This holds among live slots. A slot stays live until every port that owes it has taken its copy, so a copy that waits for credit, or at a port that holds ``egr_ready`` low, stops new data descriptors once the ring comes round to its slot, until the copy is granted or the port is disabled in ``PORT_ENABLE``. Configuration packets still enter.

When every port that owed a copy of a slot has taken it from the store, or has been disabled, the slot is returned on the free-slot interface, one slot a transfer. Slots may be returned in any order. The buffer manager may reuse a slot once it has seen it returned.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The credit of a class at a port is the sum of the counts taken for that class since the last reset of either kind, less the copies of that class that the port has sent or still owes from a grant or a write bypass. A dropped copy uses no credit, because its credit is restored (see Uncorrectable copies).

A port is idle for a descriptor when, at the descriptor's acceptance edge:

- every copy granted or bypassed to the port has left on ``egr_data`` or been dropped before that edge,
- every copy not yet granted that the port owes for earlier descriptors is of a class without credit,
- and the port has credit for the descriptor's class from returns taken at least 12 ns before the acceptance edge, with ``mac_clk`` running through those 12 ns, and copies dropped before it.

On an idle port ``egr_valid`` rises carrying the copy at most 12 core cycles after the acceptance edge, unless the copy is dropped with an uncorrectable error or a reset is asserted before the 4th edge after acceptance. The bound holds whatever the other ports of the slice are doing, and whatever returns the port takes around the acceptance. An idle port takes its copy from the store write (write bypass), and its ``egr_valid`` rises with the copy exactly at the 7th edge.

The slice decides at the 4th edge after the acceptance edge whether a port takes the write bypass. A copy taken that way enters the port's output queue at the 7th edge, and ``egr_valid`` rises with it then if the queue holds no earlier copy. A port is refused the bypass while it is disabled, holds a pick, has no free output queue entry or no credit for the descriptor's class at its counter, or owes a slot that its search can already send, and in the cycle after a return or restore with a non-zero count reaches the counter of a class of which it owes a slot. The exact rule is in the plan (Slice). A return or restore of count 0, or of a class that the port does not owe, never holds off the write bypass.

With every descriptor sent to all 32 ports and credit always available, each slice issues four copies in every five core cycles (800 copies in 1000 cycles), limited by its record store, which does one write or one read a cycle.

Uncorrectable copies
~~~~~~~~~~~~~~~~~~~~

Each slice checks the stored codeword of every copy that it reads from its store or takes from the write bypass. A copy with a single-bit error is corrected and sent. A copy with an uncorrectable error is dropped: ``egr_valid`` never rises for it, and it counts once in ``ECC_UNCORRECTABLE``. A dropped copy is otherwise handled as a sent one. The port's pending bit was cleared when the copy was granted, so the slot is released as usual, and the port goes on to its next copy.

The MAC never returns a credit for a copy that it never receives, so the slice restores the credit that the copy used. A copy is dropped at the ``clk`` edge at which ``egr_valid`` would have risen for it had the port's output queue been empty, which for a copy to an idle port is the 7th edge after the acceptance edge. The restore adds one to the class counter that the grant or write bypass charged, at the next ``clk`` edge, and a credit return that meets it waits (see Where requests meet). Like a return, a restore holds off the write bypass of that port for one cycle when the port owes a slot of the restored class, so a new descriptor never overtakes an older owed copy of the class that the restore unblocks. The class counter never exceeds what the MAC has returned, because a restore only gives back a credit that a grant took.

Configuration
~~~~~~~~~~~~~

A configuration packet is accepted like a data descriptor, in its place among them. It neither uses nor advances the ring, and its slot index is ignored. A write takes effect for every descriptor accepted after the packet. A read returns its response on the free-slot interface, after which ``desc_ready`` rises again. An operation of 00 or 11 is ignored and counts as a protocol error. A read of an unused address returns 0, and a write to an unused address or to a read-only register is ignored.

Registers
---------

Registers are 32 bits wide. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - read
     - 0x4D43_4112
     - Block identifier and release
   * - 0x04
     - ``PORT_ENABLE``
     - read, write
     - 0xFFFF_FFFF
     - Bit ``p`` enables port ``p``
   * - 0x08
     - ``ECC_INJECT``
     - read, write
     - 0
     - Codeword bits to flip in the next accepted data descriptor
   * - 0x0C
     - ``ECC_CORRECTED``
     - read, write clears
     - 0
     - Copies corrected, counted when the corrector checks them, bits 15:0, saturating
   * - 0x10
     - ``ECC_UNCORRECTABLE``
     - read, write clears
     - 0
     - Copies dropped with an uncorrectable error, bits 15:0, saturating
   * - 0x14
     - ``PROTOCOL_ERRORS``
     - read, write clears
     - 0
     - Dropped descriptors and reserved operations, bits 15:0, saturating
   * - 0x18
     - ``LIVE_SLOTS``
     - read
     - 0
     - Number of live slots, bits 8:0
   * - 0x1C
     - ``NEXT_SLOT``
     - read
     - 0
     - Slot index that ring order expects next, bits 7:0

``ID`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:8
     - Block identifier, ASCII ``MCA``
     - 0x4D4341
   * - 7:4
     - Minor release
     - 1 (release 1.0 reads 0)
   * - 3:0
     - Major release
     - 1

``ECC_INJECT`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - First codeword bit to flip
   * - 14:8
     - Second codeword bit to flip
   * - 16
     - Flip the first bit
   * - 17
     - Flip the second bit

The record is stored as a (128,120) SEC-DED codeword. Bits 119:0 are the record, bits 126:120 the Hamming check bits and bit 127 the overall parity. The flips are applied to the codeword of the next data descriptor that is accepted for the expected slot and is not dropped, in every slice, and ``ECC_INJECT`` then returns to 0. When both fields name the same bit with both flips enabled, the two flips cancel and the codeword is sent unchanged. A single flipped bit is corrected in every copy and each copy counts once in ``ECC_CORRECTED``. Two flipped bits are detected in every copy, and every copy that is granted or bypassed is dropped with its credit restored and counts once in ``ECC_UNCORRECTABLE``. A flip of a class bit (codeword bits 119 to 117) charges the copies to the flipped class, while the MAC returns the credit of a sent copy to the descriptor's class. Both counters then stay one off until the next reset, and a counter that would pass 63 wraps, so use class-bit flips only in tests that reset afterwards. A write to a counter clears it whatever the data. An event up to 16 cycles before the write's acceptance may still be counted after it, and every later event is counted. The counters are summed along the spine, so a read counts every copy that was corrected or dropped at least 16 cycles before the read's acceptance, and may or may not count later ones. A read of ``LIVE_SLOTS`` counts every data descriptor accepted for the expected slot before the read, and a slot until the edge after its release transfer completes. A read gives the count that stands after its acceptance edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A slot write and the clears of four ports in one cycle, in one slice
     - All take effect. The written slot is free, so no port holds a pending bit for it and a clear never names it.
   * - A grant and a slot write on one slice's store
     - The write takes the store. The grant waits at least one cycle.
   * - Grants of several ports of one slice
     - One a cycle, in round-robin order among the ports that can be granted.
   * - A grant and a credit return on one class counter
     - Both take effect in the same cycle: the counter gains the count and loses one.
   * - A credit restore and a credit return of one port in one cycle, on one class or on two
     - They never reach the counters in one cycle. The restore takes the port's return register, and the return is added one cycle later, or two after two restores in a row. Both are added.
   * - A credit restore and a grant or write bypass of the same class and port in one cycle
     - Both take effect in the same cycle, as for a return: the counter gains one and loses one, so it keeps its value.
   * - A credit restore in flight when the core reset or the MAC reset is asserted
     - Cancelled. No credit of a copy granted before either reset is asserted inside the block is restored after it, because both resets clear the counters and the MAC states its space again.
   * - A credit restore for a port that a ``PORT_ENABLE`` write disables
     - Restored. The counters of a disabled port are kept and go on counting returns and restores.
   * - An uncorrectable copy taken from the write bypass
     - Dropped, counted and restored like a copy read from the store.
   * - A slot release and a read response on the free-slot interface
     - The response takes ``free_data`` from the 2nd edge after the read's acceptance edge, behind at most two releases that transfer after that edge. Later releases wait for it.
   * - Several slots ready for release
     - One a transfer, in an order that is not specified.
   * - A configuration packet among descriptors
     - Handled in acceptance order. A write takes effect for every later descriptor and for none earlier.
   * - A ``PORT_ENABLE`` write that disables a port that owes copies
     - Each copy that the port owed when the write took effect is sent at most once. Copies already granted are sent (or dropped with their credit restored, if uncorrectable), the rest are never sent, and which of the two a copy gets is not specified. No copy is granted to the port after the 4th edge after the write's acceptance edge.
   * - A credit return for a port during a core or MAC reset or its window
     - Ignored.
   * - A descriptor for a live slot, or out of ring order
     - Accepted, dropped, counted in ``PROTOCOL_ERRORS``.

Reset
-----

Each reset acts on its own domain. The registers and counters below take the values shown while their reset is asserted inside the block.

.. list-table::
   :header-rows: 1

   * - State
     - Core reset (``rst_n``) alone
     - MAC reset (``mac_rst_n``) alone
   * - Live slots, ring position, pending copies
     - Cleared, ring at slot 0
     - Unchanged
   * - Copies granted or waiting in output queues
     - Lost
     - Unchanged, and sent (an uncorrectable one is dropped and counted, with no restore)
   * - Credit counters of every port and class
     - 0
     - 0
   * - Credit returns in flight between the clocks
     - Dropped
     - Dropped
   * - Credit restores in flight
     - Cancelled
     - Cancelled
   * - Registers
     - Reset values
     - Unchanged
   * - Store contents
     - Undefined, never read before written
     - Unchanged
   * - ``desc_ready``, ``free_valid``, ``egr_valid``
     - Low
     - Unchanged

No port accepts a transfer while the logic behind it is in reset. ``desc_ready``, ``free_valid`` and ``egr_valid`` are low in every cycle in which the core reset is asserted inside the block, which starts at most 3 ``clk`` edges after ``rst_n`` falls and ends at most 3 edges after it rises.

Credit returns are ignored while either reset is asserted, and in a window after the later of the two rises. Returns sampled at the first 9 rising edges of ``mac_clk`` after that rise are always ignored, and returns sampled at the 11th edge or later are always taken. The MAC must send none before the 11th edge. Once that edge has passed, the MAC must return its whole free space for every class, keeping room for copies that it has already received. After a MAC reset alone it must also keep room in every class for two more copies a port, because copies granted before the reset are still sent (at most two a port, in its output queue or on their way to it) and were charged to counters that the reset cleared. The MAC can give a port's room back once ``egr_valid`` of that port is low at a ``clk`` edge from the 8th edge after ``mac_rst_n`` falls. A counter value fixed by reset cannot be right for every MAC state, so both resets clear the counters and the MAC states its space again.

Both clocks must run through either reset. A core reset with ``mac_clk`` stopped would leave the ``mac_clk`` side of the credit path out of reset, and a return held in the top's credit register would then reach a counter that the reset cleared.

After a core reset the buffer manager must treat every slot as free and start the ring at slot 0.

Changes between releases
------------------------

Release 1.2 holds off a port's write bypass after a credit return or restore only when its count is non-zero and the port owes a slot of its class (see Latency and throughput). In release 1.1 every return or restore held it off for a cycle, so a copy to an idle port that took a return shortly before its descriptor could arrive later than 12 cycles. ``ID`` reads 0x4D43_4112. Every other port and register behaves as in release 1.1.

Release 1.0 sent a copy whose codeword had an uncorrectable error, with an undefined record, and counted it in ``ECC_UNCORRECTABLE``. A corrupted buffer pointer then made the egress scheduler send another frame's buffer. Release 1.1 drops such a copy, counts it in ``ECC_UNCORRECTABLE`` and restores its credit, as described under Uncorrectable copies. ``ID`` reads 0x4D43_4111 in place of 0x4D43_4101. A credit return can reach its counter one cycle later than in release 1.0 when it meets a restore. Every other port and register behaves as in release 1.0, and the ports, pins and timing budgets are unchanged.
