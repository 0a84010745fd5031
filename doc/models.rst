Protocol models
===============

Two Murphi models check the parts of the arbiter where requests meet on one slot. The slot model follows every slot from the buffer manager through the top, the slices and the release logic and back to the buffer manager, and treats any message that a state does not expect as an error. The pick model runs the search, grant, write bypass, credit and output queue of one slice port cycle by cycle, with the tables that the plan gives it. Both are checked with rumur at the smallest sizes at which their requests collide.

Running the models
------------------

Run ``make model``, which calls ``model/run.sh``. The script translates each model with rumur, compiles the verifier with ``cc -O2 -mcx16 -pthread``, runs it on two threads with a limit of 300 s, and prints the verdict and the number of states. Generated code and logs go to ``build/model/``, and each log holds the counterexample trace of a failing run. You can move the output with ``MODEL_BUILD`` and change the limit with ``MODEL_TIME_LIMIT``.

Some runs must fail. Each of them is made from a model source by changing one constant with ``sed``, and it must fail on a named property. The script exits non-zero when a run that must pass fails or times out, or when a run that must fail passes or fails on another property. The models are not run in CI.

Slot model
----------

``model/mca_slots.m`` contains the buffer manager, the top's ingress register, west broadcast register, spine column register and slice input register, the live, armed and done bits of every slot, the free-slot register, the segment select pipeline and the report chain. Each slice is reduced to its pending bits and to a lifetime tag for each store entry. A port may clear any one of its pending bits in any cycle except a cycle in which its slice writes the store, which covers every pattern of class credit and round robin. The broadcast takes the same three edges to every column, as the plan gives it.

The buffer manager offers a descriptor only for the next slot in ring order and only after it has seen that slot returned. Each descriptor carries the next lifetime tag of its slot.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Slots
     - 3
     - 192 to 256
   * - Segments
     - 3, one slot each
     - 4, 64 slots each
   * - Columns
     - 4, with a port in column 0 and in column 3
     - 4, with eight ports in each
   * - Ports
     - 2
     - 32
   * - Lifetime tag
     - 1 bit a slot
     - record contents
   * - ``ARM_DELAY`` (Y)
     - 9
     - 9

Columns 1 and 2 hold no port, so their slices always answer done and they only add their register to the report chain. That keeps the east column's report path at its full length.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Meaning
   * - slot released while a slice holds a pending bit for it
     - assertion
     - A slot moves to the free-slot register only when no port owes it a copy
   * - slot released while its broadcast is in flight
     - assertion
     - No slot is released between its broadcast and its store write
   * - copy read from another lifetime of the slot
     - assertion
     - A grant reads the store entry written by the lifetime that set its pending bit
   * - release of a slot that the buffer manager does not hold
     - assertion
     - No double release, and no release of a free slot
   * - descriptor for a live slot or out of ring order
     - assertion
     - The top never sees a descriptor that the ring check would drop
   * - broadcast for a slot that a port still owes
     - assertion
     - A store write never names a slot with a pending bit
   * - report chain out of step
     - assertion
     - Each report register ANDs answers for one segment
   * - store holds the owed lifetime
     - invariant
     - Every pending bit has its own lifetime in the store
   * - a live slot is held by the buffer manager
     - invariant
     - The top and the buffer manager agree on the live slots
   * - ring advances
     - liveness
     - From every state the buffer manager can again offer its next slot

The slot model leaves out configuration packets and read responses, port disable, ECC, resets and the write bypass. A read response that holds the free-slot register acts like ``free_ready`` held low, which the model covers. A bypassed port leaves its pending bit clear, which the model covers with a descriptor whose bit for that port is clear. The two slices of a column are one slice in the model, because the report chain ANDs their answers in the same cycle.

Pick model
----------

