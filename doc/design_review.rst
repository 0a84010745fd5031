Design review
=============

The plan was reviewed twice against the requirements before design work, by readers who had no part in it and who worked concrete cases through it. Each finding below was shown with a failing case. The plan in this repository carries every fix. The last column names the testbench run (``+test=NAME``), the model property or the sign-off run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An idle port's single-credit pick of slot 9 is granted at edge 7 and reloaded from the overlapping search at the same edge, so it is granted again at edge 8. A second copy leaves and a stale pick can later read a reused slot.
     - serious
     - A grant needs the pick's pending bit still set. Stage 1 excludes the held slot, and stage 2 discards a result that names the slot held or granted at that edge.
     - ``order`` (exactly one copy per owed port with one credit), RTL assertion that every grant finds its pending bit set, pick model property ``grant implies pending``
   * - R2
     - A port owes slots A and B of class 0 and C of class 1, with one class-0 credit. After A, the held pick B waits for class-0 credit, so C waits as long as class 0 is paused.
     - serious
     - A held pick is dropped, its pending bit still set, in any cycle in which its class counter is zero. Eligibility counts credit net of the held pick.
     - ``order`` (class 0 starved while class 1 flows), pick model
   * - R3
     - With the oldest slot at 40 in group 2, a port owing slot 35 (new) and slot 100 (old) gets 35 first, because one summary of group 2 cannot rank both halves.
     - serious
     - Stage 1 makes 17 parts, splitting the oldest slot's group at that slot, and stage 2 ranks the part before it last.
     - ``order`` (wrapped ring with owed slots on both sides of the oldest), scoreboard order check, pick model order property
   * - R4
     - One all-port descriptor into an idle block: four ports of a slice hold the same pick and the round robin delivers the fourth copy at edge 13. Back-to-back writes delay the first read until they stop.
     - serious
     - Write bypass: an idle port takes its copy from the write (``egr_valid`` at edge 7). The top accepts at most one descriptor in two cycles.
     - ``latency``, ``idle_return`` (``FIGURE first_copy_cycles``), ``workload`` (``FIGURE copies_per_kcycle``)
   * - R5
     - A slot written for port 12 only, with its class paused, is released by a segment report that sampled the east column before the write landed.
     - serious
     - The done bit is cleared at the write and set only from a report that arrives at least ``Y`` = 9 cycles after the slot's broadcast left the top.
     - ``release`` (east-column-only descriptor in all four segment phases), slot model ownership property and its ``Y = 8`` run, which must fail
   * - R6
     - ``rst_n`` falls in a descriptor burst and a transfer completes at the edge that the reset clears. Credit returns in the first cycles after ``mac_rst_n`` rises are lost.
     - serious
     - ``desc_ready``, ``free_valid`` and ``egr_valid`` are gated by the synchronized core reset. Credit returns are ignored during either reset and its stated window, and the MAC sends none in it.
     - ``reset_core``, ``reset_mac``
   * - R7
     - Pending flops behind a clock gate enabled only by a write or grant never see the synchronous reset, and a pending bit that powers up at 1 sends a copy of an unwritten entry.
     - serious
     - The clock gate wrapper opens while its domain's synchronized reset is asserted.
     - ``make xcheck`` (Icarus from all-X, with a gate model that stays shut while its enable is unknown), seen to fail on the ``clock_gate_without_reset`` case of ``make xcheck-cases``
   * - R8
     - With ``scan_en`` held at 1 in the flow, an ICG passes no edge in the timer, so shift paths into gated registers get no hold repair.
     - serious
     - The flow's constraints leave ``scan_en`` free. Only the sign-off mode files hold it.
     - Sign-off of the routed slice and top (runs ``slice-signoff-2``, ``top-signoff-1`` and ``make-signoff-1``): hold in mode ``shift`` passes at every corner. Flat timing of both levels together (``make flat-timing`` in ``make-signoff-1``) passes shift hold with +2.5 ps at FF and +26.8 ps at SS.
   * - S1
     - Only the core is reset while all eight class-0 credits of port 0 are held in the slice and the MAC is empty. A counter reset to 0 never recovers, and one reset to 8 overflows a MAC that still holds copies. A MAC reset alone has the same fault.
     - serious
     - Both resets clear every credit counter. After the ignore window the MAC returns its whole free space for each class, keeping room for copies it has already received.
     - ``reset_core``, ``reset_mac``
   * - S2
     - A port's link fails while slot 5 still owes it a copy. The ring wraps to slot 5, ``desc_ready`` stays low, and no configuration packet can enter to read or fix the state.
     - serious
     - ``desc_ready`` no longer depends on slot state. The buffer manager offers descriptors only for returned slots, and a descriptor for a live slot is dropped and counted. Configuration packets neither use nor advance the ring.
     - ``registers`` (configuration while the next slot is held), ``protocol``
   * - S3
     - Port 0 owes only a class-A slot, and class A has no credit. A class-B descriptor for port 0 is refused the bypass because the port owes a slot, and with the other three ports backlogged its copy leaves at edge 13 to 16.
     - serious
     - A port takes the bypass when it holds no pick, stage 1 finds no eligible slot (so every class it owes has no credit), and the new class has credit. The review suggested per-class owed counters, which give the same decisions for about 1,900 more cells a slice.
     - ``latency`` (class-A-starved case), pick model bypass rule

