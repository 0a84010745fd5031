Multicast arbiter plan
======================

The multicast arbiter is the only multicast replication arbiter of a 32-port storage fabric switch. It takes each multicast descriptor from the buffer manager, keeps one SEC-DED protected copy of its 120-bit record in every slice that owes a copy, and issues one copy to each destination port as that port's class credit allows. Eight identical slices (``mca_slice``) serve four egress ports each. The top (``mca_top``) holds the ingress, the encoder, the configuration registers, the slot release logic and the spine that joins the slices. The design is built in ASAP7 and closed at 800 MHz at the slow corner.

What the ports and registers do is specified in the interface page. This page gives the structure that implements it, with its pipeline, floorplan, clocking and margins.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Top level
     - ``mca_top``
     - one instance of each slice, ``u_slice_0`` to ``u_slice_7``
   * - Hardened partition
     - ``mca_slice``
     - built once, placed eight times
   * - Core clock
     - ``clk``
     - 1.25 ns in mode ``func``, 10 ns in mode ``shift``
   * - Egress MAC clock
     - ``mac_clk``
     - 1.6 ns in ``func``, 10 ns in ``shift``, asynchronous to ``clk``
   * - Core reset
     - ``rst_n``
     - active low, asynchronous at the pin
   * - MAC reset
     - ``mac_rst_n``
     - active low, asynchronous at the pin
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``scan_en`` is 0 in ``func`` and 1 in ``shift``

Slice ``k`` serves ports ``4k`` to ``4k+3``. Slices 0 to 3 form the north row and slices 4 to 7 the south row. Column ``c`` (0 at the west end) holds north slice ``c`` and south slice ``c+4``.

Resets
~~~~~~

Every flop is reset synchronously, because the ASAP7 scan flops have no asynchronous reset. Each domain that uses a reset takes it through its own two-stage synchronizer (``mca_reset_sync``). The top synchronizes ``rst_n`` into ``clk``. Each slice synchronizes ``rst_n`` into ``clk`` and into ``mac_clk``, and ``mac_rst_n`` into ``mac_clk`` and into ``clk``, because a reset of either domain clears the slice's credit state on both sides of the credit-return crossing.

The credit registers of the top (below) have no reset. A slice drops what they hold while either reset is asserted inside it and in its return window after the later rise, and they hold the ports' values again from the first ``mac_clk`` edge, so a reset would add a ``mac_clk`` reset synchronizer at the top and change nothing at the ports.

The synchronized core reset also gates ``desc_ready``, ``free_valid`` and ``egr_valid`` directly, after their registers. A registered ready would stay high for one cycle after the reset took effect, and the buffer manager would then see a transfer that the reset discards.

Every clock gate is an ``ICGx1`` behind the wrapper ``mca_clock_gate``. Its test enable is ``scan_en``, and it also opens while its domain's synchronized reset is asserted, so that gated flops take their reset values.

Sizing parameter
~~~~~~~~~~~~~~~~

``SLOTS`` in ``mca_pkg`` is the ring size, a multiple of 64 between 192 and 256. It sets the live-slot arrays of the top and the pending and class arrays of every slice. The store keeps 256 entries whatever ``SLOTS`` is. It was set after the first synthesis to come nearest to 24,000 cells a slice, as recorded in the README.

Data flow
---------

Top
~~~

The top registers each accepted descriptor at the west edge (ingress register). In the next cycle it checks ring order, masks the bitmap with ``PORT_ENABLE``, encodes the record into a systematic (128,120) SEC-DED codeword, applies any ``ECC_INJECT`` flips, and loads the west broadcast register with the valid bit, slot index, codeword and 32 pending bits. Each of the four spine columns has its own register, loaded from the west broadcast register, and each slice registers every input at its boundary.

A configuration packet is decoded from the ingress register. A write updates its register at the next edge. A read loads the read-response register at the next edge, which then waits on the free-slot interface. ``desc_ready`` is low in the cycle after an acceptance and while the read-response register is full.