``model/mca_pick.m`` contains, for port 0 of a slice, the pending and class arrays, the oldest pointer, the class credit and owed counters, the held pick, the registered stage 1 parts, the round-robin pointer, the store access, read data and corrector stages, and the output queue. Stage 1, stage 2, the held pick, the drop without credit, the grant, the write bypass and the credit returns follow the plan. The model adds no stall or bypass that the plan does not state. Its idle rule for the write bypass counts owed slots per class, the form that the second review suggested. The slice decides the bypass from the stage 1 register instead. Because a count added at the previous edge is not yet in that register, the slice refuses the bypass in the cycle after its class counter takes a credit return or a restore with a non-zero count in a class of which the port owes a slot. The owed flags come from a counter of pending bits per class (``mca_owed``) and are read as they stood before that edge, so a grant at the same edge can only make the slice refuse a bypass that it could have taken. The model decides the bypass in the same way (``return_owed``) and asserts at every bypass that the port is idle by the per-class rule.

Port 1 is reduced to a request for the store that it may raise in any cycle, so it competes with port 0 in the round robin. Its own tables are left out, because its pending bits only delay slot reuse, which the model leaves free. The environment sends at most one broadcast in two cycles, always for the slot at the oldest pointer and only when port 0 owes no copy of it. A broadcast may carry no bit for the slice, a bit for port 1 only, or a bit for port 0 with either class. A credit return of one credit may arrive at any edge, up to a counter value of 2, and so may a return of count 0, which changes no counter. A MAC reset clears both counters, and the next two edges take no credit return.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Slots
     - 6, and 4 for the deadlock check
     - 192 to 256
   * - Group
     - 2 slots, so 3 groups and 4 parts
     - 16 slots, so up to 16 groups and 17 parts
   * - Ports a slice
     - 2 (port 1 as a store requester)
     - 4
   * - Classes
     - 2
     - 8
   * - Credit counter
     - 0 to 2
     - 0 to 63
   * - Output queue
     - 2 entries
     - 2 entries

To keep the state count down, the model renumbers the slots by one group whenever the oldest slot enters the next group, so that the oldest slot always lies in group 0. The slice logic is the same in every group, so this loses no behavior. Slot numbers in a pick counterexample trace are these renumbered ones. A request of port 1 that cannot change the round robin is pruned.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Meaning
   * - a held pick has its pending bit
     - invariant
     - A grant always finds its pending bit set, so no copy is sent twice (R1)
   * - grant without its pending bit
     - assertion
     - The same, at the grant
   * - grant passes an older slot of its class
     - assertion
     - Copies of one class are granted oldest first (R3)
   * - bypass passes an older slot of its class
     - assertion
     - A bypassed copy is never ahead of an owed copy of its class
   * - a held pick lacks credit only just after a MAC reset
     - invariant
     - A pick without credit is dropped within the reset window (R2)
   * - pick without credit held while another class is eligible
     - assertion
     - No class holds up another (R2)
   * - owed counters match the pending bits
     - invariant
     - The owed counters used by the bypass are exact
   * - output queue never over-reserved, output queue overflow
     - invariant, assertion
     - Reservation at grant and bypass keeps the queue within 2 entries
   * - bypass and grant in one cycle
     - assertion
     - The read data register is free for the bypass
   * - copies keep leaving
     - liveness
     - From every state port 0 can reach a grant or owe nothing

A credit counter that would go below 0 or above 2 stops the run with a range error, so credit never goes negative. Covers confirm that the runs reach a grant held off by a write, a grant lost to port 1, the write bypass, a grant ahead of an older slot of another class, a pick dropped without credit, a discarded stage 2 result, an oldest group split with owed slots in both parts, and a full output queue. A cover that is never reached fails the run.

The pick model leaves out ports 2 and 3, port disable, core reset, ECC, configuration and the store contents (copies are known by slot). Credit returns arrive at any edge, without the delay of the clock crossing. A slot may be written again as soon as port 0's bit for it clears, which is earlier than the release logic allows. The deadlock check runs at four slots, in two groups. Rumur's liveness pass runs on one thread, and at six slots it takes about as long again as the safety run, which brings the run close to the 300 s limit.

Results
-------

