Release 1.2: first layouts of the slice
=======================================

Release 1.2 changes the write bypass rule in the slice and adds per-class counts of the owed slots (``mca_owed``). The change reaches the search and the grant, where the slice's thinnest setup margin lies, and adds about 1,800 cells, so it was built as a new layout from synthesis rather than as a functional ECO on release 1.1's routed slice. Release 1.1's slice ECO had already needed the corrector's whole cones copied from the patched synthesis before ``equiv`` could decide it (``runs/eco_2.rst``), and the machine's build cache was gone, so release 1.0's routed layouts would have had to be built again first in any case. A new layout gets a normal equivalence check and the flow's own closure.

The synthesis of the release 1.2 slice has 40,213 cells, against 38,412 for release 1.1's RTL. Run slice-1.2-1 synthesized an earlier form of the slice's owed-flag assertion, which the flow drops, and got 40,573: the dead code shifted synthesis's internal names and with them ABC's mapping.

slice-1.2-1: the die grew with the cells
----------------------------------------

The slice floorplan sized the core from the synthesized area at 50% utilization. That was right at RTL freeze, but with the new cells it gave a larger die::

   floorplan: core 156.384 x 78.300 um, die 158.544 x 80.460 um

That is 12,756 um2, over the 12,101 um2 goal on ``die_area_um2``, and a slice of another size would move the top's floorplan and channels. Timing was also worse than release 1.0's at global route::

   global route: setup at slow, worst -112.6 ps, total -18317.4 ps
   global route repair 1: setup at slow, worst -164.8 ps, total -82136.6 ps
   global route repair 2: setup at slow, worst -140.5 ps, total -3059.2 ps

The worst path ran from a port's ``pick_slot`` through the pending-bit select across the slot array, with three wires of 75 to 90 um after repair. The run was stopped in detailed routing, since its outline could not stand.

Fix: the slice's floorplan now takes the outline frozen at RTL freeze (154.008 x 78.570 um, ``flow/mca_slice/settings.tcl``) and reports the starting utilization instead of deriving the outline from it. The own floorplan and target checks still hold the starting utilization to 50% with 3 points of tolerance.

slice-1.2-2: the frozen outline
-------------------------------

With release 1.0's outline the starting utilization is 52.5%. The flow ran in the working build from synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Cells, cell area
   * - detailed placement
     - +20.7 ps
     - -11.6 ps
     - 40,605, 5,050.2 um2
   * - after the clock tree and its repair
     - +30.8 ps
     - +8.5 ps
     - 42,754, 5,384.7 um2
   * - global route, before repair
     - -99.9 ps
     - -0.5 ps
     -
   * - global route, after the first and second repair
     - -71.1 ps, then +6.0 ps
     - -1.9 ps, then +10.1 ps
     - 42,936, 5,407.5 um2
   * - detailed route (0 violations, extracted)
     - +4.2 ps
     - -0.8 ps
     - 42,936, 5,407.5 um2

Global routing used 56% of the resources after its extra iterations, with no overflow left (548,517 um of wire). Release 1.0's slice reached +7.9 ps at global route after the same two repairs, so the new logic costs little at the frozen outline.

The first timing ECO round then found 45 slew misses, changed 737 cells and destroyed the wires of 1,473 nets. Its detailed route stopped::

   [ERROR DRT-1231] Pin u_slot_array.slot_class\[470\]$_DFFE_PP_/SE does not have access point

That pin's net was not among the rerouted ones. Routing the nets of that cell again, as a first try, let the router run to its 64th iteration, where 992 violations stayed (499 shorts, 328 end-of-line keep-outs, 79 metal spacing and others, spread over the whole slice, many against ``VSS`` and ``VDD``). They were present from the first iteration.

``flow/common/eco_route.tcl`` (used by the slice and top ECO steps) then routed every signal net again on its global route after the DRT-1231 stop: 42,520 nets. That run ended with the same 992 violations at the same places, in a report byte for byte equal to the first try's::

   [INFO DRT-0199]   Number of violations = 992.
   Error: eco.tcl, 109 eco: 992 violations remain

A session that ran the round again up to its legalization found that 731 of the 737 changed cells are ``HB4xp67`` hold buffers, from repairing hold at FF (-0.8 ps) to the round's 15 ps margin, and that the first five violations lie on cells that the round did not touch (for example ``in_code[10]`` at 4.0, 1.8 um, short between ``_03897_`` and ``net16`` on M2).

The ECO round's router stop is not the ECO's
--------------------------------------------

Two diagnostic sessions on the routed database of slice-1.2-2, with no ECO at all, then showed where the stop comes from:

