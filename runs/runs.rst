Runs
====

Each row is one run of a level's flow, with its last stage. Slack is at the slow corner (setup) and the fast corner (hold), with ideal clocks before the clock tree and the flow's own extraction after routing. Area is the standard-cell area without the banks or the slices. A run that decided something has a record, linked in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`slice-place-1 <slice_place_1>`
     - ``mca_slice``
     - 256 slots
     - detailed placement
     - -2.3
     - -23.5
     - -10.3
     - not routed
     - not routed
     - 5,840.8
   * - :doc:`slice-place-2 <slice_place_2>`
     - ``mca_slice``
     - 192 slots
     - detailed placement
     - +25.5
     - 0
     - -11.7
     - not routed
     - not routed
     - 4,702.2
   * - :doc:`slice-route-1 <slice_route_1>`
     - ``mca_slice``
     - 192 slots
     - detailed route (fill failed)
     - -91.9
     - -14,923.9
     - +0.9
     - 0
     - 0 (router)
     - 5,046.9
   * - :doc:`slice-route-2 <slice_route_2>`
     - ``mca_slice``
     - 192 slots
     - GDS and views, after the ECO stage
     - +8.0
     - 0
     - +5.0
     - 0
     - 0 (router)
     - 5,081.6
   * - :doc:`slice-signoff-1 <slice_signoff_1>`
     - ``mca_slice``
     - 192 slots
     - sign-off of ``slice-route-2``: gatesim, electrical, slack (hold) and record failed
     - +8.0
     - 0
     - -7.7 (sign-off, input port)
     - 0
     - 0 (sign-off DRC passed)
     - 5,081.4
   * - :doc:`slice-route-3 <slice_route_3>`
     - ``mca_slice``
     - 192 slots
     - GDS, after two ECO rounds
     - +7.7
     - 0
     - +15.0
     - 0
     - 0 (router)
     - 5,141.3
   * - :doc:`slice-signoff-2 <slice_signoff_2>`
     - ``mca_slice``
     - 192 slots
     - sign-off of ``slice-route-3``: only electrical (15 slew misses on one net) failed
     - +7.7
     - 0
     - +3.8 (sign-off)
     - 0
     - 0 (sign-off DRC passed)
     - 5,141.3
   * - :doc:`slice-signoff-3 <slice_signoff_3>`
     - ``mca_slice``
     - 192 slots
     - sign-off after the slew ECO: SIGNOFF PASS
     - +7.7
     - 0
     - +3.8 (sign-off)
     - 0
     - 0 (sign-off DRC passed)
     - 5,141.4
   * - :doc:`top-place-1 <top_place_1>`
     - ``mca_top``
     - 192 slots
     - detailed placement
     - +25.9
     - 0
     - -133.8
     - 0 (trial global route)
     - not routed
     - 1,770.5
   * - :doc:`top-place-2 <top_place_2>`
     - ``mca_top``
     - 192 slots
     - detailed placement
     - -1,293.4 (-43.5 functional)
     - -10,252.2
     - -7.4
     - not routed
     - not routed
     - 1,722.7
   * - :doc:`top-place-3 <top_place_3>`
     - ``mca_top``
     - 192 slots
     - detailed placement
     - -89.3
     - -486.6
     - -7.5
     - not routed
     - not routed
     - 1,730.7
   * - :doc:`top-place-5 <top_back_end_1>`
     - ``mca_top``
     - 192 slots
     - detailed placement on the routed slice's views
     - +4.4
     - 0
     - -2.2
     - not routed
     - not routed
     - 1,898.9
   * - :doc:`top-post-cts-2 <top_back_end_1>`
     - ``mca_top``
     - 192 slots
     - repair after the clock tree
     - -202.9
     - -193,699
     - +17.7
     - not routed
     - not routed
     - 2,402.3
   * - :doc:`top-groute-3 <top_back_end_1>`
     - ``mca_top``
     - 192 slots
     - global route and one repair round
     - -122.5 (-43.8 functional)
     - -44,100.6
     - +19.1
     - 0
     - not routed
     - 2,446.2
   * - :doc:`top-droute-1 <top_back_end_1>`
     - ``mca_top``
     - 192 slots
     - detailed route, ended in the third pass
     -
     -
     -
     - 0
     - 9,766 (router, halfway through the third pass)
     - 2,446.2
   * - :doc:`top-droute-2 <top_back_end_2>`
     - ``mca_top``
     - 192 slots
     - first two detailed-route passes on the top-groute-3 database, for the markers
     -
     -
     -
     - 0
     - 10,503 (router, after the second pass), 10,303 of them in the west region
     - 2,446.2
   * - :doc:`top-route-6 <top_back_end_2>`
     - ``mca_top``
     - 192 slots
     - GDS, after the slew ECO (one west fence, new grid)
     - +22.5
     - 0
     - +0.9
     - 0
     - 0 (router)
     - 2,479.9
   * - :doc:`top-signoff-1 <top_back_end_2>`
     - ``mca_top``
     - 192 slots
     - sign-off of top-route-6 before the slew ECO: 27 passed, structure, electrical and record failed
     - +74.6
     - 0
     - +5.7
     - 0
     - 0 (drc)
     - 2,479.0
   * - :doc:`top-signoff-2 <top_back_end_2>`
     - ``mca_top``
     - 192 slots
     - sign-off after the first slew ECO, stopped during drc: 25 passed, electrical failed on one pin
     - not read
     - not read
     - not read
     - 0
     - not finished
     - 2,479.9
   * - :doc:`make-signoff-1 <make_signoff_1>`
     - ``mca_slice``
     - 192 slots
     - GDS, views and sign-off from a clean checkout: SIGNOFF PASS
     - +7.7
     - 0
     - +3.8
     - 0
     - 0 (sign-off DRC passed)
     - 5,141.4
   * - :doc:`make-signoff-1 <make_signoff_1>`
     - ``mca_top``
     - 192 slots
     - GDS and sign-off from a clean checkout: SIGNOFF PASS
     - +69.4
     - 0
     - +2.5
     - 0
     - 0 (sign-off DRC passed)
     - 2,477.8
   * - :doc:`top-exp-1 <closure_1>`
     - ``mca_top``
     - credit registers
     - global route, stopped in repair (DPL-0036)
     - -129.7 (after the tree)
     - not recorded
     - +18.3 (after the tree)
     - not reached
     - not routed
     - not recorded
   * - :doc:`top-exp-2 <closure_1>`
     - ``mca_top``
     - credit registers
     - global route, stopped in repair (DPL-0036)
     - -30.6 (after the tree)
     - not recorded
     - +18.3 (after the tree)
     - not reached
     - not routed
     - not recorded
   * - :doc:`top-exp-3 <closure_1>`
     - ``mca_top``
     - credit registers
     - after the tree, stopped in hold repair (RSZ-0060)
     - -129.7 (before repair)
     - not recorded
     - -64.1 (before repair)
     - not reached
     - not routed
     - not recorded
   * - :doc:`top-exp-4 <closure_1>`
     - ``mca_top``
     - credit registers
     - after the tree, stopped by hand when the new slice was ready
     - -205.5 (during repair)
     - not recorded
     - +20.0 (after hold repair)
     - not reached
     - not routed
     - not recorded
   * - :doc:`slice-route-4 <closure_1>`
     - ``mca_slice``
     - 192 slots
     - GDS and views, sign-off: SIGNOFF PASS
     - +6.3
     - 0
     - +14.2 (sign-off)
     - 0
     - 0 (sign-off DRC passed)
     - 5,129.6
   * - :doc:`top-route-7 <closure_1>`
     - ``mca_top``
     - credit registers
     - GDS and sign-off: SIGNOFF FAIL on port_buffers (no egress port buffers)
     - +51.8
     - 0
     - -2.6
     - 0
     - 0 (sign-off DRC passed)
     - 2,141.3
   * - :doc:`top-route-8 <closure_2>`
     - ``mca_top``
     - credit registers
     - GDS; flat timing passes; sign-off in the working build: every check passes but ``record``, which compared with ``top-route-7``'s figures
     - +49.6
     - 0
     - +10.2
     - 0
     - 0 (sign-off DRC passed)
     - 2,541.5
   * - :doc:`make-signoff-2 <closure_2>` (slice)
     - ``mca_slice``
     - 192 slots
     - GDS and views, sign-off: SIGNOFF PASS; the same layout as ``slice-route-4``
     - +6.3
     - 0
     - +14.2 (sign-off)
     - 0
     - 0 (sign-off DRC passed)
     - 5,129.6
   * - :doc:`make-signoff-2 <closure_2>` (top)
     - ``mca_top``
     - credit registers
     - GDS and hand-off, sign-off: SIGNOFF PASS
     - +25.7
     - 0
     - +11.2
     - 0
     - 0 (sign-off DRC passed)
     - 2,543.4
   * - :doc:`release-2 <release_1>` (slice)
     - ``mca_slice``
     - 192 slots
     - release 1.0: GDS and views, SIGNOFF PASS recorded and under the release bars
     - +6.3
     - 0
     - +14.2 (sign-off)
     - 0
     - 0 (sign-off DRC passed)
     - 5,129.6
   * - :doc:`release-2 <release_1>` (top)
     - ``mca_top``
     - credit registers
     - release 1.0: GDS and hand-off, SIGNOFF PASS recorded and under the release bars
     - +12.7
     - 0
     - +7.3
     - 0
     - 0 (sign-off DRC passed)
     - 2,543.4
   * - :doc:`release-1 <release_1>`
     - both
     - as ``release-2``
     - cut off: slice SIGNOFF PASS, top's sign-offs unfinished, build lost with the machine
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - :doc:`det-1 <release_1>`
     - ``mca_top``
     - credit registers
     - final database, to compare with ``release-1``
     - +12.6
     - 0
     - +7.3
     - 0
     - 0 (router)
     - 2,541.9