The times are from one run of the script on a 15-core machine that other jobs were also using, with two threads, and the whole script took 6 minutes. A failing run stops at its first counterexample, and its state count then depends on thread timing, so it is not given.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the source
     - Expected
     - Verdict
     - States
     - Rules fired
     - Time
   * - ``mca_slots``
     - none
     - pass
     - pass
     - 571,670
     - 2,134,163
     - 149 s
   * - ``mca_slots_y8``
     - ``ARM_DELAY`` 8
     - fail on ownership
     - slot released while a slice holds a pending bit for it
     -
     -
     - 1 s
   * - ``mca_pick``
     - liveness removed
     - pass
     - pass
     - 2,179,552
     - 24,291,980
     - 156 s
   * - ``mca_pick_4``
     - ``SLOTS`` 4
     - pass
     - pass
     - 198,196
     - 2,218,506
     - 23 s
   * - ``mca_pick_no_discard``
     - ``DISCARD_HELD`` false
     - fail on R1
     - a held pick has its pending bit
     -
     -
     - 0 s
   * - ``mca_pick_no_split``
     - ``SPLIT_OLDEST`` false, credit invariant removed
     - fail on R3
     - grant passes an older slot of its class
     -
     -
     - 1 s
   * - ``mca_pick_no_drop``
     - ``DROP_NO_CREDIT`` false
     - fail on R2
     - a held pick lacks credit only just after a MAC reset
     -
     -
     - 0 s
   * - ``mca_pick_window_0``
     - ``RESET_WINDOW`` 0, credit invariant removed
     - fail on order
     - grant passes an older slot of its class
     -
     -
     - 0 s

No counterexample was found in the plan as written. Every counterexample below comes from a run that removes a fix or a margin, and each of them gives a case for the testbench.

Decisions and findings
----------------------

The plan leaves some timing and encoding open. The models take the reading below, and the RTL must follow it.

The armed bit of a slot is loaded at the ninth edge after the west broadcast register was loaded with the slot, and the done bit is set at a later edge, from the west report register and from the armed bit as registered. If the armed bit is loaded one edge earlier, or if the done logic uses the armed bit's next value, the west report register can still hold a report that sampled the east column before the write. ``mca_slots_y8`` then releases a slot whose only copy is owed by a port in column 3 (finding R5 of the design review).

The live bit is set when the west broadcast register is loaded, and the ring check in that cycle uses the live bit as it stood before. A release clears the live bit when it loads the free-slot register, which can load in the cycle in which its transfer completes. The armed and done bits are left set and are cleared by the slot's next broadcast.

Stage 2 ranks the parts with the oldest pointer as it stands, and no copy of the pointer is registered with stage 1. This is correct only with one encoding. The part of the oldest slot's group holds its upper half (the oldest slot and above), and the seventeenth part holds its lower half. The pointer leaves a group only when the group's last slot is broadcast, and stage 1 saw that slot free, so the part it split is then empty above and youngest below.

The discard in stage 2 compares the result with the pick held before the edge. The slot granted at that edge is the same slot. This is enough only because the search is exactly oldest first, so that two overlapping searches name the same slot. With the split removed, the first failure is not an order error but a pick loaded without credit. When one class is granted in two consecutive cycles, the search that overlaps the second grant names a younger slot that the wrong ranking puts first, the discard does not catch it, and that slot is loaded with no credit left.

With credit counted net of the held pick, a held pick always has credit in normal operation. The drop without credit acts only after a MAC reset, which clears the counters under a held pick, and after a port disable. ``mca_pick_no_drop`` shows that the drop is needed then, because without it the pick keeps its port after the reset window, whatever credit another class receives.

