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
     - ``latency`` (``FIGURE first_copy_cycles``), ``workload`` (``FIGURE copies_per_kcycle``)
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