The slack of ``top-place-1`` rests on a slice view that the top flow wrote for itself from ``slice-place-1``'s outline, with a scalar timing model, so it is an estimate. ``top-place-2`` uses the views that ``make abstract-slice`` writes from the placed 192-slot slice, one corner a session.
   * - :doc:`eco-slice-1 <eco_1>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - routed patch
     - -629.0
     - -454,623
     - -11.9
     - incremental, none reported
     - 0 by the router
     - 5,140.8
   * - :doc:`eco-slice-2 <eco_1>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - routed patch
     - -455.1
     - -3,509
     - +2.1
     - incremental, none reported
     - 0 by the router
     - not recorded
   * - :doc:`eco-slice-3 <eco_1>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - routed patch
     - -100.8
     - -2,720
     - +7.0
     - incremental, none reported
     - 0 by the router
     - not recorded
   * - :doc:`eco-slice-4 <eco_1>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - routed patch
     - -135.5
     - not recorded
     - -423.2
     - incremental, none reported
     - 0 by the router
     - not recorded
   * - :doc:`eco-slice-5 <eco_1>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - routed patch
     - -111.9
     - -2,403
     - -309.3
     - incremental, none reported
     - 0 by the router
     - not recorded
   * - :doc:`eco-slice-6 <eco_1>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - routed patch
     - -128.1
     - -1,981
     - +10.2
     - incremental, none reported
     - 0 by the router
     - not recorded
   * - :doc:`eco-slice-7 <eco_1>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - routed patch
     - -43.7
     - -1,291
     - +8.3
     - incremental, none reported
     - 0 by the router
     - not recorded
   * - :doc:`eco-slice-8 <eco_1>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - final, GDS and views
     - -63.4
     - -892
     - +6.1
     - incremental, none reported
     - 0 by the router
     - 5,153.6
   * - :doc:`eco-slice-13 <eco_1>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - routed patch, stopped in round 2
     - -395.6 (round 1)
     - -1,999
     - +9.1
     - incremental, none reported
     - 786 (round 1), 248 (round 2, stopped)
     - not recorded
   * - :doc:`eco-slice-14 <eco_1>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - routed patch
     - -411.7
     - -1,189
     - +8.6
     - incremental, none reported
     - 0 by the router
     - not recorded
   * - :doc:`eco-slice-15 <eco_1>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - routed patch
     - -43.9
     - -926
     - +10.9
     - incremental, none reported
     - 0 by the router
     - not recorded
   * - :doc:`eco-slice-16 <eco_1>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - final, GDS and views; sign-off fails electrical
     - +4.3
     - 0
     - +11.5
     - incremental, none reported
     - 0 by the router; sign-off drc passes
     - 5,157.1
   * - :doc:`eco-top-1 <eco_1>`
     - ``mca_top``, release 1.1 ECO
     - on eco-slice-16's views
     - GDS; sign-off subset fails electrical
     - +12.8
     - 0
     - +7.4
     - incremental, none reported
     - 0 by the router
     - 2,546.2
   * - :doc:`eco-slice-18 <eco_1>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - routed patch
     - -3.6
     - -7
     - +8.0
     - incremental, none reported
     - 0 by the router
     - not recorded
   * - :doc:`eco-slice-19 <eco_1>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - routed patch
     - -1.9
     - -2
     - +10.4
     - incremental, none reported
     - 0 by the router
     - not recorded
   * - :doc:`eco-slice-20 <eco_1>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - final, GDS and views; sign-off passes electrical
     - +5.0
     - 0
     - +6.3
     - incremental, none reported
     - 0 by the router; sign-off drc passes
     - 5,161.7
   * - :doc:`eco-top-2 <eco_1>`
     - ``mca_top``, release 1.1 ECO
     - on eco-slice-20's views
     - GDS; sign-off passes electrical
     - +12.4
     - 0
     - +7.4
     - incremental, none reported
     - 0 by the router; sign-off drc passes
     - 2,546.2
   * - :doc:`release-3 <release_3>` (release 1.0 slice)
     - ``mca_slice``
     - 192 slots
     - release 1.0 rebuilt inside release 1.1's ``make signoff``: GDS and views, not signed off in this run
     - +6.3
     - 0
     - +15.0
     - 0
     - 0 by the router
     - 5,129.6
   * - :doc:`release-3 <release_3>` (release 1.0 top)
     - ``mca_top``
     - credit registers
     - release 1.0 rebuilt: GDS, not signed off in this run
     - +12.7
     - 0
     - +7.3
     - 0
     - 0 by the router
     - 2,543.4
   * - :doc:`release-3 <release_3>` (slice ECO)
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - release 1.1: GDS and views; SIGNOFF OPEN recorded, FAIL under the release bars, on ``equiv`` alone
     - +5.0 (+5.0 sign-off)
     - 0
     - +6.3 (+8.1 sign-off)
     - incremental, none reported
     - 0 by the router; sign-off drc passes
     - 5,161.7
   * - :doc:`release-3 <release_3>` (top ECO)
     - ``mca_top``, release 1.1 ECO
     - on the slice ECO's views
     - release 1.1: GDS and hand-off; SIGNOFF OPEN recorded, FAIL under the release bars, on ``levels`` alone
     - +12.4 (+71.9 sign-off)
     - 0
     - +7.4 (+8.5 sign-off)
     - incremental, none reported
     - 0 by the router; sign-off drc passes
     - 2,546.2
   * - :doc:`eco-slice-21 <eco_2>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - routed patch; corrector's cones copied whole
     - -50.2
     - -99.5
     - +4.5
     - incremental, none reported
     - 0 by the router
     - 5,155.4
   * - :doc:`eco-slice-22 <eco_2>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - routed patch; repair stopped (RSZ-3009)
     - -2.1
     - -3.2
     - -9.1
     - incremental, none reported
     - 0 by the router
     - 5,163.6
   * - :doc:`eco-slice-23 <eco_2>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - routed patch, ``equiv`` PASS on it; repair stopped
     - -79.2
     - -93.5
     - -8.8
     - incremental, none reported
     - 0 by the router
     - 5,169.7
   * - :doc:`eco-slice-24 <eco_2>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - GDS; sign-off FAIL on ``electrical`` (16 slew misses) and ``record``
     - +5.2
     - 0
     - +2.5
     - incremental, none reported
     - 0 by the router
     - 5,184.8
   * - :doc:`eco-slice-25 <eco_2>`
     - ``mca_slice``, release 1.1 ECO
     - 192 slots, patched
     - GDS; sign-off FAIL on ``electrical`` (24 slew misses) and ``record``
     - +5.7
     - 0
     - +5.2
     - incremental, none reported
     - 0 by the router
     - 5,185.0
   * - :doc:`slice-1.2-1 <slice_1_2>`
     - ``mca_slice``
     - 192 slots, release 1.2
     - detailed route, stopped: the die grew to 158.544 x 80.460 um
     - -140.5 (global route, after repair)
     - -3,059.2
     - +10.1
     - 0 after extra iterations
     - not finished
     - not recorded
   * - :doc:`slice-1.2-2 <slice_1_2>`
     - ``mca_slice``
     - 192 slots, release 1.2
     - detailed route; first ECO round stopped on DRT-1231, then 992 violations
     - +4.2
     - 0
     - -0.8
     - 0 after extra iterations
     - 0 after detailed route
     - 5,407.5
   * - :doc:`slice-1.2-2, ECO rounds <slice_1_2>`
     - ``mca_slice``
     - 192 slots, release 1.2
     - final, through ``eco`` and ``eco_2`` with every signal net routed again (commits ``46f91d3`` to ``a70432c``)
     - +12.5
     - 0
     - +13.8
     - 0 after extra iterations
     - 0 by the router in both rounds
     - 5,486.6
   * - :doc:`top-1.2-1 <signoff_1_2>`
     - ``mca_top``
     - release 1.2
     - final, through ``eco`` and ``eco_slew`` with every signal net routed again (commit ``a70432c``, run ``signoff-1.2-1``)
     - +32.1
     - 0
     - +8.1
     - 0
     - 0 by the router in both rounds
     - 2,487.0
   * - :doc:`top-1.2-2 <signoff_1_2>`
     - ``mca_top``
     - release 1.2
     - final, egress-ready hold offset 30 ps in the flow (commit ``3b15697``), on the views of ``signoff-1.2-1``
     - +20.1
     - 0
     - +8.3
     - 0
     - 0 by the router in both rounds
     - 2,487.9
   * - :doc:`release-6 <release_1_2>`
     - ``mca_slice``
     - 192 slots, release 1.2
     - final, from a clean clone (commit ``2f62de4``), equal to slice-1.2-2 and its ECO rounds
     - +12.5
     - 0
     - +13.8
     - 0 after extra iterations
     - 0 by the router in both rounds
     - 5,486.6
   * - :doc:`release-6 <release_1_2>`
     - ``mca_top``
     - release 1.2
     - final, egress-ready and credit hold offsets of 30 and 20 ps in the flow (commit ``2f62de4``)
     - +22.4
     - 0
     - +8.3
     - 0
     - 0 by the router in both rounds
     - 2,507.5
