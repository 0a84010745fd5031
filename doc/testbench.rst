Testbench
=========

The top-level testbench ``mca_tb`` drives one instance of ``mca_top`` (``dut``) from a buffer manager, 32 egress sinks and a MAC model, and compares every transfer that leaves the block with a reference model. Both were written from the interface page alone, so the bench judges the design only by what that page states. The bench takes the ring size from ``mca_pkg::SLOTS`` and runs unchanged at 192 and at 256 slots.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/mca_ref_pkg.sv``
     - Reference model and scoreboard (``mca_model``)
   * - ``tb/mca_tb.sv``
     - Clocks, resets, drivers, MAC model, port assertions and the runs

Running the bench
-----------------

Build it with Verilator from the project root, with the RTL files in the order of ``design.json``, the cell and SRAM models in ``tb/models`` and the two bench files. The build takes about six minutes on two threads.

.. code-block:: sh

   verilator --binary --timing -j 2 -Wno-fatal --top-module mca_tb -Mdir build/tb/obj \
     $(RTL_FILES) tb/models/*.sv tb/mca_ref_pkg.sv tb/mca_tb.sv
   build/tb/obj/Vmca_tb +test=latency +period_ns=1.25

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - Run to execute (see below), ``workload`` by default
   * - ``+seed=N``
     - Seed of the bench's own random source, 1 by default
   * - ``+period_ns=P``
     - Period of ``clk`` in ns. ``mac_clk`` always runs at 1.6 ns.
   * - ``+verbose``
     - Prints every accepted descriptor and packet and every copy, for debugging a failure
   * - ``+max_errors=N``
     - Errors after which a run stops, 5 by default

A run prints its steps as it goes and ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the first error. Every error line starts with ``ERROR`` and the simulation time. A run stops after five errors (``+max_errors``), and a watchdog stops it after 40,000 core cycles (60,000 for ``workload``). Each run also prints ``FIGURE cycles``, its length in core cycles, and ``idle_return`` prints ``FIGURE first_copy_cycles``, the longest latency of an idle-port copy in that run.

``make bench-256`` copies the RTL with ``SLOTS`` set to 256, builds the bench on that copy with the design's assertions on, and runs every run of the bench on it. It stops at the first run that fails. At 256 slots the ``order`` run fails: port 20 still holds a class-4 credit when the second wrapped-ring trial starts, so the first copy that it owes in that class leaves at once and the owed count reads 7 against 8. The model accepts every copy, so the design breaks no rule there, and the trial's own starting state is what is wrong. Release 1.0's RTL and bench fail the same way at 256 slots. Every other run passes at 256 slots, and with the design's assertions on every run passes at 192.

Both resets are held low from time 0 for eight ``mac_clk`` cycles. ``mac_rst_n`` rises first and ``rst_n`` shortly after, so every run starts with the credit window of the interface.

Drivers
-------

The buffer manager offers descriptors from a queue in order. A data descriptor takes the slot that ring order expects and is offered only once that slot has been returned. Configuration packets carry a random slot index and random bits in every record field that the interface does not use. Once offered, a descriptor is held until it is accepted. Directed runs can also offer raw descriptors with any slot index, which is how the protocol errors are made, and can hold a descriptor back until a chosen cycle, so that it is accepted at a planned edge.

Each egress sink drives ``egr_ready`` high, low or at random with a set probability. ``free_ready`` is driven the same way.

The MAC model keeps, for every port and class, a capacity of at most 63, the copies it has received and not yet drained, and the credits it has not yet returned. A received copy drains after a set delay. The MAC returns credit in counts of 1 to 15, at most once for a port in two ``mac_clk`` cycles, and can also send counts of 0. It sends nothing while either reset is low and before the 11th ``mac_clk`` edge after the later reset rises. From that edge it states its whole free space again (capacity less the copies it still holds). A run can hold a port's returns, change a capacity, or skip returns at random. Directed cases can also send a single return at a chosen ``mac_clk`` edge outside the MAC model. The reset runs use this to send returns where the MAC must not, late in a reset and at the edges after it that are always ignored, and check that the block ignores them. The two clocks repeat their phase every 40 ns, so a sweep that places a return against an acceptance first waits for one fixed phase of ``mac_clk`` to ``clk``. Each step of the sweep then moves the acceptance by exactly one ``clk`` cycle against the return, and no cycle is skipped.

Reference model and checks
--------------------------

The model keeps the ring position, the live slots, the registers, one queue of owed copies for every port and class, and a credit count for every port and class (credit taken at ``mac_clk`` edges, less copies sent).

Every copy is queued under the class of its stored codeword, flips included, because that is the class that its grant charges. A copy whose codeword has two flipped bits is owed like any other, but it must never appear on ``egr_data``. The model charges no credit for it, because the block restores the credit that its grant took. The copy is retired as dropped, and counted in ``ECC_UNCORRECTABLE``, when its slot is released or when a younger copy of its class leaves the port, since both show that it was granted.

The model adds a return's count at the ``mac_clk`` edge that takes it, while the block adds it to the class counter several nanoseconds later, as the interface page gives under credit return fields. The model's credit is therefore never below the block's, and a copy that the model finds without credit is an error whatever the return latency. The return latency is not measured by itself. A count that reached its counter more than 12 ns after its return was taken would delay copies that the model expects on idle ports.

The model is updated at every transfer and checks the following.

.. list-table::
   :header-rows: 1

   * - Transfer or state
     - Check
   * - Copy on ``egr_data``
     - The port owes the record, bit for bit, and its stored codeword is correctable. It is the oldest owed copy of its class at that port apart from uncorrectable ones, it is sent once, and the class had credit.
   * - ``egr_valid`` and ``egr_data``
     - Held until the transfer. Never high while the port owes nothing.
   * - Slot release
     - The slot is live. Every port that still owes its copy has enough credit to have been granted it, counting the older correctable copies of that class ahead of it, unless the port has been disabled since.
   * - Read response
     - A read is outstanding, and the address and data match. ``LIVE_SLOTS`` may take any value between its lowest and highest count from acceptance to response. An ECC counter lies between the copies that left at least 32 cycles before the read and the copies sent or still owed at the response, so it is exact once traffic has stopped. An uncorrectable copy of a disabled port may have been granted and counted, or not, so it widens the range of ``ECC_UNCORRECTABLE`` until the counter is cleared.
   * - ``desc_ready``
     - Exactly as the interface gives it in every cycle: low in the cycle after an acceptance and from a read's acceptance until its response has been taken, high otherwise.
   * - ``free_valid`` and ``free_data``
     - Held until the transfer. Kind 01 or 10, reserved bits 0. Never high with nothing to return.
   * - Core reset
     - ``desc_ready``, ``free_valid`` and ``egr_valid`` are low from the 4th ``clk`` edge after ``rst_n`` falls to the 1st edge after it rises, and ``desc_ready`` is high again by the 4th edge after the rise.
   * - Idle port
     - ``egr_valid`` rises with the copy at most 12 cycles after the acceptance edge, unless the copy is dropped.
   * - Settled port
     - ``egr_valid`` rises with the copy exactly 7 cycles after the acceptance edge.
   * - End of run
     - Every owed copy has been sent or dropped and every live slot returned. ``LIVE_SLOTS`` and ``NEXT_SLOT`` agree with the model.

Assertions on the ports repeat the hold rules of ``egr_*`` and ``free_*``, the kind field, and the one-in-two acceptance.

The model classifies a port as idle for a descriptor at its acceptance edge as the interface defines it, from what the ports show. ``egr_valid`` of the port must be low at that edge. The credit of a class counts every return taken at ``crd_valid`` so far, and a dropped copy gives its credit back at once. Every copy that the port owes must be of a class without that credit, which also covers a granted copy that has not left, since its class keeps credit in the model until it leaves. The descriptor's class must still have credit once the counts taken in the last 12 ns are left out. A copy dropped on an idle port is gone from the 7th edge after its own acceptance, where the interface places the drop. The model sees any other drop only when it retires the copy, and it allows for the drop up to 8 cycles after that, because a release can come a few cycles before the drop that it shows. Two choices are on the safe side. A port that may still hold copies after a disable is not idle, and no port is idle while ``mac_rst_n`` is low, because the counters clear at a time that the ports do not show. Every run holds each idle-port copy to the bound of 12 cycles, and in ``idle_return`` the longest one is ``FIGURE first_copy_cycles``.

A settled port is a narrower case, on which the bench checks the exact rise at the 7th edge that the write bypass gives. It is a port that owes no copy of a class with credit and has credit for the descriptor's class, both with every return counted, that took no return in the 16 cycles before acceptance or the 4 after it, and that retired no dropped copy in the 24 cycles before it. Settled-port copies do not feed the figure.

Where the interface leaves a choice, the bench reads it as follows:

- A slot may be returned before its copy has left on ``egr_data``, since the interface releases a slot once every copy has been taken from the store. The release check therefore counts credit, and the copy must still arrive later.
- ``desc_ready`` must be high again in the cycle after the read response has been taken.
- A ``LIVE_SLOTS`` read may still count a slot whose release completes at the read's own acceptance edge.
- A copy that leaves at a descriptor's acceptance edge has ``egr_valid`` high at that edge, so its port is not idle for that descriptor.
- The interface gives no delay from a copy leaving to its count in ``ECC_CORRECTED`` or ``ECC_UNCORRECTABLE``. A read in traffic may miss copies that left in the 32 cycles before it.
- A MAC reset keeps, per port and class, at most as much credit as there are correctable copies still owed, for copies that may already hold a grant. Every other copy needs credit returned after the window. An uncorrectable copy keeps no credit, and its release is not checked against credit, because its grant may have used credit from before the reset.
- Bits of a configuration record outside the operation, address and data fields are ignored, so the bench fills them at random.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - Every descriptor to all 32 ports, credit always available, no back-pressure. After the ring first fills, 20,000 cycles are counted.
     - Lowest slice's copies per 1000 cycles (``FIGURE copies_per_kcycle``) at least 800. ``LIVE_SLOTS`` with a full ring.
     - R4, throughput target
   * - ``latency``
     - One all-port descriptor into an idle block. The first port of each slice idle while the other three are saturated. Bursts of 2 to 256 back-to-back descriptors (at most ``SLOTS``), to all ports and to a rotating port of every slice. The first port of each slice owing only class-0 slots without credit while a class-1 descriptor arrives and the other three ports are backlogged.
     - Every settled-port copy exactly 7 cycles, every idle-port copy at most 12. Each case must give a minimum number of settled-port samples, so that a change in the classification cannot empty it.
     - R4, S3
   * - ``idle_return``
     - Port 0 takes only directed returns, while ports 1 to 3 stay busy with descriptors every 3 or 4 cycles (to all three while fewer than 24 copies wait, else to two). 192 trials, one in every 32 cycles at one phase of ``mac_clk`` to ``clk``, each a return of count 0 or 1 in one class, taken 1 to 4 cycles before the acceptance of a descriptor for port 0. Each class and count is tried at every offset on port 0 owing nothing, owing only class-0 copies without credit, and after an uncorrectable descriptor for port 0 accepted 13 to 16 cycles earlier, whose restored credit the descriptor needs.
     - Every idle-port copy at most 12 cycles, the longest being ``FIGURE first_copy_cycles``. Every descriptor and return at its planned edge. Port 0 idle in every trial but the four with a count-1 class-0 return while it owes class 0, and idle for the uncorrectable descriptor. Ports 1 to 3 all owing copies with credit at half of the acceptances at least.
     - R4, S3
   * - ``order``
     - Port 0 with one class-3 credit owing slot 9. Ports 0 to 3 with one credit per class while the ring wraps. Port 8 owing A and B of class 0 with one credit and C of class 1. Two wrapped rings in which port 20 owes class-4 slots on both sides of the oldest slot (40 and ``SLOTS``/2+8), drained one credit at a time. Every port owing class-2 slot X without credit while Y arrives, with one credit to every port at one ``mac_clk`` edge, and Y accepted from 16 cycles before that edge to 13 after, one trial per ``clk`` cycle, so that the last trials come a few cycles after the count reaches its class counter. The same sweep in each of the seven other classes, with Y accepted 1 to 5 cycles after the return. Y's write meets the hold-off at 3 cycles, at the edge after the count reaches its counter, so each port's owed flag of every class is tried there. Every port without class-0 credit receiving one descriptor and two credits, the acceptance swept from 4 cycles before the return to 9 after. Port 0 owing class-1 slots 15 and 16 with slot 17 oldest. A class-0 pick held behind a full output queue (``egr_ready[0]`` low) across a MAC reset, then class-1 credit only. Two class-0 slots held the same way across a MAC reset, with returns at the 1st and the 11th ``mac_clk`` edge after it. Every port owing class-0 slots A and B without credit, then class-1 slot C without credit and one class-1 credit, then class-1 slot D with credit. Every port owing class 1 on every slot (one and a half ring laps, so that every slot is owed behind older ones), drained by single credits 12 to 17 cycles apart.
     - One copy per owed port, no stale copy of a reused slot, C sent while B waits, per-class order. Each swept return taken at its intended edge and each descriptor accepted as offered, X before Y, exactly one copy with two credits. C sent within 150 cycles of its credit and D as an idle-port copy, while A and B still wait. No class-1 copy ahead of an older one in the ring drain, and no credit left over. Slot 15 before slot 16. After the reset only the class-1 copy leaves until class 0 gets credit. The older class-0 copy leaves first.
     - R1, R2, R3
   * - ``release``
     - A ring lap to reuse every slot, then descriptors for port 12 only (and port 28) with no credit for their class, accepted at eight successive phases, then one credit at a time. Repeated on reused slots. Then every port without class-2 and class-5 credit: ports 0 and 1 of every slice, and then ports 2 and 3, owe one class-2 slot, which leaves through the search on the first of two class-2 credits. The ring laps with copies of other classes to the other ports only, and the same slot is reused for a class-5 copy to the same ports, which still hold one class-2 credit.
     - No release while the copy is owed, release after it. The reused slot's copy waits 100 cycles until one class-5 credit is returned, then leaves once, and the class-2 credit is still there afterwards.
     - R1, R5
   * - ``reset_core``
     - ``rst_n`` low for 8 cycles in an all-port burst with ``desc_valid`` held high and registers away from their reset values. A reset with a read response and copies waiting. A reset of an idle block that holds credit, with the MAC returning late. After two of the resets, credit returns to every port from the last ``mac_clk`` edge in reset through the first five edges after the rise, and at the 7th and the 9th. A fourth reset with one return to every port in class 3 at the 9th edge after the rise and one in class 5 at the 11th, then one all-port descriptor of each class. Four trials of the shortest reset with one to four returns to every port up to the last edge before it and the data lines held non-zero. Eight trials of an uncorrectable class-5 descriptor to every port holding one class-5 credit, with ``rst_n`` low for 6 cycles from 1 to 9 cycles after its acceptance, then one or two class-5 credits after the window.
     - Outputs low in reset, an acceptance by the 4th edge after the rise, reset values of every register, no copy without new credit, ignored returns. No class-3 copy and every class-5 copy after the fourth reset. No copy before new credit after each trial. Exactly as many class-5 copies after the uncorrectable descriptor as credits returned after the reset, and ``ECC_UNCORRECTABLE`` at 0.
     - R6, S1
   * - ``reset_mac``
     - ``mac_rst_n`` low in all-port traffic with the same early returns, then the MAC states its space at the 11th edge. A MAC reset of an idle block that holds credit. Returns at the 9th and the 11th edge after a MAC reset as in ``reset_core``, in classes 6 and 2. A long MAC reset with descriptors flowing and the same early returns. Four trials of the shortest MAC reset with returns in flight, as in ``reset_core``. Eight trials of an uncorrectable descriptor as in ``reset_core``, with the shortest MAC reset 0 to 8 cycles after its acceptance.
     - Every owed copy sent once, a return taken at the 11th edge, registers unchanged, ``desc_ready`` unchanged, no copy without new credit. No class-6 copy and every class-2 copy after the returns at the 9th and 11th edge. No copy before new credit after each trial. Exactly as many class-5 copies after the uncorrectable descriptor as credits returned after the reset, and ``ECC_UNCORRECTABLE`` at 32.
     - R6, S1
   * - ``ecc``
     - Single flips of a data, check and parity bit through both fields of ``ECC_INJECT``, a single flip of each of the 128 codeword bits, each on its own descriptor to all 32 ports, double flips, an injection written between back-to-back data descriptors, an injection left pending across a dropped descriptor and a read, and injections with ports disabled.
     - Exact records after single flips, no copy after double flips, counts per copy and per drop, ``ECC_INJECT`` back to 0, write-clear.
     - ECC
   * - ``drop``
     - Uncorrectable class-5 descriptors on idle ports, waiting in the store, in a burst, with a flipped class bit, and against a credit return, a grant, a later write bypass, a port disable and a held copy (see below).
     - No uncorrectable copy on ``egr_data``, one credit restored for every drop, order within the class, ``ECC_UNCORRECTABLE`` counts, and the settled-port latency after the drops.
     - E1, E2, ECC
   * - ``registers``
     - Every register at reset, unused addresses, writes to read-only and unused addresses, reserved operations, slots held by a port without credit and then that port disabled, a port disabled and enabled in traffic, a descriptor whose enabled bitmap is zero, random packets among descriptors, and packets while the next ring slot is live.
     - Read data, ``desc_ready`` independent of slot state, releases after a disable, each copy at most once.
     - S2, registers
   * - ``backpressure``
     - Random traffic with random ``egr_ready`` per port, ``free_ready`` at 40%, random MAC capacities, drain delays, skipped and zero-count returns, and one port at a time stopped for 150 cycles.
     - All checks above under back-pressure.
     - Hold rules
   * - ``protocol``
     - Descriptors out of ring order, beyond ``SLOTS``, and for a live slot (before and at its turn in ring order), then 500 random items mixing data, raw descriptors, reserved operations, reads, port disables and injections (``+seed``).
     - Drops counted, ring not advanced, state after random traffic.
     - S2, protocol errors

Uncorrectable copies
~~~~~~~~~~~~~~~~~~~~

In ``drop`` class 5 carries the drops and class 6 the returns beside them. The run first spends the MAC model's credit in classes 4, 5 and 6 and then holds every MAC return, so that every credit comes from a directed return. Each case ends by counting the copies that leave before the class blocks again, so a lost restore leaves one copy owed and a doubled one sends a copy without credit.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Drives
     - Checks
   * - An uncorrectable descriptor to all 32 ports, each idle with exactly one class-5 credit, and an ``ECC_UNCORRECTABLE`` read accepted 23 cycles after it. Then two more class-5 descriptors.
     - No copy on ``egr_data``, and every port settled for the uncorrectable descriptor. The read gives 32, since the drops come at the 7th edge. Exactly one more copy leaves per port without a return.
   * - The same descriptor and two more of class 5 waiting without credit, then one credit.
     - The dropped copy is taken from the store and its credit sends exactly one younger copy.
   * - Ports 0 and 17, each alone in its slice, owing 24 uncorrectable copies, then 15 class-5 credits and 40 class-6 returns at every other ``mac_clk`` edge.
     - 48 drops counted. Exactly 15 class-5 and 40 class-6 copies leave afterwards, so no return is lost while restores take the return register.
   * - A double flip of bits 117 and 40, and a single flip of bit 117, of a class-5 descriptor, with one class-4 credit and none in class 5.
     - The grant, the drop and the restore use class 4, the stored class. The single flip is corrected and sent on the class-4 credit.
   * - One class-5 credit on every port and an uncorrectable descriptor accepted from 10 cycles before a return to 6 after, one ``clk`` cycle a step. The return is in class 5 on even ports and class 6 on odd ports.
     - Both the restore and the return count at every step, including the steps where they meet (an even port can send two class-5 copies, an odd port one of each class).
   * - Two class-5 credits on even ports and one on odd ports, an uncorrectable descriptor, and a second class-5 descriptor 2 to 13 cycles after it.
     - A grant in the cycle of the restore keeps the counter's value. One credit is left on even ports and none on odd ports.
   * - One class-5 credit on every port, an uncorrectable descriptor A that takes the write bypass, and class-5 descriptors B 2 to 4 cycles after A and N 4 to 8 cycles after A, at least 2 after B (12 trials). With N 5 cycles after A, N is written at the edge after A's restore, where only the hold-off of the bypass keeps it behind B.
     - B leaves on the restored credit, before N, and N waits for a return. Exactly one copy leaves each port before the return and one after it. A copy of N on ``egr_data`` while B is still owed is reported when ``egr_valid`` rises, ahead of the scoreboard's order check.
   * - A ``PORT_ENABLE`` write that disables the odd ports, accepted 2 to 10 cycles after an uncorrectable descriptor, then every port enabled again.
     - No copy. Each port keeps its one credit, whether its copy was granted before the write or not. ``ECC_UNCORRECTABLE`` counts the even ports and at most the odd ones.
   * - Every port holding a class-0 copy with ``egr_ready`` low, an uncorrectable descriptor and one more of class 5, and ``egr_ready`` rising 4 to 11 cycles after the acceptance.
     - Every copy leaves, so the drop gives its output queue entry back, also in the cycle of a pop.
   * - One all-port descriptor of each of classes 0 to 3 into the idle block after the drops.
     - Every copy exactly 7 cycles after its acceptance (128 settled-port samples).

Run times
~~~~~~~~~

The run times on the RTL are below, with the bench built without C++ optimization as the bench cases build it, and as the sign-off's bench check builds it, four runs at a time in both cases on a machine shared with other work. The sign-off notes that runs of over 40 s in all make its gate-level runs and mutants slow.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Seconds, unoptimized
     - Seconds, sign-off build
     - Figures
   * - ``workload``
     - 21,465
     - 45.1
     - 9.2
     - ``copies_per_kcycle`` 800
   * - ``latency``
     - 5,254
     - 14.3
     - 1.9
     -
   * - ``idle_return``
     - 6,482
     - 7.6
     - 2.0
     - ``first_copy_cycles`` 7
   * - ``order``
     - 24,974
     - 32.5
     - 9.0
     -
   * - ``release``
     - 3,298
     - 4.1
     - not measured
     -
   * - ``reset_core``
     - 7,144
     - 10.9
     - 2.7
     -
   * - ``reset_mac``
     - 7,341
     - 9.6
     - 2.5
     -
   * - ``ecc``
     - 1,889
     - 2.3
     - 0.5
     -
   * - ``drop``
     - 18,615
     - 21.3
     - 6.4
     -
   * - ``registers``
     - 2,011
     - 3.2
     - 0.7
     -
   * - ``backpressure``
     - 2,088
     - 3.4
     - 1.1
     -
   * - ``protocol``
     - 1,881
     - 3.2
     - 0.6
     -
   * - Total
     -
     - 156.3
     - 37.1
     -

The ``release`` run was timed alone on the unoptimized build, and the totals leave its sign-off time out.

Bench cases
-----------

Each check of the bench has a bad input, a copy of the RTL that breaks one rule. The 23 cases are patches in ``tests/cases/bench``. The first line of a patch names the broken rule, ``Run:`` gives the run and ``Expect:`` a pattern of the error that the run must give. ``make bench-cases`` (in ``tb/bench.mk``) applies each patch to a copy of ``rtl`` under ``build/bench_cases``, builds it with Verilator as the sign-off builds the bench, runs the named run and fails unless that run fails with the expected error. The copies are compiled without C++ optimization, so that each case builds in about a minute, and the runs are slower than usual. ``BENCH_THREADS`` sets the build threads (2 by default).

.. list-table::
   :header-rows: 1
   :widths: 20 36 12 32

   * - Case
     - Broken rule
     - Run
     - Caught by
   * - ``lost_copy``
     - Port 31 never owes slot 5
     - ``ecc``
     - ``ECC_UNCORRECTABLE`` read one short (15 for 16), because slot 5 carries a double flip and its lost copy is never dropped
   * - ``duplicate_copy``
     - A copy whose record ends in 20 is sent again after its transfer
     - ``ecc``
     - Second copy of a record
   * - ``class_order``
     - Stage 2 ignores the ring position after a wrap
     - ``order``
     - Class order of the scoreboard
   * - ``wrong_slot``
     - A read of slot 7 addresses slot 6
     - ``workload``
     - Record not owed, or sent twice
   * - ``credit_negative``
     - Class 5 is granted without credit (the RTL's counter assertion is removed)
     - ``release``
     - Copy without credit
   * - ``slow_first_copy``
     - Every copy waits six cycles in the output queue
     - ``latency``
     - Bound of the idle-port latency
   * - ``any_return_holds_bypass``
     - Every return and restore, of any count and class, holds off the write bypass for a cycle
     - ``idle_return``
     - Bound of the idle-port latency
   * - ``slow_store``
     - No read in the cycle after a write
     - ``workload``
     - Bound of ``FIGURE copies_per_kcycle``
   * - ``egress_hold``
     - The head of an output queue is reloaded while it waits
     - ``backpressure``
     - Assertion ``a_egress_hold``
   * - ``free_hold``
     - ``free_valid`` of a release drops while it waits
     - ``backpressure``
     - Assertion ``a_free_hold``
   * - ``free_kind``
     - The release of slot 3 carries kind 11
     - ``ecc``
     - Assertion ``a_free_kind``
   * - ``one_in_two``
     - The ingress takes descriptors in back-to-back cycles
     - ``workload``
     - Assertion ``a_one_in_two``
   * - ``search_ignores_credit``
     - Stage 1 of port 2 in slice 0 takes slot 100 as eligible without class credit
     - ``order``
     - Class order of the scoreboard in the class-1 ring drain
   * - ``credit_window_short``
     - The slice's return window closes one ``mac_clk`` edge early
     - ``reset_mac``
     - Copy without credit after a return at the 9th edge
   * - ``credit_window_long``
     - The slice's return window closes two ``mac_clk`` edges late
     - ``reset_core``
     - Return at the 11th edge lost
   * - ``credit_read_side_reset``
     - The ``clk`` side of every credit FIFO is reset by the core reset only, not by a MAC reset
     - ``reset_mac``
     - ``egr_valid`` without new credit after returns in flight at the shortest MAC reset
   * - ``copy_sent_uncorrectable``
     - An uncorrectable copy is sent, and its credit is still restored
     - ``drop``
     - Copy of a slot with an uncorrectable error
   * - ``restore_never_given``
     - A dropped copy keeps the credit that its grant took
     - ``drop``
     - Two copies owed after the idle-port drop and two more descriptors
   * - ``return_lost_at_restore``
     - The credit FIFO reads its next entry while a restore takes the return register
     - ``drop``
     - Class-6 copies owed after the burst, or copies owed at a step of the return sweep
   * - ``drop_keeps_queue_entry``
     - A dropped copy keeps its output queue entry
     - ``drop``
     - Two copies owed after one credit
   * - ``restore_kept_through_reset``
     - The restore stages are cleared by the core reset only and wait while the credit reset is asserted
     - ``reset_mac``
     - Class-5 copy without credit in the uncorrectable trials
   * - ``restore_passes_bypass``
     - The flag that refuses the write bypass for a cycle after a return or restore of a non-zero count to an owed class (``return_owed``) is never set
     - ``drop``
     - N offered ahead of B at the trials with N 5 cycles after A (B at 2 and at 3), where N's write comes at the edge after the restore. A return to an owed class sets the same flag, so the return sweeps of ``order`` meet the fault too, in every class.
   * - ``stale_pick_slot_reuse``
     - A pick is ready without being held (mutant 109 on every port). The RTL's assertions on a grant's pending bit and owed count are taken out.
     - ``release``
     - Copy of the reused slot sent without class-5 credit

Mutant survivors
----------------

The sign-off draws mutants for the top (``signoff/mca_top.toml``) and for the slice (``signoff/mca_slice.toml``). The slice's draw runs the same bench with its mutants placed in ``dut.u_slice_0``, so only ports 0 to 3 can show them. On release 1.0's RTL four mutants survived, two in each draw, and no bench run that keeps the interface's rules can catch them. Three of them change nothing at the ports, which the formal runs below prove for every input sequence that keeps the interface's rules and, for the credit FIFO, the assumption on restores stated there. The fourth changes only when copies leave a busy port, which the interface leaves free.

.. list-table::
   :header-rows: 1
   :widths: 8 8 46 38

   * - Draw
     - Mutant
     - Change
     - Result
   * - Top
     - 7
     - The clock gate of entry 3 of the credit FIFO of ``u_slice_0.port[0]`` runs on the inverted ``mac_clk``
     - Proved equal to the design (``make formal``)
   * - Top
     - 99
     - ``pick_valid`` stuck at 0 in the stage 2 discard of ``u_slice_4.port[1].u_search`` (``pick_valid && result_slot == pick_slot``), which removes the discard
     - Copies of a busy port leave later. Not closed.
   * - Slice
     - 8
     - ``reset`` stuck at 0 in ``enable | reset`` of the clock gate of entry 2 of the credit FIFO of ``port[3]``
     - Proved equal to the design (``make formal``)
   * - Slice
     - 98
     - ``pick_pending`` stuck at 1 in ``pick_valid & pick_pending`` of ``port[0].u_search``
     - The term is proved to be 1 whenever a pick is held (``make formal``)

The counts are from the draws on the RTL of release 1.0 (``signoff run signoff/mca_top.toml --only mutants`` and the same for the slice), where each draw caught 29 of 30 and 19 of 20. The sign-offs of release 1.1 kept the same four survivors. On the current RTL the top's draw (``--only bench,mutants``) catches 29 of 30 and 19 of 20 and leaves the same mutants 7 and 99.

The slice's draw on the current RTL (``signoff run signoff/mca_slice.toml --only bench,mutants`` in the working build, run ``slice-mutants-1.2``) caught 29 of 30 and 18 of 20. Its mutants carry other numbers, since the RTL changed. Mutant 9 is the kind of mutant 8 above (``reset`` stuck at 0 in the clock gate's ``enable | reset``, in the logic of entry 2 of ``port[3]``'s credit FIFO), and mutant 99 the kind of mutant 98 (``pick_pending`` stuck at 1 in ``port[0].u_search``); the formal runs below cover both kinds on the current RTL. Mutant 109 survived that draw, and the slot reuse of the run ``release`` catches it:

.. list-table::
   :header-rows: 1
   :widths: 8 8 46 38

   * - Draw
     - Mutant
     - Change
     - Result
   * - Slice
     - 109
     - ``pick_valid`` stuck at 1 in ``pick_valid & pick_pending`` of ``port[1].u_search``
     - Caught by ``release`` (bench case ``stale_pick_slot_reuse``), see Stale pick below

Stale pick
~~~~~~~~~~

With mutant 109, ``pick_ready`` of port 1 no longer looks at ``pick_valid``. The pick registers keep their slot and class after a grant or a drop until the search loads another result, so the port can be granted a slot that it no longer holds as a pick. Such a grant charges the class in the registers, and it leaves the slot's pending bit set, because a grant clears the pending bit of the held pick only. The slot is then granted a second time once its own class has credit.

Two cases lead to such a grant. In the first, the ring reuses the slot of the port's last pick for a new copy to the same port before the search loads another result. The write sets the pending bit again, and the stale pick is ready while its old class has credit, whatever the class of the new copy. The end of ``release`` sets this up on every port with a class-5 copy in the reused slot, one class-2 credit and no class-5 credit. The mutant sends the copy at once (``port 1 sent slot 32 of class 5 without credit``) and sends it again after the class-5 return. In the second case, a MAC reset clears the counter of a held pick's class, the pick is dropped, and the mutant grants it when the class gets credit again. That pick need not be the oldest owed slot of its class, because a stage 2 result found while the older slot was held can be loaded at the drop. The second MAC reset case of ``order`` (pick A ahead of B), which uses port 0 alone, reaches this. With the same change on port 0, slot 24 leaves before slot 23 and then leaves again.

With mutant 109 on port 1, every run other than ``release`` passes. These results are with the RTL's assertions taken out, as in the bench case ``stale_pick_slot_reuse``. With the assertions in, the checks on the grant stop the run at the first such grant.

Credit FIFO entries
~~~~~~~~~~~~~~~~~~~

With mutant 7 the gate latches its enable while ``mac_clk`` is high and opens at the falling edge. The enable and the write data come from registers on the rising edge of ``mac_clk``, so the entry takes the same word half a ``mac_clk`` cycle early. In traffic the read side reads an entry only after the synchronized write pointer has passed it, and it could meet a write of the same entry only with all four entries full, which the rule of at most one return in two ``mac_clk`` cycles excludes. A reset also opens the gate, and the read side can then read the entry at its last ``clk`` edge before its own reset, after the mutant has already reloaded it. The class counters are cleared at the next edge and never take that word.

With mutant 8 the gate stays shut in reset, so the entry keeps its old word through a reset, while the design loads whatever the credit inputs hold. The entry registers have no reset, and the read side reads an entry only after a write since the reset has passed it, so neither word is ever taken.

``make formal`` compares the design's slice with a copy that carries the mutant. Both are read with Yosys, flattened without their own assertions and run on the same inputs in SymbiYosys with both clocks (``formal/credit_fifo_miter.sv``). The slice's ``restore`` and ``restore_class`` nets are made inputs, so the harness drives the FIFO restores on both sides in place of the read path, which would otherwise bring the whole slice and its store into the compared cone. From the end of the first reset on, the run compares the valid bit of the mutated port's FIFO output in every step in which the credit reset is low, and its class and count with it. The FIFO's outputs go only to that port's class counters, which take them at a ``clk`` edge outside the credit reset, so an equal output there gives an equal slice at every port, and an equal top. A first version compared the outputs in every step and failed on mutant 7 after 57 steps, in the reset case above. The inputs are modeled as follows.

.. list-table::
   :header-rows: 1

   * - Input
     - Model
   * - ``clk``, ``mac_clk``
     - Any phase. Between two rising edges of ``mac_clk``, ``clk`` rises once or twice, and between two rising edges of ``clk``, ``mac_clk`` rises at most once, as at 800 and 625 MHz.
   * - ``rst_n``, ``mac_rst_n``
     - Low from power-up and low again at any time. ``rst_n`` stays low for at least 4 rising edges of ``clk`` and 3 of ``mac_clk`` (4 ``clk`` cycles), ``mac_rst_n`` for at least 5 of ``clk`` and 4 of ``mac_clk`` (4 ``mac_clk`` cycles).
   * - ``crd_valid``, ``crd_data``
     - Registered on ``mac_clk`` as by the top's port strip, with any class and count, in reset too, and at most one return for a port in two ``mac_clk`` cycles
   * - ``restore``, ``restore_class``
     - Registered on ``clk``, the same on both sides, with one class for the slice in a cycle, at any time, and at most two restores for a port in any four ``clk`` cycles (assumed, see below)
   * - Broadcast, ``seg_sel``, ``egr_ready``
     - Free. They do not reach the FIFOs.

The limit on restores is an assumption of the comparison, and it is not proved. It rests on the output queue's two entries. A port holds at most two, and the restore of a dropped copy frees its entry, so that the entry's next restore comes at least four cycles later. A proof of the limit on the slice by induction did not finish within 15 minutes.

Held pick
~~~~~~~~~

Mutant 98 keeps the pick of port 0 ready when its pending bit is clear. In the design a held pick always has its pending bit set, so the term never decides a grant. A pick is loaded from a stage 2 result whose slot was pending and eligible in stage 1 one cycle earlier, and a pending bit is cleared only by the port's grant of that slot, by a port disable and by a write of the slot. Stage 1 masks the held pick and the stage 2 discard drops a result that names it, so no grant of the slot comes in between. A disable leaves nothing to load, and a write names only a slot that no port owes. Once loaded, a pick is kept only while it is ready and not granted.

``make formal`` proves this for the design, read without its own assertions: a held pick of port 0 has its pending bit set in every state after reset (``formal/pick_pending_check.sv``). The run also proves that the ring position registers of the slot array agree with each other, which the induction needs. The proof is a k-induction over 32 steps (16 ``clk`` cycles) with the smtbmc engine and yices. The credit counters and the ``return_owed`` flags are cut loose, so that any credit and any hold-off of the write bypass in any cycle is covered and ``mac_clk`` drops out. Broadcasts come from a register on ``clk``, at most one in two cycles, name a slot below ``SLOTS`` and, when any pending bit is set, a slot that no port of the slice owes, because the top returns a slot only once no port of any slice owes it. The port enables, codeword, segment select and ``egr_ready`` are free. The check is written for ``SLOTS`` of 192. A broadcast that names a slot held as a pick would make the term matter, and only the slice's own ports could carry one.

Stage 2 discard
~~~~~~~~~~~~~~~

Without the discard (mutant 99), a pick that is granted in its first cycle is loaded once more. Its pending bit is already clear, so it is not ready, gets no grant and is dropped in the next cycle. For that one cycle ``pick_valid`` stays high, which blocks the write bypass of the port and makes stage 1 ask for two credits in the pick's class. A broadcast that meets that cycle takes the search instead of the bypass, and an older copy of that class can wait one cycle longer. The cycle comes one cycle after a grant and about four after the acceptance of the descriptor that it delays. At that acceptance the granted copy was still owed without a grant, and its class had credit, since a return taken after the acceptance cannot reach a counter that soon. The port was therefore not idle, and the interface gives no latency for such a port. Copies, credit and the order within each class are the same, and the workload still gives 800 copies in 1000 cycles because no port is idle in it.

The verbose traces of the ten runs of the release 1.0 bench were compared once, on the top draw's own mutant build, with mutant 99 on and with no mutant. Eight runs give the same trace. In ``backpressure`` and ``protocol`` the copies of slice 4 leave at other cycles, the first being port 17's copy of slot 38 at cycle 205 instead of 201, and both runs still pass. Mutant 7 gives the same trace as the design in all ten runs.

The held pick check refutes mutant 99 from reset, because it reaches a held pick whose pending bit is clear. That state is internal, so the check does not close the survivor. A formal comparison at the top's ports, where the mutant does differ, was not tried. It would need two copies of the top with eight slices in both clocks, over the roughly 30 ``clk`` cycles of reset, return window, crossing and pick that come before the first difference. Closing it by a test would need a latency for a busy port, which the interface leaves free.

Formal cases
~~~~~~~~~~~~

Each formal run takes the mutant as a patch in ``tests/cases/formal``, whose header names the check, the compared port and the verdict that the run must give. ``make formal`` runs the held pick check on the RTL and every case that must be proved, and ``make formal-cases`` runs every case that must be refuted. A run that ends without a proof or a counterexample fails, and so does a patch that no longer applies. On the current RTL the runs took 67 to 147 s each (table), with at most two processes at a time, because the k-induction runs its base case and its induction step side by side. A refuted run leaves its trace as ``trace.vcd`` under ``build/formal/CASE/run``. A step is half a ``clk`` cycle in the held pick check, and any change of the clocks or inputs in the FIFO comparison.

.. list-table::
   :header-rows: 1
   :widths: 26 18 32 24

   * - Case
     - Check
     - Change
     - Verdict
   * - (the RTL)
     - Held pick, port 0
     - None
     - Proved (mutant 98), 139 s
   * - ``fifo_entry_falling_edge``
     - Credit FIFO, port 0
     - Mutant 7
     - Proved, 147 s
   * - ``fifo_entry_shut_in_reset``
     - Credit FIFO, port 3
     - Mutant 8
     - Proved, 92 s
   * - ``fifo_entry_never_written``
     - Credit FIFO, port 3
     - The gate of entry 2 opens only in reset
     - Refuted, 88 s
   * - ``pick_without_discard``
     - Held pick, port 1
     - Mutant 99
     - Refuted in the base case, 67 s

Four-state and scan shift runs
------------------------------

``make xcheck`` runs the whole top in Icarus from an all-unknown state. Both resets are held for at least eight cycles of their clocks and then released, and after eight idle cycles and again after one descriptor to all 32 ports no control output of the top (``desc_ready``, ``free_valid``, ``egr_valid``, ``scan_out``), no valid register, no pending bit and no credit counter of any slice may be unknown (7,885 bits at each check). The run is made twice, once with the clock gate model of the other benches and once with a model that stays shut while its enable is unknown, because an unknown pulse from the first model acts as a clock edge and would load the reset into a gated register whose gate never opened. ``make xcheck-cases`` applies each patch of ``tests/cases/xcheck`` to a copy of the RTL and must see the check fail: a credit counter without its reset, and a clock gate that stays shut in reset (review finding R7), which only the second model shows.

``make scan-shift`` traces every chain of the gate-level netlist from its ``scan_in`` to its ``scan_out`` port through the scan flops, and then shifts a pattern through every chain in Icarus with ``scan_en`` high and both resets inactive. The output must stay unknown until one edge before the traced length and then carry the pattern, with the chain's polarity (the scan flops have only an inverting output). The slice is read from its routed netlist, and the top with the slice's netlist below it. ``make scan-shift-cases`` cuts a chain, swaps two scan inputs, and holds the enable low in copies of the slice netlist, and must see each one fail.

Not checked
-----------

Counter saturation at 65,535 is not reached, because it needs over 130,000 cycles. The order of a read response against releases that wait with it is not checked, because the interface gives no response latency from which a wait could be seen. The round-robin order of grants within a slice is seen only through the throughput figure. Credit returns in flight at a reset are checked to be dropped in the in-flight trials at the end of ``reset_core`` and ``reset_mac``: one to four returns up to the last edge before the shortest reset, with the data lines held non-zero, and no copy may leave before new credit. The drop time and the restore time are seen only through counts of copies and through the ``ECC_UNCORRECTABLE`` read 16 cycles after the drop, so a restore that came a few cycles late but before the next descriptor would pass. A restore, a return and a grant of one class in a single cycle is not aimed at, because the two sweeps each meet the restore with one of them. The trials of ``idle_return`` use one phase of ``mac_clk`` to ``clk``, returns of count 0 and 1 only, and port 0 only. A return that must not hold off the write bypass (count 0, or a class that the port does not owe) is therefore held to the 12-cycle bound on port 0 alone, while the hold-off after a return to an owed class is reached on every port and in every class by the return sweeps of ``order``.