The port enables travel with the broadcast, through the west broadcast register, the column register and the slice's input register, so that a change reaches each slice in the same order as the descriptors around it.

Every credit return bit (``crd_valid`` and ``crd_data``) is registered on ``mac_clk`` at the top, in a credit register for each slice (``mca_credit_input``, 32 bits) that stands in the port strip beyond its slice, and goes on to the slice's credit inputs. Without it the top had no ``mac_clk`` register, and its own timing and the flat timing of the block counted the credit budget from different clock arrivals (Timing constraints, Port budgets). The register adds one ``mac_clk`` cycle to every credit return.

Slice
~~~~~

Each slice holds in flops a pending bit for each of its four ports and a 3-bit class for every slot. A broadcast with any pending bit set writes the codeword into the store at the slot's address, sets the pending bits of the ports that do not take the write bypass, and writes the class. A broadcast with all four bits clear leaves the store free for a read.

Each port has eight 6-bit class credit counters.

A port's search runs in two stages.

#. Stage 1 forms the eligible vector. A slot is eligible when its pending bit is set, it is not the port's held pick, and its class has credit net of the held pick (the counter exceeds 1 if the held pick has that class, else 0). It summarizes the vector in 17 parts: the 16 groups of 16 slots, each whole, and the part of the oldest slot's group from the oldest slot upward. For each part it registers a valid bit and the index of the first eligible slot.
#. Stage 2 takes the first valid part in age order: the upper part of the oldest slot's group, the following groups in ring order, and last the oldest slot's whole group. That group can win only when its upper part is empty, so it then holds only slots below the oldest, and the order is the same as with a lower part of its own. This form saves about 1,000 cells a slice against a separate lower part. The result is loaded into the port's pick register when the port holds no pick after this edge, and unless it names the slot that is held or granted at this edge.

The oldest slot is the one after the most recently broadcast slot, because the buffer manager allocates strictly in ring order. With ``SLOTS`` of 192 there are 12 groups and 13 parts.

A held pick is dropped, with its pending bit still set, in any cycle in which its class counter is zero, so that one class never holds up another. A grant needs a held pick whose pending bit is still set, a class counter above zero, a free entry in the port's output queue, an enabled port and a cycle without a store write. The store takes one access a cycle, so a write always wins and the grant waits. Among the ports that can be granted, one is chosen round robin. A grant clears the pending bit, decrements the class counter, reserves an output queue entry and launches the store read, all at one edge.

A port takes the write bypass of a broadcast when, in the write cycle, it is enabled, holds no pick, has a free output queue entry and a non-zero counter for the new record's class, its stage 1 register reports no part, and its return flag is clear. For a port that holds no pick, the stage 1 register reports whether it owes a slot of a class whose counter was above zero in the cycle before. Broadcasts are at least two cycles apart, so the stage 1 register at the write already includes the previous write. The one change that it misses is a credit return added at the edge before the write cycle, which may make an owed class eligible. Each port therefore counts its pending slots by class (``mca_owed``, eight counters of ``$clog2(SLOTS+1)`` bits a port, 8 at ``SLOTS`` of 192). A write raises the count of the class that it writes into the class array, which is the codeword's class after any ``ECC_INJECT`` flip, and a grant lowers the count of the held pick's class, read from the same array. A port disable and the core reset clear the counts, as they clear the pending bits, and a MAC reset leaves them. The return flag is set at an edge when the return register held a non-zero count of a class whose count was above zero, so it is registered from the return register and the counts of the cycle before and adds no logic to the bypass decision. Those counts are exact in a write cycle, since no write came in the cycle before. After a grant at the same edge they refuse more often, on a port whose granted copy is then on its way. A return of count 0, or of a class that the port does not owe, leaves the bypass alone, so a port that is idle by the interface's definition takes the bypass whatever returns it takes around the descriptor's acceptance. The counters add about 1,800 cells a slice (40,213 cells at synthesis against 38,412 without them).