The MAC reset window also keeps per-class order. A stage 1 result computed before the counters cleared can still be loaded at the next edge. If a credit return is taken at that edge, the stale pick is granted ahead of an older slot of its class, as ``mca_pick_window_0`` shows. The counters must therefore stay at zero for at least two edges, the edge that clears them and the next, so that a pick from a search started with the old credit is dropped before new credit arrives. The model keeps them at zero for three edges (``RESET_WINDOW`` 2). With ``RESET_WINDOW`` 1 and the credit invariant removed, order still holds. The slice ignores returns for its first 10 ``mac_clk`` edges after the later reset ends (9 at the top's ports, since the top registers every return once), which covers this.

A broadcast that has any bitmap bit for the slice takes the store in that cycle, even when every such port takes the write bypass. No read is launched in that cycle, so the read data register is free for the bypass at the next edge.

The oldest pointer of a slice advances on every broadcast, including one with no bit for the slice. The grant's check that its pending bit is still set never acts in the model, because a held pick always has its pending bit. It is kept for port disable, which the model leaves out.

Cases for the testbench
-----------------------

Each counterexample becomes a directed case that the testbench drives from the ports. Slot numbers are for 256 slots in groups of 16. The scoreboard checks every copy against the record of the descriptor that it belongs to, and checks that a slot appears on ``free_data`` only after every owed copy has been presented on ``egr_valid`` of its port.

.. list-table::
   :header-rows: 1

   * - Case
     - From run
     - Sequence at the ports
     - Expected
   * - East column only, class paused
     - ``mca_slots_y8``
     - Port 12 has no class 0 credit. Send one descriptor for port 12 only, class 0, then keep class 0 without credit for 40 cycles and return one credit. Repeat with the acceptance moved by 0 to 3 cycles from the end of reset, so that it meets each of the four segment phases, and with port 28.
     - The slot is not returned until port 12's copy has been presented. The copy carries its own record.
   * - Credit at the write
     - ``mca_pick_no_discard``
     - Port 0 has no class 0 credit. Send one descriptor for port 0 only, class 0, and return two class 0 credits, with the return placed from 2 cycles before to 6 cycles after acceptance, one run for each offset.
     - Exactly one copy leaves port 0. A second class 0 descriptor later still gets its copy with the remaining credit.
   * - Owed slots across a group boundary
     - ``mca_pick_no_split``
     - Fill slots 0 to 14 with descriptors for other ports and let them be returned. Send slot 15 and slot 16 for port 0, class 1, with no class 1 credit, and no later descriptor, so the oldest slot is 17. Then return two class 1 credits.
     - Slot 15's copy leaves before slot 16's.
   * - Held pick across a MAC reset
     - ``mca_pick_no_drop``
     - Hold ``egr_ready[0]`` low and send two descriptors for port 0 with credit, so that two copies wait in its output queue. Then send slot A (class 0) and slot B (class 1) for port 0 with no credit for either class, return class 0 credit so that A is picked, and assert ``mac_rst_n``. After the reset window, raise ``egr_ready[0]`` and return class 1 credit only.
     - B's copy leaves while class 0 still has no credit. A's copy waits for class 0 credit.
   * - First credit after a MAC reset
     - ``mca_pick_window_0``
     - Fill port 0's output queue as above. Send A and then B for port 0, both class 0, with no class 0 credit, and return two class 0 credits, so that A is picked and not granted. Assert and release ``mac_rst_n``, and raise ``egr_ready[0]``. Return two class 0 credits at the first ``mac_clk`` edge after the release, which must be ignored, and again at the twelfth.
     - A's copy leaves before B's.

Release 1.1
-----------

Release 1.1 drops a copy whose codeword is uncorrectable and restores the credit that its grant or bypass took (interface, Uncorrectable copies). The pick model in ``model/`` carries these changes, and ``make model`` checks it. The release does not change the slot model.

What the pick model adds
~~~~~~~~~~~~~~~~~~~~~~~~

Each copy, granted or bypassed, carries the class that its access charged and a live bit through the access, read data and corrector stages, as the slice does. When a copy leaves the corrector register it may be uncorrectable. An uncorrectable copy is not pushed, and its output queue entry is released at that edge. If its live bit is still set, it also loads the port's return register with a restore of one credit, which is added to its class counter at the next edge and blocks the next bypass under the same rule as a credit return. A credit return cannot take the return register while it holds a restore. A MAC reset clears the live bits, the return register and ``return_owed``, so a copy granted before the reset is dropped without a restore.

The output queue reservation is now the slice's counter, which gains one at a grant or a bypass and loses one at a pop or a drop. The write bypass is decided as the slice decides it, from the last stage 1 result and ``return_owed``, and the plan's idle rule (owed slots counted per class) is checked against that decision at every bypass. The two forms are therefore now compared, which the release 1.0 model left to the testbench.

Credit returns now come from a MAC that holds 2 credits of each class for port 0. It returns a credit of a class only while it has one, and a copy counts as held by the MAC from its push into the output queue. After a MAC reset the MAC states its 2 credits a class again. This closed loop is what makes credit conservation a property that can fail.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Meaning
   * - credit conservation
     - invariant
     - For each class, the counter, the credits charged by live copies in the three stages, a restore in the return register and the MAC's credits add up to 2. No counter exceeds what the MAC has returned less what is outstanding.
   * - output queue reservation matches its copies
     - invariant
     - The reservation counter equals the copies in the three stages plus the queued copies, so a drop never leaks an entry
   * - uncorrectable copy reaches the output queue
     - assertion
     - A dropped copy is never pushed
   * - bypass taken by a port that is not idle
     - assertion
     - The slice's bypass rule never bypasses a port that holds a pick or owes a slot of a class with credit
   * - owed copies drain
     - liveness
     - From every state port 0 can reach a state in which it owes nothing

The release 1.0 properties are unchanged and still hold. Covers confirm that the runs reach a dropped copy, a drop in the cycle of a pop, a drop whose restore a MAC reset cancelled, a restore added to an empty counter, a restore and a grant of the same class in one cycle, a restore cancelled by a MAC reset, a restore and a credit return to a class that the port does not owe, and a return of count 0.

Decisions
~~~~~~~~~

The uncorrectable flag is chosen at the edge at which the copy leaves the corrector register, since that is the only edge at which the slice acts on it. This gives the same behavior as a flag drawn at the access, with fewer states.

The model's credit return still stands for the return register holding a MAC return, as in release 1.0. A FIFO entry that waits behind a restore is the same as a return offered one edge later, which the model already allows, so the credit FIFO is not modelled. A dropped copy holds its output queue entry from its access to its drop, so the restores of one port take the return register at no more than two of any four edges. The FIFO then still reads an entry at least every other ``clk`` cycle (400 M/s), which is above the highest return rate of 312.5 M/s.

``return_owed`` is undefined in a cycle that cannot hold a broadcast, and in a cycle in which the port holds a pick or a stage 1 result, has both output queue entries reserved or has no credit, because only the bypass reads it and the bypass is refused there whatever its value. This and the late uncorrectable flag keep the state count down.

Copies granted before a MAC reset are still sent (interface, Reset), and the model leaves them out of the MAC's credits after the reset. Such a copy, at most 2 a port, reaches a MAC that has stated its space again. Release 1.0's interface asked the MAC to keep room only for copies that it had already received, so the copy could reach a MAC that had returned all its room. The release 1.1 interface also asks the MAC to keep room for two more copies a port in every class after a MAC reset alone (review finding E3). The restore does not change this case.

Without the restore, a dropped copy's credit comes back only when a MAC reset restates the space. ``mca_pick_no_restore`` therefore has no MAC reset, and none of the covers that need one, and it stalls the ring on an owed slot whose class has lost its credits. ``mca_pick_no_block`` removes the idle check, which would otherwise fail on the same bypass, so that the run shows the order error.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model has no core reset. A core reset clears every stage and, through the credit reset, every live bit, so no restore survives it. Port disable (restores of a disabled port are kept), the ECC counters, the restores of ports 1 to 3 and the clock crossing of the credit FIFO are also left out. At six slots the uncorrectable copies take the safety run to 3,940,520 states and about 346 s, past the limit. ``mca_pick`` therefore runs at six slots with every copy correctable, and the drop and the restore are checked at four slots in two groups, where a grant, a bypass, a return, a pop and a MAC reset still meet a restore. A return of count 0 leads to the same state as no return, so only the four-slot runs offer it.

Results
~~~~~~~

The times are from one run of ``make model`` on a 15-core machine that other jobs were also using, with two threads, and the whole script took 9 minutes 31 s. ``mca_pick`` at six slots took 264 s of its 300 s limit. With the owed-class bypass rule and ``return_owed`` undefined only where no broadcast can follow, it ran past the limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the source
     - Expected
     - Verdict
     - States
     - Rules fired
     - Time
   * - ``mca_slots``
     - none
     - pass
     - pass
     - 571,670
     - 2,134,163
     - 138 s
   * - ``mca_slots_y8``
     - ``ARM_DELAY`` 8
     - fail on ownership
     - slot released while a slice holds a pending bit for it
     -
     -
     - 1 s
   * - ``mca_pick``
     - ``UNCORRECTABLE`` and ``ZERO_COUNT`` false, restore covers and liveness removed
     - pass
     - pass
     - 2,709,389
     - 28,265,532
     - 264 s
   * - ``mca_pick_4``
     - ``SLOTS`` 4
     - pass
     - pass
     - 338,543
     - 5,076,307
     - 100 s
   * - ``mca_pick_no_discard``
     - ``DISCARD_HELD`` false
     - fail on R1
     - a held pick has its pending bit
     -
     -
     - 0 s
   * - ``mca_pick_no_split``
     - ``SPLIT_OLDEST`` false, credit invariant removed
     - fail on R3
     - grant passes an older slot of its class
     -
     -
     - 1 s
   * - ``mca_pick_no_drop``
     - ``DROP_NO_CREDIT`` false
     - fail on R2
     - a held pick lacks credit only just after a MAC reset
     -
     -
     - 0 s
   * - ``mca_pick_window_0``
     - ``RESET_WINDOW`` 0, credit invariant removed
     - fail on order
     - grant passes an older slot of its class
     -
     -
     - 1 s
   * - ``mca_pick_send_uncorrectable``
     - ``DROP_UNCORRECTABLE`` false
     - fail on the drop
     - uncorrectable copy reaches the output queue
     -
     -
     - 0 s
   * - ``mca_pick_no_release``
     - ``RELEASE_ON_DROP`` false
     - fail on the reservation
     - output queue reservation matches its copies
     -
     -
     - 0 s
   * - ``mca_pick_no_cancel``
     - ``CANCEL_RESTORE`` false
     - fail on conservation
     - credit conservation
     -
     -
     - 0 s
   * - ``mca_pick_no_restore``
     - ``SLOTS`` 4, ``RESTORE`` false, no MAC reset, conservation and covers removed
     - fail on deadlock
     - deadlock
     -
     -
     - 13 s
   * - ``mca_pick_no_block``
     - ``RESTORE_BLOCKS_BYPASS`` false, idle check removed
     - fail on order
     - bypass passes an older slot of its class
     -
     -
     - 0 s

No counterexample was found for the rules of the current RTL. Each counterexample comes from a run that removes a part of the drop or the restore.

``mca_pick_no_cancel`` fails at its first MAC reset. A bypass is taken at the edge of the reset, its live bit survives, and the credit that it charged before the reset would be restored after it. ``mca_pick_no_block`` bypasses A with the port's last class 0 credit, and A is dropped at the edge that writes B, class 0, which is owed for lack of credit. The restore is added at the next edge, and C, class 0, written two edges after B, takes the bypass ahead of B because stage 1 has not yet seen the restored credit.

Cases for the release 1.1 testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy to an idle port is dropped at the 7th edge after its acceptance, so the offsets below are counted from acceptance.

.. list-table::
   :header-rows: 1

   * - Case
     - From run
     - Sequence at the ports
     - Expected
   * - Restore meets the next write
     - ``mca_pick_no_block``
     - Port 0 has one class 0 credit. Write ``ECC_INJECT`` with two flips and send A for port 0 only, class 0, so that A takes the write bypass. Send B for port 0, class 0, 2 to 5 cycles after A, and C for port 0, class 0, 2 or 3 cycles after B, one run for each pair of offsets. Later return one class 0 credit.
     - A's copy never leaves and counts once in ``ECC_UNCORRECTABLE``. B's copy leaves on the restored credit, and C's copy leaves after it.
   * - Restore across a MAC reset
     - ``mca_pick_no_cancel``
     - Port 0 has one class 0 credit. Write ``ECC_INJECT`` with two flips and send A for port 0 only, class 0. Assert ``mac_rst_n`` from 0 to 10 cycles after A's acceptance, one run for each offset. After the reset window, return one class 0 credit and send B and C for port 0, class 0.
     - B's copy leaves. C's copy waits until one more class 0 credit is returned.
   * - Two drops at one port
     - ``mca_pick_no_release``, ``mca_pick_no_restore``, ``mca_pick_send_uncorrectable``
     - Port 0 has two class 0 credits and ``egr_ready[0]`` is high. Write ``ECC_INJECT`` with two flips and send A for port 0, class 0, then write it again and send B for port 0, class 0. Then send C for port 0, class 0, and return no credit.
     - A's and B's copies never leave, and ``ECC_UNCORRECTABLE`` counts 2. C's copy leaves on a restored credit, and its slot is returned.