Findings from runs
------------------

These came from the project's own checks of the built layout, after the reviews. Each changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The credit returns ran from the top's ports straight into the slices, and the top had no ``mac_clk`` register. The top's sign-off then counts the credit budget from the clock at the slice pins, so the top's flow added hold buffers for the slices' own insertion (about 260 ps at FF, 1,000 ps at SS). Flat timing counts the same budget from the slices' ``mac_clk`` registers and missed setup by 325.2 ps at SS through those buffers (``crd_data[32]`` to slice 1).
     - serious
     - The top registers every credit-return bit on ``mac_clk`` in the port strip beside its slice, and a top chain on ``mac_clk`` scans them. Both analyses then count from real registers. A return reaches the slice one ``mac_clk`` cycle later, and the reset window at the ports moves by one edge.
     - ``reset_core`` and ``reset_mac`` (window at the ports), ``make flat-timing`` once the top is rebuilt

Review of the credit register stage
-----------------------------------

The credit registers of F1 changed the architecture after the reviews, so the change was reviewed in the same way, against the requirements and the changed plan and interface. These cases were worked through the RTL edge by edge with both clocks:

- the MAC reset alone and the core reset alone in all-port traffic, each also at its shortest length,
- a return at the 11th ``mac_clk`` edge after the later rise, with the slice's reset synchronizers releasing on their second and on their third edge,
- a return taken at the last edge before either reset falls, which the reset meets in the top's credit register or in the slice's crossing,
- chain 42 in shift mode, and the edges after ``scan_en`` falls.