A port that takes the write bypass takes its copy from the write itself. Its pending bit stays clear, its credit is decremented at the write, and the codeword is loaded into the read data register at the next edge. That register is always free then, because the write took the store and no read was launched.

The read data register is followed by the SEC-DED corrector register and the output queues. Each carries a mask of the ports that take the copy, so that a bypassed write serves every idle port of the slice at once. The output queue holds two entries a port, reserved at the grant or the bypass, and its head drives ``egr_valid`` and ``egr_data`` directly from flops.

Each slice registers the credit returns again at its boundary, one ``mac_clk`` cycle after the top's credit register, and writes them into the credit FIFO at the next edge. Credit returns cross from ``mac_clk`` to ``clk`` through a four-entry asynchronous FIFO a port, with Gray-coded write pointer through ``mca_sync``. The MAC sends at most one return a port in two ``mac_clk`` cycles, and a return leaves the FIFO within about 5 ns, so at most three entries are ever in use and the write side needs no full flag. The read side loads one return a cycle into a register, which adds its count to the class counter.

A port disable, seen in the slice's input register, clears all the port's pending bits, drops its held pick and blocks its grants and bypasses. Copies already granted are delivered.

The corrector drops a copy whose codeword is uncorrectable and gives its credit back. At each access the launch stage notes every port's pick class, since the search may load a new pick at the grant, and the read data stage takes the class that the access charged: the write's class for a bypass, whose codeword is still held in that cycle, else the granted port's. A live bit from the read data stage on is cleared by either credit reset. At the corrector register a dropped copy raises no push into the output queues and instead releases the queue entries that its grant or bypass reserved. One cycle later the restore takes each dropped port's credit FIFO return register ahead of any FIFO entry, which waits a cycle, and the class counter adds a count of one as it does for a return. The return register also drives the flag that refuses the write bypass, so a restore holds off a new descriptor exactly as a return of count 1 does, and only for a port that owes a slot of the restored class. The restore adds 21 flops to the read path and no state to the counters or the search. Putting the restore through the return register, rather than into the counters as a third input, keeps the change out of the 192 counter flops' logic.

Pipeline
~~~~~~~~

Edges count from the acceptance edge of the descriptor.

.. list-table::
   :header-rows: 1

   * - Edge
     - Idle port (write bypass)
     - Busy port
   * - 0
     - ingress register
     - ingress register
   * - 1
     - ring check, SEC-DED encode, west broadcast register
     - same
   * - 2
     - spine column register
     - same
   * - 3
     - slice input register
     - same
   * - 4
     - store write, pending and class set, bypass decided
     - same
   * - 5
     - read data register loaded from the write
     - search stage 1
   * - 6
     - SEC-DED check and correction
     - search stage 2, pick held
   * - 7
     - output queue, ``egr_valid`` asserted
     - earliest grant, store read launched
   * - 8
     -
     - read data register
   * - 9
     -
     - SEC-DED check and correction
   * - 10
     -
     - output queue, ``egr_valid`` asserted

An idle port gets its copy at edge 7, which leaves 5 cycles of margin to the 12-cycle bound. A busy port's copy waits for the round robin and for writes and has no bound of its own.

Throughput
~~~~~~~~~~

With every descriptor sent to all 32 ports, every slice owes four copies of every record. In steady state no port is idle, so each record costs its slice one write and four reads, and the store is busy in every cycle: four copies in five cycles. This equals the requirement exactly, so the slice must leave the store idle in no cycle while a grant is possible. After a grant at edge ``G`` the port's next pick is loaded at ``G+1`` at the earliest and granted at ``G+2``, since stage 1 already excludes the held pick. Each port needs one grant in five cycles, so with four ports the round robin always has a candidate. The top accepts at most one descriptor in two cycles, so a waiting read loses at most one cycle to a write.

Release of slots
----------------