- ``detailed_route`` alone, in a fresh session on the unchanged routed slice (seven threads), stopped with the same ``DRT-1231`` on the same pin, ``u_slot_array.slot_class[470]`` ``SE``, 40% into its first pass, with 0 violations counted up to then. The stop therefore comes from taking up the wires of an earlier session, not from the ECO's cells. The cell is an ``SDFHx1`` in a row of ordinary cells (107.5, 59.7 um), with no overlap and no hold buffer beside it. The database holds a preferred access point for each of its signal pins, ``SE`` among them (M1), and a third session with ``detailed_route -no_pin_access``, which takes those stored points, stopped the same way. The router's reason was not found.
- The router's own check (``drt::check_drc_cmd``) over the whole unchanged routed slice reported 403 markers (217 end-of-line keep-outs, 91 corner spacing, 43 end-of-line spacing, 37 metal spacing, 15 minimum width), none with the box of one of the ECO round's 992, on a layout where the detailed route had ended with 0. The check was not carried further; sign-off's DRC on the GDS is the judge of the final layout.

In the ECO session the second ``detailed_route`` call counted 992 violations at its first progress line, before it had routed anything, so it started from the markers of the stopped first call. The byte-equal report therefore does not show that kept wires are not the cause, as this record first read, and the earlier reading is withdrawn.

Fix: each ECO round now takes every signal wire before its single ``detailed_route`` call (``route_eco_nets`` in ``flow/common/eco_route.tcl``, slice and top), so the router starts as it did on the global route. The slice's slow-net split, which ``eco_slew`` did after the timing rounds, now runs in each timing round as well (``flow/mca_slice/slew_split.tcl``), so one reroute serves the round's slew, setup and hold repairs, and ``eco_slew`` is left as the check that no slow net remains.

slice-1.2-2: ECO rounds with every wire routed again
----------------------------------------------------

The routed database of slice-1.2-2 then went through the ECO rounds of commit ``4ca3c46`` in the working build (eight threads). The first round's edits are those of the stopped one, with the slow-net split added ahead of them::

   eco: 45 slew violations
   eco: 6 nets with slew misses: _15891_ _32058_ _28446_ _16171_ net4283 net521
   (4 nets split; _32058_ and net521 have a single load and were left to repair_design)
   repair_design: 3 buffers in 4 nets; repair_timing -setup: 1 threshold-voltage swap
   repair_timing -hold (15 ps): 731 hold buffers
   eco: 739 cells added, resized or moved
   eco route: every signal net routed again (42519 had wires)

.. list-table::
   :header-rows: 1

   * - Round
     - Changed cells
     - Router violations by pass
     - Routing time
     - Setup at SS
     - Hold at FF
     - Cells, cell area
   * - ``eco``
     - 739
     - 32,722, 11,158, 10,048, 603, 34, 9, 9, 0
     - 51 min
     - -36.4 ps
     - +11.1 ps
     - 43,674, 5,482.9 um2
   * - ``eco_2``
     - 38 (2 nets split, 2 threshold-voltage swaps, 34 hold buffers)
     - 32,511, 11,117, 9,873, 703, 43, 16, 16, 0
     - 48 min
     - +12.5 ps
     - +13.8 ps
     - 43,710, 5,486.6 um2
   * - ``eco_slew``
     - 0 (no slow net left)
     - not routed
     - none
     - +12.5 ps
     - +13.8 ps
     - 43,710, 5,486.6 um2

The routing times were taken beside other runs on the machine (a stopped release run, then CI). The first round's setup miss ran from ``egr_ready[0]`` through a hold buffer that the round itself had placed (``hold8570``, ``HB4xp67``, 183.8 ps at SS) into the enable of port 0's head clock gate. The round's hold repair checks setup on estimated wires for its new nets, which came out longer once routed. The second round took it back with two threshold-voltage swaps. Both rounds' first passes counted as many violations as the first detailed route (32,278), since every net is routed again, and each ended with none. The second round's hold, +13.8 ps, lies below the 15 ps that the rounds repair to, and above 0.

release-5: stopped
------------------

Run ``release-5`` started ``make signoff; make release`` from a clean clone of ``46f91d3`` in an empty build folder beside the working build's first ECO round. Its floorplan, placement and global route gave the working build's figures to the tenth of a ps (global route +6.0 ps setup, +10.1 ps hold), as the fixed thread count should. It was stopped in the slice's detailed route once the working build's second round had stopped on a name that the first round's split had taken (``ODB-0440``), since the release run would have stopped there too. No figure of it is used beyond that comparison.

release-4: stopped
------------------

Run ``release-4`` started ``make signoff; make release`` from a clean clone of ``bd9c99e`` in an empty build folder beside the working build. It was stopped in the slice's detailed route, because the working build showed that its first ECO round would stop as above. No figure of it is used.

Also seen
---------

``make bench-256`` fails the ``order`` run: at 256 slots port 20 still holds a class-4 credit when the second wrapped-ring trial starts, so its first owed copy leaves and the owed count reads 7 against 8. The model accepts every copy. Release 1.0's and release 1.1's RTL with their own benches fail the same way at 256 slots. The other eleven runs pass at 256 slots, and all twelve pass at 192 slots, with the design's assertions on, among them the slice's check that every owed flag matches the pending bits of its class. That assertion was seen to fail at 288 ns of the ``latency`` run on a copy of the RTL whose counts are never lowered.