The RTL does what the interface gives in each of them. A return taken at the last edge before a reset falls enters the slice's register at the next edge and the credit FIFO at the edge after that. The write pointer then needs two ``clk`` edges to pass its synchronizer and one more to be read, and by that edge the reset has taken hold on the ``clk`` side. The write pointer clears one or two edges after the write, at most 6.4 ns after the fall, and after the shortest core reset (5 ns) the ``clk`` side leaves reset no earlier than 7.5 ns after the fall, so the return is dropped. After the later rise, returns at edges 1 to 9 are dropped, one at edge 10 is taken only when the synchronizer releases on its second edge, and one at edge 11 is always taken. While chain 42 shifts, the slices see its data on their credit inputs, but the slice registers that take them lie on chain ``5k+4`` and load their scan inputs. When ``scan_en`` falls, the top's registers hold shifted bits for one more edge, like every scanned register of the slice, and a reset of either domain with both clocks running drops them. Every return is delayed by the same edge, so the rule of one return in two ``mac_clk`` cycles still holds at the slices. No change of the RTL follows from these cases. The findings below concern the testbench and the interface.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The MAC sends returns to every port up to the last edge before a MAC reset of the shortest length (4 cycles), and leaves a non-zero count on ``crd_data`` with ``crd_valid`` low, which the interface allows. A credit FIFO whose ``clk`` side only the core reset clears then reads, after the counters have left reset, the words that the entries loaded while their gates were open in reset, and sends copies without credit. That copy of the RTL passed every run, because no run checked credit after a reset of the shortest length or drove the data lines with ``crd_valid`` low.
     - serious
     - Four trials at the end of ``reset_core`` and four at the end of ``reset_mac`` send one to four returns to every port up to the last edge before a reset of the shortest length, and hold the data lines non-zero through it. One all-port descriptor of each class follows with ``egr_ready`` low, and no ``egr_valid`` may rise before the MAC returns credit.
     - ``reset_core``, ``reset_mac``, bench case ``credit_read_side_reset``
   * - C2
     - A return window one edge long (``CREDIT_WINDOW`` of 10) loses a return at the 11th edge whenever the slice's synchronizer releases on its third edge, which the interface allows. Simulation always releases on the second edge, so that copy of the RTL passes every run.
     - minor
     - None in the testbench, because a third synchronizer edge cannot be made from the ports, and the bench also runs on netlists, where it cannot force the design's registers. A simulation that held the first synchronizer stage for one more edge took the return at the 11th edge on the design and lost it with a window of 10. The bench case ``credit_window_long`` is two edges long, and its header now says so.
     - This review, ``credit_window_long`` (two edges)
   * - C3
     - A core reset alone while ``mac_clk`` is stopped, which the interface allows, since it asks only that ``clk`` run while ``rst_n`` is low. The ``mac_clk`` side of every slice then sees no reset. Its return window stays open, and the return held in the top's credit register is written into the credit FIFO at the second ``mac_clk`` edge after the clock restarts and reaches a counter that the reset cleared. Returns at the first edges after the restart are taken too. The slice's own input register held such a return before the stage as well.
     - serious
     - The interface must also require ``mac_clk`` to run while ``rst_n`` is low, for at least 4 of its cycles, because each slice clears the ``mac_clk`` side of its credit crossing from ``rst_n``. A ``mac_clk`` flop cannot be reset without its clock, since the scan flops have no asynchronous reset. The interface now states the rule at ``rst_n`` and under Reset.
     - None. Every run of the testbench keeps ``mac_clk`` running.

Review of release 1.1
---------------------

Release 1.1 drops a copy whose codeword is uncorrectable and restores its credit, which changes the credit accounting. The change was reviewed against the requirements, the changed interface and the plan, without the RTL or the testbench. These cases were worked edge by edge with the class counter at 0, at 1 and at 63:

- a restore and a credit return of one port at one edge, on one class and on two,
- a restore and a grant or a write bypass of the same class at one edge,
- a restore in flight when the core reset or the MAC reset is asserted, and in the return window after either,
- a restore for a port that a ``PORT_ENABLE`` write disables, and a dropped copy from the write bypass,
- the output queue entry of a dropped copy, the idle-port latency, oldest-first order within a class after a restore, the credit FIFO without a full flag, a double flip that includes a class bit, and the release and reuse of the slot.

The restore at 63 cannot occur, since a counter with a restore pending is at most 62, and a grant cannot meet a restore at 0, since a grant needs credit. The other cases came out as the interface gives them, apart from the findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Port ``p`` has one class-2 credit. Uncorrectable A takes the bypass at edge 4 and is dropped at 7, and its restore reaches the counter at 8. B (class 2) was written at 6 without credit. N (class 2) is written at 9 and, with no credit return added at 8, takes the bypass ahead of B, so two copies of one class leave out of order.
     - serious
     - The restore passes through the port's return register, which also sets the flag that refuses the bypass for a cycle after a return, so N waits and B goes first. The interface and the plan now say that a restore holds off the bypass like a return.
     - Pick model property ``bypass passes an older slot of its class``, seen to fail in ``mca_pick_no_block``; ``drop`` (order after a restore, with the bypass sweep), bench case ``restore_passes_bypass``
   * - E2
     - A grant at G and a bypass at G+1, both uncorrectable, restore at G+3 and G+4, and a credit return waiting in the FIFO reaches its counter two edges late. The interface said one.
     - minor
     - The interface gives the bound of two edges in the credit return section and in the table of meeting requests.
     - ``drop`` (return sweep around the restore and the burst at the fastest return rate), bench case ``return_lost_at_restore``
   * - E3
     - Outside the change, and in release 1.0 too. Two copies wait in port ``p``'s output queue with ``egr_ready`` low across a MAC reset alone. The MAC states its whole free space S again, the two queued copies leave uncharged, and the MAC receives S+2 copies into S places.
     - serious
     - The interface now asks the MAC to keep room in every class for two more copies a port after a MAC reset alone. The block does not change, because a presented copy cannot be withdrawn and the ECO keeps to the restore.
     - None at the ports: the bench's MAC model does not hold copies across a reset. Listed as open in the README.
   * - E4
     - Outside the change. A single ``ECC_INJECT`` flip of class bit 117 charges a class-2 copy to class 3, and the MAC returns its credit to class 2, whose counter at 63 would pass to 64.
     - minor
     - The interface now says that a class-bit flip leaves both counters one off until the next reset and that a counter wraps past 63, and limits class-bit flips to tests that reset afterwards. Writing the class array before the flips would remove it, but the ECO keeps to the restore.
     - None