Each slice marks a slot done when none of its four pending bits is set. A grant clears the pending bit at the edge that launches the store read, so a done slot has no read outstanding.

A free-running 2-bit segment counter in the top selects one of four 64-slot segments each cycle. The select goes from the west region to the east column register in one hop, like the broadcast, and then westward one column register a cycle. Each slice registers the select at its boundary and answers one cycle later with the 64 done bits of that segment. The report register of each column ANDs its two slices' answers with the report register of the column to its east, one cycle after that register was loaded, so the report that reaches the west region holds the AND over all eight slices. Only 64 report wires run along the spine.

A report can be older than the slot's latest write. With the edges above, a report that reaches the west region's report register at edge ``r`` sampled the pending bits of column ``c`` as they stood after edge ``r - 3 - c``, so column 3 is sampled earliest, after ``r - 6``. A slot broadcast from the west register at edge ``w`` has its pending bits set at ``w + 3``. A report therefore shows the write in every column once ``r - 6 >= w + 3``, which gives ``Y = 9`` cycles from the west broadcast register to the report register.

The top keeps for each slot a live bit, an armed bit and a done bit. A broadcast sets live and clears armed and done. An eight-stage delay line of slot indices, fed from the west broadcast register, sets the armed bit at edge ``w + 9``. A report sets the done bit of an armed slot whose segment bit is 1, and armed implies live. A find-first over the slots that are armed and done loads a pick register, which clears the slot's armed bit, so a slot is picked once. The pick then moves to the free-slot output register, and the live bit clears one edge after the free-slot transfer completes, so ``LIVE_SLOTS`` and the ring check count a slot as live until it has been returned. A read response takes the output register first. Releases run at up to two in three cycles, above the one descriptor in two cycles that the top accepts.

Memory rebanking
----------------

The plan assumed one ``fakeram_256x128`` a slice. That shape is withdrawn, so each slice's store uses two ``fakeram_256x64`` macros that share the address. One holds codeword bits 63 to 0, the other bits 127 to 64, and both are enabled on every access. Depth and latency are those of the withdrawn shape, and there is no bank select, so the read stage keeps its single cycle. Sixteen macros are placed in all.

The build makes a run-time copy of the kit's ASAP7 platform without the withdrawn shape's views and runs every flow step on that copy. ``fakeram_256x64`` has only a typical timing view, so it is timed with a 10% derate at every corner.

Size
----

At ``SLOTS`` of 192 the release 1.2 slice synthesizes to 40,213 cells (4,692.4 um2, besides the 1,404.5 um2 of its two macros), and its first layout had 42,936 cells (5,407.5 um2) after detailed routing. Release 1.0's slice synthesized to 38,331 cells (4,395.6 um2) and had 41,499 cells (5,141.4 um2) routed. The unit and step tables below are release 1.0's. The top synthesizes to 9,312 cells (1,349.4 um2). The routed top of run ``make-signoff-1`` was built before the credit registers, from a synthesis of 8,955 cells, and has 19,169 cells (2,477.8 um2). The size estimates are about 24,000 cells a slice and 10,000 in the top.

The unit tables share the flat netlist of the flow's synthesis among the units. A register, clock gate or macro belongs to the unit of its RTL file or instance, and a gate to the units whose registers or output ports it feeds, in equal parts where it feeds several (3,898 cells of the slice and 555 of the top). A gate therefore counts with the unit that uses its result, so the class decode and the held-pick decode count with the searches. The buffers are those that synthesis inserts for fanout and timing, and the flow removes nearly all of them ahead of placement and buffers the nets again. The columns with the hierarchy kept come from the same synthesis with ``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0``. They follow the RTL modules, and nothing is optimized across a module boundary. The step tables sort the routed cells by the step that placed them, from their instance names. You regenerate every table with ``scripts/size_breakdown.py``, for example ``scripts/size_breakdown.py mca_slice build/mca_slice/synth.v --routed build/mca_slice/final.v --lef build/kit/asap7/lef``. The top also needs the slice's LEF abstract.

Slice units
~~~~~~~~~~~

.. Generated by scripts/size_breakdown.py mca_slice from the synthesized netlist and the report of a synthesis that kept every module

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Cells
     - Of which buffers
     - Area (um2)
     - Cells, hierarchy kept
     - Area, hierarchy kept (um2)
   * - Slot array
     - 1,401
     - 7,578
     - 1,113
     - 948.2
     - 10,248
     - 1,255.2
   * - Searches
     - 464
     - 21,184
     - 2,024
     - 2,236.2
     - 17,732
     - 1,917.2
   * - Credit counters
     - 196
     - 2,489
     - 226
     - 267.6
     - 2,556
     - 288.9
   * - Credit crossing
     - 176
     - 626
     - 40
     - 91.3
     - 624
     - 93.5
   * - Grant and store access
     - 3
     - 448
     - 56
     - 37.4
     - 160
     - 16.4
   * - Read register and corrector
     - 270
     - 1,695
     - 128
     - 224.1
     - 1,442
     - 205.2
   * - Output queues
     - 976
     - 3,605
     - 179
     - 474.6
     - 2,644
     - 423.3
   * - Segment report
     - 66
     - 479
     - 26
     - 57.7
     - 479
     - 60.2
   * - Input registers and resets
     - 189
     - 228
     - 8
     - 58.5
     - 418
     - 67.8
   * - Total
     - 3,741
     - 38,331
     - 3,801
     - 4,395.6
     - 36,303
     - 4,327.8

.. 3898 cells feed more than one unit and are shared equally among them

The flops match the state that the parameters give: 4 x 192 pending bits, 192 classes of 3 bits and 60 bits of ring position in the slot array, 13 parts of 8 bits and a 12-bit pick a port in the searches, eight 6-bit counters a port, two 120-bit entries a port in the output queues, and the 128-bit read register and 120-bit corrector register. Synthesis merges 4 of them.