Review of release 1.2
---------------------

Release 1.2 holds off the write bypass after a credit return or restore only when the count is non-zero and the port owes a slot of that class, which needs per-class counts of the owed slots. The change was reviewed against the requirements, the changed interface and the plan, without the RTL or the testbench. These cases were worked edge by edge from the acceptance edge, for per-class order and for the exactness of the counts:

- returns of an owed class reaching the counter at each edge from 0 to 4 after acceptance, and returns taken at edges 0 to 4, which reach the counter at edge 6 or later,
- a grant and a return at the edge before the write, with and without another owed slot of that class, and a held pick dropped for lack of credit while a return arrives,
- a restore meeting a return, two restores in a row, a port disabled and enabled again two cycles later,
- descriptors dropped at the top, broadcasts with all four bits clear, and single and double class-bit flips.

No case broke per-class order or made a count wrong. The findings below are on the stated bounds and rules.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - Port ``p`` owes nothing and has one credit of class 2 and one of class 3. A (class 2, double flip) takes the bypass at edge -1 and is dropped at 2. B (class 2) is written at 1 without credit. D (class 3) is accepted at 0, when ``p`` met the first idle condition as then worded, because A was bypassed and not granted. The restore reaches the counter at 3 and refuses the bypass at 4, so B goes first and D rises at 11, or past 12 with the other three ports busy.
     - medium
     - The first idle condition now counts bypassed copies too and asks that each has left or was dropped before the acceptance edge. The design is unchanged: holding off D there keeps B ahead of any later class-2 copy.
     - ``idle_return`` (drops before acceptance), bench case ``any_return_holds_bypass``
   * - L2
     - A copy bypassed earlier waits in ``p``'s output queue with ``egr_ready`` low. A new descriptor for ``p`` takes the bypass at edge 4 and enters the queue at 7 behind it, so ``egr_valid`` does not rise with it at 7.
     - minor
     - The idle conditions ask that every earlier copy has left on ``egr_data``, and the interface says that a bypassed copy enters the queue at edge 7 and rises then only if the queue holds no earlier copy.
     - None, since the latency figure leaves out a port with a copy waiting
   * - L3
     - The interface listed the bypass conditions as if they were the exact rule, with the counter of an owed class read at edge 2. A port whose held pick is granted at edge 3 while it owes another slot of that class with one credit left takes the bypass, against that list.
     - minor
     - The interface lists what holds off the bypass and refers to the plan for the exact rule, which the plan now states from the stage 1 register, the held pick and the return flag.
     - None
   * - L4
     - ``mac_rst_n`` falls just after acceptance, so the class counter is 0 at the write and the bypass is refused. The copy waits for new credit after the reset window.
     - minor
     - The 12-cycle bound now excludes a reset asserted before the 4th edge after acceptance.
     - None
   * - L5
     - If a MAC reset cleared the owed counts, a port that owes a slot without credit would show none, and a new copy of that class would take the bypass ahead of it. If a write counted the descriptor's class before an ``ECC_INJECT`` flip, a flipped copy would leave the counts one off.
     - minor
     - The counts are cleared only by the core reset and a port disable, like the pending bits, and a write counts the class that it writes into the class array. The plan now says both.
     - ``reset_mac`` and ``ecc``, and a bench run with an assertion that every count's flag matches the pending bits of its class (record of ``release-4``)
   * - L6
     - At ``SLOTS`` of 256 an 8-bit count would wrap when a port owes every slot in one class.
     - minor
     - Each count has ``$clog2(SLOTS+1)`` bits, 9 at 256 slots.
     - ``make bench-256``