The searches take 21,184 cells, 55% of the slice, and they are why the slice is above the estimate. Every port examines all 192 slots in every cycle. Each slot needs an eligibility term (pending bit, class credit through the slot's decoded class, not the held pick), and each part of 16 slots a first-eligible encoder that registers the index and the class. That comes to about 28 cells a slot and port, or 25 without the synthesis buffers. The size is in the logic and not in the mapping for the 1.25 ns period: mapped for area (``ABC_AREA=1``, which the flow does not use), the same RTL gives 36,773 cells, of which the searches take 20,302. The other units take 17,147 cells together, so the estimate of about 24,000 would have held only with searches of about 7,000 cells, 9 a slot and port. The searches grow with ``SLOTS``, which is why ``SLOTS`` moves the size most (47,367 cells at 256).

The output queues are larger than their function needs. Every flop has only an inverted output, so each of the 480 head bits gets one inverter behind the flop to drive ``egr_data`` and one behind its select to restore the polarity. The unit holds 1,157 inverters for 976 flops. Across the slice, 2,574 of the 3,797 inverters sit directly at a flop output. Keeping the complement in the head register (``egr_data`` driven from an inverted copy) removes about 1,040 cells (65 um2, 1.5% of the slice's cell area) in a trial synthesis of a patched copy. It is not made: it changes the RTL after the freeze, the scan, activity and mutant names of the head register, and no limit is at stake. It stays listed as an open excess.

.. Generated by scripts/size_breakdown.py mca_slice from the synthesized and routed netlists

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Area (um2)
   * - Synthesis
     - 38,331
     - 4,395.6
   * - Removed, merged or resized by the flow
     - -3,795
     - -16.0
   * - Hold buffers
     - +2,448
     - +249.8
   * - Port buffers
     - +740
     - +54.0
   * - Repair buffers and clones
     - +3,248
     - +289.2
   * - Clock tree
     - +526
     - +168.7
   * - Slew ECO buffers
     - +1
     - +0.1
   * - Routed
     - 41,499
     - 5,141.4

Of the 2,448 hold buffers, 2,026 lie on scan paths alone, from a flop's output to the scan input of the next flop in its chain, where the two flops hang on different clock branches. Another 107 lie on nets that feed both a scan input and logic. The port buffers are one on each port bit (554 outputs and 186 inputs). The scan-path hold buffers are an excess of the flow, which stitches each chain by placement before the tree is built. Ordering each chain by clock branch, or stitching after the tree, would remove most of them (about 207 um2, 4% of the routed cell area). It is not done yet.

Top units
~~~~~~~~~

.. Generated by scripts/size_breakdown.py mca_top from the synthesized netlist and the report of a synthesis that kept every module

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Cells
     - Of which buffers
     - Area (um2)
     - Cells, hierarchy kept
     - Area, hierarchy kept (um2)
   * - Ingress
     - 162
     - 177
     - 2
     - 48.7
     - 339
     - 56.1
   * - Configuration registers
     - 108
     - 730
     - 65
     - 89.6
     - 701
     - 88.4
   * - Encoder and west broadcast
     - 209
     - 1,434
     - 77
     - 207.0
     - 1,550
     - 209.7
   * - Spine columns
     - 918
     - 2,440
     - 16
     - 366.9
     - 2,610
     - 388.6
   * - Slot release
     - 732
     - 3,570
     - 336
     - 487.5
     - 4,594
     - 581.7
   * - Free-slot return
     - 93
     - 443
     - 49
     - 63.1
     - 358
     - 51.1
   * - Credit registers
     - 256
     - 512
     - 0
     - 85.8
     - 512
     - 93.3
   * - Reset and ties
     - 2
     - 6
     - 3
     - 0.9
     - 8
     - 0.7
   * - Total
     - 2,480
     - 9,312
     - 548
     - 1,349.4
     - 10,672
     - 1,469.6

.. 555 cells feed more than one unit and are shared equally among them

The release logic keeps a live, an armed and a done bit for each of the 192 slots, with four slot decoders and a find-first over 192 slots. Each spine column register drives the slice pins through an inverter, for the same reason as the slice's outputs (512 inverters on the codeword alone), and each credit register does the same (256).

.. Generated by scripts/size_breakdown.py mca_top from the synthesized and routed netlists

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Area (um2)
   * - Synthesis
     - 8,955
     - 1,281.8
   * - Removed, merged or resized by the flow
     - -566
     - +129.3
   * - Hold buffers
     - +3,852
     - +392.7
   * - Port buffers
     - +4,449
     - +324.8
   * - Repair buffers and clones
     - +2,080
     - +238.6
   * - Clock tree
     - +391
     - +109.6
   * - Slew ECO buffers
     - +5
     - +0.7
   * - Scan buffers
     - +3
     - +0.2
   * - Routed
     - 19,169
     - 2,477.8

The routed top holds twice its synthesized cells. Of the port buffers, 3,872 sit on the egress copy outputs, which only pass from the slice pins to the die edge, where each slice has already buffered its outputs. Of the hold buffers, 1,911 lie on the credit inputs to the slices (finding F1, whose cause the credit registers remove), 1,504 on scan paths alone and 345 on inputs into registers. Routed with the credit registers (run top-route-7), the top keeps 578 hold buffers on the credit inputs. The egress port buffers are not an excess, because sign-off asks for a buffer at every port that switches: a top built without them (run top-route-7) failed that rule on all 3,872 egress outputs. The 512 inverters behind the spine column registers are an excess of the same kind as the slice's output queues, left for the same reason.

Floorplan
---------

The slice is a landscape rectangle of aspect about 2:1 at 50% starting utilization (standard cells and macros over the core). Its outer edge carries the four egress ports in port order, with their credit and scan pins. Its inner edge carries the broadcast inputs, the report outputs, and the clock and reset pins at its middle. The two macros stand at the east and west ends with their pin edges facing the middle. The slot arrays and searches fill the middle, the read register and corrector sit between the macros near the outer band, and the output queues and credit logic form the outer band.

The top places the north row in orientation R0 and the south row mirrored (MX), so that every inner edge faces the spine. The spine is the 10 um channel between the rows, and the channels between columns are at most 10 um wide. The ingress, encoder, release, configuration and free-slot logic stand in a region west of the rows. Port buffers stand in a strip of a few microns between each row and the die edge, and so do the credit registers, each in the part of the strip beyond its slice, between the credit ports and the slice's credit pins. The credit registers have no fence, because a fence over the strip would keep the port buffers out of it, and the placer puts them in the strip since both their ports and their loads are there.

.. list-table::
   :header-rows: 1

   * - Layer use
     - Slice
     - Top
   * - Signal routing
     - M1 to M6
     - M1 to M7
   * - Supply
     - M1 and M2 rails, M5 and M6 straps, pins on M6
     - M8 and M9 mesh, vias to the slices' M6, M5 and M6 straps in the top's own rows

Clocking
--------

The clock pins enter over the channel between slices 1 and 2. The top's tree runs down that channel to the middle of the spine and branches east and west, feeding each slice's clock pin and the top's own registers. Insertion delay is at most 600 ps and skew at most 100 ps at every flop and macro, counted flat. A slice's own tree gets at most 250 ps, so that the top's tree can balance its registers against the slices' flops. The macros' clock pins are connected to the register tree after the tree is built.

The top's tree is built by its own script rather than by the tree builder alone, because the builder put the slices' clock pins and the clock gates on one macro tree over the whole die and balanced it with over a nanosecond of delay buffers (run ``top-cts-1``). Each clock runs as a trunk from its pin to a tap for each region, the west region and the four spine columns, and to a branch for the slices' clock pins. The builder grows only the trees below the taps and the clock gates, and delay stages then bring every group to the latest one, counting the slices' own insertion from their timing views. The credit registers in the port strips hang on the ``mac_clk`` tap of the nearest spine column, so their group is balanced against the slices' own ``mac_clk`` insertion like any other group.

The slice's tree came out above its share: its registers see the clock at 232 to 310 ps at SS (260 ps on average, with the ``BUFx2`` on the clock pin) and its own skew is 77.5 ps (run ``slice-route-3``). Flat insertion still stays within 600 ps, at 454 to 550 ps at SS, but flat skew read 96.6 ps on interim inputs, so the slice's skew leaves the top only about 20 ps.

Power
-----

Static IR drop is at most 2.5% a rail, shared as 1.0% inside a slice and 1.5% in the top, with 5 mW assumed for each SRAM macro. The top is fed at the chip's bump sites, modeled as sources on the M9 straps under 16 um pads at a 50 um pitch for each rail.

The project's own check (``make ir-drop``) runs the cells at the activity of the testbench's sustained all-port workload. ``make activity`` dumps 2,000 cycles of ``+test=workload`` on the RTL from the cycle at which the ring is full, and the check gives each bit's activity to the input port, register or macro output of the netlist that carries its RTL name (the slice takes ``u_slice_1``), from which the timer propagates it through the logic. The check fails when fewer than 90% of those sources are annotated. Set ``IR_ACTIVITY=default`` to run it at the timer's default activity, which is far more pessimistic.

Test
----

Full scan uses the ASAP7 scan flops, swapped in after synthesis. A slice has four chains on ``clk`` and one on ``mac_clk``, each reaching its own top ports. The top has two chains of its own on ``clk`` (40 and 41) and one on ``mac_clk`` (42), which runs through the 256 credit registers east along the north strip and back west along the south strip. The shift mode runs both clocks at 10 ns. The flow's constraints leave ``scan_en`` free so that repair sees functional and shift paths together, and only the sign-off mode constraints hold it at 0 or 1.
